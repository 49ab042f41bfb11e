Channel partition, first placement
==================================

The first passes of ``rhe_channel`` through synthesis, floorplan, scan swap,
global placement, scan stitch and placement with repair. The first pass ran
before ``rhe_hammer_list`` had landed, with a throwaway module of its ports
in its place (the single-port SRAM, a 32-bit read register and a few control
flops), and it settled the SRAM halo and the equivalence job described below.
The second ran on the complete channel RTL, and its figures are the ones
given here. Clocks are ideal, and the SRAM figures rest on the kit's
slow-corner Liberty.

Synthesis ran as ``make channel-synth``. The stitch stops on the chain limit
(see below), so the layout stages ran one by one through the flow's own hook,
from a scratch copy of ``flow/channel`` whose chain limit was raised to
1,400, so that the stages behind the stitch could run.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, all
     - 34,846
   * - Logic cells, without buffers and ties
     - 33,361
   * - Flops
     - 6,835
   * - Standard-cell area (plain flops)
     - 595,165 um2
   * - SRAM area
     - 242,022 um2
   * - Slack by the synthesis estimate
     - +0.02 ns

Two figures miss the plan. The partition has 6,835 flops, against a budget
of 4,900 and a hard ceiling of 5,000 for five chains of at most 1,000, so the
stitch stops (``6835 flops need chains of 1367, over 1000``). The flops are
spread as follows, against the plan's estimate for V = 4:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Plan
   * - victim table
     - 1,320
     - 1,184
   * - configuration, status and remap tables (``u_regs``)
     - 1,148
     - 940
   * - eight bank schedulers
     - 1,096
     - 470
   * - read path (compare 761, serializer 687, tag FIFO 214)
     - 1,662
     - 900
   * - neighbor finder, phase control, write path, command encoder, arbiter
     - 1,303
     - 550 and part of the rest
   * - port registers, reset, flip log, hammer list
     - 306
     - 250 and part of the rest

At least 1,835 flops have to go, mostly from the bank schedulers and the
read path, before the chains fit. The cell area is also larger than planned
(595,000 um2 at synthesis against 420,000), so the outline grows from
970 x 1,455 um to 1,163.04 x 1,746.36 um.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Cell area (um2)
     - Utilization
   * - global placement
     - -0.02
     - -0.02
     - 721,478
     - 47%
   * - placement with repair
     - +0.81
     - 0
     - 731,506
     - 48%

The worst paths after repair are the flip-log read data into
``u_flip_log.flip_data``, 0.81 ns inside the period with the 5.25 ns access
of the SRAM, 5% late derate and 3% uncertainty. No path in the logic comes
near, so no RTL path needs another pipeline stage at this point. Global
placement ended at a density overflow of 0.10, with the top 1% of routing
estimates at 1.07 of capacity. Hold reads -0.50 ns on ideal clocks and is
left to the clock tree stages. The reset net is buffered into
long chains of up to 14 buffers (4.6 ns to the farthest flop, recovery met
by 2.1 ns), which a balanced tree should replace in the clock tree stage.

The floorplan check passed every item but the chain length. Equivalence of
the stitched netlist with the RTL passed (one-way replacement, scan_en held
at 0, scan outputs left out).

Cause and fix
-------------

A layout of the SRAM stack with the rows cut from the whole halo (run in the
first pass, on its netlist, for comparison) put the upper SRAMs' pins on channels without
rows, where repair could not place a buffer. The flip log's upper half hung
0.09 to 0.11 pF of wire round the lower SRAM on read-data pins that allow
0.06 pF, the hammer list's read data did the same, and its write data came
in with edges of up to 0.78 ns against a 0.6 ns limit. The legalizer also
takes a density blockage as a hard one. The halo is now a 30% density
blockage for global placement and a soft one afterwards, and every signal
pin of an SRAM that faces a channel gets a fixed buffer in that channel.

.. list-table::
   :header-rows: 1

   * - Halo
     - Pins over max capacitance
     - Pins over max slew
     - WNS (ns)
   * - rows cut, no pin buffers
     - 20
     - 2
     - +0.34
   * - 30% density, 159 pin buffers
     - 0
     - 0
     - +0.97

On the complete RTL the same 159 pin buffers went in and the limits report
stayed clean.

The equivalence check gave no answer at first: its control rule found no
partner in the RTL for the 152 registers that reset to 1. The kit has no
plain flop with an asynchronous set, so these are clear flops that hold the
complement. The job now runs with the control rule off, which leaves
glitches on clocks and resets to sign-off.

Not run
-------

Clock tree, routing and sign-off are outside this pass. The chain limit is
not met, so ``make channel-gpl`` stops at the stitch, and the outline is not
frozen.
