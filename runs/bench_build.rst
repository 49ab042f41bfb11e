Testbench build time
====================

Every check of the function group (bench, coverage, mutants, gate-level
runs, power) builds the testbench in the simulator, and each build took
about 25 minutes, so that CI ran for 9,747 s against its aim of 20 minutes.
Nearly all of it was one compile job.

Cause
-----

The simulator expands every task call inline. The twelve tests were called
from a ``case`` in the main ``initial`` block, so every task call of every
test landed in one generated coroutine of 324,000 lines
(``Vbench_turriff_rhe_tb__0.cpp``, file of 24.7 MB), which the C++ compiler
took 25 to 30 minutes of one core to build at -O1. Counting the expanded
copies by their variable names showed the largest share in the header
check: its loop over bits 3 to 23 was unrolled at each of several hundred
``header()`` calls (80,500 references), ahead of the host driver's tasks
(``send_word`` 608 copies, ``wait_word`` 314).

The simulator's ``no_inline_task`` comment cannot help here, since it is
refused for a task that reads module signals (IMPURE).

Fix
---

Commit "Bench: each test in a process of its own, header check without a
loop". The check bits are three masked XOR reductions (masks 0x249248,
0x492490 and 0x924920, checked against the loop on 10,000 random words),
and each test runs in an ``initial`` block of its own that waits for the
main block's reset sequence. Moving the host driver's handshake into one
process was also tried; it took the function only from 324,000 to 302,000
lines and was not kept.

Generated code, measured by verilating only, with the sign-off command's
options:

.. list-table::
   :header-rows: 1

   * - Bench
     - Largest function
     - Build, -O1, four jobs
   * - before
     - 324,000 lines
     - about 25 minutes (in the partition's gate-level run)
   * - header check without a loop
     - 212,000 lines
     - not built
   * - and one process per test
     - 35,000 lines
     - 114 s

All twelve runs pass on the RTL with the new bench, the workload still
gives 571 ACTs per 1,000 cycles, and an unknown test name fails. The partition's whole sign-off run that followed built and ran
every function check in about 16 minutes.
