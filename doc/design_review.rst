Turriff-RHE design review
=========================

The plan was reviewed from the requirements alone, by reviewers who had no
part in writing it, and then changed as the table says. R1 to R15 come
from the first review of the plan. S1 to S5 come from a second review of
the changed plan, and their outcome is settled in *Turriff-RHE interface*.

Each row names the checks that cover it. Bench runs are those of
*Turriff-RHE testbench*, section *Runs*, and all twelve pass in the
simulator as sign-off runs them. The device models and the host port
checks of the testbench are active in every run. The two protocol models
run with ``make model`` (see *Turriff-RHE specification*, section
*Protocol models*). Layout runs are named as in the run records under
``runs/``. "Planned" marks a case that no check covers yet, and a row says
so where a run covers only part of its case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In the read phase an RD holds phase 0 every cycle, and a bank whose
       tRC and tFAW have run out is also picked for phase 0, so two
       commands share one slot. PREs were never arbitrated against the
       loop.
     - serious
     - Column commands and PREs are decided a cycle ahead, and the loop
       masks the phases they hold. The rate holds because tFAW is a whole
       number of DFI cycles.
     - workload and flips, with the device model failing any two commands
       in one slot, and the act_pipeline model
   * - R2
     - RD issue waited for mismatch-buffer room for every beat in flight,
       so with two entries and a 5 to 8 cycle round trip the compare ran
       at 0.25 to 0.4 beats per cycle. A fully inverted 2 KB row also
       stayed open for 119 us, over the 70 us tRAS maximum.
     - serious
     - Only tag room holds RDs back. A beat that cannot be logged rewinds
       its pass to its column (go-back-N), and a read row is closed at a
       programmable open limit and reopened with the same read context.
     - workload (reads_per_kcycle at least 900), flips (go-back-N rewinds),
       invert (a fully inverted row closed at an OPEN_LIMIT of 40 cycles and
       reopened), and the ddr3_protocol model
   * - R3
     - A four-beat write data FIFO held each beat from WR issue to wrlat
       4, five cycles, so only four WRs fitted in five cycles.
     - serious
     - Only addresses are queued. A fixed-depth generator ends in the port
       register and is aligned to wrlat 0 to 4. This also saves about 500
       flops.
     - wrlat (wrlat 0 to 4, one WR per cycle, each beat exactly wrlat cycles
       after its WR)
   * - R4
     - The flip log and result buffer hold 384 records per channel, and at
       V = 8 with more than six flips per victim records were dropped in
       an ordinary round.
     - serious
     - Nothing is dropped. A full flip log closes the row and pauses the
       read pass, which resumes with the same read context.
     - flips (768 flips in one row with a host pause), invert (a slow host
       fills the result buffer and the flip logs of all four channels). The
       scoreboard fails on any expected record left over.
   * - R5
     - flip_* and cfg_* are registered on both sides of the partition
       boundary, so a valid/ready handshake loses up to three records when
       ready drops, or repeats one.
     - serious
     - Credit interfaces, with a receiver FIFO of one entry per credit.
     - flips and invert, with full buffers and a slow host. The scoreboard
       fails on a lost or repeated record.
   * - R6
     - A reset of one domain alone moved the host-side write pointer of
       the command crossing to 0 before the dfi side saw the reset, and
       the dfi side replayed stale entries, a stale start among them. The
       result buffer failed the same way in reverse.
     - serious
     - Both halves of every crossing are reset when either domain is, and
       host_in_ready and host_out_valid stay low until both domains are out
       of reset.
     - reset_dfi, reset_host and trace (trace_rst_n alone), with the host
       port checks of every run
   * - R7
     - A victim at physical row 0 with blast radius 2 had neighbors that
       wrapped to 0xFFFF and 0xFFFE, so the far edge was hammered and
       counted.
     - serious
     - Neighbor and distance arithmetic is done on 17 bits, and a borrow
       or carry skips the neighbor.
     - remap (victims at row 0 and at the last row for row_bits 14 and 16,
       ACT counts of every aggressor)
   * - R8
     - In shift the DFI control outputs are scan flops, so one chain load
       sends about 250 random MRS commands and reset_n toggles to the
       DRAM.
     - serious
     - scan_mode clamps the DFI controls after their registers, and every
       domain is reset after a shift.
     - ``make scan-shift`` on the routed partition and the placed top (every
       chain, DFI clamp watched on both scan_clk edges), and shift-mode
       timing in runs channel_route and top_route
   * - R9
     - A 950 x 1,430 um partition was already at 53.15% before the clock
       tree (about 700 buffers) and hold repair.
     - serious
     - The core is sized for about 505,000 um2 of cells, about 970 x 1,455
       um, and the die is about 4,080 x 1,875 um. The outline is fixed at
       RTL freeze from the measured area.
     - ``flow/check_floorplan.py`` (utilization), with the outline sized
       from the growth measured in run channel_route
   * - R10
     - The flop estimate left out the 512-flop write FIFO, so V = 6 gave
       over 5,000 flops, more than five chains of 1,000 hold.
     - serious
     - Flops are estimated as 3,600 + 296 V, and V is set at the first
       synthesis within 4,900 flops.
     - ``flow/check_floorplan.py`` (chain count and length, every flop on a
       chain), 4,861 flops at V = 4
   * - R11
     - Partition registers clock at about 4 ns of dfi_clk latency and the
       top's own dfi sinks at about 2 ns, a skew of 2 ns against 0.8 ns and
       a hold miss of about 1.95 ns on every top-to-partition bit.
     - serious
     - The top tree delays its own dfi sinks to the partition registers'
       latency, taken from the partition's timing view.
     - Top tree balanced to the partition registers and held by
       ``flow/report_clock.py`` (run top_route: dfi_clk insertion 2.99 ns,
       skew 0.21 ns over the hierarchy at the slow corner, hold met at
       sign-off). Flat timing across the hierarchy (``make flat-timing``)
       passes in both modes at the slow and fast corners, on each corner's
       own parasitics since run top_views_c (``runs/handoff.rst``).
   * - R12
     - With every top chain kept inside one domain, the 194 trace flops
       took a whole chain and left 3,000 flops for host and dfi instead of
       3,900.
     - minor
     - Top chains may change domain through lockup latches.
     - Top scan stitch (four chains, two lockup latches, runs
       top_place_views and top_route) and ``make scan-shift`` through every
       top chain
   * - R13
     - A bank opens again only every tRAS + tRP = 29 nCK, so four busy
       banks give 552 ACTs per 1,000 cycles, under 571.
     - minor
     - The sustained workload runs on all eight banks, and the
       specification states that five or more are needed.
     - workload (eight banks, activates_per_kcycle at least 571)
   * - R14
     - After a header with a wrong length, a hammer-list word whose top
       byte is 0xA5 was decoded as a header.
     - minor
     - Check bits in the header beside the sync byte. S5 replaces this
       with a resynchronization run.
     - packet (bad check bits, a short packet followed by a payload word
       that is a valid header)
   * - R15
     - While the read phase waited for the host, the DRAM was not
       refreshed for as long as the host took.
     - serious
     - REF every tREFI while idle or waiting, and optionally during the
       hammer phase.
     - refresh (REF spacing while the read phase waits 50 us for the host)
   * - S1
     - dfi_rst_n alone falls just before a host_clk edge. The AND of the
       resets clears the host half of the crossings at once, and
       host_in_ready falls inside the setup window, so the host can count
       a word as sent that the decoder never takes. A host reset alone
       likewise changes the flags under the sequencer and the merge
       asynchronously. Simulation and static timing both miss it.
     - serious
     - The other domain's reset reaches a crossing half as a request
       through a two-flop synchronizer and clears it on its own clock.
       Each reset lasts at least four cycles of every functional clock,
       so the request is not missed. The pointer synchronizers have three
       flops, so the clear comes before any pointer jump.
     - reset_dfi (dfi_rst_n alone 0.2 ns before a host_clk edge) and
       reset_host, with the host port checks of every run. They check the
       function only: host-side outputs move only on host_clk edges, the
       ports are closed during resets, and traffic recovers. The timing of
       the clear against the setup window and the pointer synchronizers is
       not simulated. Sign-off's crossing check finds the listed scheme's
       structure for every crossing in the netlist (crossings 7 of 7 at the
       top in signoff_call2, and passed in signoff_call8, run record
       *Sign-off runs*).
   * - S2
     - Repaired rows had no physical address of their own. A spare above
       the last row lost its neighbors, and a spare inside the range
       shared its address with an ordinary row, so opening that row
       cleared the victim and the wrong aggressors were hammered. A
       reference model written from the plan made the same error.
     - serious
     - Physical rows are 17 bits, with spares numbered above the ordinary
       rows. A neighbor above the last ordinary row is skipped only when
       no override maps to it.
     - remap (row_bits 14 and 16, spare rows above the ordinary rows,
       victims beside overrides and beside the retired home of a repaired
       row; an override onto a physical row inside the ordinary range,
       with the ordinary row there also listed, checked against the
       reference model).
   * - S3
     - With V = 4 the table tracks 32 victims but the list holds 256
       entries. Five victims of one bank all need a counter in the same
       phase, and the plan said nothing about the fifth, so its flips
       were logged with a zero or stale exposure.
     - serious
     - The table is loaded from the list at every start, a start with more
       than V victims in one bank is refused with too_many_victims, and V
       is readable in PARAMS.
     - victims (PARAMS, V + 1 victims in one bank refused with
       too_many_victims and no command, exactly V with a repeated entry),
       flips (exposure kept over two hammer phases), victims (four victims
       in every bank, each with a logged exposure), and the run
       saturation outside sign-off (exposure held at 2**20 - 1 and logged,
       ``runs/exposure_saturation.rst``). The channel's
       start_while_busy error is not covered. The host cannot reach
       it, because the sequencer refuses every START while it is busy.
   * - S4
     - With REF allowed in the hammer phase and all eight banks at full
       rate, some bank is always open, and a REF that waits for all banks
       to close never goes out. Retention errors were then logged as
       disturbance flips.
     - serious
     - A due and allowed REF blocks new ACTs, the open banks are
       precharged, and after tRP the REF goes out. ACTs resume after tRFC.
     - refresh (REF during a full-rate hammer on eight banks with
       refresh_in_hammer = 1 in channels 0 and 1, none in channels 2 and
       3), and the ddr3_protocol model
   * - S5
     - A host reset in the middle of a hammer-list write leaves the rest of
       the entries to be read as headers. Entries for bank 5, rows 0x2800
       to 0x2FFF, begin with 0xA5, and about half pass a single check bit,
       so one can start a phase or write a register.
     - serious
     - After a reset or a dropped word the decoder discards all words
       until 64 consecutive resynchronization words have arrived, more
       than the longest payload, and only then accepts a header.
     - reset_host (host_rst_n inside a hammer-list write whose remaining
       entries are valid headers), packet (a resync run of 63 words, a
       65th resync word)

Later findings
--------------

Runs after the review found three faults of the layout and its views, none
in the plan. Each is fixed and covered as below.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Failing case
     - Fix
     - Covered by
   * - The channel between u_channel1 and u_channel2 was 40.32 um wide,
       over the 40 um limit, because each partition origin was rounded to
       the site grid on its own.
     - The channel is rounded once and the partitions stand at a fixed
       step (39.84 um channels).
     - ``flow/check_floorplan.py --level turriff_rhe`` in ``make signoff``
       (run signoff_call2, ``runs/top_grid.rst``)
   * - With the chip grid joined at the die edge, the top's 2.2 um
       TopMetal2 straps dropped 1.26% of VDD in the middle of the die
       against a 1.5% share (run top_whole3).
     - TopMetal2 straps 6.0 um and the top's TopMetal1 straps 4.0 um.
     - sign-off ir (runs top_grid_a and signoff_call2: 0.665%,
       ``runs/top_grid.rst``)
   * - The partition's Liberty views, which sign-off times the top
       against, were written from the nominal parasitics at every corner,
       so the slow view was 0.23 ns optimistic at the ports.
     - The views, flat timing and the hand-off read each corner's own
       parasitics.
     - ``make handoff`` (model against flat timing within 20 ps) and
       ``make flat-timing`` (runs top_views_c and signoff_call2,
       ``runs/handoff.rst``)

Release 1.1 findings
--------------------

Reading release 1.0 as chip integration would found seven faults of the
layout, the hand-off and the own checks. None changes the RTL. The
severity is that of the fault for a chip built from release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Neither level held spare cells, so any functional fix after
       tape-out needed every layer again.
     - Major
     - Spare clusters at both levels (500 cells in the partition, 200 in
       the top, 1.3 to 1.4% of the functional cells), tied, dont_touch, off
       the scan chains, each listed with its place.
     - ``flow/report_spares.py`` in ``make signoff`` (runs spare_decap_f
       and signoff_call3, ``runs/spare_decap.rst``)
   * - Both levels filled their rows with plain fill, so the supply had no
       decoupling beyond the cells' own capacitance.
     - Major
     - Decap before detailed routing, near the clock cells, SRAMs and DFI
       port cells first: 1.90 nF in the partition, 3.20 nF in the top,
       against 1.47 and 1.29 nF derived from the switched charge.
     - sign-off drc (the partition with the extra rules), ir and slack
       (runs spare_decap_e, spare_decap_f and signoff_call3)
   * - The top's final DEF held an unexplained 3 um VSS strap on TopMetal2
       along the south edge, in the PHYs' abutment zone and unfed in the IR
       model.
     - Minor
     - The grid builder lays it with the Metal1 rails; the floorplan stage
       takes it out with its cuts and pin shape.
     - ``flow/check_grid.py`` in ``make signoff`` (fails on release 1.0,
       ``runs/top_edge_strap.rst``)
   * - The delivered SDC sourced the sign-off installation's procedures,
       so it could not be read into a timer at chip level unedited.
     - Major
     - ``make handoff`` writes each level's and mode's SDC back per corner
       with every reference resolved.
     - the SDC check of ``make handoff``, worst port-group difference
       0.000011 ns against 0.010 ns (``runs/handoff_sdc.rst``)
   * - Flat timing read 0.022 ns of hold on ``ch1_dfi_rddata_valid[0]``
       at the fast corner, 49 ps less than sign-off through the views,
       because the port budget's reference register moves with the
       registers that the mean arrival counts.
     - Major
     - The partition repairs DFI hold with 60 ps in hand.
     - ``make flat-timing`` (run spare_decap_f: 0.097 ns in, 0.088 ns out,
       ``runs/dfi_hold.rst``)
   * - The four-state reset check ran on the top's RTL, not on the top's
       netlist that the hand-off delivers.
     - Minor
     - ``make reset-xcheck-top`` on the top's final netlist with the
       partition's in all four instances, in ``make signoff``.
     - ``runs/reset_xcheck_top.rst`` (two bad inputs fail it)
   * - The README gave the wall time of a ``make signoff`` call without
       its thread count (76 minutes at ``THREADS=8``, while the default is
       4), so a call as written took longer.
     - Minor
     - The README gives the command with its thread count and wall time.
     - run signoff_call3 (``runs/signoff.rst``)

Speed grade DDR3-1333
---------------------

The plan for a DDR3-1333 grade (*Turriff-RHE specification*, section
*Speed grades*) was reviewed from the requirements and the plan alone, and
the release 1.1 testbench was run at a dfi_clk period of 6.000 ns. The rows
below number that review's cases S1 to S6 in a series of their own, apart
from the second review's S1 to S5 above. The rows after S6 are faults that
the work on the grade found later, and S10 to S12 are the changes that its
timing closure made to the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The release 1.1 testbench programs tRRD 6, tFAW 28, tRAS 21 and tRP
       8 nCK. At tCK 1.5 ns these are under DDR3-1333's minimums, so a
       sign-off of the faster grade on that bench would pass commands that
       such a device refuses, and its 571 ACTs per 1,000 cycles exist only
       because tFAW is 28.
     - serious
     - The bench takes the grade from the dfi_clk period, programs the
       DDR3-1333 timings and mode registers at 6.000 ns, and holds every
       command to the DDR3-1333 minimums whatever the registers say. The
       faster grade's goal is 533.
     - all twelve runs at 6.000 ns in the faster grade's configurations
       (``--only lock,design,bench``, in CI), workload ``FIGURE
       activates_per_kcycle 533``; the release 1.1 repair case at 6.000 ns
       fails the minimums (``runs/bench_ddr3_1333.rst``)
   * - S2
     - The 2P read at 6.000 ns, slow corner, misses by about 0.11 ns, and
       delaying the capture flops would break the 4.2 ns insertion and
       the 0.6 ns skew.
     - serious
     - SRAM clock pins 0.2 to 0.3 ns early, inside the 0.6 ns skew; tree
       budgeted at a nominal 3.8 ns.
     - Closed at 6.000 ns on the one layout of each level
       (``runs/closure_1333.rst``). The capture flops are fixed under the
       read-data pins with no buffer between, and each read clock has a
       buffer of its own that takes it 0.31 to 0.45 ns ahead of the latest
       register. Sign-off of ``rhe_channel_1333`` passes its slack check
       with +0.053 ns setup and +0.054 ns hold on the layout of the
       sign-off call. The SRAM pin groups keep positive setup at the slow
       corner and hold at the fast corner at both grades (``make
       channel-sram-timing``). Skew with SRAM pins 0.407 ns in the
       partition and 0.661 ns across the hierarchy, insertion 3.064 ns
       (runs closure_1333_k and _l, ``flow/report_clock.py``)
   * - S3
     - Power and IR drop of the faster grade taken from activity at 7.272
       ns understate its currents by 1.21 times, and the top's IR model
       counted each partition at the 1,100 MT/s partition power.
     - serious
     - Sign-off applies each configuration's period to the bench, and the
       faster grade's top counts each partition at the faster partition
       run's own power (``make signoff-1333``).
     - Both faster-grade configurations take power and IR drop from their
       own runs at 6.000 ns on the closed layouts: the partition 33.150 mW,
       and the top's IR model counts each partition at that figure
       (``signoff/turriff_rhe_1333.partition_power.toml``, written by
       ``make signoff`` from the partition's run). Figures of the sign-off
       call in ``runs/signoff.rst``
   * - S4
     - At V = 4 the partition has 4,861 flops against five chains of
       1,000, so re-pipelining has 139 flops, and the partition's pins
       cannot grow.
     - minor
     - Re-pipelining fits the 139 flops; utilization above 53% inside the
       same outline is reported. The plan's other way out, longer chains,
       is closed (see the row after S6).
     - scan check and floorplan rules in CI (``flow/check_floorplan.py``,
       chains of at most 1,000), scan shift simulation in ``make
       signoff``; the trial synthesis kept 4,861 flops
   * - S5
     - The plan said a slipped ACT keeps the rate because tFAW is a whole
       number of DFI cycles, which at 30 nCK it is not.
     - minor
     - Reason corrected in the plan. It was itself wrong: a PRE could not
       take phase 0, so the PRE of an ACT on phase 0 moved onto the next
       window's ACT slot and the workload gave 521 against 533. A
       hammer-phase PRE now takes phase 0 (RTL).
     - workload at 6.000 ns, 533; the device model's earliest-phase check
       in every run (``runs/bench_ddr3_1333.rst``)
   * - S6
     - The release 1.1 bench at 6.000 ns passes 11 of its 12 runs;
       test=refresh fails with ``ch0 register 047 reads 0``, the
       REOPEN_COUNT of channel 0.
     - serious
     - Cause: the stimulus. Both flip-log fills came right after a REF had
       closed the row, and such a close is not counted. The DDR3-1333
       refresh case spreads the flips so that a REF leaves at most 32
       records behind it. With that fixed, the run found a fault of the
       design: a REF went out 128 nCK after another, inside tRFC. REF and
       raw commands now wait for tRFC (RTL).
     - test=refresh at both periods, REOPEN_COUNT checked; 16 to 32
       counted closes at 5.95 to 6.05 ns (``runs/bench_ddr3_1333.rst``).
       The 1,100 MT/s case is that of release 1.1 and keeps its weakness
       (1 to 4 counted closes at 7.20 to 7.34 ns). With both RTL fixes the
       1,100 MT/s grade passed sign-off again in one ``make signoff`` call
       (``signoff_call5``, ``runs/signoff.rst``)
   * - S7
     - The plan lets chains grow beyond 1,000 flops if re-pipelining needs
       more than 139, but the requirements allow no chain over 1,000
       flops.
     - minor
     - The specification keeps the limit: re-pipelining fits in 139
       flops, and anything beyond 39 uses the flop budget's reserve.
     - ``flow/check_floorplan.py`` (chains) in CI
   * - S8
     - The floorplan sized the partition's core from the synthesized cell
       area, so the faster grade's netlist gave a core 2.88 um wider and
       7.56 um taller than the frozen outline, and the RTL fixes of S5 and
       S6 grew the 1,100 MT/s die to 1,663,017 um2, over its goal of
       1,660,000 and off the top's floorplan.
     - serious
     - The floorplan takes the release 1.1 core, 1044.48 x 1564.92 um, and
       reports the derived size beside it.
     - the outline goals (``die_area_um2``) of sign-off at both levels;
       ``flow/check_floorplan.py`` in CI; run trial_1333_place_c
   * - S9
     - The hand-off's port path check, given the constraints with the grade
       as a variable, lost dfi_clk without an error and timed every DFI
       port as unclocked.
     - minor
     - It reads the grade file ahead of the functional constraints, as
       every other reader does.
     - ``make handoff`` port path tables equal to release 1.1's
       (``runs/trial_1333_place.rst``, grade files at 1,100 MT/s)
   * - S10
     - At 6.000 ns the capture flops of the SRAM reads sit in the 40 um
       channels between the stacked SRAMs, and with the SRAMs flush with
       the core's west edge the strip beside them overflowed on global
       routes.
     - minor
     - The SRAMs stand 9.6 um in from the west edge, with no rows in that
       strip. The outline and pins stay those of release 1.1.
     - routed partition, no overflow (run closure_1333_k);
       ``flow/pin_table.py`` in ``make channel-targets``: outline and 554
       pins equal to release 1.1's
   * - S11
     - The read contexts' open timers, the read-tag logic and the neighbor
       finder's answer into the banks were short at 6.000 ns.
     - serious
     - Re-pipelined in the RTL with every port cycle-exact (27 flops,
       4,888 in all). Two of the changes rest on facts of the rest of the
       design, each stated as an assertion: no context takes an ACT while
       open (``a_act_not_open``), and the remap settings change only while
       the channel is idle (``a_inverse_registered``).
     - the locked testbench at both grades and levels, the assertions in
       every run; mutants 96.7% / 85% at both grades, one new survivor
       listed in ``runs/channel_mutants.rst`` (``runs/rtl_1333_paths.rst``)
   * - S12
     - On the views of the re-pipelined partition, one gcell edge at the
       lower west corner of a top SRAM overflowed by a track.
     - minor
     - The top's SRAM halo is 10 um, up from 5.
     - routed top, no overflow (run closure_1333_l)
