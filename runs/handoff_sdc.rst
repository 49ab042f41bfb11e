Hand-off SDC
============

Until this run ``make handoff`` copied the constraints of both modes into
the hand-off as they stand in ``constraints/``. Those files source
``/opt/signoff/sdc.tcl`` and call ``at_mean_arrival`` for every clock, so
no timer outside a machine with the sign-off installation could read them,
and the integration notes asked the chip team to edit them by hand. The
hand-off now delivers, for each level, mode and corner, the constraints as
the timer holds them once it has read them on the final layout, and checks
each delivered file against sign-off's own timing.

The run, called ``handoff_sdc`` below, was one ``make handoff-levels`` at
commit 7dfcd55 with a clean work tree, on a copy of a signed-off build.
Its final DEFs, the partition's Liberty views and abstract and the four
constraint files have the SHA-256 that the sign-off reports in
``build/signoff/*/report.json`` list as their inputs, and those reports
hold the figures of ``signoff_call2``. ``make handoff`` itself was not run,
so that no layout stage could start again. Its layout targets rest on
stamps of input checksums, which ``make -n`` lists as work whether or not
they would change, and ``handoff-levels`` is the part of it after the
layouts. The manifests name 7dfcd55, clean.

How sign-off resolves the budgets
---------------------------------

Behind the clock tree (``::clock_tree_built`` set), ``at_mean_arrival``
takes the clock latency of every register that the clock reaches on a
rising edge, midway between early and late and leaving macros, clock gates
and dividers out. It averages them and returns ``-clock CLK
-reference_pin PIN`` for the register that lies nearest that mean. The
sign-off command times each mode and corner in an openroad session of its
own (``build/signoff/LEVEL/timing/MODE/CORNER/sta.tcl``). The session
reads the corner's Liberty, the layout and the corner's SPEF, sets
``::clock_tree_built``, sources the constraints from the project's root,
propagates every clock and reads the SPEF once more before it times. It
writes what the timer holds to ``effective.sdc`` and records the register
that was chosen. That register differs between corners in every level and
mode, so the written constraints differ too.

We do the same in ``flow/handoff/resolve_sdc.tcl``, one session per level,
mode and corner, on the final DEF and the layout flow's corner SPEF, and
end with ``write_sdc -no_timestamp -digits 6``. Line for line, the twelve
files equal sign-off's ``effective.sdc`` of the same session. The only
exceptions are the loads, which sign-off writes in fF (10.000000) and we in
the Liberty's pF (0.010000), and the partition's fast corner in both
modes, where all 1,102 budget lines name another register. Sign-off chose
``g_bank[5].u_bank.victim_row[14]`` there and we chose
``u_victim_table.g_bank[4].exposure_q[3][15]``. With sign-off's own SPEF
the session picks sign-off's register. With ours, whose values are scaled
before they are written rather than by the file's unit, the two trade
places::

    sign-off SPEF  victim_row[14] 0.671904 ns, off 0.00344 ps   exposure_q[3][15] 0.671911 ns, off 0.00378 ps
    hand-off SPEF  victim_row[14] 0.671903 ns, off 0.00407 ps   exposure_q[3][15] 0.671911 ns, off 0.00406 ps

The two clock arrivals differ by 0.007 to 0.008 ps, which moves no budget
by more than that. We kept the hand-off's own SPEF, since the delivered
files are read with it.

The session runs in openroad, as sign-off's does. ``sdc.tcl`` defines
``at_mean_arrival`` a second time for the router, which lacks OpenSTA's
inner ``set_input_delay_cmd``, and that definition measures the arrivals
another way. In the router the partition's functional mode at the slow
corner got ``u_victim_table.g_bank[2].exposure_q[0][14]`` where sign-off
has ``u_ctrl.refresh_timer[10]``.

``flow/handoff/deliver_sdc.py`` then puts the files of each mode into the
level's folder: one ``LEVEL.MODE.sdc`` where the three corners came out the
same, and otherwise ``LEVEL.MODE.CORNER.sdc`` for each corner. No level or
mode came out the same, so each folder holds six files, listed in its
manifest. The single-file branch was tried only on three copies of one
file, and fails on an empty one. Each file starts with comment lines that
name its source, mode and corner and the files to read it with::

    # turriff_rhe, scan shift, fast corner (1.32 V, -40 C, minimum RC)
    # Written by make handoff from constraints/turriff_rhe.shift.sdc. The timer read that file on the
    # final layout with this corner's Liberty and SPEF and its clocks propagated, and wrote back what
    # it held. Each port budget counts from the clock pin that -reference_pin names, that of the
    # register chosen nearest the mean clock arrival at the registers of its clock.
    # Read it with turriff_rhe.v and turriff_rhe_fast.spef, and the partition's rhe_channel_fast.lib.
    # Times are in ns and capacitances in pF. The reasons for the exceptions are in the source file.

The check
---------

``handoff-sdc-check``, which ``handoff-check`` now runs first, reads each
delivered file into a fresh ``sta`` session (``flow/handoff/sdc_slack.tcl``)
with the hand-off's own netlist, the SPEF of the file's corner and, at the
top, the partition's Liberty of that corner, as sign-off times the top. The
netlist, SPEF and Liberty files are byte copies of ``final.v``,
``final.CORNER.spef`` and ``views/rhe_channel_CORNER.lib``. The session
starts with ``-no_init`` and refuses a file that sources anything or names
the sign-off procedures, and fails if those procedures exist after
reading. Traced once with ``strace`` on the top's functional slow file, it
opened the three kit Liberty files, the partition's Liberty, the SDC, the
netlist, the SPEF, its own two scripts and the table that it wrote, and
no file under ``/opt/signoff``. It sets nothing beyond the file. The
timer's defaults (on-chip variation, recovery, removal and gating checks)
are those that sign-off sets itself.

The session writes the worst slack at every endpoint, setup and hold, with
the startpoint of that path, as sign-off's session records it in
``sta.tsv``. ``check_views.py sdc`` groups the port paths as sign-off
reports them, by check. Paths from input ports are grouped by the check at
their endpoint (setup, hold, recovery, removal), and paths to output ports
by their own check (output setup, output hold, and setup where a
``set_max_delay`` bounds the port). It fails on a group or endpoint that
only one side has, on a difference over 0.010 ns in a group's worst slack
or at any endpoint, and on a table that cannot be read whole. It also
checks its sign-off figures against ``report.json``: the whole setup and
hold slack of the mode and corner, and the output setup and output hold
items. Each DEF and the top's partition Liberty must have the SHA-256 that
sign-off recorded.

Port groups
-----------

The worst slack of each port group in sign-off's session and on the
delivered file alone, at each level, mode and corner:

===========  =====  ======  ====================  =========  =============  ==============  ===============
Level        Mode   Corner  Port group            Endpoints  Sign-off (ns)  Delivered (ns)  Difference (ns)
===========  =====  ======  ====================  =========  =============  ==============  ===============
rhe_channel  func   slow    inputs hold           182        0.238914       0.238913        -0.000001
rhe_channel  func   slow    inputs recovery       1          1.546248       1.546249        +0.000001
rhe_channel  func   slow    inputs removal        1          0.667522       0.667522        +0.000000
rhe_channel  func   slow    inputs setup          182        1.310656       1.310656        +0.000000
rhe_channel  func   slow    outputs output hold   347        0.363331       0.363332        +0.000001
rhe_channel  func   slow    outputs output setup  347        0.898577       0.898577        +0.000000
rhe_channel  func   typ     inputs hold           182        0.117210       0.117210        +0.000000
rhe_channel  func   typ     inputs recovery       1          1.981588       1.981588        +0.000000
rhe_channel  func   typ     inputs removal        1          0.385474       0.385474        +0.000000
rhe_channel  func   typ     inputs setup          182        1.857038       1.857038        +0.000000
rhe_channel  func   typ     outputs output hold   347        0.209493       0.209493        +0.000000
rhe_channel  func   typ     outputs output setup  347        1.597910       1.597910        +0.000000
rhe_channel  func   fast    inputs hold           182        0.051227       0.051233        +0.000006
rhe_channel  func   fast    inputs recovery       1          2.211268       2.211260        -0.000008
rhe_channel  func   fast    inputs removal        1          0.246712       0.246718        +0.000006
rhe_channel  func   fast    inputs setup          182        2.153506       2.153499        -0.000007
rhe_channel  func   fast    outputs output hold   347        0.127832       0.127825        -0.000007
rhe_channel  func   fast    outputs output setup  347        1.993119       1.993126        +0.000007
rhe_channel  shift  slow    inputs hold           182        0.238914       0.238913        -0.000001
rhe_channel  shift  slow    inputs recovery       1          13.655651      13.655651       +0.000000
rhe_channel  shift  slow    inputs removal        1          0.667522       0.667522        +0.000000
rhe_channel  shift  slow    inputs setup          182        13.420060      13.420060       +0.000000
rhe_channel  shift  slow    outputs output hold   322        0.363349       0.363349        +0.000000
rhe_channel  shift  slow    outputs output setup  322        13.008087      13.008088       +0.000001
rhe_channel  shift  typ     inputs hold           182        0.117210       0.117210        +0.000000
rhe_channel  shift  typ     inputs recovery       1          14.090991      14.090992       +0.000001
rhe_channel  shift  typ     inputs removal        1          0.385474       0.385474        +0.000000
rhe_channel  shift  typ     inputs setup          182        13.966440      13.966441       +0.000001
rhe_channel  shift  typ     outputs output hold   322        0.209457       0.209457        +0.000000
rhe_channel  shift  typ     outputs output setup  322        13.707271      13.707271       +0.000000
rhe_channel  shift  fast    inputs hold           182        0.051227       0.051233        +0.000006
rhe_channel  shift  fast    inputs recovery       1          14.320667      14.320661       -0.000006
rhe_channel  shift  fast    inputs removal        1          0.246712       0.246718        +0.000006
rhe_channel  shift  fast    inputs setup          182        14.262906      14.262899       -0.000007
rhe_channel  shift  fast    outputs output hold   322        0.127853       0.127846        -0.000007
rhe_channel  shift  fast    outputs output setup  322        14.102430      14.102441       +0.000011
turriff_rhe  func   slow    inputs hold           691        0.294000       0.293999        -0.000001
turriff_rhe  func   slow    inputs recovery       6          6.592140       6.592140        +0.000000
turriff_rhe  func   slow    inputs setup          750        2.316400       2.316398        -0.000002
turriff_rhe  func   slow    outputs output hold   1095       0.202508       0.202507        -0.000001
turriff_rhe  func   slow    outputs output setup  1095       2.425573       2.425574        +0.000001
turriff_rhe  func   slow    outputs setup         24         2.982479       2.982479        +0.000000
turriff_rhe  func   typ     inputs hold           691        0.152315       0.152315        +0.000000
turriff_rhe  func   typ     inputs recovery       6          6.872217       6.872218        +0.000001
turriff_rhe  func   typ     inputs setup          751        2.715852       2.715852        +0.000000
turriff_rhe  func   typ     outputs output hold   1095       0.142196       0.142196        +0.000000
turriff_rhe  func   typ     outputs output setup  1095       2.804059       2.804060        +0.000001
turriff_rhe  func   typ     outputs setup         24         4.669373       4.669373        +0.000000
turriff_rhe  func   fast    inputs hold           690        0.071203       0.071203        +0.000000
turriff_rhe  func   fast    inputs recovery       6          7.022857       7.022857        +0.000000
turriff_rhe  func   fast    inputs setup          751        2.946194       2.946195        +0.000001
turriff_rhe  func   fast    outputs output hold   1095       0.092757       0.092758        +0.000001
turriff_rhe  func   fast    outputs output setup  1095       3.012924       3.012923        -0.000001
turriff_rhe  func   fast    outputs setup         24         5.627837       5.627838        +0.000001
turriff_rhe  shift  slow    inputs hold           24         1.806482       1.806480        -0.000002
turriff_rhe  shift  slow    inputs recovery       6          39.320142      39.320143       +0.000001
turriff_rhe  shift  slow    inputs setup          664        24.583407      24.583408       +0.000001
turriff_rhe  shift  slow    outputs output hold   24         0.949466       0.949467        +0.000001
turriff_rhe  shift  slow    outputs output setup  24         26.305349      26.305350       +0.000001
turriff_rhe  shift  slow    outputs setup         1095       37.553804      37.553805       +0.000001
turriff_rhe  shift  typ     inputs hold           24         1.086940       1.086940        +0.000000
turriff_rhe  shift  typ     inputs recovery       6          39.600216      39.600218       +0.000002
turriff_rhe  shift  typ     inputs setup          664        26.229731      26.229732       +0.000001
turriff_rhe  shift  typ     outputs output hold   24         0.531542       0.531542        +0.000000
turriff_rhe  shift  typ     outputs output setup  24         27.313860      27.313860       +0.000000
turriff_rhe  shift  typ     outputs setup         1095       38.454594      38.454595       +0.000001
turriff_rhe  shift  fast    inputs hold           24         0.686025       0.686026        +0.000001
turriff_rhe  shift  fast    inputs recovery       6          39.750859      39.750860       +0.000001
turriff_rhe  shift  fast    inputs setup          664        27.112552      27.112553       +0.000001
turriff_rhe  shift  fast    outputs output hold   24         0.313417       0.313417        +0.000000
turriff_rhe  shift  fast    outputs output setup  24         27.891584      27.891581       -0.000003
turriff_rhe  shift  fast    outputs setup         1095       38.964512      38.964513       +0.000001
===========  =====  ======  ====================  =========  =============  ==============  ===============

The worst difference in a port group is 0.000011 ns in the partition
(output setup, shift, fast) and 0.000003 ns at the top (output setup,
shift, fast). The endpoint counts of a group can move between corners,
since an endpoint joins the input groups when its worst path starts at an
input port.

All endpoints
-------------

Each session's slack at every endpoint, counted once for setup and once
for hold, and its whole setup and hold slack:

===========  =====  ======  =========  ==========  ==========  =========  ==========  ============  ================================================================
Level        Mode   Corner  Slacks     Setup (ns)  Difference  Hold (ns)  Difference  Largest (ns)  At endpoint
===========  =====  ======  =========  ==========  ==========  =========  ==========  ============  ================================================================
rhe_channel  func   slow    30160      0.359639    +0.000000   0.238914   -0.000001   -0.000013     ``u_regs.rsp_data[6]$_DFF_PP0_/D``, setup
rhe_channel  func   typ     30160      1.597910    +0.000000   0.117210   +0.000000   +0.000001     ``u_rd_tag.head_random[20]$_DFFE_PP0P_/RESET_B``, removal
rhe_channel  func   fast    30160      1.993119    +0.000007   0.051227   +0.000006   -0.000017     ``u_regs.override_phy[9][1]$_DFFE_PP0P_/SCD``, setup
rhe_channel  shift  slow    20390      13.008087   +0.000001   0.238914   -0.000001   -0.000014     ``u_regs.rsp_data[6]$_DFF_PP0_/D``, setup
rhe_channel  shift  typ     20390      13.707271   +0.000000   0.117210   +0.000000   +0.000002     ``u_victim_table.g_bank[5].row_q[2][16]$_DFFE_PP0P_/SCD``, setup
rhe_channel  shift  fast    20390      14.102430   +0.000011   0.051227   +0.000006   -0.000038     ``u_wr_data.wrdata[72]$_DFF_PP0_/D``, setup
turriff_rhe  func   slow    18572      0.918908    -0.000001   0.202508   -0.000001   -0.000122     ``u_trace_pipe.out_data[50]$_DFF_PP0_/D``, setup
turriff_rhe  func   typ     18572      2.715852    +0.000000   0.142196   +0.000000   +0.000001     ``u_result_buffer.captured[2][31]$_DFF_PP0_/D``, setup
turriff_rhe  func   fast    18572      2.946194    +0.000001   0.071203   +0.000000   -0.000057     ``u_result_buffer.captured[2][19]$_DFF_PP0_/D``, hold
turriff_rhe  shift  slow    12115      13.451487   +0.000004   0.437189   +0.000000   -0.000506     ``scan_out[3]``, output hold
turriff_rhe  shift  typ     12115      15.611382   +0.000001   0.253269   +0.000000   +0.000002     ``u_command_fifo.storage[6][4]$_DFFE_PP0P_/SCD``, setup
turriff_rhe  shift  fast    12115      16.827020   +0.000000   0.135911   +0.000000   +0.000057     ``scan_lockup_3_1/D``, latch setup
===========  =====  ======  =========  ==========  ==========  =========  ==========  ============  ================================================================

The largest difference at one endpoint is 0.000038 ns in the partition
and 0.000506 ns at the top, on ``scan_out[3]`` in shift at the slow
corner, well inside the tolerance. Every endpoint was found on both sides.
We put the small differences down to the written digits of the SPEF, since
sign-off times its own extraction scaled by the SPEF unit, and the
partition's fast corner also to its other reference register.

The spoiled file
----------------

The check then copies ``turriff_rhe.func.slow.sdc`` with the maximum input
delay of ``trace_in_data[10]``, the port of the worst input setup path,
moved from 4.400000 to 4.415000 ns, times it the same way and must fail::

    sdc: inputs setup, 750 endpoints: sign-off 2.316400, delivered 2.301398, difference -0.015002 ns
    sdc: inputs setup: sign-off 2.316400, delivered 2.301398 ns
    sdc: u_trace_pipe.stage_data[10]$_DFF_PP0_/D setup from trace_in_data[10]: sign-off 2.316400, delivered 2.301398 ns
    sdc: FAIL, 2 differences

Other bad inputs were tried once by hand on the top's functional slow
table, and each failed: a line added to the table (``cannot check:
...:6: unread line 'garbage line'``), the output rows taken out
(``outputs output hold: found by sign-off only``, 2,193 differences), the
last line cut off (``not a whole table of endpoint slacks``), the
partition's DEF given as the judged layout (``build/rhe_channel/final.def
is not the file that sign-off judged``), and the repository's own
``constraints/turriff_rhe.func.sdc`` read in place of a delivered file::

    Error: sdc_slack.tcl, 16 constraints/turriff_rhe.func.sdc needs more than a timer: source /opt/signoff/sdc.tcl

Run times
---------

On three threads, one session at a time, with the other steps of
``make handoff-levels`` as before:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - partition: constraints written back, two modes at three corners
     - 153
   * - top: constraints written back, two modes at three corners
     - 91
   * - check: twelve files timed alone and compared
     - 216
   * - check: the spoiled file
     - 14
   * - all of ``make handoff-levels``
     - 527

A partition session spends most of its 21 to 31 s reading the DEF and the
SPEF. The router took 2 s for the same work, but with the other
definition of the procedures.

Open
----

- ``make handoff`` now needs sign-off's runs of the same layouts in
  ``build/signoff/``. A hand-off from a clean clone without ``make
  signoff`` stops at the check, which is meant, but the hand-off no longer
  stands alone.
- Only the slack checks are compared. Pulse width, slew, capacitance and
  fanout, which sign-off also reads from these constraints, are not.
- The input groups follow the startpoint of each endpoint's worst path, as
  sign-off records it. An input whose paths are never the worst at any
  endpoint is compared only through those endpoints' slack.
- The files were read only by the timer of this machine (``sta`` 3.1.0 and
  openroad 26Q2). No other timer was tried, and no chip-level use of them.
- The comments of the source constraints, which give the reason for each
  exception, are not carried into the delivered files. Their headers name
  the source file.
- The files name registers of these layouts, and the check only compares
  them with the sign-off runs found in the build folder.


Both speed grades
-----------------

The layout of each level is now built once, at DDR3-1333, and signed off at
both grades, but ``make handoff`` still resolved the functional constraints
with the grade file of the build alone. A chip team that runs the block at
1,100 MT/s had no file for it. The hand-off now delivers the functional
constraints once per grade and the scan shift constraints once, with the
grade in the file name::

    LEVEL.func_1100.CORNER.sdc    LEVEL.func_1333.CORNER.sdc    LEVEL.shift.CORNER.sdc

Each functional file is resolved from its grade file and the level's
functional file, and its header names the grade and the dfi_clk period,
which ``deliver_sdc.py`` checks against the grade file. Shift reads no
grade variable, and its header says that it serves both grades. The
script decides this from the source itself, so a shift file that one day
reads ``$dfi_period`` would be looked for per grade and fail until the
rules deliver it so. ``handoff-sdc-check`` compares each grade's functional
files with the sign-off runs of that grade (``rhe_channel`` and
``turriff_rhe`` for 1,100 MT/s, ``rhe_channel_1333`` and
``turriff_rhe_1333`` for DDR3-1333) and the shift files with both. It
also compares the clock periods in the file with those that sign-off
records in ``report.json``, so a file of the wrong grade fails on its
period as well as on its slacks.

Runs
~~~~

The four sign-off runs came first, one after the other on three threads,
on the layouts in the build folder::

    signoff run signoff/CONFIGURATION.toml -j 3 --only slack --out build/signoff/CONFIGURATION

``--only slack`` leaves everything the check reads: the sessions'
``sta.tsv`` under ``timing/MODE/CORNER``, and in ``report.json`` the
slack figures, the output setup and hold items, the clock periods and the
SHA-256 of the inputs. The slack check passed in all four (42 of 42 items
in the partition's runs, 45 of 45 in the top's), in 204, 170, 82 and 84 s.

``make -n handoff-levels`` listed no layout stage. Run handoff_grades_a
was one ``make handoff-levels`` at commit 1a79582 and handoff_grades_b one
at f5d4e78, both with a clean work tree, and both passed with the same
figures. The tables are those of handoff_grades_b, whose manifests name
f5d4e78, clean::

    manifest: 21 files in build/handoff/rhe_channel, commit f5d4e788c23f, clean
    manifest: 22 files in build/handoff/turriff_rhe, commit f5d4e788c23f, clean
    handoff-sdc-check: PASS
    handoff-check: PASS

Results
~~~~~~~

Each delivered file against each sign-off run that it was compared with.
The setup and hold columns are sign-off's worst slack of the session.
*Group* is the largest difference of the delivered file's worst slack
from sign-off's over the port groups and both whole-session figures, and
*Endpoint* the largest at any single endpoint. The tolerance is 0.010 ns.

===========  =====  =====  ======  ================  =========  ==========  =========  ==========  =============
Level        Grade  Mode   Corner  Sign-off run      Endpoints  Setup (ns)  Hold (ns)  Group (ns)  Endpoint (ns)
===========  =====  =====  ======  ================  =========  ==========  =========  ==========  =============
rhe_channel  1100   func   slow    rhe_channel           30160    0.850141   0.194285   +0.000001   -0.000008
rhe_channel  1100   func   typ     rhe_channel           30160    1.554452   0.106837   +0.000000   +0.000001
rhe_channel  1100   func   fast    rhe_channel           30160    1.932128   0.044292   +0.000001   -0.000004
rhe_channel  1333   func   slow    rhe_channel_1333      30160    0.147863   0.194285   +0.000001   -0.000008
rhe_channel  1333   func   typ     rhe_channel_1333      30160    1.083852   0.106837   +0.000000   +0.000001
rhe_channel  1333   func   fast    rhe_channel_1333      30160    1.461528   0.044292   +0.000001   -0.000004
rhe_channel  -      shift  slow    rhe_channel           20390   12.959539   0.194285   +0.000003   -0.000010
rhe_channel  -      shift  slow    rhe_channel_1333      20390   12.959539   0.194285   +0.000003   -0.000010
rhe_channel  -      shift  typ     rhe_channel           20390   13.663850   0.106837   +0.000001   +0.000002
rhe_channel  -      shift  typ     rhe_channel_1333      20390   13.663850   0.106837   +0.000001   +0.000002
rhe_channel  -      shift  fast    rhe_channel           20390   14.041534   0.044292   -0.000003   +0.000008
rhe_channel  -      shift  fast    rhe_channel_1333      20390   14.041534   0.044292   -0.000003   +0.000008
turriff_rhe  1100   func   slow    turriff_rhe           18572    1.754158   0.172252   -0.000002   -0.000193
turriff_rhe  1100   func   typ     turriff_rhe           18572    2.754577   0.089334   +0.000000   +0.000001
turriff_rhe  1100   func   fast    turriff_rhe           18572    2.959775   0.049529   -0.000001   +0.000008
turriff_rhe  1333   func   slow    turriff_rhe_1333      18572    0.520357   0.172252   -0.000002   -0.000193
turriff_rhe  1333   func   typ     turriff_rhe_1333      18572    1.778401   0.089334   +0.000001   +0.000001
turriff_rhe  1333   func   fast    turriff_rhe_1333      18572    2.081460   0.049529   +0.000001   +0.000004
turriff_rhe  -      shift  slow    turriff_rhe           12107   15.230864   0.424918   -0.000012   -0.000187
turriff_rhe  -      shift  slow    turriff_rhe_1333      12107   15.230864   0.424918   -0.000012   -0.000187
turriff_rhe  -      shift  typ     turriff_rhe           12107   16.687743   0.250031   +0.000001   +0.000002
turriff_rhe  -      shift  typ     turriff_rhe_1333      12107   16.687743   0.250031   +0.000001   +0.000002
turriff_rhe  -      shift  fast    turriff_rhe           12107   17.488812   0.131132   -0.000008   +0.000009
turriff_rhe  -      shift  fast    turriff_rhe_1333      12107   17.488812   0.131132   -0.000008   +0.000009
===========  =====  =====  ======  ================  =========  ==========  =========  ==========  =============

All 24 comparisons passed. The largest difference at one endpoint is
0.000193 ns, at ``u_sequencer.response_in_data[22]`` in the top's slow
corner, and no group is off by more than 0.000012 ns. Hold and the shift
figures are the same at both grades, as they should be on one layout. The
functional files of the two grades differ only in what the grade file sets:
the period, the setup uncertainty, at the top the maximum delays of one
dfi_clk period (``dfi_rst_n``, ``scan_out`` and the dfi_clk and host_clk
crossings) and in the partition the north-edge budgets of 60% of the
period (4.363200 against 3.600000 ns). Both grades name the same reference
register at every corner, and it is the one that sign-off chose in every
report.

Spoiled inputs
~~~~~~~~~~~~~~

The spoiled input delay now goes into ``turriff_rhe.func_1333.slow.sdc``
and is compared with ``turriff_rhe_1333``. The check failed on it as
before::

    sdc: u_trace_pipe.stage_data[10]$_DFF_PP0_/D setup from trace_in_data[10]: sign-off 2.485180, delivered 2.470180 ns
    sdc: FAIL, 1 differences

The group line is missing because ``trace_in_data[10]`` no longer carries
the worst input setup path on this layout (that is 1.394952 ns). A second
test compares the 1,100 MT/s file's slow table with the DDR3-1333 run,
which must fail too::

    sdc: dfi_clk period: sign-off 6.000000, delivered 7.272000 ns
    sdc: inputs setup: sign-off 1.394952, delivered 2.348061 ns
    sdc: outputs output setup: sign-off 1.214405, delivered 2.448205 ns
    sdc: FAIL, 6497 differences

We also tried a few bad inputs by hand on the work files of
handoff_grades_a, and each failed. With the two grade files swapped,
``deliver_sdc.py`` stopped on ``rhe_channel.func_1100.slow.sdc: dfi_clk
period 7.272, grade file 6.0``. With one grade left out it stopped on the
list of grades, and with ``rhe_channel.func_1333.typ.sdc`` removed it
reported the file ``missing or empty``. A copy of the partition's shift
file whose period read ``$dfi_period`` was looked for as
``rhe_channel.shift_1100.slow.sdc`` and failed. ``manifest.py`` refused a
folder holding a file of the old name, ``rhe_channel.func.slow.sdc``.

Views at the two grades
~~~~~~~~~~~~~~~~~~~~~~~

The top's models (``flow/handoff/top_views.tcl``) and the partition's
views (``flow/channel/views.tcl``) read the grade file. To see what it
changes, we wrote both at both grades into a scratch folder
(``build/grade_views``), from the same final layouts and corner SPEF, the
partition's through its own script with the build folder linked in, and the
top's on the partition's views of the same grade. The views at DDR3-1333
were byte for byte those of the build, and the abstracts were the same at
both grades. The Liberty models differ in one value, the dfi_clk
``minimum_period``, which the model takes as the worst register path plus
the clock's setup uncertainty. It is 0.0382 ns lower at DDR3-1333, which is
0.2182 - 0.180:

=========  ======  ==========  =========  ==========
Model      Corner  1,100 MT/s  DDR3-1333  Difference
=========  ======  ==========  =========  ==========
partition  slow    5.89080     5.85260    0.03820
partition  typ     3.79750     3.75930    0.03820
partition  fast    2.47787     2.43967    0.03820
top        slow    5.51784     5.47964    0.03820
top        typ     3.36938     3.33118    0.03820
top        fast    2.24559     2.20739    0.03820
=========  ======  ==========  =========  ==========

Besides these, one pulse-width value of the partition's typical model
moved in its last digit (0.25957 against 0.25958 ns). We therefore
deliver one set of views for both grades, the one that the layout flow
writes and that sign-off judged at both grades. The manifests and the
integration notes say so. A chip timer at 1,100 MT/s reads a minimum
period 0.038 ns lower than a model of that grade would give, against
1.38 ns of room under 7.272 ns.

Before and after
~~~~~~~~~~~~~~~~

==============================================  ==============  ======================
Item                                            Before          After
==============================================  ==============  ======================
Delivered SDC files per level                   6, one grade    9, both grades
Files in the folders, partition / top           18 / 19         21 / 22
Sessions resolving constraints, both levels     12              18
Delivered files compared with sign-off          12              24 comparisons of 18
Failing tests of the SDC check                  1               2
``make handoff-levels`` on three threads        527 s           786 s
==============================================  ==============  ======================

The time went to the partition's written-back constraints (297 s for nine
sessions), the top's (124 s) and the check (304 s for eighteen files,
13 s for the spoiled one).

Open
~~~~

- ``make handoff`` itself was not run, only ``handoff-levels`` on the
  layouts that the sign-off runs above judged. Those runs were
  ``--only slack``. No whole sign-off run was made for this change.
- The model against flat comparison (``handoff-check``) runs at the
  layout's grade only, DDR3-1333. It was not run at 1,100 MT/s.
- The views' grade dependence was measured once, by hand, and is not
  checked by ``make handoff``.
- The top's model gives dfi_clk a minimum period of 5.480 ns at the slow
  corner, below the partition's own 5.853 ns, so it does not carry the
  partition view's limit. Both grades' periods lie above either figure,
  but a chip timer that relies on the top's model alone for the period
  check would miss the partition's.
- The top's sign-off at 1,100 MT/s reads partition views written at
  DDR3-1333, as the committed configuration asks. Only their minimum
  period is affected, by 0.038 ns.
