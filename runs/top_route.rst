Top clock trees and routing
===========================

The top from synthesis to GDS on the partition views of 07:09 (registers
1.33 to 1.48 ns behind its clock pin at the slow corner), with the clock
tree, route and finish stages as they now stand, and a rebuild on the
partition's frozen outline at the end. It follows Top clock
trees and routing, first pass, which set the dfi tree, the DFI nets and the
rows at the die edges.

What was run::

    make top-final top-targets -o build/rhe_channel/views/rhe_channel.lef \
      -o build/rhe_channel/views/rhe_channel_slow.lib -o build/rhe_channel/views/rhe_channel_fast.lib \
      -o build/rhe_channel/views/rhe_channel_typ.lib -o build/rhe_channel/final.gds \
      -o build/rhe_channel/reports/clock_sinks.tsv
    signoff run signoff/turriff_rhe.toml --only slack,clocks,electrical,routing,antenna

The ``-o`` options keep make from rebuilding the partition while its own
flow runs beside ours.

Shift scenes without wires
--------------------------

The first layout on these views met every scene in the flow, and sign-off
then failed hold in shift on the chain inputs::

    fail hold/shift/slow_1p08V_125C: -0.49285 ns, scan_in[0] to u_sequencer.cfg_req_addr[6]$_DFFE_PP0P_/SCD
    fail hold/shift/fast_1p32V_m40C: -0.21439 ns, scan_in[8] to u_channel0/scan_in[4]

There were two causes. The shift scenes were defined after the wires had
been estimated or extracted, and the router then timed them without wires:
the same dfi register's clock came at 1.49 to 1.65 ns there against 2.37
to 2.62 ns with the wires. The scenes are now defined first. The second
cause is the reference register of the scan port budgets, which the
constraints' ``at_mean_arrival`` picks near the mean arrival of scan_clk. In shift the
scan_clk sinks spread over 1.4 ns, and the router's version of it
picked an SRAM clock pin at 2.14 ns where sign-off picked
``u_trace_reset_sync.stage[1]`` at 1.47 ns. The flow now times scan_in
against the earliest scan_clk register and scan_out against the latest,
which covers both. Hold repair then added 50 cells more (640 against 590), most at the chain
inputs and outputs.

Results
-------

.. list-table:: Worst slack by stage and scene (ns); setup and hold
   :header-rows: 1

   * - Stage
     - slow
     - fast
     - shift_slow
     - shift_fast
   * - after the tree (placement estimates)
     - 0.10 / 0.08
     - 2.97 / -0.05
     - 14.26 / 0.07
     - 16.96 / 0.06
   * - route (extracted)
     - 0.43 / 0.10
     - 2.85 / 0.02
     - 13.96 / 0.30
     - 16.90 / 0.08
   * - final (extracted)
     - 0.43 / 0.10
     - 2.85 / 0.02
     - 13.96 / 0.30
     - 16.90 / 0.08
   * - sign-off, slack check
     - met
     - met
     - met
     - met

TNS is 0 in every scene from the route stage on. The hold miss after the
tree is on the DFI outputs, which the flow cannot repair; the extracted
wires bring it back to 0.035 ns.

.. list-table:: Final layout, worst slack by clock (ns)
   :header-rows: 1

   * - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - dfi_clk
     - 0.43
     - 0.10
     - 3.04
     - 0.02
   * - host_clk
     - 2.60
     - 0.27
     - 3.84
     - 0.08
   * - trace_clk
     - 2.12
     - 0.28
     - 2.85
     - 0.09
   * - scan_clk (shift)
     - 13.96
     - 0.30
     - 16.90
     - 0.08

Sign-off on the same final DEF::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1664 ports meet logic with no buffer or pad between: ch0_dfi_address[0], ...
    PASS  slack        45 of 45 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       13 of 13 items passed
    figures: wire_length_um=2.0127e+06 period_ns=7.272 setup_slack_ns=0.3362 hold_slack_ns=0.019383

Further runs on the same DEF passed placement (3 of 3), macros (11 of
11), grid (7 of 7), corners (12 of 12), exceptions (3 of 3), constrained
(19 of 19) and sdc (23 of 23), and failed parasitics::

    fail slow_1p08V_125C: 1560 of 15191 loaded nets have no or partial parasitics (unrouted or open?): ch0_dfi_address[0], ...

These are the DFI nets. Each DFI port lies right on its partition pin, so
the router draws no wire between them and extraction finds nothing to
annotate. A trial drew a minimum-width stub along each port, inside both
pin shapes. Sign-off's extraction then stopped on every such net
(``ODB-0420 tmg_conn::detachTilePins: tilepin inside iterm``), so the
stubs were taken out again. No legal wire fits outside the two pins, since
the partition's abstract blocks Metal4 around them.

Global routing ended with no congested edge, before and after the repair
on routes and after the hold round on extracted wires, and the detailed
router left no violation. 636 diodes were placed at the partition pins and
the antenna repair added a few more.

.. list-table:: Clocks on the final layout (``make top-targets``)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Skew, registers (with SRAMs)
     - Limits
   * - dfi_clk, with the partition registers
     - slow
     - 2.99 ns
     - 0.21 (0.38) ns
     - 5.1, 0.8
   * - dfi_clk, with the partition registers
     - fast
     - 1.33 ns
     - 0.10 (0.18) ns
     - 5.1, 0.8
   * - host_clk
     - slow
     - 1.11 ns
     - 0.07 (0.10) ns
     - 3.0, 0.5
   * - trace_clk
     - slow
     - 1.84 ns
     - 0.02 ns
     - 3.0, 0.5

The top's own dfi registers sit at 2.69 to 2.78 ns (mean 2.73) and the
partition registers at 2.63 to 2.85 ns (mean 2.72) at the slow corner.

.. list-table:: Area
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells, fill left out
     - 256,088 um2 (14.9% of the free rows)
   * - hold repair cells
     - 640 cells, 8,421 um2, 3.29% of the standard-cell area (limit 10%)
   * - of which in the tree stage, route stage and extracted round
     - 421, 212 and 7 cells
   * - GDS
     - ``build/turriff_rhe/final.gds``, 366 cells, partition layout merged

Each stage takes seconds: synthesis to detailed placement about 10 s, the
tree stage 11 s, the route stage about 25 s, the finish stage 10 s and the
GDS 15 s.

DFI pass-through hold
---------------------

The DFI ports are timed against the top's own dfi registers, while the
paths themselves run inside the partitions. On the final layout their hold
slack is:

.. list-table::
   :header-rows: 1

   * - Channel
     - Outputs, fast
     - Inputs, fast
     - Outputs, slow
     - Inputs, slow
   * - 0
     - 0.056
     - 0.017
     - 0.102
     - 0.260
   * - 1
     - 0.038
     - 0.036
     - 0.125
     - 0.234
   * - 2
     - 0.035
     - 0.029
     - 0.156
     - 0.178
   * - 3
     - 0.035
     - 0.029
     - 0.115
     - 0.223

Both sides add up to 0.06 to 0.07 ns at the fast corner, and the flow has
no cell to move them with. Two further runs buffered the other ports
(``buffer_ports``) to clear sign-off's port buffer check for all but the
DFI ports. Each changed the tree by a few tens of picoseconds, and the
second ended with DFI outputs of u_channel2 0.014 ns short of hold at the
fast corner, so buffering the ports was taken back. The window needs more
DFI hold margin in the partition (its own flow closes these ports at
0.07 ns).

Rebuild on the partition at 53% utilization
-------------------------------------------

The partition was rebuilt at its frozen outline (1054.08 x 1572.48 um,
registers 1.37 to 1.55 ns behind its clock pin at the slow corner) while
this record was written, and the top was rebuilt from synthesis on its new
views with the same scripts. The die shrank to 4416.48 x 1995.84 um.
Everything but the DFI inputs met:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup (ns)
     - Hold (ns)
   * - slow
     - 2.13
     - 0.06
   * - fast
     - 2.88
     - -0.06 (TNS -4.06, DFI inputs of u_channel0 and u_channel3)
   * - shift_slow
     - 15.20
     - 0.31
   * - shift_fast
     - 17.32
     - 0.10

::

    ch0_dfi_rddata[0] -> u_channel0/dfi_rddata[0]   slack -0.06 (fast)

    DFI hold at the fast corner   outputs   inputs
    u_channel0                     0.140    -0.057
    u_channel1                     0.093    -0.005
    u_channel2                     0.108    -0.031
    u_channel3                     0.131    -0.055

The window of each channel is positive (0.08 ns or more at the fast
corner), but the top's own dfi registers, and with them the reference of
the port budgets, now clock 0.14 ns (slow) and 0.08 ns (fast) before the
partition registers' mean, where on the earlier partition they were
0.01 ns after it. The builder balances against the clock tree path of the
views, not against the registers' mean, and the two moved apart with the
new partition tree. The finish stage stopped on the miss.

We tried two corrections in the clock tree stage. The first measured the
two means at the fast corner after the tree and closed the gap one buffer
at a time. One buffer ahead of the branch that carries the top's sinks
took the gap from 0.075 to 0.017 ns, and the layout came within 0.01 ns,
with the inputs of u_channel0 and u_channel3 still 0.006 ns short and the
outputs of u_channel1 at 0.035 ns. The four partition pins lie 0.05 ns
apart at the fast corner, so no single offset of the top's sinks suits
all four channels.

The second, which the stage now runs, centres each channel's DFI window
instead. It measures each channel's worst output and input hold slack at
the fast corner, delays every branch toward the top's sinks by one buffer
while some channel wants the top later by more than half a step
(0.055 ns), and then delays the pin of each partition whose channel wants
the top earlier by more than half a step. It took two steps on the top's
branches and one on the pins of u_channel1 and u_channel2 (four
``clock_trim`` buffers)::

    ch0 DFI hold at the fast corner: outputs 0.143, inputs -0.091   (after the tree)
    ch0 DFI hold at the fast corner: outputs 0.083, inputs -0.036   (one step)
    ch0 DFI hold at the fast corner: outputs 0.028, inputs 0.013    (two steps)
    ch1 DFI hold at the fast corner: outputs -0.043, inputs 0.092   (two steps)
    ch1 DFI hold at the fast corner: outputs 0.016, inputs 0.027    (its pin moved)

.. list-table::
   :header-rows: 1

   * - Figure
     - No correction
     - Means aligned
     - Windows centred
   * - setup, slow (ns)
     - 2.13
     - 1.25
     - 0.74
   * - hold, slow (ns)
     - 0.06
     - 0.12
     - 0.02
   * - hold, fast (ns)
     - -0.06 (TNS -4.06)
     - -0.01 (TNS -0.02)
     - 0.02
   * - hold in shift, slow and fast (ns)
     - 0.31, 0.10
     - 0.30, 0.10
     - 0.29, 0.10
   * - DFI outputs / inputs, fast, worst (ns)
     - 0.093 / -0.057
     - 0.035 / -0.006
     - 0.017 / 0.016
   * - DFI outputs / inputs, slow, worst (ns)
     - 0.26 / 0.055
     - 0.12 / 0.17
     - 0.021 / 0.17
   * - hold repair cells
     - 411 (5,006 um2)
     - 472 (5,877 um2)
     - 567 (6,877 um2, 2.66%)
   * - dfi_clk insertion, skew (with SRAMs), slow
     - 2.77, 0.28 (0.52) ns
     - 2.77, 0.23 (0.42) ns
     - 2.90, 0.31 (0.50) ns

With the windows centred, every scene meets setup and hold in the flow,
with no overflow and no router or antenna violation. The DFI outputs now
keep only 0.02 ns at the slow corner as well, since two steps of the top's
sinks weigh twice as much there. The top's dfi registers sit at 2.60 to
2.67 ns and the partition registers at 2.45 to 2.76 ns at the slow corner.

Sign-off on this final layout::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1667 ports meet logic with no buffer or pad between: ch0_dfi_address[0], ...
    PASS  slack        45 of 45 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       13 of 13 items passed
    figures: wire_length_um=1.9557e+06 period_ns=7.272 setup_slack_ns=0.68707 hold_slack_ns=0.041519

A second run on the same layout passed placement, grid, macros, corners,
exceptions, constrained and sdc, and failed parasitics on the 1,560 DFI
nets, as on the earlier partition.

Open and not checked
--------------------

``port_buffers`` and ``parasitics`` fail on the 1,560 DFI ports, which
can take no buffer and have no wire of their own. About 100 host,
pass-through, reset and test ports have no buffer either, since the
placement stage does not buffer ports. Both need a decision on how
sign-off is to treat ports that abut a partition pin.

Sign-off's lvs, power, ir and function checks were not run on the top.
The partition's timing at the top rests on its Liberty views, and flat
timing across the hierarchy was not run.
