# Katahdin-OLC block model

import copy
import math
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

REPO = Path(__file__).resolve().parents[1]
PACKAGE = REPO / "rtl" / "olc_pkg.sv"

CHANNELS = 4
SLOTS = 8
TICK = 1024
EPOCH_MIN = 512
EPOCH_MAX = 131072
DELAY_MAX = 510
SLOT_LEN_MAX = 1024
PHASE_BITS = 40
COEF_BITS = 68
D_BITS = 37
A_BITS = 13
RES_BITS = 24
ACC_BITS = 22
WORD_BITS = 32
TARGET_BITS = 28
LFSR_MASK = 0x3FF
SAMPLE_LIMIT = 15

PHASE_MASK = (1 << PHASE_BITS) - 1
COEF_MASK = (1 << COEF_BITS) - 1
RES_MASK = (1 << RES_BITS) - 1

TOP_NODE = 0
BROADCAST = 7
COMMIT_ADDRESS = 0x04
MODEL_BASE = 0x10
ID_VALUE = 0x4F4C4301


def read_lags(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+LAGS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"LAGS not found in {path}")
    return int(match.group(1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# rotator table

def _table_entry(function, index):
    exact = 21 * function(2 * math.pi * (index + 0.5) / 32)
    return math.floor(exact + 0.5)


ROTATOR_COS = np.array([_table_entry(math.cos, i) for i in range(32)], dtype=np.int64)
ROTATOR_SIN = np.array([_table_entry(math.sin, i) for i in range(32)], dtype=np.int64)


def saturate(value):
    return np.clip(value, -SAMPLE_LIMIT, SAMPLE_LIMIT)


def rotate(i_in, q_in, theta):
    i_in = np.asarray(i_in, dtype=np.int64)
    q_in = np.asarray(q_in, dtype=np.int64)
    sector = (np.asarray(theta, dtype=np.int64) >> 19) & 31
    c = ROTATOR_COS[sector]
    s = ROTATOR_SIN[sector]
    i_out = saturate(np.floor_divide(i_in * c + q_in * s + 8, 16))
    q_out = saturate(np.floor_divide(q_in * c - i_in * s + 8, 16))
    return i_out, q_out


def split_sample(smp):
    smp = np.asarray(smp, dtype=np.int64)
    i_in = ((smp >> 4) & 15) - (((smp >> 4) & 8) << 1)
    q_in = (smp & 15) - ((smp & 8) << 1)
    return i_in, q_in


# code generator

def lfsr_next(state, taps):
    feedback = bin(state & taps).count("1") & 1
    return ((state << 1) | feedback) & LFSR_MASK


def code_steps(cfg, steps):
    """Chip and chip index for each code step 0..steps after a load."""
    g1 = cfg.g1_state
    g2 = cfg.g2_state
    index = cfg.chip_index
    chips = np.empty(steps + 1, dtype=np.int64)
    indices = np.empty(steps + 1, dtype=np.int64)
    for step in range(steps + 1):
        chips[step] = ((g1 ^ g2) >> 9) & 1
        indices[step] = index
        if index == cfg.code_len - 1:
            index = 0
            g1 = cfg.g1_init
            g2 = cfg.g2_init
        else:
            index = (index + 1) & LFSR_MASK
            g1 = lfsr_next(g1, cfg.g1_taps)
            g2 = lfsr_next(g2, cfg.g2_taps)
    return chips, indices


# model forward differences

def tick_rates(r, d, a, ticks):
    """40-bit rate of each model tick; d and a are signed integers."""
    d &= COEF_MASK
    a &= COEF_MASK
    rates = []
    for _ in range(ticks):
        rates.append(((r + (1 << 27)) >> 28) & PHASE_MASK)
        r = (r + d) & COEF_MASK
        d = (d + a) & COEF_MASK
    return rates


# configuration

@dataclass
class ChannelConfig:
    enable: int = 0
    slot_len: int = 1
    car_phase: int = 0
    code_phase: int = 0
    g1_state: int = 0
    g2_state: int = 0
    g1_init: int = 0
    g2_init: int = 0
    g1_taps: int = 0
    g2_taps: int = 0
    code_len: int = 1
    chip_index: int = 0
    car_r: int = 0
    car_d: int = 0
    car_a: int = 0
    code_r: int = 0
    code_d: int = 0
    code_a: int = 0
    delay: int = 0


CHANNEL_FIELDS = {
    0x01: "enable", 0x02: "slot_len", 0x03: "car_phase", 0x04: "code_phase",
    0x05: "g1_state", 0x06: "g2_state", 0x07: "g1_init", 0x08: "g2_init",
    0x09: "g1_taps", 0x0A: "g2_taps", 0x0B: "code_len", 0x0C: "chip_index",
}

# model register k of a channel: field, low bit, width
MODEL_FIELDS = {
    0: ("car_r", 0, 32), 1: ("car_r", 32, 32), 2: ("car_r", 64, 4),
    3: ("car_d", 0, 32), 4: ("car_d", 32, 5), 5: ("car_a", 0, 13),
    6: ("code_r", 0, 32), 7: ("code_r", 32, 32), 8: ("code_r", 64, 4),
    9: ("code_d", 0, 32), 10: ("code_d", 32, 5), 11: ("code_a", 0, 13),
}


def _set_bits(value, low, width, data):
    mask = ((1 << width) - 1) << low
    return (value & ~mask) | ((data << low) & mask)


class Ring:
    """Ring-side shadows, written frame by frame."""

    def __init__(self):
        self.shadow = [ChannelConfig() for _ in range(CHANNELS)]
        self.commit = 0

    def write(self, node, address, data):
        """Apply one write frame; return (mask, target, staged sets) for a commit."""
        data &= 0xFFFFFFFF
        result = None
        if node in (TOP_NODE, BROADCAST):
            result = self._write_top(address, data)
        for chan in range(CHANNELS):
            if node in (chan + 1, BROADCAST):
                self._write_channel(self.shadow[chan], address, data)
        return result

    def _write_top(self, address, data):
        if address == COMMIT_ADDRESS:
            self.commit = data
            mask = data >> 28
            target = data & ((1 << TARGET_BITS) - 1)
            # Take the staged sets before a broadcast frame rewrites CODE_PHASE,
            # since every node copies its shadows as the frame passes it.
            staged = [copy.copy(cfg) for cfg in self.shadow]
            return mask, target, staged
        if MODEL_BASE <= address < MODEL_BASE + 16 * CHANNELS:
            cfg = self.shadow[(address - MODEL_BASE) >> 4]
            k = address & 15
            if k in MODEL_FIELDS:
                name, low, width = MODEL_FIELDS[k]
                setattr(cfg, name, _set_bits(getattr(cfg, name), low, width, data))
            elif k == 12:
                cfg.delay = min(data & 0xFFFFFFFF, DELAY_MAX)
        return None

    def _write_channel(self, cfg, address, data):
        name = CHANNEL_FIELDS.get(address)
        if name is None:
            return
        if name == "enable":
            value = data & 1
        elif name == "slot_len":
            value = min(max(data & 0x7FF, 1), SLOT_LEN_MAX)
        elif name in ("car_phase", "code_phase"):
            value = data
        elif name == "code_len":
            value = max(data & LFSR_MASK, 1)
        else:
            value = data & LFSR_MASK
        setattr(cfg, name, value)

    def read(self, node, address, lags):
        if node == TOP_NODE:
            if address == 0x00:
                return ID_VALUE
            if address == COMMIT_ADDRESS:
                return self.commit
            if MODEL_BASE <= address < MODEL_BASE + 16 * CHANNELS:
                cfg = self.shadow[(address - MODEL_BASE) >> 4]
                k = address & 15
                if k in MODEL_FIELDS:
                    name, low, width = MODEL_FIELDS[k]
                    return (getattr(cfg, name) >> low) & ((1 << width) - 1)
                if k == 12:
                    return cfg.delay
            return 0
        if 1 <= node <= CHANNELS:
            if address == 0x00:
                return lags | ((node - 1) << 8)
            name = CHANNEL_FIELDS.get(address)
            return getattr(self.shadow[node - 1], name) if name else 0
        return 0


# stimulus and results

@dataclass
class Stimulus:
    smp: np.ndarray
    smp_valid: np.ndarray
    smp_epoch: np.ndarray
    res_data: np.ndarray
    res_valid: np.ndarray

    @property
    def cycles(self):
        return len(self.smp)


@dataclass
class Record:
    chan: int
    slot: int
    intervals: int
    sequence: int
    first_epoch: int
    code_phase: int
    overruns: int
    res_invalid: bool
    short: bool
    close_epoch: int
    lag_i: np.ndarray
    lag_q: np.ndarray

    def header(self):
        return ((self.chan << 62) | (self.slot << 59) | ((self.intervals & 0x7FF) << 48)
                | ((self.sequence & 0xFF) << 40) | ((self.first_epoch & 0xFFFF) << 24)
                | (self.code_phase << 8) | (min(self.overruns, 15) << 4)
                | (int(self.short) << 1) | int(self.res_invalid))

    def words(self):
        mask = (1 << WORD_BITS) - 1
        lags = [((int(i) & mask) << 32) | (int(q) & mask) for i, q in zip(self.lag_i, self.lag_q)]
        return [self.header()] + lags


@dataclass
class ChannelSignals:
    delay: np.ndarray
    res_ok: np.ndarray
    theta: np.ndarray
    rot_i: np.ndarray
    rot_q: np.ndarray
    chip: np.ndarray
    chip_index: np.ndarray
    code_q: np.ndarray
    car_rate: np.ndarray
    code_rate: np.ndarray


@dataclass
class Result:
    epochs: list
    records: list
    signals: list
    status: dict
    chan_status: list = field(default_factory=list)


def wrap_signed(values, bits):
    values = np.asarray(values, dtype=np.int64)
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def commit_accepted(target, count):
    """A commit is taken if its target lies 1 to 2^27 - 1 epochs ahead, modulo 2^28."""
    ahead = (target - count) % (1 << TARGET_BITS)
    return 1 <= ahead <= (1 << (TARGET_BITS - 1)) - 1


def config_writes(chan, cfg):
    """Ring writes that set every shadow of one channel's committed set."""
    writes = [(chan + 1, address, getattr(cfg, name)) for address, name in CHANNEL_FIELDS.items()]
    base = MODEL_BASE + 16 * chan
    for k, (name, low, width) in MODEL_FIELDS.items():
        writes.append((TOP_NODE, base + k, (getattr(cfg, name) >> low) & ((1 << width) - 1)))
    writes.append((TOP_NODE, base + 12, cfg.delay))
    return writes


def commit_write(mask, target):
    return (TOP_NODE, COMMIT_ADDRESS, (mask << 28) | (target & ((1 << TARGET_BITS) - 1)))


# block

class Block:
    def __init__(self, lags=None, readout=None):
        self.lags = read_lags() if lags is None else lags
        if self.lags % 2 or not 1 <= self.lags <= 64:
            raise ValueError(f"unsupported LAGS {self.lags}")
        # readout(chan, sequence, ready_cycle) gives the cycle at which the
        # record's storage is free again; by default at once.
        self.readout = readout or (lambda chan, sequence, ready: ready)

    def run(self, stim, writes, commit_arrivals):
        """writes: (node, address, data) in ring order; commit_arrivals: the
        clk cycle at which each commit reaches the clk domain, None if dropped."""
        ring = Ring()
        commits = []
        for node, address, data in writes:
            commit = ring.write(node, address, data)
            if commit is not None:
                commits.append(commit)
        if len(commits) != len(commit_arrivals):
            raise ValueError(f"{len(commits)} commits but {len(commit_arrivals)} arrival cycles")

        epochs, ignored, interval_over = self._epoch_filter(stim.smp_epoch)
        loads, status = self._commit_timeline(epochs, commits, commit_arrivals)
        status["epoch_count"] = len(epochs)
        status["epoch_ignored"] = ignored
        status["interval_over"] = interval_over

        records = []
        signals = []
        chan_status = []
        for chan in range(CHANNELS):
            sig = self._channel_signals(stim, chan, loads[chan])
            signals.append(sig)
            chan_records, state = self._slots(chan, epochs, loads[chan], sig, stim.cycles)
            records.extend(chan_records)
            chan_status.append(state)
        status["history_filled"] = [bool(s.res_ok[stim.cycles - 1]) for s in signals]
        records.sort(key=lambda rec: (rec.close_epoch, rec.chan))
        return Result(epochs, records, signals, status, chan_status)

    # epoch filter

    def _epoch_filter(self, strobe):
        accepted = []
        ignored = 0
        interval_over = False
        for n in np.flatnonzero(np.asarray(strobe)):
            n = int(n)
            if accepted and n - accepted[-1] < EPOCH_MIN:
                ignored = min(ignored + 1, 0xFFFF)
                continue
            if accepted and n - accepted[-1] > EPOCH_MAX:
                interval_over = True
            accepted.append(n)
        return accepted, ignored, interval_over

    # commit acceptance and loads

    def _commit_timeline(self, epochs, commits, arrivals):
        status = {"pending": False, "late": False, "replaced": False, "dropped": False}
        loads = [[] for _ in range(CHANNELS)]
        pending = None
        pending_sets = [None] * CHANNELS
        order = list(zip(arrivals, commits))
        position = 0

        def arrive(arrival, commit, count):
            nonlocal pending
            if arrival is None:
                status["dropped"] = True
                return
            mask, target, staged = commit
            if not commit_accepted(target, count):
                status["late"] = True
                return
            if pending is not None:
                status["replaced"] = True
            pending = (mask, target)
            for chan in range(CHANNELS):
                if mask >> chan & 1:
                    pending_sets[chan] = copy.copy(staged[chan])

        for index, n in enumerate(epochs):
            number = index + 1
            # A commit arriving in the cycle of an accepted epoch is taken before it.
            while position < len(order) and (order[position][0] is None or order[position][0] <= n):
                arrive(order[position][0], order[position][1], index)
                position += 1
            if pending is not None and pending[1] == number % (1 << TARGET_BITS):
                for chan in range(CHANNELS):
                    if pending[0] >> chan & 1:
                        loads[chan].append((number, n, pending_sets[chan]))
                pending = None
        while position < len(order):
            arrive(order[position][0], order[position][1], len(epochs))
            position += 1
        status["pending"] = pending is not None
        return loads, status

    # per-sample signals of one channel

    def _channel_signals(self, stim, chan, loads):
        total = stim.cycles + self.lags
        ramp = np.arange(total, dtype=np.int64)

        valid = np.zeros(total, dtype=bool)
        valid[:stim.cycles] = np.asarray(stim.res_valid[chan], dtype=bool)
        data = np.zeros(total, dtype=np.int64)
        data[:stim.cycles] = np.asarray(stim.res_data[chan], dtype=np.int64) & RES_MASK
        last = np.maximum.accumulate(np.where(valid, ramp, -1))
        residual = np.where(last >= 0, data[np.maximum(last, 0)], 0)

        delay = np.zeros(total, dtype=np.int64)
        theta_phase = np.zeros(total, dtype=np.int64)
        chip = np.zeros(total, dtype=np.int64)
        chip_index = np.zeros(total, dtype=np.int64)
        code_q = np.zeros(total, dtype=np.int64)
        car_rate = np.zeros(total, dtype=np.int64)
        code_rate = np.zeros(total, dtype=np.int64)

        bounds = [n for _, n, _ in loads] + [total]
        for (_, start, cfg), end in zip(loads, bounds[1:]):
            length = end - start
            if length >= 1 << 23:
                raise ValueError("segment too long for the 64-bit phase sums")
            ticks = -(-length // TICK)
            delay[start:end] = cfg.delay

            rates = self._rates(cfg.car_r, cfg.car_d, cfg.car_a, ticks, length)
            car_rate[start:end] = rates
            sums = self._exclusive_sum(rates, cfg.car_phase << 8)
            theta_phase[start:end] = ((sums & np.uint64(PHASE_MASK)) >> np.uint64(16)).astype(np.int64)

            rates = self._rates(cfg.code_r, cfg.code_d, cfg.code_a, ticks, length)
            code_rate[start:end] = rates
            sums = self._exclusive_sum(rates, (cfg.code_phase << 8) & PHASE_MASK)
            steps = (sums >> np.uint64(PHASE_BITS)).astype(np.int64)
            code_q[start:end] = (sums & np.uint64(PHASE_MASK)).astype(np.int64)
            chips, indices = code_steps(cfg, int(steps[-1]))
            chip[start:end] = chips[steps]
            chip_index[start:end] = indices[steps]

        source = ramp - delay
        res_ok = source >= 0
        used = np.where(res_ok, residual[np.maximum(source, 0)], 0)
        theta = (theta_phase + used) & RES_MASK

        smp = np.zeros(total, dtype=np.int64)
        smp[:stim.cycles] = np.asarray(stim.smp, dtype=np.int64)
        i_in, q_in = split_sample(smp)
        rot_i, rot_q = rotate(i_in, q_in, theta)
        present = np.zeros(total, dtype=bool)
        present[:stim.cycles] = np.asarray(stim.smp_valid, dtype=bool)
        rot_i = np.where(present, rot_i, 0)
        rot_q = np.where(present, rot_q, 0)
        return ChannelSignals(delay, res_ok, theta, rot_i, rot_q, chip, chip_index,
                              code_q, car_rate, code_rate)

    @staticmethod
    def _rates(r, d, a, ticks, length):
        rates = tick_rates(r, to_signed(d, D_BITS), to_signed(a, A_BITS), ticks)
        return np.repeat(np.array(rates, dtype=np.uint64), TICK)[:length]

    @staticmethod
    def _exclusive_sum(rates, start):
        sums = np.empty(len(rates), dtype=np.uint64)
        sums[0] = start
        if len(rates) > 1:
            sums[1:] = np.uint64(start) + np.cumsum(rates[:-1], dtype=np.uint64)
        return sums

    # lag sums of one interval

    def interval_sums(self, sig, start, end):
        sign = 1 - 2 * sig.chip[start:end]
        window_i = sliding_window_view(sig.rot_i[start:end + self.lags - 1], end - start)
        window_q = sliding_window_view(sig.rot_q[start:end + self.lags - 1], end - start)
        return wrap_signed(window_i @ sign, ACC_BITS), wrap_signed(window_q @ sign, ACC_BITS)

    # slots and records

    def _slots(self, chan, epochs, loads, sig, cycles):
        by_epoch = {number: cfg for number, _, cfg in loads}
        state = {"running": False, "overruns": 0, "records": 0, "incomplete": 0}
        cfg = None
        slot = None
        dropped = None
        next_number = 0
        sequence = 0
        overruns_since = 0
        storage_free = [0] * SLOTS
        records = []

        def close(n, number, short):
            nonlocal sequence
            ready = n + self.lags + 3
            if n + self.lags > cycles:
                state["incomplete"] += 1
                return
            records.append(Record(
                chan=chan, slot=slot["number"], intervals=slot["count"], sequence=sequence & 0xFF,
                first_epoch=slot["first_epoch"], code_phase=slot["code_phase"],
                overruns=slot["overruns"],
                res_invalid=not bool(sig.res_ok[slot["first_n"]:n].all()),
                short=short, close_epoch=number,
                lag_i=wrap_signed(slot["sum_i"], WORD_BITS), lag_q=wrap_signed(slot["sum_q"], WORD_BITS)))
            storage_free[slot["number"]] = self.readout(chan, sequence & 0xFF, ready)
            sequence += 1
            state["records"] = sequence & 0xFFFF

        def try_open(number, n):
            nonlocal slot, dropped, next_number, overruns_since
            if storage_free[next_number] > n:
                overruns_since += 1
                state["overruns"] = min(state["overruns"] + 1, 0xFFFF)
                dropped = 0
                slot = None
                return
            code_phase = (int(sig.chip_index[n]) << 6) | (int(sig.code_q[n]) >> 34)
            slot = {"number": next_number, "first_epoch": number, "first_n": n, "count": 0,
                    "code_phase": code_phase, "overruns": min(overruns_since, 15),
                    "sum_i": np.zeros(self.lags, dtype=np.int64),
                    "sum_q": np.zeros(self.lags, dtype=np.int64)}
            storage_free[next_number] = math.inf
            overruns_since = 0
            dropped = None
            next_number = (next_number + 1) % SLOTS

        for index, n in enumerate(epochs):
            number = index + 1

            # store the interval that ends here
            if slot is not None:
                sum_i, sum_q = self.interval_sums(sig, epochs[index - 1], n)
                slot["sum_i"] = wrap_signed(slot["sum_i"] + sum_i, WORD_BITS)
                slot["sum_q"] = wrap_signed(slot["sum_q"] + sum_q, WORD_BITS)
                slot["count"] += 1
            elif dropped is not None:
                dropped += 1

            # close and open slots
            new_cfg = by_epoch.get(number)
            if new_cfg is not None:
                if slot is not None:
                    close(n, number, short=slot["count"] < cfg.slot_len)
                    slot = None
                dropped = None
                cfg = new_cfg
                state["running"] = bool(cfg.enable)
                if cfg.enable:
                    try_open(number, n)
            elif state["running"]:
                if slot is not None and slot["count"] == cfg.slot_len:
                    close(n, number, short=False)
                    slot = None
                    try_open(number, n)
                elif dropped is not None and dropped == cfg.slot_len:
                    try_open(number, n)
        return records, state


# helpers for callers

def records_by_channel(records):
    streams = [[] for _ in range(CHANNELS)]
    for rec in records:
        streams[rec.chan].append(rec)
    return streams
