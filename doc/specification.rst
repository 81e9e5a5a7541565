Specification of ELMSHORN-SNF
=============================

ELMSHORN-SNF is the spiking neuron fabric of an always-on sensor-fusion
processor. It holds 1,024 neurons and 40,960 synapses in four identical neuron
cores and runs timesteps on sensor events, emitting the neurons that fire. Each
core is a hardened partition (``snf_core``, instances ``u_core0`` to
``u_core3``). The top (``elmshorn_snf``) owns the event list, the window
broadcast, the spike map and output, and the APB configuration port. The
fabric is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C).
The plan was 26,000 cells for each core and 14,000 for the top, with four
lanes a core. Trial synthesis set the lane count to five, which gives 27,865
cells a core and 58 memories in all: 42 SRAMs of 256x128 (ten in each core and
two in the top) and 16 register files of 32x46.

The ports, the registers and the rules where two requests meet are given in
the Interface of ELMSHORN-SNF, which the testbench is built from. This document
explains how the fabric meets that contract, where it is placed on the die,
how it is clocked, and how its sizes and budgets follow from the targets. Like
the event-driven design in "Multiply-and-Fire: An Event-Driven Sparse Neural
Network Accelerator", it keeps the synapses in compressed sparse lists, reads
each nonzero event once and accumulates in independent banks. It does not use
that design's mapping of convolutions.

How a timestep runs
-------------------

A timestep has an accumulate phase and a fire phase. In the accumulate phase
the top reads the step's event list from the active bank, one 128-bit word a
cycle, and broadcasts each word as a window of eight source addresses to all
four cores. Each core has five lanes. Every lane merges its own synapse list,
sorted by source, against the stream of windows, and sends each match (target
neuron and weight) through the core's crossbar to one of four membrane banks,
where the weight is added to the neuron's potential. When every core has
drained, the top starts the fire phase. Each core's fire unit applies the leak
and the group thresholds to its 256 neurons and returns one 8-bit fire mask a
cycle. The top keeps the masks as a 1,024-bit spike map, packs the spikes into
the next step's list and emits them on the spike port in neuron order while the
next step already accumulates.

Source addresses are 14 bits wide. Sensor channels use 0x0000 to 0x3BFF, and
neuron ``n`` of the fabric appears as 0x3C00 + ``n``. Since sensor events come
first and spikes follow in neuron order, the list of a step is sorted without
any sorting hardware.

As an example, take a step in which the sensor sends 20 valid events and in
which neurons 5, 6 and 300 fired in the step before. The list then holds three
sensor words (8, 8 and 4 valid slots) followed by two spike words, one for the
octet of neurons 0 to 7 (slots 5 and 6 valid) and one for the octet of neurons
296 to 303 (slot 4 valid). The top sends these five windows, the last one
marked ``last``. Each lane walks its words against them, and after the fifth
window every lane is done. The cores signal that they have drained and the
top starts the fire phase. Once the fire phase (about 40 cycles) and the
packing of this step's spikes are done, and the next step's sensor events are
complete, the banks swap and the next step starts.

Units
-----

Event list
~~~~~~~~~~

The top keeps two banks, each one 256x128 SRAM behind the wrapper
``snf_ram_256x128``. A word holds eight 16-bit slots, each
``{valid, 1'b0, source[13:0]}``. Words 0 to 127 are the sensor segment (at most
1,024 events) and words 128 to 255 the spike segment (at most 1,024 spikes, so
it cannot overflow). While step N is broadcast from the active bank, the
building bank collects the sensor events of step N+1 and then the spikes of
step N.

A sensor beat carries two events, so 1,024 events take 512 beats, fewer than
the cycles of an accumulate phase. The sensor packer fills eight slots in
arrival order and writes the word when it is full. At TLAST it writes the
partial word with its remaining slots invalid. An unused slot is all zero, so
the list holds no unknown bits. The spike packer writes one word for each
octet of neurons that holds at least one spike, in octet order, to words
128 + k. Slot i of the word for octet j is
``{fired(8j + i), 1'b0, 0x3C00 + 8j + i}``, so every slot carries its
neuron's source and only the valid bit tells whether it fired. Octets without
a spike are skipped.

The SRAM has one port and no write mask, so the two packers share it through a
small arbiter and always write whole words. They write different segments,
so their order does not matter. The banks swap only when the last sensor word
of step N+1 and the last spike word of step N have both been written and no
write is pending. A swap on TLAST alone could lose the word still waiting at
the arbiter.

The merge in the lanes relies on a strictly ascending list without duplicates,
so the packer drops events that would break it. The rules and their counters
are in the Interface of ELMSHORN-SNF, section Sensor stream. The order rule
compares each event with the last event that was *accepted* in the step, and a
dropped event never becomes the reference. Comparing with the previous event
instead would let a bad event through or drop good ones. Two examples settle
it:

* The sources 1, 2, 3, 4, 5, 6, 7, 100, 50, 60 give the list 1 to 7 and 100,
  and 50 and 60 are dropped for order. Comparing 60 with the dropped 50 would
  accept 60 and put it after 100.
* The sources 5, 0x3D00, 6 give the list 5, 6. The event 0x3D00 is dropped for
  range, and 6 is compared with 5 and accepted.

Window broadcast and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window bus carries 122 bits: eight ``{valid, source[13:0]}`` slots
(``win_data``), ``win_valid`` and ``win_last``. Every step sends at least one
window and marks its final window ``last``, so a step with an empty list
still completes.

Each core has an eight-entry window buffer. The top keeps one credit counter
for each core, starting at 8. It sends a window only when all four counters
are nonzero, and then decrements all four. A core returns one ``win_credit``
pulse when the slowest of its lanes has moved past an entry, at most one a
cycle. The loop has six registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Edge after the send
   * - top's window register
     - 0
   * - core's input register
     - 1
   * - buffer entry
     - 2
   * - core's credit register
     - 3
   * - top's credit register
     - 4
   * - credit counter
     - 5

The send decision reads the counter together with the incoming credit from the
top's credit register, so a credit spent at edge 0 can pay for another send at
edge 5. The round trip is therefore 5 cycles when every lane consumes a window
as soon as it arrives. The limit is 6 cycles, which leaves one register for a
repeater stage on the route to the farthest core. To send one window a cycle
a core needs as many credits as the round trip has cycles, so the eight
entries cover a 6-cycle round trip and leave two entries for lanes that drift
apart (three at 5 cycles).

Counting the incoming credit is what keeps the repeater inside the limit. The
window and credit model found the round trips below, as the smallest buffer
depth at which the top never waits while every lane keeps up:

.. list-table::
   :header-rows: 1

   * - Repeater register
     - Incoming credit counted
     - Round trip (cycles)
   * - no
     - yes
     - 5
   * - yes
     - yes
     - 6
   * - no
     - no
     - 6
   * - yes
     - no
     - 7

A core returns at most one credit a cycle, so one credit register and a
one-bit ``win_credit`` are enough. This holds only because a lane takes at
most one window a cycle. A lane whose words are used up therefore still moves
through its remaining windows one a cycle, and does not skip several at once.
A lane also takes the last window of a step as soon as its words allow,
without waiting for a later window. No later window comes until the step ends,
so a lane that waited would never free the entry and the loop would not
drain.

Lane
~~~~

A lane streams up to 512 words from two 256x128 SRAMs (words 0 to 255 from the
first, 256 to 511 from the second). ``LANE_LEN`` gives the number of words in
use. A word holds four 32-bit entries ``{valid, reserved, weight[7:0],
target[7:0], source[13:0]}``. Entries are sorted by source over the lane's
whole list, and invalid entries only follow the last valid one.

In each cycle the lane compares its current word's valid entries with the
current window's valid slots and pushes every matching entry into that entry
slot's match queue. It then advances the word if the word's largest valid
source is not above the window's largest valid source, and otherwise advances
the window. One word or one window a cycle gives 512 + 128 = 640 cycles for a
full lane against 128 windows, plus the pipeline. A lane whose words are used
up frees each remaining window in one cycle, and a lane that has consumed the
``last`` window is done.

The SRAM data is registered before the comparators. A small prefetch buffer
keeps one word a cycle flowing despite the read latency. A lane starts each
step at word 0, and it never uses a word that was prefetched before a synapse
write.

Lane balance
~~~~~~~~~~~~

All twenty lanes of the fabric read one window stream, and a window is
freed only when the slowest lane of a core passes it. No lane can therefore
run more than eight windows ahead of the slowest lane in the fabric, and the
step takes as long as the most loaded stretch of the list, not the busiest
lane alone. A stream for each core would need four list reads a cycle, and a
buffer deep enough to absorb a skewed load would need about 128 entries a
core. We keep one stream and give the synapse loader a rule instead.

The loader rule is as follows. Sort each core's synapses by source and deal
them over its lanes in turn (entry ``k`` to lane ``k mod LANES``), and spread
the neurons of each layer over all four cores. Every lane then has its words
spread over the source range alike, and the accumulate phase takes 640 cycles
plus the pipeline for a full memory against 128 windows.

For any other load the coupled time follows from a recursion over the windows.
Let ``c(l, w)`` be the cycles that lane ``l`` spends at window ``w``, which is
one plus the number of its words that it consumes there. Let ``F(l, w)`` be
the cycle in which lane ``l`` leaves window ``w``, and ``A(w)`` the first
cycle in which window ``w`` can be used in the cores. Then

* ``F(l, w) = max(F(l, w-1), A(w)) + c(l, w)``
* ``A(w) = max(A(w-1) + 1, max over all lanes l' of F(l', w-8) + 5)``

where 8 is the buffer depth and 5 the round trip, and the second term applies
from ``w`` = 8 on. The reference model runs this cycle by cycle. A simpler
upper bound needs no simulation. Because a lane
spends at least one cycle at each window, ``F(l', w-8) + 5`` is never later
than ``F(l', w-3)``. We cut the windows into groups of three (the eight
entries less the five cycles of round trip). For each group we take the
largest cost of any lane in the fabric (its words consumed in the group plus
three), and the accumulate phase takes at most the sum of these maxima plus
the pipeline.

.. list-table::
   :header-rows: 1

   * - Load, 512 words a lane, 128 windows
     - Recursion (cycles, without pipeline)
     - Group bound (cycles, without pipeline)
   * - every lane dealt by the rule, 4 words a window
     - 640
     - 640
   * - core 0's synapses from windows 0 to 63, core 3's from 64 to 127
     - 1,094
     - 1,144
   * - one core's lanes 0 and 1 from windows 0 to 63, lanes 2 to 4 from 64
       to 127
     - 1,094
     - 1,144

When each bank takes its updates from one lane, at most one from each word,
``STEP_CYCLES`` is at most the recursion's figure plus 20 cycles. With bank
conflicts it is free, and the timestep still completes.

The clustered run of the testbench loads against the rule, prints its own step
figure and is compared with the bound that the model computes for its load.

Crossbar and membrane banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five lanes with four entry slots give 20 match queues. The queue of lane ``l``
and entry slot ``e`` is queue ``4 * l + e``, and each bank arbiter takes the
queues as requesters in that order, so lane 0 has queues 0 to 3 and lane 4
has queues 16 to 19. A neuron's local number
``t = target[7:0]`` places it in bank ``t[1:0]``, word ``t[7:3]`` and half
``t[2]``, so consecutive neurons fall in different banks. Each bank has a
round-robin arbiter over the queue heads that target it. A bank grants one
head in every cycle in which any head requests it, and a requesting head waits
for at most ``4 * LANES - 1`` = 19 grants to other queues. The grant pops the
queue in the same cycle, and the granted update is registered into the bank.
The queue heads are registered, so the loop from head register through bank
decode, arbiter, grant and pop back to the head register closes within one
cycle. A lane stalls while any of its queues is full.

Each bank is a 1R1W 32x46 register file (``fakeregfile_32x46`` behind
``snf_regfile_32x46``) holding two potentials a word, in 23-bit fields at bits
22:0 (half 0) and 45:23 (half 1). Between steps a field holds a 20-bit signed
potential, sign-extended. During the accumulate phase it holds the exact sum,
and saturation to 20 bits happens once, in the fire unit. The sum cannot
overflow 23 bits. A step adds at most 2,048 x ``LANES`` weights of magnitude
at most 128 to a value within 2^19, which gives at most 524,288 + 1,310,720 =
1,835,008 for ``LANES`` = 5, below 2^22 = 4,194,304. The result therefore does
not depend on the order in which the arbiters grant updates to one neuron, and
the step-level model predicts it exactly.

An update is a two-stage read-modify-write. In its first cycle it presents the
read address. In its second cycle the register file's read data feeds the
adder directly, and the sum is written under the half's mask at the end of
that cycle. This is the one place where an SRAM output is not captured by a
register first, and it has its own budget (see Budgets). The register file
returns the word as it was before the edge, so an update one cycle behind
another to the same word and half would read the old value. It takes the
earlier update's sum instead (add and forward, fixed at one cycle). An update
two or more cycles behind reads the array after the write and needs no
forward. A run of three or more back-to-back updates to one neuron adds every
weight, because the forward register holds the sum that was written, whether
it was forwarded or read.

The forward must compare both the word and the half. On a word match alone,
an update to the other half one cycle behind would take its neighbour's sum.
That update reads a stale copy of the other half, but it writes only its own
half under the mask, so it needs no forward. The mask is what keeps the other
half safe. A whole-word write would lose an update to the other half one cycle
ahead, which the forward does not cover. The membrane model checks all of
these cases (see Protocol models).

We do not register the read data. With a third stage, an update two cycles
behind another would read the old value on the same edge as the write and lose
a weight, and it would need a second forward.

After a core-domain reset each core writes zero to all 32 words of its four
banks (32 cycles), since register files start with any contents, and then
pulses ``ctl_done``.

Fire unit
~~~~~~~~~

On ``ctl_fire`` the fire unit reads word ``w`` of all four banks in one cycle,
which gives neurons 8w to 8w+7, for ``w`` = 0 to 31. For each field it
saturates the sum to 20 bits (``v``), applies the leak as
``v' = v - sign(v) * min(|v|, LEAK)`` and fires when ``v'`` is at least
``THRESH[g]`` with ``g = t[7:4]`` (16 groups of 16 neurons, thresholds held in
flops). A neuron that fires is written back as zero, any other as ``v'``. The
eight fire bits go to the top as one mask on ``spk_valid`` and ``spk_mask``.
All four cores fire in parallel in 32 cycles plus a short pipeline, about 40.

For example, with ``LEAK`` = 1,000 and ``THRESH`` = 500,000, a field holding
600,000 saturates to 524,287, leaks to 523,287 and fires. A field holding -300
leaks to 0, since the leak never takes a potential past zero.

Spike map and output
~~~~~~~~~~~~~~~~~~~~

The top writes the masks into its spike map (4 x 256 flops). Two readers use
the map. The spike packer writes the next list's spike segment at up to one
word a cycle (see Event list), which completes that list. The output stage
emits the map on the spike port at one spike a cycle in neuron order, core 0's
neurons first, with TLAST on the last spike, or a single beat ``16'h8000``
with TLAST for a step without spikes. The next fire phase waits until both
readers have finished with the map, and the output stage has finished only
when the last beat has been taken at the pins. A slow spike consumer therefore
delays the next fire phase and never the next accumulate phase. While a
finished accumulate phase waits for the spike stream, ``STATUS`` shows
``ACCUMULATE``, ``FIRE`` and ``STOPPED`` all at 0. The output registers
stay in one module at the hub's south side, so that the change order moves
only the pins.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The APB port runs on ``pclk``. Each transfer crosses into the core clock by a
four-phase request and acknowledge handshake with two-flop synchronisers
(``snf_sync2``) and held address and data, and every register lives in the core
domain. In the core domain a serial configuration bus reaches the four cores.
It is 16 bits wide out (``cfg_data``, shared, with a ``cfg_valid`` for each
core) and 8 bits back from each core (``cfg_rdata`` and ``cfg_rvalid``). There
is no room for a parallel bus in the north channel, and the APB rate leaves
time for a serial one. An APB access takes at least four ``pclk`` cycles
(40 ns, 34 ``clk`` cycles), while a write frame takes 3 ``clk`` cycles and a
read frame at most 1 + 16 + 4 = 21. A core loads its four return beats into
one shift register, so a read frame must come at least 4 cycles after the
previous read frame, or it would overwrite the last beat of the one before.
The top performs one APB access at a time and so spaces its frames far more
than that.

The synapse and membrane memories are reached indirectly, through an address
register and an auto-incrementing data register. Thresholds, leak, lane
lengths, synapses and membranes can be written only while the fabric is
stopped, and ``SYN_DATA`` and ``MEM_DATA`` can be read only while it is
stopped. Any such access while running ends with ``apb_pslverr``, accesses no
memory and leaves the address registers unchanged. We refuse reads too because
the synapse SRAM has one port that its lane reads every cycle, and the
membrane register file's read port is busy with updates and the fire unit. A
read while running would either steal a cycle from the step or return a value
that the step is about to change. A write refused this way means a step never
sees a half-applied change. A threshold written during a stalled fire phase
would otherwise reach some words and cores and not others, and a lane length
lowered mid-step could leave a lane that never stops.

Writes to the core window go to every core selected in ``CORE_MASK``. A full
synapse memory (10,240 entries a core) is therefore loaded into all four cores
with one pass of 10,240 writes instead of four, about 0.5 ms of APB traffic at
five ``pclk`` cycles an access.

The firmware reads ``STATUS`` once a timestep, and ``STATUS.DROPPED`` tells it
from that one read whether sensor events have been lost, without reading the
three drop counters. The flag is one register beside the counters in
``snf_sensor_filter``, on the ungated core clock and reset by the synchronised
core reset. It is set by the same registered drop counts that the counters
add, so it rises in the cycle in which a counter leaves 0, and it is cleared
with them. A saturated counter never returns to 0, so the flag stays set
until a ``DROP_CLEAR`` write or a core-domain reset. The flag therefore reads
1 exactly while one of the counters is nonzero. Saturation takes 32,768 beats
or more, which no bench run can afford, so ``make proofs`` proves this for
every reachable state by k-induction.

Two register writes can meet an event of the fabric in the same cycle. A
``DROP_CLEAR`` write in the cycle of a drop wins, and that drop is neither
counted nor sets ``STATUS.DROPPED``. A ``CTRL.STEP`` write in the cycle in which a step starts requests
one more step, since the start clears the request of the step before.

Resets
~~~~~~

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
synchronised in its own domain by two flops, and every flop resets
synchronously, because the ASAP7 scan flops have no asynchronous reset. A
synchronous reset needs clock edges, so every clock-gate wrapper (``snf_icg``)
forces its enable on while its domain is in reset. Without that, gates whose
enables reset to 0 would keep the registers behind them at their power-up
values. After a core-domain reset the membrane banks are cleared before a step
can start (see Crossbar and membrane banks).

We count edges from a change of the reset input. ``E1`` is the first rising
edge of ``clk`` after ``rst_n`` falls and ``R1`` the first after it rises, so
the synchronised reset is low after ``E2`` and high again after ``R2``. The
cores register their ``rst_n`` pin once more before its fanout (see Partition
ports), so they follow the top one edge later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Core domain
   * - after ``E2``
     - ``sensor_tready`` and ``spike_tvalid`` are low. Both are gated by the
       synchronised reset, one edge before the registers clear, so no beat is
       taken into logic that is resetting.
   * - ``E3`` to ``R2``
     - The top's flops that have a reset take it on every edge.
   * - ``E4`` to ``R3``
     - The cores' flops that have a reset take it on every edge.
   * - after ``R2``
     - Every register of the top reads its reset value, and
       ``sensor_tready`` is still 0.
   * - after ``R3``
     - ``sensor_tready`` rises, so the first sensor beat can transfer at
       ``R4``.
   * - after ``R37``
     - Each core has cleared its membranes and pulsed ``ctl_done``, and
       ``STATUS.READY`` rises once all four pulses have been seen, 35 cycles
       after ``R2``. The cores leave their reset after ``R3`` and issue
       their 32 clearing writes, one word address of every bank a cycle, in
       the cycles that end at ``R4`` to ``R35``. Each pulses ``ctl_done``
       after ``R35``, the top registers the pulse at ``R36`` and leaves its
       clearing phase at ``R37``.

The APB domain behaves the same on ``pclk`` edges after ``presetn`` changes.
``apb_pready`` is gated by its synchronised reset in the same way as the two
stream controls.

The APB side also synchronises the raw ``rst_n``, so that it sees every core
reset. ``rst_n`` must stay low for at least three ``pclk`` periods. Two of the
APB side's ``pclk`` edges then sample it low, so its synchroniser sees the
reset whatever the phase of the two clocks. The handshake then handles a core
reset as follows:

* The core side takes a request only once it has seen the request low after
  its reset. A request that is already raised when its reset ends is refused,
  with an error and without being performed, so a request that straddles the
  reset is never performed twice.
* At the end of each setup phase the APB side records whether its
  synchroniser shows the core domain up. An access that began with the core
  domain up, and whose wait is met by a core reset, ends with
  ``apb_pslverr`` as soon as the synchroniser shows the reset, about three
  ``pclk`` periods after ``rst_n`` falls, or earlier if the acknowledge was
  already on its way. In that case a write may have been performed.
* Any other access waits for the core side's answer, even across a further
  core reset. If its setup phase ends while ``rst_n`` is low, its request
  is already raised when the core side's reset ends, so the core side
  refuses it, and it ends with ``apb_pslverr`` when the reset ends, however
  long the reset is. If its setup phase ends at the first or second
  ``pclk`` edge after ``rst_n`` rises, the synchroniser still shows the
  reset, but the request can rise after the core side has left its reset
  and seen the request low. The core side then performs it normally, and
  otherwise refuses it. A further reset that meets such an access ends it
  through the core side's refusal when that reset ends. The Interface of
  ELMSHORN-SNF, section Resets, gives what the ports show.
* The core side's read-data register has no reset, so a read whose
  acknowledge reaches the APB side before the reset returns what was read.

While only the APB domain is in reset, the fabric keeps running. The core side
finishes any access it has already taken but gives no acknowledge, since the
request has fallen. A write cut short this way is still performed, and a
``SYN_DATA`` or ``MEM_DATA`` read still advances its address register. The
core side then returns to idle. After the APB reset a new access waits until
the previous acknowledge has fallen, so it never takes an old answer as its
own. What the ports show in the first cycle after each reset is given in the
Interface of ELMSHORN-SNF, section Resets.

Floorplan
---------

The die is a strip six times as long as it is high, between the sensor front
end to the north and the MCU subsystem to the south. From west to east it
holds core 0, a 4 um channel, core 1, the hub, core 2, a 4 um channel and core
3. The hub is the top's own region in the middle, at least 56 um wide and the
full height. A 10 um channel runs along the north side of all four cores and a
6 um channel along the south side.

The sizes below are derived from the synthesized core with five lanes and are
estimates until placement. The flow computes the partition and the die from
the synthesized netlist in the same way, and the run records in runs/ give
its figures.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Holds
   * - die
     - about 1,011 x 169
     - four partitions, the hub and the channels
   * - partition (``snf_core``)
     - about 237 x 153
     - 10 SRAMs in a row along the south side, 4 register files, about
       27,900 cells
   * - hub
     - at least 56 x 169
     - 2 event-list SRAMs and the top's logic
   * - north channel
     - 10 high
     - window bus, configuration bus, control, masks, scan, ``clk`` tree
   * - south channel
     - 6 high
     - spike port wiring from the hub to its pins
   * - channels between cores 0 and 1, and 2 and 3
     - 4 wide
     - spacing between neighbouring partitions

Partition size
~~~~~~~~~~~~~~

Utilisation counts standard cells, taps and macros over the partition's core
area, as OpenROAD and the sign-off figure do, and it is 53% for each
partition. A core holds 10 SRAMs of 16.72 x 84 um (10 x 1,404.48 = 14,044.8
um2) and 4 register files of 6.08 x 16.8 um (4 x 102.14 = 408.6 um2), so
14,453.4 um2 of macros. The synthesized cells, with the scan flops that
replace their flops and the tap cells, take about 4,700 um2 (an estimate
until placement). A partition then needs (14,453 + 4,700) / 0.53 = 36,140
um2.

The outline fixes the shape. With a partition ``h`` high and ``w`` wide and
a hub ``H`` wide, the die is ``h + 16`` high (the 10 um and 6 um channels)
and ``4w + 8 + H`` long (two 4 um channels). Six to one gives
``6(h + 16) = 4w + 8 + H``. With the hub at its smallest, 56 um, this is
``w = 1.5h + 8``, and with ``w * h`` = 36,140 um2 it gives ``h`` = 152.6 um
and ``w`` = 236.9 um. The die is then about 1,011 x 169 um. This is the
widest partition that the outline allows at 53%. A wider one would have to be
lower, which makes the strip shorter and leaves less than 56 um for the hub.
A taller one is narrower and leaves the hub wider, so the flow sets the
partition's height in whole rows, takes its width from the area at 53%, and
gives the hub what the strip leaves.

The macros fill 40% of the partition and the cells about 22% of the free
area, which leaves room for the SRAM pin escapes and the crossbar wiring.

The hub at 56 x 169 um (about 9,440 um2) holds the two event-list SRAMs
(2,809 um2) and the top's planned 14,000 cells (about 2,440 um2), so
(2,809 + 2,440) / 9,440 = 56%, a little denser than the partitions. The
window-bus repeaters sit in the north channel, outside the hub.

Inside a partition
~~~~~~~~~~~~~~~~~~

The ten synapse SRAMs stand in a row along the south side, in five lane
columns. Each column holds a lane's two SRAMs facing each other, one of them
mirrored, with the lane logic between their pin edges, since every pin of the
SRAM lies on one edge. Neighbouring columns abut back to back. A column is
236.9 / 5 = 47.4 um wide, which leaves 47.4 - 2 x 16.72 = about 14 um
between a lane's pin edges. These hold the lane's read registers and
comparators and the hold buffers that the SRAM inputs need (50 ps of hold in
the typical-only model, an estimate). The band of about 153 - 84 = 69 um above
the row holds the window buffer, the match queues, the crossbar, the four
register files in the middle, the fire unit and the configuration logic. The
macros block M1 to M4, and M5 and M6 run over them.

Every partition has all its pins on its north edge, centred over its window
buffer, so that the window bus and the credit return take the shortest way
to the north channel.

Hub and pins
~~~~~~~~~~~~

The hub sits in the middle so that the farthest core is half a strip away.
The two event-list SRAMs sit in the middle of the hub, between the sensor
packer and the window register to the north and the spike merge, step control
and APB logic to the south. The window bus leaves the hub westward and
eastward in the north channel, with repeaters there.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - ``clk``, ``rst_n``
     - north
     - above the hub
   * - ``sensor_*``
     - north
     - above the hub, with their registers directly behind them
   * - ``apb_*``, ``pclk``, ``presetn``
     - south
     - below the hub, next to the APB logic
   * - ``scan_*``
     - south
     - below the hub
   * - ``spike_*``
     - south
     - in the west third, close to its east end, and after the change order
       in the east third, close to its west end

The spike output registers sit at the hub's south side. Both spike pin sites
are about 170 um from them, along the south channel, so the change order only
moves pins and re-buffers nets. It touches neither the registers nor the clock
tree.

North channel
~~~~~~~~~~~~~

The north channel is routed on M4 and M6, since the partitions take M1 to M6
over their own area. Its 10 um give 208 tracks on M4 (48 nm pitch) and 156 on
M6 (64 nm pitch), 364 in all, and the signal traffic must fit in 60% of them,
218 tracks. The densest stretch is between the hub and the pins of core 1 (or
core 2), which carries the signals of two cores:

.. list-table::
   :header-rows: 1

   * - Signals
     - Tracks
   * - window bus (``win_valid``, ``win_last``, ``win_data``)
     - 122
   * - ``cfg_data`` and two ``cfg_valid``
     - 18
   * - ``scan_en`` and the core reset
     - 2
   * - for each of two cores: read return (9), credit (1), ``ctl_fire`` and ``ctl_done`` (2), fire mask (9), scan (4)
     - 50
   * - total
     - 192

That leaves 26 tracks (12% of the budget) for the ``clk`` tree and any
repeater detours. With a parallel configuration bus and wider fire masks the
same stretch would carry about 253 signals, which does not fit.

Sizing with LANES
~~~~~~~~~~~~~~~~~

``LANES`` (lanes per core, 3 to 5, planned 4) was set once, after the first
synthesis, to the value that brings the core nearest 26,000 cells. Trial
synthesis gave 19,392, 23,726 and 27,865 cells for 3, 4 and 5 lanes (run
record Trial synthesis: choosing LANES), so ``LANES`` is 5. It sets the
core's synapse SRAMs (2 x ``LANES``), its synapse capacity (2,048 x ``LANES``
entries) and the partition's width, and the README states the resulting
capacity.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - SRAMs a core
     - memories in the fabric
     - synapses in the fabric
     - macro area a core (um2)
   * - 3
     - 6
     - 42
     - 24,576
     - 8,835
   * - 4
     - 8
     - 50
     - 32,768
     - 11,644
   * - 5
     - 10
     - 58
     - 40,960
     - 14,453

The plan for four lanes had a 218 x 140 um partition with 20 um of lane logic
between the pin edges. Five columns of that width would need
5 x (2 x 16.72 + 20) = 267 um, more than the 237 um that six to one and 53%
allow. We keep one row of ten SRAMs and let the lane logic narrow to about
14 um, so the floorplan keeps its structure and only its widths change.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a late functional fix can be made in
the metal layers alone. We size them for the fix that such a change usually
needs: a few gates and up to four flip-flops, joined to the logic that they
mend by wires of at most 40 um. Every gate and flip-flop of the design (its
logic cells, which leaves out buffers, inverters, ties, taps and fill) must
therefore lie within 40 um, counted along x plus y between cell centres, of a
spare of each kind.

The spares come in clusters. A cluster over the logic holds 17 cells, in the
threshold classes that the design already uses:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - inverter
     - ``INVx2`` in RVT and LVT
   * - buffer
     - ``BUFx2`` in RVT and LVT
   * - two-input NAND
     - ``NAND2x1`` in RVT and LVT
   * - two-input NOR
     - ``NOR2x1`` in RVT and LVT
   * - AND-OR
     - ``AO21x1`` in RVT
   * - OR-AND
     - ``OA21x2`` in LVT
   * - exclusive OR
     - ``XOR2x1`` in RVT and LVT
   * - flip-flop
     - four ``SDFHx1`` in RVT, the design's own flop
   * - tie
     - one ``TIELOx1``, which drives every input of the cluster

Every input of a spare, the flops' clock, scan input and scan enable
included, is tied low through the cluster's tie cell, and every output is
left open. The spare flops are therefore on no scan chain and no clock net,
and the chains and the clock tree are built exactly as without spares. A fix
cuts the tie from the inputs that it uses.

The placement script lays the clusters out after global placement, from the
placed logic, with no coordinates given. It bins the logic cells in tiles of
36 um, fullest first, and gives a tile a cluster when some of its logic lies
more than 26 um from every cluster so far. The cluster starts at the logic
cell nearest the mean of that far logic, and detailed placement then spreads
it over the nearest free sites. The 14 um between 26 and the 40 um reach
cover the moves of legalisation and repair. A cluster that starts inside the
window buffer's region joins the region's group, so it stays there.

The four flops of a cluster start on the register nearest the cluster when
one lies within 12 um. The clock tree puts that register on a leaf net, the
net from a tree buffer to its registers, so a fix reaches a clock with one
short wire from the spare flop to that net. Every spare flop must lie within
30 um of a cell on a leaf net, the leaf buffer or one of its registers (in the
top, a partition's clock pin counts as such a register).

The top also has three clusters of the gates alone at its stream ports:
under the sensor pins, by the spike pins of the first revision, and at the
start of the east third of the south edge, where the change order puts the
spike pins. The APB target, the window transmitter and the event-list builder
lie in the hub, which the clusters over the logic cover.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters (plan, at least)
     - Spares
     - Share of the placed cells
   * - partition
     - 25 over the logic
     - 27 clusters, 459 cells
     - 1.3%
   * - top
     - 14 over the logic and 3 at ports
     - 15 and 3 clusters, 294 cells
     - 2.0%

The flow counts the clusters from the placed logic, so the figures above
are those of the release 1.1 layouts (run record Spare cells in both levels),
and the plan's minimums are what the floorplan check holds. The spares are fixed once legal and protected from
the optimizer (``dont_touch``), and fill takes only the sites that they leave.
They count in the utilisation, which rises from 53.53% to 53.73% in the
placed partition, inside the 53% target's tolerance, and they change neither
outline. The floorplan check counts the spares of each kind in each unit's
region (the box of the unit's registers grown by 40 um), and fails when a
level has fewer than planned, when a logic cell lies farther than 40 um from
a spare of some kind, or when a spare flop lies farther than 30 um from a
leaf net.

Clocking and test
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - everything except the APB slave, all four cores
   * - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - APB slave and its side of the handshake

``clk`` enters on the north edge at the hub. The top's tree runs along the
north channel to the four partition clock pins and balances them against each
partition's own insertion delay, as its timing view gives it. ``pclk`` has its
own small tree at the hub's south side. No divided clock crosses a partition
boundary.

Clock gates are ICG cells behind ``snf_icg``, with the test enable on
``scan_en`` and the enable forced on in reset. In a core they gate each lane,
each membrane bank, each window-buffer entry, the fire unit, the
configuration registers and the entries of each match queue. In the top they
gate the configuration registers and the spike map.

Every memory port has a gate of its own inside its wrapper, enabled exactly
in the cycles that access the port: the clock pin of each SRAM (its
``enable``) and the read and write clock pins of each register file (its
``read_enable`` and ``write_enable``). A memory clock pin draws its full
internal power on every edge whether or not the memory is accessed, and no
memory is accessed between timesteps, so an idle memory sees no edge. Read
data then holds between accesses. The gates count 18 in each core (ten
SRAMs, four register files with two ports) and two in the top.

Each gate drives its macro pin through a clock buffer of its own placed at
the pin, since the gate alone gives a 25 fF pin far more than the 60 ps of
clock slew allowed at TT. Both levels' clock stages fail when a memory clock
pin is not behind its own gate, or when the slew at any memory clock pin
exceeds 60 ps at SS, which bounds TT's. In the top the stage takes the two
event-list gates off ``clk`` while the tree is built and hangs each gate's
clock pin on the nearest ungated leaf through a buffer of its own.

The two modes are ``func`` (``scan_en`` = 0, ``clk`` at 1.176 ns and ``pclk``
at 10 ns) and ``shift`` (``scan_en`` = 1, both clocks at 10 ns). Capture uses
the functional paths at the shift period and needs no mode of its own.

Every flop is a scan flop. Each partition has two chains of its own, from
``scan_in[1:0]`` to ``scan_out[1:0]``. At the top, core ``c`` takes
``scan_in[2c+1:2c]`` and drives ``scan_out[2c+1:2c]``, and the top's own flops
form two chains, one on ``clk`` (``scan_in[8]``) and one on ``pclk``
(``scan_in[9]``). No chain mixes ``clk`` and ``pclk``, and none ends on the
first stage of a synchroniser. A scan shift simulation flushes every chain,
and a four-state simulation shows that no control output is unknown after
reset.

The crossings between ``clk`` and ``pclk`` are the APB request and
acknowledge (two-flop synchronisers), the held address, write data and read
data (qualified by those synchronisers), and the raw ``rst_n`` into the APB
side (a two-flop synchroniser).

Power
-----

The partitions are routed to M6. Their grid has M5 and M6 straps, with M5
straps over the SRAMs, and their supply pins are on M6. The top is routed to M7 and uses M8
and M9 for its grid. Its M8 straps lie over the partitions' M6 straps and join
them through M7, and its M9 straps are its own supply pins, fed by the chip
grid.

Static IR drop must stay within 3% of the supply on each rail. The drops of
the two levels add, since a partition's pins sit at the end of the top's grid,
so we share the limit as 1.0% inside a partition and 2.0% in the top. At the
typical corner's 0.7 V, where the drop is analysed, that is 7 mV and 14 mV. The
top gets the larger share because its grid carries all four partitions'
current along the strip, while a partition's grid only spreads its own current
from the pins above it. Each 256x128 SRAM counts 3.0 mW and each 32x46
register file 0.8 mW. A core's macros therefore draw 10 x 3.0 + 4 x 0.8 =
33.2 mW (47 mA at 0.7 V) before its cells, and the fabric's macros
4 x 33.2 + 2 x 3.0 = 138.8 mW.

The top's IR run must load each partition's M6 supply pins with that
partition's full power, its macros and its cells. The top's sign-off limits
give a macro power only for ``fakeram_256x128``, which covers the two
event-list SRAMs, because the partitions' memories sit inside the hardened
blocks and are no instances at the top. The rule is that the top's IR run uses
each partition's own run power, which is the sign-off command's default for a
hardened block, so the top's configuration sets no macro power for
``snf_core``. The partition's own run measures one core on the top's workload
and adds its 33.2 mW of macros. The workload gives all four cores the same
synapse list and the same work, so that one figure serves all four copies.

The top's run then covers the drop from the top's M9 pins through M8 and M7 to
every cell of the top, to its two SRAMs and to each partition's M6 pins, under
the full current of all four partitions. It does not cover the drop inside a
partition below its M6 pins. The partition's own run covers that with its
pins taken as ideal, and the two shares together bound the drop at any cell to
3%. The chip grid above the top's M9 pins belongs to the chip's own budget.

Power windows
~~~~~~~~~~~~~

Power is judged in three windows of the workload run, each found from the
ports alone.

.. list-table::
   :header-rows: 1

   * - Window
     - From
     - To
     - In the workload run
   * - steps
     - the first sensor beat (``sensor_tvalid`` and ``sensor_tready`` at a
       ``clk`` edge) after ``CTRL.RUN`` is written 1
     - the last spike beat before ``CTRL.RUN`` is written 0
     - 623,409 to 626,496 ns (3,087 ns)
   * - idle
     - after that stop, the 41st of 168 ``clk`` cycles in a row with no APB
       access selected and no valid beat on either stream
     - the end of the 168th
     - 637,394 to 637,544 ns (128 cycles)
   * - whole run
     - time 0
     - the end of the run
     - 637,582 ns

The steps window is the sustained workload, and sign-off takes its power
there. The idle window is the fabric configured and stopped, with ``clk``
running, as an always-on engine waits between timesteps. The whole run, which
is mostly APB configuration and synapse load, is kept for continuity with
earlier releases.

A monitor bound into the testbench (``tests/monitors/snf_power_windows.sv``)
watches the bench's wires at the design's ports and prints each window's ends.
The sign-off command counts any bind in its bench as reaching into the design,
so the monitor runs in our own simulation of the workload, and each level's
sign-off configuration gives the steps window as times. ``make power-windows``
fails when those times differ from what the monitor prints.

Budgets
-------

Figures that rest on the typical-only model of the memories, and figures from
before placement, are marked as estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - ``sensor_*``, ``spike_*`` ports
     - 470 ps outside each way
     - 1,176 - 470 - 30 = 676 ps inside
   * - ``sensor_*`` after the change order
     - 590 ps outside each way
     - 556 ps inside
   * - ``spike_*`` after the change order
     - 645 ps outside each way
     - 501 ps inside
   * - ``apb_*`` ports
     - 4.5 ns outside each way on ``pclk``
     - 10,000 - 4,500 - 30 = 5,470 ps inside
   * - port electrical
     - driven by ``BUFx4_ASAP7_75t_R``, loaded with 10 fF
     -
   * - clock uncertainty
     - setup 30 ps, hold 8 ps, in every mode
     - OCV derate 5% early and late
   * - partition ports (``win_*``, ``ctl_*``, ``cfg_*``, ``spk_*``, ``rst_n``)
     - 700 ps outside each way, 446 ps inside
     - see Partition ports
   * - window bus
     - one cycle from the top's register to any core's input register
     - about 390 um in about 410 ps, see Window bus
   * - credit round trip
     - 6 cycles or less to the farthest core, 8-entry buffer
     - 5 cycles as built, see Window broadcast and credits
   * - SRAM read (estimate)
     - 218 ps, 240 ps with the 10% derate
     - typical-only model, and a 256x128 read is always captured by a register
   * - membrane read-modify-write (estimate)
     - about 600 ps of the 1,146 ps
     - see Membrane read-modify-write
   * - throughput
     - ``STEP_CYCLES`` at most 700
     - 640 + pipeline, see Throughput for the measured figure
   * - IR drop
     - 1.0% in a partition, 2.0% in the top
     - see Power
   * - SLVT cells
     - at most 32% of the cells at each level
     - see Threshold voltages

Ports
~~~~~

The port budgets count from the mean clock arrival at the port registers.
Every sensor input goes straight into a register directly behind its pin,
and ``sensor_tready`` leaves a register through one AND gate with the
synchronised reset. The input buffer, the short wire and
the setup take about 100 ps (an estimate), well inside the 556 ps left after
the change order. The spike outputs leave registers at the hub's south side
and run about 170 um along the south channel, and ``spike_tready`` passes at
most one gate and the fanout of the output register's load enable before it
reaches a register. The 170 um cost about 150 to 200 ps at SS with repeaters
(an estimate), which fits the 501 ps left after the change order.

Window bus
~~~~~~~~~~

The window register sits near the hub's centre (x = 506 um). Core 0's pins are
centred over its window buffer at about x = 118 um, so the bus runs about
359 um in the channel and 28 um inside the hub, about 390 um in all, and
core 3 is the mirror image. With a ``BUFx4_ASAP7_75t_R`` repeater about every
100 um, a wire on M4 costs about 90 ps for each 100 um at SS (an estimate from
the slow Liberty and the platform's wire resistance and capacitance). The
window bus then needs about 60 ps of clock-to-output and 350 ps of wire, about
410 ps. The credit returns take the same route back.

Partition ports
~~~~~~~~~~~~~~~

Every partition input lands in a register behind its pin, and every output
leaves a register, so each path between the top and a core is one cycle from
register to register. We share that cycle from the top's side. Of the 1,146 ps
left after setup uncertainty, the top's longest route needs about 410 ps (see
Window bus) and the core about 100 ps from its pin to a register or back. We
give the top 700 ps outside each way and leave the core 446 ps inside, with a
minimum of 0 ps outside, so that hold at the pins takes no credit for the
top's wire. The core's reset input has the same budget, so the core registers
it once before its fanout. The scan ports of a partition get the same 700 ps
in both modes. These are estimates before placement, and flat timing of the
top across the partitions checks the split.

Membrane read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle leaves 1,176 - 30 = 1,146 ps after setup uncertainty. The second
stage of an update spends it as follows (an estimate, since the register file
has a typical-only model):

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - register file read data (218 ps, with the 10% derate)
     - 240
   * - forward mux
     - 30
   * - 23-bit add
     - 230
   * - mask merge into the write data
     - 30
   * - write data setup
     - 50
   * - total
     - 580, about 600 with the 5% derate on the cells

That leaves about 550 ps for the wires between the bank and the adder and for
the skew between the register file's clock and the forward register. Placed
timing must show this path.

Throughput
~~~~~~~~~~

A lane retires one word or one window a cycle, so a full lane against 128
windows takes 512 + 128 = 640 cycles. Before the RTL we estimated that the
pipeline adds about 10 to 20 cycles. Eight of them are known stages: two
from the window register to the buffer entry, one each for the registered
compare, the match queue, the head register and the granted update, and two
for the update itself. The lanes' first read at the start of the step and the
draining of the queues make up the rest. That gave about 660 against the 700
of the figure.

``STEP_CYCLES`` counts the core cycles of the accumulate phase, inclusively,
from the cycle in which the step's first window is on the window bus to the
cycle in which the last core finishes. A core finishes with its last membrane
write of the step or, if later, when its last lane consumes the last window.
The testbench's workload run reads it over APB and prints it as
``FIGURE step_cycles``. Its load is 512 words in every lane, dealt by the
loader rule. Lanes 0 to 3 target only their own bank (lane ``L`` bank ``L``)
with exactly one matching entry a word, and lane 4's words never match but
still stream against the windows. Each core then has 2,048 updates a step and
no bank conflict, and every lane has 512 words and all the windows to pass
(see the Reference model, section Workload).

The figure that the workload run measured on the RTL, in the bench check of
the sign-off command, is given with the run of record in the README, section
Targets and results. Every window of the list costs each lane one cycle, so
the figure grows by one cycle for each window beyond 128. With 1,024 sensor
events (128 windows) the spikes of the step before add one window for each
octet that holds a spike. The figure therefore stays within 700 only while
those octets number no more than its margin against 700, about 50.

The sustained step period, which the workload run prints as
``FIGURE period_cycles``, adds the fire phase (about 40 cycles), the spike
packing (one cycle for each octet with a spike) and the swap to the
accumulate phase. The sensor port is never the limit, since 1,024 events take
512 beats. The workload's period and the clustered run's step figure and
period from the same bench check are given with the run of record in the
README, section Targets and results. The bench holds the clustered run's step
figure to the group bound of Lane balance plus 20 cycles of pipeline, and the
Reference model, section Cases, gives the model's estimate for its load.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells may make up at most 32% of the placed standard cells at each
level, not counting fill, decap and tap cells. At the synthesized 27,865 cells
a core and the planned 14,000 in the top that is about 8,900 cells a core and
4,480 in the top. We keep flops
and clock buffers out of SLVT, so that the share goes to the logic on the
critical paths. The sign-off command does not measure this, so the project's
own check counts it on the routed netlist.

Protocol models
---------------

Two small Murphi models checked the protocols that the RTL must get right
before it was written, and ``make model`` runs them. The first is the window
and credit link between the top and two cores with two lanes each, cycle by
cycle, with the six registers of the loop, the credit bypass into the send
decision and the spare repeater register on the farther core's path. It
checks that no window arrives at a full buffer, that no window is lost or
repeated, that every lane sees every window once and in order, that the
counter stays between 0 and 8, and that the link never deadlocks. The second
is one membrane bank's two-stage read-modify-write with its one-cycle forward,
with the register file's read taking the word before the write on the same
edge. It checks that every update is added once and the final words equal the
sums.

Both models pass, and every variant that breaks one of the rules below stops
with the error it is meant to raise. The models' own document (Protocol
models) gives the figures, what the models leave out and the variants. The
findings are the following, and the sections above state each as a rule of the
design:

* The send decision must count a credit that arrives in the same cycle.
  Without it the round trip to a core with a repeater register is 7 cycles,
  over the limit of 6 (Window broadcast and credits).
* A core returns at most one credit a cycle only because a lane takes at most
  one window a cycle, including a lane whose words are used up.
* A lane must take the last window of a step without waiting for a later one,
  or the loop never drains.
* The one-cycle forward is needed and is enough, and it must compare the word
  and the half (Crossbar and membrane banks).
* An update to the other half of a word one cycle behind needs no forward,
  because each write is masked to its own half. A whole-word write would lose
  that update.

The models take as given what this specification fixes. The register file
reads before it writes on one edge, and the forward register is loaded from
the second stage at every edge. The models' document lists the testbench
patterns that follow from the counterexamples, and the Design review of
ELMSHORN-SNF gives the runs that cover the findings.
