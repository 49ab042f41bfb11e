Logic paths re-pipelined for 6.000 ns
=====================================

The frozen-outline trial of the DDR3-1333 grade (*Partition placed at the
DDR3-1333 grade*, section *Rerun on the RTL with the DDR3-1333 fixes and the
frozen outline*, run trial_1333_place_c) left the read contexts' open timers
0.204 ns short at placement, the read-tag logic at +0.154 ns and 246
register-to-register endpoints under +0.35 ns. We re-pipelined six pieces
of logic in the RTL so that the late RD and ACT decisions, and the
neighbor's inverse map, no longer run through long cones behind them. Every
change keeps each port of ``rhe_channel`` and ``turriff_rhe`` cycle-exact,
and an assertion states the equality or the fact that each change rests on.
The partition gained 27 flops (4,888), inside the 39 that the flop budget
gives before its reserve, so the five chains of 1,000 keep 112 spare
places.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Logic
     - Path before (run rtl_1333_place_a)
     - Change
     - Flops
   * - Open timers of the read contexts (``rhe_ch_ctrl``)
     - ``u_ctrl.state[2]`` to ``context_timer[2][3]``, 35 cells, -0.204 ns;
       ``context_limit`` -0.181 ns
     - The ACT of each context is registered (``context_act``). The timer and
       open flag take it one cycle later, and the cycle after an ACT reads
       them as zero and open, so the limit is reached in the same cycle as
       before.
     - 4
   * - End of discarding (``rhe_rd_tag``)
     - ``u_rd_tag.memory_count[3]`` to ``discarding``, 32 cells, +0.154 ns
     - Tags left are counted without this cycle's push, since no RD is
       pushed while discarding.
     - 0
   * - Room for an RD (``rhe_rd_tag``)
     - ``memory_count`` through the RD decision to ``u_dfi_cmd.plan``,
       +0.269 ns
     - ``room`` is a flop, set from the count after this cycle's pop, with
       and without the push.
     - 1
   * - Idle read contexts (``rhe_rd_tag``)
     - ``in_flight`` through the PRE pick to ``u_regs.reopen_count``,
       32 cells, -0.076 ns in run rtl_1333_place_d
     - ``context_idle`` is a flop, cleared by a push and otherwise set from
       the count after the pop.
     - 4
   * - Next tag out of the tag storage (``rhe_rd_tag``)
     - ``u_rd_tag.read_pointer`` to ``head_random``, 31 cells, +0.217 ns
     - ``source_context`` is a register kept equal to
       ``memory[read_pointer]``, with the push bypassed into it.
     - 2
   * - Inverse row map of the neighbor finder (``rhe_neighbor``)
     - ``u_neighbor.s2_neighbor[9]`` to ``g_bank[0].u_bank.entry_active``,
       38 cells, -0.496 ns in run rtl_1333_place_b
     - The inverse map runs in stage 2 beside the step and is registered.
     - 16

Two of the changes rest on what the rest of the design guarantees rather
than on the logic alone. The open limit no longer looks at an ACT of its own
cycle, which is safe because no context takes an ACT while it is open
(``a_act_not_open``: a context's row is closed before the bank can be granted
another ACT, and a context is given out again only once free). The
registered inverse map equals that of ``s2_neighbor`` only because the remap
settings (ROW_BITS, SWIZZLE, XOR_MASK) are written only while the channel
is idle, and a phase ends only with no neighbor request in flight
(``a_inverse_registered`` compares it with a second remap in simulation).

Placement at 6.000 ns
---------------------

Each run is ``make trial-1333 THREADS=4 CHANNEL_THREADS=4``, the same target
as the trial, in the frozen outline. Run rtl_1333_place_a is the RTL of
commit ``b483ff1`` and reproduced trial_1333_place_c to the last digit in
every class. Runs b to d are the steps on the way (b: timers and discarding;
c: also the neighbor's inverse map and the next tag; d: also room), and run
e is the committed RTL. Run e was made on commit ``00884bf``, whose RTL
differs from the commits only in two comments, and a rerun on ``2f658dc``
gave the same netlist byte for byte and the same class report.

.. list-table:: Worst setup slack by class at 6.000 ns (ns), endpoints missed in brackets
   :header-rows: 1

   * - Class
     - a (before)
     - b
     - c
     - d
     - e (after)
   * - SRAM read, 1P
     - -0.294 (32)
     - -0.208 (32)
     - -0.107 (32)
     - -0.365 (32)
     - -0.098 (32)
   * - SRAM read, 2P
     - -0.225 (64)
     - -0.504 (64)
     - -0.271 (64)
     - -0.377 (64)
     - -0.211 (64)
   * - Activate loop
     - +0.467
     - +0.534
     - +0.594
     - +0.593
     - +0.528
   * - Read-tag logic
     - +0.154
     - +0.019
     - +0.321
     - -0.076 (3)
     - +0.257
   * - North outputs
     - +0.152
     - +0.599
     - +0.493
     - +0.474
     - +0.451
   * - Reset recovery
     - +0.281
     - +0.881
     - +0.684
     - +0.765
     - +0.936
   * - Other register paths
     - -0.204 (29)
     - -0.496 (94)
     - +0.240
     - +0.075
     - +0.262
   * - Register-to-register endpoints under +0.35 ns, SRAM reads apart
     - 246
     -
     -
     -
     - 15
   * - Worst slack, TNS (ns)
     - -0.29, -12.76
     - -0.50, -25.22
     - -0.27, -9.15
     - -0.38, -10.49
     - -0.21, -9.36

The DFI and north input classes stayed above +0.59 ns in every run. Timed
at 7.272 ns, run e's placement has more margin than run a's in every class
but the north inputs (+1.136 against +1.211 ns), and the other register
paths went from +1.030 to +1.496 ns.

In run e only the 96 SRAM read flops miss. The reworked endpoints, timed
with the same script on each placement:

.. list-table:: Worst slack into the reworked logic (ns)
   :header-rows: 1

   * - Endpoints
     - a
     - e
   * - ``u_ctrl.context_timer``
     - -0.204
     - +1.298
   * - ``u_ctrl.context_limit``
     - -0.181
     - +0.369
   * - ``u_ctrl.context_open``
     - +0.113
     - +0.438
   * - ``u_rd_tag.discarding``
     - +0.154
     - +0.849
   * - ``u_regs.reopen_count``
     - +0.298
     - +0.380
   * - ``u_dfi_cmd.plan`` from the RD decision
     - +0.269
     - +0.415
   * - ``g_bank[*].u_bank.entry_active``
     - +0.254
     - +0.429
   * - ``u_rd_tag.head_random``
     - +0.217
     - +0.257
   * - New flops (``context_act``, ``room``, ``context_idle``,
       ``source_context``, ``neighbor_inverse``)
     -
     - +0.394 or more

The runs also show why the class figures move by up to 0.5 ns between two
netlists that differ in a few gates. The placement repair works from the
worst endpoint down and stops once it no longer gains, and the SRAM reads
cannot be repaired, so logic paths that start out short are only repaired
to about the level of the SRAM reads. In run b the timers had gone, but the
neighbor's answer into the banks, untouched by that change, was left at
-0.496 ns beside a 2P read at -0.504 ns. A logic path therefore keeps a
margin at placement only if its depth gives it one before repair, and
that is what the changes aim at.

To see the logic paths apart from that, we placed the same RTL with the SRAM
read data taken as two-cycle paths, in a build folder of its own and with a
copy of the functional constraints (not committed). The repair then closes
the logic, and the worst logic classes were:

.. list-table:: Placement at 6.000 ns with the SRAM reads out of the repair's way (ns)
   :header-rows: 1

   * - Class
     - rtl_1333_measure_a (RTL of run a)
     - rtl_1333_measure_b (RTL of run b)
     - rtl_1333_measure_c (RTL of run c)
     - rtl_1333_measure_d (RTL of run e)
   * - Activate loop
     - +0.734
     - +0.682
     - +0.884
     - +0.818
   * - Read-tag logic
     - +0.440
     - +0.515
     - +0.535
     - +0.532
   * - Other register paths
     - +0.410
     - +0.470
     - +0.514
     - +0.450

These runs move by about 0.06 ns from one netlist to the next as well. In
run rtl_1333_measure_d the worst other path is an override's physical row
into a bank's job (25 cells, +0.450 ns).

From ``reports/place_classes_1333.rpt`` of run e::

  endpoints timed 15161, with negative slack 96
  activate loop        0.528         0  u_act_arbiter.window_phase[1]$_DFF_PP0_/Q -> g_bank[4].u_bank.pre_wait[3]$_DFF_PP0_/D, depth 24
  read-tag logic       0.257         0  u_rd_tag.source_context[1]$_DFF_PP0_/Q -> u_rd_tag.head_random[16]$_DFFE_PP0P_/D, depth 23
  other paths          0.262         0  u_flip_log.write_pointer[3]$_DFFE_PP0P_/Q -> u_serializer.slot[0][149]$_DFFE_PP0P_/D, depth 25

Synthesis of run e gave 32,320 cells (31,325 logic, 4,888 flops) and
495,092 um2 of standard cells, against 32,265 cells and 493,793 um2 in
trial_1333_place_c. Placement used 52% of the core, as before.

Function checks
---------------

Each check is ``signoff run`` with ``-j 4`` on commit ``2f658dc``. The same
checks on ``00884bf`` gave the same results.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Result
   * - ``rhe_channel``
     - lock, design, bench
     - pass, 15 of 15 bench items; 571 ACTs and 1,000 reads a kcycle, 9,613 cycles
   * - ``rhe_channel_1333``
     - lock, design, bench
     - pass, 15 of 15; 533 and 1,000, 10,282 cycles
   * - ``turriff_rhe``
     - lock, design, bench
     - pass, 18 of 18; 571 and 1,000, 9,613 cycles
   * - ``turriff_rhe_1333``
     - lock, design, bench
     - pass, 18 of 18; 533 and 1,000, 10,282 cycles
   * - ``rhe_channel``
     - mutants
     - pass, 96.7% of all (29 of 30) and 85% of control (17 of 20), 498 s
   * - ``rhe_channel_1333``
     - mutants
     - pass, 96.7% and 85%, 526 s

The bench figures (ACTs and reads a kcycle, cycles of the workload run)
equal those of the RTL before the change at both grades, and the new
assertions ran in every bench run.

Before the change both grades' mutation checks gave 96.7% and 90% with
survivors 5, 104 and 109. The same three survive (now numbered 5, 105 and
110), and one is new at both grades, survivor 104, in the end of
discarding. It is described in *Channel mutants*, section *After the
DDR3-1333 re-pipelining*, as a weakness of the bench.

``make channel-equivalence THREADS=4 CHANNEL_THREADS=4`` on the default
build (1,100 MT/s grade, netlist scan-stitched after global placement)
proved the netlist equivalent to the committed RTL (exit 0, 30 s).

Not run or not met
------------------

- The read-tag class (+0.257 ns, ``source_context`` into ``head_random``
  through the burst arithmetic and the pseudo-random word) and the other
  register paths (+0.262 ns, the flip log's write pointer into the
  serializer, and +0.286 ns into the victim table's stage 2 counts) are
  still under the +0.5 ns aimed at, in the placement as the flow runs it.
  With the SRAM reads out of the repair's way the committed RTL reaches
  +0.532 and +0.450 ns. 15 register-to-register endpoints stay under +0.35 ns.
- The north output class (+0.451 ns in run e) was not touched.
- Nothing past placement was run at 6.000 ns: no clock tree, routing,
  extraction or sign-off timing. The SRAM reads still miss and are left to
  the layout work.
- Coverage, gate-level runs and the top's mutants were not run.
