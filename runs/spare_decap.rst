Spare cells and decoupling capacitance
======================================

Release 1.0 held no spare cells, so a functional fix after tape-out would
have needed every layer again, and both levels filled their rows with plain
fill because decap cells had been seen to break Metal1 spacing (M1.b). Both
levels now carry spare cell clusters, placed after global placement, and
fill their free rows with decap before detailed routing. The sizes are
derived in *Turriff-RHE specification*, section *Spare cells and
decoupling*.

What was built
--------------

``flow/spare_cells.tcl`` makes the clusters. Each cluster is 20 cells in
one row (16 gates, a spare tiehi and tielo, and three tielo cells that tie
the 27 gate inputs low, at most eight to a tie cell). The cells and the tie
nets are dont_touch. The partition places them in its ``place`` stage on a
5 x 7 grid over the core, leaving out centres within 40 um of an SRAM; the
top places them in ``detail_place`` on an 8 x 2 grid over the band between
the pass-through regions, clear of the SRAMs. The legalizer moves them
with the logic, and the ``finish`` stage lists each spare with its place in
``reports/spare_cells.tsv``. The lists of the final layouts are kept in
``runs/spare_cells_rhe_channel.tsv`` and ``runs/spare_cells_turriff_rhe.tsv``
(copies of those reports, written by the finish stage).

``flow/decap.tcl`` fills the free row space in the ``route`` stage, after
antenna repair and before detailed routing. A first pass fills the rows
within 10 um of the clock tree's cells and the DFI port cells and within
20 um of the SRAMs, a second pass the rest, each gap with the widest decap
cells first. At the top the hold repair on extracted wires, after the first
detailed route, takes out the decap within 5 um of each cell that it adds
or sizes before legalizing them. Fill takes what is left.

``flow/report_spares.py`` counts spares, decap, fill and antenna diodes
apart from the functional cells and gives utilization with and without the
spares. It runs in ``make channel-targets`` and ``make top-targets``, fails
when the spares are outside 1 to 2% of the functional cells or a cluster
lacks a kind, and failed on the layouts of release 1.0, which have no
spares.

Spares
------

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition
     - Top
   * - sg13g2_inv_1
     - 50
     - 20
   * - sg13g2_inv_4
     - 25
     - 10
   * - sg13g2_buf_2
     - 50
     - 20
   * - sg13g2_nand2_1
     - 50
     - 20
   * - sg13g2_nor2_1
     - 50
     - 20
   * - sg13g2_a21oi_1
     - 25
     - 10
   * - sg13g2_o21ai_1
     - 25
     - 10
   * - sg13g2_mux2_1
     - 50
     - 20
   * - sg13g2_xor2_1
     - 25
     - 10
   * - sg13g2_tiehi (free)
     - 25
     - 10
   * - sg13g2_tielo (1 free, 4 tying)
     - 125
     - 50
   * - Clusters
     - 25
     - 10
   * - Spare cells, share of functional cells
     - 500, 1.29%
     - 200, 1.38%
   * - Spare area
     - 4,536 um2
     - 1,814 um2

Partition clusters, by the span of their cells after legalization (um):

.. list-table::
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
   * - spare_00
     - 94.1 to 132.0
     - 109.6 to 117.2
   * - spare_01
     - 296.2 to 338.9
     - 105.8 to 117.2
   * - spare_02
     - 513.6 to 548.2
     - 109.6 to 117.2
   * - spare_03
     - 720.0 to 759.8
     - 113.4 to 117.2
   * - spare_04
     - 927.8 to 970.6
     - 113.4 to 117.2
   * - spare_05
     - 90.7 to 135.4
     - 332.6 to 336.4
   * - spare_06
     - 301.0 to 340.8
     - 328.9 to 344.0
   * - spare_07
     - 514.6 to 545.8
     - 328.9 to 340.2
   * - spare_08
     - 710.9 to 768.5
     - 332.6 to 344.0
   * - spare_09
     - 931.7 to 968.2
     - 332.6 to 340.2
   * - spare_10
     - 85.4 to 136.3
     - 551.9 to 563.2
   * - spare_11
     - 300.0 to 334.1
     - 555.7 to 563.2
   * - spare_12
     - 511.7 to 548.6
     - 551.9 to 563.2
   * - spare_13
     - 716.2 to 763.7
     - 551.9 to 559.4
   * - spare_14
     - 926.9 to 979.2
     - 544.3 to 563.2
   * - spare_15
     - 88.3 to 135.4
     - 778.7 to 790.0
   * - spare_16
     - 297.6 to 344.6
     - 778.7 to 782.5
   * - spare_17
     - 499.7 to 547.7
     - 778.7 to 786.2
   * - spare_18
     - 717.6 to 757.0
     - 778.7 to 786.2
   * - spare_19
     - 928.8 to 980.2
     - 782.5 to 790.0
   * - spare_20
     - 920.2 to 965.8
     - 1005.5 to 1020.6
   * - spare_21
     - 920.2 to 966.7
     - 1224.7 to 1236.1
   * - spare_22
     - 517.0 to 551.0
     - 1451.5 to 1459.1
   * - spare_23
     - 715.2 to 762.7
     - 1451.5 to 1459.1
   * - spare_24
     - 933.6 to 963.8
     - 1447.7 to 1459.1

Top clusters (um):

.. list-table::
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
   * - spare_00
     - 431.0 to 477.1
     - 1685.9 to 1685.9
   * - spare_01
     - 933.1 to 979.2
     - 1685.9 to 1685.9
   * - spare_02
     - 1435.2 to 1481.3
     - 1685.9 to 1685.9
   * - spare_03
     - 1936.8 to 1983.4
     - 1682.1 to 1693.4
   * - spare_04
     - 2439.4 to 2485.9
     - 1682.1 to 1689.7
   * - spare_05
     - 2941.0 to 2987.0
     - 1685.9 to 1685.9
   * - spare_06
     - 3443.0 to 3489.1
     - 1685.9 to 1685.9
   * - spare_07
     - 3945.1 to 3991.2
     - 1685.9 to 1685.9
   * - spare_08
     - 431.0 to 477.1
     - 1897.6 to 1897.6
   * - spare_09
     - 3945.1 to 3991.2
     - 1897.6 to 1897.6

Decap
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Decap cells (decap_8, decap_4)
     - 49,468 and 8,164
     - 88,049 and 3,902
   * - Area
     - 687,534 um2
     - 1,146,612 um2
   * - Capacitance (typical model, 1.2 V)
     - 1.90 nF
     - 3.20 nF
   * - Needed for 10% droop on one cycle's charge
     - 1.47 nF
     - 1.29 nF
   * - Leakage added (Liberty, typical)
     - 42.4 uW
     - 71.2 uW
   * - Fill cells left (fill_1, fill_2, fill_4, fill_8)
     - 8,796, 7,994, 0, 0
     - 4,742, 3,459, 20, 43

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - spare_decap_a
     - spares and decap first built, both levels
     - routed clean; sign-off stopped: a tie net had its tie cell's name
       (``spare_00_tie_0``), which the sign-off netlist reader refuses
   * - spare_decap_b
     - tie nets renamed ``spare_NN_low_K``; the top's TopMetal1 pads taken
       out with the strap
     - partition: sign-off electrical failed on one Q pin, 327 fF against
       300 fF at the slow RC; top: 56 TopMetal1 Min Width violations
   * - spare_decap_c
     - TopMetal1 pads kept
     - top routed clean
   * - spare_decap_d
     - design repair on global routes keeps 15% of each capacitance limit;
       DFI hold repaired with 60 ps in hand
     - partition: one gcell edge beside the lowest SRAM a track over after
       the repair on global routes (12% left the same edge)
   * - spare_decap_e
     - the partition holds back 0.10 of Metal2 in place of 0.15
     - both levels routed clean; top sign-off electrical failed, six scan
       enable buffer inputs at up to 2.609 ns of slew against 2.507
   * - spare_decap_f
     - the top's repair on global routes also keeps 15% of each slew limit
     - top routed clean; sign-off checks below

Sign-off of these layouts
-------------------------

The partition of run spare_decap_e was judged by ``signoff run`` with every
check but the function ones (23 passed, ``--record``). Its DRC ran the
kit's main and extra rules and found nothing, so the decap placed before
detailed routing left Metal1 spacing (M1.b) clean. The top of run
spare_decap_f passed the same checks but lvs and drc, and a second run
recorded its figures. Its lvs could not pass in such a run, because the
partition had no whole run on that GDS ("nothing shows that this macro is
clean"), and its DRC then checked inside the partitions and stopped at
2,048 ``metal1_pin_Offgrid`` markers inside the kit's 1P SRAM of each
partition, which every whole run takes as a black box. Both levels' DRC and
LVS are judged in the single ``make signoff`` call of release 1.1
(``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.0 (signoff_call2)
     - Partition 1.1 (spare_decap_e)
     - Top 1.0
     - Top 1.1 (spare_decap_f)
   * - Setup / hold slack (ns)
     - 0.360 / 0.051
     - 0.349 / 0.090
     - 0.919 / 0.071
     - 1.075 / 0.085
   * - Placed cells (spares included)
     - 38,982
     - 39,126
     - 15,443
     - 15,316
   * - Utilization (sign-off)
     - 53.48%
     - 53.50%
     - 82.64%
     - 82.61%
   * - Power, typical (mW)
     - 29.19
     - 28.73
     - 142.27
     - 139.32 (partitions at 28.73)
   * - Leakage (mW)
     - 0.008
     - 0.051
     - 0.004
     - 0.075
   * - Static IR drop
     - 0.065%
     - 0.071%
     - 0.665% VDD, 0.446% VSS
     - 0.655% VDD, 0.668% VSS (signoff_call3)
   * - Wire length (m)
     - 2.571
     - 2.518
     - 2.118
     - 2.038

The partition's power fell by 0.46 mW although its leakage rose by the
decap's 42 uW. Most of the fall is in the clock tree (9.10 to 8.63 mW),
which this layout built differently; we did not trace it further. Its
worst hold rose from 0.051 to 0.090 ns with the DFI hold repair.

Not checked
-----------

No metal-only ECO has been tried on the spares. The decap's effect on
dynamic supply noise was not simulated; the amount rests on the charge
estimate of the specification. The top's hold repair on extracted wires
took 64 decap cells out and left 63 gaps of four sites or more to fill.
The layouts of the single make signoff call of release 1.1
(``signoff_call3``) equal these stage by stage, and there both levels
passed every check, the partition's DRC with the kit's extra rules and the
top's without them.
