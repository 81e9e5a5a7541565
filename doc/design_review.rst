Design review of ELMSHORN-SNF
=============================

The plan was reviewed against the statement of work alone, before any design
work, by working concrete cases through it: ordinary operation, limits, errors
and mode changes, and the budgets recomputed from the targets. Every row below
is a case that failed on the plan or the interface as first written, with the
change that answers it and the test or run that covers it. The last table
holds what the protocol models found. No target was relaxed. A high
severity means wrong results or a missed target, and a medium one a fault
that the sign-off checks would catch late or only under a rare condition.

The bench runs are named by their plusargs (``+test=NAME``). ``make model``
runs the two Murphi models. At this revision every bench run named below
passes on the RTL with five lanes, in the bench check of the sign-off command,
and both models pass with every variant stopping on its error. The five-lane
design has also been laid out and signed off at both levels: the gate-level
runs of the bench on each level's synthesized and final netlists, the layout
checks and the floorplan check all passed in the release rebuilds, and the
run records in runs/ give each run and its figures.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - All sixteen lanes read one window stream, and a window is freed only
       when a core's slowest lane passes it. With core 0's synapses from the
       sources of windows 0 to 63 and core 3's from windows 64 to 127, a step
       takes about 1,090 cycles instead of 640. Splitting one core's lanes by
       source halves does the same inside a core.
     - high
     - No hardware change. A stream for each core would need four list reads
       a cycle, and absorbing the skew would need about 128 buffer entries a
       core. The specification gives the loader rule and, for other loads,
       the coupled recursion and a simple bound (section Lane balance).
     - ``+test=workload`` under the rule gives the figure of record.
       ``+test=clustered`` prints its own step figure, which is compared with
       the bound for its load.
   * - DR-02
     - Saturating at every update makes the result depend on the grant order.
       A potential of 524,200 that receives +100 and then -100 ends at
       524,187 and does not fire against a threshold of 524,190. In the other
       order it ends at 524,200 and fires. A step-level model cannot tell
       which.
     - high
     - The 46-bit word holds two 23-bit fields with the exact sum during the
       step, which cannot overflow, and the fire unit saturates to 20 bits
       once.
     - ``+test=conflicts``, with updates of both signs meeting one neuron near
       +2^19 and -2^19 in both grant orders, checked against the model.
   * - DR-03
     - Capturing every SRAM read in a register makes the membrane
       read-modify-write three stages long. An update two cycles behind
       another to the same word and half then reads the old value on the
       write's edge and loses a weight.
     - high
     - Two stages. The register file's read data feeds the adder directly,
       and the sum is written at the end of the second cycle. This path is
       the stated exception with its own budget (about 600 of 1,146 ps), and
       the one-cycle forward covers the only hazard left.
     - ``make model`` (the bank pipeline as built, and a variant without the
       forward that must fail). ``+test=conflicts``, in which twenty matches
       meet on one bank, several of them for one word in both halves, so that
       the bank takes updates to one word back to back. The path in the
       partition's placed timing.
   * - DR-04
     - The throughput figure had no fixed match rate. With every entry
       matching, a core has 8,192 updates for four banks, at least 2,048
       cycles. It was also defined between internal events that the
       testbench cannot see.
     - high
     - The workload is fixed (lane L targets bank L, at most one matching
       entry a word, 2,048 matches a core). ``STEP_CYCLES`` counts the
       accumulate phase in hardware, and the testbench reads it over APB and
       prints ``FIGURE step_cycles``.
     - ``+test=workload`` (goal ``bench_step_cycles`` at most 700).
   * - DR-05
     - One sensor event for each 32-bit beat holds the sustained step at
       1,024 cycles for 1,024 events, however fast the accumulate phase is.
     - high
     - Two 16-bit events a beat, in the list's slot format.
     - ``+test=workload`` at the full input rate, printing
       ``FIGURE period_cycles``.
   * - DR-06
     - The fire phase and a drain of one spike a cycle ran in series before
       the bank swap. 512 spikes gave a step of about 1,200 cycles.
     - high
     - The fire units send 8-bit masks. The top keeps a 1,024-bit spike map,
       packs it into the next list at up to one word a cycle, and drains it
       to the spike port while the next step accumulates.
     - ``+test=workload`` (``period_cycles``) and ``+test=spike_backpressure``.
   * - DR-07
     - Clock gates whose enables reset to 0 keep the synchronous reset from
       the flops behind them. From an all-ones start the configuration
       registers keep their ones (run set, lane lengths above 512).
     - high
     - Every clock-gate wrapper forces its enable on while its domain is in
       reset.
     - Gate-level simulation of every run from all ones and from random
       starts. ``+test=registers`` reads every register's reset value. The
       four-state reset simulation.
   * - DR-08
     - The APB side saw a core-only reset two ``pclk`` edges late. A read
       could complete without error with reset data, and a write could be
       performed again after the reset, which shifts an auto-incremented
       synapse load by one entry.
     - high
     - After its reset the core side takes a request only once it has seen it
       low. The held read data has no reset. ``apb_pslverr`` ends only an
       unacknowledged request. ``rst_n`` stays low for at least three
       ``pclk`` periods.
     - The ``rst_n`` sequences (``+test=core_reset``, which sign-off runs
       inside ``+test=registers``) and ``+test=apb_reset``, which reset each
       domain alone in each phase of the handshake and access the port in
       the first cycle after the reset.
   * - DR-09
     - A threshold written during a stalled fire phase applied to some words
       and cores and not to others. A lane length lowered in mid-step could
       leave a lane that never stops.
     - medium
     - Thresholds, leak, lane lengths, synapses and membranes can be written
       only while the fabric is stopped, and otherwise the access ends with
       ``apb_pslverr``.
     - ``+test=config_running``, which writes each while running and checks
       the error and the unchanged result.
   * - DR-10
     - The building bank has one port. With the last spike word and the
       sensor's TLAST word ready in the same cycle, a swap on TLAST alone lost
       up to eight events.
     - medium
     - The banks swap only when both packers' last words are written and no
       write is pending.
     - ``+test=tlast_meets_spike``, in which TLAST and the last spike word
       meet in one cycle.
   * - DR-11
     - The north channel carried about 253 signals next to core 1, against a
       budget of 216 (60% of its M4 and M6 tracks).
     - medium
     - A serial configuration bus (at most 16 bits out and 8 back a core) and
       9-bit fire masks bring it to about 190 tracks next to the hub.
     - The top's global route congestion, with the channel's usage in the run
       record.
   * - DR-12
     - The plan's utilisation left the macros out, while OpenROAD and the
       sign-off figure count them. At 177 x 114 um a partition would read
       80%.
     - medium
     - Utilisation counts cells, taps and macros over the partition's core.
       The partitions grow to about 218 x 140 um and the die to about
       942 x 157 um, and the window bus then reaches about 360 um.
     - The project's utilisation script in CI. The window-bus and credit
       paths in the top's placed timing. ``make model`` (the window and
       credit link with a repeater register on the farther core's path).
   * - DR-13
     - ``LANES`` of 3 or 5 changes the synapse capacity (24K or 40K) and the
       memory count (42 or 58), which the floorplan did not follow.
     - medium
     - Memories, capacity and partition width follow ``LANES``, which is set
       by the cell count within 3 to 5, and the README states the resulting
       capacity. Trial synthesis chose 5 lanes (27,865 cells a core): 58
       memories and 40,960 synapses. The partition keeps one row of ten SRAMs
       at 53%, about 237 x 153 um, with about 14 um of lane logic between a
       lane's pin edges instead of 20 um. The die grows to about
       1,011 x 169 um with a hub of at least 56 um, and the window bus to
       about 390 um (Specification of ELMSHORN-SNF, sections Partition size and
       Window bus).
     - The trial synthesis record with the cell counts for the values tried.
       The project's utilisation script and the flow's floorplan figures in
       runs/. The window-bus and credit paths in the top's placed timing.

Second review
-------------

A second review of the plan found three more cases, numbered 1 to 3 below
(rows DR-14 to DR-16).

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 24 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-14 (case 1)
     - The plan dropped an event that was "not above the previous one", which
       reads as the previous event, dropped ones included. The sources 1 to
       7, 100, 50, 60 then drop 50 but accept 60 after 100, and the list is no
       longer sorted, so the merge misses matches. The sources 5, 0x3D00, 6
       drop 0x3D00 for range and then drop the valid 6 for order.
     - high
     - Each event is compared with the last event accepted in the step, and a
       dropped event never becomes the reference. The first example gives the
       list 1 to 7 and 100, and the second gives 5, 6.
     - ``+test=sensor_errors``, which sends both sequences and reads the three
       drop counters.
     - Handled in the RTL and tested. The run passes.
   * - DR-15 (case 2)
     - The plan refused writes of synapses and membranes while running but
       said nothing of reads. A ``SYN_DATA`` read in an accumulate phase takes
       the single port of an SRAM that its lane reads every cycle, and a
       ``MEM_DATA`` read meets a bank's read-modify-write. Either steals a
       cycle from the step or returns a value that the step is about to
       change, and it moves the address register.
     - medium
     - Reads of ``SYN_DATA`` and ``MEM_DATA`` while running end with
       ``apb_pslverr``, like the writes. They access no memory and leave the
       address registers unchanged.
     - ``+test=config_running``, which also reads both while running and
       checks the error, the unchanged addresses and the result.
     - Handled in the RTL and tested. The run passes.
   * - DR-16 (case 3)
     - The top's limits give a macro power only for ``fakeram_256x128``. A
       top IR run that loaded each partition with less than its own power,
       for example its cells alone, would leave out 10 x 3.0 + 4 x 0.8 = 33.2
       mW of macros a core (132.8 mW in all), and the top's drop would read
       low.
     - medium
     - The top's IR run uses each partition's own run power, which is the
       sign-off command's default for a hardened block, so the top sets no
       macro power for ``snf_core``. The top's run covers the drop down to
       the partitions' M6 pins under their full current, and each
       partition's run covers the drop below its pins (Specification of
       ELMSHORN-SNF, section Power).
     - The top's sign-off ``ir`` check, run after each partition's own whole
       run has passed on the same GDS and RTL.
     - Checked. The top's ``ir`` check passed in each release rebuild, after
       the partition's own run on the same build (1.59% on VDD and 1.63% on
       VSS in release 1.0, runs of record 2026-12-21, release rebuild).

Protocol models
---------------

The two Murphi models of the window and credit link and of the membrane
bank's read-modify-write (see the Protocol models document) gave the findings
below. Each changed or completed the plan, and the specification now states
it (Specification of ELMSHORN-SNF, sections Window broadcast and credits, and
Crossbar and membrane banks).

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 24 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-17
     - The interface first let the top send while every credit counter was
       above zero, without counting a credit that arrives in the same cycle.
       With the spare repeater register on the far core's path the round trip
       is then 7 cycles, over the limit of 6, and the eight entries leave one
       instead of two for lanes that drift apart.
     - high
     - The send decision counts the arriving credit (counter plus incoming
       credit above zero, for every core). The round trip is 5 cycles
       without a repeater and 6 with one.
     - ``make model`` (window and credit link with the repeater, and the
       variant with five entries, which must make the top wait). The
       ``+test=workload`` figure, which needs one window a cycle.
     - Handled in the RTL and in the interface. The model and the run pass.
   * - DR-18
     - A core's single credit pulse holds only if a lane takes at most one
       window a cycle. A lane whose words are used up and that skipped its
       remaining windows two at a time would free two entries in one cycle.
       A lane that held the last window of a step until a later one arrived
       would never free it, and the loop would not drain.
     - high
     - Every lane takes at most one window a cycle, also with its words used
       up, and takes the last window as soon as its words allow.
     - ``make model`` (variants ``window_double_take`` and
       ``window_hold_last`` must fail). Every bench run, since each step ends
       on its last window and a held window would stop the run.
     - Handled in the RTL and tested. The model and all runs pass.
   * - DR-19
     - A forward that compares the word alone gives an update to the other
       half one cycle behind its neighbour's sum. A whole-word write loses an
       update to the other half of the same word one cycle ahead, which the
       forward does not cover.
     - high
     - The forward compares word and half, and every write is masked to its
       own half. An other-half update one cycle behind then needs no
       forward. The interface lists the case beside the same-half one.
     - ``make model`` (variants ``membrane_forward_word`` and
       ``membrane_unmasked`` must fail). ``+test=conflicts``, in which
       updates to both halves of one word meet on one bank.
     - Handled in the RTL and tested. The model and the run pass.

Review of the signed-off design
-------------------------------

A review of what had landed after the first whole sign-off runs found the
cases DR-20 to DR-27, and the review of release 1.0 as a base for a later
fix in metal found DR-28 to DR-32. None changed the RTL, which stays
frozen.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 24 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-20
     - The change-order revision's functional SDC could go back to 470 ps
       for the streams and still pass sign-off, because the locked 470 ps
       entries bind first and a later entry can only tighten them.
     - medium
     - An own check reads the budgets back from the revision's functional
       SDC in a timing session of its netlist.
     - ``make eco-budgets``, part of ``make signoff``. It fails on the first
       revision's SDC.
     - Stands in for the sign-off command, listed as a tool row in the
       pending list.
   * - DR-21
     - The arbitration run caught a starved queue only where a waiting lane
       had it, so starving most of the 20 queues of a bank (queues 16 to 19
       among them) failed no run.
     - medium
     - The specification numbers the queues. The arbitration run has every
       queue of every bank wait once behind a flooding lane.
     - ``+test=arbitration``, and the partition's planted fault
       ``starved_queue_17``, which the old run missed.
     - Tested. An arbiter that passes over all of queues 0 to 16, 17 or 18
       while a higher one requests is still missed.
   * - DR-22
     - Only one draw of mutants had been judged. A second and a third draw
       left 31 survivors, and the partition's first of them missed its bar
       (80% against 85%).
     - medium
     - Better tests for the survivors that an input reaches, proofs for
       those that none reaches.
     - Runs of record 2026-12-21, review draws. ``make proofs``.
     - Three survivors stay open and are listed there.
   * - DR-23
     - DRC had run only on the windows that the sign-off command samples
       (77 of 384 in the partition, 347 of 1,734 in the top).
     - medium
     - Two more samples at each level.
     - Runs of record 2026-12-21, review draws.
     - Run. No violation in the four new samples. DRC still covers sampled
       windows only.
   * - DR-24
     - The power and IR checks add each macro's Liberty power to the
       specification's figure, so a register file counts 5.5 mW against
       0.8 mW, and the drop analysed is not the specification's case.
     - medium
     - The README and the integration notes say so and split each level's
       power into cells, the macros' Liberty power and the specification's
       figures.
     - Integration notes, section Power and IR drop.
     - Stated. The drop analysed is a bound above the specification's case.
   * - DR-25
     - The scan chains' lengths and the shift time per pattern were not
       given to the chip's test plan.
     - medium
     - The chains are traced through the final netlists.
     - Integration notes, section Scan, and the run record of the scan
       chains.
     - Stated. The chains stay as they are.
   * - DR-26
     - The change-order record gave figures of a layout that is no longer
       built (34 added and 87 changed, against 32 and 85 today).
     - medium
     - Every figure names its run, and those of older layouts are gone.
     - Runs of record 2026-12-21, change-order ECO.
     - Done.
   * - DR-27
     - ``make signoff`` ran the levels one after another, about four hours.
     - medium
     - The partition runs with the own checks, then the top and the
       change-order revision side by side, at fixed thread counts.
     - ``make signoff``, run once from a clean checkout (runs of record
       2026-12-21, release rebuild).
     - Done. The rebuild took 126 minutes.
   * - DR-28
     - The layouts had no spare cells, so a functional fix after the base
       layers were made would need every layer again.
     - high
     - Clusters of gates and four flops over the logic of both levels, and
       gate clusters at the top's stream ports, inputs tied low and outputs
       open, fixed and kept from the optimizer (Specification of
       ELMSHORN-SNF, section Spare cells).
     - The floorplan check's spare items, and the whole sign-off of both
       levels and both revisions with the spares in place. Run record
       2026-12-22, spare cells.
     - Done. Every logic cell lies within 40 um of a spare of each kind.
   * - DR-29
     - The hand-off constraints called a procedure of the sign-off command
       to find their reference register, so the chip's timing run could not
       read them alone.
     - high
     - ``make handoff`` writes the constraints of each level, mode and
       corner with the reference register written out.
     - ``make handoff-sdc``, run by ``make handoff``. It failed on three
       edited files.
     - Done. The reference register differs between corners, so the chip
       must time each corner with its own file.
   * - DR-30
     - The top's abstract listed the cut ends of its M1 and M2 rails at the
       east and west edges, and the ends of its M6 and M8 straps, as supply
       pins, where a chip router could connect a supply.
     - medium
     - Only the M9 straps are supply pins; the rest of that metal is listed
       as obstructions.
     - The committed views and the ``rebuilt`` check of each level.
     - Done for the top. The partition's abstract, read only by the top's
       flow, keeps its edge pieces as pins, as the Integration notes say.
   * - DR-31
     - The hand-off held three identical SPEF files for each level, named
       after the corners.
     - low
     - One SPEF for each level, and a check that the sign-off run's three
       extractions are equal.
     - ``make handoff``. It stopped on an altered copy.
     - Done.
   * - DR-32
     - Three reachable mutant survivors of the review draws and an arbiter
       that passes over queues 0 to 16, 17 or 18 while a higher queue
       requests passed the bench.
     - medium
     - Arbitration steps in pairs whose step times must differ by a known
       number of cycles, smoke steps whose times must match, and proofs
       for what no input reaches.
     - ``+test=arbitration``, ``+test=registers``, the planted fault
       ``passed_over_below_19``, which the old bench missed, and ``make
       proofs``. Run record 2026-12-22, open tests. For banks 1 and 3, the
       planted fault ``passed_over_below_19_bank1`` (``make fault-bench``)
       and run record 2026-12-22, flood pairs.
     - Done. Two survivors stay argued, not proved. The flood pairs, at
       banks 2 and 0 only at first, now run at every bank.
   * - DR-33
     - The ``STATUS.DROPPED`` flag needs a clock in a metal-only fix. A leaf
       of ``pclk``, one behind a clock gate or a partition's clock pin would
       give it the wrong clock or an unbalanced one, and a new sink adds hold
       risk into ``access_read_data[5]``.
     - high
     - The fix stage hangs the flag on the leaf of the nearest top register
       that the ungated ``clk`` reaches through buffers alone, and passes
       over a leaf that traces to ``pclk``, a gate or a partition. It times
       setup at SS and hold at FF on the fix's pins before routing and stops
       on a miss. ``[frozen]`` keeps the clock tree with this flop alone as
       the exception.
     - Fix stage log, sign-off frozen and slack of both fixed revisions. Run
       record 2026-12-22, STATUS.DROPPED in metal.
     - Done. Hold into ``access_read_data[5]`` is +64.2 ps at FF before
       routing.
   * - DR-34
     - No tool derives the functional patch, so it is written by hand
       against the base netlist's nets, and one net of it, from the flag by
       the sensor filter to the read mux by the APB target, is long.
     - high
     - The patch is a scripted stage that checks each base net it uses by
       its driver's kind (and the keep term by its fanout), and the fixed
       netlist is proved against the resynthesised patched RTL. The flag's
       net gets a spare buffer if it runs over 80 um.
     - Sign-off equiv and rtl of both fixed revisions, ``make
       equiv-fix-elmshorn_snf`` and ``make equiv-eco-fix-elmshorn_snf``.
     - Done. The flag's net runs 33.1 um with a slew of 50.1 ps at FF, so it
       has no buffer.
   * - DR-35
     - A spare flop left off the scan chains breaks full scan, and one put on
       a chain changes its length and inversion.
     - medium
     - The fix splices the flag into the nearest chain of ``clk`` in metal,
       in front of the register whose leaf it shares, and the scan-chain
       notes give the chain's new length and inversion.
     - ``make scan-shift`` on both fixed revisions, which counts the flag and
       exempts only unused spares.
     - Done.
   * - DR-36
     - The fix must not change the design of release 1.1, whose databases
       make rebuilds from the same RTL and scripts, nor start from a base
       that differs from the one taped out.
     - high
     - Every RTL, model, case, bench and document change of the fix is a
       patch in ``eco/`` that ``make fix-source`` applies to a copy, and the
       fix stage first holds the base GDS of the revision and the partition
       to the 1.1 hand-off manifests.
     - ``make fix-source`` stopped on a changed hunk, and the base check
       printed ``BASE FAIL`` given the other revision's manifest. Run records
       2026-12-22, STATUS.DROPPED function checks and STATUS.DROPPED in
       metal.
     - Done.
   * - DR-37
     - The sign-off command's DRC checks a sample of windows, which need not
       hold the fix's new shapes.
     - medium
     - The windows that the fix's shapes lie in are listed, and further
       samples with other seeds are run until each has been checked.
     - ``make fix-drc-windows``. Run record 2026-12-22, STATUS.DROPPED in
       metal.
     - Open. The release run's sample and seeds 1 and 2 checked 13 of
       the 14 fix windows of each revision, all clean; window 51,1, one M5
       wire, was checked by none.
   * - DR-38
     - Saturating a drop counter takes 32,768 events or more, which the
       bench's run time cannot reach, so the flag's behaviour at saturation
       is untested by simulation.
     - medium
     - A proof by k-induction on the patched sensor filter that the flag
       equals "some counter is nonzero" in every reachable state.
     - ``make proofs`` (``dropped_flag``), whose variant with a drop that
       wins over a clear fails.
     - Done for the filter. The read path is checked by the bench alone.
   * - DR-39
     - The router moved short pieces of two nets that the fix does not
       touch (``_04110_`` and ``_05264_``), which pass through the fix's
       clusters, since it moves neighbours whatever their wire type.
     - low
     - While the fix's nets are routed, the stage holds every other routed
       net as special wires and puts its own wire back afterwards.
       ``scripts/fix_nets.py`` lists every net whose wiring changed and
       stops the stage on any outside the fix's own; ``make
       fix-hold-check`` requires the held layout to stream to the base's
       GDS.
     - Fix stage, ``nets.tsv`` (0 other nets in both revisions, and the
       earlier result fails it); ``make fix-hold-check``, which fails given
       the other revision's GDS. Run record 2026-12-22, STATUS.DROPPED in
       metal.
     - Done. The fix now also leaves M7 and V6 unchanged.
   * - DR-40
     - The bench is locked with the limits and reads its cases from
       ``tests/cases/``, while release 1.2's fixed levels ran a patched copy
       that read the cases from the build folder. A main that kept the copy
       would fail the lock check, or run a bench that is not the locked one.
     - high
     - The patches of release 1.2 are applied to the sources, the lock is
       copied in, and main writes no patched copy. Release 1.2 builds from
       its own commit, whose lock check fails against today's lock.
     - Sign-off lock and bench, in CI and in the release run.
     - Done.
   * - DR-41
     - A clock gate with one 25 fF memory pin as its only load gets no
       buffer from the tree builder, and an ICGx1 alone gives that pin far
       more than the 60 ps of clock slew allowed at TT.
     - medium
     - Each gated memory pin gets a clock buffer of its own beside it, where
       the tree builder left none, and the tree stage fails on a memory clock
       slew over 60 ps at SS.
     - Tree stage logs: the partition's builder buffered all 18 gated pins;
       at the top a BUFx4 gave 64.6 ps and the stage failed, and a BUFx8
       gives 37.2 ps (partition 33.7 ps) in the release rebuild. Sign-off
       clocks at both levels.
     - Done.
   * - DR-42
     - The top's tree stage took the event-list SRAMs' clock pins off
       ``clk`` and hung each on a leaf. With a gate in front it would stop,
       or with its check dropped hang the SRAM back on an ungated leaf and
       leave the gate driving nothing.
     - high
     - The stage takes each gate's clock pin off ``clk`` and hangs that,
       with the SRAM behind its gate, and both levels' tree stages fail when
       a memory clock pin is not behind a gate of its own.
     - The partition's tree stage on release 1.2's ungated memories stops
       on the first register file's ``rclk``. Run record 2026-12-23,
       release 1.3 power.
     - Done.
   * - DR-43
     - Stopped memory clocks alone leave the block's idle power at about 12%
       of release 1.2's (7.5 mW of memory leakage and 15.1 mW of cells),
       over the 10% bar, so the registers and the tree must give their share
       and be held to a figure of their own.
     - high
     - The largest groups clocked in every cycle with nothing to capture
       are gated (the match queues' entries, the window broadcast's
       registers), and the idle figure of the cells is held to 70% of
       release 1.2's.
     - ``make power-report``, idle window, against release 1.2's runs of
       the same window. Run record 2026-12-23, release 1.3 power.
     - Done. The block's cells and memories take 13.78 mW at idle, 7.2% of
       release 1.2's 191.76 mW, and the standard cells 6.31 mW, 58.2% below
       its 15.08 mW.
   * - DR-44
     - The sign-off power averaged the whole workload run, mostly APB
       configuration and synapse load, so it was neither the power of
       sustained steps nor that of an engine waiting between them. A window
       taken from the bench's own progress would move with the bench.
     - medium
     - The steps and idle windows are defined at the ports and printed by a
       monitor bound into the bench; each level's configuration takes the
       steps window, and ``make power-windows`` fails when the two differ.
     - ``make power-windows``, which failed given a monitor that ends the
       window at the first spike beat.
     - Done. The sign-off command refuses the bound monitor in its own
       bench, so the windows reach it as times.
