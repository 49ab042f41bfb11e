Top placement on the partition abstract
=======================================

The first pass of the top through synthesis, floorplan, scan swap, global
placement, scan stitch and placement repair, on the top RTL as it stands
and with a throwaway abstract in place of the placed partition. The
abstract has the partition's outline (970.08 x 1455.30 um), its ports on
the south and north edges in the order of the interface document, supply
pins on TopMetal1 and a simple Liberty model (1.4 ns from dfi_clk to every
output, 0.25 ns setup and 0.10 ns hold on every input). Every figure below
that crosses a partition port is therefore an estimate. Clocks are ideal.

What was run::

    make top-place top-picture TOP_PARTITION_VIEWS=build/pd_top/abstract \
      TOP_RTL="<the top's RTL and wrappers, and a port list of rhe_channel>"

Floorplan
---------

The die follows from the partition's size: four partitions and five gaps
of 40 um (three channels and the two end margins), snapped to the site,
and the partition height plus a band of 420 um, snapped to the row.

.. list-table::
   :header-rows: 1

   * - Object
     - Origin (um)
     - Orientation
   * - die
     - 0, 0 to 4080.48, 1878.66
     -
   * - u_channel0 to u_channel3
     - 39.84, 1049.76, 2060.16 and 3070.08; y = 0
     - R0
   * - u_result_buffer.u_sram0 to u_sram3
     - 394.56, 1137.12, 2240.16 and 2982.72; y = 1741.69
     - R0

The channels between the partitions come out at 39.84 um. All 1,560 chN_dfi_*
pins lie on the south edge exactly under the partition pins that they join
(checked by script: 1,560 aligned, 0 off). The pass-through regions
(0 to 200 um and 3880 to 4080 um across the band) hold the 97 flops of each
stage, and every one of them was inside its region after legalization.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - dfi_clk WNS
     - host_clk WNS
     - trace_clk WNS
     - hold WNS
     - cells
     - cell area (um2)
   * - synthesis (estimate)
     - 0.28
     -
     -
     -
     - 8,120
     -
   * - global placement
     - 1.515
     - 2.670
     - 1.748
     - -0.351
     - 10,464
     - 220,032
   * - after scan stitch
     - 1.463
     - 2.667
     - -0.845
     - -0.283
     - 10,464
     - 220,076
   * - placement and repair
     - 1.993
     - 3.045
     - 2.795
     - -0.346
     - 11,131
     - 227,562

Flops: 2,423, all swapped for scan flops and stitched into four chains of
606, 606, 606 and 605, with two lockup latches (dfi_clk to host_clk in
chain 2, host_clk to trace_clk in chain 3). 39 synchronizer first stages
were found, and no chain ends on one. Global placement ended at an
overflow of 0.096. Standard cells fill 15.0% of the free rows, which is
low because the band is sized by the partitions and the SRAM row, not by
the top's own logic.

The trace_clk miss after the stitch is the pass-through bus itself, whose
second stage is 3,700 um from the first by design::

    u_trace_pipe.stage_data[22]/Q -> 4 x sg13g2_inv_1 -> u_trace_pipe.out_data[22]/D
    7.99 arrival, 7.14 required, -0.84 slack

Global placement had buffered these nets with the smallest inverters, and
the stitch added the next scan flop to each of them. Repair after the
stitch rebuffers them, which leaves 2.8 ns.

The hold figure is the result buffer's write port at ideal clocks
(u_result_buffer.sram_write_data[11] to u_sram2/A_DIN[11], 0.86 ns of
library hold against 0.56 ns of path). It is left to the repair behind the
clock tree.

Not checked
-----------

No clock tree, routing, DRC, hold repair or fast corner was run. The
partition's timing is the abstract's, so the paths into and out of the
partitions and the DFI port budgets are not yet meaningful. The top RTL
synthesized to 8,120 cells, well below the planned 13,000.
