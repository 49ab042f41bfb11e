Top constraints under the early sign-off check
==============================================

The two SDC files of the top were read by ``signoff run --early`` in both
modes and at every corner: on the placed DEF of each top run and on the
synthesized netlist, which is what CI reads for the top. The last runs used
the project's configuration (signoff/turriff_rhe.toml) and the partition's
own views. Earlier ones used scratch configurations in the build folder.

Cause and fix
-------------

The first constraints set no delay on the functional ports in shift mode,
so ``constrained`` failed on 666 inputs and 1,159 outputs. Nothing on those
ports is sampled during shift, so they are now bounded by the shift period
with ``set_max_delay -ignore_clock_latency`` and have no hold check.

In functional mode scan_in reached the partitions' scan_in pins with no
arrival, which the router's own check reported as 24 unconstrained
endpoints. Since scan_en holds every flop on its functional input, scan_in
is held at 0 by case analysis there. scan_out keeps a bound of one dfi_clk
period.

On the stand-in RTL the lockup latch between the host and trace flops of
chain 3 was timed as a synchronous host_clk to trace_clk path, 0.83 ns
short::

    scan_lockup_3_1/GATE_N -> trace_stage1[89]/SCD   slack -0.832

The hop is not shifted in functional mode, so it gets the bound of the
other crossings (8.0 ns, no hold). On the synthesized netlist the latch
does not exist yet, and the check then failed the exception as matching no
path::

    fail paths: 2 of 25 exceptions match no path in any mode: set_max_delay at constraints/turriff_rhe.func.sdc:106, ...

The exception is now set only where a ``scan_lockup_*`` cell exists.

The partition's real model has no arc to dfi_wrdata_mask, which it ties
to 0, so the 64 chN_dfi_wrdata_mask outputs were unconstrained endpoints in
both modes. Case analysis now states the constant.

Driving cells and loads were tried on the budgeted ports alone. The
``sdc`` check then failed on the missing drivers instead, so every input
and output has them again.

.. list-table::
   :header-rows: 1

   * - Check
     - First constraints
     - Now, project configuration
     - Now, with the port entries below
   * - exceptions
     - pass (3 of 3)
     - pass (3 of 3)
     - pass (3 of 3)
   * - constrained
     - fail (17 of 19)
     - pass (19 of 19)
     - pass (19 of 19)
   * - sdc
     - fail (17 of 23)
     - fail (17 of 23)
     - pass (23 of 23)

The last two columns hold on the synthesized netlist and on the placed DEF
alike.

What stays open
---------------

With the project's configuration, ``sdc`` fails because no
``[[timing.port]]`` entry covers the clock, reset and scan ports in
functional mode, or any port in shift mode::

    fail driver/func: dfi_clk, dfi_rst_n, host_clk and 4 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
    fail load/func: scan_out[10], scan_out[11], scan_out[12] and 17 more: no [[timing.port]] gives load_ff (the SDC has 10)
    fail input_delay/shift: scan_in[10], scan_in[11], scan_in[12] and 17 more: no [[timing.port]] gives input_ns
    fail output_delay/shift: scan_out[10], scan_out[11], scan_out[12] and 17 more: no [[timing.port]] gives output_ns
    fail driver/shift: ch0_dfi_init_complete, ch0_dfi_rddata[0], ch0_dfi_rddata[100] and 687 more: ...
    fail load/shift: ch0_dfi_address[0], ch0_dfi_address[10], ch0_dfi_address[11] and 1112 more: ...

These entries make the check pass::

    [[timing.port]]
    name = "scan_*"
    modes = ["shift"]
    input_ns = [0.0, 10.0]
    output_ns = [0.0, 10.0]
    driver = "sg13g2_buf_4"
    load_ff = 10

    [[timing.port]]
    name = "*"
    driver = "sg13g2_buf_4"
    load_ff = 10

A run of ``--only crossings,structure`` on the placed layout lists what the
configuration still needs as well: ``[[crossing]]`` entries for the
synchronizers, reset synchronizers and crossing FIFOs (2,082 crossings,
with drafts written by the check), and an ``[[allow]]`` entry for the
lockup latches (``scan_lockup_*``). It also lists one crossing it cannot
classify, from u_host_reset_sync.stage[1] to u_response_fifo.storage. The
early check runs on ideal clocks, so reference pins, latencies and slack
were not judged.
