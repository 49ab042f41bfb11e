Sign-off runs
=============

Both levels are signed off: the whole runs ``ch_whole3`` and ``top_whole3``
at commit ``c6c317f`` gave SIGNOFF PASS, as ``ch_whole2`` and ``top_whole2``
had at commit ``8180ddf`` with the bench before ``runs/channel_mutants.rst``.
All ran on the layouts that ``make`` builds from a clean build folder. The layouts were
rebuilt at commit ``5b526dd`` (RTL with the assertions held off until the
first reset); their final DEFs gave the same timing, clock and hold-repair
figures as the earlier build at commit ``c6d333b``.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Verdict
     - What failed
   * - ``ch_whole``
     - ``rhe_channel``
     - ``5a5201e``
     - SIGNOFF FAIL, 28 passed
     - record, only because its pending row was no longer needed (the run
       wrote ``runs/signoff.csv`` with ``--record``)
   * - ``top_whole``
     - ``turriff_rhe``
     - ``4fdb698``
     - SIGNOFF FAIL, 29 passed
     - levels, only because the partition's report still said FAIL
   * - ``ch_whole2``
     - ``rhe_channel``
     - ``8180ddf``
     - SIGNOFF PASS, 29 passed
     - nothing; record compared 17 figures with ``runs/signoff.csv``
   * - ``top_whole2``
     - ``turriff_rhe``
     - ``8180ddf``
     - SIGNOFF PASS, 31 passed
     - nothing; levels read the partition's PASS, record compared 18 figures
   * - ``ch_whole3``
     - ``rhe_channel``
     - ``c6c317f``
     - SIGNOFF PASS, 29 passed
     - nothing; the bench now catches four more mutants (96.7% and 90%)
   * - ``top_whole3``
     - ``turriff_rhe``
     - ``c6c317f``
     - SIGNOFF PASS, 31 passed
     - nothing; mutants 96.7% and 80% as before

The partition's run ``ch_whole2``::

    PASS  lock         2 of 2          PASS  slack        42 of 42
    PASS  design       14 of 14        PASS  corners      12 of 12
    PASS  size         2 of 2          PASS  bench        15 of 15
    PASS  structure    7 of 7          PASS  macros       11 of 11
    PASS  antenna      1 of 1          PASS  exceptions   3 of 3
    PASS  crossings    2 of 2          PASS  clocks       10 of 10
    PASS  grid         7 of 7          PASS  constrained  19 of 19
    PASS  placement    3 of 3          PASS  sdc          20 of 20
    PASS  equiv        6 of 6          PASS  ir           2 of 2 (0.065%)
    PASS  coverage     3 of 3          PASS  gatesim      24 of 24
    PASS  routing      6 of 6          PASS  mutants      2 of 2 (93.3%, 75%; 96.7%, 90% in ch_whole3)
    PASS  power        3 of 3          PASS  drc          3 of 3
    PASS  lvs          11 of 11        PASS  rtl          7 of 7
    PASS  parasitics   3 of 3          PASS  record       17 of 17
    PASS  electrical   19 of 19
    N/A   frozen, rebuilt, levels, goals, faults (nothing of the kind in this configuration)
    figures: setup_slack_ns=0.35964 hold_slack_ns=0.051227 power_mw=29.187 synth_cells=31742
    SIGNOFF PASS rhe_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's run ``top_whole`` (``top_whole2`` and ``top_whole3`` gave the same
lines, with levels passed and record 18 of 18)::

    PASS  lock         2 of 2          PASS  exceptions   3 of 3
    PASS  size         2 of 2          PASS  gatesim      24 of 24
    PASS  design       14 of 14        PASS  constrained  19 of 19
    PASS  structure    7 of 7          PASS  power        6 of 6 (142.02 mW)
    PASS  placement    3 of 3          PASS  macros       11 of 11
    PASS  antenna      1 of 1          PASS  sdc          23 of 23
    PASS  crossings    7 of 7          PASS  coverage     3 of 3 (99.7%, 98.3%)
    PASS  grid         7 of 7          PASS  rtl          6 of 6
    PASS  parasitics   3 of 3          PASS  ir           2 of 2 (1.26%)
    PASS  electrical   19 of 19        PASS  drc          3 of 3
    PASS  slack        45 of 45        PASS  lvs          11 of 11
    PASS  corners      12 of 12        PASS  mutants      2 of 2 (96.7%, 80%)
    PASS  equiv        6 of 6          FAIL  levels       0 of 1
    PASS  bench        18 of 18        PASS  goals        1 of 1 (571)
    PASS  routing      6 of 6          N/A   record       16 figures written
    PASS  clocks       13 of 13
            fail rhe_channel: build/signoff/rhe_channel/report.json says FAIL
    figures: setup_slack_ns=1.0512 hold_slack_ns=0.0561 power_mw=142.02 ir_drop_pct=1.260

The top's DRC runs without the kit's extra rules (``[decks] extra_rules =
false``); with them it did not finish in its time in an earlier run.

Gate-level runs
---------------

Both levels now pass every bench run on the synthesized and the final
netlist, from three random starts and from all ones (24 of 24 at each
level). Before, the partition failed from all ones (the pass-through
checker judged cycles before any reset, corrected in the bench), and the top
failed from every random start: at the top the partitions run as their RTL,
and their assertions fired on the random state before the bench's first
reset. The assertions now hold off until their domain has seen a reset
(commit ``5b526dd``); synthesis does not read those lines.

IR drop feed points
-------------------

Until now each level was fed over all its own supply pins, the command's
default, which takes every TopMetal2 strap of the top and every TopMetal1
strap of the partition as an ideal supply. ``flow/power_sources.py`` now
writes ``power.sources`` from the final layouts. The top is fed at both
ends of each TopMetal2 strap on the die edge, where the chip grid joins it,
and the partition where the top's TopMetal2 straps cross its TopMetal1
pins. The top also counts each partition at the power of the partition's
own run (``macro_mw``), since it otherwise takes only what the partition's
Liberty view states.

.. list-table::
   :header-rows: 1

   * - Level
     - Feed
     - Power
     - Drop
     - Limit
   * - partition, before (``ch_func``)
     - every TopMetal1 pin
     - 29.19 mW
     - 0.064%
     - 1.0%
   * - partition (``ch_whole``)
     - 420 VDD and 441 VSS crossings
     - 29.19 mW
     - 0.065% (0.78 mV)
     - 1.0%
   * - top, before (``top_func``)
     - every TopMetal2 pin, partitions not counted
     - 25.27 mW
     - 0.452%
     - 1.5%
   * - top (``top_whole``)
     - 52 VDD and 54 VSS strap ends
     - 142.02 mW
     - 1.26% (15.1 mV) VDD, 1.04% VSS
     - 1.5%

Together the two levels drop 1.33%, inside the 2.5% per rail of the
requirements. The top's margin is the smaller one: its TopMetal2 straps are
2.2 um wide at a 75.6 um pitch and carry the whole die's current 2.2 mm in
from each edge.

CI
--

The clean-checkout CI command (``make -j4 ci THREADS=4``, in a fresh clone
of commit ``8180ddf`` with an empty build folder) passed in 1,303 s, with
the partition's second whole run and a bench job sharing the machine, and in
1,116 s at commit ``51060eb`` with the machine otherwise idle. Before the
bench's build time was cut (``runs/bench_build.rst``) it took 9,747 s.

Runs in groups, before the whole runs
-------------------------------------

Every check had first been run on the final layouts of commit ``c6d333b``
in groups with ``--only``, each with its own output folder; the function
checks ran on the bench of commit ``dbbf8ac``.

Partition ``rhe_channel``, groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Top ``turriff_rhe``, groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ``9b57db8`` with an empty build folder ran ``make
top-final top-targets channel-targets`` in under four minutes. Both final
DEFs were byte-identical to the ones that the runs above judged, and the
clock and hold-repair checks gave the same figures.
