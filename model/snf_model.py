"""Step-level reference model of the ELMSHORN-SNF spiking neuron fabric."""

from dataclasses import dataclass

LANES = 5
CORES = 4
NEURONS = 256
GROUPS = 16
GROUP_SIZE = NEURONS // GROUPS
LANE_WORDS = 512
WORD_ENTRIES = 4
LANE_ENTRIES = LANE_WORDS * WORD_ENTRIES
BANKS = 4

SENSOR_LIMIT = 1024
NEURON_BASE = 0x3C00
SOURCE_MASK = 0x3FFF
WINDOW_SLOTS = 8
WINDOW_BUFFER = 8
ROUND_TRIP = 5
COUNTER_MAX = 0xFFFF

POTENTIAL_BITS = 20
FIELD_BITS = 23
POTENTIAL_MAX = (1 << (POTENTIAL_BITS - 1)) - 1
POTENTIAL_MIN = -(1 << (POTENTIAL_BITS - 1))
EMPTY_STEP_BEAT = 0x8000

# Fabric registers
CTRL = 0x000
STATUS = 0x004
STEP_CYCLES = 0x008
STEP_COUNT = 0x00C
DROP_ORDER = 0x010
DROP_RANGE = 0x014
DROP_OVERFLOW = 0x018
DROP_CLEAR = 0x01C
CORE_MASK = 0x020
CONFIG = 0x024

CTRL_RUN = 1 << 0
CTRL_STEP = 1 << 1
STATUS_STOPPED = 1 << 0
STATUS_READY = 1 << 1
STATUS_DROPPED = 1 << 5

# Core window, absolute addresses
CORE_WINDOW = 0x100
THRESH = 0x100
LEAK = 0x140
SYN_ADDR = 0x144
SYN_DATA = 0x148
MEM_ADDR = 0x14C
MEM_DATA = 0x150
LANE_LEN = 0x160

# Accumulate estimate. These delays are not measured. We chose them so that a
# full, dealt lane (512 words, 128 windows) comes to the plan's 660 cycles.
WINDOW_DELAY = 2
CREDIT_DELAY = 3
UPDATE_DELAY = 18


class ModelError(Exception):
    """An access or a load whose outcome the specification leaves open."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits=POTENTIAL_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def apply_leak(value, leak):
    if value > 0:
        return value - min(value, leak)
    if value < 0:
        return value + min(-value, leak)
    return 0


def word32(value):
    return value & 0xFFFFFFFF


@dataclass(frozen=True)
class Synapse:
    source: int
    target: int
    weight: int

    def pack(self):
        return pack_entry(self.source, self.target, self.weight)


def pack_entry(source, target, weight, valid=True):
    if not 0 <= source <= SOURCE_MASK:
        raise ValueError(f"source {source:#x} out of range")
    if not 0 <= target < NEURONS:
        raise ValueError(f"target {target} out of range")
    if not -128 <= weight <= 127:
        raise ValueError(f"weight {weight} out of range")
    return (int(valid) << 31) | ((weight & 0xFF) << 22) | (target << 14) | source


def unpack_entry(raw):
    """Returns the Synapse of a valid entry, or None for an invalid one."""
    if not raw >> 31 & 1:
        return None
    return Synapse(raw & SOURCE_MASK, raw >> 14 & 0xFF, signed(raw >> 22, 8))


def pack_event(source, valid=True):
    return (int(valid) << 15) | (source & SOURCE_MASK)


INVALID_EVENT = 0


def pack_beat(event0, event1=INVALID_EVENT):
    return (event1 << 16) | event0


def split_steps(beats):
    """Cuts a list of (tdata, tlast) beats into timesteps."""
    steps = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[1]:
            steps.append(current)
            current = []
    if current:
        raise ModelError("sensor beats end without tlast")
    return steps


def spike_beats(fired):
    """Spike stream of one timestep for a list of fabric neuron numbers."""
    if not fired:
        return [(EMPTY_STEP_BEAT, True)]
    return [(neuron, index == len(fired) - 1) for index, neuron in enumerate(fired)]


class Core:
    """One snf_core: configuration, synapse memory and membranes."""

    def __init__(self, index):
        self.index = index
        # Synapse memories keep their contents through reset, and start unknown.
        self.synapses = [[None] * LANE_WORDS for _ in range(LANES)]
        self.reset()

    def reset(self):
        self.thresholds = [POTENTIAL_MAX] * GROUPS
        self.leak = 0
        self.lane_lengths = [0] * LANES
        self.syn_address = 0
        self.mem_address = 0
        self.held = [None] * (WORD_ENTRIES - 1)
        self.potentials = [0] * NEURONS

    # Register access

    def read(self, offset):
        if offset < 0x40:
            return word32(self.thresholds[offset >> 2])
        if offset == 0x40:
            return self.leak
        if offset == 0x44:
            return self.syn_address
        if offset == 0x48:
            lane, word, entry = self._syn_position()
            stored = self.synapses[lane][word]
            if stored is None:
                raise ModelError(f"core {self.index} lane {lane} word {word} read before written")
            self._advance_syn()
            return stored[entry]
        if offset == 0x4C:
            return self.mem_address
        if offset == 0x50:
            value = self.potentials[self.mem_address]
            self.mem_address = (self.mem_address + 1) % NEURONS
            return word32(value)
        return self.lane_lengths[(offset - 0x60) >> 2]

    def write(self, offset, data):
        if offset < 0x40:
            self.thresholds[offset >> 2] = signed(data, POTENTIAL_BITS)
        elif offset == 0x40:
            self.leak = data & 0xFFFFF
        elif offset == 0x44:
            self.syn_address = data & 0x3FFF
            self._syn_position()
        elif offset == 0x48:
            lane, word, entry = self._syn_position()
            if entry < WORD_ENTRIES - 1:
                self.held[entry] = data
            else:
                if None in self.held:
                    raise ModelError(f"core {self.index} word written without its held entries")
                self.synapses[lane][word] = self.held + [data]
            self._advance_syn()
        elif offset == 0x4C:
            self.mem_address = data & 0xFF
        elif offset == 0x50:
            self.potentials[self.mem_address] = signed(data, POTENTIAL_BITS)
            self.mem_address = (self.mem_address + 1) % NEURONS
        else:
            length = data & 0x3FF
            if length > LANE_WORDS:
                raise ModelError(f"LANE_LEN {length} above {LANE_WORDS}")
            self.lane_lengths[(offset - 0x60) >> 2] = length

    def _syn_position(self):
        lane = self.syn_address >> 11
        if lane >= LANES:
            raise ModelError(f"SYN_ADDR {self.syn_address:#x} names lane {lane}")
        return lane, self.syn_address >> 2 & 0x1FF, self.syn_address & 3

    def _advance_syn(self):
        self.syn_address = (self.syn_address + 1) % (LANES * LANE_ENTRIES)

    # Synapse lists

    def lane_words(self, lane):
        """Valid synapses of each word in use, up to the first word without one."""
        words = []
        for word in range(self.lane_lengths[lane]):
            stored = self.synapses[lane][word]
            if stored is None:
                raise ModelError(f"core {self.index} lane {lane} word {word} in use but never written")
            valid = [synapse for synapse in map(unpack_entry, stored) if synapse]
            if not valid:
                break
            words.append(valid)
        return words

    def lane_synapses(self, lane):
        return [synapse for word in self.lane_words(lane) for synapse in word]

    # Timestep

    def accumulate(self, sources):
        """Adds every matching synapse once. Returns the updates per bank."""
        bank_updates = [0] * BANKS
        for lane in range(LANES):
            for synapse in self.lane_synapses(lane):
                if synapse.source in sources:
                    self.potentials[synapse.target] += synapse.weight
                    bank_updates[synapse.target & 3] += 1
        field_max = (1 << (FIELD_BITS - 1)) - 1
        for value in self.potentials:
            if not -field_max - 1 <= value <= field_max:
                raise ModelError(f"core {self.index} sum {value} overflows {FIELD_BITS} bits")
        return bank_updates

    def fire(self):
        fired = []
        for neuron in range(NEURONS):
            value = apply_leak(saturate(self.potentials[neuron]), self.leak)
            if value >= self.thresholds[neuron // GROUP_SIZE]:
                fired.append(neuron)
                value = 0
            self.potentials[neuron] = value
        return fired


def lane_rule_faults(core):
    """Breaks of the synapse list rules, which leave potentials undefined."""
    faults = []
    for lane in range(LANES):
        previous = None
        invalid_seen = False
        for word in range(core.lane_lengths[lane]):
            stored = core.synapses[lane][word]
            if stored is None:
                faults.append(f"core {core.index} lane {lane} word {word}: in use but never written")
                continue
            for entry, raw in enumerate(stored):
                place = f"core {core.index} lane {lane} word {word} entry {entry}"
                if raw >> 30 & 1:
                    faults.append(f"{place}: reserved bit set")
                synapse = unpack_entry(raw)
                if synapse is None:
                    invalid_seen = True
                    continue
                if invalid_seen:
                    faults.append(f"{place}: valid entry after an invalid one")
                if previous is not None and synapse.source <= previous:
                    faults.append(f"{place}: source {synapse.source:#x} not above {previous:#x}")
                previous = synapse.source
    return faults


def is_dealt(core):
    """True when the lanes hold the core's sorted list dealt entry k to lane k mod LANES."""
    lanes = [[synapse.source for synapse in core.lane_synapses(lane)] for lane in range(LANES)]
    total = sum(len(sources) for sources in lanes)
    merged = []
    for k in range(total):
        sources = lanes[k % LANES]
        if k // LANES >= len(sources):
            return False
        merged.append(sources[k // LANES])
    return merged == sorted(merged)


def deal(synapses):
    """Deals a core's synapses over its lanes by the loader rule."""
    ordered = sorted(synapses, key=lambda synapse: (synapse.source, synapse.target, synapse.weight))
    return [ordered[lane::LANES] for lane in range(LANES)]


def list_windows(sensor_events, fired):
    """Windows of one timestep's list, as sets of valid sources.

    We take the sensor segment as packed eight events a word, and the spike
    segment as one word for each octet of neurons with a spike. The interface
    fixes neither, so only the cycle estimate depends on it.
    """
    windows = [sensor_events[start:start + WINDOW_SLOTS]
               for start in range(0, len(sensor_events), WINDOW_SLOTS)]
    octets = {}
    for neuron in fired:
        octets.setdefault(neuron // WINDOW_SLOTS, []).append(NEURON_BASE + neuron)
    windows += [octets[octet] for octet in sorted(octets)]
    return windows or [[]]


def merge_walk(words, windows):
    """Runs the lane merge word against window and returns the matches and moves.

    words is a lane's list of valid synapses per word, windows the list of
    source lists. For a lane that keeps the list rules this finds the same
    matches as the set operation in Core.accumulate.
    """
    tops = [max(window) if window else None for window in windows]
    matches = []
    moves = []
    word = 0
    for index, window in enumerate(windows):
        slots = set(window)
        while True:
            if word < len(words):
                matches += [synapse for synapse in words[word] if synapse.source in slots]
            if word < len(words) and tops[index] is not None \
                    and max(synapse.source for synapse in words[word]) <= tops[index]:
                moves.append("word")
                word += 1
                continue
            moves.append("window")
            break
    return matches, moves


def estimate_accumulate(cores, windows):
    """Cycle estimate of one accumulate phase (STEP_CYCLES) for a load.

    Every lane makes one move a cycle, a word or a window, as the lane merge
    says. A window leaves the fabric only while every core has a free buffer
    entry, and an entry is freed when the slowest lane of its core has passed
    it, which couples the lanes of the whole fabric. Bank conflicts and full
    match queues are left out, except that no bank takes more than one update
    a cycle.
    """
    tops = [max(window) if window else None for window in windows]
    count = len(windows)
    lanes = []
    for core in cores:
        for lane in range(LANES):
            words = core.lane_words(lane)
            lanes.append((core.index, [max(synapse.source for synapse in word) for word in words]))

    sent = []
    positions = [[0, 0] for _ in lanes]
    passed = [[None] * count for _ in lanes]
    freed = [[None] * count for _ in cores]
    cycle = 0
    while any(position[1] < count for position in positions):
        index = len(sent)
        if index < count:
            if index < WINDOW_BUFFER or all(
                    freed[core][index - WINDOW_BUFFER] is not None
                    and freed[core][index - WINDOW_BUFFER] + CREDIT_DELAY <= cycle
                    for core in range(len(cores))):
                sent.append(cycle)

        for number, (core, word_tops) in enumerate(lanes):
            word, window = positions[number]
            if window >= count or window >= len(sent) or sent[window] + WINDOW_DELAY > cycle:
                continue
            if word < len(word_tops) and tops[window] is not None and word_tops[word] <= tops[window]:
                positions[number][0] += 1
            else:
                passed[number][window] = cycle
                positions[number][1] += 1

        for core in range(len(cores)):
            own = [number for number, (owner, _) in enumerate(lanes) if owner == core]
            for window in range(count):
                if freed[core][window] is None:
                    times = [passed[number][window] for number in own]
                    if None in times:
                        break
                    freed[core][window] = max(times)
        cycle += 1

    last_move = max(passed[number][count - 1] for number in range(len(lanes)))
    return last_move + UPDATE_DELAY


def window_costs(words, windows):
    """Cycles that a lane spends at each window, one plus the words it consumes there."""
    _, moves = merge_walk(words, windows)
    costs = []
    cost = 1
    for move in moves:
        if move == "word":
            cost += 1
        else:
            costs.append(cost)
            cost = 1
    return costs


def group_bound(cores, windows):
    """Upper bound on the accumulate phase of a load without bank conflicts, pipeline left out.

    The specification's group bound: cut the windows into groups of three
    (buffer depth less round trip), take for each group the largest cost of
    any lane in the fabric, and add these maxima.
    """
    group = WINDOW_BUFFER - ROUND_TRIP
    lanes = [window_costs(core.lane_words(lane), windows) for core in cores for lane in range(LANES)]
    return sum(max(sum(costs[start:start + group]) for costs in lanes)
               for start in range(0, len(windows), group))


def bank_floor(bank_updates):
    """Lowest accumulate time that the bank updates allow, one per bank a cycle."""
    return WINDOW_DELAY + max(max(updates) for updates in bank_updates) + UPDATE_DELAY


@dataclass
class StepRecord:
    events: list
    sensor_events: int
    windows: int
    matches: list
    bank_updates: list
    fired: list
    estimate: int = None
    bound: int = None


class Fabric:
    """elmshorn_snf as seen at its ports, one timestep at a time."""

    def __init__(self, estimate=True):
        self.estimate = estimate
        self.cores = [Core(index) for index in range(CORES)]
        self.reset()

    def reset(self):
        """Core-domain reset. Synapse memories keep their contents."""
        for core in self.cores:
            core.reset()
        self.run_bit = False
        self.step_pending = False
        self.core_mask = 0
        self.drops = {DROP_ORDER: 0, DROP_RANGE: 0, DROP_OVERFLOW: 0}
        self.dropping_beats = []
        self.drop_events = 0
        self.step_count = 0
        self.building = []
        self.segments = []
        self.fired = []
        self.records = []
        self.spikes = []

    @property
    def dropped(self):
        """STATUS.DROPPED: some drop counter is nonzero."""
        return any(self.drops.values())

    @property
    def stopped(self):
        return not self.run_bit and not self.step_pending

    # APB

    def read(self, address):
        """Returns (data, slverr) for a read of a byte address."""
        address &= 0xFFC
        if address >= CORE_WINDOW:
            return self._core_read(address)
        if address == CTRL:
            return int(self.run_bit) | int(self.step_pending) << 1, False
        if address == STATUS:
            if not self.stopped:
                raise ModelError("STATUS while running depends on timing")
            return STATUS_STOPPED | STATUS_READY | self.dropped * STATUS_DROPPED, False
        if address == STEP_CYCLES:
            if self.step_count:
                raise ModelError("STEP_CYCLES is a cycle count, only estimated here")
            return 0, False
        if address == STEP_COUNT:
            return self.step_count, False
        if address in self.drops:
            return self.drops[address], False
        if address == DROP_CLEAR:
            return 0, False
        if address == CORE_MASK:
            return self.core_mask, False
        if address == CONFIG:
            return LANES | CORES << 4, False
        return 0, True

    def write(self, address, data):
        """Performs a write and returns slverr."""
        address &= 0xFFC
        data = word32(data)
        if address >= CORE_WINDOW:
            return self._core_write(address, data)
        if address == CTRL:
            self.run_bit = bool(data & CTRL_RUN)
            if data & CTRL_STEP:
                self.step_pending = True
            self._start_steps()
            return False
        if address == DROP_CLEAR:
            for counter in self.drops:
                self.drops[counter] = 0
            return False
        if address == CORE_MASK:
            self.core_mask = data & 0xF
            return False
        return True

    def _core_offset(self, address):
        offset = address - CORE_WINDOW
        if address >= 0x200 or self.core_mask == 0:
            return None
        if offset <= 0x50 or 0x60 <= offset < 0x60 + 4 * LANES:
            return offset
        return None

    def _selected(self):
        return [core for core in self.cores if self.core_mask >> core.index & 1]

    def _core_read(self, address):
        offset = self._core_offset(address)
        if offset is None:
            return 0, True
        if offset in (0x48, 0x50) and not self.stopped:
            return 0, True
        return self._selected()[0].read(offset), False

    def _core_write(self, address, data):
        offset = self._core_offset(address)
        if offset is None or not self.stopped:
            return True
        for core in self._selected():
            core.write(offset, data)
        return False

    # Streams

    def stream(self, beats):
        """Takes sensor beats (tdata, tlast) and returns the spike beats that follow.

        dropping_beats gets one flag a beat, set where the beat dropped an event.
        """
        start = len(self.spikes)
        for tdata, tlast in beats:
            self.drop_events = 0
            self._sensor_event(tdata & 0xFFFF)
            self._sensor_event(tdata >> 16 & 0xFFFF)
            self.dropping_beats.append(self.drop_events > 0)
            if tlast:
                self.segments.append(self.building)
                self.building = []
                self._start_steps()
        return self.spikes[start:]

    def _count(self, counter):
        self.drops[counter] = min(self.drops[counter] + 1, COUNTER_MAX)
        self.drop_events += 1

    def _sensor_event(self, event):
        if not event >> 15:
            return
        if event >> 14 & 1:
            raise ModelError(f"event {event:#06x} has its zero bit set")
        source = event & SOURCE_MASK
        if source >= NEURON_BASE:
            self._count(DROP_RANGE)
        elif self.building and source <= self.building[-1]:
            self._count(DROP_ORDER)
        elif len(self.building) >= SENSOR_LIMIT:
            self._count(DROP_OVERFLOW)
        else:
            self.building.append(source)

    def _start_steps(self):
        while self.segments and (self.run_bit or self.step_pending):
            self.step_pending = False
            self._step(self.segments.pop(0))

    def _step(self, sensor_events):
        events = sensor_events + [NEURON_BASE + neuron for neuron in self.fired]
        sources = set(events)
        windows = list_windows(sensor_events, self.fired)
        estimate = estimate_accumulate(self.cores, windows) if self.estimate else None
        bound = group_bound(self.cores, windows) if self.estimate else None

        bank_updates = [core.accumulate(sources) for core in self.cores]
        fired = []
        for core in self.cores:
            fired += [NEURONS * core.index + neuron for neuron in core.fire()]

        if estimate is not None:
            estimate = max(estimate, bank_floor(bank_updates))
        self.records.append(StepRecord(events, len(sensor_events), len(windows),
                                       [sum(updates) for updates in bank_updates],
                                       bank_updates, fired, estimate, bound))
        self.spikes += spike_beats(fired)
        self.fired = fired
        self.step_count = (self.step_count + 1) & 0xFFFFFFFF
