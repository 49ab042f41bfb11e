Channel mutants
===============

The partition's mutation check (the bench tested where the channel stands as
``dut.u_channel0``) passed its bars but left seven survivors, two in the
general draw and five in control logic. Four of them changed what the
ports show and are now caught by new steps in two existing runs. The other
three are explained below. The bench still has twelve runs, and all of
them pass on the RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Bench
     - All
     - Control
   * - before
     - 93.3% (28 of 30)
     - 75% (15 of 20)
   * - after the two commits below
     - 96.7% (29 of 30)
     - 90% (18 of 20)
   * - with the neighbor finder's wait assertion (run ``ch_fn``)
     - 96.7% (29 of 30)
     - 90% (18 of 20)

The twelve runs take 13.0 s together. The invert run now simulates 203 us
instead of 119 us, and the wrlat run 35 us instead of 16 us.

The check lines of the last runs::

    PASS  bench        15 of 15 items passed, 187 s
    figures: bench_activates_per_kcycle=571 bench_reads_per_kcycle=1000 bench_cycles=9613
    PASS  mutants      2 of 2 items passed, 497 s
          pass all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
          pass control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Caught
------

Commit "Bench: wrlat run adds one-beat rows in bank 1 with tRAS 35 and tRC
57 nCK". At the default timing tRC equals tRAS + tRP and the WR to PRE time
is longer than what is left of tRAS, so neither the tRC wait nor the tRAS
wait ever decided a command. The new step writes, hammers and reads
one-beat rows in bank 1 with tRCD 5, tRP 6, tRAS 35 and tRC 57 nCK.

* Survivor 111 loses bit 5 of bank 1's tRC wait. The bank opens again
  after tRAS + tRP, and the device model reports
  ``tRC: bank 1 ACT 48 nCK after ACT``.
* Survivor 101 takes 2 nCK off bank 1's tRAS wait at a column grant when
  that wait is still the longer one. The PRE moves to phase 1, and the
  device model reports ``tRAS: bank 1 PRE 33 nCK after ACT``. This shows
  only for ACTs on some phases, which is why tRC is 1 mod 4.

Commit "Bench: invert run reads one-beat rows and a long row in channel 0,
with a limit on REOPEN_COUNT".

* Survivor 24 stops the second mismatch buffer entry from holding read
  context 0. The new step reads two inverted one-beat rows in each bank,
  so every beat fills a buffer entry for 128 cycles while banks still wait
  for a context. Context 0 is given out again while its beat waits, and the
  scoreboard gets that beat's records with the new bank
  (``unexpected or repeated record ... ch0 bank 5 row 2c40``). With one row
  per bank, as first tried, no bank was waiting when this happened.
* Survivor 94 lets a row paused for a full flip log reopen as soon as the
  log is no longer full, instead of below 128 records. One inverted row of
  1,024 records is read, and the case allows REOPEN_COUNT to rise by 1 to
  1 + (1,024 - 256) / 129 = 6 (tb/README.rst gives the rule). The design
  rises by 2, the mutant by 110.

Not caught
----------

Survivor 5 (``!cfg_valid`` stuck at 1 in ``walk_read`` of the hammer list)
cannot be seen from the top. The list's configuration port is selected only
by a hammer-list access, and the sequencer forms only LIST_WRITE accesses
(``request_address`` in ``rhe_sequencer.sv`` sets bit 8 for LIST_WRITE
alone, and REG_READ carries an 8-bit address). ``rhe_ch_regs.sv`` passes a
list write on only while the channel is not busy, that is while the phase
state is IDLE. In that state ``load_pass`` and ``bank_run`` are 0, so
``walk_valid`` is 0 and ``walk_read`` is 0 with or without the mutant. A
list read arriving at the partition's cfg port during a phase would show
it, but no host packet produces one.

Survivor 109 raises ``round_end`` of bank 4 in the read phase. In the read
phase that step also ends the entry, and ``round_end`` only clears
``first_round`` and counts ``rounds_left`` down. The next ``entry_load``
sets both again before either is read. ``first_round`` is used by the silent
skip, which needs a hammer phase and an active entry, and by the skip
counters in the cycle of a neighbor response, which still sees the old
value. ``rounds_left`` is used only to end a hammer entry. No output
changes, but the proof did not finish within its minute.

Survivor 104 (the neighbor finder's round-robin pointer moves only in
cycles without a grant) does change the ports, but only in the order of
the schedule. The pointer then sits at 0 after any idle cycle, so banks are
served in a fixed order from bank 1 up. Every timing rule, ACT count,
exposure and record stays the same, and the workload still reaches 3,200
ACTs in 5,600 cycles in every channel. The one difference we measured is in
the remap run's repair case (tRC taken as 12, tRRD 4 and tFAW 16 nCK),
where the finder limits the ACT rate. The run takes 4,931 DFI cycles
instead of 4,772, and the longest wait between two ACTs of one bank in its
hammer phase grows from 10 to 20 cycles.

The specification now states the bound that the round-robin pick gives
(section *Pipeline*): a bank that asks waits at most seven grants to other
banks. The assertion ``a_nb_wait`` in ``rhe_ch_ctrl.sv`` counts, for each
bank, the grants to other banks while its request is held, and fails at the
eighth. It stands under ``ifndef SYNTHESIS`` beside the other assertions,
with the same reset_seen guard, and changes no logic. All twelve runs pass
with it on the RTL. On a scratch copy of the RTL with the mutant's edit,
the remap run fired it 480 times from the repair case on, always for bank 7
and in all four channels, and the other eleven runs passed::

    ERROR: .../rhe_ch_ctrl.sv:708: [ProcAssertFail] concurrent assertion failed
           Time: 19115352  Scope: turriff_rhe_tb.dut.u_channel0.u_ctrl.g_nb_wait[7].a_nb_wait

No bench step was needed, because the repair case already makes a bank
wait past the bound. The mutation check still counts survivor 104,
however. It simulates the RTL as Yosys reads it, which has no assertions,
so with the mutant the remap run passes in 4,931 cycles as before. The
function run ``ch_fn`` (lock, design, bench, coverage and mutants) gave::

    PASS  bench        15 of 15 items passed, 743 s
    PASS  coverage     3 of 3 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 1150 s
          note: survivor 104 (control): rtl/rhe_ch_ctrl.sv:382: '|bank_nb_grant' inverted as the condition of 'nb_last_pick <= nb_pick_index;', in the logic of u_ctrl.nb_last_pick

The mutation check stayed at 96.667% (29 of 30) and 90% (18 of 20), with
survivors 5, 104 and 109. Coverage reached 1,250 of 1,250 lines and 461 of
464 branches. The times are longer than those above because the machine was
shared. The assertion guards the RTL in every bench and coverage run. To
catch the mutant from the ports, the bench would need a bound on the whole
ACT loop of a bank (finder, activate loop and timers), which the
specification does not give.

Runs with the new bench
-----------------------

The whole sign-off runs ``ch_whole3`` and ``top_whole3`` (``runs/signoff.rst``)
repeated every function check with this bench, gate-level runs and the
top's mutation check included. Both passed, with the partition at 96.7% and
90% and the same three survivors, and the top unchanged at 96.7% and 80%.

After the DDR3-1333 re-pipelining
---------------------------------

The re-pipelining of the read tags, the control's open timers and the
neighbor's inverse map (*Logic paths re-pipelined for 6.000 ns*) moved the
draw. The partition's check at both grades gave 96.7% of all mutants (29 of
30) and 85% of the control mutants (17 of 20), against 90% before. The three
survivors of before remain, now numbered 5, 105 and 110. One survivor is
new, at both grades::

    note: survivor 104 (control): rtl/rhe_rd_tag.sv:202: 'result_context == 2'(c)' stuck at 0, in the logic of u_rd_tag.drained_next

This is a weakness of the bench, to be fixed after release 2.0 by a better
test. The mutant ends discarding only when no tag is in flight before the
cycle's beat, not after it, so discarding lasts one cycle longer than it
should after a rewind. No beat is in flight in that cycle and no RD may be
pushed, so the first RD after the rewind can go out one DFI cycle later,
and everything after it moves with it. Every run still passes with the
mutant, because records, counters and the device model's timing checks
hold either way, and no run checks the cycle at which RDs resume after a
rewind. We found this by reading the RTL and did not
simulate the mutant. Before the change the end of discarding was taken from
the same next counts as ``in_flight``, so no single mutant changed one
without the other. A step that checks the DFI cycle of the first RD after
the last discarded beat of a rewind would catch it.
