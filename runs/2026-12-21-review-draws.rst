Review: second and third draws of mutants, and more DRC windows
===============================================================

The sign-off runs of record use the mutant check's default draw and the
DRC check's default sample of windows. To see how much rests on those
choices, both levels ran the mutant check with two other draws and the DRC
check with two other samples, each in a run of its own on the layout of
commit ``13cb8a0`` and the bench of commit ``93e4511``::

   signoff run signoff/snf_core.toml --only bench,mutants --seed 1 -j 2 --out build/review/snf_core_mut_s1
   signoff run signoff/snf_core.toml --only bench,mutants --seed 2 -j 2 --out build/review/snf_core_mut_s2
   signoff run signoff/elmshorn_snf.toml --only bench,mutants --seed 1 -j 2 --out build/review/elmshorn_snf_mut_s1
   signoff run signoff/elmshorn_snf.toml --only bench,mutants --seed 2 -j 2 --out build/review/elmshorn_snf_mut_s2
   signoff run signoff/snf_core.toml --only drc --seed 1 -j 2 --out build/review/snf_core_drc_s1
   signoff run signoff/snf_core.toml --only drc --seed 2 -j 2 --out build/review/snf_core_drc_s2
   signoff run signoff/elmshorn_snf.toml --only drc --seed 1 -j 2 --out build/review/elmshorn_snf_drc_s1
   signoff run signoff/elmshorn_snf.toml --only drc --seed 2 -j 2 --out build/review/elmshorn_snf_drc_s2

DRC samples
-----------

Each DRC run streams the layout and runs the kit's deck on a sample of
windows of the die, and ``--seed`` draws another sample of the same size.

.. list-table::
   :header-rows: 1

   * - Level and sample
     - Windows run
     - Rule violations
     - Markers in the rules that stock blocks break too (not judged)
     - Took
   * - partition, seed 1
     - 77 of 384
     - 0
     - 47,670
     - 3,200 s at ``-j 2``
   * - partition, seed 2
     - 77 of 384
     - 0
     - 46,777
     - 3,135 s at ``-j 2``
   * - top, seed 1
     - 347 of 1,734
     - 0
     - 145,638
     - 10,256 s at ``-j 2``
   * - top, seed 2
     - 347 of 1,734
     - 0
     - 145,784
     - 10,300 s at ``-j 2``

A first pair of the top's runs, at ``-j 3``, was stopped by mistake at
about 250 of the 347 windows, with no verdict, and both were started again.
The marker counts differ between the samples, so each sample ran other
windows. The command does not list which windows it drew, so the number of
distinct windows that the samples cover together is not known; at most it is
three times 77 in the partition and three times 347 in the top, with the
default sample of the sign-off runs. No violation was found, so nothing in the
flow changed.

Mutants
-------

.. list-table:: Mutant draws before the bench changes (bench of commit ``93e4511``)
   :header-rows: 1

   * - Level and draw
     - All (bar 85%)
     - Control (bar 70%)
     - Verdict
   * - partition, seed 1
     - 24 of 30, 80% (2 proved equivalent)
     - 16 of 20, 80%
     - FAIL
   * - partition, seed 2
     - 26 of 30, 86.7% (3 proved equivalent)
     - 17 of 20, 85% (1 set aside)
     - pass
   * - top, seed 1
     - 27 of 30, 90% (1 proved equivalent, 1 set aside)
     - 17 of 20, 85% (1 proved equivalent)
     - pass
   * - top, seed 2
     - 26 of 30, 86.7% (1 proved equivalent)
     - 16 of 20, 80% (2 proved equivalent)
     - pass

The first draw of the partition missed its bar. The 31 survivors of the
four draws were each read against the RTL and the specification. Where an
input at the block's ports can make a survivor visible, the bench now
reaches and checks it (commit ``0b46783``). Where none can, a k-induction
proof on the unchanged RTL shows it (``make proofs``, commit ``e02579b``), or,
where a proof is out of reach, the reason is written in the testbench notes.
Each kill below was seen by building the draw's mutated design with the new
bench and running the mutant's run again.

.. list-table:: Survivors and their answers
   :header-rows: 1
   :widths: 14 40 46

   * - Draw, number
     - Survivor
     - Answer
   * - partition 1, 26
     - lane 0 compares its word index with ``LANE_LEN`` bit 5 stuck at 0
     - caught: lane 0 of the conflicts case holds exactly 32 words
       (``spike beat 0 (step 1): expected 0000, seen 0001``)
   * - partition 1, 6
     - queue 13 stores bit 11 of a push as 0 when a pop meets it
     - caught: a burst step in the conflicts case, with read-back of
       neurons 64 to 79 (``read 0x150 expected 00000068, seen 0000002d``)
   * - partition 2, 31
     - the fire unit's positive saturation stuck off
     - caught: neurons 40 to 47 of the conflicts case start near the top
       and saturate (``spike beat 88 (step 2): expected 002f, seen 0110``)
   * - partition 2, 107
     - a core reports done before its last membrane write
     - caught: the smoke run bounds the difference of two paced steps'
       ``STEP_CYCLES`` from below (``expected at least 2 more than step 5
       (4), seen 4``)
   * - top 1, 13
     - step control misses core 3's done pulse for a cycle
     - caught by the same smoke bound
   * - top 1, 16
     - the APB target reads the request synchroniser inverted
     - caught: the register run starts accesses 40 ns into a core-domain
       reset (``access begun in core-domain reset ended OKAY``)
   * - top 1, 108
     - ``STEP_CYCLES`` is never loaded
     - caught: the workload run bounds the last step from below by 640
       (``expected at least 640, seen 0``)
   * - top 2, 17
     - the octet picker drops an octet of core 0's last 64 neurons
     - caught: an octet pattern in the smoke case (``spike beat 28
       (step 3): expected 00fa, seen 0106``)
   * - top 2, 94
     - the packer loses its selected octet while a list write waits
     - caught: the spike backpressure run offers sensor words 25% of the time
       (``spike beat 1120 (step 2): expected 0181, seen 017f``)
   * - top 2, 10
     - a ``MEM_DATA`` write to bank 2 of core 2 writes both halves
     - caught: the register run writes neuron 14, then neuron 10, and reads
       neuron 14 back (``expected 000000e7, seen fffff448``)
   * - top 1, 92
     - the window of an empty list is taken from the wrong buffer entry
     - caught: an empty step whose window lands in entry 4, in the sensor
       errors case (``spike beat 35 (step 12): expected 02c8, seen 02c9``)
   * - partition 1, 9; top 2, 102
     - a window buffer entry's clock gate is closed during reset
     - proved unreachable (``window_entries``: no lane reads an entry
       loaded during reset)
   * - partition 1, 21; top 1, 103; top 2, 11
     - a lane's clock gate opens in extra cycles
     - proved unreachable (``lane_words``: every lane register holds while
       its gate is closed, and a fetched word is used only after an open
       edge)
   * - partition 2, 106
     - queue 17's last slot takes the push on a pop from full
     - proved unreachable (``match_queue_slot``, with the lane's rule of no
       push while full given as an argument)
   * - partition 2, 19
     - the default read value for unlisted offsets
     - proved unreachable from the top (``frame_offsets``: every frame
       carries a listed offset)
   * - top 1, 25
     - step control drops the spike stream from its wait
     - proved unreachable (``spike_busy``)
   * - partition 1, 0 and 100; partition 1, 91, 96 and 109; partition 2, 14
       and 98; top 2, 30 and 98
     - lane and window buffer faults that either cannot occur under the
       specification's list and configuration rules, or only delay a step
       by one or two cycles
     - written arguments in the testbench notes (Limits); not proved
   * - partition 1, 14
     - bank 2's round-robin mask holds queue 16 as eligible
     - open: a flood of queue 16 alone would show it, and the arbitration
       load floods with all four of a lane's queues
   * - partition 2, 8
     - bank 0 never grants queue 1 from the masked half
     - open: the queue is served at the wrap of the pointer, inside the
       round-robin bound that the arbitration run checks
   * - top 2, 96
     - the octet picker's selected octet is not cleared by a core reset
     - open: no run resets the core while the packer writes a step's spikes

The draws were not run again as a whole with the new bench. The whole
sign-off runs of the release rebuild use the default draw with it.

The three open survivors were answered later: two are caught by new
arbitration steps and one is proved unreachable. Both draws were then run
whole with that bench and pass their bars at both levels (run record Open
tests of release 1.0: review survivors and the arbitration gap).
