Sign-off runs
=============

No whole sign-off run has been made at either level yet. Every check has
been run on the final layouts in groups with ``--only``, each with its own
output folder, as listed below. The layouts are those that ``make`` builds
from commit ``c6d333b`` (partition at 53% utilization, top with the port
band); the function checks ran on the bench of commit ``dbbf8ac``.

Partition ``rhe_channel``
-------------------------

Run ``ch53``: every check outside the function group::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  rtl          7 of 8 items passed
            fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
    PASS  drc          3 of 3 items passed
    ERROR power        0 of 1 items passed
            error run: make exited with 2: Vbench_turriff_rhe_tb__0.cpp:304787:25: error: '__Vtrigprevexpr_hd73941b3__0' was not declared in this scope
    ERROR ir           0 of 1 items passed
    figures: setup_slack_ns=0.35964 hold_slack_ns=0.051227 utilisation_pct=53.48 core 1044.48 x 1564.92 um
             synth_cells=31742 registers=4861 clock_latency_ns=1.547 clock_skew_ns=0.163

The reset's description was corrected after this run (commit "Partition
reset is asynchronous in the RTL"). The power and ir checks could not build
the bench, which then held a ``wait fork`` that the simulator's C++ output
does not compile; the bench has since dropped it. Both were run again in
run ``ch_func``.

Top ``turriff_rhe``
-------------------

Run ``top_layout``, every check outside the function group, and
``top_cross``, the crossings again after their entries were reordered::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    FAIL  crossings    5 of 7 items passed       (top_layout)
    PASS  crossings    7 of 7 items passed       (top_cross)
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      12 of 12 items passed
    PASS  macros       11 of 11 items passed
    PASS  clocks       13 of 13 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed       (without the kit's extra rules)
    PASS  lvs          11 of 11 items passed
    ERROR goals        0 of 1 items passed       (no bench in this run, so no activates figure)
    figures: setup_slack_ns=1.0512 hold_slack_ns=0.0561 synth_cells=8089 registers=2423
             die 4416.48 x 2003.40 um

Function group, power and IR drop
---------------------------------

Runs ``ch_func`` (partition, tested where it stands as ``dut.u_channel0``)
and ``top_func``, on the bench of commit ``dbbf8ac``::

    rhe_channel                                     turriff_rhe
    PASS  lock                                      PASS  lock
    PASS  design                                    PASS  design
    PASS  bench        15 of 15 items passed        PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 (lines 100%,          PASS  coverage     3 of 3 (lines 99.7%,
                       branches 99.3%)                                 branches 98.3%)
    PASS  mutants      2 of 2 (93.3%, 75%)          PASS  mutants      2 of 2 (96.7%, 80%)
    FAIL  gatesim      0 of 24 items passed         FAIL  gatesim      0 of 24 items passed
    PASS  power        3 of 3 (29.19 mW)            PASS  power        6 of 6 (25.27 mW)
    PASS  ir           2 of 2 (0.064%)              PASS  ir           2 of 2 (0.452%)
    PASS  rtl          7 of 7 items passed          PASS  goals        1 of 1 (571 ACTs per 1,000 cycles)

The partition's gate-level runs fail only from all ones::

    fail synth/test=workload: fails from ones: BENCH FAIL, after: BENCH ERROR 9100 trace:
         pass-through gave 1ffffffffffffffffffffffff, expected 0000000000000000000000000

The pass-through checker compared the first trace cycles, before any
reset had acted. It now waits for the trace reset (commit "Bench: the
pass-through checker judges a design from a random start only once its
reset has acted"); the gate-level runs have not been repeated.

The top's fail from seed2, seed3 and all ones::

    fail synth/test=workload: fails from seed2, seed3, ones: %Error: rhe_victim_table.sv:301:
         Assertion failed in turriff_rhe_tb.dut.u_u_channel3.u_victim_table.a_one_clear

At the top the partitions are simulated as their RTL, and its assertions are
clocked on the random start state in the 200 ns before the bench asserts
the resets. Starting the clocks only after the first reset edge was tried in
the simulator with a random start and left channel 1 unreset, because the
top's registered partition reset then never falls, so that change was not
kept. This stays open.

Rebuild from a clean checkout
-----------------------------

A fresh clone of commit ``9b57db8`` with an empty build folder ran ``make
top-final top-targets channel-targets`` in under four minutes. Both final
DEFs were byte-identical to the ones that the runs above judged, and the
clock and hold-repair checks gave the same figures.
