Partition and top closed at 6.000 ns
====================================

The DDR3-1333 grade runs dfi_clk at 6.000 ns. The trial placement of the
partition at that period (run trial_1333_place_c, ``runs/trial_1333_place.rst``)
missed at 125 endpoints: the 1P and 2P SRAM reads and the read contexts' open
timers. The flow now builds both levels at 6.000 ns, in the frozen outline of
release 1.1 and with its pin places, and the same layout is signed off at
both grades. Every run below was made with ``make GRADE=1333`` in a build
folder of its own (``build/grade_1333``), four partition threads and eight
top threads, unless the run says otherwise.

Cause and fix
-------------

**Pin buffers on the read data.** The placement stage put a buffer on every
pin of an SRAM that has another SRAM right below it (0.16 to 0.19 ns), and
placement repair added an inverter pair behind one of them (0.12 ns). At
6.000 ns the read path has no room for either: the slow corner's clock to
output is 5.25 to 5.43 ns at a light load, and the scan flop's setup is
0.33 ns. The global placement stage now fixes each capture flop (the single
flop whose D pin the read-data net reaches) in the rows right under its
pin before anything else is placed, and the placement stage gives those nets
no buffer and marks them dont_touch. That took the 1P read from -0.294 to
+0.080 ns and the 2P read from -0.225 to -0.043 ns at placement.

**SRAM read clocks early.** The 2P read still missed by 0.043 ns with ideal
clocks. Behind the tree, each SRAM clock pin that launches read data (1P
``A_CLK``, 2P ``B_CLK``) gets a clock buffer of its own beside the pin. Its
input climbs the tree one level at a time until the read paths keep 0.20 ns,
and buffers in series then give back what runs more than 0.48 ns ahead of the
latest register. The 2P write clocks stay on their leaves. Wired straight to
a net two levels up, the 2P ``B_CLK`` saw a slew of 0.55 ns against its
0.38 ns limit (run closure_1333_g0), which is why the pin has its own buffer.
With two levels and no series buffer (closure_1333_g) the 2P clocks ran
0.54 ns ahead of the latest partition register, and the skew of dfi_clk
across the hierarchy with SRAM pins came to 0.804 ns at the top, over its
0.8 ns. One series buffer each (closure_1333_j) keeps the partition at 0.464
ns and the top at 0.633 ns.

**Routes past the SRAMs.** The capture flops now sit in the 40 um channels
between the stacked SRAMs, so their nets leave the channels at both ends.
With the SRAMs flush with the west edge of the core, the strip beside them
overflowed by one track on one gcell edge (closure_1333_a). Holding back less
of Metal2 changed nothing (closure_1333_d). A region adjustment on the strip
made it worse, with 57 and 46 edges over (closure_1333_b, _c), because the
router's region adjustment took the strip's capacity from 16 to 2 tracks.
The SRAMs now stand 9.6 um in from the core's west edge, on the edge of the
second gcell column, and no row runs in that strip. At 7.2 um with rows there
one edge was over after repair (closure_1333_e), and at 14.4 um with rows the
cells placed in the strip crowded it again (closure_1333_f, 3 edges). When
the incremental route after repair still leaves an overflow, the route stage
now routes every net again, which cleared the 2 edges of closure_1333_i.

Burn-down by class
------------------

Worst setup slack (ns) of each class and the endpoints that miss, partition
at 6.000 ns, slow corner (``make channel-path-classes CLASSES_STAGE=...``),
on the layout that was signed off (run closure_1333_k, the re-pipelined RTL
of ``runs/rtl_1333_paths.rst``). Placement is timed with ideal clocks, the
clock tree stage with propagated clocks on estimated wires, and the route
and final stages on extracted wires at nominal RC. The last column times
the final layout on sign-off's SPEF of maximum RC (``CLASSES_SPEF``), which
gives the sign-off run's worst slack within 3 ps. No violation was left
after the route stage, so no ECO stage was run.

.. list-table:: Partition burn-down, trial_1333_place_c to the signed-off layout
   :header-rows: 1

   * - Class
     - Trial placement
     - Placement (k)
     - Clock tree (k)
     - Route and final (k)
     - Final, maximum RC (k)
   * - SRAM read, 1P
     - -0.294 (32)
     - +0.080
     - +0.232
     - +0.166
     - +0.157
   * - SRAM read, 2P
     - -0.225 (64)
     - -0.043 (64)
     - +0.191
     - +0.177
     - +0.193
   * - Activate loop
     - +0.467
     - +0.464
     - +0.714
     - +0.714
     - +0.593
   * - Read-tag logic
     - +0.154
     - +0.390
     - +0.249
     - +0.247
     - +0.189
   * - DFI inputs
     - +2.132
     - +1.685
     - +1.540
     - +1.724
     - +1.679
   * - DFI outputs
     - +1.623
     - +1.356
     - +1.231
     - +1.423
     - +1.357
   * - North inputs
     - +0.740
     - +0.811
     - +0.681
     - +0.775
     - +0.672
   * - North outputs
     - +0.152
     - +0.174
     - +0.386
     - +0.555
     - +0.351
   * - Reset recovery
     - +0.281
     - +0.115
     - +0.289
     - +0.478
     - +0.348
   * - Other (context timers in the trial)
     - -0.204 (29)
     - +0.243
     - +0.271
     - +0.297
     - +0.050

The worst path at sign-off is in the last row: a configuration register of
the row remap (``u_regs.override_phy[4][9]``) into a bank scheduler's
``act_request``, 18 cells, ending in a ``sg13g2_nor4_1`` with a 0.85 ns slew
and 0.53 ns of setup at the flop. It keeps +0.297 ns on the flow's nominal
RC and +0.050 ns on the maximum RC, so the flow's repair does not see how
little it keeps. The same classes on layout j, the RTL before the
re-pipelining, were within 0.1 ns of these behind the tree, with the 2P
read at +0.248 ns and the read-tag logic at +0.297 ns after the route.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - closure_1333_a
     - Capture flops fixed under the read-data pins, no pin buffer on read
       data; SRAM read clocks moved straight up the tree
     - Placement: 1P +0.080, 2P -0.043 ns. Clock tree stage +0.16 ns setup,
       +0.05 ns hold, 103 hold cells. Global route: 1 gcell edge over, west
       of the flip log's upper half
   * - closure_1333_b
     - Region adjustment of 0.5 on the strip west of the SRAMs
     - 57 gcell edges over: the strip's capacity fell from 16 to 2 tracks
   * - closure_1333_c
     - Region adjustment of 0.0 there
     - 46 gcell edges over
   * - closure_1333_d
     - Metal2 held back 0.05 in place of 0.10, no region adjustment
     - The same edge, 1 track over
   * - closure_1333_e
     - SRAMs 7.2 um in from the west edge, rows in the strip
     - First global route clean; 1 edge over after repair
   * - closure_1333_f
     - SRAMs 14.4 um in, rows in the strip
     - 3 edges over in the strip, on nets of cells placed in it
   * - closure_1333_g0
     - SRAMs 7.2 um in, no rows in the strip; SRAM clocks two levels up
       with no buffer of their own
     - Clock tree stage stopped: 2P ``B_CLK`` slew 0.55 ns, limit 0.38 ns
   * - closure_1333_g
     - SRAMs 9.6 um in, no rows in the strip; each read clock on a buffer
       of its own, up to 3 levels
     - Routed clean. Partition final +0.17 ns setup, +0.06 ns hold, skew
       with SRAM pins 0.558 ns. Top final +0.46 ns, +0.03 ns; top dfi_clk
       skew with SRAM pins 0.804 ns, over 0.8
   * - closure_1333_h
     - The climb stops short of a level more than 0.48 ns ahead of the
       latest register
     - Only one level: 2P read slack +0.055 ns behind the tree; 4 edges
       over after repair
   * - closure_1333_i
     - Up to three levels for the margin, then series buffers back to
       0.48 ns; full route when repair leaves overflow
     - Stopped in the route stage by an error of the new fallback's own
       script (it read a report that the router had not written)
   * - closure_1333_j
     - The fallback script fixed
     - Partition final +0.21 ns setup, +0.05 ns hold, skew with SRAM pins
       0.464 ns, insertion 1.464 ns, 55% utilization. Top final +0.71 ns
       setup, +0.04 ns hold, dfi_clk insertion 2.936 ns and skew 0.633 ns
       with SRAM pins
   * - closure_1333_j sign-off
     - ``signoff run`` of ``rhe_channel_1333`` on layout j
     - 29 checks passed, setup +0.148 ns, hold +0.044 ns; the record check
       failed, since ``runs/signoff.csv`` had no row for the configuration
   * - closure_1333_k
     - The re-pipelined RTL (4,888 flops), same flow
     - Partition final +0.17 ns setup, +0.06 ns hold, skew with SRAM pins
       0.407 ns, insertion 1.511 ns, hold repair 0.61%. Top stopped at
       global route: one gcell edge over by a track at the lower west
       corner of SRAM ``u_result_buffer.u_sram2``
   * - closure_1333_l
     - Top SRAM halo 10 um in place of 5
     - Top routed clean: final +0.54 ns setup, +0.06 ns hold, dfi_clk
       insertion 3.064 ns, skew 0.661 ns with SRAM pins, hold repair 2.22%.
       This pair (k, l) is the layout that was signed off

Not run or not met
------------------

- Runs a to j were made on the RTL of release 1.1 with the DDR3-1333
  fixes. The re-pipelined RTL (``runs/rtl_1333_paths.rst``) came after
  them, and layouts k and l are built from it. A rebuild of k and l in the
  default build folder with the same thread counts gave byte-identical
  DEFs and netlists at both levels.
- The flow's repair times on nominal RC, sign-off's slow corner on 1.12
  times the capacitance. The partition's worst path lost 0.25 ns between
  the two, and sign-off passed it with +0.053 ns at 6.000 ns.
- The flow's own slack figures above are not sign-off figures. The sign-off
  call's figures are in ``runs/signoff.rst``.

Outline and pins against release 1.1
------------------------------------

Either grade's partition must drop into the integrator's floorplan, so the
outline and every pin must be those of release 1.1. ``flow/pin_table.py``
reads the DEF's die area and each pin's direction, shapes and place, and
``runs/rhe_channel_pins_release_1.1.tsv`` is its table of release 1.1,
written from ``scan_stitch.def`` of a build of commit ``c5983a9`` (the pins
are placed in the floorplan stage and fixed from then on). The table equals
the final DEF of that build too. ``make channel-targets`` compares the final
DEF with it. On the layout of closure_1333_j the outline and all 554 pins,
supplies included, are equal. Moved by one track (``--try-pin-move
'cfg_req_addr[0]=480'``), a pin fails the comparison::

  pins: pin cfg_req_addr[0]: INPUT Metal4 -130 -1000 130 1000 FIXED 21600 1571480 N against INPUT Metal4 -130 -1000 130 1000 FIXED 21120 1571480 N
  pins: FAIL, 1 differences from runs/rhe_channel_pins_release_1.1.tsv
