Partition placed at the DDR3-1333 grade
========================================

The DDR3-1333 grade runs dfi_clk at 6.000 ns with 0.180 ns of setup
uncertainty. To see where the partition stands before any closure work, we
synthesized and placed ``rhe_channel`` from the release 1.1 RTL and flow with
``constraints/dfi_grade_1333.sdc`` read ahead of the functional constraints,
in a build folder of its own. Nothing in the RTL, the flow or its settings
was changed for this run (trial_1333_place).

What was run: ``make trial-1333 THREADS=8 CHANNEL_THREADS=8``, which calls
``make GRADE=1333 CHANNEL_BUILD=build/grade_1333/rhe_channel channel-place``
and then ``make channel-path-classes`` on that placement at both grades
(``flow/channel/path_classes.tcl``). The whole target took 44 s. The
comparison with the 1,100 MT/s grade uses the release 1.1 build. Its
synthesis netlist and placed DEF were reproduced byte for byte by
``make GRADE=1100 CHANNEL_BUILD=build/grade_1100/rhe_channel channel-place``
with the grade files in place, and that copy was timed by the same script.

Synthesis
---------

.. list-table:: Synthesis at the slow corner
   :header-rows: 1

   * - Figure
     - 6.000 ns (this run)
     - 7.272 ns (release 1.1)
   * - Cells, all
     - 32,171
     - 31,742
   * - Logic cells, without buffers and ties
     - 31,361
     - 30,420
   * - Flops
     - 4,861
     - 4,861
   * - Standard-cell area
     - 491,852 um2
     - 487,854 um2
   * - Slack by the synthesis estimate
     - +0.02 ns, 2P SRAM read into ``u_flip_log.flip_data``
     - +0.08 ns, ``u_ctrl.kind`` into ``u_rd_tag.discarding``

The flop count is unchanged, so the five chains of 1,000 keep their 139
spare places. Synthesis spent 0.8% more area on the faster clock.

Placement
---------

.. list-table:: Placement with repair, ideal clocks, slow corner
   :header-rows: 1

   * - Figure
     - 6.000 ns (this run)
     - 7.272 ns (release 1.1)
   * - Core
     - 1047.36 x 1572.48 um
     - 1044.48 x 1564.92 um
   * - Instances (SRAMs included)
     - 38,644
     - 37,145
   * - Buffers and inverters
     - 11,597
     - 10,712
   * - Flops, clock gates, SRAM pin buffers
     - 4,861, 15, 154
     - 4,861, 15, 154
   * - Design area (SRAMs 242,022 um2)
     - 852,217 um2
     - 843,448 um2
   * - Utilization of the core
     - 51.7%
     - 51.6%
   * - Worst setup slack, TNS
     - -0.20 ns, -9.50 ns
     - +0.69 ns, 0
   * - Worst hold slack (repaired behind the tree)
     - -0.43 ns
     - -0.27 ns

Note that the core is not the frozen outline. The floorplan sizes the core
from the synthesized cell area, and the faster grade's netlist is 0.7%
larger, so the core came out 2.88 um wider and 7.56 um taller. A layout that
must be a drop-in replacement needs the outline of release 1.1 held fixed,
and the placement figures here are those of the larger core.

Paths by class
--------------

Each class gives the worst setup path that starts or ends in it and the
number of endpoints that a path of the class misses. The timing is that of
the placement stage: slow corner, ideal clocks, the placement estimate of
the wires, scan flops and clock gates in the netlist, scan_en and scan_mode
held at 0, 5% derates and the grade's setup uncertainty. The 7.272 ns
column times the same placed database with ``dfi_grade_1100.sdc``, without
placing it again. The last column is the release 1.1 placement at 7.272 ns.

.. list-table:: Worst setup slack by class (ns) and endpoints missed
   :header-rows: 1

   * - Class
     - 6.000 ns
     - Missed
     - Same placement at 7.272 ns
     - Release placement at 7.272 ns
   * - SRAM read, 1P (hammer list)
     - -0.118
     - 32
     - +1.115
     - +0.707
   * - SRAM read, 2P (flip log)
     - -0.203
     - 64
     - +1.031
     - +0.693
   * - Activate loop (arbiter and bank schedulers)
     - +0.515
     - 0
     - +1.749
     - +1.446
   * - Read-tag logic (into or out of ``u_rd_tag``)
     - +0.217
     - 0
     - +1.451
     - +0.887
   * - DFI inputs
     - +2.031
     - 0
     - +3.265
     - +3.065
   * - DFI outputs
     - +1.607
     - 0
     - +2.840
     - +2.889
   * - North inputs (cfg, phase, flip_ready)
     - +0.436
     - 0
     - +0.907
     - +1.590
   * - North outputs
     - +0.459
     - 0
     - +0.929
     - +0.954
   * - Reset recovery
     - +0.651
     - 0
     - +1.885
     - +1.519
   * - Other register paths
     - +0.119
     - 0
     - +1.353
     - +0.742

The partition has no host or pass-through ports of its own. Its top-facing
ports are the north ports, whose budget is 60% of the period outside, so
3.600 ns at 6.000 ns. An endpoint counts in every class that has a path
missing it, and the last two rows count the endpoints whose worst path is in
no other class. At 6.000 ns the 96 endpoints that miss are exactly the SRAM
read data flops (``u_hammer_list.read_data_q`` and ``u_flip_log.flip_data``).

.. list-table:: Worst path of each class at 6.000 ns
   :header-rows: 1

   * - Class
     - Start, end and main cells (delay in ns)
   * - SRAM read, 1P
     - ``u_hammer_list.u_sram.u_macro/A_DOUT[17]`` to ``u_hammer_list.read_data_q[17]``, SRAM 5.39, SRAM pin buffer sg13g2_buf_4 0.19, scan flop setup 0.35
   * - SRAM read, 2P
     - ``u_flip_log.u_sram_high.u_macro/B_DOUT[29]`` to ``u_flip_log.flip_data[61]``, SRAM 5.53, SRAM pin buffer sg13g2_buf_4 0.16, scan flop setup 0.33
   * - Activate loop
     - ``u_act_arbiter.window_phase[1]`` to ``window_phase[0]``, 23 cells, arrival 4.77 ns (nand2_2 0.55, inv_1 0.49, a22oi_1 0.32)
   * - Read-tag logic
     - ``u_ctrl.kind[0]`` to ``u_rd_tag.discarding``, 26 cells, arrival 5.24 ns (sdfrbpq_2 0.47, or3_2 0.43, and4_2 0.41)
   * - DFI inputs
     - ``dfi_init_complete`` to ``init_complete_q``, one input buffer (0.39)
   * - DFI outputs
     - ``u_dfi_cmd.dfi_we_n[1]`` to ``dfi_we_n[1]``, flop 0.41, output buffer 0.26, inverter 0.24
   * - North inputs
     - ``cfg_req_wdata[19]`` to ``cfg_wdata_q[19]``, two buffers (0.57, 0.23) after 3.600 ns outside
   * - North outputs
     - ``u_regs.rsp_data[28]`` to ``cfg_rsp_data[28]``, two buffers (0.70, 0.64) and the flop (0.40)
   * - Reset recovery
     - ``reset_q`` to ``u_victim_table.g_bank[5].exposure_q[0][19]/RESET_B``, a chain of 17 buffers, arrival 4.83 ns
   * - Other register paths
     - ``u_regs.xor_mask[13]`` to ``g_bank[0].u_bank.entry_active``, 34 cells, arrival 5.34 ns (sdfrbpq_2 0.39, or2_2 0.29, and3_1 0.27)

From ``reports/place_classes_1333.rpt``::

  grade dfi_grade_1333.sdc: dfi_clk period 6.000 ns, setup uncertainty 0.180 ns
  endpoints timed 15080, with negative slack 96
  SRAM read, 2P       -0.203        64  u_flip_log.u_sram_high.u_macro/B_DOUT[29] -> u_flip_log.flip_data[61]$_DFF_PP0_/D, ...

Rerun on the RTL with the DDR3-1333 fixes and the frozen outline
----------------------------------------------------------------

The figures above come from the release 1.1 RTL, in a core that the
floorplan derived from the synthesized area. Two things then changed. The
bench's first runs at the DDR3-1333 timings changed two lines of the
activate and refresh control (``runs/bench_ddr3_1333.rst``), and with that
RTL the derived core grew at 1,100 MT/s too, so the floorplan now takes the
frozen release 1.1 core of 1044.48 x 1564.92 um (commit ``87dc266``). The
closure job starts from both, so ``make trial-1333 THREADS=6
CHANNEL_THREADS=6`` was run again on them (run trial_1333_place_c). A rerun
on the fixed RTL in a derived core (trial_1333_place_b, commit ``813ae7a``)
came within 0.1 ns of the first run in every class but the north outputs.

Synthesis gave 32,265 cells (31,300 logic, 4,861 flops) and 493,793 um2 of
standard cells, which would ask for a core of 1048.80 x 1572.48 um at 53%.
Placement in the frozen core gave -0.29 ns worst setup, -12.76 ns TNS,
-0.43 ns hold before the tree and 52% utilization. 125 endpoints miss:
the 96 SRAM read data flops and 29 context timer flops of the control.

.. list-table:: Worst setup slack by class (ns), fixed RTL in the frozen outline (trial_1333_place_c)
   :header-rows: 1

   * - Class
     - 6.000 ns
     - Missed
     - Same placement at 7.272 ns
     - Worst path at 6.000 ns
   * - SRAM read, 1P
     - -0.294
     - 32
     - +0.940
     - ``A_DOUT[13]`` to ``u_hammer_list.read_data_q[13]``, SRAM 5.39, pin buffer 0.18, an inverter pair 0.12
   * - SRAM read, 2P
     - -0.225
     - 64
     - +1.009
     - ``u_sram_high`` ``B_DOUT[26]`` to ``u_flip_log.flip_data[58]``, SRAM 5.53, pin buffer 0.17
   * - Activate loop
     - +0.467
     - 0
     - +1.701
     - ``u_act_arbiter.window_phase[1]`` to ``g_bank[0].u_bank.act_request``, 27 cells, arrival 4.98 ns
   * - Read-tag logic
     - +0.154
     - 0
     - +1.388
     - ``u_rd_tag.memory_count[3]`` to ``u_rd_tag.discarding``, 32 cells, arrival 5.30 ns
   * - DFI inputs
     - +2.132
     - 0
     - +3.366
     - ``dfi_init_complete`` to ``init_complete_q``, one buffer (0.33)
   * - DFI outputs
     - +1.623
     - 0
     - +2.857
     - ``u_wr_data.wrdata[113]`` to ``dfi_wrdata[113]``, flop 0.60, buffer 0.29
   * - North inputs
     - +0.740
     - 0
     - +1.211
     - ``cfg_req_addr[7]`` to ``cfg_addr_q[7]``, one buffer (0.73)
   * - North outputs
     - +0.152
     - 0
     - +0.623
     - ``u_flip_log.flip_data[12]`` to ``flip_data[12]``, two buffers (0.81, 0.66) and the flop (0.58)
   * - Reset recovery
     - +0.281
     - 0
     - +1.515
     - ``reset_q`` to ``u_flip_log.flip_data[34]/RESET_B``, 36 cells, arrival 5.33 ns
   * - Other register paths
     - -0.204
     - 29
     - +1.030
     - ``u_ctrl.state[2]`` to ``u_ctrl.context_timer[2][3]``, 35 cells, arrival 5.67 ns (and4_1 0.36, sdfrbpq_1 0.35)

In the frozen core the 1P read loses another 0.17 ns, through an inverter
pair that placement put behind its pin buffer, and the read contexts' open
timers (``u_ctrl.context_timer``, 35 cells from the phase state) miss by
0.204 ns. The two fixes touch none of these paths' cells, so the movement
is placement of a changed netlist in a tighter core. The class figures of
this rerun are the ones the closure starts from.

What this means for closure
---------------------------

The SRAM reads bind, as expected. In the first run they were the only misses
at placement, and in the frozen core of run trial_1333_place_c the read
contexts' open timers join them (-0.204 ns, 29 endpoints), so the control's
timer update is a candidate for re-pipelining next to the reads. The
paragraphs below give the first run's figures. Both reads are worse than
the margin worked out for the plan, by the SRAM pin
buffer that the placement stage puts on every pin of an SRAM stacked above
another (0.16 to 0.19 ns), and by the scan flop's setup at the buffer's
slew. The 1P read, which the plan expected to pass by about 0.02 ns, misses
by 0.118 ns. The 2P read misses by 0.203 ns at placement, against 0.11 ns in
the plan, and by 0.29 ns behind the clock tree (see below). That is already
the upper end of the 0.2 to 0.3 ns by which the plan clocks the SRAMs early,
so the pin buffers on the read data are worth a look as well.

The logic paths met at placement after repair: the read-tag logic by
0.217 ns, the activate loop by 0.515 ns and the worst other register path
(configuration XOR mask into a bank's entry) by 0.119 ns. These margins are
at ideal clocks and estimated wires. Release 1.1 went from +0.69 ns at
placement to +0.59 ns in the flow's final report and +0.349 ns at sign-off,
so all three are candidates for the re-pipelining that the plan foresees.

Re-timed at 7.272 ns, the faster placement has more margin than the release
placement in every register class. Of the port classes, the north inputs
lose (+0.907 against +1.590 ns). At 6.000 ns these paths kept 0.44 ns, and
their worst one spends 1.21 ns inside the partition, against 0.60 ns in the
release placement. Under the slower grade's 4.363 ns outside, that leaves
less than before.

Not run or not met
------------------

- The top was not placed. It needs the partition's views from a routed
  partition, and the partition does not get past its clock tree stage at
  6.000 ns: ``make GRADE=1333 CHANNEL_BUILD=build/grade_1333/rhe_channel
  channel-views`` stopped there on slow setup (``reports/cts_summary.rpt``:
  worst slack max -0.29, tns max -8.04, worst slack min 0.05), the worst path
  again a 2P read into ``u_flip_log.flip_data``. Getting views would need a
  flow change, which this trial leaves to the closure work.
- Clocks are ideal in every figure above except that line. No clock tree,
  routing, extraction or fast corner was judged at 6.000 ns.
- The first run's core is larger than the frozen outline (see Placement);
  run trial_1333_place_c uses the frozen one.
- No sign-off run was made at 6.000 ns. The faster grade's sign-off
  configurations are written separately.

Grade files at 1,100 MT/s
-------------------------

The grade files changed how the constraints are written, not what they
constrain. We checked this in four ways.

- On the release 1.1 routed layouts (slow corner, propagated clocks), the
  constraints that the timer wrote back from the old files and from
  ``dfi_grade_1100.sdc`` with the new functional files were identical at
  both levels, as were the worst slack, TNS and the top five paths of each
  group, setup and hold (partition +0.441 / +0.243 ns, top +0.408 /
  +0.002 ns). Flat timing of the top with its partitions gave the same
  report from the old and the new files, also with the periods scaled by 0.9.
- Both levels were built at ``GRADE=1100`` to GDS, views and hand-off, once
  from the commit before the grade files and once with them
  (``make channel-final channel-views top-final handoff-channel
  handoff-top``). Netlists, DEFs of every stage, Liberty views, abstracts,
  flow reports and the delivered constraint files of both modes and all
  corners were byte-identical, the SPEF files differed in their date line
  only, and ``strmcmp`` found the GDS files equal. The hand-off's port path
  tables (model and flat, slow corner) were identical too. The equivalence
  proof of the stitched partition passed, and the early sign-off runs of
  both levels passed.
- Sign-off's slack check (``signoff run ... --only slack``) on these layouts,
  with the grade file first in the func mode, gave the release 1.1 figures:
  partition setup +0.349 ns and hold +0.090 ns, top +1.075 ns and
  +0.085 ns.
- A functional file read without a grade file stops the layout tool and
  fails synthesis, which was seen on both. The port path check of the
  previous commit, given the new top constraints, lost dfi_clk without an
  error (every DFI port timed as ``none``), which is why it now reads the
  grade file.

Whole sign-off runs and the hand-off's comparison with them
(``make handoff-check``) were not repeated.
