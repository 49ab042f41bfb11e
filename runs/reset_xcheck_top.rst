Reset check of the top netlist
==============================

Until this run the four-state reset check covered the top's RTL and the
partition's netlist alone, while the hand-off delivers the top's routed
netlist with the partition's. A third run, ``make reset-xcheck-top``, now
simulates the top's netlist with the partition's netlist in each of
``u_channel0`` to ``u_channel3``, from X and with the kit's cell models,
as the partition's run does. ``make reset-xcheck`` runs it after the other
two, so ``make signoff`` runs it too.

What the run does
-----------------

The top netlist is the latest stage that the checks find in the top's
build folder (final, route, cts, then detail_place, the last written from
its DEF), and the partition netlist the latest stitched one. The run stops
with an error when either is missing. The cell models are those of the
partition's run: models written from the kit's typical Liberty, the clock
gate of ``flow/scan_shift_cells.v`` and the kit's SRAM models. Fill and
antenna cells come out of the Liberty as empty modules, and the top has
no decap or tap cells. Tie cells drive their constants. The two lockup
latches have their reset pin on a tie-high cell and are not counted as
registers. The clock muxes are plain mux cells, with scan_mode held at 0.

``flow/reset_xcheck_flops.py`` reads both netlists and lists every
register of the top and of the four partition instances, 21,867 in all.
For each it follows the reset pin back through logic and through the reset
pins of the synchronizer flops to the top's reset ports. The testbench
(``flow/reset_xcheck_tb.sv``, with ``RESET_XCHECK_TOP_NETLIST``) takes that
list as an include and adds these checks to those of the top's RTL run.

.. list-table::
   :header-rows: 1

   * - When
     - What must hold
   * - All three resets low at 1 ns, checked at 2 ns, before any clock edge
     - Every register holds 0 with its reset pin low
   * - End of the first reset, all three low
     - Every register holds 0 with its reset pin low. host_in_ready and
       host_out_valid are 0, every channel's dfi_cs_n is 4'hF, and
       trace_out_valid and trace_out_data are 0
   * - End of dfi_rst_n alone
     - The registers under dfi_rst_n alone are reset, host_in_ready and
       host_out_valid are 0, and every dfi_cs_n is 4'hF
   * - End of host_rst_n alone
     - The registers under host_rst_n alone are reset, host_in_ready and
       host_out_valid are 0
   * - End of trace_rst_n alone
     - The registers under trace_rst_n alone are reset, and trace_out_valid
       and trace_out_data are 0
   * - Each window after a release
     - No control output unknown, as in the RTL run

The port values are those of the interface's reset table (*Turriff-RHE
interface*, section *Resets*). The layout has only flops that reset to 0,
so a register that resets to 1 in the RTL, such as cs_n, is held inverted
and is checked the same way. The resets start unknown and fall at 1 ns, so
that their first assertion is an event that every register model sees.

Result
------

Run ``reset_top``, on the final netlists of the build whose release runs
gave PASS at both levels::

   reset xcheck: 21867 registers, 4 partition instances of 4861 registers each
   reset xcheck: 20772 registers under dfi_rst_n
   reset xcheck: 384 registers under dfi_rst_n and host_rst_n
   reset xcheck: 515 registers under host_rst_n
   reset xcheck: 196 registers under trace_rst_n
   reset xcheck: all resets asserted, no clock edge yet, 0 of 21867 registers not reset
   reset xcheck: end of all resets, 0 of 21867 registers not reset
   reset xcheck: end of dfi_rst_n alone, 0 of 20772 registers not reset
   reset xcheck: end of host_rst_n alone, 0 of 515 registers not reset
   reset xcheck: end of trace_rst_n alone, 0 of 196 registers not reset
   reset xcheck: 8360 samples, one a nanosecond, up to 8940 ns
   reset xcheck: PASS, no control output unknown after reset

The 384 registers under two resets are the storage of the command and
response crossings, which is cleared only while both sides are in reset. No data
output was unknown in any sample either.

``make reset-xcheck-top`` took 33 s and 28 s of wall time in two runs (61
s and 57 s of processor time, on two build threads and one simulation
thread), with a peak of 1.9 and 2.5 GB. The whole ``make reset-xcheck``, the RTL and
partition runs included, took 38 s and 46 s in two runs. The RTL and
partition runs still pass, and the RTL run with the existing bad input
(``tests/cases/reset_xcheck_cke_unreset.patch``) still fails.

Bad inputs
----------

``RESET_XCHECK_TOP_EDIT`` names a sed script, which the run applies to a
copy of the top netlist in ``turriff_rhe.edited`` beside the usual run
folder. The run fails when the script changes nothing. Two scripts are
kept in ``tests/cases/``.

``reset_xcheck_host_out_valid_unreset.sed`` ties the reset pin of
``u_host_tx.out_valid``, which drives host_out_valid, to ``1'b1``. In run
``reset_top_unreset`` the register is still X at 2 ns and has loaded 0 by
the end of the reset, so no port shows the fault. Only
the register checks fail::

   reset xcheck: all resets asserted, no clock edge yet, u_dut.u_host_tx.out_valid$_DFFE_PP0P_ holds x with its reset pin at 1
   reset xcheck: end of all resets, u_dut.u_host_tx.out_valid$_DFFE_PP0P_ holds 0 with its reset pin at 1
   ERROR: .../flow/reset_xcheck_tb.sv:409: reset xcheck: FAIL, 0 outputs unknown after reset, 2 reset checks failed

``reset_xcheck_channel2_reset_cut.sed`` leaves the reset input of
``u_channel2`` unconnected. In run ``reset_top_cut`` all 4,861 registers of
that channel fail the first two register checks, its DFI control outputs
are unknown in every sample, and dfi_cs_n of channel 2 is ``xxxx`` at the
end of each dfi reset::

   reset xcheck: at 2 ns all resets asserted, no clock edge yet, 4861 registers not reset
   reset xcheck: at 120 ns end of all resets, 4861 registers not reset
   reset xcheck: at 2700 ns end of dfi_rst_n alone, ch2_dfi_cs_n is xxxx
   reset xcheck: ch2_dfi_cs_n unknown in 8360 samples
   ERROR: .../flow/reset_xcheck_tb.sv:409: reset xcheck: FAIL, 11 outputs unknown after reset, 4 reset checks failed

.. list-table::
   :header-rows: 1

   * - Run
     - Top netlist
     - Registers not reset at 2 ns
     - Failed reset checks
     - Outputs unknown
     - Wall time
     - Result
   * - ``reset_top``
     - final
     - 0
     - 0
     - 0
     - 33 s, 28 s
     - PASS, exit 0
   * - ``reset_top_unreset``
     - one register's reset pin tied high
     - 1
     - 2
     - 0
     - 38 s
     - FAIL, exit 2
   * - ``reset_top_cut``
     - u_channel2's reset input open
     - 4,861
     - 4
     - 11
     - 36 s
     - FAIL, exit 2

Not covered
-----------

The simulation has no delays, so reset recovery and removal, the release
through the synchronizers at real timing and glitches on the reset tree
are left to the timing checks. The four partition instances run one and
the same partition netlist, as the layout places one hardened partition
four times, and only the top's connections to them differ. The netlists
are those without supply pins. scan_mode is held at 0, so the resets in
shift are not simulated here.

The Liberty models treat an unknown reset pin as inactive. With the cut
reset, channel 2's reset register loaded its data and released the
channel's reset tree, and only the check before the first clock edge sees
such a fault on every register. The checks at the end of a reset alone
cover only the registers under that one reset, so the 384 crossing
registers are checked only with all three resets applied.

Registers are not required to be known after the release. A probe run on
a scratch copy of the testbench found 760 registers unknown through the
first window, all holding data read from the unwritten SRAMs: 64
``u_flip_log.flip_data`` and 32 ``u_hammer_list.read_data_q`` in each
channel, 248 of ``u_merge.in_data`` and 128 of
``u_result_buffer.captured``. The outputs behind them are checked under
their strobes only, as in the RTL run. The register and port-value checks
run on the top netlist alone. The RTL run is unchanged, and the testbench
has not been run in Verilator.
