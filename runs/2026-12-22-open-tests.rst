Open tests of release 1.0: review survivors and the arbitration gap
===================================================================

The review of the mutant draws (run record Review: second and third draws of
mutants, and more DRC windows) left three reachable survivors open, argued
nine others in the testbench notes, and named one gap of the arbitration run
in its Limits: an arbiter that passes over all of queues 0 to 16, 17 or 18
while a higher queue requests. This run answers them on the bench, the cases
and the proofs of commit ``617a57b``. The RTL did not change.

Bench changes
-------------

The arbitration case gained four steps in two pairs. The steps of a pair
differ only in the entry slots that carry a flood, so the second must take
exactly as long as the first plus the 16 words of the first that every busy
lane passes. ``check.hex`` has a new operation (10) that bounds the
difference of two paced steps from above, next to operation 9 that bounds it
from below. The pairs allow two cycles either way. A difference of two steps
needs no allowance for the pipeline, and that is what lets a single-queue
flood show. Such a flood pauses at every window boundary, so an arbiter that
favours the flooding queue holds a waiting queue off for at most one window,
far less than the 20 cycles that an absolute bound allows for the pipeline.

* Steps 10 and 11: lane 4 floods bank 2 from queue 19 alone, then from
  queue 16 alone, while lane 0 waits there with 56 updates for bank 3
  queued behind its heads.
* Steps 12 and 13: lane 0 floods bank 0 from queues 2 and 3, then from
  queues 0 and 1, two entries a word against one grant a cycle.

The smoke case, which the register run plays paced, gained three lane
layouts and four steps. Lanes 2 and 3 of core 3 hold a single synapse with
source 0, so an empty list must take one cycle less than a list of one event
above 0. Lane 1 of core 1 ends on a word whose invalid entries carry source
0x3BF8, so steps listing 0x3BFC and 0x3B00 must take the same time. The last
step repeats the list of step 0 and must take exactly as long as it.

The new smoke checks found a fault of the bench itself. The core-reset
sequences of the register run left the sensor source on, so it offered the
smoke case's first two steps during the set-up, and the run's paced read of
step 0 returned step 1's value (10 cycles where step 0 took 8). The bench now
turns the source off before it loads the case. No earlier check depended on
that read.

Survivors
---------

Each kill was seen by building the draw's mutated design with the new bench
(the draw's own build command, with the tests of this run) and running the
named run with ``+signoff_mutant=N``. Without a mutant the same builds pass
the register and arbitration runs. A proof is a job of ``make proofs``.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Draw, number
     - Survivor
     - Answer
   * - partition 1, 14
     - bank 2 keeps queue 16 eligible after its own grant
     - killed by ``+test=arbitration``: ``check.hex operation 16: STEP_CYCLES
       of step 11 expected at most 18 more than step 10 (223), seen 246``
   * - partition 2, 8
     - bank 0 never grants queue 1 from the masked half
     - killed by ``+test=arbitration``: ``check.hex operation 18: STEP_CYCLES
       of step 13 expected at most 18 more than step 12 (229), seen 261``
   * - top 2, 96
     - the octet picker's ``select_valid`` keeps its value through a core
       reset
     - not reachable: the other resets clear it on the second reset edge,
       and a core reset lasts at least three ``pclk`` periods. Proved by
       ``octet_reset``, whose variant with a one-edge reset fails
   * - partition 1, 0 and 100
     - lane 2 (or 3) takes an empty window as occupied
     - killed by ``+test=registers``: ``smoke check.hex operation 184:
       STEP_CYCLES of step 6 expected at least 1 more than step 5 (4), seen
       4``
   * - partition 1, 91
     - lane 4's ``word_ready`` stuck at 1
     - not reachable: proved by ``lane_prefetch`` (``word_when_ready``)
   * - partition 1, 96
     - a restart does not clear lane 2's ``fetch_pending``
     - not reachable: proved by ``lane_prefetch`` (``restart_fetch_idle``)
   * - partition 1, 109
     - lane 1 ignores its finished flag in the window handshake
     - argued in the testbench notes (Limits), not proved
   * - partition 2, 14
     - lane 1 compares invalid entries with the window
     - killed by ``+test=registers``: ``smoke check.hex operation 185:
       STEP_CYCLES of step 9 expected at least 0 more than step 8 (5), seen
       4``
   * - partition 2, 98
     - lane 4's clock gate closes while a fetch is allowed
     - killed by ``+test=registers``: ``smoke check.hex operation 187:
       STEP_CYCLES of step 10 expected at least 0 more than step 0 (9), seen
       8``
   * - top 2, 30
     - lane 0 of core 0 leaves entry 2 out of its test for a word with a
       valid entry
     - argued in the testbench notes (Limits): only a list that breaks the
       list rule can show it
   * - top 2, 98
     - lane 3 of core 2 keeps its finished flag through a reset
     - not reachable: proved by ``lane_finished``

Top 2, 96 was expected to fall to a run that resets the core domain while
the spike packer writes a step's spikes, but no such run can show it. The
selected octet outlives only the first reset edge, and by the second the
packer's other resets have left nothing to select, so it is cleared there.
The proof's variant shows the fault with a reset of a single edge, which the
interface does not allow.

Planted fault
-------------

``tests/faults/passed_over_below_19.patch`` makes bank 2 of every core pass
over queues 0 to 18 while queue 19 requests. Its ``[[fault]]`` entry in
``signoff/snf_core.toml`` was run with ``--only faults`` on the old bench
(commit ``617a57b`` with the patch and the entry added) and on the new one::

   signoff run signoff/snf_core.toml --only faults -j 2 --out build/faults_old
   FAIL  faults       1 of 2 items passed, 300 s
           fail passed_over_below_19: no item of bench went from pass to fail

   signoff run signoff/snf_core.toml --only faults -j 2 --out build/faults_new
   PASS  faults       2 of 2 items passed, 253 s
   passed_over_below_19: caught by bench:run/test=arbitration: BENCH FAIL:
   arbitration check.hex operation 15: STEP_CYCLES of step 11 expected at
   least 14 more than step 10 (236), seen 239

The same arbiter passing over queues 0 to 16, or 0 to 17, was built in a
scratch copy and gave the same failure with the new bench, and passed the
old one.

Whole draws
-----------

Each level ran both review draws again as a whole with the new bench, and
its default draw with coverage::

   signoff run signoff/snf_core.toml --only bench,mutants --seed 1 -j 2 --out build/draws/snf_core_mut_s1
   signoff run signoff/snf_core.toml --only bench,mutants --seed 2 -j 2 --out build/draws/snf_core_mut_s2
   signoff run signoff/elmshorn_snf.toml --only bench,mutants --seed 1 -j 2 --out build/draws/elmshorn_snf_mut_s1
   signoff run signoff/elmshorn_snf.toml --only bench,mutants --seed 2 -j 2 --out build/draws/elmshorn_snf_mut_s2
   signoff run signoff/snf_core.toml --only bench,coverage,mutants -j 2 --out build/draws/snf_core_default
   signoff run signoff/elmshorn_snf.toml --only bench,coverage,mutants -j 2 --out build/draws/elmshorn_snf_default

.. list-table:: Bars: 26 of 30 over all modules, 14 of 20 in control logic
   :header-rows: 1

   * - Level and draw
     - All, before
     - All, now
     - Control, before
     - Control, now
     - Verdict now
   * - partition, seed 1
     - 24 of 30
     - 28 of 30 (2 proved equivalent)
     - 16 of 20
     - 17 of 20
     - pass
   * - partition, seed 2
     - 26 of 30
     - 29 of 30 (3 proved equivalent)
     - 17 of 20
     - 19 of 20 (1 set aside)
     - pass
   * - top, seed 1
     - 27 of 30
     - 29 of 30 (1 proved equivalent, 1 set aside)
     - 17 of 20
     - 19 of 20 (1 proved equivalent)
     - pass
   * - top, seed 2
     - 26 of 30
     - 28 of 30 (1 proved equivalent)
     - 16 of 20
     - 17 of 20 (2 proved equivalent)
     - pass

"Before" is the review's table, with the bench of commit ``93e4511``. The
bench of commit ``617a57b`` was never run on these draws as a whole, so the
gain is shared between its changes and this run's. The command still lists
as survivors the mutants that the project's proofs show unreachable, since it
does not read them.

.. list-table:: Survivors left in the whole draws
   :header-rows: 1

   * - Level and draw
     - Survivors
     - Answer
   * - partition, seed 1
     - 9, 21, 91, 96, 109
     - proved by ``window_entries``, ``lane_words``, ``lane_prefetch``
       (91 and 96), and 109 argued
   * - partition, seed 2
     - 19, 106
     - proved by ``frame_offsets`` and ``match_queue_slot``
   * - top, seed 1
     - 25, 103
     - proved by ``spike_busy`` and ``lane_words``
   * - top, seed 2
     - 11, 30, 96, 98, 102
     - proved by ``lane_words``, ``octet_reset``, ``lane_finished`` and
       ``window_entries``, and 30 argued

The default draws pass both levels' bars, and coverage did not move.

.. list-table:: Default draws with coverage
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All
     - Control
   * - partition
     - 376 of 376
     - 169 of 169
     - 30 of 30
     - 20 of 20 (1 set aside)
   * - top
     - 1,049 of 1,055 (99.4%)
     - 465 of 469 (99.1%)
     - 29 of 30 (2 proved equivalent)
     - 20 of 20

The top's one survivor is mutant 0, ``words_left`` stuck at 1 in a lane's
merge, which ``lane_words`` proves unreachable.

Bench run time
--------------

The new steps add 384 set-up writes to the arbitration case and four paced
steps to the smoke case. Over the twelve runs the simulated time grew from
1,761 to 1,789 us, 235 to 260 us in the arbitration run and 143 to 146 us in
the register run. Run two at a time on a loaded machine, the twelve runs
took 36.0 and 32.9 s with the old bench and 36.5 and 35.4 s with the new one,
so the growth of about 0.6 s is within the machine's noise. The bench
check's own figure (``rtl_simulation_s``) read 28.0 to 34.6 s in the six
runs above, against 34.5 and 35.1 s in the release runs.

Still open
----------

* Partition 1, 109 rests on the top's step sequence and has no proof. A
  proof over the window buffer and the five lanes was tried and dropped,
  since the proofs model every clock gate as open, which lets each window
  buffer entry load in every cycle. A proof that reads entry contents needs
  a gate model that honours the enable.
* Top 2, 30 can only show with a list that breaks the list rule.
* The single-queue and two-queue flood pairs run at banks 2 and 0 only. The
  same arbiter faults in another bank's arbiter fail no check.
