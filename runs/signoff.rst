Sign-off runs
=============

The design as it stands is judged by the call ``signoff_call9`` at commit
``9671280``: SIGNOFF PASS on all four configurations and every own check
passed, the top's dfi_clk skew with SRAM pins across the hierarchy
included (next section). The call before it, ``signoff_call8`` at
``1374970``, judged the RTL mends after release 2.0
(``runs/rtl_mends.rst``) and missed that skew target. Release 2.0 itself
rests on ``signoff_call7``, described below.

The top's skew mend: signoff_call9
----------------------------------

One ``make signoff THREADS=14`` call from a clean clone of ``9671280`` with
an empty build folder, started at 05:42 and ended by make with exit status
0 at 76.6 minutes (4,597 s). Against ``signoff_call8`` only the top's
layout changed: the tree stage now holds the skew with SRAM pins, and an
ECO stage on the routed top repairs setup at sign-off's maximum RC
(``runs/top_skew.rst``, runs top_skew_a and top_skew_b). Both levels were
built again to GDS in the call, and its final DEFs equal the main build's
byte for byte. Before it, the figure checks of both top configurations were
run with ``--record`` on the main build (bench, size, placement, routing,
power, slack, constrained, exceptions, sdc; all passed).

::

    SIGNOFF PASS rhe_channel_1333: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rhe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS turriff_rhe: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS turriff_rhe_1333: 31 passed; not applicable: frozen, rebuilt, faults

The partitions' runs ended at 42 and 43 minutes, the tops' at 72 and 73.
Setup / hold: partition +0.750 / +0.060 ns at 7.272 ns and +0.088 / +0.060
ns at 6.000 ns, as in ``signoff_call8``; top +1.292 / +0.051 ns and
+0.058 / +0.051 ns. Power at the typical corner with the bench workload
28.45, 33.36, 142.22 and 165.37 mW; static IR drop 0.060%, 0.072%, 0.663%
and 0.772%. The own checks, in the call's order, all passed:

- scan shift of all 5 partition chains (at most 989 flops) and of the 24
  chains through the top (4 top chains of at most 733), 0 mismatches;
- the four-state reset check of the top RTL, the partition netlist and the
  top netlist with the partitions' netlists inside (22,707 registers, 0
  not reset at each release of a reset);
- the partition's targets: dfi_clk insertion 1.557 ns, skew with SRAM pins
  0.490 ns, hold repair 0.63%, grid, spares, outline and pins;
- the top's targets::

      dfi_clk    fast    21764      1.371  0.116      0.258  1.048-1.280  met (latest u_merge.in_data[189]$_DFF_PP0_/CLK)
      dfi_clk    slow    21764      3.167  0.388      0.719  2.297-2.969  met (latest u_merge.entry[3][1][51]$_DFFE_PP0P_/CLK)
      limits: insertion 4.200 ns, skew 0.800 ns

  host_clk and trace_clk insertion 1.172 / 1.776 ns and skew 0.068 /
  0.037 ns at the slow corner, hold repair 2.90% (797 cells, 9,526 um2),
  grid, spares (200 in 10 clusters), the row of partitions and SRAMs;
- SRAM pin timing: read data +0.219 ns at 6.000 ns and +1.453 ns at
  7.272 ns (slow), worst SRAM input hold +0.124 ns (fast); the spoiled run
  at 5.700 ns failed as it must, at -0.081 ns;
- flat timing across the hierarchy at both grades, four sessions each
  (func and shift, slow and fast): dfi_clk setup +0.058 ns at 6.000 ns and
  +1.292 ns at 7.272 ns; DFI hold at the fast corner +0.054 ns on the
  inputs (ch2_dfi_rddata[5] into u_channel2) and +0.159 ns on the outputs,
  against +0.254 and +0.411 ns in ``signoff_call8``. The skew step took
  that hold from the inputs by design (``runs/top_skew.rst``).

The call left two generated files changed in its clone,
``signoff/turriff_rhe.partition_power.toml`` and its DDR3-1333 twin: only
their comment line, which now names the partitions' PASS runs where the
committed copies named PARTIAL runs; the power values are equal. The
copies from the call are committed after it.

The RTL mends: signoff_call8
----------------------------

One ``make signoff THREADS=14`` call from a clean clone of ``1374970`` with
an empty build folder, started at 02:57 and ended by make at 66.7 minutes
(4,004 s). Both levels were built again to GDS in it, with the partition's
ECO stage, and gave the same layouts as the main build's runs mends_g and
top_mends_b. Before it, the figure checks of all four configurations were
run with ``--record`` on the main build (bench, size, placement, routing,
power, slack, constrained, exceptions, sdc; all passed), since the new
layouts moved the figures of ``runs/signoff.csv`` by more than 2%.

::

    SIGNOFF PASS rhe_channel_1333: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rhe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS turriff_rhe: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS turriff_rhe_1333: 31 passed; not applicable: frozen, rebuilt, faults

The partitions' runs ended at 37 and 36 minutes, the tops' at 63 and 64.
The own checks that followed: scan shift of all 5 partition chains and the
24 chains through the top, the four-state reset check of the top RTL, the
partition netlist and the top netlist, and the partition's clock, hold-area,
grid, spares and pin targets passed. The top's clock targets stopped the
call::

    dfi_clk    fast    21764      1.376  0.180      0.322  0.989-1.281  met (latest u_merge.in_data[204]$_DFF_PP0_/CLK)
    dfi_clk    slow    21764      3.176  0.535      0.866  2.159-2.972  MISS (latest u_merge.in_data[189]$_DFF_PP0_/CLK)
    limits: insertion 4.200 ns, skew 0.800 ns

The rest were then run by hand in the call's clone on its build, in the
call's order: the top's host_clk and trace_clk targets (1.171 / 1.789 ns,
0.066 / 0.035 ns), hold-repair area (3.11%), grid and spares (pass),
``make channel-sram-timing channel-sram-timing-spoiled`` (read data +0.219
ns at 6.000 ns and +1.453 ns at 7.272 ns, worst SRAM input hold +0.124 ns
at the hammer list's write data, where this record first gave +0.140 ns,
the worst address pin; the spoiled run failed as it must, at -0.081 ns), and ``make flat-timing``
at both grades (pass in all four sessions; dfi_clk setup +0.038 and +1.272
ns, DFI hold +0.254 ns in and +0.411 ns out).

Release 2.0 signs off both speed grades on one layout of each level, closed
at 6.000 ns: the call ``signoff_call7`` at commit ``8fe4a50`` ran from
end to end without a stop and gave SIGNOFF PASS on all four configurations,
and its own checks at both grades passed (next section). The call before it,
``signoff_call6`` at ``982878e``, gave the same verdicts and figures but was
stopped in its last own check by a fault in the Makefile. Both levels of release 1.1
are signed off by one ``make signoff THREADS=8`` call from a clean clone
with an empty build folder: ``signoff_call3`` at commit ``c5983a9`` gave
SIGNOFF PASS on the partition and on the top, and its own checks passed. After the RTL fixes that the DDR3-1333 work found,
``signoff_call5`` at commit ``7aa598e`` signed the 1,100 MT/s grade off
again (next section). Release 1.0 rests on ``signoff_call2`` at commit
``f216ae2``, described further below. The earlier whole runs (``ch_whole``
to ``top_whole3``) were started one by one, on the layouts before the top's
wider grid and channel fix.

Release 2.0: both grades on the layout closed at 6.000 ns
---------------------------------------------------------

Both levels were closed at 6.000 ns (``runs/closure_1333.rst``) and are
built once, at the DDR3-1333 grade. Four sign-off configurations judge
that one layout of each level: ``rhe_channel`` and ``turriff_rhe`` at
1,100 MT/s, ``rhe_channel_1333`` and ``turriff_rhe_1333`` at DDR3-1333.
``make signoff`` runs each grade's partition and then its top, the two
grades side by side on half of the threads each, and then the own checks
at both grades.

Record
~~~~~~

The figures of ``runs/signoff.csv`` had to be renewed for the new layout,
and the faster grade had none. On the layouts of runs closure_1333_k and
_l, built in the default build folder with the flow's own thread counts,
the four whole runs were made with ``--record``, each grade's partition and
then its top, the two grades side by side at ``-j 7`` each (run
``signoff_record6``, commit ``4e6c2eb`` with the record still to be
written). All four gave SIGNOFF PASS with 29 and 30 checks passed and the
record check not applicable, and the file and both grades' partition power
for the top's IR model were committed from them (``982878e``).

.. list-table:: signoff_record6
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - Power
     - IR drop, VDD / VSS
   * - ``rhe_channel``
     - SIGNOFF PASS, 29 passed
     - +0.937, +0.054
     - 28.32 mW
     - 0.076% / 0.052%
   * - ``rhe_channel_1333``
     - SIGNOFF PASS, 29 passed
     - +0.053, +0.054
     - 33.15 mW
     - 0.092% / 0.062%
   * - ``turriff_rhe``
     - SIGNOFF PASS, 30 passed
     - +1.642, +0.050
     - 137.87 mW
     - 0.644% / 0.659%
   * - ``turriff_rhe_1333``
     - SIGNOFF PASS, 30 passed
     - +0.408, +0.050
     - 159.90 mW
     - 0.751% / 0.766%

The call
~~~~~~~~

``signoff_call6`` was one ``make signoff THREADS=14`` in a fresh clone of
commit ``982878e`` with an empty build folder. It built both levels at
6.000 ns, and the DEFs and netlists equal those of the record's build. The
two partition runs ran side by side at ``-j 7`` and passed at 66 minutes,
the two top runs at 128 minutes, and the own checks at the DDR3-1333 grade
and the flat timing at 6.000 ns passed by 134 minutes::

    SIGNOFF PASS rhe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rhe_channel_1333: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS turriff_rhe: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS turriff_rhe_1333: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed in all four. The call did not end on its own. Its
last step, ``make flat-timing FLAT_GRADE=1100``, began to synthesize and
lay out the partition again at 1,100 MT/s, because the flat-timing target
exported the grade file to its prerequisites as well, and so to the layout
stages' checksums. The call was stopped in that rebuild's clock tree stage,
134.8 minutes after its start, so it does not count as a whole pass of
``make signoff``. After the fix (commit ``6d0bf52``, the grade file goes
to the timing sessions alone), ``make flat-timing FLAT_GRADE=1100`` on the
main build, whose layout equals the call's, passed in all four sessions
without rebuilding anything. The call's own clone was then rebuilt to its
layout of 6.000 ns from the same commit plus the fix, which changes no
layout input.

.. list-table:: Own checks of signoff_call6
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - pass: 5 partition chains (978, 978, 978, 978, 976 flops) and all 24
       chains through the top, no mismatch, no DFI clamp violation
   * - ``make reset-xcheck``
     - pass: top RTL, partition netlist, and the top's netlist with 21,975
       registers, none left unreset
   * - ``make channel-targets``
     - pass: dfi_clk insertion 1.511 ns, skew with SRAM pins 0.407 ns;
       hold repair 0.61%; grid; outline and 554 pins equal to release
       1.1's; 500 spares (1.24%), decap 1.83 nF, 54.40% utilization
   * - ``make top-targets``
     - pass: floorplan rules 16 of 16; dfi_clk insertion 3.064 ns and skew
       0.661 ns with SRAM pins (4.2 and 0.8 ns); host_clk 1.132 / 0.197
       ns, trace_clk 1.786 / 0.048 ns; hold repair 2.22%; grid; 200
       spares (1.40%), decap 3.11 nF
   * - ``make channel-sram-timing``
     - pass at both grades: worst read data +0.157 ns at 6.000 ns and
       +1.391 ns at 7.272 ns; worst SRAM input hold +0.128 ns (fast
       corner); and the spoiled 5.700 ns period failed as it must
   * - ``make flat-timing FLAT_GRADE=1333``
     - pass, 4 sessions: dfi_clk setup +0.050 ns (the partition's worst
       path, in channel 3); DFI hold at the fast corner +0.111 ns in,
       +0.112 ns out
   * - ``make flat-timing FLAT_GRADE=1100``
     - not completed in the call (above); on the main build after the
       fix: pass, 4 sessions, dfi_clk setup +1.284 ns, DFI hold +0.111 ns
       in, +0.112 ns out; the same figures again in the call's own clone,
       once its partition had been rebuilt at 6.000 ns

In that rebuild the synthesis netlist came out byte-identical, and the
stages behind it saw no change in their inputs, so the final DEF, netlist
and GDS of the call stayed as they were: their hashes equal the inputs
that the call's sign-off runs recorded in their reports.

The whole call: signoff_call7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff_call7`` was one ``make signoff THREADS=14`` in a fresh clone of
commit ``8fe4a50`` (the flat-timing fix of ``6d0bf52`` and records only
since ``982878e``) with an empty build folder, started at 22:56:33 on
2026-12-21. It built both levels once at 6.000 ns and ended on its own at
01:10:55 with exit status 0: 8,062 s, 134.4 minutes. Its final DEFs are
equal by hash to those of ``signoff_call6`` and of the record's build. For
its first 85 minutes one more single-thread job ran beside it at lowered
priority (``runs/top_antenna_strict.rst``). The partition runs reported at
65 and 71 minutes, the top runs at 126 and 127 minutes::

    SIGNOFF PASS rhe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rhe_channel_1333: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS turriff_rhe: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS turriff_rhe_1333: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed in all four (17 and 18 items). Setup and hold, in
ns, from the four reports: ``rhe_channel`` +0.937 / +0.054,
``rhe_channel_1333`` +0.053 / +0.054, ``turriff_rhe`` +1.642 / +0.050,
``turriff_rhe_1333`` +0.408 / +0.050; power 28.32, 33.15, 137.87 and
159.90 mW. All equal ``signoff_call6``'s.

.. list-table:: Own checks of signoff_call7
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - pass: 5 partition chains (978, 978, 978, 978, 976 flops) and all 24
       chains through the top, no mismatch, no DFI clamp violation
   * - ``make reset-xcheck``
     - pass: top RTL, partition netlist, and the top's netlist with 21,975
       registers, none left unreset
   * - ``make channel-targets``
     - pass: dfi_clk insertion 1.511 ns, skew with SRAM pins 0.407 ns;
       hold repair 0.61%; grid; outline and 554 pins equal to release
       1.1's; 500 spares (1.24%), decap 1.83 nF, 54.40% utilization
   * - ``make top-targets``
     - pass: floorplan rules 16 of 16; dfi_clk insertion 3.064 ns and skew
       0.661 ns with SRAM pins; host_clk 1.132 / 0.197 ns, trace_clk
       1.786 / 0.048 ns; hold repair 2.22%; grid; 200 spares (1.40%),
       decap 3.11 nF
   * - ``make channel-sram-timing``
     - pass at both grades: worst read data +0.157 ns at 6.000 ns and
       +1.391 ns at 7.272 ns; worst SRAM input hold +0.128 ns at the
       fast corner at both grades; the spoiled 5.700 ns period failed as
       it must (4 pin groups miss)
   * - ``make flat-timing FLAT_GRADE=1333``
     - pass, 4 sessions: dfi_clk setup +0.050 ns; DFI hold at the fast
       corner +0.111 ns in, +0.112 ns out
   * - ``make flat-timing FLAT_GRADE=1100``
     - pass, 4 sessions, with no rebuild: dfi_clk setup +1.284 ns; DFI
       hold at the fast corner +0.111 ns in, +0.112 ns out

Release bars and hand-off on the build of signoff_call7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the call's clone, at commit ``8fe4a50``, right after the call ended, with
nothing rebuilt (the final DEFs kept the call's times and hashes):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make -j4 release THREADS=3``
     - pass: ``signoff run --release`` of all four configurations side by
       side, each into ``build/release/``, exit status 0::

           SIGNOFF PASS rhe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
           SIGNOFF PASS rhe_channel_1333: 30 passed; not applicable: frozen, rebuilt, levels, faults
           SIGNOFF PASS turriff_rhe: 31 passed; not applicable: frozen, rebuilt, faults
           SIGNOFF PASS turriff_rhe_1333: 31 passed; not applicable: frozen, rebuilt, faults

       setup / hold +0.937 / +0.054, +0.053 / +0.054, +1.642 / +0.050 and
       +0.408 / +0.050 ns, power and IR drop as in the call. Each run notes
       that the kit's extra DRC rules were not run, as for any release of
       over 10,000 cells (see *Top DRC with the kit's extra rules* below for
       the one run of them on the top)
     - 6,773 s (01:19 to 03:12), the runs reporting at 108 to 112 minutes
   * - ``make handoff``
     - pass: pins of both abstracts against the DEFs (554 and 1,881 pins);
       the top's models against flat timing at every corner (worst
       difference 7.4 ps, tolerance 20 ps); the 18 delivered SDC files
       against the matching sign-off runs of the call (largest difference
       0.000388 ns, tolerance 0.010 ns); each spoiled input failing
     - 903 s, beside the first 15 minutes of the release runs

Release bars and hand-off on the build of signoff_call6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the call's clone, at commit ``6d0bf52`` (the call's commit with the
flat-timing fix), once its partition had been rebuilt to the call's layout:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make handoff``
     - pass: abstracts against the DEFs (pins of both levels), the top's
       models against flat timing at every corner (worst difference 7.4
       ps, tolerance 20 ps), the 18 delivered SDC files (each level's
       functional mode at both grades and scan shift, at three corners)
       against the matching sign-off runs (largest difference 0.000388 ns,
       tolerance 0.010 ns), and each spoiled input failing
     - 21 min, beside the four release runs
   * - ``make -j4 release THREADS=3``
     - not finished: the four runs were started at 21:48 side by side and
       stopped at 22:40 after 52 minutes, with 14 of the 34 checks of
       ``rhe_channel`` reported (drc and lvs among them), 10 of
       ``rhe_channel_1333``, 9 of ``turriff_rhe`` and 11 of
       ``turriff_rhe_1333``; every reported check passed or was not
       applicable, and none failed
     - stopped after 52 min

After the DDR3-1333 fixes: the 1,100 MT/s grade again
-----------------------------------------------------

The testbench's first runs at the DDR3-1333 timings found two faults of the
design that hold at both grades, and the RTL was changed for them (commits
``e5712a2`` and ``87ea9d9``, ``runs/bench_ddr3_1333.rst``). The 1,100 MT/s
grade was then signed off again by one ``make signoff THREADS=8`` call from
a fresh clone with an empty build folder, made as for release 1.1. No
release was made from it.

.. list-table::
   :header-rows: 1

   * - Call
     - Commit
     - Wall time
     - Partition
     - Top
     - Own checks
   * - ``signoff_call4``
     - ``ce8bef8``
     - 109 min to the top's verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 30 passed, record failed
     - not reached
   * - ``signoff_call5``
     - ``7aa598e``
     - 123 min
     - SIGNOFF PASS, 30 passed (58 min)
     - SIGNOFF PASS, 31 passed, record 18 of 18 (39 min)
     - all pass (5 min); DDR3-1333 mutants pass (partition 96.7% / 90% in 373 s, top 96.7% / 80% in 600 s)

The last lines of the four sign-off runs of ``signoff_call5``::

    SIGNOFF PASS rhe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS turriff_rhe: 31 passed; not applicable: frozen, rebuilt, faults

and of the DDR3-1333 mutants, ``rhe_channel_1333`` and then ``turriff_rhe_1333``::

    PASS  mutants      2 of 2 items passed, 373 s
    PASS  mutants      2 of 2 items passed, 600 s

The two DDR3-1333 runs end in SIGNOFF PARTIAL, as any ``--only`` run does.

``signoff_call4`` failed the top on its record alone, as ``signoff_call1``
did before release 1.0::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 5068, recorded as 5082 (within 0.02)

The 14 endpoints are seven antenna diodes. The router's antenna repair at
the top found seven violations in its global route on the release 1.1
layouts and none on the new ones, so seven ANTENNA cells are gone from the
top. Their inputs are timing endpoints, on nets from functional inputs, and
the shift mode's two exceptions on those inputs (``set_max_delay`` and
``set_false_path -hold``) each covered them: 776 endpoints each in release
1.1, 769 now. This was read from the exceptions check's endpoint lists of
two runs of ``signoff run signoff/turriff_rhe.toml --only exceptions``, one
on a rebuild of release 1.1 (``c5983a9``, 5,082 excepted endpoints, as
recorded) and one on the build of the call (5,068). The figure was renewed
with ``--record --only exceptions`` on that build (commit ``7aa598e``),
and ``signoff_call5`` was made from a fresh clone of that commit.

The call took 6 minutes for the two layouts, 58 for the partition's run,
39 for the top's, 5 for the own checks and 16 for the DDR3-1333 mutants of
both levels, which ``make signoff`` now runs last (``make
signoff-1333-mutants``). Its clone had no changes after the call: the
partition power file and the route pictures that it writes equal the
committed ones. Two earlier attempts are not counted: one was lost when its machine was
replaced during the top's run, and one was stopped 30 minutes in, to take
the bench change of commit ``ce8bef8``.

.. list-table:: Figures of signoff_call5 against signoff_call3 (release 1.1)
   :header-rows: 1

   * - Figure
     - Partition 1.1
     - Partition now
     - Top 1.1
     - Top now
   * - Setup slack, func, slow (ns)
     - 0.349
     - 0.277
     - 1.075
     - 1.137
   * - Hold slack, fast (ns)
     - 0.090
     - 0.052
     - 0.085
     - 0.092
   * - Cells at synthesis
     - 31,742
     - 32,073
     - 8,112
     - 8,119
   * - Wire length (m)
     - 2.518
     - 2.512
     - 2.038
     - 2.026
   * - Power, typical (mW)
     - 28.73
     - 28.29
     - 139.32
     - 137.72
   * - Static IR drop
     - 0.071%
     - 0.071% VDD, 0.062% VSS
     - 0.655% VDD, 0.668% VSS
     - 0.655% VDD, 0.667% VSS
   * - Mutants, all / control
     - 96.7% / 90%
     - 96.7% / 90%
     - 96.7% / 80%
     - 96.7% / 80%
   * - Coverage, lines / branches
     - 100% / 99.4%
     - 100% / 99.4%
     - 99.7% / 98.3%
     - 99.7% / 98.3%
   * - dfi_clk insertion, slow (ns); skew with SRAM pins (ns)
     - 1.541; 0.268
     - 1.472; 0.262
     - 3.005; 0.451
     - 3.047; 0.516
   * - Hold-repair cells, share of standard-cell area
     - 0.43%
     - 0.58%
     - 1.68%
     - 3.35%
   * - Flat DFI hold, fast (ns), in / out
     - n/a
     - n/a
     - 0.097 / 0.088
     - 0.065 / 0.099

The partition's worst setup path is now in the read-tag logic
(``u_rd_tag.read_pointer[0]`` to ``u_rd_tag.head_random[15]``, 0.277 ns),
and its worst hold is 0.052 ns at the fast corner. Flat DFI input hold fell
to 0.065 ns (``ch2_dfi_rddata[54]``). Both pass; they are smaller margins
than release 1.1 had, and the closure job at 6.000 ns starts from them.

Release 1.1
-----------

The call was made as for release 1.0, with the thread count given::

    git clone REPOSITORY CLONE && cd CLONE && mkdir BUILD && ln -s BUILD build
    make signoff THREADS=8

.. list-table::
   :header-rows: 1

   * - Call
     - Commit
     - Wall time
     - Partition
     - Top
     - Own checks
   * - ``signoff_call3``
     - ``c5983a9``
     - 99 min at ``THREADS=8``
     - SIGNOFF PASS, 30 passed (53 min)
     - SIGNOFF PASS, 31 passed, record 18 of 18 (36 min)
     - all pass (4 min)

The layouts of the call equal those of runs spare_decap_e (partition) and
spare_decap_f (top), stage by stage, and the record check compared with
the figures recorded from them. The partition's DRC ran the kit's main and
extra rules (862 rules) and found nothing.

The two layouts took 6 minutes, the partition's sign-off run 53, the top's
36 and the own checks 4. The last lines of the two runs::

    SIGNOFF PASS rhe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS turriff_rhe: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Figures of signoff_call3 against signoff_call2
   :header-rows: 1

   * - Figure
     - Partition 1.0
     - Partition 1.1
     - Top 1.0
     - Top 1.1
   * - Setup slack, func, slow (ns)
     - 0.360
     - 0.349
     - 0.919
     - 1.075
   * - Hold slack, fast (ns)
     - 0.051
     - 0.090
     - 0.071
     - 0.085
   * - Placed cells (spares included)
     - 38,982
     - 39,126
     - 15,443
     - 15,316
   * - Cells at synthesis
     - 31,742
     - 31,742
     - 8,089
     - 8,112
   * - Wire length (m)
     - 2.571
     - 2.518
     - 2.118
     - 2.038
   * - Power, typical (mW)
     - 29.19
     - 28.73
     - 142.27
     - 139.32
   * - Static IR drop
     - 0.065%
     - 0.071%
     - 0.665% VDD, 0.446% VSS
     - 0.655% VDD, 0.668% VSS
   * - DRC
     - 0, 862 rules
     - 0, 862 rules
     - 0, 590 rules
     - 0, 590 rules
   * - Mutants, all / control
     - 96.7% / 90%
     - 96.7% / 90%
     - 96.7% / 80%
     - 96.7% / 80%

The top synthesizes 23 cells more on the partition's new views. The top's
VSS drop rose once the south-edge strap was taken out
(``runs/top_edge_strap.rst``). The survivors of the mutation check are
those of release 1.0 (partition 5, 104 and 109; top 19, 94, 106, 108 and
109).

Release bars and hand-off on the build of signoff_call3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` is two targets, ``release-channel`` and ``release-top``,
each a ``signoff run --release`` into ``build/release/``. On the build of
the call, ``make release-channel THREADS=6`` was started once the
partition's sign-off run had passed, while the top's still ran, and
``make release-top THREADS=6`` once the call had ended. At a release of
over 10,000 cells the command leaves out the kit's extra DRC rules.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make release-channel THREADS=6``
     - SIGNOFF PASS, 30 passed
     - 43 min, beside the call's top run
   * - ``make release-top THREADS=6``
     - SIGNOFF PASS, 31 passed
     - 42 min
   * - ``make handoff``
     - pass: abstracts against the DEFs, the top's models within 7.1 ps
       of flat timing at every corner (tolerance 20 ps), the 12 delivered
       SDC files within 0.000005 ns of sign-off's worst slack per port group
       (tolerance 0.010 ns), and the spoiled file failing
     - 8 min

The manifests of the hand-off say "uncommitted changes", because make
signoff had drawn ``runs/turriff_rhe_route.png`` anew in the clone: the
committed picture was of run spare_decap_e, and the call's top is that of
run spare_decap_f. The picture of the call was committed afterwards.

Release 1.0 and the calls before it
-----------------------------------

For release 1.0 ``make signoff`` took 76 minutes at ``THREADS=8``
(``signoff_call2``). The README gave those 76 minutes without the thread
count, while the Makefile's default is 4 sign-off threads, so a call as the
README wrote it took longer. It now gives the command with its thread
count.

One make signoff call
---------------------

Until these runs the whole runs had been started one by one, with the same
commands as ``make signoff``. ``make signoff`` was then called once, as a
single command, in a fresh clone with an empty build folder::

    git clone REPOSITORY CLONE && cd CLONE && mkdir BUILD && ln -s BUILD build
    /usr/bin/time -v make signoff THREADS=8

It builds the partition to GDS with its views, the top to GDS, writes the
IR feed points, runs ``signoff run`` on the partition, writes the feed
points again with the partition's power, runs ``signoff run`` on the top,
and then the own checks (scan shift, four-state reset check, flat timing,
clock insertion and skew, hold-repair area and the top's floorplan rules).

.. list-table::
   :header-rows: 1

   * - Call
     - Commit
     - Wall time
     - Partition
     - Top
     - Own checks
   * - stopped
     - ``4c2b5c3``
     - 33 min, then stopped
     - stopped in its run
     - not reached
     - not reached
   * - ``signoff_call1``
     - ``4c2b5c3``
     - 81 min
     - SIGNOFF PASS, 30 passed (45 min)
     - SIGNOFF FAIL, 30 passed, record failed (26 min)
     - not reached by the call; run afterwards on its build, all pass
   * - ``signoff_call2``
     - ``f216ae2``
     - 76 min
     - SIGNOFF PASS, 30 passed (42 min)
     - SIGNOFF PASS, 31 passed, record 18 of 18 (23 min)
     - all pass

The first call was stopped 33 minutes in, in the partition's sign-off run,
when the session's shell was restarted, and it was started again from a
fresh clone. ``signoff_call1`` passed every check at both levels but the
top's record, which compares the main figures with ``runs/signoff.csv``::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 5090, recorded as 5074 (within 0.02)
            fail wire_length_um: 2.1177e+06, recorded as 2.0033e+06 (within 4.01e+04)
    SIGNOFF FAIL turriff_rhe (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Both figures had moved with the changes since ``top_whole3``: the wider
grid and the partitions one site further east moved the placement, and
the partition's views at each corner's RC changed the top's synthesis by 8
cells. make stopped at that failure, so the own checks were run afterwards
on the same build (``make scan-shift reset-xcheck flat-timing
channel-targets top-targets``), and all passed. The top's figures were
renewed with ``signoff run signoff/turriff_rhe.toml --only
lock,size,placement,routing,slack,constrained,exceptions --record`` on that
build, and committed (``f216ae2``). ``signoff_call2`` is the same call at
that commit.

The figures of ``signoff_call1`` against those the README gave before
(``ch_whole3``, ``top_whole3``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, before
     - Partition, signoff_call1
     - Top, before
     - Top, signoff_call1
   * - setup, slow
     - +0.360 ns
     - +0.360 ns
     - +1.051 ns
     - +0.919 ns
   * - hold
     - +0.051 ns
     - +0.051 ns
     - +0.056 ns
     - +0.071 ns
   * - power
     - 29.19 mW
     - 29.19 mW
     - 142.02 mW
     - 142.27 mW
   * - IR drop VDD / VSS
     - 0.062% / 0.065%
     - 0.062% / 0.065%
     - 1.260% / 1.043%
     - 0.665% / 0.446%
   * - coverage, lines / branches
     - 100% / 99.35%
     - 100% / 99.35%
     - 99.67% / 98.34%
     - 99.67% / 98.34%
   * - mutants, all / control
     - 96.7% / 90%
     - 96.7% / 90%
     - 96.7% / 80%
     - 96.7% / 80%
   * - die area (goal)
     - 1,657,520 um2
     - 1,657,520 um2 (at most 1,660,000)
     - 8,847,976 um2
     - 8,847,976 um2 (at most 8,860,000)
   * - cell area
     - 632,199 um2
     - 632,199 um2
     - 268,816 um2
     - 272,325 um2
   * - wire length
     - 2.571e6 um
     - 2.571e6 um
     - 2.003e6 um
     - 2.118e6 um
   * - dfi_clk insertion / skew (own check)
     - 1.625 / 0.370 ns
     - 1.625 / 0.370 ns
     - 3.116 / 0.528 ns
     - 3.228 / 0.530 ns
   * - hold repair (own check)
     - 0.21%
     - 0.21%
     - 1.80%
     - 2.72%

The partition's layout did not change, and none of its figures moved. The
top's setup slack fell and its hold-repair area rose with the views at
each corner's RC (``runs/handoff.rst``); its IR drop halved with the wider
straps (``runs/top_grid.rst``).

``signoff_call2`` gave the same figures as ``signoff_call1`` at both
levels, on byte-identical final DEFs, and its clone stayed clean (the
generated feed points and the layout picture came out equal to the
committed ones). Its verdict lines::

    SIGNOFF PASS rhe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS turriff_rhe: 31 passed; not applicable: frozen, rebuilt, faults

The top's checks in that run, with the notes that say what was left out::

    PASS  lock         2 of 2          PASS  routing      6 of 6
    PASS  size         2 of 2          PASS  bench        18 of 18
    PASS  design       14 of 14        PASS  coverage     3 of 3 (99.67%, 98.34%)
    PASS  structure    7 of 7          PASS  macros       11 of 11
    PASS  placement    3 of 3          PASS  power        6 of 6 (142.27 mW)
    PASS  crossings    7 of 7          PASS  rtl          6 of 6
    PASS  equiv        6 of 6          PASS  gatesim      24 of 24
    PASS  parasitics   3 of 3          PASS  drc          3 of 3
    PASS  electrical   19 of 19        PASS  ir           2 of 2 (0.665%, 0.446%)
    PASS  slack        45 of 45        PASS  lvs          11 of 11
    PASS  corners      12 of 12        PASS  mutants      2 of 2 (96.7%, 80%)
    PASS  clocks       13 of 13        PASS  levels       1 of 1
    PASS  exceptions   3 of 3          PASS  goals        2 of 2 (571; 8,847,976 um2)
    PASS  constrained  19 of 19        PASS  record       18 of 18
    PASS  sdc          23 of 23
    N/A   frozen, rebuilt, faults
            note: timed by the project's Liberty views as given, not flat: rhe_channel
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    figures: setup_slack_ns=0.91891 hold_slack_ns=0.071203 power_mw=142.27 ir_drop_pct=0.665

The own checks of that call::

    scan shift: PASS, 5 chains
    scan shift: PASS, 24 chains
    reset xcheck: PASS, no control output unknown after reset   (top RTL, partition netlist)
    flat timing: PASS   (func and shift, slow and fast; dfi_clk setup 0.357 ns, hold 0.022 ns)
    dfi_clk    slow     4866      1.625  0.181      0.370  met   (partition)
    standard cells 632199 um2, hold repair 136 cells 1344 um2, 0.21% against 10%: met
    16 passed, 0 failed   (check_floorplan.py --level turriff_rhe, channels 39.84 um)
    dfi_clk    slow    20924      3.228  0.340      0.530  met   (top)
    host_clk   slow      775      1.341  0.057      0.189  met
    trace_clk  slow      196      1.999  0.055      0.055  met
    standard cells 272325 um2, hold repair 585 cells 7414 um2, 2.72% against 10%: met

The README's figures come from this call. Against the README before
(``ch_whole3``, ``top_whole3``) they differ as the table above shows, and
every difference has the cause given there.

Top DRC with the kit's extra rules
----------------------------------

The top's configuration leaves out the kit's extra rules, as a release of
over 10,000 cells does. To see whether they fit, run ``top_drc_extra`` ran
the drc check alone on the final top of commit ``4c2b5c3`` (the same final
DEF as ``signoff_call1`` and ``signoff_call2``), from a copy of the
configuration with ``extra_rules = true`` and ``patience = 16``::

    signoff run build/cfg/turriff_rhe.toml -j 2 --only drc --out build/so/top_drc_extra

It started at 20:32. The front-end and back-end decks of the main rules
ended at 21:46 and 21:52, beside two other sign-off runs, while the deck of
the extra rules (``sg13g2_maximal.drc``, flat, one thread, 14 GB) was still
running at 00:02, after 3 hours 30 minutes, with no result. An earlier try
on the layout of ``top_whole3`` was stopped unfinished after 96 minutes by
a restart of the session's shell. The extra rules therefore stay off in
``signoff/turriff_rhe.toml``, with this run named in the reason, and no
full-deck DRC of the top is on record. The partition's DRC runs them in
every whole run.

Release runs
------------

``make release`` ran ``signoff run --release`` on each level of the build
that ``signoff_call2`` made, one after the other, each with its own
``--out`` (``build/release/rhe_channel`` and ``build/release/turriff_rhe``).
At a release nothing may be open, an extra bench would not count (there is
none), and the kit's extra DRC rules are left out above 10,000 cells::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS rhe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults    (29 min)
    SIGNOFF PASS turriff_rhe: 31 passed; not applicable: frozen, rebuilt, faults           (22 min)

Both took 51 minutes together.

No item passed the ordinary run and failed the release bars.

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
