DFI hold across the hierarchy
=============================

On the signed-off build, flat timing read 0.022 ns of hold on
``ch1_dfi_rddata_valid[0]`` at the fast corner, where sign-off of the top,
through the partition's Liberty view, read 0.071 ns on the same path. 61 of
the 520 DFI input paths were under 0.050 ns in flat timing. This run finds
where the 49 ps come from and gives the DFI paths more hold in the
partition's own repair.

What was run (run dfi_hold): the flat timing session of the signed-off
build, with the full clock-expanded path and the mean clock arrivals added;
then::

    make channel-final channel-views THREADS=4
    make top-final THREADS=4                      # stopped at global route, see below
    make flat-timing -o build/turriff_rhe/final.odb
    make channel-targets top-targets -o build/turriff_rhe/final.odb
    signoff run signoff/rhe_channel.toml --only slack,electrical --out build/so_h5

The ``-o`` keeps the top's signed-off final layout.

Cause
-----

The view is not wrong. Nearly all of the difference is the reference
register of the DFI port budget. The constraints place it with
``at_mean_arrival dfi_clk``, which counts no macro's clock pin. At the top
with views, each partition is a macro, so the mean covers the top's own 1,460
dfi_clk registers. Flat timing sees the partitions' 19,464 registers as
cells, and they sit 58 ps earlier on average:

.. list-table:: Mean dfi_clk arrival at the fast corner, midway between early and late (ns)
   :header-rows: 1

   * - Registers
     - Count
     - Mean
     - Register picked
   * - top only (sign-off with views)
     - 1,460
     - 1.3607
     - ``u_merge.in_data[189]``, early arrival 1.2924
   * - partitions only
     - 19,464
     - 1.3025
     -
   * - all (flat timing)
     - 20,924
     - 1.3065
     - ``u_channel3/u_regs.ref_count[2]``, early arrival 1.2412

The two reports of the path, split at the partition's pins (flat timing
measured at the first cell inside, so the last two rows trade about 1 ps):

.. list-table:: ``ch1_dfi_rddata_valid[0]`` hold at the fast corner (ns)
   :header-rows: 1

   * - Part
     - Sign-off, views
     - Flat timing
     - Share of the 49 ps
   * - reference register, early clock arrival
     - 1.2924
     - 1.2412
     - +51.2 ps
   * - data from the reference to the partition pin
     - 0.0467
     - 0.0470
     - -0.3 ps
   * - clock at the partition's dfi_clk pin
     - 0.6933
     - 0.6944
     - +1.1 ps
   * - inside: capture latency + hold - data delay
     - 0.5246 (view's hold arc)
     - 0.5215
     - -3.1 ps
   * - slack
     - 0.0712
     - 0.0223
     - +48.9 ps

Parasitics (sign-off extracts the top afresh, flat timing reads the flow's
corner files for both levels) and the top's clock at the partition pin
account for about 1 ps. The view is 3 ps more pessimistic than flat timing
inside the partition, and it has no driving cell in its arcs, since the
views are already written without ``set_driving_cell``. Nothing in how the
views are written was changed.

Against the partition alone the same path had 0.052 ns, 30 ps more than flat
timing. ``u_channel1`` gets the latest clock of the four copies, behind a trim
buffer, so its inputs are captured latest against the chip-wide mean. The
outputs lose up to 26 ps the same way (0.091 alone, 0.065 flat, on
``ch2_dfi_address[20]``).

Fix
---

The top cannot repair these paths: the DFI nets and their port buffers are
fixed in the port band and repair leaves them alone. The partition's route
stage now sees the DFI min input and output delays 60 ps tighter than the
constraints before its hold repair. The change sits in a small file that
the route stage sources after its flow margins. It uses the constraints' own
reference register and ``-add_delay``, so only the min value changes. Hold
repair then adds delay on the DFI paths alone, and the max delays, the
views, the final reports and sign-off keep the constraints as written.
Repair to the 0.05 ns margin gives at least 0.11 ns alone and about 0.08 ns
flat.

The first try also tightened the budget at the clock-tree stage. Global
route then left 3 congested edges at (0, 1008 to 1030) um beside the lowest
SRAM, the spot that was short of a track in the run "Partition at 53%
utilization". The clock-tree stage is left as it was, and its results came out
as before (63 hold cells, same slacks).

Results
-------

Flat timing takes the new partition with the top's signed-off layout (see
below). Flat timing has no DFI hold check in shift: the shift constraints
cut hold on every functional port.

.. list-table:: Before (the signed-off build; its sign-off figures are those of run signoff_call2) and after (run dfi_hold)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - flat, fast, func: DFI inputs, worst hold (ns)
     - 0.022 (``ch1_dfi_rddata_valid[0]``)
     - 0.078 (``ch1_dfi_rddata[106]``)
   * - flat, fast, func: DFI outputs, worst hold (ns)
     - 0.065 (``ch2_dfi_address[20]``)
     - 0.106 (``ch2_dfi_wrdata[122]``)
   * - flat, fast, func: DFI paths under 0.050 ns
     - 61 of 1,484
     - 0
   * - flat, slow, func: DFI hold in / out (ns)
     - 0.180 / 0.215
     - 0.305 / 0.358
   * - flat, fast, shift: DFI hold; worst scan_clk hold (ns)
     - not checked; 0.106
     - not checked; 0.104
   * - flat, slow, func: dfi_clk setup; DFI in / out setup (ns)
     - 0.357; 2.644 / 2.675
     - 0.420; 2.630 / 2.596
   * - partition sign-off, fast: DFI in / out hold (ns)
     - 0.052 / 0.128
     - 0.113 / 0.173
   * - partition sign-off: setup, slow / hold, fast (ns)
     - 0.360 / 0.051 (``scan_in[4]``)
     - 0.423 / 0.048 (``scan_in[4]``)
   * - partition flow, final: setup slow / hold fast (ns)
     - 0.73 / 0.06
     - 0.77 / 0.06
   * - partition hold repair (target 10%)
     - 136 cells, 1,344 um2, 0.21%
     - 519 cells, 4,124 um2, 0.65%
   * - partition dfi_clk insertion, skew: fast / slow (ns)
     - 0.697, 0.057 / 1.625, 0.181
     - 0.701, 0.061 / 1.626, 0.182
   * - top sign-off hold, fast, through the views (ns)
     - 0.071
     - not run

The route stage added 383 hold cells more per copy (1,532 on the chip), and
each copy's cell area grew by 3,002 um2. ``make channel-targets`` and
``make top-targets`` pass. The top's figures are those of its signed-off
layout, which did not change. Sign-off's slack and electrical checks pass on
the partition::

    PASS  electrical   19 of 19 items passed, 184 s
    PASS  slack        42 of 42 items passed, 185 s
    figures: period_ns=7.272 setup_slack_ns=0.42252 hold_slack_ns=0.048158

Sign-off's worst hold stays on ``scan_in[4]``, which fell from 0.051 to 0.048
ns. That is the route stage's other hold repair landing differently, not a
DFI path.

Not done or unmet
-----------------

- The top was not rebuilt. The new views change the top's synthesis, and the
  top's global route then left one congested edge at (2397.6, 1864.8) to
  (2404.8, 1872.0) um, at the south-west corner of
  ``u_result_buffer.u_sram2``, one track over the adjusted capacity, with
  free tracks left. A try that held back 5% of Metal3 in place of 10% left the
  same edge. Flat timing above therefore pairs the new partition with the
  top's signed-off layout, built on the old views. The partition's clock
  latency moved by 4 ps, and its pins and outline did not change; its
  abstract's antenna values did, and the top's antenna check was not run
  again. The top still needs a layout that routes on the new views, then
  flat timing and sign-off again.
- No top sign-off ran, and no whole partition sign-off: only its slack and
  electrical checks.
- The 60 ps is sized from this top's tree. A new top tree can move each
  copy's clock, and with it the 30 ps gap between the partition alone and
  flat timing.
- The difference in the reference register remains. At the top, sign-off
  counts the DFI budget from the top's registers, and flat timing from all
  registers. This run adds hold so that both pass; it does not say which
  reference is right.

In release 1.1
--------------

The change went into release 1.1 together with the spare cells, the decap
and the route stage's capacitance and slew margins (runs spare_decap_e for
the partition and spare_decap_f for the top). There the top
was rebuilt on the new views and routed clean, so flat timing pairs layouts
of one build:

.. list-table:: Flat timing, run spare_decap_f (ns)
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff_call2)
     - Run spare_decap_f
   * - Fast, func: DFI inputs, worst hold
     - 0.022
     - 0.097 (``ch0_dfi_rddata[2]``)
   * - Fast, func: DFI outputs, worst hold
     - 0.065
     - 0.088 (``ch3_dfi_bank[2]``)
   * - Slow, func: DFI setup, in / out
     - 2.644 / 2.675
     - 2.563 / 2.611
   * - Slow, func: worst dfi_clk setup
     - 0.357
     - 0.348
   * - Partition hold-repair area
     - 0.21%
     - 0.43%
   * - Top hold-repair area
     - 2.72%
     - 1.68%

Insertion and skew stay within their limits (dfi_clk across the hierarchy
3.005 ns and 0.451 ns with the SRAM pins, slow corner). The shift mode has
no DFI hold check, because the shift constraints cut hold on the
functional ports. The sign-off figures of both levels on these layouts are
in ``runs/spare_decap.rst`` and ``runs/signoff.rst``.
