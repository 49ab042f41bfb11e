Turriff-RHE specification
=========================

Turriff-RHE is the row-hammer and disturbance test engine of the DRAM
characterization chip. It drives four x16 DDR3 devices at 1,100 MT/s, one
per channel, each through a DFI 1:4 interface to a PHY hard macro outside
the block. A channel hammers chosen victim rows as fast as tFAW allows,
counts every activation of a victim's neighbors, reads the victim back and
logs every flipped bit together with that count. The host loads lists and
registers and starts phases through an in-band packet stream, and reads the
merged flip records back from a result buffer. A faster speed grade,
DDR3-1333, runs on the same layouts (see `Speed grades`_).

The RTL is frozen at commit ``42759a6``. Later RTL changes need a reason
from a report, a review or a failing test. Five have been made since. The
assertions wait for the first reset of their domain (commit ``5b526dd``),
because the gate-level runs from a random start fired them before any reset.
The neighbor finder's wait bound (see `Pipeline`_) was added as an assertion
for a mutant that the partition's mutation check left alive. Both touch only
lines that synthesis does not read. The testbench's first runs at the
DDR3-1333 timings found two faults (``runs/bench_ddr3_1333.rst``). A
hammer-phase PRE moved off phase 0 took an ACT's slot and held the rate at
521 ACTs per 1,000 cycles against 533 (commit ``e5712a2``), and a REF that
fell due right after another went out inside tRFC (commit ``87ea9d9``).
The fifth (commits ``d4cc690`` and ``10c70f4``) keeps raw commands apart from refresh and
from each other, since a later RAW_CMD write could replace or double an
earlier one and a REF could follow a raw command inside its timing. The
same commit gives each phase_done event a cycle of its own, raises the
flip credits to four to keep up with the host, loads cfg write data only
with writes, and turns the assertions off while scan_mode is 1.

We build it in IHP SG13G2 as one channel partition (``rhe_channel``),
hardened once and placed four times, under a top (``turriff_rhe``) that
holds the host interface, the phase sequencer, the flip-log merge, the
result buffer and the trace pass-through. What is seen at the ports and
registers is specified in *Turriff-RHE interface*. This document covers
how the design works inside, how it is floorplanned and clocked, and where
its sizes and margins come from.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Planned cells
     - SRAMs
   * - Partition
     - ``rhe_channel``
     - 17,000
     - Hammer list (1P 256x32), flip log (two 2P 256x32)
   * - Top
     - ``turriff_rhe``
     - 13,000 of its own
     - Result buffer (four 2P 256x32)

The SRAMs are the kit's RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78
um) and RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um), sixteen in
all, each behind a wrapper (``rhe_sram_1p_256x32``, ``rhe_sram_2p_256x32``)
that ties off the BIST pins and sets A_DLY and B_DLY to 1. All their signal
pins are on the bottom edge in Metal2. Read data arrives 5.25 ns after the
clock at the slow corner, which leaves about 1.8 ns of a 7.272 ns cycle, so
every SRAM output goes straight into a flop.

The design is sized by ``VICTIMS_PER_BANK`` (V), the number of victims the
exposure table tracks per bank. The requirement plans 8 and accepts 4 to
12. The flop budget binds first (see `Flop budget`_), so V is set at the
first synthesis.


Channel
-------

A channel is built around a per-bank scheduler for eight banks and a
one-cycle activate loop that places ACTs on the four DFI phases. Timing
parameters are kept in DRAM clocks (nCK), a quarter of a DFI cycle, and
every command is placed on one phase. The placement rules seen at the DFI
port are listed under *Turriff-RHE interface*, section *DFI ports*.

.. list-table:: Channel units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Configuration
     - ``rhe_ch_regs``
     - Registers behind the cfg port, status counters
   * - Hammer list
     - ``rhe_hammer_list``
     - 256 entries in the 1P SRAM, written through cfg and read by the walker
   * - Row remap
     - ``rhe_row_remap``
     - Logical to physical row and back (swizzle, XOR, 16 overrides)
   * - Neighbor finder
     - ``rhe_neighbor``
     - Aggressor rows at distance 1 and 2 of a victim, each mapped back to a logical row
   * - Victim table
     - ``rhe_victim_table``
     - V victims per bank, each with valid, 17-bit physical row and a 20-bit exposure
   * - Bank schedulers
     - ``rhe_bank_sched`` (eight)
     - One bank's entry, aggressor order, repeat count, tRAS, tRP and tRC timers, next ACT
   * - Activate loop
     - ``rhe_act_arbiter``
     - Eligibility, tRRD and tFAW window, eight-bank pick with its phase
   * - Command encoder
     - ``rhe_dfi_cmd``
     - Four-phase DFI command word, registered at the port
   * - Write path
     - ``rhe_pattern_gen``, ``rhe_wr_data``
     - One 128-bit beat per cycle, aligned to wrlat
   * - Read path
     - ``rhe_rd_tag``, ``rhe_compare``, ``rhe_flip_serializer``
     - Tags each RD, compares each beat, emits one flip record per cycle, rewinds
   * - Flip log
     - ``rhe_flip_log``
     - 256 x 64-bit FIFO in the two 2P SRAMs, drained to the top
   * - Phase control
     - ``rhe_ch_ctrl``
     - Victim table load, write, hammer and read phases, refresh, raw commands, errors

Pipeline
~~~~~~~~

The walker reads the hammer list a few entries ahead of the schedulers.
For each entry the neighbor finder maps the victim to its physical row P,
forms the aggressors at P-1, P+1, P-2 and P+2 (the last two only with blast
radius 2) and maps each back to a logical row. It is one shared pipelined
unit, which is enough because a bank asks for its next aggressor once per
tRC. Each bank scheduler keeps its next ACT (bank, logical row, physical
row) registered, so the activate loop sees only registers. Column commands
and PREs are decided a cycle ahead of the cycle they go out in. The ACT
picked in a cycle goes to the command encoder and, with its physical row,
into the exposure update pipeline.

The banks share the finder through a round-robin pick in ``rhe_ch_ctrl``.
A bank holds its request until it is granted, one request is granted in
every cycle that has one (the victim table load, which has the finder to
itself, never overlaps with bank requests), and the pointer then moves to
the granted bank. The next grant goes to the first asking bank after the
pointer, so a waiting bank is served before any other bank is served twice.
A bank that asks therefore waits at most seven grants to other banks, which
is at most seven cycles. For example, with the pointer at bank 2 and banks
0, 2 and 5 asking, bank 5 is granted first, then bank 0, then bank 2. This
bound was stated after the RTL freeze. The assertion ``a_nb_wait`` in
``rhe_ch_ctrl`` checks it whenever the testbench runs on the RTL. It changes
no logic, since synthesis does not read it.

Physical rows are 17 bits everywhere. The ordinary rows run from 0 to
``2**row_bits - 1`` and spare rows are numbered above them, so an override
can give a repaired row an address that no ordinary row shares. A neighbor
above the last ordinary row is skipped only when no override maps to it.
For example, with row_bits = 14 and logical row 0x0100 repaired to spare
0x4001, the victim's neighbors 0x4000 and 0x4002 are hammered if overrides
place rows there, and skipped otherwise. The full mapping and the skip
rules are in *Turriff-RHE interface*, section *Row remap*.

Activate loop
~~~~~~~~~~~~~

The loop is the one path that must close in a single cycle, because each
ACT changes the eligibility of the next. In each cycle, for every bank with
a pending ACT, the arbiter finds the earliest phase of the cycle at which
that bank's tRC and tRP have run out. It limits this by the earliest phase
that tRRD (from the last ACT) and tFAW (from the fourth-last ACT) allow and
by the phases that column commands and PREs already hold. It then picks the
bank with the earliest phase, round robin among banks tied on it, and in
the same cycle updates the four-entry window of ACT times and the picked
bank's timers. At most one ACT goes out per cycle, since tRRD is at least
4 nCK.

A bank's ACT is pending once its timers allow it and its next row is
known. The timers count to the phase, so after a PRE the next ACT can go
out as soon as tRP allows, even in the PRE's own DFI cycle. The row comes
from the neighbor finder, which a bank asks only after its ACT in the
hammer phase and only after its PRE in the write and read phases. A
bank's hammer ACTs are therefore at least six DFI cycles apart, and in the
write and read phases its next ACT comes no sooner than the fourth and the
fifth cycle after the PRE's cycle at the port. For example, with tRAS 24
and tRP 9 nCK an ACT at phase 0 of cycle c has its PRE at phase 0 of c + 6
and the bank's next ACT at phase 1 of c + 8, exactly tRP later. With tRAS
12 and tRP 10 nCK the PRE comes at c + 3 and tRP is met at phase 2 of
c + 5, but the next row is known only for c + 6.

An ACT that a column command pushes one phase later shifts the whole
pattern by one clock but keeps the rate, because tFAW is a whole number of
DFI cycles at the default timing. The arithmetic is under `Throughput`_.

Exposure
~~~~~~~~

We count disturbance per victim, as in *Rowhammer Vulnerability Counter
(RVC): A Victim-Centric Paradigm for RowHammer Mitigation*, section *RVC
Operation*: an activation of a row clears that row's counter and counts up
every row within the blast radius. Our channel only counts. It does not
refresh victims.

Every ACT that the channel issues, in any phase, carries its bank and
physical row into the victim table. A victim of that bank at distance 1 or
2 (within blast_radius, on 17 bits and never wrapped) counts up by one and
saturates at 2**20 - 1, and a victim at distance 0 is cleared. REF and PRE
are not counted. The update is a three-stage pipeline behind the loop, and
nothing is bypassed. Stage 1 registers the ACT's bank and logical row,
stage 2 maps the row to its physical row and compares it with the bank's
victims (the neighbor distances are taken on the victims' side, so only
equality compares follow the remap), and stage 3 counts and writes back.
When the read phase opens a victim for the first time, stage 3 hands the
count to the read context in the same cycle as it clears it, so each
logged flip carries the exposure seen before read-out. With two valid
overrides for one logical row, the lowest-numbered one gives the physical
row, which is the row the device opens.

The pipeline is safe because two ACTs of one bank are never in it
together. A bank's PRE is decided in the cycle after its ACT at the
earliest, and so goes out two cycles after the ACT or later. The next ACT
follows the PRE by tRP and the first ACT by tRC. It therefore lands three
cycles or more after the first ACT when tRP is at least 4 nCK or tRC at
least 12 nCK. The registers accept smaller values, so the loop takes tRC as
at least 12 nCK. The rule costs nothing in use, since every DDR3 speed
grade is well above it. The protocol models found this case (see
`Protocol models`_).

At every start the channel loads the victim table before any command. It
reads the entries from LIST.first to LIST.last and gives each distinct
victim (bank, physical row) a slot in its bank. A victim that was already
in the table keeps its exposure, and a new one starts at 0. If any bank
needs more than V slots, the start is refused with ERROR.too_many_victims
and no command is issued. V is readable in PARAMS, so the host can check a
list before it starts. The load starts only when the update pipeline is
empty, so a write-back never lands on a reloaded slot.

Write data
~~~~~~~~~~

The write address sequence runs ahead of the commands, and only addresses
are queued. A WR is decided two cycles before it reaches the DFI command
port register. Its row and column enter a five-entry address queue at that
decision and leave it wrlat cycles later into the pattern generator, which
is combinational and feeds the wrdata port register directly. Because the
command and the beat each pass two plan cycles and one port register, the
beat is driven exactly wrlat cycles after its command. The offset is
constant, so one WR per cycle is sustained for every wrlat from 0 to 4. The
generator computes every pattern from seed, row and column, so the compare
can regenerate any beat from its address.

Read compare and go-back-N
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each RD pushes its read context into a 16-entry tag FIFO, and only room in
that FIFO holds RDs back. Between rewinds a context's RDs go out in burst
order, so the column of the oldest tag of a context is its next column
less its tags in flight. A read context holds the exposure copied at the
row's first ACT in the read phase, a resume column and its next column;
its bank and row are those of the bank's current job. The tag at the head
of the FIFO registers its burst and the pseudo-random word ahead of its
beat, so each returning beat is compared with the regenerated beat in the
cycle it arrives. A beat with differences goes into a two-entry mismatch
buffer, which holds the differences (128 bits) and the beat's context, row
and burst, and regenerates the expected value of the entry at its head. The
serializer writes one 64-bit record per flipped bit straight into the flip
log, one record per cycle.

A beat with differences that finds the mismatch buffer full rewinds its
read pass. Its column becomes the resume column, the later beats in
flight, of every context, are discarded as they return, and each context
resumes at its first discarded beat. No RD is issued until the last of
them has returned. Reading a row again is safe because the flipped cells
keep their values. For example, with context 1 at bursts 40 to 43 and
context 2 at bursts 0 to 5 in flight, a full buffer at burst 41 of context
1 sets context 1 back to 41 and context 2 back to 0, and REWIND_COUNT
counts one.

A row is closed in the read phase when the flip log is full, when it has
been open for OPEN_LIMIT cycles, or when a REF is due. It stops issuing
RDs, waits until every beat of its context in flight has been compared,
and is then precharged. It is opened again later with the same read
context, so the exposure it logs is still the one copied at the first ACT.
The wait matters: if the row closed with beats in flight, the resume column
would be taken before those beats were compared, and some columns would be
logged twice.

Flip log
~~~~~~~~

The flip log is a 256-entry FIFO of 64-bit records built from the two 2P
SRAMs, one for each half of the record. It drains to the top over the
flip_* credit interface. The partition holds four flip credits. Records
keep their order, and none is dropped, because a full log closes the row as
described above.

Refresh
~~~~~~~

A REF falls due every tREFI DFI cycles when REFRESH.tREFI is not zero. It
is issued while the channel is idle or waiting for the host, in the write
and read phases, and in the hammer phase only when refresh_in_hammer is 1.
A due REF that is allowed blocks new ACTs at once. The open rows are closed
(a read row waits for its beats in flight, a write row stops at a burst
boundary), and once tRP has passed in every bank, and tRFC since the last
REF, the REF goes out on phase 0. ACTs resume after
tRFC, and an interrupted row is opened again and continues where it
stopped. Blocking ACTs first is what lets the REF through: with eight banks
at full rate (ACTs at 0, 6, 12, 18, 28, 34 ... nCK and each row open for at
least tRAS = 21 nCK), some bank is always open, so a REF that only waited
for all banks to close would never go out.

Raw commands share the same hold. The activate loop counts down from the
last REF and holds ACTs, REFs and raw commands until tRFC has passed. A
raw MRS, ZQCS, ZQCL, REF or PRE loads the same count with the time that it
needs (tMOD, tZQCS, tZQoper, tRFC or tRP). The channel does not track a
row that a raw ACT opens and so cannot close it, and its REF waits until a
raw PRE has closed that row. Up to two raw commands wait in a queue, and
each keeps its cfg credit until it is decided.


Top
---

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - Host receive and packet decoder
     - ``rhe_host_rx``, ``rhe_packet_decoder``
     - host_clk
   * - Host transmit
     - ``rhe_host_tx``
     - host_clk
   * - Command crossing, host to dfi, 8 entries
     - ``rhe_cdc_fifo``
     - both
   * - Response crossing, dfi to host, 4 entries
     - ``rhe_cdc_fifo``
     - both
   * - Channel fan-out and phase sequencer
     - ``rhe_sequencer``
     - dfi_clk
   * - Flip-log merge, round robin over four channels
     - ``rhe_merge``
     - dfi_clk
   * - Result buffer, 512 x 64, Gray-coded pointers
     - ``rhe_result_buffer``
     - write dfi_clk, read host_clk
   * - Pass-through, two 97-bit register stages
     - ``rhe_trace_pipe``
     - trace_clk
   * - Clock muxes, reset synchronizers, synchronizers
     - ``rhe_clock_mux``, ``rhe_reset_sync``, ``rhe_sync``
     - each root

The four channels are instantiated as ``u_channel0`` to ``u_channel3``,
without a generate loop, so that sign-off can name each one.

The host stream carries packets of one header word and up to 63 payload
words. The decoder turns register writes, hammer-list writes and starts
into requests that cross to the dfi domain and fan out to the channels of
the mask. The sequencer reports a phase done when every channel of the mask
has pulsed phase_done. The merge takes flip records round robin from the
four channels, puts the channel number into bits 63:62 and writes them into
the result buffer, which the host drains with READ_RESULTS. Formats,
opcodes and responses are in *Turriff-RHE interface*, section *Host
packets*.

Framing is recovered by a resynchronization run, never by the header
alone. After a host or dfi reset, and after any dropped word, the decoder
discards every word until it has seen 64 consecutive words 0x5A5A5A5A, a
run longer than the longest payload, and only then accepts a header. The
header's check bits alone cannot protect it, because the payload is
arbitrary. A hammer-list entry for bank 5 and rows 0x2800 to 0x2FFF begins
with 0xA5, and about half of such entries would pass three check bits.

The pass-through bus enters on the west edge, passes exactly two register
stages on trace_clk and leaves on the east edge. The first stage sits at
the west end of the top band and the second at the east end.


Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Clocks
   * - dfi_clk
     - PHY, DRAM clock divided by 4
     - 7.272 ns
     - 0.218 ns
     - Channels, sequencer, merge, result buffer write port
   * - host_clk
     - Host interface block
     - 10.0 ns
     - 0.30 ns
     - Decoder, response stream, result buffer read port
   * - trace_clk
     - Eye-scan unit
     - 8.0 ns
     - 0.24 ns
     - Pass-through
   * - scan_clk
     - Test pad
     - 40.0 ns
     - 1.20 ns
     - Every register, in shift only

The three functional clocks are asynchronous to each other. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps, with 5% early
and late derates on cells and nets. Setup is timed at slow_1p08V_125C and
hold at slow_1p08V_125C and fast_1p32V_m40C. Power and IR drop use
typ_1p20V_25C.

The modes are ``func`` and ``shift``. In shift, scan_mode switches each
functional clock root to scan_clk through a clock mux at the top
(``rhe_clock_mux``), scan_en selects the scan inputs, and scan_mode holds
every reset inactive. scan_mode also clamps the partition's DFI control
outputs after their registers (cs_n, cke and reset_n high, odt, wrdata_en,
rddata_en and init_start low), so a shift never sends a command to the
DRAM. A shift loads every flop of every domain, so every domain must be
reset after a shift. The partition has one clock
port, dfi_clk, and its shift-mode constraints call the clock on that port
scan_clk.

Each domain has its own reset (dfi_rst_n, host_rst_n, trace_rst_n),
asserted asynchronously and released through a reset synchronizer
(``rhe_reset_sync``) in that domain. The partition gets a reset that the top
has already synchronized to dfi_clk and registers it once more. What a
reset of one domain alone does at the ports is listed in *Turriff-RHE
interface*, section *Resets*.

The crossings need care when only one domain is reset, because the other
domain keeps sampling them. Each half of a crossing is reset at once by its
own domain's reset. The other domain's reset reaches it only as a request
through a plain two-flop synchronizer, with no acknowledge, and the half
is then cleared on its own clock. The required four cycles of every
functional clock keep the request from being missed. The Gray pointer
synchronizers have three flops, one more than the reset path, so the clear
always comes before any pointer that the reset moved. For
example, if dfi_rst_n alone falls just before a host_clk edge, host_in_ready
falls on a host_clk edge two cycles later, and the decoder and the host
both see the same last word taken. A running phase is not disturbed by a
host reset, because the flags under the sequencer and the merge change only
on dfi_clk.


Floorplan and clocking
----------------------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition core is a rectangle 1.5 times as tall as it is wide, sized
for 53% utilization (see `Partition outline`_). The DFI band lies along the
south edge, where the PHY abuts: DFI ports, command encoder, write path,
read capture and compare. Above it sit the bank schedulers, the activate
loop, the victim table and the neighbor finder. The three SRAMs are stacked
against the west edge in the upper half at R0, pins facing south toward the
logic, with channels of at least 40 um between them. The stack is 702.83 um
wide and 118.78 + 2 x 136.97 + 2 x 40 = 473 um tall. A corridor of about
200 um on the east side carries routing and the flip-log drain north to a
band of top-interface logic along the north edge, which holds the cfg_*,
phase_* and flip_* ports and their registers.

Signals use Metal1 to Metal5. The partition's power grid uses Metal5 and
TopMetal1, so the top's grid on TopMetal1 and TopMetal2 can pass over it.

Top floorplan
~~~~~~~~~~~~~

The four partitions sit at R0 in a row along the south edge, 40 um apart,
with their DFI pins on the die edge. The band above them holds the four
result buffer SRAMs in a row along the north edge at R0, pins facing south,
with the host interface and the host and scan ports in the gap at the
middle. The merge, sequencer and channel fan-out sit in the band just above
the partitions, near the north edges that carry the cfg_* and flip_* ports.

Clock trees
~~~~~~~~~~~

dfi_clk enters at the south edge under the middle of the row. The top tree
brings it to the four partition clock pins in about 2 ns, and each
partition tree brings it to its registers and SRAM clock pins in about
2 ns more. The top's own dfi sinks (its port registers, the merge and the
result buffer write clock) are delayed to the latency of the partition
registers, about 4 ns, taken from the partition's timing view. host_clk and
trace_clk have their own trees, each within 3.0 ns, and trace_clk spans the
whole die width to reach both pass-through stages.

In shift, the dfi_clk tree still reaches the partition flops up to 2 ns
after the host and trace sinks. A top chain that changes domain does so
through a lockup latch (sg13g2_dllrq_1), and no chain ends on the first
stage of a synchronizer.


Sizes and margins
-----------------

Flop budget
~~~~~~~~~~~

Every flop is a scan flop, and each partition has five chains of at most
1,000 flops, so the partition's flop budget is the 5,000 that five chains
hold. The plan kept the partition at or below 4,900 flops, 100 under that;
the count now is 4,944 (see `Flops and chains`_). The estimate by unit
is:

.. list-table:: Partition flops, estimate
   :header-rows: 1

   * - Unit
     - Flops
   * - Victim table, 37 per victim (valid, 16-bit row, 20-bit exposure), 8 banks
     - 296 V
   * - Row remap tables
     - 610
   * - Read path with contexts and mismatch buffer
     - 900
   * - Bank schedulers
     - 470
   * - Write path
     - 300
   * - DFI registers
     - 250
   * - Configuration and status
     - 330
   * - Other
     - 740
   * - Total
     - 3,600 + 296 V

With V = 4 this gives 3,600 + 1,184 = 4,784 flops, 116 under the plan's
4,900. With V = 5 it gives 5,080, which is over both the plan and the
chains' capacity, so V = 5 is possible only if the fixed part comes in at
or below 4,900 - 1,480 = 3,420 flops, 5% under the estimate. V is
therefore planned at 4 and raised to 5 only on the measured count. The top
keeps at or below 3,900 flops in four chains, with the 194 trace flops
sharing a chain with host flops.

The first synthesis (run channel_first_place) came well over this budget
at V = 4, and the chains did not fit. We restructured the RTL without
cutting any function:

* The compare and the mismatch buffer regenerate the expected beat
  instead of storing it.
* The neighbor finder checks retired homes against the inverse image of
  the remap instead of storing them.
* The pattern generator is combinational.
* Five event counters became 16-bit saturating counters.

.. list-table:: Measured at synthesis
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Partition flops, first synthesis
     - 6,835
     - channel_first_place
   * - Partition cells, first synthesis
     - 34,846
     - channel_first_place
   * - Partition flops, restructured
     - 4,861
     - flow synthesis with every register kept, commit "Channel within
       the scan budget"
   * - Partition cells, restructured
     - 31,745
     - as above
   * - VICTIMS_PER_BANK chosen
     - 4
     -
   * - Top cells and flops of its own
     - 8,101 and 2,423
     - top_place_views

V = 4 is the only value that fits. The restructured 4,861 flops were 39
under the plan's 4,900, and each further victim per bank adds 8 x 38 = 304
flops (valid, 17-bit physical row and 20-bit exposure, one bit more than
the estimate above counts), so V = 5 needed 5,165 flops, more than five
chains hold.

The cell counts are far from the plan. The partition synthesizes to
32,597 cells against the planned 17,000. It stays under its locked ceiling
of 34,000 cells, and synthesis may reach 1.5 times the ceiling, but it is
nearly twice the plan. The top synthesizes to 10,298 cells of its own
against the planned 13,000.

Partition outline
~~~~~~~~~~~~~~~~~

The cell area starts from the flop estimate. At V = 4 the partition has
about 4,784 scan flops of 63.5 um2 and about 12,200 other cells of 9.5 um2
on average, which is 303,800 + 116,000, about 420,000 um2 at synthesis.
The clock tree at fanout 8 adds about 700 buffers and 10,000 um2. Hold
repair may take up to 10% of the final cell area (about 50,500 um2), and
setup repair, resizing and taps about 24,500 um2 more, which brings the
cells to about 505,000 um2.

The SRAMs add 49,490 + 2 x 96,270 = 242,000 um2. Utilization counts
standard cells (with taps, tree and repair buffers, without fill) and SRAMs
over the core area, so at 53% the core needs

  (505,000 + 242,000) / 0.53 = 1,409,400 um2.

With a height of 1.5 times the width, W x 1.5 W = 1,409,400 gives W = 969
um and a height of 1,454 um. We round to a core of 970 x 1,455 um
(1,411,350 um2, 52.9% utilization). The outline is fixed at RTL freeze
from the measured area.

The outline was then fixed from the measured growth of the cell area.
After the scan swap the synthesized cells came to 558,628 um2 by the
flow's estimate, and the routed layout of run channel_route had 626,352
um2, 12% more. Sized in the same way for 53% with that growth,

  (558,628 x 1.12 + 242,022) / 0.53 = 1,637,100 um2,

and snapped to the site and row grid, the core is 1,044.48 x 1,564.92 um.

.. list-table:: Partition outline, measured
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after the scan swap, synthesis estimate (channel_route)
     - 558,628 um2
   * - Cells in the routed layout (channel_route)
     - 626,352 um2
   * - Growth from synthesis to the routed layout
     - 12%
   * - Core
     - 1,044.48 x 1,564.92 um, ratio 1.498
   * - Utilization at the routed cell area, with the SRAMs
     - 53%

Run channel_route itself was laid out on the earlier core of 1,071.36 x
1,606.50 um, at 50.5%.

Top die
~~~~~~~

Four partitions 970 um wide with three 40 um channels take 4 x 970 + 3 x
40 = 4,000 um, and a 40 um margin at each end gives a die width of 4,080
um. The height is the partition's 1,455 um, a band of about 400 um above
it and about 20 um at the north edge, 1,875 um in all. The band is set by
the four result buffer SRAMs (137 um tall and 4 x 703 = 2,811 um long in
total) and the logic below them. It has about 4,080 x 400 = 1,632,000 um2
for 385,000 um2 of SRAMs and about 400,000 um2 of the top's own cells after
tree and repair, about 48% in use.

Run top_place_views placed the top around the partition's views and took
every size from them. The die came to 4,524.00 x 2,037.42 um, with the
partitions 39.84 um apart. Those views are of the partition at its earlier
outline (1,080.96 x 1,614.06 um), so the die narrows once the top is
placed on the 53% core.

dfi_clk insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY captures our launches only if dfi_clk reaches every sink, SRAM
clock pins included, within 5.1 ns. We split it as about 2 ns in the top
tree to the partition pins and about 2 ns in the partition tree, which puts
the partition registers near 4 ns and leaves 1.1 ns for on-chip variation
(5% of 4 ns is 0.2 ns) and for the spread between corners.

Skew is 0.6 ns within a partition and 0.8 ns across the hierarchy. If every
partition spends its 0.6 ns, the four partition pins must be reached within
0.8 - 0.6 = 0.2 ns of each other, and the top's own dfi sinks must sit
inside the same window. Without the delay on the top's own sinks they would
clock at about 2 ns against 4 ns in the partitions, a skew of 2 ns and a
hold miss of about 1.95 ns on every top-to-partition bit. host_clk and
trace_clk are held to 0.5 ns of skew and 3.0 ns of insertion.

Hold-repair budget
~~~~~~~~~~~~~~~~~~

Hold-repair cells may take at most 10% of the standard-cell area at each
level, about 50,500 um2 in the partition and about 40,000 um2 at the top.
A sg13g2_dlygate4sd3_1 is 16.3 um2, so the partition can afford about 3,100
such cells. The budget has to cover the SRAM inputs at the fast corner, the
top-to-partition ports, the pass-through flops and the scan paths between
domains in shift, where the partition flops clock up to 2 ns after the
host and trace sinks. The measured area per level is reported with each
layout run.

IR drop
~~~~~~~

Static IR drop may be at most 2.5% per rail. The partition's rails are fed
from the top grid, so the two drops add, and we share the limit as 1.0% in
the partition and 1.5% at the top, 1.0 + 1.5 = 2.5%. At 1.20 V that is 12
mV and 18 mV, 30 mV together.

The drop is computed from modelled feed points rather than from every
strap. The top is fed at both ends of each TopMetal2 strap on the die edge,
where the chip grid joins it, and counts each partition at the power of the
partition's own sign-off run. The partition is fed where the top's
TopMetal2 straps cross its TopMetal1 pins. ``flow/power_sources.py`` writes
these points from the final layouts.

The straps carry the die's current along x to the edges, so the drop grows
toward the middle of the 4.4 mm die and falls with the strap width. With
2.2 um TopMetal2 straps the top dropped 1.26% (sign-off run
``top_whole3``). The top's TopMetal2 straps are now 6.0 um and its
TopMetal1 straps 4.0 um wide, at a 75.6 um pitch, and the worst point, in
the row of DFI port buffers on the south edge near the middle (x = 2,547
um), drops 7.98 mV or 0.665% (run ``signoff_call1``, ``runs/top_grid.rst``).
In release 1.1 (run ``signoff_call3``) the top drops 0.655% on VDD and
0.668% on VSS. The worst VSS point moved to the port band rail (x = 1,517
um) once the grid builder's south-edge strap, which had joined that rail
along the edge, was taken out (``runs/top_edge_strap.rst``).

Spare cells and decoupling
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels carry spare cells, so that a functional fix after tape-out can
be a metal-only ECO. A cluster is one short run of cells in a row with the
gates such fixes use: two sg13g2_inv_1, one sg13g2_inv_4, two sg13g2_buf_2,
two sg13g2_nand2_1, two sg13g2_nor2_1, one sg13g2_a21oi_1, one
sg13g2_o21ai_1, two sg13g2_mux2_1, one sg13g2_xor2_1, and a spare tiehi and
tielo. Every input is tied low by the cluster's own tielo cells, at most
eight inputs to a tie cell (the Liberty fanout limit), so a cluster has 20
cells and is 48 um long. Spares are named ``spare_NN_<cell>_<k>``, are
dont_touch, and are placed after global placement and legalized with the
logic. They are not scan flops and sit on no chain.

There is no spare flop. Every flop of the design is a scan flop on the
clock tree. A spare flop on the tree is a dont_touch sink that the tree
builder must reach and balance, and one with a tied clock is an unclocked
register to the timing and scan checks. An ECO that needs a register builds
a latch pair from two spare MUX2 cells on a nearby leaf of the tree.

Metal-only fixes usually want 1 to 2% of a block's cells as spares. The
partition has about 39,000 functional cells after routing, and a 5 x 7 grid
of clusters over its core less the SRAMs and their 40 um halos leaves 25
clusters, or 500 cells (1.3%), about 200 x 220 um apart. The top has about
15,500 functional cells in the band above the partitions. An 8 x 2 grid over
the band between the pass-through regions, clear of the SRAMs, gives
10 clusters, or 200 cells (1.38%). The spares add
about 0.3 points of utilization to the partition, whose functional cells and
SRAMs stay at 53.2% of its core. ``flow/report_spares.py`` counts them apart
from the functional cells and lists each one's place, and
``reports/spare_cells.tsv`` of each level's build holds the list.

Decap fills the free row space at both levels. The switched charge per
dfi_clk cycle is the workload power over the supply and the clock,
Q = P / (V f). The partition draws 29.19 mW at the typical corner (run
signoff_call2), so Q = 29.19 mW / (1.2 V x 137.5 MHz) = 177 pC per cycle,
an average switched capacitance of 147 pF. If the decap alone must deliver
one cycle's charge while the supply droops by at most 10% (120 mV), it
must hold Q / 0.12 V = 1.47 nF. The top's own cells draw 25.52 mW
(142.27 mW less the four partitions), so Q = 155 pC and the decap must
hold 1.29 nF. The cells' own capacitance and the grid's supply within the
cycle come on top, so these are upper bounds on what the rows need.

The kit's sg13g2_decap_8 holds 35.5 fF in 12.70 um2 and sg13g2_decap_4
17.9 fF in 7.26 um2 (the kit's typical models at 1.2 V, simulated as a
small-signal capacitance at 100 MHz). Decap goes in before detailed
routing, first within 10 um of the clock tree's cells and the DFI port
cells and within 20 um of the SRAMs, then in the rest of the rows, widest
cell first. Fill takes only the gaps of one to three sites, and at the top
the few wider gaps where the hold repair on extracted wires took decap out
to place its cells, because decap added after routing can break Metal1
spacing to the wires. The Liberty leakage of the decap is 791 pW for
decap_8 and 396 pW for decap_4 at the typical corner. The table gives the
final layouts of runs spare_decap_e (partition) and spare_decap_f (top). The partition's decap leaks five
times what its logic does (8.4 uW in signoff_call2), which is still 0.15%
of its power.

.. list-table::
   :header-rows: 1

   * - Level
     - Decap cells
     - Area
     - Capacitance
     - Needed
     - Leakage added
   * - Partition
     - 49,468 decap_8, 8,164 decap_4
     - 687,534 um2
     - 1.90 nF
     - 1.47 nF
     - 42.4 uW
   * - Top (own rows)
     - 88,049 decap_8, 3,902 decap_4
     - 1,146,612 um2
     - 3.20 nF
     - 1.29 nF
     - 71.2 uW

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The DFI ports on the south edge keep the budgets of the top's DFI ports
(3.3 ns out, 2.9 ns in). Every top-facing port on the north edge is
registered on both sides, so each crossing path runs from a top flop to a
partition flop, or back, through one boundary. Most of the path is outside
the partition, where it crosses the band from the sequencer or the merge,
while inside it is only the hop from the pin to the port register in the
north band. We give 60% of the period to the outside:

  input and output delay = 0.6 x 7.272 = 4.36 ns

  left inside = 7.272 - 4.36 - 0.218 (setup uncertainty) = 2.69 ns

The constraints take the period from the grade file, so the budget follows
the grade. At DDR3-1333 it is 0.6 x 6.000 = 3.60 ns outside, which leaves
6.000 - 3.60 - 0.180 = 2.22 ns inside.

Both delays are taken against a clock with the partition registers'
latency, which the top tree matches (see `dfi_clk insertion and skew`_).
Flat timing across the hierarchy checks the whole path once, with hold at
both corners.

Throughput
~~~~~~~~~~

At the default DDR3-1066 timing with the DRAM clock at 550 MHz (tRRD 6,
tFAW 28, tRAS 21, tRP 8 nCK), ACTs go out at 0, 6, 12 and 18 nCK, and the
fifth waits for tFAW at 28. That is 4 ACTs per 28 nCK, or 16 ACTs per 112
nCK = 28 DFI cycles, 571 per 1,000 DFI cycles. The sustained workload must
reach this figure.

Phase resolution is required. With tRRD rounded up to whole DFI cycles (8
nCK), ACTs would go out at 0, 8, 16 and 24 nCK, and the next at 32. That is
16 ACTs in 32 DFI cycles, 500 per 1,000.

A bank opens again only every tRAS + tRP = 29 nCK, while the channel must
issue one ACT every 7 nCK on average, so it needs at least 29 / 7 = 4.1
busy banks. Four banks give 4 ACTs per 29 nCK, 552 per 1,000 DFI cycles, so
the full rate needs work in five banks or more. The sustained workload runs
on all eight.

Tag FIFO and read contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~

RDs go out at most one per DFI cycle, so the tags in flight equal the read
round trip in cycles. A tag is pushed when its RD is decided, three cycles
before the RD is at the DFI port, and popped in the cycle after its beat
was at the port, once the input register holds it. The room flag is
registered, which costs one cycle more. The 16 tags therefore keep RDs
flowing without a gap for a PHY round trip of up to 11 DFI cycles, from
the RD at the DFI port to its beat at the port (16 with the block's own
registers). That is more than the 5 to 8 cycles we expect from the PHY.
At a longer round trip R, 16 RDs go out in every R + 5 cycles, so a row
of 128 bursts takes 135 cycles instead of 128 at R = 12, and 163 at
R = 16.

Only one row is read at a time, because RDs share phase 0. Four read
contexts allow one row being read, the next victim opened ahead of it so
that its RDs follow without a gap, one context still waiting for its last
beats after its row has been read, and one row closed for the open limit,
a full flip log or a REF.

Shortest refresh interval
~~~~~~~~~~~~~~~~~~~~~~~~~

A due REF stops new ACTs and column commands at once, so a phase moves on
only between the end of one REF's tRFC and the next REF falling due. When
tREFI is close to tRFC / 4, REFs go out every tRFC, the rows opened
between them are closed again before their first column command, and the
phase never ends. No DDR3 device needs refresh that often (7.8 us is 1,072
DFI cycles at 7.272 ns, and 3.9 us above 85 C is 536), so we state an
interval that is always enough instead of the exact limit.

We count in DFI cycles from the cycle w in which the REF falls due, with
R the read round trip at the DFI ports, and write [x] for an nCK figure x
divided by 4 and rounded up. The last ACT and column command before the
REF are decided in cycle w + 1, and the next REF falls due at w + tREFI,
which stops decisions after w + tREFI + 1. With the flip log draining,
every phase moves on if one column command (one ACT in the hammer phase)
is decided in between.

.. list-table:: Parts of a refresh interval
   :header-rows: 1

   * - Part
     - Latest decision, DFI cycles after w
   * - Last PRE. Each open row is precharged after tRAS from its ACT, 4 +
       CWL + tWR from its last WR, or tRTP from its last RD and once that
       RD's beat is in, R + 2 cycles after the RD is at the port. PREs go
       out one a cycle, so a PRE can wait seven cycles behind others (three
       in the read phase, with its four contexts).
     - P, the largest of 6 + [tRAS], 8 + [CWL + tWR + 1], 7 + [tRTP + 1]
       and 9 + R
   * - REF, once tRP has passed since the last PRE and tRC since the last
       ACT
     - The larger of P + [tRP + 3] and [tRC]
   * - First column command. The first ACT follows the REF by tRFC, or by
       tFAW or tRRD from the ACTs before it, and its column command
       follows it by tRCD.
     - 3 + [max(tRFC, tFAW, tRRD) + tRCD] after the REF

So a phase is sure to end when tREFI is at least the REF's bound plus
[max(tRFC, tFAW, tRRD) + tRCD] + 2. Each maximum is smaller than a sum,
and one sum over the ten nCK fields of TIMING0 to TIMING2 covers every
part with a constant of 16:

  N = [tRCD + tRP + tRAS + tRC + tRRD + tFAW + tWR + tRTP + tRFC + CWL] + R + 16

At the reset timings with R = 8 this is 103 DFI cycles, and with the
DDR3-1333 registers 116, far below the 1,072 and 1,300 cycles of a 7.8 us
refresh at the two grades. The exact limit is lower. With the DDR3-1333
registers and tRFC of 18 nCK (4.5 cycles), for example, a phase sticks up
to a tREFI of 6.

Flip and cfg credits
~~~~~~~~~~~~~~~~~~~~

A flip credit returns seven cycles after the log decides to send a record.
The cycles are the SRAM read, the partition's output register, the top's
port register, the FIFO, the pop and its registered flip_ready, and the
partition's port register. Four credits therefore carry four records every
seven cycles, 0.571 records a cycle, which is 78.6 million a second at
7.272 ns and 95.2 million at 6.000 ns. The host reads at most one 32-bit
word per host_clk cycle, and a record takes two words, so it takes at most
50 million records a second. Four flip credits per channel never hold the
host back, and the top's FIFO for each channel has four entries, one for
each credit. Two credits would carry only 0.286 records a cycle, 39.3
million a second at 7.272 ns.

A cfg credit returns five cycles after its request leaves the sequencer:
the sequencer's output register, the partition's input register, the
partition's credit register, the sequencer's input register and its
credit count. The two cfg credits therefore carry 0.4 requests a cycle. A
LIST_WRITE payload arrives at up to 100 million words a second, so long
list loads are paced by the credits: 256 entries take about 640 DFI cycles
(4.7 us), which is negligible beside a hammer phase.


Speed grades
------------

The design runs at two grades: 1,100 MT/s, with the DRAM clock at 550 MHz
and dfi_clk at 7.272 ns, and DDR3-1333, with the DRAM clock at 666.67 MHz
and dfi_clk at 6.000 ns. Release 1.1 signed off the first only, and release
2.0 signs off both (`Measured at each grade`_). A release 1.1 figure
elsewhere in this document is a figure of the 1,100 MT/s grade.

Both grades come from one RTL and one layout per level, closed at the faster
clock, so one GDS serves both and either grade drops into the same
floorplan. The DRAM timings are registers in nCK, so the faster grade needs
no new function. Each grade is signed off against its own limits on the
same layouts. Power and IR drop of the faster grade come from activity at
6.000 ns, and the top's IR run must count each partition at the faster
grade's own partition power.

.. list-table:: Targets of the two grades
   :header-rows: 1

   * - Item
     - 1,100 MT/s
     - DDR3-1333
   * - dfi_clk period
     - 7.272 ns
     - 6.000 ns
   * - dfi_clk setup uncertainty, 3% of the period
     - 0.2182 ns
     - 0.180 ns
   * - Hold uncertainty
     - 0.05 ns
     - 0.05 ns
   * - host_clk, trace_clk, scan_clk periods
     - 10.0, 8.0, 40.0 ns
     - The same
   * - DFI budgets outside the block
     - 3.3 ns out, 2.9 ns in
     - The same
   * - dfi_clk insertion
     - At most 5.1 ns
     - At most 4.2 ns
   * - Skew
     - dfi_clk 0.6 ns in a partition and 0.8 ns across the hierarchy,
       host_clk and trace_clk 0.5 ns
     - The same, SRAM clock pins included
   * - Host and pass-through port budgets
     - 5.0 ns, 4.4 ns
     - The same
   * - Outline and pin places
     - As frozen for release 1.1
     - The same
   * - Hold-repair cells
     - At most 10% of the standard-cell area per level
     - The same
   * - Static IR drop
     - 1.0% in the partition, 1.5% at the top
     - The same
   * - DRAM timings in the testbench
     - The registers' reset values
     - DDR3-1333 x16 (see `Register settings`_)
   * - Sustained ACTs per 1,000 DFI cycles
     - 571 (16 per 28 cycles)
     - 533 (16 per 30 cycles)

Register settings
~~~~~~~~~~~~~~~~~

The testbench must run each grade with its own DRAM timings, so that the
commands its device models accept are legal for a real device in ns as
well as in clocks. At 1,100 MT/s these are the registers' reset values. At
6.000 ns they are those of a DDR3-1333 x16 device at CL 9, taken from the
*JEDEC DDR3 SDRAM Standard* (JESD79-3): the DDR3-1333 table of section
*Standard Speed Bins* for CL, tRCD, tRP, tRAS and tRC, section *Timing
Parameters by Speed Bin* for tRRD and tFAW of a 2 KB page, tWR, tRTP and
CWL, and section *Refresh parameters by device density* for tRFC of an 8 Gb
device and tREFI. Each timing is the standard's minimum divided by tCK
(1.5 ns) and rounded up, or its floor in nCK where that is larger. tREFI
is a maximum, 7.8 us / 6.000 ns = 1,300 DFI cycles. The release 1.1
testbench did not program these values, so its runs at 6.000 ns used the
reset values, which are too short for such a device in tRCD, tRP, tRAS,
tRC, tFAW, tWR and tRFC. The testbench now picks the grade from the
dfi_clk period, programs the values below at 6.000 ns and holds every
command to them (*Turriff-RHE testbench*, speed grades).

.. list-table:: Timing registers at the two grades
   :header-rows: 1

   * - Register
     - Field
     - 1,100 MT/s, reset value
     - DDR3-1333
     - Standard's minimum at DDR3-1333
   * - TIMING0
     - tRCD [5:0]
     - 8 (14.5 ns)
     - 9 (13.5 ns)
     - 13.5 ns
   * - TIMING0
     - tRP [13:8]
     - 8 (14.5 ns)
     - 9 (13.5 ns)
     - 13.5 ns
   * - TIMING0
     - tRAS [21:16]
     - 21 (38.2 ns)
     - 24 (36.0 ns)
     - 36 ns
   * - TIMING0
     - tRC [29:24]
     - 29 (52.7 ns)
     - 33 (49.5 ns)
     - 49.5 ns
   * - TIMING1
     - tRRD [5:0]
     - 6 (10.9 ns)
     - 5 (7.5 ns)
     - 4 nCK and 7.5 ns
   * - TIMING1
     - tFAW [13:8]
     - 28 (50.9 ns)
     - 30 (45.0 ns)
     - 45 ns
   * - TIMING1
     - tWR [21:16]
     - 9 (16.4 ns)
     - 10 (15.0 ns)
     - 15 ns
   * - TIMING1
     - tRTP [29:24]
     - 5 (9.1 ns)
     - 5 (7.5 ns)
     - 4 nCK and 7.5 ns
   * - TIMING2
     - tRFC [8:0]
     - 193 (350.9 ns)
     - 234 (351.0 ns)
     - 350 ns
   * - TIMING2
     - CWL [19:16]
     - 7 (12.7 ns)
     - 7 (10.5 ns)
     - 7 for tCK from 1.5 ns to under 1.875 ns
   * - TIMING2
     - wrlat [26:24], DFI cycles
     - 2 (14.5 ns)
     - 2 (12.0 ns)
     - Follows CWL
   * - REFRESH
     - tREFI [15:0], DFI cycles
     - 0, or 1,072 (7.80 us) when a test refreshes at the device's rate
     - 1,300 (7.80 us)
     - 7.8 us at most, up to 85 C
   * - None
     - CL
     - Not a register
     - 9 (13.5 ns)
     - 13.5 ns

The nCK values are DRAM clocks of their grade, 1.818 ns at 550 MHz and
1.5 ns at 666.67 MHz, and tREFI counts DFI cycles of 7.272 ns and 6.000 ns.
For example, tFAW is 30 x 1.5 = 45 ns at DDR3-1333, and tRFC is
350 / 1.5 = 233.3, rounded up to 234, just as 350 ns gives 193 nCK at
550 MHz. Every value fits its field. The 6-bit fields of TIMING0 and
TIMING1 hold up to 63 and the largest value is tRC at 33, tRFC has 9 bits
for up to 511, CWL 4 bits for up to 15 and tREFI 16 bits for up to 65,535.

CWL is 7 at both grades, because tCK is 1.818 ns and 1.5 ns, both in the
range that the standard gives CWL 7. wrlat therefore stays at 2 DFI cycles.
The design has no CL register. Read data returns after the PHY's read
round trip, which is 5 to 8 DFI cycles at the ports in the testbench at
both grades (36 to 58 ns at 7.272 ns, 30 to 48 ns at 6.000 ns), within the
11 cycles for which RDs flow without a gap (see `Tag FIFO and read
contexts`_).

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

Setup uncertainty stays at 3% of the period, 0.03 x 6.000 = 0.180 ns
against 0.2182 ns at 7.272 ns. Hold uncertainty stays at 0.05 ns.

The DFI budgets are the PHY's part of the cycle, 3.3 ns after our output
registers and 2.9 ns before our input registers. They come from the PHY's
own delays, which do not shrink with the clock, so they stay as they are
and the block's share of the cycle shrinks instead. From an ideal clock
edge an output path keeps 6.000 - 3.3 - 0.180 = 2.52 ns inside the block,
against 3.75 ns at 7.272 ns, and an input path keeps 6.000 - 2.9 - 0.180 =
2.92 ns, against 4.15 ns.

The 4.2 ns insertion limit is an assumption. At 1,100 MT/s the PHY
captures our launches if dfi_clk reaches every sink within 5.1 ns, which is
70% of 7.272 ns. We have no PHY data for 666.67 MHz, so we take the capture
window to be the same 70% of the cycle, 0.7 x 6.000 = 4.2 ns. The limit is
to be confirmed against the PHY's timing at that clock. The dfi_clk tree is
budgeted at a nominal 3.8 ns to the partition's registers, against about
4 ns at 1,100 MT/s. That leaves 0.4 ns under the limit for on-chip
variation (5% of 3.8 ns is 0.19 ns) and for the spread between corners.

SRAM reads at 6.000 ns
~~~~~~~~~~~~~~~~~~~~~~

The SRAM reads are the paths that bind. At the slow corner the 2P macro's
read data arrives 5.331 ns after its clock at 0.19 ns of clock slew and a
5 fF load, and 5.597 ns with the 5% late derate. The capturing scan flop
needs 0.304 ns of setup, the uncertainty is 0.180 ns and the derate on the
last clock branches adds about 0.03 ns, so the path needs 5.597 + 0.304 +
0.180 + 0.03 = 6.111 ns and misses 6.000 ns by 0.11 ns. The 1P macro's data
arrives 0.13 ns earlier and passes by about 0.02 ns. These are estimates
from the kit's Liberty tables, since no layout at 6.000 ns exists yet.

Delaying the capture flops by 0.2 to 0.4 ns would put them at 4.2 to 4.4 ns
of insertion, at or over the 4.2 ns limit, and their skew to the rest of
the partition at about 0.65 ns, over 0.6 ns. Instead, the SRAM clock pins
are clocked 0.2 to 0.3 ns early, which turns the miss into 0.09 to 0.19 ns
of slack. The early SRAM clocks count inside the 0.6 ns skew of the
partition. The SRAMs' address, data and enable setups have room for the
earlier clock, and their holds at the fast corner get easier by the same
amount.

The layout does it in two steps (``runs/closure_1333.rst``). First, the
flop that captures each read-data bit is fixed in the rows right under its
pin before global placement, and the read-data net gets no buffer. The pin
buffer and inverter pair that placement had put on that wire cost 0.28 to
0.31 ns. Second, behind the clock tree each SRAM clock pin that launches
read data (1P ``A_CLK``, 2P ``B_CLK``) gets a clock buffer of its own, whose
input climbs the tree until the read paths keep 0.20 ns. Buffers in series
then hold the pin within 0.48 ns of the partition's latest register, which
leaves the top its share of the 0.8 ns. The 2P write clocks stay on their
leaves. On the layout that was signed off (run closure_1333_k), the clock
tree stage left the 2P read clocks 0.39 and 0.45 ns ahead of the latest
register on estimated wires, and the 1P one 0.31 ns. The SRAMs stand 9.6 um
in from the core's west edge, with no rows in that strip, so that read data
from the capture flops in the channels between the SRAMs has a second way
past them.

Flops and chains
~~~~~~~~~~~~~~~~

Logic paths that miss at 6.000 ns are re-pipelined in the RTL, with every
port kept cycle-exact where the testbench checks it. Each added stage costs
flops, and the scan chains bound them: five chains of 1,000 hold 5,000
flops. One added stage across a 128-bit beat takes 128.

The chain count and the partition's scan pins stay, because the outline
and pins stay. Longer chains would keep the pins but break the limit of
1,000 flops per chain, so they are not an option unless that limit
changes. The added cells raise utilization above 53% inside the same
outline, and each layout run of the faster grade reports the figure.

At V = 4 the partition has 4,944 flops (32,597 cells at synthesis), 44
over the plan's 4,900 of `Flop budget`_ and inside the chains' 5,000: each
chain holds at most 989 flops, and 56 places are spare. V = 4 rests on
that budget: V = 5 adds 304 flops (see `Flop budget`_), 5,248 in all, more
than five chains of 1,000 hold.

Activate rate
~~~~~~~~~~~~~

At DDR3-1333 timing (tRRD 5, tFAW 30 nCK) ACTs go out at 0, 5, 10 and
15 nCK, and the fifth waits for tFAW at 30. That is 4 ACTs per 30 nCK =
7.5 DFI cycles, or 16 ACTs per 30 DFI cycles, 533 per 1,000 (16 / 30 =
0.533). The 45 ns window is kept full.

tFAW is now not a whole number of DFI cycles, so the argument in `Activate
loop`_ for an ACT pushed one phase later no longer applies, and the rate
depends on where the PREs fall. In the hammer phase a bank's PRE is due
tRAS = 24 nCK after its ACT. The ACTs fall on multiples of 5 nCK and 24 is
not one, so a PRE at exactly that time never takes an ACT's slot. A PRE
never takes phase 0, however, and 24 is a multiple of 4. A PRE whose ACT
went out on phase 0 is therefore due on phase 0 too and moves one clock
later, to 25 nCK after its ACT, which is a multiple of 5 again. For
example, the ACT at 40 nCK has its PRE due at 64 and placed at 65, which is
the slot of the second ACT of the window 60, 65, 70, 75. That ACT slips to
66, and because tFAW counts from the fourth-last ACT the slip carries into
the later windows. Worked through slot by slot, the pattern settles at
12 ACTs per 92 nCK (23 DFI cycles), 522 per 1,000, under the 533 that the
grade needs, and the testbench's workload at these timings measured 521.
At 1,100 MT/s this cannot happen, since the ACTs fall on even clocks and
their PREs, 21 clocks later, on odd ones.

In the hammer phase, phase 0 carries no column command, and no REF or raw
command is decided in the same cycle as a PRE, because a REF waits for
every bank to be closed and a raw command for an idle channel. A
hammer-phase PRE due on phase 0 therefore takes it, and the workload
measures 533 at this grade (``runs/bench_ddr3_1333.rst``). The protocol
model already let a PRE take phase 0 where no column command wanted it.

Power at each grade
~~~~~~~~~~~~~~~~~~~

Sign-off takes power from the bench's workload run at the configuration's
own dfi_clk period, so the faster grade's activity is that of a run at
6.000 ns on the DDR3-1333 case. No configuration sets a power window
(``from_ns`` and ``to_ns`` of the sign-off's power settings), so the
activity is averaged over the whole run at both grades. No time in ns is
written anywhere in the power settings, so none had to be scaled to the
faster period. The workload runs 9,613 DFI
cycles at 1,100 MT/s and 10,282 at DDR3-1333 (figure ``bench_cycles``).

The top's IR drop counts each partition at the power of the partition's own
sign-off run at the same grade: ``signoff/turriff_rhe.partition_power.toml``
for 1,100 MT/s and ``signoff/turriff_rhe_1333.partition_power.toml`` for
DDR3-1333, both written by ``flow/power_sources.py``. The faster file holds
33.150 mW from the whole run of ``rhe_channel_1333`` on the layout closed at
6.000 ns, against 28.322 mW at 7.272 ns on the same layout: 1.17 times,
under the 1.21 ratio of the clocks, since leakage and the SRAMs' idle
currents do not scale with the clock. ``make signoff`` writes both files
from the partitions' runs before the tops' runs read them.

SRAM view at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAM Liberty comes at slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m55C, and the last file's header gives nom_voltage 1.32 and
nom_temperature -55. There is no SRAM view at -40 C, while the standard
cells' fast corner is fast_1p32V_m40C. The flow and sign-off therefore
time the fast corner with the cells at -40 C and the SRAMs at -55 C
(``RM_IHPSG13_*_fast_1p32V_m55C.lib``), at both grades, as release 1.1
did.

The views show how far this matters for hold. Read data leaves late at
every corner. Over the whole table the 2P macro's clock-to-output is at
least 5.15 ns slow, 2.98 ns typical and 1.87 ns fast, and the 1P macro's
5.02, 2.99 and 1.84 ns. The whole step from the typical to the fast view,
80 C and 0.12 V, moves it by about 1.1 ns. With the SRAM clocks 0.3 ns
early, read data still changes more than 1.5 ns after the capturing flops'
clock edge, a margin that a 15 C difference cannot use up.

The SRAM inputs are the side that the pairing touches. Their hold
requirement falls as the macro gets faster. At the sharpest edges of each
table the address pins need 0.85 ns slow, 0.52 ns typical and 0.34 ns
fast. A view at -40 C would likely sit a little above the -55 C view's
requirements, and the kit gives no figure for the difference, so the
fast-corner hold slack into the SRAM inputs is slightly optimistic by an
amount we cannot state. Hold into the SRAM inputs is also checked at the
slow corner, with that view's larger requirements, and at the faster grade
the early SRAM clocks add 0.2 to 0.3 ns of hold margin on these inputs.


Measured at each grade
~~~~~~~~~~~~~~~~~~~~~~

Both levels were closed at 6.000 ns and built once, and all four sign-off
configurations judged those layouts in one ``make signoff`` call
(``signoff_call9``, ``runs/signoff.rst``). The figures of that call:

.. list-table:: Measured at each grade, signoff_call9
   :header-rows: 1

   * - Figure
     - Partition, 1,100 MT/s
     - Partition, DDR3-1333
     - Top, 1,100 MT/s
     - Top, DDR3-1333
   * - Setup slack, slow corner
     - +0.750 ns
     - +0.088 ns
     - +1.292 ns
     - +0.058 ns
   * - Hold slack, fast corner
     - +0.060 ns
     - +0.060 ns
     - +0.051 ns
     - +0.051 ns
   * - Power, typical corner, workload
     - 28.45 mW
     - 33.36 mW
     - 142.22 mW
     - 165.37 mW
   * - Static IR drop, worst net
     - 0.060%
     - 0.072%
     - 0.663%
     - 0.772%
   * - Sustained ACTs per 1,000 DFI cycles
     -
     -
     - 571
     - 533

The clock trees, areas and layout figures are those of the one layout:
dfi_clk insertion 1.557 ns in the partition and 3.167 ns across the
hierarchy (4.2 ns allowed at DDR3-1333), skew with SRAM pins 0.490 ns in
the partition and 0.719 ns across the hierarchy (0.8 ns allowed), hold
repair 0.63% and 2.90% of the cell area, and the partition at 55.3%
utilization with its spares, in release 1.1's outline.


Protocol models
---------------

Two Murphi models check the channel's command protocol and its activate
loop before the scheduler RTL is final. ``make model`` builds and runs
both with one thread and fails on any error or after five minutes. They
are not run in CI.

.. list-table:: Model results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ddr3_protocol
     - 698,848
     - 974,841
     - 5 s
     - No error
   * - act_pipeline
     - 315,930
     - 1,878,830
     - 47 s
     - No error

Command protocol (ddr3_protocol)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This model has two banks, each with a scheduler on the channel side and a
bank state machine on the device side, and advances one DRAM clock per
step. Commands are messages from the channel to the device, and the device
treats any command that its bank state does not expect as an error: ACT to
an open bank, RD or WR to a closed bank, PRE to a closed bank or before
tRAS, tRTP or tWR, REF with a bank open or before tRP, and any breach of
tRCD, tRC, tRP, tRRD, tFAW or tRFC. Column commands and REF must be on
phase 0. Read beats are messages back to the channel after a fixed round
trip, and each one must match the tag at the head of the tag FIFO (order)
and be compared exactly once in column order (data). A watchdog fails the
run if no command goes out for more than 12 clocks while work is
pending, or if an allowed REF waits more than 20 clocks, which would be a deadlock or a
starved refresh.

The surroundings choose freely among two phase starts of any kind, with
one list entry in either bank or both and refresh_in_hammer set or not,
two REFs falling due at any time, one close of a read row (open limit or
full flip log) and two rewinds of a beat that finds the mismatch buffer
full.

It leaves out the activate loop's phase placement (modelled in the other
model), write data alignment, tCCD beyond one column command per DFI cycle,
turnarounds between reads and writes (phases do not mix them), MRS and
RAW_CMD, exposure, and the flip log itself. Timing values are small (tRCD
2, tRP 2, tRAS 3, tRC 5, tRRD 4, tFAW 18, tRTP 2, WR to PRE 5, tRFC 4 nCK,
read round trip 10 nCK) and a row has two bursts. The tag FIFO has two
entries, fewer than the round trip needs, so that its room gates RDs.

Decisions taken while writing it:

* A row closed in the read phase is precharged only after every beat of
  its context in flight has been compared, and its resume column is taken
  then.
* A due REF closes open rows in the write and read phases as the open
  limit does. A write row stops at a burst boundary and continues at the
  next burst after the REF, and a read row keeps its read context.
* Column commands and PREs take their slot before an ACT, and REF comes
  first of all once every bank is closed.

What it found:

* With the earlier refresh rule, where a REF waited for every bank to
  close but did not block ACTs, an allowed REF was held off past the
  watchdog while ACTs went on, which is the failure described under
  `Refresh`_. With ACTs blocked the model passes.
* If a read row is closed with beats in flight and resumes from the
  columns compared so far, the resumed pass reads columns that are still
  in flight, and they are compared twice. This is why the read row waits
  for its beats before its PRE.
* Without the tag-room gate, an RD is issued with no tag free as soon as
  the round trip exceeds the FIFO.

To be sure each check can fail, we also ran it with faults put in on
purpose: rewinds that do not discard later beats, a REF that does not wait
for tRP, and no tag-room gate. Each gave an error trace.

Activate loop and exposure (act_pipeline)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This model advances one DFI cycle per step with four phases per cycle and
holds the loop's own tables: each bank's timers, the four-entry ACT window,
the phases taken by a column command and by the PREs decided a cycle
ahead, and the victim table with its three-stage update pipeline and the
read-context copy. It has two banks, and both victims are in bank 0 at
physical rows 1 and 2, so that rows 0 to 3 reach each of them at distance
0, 1 and 2. Bank 1 has no victims, and its ACTs compete for phases and pass
through the pipeline without touching the table. Timing is tRRD 5, tRAS 7,
tRP 5, tRC 12 and tFAW 26 nCK, so tRRD is not a whole number of cycles and
tFAW binds with two banks. Exposure saturates at 2.

Each step the surroundings choose the row of the cycle's ACT (if the loop
picks one), whether that ACT is a victim's first open in the read phase,
whether a column command takes phase 0 in the next cycle, and which open
banks keep their row another cycle. The model checks one command per
phase, at most one ACT per cycle, tRAS, tRP, tRC, tRRD and tFAW, that two
ACTs of one bank are never in the update pipeline together, that the count
copied into a read context equals the number of neighbor ACTs since the
victim was last opened, and that the table equals that count whenever its
bank has no update in flight. A closed bank that waits eight cycles for its
ACT fails the run, which covers deadlock and starvation.

It leaves out the column commands' own rules and the read pass (covered by
the other model), the walker and neighbor finder, the victim table load at
a start, the saturation at 2**20 - 1, and banks three to seven.

Decisions taken while writing it:

* The PRE unit decides from the state registered at the start of a
  cycle, so it does not see an ACT of the same cycle. It places each PRE
  on the earliest phase that tRAS allows and that neither the next
  cycle's column command nor another PRE holds.
* The table is read in stage 1 and written in stage 3, the longest
  window that an update without bypass can have. A design that reads in
  stage 2 has a shorter window and is covered by the same rule.
* The ACT of a read-phase victim's first open copies the count read in
  stage 1, and a later reopen of the same row clears without copying.

What it found: with tRP = 3, tRAS = 5 and tRC = 8 nCK, a bank opened,
precharged at phase 0 two cycles later and opened again at phase 3 of that
cycle. Its two ACTs were then in the pipeline together, stage 1 of the
second read the count before the first had written it, and one neighbor
ACT was lost. The condition is tRP below 4 and tRC below 12 nCK, which the
registers accept, hence the rule under `Exposure`_. With the model's own
timing, and with any tRC of 12 or more, it passes. We also checked that it
fails with tFAW left out of the loop and with the column command's phase
not masked.

The counterexamples map to the bench as follows. REF spacing during a
full-rate hammer with refresh_in_hammer = 1 is the refresh run. A read row
closed for the open limit and for a full flip log with beats in flight,
with no record logged twice, is covered by the invert run (OPEN_LIMIT of 40
cycles, slow host) and the flips run (768 flips in one row, flip log full).
The case of tRP = 3 and tRC = 8 nCK is now removed by the rule that tRC
below 12 acts as 12; the assertion a_one_act_per_bank in the victim table
checks in every run that two ACTs of one bank never meet in the update.
The remap run programs tRCD 3, tRP 3, tRAS 4 and tRC 8 nCK and checks
every logged exposure against the device model's count of neighbor ACTs.
