Flood pairs at every bank of the arbitration run
================================================

The arbitration run had one pair of single-queue flood steps, at bank 2, and
one pair of two-queue flood steps, at bank 0. An arbiter fault that only such
a flood shows therefore passed the bench in banks 1 and 3, and in bank 0 or
2 for the other kind of flood. The first ten steps flood every bank with all
four queues of a lane, and the fault run below shows that they miss such a
fault: their step times are the same with and without it.

Change
------

The generator now gives every bank both pairs (commit ``78966d0``). The case
grows from 14 to 26 steps. The single-queue pairs come first, at banks 2, 3,
0 and 1 (steps 10 to 17), so that the flooding lane 4 and the waiting lane 0
pass the same number of earlier words and reach each step together. The
two-queue pairs follow at banks 0, 1, 2 and 3 (steps 18 to 25), with lane 0
alone. Each pair keeps the check of the old pairs: the second step must take
16 cycles more than the first, within two cycles either way. The testbench
itself did not change, since it reads the pairs from ``check.hex``. The other
cases regenerate unchanged.

On the RTL every pair differs by exactly 16 cycles:

.. list-table::
   :header-rows: 1

   * - Steps
     - Bank
     - Flood
     - STEP_CYCLES
   * - 10, 11
     - 2
     - queue 19, then queue 16
     - 223, 239
   * - 12, 13
     - 3
     - queue 19, then queue 16
     - 255, 271
   * - 14, 15
     - 0
     - queue 19, then queue 16
     - 287, 303
   * - 16, 17
     - 1
     - queue 19, then queue 16
     - 319, 335
   * - 18, 19
     - 0
     - queues 2 and 3, then 0 and 1
     - 325, 341
   * - 20, 21
     - 1
     - queues 2 and 3, then 0 and 1
     - 357, 373
   * - 22, 23
     - 2
     - queues 2 and 3, then 0 and 1
     - 389, 405
   * - 24, 25
     - 3
     - queues 2 and 3, then 0 and 1
     - 421, 437

Planted fault
-------------

``tests/faults/passed_over_below_19_bank1.patch`` makes bank 1 of every core
pass over queues 0 to 18 while queue 19 requests it, the fault that
``passed_over_below_19`` plants in bank 2. ``make fault-bench FAULT_REV=C``
applies it to a copy of commit ``C`` and runs the whole testbench there with
the sign-off command's bench check.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Commit
     - Result with the fault
   * - 14 steps
     - ``db2c029``
     - every run passes; the arbitration run's step times equal those
       without the fault
   * - 26 steps
     - ``78966d0``
     - the arbitration run fails at the bank 1 single-queue pair

The old bench::

    PASS  bench        16 of 16 items passed, 29 s
    FAULT MISSED passed_over_below_19_bank1: every run passed

The new bench::

    STEP_CYCLES of step 16: 332
    STEP_CYCLES of step 17: 335
    BENCH FAIL: arbitration check.hex operation 21: STEP_CYCLES of step 17
    expected at least 14 more than step 16 (332), seen 335
    FAULT CAUGHT passed_over_below_19_bank1 by 1 run(s)

Step 16 floods bank 1 from queue 19, so lane 0's heads wait while the flood
requests, and its 56 updates at bank 2 start late. Step 16 takes 13 cycles more
than without the fault, and step 17, whose flood comes from queue 16, is not
slowed at all.

Function checks
---------------

``signoff run signoff/elmshorn_snf.toml --only bench,coverage,mutants -j 3``
on commit ``78966d0`` passed all three checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 14 steps
     - 26 steps
   * - Arbitration run, simulated
     - 260 us
     - 336 us
   * - Arbitration run, wall time
     - 1.8 s
     - 2.4 to 2.9 s
   * - All twelve runs, simulation time
     - 12.5 s
     - 15.2 to 15.3 s
   * - APB accesses of the arbitration run
     - 4,146
     - 5,310
   * - Lines and branches covered
     - 99.4% and 99.1%
     - 99.4% and 99.1%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The simulation times were taken on a shared machine, and the other runs
also took up to 25% longer in the second measurement, so the arbitration
run's own share is about 0.5 to 1 s. The bench stays well inside its 40 s.
The survivor is the lane's ``words_left`` term of the merge condition, which
the proofs show to change nothing at the ports.

Not checked
-----------

The new patch is not listed among the faults of the partition's sign-off
configuration, so a sign-off run does not plant it; ``make fault-bench``
does. The gate-level runs of the bench were not repeated with the longer
case. Only the one planted fault was run; the queue-16 and two-queue faults
of banks 1 and 3 rest on the pairs' symmetry with those seen at banks 2
and 0.
