Channel partition, clock tree to GDS
====================================

The first passes of ``rhe_channel`` through the stages behind placement:
clock tree with the reset and scan enable trees, repair behind the tree,
global and detailed route, fill, GDS, scan-shift timing and the views for
the top. The first passes ran in a scratch folder on the 6,835-flop RTL,
with the chain limit raised in a scratch copy of the settings, and found the
rail and routing faults below. The RTL with 4,861 flops then landed, and the
whole flow ran on it with ``make`` from synthesis in ``build/rhe_channel``
three times: v1, v2 after the scan enable fix and v3 after the well spacing
fix. The figures are those of v3 unless a table says otherwise. Timing is by
the kit's slow and fast Liberty, with the SRAMs' own views at both corners,
and wires are extracted with the flow's rules from the route stage on.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold, slow / fast (ns)
     - Overflow
     - Router violations
     - Cell area (um2)
     - Run time (s)
   * - placement (ideal clocks)
     - +0.68
     - 0
     - -0.33 (slow only)
     -
     -
     - 595,595
     - 5
   * - clock tree and repair
     - +0.61
     - 0
     - +0.26 / +0.05
     -
     -
     - 625,463
     - 24
   * - route (extracted)
     - +0.43
     - 0
     - +0.25 / +0.06
     - 0
     - 0
     - 626,352
     - 15
   * - final, with fill
     - +0.43
     - 0
     - +0.26 / +0.07
     - 0
     - 0
     - 626,352
     - 6
   * - scan shift, final
     - +13.03
     - 0
     - +0.26 / +0.07
     -
     -
     -
     - 3

WNS is setup at the slow corner. Cell area leaves out the SRAMs (242,022
um2) and fill. The core is 1,071.36 x 1,606.50 um, and cells and SRAMs take
50.5% of it. Antenna repair put in 5 diodes and 91 jumpers, and neither the
router nor the antenna check left a violation. The GDS took 20 s and the
views 7 s for three corners.

The worst setup paths are logic paths inside the partition, from the read
tag pointer into ``head_random``. Hold binds at the scan and DFI ports, at
the hold margin:

.. code-block:: text

   dfi_clk u_rd_tag.read_pointer[2]$_DFFE_PP0P_ -> u_rd_tag.head_random[8]$_DFFE_PP0P_ 0.43
   dfi_clk u_rd_tag.head_valid$_DFF_PP0_ -> u_rd_tag.discarding$_DFF_PP0_ 0.49
   dfi_clk u_dfi_cmd.dfi_address[22]$_DFF_PP0_ -> dfi_address[22] 0.07   (hold, fast)

Clock
-----

The tree has 1,444 buffers in 8 levels. Insertion and skew as
``flow/report_clock.py`` gives them (each sink midway between its early and
late arrival):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew, registers (ns)
     - Skew with SRAM pins (ns)
     - SRAM clock pins (ns)
   * - slow
     - 1.558
     - 0.151
     - 0.323
     - 1.161 to 1.277
   * - fast
     - 0.701
     - 0.073
     - 0.149
     - 0.518 to 0.560

Both meet the partition's 2.0 ns and 0.6 ns. The clock gates are reached
0.88 ns before the last register, which the gate and its own subtree make
up. The scan enable and reset trees have 4 levels each over 4,876 and 4,860
loads, in place of 835 and 891 repair buffers in chains.

Hold repair added 62 cells behind the tree and 39 on the global routes,
101 cells of 1,045 um2 in all, 0.17% of the standard-cell area against the
10% budget.

Cause and fix
-------------

**Rails into the SRAMs.** The first detailed route ended with 36 violations,
34 shorts and 2 spacing faults, every one between a Metal1 supply rail and an
SRAM. The rows reached right up to the SRAMs, so one rail ran along the
bottom or top edge of each SRAM, half of its width inside, and the rails of
the rows beside the hammer list ended on its east edge. The rows were cut 1
um short of every SRAM, and the core grid kept the same distance, which left
no router violation.

**Well spacing at the SRAMs.** DRC of the v2 GDS then found 101 markers, all
along the SRAMs' east edges: NW.b1 (54, NWell to NWell of another net, 1.8
um), NBL.d (38, buried n-layer to NWell, 2.2 um) and NBL.c (9, 3.2 um). The
SRAMs' wells reach their outline, so 1 um was too little. The gap is now 4
um, and the kit's NWell and nBuLay rules find nothing on the v3 GDS.

**Global route overflow.** With the capacity that is usually held back on
IHP at this size, the channel mouths east of the flip log overflowed. The
route stage now counts the congested edges that global routing leaves and
stops on any.

.. list-table::
   :header-rows: 1

   * - Held back, Metal2 / Metal3 / Metal4 / Metal5
     - Congested edges
     - Where
   * - 65% / 50% / 15% / 15% (6,835 flops)
     - 233 (293 tracks)
     - around (690, 1,340) um, east end of the flip log
   * - 30% / 20% / 10% / 10%
     - 1 (1 track, Metal5)
     - (691, 1,030) um, east end of the channel under the flip log
   * - 20% / 10% / 5% / 0%
     - 0
     -

Detailed routing took 7 s with the last settings, so holding back less cost
nothing.

**Scan enable setup.** The flow leaves scan_en free behind the tree, so that
hold repair also sees the shift paths through SCD. In v1 this also put
scan_en under the functional port budget (4.36 ns outside, 7.272 ns period),
and setup repair found 4,877 endpoints at up to -1.62 ns, nearly all of them
SCE pins. It rebuilt the new scan enable tree, taking out 1,279 buffers and
putting in 1,558, and resized 9,001 cells. In shift, scan_en has a 40 ns
period, so the flow now cuts its setup and leaves its hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Endpoints to repair behind the tree
     - Cells resized
     - Final WNS (ns)
     - Final hold, fast (ns)
     - Hold cells
   * - v1, scan_en setup timed
     - 4,877 (-1.62 ns)
     - 9,001
     - +0.31
     - +0.06
     - 213
   * - v2, scan_en setup cut
     - 1 (-0.47 ns, reset recovery)
     - 3,892
     - +0.60
     - +0.07
     - 250
   * - v3, 4 um row gap
     - 0
     - 3,134
     - +0.43
     - +0.07
     - 101

Sign-off
--------

Sign-off runs limited to the layout and timing checks (placement, grid,
antenna, electrical, slack, routing, macros, clocks, and from v2 on also
parasitics, corners, constrained and sdc) passed every check on v1 and v3.
On v2 all passed but sdc, whose port entries were then missing from the
partition's sign-off limits. Sign-off reads setup about 0.1 to 0.16 ns worse
than the flow, and hold within 0.02 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, flow / sign-off (ns)
     - Hold, flow / sign-off (ns)
     - Clock latency, skew by sign-off (ns)
   * - v1
     - +0.31 / +0.153
     - +0.06 / +0.051
     - 1.61, 0.19
   * - v2
     - +0.60 / +0.512
     - +0.07 / +0.060
     -
   * - v3
     - +0.43 / +0.329
     - +0.07 / +0.057
     - 1.49, 0.18

LVS passed on v2 and v3. DRC of v2 found only the well markers above, and
DRC of v3, with the kit's main and extra rules, found nothing. Density was
not checked, since there is no metal fill yet.

Not run
-------

Power and IR drop, metal fill and density, the equivalence of the final
netlist and gate-level simulation were not part of these runs. The hold repair budget was met
with the top's scan and port hold paths still to come, which the top counts
at its own level.
