Top placement on the partition's own views
==========================================

The top RTL placed around the routed partition, with the LEF and the three
Liberty models that ``flow/top/partition_views.tcl`` (and the partition's
own flow, which writes the same files) made from ``build/rhe_channel/final.odb``
and its SPEF, one corner a session and from the partition's constraints
without their driving cells. This replaces the abstract of the earlier run
(see Top placement on the partition abstract). The top's own clocks are
still ideal, while the partition models carry their routed clock tree
(1.08 to 1.60 ns of insertion at the slow corner).

What was run::

    make top-place top-picture

Floorplan
---------

The placed partition is 1080.96 x 1614.06 um, larger than the first
estimate of 970 x 1455 um, so the die grew with it. The script takes every
size from the views, and nothing else had to change.

.. list-table::
   :header-rows: 1

   * - Object
     - Origin (um)
     - Orientation
   * - die
     - 0, 0 to 4524.00, 2037.42
     -
   * - u_channel0 to u_channel3
     - 39.84, 1160.64, 2281.92 and 3402.72; y = 0
     - R0
   * - u_result_buffer.u_sram0 to u_sram3
     - 616.32, 1358.88, 2461.92 and 3204.48; y = 1900.45
     - R0

Channels between the partitions are 39.84 um. All 1,560 DFI pins sit under
their partition pins on the south edge, and both pass-through stages (97
flops each) are inside their regions at the two ends of the band.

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
     - 0.10
     -
     -
     -
     - 8,101
     -
   * - global placement
     - 2.771
     - 3.034
     - 2.943
     - -0.455
     - 10,783
     - 228,186
   * - after scan stitch
     - 2.668
     - 2.962
     - 1.393
     - -0.368
     - 10,783
     - 228,230
   * - placement and repair
     - 2.677
     - 2.766
     - 2.690
     - -0.411
     - 11,803
     - 236,805

Targets at placement are -0.36 ns (dfi_clk), -0.5 ns (host_clk) and
-0.4 ns (trace_clk). Every clock meets them with over 2.6 ns to spare. The
worst path of each group after repair::

    dfi_clk    u_merge.count[2] -> u_result_buffer.sram_write_data[20]         2.68
    host_clk   u_result_buffer.write_gray_sync[2][8] -> u_host_tx.out_data[15]  2.77
    trace_clk  u_trace_pipe.out_data[19] -> trace_out_data[19]                  2.69
    bounded    u_channel3/scan_out -> scan_out[21] (set_max_delay 7.272)       3.44
    recovery   u_trace_reset_sync.stage[1] -> u_trace_pipe.out_data[12]/RESET_B 2.41

The last one is the trace reset crossing the die from the synchronizer at
the west end to the second stage at the east end. It is met now, but it
will need a buffer tree when the trace_clk tree is built.

Flops: 2,423, in chains of 606, 606, 606 and 605 with two lockup latches.
No chain ends on one of the 39 synchronizer first stages. No slew,
capacitance or fanout limit is broken after repair. Global placement ended
at an overflow of 0.096. Standard cells fill 13.7% of the free rows.

Not checked
-----------

Hold is left to the repair behind the clock tree. At ideal clocks the worst
case is the result buffer's write data into the SRAM (0.86 ns of library
hold). Paths that enter the partitions see the partitions' tree latency but
no top tree yet, so their hold figures are not meaningful until the top's
dfi_clk tree is balanced to the partition registers. No clock tree, routing,
DRC, fast corner, IR drop or flat timing was run at the top.
