STATUS.DROPPED: function checks of the patched sources
======================================================

Release 1.2 adds ``STATUS.DROPPED``, which reads 1 exactly while one of the
three drop counters is nonzero. The 1.1 sources stay as they are, and
``make fix-source`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``doc/`` into ``build/fix_source`` and applies ``eco/*.patch`` in name order:
the RTL, the model and its self-test, the case generator (which then writes
the cases afresh in the copy), the bench and its notes, and the Interface
and Specification text of the bit. A patch that does not apply stops the
stage. This was seen once, with a hunk of the RTL patch changed::

   Hunk #2 FAILED at 151.
   1 out of 3 hunks FAILED -- saving rejects to file rtl/top/elmshorn_snf.sv.rej
   scratch/reject/fix_source: failed after 0 s
   make: *** [Makefile:254: fix-source] Error 1

The fix levels read the copy through ``eco/design.json``.

What the bench gained
---------------------

The 1.1 bench masks ``STATUS`` to its five bits, so it never sees the flag.
The patched bench checks bit 5 at every ``STATUS`` read, polls and the APB
reset trials included. The generator marks each sensor beat in which the
model drops an event (bit 33 of ``sensor.hex``), the source counts such beats
as they are taken, and a ``DROP_CLEAR`` write or a core reset sets the
boundary. A dropping beat taken before the clear began is gone, one taken
after it ended must show, and one in between may show or not. The
sensor_errors run first sets the flag by each rule alone and clears it by
``DROP_CLEAR`` and by a core reset. Ten phase-locked trials then place one
range drop 13 to 22 ``clk`` cycles after the start of a ``DROP_CLEAR`` write,
so that exactly one trial has the drop in the clearing cycle::

   [16237.300 ns] DROP_CLEAR against a drop: 6 trials lost the drop, the next 4 kept it

Saturation takes 32,768 beats or more, so ``make proofs`` proves instead, by
k-induction on the patched filter, that the flag equals "some counter is
nonzero" in every reachable state. Its variant reads the patched filter with
a drop that wins over a clear and fails::

   dropped_flag_proof  summary: successful proof by k-induction.
   dropped_flag_variant  failed assertion snf_dropped_flag.flag_equals_counters at dropped_flag.sv:46.7-47.83 step 5

All ten proofs of ``make proofs`` pass, with every variant failing on its
claim, in 24 s.

Runs
----

::

   make fix-source
   signoff run signoff/elmshorn_snf_fix.toml --only lock,design,bench,coverage,mutants,faults \
       --out build/fn -j 3
   signoff run signoff/elmshorn_snf.toml --only bench --out build/fn_base -j 3
   signoff run build/scratch/unpatched_bench.toml --only bench,faults --out build/fn_unpatched -j 3

The last configuration is a scratch copy in the build folder. Its design is
``design.json`` of 1.1 with the RTL files taken from ``build/fix_source``, so
that the 1.1 bench and cases run on the patched RTL and each planted fault
lands in RTL that it reads. With the 1.1 RTL itself no fault would be read at
all.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1 bench, 1.1 RTL
     - 1.1 bench, patched RTL
     - Patched bench, patched RTL
   * - bench
     - 12 runs pass, 13.3 s of simulation
     - 12 runs pass
     - 12 runs pass, 13.0 s of simulation
   * - coverage
     - not run
     - not run
     - lines 99.4% (1,054 of 1,060), branches 99.2% (468 of 472)
   * - mutants, default draw
     - not run
     - not run
     - 29 of 30 over all modules, 20 of 20 in control logic
   * - fault: overflow drop does not set the flag
     - \-
     - missed
     - caught
   * - fault: drop in the clearing cycle sets the flag
     - \-
     - missed
     - caught

The lines of the reports::

   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 469 s
   PASS  faults       2 of 2 items passed, 73 s
       dropped_overflow_ignored pass caught by bench:run/test=sensor_errors: BENCH FAIL: DROPPED by overflow
         operation 0 (set by an overflow drop): STATUS.DROPPED expected 1, seen 0 (STATUS 00000003)
       dropped_drop_beats_clear pass caught by bench:run/test=sensor_errors: BENCH FAIL: clear trial 5:
         DROP_RANGE 0 with STATUS.DROPPED 1

   FAIL  faults       0 of 2 items passed, 73 s
       fail dropped_drop_beats_clear: no item of bench went from pass to fail
       fail dropped_overflow_ignored: no item of bench went from pass to fail

The first block is the fix level, the second the 1.1 bench on the patched
RTL, where the failure is the expected result. The one surviving mutant
(``words_left`` stuck at 1 in a lane's ``merge``) is the one of 1.1, which
``make proofs`` shows to change no output. The figures (``step_cycles`` 646,
``period_cycles`` 710, clustered 252 and 306) equal those of 1.1, since the
flag touches no timing.

Not checked
-----------

The lock check had nothing to compare in this clone (no lock folder), so it
reported N/A. The model's self-test ran through a small stand-in for pytest,
which is not installed here: 28 tests pass, and the parametrized fire test,
which the patch does not touch, was not run. The proof covers the sensor
filter alone, and the read path from the flag to ``apb_prdata[5]`` rests on
the bench. The runs above used the final bench, model and cases, before the document
patch and the bench notes in ``tb/README.rst`` were added, and a later
``lock,design,bench`` run on the final copy passed as well. The design review has no row for the proof yet.
