Turriff-RHE interface
=====================

This document gives what is seen at the ports and registers of the top
(``turriff_rhe``) and of the channel partition (``rhe_channel``). It is
written so that a testbench can be built from it alone. Where two requests
can meet on one address or resource, the outcome is given under
`Conflicts and ordering`_.

Top ports
---------

Every port is a scalar or a packed vector. ``N`` is the channel, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - dfi_clk
     - in
     - 1
     -
     - 137.5 MHz (7.272 ns) from the PHY, the DRAM clock divided by 4
   * - host_clk
     - in
     - 1
     -
     - 100 MHz host interface clock, asynchronous to dfi_clk
   * - trace_clk
     - in
     - 1
     -
     - 125 MHz eye-scan clock, asynchronous to both
   * - scan_clk
     - in
     - 1
     -
     - 25 MHz shift clock, used only while scan_mode is 1
   * - dfi_rst_n, host_rst_n, trace_rst_n
     - in
     - 1 each
     - async
     - Active-low reset of each domain, asserted asynchronously
   * - host_in_valid, host_in_ready, host_in_data
     - in, out, in
     - 1, 1, 32
     - host_clk
     - Request stream; a word moves when valid and ready are both 1
   * - host_out_valid, host_out_ready, host_out_data
     - out, in, out
     - 1, 1, 32
     - host_clk
     - Response stream, same handshake
   * - trace_in_valid, trace_in_data
     - in
     - 1, 96
     - trace_clk
     - Eye-scan capture bus, west edge
   * - trace_out_valid, trace_out_data
     - out
     - 1, 96
     - trace_clk
     - The same bus exactly two trace_clk cycles later, east edge
   * - chN_dfi_* (outputs)
     - out
     -
     - dfi_clk
     - DFI command and write data of channel N, see `DFI ports`_
   * - chN_dfi_rddata, chN_dfi_rddata_valid, chN_dfi_init_complete
     - in
     - 128, 4, 1
     - dfi_clk
     - DFI read data of channel N
   * - scan_mode, scan_en
     - in
     - 1, 1
     - static
     - Shift mode select and scan enable
   * - scan_in, scan_out
     - in, out
     - 24, 24
     - scan_clk
     - Chains 0 to 3 are the top's own; chain 4+5N+k is chain k of channel N

DFI ports
---------

The channel partition has these ports without the ``chN_`` prefix. Each DFI
cycle carries four DRAM clock phases; phase p uses bits ``[16p+15:16p]`` of
dfi_address, ``[3p+2:3p]`` of dfi_bank and bit p of each command strobe.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - dfi_address
     - out
     - 64
     - Row (ACT), column (RD, WR: bits 9:0, A10 = 0), A10 = 1 for PRE all, mode register value (MRS)
   * - dfi_bank
     - out
     - 12
     - Bank of each phase
   * - dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n
     - out
     - 4 each
     - DDR3 command of each phase; cs_n = 1 is a deselect
   * - dfi_cke, dfi_odt, dfi_reset_n
     - out
     - 4 each
     - Static levels from register INIT, the same in every phase
   * - dfi_wrdata_en
     - out
     - 4
     - All ones in the cycle that carries a write beat
   * - dfi_wrdata
     - out
     - 128
     - One BL8 burst of the x16 device: DRAM beat b is bits ``[16b+15:16b]``
   * - dfi_wrdata_mask
     - out
     - 16
     - Always zero (no byte is masked)
   * - dfi_rddata_en
     - out
     - 4
     - All ones in the cycle of each RD of a read phase. A RD or WR from RAW_CMD is a bare command, with no rddata_en and no write beat.
   * - dfi_init_start
     - out
     - 1
     - From register INIT
   * - dfi_rddata, dfi_rddata_valid
     - in
     - 128, 4
     - One returned burst; valid is all ones for a beat, zero otherwise. The PHY returns one beat for each RD that carries rddata_en and no other, and no beat of an RD sent before a dfi reset comes after it.
   * - dfi_init_complete
     - in
     - 1
     - Readable in register INIT

Command encoding, with cs_n = 0: ACT is ras_n, cas_n, we_n = 0, 1, 1; PRE
0, 1, 0; RD 1, 0, 1; WR 1, 0, 0; REF 0, 0, 1; MRS 0, 0, 0. An idle phase
has cs_n = 1.

Placement rules, all in DRAM clocks (nCK) where the phase counts:

* Each phase carries at most one command.
* RD and WR use phase 0 only, at most one per DFI cycle (tCCD = 4 nCK).
* ACT may use any phase left free, PRE any of phases 1 to 3 left free, and
  in the hammer phase phase 0 as well. At
  most one ACT is issued per DFI cycle.
* REF and commands from RAW_CMD use phase 0.
* The write beat of a WR issued in DFI cycle c is driven in cycle c + wrlat,
  with wrlat from register TIMING2 (0 to 4). Write beats come one per cycle
  at most.
* After reset, and while scan_mode is 1, cs_n, cke and reset_n are 1, and
  odt, wrdata_en, rddata_en and init_start are 0.

Channel partition ports
-----------------------

Apart from the DFI ports on its south edge, the partition has these ports
on its north edge, all on dfi_clk. Both sides register every one of them,
so a request takes two cycles to cross, and the interfaces use credits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - dfi_clk
     - in
     - 1
     - Channel clock (scan_clk in shift mode, through the top's clock mux)
   * - rst_n
     - in
     - 1
     - Reset, already synchronized to dfi_clk by the top; registered once more inside
   * - scan_mode, scan_en
     - in
     - 1, 1
     - As at the top
   * - scan_in, scan_out
     - in, out
     - 5, 5
     - The partition's five chains
   * - cfg_req_valid
     - in
     - 1
     - One configuration request in this cycle
   * - cfg_req_write
     - in
     - 1
     - 1 for a write, 0 for a read
   * - cfg_req_addr
     - in
     - 9
     - Bit 8 selects the hammer list (bits 7:0 are the entry), else bits 6:0 are a register
   * - cfg_req_wdata
     - in
     - 32
     - Write data
   * - cfg_req_ready
     - out
     - 1
     - Credit return: one pulse for each request served (the partition serves a request in the cycle after it registers it). A RAW_CMD write accepted while idle returns its credit only when its command is decided, two cycles before the command is at the DFI port. Two credits that fall due in one cycle come back in successive cycles.
   * - cfg_rsp_valid, cfg_rsp_data
     - out
     - 1, 32
     - Read data, one pulse for each read request, in request order; the top always accepts it
   * - phase_start
     - in
     - 1
     - One-cycle pulse that starts the phase in phase_kind
   * - phase_kind
     - in
     - 2
     - 0 write, 1 hammer, 2 read; 3 is reserved
   * - phase_busy
     - out
     - 1
     - 1 from the cycle after an accepted start until the phase ends
   * - phase_done
     - out
     - 1
     - One-cycle pulse for each phase end, refused start or refused load. When two fall in one cycle, it is high in that cycle and the next. The last PRE of a phase can reach the DFI port one cycle after the pulse.
   * - flip_valid, flip_data
     - out
     - 1, 64
     - One flip record (bits 63:62 are 0; the top puts the channel there)
   * - flip_ready
     - in
     - 1
     - Credit return: one pulse for each record that the top takes out of its four-entry FIFO for this channel

The top holds two cfg credits for each channel and the partition holds four
flip credits. The partition has room for two raw commands, and since a
RAW_CMD write keeps its credit until its command is decided, the top can
never have more than two waiting. The top sends phase_start only when both
cfg credits of that channel are back, so every earlier register write has
taken effect and every earlier raw command has gone out. A sender sends
only while it holds a credit, so neither FIFO can overflow. The reset of
the dfi domain restores both counts in full.

Channel registers
-----------------

Registers are 32 bits wide. Fields not listed read as 0. Timing values are
in DRAM clocks (nCK) unless the table says DFI cycles. Reset values are
given in the last column; timing reset values are those of DDR3-1066 at
550 MHz, the defaults that the sustained workload uses.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - TIMING0
     - rw
     - tRCD [5:0], tRP [13:8], tRAS [21:16], tRC [29:24] (below 12 acts as 12)
     - 8, 8, 21, 29
   * - 0x01
     - TIMING1
     - rw
     - tRRD [5:0], tFAW [13:8], tWR [21:16], tRTP [29:24]
     - 6, 28, 9, 5
   * - 0x02
     - TIMING2
     - rw
     - tRFC [8:0], CWL [19:16], wrlat in DFI cycles [26:24]
     - 193, 7, 2
   * - 0x03
     - REFRESH
     - rw
     - tREFI in DFI cycles [15:0] (0 disables. Below N = (tRCD + tRP + tRAS + tRC + tRRD + tFAW + tWR + tRTP + tRFC + CWL) / 4, rounded up, + R + 16 DFI cycles, with R the read round trip at the DFI ports in DFI cycles, a phase may never end), refresh_in_hammer [16]
     - 0, 0
   * - 0x04
     - OPEN_LIMIT
     - rw
     - Longest time a row stays open in the read phase, in DFI cycles [15:0] (0 disables. Below tRCD / 4, rounded up, a read phase may never end)
     - 9000
   * - 0x05
     - GEOMETRY
     - rw
     - row_bits [4:0] (10 to 16), blast_radius [8] (0: one row, 1: two rows), bursts per row minus one [22:16]
     - 16, 1, 127
   * - 0x06
     - PATTERN
     - rw
     - kind [1:0] (0 solid, 1 checkerboard, 2 row stripe, 3 pseudo-random), compare_invert [4]
     - 0, 0
   * - 0x07
     - SEED
     - rw
     - Pattern seed [31:0]
     - 0
   * - 0x08
     - LIST
     - rw
     - first entry [7:0], last entry [15:8], repeat_shift [19:16]
     - 0, 0, 0
   * - 0x09
     - REMAP_XOR
     - rw
     - XOR mask [15:0]
     - 0
   * - 0x0A
     - SWIZZLE_LO
     - rw
     - Source bit of physical bits 0 to 7, four bits each ([3:0] for bit 0)
     - 0x76543210
   * - 0x0B
     - SWIZZLE_HI
     - rw
     - Source bit of physical bits 8 to 15
     - 0xFEDCBA98
   * - 0x0C
     - RAW_CMD
     - w
     - Each write is one command on phase 0 when idle, in the order written (see `Refresh and raw commands`_): we_n [0], cas_n [1], ras_n [2], bank [6:4], address [31:16]
     -
   * - 0x0D
     - INIT
     - rw
     - init_start [0], dfi_init_complete [1] (read only), reset_n [2], cke [3], odt [4]
     - 0, -, 1, 1, 0
   * - 0x10 + k
     - OVERRIDE_LOG k
     - rw
     - Repaired logical row [15:0], valid [31]; k = 0 to 15
     - 0
   * - 0x20 + k
     - OVERRIDE_PHY k
     - rw
     - Physical row of the repaired row [16:0]
     - 0
   * - 0x40
     - STATUS
     - ro
     - busy [0], kind of the current or last phase [2:1], victims loaded [15:8]
     - 0
   * - 0x41
     - ERROR
     - rw1c
     - too_many_victims [0], bad_swizzle [1], start_while_busy [2], bad_kind [3], write_while_busy [4], raw_while_busy [5]
     - 0
   * - 0x42
     - ACT_COUNT
     - ro
     - ACTs issued since reset, every phase (not those from RAW_CMD)
     - 0
   * - 0x43
     - FLIP_COUNT
     - ro
     - Flip records sent
     - 0
   * - 0x44
     - SKIP_EDGE
     - ro
     - Neighbors skipped below row 0 or past the last row [15:0], saturating at 0xFFFF
     - 0
   * - 0x45
     - SKIP_REPAIRED
     - ro
     - Neighbors skipped as the retired home of a repaired row [15:0], saturating at 0xFFFF
     - 0
   * - 0x46
     - REWIND_COUNT
     - ro
     - Beats that found the mismatch buffer full and rewound their pass [15:0], saturating at 0xFFFF
     - 0
   * - 0x47
     - REOPEN_COUNT
     - ro
     - Rows closed in the read phase for the open limit or a full flip log, and reopened later [15:0], saturating at 0xFFFF
     - 0
   * - 0x48
     - REF_COUNT
     - ro
     - REF commands issued (not those from RAW_CMD) [15:0], saturating at 0xFFFF
     - 0
   * - 0x49
     - PARAMS
     - ro
     - VICTIMS_PER_BANK [7:0], read contexts [11:8], flip log entries [27:16]
     - V, 4, 256

ACT_COUNT and FLIP_COUNT wrap at 2**32. Every counter is cleared by a dfi
reset only. A wrlat
above 4 acts as 4. RAW_CMD and addresses not in the table read as 0. Writes
to 0x30 to 0x7F other than ERROR do nothing, also while a phase runs.

The hammer list is written at cfg address 0x100 + entry. An entry is
{bank [31:29], logical row [28:13], repeat [12:0]}. Reads of the list
return the entry.

Row remap
~~~~~~~~~

The logical row L (16 bits) maps to the physical row P (17 bits):

1. Swizzle: physical bit j takes logical bit ``SWIZZLE[j]``.
2. XOR with REMAP_XOR.
3. If an override k is valid and its logical row equals L, P is
   OVERRIDE_PHY k instead. The lowest matching k wins.

Rows 0 to ``2**row_bits - 1`` are the ordinary rows. Spare rows are numbered
from ``2**row_bits`` upward, so an override can name a physical row above
the ordinary range. The swizzle must be a permutation of bits 0 to
row_bits - 1 among the low row_bits positions, with bits row_bits to 15
mapped to themselves; a start of any phase with another swizzle is refused
with bad_swizzle. The XOR mask must be zero above row_bits - 1, and the
same error covers it.

The neighbor at distance d (1 or 2, and 2 only with blast_radius = 1) of a
victim with physical row P is the physical row P - d or P + d, taken on 17
bits. It is skipped and counted in SKIP_EDGE if P - d is below 0, if it
lies past 17 bits, or if it is above the last ordinary row and no valid
override has that physical row (this applies to P - d of a victim in a
spare row too). It is skipped and counted in SKIP_REPAIRED if it is the
retired home of a repaired row: the physical row that steps 1 and 2 give a
logical row that a valid override replaces. A neighbor that is both is
counted as an edge. Each skipped neighbor is counted once for each entry in
a phase (in the write phase, and in the first round of the hammer phase). Otherwise its logical row is
the override's logical row if a valid override has that physical row, or
else the inverse of steps 2 and 1.

Phases
------

A phase runs over the list entries from LIST.first to LIST.last. Each
entry names a victim (bank, logical row) and a repeat count.

At every start the channel first loads the victim table: it reads the
entries in list order and gives each distinct victim (bank, physical row)
a slot in its bank. If a bank would need more than VICTIMS_PER_BANK slots,
the start is refused with too_many_victims; phase_done pulses and no
command is issued (phase_busy is 1 for the length of the load). The table
is loaded again at each start, and the exposure of a victim that stays
listed is kept; a victim new to the table starts at 0. A refused load
leaves the table as loaded: victims no longer listed are dropped, new ones
that found a slot start at 0, and STATUS victims loaded counts them. A
start with bad_kind or bad_swizzle is refused at once, and a start of kind
3 sets bad_kind alone. LIST.first above LIST.last is
an empty list, and an entry whose ``repeat << repeat_shift`` is 0 is not
hammered. A phase ends once every bank's last PRE is decided, every
returned beat is compared and every record has left for the flip log (see
phase_done for that PRE).

* **Write phase.** For each entry, in list order within its bank, the
  channel writes the aggressor rows of the victim (nearest first: P-1,
  P+1, P-2, P+2, those not skipped) and then the victim row, each over all
  its bursts (columns 0, 8, 16, ...) with the pattern.
* **Hammer phase.** Each entry runs ``repeat << repeat_shift`` rounds. A
  round activates each of its aggressors once, in the order above, and
  precharges each after tRAS. Banks run in parallel and the entries of one
  bank run in list order.
* **Read phase.** For each entry, the victim row is opened, its exposure
  is copied into a read context and cleared, every burst is read and
  compared with the pattern (inverted when compare_invert is 1), and one
  flip record is sent for each differing bit. A victim listed twice is read
  and logged twice.

Exposure: every ACT that the activate loop issues carries its bank and
physical row (commands from RAW_CMD are not counted). Each victim of that bank at distance 1 or 2 (within blast_radius, on
17 bits, without wrap) counts up by one and saturates at 2**20 - 1. A
victim at distance 0 is cleared. REF and PRE are not counted.

Patterns
~~~~~~~~

The beat of logical row R and column C (a multiple of 8) is 128 bits, four
words ``w3..w0`` with word k at bits ``[32k+31:32k]``.

* Solid: every word is SEED.
* Checkerboard: every word is 0x55555555 when R is even and 0xAAAAAAAA when R is odd.
* Row stripe: every word is 0xFFFFFFFF when R is even and 0 when R is odd.
* Pseudo-random: ``x = SEED ^ {R[15:0], 4'b0, C[9:0], k[1:0]}``, then three
  times ``x ^= x << 13; x ^= x >> 17; x ^= x << 5`` on 32 bits, and
  word k is x.

Flip record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Channel (the top inserts it)
   * - 61:59
     - Bank
   * - 58:43
     - Logical row
   * - 42:33
     - Column of the burst (a multiple of 8)
   * - 32:26
     - Bit within the 128-bit beat
   * - 25
     - Expected value
   * - 24:5
     - Exposure copied when this entry's read first opened the row
   * - 4:0
     - Flags: saturated exposure [0], row was reopened [1], others 0

Records of one channel come in the order the bits were read: by read
pass, then burst, then bit from 0 to 127.

Read compare and rewinds
~~~~~~~~~~~~~~~~~~~~~~~~

Each RD pushes a tag into a 16-entry FIFO, and only tag room gates RD
issue. A beat with differences goes into a two-entry mismatch buffer and
the serializer sends one record a cycle from it. A beat with differences
that finds the buffer full rewinds its read pass to its column. The beats
after it that are in flight, of every context, are discarded, each context
resumes at its first discarded beat, and RDs restart once the last of them
has returned. When the flip log is full, or the row has been open for
OPEN_LIMIT cycles, the row is precharged after its beats in flight and
opened again later with the same read context. A row paused for a full
flip log reopens once the log holds fewer than 128 records. No flip is lost
and none is sent twice.

Refresh and raw commands
~~~~~~~~~~~~~~~~~~~~~~~~

When REFRESH.tREFI is not zero, a REF falls due every tREFI DFI cycles. It
is issued while the channel is idle, and during the write and read phases.
During the hammer phase it is issued only when refresh_in_hammer is 1. A
due REF blocks new ACTs, the open banks are precharged (a write row after
its current burst, a read row after its beats in flight), and once tRP and
tRC are met in every bank and tRFC has passed since the last REF, the REF
is issued on phase 0. ACTs resume after tRFC, and the interrupted rows
reopen at the burst or read context where they stopped. At most one due
REF is held, and one held back in the hammer phase is issued when the
phase ends. tRC values below 12 nCK are taken as 12, so that two ACTs to
one bank are never in the exposure update together.

Writing 0 to tREFI stops refresh. REFRESH can only be written while the
channel is idle. A REF already due still goes out, within max(tRFC, 256) /
4, rounded up, + 4 DFI cycles of the write at the cfg port, with tRFC the
value in force when the last REF before it was sent. The REF is dropped
instead if it had not yet begun when the write took effect, which happens
only while a raw command was waiting or a row that a raw ACT opened was
still open. A REF that had begun goes out ahead of any raw command written
after it.

Each RAW_CMD write is one command, sent on phase 0 while the channel is
idle, in the order written, after any REF in progress and its tRFC. The
channel holds every later command (its own REF and ACTs, and later raw
commands) for 12 nCK (tMOD) after a raw MRS, 64 nCK (tZQCS) after a raw
ZQCS (RAS and CAS high, WE low, A10 = 0), 256 nCK (tZQoper) after a raw
ZQCL (A10 = 1), tRFC after a raw REF and tRP after a raw PRE. It postpones
its own REF while a bank that a raw ACT opened has not been closed by a
raw PRE (to that bank, or with A10 = 1 to all banks). A raw command changes
no bank state, bank timer or exposure of a phase. The rest of its timing (for
example tRCD, tRAS and tWR between raw commands) is the host's
responsibility, and so is closing every row that it opens with raw
commands. Nothing else is needed to keep refresh legal.

Host packets
------------

The host stream carries packets: a header word and ``length`` payload
words. A header word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - Sync byte 0xA5
   * - 23:21
     - Opcode
   * - 20:17
     - Channel mask, bit N for channel N
   * - 16:11
     - Length: payload words, 0 to 63
   * - 10:3
     - Address
   * - 2:0
     - Check bits: bit i is the XOR of the header bits j, 3 <= j <= 23, with j mod 3 = i

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Payload
     - Action
   * - 0
     - REG_WRITE
     - length words
     - Writes register address, address + 1, ... in every channel of the mask
   * - 1
     - REG_READ
     - none
     - Reads length registers from address in the one channel of the mask; the response carries them
   * - 2
     - LIST_WRITE
     - length words
     - Writes hammer-list entries address, address + 1, ... in every channel of the mask
   * - 3
     - START
     - none
     - Starts phase kind address[1:0] in every channel of the mask
   * - 4
     - STATUS
     - none
     - The response carries one status word
   * - 5
     - READ_RESULTS
     - none
     - The response carries up to address[4:0] records (0 means 31) from the result buffer, as many as it holds

Opcodes 6 and 7 are invalid. REG_READ with not exactly one channel in the
mask, or with length 0, is invalid too. Register address bit 7 is ignored
(0x80 + r is register r). Payload words of START, STATUS and
READ_RESULTS are read and ignored. Addresses step by one and wrap at 256.
Packets are carried out one at a time and answered in order; REG_WRITE,
LIST_WRITE and START have no response. A START with mask 0 starts nothing.
While the sequencer is busy it is refused and counted like any other
START, and otherwise it clears last start refused.

A response has a header of the same format (opcode and address echoed,
mask of the request, length of the response payload) and its payload. A
record is sent as two words, bits 63:32 first. The decoder emits a
response with opcode 7, mask 0, address 0 and length 0 (framing lost) when
it drops a header.

Framing. After a host or dfi reset, and after any dropped word, the decoder
hunts: it discards every word until it has seen 64 consecutive resync
words 0x5A5A5A5A, a run longer than any payload, and then expects a
header. A word where a header is expected that lacks the sync byte, fails
its check bits or has an invalid opcode (a resync word too) is dropped,
counted and starts a hunt. The count is cleared by a host reset only. So no leftover payload word is ever executed.

Status word: channel busy [3:0], sequencer busy [4], last start refused
[5] (by the sequencer, as busy), records in the result buffer [15:6],
dropped headers [23:16] (saturating), refused starts [31:24] (saturating).
A channel's own refusal (kind 3, bad swizzle, too many victims) leaves bit
5 at 0. The refused-start count and bit 5 are cleared by a dfi reset only.

The sequencer is busy from an accepted START until every channel of its
mask has pulsed phase_done. It refuses, and counts, a START that comes
while it is busy.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - dfi_rst_n
     - Channels and the top's dfi side return to idle, the DFI command bus
       is deselected, and the result buffer and both crossings are emptied.
       host_in_ready and host_out_valid are 0 until the reset is over in
       both domains. The DRAM keeps any row that was open, while the
       channel takes every bank as closed. Close such rows with a raw PRE
       all (A10 = 1, after tRAS) before the next start.
   * - host_rst_n
     - Both crossings and the result buffer are emptied, and the decoder
       hunts. A running phase continues. host_in_ready and host_out_valid
       are 0 until the reset is over in both domains.
   * - trace_rst_n
     - Only the pass-through is cleared (trace_out_valid and trace_out_data are 0).

Each reset must stay low for at least four cycles of every functional
clock. Each crossing is reset in each domain by the other domain's reset too. In
its own domain a reset acts at once. The other domain sees it through a
two-flop synchronizer and clears its half synchronously, and the Gray
pointer synchronizers have three flops, so the clear always comes before
any pointer that the reset moved.

Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write (0x00 to 0x2F) while a phase runs
     - Ignored; ERROR.write_while_busy is set. Reads and writes of ERROR are always served.
   * - Hammer-list write while a phase runs
     - Ignored; ERROR.write_while_busy is set
   * - RAW_CMD write while a phase runs
     - Ignored; ERROR.raw_while_busy is set and the credit returns at once
   * - START while the sequencer is busy
     - Refused and counted in the status word
   * - phase_start while the channel is busy
     - Ignored; ERROR.start_while_busy is set and phase_done pulses
   * - ACT, PRE, RD and WR wanting one phase
     - RD, WR and PRE are decided a cycle ahead and hold their phase; an ACT takes the earliest phase left free
   * - Two banks ready for an ACT in one phase
     - The earliest eligible phase wins; among banks tied on it, round robin from the bank after the last one picked. A bank is ready once tRC since its ACT and tRP since its PRE are met, which can be in the PRE's own DFI cycle, and its next row has come from the neighbor finder. It asks for that row after its ACT in the hammer phase and after its PRE in the write and read phases, so it is ready no sooner than the sixth DFI cycle after its ACT's cycle at the port (hammer), or the fourth (write) or fifth (read) after its PRE's cycle, and later while other banks hold the finder.
   * - Flip log full
     - The read pass pauses and its row is closed and reopened later; nothing is dropped
   * - Result buffer full
     - The merge stops taking records; the channels' flip logs fill and pause their read passes
   * - Records of several channels
     - Merged round robin; within one channel the order is kept
   * - Packet for a channel while the dfi domain is in reset
     - Cannot happen: host_in_ready is 0 until both domains are out of reset
