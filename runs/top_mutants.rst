Top mutants
===========

The top's mutation check draws its mutants from the whole design, and 37
of its 50 sit in the four placed channels. The whole run ``top_whole3``
(``runs/signoff.rst``) passed its bars with five survivors, one in the
general draw and four in control logic. We went through each one in the
RTL and then compared every port of the top with and without it. Three of
them change no port at all. The other two change the ports, but only
where the interface leaves the value or the time free, so a check that
caught them would test this implementation rather than the interface. The
bench is unchanged and still has twelve runs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All
     - Control
   * - ``top_whole3``
     - before
     - 96.7% (29 of 30)
     - 80% (16 of 20)
   * - ``top_fn``
     - unchanged
     - 96.7% (29 of 30)
     - 80% (16 of 20)

``top_fn`` is ``signoff run signoff/turriff_rhe.toml -j 4 --only
lock,design,bench,coverage,mutants``. It ran on the working tree, which
also held a long saturation test (not one of the twelve runs) and a
simulation-only assertion in ``rhe_ch_ctrl.sv``. Its check lines::

    PASS  bench        18 of 18 items passed, 387 s
    PASS  coverage     3 of 3 items passed, 396 s
          lines 99.666 % (at least 90), 1788 of 1794 covered
          branches 98.336 % (at least 90), 650 of 661 covered
    PASS  mutants      2 of 2 items passed, 1196 s
          all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
          control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The twelve runs took 9.7 s of simulation together (the check's
``rtl_simulation_s``), against the 40 s that ``design.json`` allows. The
five survivors are the same as in ``top_whole3``.

The partition's check ran once more on the same tree as ``ch_fn``
(``signoff run signoff/rhe_channel.toml -j 4 --only
lock,design,bench,coverage,mutants``). It kept 96.7% (29 of 30, 2 others
proved equivalent) and 90% (18 of 20) with the three survivors of
``runs/channel_mutants.rst``, and its coverage was 100% of lines (1,250)
and 99.4% of branches (461 of 464).

How we compared the ports
-------------------------

Each mutation was put by hand into a scratch copy of the RTL, selected by
a plusarg, and the twelve runs were repeated with a monitor on every port
of the top. It kept a digest of the DFI commands and control outputs of
every cycle, of the write beats, of dfi_wrdata in cycles without a beat,
of the host words in order with and without their host_clk cycle, of
host_in_ready and host_out_valid, and of the trace bus. A thirteenth probe
run, also in the scratch copy only, applied a dfi reset 40 cycles after
the START of a write phase with the pseudo-random pattern and another 60
cycles after the START of a read phase with OPEN_LIMIT 40, and then ran
write and read phases again. The copy, the monitor and the probe are not
kept in the project.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What differed from the design
   * - 19
     - dfi_wrdata in cycles with dfi_wrdata_en at 0, in all twelve runs
       and the probe. Commands, beats and host words were identical.
   * - 94, 108, 109
     - Nothing, in any run or in the probe
   * - 106
     - The cycle of the host words and of everything after them, in the
       packet, remap, victims and registers runs. The words and their
       order were identical.

Survivors that change no port
-----------------------------

Survivor 108 (``context_timer`` of channel 3 is never reset):

#. ``context_timer`` is read in one place only, the branch taken while
   ``context_open`` of its context is 1, where it counts and is compared
   with OPEN_LIMIT.
#. ``context_open`` is still reset. It is set in one place only, at a read
   ACT of its context, and that same branch loads ``context_timer`` with 0.
#. So after any reset the timer is written before it is read again, and
   while ``context_open`` is 0 it only holds its value.

Survivor 94 (channel 2 does not clear a read context's exposure when it
gives the context out):

#. A context is given only to a bank whose job is valid and has no
   context yet (``context_request``). ``job_context_ok`` is cleared only
   when a read job is loaded, so every grant belongs to a job that has not
   had its first ACT.
#. The bank asks for that ACT only once it holds the context, and
   ``job_first_open`` is 1 from the job load to the first ACT grant. So
   the first ACT after every grant has ``act_copy`` set.
#. Two cycles after that ACT the victim table writes the context's
   exposure (``copy_valid``) with the victim's count, or with 0 for a row
   that is not a victim. That assignment comes after the one the mutant
   removes, so it wins in the same cycle too.
#. A record needs a compared beat of the context, that is an RD at least
   tRCD after the ACT and 5 to 8 cycles of read latency, so every record
   reads the copied value.
#. A context is given out again only when no buffered beat still names it,
   so no record of the previous owner sees the new grant either.

Survivor 109 (bank 2 of channel 0 takes a context at a start instead of
holding ``job_context``):

#. With the mutant a start no longer holds ``job_context``. The bank loads
   ``context_id`` if ``context_grant`` is 1 in the start cycle.
#. The grant needs the bank's ``context_request``, which needs
   ``job_valid``.
#. A start (``bank_start``) comes only at the end of the load passes,
   which begin in IDLE. IDLE follows a reset, which clears ``job_valid``,
   a refused load, which started no bank, or the end of a phase, which
   waits for every bank to be idle, and idle includes ``job_valid`` at 0.
   During the load passes ``bank_run`` is 0 and the finder's answers go
   to the loader, so no job is loaded.
#. So ``job_valid`` is 0 in every bank at every start, there is no grant,
   and ``job_context`` holds with or without the mutant.

Survivors that change the ports
-------------------------------

Survivor 19 (``queue_burst`` of channel 1's write data is never reset):

#. Each stage of the address queue holds a valid bit, a row and a burst.
   All three are loaded in the same cycle from the WR decision and shift
   together on the same gated clock.
#. The valid bits are still reset, so after a reset a stale burst sits
   only in stages with valid at 0. A stage becomes valid only by loading a
   WR, and then it loads that WR's column with it.
#. The tap, ``beat_valid`` and ``wrdata_valid`` follow one stage, so every
   beat with dfi_wrdata_en set carries the burst of its own WR.
#. The stale burst therefore reaches dfi_wrdata only in cycles without a
   beat, and only with the pseudo-random pattern, the one pattern that
   uses the column. *Turriff-RHE interface* (section *DFI ports*)
   describes dfi_wrdata only as the burst of a write beat, and neither the
   DFI nor the device reads it in other cycles.

Survivor 106 (the sequencer checks the credit of channel 1 for a read of
channel 0, and so on for each pair):

#. A REG_READ word for channel X waits for a cfg credit of channel X xor 1
   instead of its own.
#. The partition serves every request in the cycle after its port
   register and returns the credit then (*Turriff-RHE interface*, section
   *Channel partition ports*). It never holds a request back, so a read
   sent without a credit is still served in order and answered three
   cycles later.
#. The credit count of X can go below zero and wrap, and is back at two
   once the answers are in. A new header is taken only with no read
   outstanding, and each credit returns before its answer, so every later
   write and START sees the true count.
#. Reads still wait for room in the response crossing, so no answer is
   lost.
#. What changes is the time a read leaves: sooner after a write to the
   same channel, and a few cycles later after a write to its neighbor.

We repeated the survivor's run (``mutants/runs/106.log.cmd`` of
``top_fn``) with four other runs, and once more without the mutant. Every
run passed, and the runs whose reads follow writes to the same channel
ended sooner:

.. list-table::
   :header-rows: 1

   * - Run
     - DFI cycles, no mutant
     - DFI cycles, survivor 106
   * - ``test=packet``
     - 2,925
     - 2,858
   * - ``test=registers``
     - 24,966
     - 24,894
   * - ``test=remap``
     - 4,772
     - 4,768
   * - ``test=victims``
     - 31,356
     - 31,356

The cfg port sits inside the top, where the testbench does not reach, and
the interface gives no latency for a register read. A check on the time
of a response would be a bound fitted to this implementation, as for the
partition's survivor 104 in ``runs/channel_mutants.rst``. We did not add
one.

Not checked
-----------

The check proved none of the five equivalent (its line reads 0 others
proved equivalent), so the arguments above rest on reading the RTL. The
scratch comparison covers the twelve runs and one probe, not every input.

The testbench applies a dfi reset only during a hammer phase. A reset in a
write phase that falls after a WR and before its beat is reported by the
device model as a missing beat (``no write beat 2 cycles after its WR``),
which is what the probe hit on the design itself when its reset came 100
or 150 cycles after the START. A step with such a reset needs the device
model to drop the beats that the reset cuts off first.

After the re-pipelining for 6.000 ns
------------------------------------

The RTL changes of the DDR3-1333 closure (``runs/rtl_1333_paths.rst``)
moved the lines that the top's check draws from, so its numbers and draws
changed. In the whole runs of ``signoff_record6`` (``runs/signoff.rst``)
the top's check gave 93.3% (28 of 30) and 85% (17 of 20) at both grades,
with the same five survivors at 7.272 and 6.000 ns:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Status
   * - 14 (all)
     - ``rhe_neighbor.sv:189``, bit 0 of the constant ``i`` inverted in
       one of the compares ``5'(i) >= row_bits`` that build ``above_mask``
     - new, a weakness of the testbench (below)
   * - 19 (all)
     - ``queue_burst`` of channel 1's write data never reset
     - as survivor 19 above
   * - 94 (control)
     - channel 2 does not clear a read context's exposure when it gives
       the context out
     - as survivor 94 above
   * - 105 (control)
     - the sequencer checks the credit of the other channel of a pair
     - as survivor 106 above
   * - 108 (control)
     - a start does not clear ``job_valid`` in bank 0 of channel 0, in the
       logic of bank 2's ``job_context``
     - as survivor 109 above, the same start logic

Survivor 14 is new. ``above_mask`` marks the neighbor row bits at and
above ROW_BITS, and a neighbor with any of them set lies past the last row
and is skipped as an edge. The mutant compares bit ``i`` as if it were bit
``i`` xor 1, so the mask differs only when ROW_BITS is the odd one of the
two, and then only for a neighbor that steps past the last row by exactly
that bit. We have not simulated the mutant. From the RTL, a run catches it
only with ROW_BITS at that value and a victim on the last row or the one
below it, which none of the twelve runs of the locked testbench has at the
compare that the draw took. It is listed here as a weakness of the
testbench, to be closed with a better test once the testbench is no longer
locked, after release 2.0. The design was not changed for it.
