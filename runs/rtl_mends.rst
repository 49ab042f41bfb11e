RTL mends after release 2.0, and the layout run again
=====================================================

Six faults of release 2.0's RTL were found by running the partition and the
top on the RTL. All six are mended in one RTL change, each with a test that
fails on release 2.0's RTL and passes on the mended one, and both levels
were laid out again and signed off at both grades. This record gives the
tests with what they printed before the mend, and the layout runs that
followed.

Faults, mends and tests
-----------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend (``d4cc690``, ``10c70f4``)
     - Test, and what it printed on release 2.0's RTL
   * - A RAW_CMD write while an earlier one waited replaced it, and one in
       the cycle of the issue went out twice. The partition kept one set
       of raw fields and one pending flag.
     - Two-entry raw queue in the partition. A RAW_CMD write's credit comes
       back when its command is decided, so the top never has more than
       two waiting.
     - Partition bench, run ``raw``: two NOPs written in successive cycles,
       ``unexpected NOP bank 5 address 2222 on phase 0 at nCK 268 (next raw
       command expected: NOP bank 2 address 1111)``, and the same right after
       each of six REFs. Top bench, run ``refresh``: MR2, MR3, MR1, MR0 and
       a ZQCL sent as five packets with tREFI 60 to 120, errors in 12 of 12
       rounds, first ``ZQCL where RAW_CMD MRS bank 2 value 0010 came next``
       at 6.000 ns.
   * - The channel's own REF followed a raw MRS, ZQCS, ZQCL or REF inside
       tMOD, tZQCS, tZQoper or tRFC, and went out while a raw ACT held a
       row open.
     - A raw MRS, ZQCS, ZQCL, REF or PRE loads the activate loop's REF hold
       with 12, 64 or 256 nCK, tRFC or tRP, and no REF or raw command is
       decided in the two cycles before the hold reaches the loop. A row
       that a raw ACT opened holds the channel's REF back until a raw PRE
       closes it.
     - Partition bench, run ``raw``: a raw command 1 to 24 cycles before a
       REF falls due, ``the next command too soon in 61 of 96 cases (MRS 2,
       ZQCS 15, ZQCL 22, REF 22)``, and a REF between a raw ACT and its PRE in
       12 of 24 pairs. Top bench, run ``refresh``: failing cases out of 24 at
       6.000 / 7.272 ns, MRS 2 / 3, ZQCS 15 / 24, ZQCL 24 / 24, REF 24 / 24,
       ACT and PRE pairs 24 / 24 (``tZQoper: REF 8 nCK after ZQCL``,
       ``REF with a bank open``).
   * - A start refused in the cycle in which a phase ended, or a load was
       refused, shared one phase_done pulse with that event.
     - The second event gets its own pulse in the next cycle.
     - Partition bench, run ``done``: ``hammer end, offset 3: phase_done
       high in 1 cycle(s) for 2 events (phase end, start refused)``, and
       the same around a refused load.
   * - One channel's flip records reached the top at 2 in 7 cycles, below
       the host's rate. The credit loop is seven cycles, not four.
     - Four flip credits and four-entry FIFOs at the top: 4 records in 7
       cycles.
     - Top bench, run ``flips``: ``ch0 flip records reach the result buffer
       at 0.285 a DFI cycle, under 0.5`` (0.286 at 7.272 ns). Mended: 0.569
       and 0.571.
   * - cfg_req_wdata took the command FIFO's word on every register read,
       where no synchronized pointer showed it written.
     - The write data loads with writes only.
     - Assertion ``a_wdata_written`` (cfg_req_wdata changes only after a
       write taken from the FIFO) failed in all twelve runs of the top bench
       with the old load.
   * - An assertion fired during a scan shift begun while a phase ran.
     - The assertions judge nothing while scan_mode is 1.
     - Top bench, run ``reset_dfi``: a shift of 20 to 1,200 scan_clk cycles
       begun in a hammer phase of all four channels, then every reset;
       ``Assertion failed in turriff_rhe_tb.dut.u_channel0.u_neighbor.a_inverse_registered``.

The first mend of the raw-command hold (``d4cc690``) still let a REF or raw
command be decided in the two cycles before a raw command's hold reached
the activate loop. Both benches caught it (``tMOD: MRS 4 nCK after MRS``,
``tRFC: REF 8 nCK after REF``, 8 of 96 cases and 13 of 24 pairs in the
partition bench), and ``10c70f4`` closed it.

With the mended RTL the top bench's run ``refresh`` at 7.272 ns also failed
in a check that the mend did not touch: REF_COUNT read one more than the
device model had counted when the read was sent. With refresh running, a
REF counted by the channel when the read is served reaches the device a few
cycles later. The check now takes the device's count before the read and
after the answer as the bounds.

The partition bench (``tb/rhe_channel_tb.sv``) is an extra bench of both
partition configurations. Sign-off runs it in the coverage and mutation
checks, not in the bench check and not at a release.

Layout runs
-----------

Both levels were built again from synthesis with the mended RTL (partition
32,597 cells at synthesis with 4,944 flops), in release 2.0's outline and pin
places, with four partition threads and three top threads. The runs below
were made in the main build folder; ``signoff_call8`` then rebuilt both
levels from a clean clone and gave the same layouts (``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - mends_a
     - Release 2.0's flow on the first mended RTL (``d4cc690``; the later
       runs have ``10c70f4``)
     - Placement -0.043 ns at the 2P SRAM reads (64 endpoints, as in
       release 2.0), clock tree +0.13 ns. The first global route left five
       gcell edges one or two tracks over the held-back capacity beside the
       register file (at 691 to 828, 950 to 1015 um), each with free tracks.
   * - mends_b
     - 0.05 of Metal2 and Metal3 held back, not 0.10
     - Routed with no overflow, +0.10 ns on nominal RC. At sign-off's
       maximum RC the final layout missed by 0.046 ns at 3 endpoints (the
       neighbor finder's inverse map into a bank's ``entry_active``).
   * - mends_c
     - Repair on global routes keeps 0.15 ns of setup in hand
     - +0.20 ns on nominal RC, -0.033 ns at 2 endpoints at maximum RC:
       ``u_ctrl.nb_req_row[11]`` into ``u_neighbor.s1_victim[16]``, a
       ``sg13g2_sdfrbpq_1`` driving 0.090 pF (0.72 ns) and a
       ``sg13g2_nor4_1`` (0.60 ns), with the capture clock 0.18 ns earlier
       than the launch.
   * - mends_d
     - Setup repair on global routes with the layer capacitances at 1.12
       times the kit's, 0.10 ns in hand
     - The estimate saw 221 endpoints under target (worst -0.466 ns), the
       repair resized 6,891 cells and added 1,163 buffers, and a full route
       of every net still left nine edges a track over. Stopped there.
   * - mends_e, mends_f
     - The router's own repair on extracted wires after routing, with late
       capacitance raised by 12% (e), then on nominal extraction with
       0.25 ns in hand (f)
     - (e) repaired nothing and its session could not write the next
       extraction; (f) sized 17 cells and took the round back for too little
       gain. Neither changed the layout.
   * - mends_g
     - An ECO stage on the routed layout of mends_c: the route's parasitics
       at maximum RC (1.12 times the extracted capacitance, as sign-off's
       slow corner), setup repair by sizing only, legalization, and the
       nets of the changed cells routed again
     - One cell sized up, two nets routed again, no router or antenna
       violation. Worst setup at maximum RC +0.087 ns, sign-off slack at
       6.000 ns +0.088 ns, hold +0.060 ns.
   * - top_mends_a
     - Release 2.0's top flow on the mended RTL and mends_g's views
     - Routed, +0.08 ns on nominal RC. Sign-off's electrical check failed
       on slew at 24 pins: a scan-enable tree buffer had been sized down to
       ``sg13g2_buf_1`` and moved to the west end of a 4 mm net to trace
       flops at the east edge (6.158 ns at an SCE pin, limit 2.507 ns).
       Repair takes scan_en as a constant, so nothing held that net.
   * - top_mends_b
     - The scan-enable and reset trees are dont_touch once built (cells and
       the nets they drive)
     - +0.17 ns on nominal RC; sign-off slack at 6.000 ns +0.039 ns, hold
       +0.043 ns, electrical passed; flat timing across the hierarchy at
       6.000 ns +0.038 ns (a command FIFO read pointer into the sequencer's
       state).

The partition's burn-down by class at 6.000 ns (slow corner, setup slack in
ns and endpoints missed; ``make channel-path-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement (a)
     - Final, maximum RC (b)
     - Final, maximum RC (c)
     - Final, maximum RC (g)
   * - SRAM read, 1P
     - +0.080
     - +0.292
     - +0.290
     - +0.290
   * - SRAM read, 2P
     - -0.043 (64)
     - +0.217
     - +0.219
     - +0.219
   * - Activate loop
     - +0.552
     - +0.280
     - +0.361
     - +0.361
   * - Read-tag logic
     - +0.152
     - +0.236
     - +0.148
     - +0.148
   * - North inputs
     - +1.061
     - +0.284
     - +0.283
     - +0.283
   * - North outputs
     - +0.244
     - +0.543
     - +0.598
     - +0.598
   * - Reset recovery
     - +0.342
     - +0.196
     - +0.463
     - +0.463
   * - Other paths
     - +0.226
     - -0.046 (3)
     - -0.033 (2)
     - +0.087

The flow's repair times wires on nominal RC, and sign-off's slow corner
takes 1.12 times the extracted capacitance. On a path through a lightly
sized, heavily loaded flop that cost 0.23 ns. Scaling the estimate's
capacitance before routing (mends_d) overshot by far, since the global-route
estimate at that scale saw paths 0.4 ns worse than the final extraction
did. The ECO stage times the routed layout as sign-off does and changes as
little as it can, which is why it stays in the flow.

Not checked here: the partition's DDR3-1333 mutants and both levels'
gate-level runs were left to ``signoff_call8``.
