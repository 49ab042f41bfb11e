Top port band
=============

The top from the floorplan to GDS with the partitions lifted off the south
edge onto a band of standard-cell rows that holds a buffer for each DFI
port, and with every other port buffered in the placement stage. It
follows Top clock trees and routing, on the same partition views and
GDS (outline 1054.08 x 1572.48 um).

What was run::

    make top-final top-targets -o build/rhe_channel/views/rhe_channel.lef \
      -o build/rhe_channel/views/rhe_channel_slow.lib -o build/rhe_channel/views/rhe_channel_fast.lib \
      -o build/rhe_channel/views/rhe_channel_typ.lib -o build/rhe_channel/final.gds \
      -o build/rhe_channel/reports/clock_sinks.tsv
    signoff run signoff/turriff_rhe.toml -j 4 \
      --only slack,clocks,electrical,parasitics,routing,antenna,placement,grid,macros --out build/pd_band/so

Cause
-----

Sign-off failed two items on the earlier layout::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1667 ports meet logic with no buffer or pad between: ch0_dfi_address[0], ...
    fail slow_1p08V_125C: 1560 of 15191 loaded nets have no or partial parasitics (unrouted or open?): ch0_dfi_address[0], ...

The partitions stood flush on the south edge, and each DFI port lay right
on its partition pin. There was neither room for a buffer between the two
nor a wire to extract, and the 1,560 DFI ports made up most of both lists.
The other 107 ports had no buffer because the placement stage never
buffered ports.

Fix
---

The floorplan now puts a port band of one row under the partitions, from
2.94 to 6.72 um, and the partitions stand at 7.56 um. The band starts
above the 2 um DFI pins, so that its rails and the strap vias on them stay
inside the die and off the pins. Each DFI pin stays on the die edge right
under its partition pin, and a ``sg13g2_buf_2`` sits between them, centred
under the pin, fixed and under ``set_dont_touch`` with both nets. Its rails
run the whole width of the die and meet the TopMetal1 straps in the
channels and end margins. The die grew by 7.56 um to 4416.48 x
2003.40 um.

The placement stage buffers the other ports (290 with ``buffer_ports``)
and gives the 26 that case analysis holds (scan_en, scan_mode, scan_in) a
buffer by hand. The clock inputs are left as they are. Port buffers are
kept from sizing and removal, and the scan_en tree now starts behind its
port buffer.

We first built a band of four rows, which met everything, and then tried
two rows and one. The DFI pins come as close as 2.4 um, the width of the
buffer, so a single row holds them all with the buffers abutting where the
pins are closest. All three routed:

.. list-table::
   :header-rows: 1

   * - Band
     - Overflow
     - Router violations
     - Setup, slow (ns)
     - Hold, slow / fast (ns)
     - Hold repair
   * - 4 rows
     - 0
     - 0
     - 2.12
     - 0.19 / 0.04
     - 478 cells, 1.85%
   * - 2 rows
     - 0
     - 0
     - 1.80
     - 0.16 / 0.03
     - 557 cells
   * - 1 row
     - 0
     - 0
     - 1.19
     - 0.07 / 0.05
     - 396 cells, 1.80%

The layout now has one row. Its trim of the DFI windows took two clock
buffers at the pin of u_channel1 and one each at the pins of u_channel0
and u_channel2, against one in the four-row layout, and the dfi_clk sinks
came about 0.3 ns later at the slow corner. The worst setup slack at the
slow corner (dfi_clk) fell from 2.12 to 1.19 ns with it.

Results
-------

Sign-off on the final layout::

    PASS  placement    3 of 3 items passed, 10 s
    PASS  antenna      1 of 1 items passed, 19 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  routing      6 of 6 items passed, 87 s
    PASS  macros       11 of 11 items passed, 89 s
    PASS  electrical   19 of 19 items passed, 107 s
    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  slack        45 of 45 items passed, 107 s
    PASS  clocks       13 of 13 items passed, 214 s
    figures: die_area_um2=8.848e+06 core_area_um2=8.8183e+06 cell_area_um2=2.6882e+05 wire_length_um=2.0033e+06 period_ns=7.272 setup_slack_ns=1.0512 hold_slack_ns=0.0561

.. list-table:: Final layout, worst slack by clock (ns), extracted wires
   :header-rows: 1

   * - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - dfi_clk
     - 1.19
     - 0.07
     - 3.15
     - 0.05
   * - host_clk
     - 2.78
     - 0.38
     - 3.91
     - 0.11
   * - trace_clk
     - 2.24
     - 0.23
     - 2.95
     - 0.06
   * - scan_clk (shift)
     - 14.17
     - 0.35
     - 16.95
     - 0.09

TNS is 0 in every scene. Global routing left no congested edge, the
detailed router no violation and the antenna check no violation.

.. list-table:: DFI hold on the final layout, worst of each channel (ns)
   :header-rows: 1

   * - Channel
     - Outputs, fast
     - Inputs, fast
     - Outputs, slow
     - Inputs, slow
   * - 0
     - 0.075
     - 0.062
     - 0.153
     - 0.356
   * - 1
     - 0.084
     - 0.051
     - 0.233
     - 0.267
   * - 2
     - 0.072
     - 0.057
     - 0.160
     - 0.330
   * - 3
     - 0.047
     - 0.086
     - 0.066
     - 0.434

.. list-table:: Clocks on the final layout (``make top-targets``)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Skew, registers (with SRAMs)
     - Limits
   * - dfi_clk, with the partition registers
     - slow
     - 3.12 ns
     - 0.34 (0.53) ns
     - 5.1, 0.8
   * - dfi_clk, with the partition registers
     - fast
     - 1.34 ns
     - 0.09 (0.16) ns
     - 5.1, 0.8
   * - host_clk
     - slow
     - 1.27 ns
     - 0.11 (0.17) ns
     - 3.0, 0.5
   * - host_clk
     - fast
     - 0.54 ns
     - 0.04 (0.07) ns
     - 3.0, 0.5
   * - trace_clk
     - slow
     - 1.78 ns
     - 0.05 ns
     - 3.0, 0.5
   * - trace_clk
     - fast
     - 0.79 ns
     - 0.01 ns
     - 3.0, 0.5

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Top clock trees and routing
     - Port band
   * - sign-off port_buffers
     - fail, 1667 ports
     - pass
   * - sign-off parasitics
     - fail, 1560 DFI nets
     - pass
   * - setup, slow (ns)
     - 0.74
     - 1.19
   * - hold, slow / fast (ns)
     - 0.02 / 0.02
     - 0.07 / 0.05
   * - DFI hold, fast, outputs / inputs, worst (ns)
     - 0.017 / 0.016
     - 0.047 / 0.051
   * - dfi_clk insertion, skew (with SRAMs), slow
     - 2.90, 0.31 (0.50) ns
     - 3.12, 0.34 (0.53) ns
   * - hold repair
     - 567 cells, 6,877 um2, 2.66%
     - 396 cells, 4,837 um2, 1.80%
   * - standard cells
     - 258,634 um2
     - 268,816 um2
   * - die
     - 4416.48 x 1995.84 um
     - 4416.48 x 2003.40 um

Open and not checked
--------------------

Only the nine sign-off checks above were run. Sign-off's drc, lvs, power,
ir, corners, sdc, constrained, exceptions and function checks were not run
on this layout. The band's single row carries no cell but the DFI buffers
under the partitions, so its rails feed 1,560 small buffers over 4.4 mm
and were not checked for drop. The partition's timing at the top rests on
its Liberty views, and flat timing across the hierarchy was not run.
