#!/usr/bin/env python3
"""Writes the testbench's cases, tests/cases/NAME/, from the reference model."""

import argparse
import math
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import snf_model as snf  # noqa: E402

HEADER = "Written by tests/cases/gen_cases.py from the reference model. Do not edit."

OP_WRITE = 1
OP_READ = 2
OP_WRITE_ERROR = 3
OP_READ_ERROR = 4
OP_READ_AT_MOST = 7
OP_STEP_AT_MOST = 8
OP_STEP_AT_LEAST = 9
OP_STEP_AT_MOST_MORE = 10

# The specification estimates the pipeline of an accumulate phase at 10 to 20
# cycles. A bound on STEP_CYCLES adds the larger figure to the group bound.
PIPELINE_CYCLES = 20

# A requesting queue head waits for at most one grant to each other queue of
# its bank, then takes its own, and the bank grants one head a cycle.
GRANT_WAIT_CYCLES = snf.WORD_ENTRIES * snf.LANES

# Two steps whose loads differ only in the entry slots that carry them take
# the same time, but for the order in which the arbiter first grants two heads
# that request together.
PAIR_SLACK_CYCLES = 2

ALL_CORES = (1 << snf.CORES) - 1


class Case:
    """Collects the APB operations and streams of one run and their expected results."""

    def __init__(self, name, seed, notes):
        self.name = name
        self.random = random.Random(seed)
        self.notes = notes
        self.fabric = snf.Fabric()
        self.setup = []
        self.check = []
        self.operations = self.setup
        self.steps = []
        self.beats = []
        self.spikes = []
        self.figures = {}
        self.mask = None

    # APB operations

    def comment(self, text):
        self.operations.append(f"// {text}")

    def write(self, address, data, refused=False):
        error = self.fabric.write(address, data)
        assert error == refused, f"{self.name}: write {address:#x} error {error}"
        self.operations.append((OP_WRITE_ERROR if error else OP_WRITE, address, snf.word32(data)))
        if address == snf.CORE_MASK:
            self.mask = data & ALL_CORES

    def read(self, address, refused=False):
        data, error = self.fabric.read(address)
        assert error == refused, f"{self.name}: read {address:#x} error {error}"
        self.operations.append((OP_READ_ERROR, address, 0) if error else (OP_READ, address, data))
        return data

    def read_at_most(self, address, limit):
        """A read whose value must not exceed limit, for counts that the model only bounds."""
        self.operations.append((OP_READ_AT_MOST, address, limit))

    def step_at_most(self, step, limit):
        """STEP_CYCLES as read after the given step must not exceed limit (a paced run)."""
        self.operations.append((OP_STEP_AT_MOST, step, limit))

    def step_at_least(self, step, reference, cycles):
        """STEP_CYCLES after step must exceed that after an earlier reference step by cycles."""
        self.operations.append((OP_STEP_AT_LEAST, step, reference << 16 | cycles))

    def step_at_most_more(self, step, reference, cycles):
        """STEP_CYCLES after step must exceed that after an earlier reference step by at most cycles."""
        self.operations.append((OP_STEP_AT_MOST_MORE, step, reference << 16 | cycles))

    def select(self, mask):
        if mask != self.mask:
            self.write(snf.CORE_MASK, mask)

    def thresholds(self, mask, values):
        self.select(mask)
        for group, value in enumerate(values):
            if value != snf.POTENTIAL_MAX:
                self.write(snf.THRESH + 4 * group, value & 0xFFFFF)

    def leak(self, mask, value):
        self.select(mask)
        self.write(snf.LEAK, value)

    def load(self, mask, lanes, decoys=()):
        """Writes lane lists into the cores of mask.

        The invalid entries that fill a lane's last word carry a source from
        decoys, so that a lane that ignored the valid bit would add weights.
        """
        self.select(mask)
        for lane, synapses in enumerate(lanes):
            words = math.ceil(len(synapses) / snf.WORD_ENTRIES)
            if not words:
                continue
            self.write(snf.SYN_ADDR, lane << 11)
            entries = [synapse.pack() for synapse in synapses]
            while len(entries) % snf.WORD_ENTRIES:
                source = self.random.choice(decoys) if decoys else self.random.randrange(snf.NEURON_BASE)
                entries.append(snf.pack_entry(source, self.random.randrange(snf.NEURONS),
                                              self.random.randint(-128, 127), valid=False))
            for entry in entries:
                self.write(snf.SYN_DATA, entry)
        for lane, synapses in enumerate(lanes):
            words = math.ceil(len(synapses) / snf.WORD_ENTRIES)
            if words:
                self.write(snf.LANE_LEN + 4 * lane, words)

    def preset(self, core, start, values):
        self.select(1 << core)
        self.write(snf.MEM_ADDR, start)
        for value in values:
            self.write(snf.MEM_DATA, value & 0xFFFFF)

    def read_membranes(self, core, start, count):
        self.select(1 << core)
        self.write(snf.MEM_ADDR, start)
        for _ in range(count):
            self.read(snf.MEM_DATA)

    def read_synapses(self, core, address, count):
        self.select(1 << core)
        self.write(snf.SYN_ADDR, address)
        for _ in range(count):
            self.read(snf.SYN_DATA)

    def read_status(self):
        self.read(snf.STATUS)
        self.read(snf.STEP_COUNT)
        self.read(snf.DROP_ORDER)
        self.read(snf.DROP_RANGE)
        self.read(snf.DROP_OVERFLOW)

    # Sensor stream

    def step(self, events):
        """Adds one timestep. An int is a valid event and None an invalid one."""
        words = [snf.INVALID_EVENT if event is None else snf.pack_event(event) for event in events]
        if len(words) % 2:
            words.append(snf.INVALID_EVENT)
        if not words:
            words = [snf.INVALID_EVENT, snf.INVALID_EVENT]
        pairs = list(zip(words[0::2], words[1::2]))
        self.beats += [(snf.pack_beat(*pair), index == len(pairs) - 1) for index, pair in enumerate(pairs)]
        self.steps.append(events)

    def run(self):
        """Runs every step in the model, then stops it as the bench does."""
        for core in self.fabric.cores:
            faults = snf.lane_rule_faults(core)
            assert not faults, f"{self.name}: {faults[:3]}"
        self.figures["load_dealt"] = int(all(snf.is_dealt(core) for core in self.fabric.cores))
        self.fabric.write(snf.CTRL, snf.CTRL_RUN)
        self.spikes = self.fabric.stream(self.beats)
        self.fabric.write(snf.CTRL, 0)
        assert len(self.fabric.records) == len(self.steps)
        self.operations = self.check
        self.mask = self.fabric.core_mask

    def spike_counts(self):
        return [len(record.fired) for record in self.fabric.records]

    # Files

    def save(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        self._save_operations(folder / "setup.hex", self.setup)
        self._save_operations(folder / "check.hex", self.check)
        # bit 33 marks a beat that drops an event, for the bench's STATUS.DROPPED
        dropping = self.fabric.dropping_beats
        assert len(dropping) == len(self.beats)
        self._save_words(folder / "sensor.hex",
                         [f"{drops << 33 | tlast << 32 | tdata:09x}"
                          for (tdata, tlast), drops in zip(self.beats, dropping)],
                         f"{1 << 35:09x}")
        self._save_words(folder / "spikes.hex", [f"{tlast << 16 | tdata:05x}" for tdata, tlast in self.spikes],
                         f"{1 << 19:05x}")

        records = self.fabric.records
        figures = {
            "steps": len(records),
            "setup_ops": sum(1 for line in self.setup if not isinstance(line, str)),
            "check_ops": sum(1 for line in self.check if not isinstance(line, str)),
            "sensor_beats": len(self.beats),
            "spike_beats": len(self.spikes),
        }
        figures.update(self.figures)
        for number, record in enumerate(records):
            figures[f"step{number}_events"] = len(record.events)
            figures[f"step{number}_windows"] = record.windows
            figures[f"step{number}_matches"] = sum(record.matches)
            figures[f"step{number}_spikes"] = len(record.fired)
            figures[f"step{number}_accumulate_estimate"] = record.estimate
            figures[f"step{number}_group_bound"] = record.bound
        figures["accumulate_estimate_max"] = max(record.estimate for record in records)
        figures["accumulate_estimate_last"] = records[-1].estimate
        self.figures = figures
        lines = [f"# {HEADER}"] + [f"{name} {value}" for name, value in figures.items()]
        (folder / "figures.txt").write_text("\n".join(lines) + "\n")
        (folder / "notes.txt").write_text(f"# {HEADER}\n\n{self.notes.strip()}\n")

    @staticmethod
    def _save_words(path, words, marker):
        path.write_text("\n".join([f"// {HEADER}"] + words + [marker]) + "\n")

    @staticmethod
    def _save_operations(path, operations):
        lines = [f"// {HEADER}"]
        for operation in operations:
            if isinstance(operation, str):
                lines.append(operation)
            else:
                op, address, data = operation
                lines.append(f"{op << 44 | address << 32 | data:013x}")
        lines.append(f"{1 << 51:013x}")
        path.write_text("\n".join(lines) + "\n")


def neurons_in_bank(bank):
    return [neuron for neuron in range(snf.NEURONS) if neuron % snf.BANKS == bank]


def sparse_events(rng, count, low, high):
    return sorted(rng.sample(range(low, high), count))


# Cases

def smoke():
    case = Case("smoke", 1, """
A short run for quick checks. Three timesteps of a few events each drive
small synapse lists that differ per core, including one spike that feeds the
next step. In step 1 the spikes of cores 0 and 1 fall in octets 0 and 4 of
their first 64 neurons, and those of every core in octets 0 and 4 of their
last 64 neurons, with octets 2 and 3 empty. The spikes of octet 0 feed step 2. The setup also checks the register map while stopped. It expects
error responses for read-only, unmapped and unlisted addresses and for the
core window with CORE_MASK at 0, and checks reset values, sign extension of
THRESH, the MEM_ADDR wrap at 256, the SYN_ADDR wrap after the last lane and a
lane word beyond LANE_LEN whose valid entries must be ignored.
The run is paced. Steps 6 and 7 each list one event and follow steps without
spikes, so their windows differ only in that event. Event 101 of step 6
matches nothing, while event 100 of step 7 matches one synapse of core 0.
Every lane then makes the same moves in both steps, and core 0 finishes step
7 with the membrane write of that match. The write comes three cycles after
the push (head register and grant, then the two cycles of the update), so
check.hex requires STEP_CYCLES of step 7 to exceed that of step 6 by three
cycles less the lead of the last move of step 6 over the push.

Lanes 2 and 3 of core 3 hold one word each, whose only valid entry has source
0, and core 3's other synapses are dealt over its lanes 0, 1 and 4. Step 5
has an empty list, so its one window has no valid slot and every lane passes
it in one move. Against the single event of step 6 those two lanes take their
word first, since 0 is below 101, and make two moves, as do the lanes of the
other cores whose words lie below 101. check.hex therefore requires
STEP_CYCLES of step 6 to exceed that of step 5 by one cycle. A lane that
took the empty window as occupied would take its word there too.

Lane 1 of core 1 holds two words of sources that no step lists, and its last
word has one valid entry, with three invalid ones whose source field holds
0x3BF8, and core 1's other synapses are dealt over its other lanes. Steps 8
and 9 list one event each, 0x3BFC and 0x3B00, which lie above every sensor
source of the lists and match nothing. Every lane makes the same moves in
both, and that lane is the only one with three, its two words and the
window, so check.hex requires the two steps to take the same time. A lane
that compared the invalid entries with the window would pass step 9's window
without taking its last word, one move sooner.

Step 10 lists the events of step 0 again and follows a step without spikes,
so every lane makes the same moves and pushes as in step 0, and check.hex
requires the two steps to take the same time. Step 0 is the first after the
set-up, whose synapse and lane length writes restart the lanes, so a lane
that did not refill its prefetch buffer after a restart would start step 0
late.
""")
    case.comment("reset values and errors")
    case.read(snf.STATUS)
    case.read(snf.CONFIG)
    case.read(snf.CTRL)
    case.read(snf.CORE_MASK)
    case.read(snf.STEP_COUNT)
    case.read(snf.STEP_CYCLES)
    case.read(snf.DROP_CLEAR)
    case.read(snf.CONFIG + 2)
    for address in (snf.STATUS, snf.STEP_COUNT, snf.DROP_OVERFLOW, snf.CONFIG):
        case.write(address, 0x1, refused=True)
    case.read(0x028, refused=True)
    case.write(0x0FC, 0x1, refused=True)
    case.read(0x200, refused=True)
    case.write(0xFFC, 0x1, refused=True)
    case.read(snf.THRESH, refused=True)
    case.write(snf.LEAK, 0x5, refused=True)

    case.select(ALL_CORES)
    case.read(snf.CORE_MASK)
    case.read(0x154, refused=True)
    case.write(0x15C, 0x1, refused=True)
    case.read(snf.LANE_LEN + 4 * snf.LANES, refused=True)
    case.read(snf.THRESH + 4 * 5)
    case.read(snf.LEAK)
    case.read(snf.LANE_LEN + 4 * (snf.LANES - 1))

    case.comment("SYN_ADDR wraps after the last entry of the last lane")
    case.write(snf.SYN_ADDR, snf.LANES * snf.LANE_ENTRIES - 4)
    for _ in range(4):
        case.write(snf.SYN_DATA, 0)
    case.read(snf.SYN_ADDR)

    case.comment("MEM_ADDR wraps at 256")
    case.preset(1, 255, [-3, 0])
    case.read(snf.MEM_ADDR)

    case.comment("synapses")
    case.select(ALL_CORES)
    case.write(snf.THRESH + 4 * 3, 0xFFFFF)
    case.read(snf.THRESH + 4 * 3)
    case.thresholds(ALL_CORES, [40, 60, 80, 100] + [snf.POTENTIAL_MAX] * 8 + [100] * 4)
    case.leak(0b0011, 5)
    case.leak(0b1100, 20)
    case.select(ALL_CORES)
    case.read(snf.LEAK)

    zero_lanes = (2, 3)
    far_lane = 1
    far_sources = [0x3A00, 0x3A01, 0x3A02, 0x3A03, 0x3A10]
    far_decoy = 0x3BF8
    for core in range(snf.CORES):
        synapses = [
            snf.Synapse(10 + core, 3 + core, 50),
            snf.Synapse(20, 17, 35),
            snf.Synapse(20, 18, 70),
            snf.Synapse(33, 17, 30),
            snf.Synapse(33, 40, -90),
            snf.Synapse(47, 2 + 4 * core, 127),
            snf.Synapse(47, 33, -128),
            snf.Synapse(snf.NEURON_BASE + 3, 5 + core, 45),
            snf.Synapse(snf.NEURON_BASE + 256 * core + 5 + core, 9, 100),
            snf.Synapse(12, 36, 127),
            snf.Synapse(12, 193, 127),
            snf.Synapse(12, 228, 127),
            snf.Synapse(snf.NEURON_BASE + 256 * core + 193, 250, 127),
        ]
        if core == 0:
            synapses.append(snf.Synapse(100, 22, 7))
        lanes = snf.deal(synapses)
        special = {3: zero_lanes, 1: (far_lane,)}.get(core, ())
        if special:
            ordered = sorted(synapses, key=lambda synapse: (synapse.source, synapse.target, synapse.weight))
            others = [lane for lane in range(snf.LANES) if lane not in special]
            lanes = [[] for _ in range(snf.LANES)]
            for index, synapse in enumerate(ordered):
                lanes[others[index % len(others)]].append(synapse)
        if core == 3:
            for lane in zero_lanes:
                lanes[lane] = [snf.Synapse(0, 60 + lane, 11 * lane)]
        case.load(1 << core, lanes, decoys=[10, 20, 33, 47])
        if core == 1:
            far = [[] for _ in range(snf.LANES)]
            far[far_lane] = [snf.Synapse(source, 70 + index, 5) for index, source in enumerate(far_sources)]
            case.load(1 << core, far, decoys=[far_decoy])

    case.comment("a lane word beyond LANE_LEN")
    case.select(0b0001)
    case.write(snf.SYN_ADDR, 1 << 2)
    for source in (11, 20, 33, 47):
        case.write(snf.SYN_DATA, snf.pack_entry(source, 0, 127))
    case.write(snf.LANE_LEN, 1)
    case.read(snf.LANE_LEN)

    case.step([10, 20, 33, 47])
    case.step([11, 12, None, 33])
    case.step([13, 20, 47])
    first_events = [10, 20, 33, 47]
    case.step([])
    case.step([])
    case.step([])
    case.step([101])
    case.step([100])
    case.step([far_decoy + 4])
    case.step([far_decoy - 0xF8])
    case.step(first_events)
    case.run()

    # moves of every lane against the single window, one a cycle
    records = case.fabric.records
    assert records[0].events == first_events and records[10].events == first_events
    assert not any(records[step].fired for step in (4, 5, 6, 7, 8, 9)), [record.fired for record in records]
    assert records[5].windows == 1 and not records[5].events
    empty_moves = 0
    single_moves = 0
    for core in case.fabric.cores:
        for lane in range(snf.LANES):
            words = core.lane_words(lane)
            empty_moves = max(empty_moves, len(snf.merge_walk(words, [[]])[1]))
            single_moves = max(single_moves, len(snf.merge_walk(words, [[101]])[1]))
            if core.index == 3 and lane in zero_lanes:
                assert [[synapse.source for synapse in word] for word in words] == [[0]]
                assert snf.merge_walk(words, [[]])[1] == ["window"]
                assert snf.merge_walk(words, [[101]])[1] == ["word", "window"]
    assert (empty_moves, single_moves) == (1, 2), (empty_moves, single_moves)

    # Lane 1 of core 1 ends on a word whose invalid entries carry a source
    # between the two events of steps 8 and 9, and it is the only lane with
    # three moves in either step.
    high, low = records[8].events[0], records[9].events[0]
    assert far_sources[-1] < low < far_decoy < high
    for core in case.fabric.cores:
        for lane in range(snf.LANES):
            words = core.lane_words(lane)
            moves = [len(snf.merge_walk(words, [[event]])[1]) for event in (high, low)]
            if (core.index, lane) == (1, far_lane):
                assert [[synapse.source for synapse in word] for word in words] == [far_sources[:4], far_sources[4:]]
                assert moves == [3, 3], moves
            else:
                assert moves[0] == moves[1] <= 2, (core.index, lane, moves)
    last_move = 0
    push_move = None
    for core in case.fabric.cores:
        for lane in range(snf.LANES):
            words = core.lane_words(lane)
            _, moves = snf.merge_walk(words, [[101]])
            assert moves == snf.merge_walk(words, [[100]])[1]
            last_move = max(last_move, len(moves))
            for index, word in enumerate(words):
                if any(synapse.source == 100 for synapse in word):
                    assert core.index == 0 and push_move is None
                    push_move = index + 1
    lead = push_move + 3 - last_move
    assert lead > 0, (push_move, last_move)
    case.figures["step_7_lead"] = lead

    case.read_status()
    case.read(snf.STATUS)
    case.read(snf.CTRL)
    for core in range(snf.CORES):
        case.read_membranes(core, 250, 26)
        case.read_membranes(core, 32, 10)
    case.read_synapses(0, 0, 8)
    case.read_synapses(3, 1 << 11, 4)
    case.read_synapses(3, (snf.LANES - 1) << 11, 4)
    case.step_at_least(7, 6, lead)
    case.step_at_least(6, 5, single_moves - empty_moves)
    case.step_at_least(9, 8, 0)
    case.step_at_most_more(9, 8, 0)
    case.step_at_least(10, 0, 0)
    case.step_at_most_more(10, 0, 0)
    return case


def workload():
    case = Case("workload", 2, """
The throughput workload. Every step carries 1,024 sensor events (sources
15i + 7, two a beat, 512 beats), and every lane of every core holds 512 full
words dealt by the loader rule. Lanes 0 to 3 target only their own bank (lane
L bank L), and each of their words holds exactly one entry whose source is in
the list, so each core makes 2,048 matches a step without bank conflicts.
Lane 4 holds only sources that are in no step's list. It streams all its
words and never matches. The same synapse list goes to all four cores by one
multicast load. Thresholds differ per core, so a few neurons of each core's
first octet fire each step and their spikes add at most four windows to the
next list. The bench reads STEP_CYCLES after the run and prints the step
figure, which the specification bounds at 700 cycles.
accumulate_estimate_last in figures.txt is the model's estimate of that value.
""")
    rng = case.random
    events = [15 * index + 7 for index in range(snf.SENSOR_LIMIT)]
    block_size = snf.WORD_ENTRIES * snf.LANES
    matching_lanes = list(range(snf.BANKS))

    # Each block of list entries is word j of every lane. It holds events
    # A = 30j + 7 and B = 30j + 22 twice each, at positions p, p + 1, q and
    # q + 1 chosen so that each of lanes 0 to 3 gets exactly one of the four
    # and lane 4 none. The other entries take the 28 sources of the block
    # that are in no list, at most 7 before A, 14 between and 7 after B.
    placements = []
    for p in range(8):
        for q in range(p + 2, block_size - 1):
            lanes_hit = sorted(position % snf.LANES for position in (p, p + 1, q, q + 1))
            if lanes_hit == matching_lanes and q - p - 2 <= 14 and block_size - 2 - q <= 7:
                placements.append((p, q))
    assert placements

    drift = {}
    for neuron in range(snf.NEURONS):
        if neuron < 8:
            drift[neuron] = 60
        elif neuron < 16:
            drift[neuron] = -20
        else:
            drift[neuron] = 0
    synapses = []
    for block in range(snf.LANE_WORDS):
        base = 30 * block
        first, second = base + 7, base + 22
        p, q = rng.choice(placements)
        before = sorted(rng.sample(range(base, first), p))
        between = sorted(rng.sample(range(first + 1, second), q - p - 2))
        after = sorted(rng.sample(range(second + 1, base + 30), block_size - 2 - q))
        sources = before + [first, first] + between + [second, second] + after
        assert len(sources) == block_size
        for position, source in enumerate(sources):
            lane = position % snf.LANES
            if lane in matching_lanes:
                target = rng.choice(neurons_in_bank(lane))
            else:
                target = rng.randrange(snf.NEURONS)
            if source in (first, second):
                weight = round(rng.gauss(drift[target], 40))
            else:
                weight = rng.randint(-128, 127)
            synapses.append(snf.Synapse(source, target, max(-128, min(127, weight))))
    lanes = [synapses[lane::snf.LANES] for lane in range(snf.LANES)]
    assert [len(lane) for lane in lanes] == [snf.LANE_ENTRIES] * snf.LANES
    for lane in matching_lanes:
        assert all(synapse.target % snf.BANKS == lane for synapse in lanes[lane])

    case.comment("thresholds and leak per core")
    for core in range(snf.CORES):
        case.thresholds(1 << core, [300 + 200 * core] + [3000] * (snf.GROUPS - 1))
    case.leak(ALL_CORES, 30)
    case.comment("full synapse memory, one multicast load")
    case.select(ALL_CORES)
    case.write(snf.SYN_ADDR, 0)
    for lane in lanes:
        for synapse in lane:
            case.write(snf.SYN_DATA, synapse.pack())
    for lane in range(snf.LANES):
        case.write(snf.LANE_LEN + 4 * lane, snf.LANE_WORDS)

    for _ in range(3):
        case.step(events)
    case.run()

    listed = set()
    for record in case.fabric.records:
        listed.update(record.events)
    for core in case.fabric.cores:
        for lane in range(snf.LANES):
            expected = 1 if lane in matching_lanes else 0
            words = core.lane_words(lane)
            assert len(words) == snf.LANE_WORDS
            for word in words:
                assert sum(synapse.source in listed for synapse in word) == expected
    for record in case.fabric.records:
        assert record.matches == [snf.LANE_WORDS * snf.BANKS] * snf.CORES
        assert all(updates == [snf.LANE_WORDS] * snf.BANKS for updates in record.bank_updates)
        octets = {neuron // snf.WINDOW_SLOTS for neuron in record.fired}
        assert 1 <= len(record.fired) <= 32 and len(octets) <= snf.CORES, record.fired

    case.read_status()
    case.read(snf.STATUS)
    for core in range(snf.CORES):
        case.read_membranes(core, 248, 24)
        case.read_membranes(core, 128, 8)
    case.read_synapses(2, (snf.LANES - 1) << 11 | 511 << 2, 4)
    return case


def clustered():
    case = Case("clustered", 3, """
A load against the loader rule, to show the coupling of the lanes through the
shared window stream. Each step has 512 sensor events (64 windows). Core 0's
synapses all come from sources in the first 32 windows and core 3's from the
last 32. Core 1 splits its lanes by source range, lane L taking the L-th
fifth. These lanes have 64 words each. Core 2 alone is dealt by the rule,
with 16 words a lane.
figures.txt gives the model's estimate for this load (accumulate_estimate_*)
and for the same synapses dealt by the rule (dealt_estimate), for comparison
with the step figure that the bench prints. Only a few entries a lane match,
so the banks stay nearly idle, and check.hex requires STEP_CYCLES of the last
step to be at most the specification's group bound for this load plus 20
cycles of pipeline.
""")
    rng = case.random
    events = [30 * index + 7 for index in range(512)]
    half = 30 * 256
    words = 64

    def lane_list(low, high, lane):
        sources = sorted(rng.sample(range(low, high), words * snf.WORD_ENTRIES))
        return [snf.Synapse(source, rng.choice(neurons_in_bank(lane % snf.BANKS)), rng.randint(-40, 60))
                for source in sources]

    loads = [
        [lane_list(0, half, lane) for lane in range(snf.LANES)],
        [lane_list(lane * 2 * half // snf.LANES, (lane + 1) * 2 * half // snf.LANES, lane)
         for lane in range(snf.LANES)],
        None,
        [lane_list(half, 2 * half, lane) for lane in range(snf.LANES)],
    ]
    pool = [synapse for lane in loads[1] for synapse in lane]
    loads[2] = snf.deal(rng.sample(pool, 16 * snf.WORD_ENTRIES * snf.LANES))

    case.comment("thresholds and leak")
    case.thresholds(ALL_CORES, [90] * snf.GROUPS)
    case.leak(ALL_CORES, 10)
    for core, lanes in enumerate(loads):
        case.comment(f"core {core} synapses")
        case.load(1 << core, lanes)

    for _ in range(2):
        case.step(events)
    case.run()
    assert case.figures["load_dealt"] == 0

    dealt = snf.Fabric()
    for core, lanes in enumerate(loads):
        every = snf.deal([synapse for lane in lanes for synapse in lane])
        target = dealt.cores[core]
        for lane, entries in enumerate(every):
            packed = [synapse.pack() for synapse in entries]
            packed += [0] * (-len(packed) % snf.WORD_ENTRIES)
            for word in range(len(packed) // snf.WORD_ENTRIES):
                target.synapses[lane][word] = packed[4 * word:4 * word + 4]
            target.lane_lengths[lane] = len(packed) // snf.WORD_ENTRIES
    windows = snf.list_windows(events, [])
    case.figures["dealt_estimate"] = snf.estimate_accumulate(dealt.cores, windows)
    case.figures["bound_checked"] = case.fabric.records[-1].bound + PIPELINE_CYCLES

    case.read_status()
    case.read_at_most(snf.STEP_CYCLES, case.figures["bound_checked"])
    for core in range(snf.CORES):
        case.read_membranes(core, 0, 16)
    return case


def conflicts():
    case = Case("conflicts", 4, """
Bank conflicts and updates of both signs near the 20-bit limits. In the first
window of each step, all twenty match queues of a core (five lanes of four
entries) hold a match for bank 0, several for the same word and half (neurons
0, 4 and 8 share bank 0, 0 and 4 share word 0), so the bank serialises them in
an order that the fabric chooses. Later windows do the same for banks 1 to 3.
Potentials are preset next to +2^19 and -2^19 so that saturating each update,
rather than the sum once, would change the result in some grant order. For
example neuron 0 of core 0 starts at 524,200 and receives +100 three times and
-100 three times, one pair from lane 4. The exact sum fires against 524,190,
and any order that saturates at 524,287 first would not. Leak differs per
core. Synapses from neuron sources feed the spikes back into the next step.
Lane 0 is filled up to 32 words with synapses from sources 800 and above,
which no step sends, so its LANE_LEN has bit 5 set and its synapses from
neuron sources lie in its last words.
Neurons 40 to 47, one in each bank and half, start at 524,250 and are pushed
past 2^19 by +127 from neurons 21 and 22 of core 0, which fire in every step,
so the fire unit must saturate them and core 0, without leak, fires them once.
The last step is a burst. Its four events fall in one window, and every lane
holds four words in a row that match in one entry each, so a match queue
takes a match every cycle while its bank pops it. Lanes 1, 3 and 4 have a bank
each and lanes 0 and 2 share bank 0. The targets lie in neurons 64 to 79 of
every core, which the checks read back from core 0.
""")
    rng = case.random
    window_sources = [[16 + 8 * window + slot for slot in range(8)] for window in range(4)]
    lane_slots = [(0, 1, 2, 3), (4, 5, 6, 7), (0, 2, 4, 6), (1, 3, 5, 7), (1, 2, 5, 6)]

    # Weights for neuron 0 (+/-100) and neuron 4 (-/+100) keep their sums at
    # the preset, and neuron 8 overflows 20 bits before negative updates.
    plan = {
        0: [(0, 100), (4, -100), (8, 127), (8, 127)],
        1: [(0, -100), (4, 100), (8, 127), (8, 127)],
        2: [(0, 100), (4, -100), (8, 127), (12, -128)],
        3: [(0, -100), (4, 100), (8, -128), (12, 127)],
        4: [(0, 100), (4, 100), (4, -100), (0, -100)],
    }
    lanes = [[] for _ in range(snf.LANES)]
    for window, sources in enumerate(window_sources):
        bank = window
        for lane in range(snf.LANES):
            for entry, slot in enumerate(lane_slots[lane]):
                if window == 0:
                    target, weight = plan[lane][entry]
                else:
                    target = rng.choice([bank, bank + 4, bank + 8, bank + 16 * rng.randrange(16)])
                    weight = rng.choice([127, -128, rng.randint(-128, 127)])
                lanes[lane].append(snf.Synapse(sources[slot], target, weight))

    # burst, word j of a lane matches event 100 + 4j in entry burst_entry
    burst = [100 + 4 * word for word in range(4)]
    burst_bank = [0, 2, 0, 3, 1]
    burst_entry = [0, 3, 2, 1, 1]
    for lane in range(snf.LANES):
        for word, event in enumerate(burst):
            for entry in range(snf.WORD_ENTRIES):
                source = event - burst_entry[lane] + entry
                target = 64 + 4 * ((word + lane) % 4) + burst_bank[lane]
                weight = rng.choice([-1, 1]) * rng.randint(20, 127)
                lanes[lane].append(snf.Synapse(source, target, weight))

    # Neurons 21 and 22 of core 0 fire in every step (threshold -524,280).
    for lane in range(snf.LANES):
        lanes[lane].append(snf.Synapse(snf.NEURON_BASE + 0, 16 + lane, -120))
        lanes[lane].append(snf.Synapse(snf.NEURON_BASE + 8, 32 + lane, 110))
        lanes[lane].append(snf.Synapse(snf.NEURON_BASE + 21, 40 + lane, 127))
        if lane < 3:
            lanes[lane].append(snf.Synapse(snf.NEURON_BASE + 22, 45 + lane, 127))
        lanes[lane].append(snf.Synapse(snf.NEURON_BASE + 256 * 3 + 8, 48 + lane, -128))

    # lane 0 padded to 32 words with sources that no step sends
    padding = 32 * snf.WORD_ENTRIES - len(lanes[0])
    lanes[0] += [snf.Synapse(800 + index, rng.randrange(snf.NEURONS), rng.randint(-128, 127))
                 for index in range(padding)]
    lanes[0].sort(key=lambda synapse: synapse.source)

    leaks = [0, 50, 200, 9]
    presets = {0: 524200, 4: -524200, 8: 524000, 12: 0, 1: 524287, 5: -524288}
    for lane in range(snf.LANES):
        presets[16 + lane] = -524285
        presets[32 + lane] = 524100
        presets[48 + lane] = -524100
    for neuron in range(40, 48):
        presets[neuron] = 524250
    thresholds = [524190, -524280, snf.POTENTIAL_MAX, 1] + [snf.POTENTIAL_MAX] * 12

    case.comment("thresholds, leak and presets")
    case.thresholds(ALL_CORES, thresholds)
    for core in range(snf.CORES):
        case.leak(1 << core, leaks[core])
    for core in range(snf.CORES):
        for neuron, value in sorted(presets.items()):
            case.preset(core, neuron, [value])
    case.comment("synapses, same in every core")
    decoys = [source for sources in window_sources for source in sources]
    case.load(ALL_CORES, lanes, decoys=decoys)

    sources = [source for sources in window_sources for source in sources]
    case.step(sources)
    case.step(sources[:16])
    case.step(sources[8:] + [600, 700])
    case.step([])
    case.step(burst)
    case.run()

    first = case.fabric.records[0]
    assert 0 in first.fired and 256 not in first.fired
    assert all(core.lane_lengths[0] == 32 for core in case.fabric.cores)
    assert all(21 in record.fired and 22 in record.fired for record in case.fabric.records)
    assert set(range(40, 48)) <= set(case.fabric.records[1].fired)
    case.read_status()
    for core in range(snf.CORES):
        case.read_membranes(core, 0, 32)
    case.read_membranes(0, 64, 16)
    return case


def spike_backpressure():
    case = Case("spike_backpressure", 5, """
Many spikes a step, for a bench run that throttles spike_tready. Most groups
have a threshold of 0 or below, so every neuron that ends a step at or above
it fires, up to the full 1,024. Synapses from neuron sources push some neurons
negative in the next step, so the spike pattern changes from step to step and
the next list holds up to 1,024 spike sources after its sensor events.
""")
    rng = case.random
    for core in range(snf.CORES):
        values = [0] * snf.GROUPS
        values[rng.randrange(snf.GROUPS)] = 200
        values[rng.randrange(snf.GROUPS)] = -50
        case.thresholds(1 << core, values)
    case.leak(ALL_CORES, 3)

    sensor_pool = list(range(100, 400))
    for core in range(snf.CORES):
        synapses = []
        for _ in range(120):
            synapses.append(snf.Synapse(rng.choice(sensor_pool), rng.randrange(snf.NEURONS),
                                        rng.randint(-128, 60)))
        for _ in range(120):
            synapses.append(snf.Synapse(snf.NEURON_BASE + rng.randrange(1024), rng.randrange(snf.NEURONS),
                                        rng.randint(-128, 20)))
        unique = {}
        for synapse in synapses:
            unique.setdefault(synapse.source, []).append(synapse)
        synapses = [synapse for group in unique.values() for synapse in group[:snf.LANES]]
        case.load(1 << core, snf.deal(synapses), decoys=sensor_pool)

    for _ in range(4):
        case.step(sparse_events(rng, 60, 100, 400))
    case.run()
    counts = case.spike_counts()
    assert all(counts[index] != counts[index + 1] for index in range(len(counts) - 1)), counts
    assert min(counts) >= 500, counts

    case.read_status()
    for core in range(snf.CORES):
        case.read_membranes(core, 100, 12)
    return case


def sensor_errors():
    case = Case("sensor_errors", 6, """
Sensor events that break the list rules. Step 0 holds 1 to 7, 100, 50, 60,
0x3D00 and 101: 50 and 60 are dropped for order, 0x3D00 for range, and 101 is
accepted because a dropped event never becomes the reference. Duplicates,
0x3C00 and an event below the last accepted one inside a beat follow, with
invalid events between them. Step 1 is an empty step (one beat, both events
invalid), step 2 a step of invalid events only over several beats. Step 3
sends 1,030 ascending events, so six overflow, and then an order, a range and
a duplicate event after the overflow. Step 4 has only dropped events, and
step 5 starts below the last event of step 3. Step 3 reaches 1,024 accepted
events with event 1 of a beat. Step 6 starts with an invalid event, so the
1,024th accepted event is event 0 of a beat and event 1 of that beat must
overflow. Step 7 accepts exactly 1,024 events and ends there, and the step
after it starts again from an empty list. Step 9 holds eight events that
match nothing, so that the single window of the empty step 10 falls into
window buffer entry 4. The second of the three windows of step 11 then falls
into entry 6, and each of its eight sources has a synapse in core 2, dealt
over all five lanes. Every source of interest has a synapse to its own neuron
with weight +1 and threshold 1, so a neuron fires in exactly the steps whose
list holds that source. check.hex reads the three
drop counters and STATUS with DROPPED set, clears them and reads them again.
""")
    rng = case.random
    overflow = [10 * index + 3 for index in range(1030)]
    steps = [
        [1, 2, 3, 4, 5, 6, 7, 100, 50, 60, 0x3D00, 101, None, 101, 101, None, 0x3C00, 102,
         0x3BFF, 200, 0x3BFF, None],
        [],
        [None] * 7,
        overflow + [9, 0x3C05, 10233, 10300],
        [0x3C00, 0x3FFF, 0x3C00 + 512, None],
        [0, 1, 0x3BFE, 0x3BFF, 5],
        [None] + overflow[:snf.SENSOR_LIMIT + 1],
        overflow[:snf.SENSOR_LIMIT],
        [2, 13],
        list(range(11100, 11108)),
        [],
        list(range(11000, 11024)),
    ]
    interesting = sorted({1, 2, 7, 50, 60, 100, 101, 102, 200, 0x3BFE, 0x3BFF, 0, 5, 3, 13,
                          10223, 10233, 10243, 10293, 9, 4643})
    neuron_of = {}
    for index, source in enumerate(interesting):
        neuron_of[source] = 256 * (index % snf.CORES) + 16 * (index // snf.CORES) + rng.randrange(16)

    case.thresholds(ALL_CORES, [1] * snf.GROUPS)
    for core in range(snf.CORES):
        synapses = [snf.Synapse(source, neuron % 256, 1) for source, neuron in neuron_of.items()
                    if neuron // 256 == core]
        if core == 2:
            synapses += [snf.Synapse(11008 + index, 200 + index, 1) for index in range(8)]
        case.load(1 << core, snf.deal(synapses), decoys=[50, 60, 10243])

    for events in steps:
        case.step(events)
    case.run()

    records = case.fabric.records
    assert records[0].events[:records[0].sensor_events] == [1, 2, 3, 4, 5, 6, 7, 100, 101, 102, 0x3BFF]
    assert records[3].sensor_events == snf.SENSOR_LIMIT
    assert records[4].sensor_events == 0
    for record in records[6:8]:
        assert record.sensor_events == snf.SENSOR_LIMIT and record.events[snf.SENSOR_LIMIT - 1] == 10233
    assert records[8].sensor_events == 2
    assert case.fabric.drops[snf.DROP_OVERFLOW] == 8
    assert sum(record.windows for record in records[:10]) % snf.WINDOW_BUFFER == 4
    assert records[10].windows == 1 and not records[10].events and not records[9].fired
    assert records[11].fired == [512 + 200 + index for index in range(8)]

    case.read(snf.DROP_ORDER)
    case.read(snf.DROP_RANGE)
    case.read(snf.DROP_OVERFLOW)
    case.read(snf.DROP_CLEAR)
    case.read(snf.STATUS)
    case.write(snf.DROP_CLEAR, 0)
    case.read_status()
    case.read(snf.STATUS)
    return case


def config_running():
    case = Case("config_running", 7, """
An ordinary run of six steps. The bench adds, while the fabric runs, writes
of THRESH, LEAK, LANE_LEN, SYN_ADDR, SYN_DATA, MEM_ADDR and MEM_DATA and
reads of SYN_DATA and MEM_DATA, each of which must end with apb_pslverr and
change nothing. The expected spikes and the reads in check.hex are those of
the run without them: thresholds, leak, lane lengths, synapse entries and
membranes as configured and computed.
""")
    rng = case.random
    sensor_pool = list(range(0, 2000, 3))
    thresholds = []
    for core in range(snf.CORES):
        values = [rng.choice([60, 100, 150, 250, snf.POTENTIAL_MAX]) for _ in range(snf.GROUPS)]
        thresholds.append(values)
        case.thresholds(1 << core, values)
        case.leak(1 << core, [4, 16, 0, 60][core])
    for core in range(snf.CORES):
        synapses = [snf.Synapse(source, rng.randrange(snf.NEURONS), rng.randint(-30, 127))
                    for source in rng.sample(sensor_pool, 160)]
        synapses += [snf.Synapse(snf.NEURON_BASE + rng.randrange(1024), rng.randrange(snf.NEURONS),
                                 rng.randint(-128, 127)) for _ in range(40)]
        unique = {}
        for synapse in synapses:
            unique.setdefault(synapse.source, []).append(synapse)
        synapses = [synapse for group in unique.values() for synapse in group[:snf.LANES]]
        case.load(1 << core, snf.deal(synapses), decoys=sensor_pool)

    for _ in range(6):
        case.step(sparse_events(rng, rng.randint(40, 160), 0, 2000))
    case.run()
    counts = case.spike_counts()
    assert all(1 <= count for count in counts), counts

    case.read_status()
    for core in range(snf.CORES):
        case.select(1 << core)
        for group in range(snf.GROUPS):
            case.read(snf.THRESH + 4 * group)
        case.read(snf.LEAK)
        for lane in range(snf.LANES):
            case.read(snf.LANE_LEN + 4 * lane)
        case.read(snf.SYN_ADDR)
        case.read(snf.MEM_ADDR)
        case.read_synapses(core, 0, 8)
        case.read_synapses(core, 2 << 11, 8)
        case.read_synapses(core, (snf.LANES - 1) << 11, 8)
        case.read_membranes(core, 0, 64)
    return case


def tlast_meets_spike():
    case = Case("tlast_meets_spike", 8, """
Short sensor steps with few spikes, so that the last sensor beat of step N+1
and the last spike word of step N reach the building list at about the same
time. The sensor length grows by two beats a step from 50 to 108 beats, which
sweeps the arrival of the sensor TLAST across the end of the previous step's
fire phase. Between zero and four neurons fire a step: trigger sources fire a
neuron directly, and a chain of neuron-source synapses carries some spikes on
for a step or two. The result must not depend on where the two writes meet.
""")
    rng = case.random
    triggers = list(range(1000, 1040))
    trigger_neuron = {source: rng.randrange(1024) for source in triggers}
    chain = {}
    for neuron in rng.sample(sorted(set(trigger_neuron.values())), 12):
        chain[neuron] = rng.randrange(1024)

    case.thresholds(ALL_CORES, [64] * snf.GROUPS)
    case.leak(ALL_CORES, 20)
    for core in range(snf.CORES):
        synapses = [snf.Synapse(source, neuron % 256, 100) for source, neuron in trigger_neuron.items()
                    if neuron // 256 == core]
        synapses += [snf.Synapse(snf.NEURON_BASE + start, end % 256, 127) for start, end in chain.items()
                     if end // 256 == core]
        case.load(1 << core, snf.deal(synapses), decoys=triggers)

    filler = [source for source in range(0, 4000) if source not in trigger_neuron]
    for number in range(30):
        beats = 50 + 2 * number
        chosen = rng.sample(triggers, rng.choice([0, 0, 1, 1, 2, 3]))
        events = sorted(rng.sample(filler, 2 * beats - len(chosen)) + chosen)
        case.step(events)
    case.run()
    counts = case.spike_counts()
    assert max(counts) <= 6 and counts.count(0) >= 2, counts

    case.read_status()
    for core in range(snf.CORES):
        case.read_membranes(core, 0, 8)
    return case


def contention():
    case = Case("contention", 9, """
Sustained bank conflicts in every core, and a step whose length is bounded.
Every lane of every core holds the same 48 shared sources, four to a word,
and each step that lists them sends six windows of eight. All 40 matches of
a window in a core target one bank (window w bank w mod 4), so the bank takes
40 cycles for each window while the lanes can push four matches a cycle each.
Every match queue of every core therefore fills and stalls its lane. Lanes 0
to 3 of core 3 alone also hold 16 tail sources that all target bank 0. Step
0 lists only the tail, so core 3 is the only core with any match and
finishes well after the others, and step 2 lists the tail after the shared
sources. The word after each lane's LANE_LEN holds entries that would match
the tail sources.

Lane 4 of every core also holds 128 stream words above the tail, each with
one listed source in entry 0 and a target in bank 3. The last step lists only
their sources, so lane 4 makes one match a word and no bank sees a conflict.
The specification's group bound then holds, and check.hex requires
STEP_CYCLES of that step to be at most the bound that the model computes plus
20 cycles of pipeline.

The setup writes word 256 of every lane (the first word of the second
synapse memory) before the word 0 that shares its memory address, and
writes thresholds and leak after the lane lengths. check.hex reads word 256
and the lane lengths back from every core, and the potentials of the 64
neurons that the load targets.
""")
    rng = case.random
    window_count = 6
    shared = [1000 + 4 * index for index in range(snf.WINDOW_SLOTS * window_count)]
    tail = [3000 + 4 * index for index in range(2 * snf.WINDOW_SLOTS)]
    stream = [3100 + 8 * index for index in range(128)]
    shared_words = len(shared) // snf.WORD_ENTRIES
    tail_words = len(tail) // snf.WORD_ENTRIES
    stream_lane = snf.LANES - 1

    def entries(sources, banks):
        packed = []
        for source, bank in zip(sources, banks):
            weight = rng.choice([value for value in range(-128, 128) if value])
            packed.append(snf.pack_entry(source, bank + snf.BANKS * rng.randrange(16), weight))
        return packed

    def write_words(lane, word, packed):
        case.write(snf.SYN_ADDR, lane << 11 | word << 2)
        for entry in packed:
            case.write(snf.SYN_DATA, entry)

    case.comment("word 256 of every lane before word 0")
    case.select(ALL_CORES)
    for lane in range(snf.LANES):
        upper = [snf.pack_entry(4000 + 16 * lane + entry, 16 * lane + entry, entry + 1, valid=False)
                 for entry in range(snf.WORD_ENTRIES)]
        write_words(lane, snf.LANE_WORDS // 2, upper)

    case.comment("shared list, lane 4's stream, and a word beyond LANE_LEN that would match the tail")
    shared_banks = [index // snf.WINDOW_SLOTS % snf.BANKS for index in range(len(shared))]
    stream_sources = [source + offset for source in stream for offset in range(snf.WORD_ENTRIES)]
    lengths = []
    for lane in range(snf.LANES):
        packed = entries(shared, shared_banks)
        if lane == stream_lane:
            packed += entries(stream_sources, [3] * len(stream_sources))
        lengths.append(len(packed) // snf.WORD_ENTRIES)
        write_words(lane, 0, packed + entries(tail[:snf.WORD_ENTRIES], [1] * snf.WORD_ENTRIES))
    for lane in range(snf.LANES):
        case.write(snf.LANE_LEN + 4 * lane, lengths[lane])

    case.comment("core 3 tail in lanes 0 to 3, all to bank 0")
    case.select(0b1000)
    for lane in range(stream_lane):
        packed = entries(tail, [0] * len(tail)) + entries(tail[-snf.WORD_ENTRIES:], [2] * snf.WORD_ENTRIES)
        write_words(lane, lengths[lane], packed)
    for lane in range(stream_lane):
        case.write(snf.LANE_LEN + 4 * lane, lengths[lane] + tail_words)

    case.comment("thresholds and leak after the lane lengths")
    case.select(ALL_CORES)
    for group, value in enumerate([150, 200, 120, 250]):
        case.write(snf.THRESH + 4 * group, value)
    case.write(snf.LEAK, 10)

    case.step(tail)
    case.step(shared)
    case.step(shared + tail)
    case.step(shared)
    case.step(stream)
    case.run()

    records = case.fabric.records
    assert records[0].matches == [0, 0, 0, len(tail) * stream_lane], records[0].matches
    assert all(case.spike_counts()[1:4]), case.spike_counts()
    last = records[-1]
    assert last.matches == [len(stream)] * snf.CORES
    assert last.bank_updates == [[0, 0, 0, len(stream)]] * snf.CORES
    case.figures["bound_checked"] = last.bound + PIPELINE_CYCLES

    case.read_status()
    case.read_at_most(snf.STEP_CYCLES, last.bound + PIPELINE_CYCLES)
    for core in range(snf.CORES):
        case.select(1 << core)
        for lane in range(snf.LANES):
            case.read(snf.LANE_LEN + 4 * lane)
        for lane in range(snf.LANES):
            case.read_synapses(core, lane << 11 | (snf.LANE_WORDS // 2) << 2, snf.WORD_ENTRIES)
        case.read_membranes(core, 0, 64)
    return case


def arbitration():
    case = Case("arbitration", 10, """
Banks that one lane keeps busy while another lane waits for them, so that
each step's time shows how the bank arbiters share their grants. Every core
holds the same load. The match queue of entry e of lane l is requester
4 x l + e of every bank arbiter.

Steps 0 to 9 flood a bank with all four queues of one lane. Lane l waits
for bank b in step 2 x l + b (mod 10), which gives two waits a step and
makes every lane wait once for every bank over the ten steps. While lane l
waits, lane l + 2 (mod 5) floods the bank, and the fifth lane has no match
in that step. Lanes 0 to 2 thus wait for a flood from higher queues, and
lanes 3 and 4 for a flood from lower ones.

Each of these steps lists 64 sources of its own, which fill eight list words
and so make eight windows, all taken by the eight buffer entries at once.
Every lane holds 16 words for each step. A flooding lane's words all match.
A waiting lane has one word that does not match, one for the flooded bank,
12 for a second bank of its own (bank b + 1 for a wait at bank b) and two
that do not match. Its first word lets the flood reach the bank first, and
its second-bank entries queue behind the flooded-bank heads.

The bound of these steps follows from the round-robin grant. A lane starts
each step at word 0 and passes the 16 words of each earlier step, one a
cycle, so every lane reaches the step's own words in the same cycle. A
flooding lane pushes up to four entries a cycle against one grant, so its
bank has requests in every cycle until its 68 updates (64 of the flooding
lane, 4 of the waiting lane) are done. Each head of the waiting lane waits
for at most 19 grants to other queues (4 x LANES - 1) and is granted within
20 cycles of its request, one cycle after the flood began. From then on the
second bank serves only the waiting lane's 48 updates, so it finishes within
69 cycles. check.hex requires STEP_CYCLES of each step to be at most the
earlier words plus 69, plus 20 cycles of pipeline. The bench sends a step's
sensor beats only after it has read STEP_CYCLES of the step before, so each
value belongs to a known step.

An arbiter that leaves one queue waiting while any other queue requests its
bank holds that queue's flooded-bank head until the flood is done. The
queue then fills with second-bank entries and stops its lane about four words
in, so most of the 48 second-bank updates follow the flood instead of running
beside it, and the step exceeds the bound. Every queue of every bank of every
core waits once, so such a fault fails the run wherever it sits. The same
holds for an arbiter that grants the lowest requesting queue first, since
lanes 3 and 4 wait at every bank, and for one that passes over queues 0 to k
while a queue above k requests, for any k up to 15, since lanes 0 to 2 wait
at every bank.

Steps 10 to 25 come in eight pairs that differ only in the entry slots that
carry a flood, and each pair must take the same time. Every bank gets a pair
with a flood from one queue (steps 10 to 17, banks 2, 3, 0 and 1) and a pair
with a flood from two queues (steps 18 to 25, banks 0, 1, 2 and 3). Lane 0
holds 16 words in each of these steps, and lane 4 holds 16 in steps 10 to
17. In the second step of a pair every lane with work there passes the 16
words of the first, one a cycle, and starts 16 cycles later than in the
first. Lanes 1 to 3, and lane 4 from step 18 on, have no words there and
finish first. The single-queue pairs come first, so lanes 0 and 4 reach the
words of each such step in the same cycle.

In a single-queue pair at bank b, lane 4 floods bank b from one queue alone,
queue 19 in the first step and queue 16 in the second, with one match in each
of 16 words over the first two windows. Lane 0 waits at bank b behind a word
that does not match, with one word of four heads for bank b and then 14 words
of four entries for bank b + 1 (mod 4). Nothing else requests these two
banks. The flood reaches bank b one cycle before the heads, and from then on
the round-robin grant serves the four heads and the flood in the same cyclic
order in both steps, lane 0 before lane 4. Lane 0's 56 updates at bank b + 1
are the longest path. An arbiter that keeps granting the flooding queue while
it requests serves the heads only where the flood pauses between windows, and
the 56 updates start late. Queue 19 shows an arbiter that passes over queues
0 to k while a higher queue requests, for k up to 18, and queue 16 one that
keeps queue 16 eligible after its own grant.

In a two-queue pair at bank b, lane 0 floods bank b with two entries a word,
from queues 2 and 3 in the first step and from queues 0 and 1 in the second,
16 words each. The bank then has requests from two queues in every cycle
until its 32 updates are done, and its grants alternate between them. An
arbiter that loses a cycle when it passes from one queue to the next slows
one of the two steps.

check.hex requires STEP_CYCLES of the second step of each pair to exceed that
of the first by 16 cycles, within two cycles either way. The two cycles allow
for the grant of two heads that request together for the first time, which
the arbiter's state from the step before decides.

Only the neurons of the last step can fire, since a spike would add a window
to the next step's list.
""")

    rng = case.random
    steps = snf.LANES * snf.BANKS // 2
    sources_per_step = snf.WINDOW_SLOTS * snf.WINDOW_BUFFER
    words_per_step = sources_per_step // snf.WORD_ENTRIES
    second_words = 12
    lead_words = 1
    targets = 64
    pair_steps = 16
    last = steps + pair_steps - 1

    def target(bank, step):
        first = targets if step == last else 0
        return first + bank + snf.BANKS * rng.randrange(targets // snf.BANKS)

    def weight():
        return rng.choice([value for value in range(-128, 128) if value])

    # Roles of each step, as (waiting lane, flooding lane, bank)
    roles = []
    for step in range(steps):
        waits = [(lane, bank) for lane in range(snf.LANES) for bank in range(snf.BANKS)
                 if (2 * lane + bank) % steps == step]
        roles.append([(lane, (lane + 2) % snf.LANES, bank) for lane, bank in waits])
    for waits in roles:
        lanes_used = [lane for wait, flood, _ in waits for lane in (wait, flood)]
        banks_used = [bank + offset for _, _, bank in waits for offset in (0, 1)]
        assert len(waits) == 2 and len(set(lanes_used)) == 4, waits
        assert sorted(bank % snf.BANKS for bank in banks_used) == list(range(snf.BANKS)), waits
    waited = sorted((wait, bank) for waits in roles for wait, _, bank in waits)
    assert waited == [(lane, bank) for lane in range(snf.LANES) for bank in range(snf.BANKS)]

    quiet = [snf.POTENTIAL_MAX] * (targets // snf.GROUP_SIZE)
    case.thresholds(ALL_CORES, quiet + [100, 150, 200, 250] + quiet * 2)
    case.leak(ALL_CORES, 10)

    step_sources = []
    lanes = [[] for _ in range(snf.LANES)]
    unlisted = []
    for step, waits in enumerate(roles):
        sources = [500 + 256 * step + 3 * index for index in range(sources_per_step)]
        step_sources.append(sources)

        # An entry without a bank gets a source that the step does not list.
        banks = {lane: [None] * sources_per_step for lane in range(snf.LANES)}
        for wait, flood, bank in waits:
            banks[flood] = [bank] * sources_per_step
            order = [None] * (snf.WORD_ENTRIES * lead_words)
            order += [bank] * snf.WORD_ENTRIES
            order += [(bank + 1) % snf.BANKS] * (snf.WORD_ENTRIES * second_words)
            banks[wait] = order + [None] * (sources_per_step - len(order))
        for lane in range(snf.LANES):
            for source, bank in zip(sources, banks[lane]):
                if bank is None:
                    source += 1
                    bank = rng.randrange(snf.BANKS)
                    unlisted.append(source)
                lanes[lane].append(snf.Synapse(source, target(bank, step), weight()))
        case.step(sources)
    assert all(len(synapses) == steps * sources_per_step for synapses in lanes)

    # Pairs of steps whose floods differ only in their entry slots. Listed
    # sources lie four apart, so that a word can hold one or two of them and
    # unlisted sources in its other entries. Words below the first listed
    # source lead a lane in. The single-queue pairs come first, so that the
    # flooding and the waiting lane pass the same number of earlier words.
    flood_lane = snf.LANES - 1
    wait_lane = 0
    pair_words = 16
    single_banks = (2, 3, 0, 1)
    double_banks = (0, 1, 2, 3)
    pairs = []

    def listed_source(step, index):
        return 500 + 256 * step + 8 + 4 * index

    def word(sources, banks, step):
        return [snf.Synapse(source, target(bank if bank is not None else rng.randrange(snf.BANKS), step),
                            weight()) for source, bank in zip(sources, banks)]

    for flood_bank in single_banks:
        second_bank = (flood_bank + 1) % snf.BANKS
        for flood_slot in (3, 0):
            step = len(step_sources)
            count = snf.WORD_ENTRIES * (lead_words + 1 + pair_words - 2)
            sources = [listed_source(step, index) for index in range(count - snf.WORD_ENTRIES)]
            step_sources.append(sources)
            for index in range(pair_words):
                listed = sources[index]
                entries = [listed + offset - flood_slot for offset in range(snf.WORD_ENTRIES)]
                banks = [flood_bank if offset == flood_slot else None for offset in range(snf.WORD_ENTRIES)]
                unlisted += [source for source, bank in zip(entries, banks) if bank is None]
                lanes[flood_lane] += word(entries, banks, step)
            lead = [sources[0] - 8 + offset for offset in range(snf.WORD_ENTRIES)]
            unlisted += lead
            lanes[wait_lane] += word(lead, [None] * snf.WORD_ENTRIES, step)
            for index in range(0, len(sources), snf.WORD_ENTRIES):
                bank = flood_bank if index == 0 else second_bank
                lanes[wait_lane] += word(sources[index:index + snf.WORD_ENTRIES], [bank] * snf.WORD_ENTRIES, step)
            case.step(sources)
        pairs.append((step - 1, step, flood_bank))

    for pair_bank in double_banks:
        for pair_slots in ((2, 3), (0, 1)):
            step = len(step_sources)
            sources = [listed_source(step, index) for index in range(2 * pair_words)]
            step_sources.append(sources)
            for index in range(pair_words):
                first = sources[2 * index]
                second = sources[2 * index + 1]
                if pair_slots == (0, 1):
                    entries = [first, second, second + 1, second + 2]
                else:
                    entries = [first - 2, first - 1, first, second]
                banks = [pair_bank if offset in pair_slots else None for offset in range(snf.WORD_ENTRIES)]
                unlisted += [source for source, bank in zip(entries, banks) if bank is None]
                lanes[wait_lane] += word(entries, banks, step)
            case.step(sources)
        pairs.append((step - 1, step, pair_bank))
    assert len(step_sources) == last + 1

    double_words = len(double_banks) * 2 * pair_words
    assert len(lanes[flood_lane]) == len(lanes[wait_lane]) - double_words * snf.WORD_ENTRIES
    assert len(lanes[wait_lane]) <= snf.LANE_ENTRIES
    case.load(ALL_CORES, lanes)
    case.run()

    bounds = []
    flood_updates = sources_per_step + snf.WORD_ENTRIES
    second_updates = snf.WORD_ENTRIES * second_words
    records = case.fabric.records
    for step in range(steps):
        record = records[step]
        assert record.windows == snf.WINDOW_BUFFER
        for updates in record.bank_updates:
            for _, _, bank in roles[step]:
                assert updates[bank] == flood_updates, updates
                assert updates[(bank + 1) % snf.BANKS] == second_updates, updates
        earlier_words = words_per_step * step
        second_done = lead_words + GRANT_WAIT_CYCLES + second_updates
        bound = earlier_words + max(flood_updates, second_done) + PIPELINE_CYCLES
        bounds.append(bound)
        case.figures[f"step{step}_bound_checked"] = bound
    for first, second, bank in pairs:
        assert records[first].bank_updates == records[second].bank_updates
        assert records[first].windows == records[second].windows <= snf.WINDOW_BUFFER
        expected = [0] * snf.BANKS
        if first < steps + 2 * len(single_banks):
            expected[bank] = pair_words + snf.WORD_ENTRIES
            expected[(bank + 1) % snf.BANKS] = snf.WORD_ENTRIES * (pair_words - 2)
        else:
            expected[bank] = 2 * pair_words
        assert all(updates == expected for updates in records[first].bank_updates), (first, expected)
    assert not set(unlisted) & {source for sources in step_sources for source in sources}
    spikes = case.spike_counts()
    assert not any(spikes[:last]) and spikes[last], spikes

    case.read_status()
    for step, bound in enumerate(bounds):
        case.step_at_most(step, bound)
    for first, second, _ in pairs:
        case.step_at_least(second, first, pair_words - PAIR_SLACK_CYCLES)
        case.step_at_most_more(second, first, pair_words + PAIR_SLACK_CYCLES)
        case.figures[f"step{second}_after_step{first}_checked"] = pair_words
    for core in range(snf.CORES):
        case.read_membranes(core, 0, 2 * targets)
    return case


CASES = [smoke, workload, clustered, conflicts, spike_backpressure, sensor_errors,
         config_running, tlast_meets_spike, contention, arbitration]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=HERE)
    arguments = parser.parse_args()

    for build in CASES:
        if arguments.names and build.__name__ not in arguments.names:
            continue
        case = build()
        case.save(arguments.out)
        figures = case.figures
        print(f"{case.name:20s} setup {figures['setup_ops']:5d}  check {figures['check_ops']:4d}  "
              f"sensor beats {figures['sensor_beats']:5d}  spike beats {figures['spike_beats']:5d}  "
              f"steps {figures['steps']:2d}  estimate max {figures['accumulate_estimate_max']}")


if __name__ == "__main__":
    main()
