Hand-off views of both levels
=============================

``make handoff`` builds the layouts of both levels as ``make signoff`` does
(``channel-final``, ``channel-views``, ``top-final``) and then writes one
folder a level under ``build/handoff/`` with the views that go to the
customer, a manifest, and a check of the views against the layouts they
came from. The rules are in ``flow/handoff.mk`` and the scripts in
``flow/handoff/``. Nothing of it is committed.

This run took the layouts in ``build/rhe_channel/`` and
``build/turriff_rhe/`` as they stood (finished at 13:50 and 13:52). It
wrote into a scratch folder, once at commit 6f67b19 and once at f63a57e,
both times with uncommitted changes of other work in the tree::

    make handoff-levels HANDOFF_DIR=build/hD

The two runs gave the same figures. Note that the second manifest names
f63a57e, whose change to the top's grid is not in these layouts.

``handoff-levels`` is the part of ``make handoff`` after the layouts, and
rebuilds none of them. ``make handoff`` itself was not run end to end,
because the work tree held changes to the RTL and to the top's settings
that would have rebuilt both layouts.

Contents
--------

Each level's folder holds the files below, with ``LEVEL`` standing for
``rhe_channel`` or ``turriff_rhe``. ``manifest.tsv`` lists each with its
size and SHA-256, and names the commit and whether the tree was clean.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - How it is made
   * - ``LEVEL.gds``
     - streamed and filled layout
     - copy of ``final.gds``, the file that sign-off reads
   * - ``LEVEL.lef``
     - abstract
     - partition: ``channel-views``; top: ``write_abstract_lef
       -bloat_occupied_layers`` in the slow session below
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty models of the functional mode
     - ``write_timing_model``, one corner a session, on that corner's
       SPEF and the functional constraints without ``set_driving_cell``; the
       top's sessions read the partition's own models for its four
       instances
   * - ``LEVEL.v``, ``LEVEL.pwr.v``
     - final netlist without and with supply pins
     - copy of ``final.v``; ``write_verilog -include_pwr_gnd`` on
       ``final.odb``
   * - ``LEVEL_typ.spef``, ``_slow.spef``, ``_fast.spef``
     - parasitics at sign-off's three RC corners
     - copies of ``final.typ.spef``, ``final.slow.spef`` and
       ``final.fast.spef``, which the layout flow extracts from
       ``final.def`` with the kit's rules (``flow/corner_spef.tcl``),
       every capacitance scaled by 1.12 (slow) or 0.88 (fast) with
       ``adjust_rc``, resistance unchanged
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of both modes
     - copies from ``constraints/``
   * - ``clock*.rpt``, ``hold_area.rpt``
     - clock insertion and skew, and hold repair area, against the
       level's targets
     - ``flow/report_clock.py`` and ``flow/report_hold_area.py`` with the
       arguments of ``channel-targets`` and ``top-targets``

The kit's RC rules hold one nominal corner, and the router has no
``adjust_rc``, so the corner parasitics are extracted by OpenROAD from the
DEF.
Both SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``.
That file belongs to the sign-off installation and is not copied, and the
manifest says so.

The reports in this run::

    dfi_clk    slow     4866      1.625  0.181      0.370  1.177-1.284  met (latest u_regs.override_phy[4][12]$_DFFE_PP0P_/CLK)
    standard cells 632199 um2, hold repair 136 cells 1344 um2, 0.21% against 10%: met
    dfi_clk    slow    20924      3.116  0.338      0.528  2.439-2.826  met (latest u_channel1/u_regs.override_phy[4][12]$_DFFE_PP0P_/CLK)
    standard cells 268816 um2, hold repair 396 cells 4837 um2, 1.80% against 10%: met

Checks
------

``handoff-check`` runs ``flow/handoff/check_views.py`` on the new
folders. The abstracts are compared with the DEFs' die and PINS: the
outline, the pin names, direction and use, and each signal pin's shapes
and layers to 0.5 nm. Supply pins are compared by layer and extent.

.. list-table::
   :header-rows: 1

   * - Level
     - Abstract size (um)
     - DEF die (um)
     - Pins, abstract and DEF
     - Pin layers
     - Result
   * - rhe_channel
     - 1054.08 x 1572.48
     - 1054.08 x 1572.48
     - 554, 554
     - Metal4, TopMetal1
     - pass
   * - turriff_rhe
     - 4416.48 x 2003.4
     - 4416.48 x 2003.4
     - 1881, 1881
     - Metal1, Metal3, Metal4, TopMetal2
     - pass

The top's models are compared with flat timing of the same port paths,
with the four partitions' netlists and SPEF linked in
(``flow/handoff/port_paths.tcl``). Both sides get the clocks,
uncertainties, derates, reset hold exceptions and output load of the
functional constraints, and a zero input or output delay on each sampled
port in place of its budget, so the slacks below are not the design's.
The sample is every scalar port and the lowest and highest bit of each
bus, 137 ports and 274 checks. Eleven have no path on either side: the
unread ``dfi_rddata_valid[3]`` of each channel, and hold from the three
resets. The tolerance is 20 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - slow
     - -1.2 ps (host_in_valid)
     - -1.0 ps (ch3_dfi_rddata[127])
     - -6.3 ps (ch0_dfi_wrdata_en[0])
     - -0.9 ps (ch1_dfi_cs_n[0])
   * - typ
     - -1.2 ps (host_in_valid)
     - -1.0 ps (ch0_dfi_rddata[0])
     - -3.9 ps (ch0_dfi_cs_n[3])
     - +0.7 ps (ch0_dfi_wrdata_en[3])
   * - fast
     - -1.1 ps (host_in_valid)
     - -0.9 ps (ch0_dfi_rddata[0])
     - -2.8 ps (ch1_dfi_wrdata_en[0])
     - +0.6 ps (ch0_dfi_cs_n[3])

The table gives the largest difference of model slack less flat slack in
each column. Every DFI port passes through a partition, so these paths
also cover the partition's own models. The model's delay arcs carry no
derate while its checks do, and the comparison only agreed once the model
side was derated too (before that, outputs were 85 to 165 ps apart at the
slow corner). A level above must therefore time the models with the
same ``set_timing_derate`` as the functional constraints.

Each comparison is also run on one spoiled input, and must fail there::

    pins: cfg_req_addr[0]: [('Metal4', (21.47, 1570.48, 21.73, 1572.48))] against [('Metal4', (20.99, 1570.48, 21.25, 1572.48))]
    paths: host_in_valid setup: model 8.9779, flat 8.9541 ns

The first moves one partition pin by 0.48 um in the abstract, the second
moves one setup slack of the model by 25 ps.

Parasitics against sign-off
---------------------------

The hand-off SPEF were compared net by net with those of the last
sign-off runs in ``build/signoff/*/parasitics/``, which come from the
same DEFs, by hand in this run::

    python3 flow/handoff/check_views.py spef --ours build/hD/turriff_rhe/turriff_rhe_slow.spef \
      --theirs build/signoff/turriff_rhe/parasitics/slow_1p08V_125C.spef --tolerance 0.0001

Every net agrees to 0.001%, the rounding of the written values. The same
comparison fails on the flow's own SPEF, with 39,203 and 16,929 nets over
the tolerance.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - typ total (pF)
     - slow total (pF)
     - fast total (pF)
     - Flow's own, nominal (pF)
   * - rhe_channel
     - 39,256
     - 410.934
     - 460.247
     - 361.622
     - 416.935 (+1.46%)
   * - turriff_rhe
     - 16,963
     - 321.264
     - 359.815
     - 282.712
     - 326.294 (+1.57%)

The flow's own extraction differs from OpenROAD's by 1.5% in total and by
more than 100% on some short nets. The Liberty models of both levels, and
``make flat-timing``, are timed on the flow's SPEF at every corner, while
sign-off times each corner on its own scaled extraction. Flat timing of
the functional mode on the hand-off SPEF shows what that hides. It was run
by hand for each corner through the recipe of ``make flat-timing``
(``checks_flat_timing`` in ``tools/checks.mk``), with the environment of
that target and the SPEF swapped, for the slow corner::

    FLAT_TOP_SPEF=build/hD/turriff_rhe/turriff_rhe_slow.spef
    FLAT_PARTITION_SPEF=build/hD/rhe_channel/rhe_channel_slow.spef

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Flow's SPEF, last ``make flat-timing`` on these layouts
     - Sign-off's RC corners
   * - dfi_clk setup, slow
     - 0.729
     - 0.357
   * - trace_clk setup, slow
     - 2.243
     - 1.782
   * - dfi_clk hold, slow
     - 0.168
     - 0.152
   * - dfi_clk hold, fast
     - 0.045
     - 0.011
   * - top ports to partition hold, fast
     - 0.045
     - 0.011

All slack stays positive. Against flat timing on the hand-off SPEF, the
top's models are off by up to 0.23 ns of port slack at the slow corner and
0.09 ns at the fast one. About half of it comes from the extraction
(0.12 ns at the slow corner with the nominal capacitance) and half from
the corner scaling.

Views at each corner's parasitics
---------------------------------

Sign-off times the top against the partition's Liberty views as given, so
the views must carry the corner's own RC. The layout flow now writes
``final.typ.spef``, ``final.slow.spef`` and ``final.fast.spef`` of both
levels after the finish stage (``flow/corner_spef.tcl``), the partition's
views and the top's models each read their own corner's file, ``make
flat-timing`` reads them for the final layouts, and the hand-off copies
them. This rebuilt the partition's views and the top from synthesis on.
It was run in a clone at commit f63a57e with these changes, on the
partition layout of ``rebuild_5b526dd``::

    make top-final channel-views
    signoff run signoff/turriff_rhe.toml -j 3 --only slack,electrical --out build/so/top_views_c
    make flat-timing
    make handoff-levels

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Views on the flow's SPEF (top_grid_b)
     - Views at each corner's SPEF (top_views_c)
   * - sign-off setup, top
     - 1.086
     - 0.919
   * - sign-off hold, top
     - 0.031
     - 0.071
   * - flat timing, dfi_clk setup, slow
     - 0.729 (flow's SPEF)
     - 0.357
   * - flat timing, dfi_clk hold, fast
     - 0.045 (flow's SPEF)
     - 0.022

The top's setup slack falls by 0.17 ns because the slow view now carries
the larger capacitance, and the DFI hold windows that the top's clock tree
centres are measured on the fast view's smaller one. Flat timing of both
levels on the corner SPEF agrees with sign-off's partition slack (0.357
against 0.360 ns setup). The model against flat comparison on the new
layout, from ``make handoff-levels``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - slow
     - +1.7 ps
     - -1.9 ps
     - -7.6 ps
     - +1.4 ps
   * - typ
     - +1.7 ps
     - -1.9 ps
     - -5.4 ps
     - +1.2 ps
   * - fast
     - +1.4 ps
     - -1.6 ps
     - -3.8 ps
     - +1.0 ps

Run times
---------

On three threads, one level after the other:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - partition: copies, netlist with supply pins
     - 3
   * - partition: SPEF at three corners (OpenROAD, now in the layout flow)
     - 43
   * - partition: reports and manifest
     - 4
   * - top: Liberty at three corners and abstract
     - 26
   * - top: netlist with supply pins
     - 1
   * - top: SPEF at three corners (OpenROAD, now in the layout flow)
     - 16
   * - top: reports and manifest
     - 3
   * - checks: abstracts, and model against flat at three corners
     - 33
   * - all of ``make handoff-levels``
     - 131

From a clean checkout
---------------------

``make handoff`` was first called in the clone of commit ``f216ae2`` that
``make signoff`` had built (``runs/signoff.rst``). It wrote the partition's
folder and stopped at the top's::

    handoff: no build/turriff_rhe/final.slow.spef

Only ``make flat-timing`` asked for the top's corner parasitics, and it had
not run yet in that build. Since commit ``af84111`` the final targets of
both levels write them. ``make handoff`` then ran in a fresh clone of
``af84111`` with an empty build folder, and built both levels and their
views in 478 s. Its final DEFs are byte-identical to those that
``signoff_call1`` judged. The manifests name ``af84111``, clean::

    manifest: 14 files in build/handoff/rhe_channel, commit af84111816a6, clean
    manifest: 15 files in build/handoff/turriff_rhe, commit af84111816a6, clean
    pins: PASS
    pins: PASS
    paths: PASS  (slow, typ and fast; worst difference 7.6 ps, output setup at the slow corner)
    handoff-check: PASS

Open
----

- The manifest names the commit at the time of the hand-off. After
  ``make handoff`` the layouts match it, but ``handoff-levels`` alone, as
  here, can pair it with older layouts.
- The models cover the functional mode only. Scan shift is timed by the
  constraints in the folder, not by a model.
- The model check samples 137 of the top's 1,881 pins, and the abstract
  check leaves the blockages (OBS) out.
- The partition's models are checked only through the top's port paths
  that pass through a partition, not against flat timing of the partition
  alone.
- The GDS is checked only as the same file that sign-off read.
