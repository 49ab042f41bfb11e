Partition at 53% utilization
============================

Run channel_route (core 1071.36 x 1606.50 um) routed clean but measured
50.5% utilization: the outline had been sized with the plan's growth of
1.20 from synthesis to the routed layout, and the layout grew by 12%
(626,352 against 558,628 um2 of cells). The growth factor in
``flow/channel/settings.tcl`` is now the measured 1.12, which gives a core of
1044.48 x 1564.92 um (ratio 1.498).

What was run: ``make channel-final channel-views channel-targets`` in a
scratch build folder three times, then in ``build/rhe_channel``.

.. list-table:: Global route at 53%
   :header-rows: 1

   * - Placement density, Metal2 adjustment
     - Overflow
     - Tightest area
   * - 0.62, 0.20
     - 2 gcell edges
     - (576, 821) um, middle of the logic, 116%
   * - 0.56, 0.20
     - 4 gcell edges
     - (0, 1022) um, Metal2 under the lowest SRAM's pins, 114%
   * - 0.56, 0.15
     - 0
     - (691, 979) um, 115%

The smaller core brings the SRAM stack nearer the logic, and the last
shortage was one Metal2 track at the SRAMs' pin edge. Lowering the placement
density spread the logic but moved the shortage there; holding back less
Metal2 (0.15) cleared it, and detailed routing then left no violation.

.. list-table:: Before and after (flow reports, slow setup, hold slow / fast)
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - Setup (ns)
     - Hold (ns)
     - Insertion, skew with SRAMs (slow)
     - Hold cells
   * - channel_route
     - 1071.36 x 1606.50
     - 50.5%
     - +0.43
     - +0.26 / +0.07
     - 1.558, 0.323 ns
     - 101, 1,045 um2
   * - channel_route_u53
     - 1044.48 x 1564.92
     - 53%
     - +0.73
     - +0.23 / +0.06
     - 1.625, 0.370 ns
     - 136, 1,344 um2 (0.21%)
