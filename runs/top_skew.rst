Top dfi_clk skew across the hierarchy, and an ECO stage at the top
==================================================================

``signoff_call8`` (commit ``1374970``) gave SIGNOFF PASS on all four
configurations, but its own check of the top's clock targets
(``make top-targets``, ``flow/report_clock.py``) read a dfi_clk skew with
SRAM pins across the hierarchy of 0.866 ns at the slow corner, against the
0.8 ns of the requirements (*Targets*, skew). This record gives the
diagnosis, the change to the top's clock tree stage, and the ECO stage
that the change then needed. The partition was not touched: its layout,
views and table of clock sinks are those of ``signoff_call8``.

The miss
--------

Arrivals at the slow corner on the routed top of ``signoff_call8``, each
taken midway between early and late as the check takes them (from
``reports/clock_sinks_dfi.tsv``):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ns)
   * - Top registers (1,964)
     - 2.936 to 3.025
   * - Top SRAM clock pins (result buffer, A_CLK)
     - 2.742 to 2.972
   * - Partition registers, u_channel0 and u_channel3
     - 2.490 to 2.652
   * - Partition registers, u_channel1 and u_channel2
     - 2.615 to 2.777
   * - Partition SRAM clock pins, u_channel0 and u_channel3
     - 2.159 to 2.355
   * - Partition SRAM clock pins, u_channel1 and u_channel2
     - 2.284 to 2.479

So the skew was the latest top register against the earliest SRAM clock
pin of u_channel0, 3.025 - 2.159 ns. Two offsets add up there:

- The partition clocks its SRAMs 0.3 to 0.5 ns before its registers at
  the slow corner (its own table: SRAM pins 0.99 to 1.19 ns, registers
  1.32 to 1.48 ns behind its clock pin), since the SRAM read paths bind in
  the partition. That is the partition's design and was left alone.
- The top's own dfi sinks come about 0.35 ns after the partition
  registers. The DFI ports run from a partition pin straight to the die
  edge, and their budgets count from the mean arrival of the top's dfi
  registers, so each channel's DFI hold window (outputs against inputs) is
  fixed in width and only its place against the clocks moves. The tree
  stage centres the windows one clock buffer at a time; on this layout it
  put two buffers ahead of every top branch and one more at the pins of
  u_channel1 and u_channel2. Sign-off then read, at the fast corner,
  outputs / inputs of 0.138 / 0.195, 0.172 / 0.157, 0.184 / 0.144 and
  0.159 / 0.172 ns for channels 0 to 3.

Moving a partition pin later moves its SRAM pins later, and takes the same
time from that channel's DFI input hold and gives it to the outputs. The
inputs had 0.14 ns or more at sign-off, so there was room for one buffer
at each pin.

The tree stage sees the skew only on placement estimates. On
``top_mends_b`` (the layout of ``signoff_call8``), a session on the tree
stage's database read 0.827 ns, where the routed layout gave 0.866 ns,
with every arrival about 0.3 ns later on the estimate.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top_skew_a
     - After the DFI windows are centred, the tree stage estimates the
       skew with SRAM pins at the slow corner: the latest top dfi sink
       against each partition pin's arrival plus the earliest SRAM pin of
       the partition's own table. While it is over 0.72 ns (0.8 ns less
       the 0.04 ns seen between estimate and route, and as much again in
       hand), the pin of the channel with the earliest SRAM pin gets one
       more buffer, as long as that channel's DFI input hold stays at
       0.06 ns or more on the estimate (``clock_hierarchy_skew_budget``,
       ``clock_trim_input_hold_floor``)
     - Estimates 0.827, 0.823, 0.740, 0.735 and 0.688 ns: one buffer each
       at u_channel3, u_channel0, u_channel2 and u_channel1, the estimated
       input hold falling to 0.062 to 0.072 ns. Routed: skew with SRAM pins
       0.719 ns at the slow corner, 0.258 ns at the fast corner, insertion
       3.167 ns; hold repair 2.91%. Sign-off's slack check at 6.000 ns
       failed: -0.023 ns at 4 endpoints, the command FIFO's read pointer
       into ``u_sequencer.cfg_req_wdata``. At 7.272 ns it passed.
   * - top_skew_b
     - An ECO stage on the routed layout, as the partition has: the
       route's parasitics at maximum RC, setup repair by sizing only,
       decap cleared within 5 um of each sized cell, legalization, and the
       nets of the changed cells routed again
     - The repair saw 9 endpoints under 0 at maximum RC (worst
       -0.022 ns), resized seven cells (two up, five down) and, in its
       own hold step, one more; six cells end with another size than on
       the routed layout. 30 decap cells removed, 11 nets routed again, no
       router or antenna violation; flow slack on nominal RC +0.21 ns. Sign-off slack at 6.000 ns +0.058 ns, at 7.272 ns
       +1.292 ns, hold +0.051 ns. Clock figures as in top_skew_a.

The path of top_skew_a's miss starts at ``u_command_fifo.read_binary[0]``
and goes through the FIFO's read multiplexer (a ``sg13g2_nand3_1``
driving 77 fF with a 1.06 ns slew), then through five delay cells and a
buffer (1.6 ns) that hold repair placed on the multiplexer's output, which
is shared by the four channels' ``cfg_req_wdata`` flops of that bit. The
delay cells serve the shift mode, where the host-domain storage flops are
clocked well before the top's dfi flops and their paths into
``cfg_req_wdata`` are timed for hold. The same cells were in
``signoff_call8``'s layout, where the path had +0.09 ns. The flow saw
+0.16 ns on nominal RC, and sign-off's maximum RC (1.12 times the
capacitance) took 0.18 ns more, which no stage of the top's flow looked at
before this ECO stage.

DFI hold at the fast corner after the change, sign-off's slack check of
top_skew_b at 6.000 ns (ns, outputs / inputs):

.. list-table::
   :header-rows: 1

   * - Channel
     - signoff_call8
     - top_skew_b
   * - 0
     - 0.138 / 0.195
     - 0.212 / 0.114
   * - 1
     - 0.172 / 0.157
     - 0.234 / 0.090
   * - 2
     - 0.184 / 0.144
     - 0.246 / 0.077
   * - 3
     - 0.159 / 0.172
     - 0.225 / 0.099

The skew target now holds with 0.081 ns to spare, and the DFI inputs keep
0.077 ns or more of hold at the fast corner, against 0.144 ns before: the
windows are no longer centred, by design. A later partition that gives its
DFI ports more hold margin, or clocks its SRAMs less early, would give
both back.

Arrivals at the slow corner on top_skew_b's routed layout:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ns)
   * - Top registers (1,964)
     - 2.931 to 3.016
   * - Top SRAM clock pins
     - 2.734 to 2.969
   * - Partition registers, u_channel0 and u_channel3
     - 2.628 to 2.794
   * - Partition registers, u_channel1 and u_channel2
     - 2.743 to 2.905
   * - Partition SRAM clock pins, u_channel0 and u_channel3
     - 2.297 to 2.496
   * - Partition SRAM clock pins, u_channel1 and u_channel2
     - 2.412 to 2.607

Not run here: the whole sign-off of the tops and the flat timing across the
hierarchy, which the next clean call runs (``runs/signoff.rst``).
