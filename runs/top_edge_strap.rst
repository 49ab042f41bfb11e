South-edge strap of the top grid
================================

The final DEF of release 1.0 (run signoff_call2) held a VSS shape on
TopMetal2 along the top's south edge, 3.0 um wide at y = 2.0 um from
x = 16.9 to 4,405.7 um, that no line of ``flow/top/floorplan.tcl`` asks
for. It lay exactly where each PHY abuts, was not fed in the IR model and
was listed as a known limit of the integration notes.

Cause
-----

We ran the top's floorplan script up to ``pdngen`` on the netlist of
signoff_call2 several times, each with one grid line left out, and looked
for a TopMetal2 shape 3.0 um wide after ``pdngen`` (runs top_strap_probe,
scripts kept outside the repository).

.. list-table::
   :header-rows: 1

   * - Left out
     - Strap after pdngen
   * - nothing
     - yes, VSS (16.9, 0.5) - (4405.7, 3.5)
   * - ``pdngen`` itself
     - no
   * - ``-pins {TopMetal2}`` of the top grid
     - yes
   * - the partition grid
     - yes
   * - the SRAM grid
     - yes
   * - the Metal1 rails (``-followpins``)
     - no
   * - the TopMetal1 or TopMetal2 straps
     - the grid cannot be built (PDN-0113, PDN-0111)

So ``pdngen`` lays it, and only while the grid has Metal1 rails. It spans
the outer edges of the first and last TopMetal1 straps and covers the VSS
rail of the port band row (y = 2.72 to 3.16 um). ``pdngen`` also makes it a
shape of the VSS pin (one of 612 shapes of that pin), joins it with 61
TopVia2 cuts to the TopMetal1 straps and to 56 TopMetal1 pads (3.07 um
tall) on the via stacks of the port band rail, and prints no message about
any of it. The port band rail has its own via stacks up to TopMetal1, so
with the strap taken out ``check_power_grid`` still finds every shape of
VDD and VSS connected.

Fix
---

The strap is removed rather than made a designed part of the grid, because
it sits in the PHY's abutment zone and the grid stays whole without it. Right
after ``pdngen``, ``flow/top/floorplan.tcl`` takes out every TopMetal2 shape
of VDD and VSS whose width is not the strap width of the settings, the
TopVia2 cuts inside it and its shape in the supply pin (63 shapes, printed
as ``south edge strap: 63 shapes taken out``). The floorplan stage's
power-grid check then passes.

A first try also took out the 56 TopMetal1 pads (run spare_decap_b). The
router then reported 56 Min Width violations on TopMetal1 of VSS, one at
each via stack of the port band rail under a partition, where the stack's
top enclosure alone (4.0 x 1.26 um) is narrower than the layer's minimum
width. The pads are the landing pads of those stacks, so they stay, and
the grid check counts them under the Metal1 to TopMetal1 connection.

``flow/check_grid.py`` holds each level's final DEF to its grid script:
every wire of VDD and VSS must have a layer, width and shape that a line of
the script lays down, and at the top nothing on TopMetal2 may lie within
10 um of the south edge. It runs in ``make channel-targets`` and
``make top-targets``, so in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Top grid
     - Release 1.0 (signoff_call2)
     - After the fix (spare_decap_e)
   * - TopMetal2 shapes of VSS and VDD
     - 27 + 26 straps 6.0 um, 1 strap 3.0 um
     - 27 + 26 straps 6.0 um
   * - TopMetal1 shapes
     - 125 straps 4.0 um, 56 pads 3.07 um
     - the same
   * - Lowest TopMetal2 edge
     - 0.50 um
     - 15.90 um (VSS strap centred at 18.9 um)
   * - Static IR drop of the top, VSS (sign-off ir)
     - 0.446% (5.35 mV, in a partition)
     - 0.668% (8.02 mV, on the port band rail at x = 1,517 um), run
       signoff_call3
   * - ``check_grid.py --level turriff_rhe``
     - FAIL, the 3.0 um strap from no line of the script, TopMetal2 at 0.50 um
     - pass

The check fails on the release 1.0 DEF, which is its bad input; it passes
on the partition's DEF of both releases, whose grid had no such shape.

The strap did carry current. It joined the port band's VSS rail along the
whole edge, and without it that rail's current reaches TopMetal2 through
the via stacks and TopMetal1 straps, so the top's worst VSS drop moved to
the rail and rose from 0.446% to 0.668%, still under half of the top's
1.5% share. VDD, which the strap never touched, dropped 0.655% (0.665%
before).

Not checked
-----------

Why ``pdngen`` lays the strap was found only by leaving lines out; its
rule for it is not documented in its help. The VDD and VSS pin shapes of
the Metal1 rail ends on the west and east edges remain, as before.
