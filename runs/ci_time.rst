CI run time
===========

The clean-clone CI command passed in 1,116 s at commit ``51060eb`` on an
otherwise idle machine, against an aim of about 900 s. Its longest job was
the top's function run, and within that run the mutants check. Splitting
the function checks into sign-off runs of their own took the command from
1,242 s to 1,068 s at commit ``7b5ab3a``, both runs made with other jobs
holding about half of the machine. The aim was not reached in those
conditions.

Where the time went
-------------------

CI ran ``make -j4 ci THREADS=4``, which started the function run of each
level (``--only lock,design,bench,coverage,mutants``, ``-j 4``) beside the
partition's flow. The sign-off command shares a run's cores among its
checks, and each testbench build is a C++ compile that takes all of them
(``make -j 4``). The top's run therefore built three testbenches one after
another: the bench's, the coverage model and the mutated design. Worse,
the mutants check's own single-core steps (mutating the design and writing
its proof model) queued behind the first two builds, although they need a
few seconds to a minute of CPU each.

The run at ``7b5ab3a`` shows it in the times of the mutants check's logs:

.. list-table::
   :header-rows: 1

   * - Step of the top's mutants check
     - Queued
     - Done
   * - read the RTL
     - 19:35:45
     - 19:36:30
   * - mutate the design (3.4 s of CPU)
     - 19:37:10
     - 19:39:33, after the bench's build
   * - proof model (57 s of CPU)
     - 19:37:13
     - 19:44:00, after the coverage build
   * - build of the mutated testbench
     - 19:39:36
     - 19:46:39
   * - 50 mutants, four at a time
     - 19:46:50
     - 19:53:54
   * - proofs of the five survivors
     -
     - 19:56:18

The first mutant ran 11 minutes after the check started, and about six of
those minutes were spent waiting for cores that the other two checks held.
The layout stages, their equivalence proof and both early runs were done
after 7.8 minutes and were never on the critical path.

Fix
---

Every function check is now a sign-off run of its own, so that no check
waits for another's build. The runs get fixed shares of the CI machine's
15 cores:

.. list-table::
   :header-rows: 1

   * - Make target
     - Sign-off run
     - Cores
   * - ``ci-mutants-top``
     - ``--only mutants`` on the top
     - 6
   * - ``ci-mutants-channel``
     - ``--only mutants`` on the partition
     - 3
   * - ``ci-bench-top``, ``ci-bench-channel``
     - ``--only lock,design,bench`` on each level
     - 1 each
   * - ``ci-layout``
     - the flow through global placement, equivalence, both early runs
       and the floorplan rules, one stage at a time, then
       ``ci-coverage-top`` and ``ci-coverage-channel`` (``--only
       coverage``) side by side
     - 4, then 2 each

The test command is ``make -j5 ci``, one make slot for each of the five
targets above, and the shares add up to 15 at every point. The layout
stages run from a make of their own with ``-j1``, so that they never hold
more than their four threads. Every check and run of the old command is
still run, with the same configuration and the same draw of mutants.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Whole CI
     - Top mutants
     - Top bench, coverage
     - Partition mutants
     - Partition bench, coverage
   * - earlier record (``runs/signoff.rst``)
     - ``51060eb``
     - ``make -j4 ci THREADS=4``
     - 1,116 s
     - 1,115 s
     - 342 s, 352 s
     - 761 s
     - 462 s, 467 s
   * - before
     - ``7b5ab3a``
     - ``make -j4 ci THREADS=4``
     - 1,242 s
     - 1,235 s
     - 447 s, 461 s
     - 869 s
     - 558 s, 563 s
   * - after
     - ``7b5ab3a`` with this change
     - ``make -j5 ci``
     - 1,068 s
     - 987 s
     - 661 s, 477 s
     - 888 s
     - 677 s, 476 s

Check times are the sign-off reports' own seconds. The whole CI includes
about 10 s of package install. Every check passed in both runs with the
same figures: mutants 96.7% and 80% at the top and 96.7% and 90% in the
partition, with the same five and three survivors, and coverage of 99.7%
of lines and 98.3% of branches at the top and 100% and 99.4% in the
partition.

The top's mutants check now ran its first mutant 5.5 minutes after it
started (11.1 before). Its 50 mutants then took 8.0 minutes on six cores,
longer than the 7.1 minutes on four in the run before, because other jobs
took more of the machine during that part of the run (load average 20 to
26). The partition's mutants on three cores were slowed in the same way.

The critical path has moved. The layout stages and their checks, one at a
time, ended at 581 s (the floorplan rules alone took 115 s), and the two
coverage runs that follow them ended at 1,061 s. The top's mutants ended
at 989 s and each bench run, compiled on one core, at about 670 s.

Commands and conditions
-----------------------

Each run was a fresh clone with an empty build folder and an empty
``HOME``, timed as ``/usr/bin/time -v .ci/run``, which includes the package
install of ``.ci/run``. The load average was read every 10 s, and the CPU
time of every job below make was read from ``/proc`` every second.

The machine was shared with other work in both runs. From ``/proc/stat``,
other jobs used about 8 of the 15 cores on average in each run, and the
one-minute load average had a median of 13.6 in the run before (peak 21.0)
and 17.6 in the run after (peak 25.9). The CI command's own jobs used 5.4
cores on average before and 6.8 after, with at most 12.8 in any second.
The before run started at 19:35 UTC and the after run at 20:27 UTC. A
first attempt at the after run was stopped and discarded because the
machine stalled for about 27 minutes under other jobs' memory use. No run
was made on an idle machine, so the 900 s aim is neither shown nor ruled
out there.

Open
----

- Start the two coverage runs at the beginning on one core each, beside
  the bench runs, which would take them off the critical path. The layout
  slot used 1.0 to 1.6 cores on average but is counted at its four
  threads, and on that count this split needs 17 cores, so it was not
  run.
- Let the floorplan rules and the partition's early run go beside the
  layout stages instead of after them (together about three minutes).
- Repeat both measurements on an idle machine.

Not tried, or no help
---------------------

- A shared object cache for the testbench builds. Both levels build the same
  testbench for bench and coverage, but the sign-off command turns the
  cache off (``OBJCACHE=``), so each build starts from nothing.
- Fewer runs or mutants, another seed, or a smaller bench: none is a
  change that CI may make.
- Fewer threads for the layout stages. They use about one core on average,
  but their thread count is the flow's own and was left as it is.

Coverage from the start
-----------------------

One more split was tried at commit ``fd779c2``: the two coverage runs
started at once on one core each (``make -j7 ci``, ``CI_COVERAGE_THREADS =
1``), beside the bench runs, the mutants and the layout stages. It passed
in 1,110 s, beside a top sign-off run. On one core each testbench build is
slow: the bench runs ended at 910 s and 915 s, the coverage runs at 1,010
s and 1,025 s, and the mutants at 1,038 s and 1,107 s. That is no better
than the committed split, so ``make -j5 ci`` stays.

Clean clone at the release
--------------------------

The CI entry itself (``.ci/run``, with its package installs and an empty
HOME) ran in a fresh clone of commit ``fee98de`` with an empty build
folder, on a machine that was otherwise running only one single-core DRC
job. It passed in 667 s (11.1 minutes), every sign-off run and own check
passing. The top's mutants check took 660 s and was the longest path; the
partition's took 528 s, the two bench runs 426 s and 427 s, and the
coverage runs, after the layout stages, 253 s and 260 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Machine
     - Whole CI
   * - earlier record
     - ``51060eb``
     - ``make -j4 ci THREADS=4``
     - idle
     - 1,116 s
   * - before
     - ``7b5ab3a``
     - ``make -j4 ci THREADS=4``
     - about half held by other jobs
     - 1,242 s
   * - after
     - ``7b5ab3a`` with the split
     - ``make -j5 ci``
     - about half held by other jobs
     - 1,068 s
   * - release
     - ``fee98de``
     - ``.ci/run`` (``make -j5 ci``)
     - one other single-core job
     - 667 s
   * - ci11
     - ``4d3c377`` (release 1.1 layouts)
     - ``.ci/run`` (``make -j5 ci``)
     - beside a sign-off run of the top (DRC, two cores)
     - 767 s

The aim of about 15 minutes is met on this machine when it is not shared.
Beside other heavy jobs the same command took 18 minutes.

Both speed grades
-----------------

CI now covers the DDR3-1333 grade too. ``make -j7 ci`` runs lock, design
and bench of all four configurations (each on one core), the early
constraint checks of both grades and coverage at both grades. The partition's
early runs of both grades read the same scan-stitched placement and the top's
the same synthesized netlist, because one layout serves both grades. The
DDR3-1333 mutants are left to ``make signoff`` (see below).

Run ``ci_grades`` was the CI entry in a fresh clone of commit ``868e498``
with an empty build folder and an empty ``HOME``, timed by ``/usr/bin/time
-v``. It passed in 872 s (14.5 minutes), every sign-off run and own check
passing. The workload runs of the DDR3-1333 configurations ran at 6.000 ns
and gave 533 activates per 1,000 DFI cycles, those of the 1,100 MT/s
configurations 571 at 7.272 ns. Coverage was the same at both grades (top
99.7% of lines and 98.3% of branches, partition 100% and 99.4%), and the
1,100 MT/s mutants gave 96.7% and 80% at the top and 96.7% and 90% in the
partition.

.. list-table:: Run ci_grades, each sign-off run's end from the start of .ci/run
   :header-rows: 1

   * - Run
     - Cores
     - Check time
     - Ends at
   * - bench, four configurations
     - 1 each
     - 582 to 590 s
     - 587 to 596 s
   * - mutants, partition (1,100 MT/s)
     - 3
     - 670 s
     - 676 s
   * - mutants, top (1,100 MT/s)
     - 6
     - 818 s
     - 823 s
   * - early checks, partition and top (1,100 MT/s)
     - 4
     - 71 s, 81 s
     - 128 s, 452 s
   * - early checks, partition and top (DDR3-1333)
     - 4
     - 61 s, 37 s
     - 515 s, 553 s
   * - coverage, four configurations
     - 2 each
     - 272 to 277 s
     - 866 to 872 s

The layout stages, both grades' early runs and the floorplan rules ended at
about 595 s, and the four coverage runs after them were the longest path. The
top's early runs wait for the partition's views, and so for its whole flow.

The machine was shared. A whole sign-off run of the partition from another
build folder (DRC with the kit's extra rules, routing check, IR drop and
mutant proofs) ran throughout. The one-minute load average had a median of
19.0 and a peak of 23.2. From ``/proc/stat`` the machine was busy on 13.7
cores on average, of which the CI command took 9.0 (7,848 s of CPU), so
other jobs held about 4.7.

The environment was emptied except for ``HOME`` and ``PATH`` and the
machine's kit and flow variables (``FLOW_HOME``, ``PDK_ROOT``, ``PDK``,
``PYTHON_EXE``), which CI keeps. A first attempt with only ``HOME`` and
``PATH`` stopped in synthesis, whose script reads ``FLOW_HOME``; it was
stopped and is not counted.

Mutants of the DDR3-1333 grade
------------------------------

Run alone beside each other on five and three cores, the grade's mutants
took 732 s (top) and 633 s (partition), 2,726 s and 1,620 s of CPU. Both
passed (top 96.7% and 80%, partition 93.3% and 90%). Added to CI they
would bring its CPU time to about 12,200 s. With about 10 cores free, as in
run ``ci_grades``, that alone takes over 1,180 s, so they would not fit CI's
20 minutes on a shared machine. They run in ``make signoff``, after the
1,100 MT/s sign-off and the own checks (``make signoff-1333-mutants``), and
in the whole runs of ``make signoff-1333``.

The partition's 93.3% at DDR3-1333 against 96.7% at 1,100 MT/s came from one
more survivor, 31 (``u_regs.t_rrd is never reset``). At 1,100 MT/s the packet
run's register block read after bring-up sees the reset values, but at
DDR3-1333 the bring-up writes the timing registers first, so no run read a
reset value of tRRD. The packet run at DDR3-1333 now reads TIMING0 to TIMING2
of every channel before they are written (commit ``ce8bef8``). A rerun of
``signoff run signoff/rhe_channel_1333.toml -j 4 --only mutants`` on that bench
(run mutants_1333_b, 454 s beside other jobs) passed with mutant 31 caught by
``test=packet`` and the survivors of the 1,100 MT/s grade, 5, 104 and 109:
96.7% of all mutants and 90% of the control mutants.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Machine
     - Whole CI
   * - ci_grades
     - ``868e498`` (both grades)
     - ``.ci/run`` (``make -j7 ci``)
     - beside a whole sign-off run of the partition (about 4.7 cores)
     - 872 s

At the end of the grade's first step
------------------------------------

Run ``ci15`` was the CI entry in a fresh clone of commit ``7aa598e`` (both
grades, the DDR3-1333 packet run's reset-value read), with an empty build
folder and an empty ``HOME``, timed by ``/usr/bin/time -v``, in the same
environment as run ``ci_grades``. It passed in 1,451 s (24.2 minutes), every
sign-off run passing, and took 10,574 s of CPU. That is over CI's 20 minutes:
the machine was shared with a whole ``make signoff THREADS=8`` call in another
clone, whose partition run held eight threads throughout, and the one-minute
load average stood at about 21 for most of the run. The four bench runs, on
one core each, took 989 to 1,021 s against 582 to 590 s in run ``ci_grades``,
the 1,100 MT/s mutants 1,159 s (partition) and 1,238 s (top), and the four
coverage runs 419 to 444 s. Run ``ci16`` repeated it on the same commit, again a fresh clone with an
empty build folder and an empty ``HOME``, once the sign-off call had ended and
the machine was otherwise idle. It passed in 796 s (13.3 minutes) with 9,424
s of CPU. The bench runs took 526 to 538 s, the 1,100 MT/s mutants 628 s
(partition) and 695 s (top), the early runs 52 to 61 s, and the four coverage
runs 276 to 288 s after the layout stages. CI's 20 minutes hold with 6.7
minutes to spare on an idle machine of this size; on a machine shared with a
sign-off call they did not (run ``ci15``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Machine
     - Whole CI
   * - ci15
     - ``7aa598e`` (both grades)
     - ``.ci/run`` (``make -j7 ci``)
     - beside a ``make signoff THREADS=8`` call (load about 21)
     - 1,451 s
   * - ci16
     - ``7aa598e`` (both grades)
     - ``.ci/run`` (``make -j7 ci``)
     - otherwise idle
     - 796 s


On the layout closed at 6.000 ns
--------------------------------

Run ``ci17`` was the CI entry in a fresh clone of commit ``eabb602`` (the
re-pipelined RTL and the layout flow at 6.000 ns), with an empty build
folder and the environment emptied except for ``PATH``, an empty ``HOME``
and the kit's two paths. It ran at a lowered priority (``nice -n 5``) beside
the two top runs of ``signoff_record6`` at ``-j 7`` each and the start of
the call ``signoff_call6`` at ``THREADS=14``, so the machine carried about
twice its cores. It passed in 2,080 s (34.7 minutes). Its layout stages now
build the partition at 6.000 ns, since the default grade of the layout is
DDR3-1333. No run on an otherwise idle machine was made on this commit, so
whether CI keeps its 20 minutes there is not known. The last idle figure is
796 s in run ``ci16`` on the layout flow before the closure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Machine
     - Whole CI
   * - ci17
     - ``eabb602`` (closed at 6.000 ns)
     - ``.ci/run`` (``make -j7 ci``)
     - beside two whole top runs and a ``make signoff THREADS=14`` call, lowered priority
     - 2,080 s

At release 2.0
--------------

The CI service's own run of ``.ci/run`` on the landed commit ``8fe4a50``
(release 2.0's commit) reported a pass in 901 s. That figure is the
service's; the load of its machine at the time is not known here.

Run ``ci18`` was the CI entry in a fresh clone of commit ``ab0134b``
(release 2.0's commit with records and documents changed only), with an
empty build folder and the environment emptied except for ``PATH``, an
empty ``HOME`` and the kit's two paths, on this machine with nothing else
running (03:17 to 03:36 on 2026-12-22). It passed, exit status 0, in
1,138 s (19.0 minutes): 14 sign-off runs of CI, none failed. That is 342 s
over the last idle run before the closure (``ci16``, 796 s); the layout
stages of CI now build the partition at 6.000 ns, and it stays inside 20
minutes with 62 s to spare.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Machine
     - Whole CI
   * - CI service, at landing
     - ``8fe4a50`` (release 2.0)
     - ``.ci/run``
     - the service's, load not known
     - 901 s
   * - ci18
     - ``ab0134b`` (release 2.0 and records)
     - ``.ci/run`` (``make -j7 ci``)
     - otherwise idle
     - 1,138 s
   * - ci19
     - ``6a4b29c`` (the RTL mends and their records)
     - ``.ci/run`` (``make -j7 ci``), clean clone, empty HOME
     - otherwise idle, another machine than ci18's
     - 678 s
   * - ci20
     - ``38658de`` (release 3.0 and records)
     - ``.ci/run`` (``make -j7 ci``), clean clone, empty HOME
     - otherwise idle
     - 673 s
