import math
import re
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np
import pytest

import jinhua_model as model
import make_cases
from jinhua_model import BIN_CYCLES, CHANNELS, LANES, Correlator, Schedule

CASES = Path(__file__).resolve().parent / "cases"
CROSS_RANGE = (5, 6, 7, 8)
MASK = 0xFFFFFFFF


def pulse_sequence(bins, seed):
    rng = np.random.default_rng(seed)
    pulses = rng.integers(0, 13, size=(bins, CHANNELS))
    for _ in range(bins // 8):
        start = rng.integers(0, bins - 6)
        channel = rng.integers(0, CHANNELS)
        pulses[start:start + rng.integers(1, 6), channel] = rng.integers(16, 41)
    pulses[rng.random((bins, CHANNELS)) < 0.05] = 0
    return pulses


def configured(cross_lags=8, **fields):
    # from revision 1 on, GATE counts only once a configuration word has been applied after RST_N
    correlator = Correlator(cross_lags)
    correlator.configure(model.config_word(**fields))
    return correlator


def gate_window(bins, start, issue_bins):
    # entry n is GATE as seen at the boundary that ends bin n, and so decides bin n + 1
    return [start <= n + 1 < start + issue_bins for n in range(bins)]


def direct_sums(pulses, start, issue_bins, cross_lags, channel_enable=0xFFFF):
    enabled = np.array([(channel_enable >> c) & 1 for c in range(CHANNELS)])
    x = np.minimum(np.asarray(pulses, dtype=np.int64), 15) * enabled
    bins = len(x)
    padded = np.vstack([np.zeros((8, CHANNELS), dtype=np.int64), x])
    data = np.arange(start, start + issue_bins)
    sums = {}

    # fine and cross lags
    for lag in range(8):
        lagged = padded[data + 8 - lag]
        for c in range(CHANNELS):
            sums[("fine", c, lag)] = int(np.sum(x[data, c] * lagged[:, c]))
        if lag < cross_lags:
            for i in range(CHANNELS):
                for j in range(i + 1, CHANNELS):
                    sums[("cross", i, j, lag)] = int(np.sum(x[data, i] * lagged[:, j]))

    # coarse lags from the series of closed coarse bins
    for stage in range(1, 8):
        width = 1 << stage
        closed = bins // width
        coarse = np.minimum(x[:closed * width].reshape(closed, width, CHANNELS).sum(axis=1), 4095)
        coarse = np.vstack([coarse, np.zeros((1, CHANNELS), dtype=np.int64)])
        latest = (data + 1) // width - 1
        now = coarse[np.maximum(latest, 0)] * (latest >= 0)[:, None]
        for lag in range(4, 12):
            older = latest - lag
            hist = coarse[np.maximum(older, 0)] * (older >= 0)[:, None]
            for c in range(CHANNELS):
                sums[("coarse", c, stage, lag)] = int(np.sum(now[:, c] * hist[:, c]))
    return {key: value & MASK for key, value in sums.items()}


def parse_frame(data, schedule):
    assert data[0] == 0xA5
    assert data[1] == schedule.cross_lags
    start = int.from_bytes(data[2:6], "little")
    issue_bins = int.from_bytes(data[6:10], "little")
    sums = {}
    position = 10
    for address in range(schedule.updates):
        for bank in range(LANES):
            sums[schedule.sum_of(bank, address)] = int.from_bytes(data[position:position + 4], "little")
            position += 4
    assert position == len(data)
    return start, issue_bins, sums


def expected_sums(cross_lags):
    keys = {("fine", c, k) for c in range(CHANNELS) for k in range(8)}
    keys |= {("cross", i, j, t) for i in range(CHANNELS) for j in range(i + 1, CHANNELS) for t in range(cross_lags)}
    keys |= {("coarse", c, s, k) for c in range(CHANNELS) for s in range(1, 8) for k in range(4, 12)}
    return keys


# schedule

@pytest.mark.parametrize("cross_lags", CROSS_RANGE)
def test_update_slots(cross_lags):
    schedule = Schedule(cross_lags)
    updates = [u for u in schedule.slot_address if u is not None]
    idle = [t for t, u in enumerate(schedule.slot_address) if u is None]
    lane_updates = 128 + 15 * cross_lags

    assert updates == list(range(lane_updates))
    assert {t for t in range(264) if t % 11 == 10} <= set(idle)
    assert len(idle) == BIN_CYCLES - lane_updates
    if cross_lags == 8:
        assert len(updates) == 248
        assert len(idle) == 24


def test_idle_spread():
    runs = []
    run = 0
    for address in Schedule(8).slot_address:
        if address is None:
            runs.append(run)
            run = 0
        else:
            run += 1

    assert len(runs) == 24
    assert max(runs) <= 10
    # slots 264 to 271 and slots 0 to 9 of the next bin run back to back
    assert run + runs[0] == 18


@pytest.mark.parametrize("cross_lags", CROSS_RANGE)
def test_every_sum_updated_once_per_bin(cross_lags):
    schedule = Schedule(cross_lags)
    seen = Counter()
    per_bank = Counter()
    for lane in range(LANES):
        for address in schedule.slot_address:
            if address is not None:
                seen[schedule.sum_of(lane, address)] += 1
                per_bank[lane] += 1

    assert set(seen) == expected_sums(cross_lags)
    assert set(seen.values()) == {1}
    assert len(seen) == 16 * 64 + 120 * cross_lags
    assert set(per_bank.values()) == {128 + 15 * cross_lags}
    if cross_lags == 8:
        assert len(seen) == 1984
        assert per_bank[0] == 248


def test_cross_pair_ownership():
    owners = defaultdict(list)
    for lane in range(LANES):
        pairs = [model.cross_pair(lane, q) for q in range(15)]
        assert len(set(pairs)) == 15
        for first, second in pairs:
            assert first < second
            assert second in (lane, 15 - lane)
            assert model.pair_lane(first, second) == lane
            owners[first, second].append(lane)

    assert len(owners) == 120
    assert all(len(lanes) == 1 for lanes in owners.values())


@pytest.mark.parametrize("cross_lags", CROSS_RANGE)
def test_history_sram_worst_bin(cross_lags):
    schedule = Schedule(cross_lags)
    positions = [0] + [(3 * stage + 5) % 16 for stage in range(1, 8)]
    accesses = schedule.history_accesses(range(1, 8), positions)

    for sram in (0, 1):
        mine = [a for a in accesses if a.sram == sram]
        reads = [a for a in mine if not a.write]
        writes = [a for a in mine if a.write]
        assert max(Counter(a.cycle for a in mine).values()) == 1
        assert all(0 <= a.cycle < BIN_CYCLES for a in mine)
        assert len(reads) == 112
        assert len(writes) == 14
        assert max(a.cycle for a in writes) < min(a.cycle for a in reads)
        assert not {a.address for a in reads} & {a.address for a in writes}

    quiet = schedule.history_accesses([], positions)
    assert not [a for a in quiet if a.write]
    assert len(quiet) == 224


@pytest.mark.parametrize("cross_lags", CROSS_RANGE)
def test_history_words_serve_four_lanes(cross_lags):
    schedule = Schedule(cross_lags)
    reads = {(a.phase, a.step, a.sram): a for a in schedule.history_accesses([], [0] * 8) if not a.write}

    for phase in (0, 1):
        for step in range(56):
            address = schedule.phase_base + phase * 56 + step
            sources = {lane: schedule.operands(lane, address) for lane in range(LANES)}
            channels = {schedule.sum_of(lane, address)[1] for lane in range(LANES)}
            assert channels == ({0, 1, 2, 3, 8, 9, 10, 11} if phase == 0 else {4, 5, 6, 7, 12, 13, 14, 15})

            for sram in (0, 1):
                word = reads[phase, step, sram]
                assert word.address >> 7 == phase
                assert word.cycle == schedule.address_slot[address] - 2
                served = [operands[1] for operands in sources.values() if operands[1][1] == sram]
                assert sorted(source[3] for source in served) == [0, 1, 2, 3]
                assert all(source[2] == phase for source in served)

            for undelayed, delayed in sources.values():
                _, sram, group, field, stage, lag = delayed
                assert undelayed == ("now", sram * 8 + group * 4 + field, stage)


@pytest.mark.parametrize("cross_lags", CROSS_RANGE)
def test_one_multiplier_load_per_delayed_value(cross_lags):
    schedule = Schedule(cross_lags)
    taps = defaultdict(set)
    fields = defaultdict(set)
    for lane in range(LANES):
        for address in range(schedule.updates):
            delayed = schedule.operands(lane, address)[1]
            if delayed[0] == "tap":
                taps[delayed[1:]].add(lane)
            else:
                fields[delayed[1:4]].add(lane)

    assert len(taps) == 128
    assert len(fields) == 16
    for (channel, _), lanes in taps.items():
        assert len(lanes) == 1
        assert channel in (min(lanes), 15 - min(lanes))
    for (sram, group, field), lanes in fields.items():
        channel = sram * 8 + group * 4 + field
        assert len(lanes) == 1
        assert channel in (min(lanes), 15 - min(lanes))


def test_product_bound():
    assert model.FINE_MAX ** 2 < 1 << 24
    assert model.COARSE_MAX ** 2 < 1 << 24

    bins = 700
    correlator = configured()
    correlator.run(np.full((bins, CHANNELS), 40), gate_window(bins, 1, bins - 2))
    assert correlator.largest_product == (128 * 15) ** 2


def test_carry_tracking_gap():
    correlator = configured()
    bytes_per_bin = BIN_CYCLES // model.CYCLES_PER_BYTE
    assert bytes_per_bin == 136
    assert correlator.snapshot_record_bytes == 1988
    assert correlator.frame_record_bytes == 7946
    assert (correlator.snapshot_record_bytes + correlator.frame_record_bytes) / bytes_per_bin < 128

    bins = 420
    correlator.run(np.zeros((bins, CHANNELS), dtype=np.int64), gate_window(bins, 10, 300))
    samples = [snapshot.start_cycle for snapshot in correlator.snapshots] + [correlator.frames[0].end_cycle]
    assert len(correlator.snapshots) == 21
    assert max(np.diff(samples)) / BIN_CYCLES < 128


# arithmetic

def test_direct_correlation_all_lags():
    bins = 1600
    pulses = pulse_sequence(bins, 1)
    correlator = configured(8)
    correlator.run(pulses, gate_window(bins, 30, 1560))

    assert len(correlator.frames) == 1
    start, issue_bins, sums = parse_frame(correlator.frames[0].data, correlator.schedule)
    assert (start, issue_bins) == (30, 1560)
    assert sums == direct_sums(pulses, 30, 1560, 8)
    assert all(value != 0 for key, value in sums.items() if key[0] == "coarse")


@pytest.mark.parametrize("cross_lags", (5, 6, 7))
def test_direct_correlation_cross_lags(cross_lags):
    bins = 300
    pulses = pulse_sequence(bins, cross_lags)
    correlator = configured(cross_lags)
    correlator.run(pulses, gate_window(bins, 3, 280))

    start, issue_bins, sums = parse_frame(correlator.frames[0].data, correlator.schedule)
    assert (start, issue_bins) == (3, 280)
    assert sums == direct_sums(pulses, 3, 280, cross_lags)


def test_channel_enable():
    bins = 300
    enable = 0xFFFF & ~(1 << 3) & ~(1 << 12)
    pulses = pulse_sequence(bins, 11)
    correlator = configured(8, channel_enable=enable)
    correlator.run(pulses, gate_window(bins, 20, 260))

    _, _, sums = parse_frame(correlator.frames[0].data, correlator.schedule)
    assert sums == direct_sums(pulses, 20, 260, 8, enable)
    channels = {key: key[1:3] if key[0] == "cross" else key[1:2] for key in sums}
    silent = [value for key, value in sums.items() if {3, 12} & set(channels[key])]
    assert len(silent) == 2 * 64 + 29 * 8
    assert not any(silent)


def test_history_word_layout():
    bins = 300
    pulses = pulse_sequence(bins, 5)
    correlator = Correlator()
    correlator.run(pulses, [False] * bins)
    x = np.minimum(pulses, 15)

    for stage in range(1, 8):
        width = 1 << stage
        closes = bins // width
        for back in range(min(closes, 12)):
            position = (closes - back) % 16
            first = (closes - back - 1) * width
            for channel in range(CHANNELS):
                address = ((channel // 4) % 2) << 7 | (stage - 1) << 4 | position
                word = int(correlator.history[channel // 8, address])
                value = (word >> 12 * (channel % 4)) & 0xFFF
                assert value == min(int(x[first:first + width, channel].sum()), 4095)


def test_sum_wraps_at_32_bits():
    bins = 60
    pulses = pulse_sequence(bins, 7)
    gates = gate_window(bins, 5, 50)
    plain = configured()
    offset = configured()
    for n in range(bins):
        plain.close_bin(pulses[n], gates[n])
        offset.close_bin(pulses[n], gates[n])
        if n == 5:
            offset.sums = (offset.sums + 0xFFFFFF00) & MASK

    assert offset.frames[0].sums.max() <= MASK
    assert np.array_equal(offset.frames[0].sums, (plain.frames[0].sums + 0xFFFFFF00) & MASK)
    assert (offset.frames[0].sums < plain.frames[0].sums).any()


def test_history_reset_example():
    # channel 0 closes stage-1 bins of 20 counts before and after a core reset
    pulses = np.zeros((100, CHANNELS), dtype=np.int64)
    pulses[:, 0] = 10
    correlator = configured()
    correlator.run(pulses, [False] * 100)
    correlator.reset()
    correlator.run(pulses[:11], gate_window(11, 1, 9))

    # five closes by data bin 9, so lag 4 has a product in that bin alone
    _, _, sums = parse_frame(correlator.frames[0].data, correlator.schedule)
    assert sums[("coarse", 0, 1, 4)] == 20 * 20
    assert not any(sums[("coarse", 0, 1, lag)] for lag in range(5, 12))
    assert not any(value for key, value in sums.items() if key[0] == "coarse" and key[2] > 1)


def test_history_from_before_reset_never_read():
    bins = 1560
    rng = np.random.default_rng(12)
    correlator = configured()
    correlator.history[:] = rng.integers(0, 1 << 48, size=correlator.history.shape)

    # every stage reaches lag 11 in each run, the second one over the words of the first
    for seed in (13, 14):
        pulses = pulse_sequence(bins, seed)
        correlator.run(pulses, gate_window(bins, 1, bins - 2))
        _, _, sums = parse_frame(correlator.frames[-1].data, correlator.schedule)
        assert sums == direct_sums(pulses, 1, bins - 2, 8)
        assert all(value != 0 for key, value in sums.items() if key[0] == "coarse")
        correlator.reset()


# integration

def test_gate_data_bins():
    # GATE seen high at the boundary that starts bin 10 and low at the one that starts bin 20
    bins = 40
    samples = [10 <= n + 1 < 20 for n in range(bins)]
    pulses = pulse_sequence(bins, 21)
    correlator = configured(snapshot_enable=False)
    issued = [n + 1 for n in range(bins) if correlator.close_bin(pulses[n], samples[n])]

    assert issued == list(range(11, 21))
    (frame,) = correlator.frames
    assert (frame.start_bin, frame.issue_bins) == (10, 10)
    assert frame.start_cycle == 21 * BIN_CYCLES + 6
    _, _, sums = parse_frame(frame.data, correlator.schedule)
    assert sums == direct_sums(pulses, 10, 10, 8)


def test_gate_one_bin():
    bins = 30
    samples = [n + 1 == 10 for n in range(bins)]
    pulses = pulse_sequence(bins, 22)
    correlator = configured()
    issued = [n + 1 for n in range(bins) if correlator.close_bin(pulses[n], samples[n])]

    assert issued == [11]
    (frame,) = correlator.frames
    assert (frame.start_bin, frame.issue_bins) == (10, 1)
    assert frame.start_cycle == 12 * BIN_CYCLES + 6
    assert not correlator.snapshots
    _, _, sums = parse_frame(frame.data, correlator.schedule)
    assert sums == direct_sums(pulses, 10, 1, 8)


def test_gate_held_off_start():
    bins = 400
    pulses = pulse_sequence(bins, 3)
    samples = [10 <= n + 1 < 60 or 62 <= n + 1 <= 350 for n in range(bins)]
    correlator = configured()
    correlator.run(pulses, samples)

    first, second = correlator.frames
    assert (first.start_bin, first.issue_bins) == (10, 50)
    held = math.ceil(first.end_cycle / BIN_CYCLES) - 1
    assert held > 62
    assert (second.start_bin, second.issue_bins) == (held, 351 - held)
    _, _, sums = parse_frame(second.data, correlator.schedule)
    assert sums == direct_sums(pulses, held, 351 - held, 8)

    # seen high only at the boundary that starts the first free bin
    samples = [10 <= n + 1 < 60 or n + 1 == held for n in range(bins)]
    correlator = configured()
    correlator.run(pulses, samples)
    assert [(frame.start_bin, frame.issue_bins) for frame in correlator.frames] == [(10, 50), (held, 1)]
    _, _, sums = parse_frame(correlator.frames[1].data, correlator.schedule)
    assert sums == direct_sums(pulses, held, 1, 8)


def test_core_reset():
    correlator = configured()
    before = pulse_sequence(300, 8)
    correlator.run(before, gate_window(300, 10, 280))
    correlator.reset()

    bins = 260
    after = pulse_sequence(bins, 9)
    correlator.run(after, gate_window(bins, 4, 200))
    assert correlator.snapshots[0].sequence == 0
    assert correlator.snapshots[0].bin_number == 6
    start, issue_bins, sums = parse_frame(correlator.frames[0].data, correlator.schedule)
    assert (start, issue_bins) == (4, 200)
    assert sums == direct_sums(after, 4, 200, 8)


# GATE rule of revision 1

def test_gate_ignored_without_configuration():
    bins = 300
    pulses = pulse_sequence(bins, 41)
    samples = [n % 7 < 4 or 100 <= n < 160 for n in range(bins)]
    correlator = Correlator()
    issued = [n for n in range(bins) if correlator.close_bin(pulses[n], samples[n])]

    assert not issued
    assert not correlator.frames and not correlator.snapshots
    assert correlator.closes[7] == 2
    assert not correlator.configured


def test_gate_before_and_after_first_load():
    # GATE high from RST_N on, and a word applied during bin 6
    bins = 60
    pulses = pulse_sequence(bins, 42)
    samples = [n < 40 for n in range(bins)]
    correlator = Correlator()
    issued = []
    for n in range(bins):
        if n == 6:
            correlator.configure(model.config_word())
        if correlator.close_bin(pulses[n], samples[n]):
            issued.append(n + 1)

    assert issued == list(range(8, 42))
    (frame,) = correlator.frames
    assert (frame.start_bin, frame.issue_bins) == (7, 34)
    _, _, sums = parse_frame(frame.data, correlator.schedule)
    assert sums == direct_sums(pulses, 7, 34, 8)


def test_active_low_gate():
    # the pin is high at rest and low over the boundaries that begin bins 20 to 29
    bins = 60
    pulses = pulse_sequence(bins, 43)
    pin = [not 20 <= n + 1 < 30 for n in range(bins)]
    correlator = Correlator()
    correlator.run(pulses[:5], pin[:5])
    assert not correlator.frames
    correlator.configure(model.config_word(gate_low=True))
    correlator.run(pulses[5:], pin[5:])

    (frame,) = correlator.frames
    assert (frame.start_bin, frame.issue_bins) == (20, 10)
    _, _, sums = parse_frame(frame.data, correlator.schedule)
    assert sums == direct_sums(pulses, 20, 10, 8)


def test_core_reset_keeps_configuration():
    correlator = configured(gate_low=True)
    pulses = pulse_sequence(80, 44)
    correlator.run(pulses[:30], [not 10 <= n + 1 for n in range(30)])
    assert correlator.integrating

    # the reset word's other fields are not applied, and the pin stays low through the reset
    correlator.configure(model.config_word(0x0000, False, core_reset=True, gate_low=False))
    assert correlator.configured and correlator.gate_low
    assert correlator.channel_enable == 0xFFFF and correlator.snapshot_enable
    after = pulses[30:]
    correlator.run(after, [n + 1 >= 40 for n in range(len(after))])

    (frame,) = correlator.frames
    assert (frame.start_bin, frame.issue_bins) == (1, 39)
    _, _, sums = parse_frame(frame.data, correlator.schedule)
    assert sums == direct_sums(after, 1, 39, 8)


def test_core_reset_word_first():
    bins = 40
    pulses = pulse_sequence(bins, 45)
    correlator = Correlator()
    correlator.configure(model.config_word(core_reset=True, gate_low=True))
    correlator.run(pulses[:20], [True] * 20)
    assert not correlator.configured and not correlator.frames and not correlator.integrating

    correlator.configure(model.config_word())
    correlator.run(pulses[20:], [True] * 10 + [False] * 10)
    (frame,) = correlator.frames
    assert (frame.start_bin, frame.issue_bins) == (21, 10)


def test_chip_reset_clears_configuration():
    correlator = configured(channel_enable=0x00FF, snapshot_enable=False, gate_low=True)
    correlator.chip_reset()
    assert not correlator.configured and not correlator.gate_low
    assert correlator.channel_enable == 0xFFFF and correlator.snapshot_enable


def test_status_word():
    assert model.REVISION == 2
    word = model.status_word(False, False, True, False, True, 0x1FE, 0x12345)
    assert word == 0x2345FE54
    assert word >> 5 & 7 == 2
    assert model.status_word(True, True, False, False, False, 0, 0) == 0x00000043
    assert model.config_word(0xFFFF, True, False, True) == 0x0005FFFF


# readout stream

@pytest.mark.parametrize("cross_lags", CROSS_RANGE)
def test_frame_format(cross_lags):
    schedule = Schedule(cross_lags)
    rng = np.random.default_rng(cross_lags)
    sums = rng.integers(0, 1 << 32, size=(LANES, schedule.updates))
    data = model.frame_bytes(cross_lags, 0x12345678, 0x9ABC, sums)

    assert len(data) == 10 + 32 * (128 + 15 * cross_lags)
    assert data[:10] == bytes([0xA5, cross_lags, 0x78, 0x56, 0x34, 0x12, 0xBC, 0x9A, 0x00, 0x00])
    for address in range(schedule.updates):
        for bank in range(LANES):
            place = 10 + 4 * (LANES * address + bank)
            assert int.from_bytes(data[place:place + 4], "little") == sums[bank, address]
    if cross_lags == 8:
        assert len(data) == 7946


@pytest.mark.parametrize("cross_lags", CROSS_RANGE)
def test_snapshot_format(cross_lags):
    schedule = Schedule(cross_lags)
    rng = np.random.default_rng(cross_lags)
    sums = rng.integers(0, 1 << 32, size=(LANES, schedule.updates))
    data = model.snapshot_bytes(0x1FF, 0x12345, sums)

    assert len(data) == 4 + 8 * (128 + 15 * cross_lags)
    assert data[:4] == bytes([0x5A, 0xFF, 0x45, 0x23])
    for address in range(schedule.updates):
        for bank in range(LANES):
            assert data[4 + LANES * address + bank] == sums[bank, address] >> 24
    if cross_lags == 8:
        assert len(data) == 1988


def test_snapshot_records():
    bins = 400
    gates = np.logical_or(gate_window(bins, 20, 100), gate_window(bins, 200, 1))
    correlator = configured()
    correlator.run(np.zeros((bins, CHANNELS), dtype=np.int64), gates)

    period = 2 * 1988
    count = math.ceil(99 * BIN_CYCLES / period)
    assert [s.sequence for s in correlator.snapshots] == list(range(count))
    assert [s.bin_number for s in correlator.snapshots] == [(22 * BIN_CYCLES + k * period) // BIN_CYCLES
                                                            for k in range(count)]
    assert correlator.snapshots[0].header() == bytes([0x5A, 0x00, 22, 0x00])
    assert [(f.start_bin, f.issue_bins) for f in correlator.frames] == [(20, 100), (200, 1)]
    assert correlator.frames[0].start_cycle == 22 * BIN_CYCLES + count * period

    quiet = configured(snapshot_enable=False)
    quiet.run(np.zeros((bins, CHANNELS), dtype=np.int64), gates)
    assert not quiet.snapshots
    assert quiet.frames[0].start_cycle == 121 * BIN_CYCLES + model.DRAIN_CYCLES


@pytest.mark.parametrize("cross_lags", CROSS_RANGE)
def test_snapshots_wait_for_the_first_bin(cross_lags):
    bins = 400
    gates = np.logical_or(gate_window(bins, 10, 120), gate_window(bins, 131, 200))
    correlator = configured(cross_lags)
    correlator.run(pulse_sequence(bins, 31), gates)
    period = model.CYCLES_PER_BYTE * correlator.snapshot_record_bytes

    # the first issue bin writes every sum before the first snapshot read
    first, second = correlator.frames
    for frame in (first, second):
        assert frame.issue_cycle + BIN_CYCLES < frame.first_snapshot_edge
        assert frame.clear_end_edge < frame.first_snapshot_edge

    # every record ends before its frame, and the frame before the next integration starts
    assert first.end_cycle <= second.issue_cycle
    for snapshot in correlator.snapshots:
        owner = first if snapshot.start_cycle < first.start_cycle else second
        assert owner.issue_cycle + BIN_CYCLES <= snapshot.start_cycle
        assert snapshot.start_cycle + period <= owner.start_cycle


# committed cases

def test_cases_up_to_date(tmp_path):
    make_cases.write_cases(tmp_path)
    written = sorted(path.name for path in tmp_path.iterdir())
    # the model writes the sustained workload case; the folder also holds cases of other tests
    committed = sorted(path.name for path in CASES.glob("sustained_*"))
    assert written == committed
    for name in written:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def read_hex(name):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0] == "// generated by model/make_cases.py"
    return lines[1:]


def test_case_files_decode():
    pulses = [[int(line[2 * (15 - c):2 * (16 - c)], 16) for c in range(CHANNELS)]
              for line in read_hex("sustained_pulses.hex")]
    gates = [line == "1" for line in read_hex("sustained_gate.hex")]
    parameters = dict(re.findall(r"localparam int (\w+) = (\d+);", (CASES / "sustained_params.svh").read_text()))
    load_bin = int(parameters["CASE_LOAD_BIN"])
    assert load_bin < gates.index(True)
    correlator = Correlator(8)
    correlator.run(pulses[:load_bin], gates[:load_bin])
    correlator.configure(model.config_word())
    correlator.run(pulses[load_bin:], gates[load_bin:])

    frame = bytes(int(line, 16) for line in read_hex("sustained_frame.hex"))
    assert correlator.frames[0].data == frame
    words = [int(line, 16) for line in read_hex("sustained_sums.hex")]
    assert words == [int.from_bytes(frame[p:p + 4], "little") for p in range(10, len(frame), 4)]
    headers = [bytes.fromhex(line) for line in read_hex("sustained_snapshots.hex")]
    assert headers == [snapshot.header() for snapshot in correlator.snapshots]

    start, issue_bins, sums = parse_frame(frame, correlator.schedule)
    assert sums == direct_sums(np.array(pulses), start, issue_bins, 8)
    assert all(value != 0 for key, value in sums.items() if key[0] == "coarse" and key[2] <= 4)
    assert start <= 127 < start + issue_bins
    assert max(sums.values()) < 1 << 24
    assert max(max(row) for row in pulses) == 40
