Turriff-RHE integration
=======================

Turriff-RHE reaches the chip as one hard block, ``turriff_rhe``. Four
copies of the channel partition ``rhe_channel`` stand in a row along its
south edge, each right above the DFI pins of its channel, where the PHYs
abut. The band above them holds the four result buffer SRAMs against the
north edge, with the host interface, the phase sequencer, the flip-log
merge and the trace pass-through in between. The block has one supply pair
(VDD and VSS), four clock inputs, three resets and 24 scan chains. Signals
are routed on Metal1 to Metal5, and the power grid uses TopMetal1 and
TopMetal2. The chip grid joins the block on TopMetal2 at its west and east
edges.

Both levels of release 1.1 were built from a clean clone at commit c5983a9
and judged by one ``make signoff THREADS=8`` call, run ``signoff_call3``,
which gave SIGNOFF PASS at both levels and passed the own checks
(``runs/signoff.rst``). Release 1.0 was judged the same way in run
``signoff_call2`` at commit f216ae2; its pins and outline are the same.
Figures that a later layout or run can change name their run. Most of them
are in the outline and pin tables below and in the tables under `Measured
figures`_. Everything else comes from the settings, scripts and constraints
in the repository. What the ports do is specified in *Turriff-RHE
interface*, and how the block is built inside in *Turriff-RHE
specification*.


Outline and pins
----------------

Coordinates are the block's own, with the origin at its south-west corner.
The partitions are placed at R0 on a port band, one row of standard cells
just above the south edge that holds a buffer for every DFI port, so the
partitions' south edges lie 7.56 um above the die edge. Between the
partitions, and at both ends of the row, there are plain channels that
carry only wires. The floorplan rounds the channel width to the site grid
once and places the partitions at a fixed step, so that each channel
between partitions stays within the 40 um that the requirements allow. The
row is checked in ``make signoff`` by ``flow/check_floorplan.py --level
turriff_rhe``. The four result buffer SRAMs
(RM_IHPSG13_2P_256x32_c2_bm_bist, at R0) stand against the north edge, two
on each side of a gap in the middle that holds the host interface and its
pins.

.. list-table:: Outline (final DEF judged in run signoff_call3)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 4,416.48 x 2,003.40 um
   * - Partition outline
     - 1,054.08 x 1,572.48 um
   * - u_channel0 origin
     - (40.32, 7.56) um
   * - u_channel1 origin
     - (1,134.24, 7.56) um
   * - u_channel2 origin
     - (2,228.16, 7.56) um
   * - u_channel3 origin
     - (3,322.08, 7.56) um
   * - Channels between partitions, west to east
     - 39.84, 39.84 and 39.84 um
   * - End margins, west and east
     - 40.32 and 40.32 um
   * - Result buffer SRAMs, lower edge
     - y = 1,866.43 um

The pin sides follow the block's neighbours: the PHYs to the south, the host
interface to the north, the eye-scan unit to the west and the trace memory
to the east. The resets and the test ports are on the north edge too.

.. list-table:: Pins of the top (final DEF judged in run signoff_call3)
   :header-rows: 1

   * - Side
     - Pins
     - Layer and shape
     - Extent
   * - South
     - ``chN_dfi_*``, 390 per channel, 1,560 in all
     - Metal4, 0.26 x 2.0 um
     - Under each partition, see `PHY abutment and DFI pin order`_
   * - South
     - ``dfi_clk``
     - Metal4, 0.20 x 0.72 um
     - x = 2,191.20 um, in the channel between u_channel1 and u_channel2
   * - North
     - Host stream (68 pins), the three resets, ``host_clk``, ``scan_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``,
       123 in all
     - Metal4, 0.20 x 0.72 um
     - x = 2,018.40 to 2,397.60 um, in the gap between the SRAMs
   * - West
     - ``trace_in_valid``, ``trace_in_data[95:0]``, ``trace_clk``
     - Metal3, 0.72 x 0.20 um
     - y = 1,681.26 to 1,840.02 um
   * - East
     - ``trace_out_valid``, ``trace_out_data[95:0]``
     - Metal3, 0.72 x 0.20 um
     - y = 1,682.94 to 1,838.34 um
   * - West and east
     - VDD, VSS
     - TopMetal2, as wide as the strap
     - Both ends of every TopMetal2 strap, see `Power`_

PHY abutment and DFI pin order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition has its DFI ports on its own south edge, where the
specification puts the PHY. In the top, each of them is repeated on the die
edge at the same x, on the same layer and with the same shape, and one
``sg13g2_buf_2`` in the port band sits between the two, centred under the
pin. These buffers and both of their nets are fixed in the floorplan and
kept from repair. A PHY that abuts the south edge under partition N
therefore meets the ``chN_dfi_*`` pins in the partition's own order.

The order is set in ``flow/channel/floorplan.tcl``. The 390 pins are spread
evenly over the partition's core width and follow the data flow from west
to east, with bit 0 first in every bus. Read data comes in at the west end
next to the flip log, the commands leave in the middle under the
schedulers, and write data leaves at the east end. Neighbouring pins are
2.40 or 2.88 um apart, on the 0.48 um track grid. To find a pin in the top,
add the partition's origin x. For example, ``ch2_dfi_address[0]`` lies at
2,228.16 + 447.84 = 2,676.00 um.

.. list-table:: DFI pins of one partition, west to east (final DEF judged in run signoff_call3, partition coordinates)
   :header-rows: 1

   * - Group
     - Bits
     - First pin x (um)
     - Last pin x (um)
   * - ``dfi_rddata_valid``
     - 4
     - 6.24
     - 14.40
   * - ``dfi_rddata``
     - 128
     - 16.80
     - 357.12
   * - ``dfi_init_complete``
     - 1
     - 359.52
     - 359.52
   * - ``dfi_rddata_en``
     - 4
     - 362.40
     - 370.56
   * - ``dfi_cs_n``
     - 4
     - 372.96
     - 381.12
   * - ``dfi_ras_n``
     - 4
     - 383.52
     - 391.68
   * - ``dfi_cas_n``
     - 4
     - 394.56
     - 402.72
   * - ``dfi_we_n``
     - 4
     - 405.12
     - 413.28
   * - ``dfi_bank``
     - 12
     - 415.68
     - 445.44
   * - ``dfi_address``
     - 64
     - 447.84
     - 616.80
   * - ``dfi_cke``
     - 4
     - 619.20
     - 627.36
   * - ``dfi_odt``
     - 4
     - 630.24
     - 638.40
   * - ``dfi_reset_n``
     - 4
     - 640.80
     - 648.96
   * - ``dfi_init_start``
     - 1
     - 651.36
     - 651.36
   * - ``dfi_wrdata_en``
     - 4
     - 654.24
     - 662.40
   * - ``dfi_wrdata``
     - 128
     - 664.80
     - 1,005.12
   * - ``dfi_wrdata_mask``
     - 16
     - 1,008.00
     - 1,047.84

Every channel has its own DFI pins, but all four run on the one
``dfi_clk`` pin of the block, so the four PHYs must exchange DFI signals on
that one clock.


Power
-----

The block has one supply, VDD (1.20 V at the typical corner), and one
ground, VSS. The SRAMs' VDD! and VDDARRAY! are joined to VDD and their VSS!
to VSS inside the block, at both levels. The floorplan stage of each level
builds the grid from the settings below (``flow/top/settings.tcl``,
``flow/top/floorplan.tcl``, ``flow/channel/settings.tcl`` and
``flow/channel/floorplan.tcl``). The directions are those of the final
layouts.

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Use
   * - Top
     - Metal1
     - east-west
     - 0.44
     - every row
     - Cell rails
   * - Top
     - Metal5
     - east-west
     - 2.0
     - 20.0
     - Over the result buffer SRAMs, from their Metal4 supply pins up to TopMetal1
   * - Top
     - TopMetal1
     - north-south
     - 4.0
     - 75.6
     - Straps over the band and in the channels and end margins beside
       the partitions. Over a partition they give way to the partition's
       own TopMetal1.
   * - Top
     - TopMetal2
     - east-west
     - 6.0
     - 75.6
     - Straps across the whole die, the block's supply pins at both ends
   * - Partition
     - Metal1
     - east-west
     - 0.44
     - every row
     - Cell rails
   * - Partition
     - Metal5
     - east-west
     - 2.0
     - 20.0
     - Over the three SRAMs, from their Metal4 supply pins up to TopMetal1
   * - Partition
     - TopMetal1
     - north-south
     - 2.2
     - 50.4
     - Full-height straps, the partition's supply pins

VDD and VSS straps alternate at half the pitch, and the first strap of each
layer starts a quarter pitch from the core's origin. In the top this puts the
TopMetal2 straps of VSS at y = 18.9 + 75.6 k um and those of VDD at
y = 56.7 + 75.6 k um. The top's TopMetal2 straps land on the partitions'
TopMetal1 pins through vias wherever they cross them, so the chip makes no
connection to the partitions itself.

The layouts judged in run signoff_call3 were built with the widths in the
table, and the IR figures under `Measured figures`_ are those of this
grid.

Joining the chip grid
~~~~~~~~~~~~~~~~~~~~~

The chip grid must join the block on TopMetal2 at both ends of every
TopMetal2 strap, on the west and east edges. Each strap end is a VDD or VSS
pin shape of the layout, as tall as the strap is wide. The straps carry all
of the block's current, the four partitions included, in from those ends,
so the middle of the die is up to 2.2 mm from a feed, and the IR drop
depends on every strap end being joined.

The ends of the Metal1 rails on the west and east edges also appear as VDD
and VSS pin shapes in the DEF. The IR figures take no current through them,
and they are too narrow to feed the block.

Along the south edge, where the PHYs abut, the top has nothing on TopMetal2
below y = 15.9 um. The lowest TopMetal2 shape is the VSS strap centred at
y = 18.9 um. Below it, TopMetal1 reaches the edge in two places: the top's
TopMetal1 straps in the channels and end margins run down to y = 0.5 um, and
56 VSS pads of 4.0 x 3.07 um (y = 0.5 to 3.57 um) sit on the via stacks of
the port band rail under the partitions, centred at x = 18.9 + 75.6 k um. A
PHY must keep its TopMetal1 and TopMetal2 clear of these shapes by the
layers' spacing. The grid builder also lays a VSS strap on TopMetal2 along
the edge, which the floorplan stage takes out (run record *South-edge strap
of the top grid*), and ``flow/check_grid.py`` fails a layout in which any
TopMetal2 lies within 10 um of the edge.

IR drop
~~~~~~~

Static IR drop may be at most 2.5% of the supply per rail. The partition's
rails are fed from the top's grid, so the two drops add, and the limit is
shared between the levels (*Turriff-RHE specification*, section *IR
drop*).

.. list-table:: IR-drop shares
   :header-rows: 1

   * - Level
     - Share
     - At 1.20 V
   * - Partition
     - 1.0%
     - 12 mV
   * - Top
     - 1.5%
     - 18 mV
   * - Together
     - 2.5%
     - 30 mV

Sign-off computes the drop at the typical corner, with the activity of the
workload bench run and ideal supplies at fixed feed points. Because the
chip's pads or bumps are not known here, ``flow/power_sources.py`` writes
these points from the final layouts into ``signoff/turriff_rhe.power.toml``
and ``signoff/rhe_channel.power.toml``, which both speed grades read. The top
is fed at both ends of each TopMetal2 strap, half a strap width in from the
die edge, and counts each partition at the power of the partition's own
sign-off run at the same grade. The same script takes that figure from the
partition's report into ``signoff/turriff_rhe.partition_power.toml``
(``make signoff``) or ``signoff/turriff_rhe_1333.partition_power.toml``
(``make signoff-1333``). The partition is fed where the top's TopMetal2
straps cross its TopMetal1 pins, taken at u_channel0. Adding the worst drops
of the two levels per rail gives an upper bound, since the worst points of
the two levels need not meet.


Spare cells and decap
---------------------

Both levels carry spare cells for metal-only ECOs, in clusters of 20 named
``spare_NN_<cell>_<k>``: two inv_1, one inv_4, two buf_2, two nand2_1, two
nor2_1, one a21oi_1, one o21ai_1, two mux2_1 and one xor2_1, whose inputs
are tied low by the cluster's tielo cells, and a free tiehi and tielo. The
partition has 25 clusters (500 cells) over its core, the top 10 clusters
(200 cells) in the band above the partitions. There is no spare flop; two
spare MUX2 cells make a latch pair where an ECO needs a register. The
spares are dont_touch and on no scan chain. Their places are listed in
``runs/spare_cells_rhe_channel.tsv`` and ``runs/spare_cells_turriff_rhe.tsv``,
and the sizes are derived in *Turriff-RHE specification*, section *Spare
cells and decoupling*.

The free rows hold decap cells (sg13g2_decap_8 and sg13g2_decap_4), 1.90 nF
in each partition and 3.20 nF in the top's own rows, placed before detailed
routing. An ECO that needs room takes decap out around its cells, as the
top's own hold repair on extracted wires does.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Enters
     - Clocks
   * - ``dfi_clk``
     - PHY, DRAM clock divided by 4
     - 7.272 ns (137.5 MHz)
     - 0.218 ns
     - South edge, middle channel
     - Channels, sequencer, merge, result buffer write port
   * - ``host_clk``
     - Host interface block
     - 10.0 ns (100 MHz)
     - 0.30 ns
     - North edge
     - Packet decoder, response stream, result buffer read port
   * - ``trace_clk``
     - Eye-scan unit
     - 8.0 ns (125 MHz)
     - 0.24 ns
     - West edge
     - Pass-through
   * - ``scan_clk``
     - Test pad
     - 40.0 ns (25 MHz)
     - 1.20 ns
     - North edge
     - Every register, in shift only

The three functional clocks are asynchronous to each other. Hold
uncertainty is 50 ps for every clock, and cells and nets carry 5% early and
late derates. Setup is timed at slow_1p08V_125C and hold at slow_1p08V_125C
and fast_1p32V_m40C.

Each functional clock has its own tree in the top, behind a clock mux
(``rhe_clock_mux``) that switches it to scan_clk while scan_mode is 1. The
top's tree brings dfi_clk from the middle of the south edge to the four
partition clock pins, and each partition's own tree takes it on to its
registers and SRAM clock pins. The top's own dfi_clk sinks (its port
registers, the merge and the result buffer write clock) are delayed to the
latency of the partition registers, so that the whole hierarchy is held to
one skew limit. trace_clk crosses the whole die width to reach both
pass-through stages.

.. list-table:: Clock tree limits
   :header-rows: 1

   * - Clock
     - Insertion, to every sink with SRAM clock pins
     - Skew
   * - ``dfi_clk``
     - 5.1 ns over the hierarchy, 2.0 ns in the partition alone
     - 0.8 ns over the hierarchy, 0.6 ns in a partition
   * - ``host_clk``, ``trace_clk``
     - 3.0 ns
     - 0.5 ns

The figures reached are measured by ``flow/report_clock.py`` (``make
channel-targets top-targets``) and are listed under `Measured figures`_.

PHY capture window
~~~~~~~~~~~~~~~~~~

The PHY captures our DFI launches only when dfi_clk reaches every sink,
SRAM clock pins included, within 5.1 ns (*Turriff-RHE specification*,
section *dfi_clk insertion and skew*). This is what sets the insertion
limit. The clock reports count insertion from the block's dfi_clk pin. Any
delay that the chip adds between the PHY's clock output and that pin makes
every launch later by the same amount, so chip integration must keep it
within the margin that the block leaves at the slow corner (see `Measured
figures`_). Only this upper bound is given. The lower end of the window,
and the PHY's own timing model, are not given in the repository.

The block's insertion lies behind its pin, so a chip clock tree that
balances other dfi_clk sinks against the block must count the block's
registers at their measured arrival, not at the pin. The DFI budgets count
from that arrival too (see `Reading the SDC`_).


Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronizer
     - Enters
   * - ``dfi_rst_n``
     - dfi_clk
     - ``u_dfi_reset_sync``, then one more register in each partition
     - North edge
   * - ``host_rst_n``
     - host_clk
     - ``u_host_reset_sync``
     - North edge
   * - ``trace_rst_n``
     - trace_clk
     - ``u_trace_reset_sync``
     - North edge

Each reset is active low, asserted asynchronously and released through a
two-flop reset synchronizer in its own domain, so the chip does not have to
time a reset against any clock. The delivered SDC bounds each path from a
reset pin to its synchronizer by one period of that domain and checks no
hold on it.

Each reset must stay low for at least four cycles of every functional
clock, which is 40 ns at the nominal clocks (four host_clk cycles). The
clocks must run during the pulse, because each half of a crossing is also
cleared by the other domain's reset, on its own clock. No register has a
defined value after power-up until its domain has been reset, so every
domain must be reset before use.

No order is required between the three resets. Each can be asserted alone
at any time, and host_in_ready and host_out_valid stay 0 until both the dfi
and host domains are out of reset, so the host interface takes no transfer
while either half of a crossing is in reset. While scan_mode is 1 the
synchronizers hold every reset inactive. A shift loads the host and trace
flops as well as the dfi ones, so every domain must be reset after a
shift. A dfi reset alone would leave, for example, the dropped-header count
as shifted, and the pass-through would put out its two shifted stages,
trace_out_valid included, before new words.

The channel takes one beat for each RD and keeps no RD across a dfi reset.
The PHY returns one beat for each RD that carries rddata_en and no other,
and its read path is reset with dfi_rst_n, so that no beat of an earlier
RD returns after a dfi reset. The DRAM itself is not reset, and keeps any
row that was open when a dfi reset or a shift cut a phase, while the
channel starts again with every bank taken as closed. Close such rows with
a raw PRE all (RAW_CMD with A10 = 1, after tRAS) before the next start.

.. list-table:: A reset of one domain alone, at the ports (from *Turriff-RHE interface*, section *Resets*)
   :header-rows: 1

   * - Reset
     - Effect
   * - ``dfi_rst_n``
     - The channels and the top's dfi side return to idle with their
       registers at their reset values. The DFI ports of all four channels
       hold cs_n, cke and reset_n at 1 and odt, wrdata_en, rddata_en and
       init_start at 0, so every phase is a deselect. The result buffer and
       both crossings are emptied. host_in_ready and host_out_valid are 0
       until the reset is over in both domains, and the decoder then waits
       for a resynchronization run.
   * - ``host_rst_n``
     - Both crossings and the result buffer are emptied, so records not yet
       read are lost, and the decoder waits for a resynchronization run.
       host_in_ready and host_out_valid are 0 until the reset is over in
       both domains. A running phase continues, and the DFI ports carry on.
   * - ``trace_rst_n``
     - Only the pass-through is cleared. trace_out_valid and trace_out_data
       are 0.


Scan
----

Every flop is a scan flop. Each partition has five chains of dfi_clk flops,
and the top has four chains of its own, stitched by location. The
partition chains run between top-level ports.

.. list-table:: Scan ports
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_clk``
     - 1
     - Shift clock, 25 MHz (40 ns), from a test pad
   * - ``scan_mode``
     - 1
     - Static, 1 in shift and 0 in functional operation
   * - ``scan_en``
     - 1
     - Static, 1 in shift and 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 24, 24
     - Chains 0 to 3 are the top's own, and chain 4 + 5N + k is chain k of
       channel N (chain 2 of channel 3 is ``scan_in[21]``)

.. list-table:: Test controls by mode
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clock on every register
   * - ``func``
     - 0
     - 0
     - dfi_clk, host_clk or trace_clk
   * - ``shift``
     - 1
     - 1
     - scan_clk

scan_mode switches each functional clock root to scan_clk, holds every
reset inactive and clamps each partition's DFI control outputs after their
registers (cs_n, cke and reset_n at 1, odt, wrdata_en, rddata_en and
init_start at 0), so a shift never sends a command to the DRAM. The other
DFI outputs can change with the shifted data while every phase is a
deselect. scan_en selects the scan inputs and opens the clock gates,
and it stays 1 for the whole shift. Every domain must be reset after a
shift, and the DRAM keeps any row that was open (see `Resets`_).

Top chains 0 and 1 hold dfi_clk flops only. Chain 2 passes from dfi_clk to
host_clk and chain 3 from host_clk to trace_clk, each through a lockup
latch (``sg13g2_dllrq_1``, named ``scan_lockup_2_0`` and
``scan_lockup_3_1``). No chain ends on the first stage of a synchronizer.
In shift, the dfi_clk tree still reaches the partition flops later than
the host and trace sinks, by about the difference of their insertions
under `Measured figures`_, which the lockup latches and hold repair
cover. No chain may be longer than 1,000 flops. The chain lengths are
listed under `Measured figures`_.

The tester drives scan_in and samples scan_out a quarter period (10 ns)
from the shift edge. Nothing on the functional ports is sampled during
shift, so the tester must hold the host and pass-through interfaces and the
resets idle.

``make scan-shift`` simulates the final netlists without cell delays at
40 ns, shifts a pseudo-random stream through every chain (the partition's
five alone, then all 24 through the top) and checks the DFI clamps on both
scan_clk edges. Shift timing is covered by sign-off and flat timing in the
shift mode. The capture cycle (scan_mode 1 with scan_en 0) is not a mode of
the constraints and was not timed, and no test patterns or fault coverage
are made in this repository.


Port timing
-----------

The top's constraints are ``constraints/turriff_rhe.func.sdc`` and
``constraints/turriff_rhe.shift.sdc``, from which the hand-off writes the
delivered files (see `Reading the SDC`_). The functional file takes the
dfi_clk period and setup uncertainty from a grade file that is read ahead of
it, ``constraints/dfi_grade_1100.sdc`` for the 1,100 MT/s grade or
``constraints/dfi_grade_1333.sdc`` for DDR3-1333, and stops with an error
where none was read. They are arranged by clock and
interface, and every exception carries its reason. Each input is driven by
a ``sg13g2_buf_4`` and each output is loaded with 10 fF in both modes.

.. list-table:: Port budgets by mode
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - func
     - ``chN_dfi_rddata``, ``chN_dfi_rddata_valid``, ``chN_dfi_init_complete``
     - dfi_clk
     - 2.9 / 0.0 ns
     -
   * - func
     - Every other ``chN_dfi_*`` output
     - dfi_clk
     -
     - 3.3 / 0.0 ns
   * - func
     - ``host_in_valid``, ``host_in_data``, ``host_out_ready`` in,
       ``host_in_ready``, ``host_out_valid``, ``host_out_data`` out
     - host_clk
     - 5.0 / 0.0 ns
     - 5.0 / 0.0 ns
   * - func
     - ``trace_in_*`` in, ``trace_out_*`` out
     - trace_clk
     - 4.4 / 0.0 ns
     - 4.4 / 0.0 ns
   * - func
     - ``dfi_rst_n``, ``host_rst_n``, ``trace_rst_n``
     - none
     - Maximum delay of one period of the reset's domain, no hold check
     -
   * - func
     - ``scan_mode``, ``scan_en``, ``scan_in``
     - none
     - Held at 0
     -
   * - func and shift
     - ``chN_dfi_wrdata_mask``
     - none
     -
     - Held at 0, since each partition ties it off
   * - func
     - ``scan_out``
     - none
     -
     - Maximum delay of one dfi_clk period, no hold check
   * - shift
     - ``scan_in`` in, ``scan_out`` out
     - scan_clk
     - 10.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - shift
     - Every functional input and output, resets included
     - none
     - Maximum delay 40.0 ns, no hold check
     - Maximum delay 40.0 ns, no hold check
   * - shift
     - ``scan_mode``, ``scan_en``
     - none
     - Held at 1
     -

The crossings between dfi_clk and host_clk are bounded by one dfi_clk
period with no hold check, and the only host_clk to trace_clk path (the
scan hop through a lockup latch) by 8.0 ns in the functional mode.

Reading the SDC
~~~~~~~~~~~~~~~

The delays follow the usual convention. An output delay of 3.3 ns is what
the PHY needs before the next edge, so the block must deliver a DFI output
within 7.272 - 3.3 - 0.218 = 3.75 ns of its reference. An input delay of
2.9 ns is the time after the reference at which the PHY's read data
arrives. A minimum of 0.0 ns is a hold check against the same edge.

The reference is not the clock pin. The constraints in ``constraints/``
count each budget from the mean clock arrival at the registers of its
clock, which they look up on the layout through the SDC procedures of the
sign-off command. The budgets therefore count from the point where the
clock reaches the block's registers, and the insertion in front of them is
bounded separately by the PHY capture window.

The hand-off does not pass these files on as they are. For each level,
mode and corner, the timer reads them on the final layout with the
corner's Liberty and SPEF and with propagated clocks, as sign-off does, and
writes back the constraints that it then holds (``write_sdc``). In the
delivered files each port budget names its clock and a ``-reference_pin``,
the clock pin of the register nearest the mean arrival at that corner. The
files source nothing and call no procedure, so a timer reads them with the
level's netlist and the SPEF of the same corner, and at the top with the
partition's Liberty view of that corner. Each file begins with a few
comment lines that name its sources, mode and corner, and for the
functional mode the grade and dfi_clk period. The reasons for the
exceptions stay in the source files and in the table above.

.. list-table:: Delivered constraints of each level, ``LEVEL`` being ``rhe_channel`` or ``turriff_rhe``
   :header-rows: 1

   * - Corner
     - Files
     - Read with
   * - slow (1.08 V, 125 C, maximum RC)
     - ``LEVEL.func_1100.slow.sdc``, ``LEVEL.func_1333.slow.sdc``,
       ``LEVEL.shift.slow.sdc``
     - ``LEVEL.v``, ``LEVEL_slow.spef``, and at the top ``rhe_channel_slow.lib``
   * - typical (1.20 V, 25 C)
     - ``LEVEL.func_1100.typ.sdc``, ``LEVEL.func_1333.typ.sdc``,
       ``LEVEL.shift.typ.sdc``
     - ``LEVEL.v``, ``LEVEL_typ.spef``, and at the top ``rhe_channel_typ.lib``
   * - fast (1.32 V, -40 C, minimum RC)
     - ``LEVEL.func_1100.fast.sdc``, ``LEVEL.func_1333.fast.sdc``,
       ``LEVEL.shift.fast.sdc``
     - ``LEVEL.v``, ``LEVEL_fast.spef``, and at the top ``rhe_channel_fast.lib``

The reference register is chosen at each corner, and it differs between
the corners in every level and mode, so each has one file per corner.
Where the three corners give the same file, ``make handoff`` writes a
single ``LEVEL.func_GRADE.sdc`` or ``LEVEL.shift.sdc`` instead. Apart from
the reference pins, the files of one mode and grade hold the same
constraints.

.. list-table:: Reference registers of the delivered files (run handoff_grades_b, on the final layouts that sign-off judged at both grades)
   :header-rows: 1

   * - Level and mode
     - Clock
     - slow
     - typical
     - fast
   * - rhe_channel, func and shift
     - dfi_clk, in shift scan_clk
     - ``u_victim_table.g_bank[6].exposure_q[0][6]``
     - ``g_bank[0].u_bank.job_logical[2]``
     - ``g_bank[6].u_bank.rounds_left[25]``
   * - turriff_rhe, func
     - dfi_clk
     - ``u_sequencer.pending[0]``
     - ``u_merge.in_data[121]``
     - ``u_response_fifo.storage[3][25]``
   * - turriff_rhe, func
     - host_clk
     - ``u_command_fifo.storage[0][26]``
     - ``u_result_buffer.captured[1][8]``
     - ``u_command_fifo.storage[1][8]``
   * - turriff_rhe, func
     - trace_clk
     - ``u_trace_pipe.out_data[33]``
     - ``u_trace_pipe.stage_data[92]``
     - ``u_trace_pipe.stage_data[8]``
   * - turriff_rhe, shift
     - scan_clk
     - ``u_merge.in_data[49]``
     - ``u_merge.in_data[49]``
     - ``u_merge.in_data[100]``

The choice rests on clock arrivals only, so both grades' functional files
name the same registers. They are the registers that sign-off chose in
every level, grade, mode and corner. On an earlier layout (run
handoff_sdc) the partition's fast corner chose another register than
sign-off, whose distance from the mean differed by less than 0.001 ps,
and the last digits of the SPEF can decide between such registers.

The reference registers and their clock arrival lie inside the block, so
a chip timer that reads these files needs the block's netlist and SPEF,
not its Liberty model. With that reference, the PHY's side of the DFI paths
must be timed with the block's insertion included. The mean arrivals are
listed under `Measured figures`_.

Choosing the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~

The block runs dfi_clk at either of two grades. Both come from one layout
per level, closed at 6.000 ns, so the GDS, LEF, netlists, SPEF and Liberty
models in the hand-off are the same for both, and so are the clock and
hold-repair reports. The chip team chooses the grade only by the
functional SDC that it reads. Scan shift reads no grade, and its one file
per corner serves both.

.. list-table:: Functional constraints by grade
   :header-rows: 1

   * - Grade
     - dfi_clk period
     - Setup uncertainty
     - Files to read
   * - 1,100 MT/s
     - 7.272 ns
     - 0.2182 ns
     - ``LEVEL.func_1100.CORNER.sdc``
   * - DDR3-1333
     - 6.000 ns
     - 0.180 ns
     - ``LEVEL.func_1333.CORNER.sdc``

The DFI budgets are the same at both grades, 3.3 ns out and 2.9 ns in,
because they come from the PHY's own delays. The block's share of the cycle
shrinks instead. At DDR3-1333 a DFI output must leave within
6.000 - 3.3 - 0.180 = 2.52 ns of its reference, against 3.75 ns at
1,100 MT/s. The host and pass-through clocks do not change.

At DDR3-1333 the PHY is assumed to capture our launches when dfi_clk
reaches every sink within 4.2 ns, the same 70% of the cycle as the 5.1 ns
at 1,100 MT/s. There is no PHY data for 666.67 MHz, so the chip team must
confirm this limit against the PHY's timing at that clock (*Turriff-RHE
specification*, section *Speed grades*). The layout was built to 4.2 ns,
and the delivered ``clock_dfi.rpt`` measures the top against it. The
margin that chip integration may add in front of the block's dfi_clk pin
is therefore smaller at DDR3-1333 by 0.9 ns.

The Liberty models were written with the DDR3-1333 grade file. The grade
reaches only their dfi_clk minimum_period arc, which includes the grade's
setup uncertainty. Models written at 1,100 MT/s read 0.038 ns higher there
(5.891 against 5.853 ns in the partition at the slow corner). Apart from
one pulse-width value that moved in its last digit, every other value was
the same, so one set serves both grades (run record *Hand-off SDC*, section
*Both speed grades*).


Hand-off set
------------

``make handoff`` builds the views of each level from its final layout under
``build/handoff/<level>/``, one folder for ``rhe_channel`` and one for
``turriff_rhe``. The top's netlists instantiate ``rhe_channel``, so chip
LVS and gate-level simulation need the partition's set as well.

.. list-table:: Hand-off set of each level
   :header-rows: 1

   * - View
     - Files
     - Used for
   * - GDS
     - ``<level>.gds``
     - Chip assembly, DRC and LVS. The top's GDS already holds the layouts
       of the cells, the SRAMs and the partitions.
   * - LEF abstract
     - ``<level>.lef``
     - Chip floorplan, placement, pin access, power grid connection and
       routing
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - Chip timing with the block as a cell (setup at slow, hold at slow
       and fast) and power at typical, functional mode only
   * - Netlist
     - ``<level>.v``, without supply pins
     - Chip timing with SPEF, gate-level simulation, equivalence
   * - Netlist with supply pins
     - ``<level>.pwr.v``
     - Chip LVS and power analysis
   * - SPEF
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``,
       copies of the layout's ``final.slow.spef``, ``final.typ.spef`` and
       ``final.fast.spef``
     - Chip timing through the block's own wires, in both modes. The
       Liberty models of each corner were timed with the SPEF of the same
       corner.
   * - SDC
     - ``<level>.func_1100.<corner>.sdc``, ``<level>.func_1333.<corner>.sdc``,
       ``<level>.shift.<corner>.sdc``, the constraints of both modes as the
       timer holds them at each corner, the functional mode once per grade
       (see `Reading the SDC`_ and `Choosing the speed grade`_)
     - Timing the block through its netlist and SPEF, to check that the
       chip leaves the block its budgets, and the scan paths in shift
   * - Hold-repair area report
     - ``hold_area.rpt``
     - Acceptance at hand-over (at most 10% of standard-cell area per
       level)
   * - Clock insertion and skew report
     - ``clock*.rpt``
     - Chip clock planning, the dfi_clk margin in the PHY window, host and
       trace insertion
   * - Manifest
     - ``manifest.tsv``
     - The commit, whether the work tree was clean, and the size and
       SHA-256 of every file, to check that the set is complete and comes
       from one build

The netlists include the spare, decap and fill cells. The layout flow extracts the SPEF of
each corner from the final DEF (``flow/corner_spef.tcl``). The kit's
extraction rules hold one nominal corner, so the slow and fast SPEF scale
every capacitance of the typical one by 1.12 and 0.88 and keep its
resistance, as sign-off does. The partition's Liberty views, the top's
models and ``make flat-timing`` all read these files (run record
*Hand-off views of both levels*, section *Views at each corner's
parasitics*). The Liberty models describe the functional mode only, so
scan shift at chip level must be timed through the netlist and SPEF.

The target also checks the abstracts against the pins of the final DEFs,
and the top's Liberty models against flat timing of the same port paths at
each corner, within 0.020 ns. ``make handoff`` from a clean clone of
commit af84111 rebuilt the same final DEFs and passed these checks, with
the models within 7.6 ps of flat timing (run record *Hand-off views of
both levels*).

It also times each delivered SDC file alone, in a timer session that reads
only the hand-off's netlist, SPEF and Liberty files, and compares the slack
at every endpoint and the worst slack of each port group with sign-off's
own timing of the same grade, mode and corner. They must agree within
0.010 ns, so ``make handoff`` needs the sign-off runs of both grades on the
same final layouts in ``build/signoff/``. In run handoff_grades_b they
agreed within 0.001 ns at both grades (run record *Hand-off SDC*).


Measured figures
----------------

.. list-table:: Sign-off run signoff_call3, one make signoff call (THREADS=8) from a clean clone at commit c5983a9
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - Die
     - 1,054.08 x 1,572.48 um
     - 4,416.48 x 2,003.40 um
   * - Worst setup slack, func, slow
     - 0.349 ns
     - 1.075 ns
   * - Worst hold slack, func, fast
     - 0.090 ns
     - 0.085 ns (``ch0_dfi_rddata[2]``)
   * - Worst output hold slack, func, fast
     - 0.123 ns (``cfg_rsp_valid``)
     - 0.143 ns (``host_out_data[3]``)
   * - Worst setup and hold slack, shift
     - 13.443 ns (slow), 0.090 ns (fast)
     - 13.389 ns (slow), 0.114 ns (fast)
   * - Mean clock arrival at the port registers, slow / typical / fast
     - dfi_clk 1.475 / 0.960 / 0.665 ns
     - host_clk 1.037 / 0.659 / 0.445 ns, trace_clk 1.858 / 1.207 /
       0.837 ns
   * - Mean scan_clk arrival in shift, slow
     - 1.475 ns
     - 2.357 ns
   * - Reference register of the dfi_clk budgets, slow / fast
     -
     - ``u_merge.entry[0][0][17]`` / ``u_merge.entry[2][1][59]``
   * - scan_clk port skew in shift, slow (limit 1.2 ns)
     - 0.086 ns
     - 0.965 ns
   * - Power, typical corner, workload run
     - 28.73 mW
     - 139.32 mW with the four partitions at 28.73 mW each (about 116 mA
       at 1.20 V)
   * - TopMetal strap widths in the layout
     - TopMetal1 2.2 um
     - TopMetal1 4.0 um, TopMetal2 6.0 um
   * - IR drop, VDD
     - 0.071% (0.86 mV)
     - 0.655% (7.86 mV) at ``dfi_port_buffer898`` (2,547.43, 6.44) um
   * - IR drop, VSS
     - 0.056% (0.67 mV)
     - 0.668% (8.02 mV) at ``dfi_port_buffer532`` (1,517.46, 3.25) um
   * - IR drop of both levels added (limit 2.5%)
     -
     - 0.726% VDD, 0.724% VSS
   * - Feed points, VDD / VSS
     - 420 / 441
     - 52 / 54
   * - DRC
     - 0 violations, 862 rules with the kit's extra rules
     - 0 violations, 590 rules without the kit's extra rules
   * - LVS
     - Pass, 554 ports
     - Pass, 1,881 ports

.. list-table:: Own checks on the layouts of run signoff_call3 (make scan-shift reset-xcheck flat-timing channel-targets top-targets)
   :header-rows: 1

   * - Figure
     - Partition
     - Top, whole hierarchy
   * - dfi_clk insertion, slow / fast
     - 1.541 / 0.677 ns (limit 2.0 ns)
     - 3.005 / 1.312 ns (limit 5.1 ns)
   * - Margin left in the 5.1 ns window, slow
     -
     - 2.095 ns
   * - dfi_clk skew, registers / with SRAM pins, slow
     - 0.192 / 0.268 ns (limit 0.6 ns)
     - 0.375 / 0.451 ns (limit 0.8 ns)
   * - dfi_clk skew, registers / with SRAM pins, fast
     - 0.075 / 0.090 ns
     - 0.120 / 0.142 ns
   * - host_clk insertion, slow / fast, and skew with SRAM pins, slow
     -
     - 1.069 / 0.471 ns, 0.163 ns
   * - trace_clk insertion, slow / fast, and skew, slow
     -
     - 1.867 / 0.833 ns, 0.064 ns
   * - Hold-repair cells
     - 294 cells, 2,693 um2, 0.43% of 632,523 um2
     - 378 cells, 4,523 um2, 1.68% of 269,235 um2
   * - Spare cells, decap
     - 500 in 25 clusters; 57,632 decap cells, 1.90 nF
     - 200 in 10 clusters; 91,951 decap cells, 3.20 nF
   * - Grid wires that no line of the grid script lays
     - 0
     - 0, TopMetal2 clear of the south edge up to 15.90 um
   * - Scan chains, flops
     - 973, 973, 973, 973, 969
     - 606, 606, 606, 605, with 2 lockup latches
   * - Scan shift through every chain
     - Pass, 0 mismatches
     - Pass, all 24 chains, 0 mismatches
   * - Flat timing, DFI outputs (partition to top ports)
     -
     - Setup 2.611 ns (slow), hold 0.088 ns (fast)
   * - Flat timing, DFI inputs (top ports to partition)
     -
     - Setup 2.563 ns (slow), hold 0.097 ns (fast)
   * - Flat timing, both modes, slow and fast
     -
     - Pass in all four sessions
   * - Four-state check, no control output unknown after reset
     - Pass on the final netlist
     - Pass on the RTL, and on the final netlist with the partition's,
       every one of 21,867 registers reset
   * - Row of partitions (``flow/check_floorplan.py --level turriff_rhe``)
     -
     - 16 of 16 checks passed, channels 39.84 um (at most 40.0 um)

Release 1.0 (run signoff_call2, commit f216ae2) measured 0.360 and 0.919
ns of setup, 0.051 and 0.071 ns of hold, 29.19 and 142.27 mW, and 0.665%
VDD and 0.446% VSS at the top. The record of that call is in
``runs/signoff.rst``.


Known limits
------------

* **IR feed.** The feed points are a model of the chip, because the real
  pads or bumps are not known here. In run signoff_call3 the top's drops of
  0.655% on VDD and 0.668% on VSS use less than half of its 1.5% share. The top counts each
  partition only at the power of the partition's own run, so the top's
  power and IR drop are estimates, and the activity comes from a
  simulation without cell delays, which leaves glitch power out.
* **DRC.** The top's DRC runs without the kit's extra rules
  (``[decks] extra_rules = false`` in ``signoff/turriff_rhe.toml``),
  because with them the check did not finish in its time in an earlier run.
  A run of the top's DRC with them on the final layout was started and had
  not finished after 3 hours 30 minutes. The partition's DRC includes them.
  Density was not checked at either level. The kit's SRAMs are black boxes
  in the DRC and LVS of both levels, and the partitions in those of the
  top, which rely on the partition's own run.
* **Timing.** Sign-off times the top with the partitions' Liberty views.
  Flat timing across the hierarchy is the project's own check. Both read
  the parasitics of each corner. The scan capture cycle is not timed. The
  delivered SDC files name reference registers of the final layouts, so a
  new layout needs them written again by ``make handoff``.
* **Reset check.** The four-state check covers the top's RTL, the
  partition's netlist and the top's netlist with the partition's netlist in
  all four instances (``make reset-xcheck-top``, run record *Reset check of
  the top netlist*). On the top netlist it also checks that each reset
  reaches every register it should. It runs without delays, so reset
  recovery and removal are left to the timing checks.
* **Mutants.** In signoff_call3 the partition caught 96.7% of all mutants
  and 90% of the control mutants, and the top 96.7% and 80%. Three of the
  partition's mutants survive (5, 104 and 109). Survivors 5 and 109 change
  no port of the block. Survivor 104 changes only the order in which banks
  are served. The specification now bounds the wait of a bank (*Turriff-RHE
  specification*, section *Pipeline*), and an assertion checks that bound
  whenever the bench runs on the RTL, but the mutation check simulates the
  RTL without assertions and still counts it (run record *Channel
  mutants*). Five of the top's mutants survive (19, 94, 106, 108 and 109),
  and none of them is observable at the ports by a check that the interface
  supports (run record *Top mutants*). Three change no port. One changes
  dfi_wrdata only while dfi_wrdata_en is low, and one changes only the
  latency of register read responses. The interface leaves both free. These
  findings rest on reading the RTL and on a port comparison in simulation,
  and none of the survivors was proved equivalent.
* **Bench gaps.** The bench does not cover the channel's start_while_busy
  error, which is unreachable from the host, or the timing side of a
  one-domain reset, of which only the function is simulated. Nor does it
  apply a dfi reset in the middle of a write phase, because the device
  model would first need to drop the write beats that the reset cuts off.
  Exposure saturation at 2**20 - 1 is covered by a run outside sign-off,
  ``make bench-saturation`` (run record *Exposure saturation*).
* **Hand-off views.** The figures above were measured on the layouts that
  the sign-off runs judged. The hand-off set was checked against the same
  layouts by ``make handoff`` (abstracts against the DEFs, the top's models
  against flat timing), not by the sign-off command.
