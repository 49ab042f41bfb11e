Testbench at DDR3-1333
======================

The release 1.1 testbench run at a dfi_clk period of 6.000 ns passed 11 of
its 12 runs. ``test=refresh`` failed with ``refresh: ch0 register 047 reads
0, expected nonzero``, the REOPEN_COUNT check of channel 0. This record gives
the cause of that failure and two faults of the design that the runs at the
DDR3-1333 timings found once the bench programmed them.

What was run: the release 1.1 bench binary of sign-off at ``+period_ns=6.0``
and ``7.272``; the same RTL with a display of every read-phase PRE, REF and
flip-log state change of each channel (a scratch copy, not committed); the
bench of commit ``acb8a4e`` on the RTL before and after each fix, all twelve
runs at both periods. The bench was built by the simulator the way sign-off
builds it (``tb/README.rst``, Running by hand).

REOPEN_COUNT in the refresh run
-------------------------------

The refresh case reads channel 0's whole-row flip (1,024 records) while the
host pauses for 50 us, with a REF due every 300 DFI cycles. The flip log
fills, the row is closed for the full log and opened again once the log holds
fewer than 128 records. REOPEN_COUNT counts rows closed in the read phase for
the open limit or a full flip log (*Turriff-RHE interface*, registers), so a
row that a REF closes is not counted, even if the log then fills and holds it
closed.

.. list-table:: Channel 0 in the read phase of the release 1.1 refresh case
   :header-rows: 1

   * - dfi_clk
     - What happened at each fill of the flip log
     - REOPEN_COUNT
   * - 7.272 ns
     - log full at 30,227 ns with the row open, closed for it at 30,285 ns;
       again at 35,594 / 35,608 ns
     - 2
   * - 6.000 ns
     - a REF closed the row at 25,456 ns, and its buffered beats filled the
       log at 25,642 ns; again REF at 32,638 ns, log full at 32,746 ns
     - 0

The design does what the interface says. The check depends on where the REFs
fall against the fills, and that moves with the ratio of dfi_clk to host_clk
and with any change of latency. With a whole row flipped, a beat carries 128
records and the mismatch buffer holds two, so a REF that closes the row leaves
up to 256 records to fill the log behind it.

The DDR3-1333 refresh case keeps the scenario and spreads the flips instead:
16 flips in each of 64 beats of two victim rows of channel 0 (2,048
records), so that at most 32 records follow a REF's close. Counted closes in
channel 0 over the refresh run, from the display build at periods around each
grade:

.. list-table:: Counted closes (REOPEN_COUNT) and closes by a REF, channel 0
   :header-rows: 1

   * - Case
     - dfi_clk (ns)
     - Counted
     - By a REF
   * - DDR3-1333
     - 5.95, 5.97, 5.99, 6.00, 6.01, 6.03, 6.05
     - 22, 24, 30, 32, 25, 26, 16
     - 21, 22, 30, 18, 20, 22, 27
   * - 1,100 MT/s (release 1.1)
     - 7.20, 7.24, 7.272, 7.30, 7.34
     - 1, 2, 2, 2, 4
     - 5, 5, 5, 4, 5

Weakness: the 1,100 MT/s refresh case stays byte for byte as in release 1.1,
so its check still rests on one or two fills that no REF precedes. A latency
change of the closure job can make it fail at 7.272 ns; such a failure is a
miss of that case, not of the design.

Fault 1: hammer-phase PRE on an ACT slot
----------------------------------------

With the DDR3-1333 timings the workload gave ``FIGURE activates_per_kcycle
521`` against 533. A PRE never took phase 0. At tRAS 24 nCK, a multiple of 4,
the PRE of an ACT on phase 0 also fell due on phase 0 and was moved to phase
1, 25 nCK after its ACT. That is a multiple of 5, a slot of the next tFAW
window, so the ACT there slipped by one clock and, counted from the
fourth-last ACT, every later window with it. At 1,100 MT/s ACTs fall on even
clocks and PREs 21 nCK later on odd ones, so this never happened.

In the hammer phase phase 0 carries no column command, and no REF or raw
command is decided in the same cycle as a PRE (a REF waits for every bank to
be closed, a raw command for an idle channel). A hammer-phase PRE due on
phase 0 now takes it (commit ``e5712a2``). The protocol model already
allowed a PRE on phase 0 without a column command.

Fault 2: REF after REF inside tRFC
----------------------------------

With fault 1 fixed, ``test=refresh`` at 6.000 ns failed in channel 3 with
``tRFC: REF 128 nCK after REF``. Channel 3 holds its due REF through the
hammer phase and sends it when the phase ends; the refresh timer, which runs
on, fell due 32 cycles later and the second REF went out, since only the
banks' tRP and tRC gated a REF. The activate loop's tRFC countdown now gates
the REF and RAW_CMD decisions too (commit ``87ea9d9``). At 7.272 ns no run had
met this.

Before and after
----------------

.. list-table:: The twelve runs (pass count), and the workload figure
   :header-rows: 1

   * - Bench and RTL
     - 7.272 ns
     - 6.000 ns
     - ACTs per 1,000 cycles at 6.000 ns
   * - release 1.1 bench and RTL
     - 12
     - 11 (refresh)
     - 571, at the release 1.1 timings (tRRD 6, tFAW 28 nCK) that a
       DDR3-1333 device refuses
   * - both-grade bench, release 1.1 RTL
     - 12
     - 11 (workload)
     - 521
   * - both-grade bench, fault 1 fixed
     - 12
     - 11 (refresh, fault 2)
     - 533
   * - both-grade bench, both faults fixed
     - 12
     - 12
     - 533

At 7.272 ns the both-grade bench printed the same lines as the release 1.1
bench in every run, on the release 1.1 RTL. With the fixes only the remap
run's cycle count moved (4,717 DFI cycles for 4,771), because the repair
case's PREs (tRAS 4 nCK) now take phase 0 in the hammer phase.

The bench's new checks were each seen to fail on a bad input in a scratch
copy: the release 1.1 repair case at 6.000 ns (tFAW, tRAS, tRC and tRRD
errors against the DDR3-1333 minimums), the release 1.1 MR0 value at 6.000
ns (``MR0 0520 sets no CL 9 and WR 10 for DDR3-1333``), a period of 6.500 ns
(``no speed grade``), and the release 1.1 RTL's workload (521, under 533).

Not run here: gate-level runs, coverage and mutants at either grade (sign-off
and CI run them), and the saturation run at DDR3-1333, whose case is written
but whose make target runs the 1,100 MT/s grade only.

Sign-off's bench check on all four configurations
-------------------------------------------------

``signoff run signoff/NAME.toml -j 2 --only lock,design,bench`` on
``rhe_channel``, ``turriff_rhe``, ``rhe_channel_1333`` and
``turriff_rhe_1333`` passed at commit ``fb9f5a0`` and again at commit
``ce8bef8``, whose packet run at DDR3-1333 also reads the timing registers'
reset values before the bring-up writes them. At ``ce8bef8``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Bench items
     - activates_per_kcycle
     - bench_cycles
   * - ``rhe_channel``
     - SIGNOFF PARTIAL, lock, design and bench pass
     - 15 of 15
     - 571
     - 9,613
   * - ``turriff_rhe``
     - same
     - 18 of 18
     - 571
     - 9,613
   * - ``rhe_channel_1333``
     - same
     - 15 of 15
     - 533
     - 10,282
   * - ``turriff_rhe_1333``
     - same
     - 18 of 18
     - 533
     - 10,282

The new reset-value read was seen to fail on a bad design: in the partition's
mutation check at DDR3-1333, mutant 31 (tRRD never reset) survived on the bench
of ``fb9f5a0`` and was caught by ``test=packet`` on that of ``ce8bef8``
(``runs/ci_time.rst``).
