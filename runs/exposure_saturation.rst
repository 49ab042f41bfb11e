Exposure saturation
===================

The 20-bit exposure counters of the victim table saturate at 2**20 - 1
(specification, section *Exposure*). No sign-off run came near that count,
because the bench's twelve runs must stay under 40 seconds together. The
new run ``test=saturation`` of the testbench checks it and is kept out of
``design.json``, so it runs neither in sign-off nor in CI. It is started by
``make bench-saturation`` and runs in the simulator that ``tools/`` names
for the own checks.

What the run does
-----------------

Channel 0 hammers one victim (bank 5, row 0x2468) with a blast radius of
one row (GEOMETRY.blast_radius 0), so each round is two ACTs. The case ``saturation`` from ``model/gen_cases.py``
holds these steps:

#. Write phase, one burst per row, checkerboard pattern.
#. Hammer phase of ``4097 << 7`` = 524,416 rounds, which is 2**20 + 256
   ACTs. The count reaches 2**20 - 1 at ACT 1,048,575 and must hold there
   for the last 257 ACTs.
#. A second hammer phase of 4,097 rounds (8,194 ACTs). The victim stays
   listed, so it keeps its count, which must still read 2**20 - 1.
#. Read phase. The device model has flipped bit 77 of column 0 after 1,000
   neighbor ACTs, so one flip record is logged. The scoreboard takes it from
   the host port and compares every field with the model's record
   ``2923400135ffffe1`` (exposure 1,048,575, flags 00001, that is
   saturated).

The rest is the bench's usual checking. ACT_COUNT and FLIP_COUNT must
agree with the device model and the host, and every timing rule is
checked on the DFI port.

Registers
~~~~~~~~~

The length of the run is set by how fast one bank can repeat its ACTs,
since only ACTs of the victim's own bank count. We tried three TIMING0
settings on the whole run, and all gave exactly the same 6,347,244 DFI
cycles:

.. list-table::
   :header-rows: 1

   * - tRCD, tRP, tRAS, tRC (nCK)
     - DFI cycles
   * - 3, 3, 4, 8 (tRC taken as 12), kept
     - 6,347,244
   * - 1, 1, 1, 1 (tRC taken as 12)
     - 6,347,244
   * - 4, 4, 8, 12
     - 6,347,244

At these settings a bank issues one ACT every six cycles. In the hammer
phase a bank asks for its next aggressor only once its ACT has been
granted, and the request and the neighbor finder's answer take the rest of
the six cycles. That loop sets the pace at all three settings. The default
tRC of 29 nCK, over seven cycles, would make the run slower. TIMING1 is
tRRD 4 and tFAW 16 nCK, which a single bank never reaches. The host polls
every 2,000 host cycles to keep the host traffic down. The ACT count is
close to the least that passes the maximum, and only the second phase
(0.8% of the ACTs) is extra.

Result
------

Command, from the project root::

   make bench-saturation

The run on the RTL took 31 s of wall time on one simulation thread, the
build included, and 42 s when repeated while the machine was busier. It
simulated 6,347,244 DFI cycles (46.2 ms at 7.272 ns) and printed::

   test saturation, dfi_clk period 7.272 ns
   case saturation
   saturation: ch0 ACT_COUNT 1057030, 1 record(s) received
   errors: bench 0 host 0 trace 0 scoreboard 0 devices 0 0 0 0
   records received 1, DFI cycles 6347244
   FIGURE cycles 6347244
   BENCH PASS

ACT_COUNT is the 1,057,026 ACTs of the two hammer phases, the three of the
write phase (two aggressors and the victim) and the one of the read phase.

A bad input
~~~~~~~~~~~

To see the run fail, we copied the RTL to a scratch folder outside the
repository and took the saturation out of the counter in
``rhe_victim_table.sv``, so that it wraps::

   <       end else if (s2_count[v] && bank_exposure[v] != EXPOSURE_MAX) begin
   >       end else if (s2_count[v]) begin

The same make target, given that copy as ``CHECKS_RTL``, failed with exit
status 2 after 35 s::

   BENCH ERROR 46135707300 scoreboard: unexpected or repeated record 2923400134042040 (ch0 bank 5 row 2468 column 0 bit 77 expected 0 exposure 8450 flags 00000)
   BENCH ERROR 46969777300 scoreboard: read phase at 46134627800: 1 expected records never arrived
     missing: 2923400135ffffe1 (ch0 bank 5 row 2468 column 0 bit 77 expected 0 exposure 1048575 flags 00001)
   ...
   BENCH FAIL

The wrapped count is 256 from the first phase plus 8,194 from the second.

.. list-table::
   :header-rows: 1

   * - RTL
     - Record's exposure
     - Flags
     - DFI cycles
     - Wall time
     - Result
   * - in the repository
     - 1,048,575
     - 00001
     - 6,347,244
     - 31 s
     - BENCH PASS
   * - counter that wraps (scratch copy)
     - 8,450
     - 00000
     - 6,459,169
     - 35 s
     - BENCH FAIL

The failing run is longer because the read phase waits for the missing
record before it gives up.

Not checked
-----------

The run reads the count only through the one flip record at the end, so
it shows that the count stayed at the maximum over the 257 ACTs past it
and over the second phase, but not the cycle at which it got there.
Saturation is checked in channel 0 and bank 5 alone. The run is not part
of sign-off, so the gate-level runs and the mutation check do not repeat
it.
