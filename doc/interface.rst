Interface of ELMSHORN-SNF
=========================

ELMSHORN-SNF runs spiking-network timesteps. Sensor events come in on one
AXI4-Stream port, spikes go out on another, and software configures the
fabric and loads synapses over APB. This document gives everything that is
seen at the ports and in the registers, and the rules inside the fabric that
decide an outcome where two requests meet on one resource. It is written so
that a testbench can be built from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns). Everything except the APB slave runs on it.
   * - ``rst_n``
     - in
     - Core-domain reset, active low. Must stay low for at least three ``pclk`` periods.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB-domain reset, active low, at least two ``pclk`` periods.

Both resets are synchronised in their own domain by two flops, and every flop
in the design resets synchronously. We call ``E1`` the first rising edge of
the domain's clock after its reset input falls and ``R1`` the first after it
rises. A domain is in reset from ``E2`` to ``R2``, and reset assertion and
release in this document refer to those edges. The timing at the ports is
given under Resets below.

Sensor stream (input)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``sensor_tdata``
     - 32
     - Two events, ``{event1, event0}``. Each event is ``{valid, 1'b0, source[13:0]}``.
   * - ``sensor_tvalid``
     - 1
     - AXI4-Stream valid.
   * - ``sensor_tlast``
     - 1
     - Last beat of the timestep's sensor events.
   * - ``sensor_tready``
     - 1
     - AXI4-Stream ready. Low while the core domain is in reset.

A beat transfers when ``sensor_tvalid`` and ``sensor_tready`` are both high at
a rising edge of ``clk``. The beats of one timestep end with the beat that has
``sensor_tlast`` set. A timestep without sensor events is one beat with both
events invalid and ``sensor_tlast`` set. Event 0 of a beat comes before event
1. An invalid event is skipped and counted nowhere.

Each valid event is checked in order against the following rules. The first
rule that holds drops the event and adds one to its counter. An event that
passes all three is accepted into the list.

.. list-table::
   :header-rows: 1

   * - Order
     - Rule
     - Counter
   * - 1
     - ``source`` is 0x3C00 or above (that range belongs to neurons)
     - ``DROP_RANGE``
   * - 2
     - an earlier event of the same timestep was accepted, and ``source`` is
       not above the source of the last accepted event
     - ``DROP_ORDER``
   * - 3
     - 1,024 events of the timestep have already been accepted
     - ``DROP_OVERFLOW``

Rule 2 compares with the last *accepted* event. A dropped event never becomes
the reference. For example the sources 1, 2, 100, 50, 60, 101 accept 1, 2, 100
and 101 and drop 50 and 60 for order. Duplicates are dropped by the same rule,
so the list never holds a source twice.

``sensor_tready`` is low while the building list already holds a complete
sensor segment (its ``sensor_tlast`` beat has been accepted) and goes high
again when that list becomes the active list at the start of its timestep.
A source can therefore send the next timestep's events while the current one
runs, but not two timesteps ahead.

Outside reset, ``sensor_tready`` is high at all other times.

Spike stream (output)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``spike_tdata``
     - 16
     - Bits 9:0: fabric neuron number. Bit 15: the timestep had no spike. Other bits zero.
   * - ``spike_tvalid``
     - 1
     - AXI4-Stream valid. Low while the core domain is in reset.
   * - ``spike_tlast``
     - 1
     - Last beat of a timestep.
   * - ``spike_tready``
     - 1
     - AXI4-Stream ready from the consumer.

After the fire phase of each timestep the fabric sends one beat for every
neuron that fired, in ascending neuron number, with ``spike_tlast`` on the
last. A timestep without spikes sends one beat ``16'h8000`` with
``spike_tlast`` set. Once ``spike_tvalid`` is high it stays high with stable
data until the beat transfers, unless the core domain is reset. The fabric
neuron number of local neuron ``t`` of core ``c`` is ``256 * c + t``, and its
source address in the next timestep's list is ``0x3C00 + 256 * c + t``.

A slow consumer delays the next fire phase, never the next accumulate phase.

APB port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - APB3 controls.
   * - ``apb_paddr``
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``, ``apb_prdata``
     - 32 each
     - Write and read data.
   * - ``apb_pready``
     - 1
     - Ends the access. Low in the access phase until the core domain has answered.
   * - ``apb_pslverr``
     - 1
     - Error response, valid with ``apb_pready``.

Every register lives in the core domain. An access is carried across by a
four-phase request and acknowledge handshake with held address and data, so
every access has wait states (typically four to six ``pclk`` cycles). An
access that ends with ``apb_pslverr`` has no effect: nothing is written, no
memory is accessed and no address register is incremented. The one exception
is an access cut short by a core-domain reset, described under Resets below.

The slave starts an access on ``apb_psel`` in the setup phase and never
reads ``apb_penable``. Its ``apb_pready`` rises three ``pclk`` cycles after
that phase at the earliest, so it always falls in the access phase.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Scan shift enable. Must be 0 in functional operation. While it is 1,
       every clock gate is open and every flop shifts.
   * - ``scan_in``
     - 10
     - Chain inputs. Chains 2c and 2c+1 run through core c, chain 8 through
       the fabric's ``clk`` flops and chain 9 through its ``pclk`` flops.
   * - ``scan_out``
     - 10
     - Chain outputs, in the same order.

Shift runs at 10 ns on both clocks. No chain mixes ``clk`` and ``pclk``.

Timestep operation
------------------

A timestep has an accumulate phase and a fire phase. The fabric holds two
event lists. The active list is broadcast to the four cores during the
accumulate phase, while the building list collects the next timestep's sensor
events and then the spikes of the timestep that is running. Every core adds
the weight of each synapse whose source is in the list to its target's
potential. In the fire phase every neuron's potential is saturated to 20
bits, the leak is applied, and neurons at or above their group's threshold
fire and are set to zero.

A timestep starts when all of the following hold: ``CTRL.RUN`` is set or a
single step is pending, the membranes have been cleared after reset, the
building list's sensor segment is complete, the spikes of the previous
timestep have all been written into it, and no list write is pending. The
lists then swap, and the accumulate phase starts. The fire phase starts when
every core has finished accumulating and the spike stream has finished
sending the previous timestep's spikes, that is, when the last spike beat has
been taken at the port.

The list of timestep N+1 holds the accepted sensor events of timestep N+1 in
ascending order, followed by the spikes of timestep N in ascending neuron
order. Spikes of the last timestep before a stop stay in the building list
and are used by the next timestep that runs.

Synapse list rules
------------------

Each core has ``LANES`` lanes (5 in this implementation). Each lane holds up
to 512 words of four entries. Entry ``e`` of a word is bits ``32e+31:32e``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30
     - reserved, write 0
   * - 29:22
     - weight, signed 8-bit
   * - 21:14
     - target, local neuron number 0 to 255
   * - 13:0
     - source address

Within a lane the valid entries must be in strictly ascending source order
across all words, and invalid entries may only follow the last valid one.
``LANE_LEN`` gives the number of words in use. A lane list that breaks these
rules gives undefined potentials, but the timestep still completes.

All lanes of the fabric read one shared window stream. A window is freed only
when the slowest lane of each core has passed it, so no lane runs more than
eight windows ahead of the slowest lane in the fabric. The stated throughput
(``STEP_CYCLES`` at most 700 for 1,024 events over full synapse memory) holds
when the loader deals each core's source-sorted synapse list over its lanes
in turn (entry ``k`` to lane ``k mod LANES``) and spreads the neurons of each
layer over all four cores.

Register map
------------

Registers are 32 bits wide. Addresses 0x000 to 0x0FF are the fabric's own
registers. Addresses 0x100 to 0x1FF are the core window: a write there goes to
every core whose bit is set in ``CORE_MASK``, and a read comes from the
lowest-numbered core whose bit is set. All other addresses end with
``apb_pslverr``. Unlisted addresses in 0x000 to 0x0FF, like unlisted
core-window offsets, end with ``apb_pslverr``. Register bits that the tables
below do not list read 0.

Fabric registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``RUN``: timesteps run back to back while set. Clearing it lets
       the current timestep finish. Bit 1 ``STEP``: writing 1 requests one
       timestep; it reads back as 1 until that timestep has started. Writing
       0 to ``STEP`` has no effect, so a request stays pending until its
       timestep starts or a core reset.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``STOPPED``: no timestep running or pending, ``RUN`` clear and
       membranes cleared. Bit 1 ``READY``: membranes cleared after reset. Bit
       2 ``ACCUMULATE`` and bit 3 ``FIRE``: the phase in progress. Bit 4
       ``SPIKE_BUSY``: spikes of a timestep are still being sent. While a
       finished accumulate phase waits for the spike stream, ``STOPPED``,
       ``ACCUMULATE`` and ``FIRE`` are all 0. Bit 5 ``DROPPED``: 1 exactly
       while at least one of ``DROP_ORDER``, ``DROP_RANGE`` and
       ``DROP_OVERFLOW`` is nonzero, so one read of ``STATUS`` a timestep
       tells whether sensor events were lost.
   * - 0x008
     - ``STEP_CYCLES``
     - RO
     - 0
     - ``clk`` cycles of the last completed accumulate phase, counted
       inclusively from the cycle in which the first window of the timestep
       is on the window bus to the cycle in which the last core finishes. A
       core finishes with its last membrane write of the timestep or, if
       later, when its last lane consumes the last window.
   * - 0x00C
     - ``STEP_COUNT``
     - RO
     - 0
     - Completed timesteps since reset (fire phase ended), wraps at 2^32.
   * - 0x010
     - ``DROP_ORDER``
     - RO
     - 0
     - Events dropped by rule 2, saturating at 0xFFFF.
   * - 0x014
     - ``DROP_RANGE``
     - RO
     - 0
     - Events dropped by rule 1, saturating at 0xFFFF.
   * - 0x018
     - ``DROP_OVERFLOW``
     - RO
     - 0
     - Events dropped by rule 3, saturating at 0xFFFF.
   * - 0x01C
     - ``DROP_CLEAR``
     - WO
     - \-
     - Any write clears the three drop counters and ``STATUS.DROPPED``.
       Reads return 0.
   * - 0x020
     - ``CORE_MASK``
     - RW
     - 0
     - Bits 3:0 select the cores that the core window addresses.
   * - 0x024
     - ``CONFIG``
     - RO
     - \-
     - Bits 3:0 ``LANES``, bits 7:4 number of cores (4).

A write to a read-only fabric register ends with ``apb_pslverr``.

Core window
~~~~~~~~~~~

Offsets are from 0x100. Writes to any core-window register, and reads of
``SYN_DATA`` and ``MEM_DATA``, are allowed only while ``STATUS.STOPPED`` is
set and end with ``apb_pslverr`` otherwise. Any core-window access with
``CORE_MASK`` equal to 0, and any unlisted offset, ends with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Description
   * - 0x00 + 4g
     - ``THRESH[g]``, g = 0 to 15
     - 0x7FFFF
     - Firing threshold of group g (local neurons 16g to 16g+15), signed 20
       bits in bits 19:0. Reads are sign-extended.
   * - 0x40
     - ``LEAK``
     - 0
     - Leak, unsigned, bits 19:0.
   * - 0x44
     - ``SYN_ADDR``
     - 0
     - Synapse entry address ``{lane[2:0], word[8:0], entry[1:0]}`` in bits 13:0.
   * - 0x48
     - ``SYN_DATA``
     - \-
     - Synapse entry at ``SYN_ADDR``. Each access increments ``SYN_ADDR`` by one.
   * - 0x4C
     - ``MEM_ADDR``
     - 0
     - Local neuron number, bits 7:0.
   * - 0x50
     - ``MEM_DATA``
     - \-
     - Potential of neuron ``MEM_ADDR``. Writes take a signed 20-bit value
       from bits 19:0. Reads return the stored 23-bit value sign-extended to
       32 bits. Each access increments ``MEM_ADDR`` by one, wrapping at 256.
   * - 0x60 + 4L
     - ``LANE_LEN[L]``, L < ``LANES``
     - 0
     - Words in use in lane L, 0 to 512, bits 9:0.

The synapse memory has no write mask, so a word is written whole. Writes to
entries 0, 1 and 2 of a word are held in the core, and the write to entry 3
stores the word with the three held entries. A word must therefore be written
as four consecutive entries starting at entry 0. A ``SYN_DATA`` read returns
the stored entry. Synapse memories keep their contents through a reset.
``SYN_ADDR`` wraps from the last entry of lane ``LANES-1`` to 0. An address
whose lane field is ``LANES`` or above reaches no memory: a write is dropped
and a read returns 0. A ``LANE_LEN`` above 512 is stored as written and used
as 512.

Resets
------

Core-domain reset (``rst_n``) resets every register of the core domain. The
fabric is stopped, both lists are empty, the spike map is clear, thresholds,
leak and lane lengths take their reset values, and window and credit state
return to their start. After the reset the cores clear all membranes to zero,
and ``STATUS.READY`` then rises. Synapse memories keep their contents. A spike
beat in flight is lost and a timestep in progress is abandoned.

The ports follow a core-domain reset on these ``clk`` edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Seen at the ports
   * - after ``E2``
     - ``sensor_tready`` and ``spike_tvalid`` are low.
   * - ``E3`` to ``R2``
     - The fabric's own registers are held in reset. The cores follow one
       edge later (see Partition interface).
   * - after ``R2``
     - Every register reads its reset value, and ``sensor_tready`` is still 0.
   * - after ``R3``
     - ``sensor_tready`` rises, so the first sensor beat can transfer at ``R4``.
   * - after ``R37``
     - ``STATUS.READY`` rises, once all four cores have cleared their
       membranes, 35 cycles after ``R2``.

An APB-domain reset acts in the same way on ``pclk`` edges counted from
``presetn``, and ``apb_pready`` is low after its ``E2``.

APB accesses meet a core-domain reset as follows:

* An access that is waiting for its response when ``rst_n`` falls ends with
  ``apb_pslverr``, about three ``pclk`` periods after ``rst_n`` falls or
  earlier. A write in that access may or may not have been performed. An
  access whose setup phase ended at the first or second ``pclk`` edge after
  the previous rise of ``rst_n`` is the exception, given below.
* An access whose setup phase ends while ``rst_n`` is low ends with
  ``apb_pslverr``, at the latest when the core-domain reset ends, however
  long the reset lasts. It is not performed.
* An access whose setup phase ends at the first or second ``pclk`` edge
  after ``rst_n`` rises is either refused with ``apb_pslverr`` or performed
  normally, as its response shows. A core reset that meets such an access
  ends it at the latest when that reset ends.
* After its reset the core domain takes an APB request only after it has seen
  the request low, so a request that straddles the reset is never performed
  twice.
* The read-data register is not reset, so a read that ends without
  ``apb_pslverr`` returns what was read.

APB-domain reset (``presetn``) resets only the APB slave. The fabric keeps
running and streaming. An access in progress is abandoned and gets no
response. If the core domain had already taken it, it is still performed: a
write takes effect, and a ``SYN_DATA`` or ``MEM_DATA`` read advances its
address register. The core side of the handshake returns to idle when the
request falls. An access that starts after the APB reset waits until the
previous access's acknowledge has fallen and is then performed normally.

In the first ``pclk`` cycle after either reset ends (for ``rst_n``, after the
second ``pclk`` edge after it rises), an APB access is accepted and completes
normally (with wait states), except that core-window accesses end with
``apb_pslverr`` until ``STATUS.READY`` is set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Membrane bank
     - up to ``4 * LANES`` match queues (20) in one cycle
     - Round-robin grant, one update per bank per cycle. The order is free:
       the fields hold the exact sum during the accumulate phase and are
       saturated once in the fire phase, so the result does not depend on it.
   * - Membrane word
     - updates to one word and half one, two or more cycles apart
     - One cycle apart: the later update takes the earlier one's sum by
       forwarding. Two or more: it reads the written word. Every weight is
       added exactly once. An update to the other half of the same word one
       cycle behind needs no forward, because each write is masked to its
       own half.
   * - Building list bank
     - sensor packer and spike packer write in one cycle
     - Both write whole words to different segments, so the order is free.
       The lists swap only after both segments are complete and no write is
       pending.
   * - Synapse and membrane memories
     - APB access and a running timestep
     - Refused with ``apb_pslverr`` unless stopped, so they never meet.
   * - Drop counters and ``STATUS.DROPPED``
     - a ``DROP_CLEAR`` write and a dropped event in the same cycle
     - The clear wins. That drop is not counted and does not set
       ``DROPPED``, so the flag and the counters read 0.
   * - ``STATUS.DROPPED``
     - the first drop after a reset or a ``DROP_CLEAR`` write, by any of the
       three rules
     - ``DROPPED`` is set in the cycle in which the counter counts that
       drop, so a read never sees a nonzero counter with the flag clear.
   * - ``STATUS.DROPPED``
     - a drop into a counter that holds 0xFFFF
     - The counter stays at 0xFFFF and ``DROPPED`` stays set. Only a
       ``DROP_CLEAR`` write or a core-domain reset clears them.
   * - ``CTRL.STEP``
     - a write of ``STEP`` in the cycle in which a timestep starts
     - The write requests one more timestep, so ``STEP`` still reads 1.
   * - APB access and core-domain reset
     - reset before the access is acknowledged
     - ``apb_pslverr``, except that an access whose setup phase ends at the
       first or second ``pclk`` edge after ``rst_n`` rises may instead be
       performed normally, see Resets.
   * - APB access and APB-domain reset
     - reset after the core domain has taken the access
     - The access is performed without a response, and the next access waits
       until its acknowledge has fallen, see Resets.

Partition interface
-------------------

Each core (``snf_core``) connects to the fabric's own logic through the
following ports, all on ``clk``. Signals in the fabric may pass through
pipeline registers on the way; the behaviour below is at the core's pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core-domain reset, already synchronised, synchronous, active low. The
       core registers it once more, so its registers reset one edge after
       the fabric's own (``E4`` to ``R3``).
   * - ``win_valid``
     - in
     - 1
     - A window is on the bus this cycle.
   * - ``win_last``
     - in
     - 1
     - Last window of the timestep.
   * - ``win_data``
     - in
     - 120
     - Eight slots, slot i in bits ``15i+14:15i``, each ``{valid, source[13:0]}``.
   * - ``win_credit``
     - out
     - 1
     - One-cycle pulse: one window-buffer entry was freed.
   * - ``ctl_fire``
     - in
     - 1
     - One-cycle pulse: start the fire phase.
   * - ``ctl_done``
     - out
     - 1
     - One-cycle pulse in the cycle after the core finishes a membrane clear
       or an accumulate phase. An accumulate phase finishes with the later
       of its last membrane write and the cycle in which its last lane
       consumes the last window.
   * - ``cfg_valid``
     - in
     - 1
     - Configuration beat valid.
   * - ``cfg_data``
     - in
     - 16
     - Configuration beat.
   * - ``cfg_rvalid``
     - out
     - 1
     - Read-return beat valid.
   * - ``cfg_rdata``
     - out
     - 8
     - Read-return beat.
   * - ``spk_valid``
     - out
     - 1
     - Fire mask valid.
   * - ``spk_mask``
     - out
     - 8
     - Fire bits of local neurons 8w to 8w+7, bit i for neuron 8w+i, sent for
       w = 0 to 31 in order.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also opens every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Scan chains.

Window bus and credits
~~~~~~~~~~~~~~~~~~~~~~

Every core has an eight-entry window buffer. The fabric keeps one credit
counter per core, starting at 8. It sends a window only when every core has
a credit, counting a credit pulse that arrives in the same cycle, and then
takes one credit from each. Counting the arriving pulse keeps the round trip
to the farthest core at six cycles. A core returns one
``win_credit`` pulse for each entry that every one of its lanes has consumed,
at most one a cycle, since a lane consumes at most one window a cycle. Every
timestep sends at least one window, and its last window has ``win_last`` set.
Slots are in ascending source order within a window and across the windows of
a timestep, with invalid slots allowed anywhere. An unused slot of a sensor
word is all zero. A spike word carries the source of every neuron of its
octet, with valid set only for the neurons that fired.

Lane merge
~~~~~~~~~~

In each cycle a lane compares its current synapse word's valid entries with
the current window's valid slots and queues each entry whose source equals a
slot's source. It then advances to the next word if the word's largest valid
source is not above the window's largest valid source, and otherwise moves to
the next window. A word with no valid entry, or a lane whose ``LANE_LEN``
words are used up, only moves through windows, one a cycle. A window with no
valid slot is consumed at once. A lane takes the window marked ``win_last`` as
soon as its words allow, without waiting for another window, and it has
finished the accumulate phase when it moves past that window. A lane starts
each timestep at word 0.

Configuration bus
~~~~~~~~~~~~~~~~~

``cfg_data`` is shared by all cores, and each core has its own
``cfg_valid``, which the fabric raises only for the cores that a frame
addresses. A frame is a header beat followed, for a write, by two data beats,
on consecutive cycles with ``cfg_valid`` high.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``cfg_data``
   * - header
     - ``{write, 7'b0000000, offset[7:0]}``
   * - data 0 (write)
     - write data bits 15:0
   * - data 1 (write)
     - write data bits 31:16

A read frame goes to one core only, which answers with four beats on
``cfg_rvalid`` and ``cfg_rdata``, bits 7:0 first, on consecutive cycles
within 16 cycles of the header. Frames may follow each other with no gap, and
a core performs them in order. A read frame's header must come at least 4
cycles after the previous read frame's header, because the core loads its
four return beats into one register. The fabric performs one APB access at a
time and spaces its frames far more than that. Offsets are those of the core
window. Access rules (stopped state, unmapped offsets, ``CORE_MASK``) are
enforced by the fabric before a frame is sent, so a core performs every frame
it receives.

Membrane addressing
~~~~~~~~~~~~~~~~~~~

Local neuron ``t`` lives in bank ``t[1:0]``, word ``t[7:3]``, half ``t[2]``.
Half 0 is bits 22:0 of the 46-bit word and half 1 bits 45:23. During an
accumulate phase a field holds the exact 23-bit signed sum. Between timesteps
it holds a 20-bit signed value, sign-extended.

Fire
~~~~

For each local neuron the fire unit computes ``v = sat20(field)``, then
``v' = v - sign(v) * min(|v|, LEAK)``, and fires when ``v' >= THRESH[t[7:4]]``
(signed). A neuron that fires is written as zero, any other as ``v'``. The
masks go out for w = 0 to 31, one a cycle.
