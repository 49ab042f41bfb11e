Top power grid and partition channels
=====================================

The top's grid is fed where the chip grid joins it, at both ends of each
TopMetal2 strap on the west and east die edges (``flow/power_sources.py``,
the model described in the specification, section *IR drop*). With 2.2 um
straps at a 75.6 um pitch, the straps carried the whole die's current up to
2.2 mm in from each edge, and the whole run ``top_whole3`` gave the least
margin of any figure::

    PASS  ir   drop/VDD 1.2602 % (at most 1.5), 15.1 mV at dfi_port_buffer884 (2509.51, 6.442)
               drop/VSS 1.0428 % (at most 1.5), 12.5 mV at clkbuf_leaf_196__00669_ (2355.32, 1632.66)

The voltage map of that run shows where the drop comes from. Binned by
400 um of x, the worst cell of each bin drops 0.36% at the ends of the die
and 1.26% in the middle, at the south port band and at the north band
alike. The drop is the straps' own resistance along x. One VDD strap
carries about 4.5 mA (118 mA over 26 straps), TopMetal2 has 14.5 mohm per
square, and a strap fed at both ends and loaded evenly drops I R / 8, about
16 mV at 2.2 um. So the drop falls with the strap width, and the vias and
lower layers add little.

Change
------

The TopMetal2 straps are now 6.0 um wide and the top's own TopMetal1
straps 4.0 um, at the same 75.6 um pitch and offsets
(``flow/top/settings.tcl``). Signals at the top stay on Metal2 to Metal5,
so the wider straps take no routing tracks. TopMetal2 covers 16% of the die
instead of 6%.

While the floorplan was rebuilt, the check of the top's outline that
``flow/check_floorplan.py --level turriff_rhe`` now makes found one channel
between partitions over its limit. Each partition origin had been rounded
down to the site grid on its own, which made the channel between
``u_channel1`` and ``u_channel2`` 40.32 um wide against the 40 um of the
requirements, and the other two 39.84 um. The floorplan now rounds the
channel once and places the partitions at a fixed step, so all three are
39.84 um and the end margins 40.32 um. On the layout of ``top_whole3`` the
check fails with::

    FAIL  channel u_channel1 / u_channel2: 40.32 um, at most 40.0

Runs
----

``top_grid_a`` is the wider grid alone, ``top_grid_b`` the wider grid with
the channels fixed, both on the partition layout of ``rebuild_5b526dd``.
``top_grid_b`` passed grid, electrical, slack and routing, and was stopped
by a restart of the session's shell before its power, IR and DRC checks
ended. The whole layout was then judged in ``signoff_call1``, the first
single ``make signoff`` call (``runs/signoff.rst``), which also carries the
views at each corner's parasitics (``runs/handoff.rst``)::

    make top-final
    python3 flow/power_sources.py ...   (make power-sources)
    signoff run signoff/turriff_rhe.toml -j 4 --only slack,electrical,power,ir --out build/so/top_grid_a
    signoff run signoff/turriff_rhe.toml -j 4 --only slack,electrical,grid,routing,power,ir,drc --out build/so/top_grid_b

.. list-table::
   :header-rows: 1

   * - Figure
     - top_whole3 (2.2 um)
     - top_grid_a (6.0 / 4.0 um)
     - signoff_call1
   * - IR drop VDD
     - 1.260% at dfi_port_buffer884
     - 0.670% at dfi_port_buffer898
     - 0.665% at dfi_port_buffer898
   * - IR drop VSS
     - 1.043%
     - 0.446% at u_channel2
     - 0.446% at u_channel2
   * - setup, slow
     - +1.051 ns
     - +1.086 ns
     - +0.919 ns
   * - hold, fast
     - +0.056 ns
     - +0.031 ns
     - +0.071 ns
   * - power, typical
     - 142.02 mW
     - 142.54 mW
     - 142.27 mW
   * - router violations, antenna
     - 0, 0
     - 0, 0
     - 0, 0
   * - sign-off drc, lvs
     - pass, pass
     - not run
     - pass, pass

The feed model is the same in both runs, 52 VDD and 54 VSS points at the
strap ends. The drop now has clear margin against the top's 1.5% share.
Hold came out lower because the placement moved with the new grid and the
DFI windows were centred a little off. The top's clock tree steps in whole
buffers of about 0.055 ns, and its own estimate after routing read 0.000
ns for channel 1's inputs. The next runs took the views at each corner's
parasitics (``runs/handoff.rst``), and sign-off hold came back to
+0.071 ns there. The wider straps passed the kit's DRC (without its extra
rules, as configured) and LVS in ``signoff_call1``.
