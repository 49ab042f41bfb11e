Top clock trees and routing, first pass
=======================================

The first pass of the top through the new clock tree, route and finish
stages, on the partition views of the routed partition as they stood before
its last floorplan change (registers 1.42 to 1.59 ns behind its clock pin
at the slow corner). It decided four things: how the dfi tree is balanced
against the partitions, that the DFI nets are left alone, that the first
and last rows go, and that hold is repaired once more on extracted wires.

What was run::

    make top-cts top-route top-final

The partition's views were held as they were (``make -o``). Its GDS was
not, and the last ``make top-final`` of this pass rebuilt the partition
from its floorplan through its finish stage, since the partition's settings
had changed in the meantime. Later runs hold the GDS and the table of clock
sinks too.

dfi tree against the partitions
-------------------------------

A trial tree on the placed top showed that the builder counts the
partition views' clock tree path as the insertion delay of the partition
pins. It reached the pins at 1.65 ns and the top's own dfi registers at
3.18 to 3.25 ns (slow), where the partition registers sit at 3.07 to
3.24 ns. No hand-built delay was needed for the plan.

The top's registers came out about 0.2 ns after the partition registers'
mean, since the builder balances against the latest one. After repair the
DFI outputs, which run from a partition pin straight to the port below it,
missed hold at the fast corner::

    u_channel1/dfi_address[59] -> ch1_dfi_address[59]   arrival 1.59   required 1.64   slack -0.04

We tried moving the partition pins later by a chain of ``sg13g2_buf_4`` at
each. Hold slack of the DFI ports before repair, placement estimates:

.. list-table::
   :header-rows: 1

   * - Buffers at each pin
     - Outputs, slow
     - Inputs, slow
     - Outputs, fast
     - Inputs, fast
   * - 0
     - 0.043
     - 0.169
     - -0.031
     - 0.000
   * - 1
     - 0.173
     - 0.015
     - 0.018
     - -0.064
   * - 2
     - 0.295
     - -0.116
     - 0.069
     - -0.120
   * - 3
     - 0.414
     - -0.246
     - 0.119
     - -0.175

The sum of the two sides at the fast corner stays near -0.03 ns whatever
the count, so the buffers only move the miss from one side to the other.
The loss is the 5% derate on the clock paths that the partition pin and
the top's reference register do not share. With three buffers, hold repair
also put delay cells on the DFI input nets (``hold_repair_297``, a
``sg13g2_dlygate4sd2_1`` of 1.56 ns, far from the port) and took the setup
slack of those inputs down to 0.01 ns. Those nets have no room for a cell
and no way for a wire under the partition, so the flow now leaves them
alone (``set_dont_touch``) and keeps the tree as the builder makes it.

Power grid at the die edges
---------------------------

The first route left four router violations, all on Metal4 at the north
edge::

    Short  host_in_data[4] VDD  (2097.02, 2037.28) - (2097.22, 2037.42)
    Short  host_in_data[5] VDD
    Spacing host_in_data[6] VDD
    Short  scan_en VDD          (2249.66, 2037.28) - (2249.86, 2037.42)

The core is the whole die, so the rails of the first and last rows lie on
the die edges, and the via stacks where the TopMetal1 straps land on them
stood up to 0.63 um past the edge (the global router named every strap,
GRT-0041) and over the north pins. The floorplan now takes the first and
last rows out. Both the violations and the GRT-0041 messages went.

Hold on extracted wires
-----------------------

With the rows fixed the layout routed with no overflow and no router or
antenna violation, but the finish stage stopped on hold misses with
extracted wires:

.. list-table::
   :header-rows: 1

   * - Scene
     - Worst hold (ns)
     - Ends
   * - slow
     - -0.05
     - DFI outputs of u_channel1
   * - fast
     - -0.03
     - DFI outputs of u_channel1
   * - shift_slow
     - -0.02
     - scan_in[0] to the first flop of chain 0
   * - shift_fast
     - -0.04
     - scan_in[0], scan_in[2]

The partition's new views differed, so the top was rebuilt from synthesis
on them (see Top clock trees and routing). There the DFI misses were gone and one scan input still missed
by 0.04 ns in shift, which led to the hold round on extracted wires in the
route stage.

Not checked
-----------

No sign-off run was made on this pass. The figures above rest on the
partition's timing views.
