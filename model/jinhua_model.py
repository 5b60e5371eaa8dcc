import math
from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

CHANNELS = 16
LANES = 8
TAPS = 8
STAGES = 7
COARSE_LAGS = tuple(range(4, 12))
COARSE_STEPS = STAGES * len(COARSE_LAGS)
HISTORY_POSITIONS = 16
HISTORY_WORDS = 256
FIELD_BITS = 12
FINE_MAX = 15
COARSE_MAX = 4095
SUM_MASK = 0xFFFFFFFF

BIN_CYCLES = 272
IDLE_PERIOD = 11
IDLE_SLOTS = 24
HISTORY_READ_LEAD = 2
WRITE_EDGE = 5
DRAIN_CYCLES = 6

CYCLES_PER_BYTE = 2
SNAPSHOT_READ_DELAY = 2
BANK_READ_LEAD = 2
SNAPSHOT_MARK = 0x5A
FRAME_MARK = 0xA5
SNAPSHOT_HEADER_BYTES = 4
FRAME_HEADER_BYTES = 10

REVISION = 2


def update_index(slot):
    if slot < IDLE_PERIOD * IDLE_SLOTS and slot % IDLE_PERIOD == IDLE_PERIOD - 1:
        return None
    return slot - (slot + 1) // IDLE_PERIOD


def cross_pair(lane, pair):
    if pair < lane:
        return pair, lane
    return pair - lane, 15 - lane


def pair_lane(first, second):
    return second if second <= 7 else 15 - second


def coarse_channel(lane, phase):
    if (lane < 4) == (phase == 0):
        return lane
    return 15 - lane


def coarse_step(step):
    return 1 + step // len(COARSE_LAGS), COARSE_LAGS[step % len(COARSE_LAGS)]


def history_field(channel):
    return channel // 8, (channel // 4) % 2, channel % 4


def history_address(group, stage, position):
    return group << 7 | (stage - 1) << 4 | position


def fine_counts(pulses, channel_enable=0xFFFF):
    enabled = np.array([(channel_enable >> c) & 1 for c in range(CHANNELS)], dtype=np.int64)
    return np.minimum(np.asarray(pulses, dtype=np.int64), FINE_MAX) * enabled


class HistoryAccess(NamedTuple):
    cycle: int
    sram: int
    write: bool
    address: int
    stage: int
    lag: int = 0
    phase: int = 0
    step: int = 0


class Schedule:
    def __init__(self, cross_lags=8):
        if not 5 <= cross_lags <= 8:
            raise ValueError(f"cross_lags {cross_lags} is outside 5 to 8")
        self.cross_lags = cross_lags
        self.cross_base = 2 * TAPS
        self.phase_base = self.cross_base + 15 * cross_lags
        self.updates = self.phase_base + 2 * COARSE_STEPS
        self.slot_address = [self.address(slot) for slot in range(BIN_CYCLES)]
        self.address_slot = {u: t for t, u in enumerate(self.slot_address) if u is not None}
        self.idle_slots = [t for t, u in enumerate(self.slot_address) if u is None]
        self.last_update_slot = max(self.address_slot.values())
        self.read_plan = []
        for phase in (0, 1):
            for step in range(COARSE_STEPS):
                stage, lag = coarse_step(step)
                cycle = self.coarse_slot(phase, step) - HISTORY_READ_LEAD
                self.read_plan.append((cycle, phase, step, stage, lag))

    def address(self, slot):
        u = update_index(slot)
        if u is None or u >= self.updates:
            return None
        return u

    def coarse_slot(self, phase, step):
        return self.address_slot[self.phase_base + phase * COARSE_STEPS + step]

    def sum_of(self, lane, address):
        if address < TAPS:
            return ("fine", lane, address)
        if address < self.cross_base:
            return ("fine", 15 - lane, address - TAPS)
        if address < self.phase_base:
            pair, lag = divmod(address - self.cross_base, self.cross_lags)
            first, second = cross_pair(lane, pair)
            return ("cross", first, second, lag)
        phase, step = divmod(address - self.phase_base, COARSE_STEPS)
        stage, lag = coarse_step(step)
        return ("coarse", coarse_channel(lane, phase), stage, lag)

    def operands(self, lane, address):
        """Undelayed and delayed operand of an update, as register or SRAM field names."""
        key = self.sum_of(lane, address)
        if key[0] == "fine":
            _, channel, lag = key
            return ("tap", channel, 0), ("tap", channel, lag)
        if key[0] == "cross":
            _, first, second, lag = key
            return ("tap", first, 0), ("tap", second, lag)
        _, channel, stage, lag = key
        return ("now", channel, stage), ("history",) + history_field(channel) + (stage, lag)

    def history_accesses(self, closed_stages, positions):
        """SRAM accesses of one bin, given the stages that closed at its start and w(s) after them."""
        accesses = []
        cycle = 0
        for group in (0, 1):
            for stage in closed_stages:
                for sram in (0, 1):
                    address = history_address(group, stage, positions[stage])
                    accesses.append(HistoryAccess(cycle, sram, True, address, stage))
                cycle += 1

        for cycle, phase, step, stage, lag in self.read_plan:
            address = history_address(phase, stage, (positions[stage] - lag) % HISTORY_POSITIONS)
            for sram in (0, 1):
                accesses.append(HistoryAccess(cycle, sram, False, address, stage, lag, phase, step))
        return accesses


def frame_bytes(cross_lags, start_bin, issue_bins, sums):
    header = bytes([FRAME_MARK, cross_lags])
    header += (start_bin & SUM_MASK).to_bytes(4, "little")
    header += (issue_bins & SUM_MASK).to_bytes(4, "little")
    return header + np.ascontiguousarray(sums.T).astype("<u4").tobytes()


def snapshot_header(sequence, bin_number):
    return bytes([SNAPSHOT_MARK, sequence & 0xFF]) + (bin_number & 0xFFFF).to_bytes(2, "little")


def snapshot_bytes(sequence, bin_number, sums):
    return snapshot_header(sequence, bin_number) + np.ascontiguousarray(sums.T >> 24).astype("u1").tobytes()


def config_word(channel_enable=0xFFFF, snapshot_enable=True, core_reset=False, gate_low=False):
    return (channel_enable & 0xFFFF) | int(snapshot_enable) << 16 | int(core_reset) << 17 | int(gate_low) << 18


def status_word(core_in_reset, refused, integrating, frame_busy, gate, applied, bin_number):
    # bit 4 is the synchronized GATE pin, never inverted by gate_low
    word = int(core_in_reset) | int(refused) << 1 | int(integrating) << 2 | int(frame_busy) << 3 | int(gate) << 4
    return word | REVISION << 5 | (applied & 0xFF) << 8 | (bin_number & 0xFFFF) << 16


@dataclass
class Frame:
    start_bin: int
    issue_bins: int
    sums: np.ndarray
    data: bytes
    start_cycle: int
    end_cycle: int
    issue_cycle: int
    clear_end_edge: int
    first_snapshot_edge: int | None


@dataclass
class Snapshot:
    sequence: int
    bin_number: int
    start_cycle: int

    def header(self):
        return snapshot_header(self.sequence, self.bin_number)


class Correlator:
    def __init__(self, cross_lags=8):
        self.schedule = Schedule(cross_lags)
        self.snapshot_record_bytes = SNAPSHOT_HEADER_BYTES + LANES * self.schedule.updates
        self.frame_record_bytes = FRAME_HEADER_BYTES + 4 * LANES * self.schedule.updates

        # power-up contents are unknown, so fill with ones to expose reads of unwritten words
        self.history = np.full((2, HISTORY_WORDS), (1 << 4 * FIELD_BITS) - 1, dtype=np.int64)
        self.sums = np.full((LANES, self.schedule.updates), SUM_MASK, dtype=np.int64)

        self._build_operand_index()
        self.chip_reset()

    def chip_reset(self):
        """RST_N: the configuration takes its reset values and GATE is ignored until a word is applied."""
        self.channel_enable = 0xFFFF
        self.snapshot_enable = True
        self.gate_low = False
        self.configured = False
        self.reset()

    def configure(self, word):
        """A configuration word applied by the core between two boundaries."""
        if word >> 17 & 1:
            self.reset()
            return
        self.channel_enable = word & 0xFFFF
        self.snapshot_enable = bool(word >> 16 & 1)
        self.gate_low = bool(word >> 18 & 1)
        self.configured = True

    def gate_input(self, gate):
        return self.configured and bool(gate) != self.gate_low

    def reset(self):
        """Core reset: datapath state only. The configuration and the SRAMs' words are kept."""
        self.bin_number = 0
        self.taps = np.zeros((CHANNELS, TAPS), dtype=np.int64)
        self.open_bins = np.zeros((CHANNELS, STAGES + 1), dtype=np.int64)
        self.now = np.zeros((CHANNELS, STAGES + 1), dtype=np.int64)
        self.closes = [0] * (STAGES + 1)
        self.gate_seen = False
        self.integrating = False
        self.start_bin = 0
        self.issue_cycle = 0
        self.clear_end_edge = 0
        self.issue_bins = 0
        self.snapshot_start = None
        self.first_snapshot_edge = None
        self.snapshot_sequence = 0
        self.frame_end = 0
        self.snapshots = []
        self.frames = []
        self.largest_product = 0
        self.bin_accesses = []

    def _build_operand_index(self):
        # operand vector: taps, now registers, then the fields of every history read of the bin
        self.now_base = CHANNELS * TAPS
        self.read_base = self.now_base + CHANNELS * (STAGES + 1)
        size = self.read_base + 2 * COARSE_STEPS * 2 * 4
        shape = (LANES, self.schedule.updates)
        self.undelayed = np.zeros(shape, dtype=np.int64)
        self.delayed = np.zeros(shape, dtype=np.int64)
        for lane in range(LANES):
            for address in range(self.schedule.updates):
                pair = self.schedule.operands(lane, address)
                self.undelayed[lane, address] = self._operand_position(pair[0], address)
                self.delayed[lane, address] = self._operand_position(pair[1], address)
        self.operand_size = size

    def _operand_position(self, source, address):
        if source[0] == "tap":
            return source[1] * TAPS + source[2]
        if source[0] == "now":
            return self.now_base + source[1] * (STAGES + 1) + source[2]
        _, sram, group, field, stage, lag = source
        phase, step = divmod(address - self.schedule.phase_base, COARSE_STEPS)
        if group != phase:
            raise ValueError(f"history group {group} is not read in phase {phase}")
        return self.read_base + ((phase * COARSE_STEPS + step) * 2 + sram) * 4 + field

    def boundary_cycle(self):
        return (self.bin_number + 1) * BIN_CYCLES

    def frame_pending(self, cycle):
        return cycle < self.frame_end

    def close_bin(self, pulses, gate, frame_busy=None):
        """One bin boundary: close fine bin bin_number, then run the issue bin that follows.

        gate is the pin level sampled at this boundary. Taken through gate_input, it decides whether the
        bin that the boundary begins is a data bin, so the issue decision here uses the sample of the
        boundary before.
        """
        counts = fine_counts(pulses, self.channel_enable)
        cycle = self.boundary_cycle()

        # tap line
        self.taps[:, 1:] = self.taps[:, :-1]
        self.taps[:, 0] = counts

        # coarse stages
        closed = []
        for stage in range(1, STAGES + 1):
            self.open_bins[:, stage] = np.minimum(self.open_bins[:, stage] + counts, COARSE_MAX)
            if (self.bin_number + 1) % (1 << stage) == 0:
                self.now[:, stage] = self.open_bins[:, stage]
                self.open_bins[:, stage] = 0
                self.closes[stage] += 1
                closed.append(stage)

        positions = [count % HISTORY_POSITIONS for count in self.closes]
        self.bin_accesses = self.schedule.history_accesses(closed, positions)
        for access in self.bin_accesses:
            if access.write:
                self._write_history(access)

        # integration control
        if frame_busy is None:
            frame_busy = self.frame_pending(cycle)
        data_bin = self.gate_seen
        self.gate_seen = self.gate_input(gate)
        issue = False
        clear = False
        if self.integrating:
            if data_bin:
                issue = True
                self.issue_bins += 1
                if self.issue_bins == 2 and self.snapshot_enable:
                    self.snapshot_start = cycle
                    self.first_snapshot_edge = self._first_read_edge(cycle)
            else:
                self._end_integration(cycle)
        elif data_bin and not frame_busy:
            self.integrating = True
            self.start_bin = self.bin_number
            self.issue_cycle = cycle
            self.clear_end_edge = cycle + self.schedule.last_update_slot + WRITE_EDGE
            self.issue_bins = 1
            self.snapshot_start = None
            self.first_snapshot_edge = None
            issue = True
            clear = True

        if issue:
            self._issue(clear)
        self.bin_number += 1
        return issue

    def _first_read_edge(self, start):
        # a snapshot reads in idle slots only, so its first bank read is the first idle slot that the
        # sequencer can use after its start
        slot = min(t for t in self.schedule.idle_slots if t >= SNAPSHOT_READ_DELAY)
        return start + slot + BANK_READ_LEAD

    def _write_history(self, access):
        group = access.address >> 7
        word = 0
        for field in range(4):
            channel = access.sram * 8 + group * 4 + field
            word |= int(self.now[channel, access.stage]) << FIELD_BITS * field
        self.history[access.sram, access.address] = word

    def _issue(self, clear):
        values = np.zeros(self.operand_size, dtype=np.int64)
        values[:self.now_base] = self.taps.ravel()
        values[self.now_base:self.read_base] = self.now.ravel()
        reads = [access for access in self.bin_accesses if not access.write]
        words = np.array([self.history[a.sram, a.address] if self.closes[a.stage] > a.lag else 0
                          for a in reads], dtype=np.int64)
        places = np.array([((a.phase * COARSE_STEPS + a.step) * 2 + a.sram) * 4 for a in reads])
        fields = np.arange(4)
        values[self.read_base + places[:, None] + fields] = (words[:, None] >> FIELD_BITS * fields) & COARSE_MAX

        products = values[self.undelayed] * values[self.delayed]
        self.largest_product = max(self.largest_product, int(products.max()))
        if clear:
            self.sums = products
        else:
            self.sums = (self.sums + products) & SUM_MASK

    def _end_integration(self, cycle):
        # record and frame times assume the port sends a byte in every rd_clk cycle, so they are
        # the earliest that the readout can reach, not a cycle-exact prediction
        self.integrating = False
        frame_start = cycle + DRAIN_CYCLES
        if self.snapshot_start is not None:
            period = CYCLES_PER_BYTE * self.snapshot_record_bytes
            count = math.ceil((cycle - self.snapshot_start) / period)
            for index in range(count):
                start = self.snapshot_start + index * period
                self.snapshots.append(Snapshot(self.snapshot_sequence & 0xFF, start // BIN_CYCLES, start))
                self.snapshot_sequence += 1
            frame_start = max(frame_start, self.snapshot_start + count * period)
        self.frame_end = frame_start + CYCLES_PER_BYTE * self.frame_record_bytes
        data = frame_bytes(self.schedule.cross_lags, self.start_bin, self.issue_bins, self.sums)
        self.frames.append(Frame(self.start_bin, self.issue_bins, self.sums.copy(), data,
                                 frame_start, self.frame_end, self.issue_cycle, self.clear_end_edge,
                                 self.first_snapshot_edge))

    def run(self, pulses, gates):
        for bin_pulses, gate in zip(pulses, gates):
            self.close_bin(bin_pulses, gate)
