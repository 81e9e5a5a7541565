import filecmp
import pathlib
import random
import subprocess
import sys

import pytest

import snf_model as snf


def beats_of(sources_per_step):
    """Sensor beats for lists of events; an int is a valid event, None an invalid one."""
    beats = []
    for sources in sources_per_step:
        events = [snf.INVALID_EVENT if source is None else snf.pack_event(source) for source in sources]
        if len(events) % 2:
            events.append(snf.INVALID_EVENT)
        if not events:
            events = [snf.INVALID_EVENT, snf.INVALID_EVENT]
        pairs = list(zip(events[0::2], events[1::2]))
        beats += [(snf.pack_beat(*pair), index == len(pairs) - 1) for index, pair in enumerate(pairs)]
    return beats


def load(fabric, core_index, lanes):
    """Writes lane lists into one core over APB, padding words with invalid entries."""
    assert not fabric.write(snf.CORE_MASK, 1 << core_index)
    for lane, synapses in enumerate(lanes):
        assert not fabric.write(snf.SYN_ADDR, lane << 11)
        words = (len(synapses) + 3) // 4
        entries = [synapse.pack() for synapse in synapses]
        entries += [0] * (4 * words - len(entries))
        for entry in entries:
            assert not fabric.write(snf.SYN_DATA, entry)
        assert not fabric.write(snf.LANE_LEN + 4 * lane, words)


def run(fabric, sources_per_step):
    fabric.write(snf.CTRL, snf.CTRL_RUN)
    spikes = fabric.stream(beats_of(sources_per_step))
    fabric.write(snf.CTRL, 0)
    return spikes


def accepted(fabric):
    return [record.events[:record.sensor_events] for record in fabric.records]


# Event list

def test_order_compares_with_last_accepted():
    fabric = snf.Fabric()
    run(fabric, [[1, 2, 100, 50, 60, 101]])
    assert accepted(fabric) == [[1, 2, 100, 101]]
    assert fabric.read(snf.DROP_ORDER) == (2, False)


def test_range_drop_never_becomes_reference():
    fabric = snf.Fabric()
    run(fabric, [[1, 0x3D00, 2, 0x3C00, 0x3BFF, 0x3BFF]])
    assert accepted(fabric) == [[1, 2, 0x3BFF]]
    assert fabric.drops == {snf.DROP_ORDER: 1, snf.DROP_RANGE: 2, snf.DROP_OVERFLOW: 0}


def test_overflow_after_order_and_range():
    fabric = snf.Fabric()
    sources = list(range(10, 10 + 1030)) + [5, 0x3C01, 5000]
    run(fabric, [sources])
    assert accepted(fabric) == [list(range(10, 10 + 1024))]
    assert fabric.drops == {snf.DROP_ORDER: 1, snf.DROP_RANGE: 1, snf.DROP_OVERFLOW: 7}


def test_invalid_events_counted_nowhere():
    fabric = snf.Fabric()
    run(fabric, [[None, 7, None, 3, None]])
    assert accepted(fabric) == [[7]]
    assert fabric.drops[snf.DROP_ORDER] == 1
    assert fabric.drops[snf.DROP_RANGE] == 0


def test_order_restarts_each_step():
    fabric = snf.Fabric()
    run(fabric, [[500, 600], [3, 4]])
    assert accepted(fabric) == [[500, 600], [3, 4]]


def test_counters_saturate_and_clear():
    fabric = snf.Fabric(estimate=False)
    run(fabric, [[0x3C00] * 70000])
    assert fabric.read(snf.DROP_RANGE) == (0xFFFF, False)
    assert not fabric.write(snf.DROP_CLEAR, 0)
    assert fabric.read(snf.DROP_RANGE) == (0, False)
    assert fabric.read(snf.DROP_CLEAR) == (0, False)


def stopped_status(fabric):
    return fabric.read(snf.STATUS)[0]


def test_dropped_set_by_each_rule_alone():
    for sources, counter in (([5, 3], snf.DROP_ORDER), ([0x3C07], snf.DROP_RANGE),
                             (list(range(1025)), snf.DROP_OVERFLOW)):
        fabric = snf.Fabric(estimate=False)
        assert stopped_status(fabric) == 3
        run(fabric, [sources])
        assert [address for address, count in fabric.drops.items() if count] == [counter]
        assert stopped_status(fabric) == 3 | snf.STATUS_DROPPED
        assert sum(fabric.dropping_beats) == 1


def test_dropped_cleared_with_counters_and_by_reset():
    fabric = snf.Fabric()
    run(fabric, [[0x3C00, 1]])
    assert fabric.dropping_beats == [True]
    assert not fabric.write(snf.DROP_CLEAR, 0)
    assert stopped_status(fabric) == 3
    run(fabric, [[0x3C00, 1], [2, 3]])
    assert fabric.dropping_beats == [True, True, False]
    fabric.reset()
    assert stopped_status(fabric) == 3 and fabric.dropping_beats == []


def test_dropped_stays_set_when_saturated():
    fabric = snf.Fabric(estimate=False)
    run(fabric, [[0x3C00] * 70000])
    assert stopped_status(fabric) == 3 | snf.STATUS_DROPPED


def test_empty_step_sends_one_marked_beat():
    fabric = snf.Fabric()
    spikes = run(fabric, [[], [None, None, None]])
    assert spikes == [(0x8000, True), (0x8000, True)]
    assert fabric.read(snf.STEP_COUNT) == (2, False)


# Accumulate and fire

def fire_one(value, leak, threshold):
    core = snf.Core(0)
    core.potentials[0] = value
    core.leak = leak
    core.thresholds[0] = threshold
    return 0 in core.fire(), core.potentials[0]


@pytest.mark.parametrize("value, leak, threshold, fires, after", [
    (100, 10, 90, True, 0),
    (100, 10, 91, False, 90),
    (-100, 10, 0, False, -90),
    (-5, 10, 0, True, 0),
    (600000, 0, snf.POTENTIAL_MAX, True, 0),
    (600000, 1, snf.POTENTIAL_MAX, False, snf.POTENTIAL_MAX - 1),
    (-600000, 0, 0, False, snf.POTENTIAL_MIN),
    (-600000, 8, -524280, True, 0),
    (3, 5, 1, False, 0),
])
def test_fire(value, leak, threshold, fires, after):
    assert fire_one(value, leak, threshold) == (fires, after)


def test_sum_is_exact_before_saturation():
    # +100 and -100 on 524,200 fire against 524,190 in any grant order.
    fabric = snf.Fabric()
    fabric.write(snf.CORE_MASK, 1)
    fabric.write(snf.THRESH, 524190)
    fabric.write(snf.MEM_ADDR, 0)
    fabric.write(snf.MEM_DATA, 524200)
    load(fabric, 0, [[snf.Synapse(10, 0, 100)]] + [[]] * (snf.LANES - 2) + [[snf.Synapse(11, 0, -100)]])
    assert run(fabric, [[10, 11]]) == [(0, True)]


def test_spikes_feed_next_list():
    fabric = snf.Fabric()
    fabric.write(snf.CORE_MASK, 0b0110)
    for group in range(snf.GROUPS):
        fabric.write(snf.THRESH + 4 * group, 50)
    load(fabric, 1, [[snf.Synapse(20, 3, 60)]] + [[]] * (snf.LANES - 1))
    load(fabric, 2, [[snf.Synapse(snf.NEURON_BASE + 256 + 3, 9, 60)]] + [[]] * (snf.LANES - 1))
    spikes = run(fabric, [[20], [], []])
    assert spikes == [(256 + 3, True), (512 + 9, True), (0x8000, True)]
    assert fabric.records[1].events == [snf.NEURON_BASE + 259]


def test_beyond_lane_length_ignored():
    fabric = snf.Fabric()
    load(fabric, 0, [[snf.Synapse(1, 0, 5), snf.Synapse(2, 0, 5), snf.Synapse(3, 0, 5),
                      snf.Synapse(4, 0, 5), snf.Synapse(5, 0, 7)]] + [[]] * (snf.LANES - 1))
    fabric.write(snf.LANE_LEN, 1)
    run(fabric, [[1, 5]])
    assert fabric.cores[0].potentials[0] == 5


# Lane rules and merge

def random_lane(rng, sources, count):
    chosen = sorted(rng.sample(sources, count))
    return [snf.Synapse(source, rng.randrange(256), rng.randint(-128, 127)) for source in chosen]


def test_merge_walk_equals_set_operation():
    rng = random.Random(7)
    for trial in range(40):
        events = sorted(rng.sample(range(0, 3000), rng.randint(0, 300)))
        windows = snf.list_windows(events, [])
        sources = set(events)
        words_count = rng.randint(0, 40)
        synapses = random_lane(rng, range(0, 3200), 4 * words_count)
        words = [synapses[4 * word:4 * word + 4] for word in range(words_count)]
        walked, moves = snf.merge_walk(words, windows)
        assert sorted(walked, key=repr) == sorted((s for s in synapses if s.source in sources), key=repr)
        assert moves.count("window") == len(windows)
        assert moves.count("word") <= words_count


def test_lane_rules_catch_faults():
    core = snf.Core(0)
    good = [snf.Synapse(1, 0, 1), snf.Synapse(2, 0, 1), snf.Synapse(9, 0, 1)]
    core.synapses[0][0] = [synapse.pack() for synapse in good] + [0]
    core.lane_lengths[0] = 1
    assert snf.lane_rule_faults(core) == []

    core.synapses[0][0] = [good[1].pack(), good[0].pack(), good[2].pack(), 0]
    assert any("not above" in fault for fault in snf.lane_rule_faults(core))

    core.synapses[0][0] = [good[0].pack(), 0, good[2].pack(), 0]
    assert any("after an invalid" in fault for fault in snf.lane_rule_faults(core))

    core.synapses[0][0] = [good[0].pack(), good[0].pack(), 0, 0]
    assert any("not above" in fault for fault in snf.lane_rule_faults(core))

    core.lane_lengths[0] = 2
    assert any("never written" in fault for fault in snf.lane_rule_faults(core))


def test_deal_follows_loader_rule():
    rng = random.Random(3)
    synapses = random_lane(rng, range(1000), 103)
    synapses += synapses[:10]
    core = snf.Core(0)
    for lane, entries in enumerate(snf.deal(synapses)):
        words = (len(entries) + 3) // 4
        packed = [synapse.pack() for synapse in entries] + [0] * (4 * words - len(entries))
        for word in range(words):
            core.synapses[lane][word] = packed[4 * word:4 * word + 4]
        core.lane_lengths[lane] = words
    assert snf.lane_rule_faults(core) == []
    assert snf.is_dealt(core)
    core.lane_lengths[snf.LANES - 1] = 0
    assert not snf.is_dealt(core)


# Cycle estimate

def full_lane(sources, lane_targets):
    return [snf.Synapse(source, lane_targets, 1) for source in sources]


def fill(core, lanes):
    for lane, entries in enumerate(lanes):
        words = (len(entries) + 3) // 4
        packed = [synapse.pack() for synapse in entries] + [0] * (4 * words - len(entries))
        for word in range(words):
            core.synapses[lane][word] = packed[4 * word:4 * word + 4]
        core.lane_lengths[lane] = words


def test_estimate_balanced_full_load():
    events = [15 * i + 7 for i in range(1024)]
    windows = snf.list_windows(events, [])
    cores = [snf.Core(index) for index in range(snf.CORES)]
    total = snf.LANES * snf.LANE_ENTRIES
    every_source = [i * 15360 // total for i in range(total)]
    for core in cores:
        fill(core, snf.deal([snf.Synapse(source, 0, 1) for source in every_source]))
    assert core.lane_lengths == [snf.LANE_WORDS] * snf.LANES
    estimate = snf.estimate_accumulate(cores, windows)
    assert 640 < estimate <= 700


def test_estimate_coupled_cores():
    # Core 0 reads only the first 64 windows and core 3 only the last 64.
    events = [15 * i + 7 for i in range(1024)]
    windows = snf.list_windows(events, [])
    cores = [snf.Core(index) for index in range(snf.CORES)]
    total = snf.LANES * snf.LANE_ENTRIES
    first = [i * 7680 // total for i in range(total)]
    fill(cores[0], snf.deal([snf.Synapse(source, 0, 1) for source in first]))
    fill(cores[3], snf.deal([snf.Synapse(source + 7680, 0, 1) for source in first]))
    assert cores[0].lane_lengths == [snf.LANE_WORDS] * snf.LANES
    estimate = snf.estimate_accumulate(cores, windows)
    assert 1040 <= estimate <= 1150


def test_group_bound_of_the_specification_table():
    # Rows of the table in the specification, section Lane balance. The split
    # loads there are not given source by source, so only their range is fixed.
    events = [15 * i + 7 for i in range(1024)]
    windows = snf.list_windows(events, [])
    total = snf.LANES * snf.LANE_ENTRIES

    dealt = [snf.Core(index) for index in range(snf.CORES)]
    every_source = [i * 15360 // total for i in range(total)]
    for core in dealt:
        fill(core, snf.deal([snf.Synapse(source, 0, 1) for source in every_source]))
    assert snf.group_bound(dealt, windows) == 640

    split_cores = [snf.Core(index) for index in range(snf.CORES)]
    first = [i * 7680 // total for i in range(total)]
    fill(split_cores[0], snf.deal([snf.Synapse(source, 0, 1) for source in first]))
    fill(split_cores[3], snf.deal([snf.Synapse(source + 7680, 0, 1) for source in first]))
    assert 1094 <= snf.group_bound(split_cores, windows) <= 1144

    split_lanes = [snf.Core(index) for index in range(snf.CORES)]
    low = [i * 7680 // (2 * snf.LANE_ENTRIES) for i in range(2 * snf.LANE_ENTRIES)]
    high = [7680 + i * 7680 // (3 * snf.LANE_ENTRIES) for i in range(3 * snf.LANE_ENTRIES)]
    lanes = [[snf.Synapse(source, 0, 1) for source in sources]
             for sources in (low[0::2], low[1::2], high[0::3], high[1::3], high[2::3])]
    fill(split_lanes[1], lanes)
    assert snf.lane_rule_faults(split_lanes[1]) == []
    assert 1094 <= snf.group_bound(split_lanes, windows) <= 1144


def test_group_bound_counts_every_lane_move():
    core = snf.Core(0)
    fill(core, [[snf.Synapse(source, 0, 1) for source in range(0, 40)]] + [[]] * (snf.LANES - 1))
    windows = [[8 * w + slot for slot in range(8)] for w in range(5)]
    assert [snf.window_costs(core.lane_words(0), windows)] == [[3, 3, 3, 3, 3]]
    assert snf.group_bound([core], windows) == 15
    assert snf.group_bound([core], windows[:4]) == 12


# Registers

def test_register_map_errors():
    fabric = snf.Fabric()
    for address in (snf.STATUS, snf.STEP_CYCLES, snf.STEP_COUNT, snf.DROP_ORDER,
                    snf.DROP_RANGE, snf.DROP_OVERFLOW, snf.CONFIG, 0x028, 0x0FC, 0x200, 0xFFC):
        assert fabric.write(address, 1), hex(address)
    assert fabric.read(0x028)[1]
    assert fabric.read(0x200)[1]
    assert fabric.read(snf.CORE_WINDOW)[1]
    assert fabric.write(snf.LEAK, 1)
    fabric.write(snf.CORE_MASK, 0b1000)
    assert fabric.read(0x154)[1]
    assert fabric.read(snf.LANE_LEN + 4 * snf.LANES)[1]
    assert fabric.read(snf.LANE_LEN + 4 * (snf.LANES - 1)) == (0, False)
    assert fabric.read(snf.CONFIG) == (snf.LANES | snf.CORES << 4, False)
    assert fabric.read(snf.CONFIG + 3) == (snf.LANES | snf.CORES << 4, False)
    assert fabric.read(snf.STATUS) == (3, False)


def test_registers_read_back():
    fabric = snf.Fabric()
    fabric.write(snf.CORE_MASK, 0b0101)
    assert fabric.read(snf.THRESH) == (0x7FFFF, False)
    fabric.write(snf.THRESH + 8, 0xFFF9C)
    assert fabric.read(snf.THRESH + 8) == (0xFFFFFF9C, False)
    fabric.write(snf.MEM_ADDR, 255)
    fabric.write(snf.MEM_DATA, 0x80000)
    fabric.write(snf.MEM_DATA, 0x12345)
    assert fabric.read(snf.MEM_ADDR) == (1, False)
    fabric.write(snf.MEM_ADDR, 255)
    assert fabric.read(snf.MEM_DATA) == (0xFFF80000, False)
    assert fabric.read(snf.MEM_DATA) == (0x12345, False)
    assert fabric.cores[2].potentials[0] == 0x12345
    assert fabric.cores[1].potentials[0] == 0


def test_synapse_word_written_on_entry_three():
    last = snf.LANES * snf.LANE_ENTRIES - 1
    fabric = snf.Fabric()
    fabric.write(snf.CORE_MASK, 1)
    fabric.write(snf.SYN_ADDR, last - 2)
    fabric.write(snf.SYN_DATA, 0x11)
    fabric.write(snf.SYN_DATA, 0x22)
    assert fabric.read(snf.SYN_ADDR) == (last, False)
    with pytest.raises(snf.ModelError):
        fabric.write(snf.SYN_DATA, 0x33)
    fabric.write(snf.SYN_ADDR, last - 3)
    for data in (1, 2, 3, 4):
        fabric.write(snf.SYN_DATA, data)
    assert fabric.read(snf.SYN_ADDR) == (0, False)
    fabric.write(snf.SYN_ADDR, last - 1)
    assert fabric.read(snf.SYN_DATA) == (3, False)
    assert fabric.read(snf.SYN_DATA) == (4, False)
    assert fabric.read(snf.SYN_ADDR) == (0, False)


def test_lane_field_of_synapse_address():
    fabric = snf.Fabric()
    fabric.write(snf.CORE_MASK, 1)
    fabric.write(snf.SYN_ADDR, (snf.LANES - 1) << 11 | 5 << 2)
    for data in (1, 2, 3, 4):
        fabric.write(snf.SYN_DATA, data)
    assert fabric.cores[0].synapses[snf.LANES - 1][5] == [1, 2, 3, 4]
    fabric.write(snf.SYN_ADDR, (snf.LANES - 2) << 11 | 0x7FF)
    fabric.write(snf.SYN_DATA, 0)
    assert fabric.read(snf.SYN_ADDR) == ((snf.LANES - 1) << 11, False)
    with pytest.raises(snf.ModelError):
        fabric.write(snf.SYN_ADDR, snf.LANES << 11)


def test_core_window_refused_while_running():
    fabric = snf.Fabric()
    fabric.write(snf.CORE_MASK, 1)
    fabric.write(snf.LEAK, 7)
    fabric.write(snf.CTRL, snf.CTRL_RUN)
    for address in (snf.THRESH, snf.LEAK, snf.SYN_ADDR, snf.SYN_DATA, snf.MEM_ADDR,
                    snf.MEM_DATA, snf.LANE_LEN):
        assert fabric.write(address, 1), hex(address)
    assert fabric.read(snf.SYN_DATA)[1]
    assert fabric.read(snf.MEM_DATA)[1]
    assert fabric.read(snf.LEAK) == (7, False)
    assert not fabric.write(snf.CORE_MASK, 3)
    assert not fabric.write(snf.DROP_CLEAR, 0)
    fabric.write(snf.CTRL, 0)
    assert fabric.read(snf.STATUS) == (3, False)
    assert fabric.read(snf.CTRL) == (0, False)


def test_single_step_request():
    fabric = snf.Fabric()
    fabric.write(snf.CTRL, snf.CTRL_STEP)
    assert fabric.read(snf.CTRL) == (2, False)
    fabric.stream(beats_of([[1], [2]]))
    assert fabric.read(snf.CTRL) == (0, False)
    assert fabric.step_count == 1
    fabric.write(snf.CTRL, snf.CTRL_RUN)
    assert fabric.step_count == 2


def test_reset_keeps_synapses():
    fabric = snf.Fabric()
    load(fabric, 0, [[snf.Synapse(1, 0, 5)]] + [[]] * (snf.LANES - 1))
    fabric.reset()
    assert fabric.cores[0].lane_lengths == [0] * snf.LANES
    assert snf.unpack_entry(fabric.cores[0].synapses[0][0][0]) == snf.Synapse(1, 0, 5)


# Generated cases

def test_committed_cases_are_current(tmp_path):
    cases = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"
    subprocess.run([sys.executable, str(cases / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in cases.iterdir() if path.is_dir() and path.name != "__pycache__")
    for name in names:
        files = sorted(path.name for path in (tmp_path / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, cases / name, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
