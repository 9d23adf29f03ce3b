#!/usr/bin/env python3
# Replay vector generator

import argparse
import math
import re
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import dynamics
import olc_model as model

OUT = model.REPO / "tests" / "cases" / "replay"
COMMAND = "python3 model/gen_replay.py"
FILES = ("config.txt", "stimulus.txt", "expected.txt", "meta.txt")

CLK_NS = 8.51
RING_NS = 25.0
FRAME_BYTES = 6
CYCLE_LIMIT = 60000
SIZE_LIMIT = 5_000_000
TAIL_CYCLES = 2000
L1_HZ = 1575.42e6

# GPS C/A code, as in Navstar GPS Space Segment/Navigation User Segment
# Interfaces (IS-GPS-200), table 3-Ia. Stage k of its shift registers is bit k-1
# here, so G1 = 1 + x^3 + x^10 feeds back bits 2 and 9, and
# G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10 feeds back bits 1, 2, 5, 7, 8, 9.
G1_TAPS = 0x204
G2_TAPS = 0x3A6
CA_LENGTH = 1023
G2_DELAY = {1: 5, 2: 6, 3: 7, 4: 8, 5: 17, 6: 18, 7: 139, 8: 140, 9: 141, 10: 251}


def ca_g2_start(prn):
    """G2 state whose output is the PRN's delayed G2 sequence. The delay of
    k chips is 1023 - k steps ahead of the all-ones start, since G2 has
    period 1023."""
    state = 0x3FF
    for _ in range(CA_LENGTH - G2_DELAY[prn]):
        state = model.lfsr_next(state, G2_TAPS)
    return state


def ca_states(prn, index):
    """G1 and G2 states at chip index of the PRN's code."""
    g1 = 0x3FF
    g2 = ca_g2_start(prn)
    for _ in range(index):
        g1 = model.lfsr_next(g1, G1_TAPS)
        g2 = model.lfsr_next(g2, G2_TAPS)
    return g1, g2


def ca_code(prn):
    g1, g2 = ca_states(prn, 0)
    chips = np.empty(CA_LENGTH, dtype=np.int64)
    for index in range(CA_LENGTH):
        chips[index] = ((g1 ^ g2) >> 9) & 1
        g1 = model.lfsr_next(g1, G1_TAPS)
        g2 = model.lfsr_next(g2, G2_TAPS)
    return chips


# case description

@dataclass
class Lane:
    prn: int
    code_lag: int
    carrier_hz: float
    carrier_rate: float
    carrier_accel: float
    chip_hz: float
    delay: int
    slot_len: int
    carrier_phase: float
    code_phase: float
    amplitude: float = 1.6


@dataclass
class Case:
    name: str
    intent: str
    seed: int
    lanes: list
    epochs_after_load: int
    noise: float = 1.2
    sample_gaps: bool = False
    ignored_strobe_after: int = 0
    residual: str = "smooth"


def lane_config(lane):
    index = math.floor(lane.code_phase) % CA_LENGTH
    g1, g2 = ca_states(lane.prn, index)
    chip_ratio = lane.chip_hz / L1_HZ
    car = dynamics.coefficients(lane.carrier_hz, lane.carrier_rate, lane.carrier_accel)
    code = dynamics.coefficients(lane.chip_hz, lane.carrier_rate * chip_ratio,
                                 lane.carrier_accel * chip_ratio)
    return model.ChannelConfig(
        enable=1, slot_len=lane.slot_len,
        car_phase=round(lane.carrier_phase * 2 ** 32) % 2 ** 32,
        code_phase=round((lane.code_phase % 1) * 2 ** 32) % 2 ** 32,
        g1_state=g1, g2_state=g2, g1_init=0x3FF, g2_init=ca_g2_start(lane.prn),
        g1_taps=G1_TAPS, g2_taps=G2_TAPS, code_len=CA_LENGTH, chip_index=index,
        car_r=car[0], car_d=car[1], car_a=car[2], code_r=code[0], code_d=code[1], code_a=code[2],
        delay=lane.delay)


def ring_writes(lanes, target):
    writes = []
    for chan, lane in enumerate(lanes):
        writes += model.config_writes(chan, lane_config(lane))
    writes.append(model.commit_write((1 << len(lanes)) - 1, target))
    return writes


def commit_timing(frames):
    """Nominal clk cycle at which the commit reaches the clk domain, and the
    cycle by which the target epoch must wait, with margin for reset skew
    between the clocks and the handshake."""
    ring_cycles = frames * FRAME_BYTES + 10 + 12 + 6
    nominal = math.ceil(ring_cycles * RING_NS / CLK_NS)
    return nominal, math.ceil(1.25 * nominal) + 400


# signal synthesis

def polynomial_phase(offset, freq, rate, accel, fs=dynamics.SAMPLE_RATE):
    t = offset / fs
    return freq * t + rate * t ** 2 / 2 + accel * t ** 3 / 6


def residual_streams(case, rng, cycles):
    data = np.zeros((4, cycles), dtype=np.int64)
    valid = np.zeros((4, cycles), dtype=np.int64)
    ramp = np.arange(cycles)
    if case.residual == "smooth":
        # tracking output every 16 cycles, a slow wander of a few hundredths of a cycle
        for chan in range(4):
            period = rng.uniform(6000, 20000)
            value = 0.04 * np.sin(2 * np.pi * ramp / period + rng.uniform(0, 2 * np.pi))
            value += rng.normal(0, 0.002, cycles)
            held = np.round(value * 2 ** 24).astype(np.int64)
            strobe = (ramp % 16) == (3 * chan)
            valid[chan] = strobe
            last = np.maximum.accumulate(np.where(strobe, ramp, 0))
            data[chan] = held[last] & model.RES_MASK
    elif case.residual == "every_cycle":
        # new residual on most cycles, random data while not valid
        for chan in range(4):
            steps = rng.normal(0, 2 ** 14, cycles)
            value = np.round(np.cumsum(steps)).astype(np.int64) & model.RES_MASK
            strobe = rng.random(cycles) < 0.8
            valid[chan] = strobe
            data[chan] = np.where(strobe, value, rng.integers(0, 1 << 24, cycles))
    elif case.residual == "steps":
        # one stream on every lane, steps of whole eighths of a cycle
        times = np.cumsum(rng.integers(150, 400, cycles // 150))
        times = times[times < cycles]
        levels = rng.integers(0, 8, len(times)) << 21
        for chan in range(4):
            valid[chan, times] = 1
            data[chan] = rng.integers(0, 1 << 24, cycles)
            data[chan, times] = levels
    elif case.residual == "constant":
        for chan in range(4):
            valid[chan, 5] = 1
            data[chan, 5] = rng.integers(0, 1 << 24)
    else:
        raise ValueError(case.residual)
    return data, valid


def forward_fill(data, valid):
    ramp = np.arange(len(data))
    last = np.maximum.accumulate(np.where(valid, ramp, -1))
    return np.where(last >= 0, data[np.maximum(last, 0)], 0)


def synthesize(case, rng, cycles, load_cycle, res_data, res_valid):
    ramp = np.arange(cycles)
    signal = np.zeros(cycles, dtype=np.complex128)
    for chan, lane in enumerate(case.lanes):
        # replica phases as loaded, so the reflection matches them at its code lag
        cfg = lane_config(lane)
        carrier0 = cfg.car_phase / 2 ** 32
        code0 = cfg.chip_index + cfg.code_phase / 2 ** 32
        chip_ratio = lane.chip_hz / L1_HZ
        offset = (ramp - load_cycle).astype(np.float64)

        code_offset = offset - lane.code_lag
        code = code0 + polynomial_phase(code_offset, lane.chip_hz, lane.carrier_rate * chip_ratio,
                                        lane.carrier_accel * chip_ratio)
        chips = ca_code(lane.prn)[np.floor(code).astype(np.int64) % CA_LENGTH]

        residual = forward_fill(res_data[chan], res_valid[chan])
        source = ramp - lane.delay
        residual = np.where(source >= 0, residual[np.maximum(source, 0)], 0)
        residual = np.where(residual >= 1 << 23, residual - (1 << 24), residual) / 2 ** 24
        carrier = carrier0 + polynomial_phase(offset, lane.carrier_hz, lane.carrier_rate,
                                              lane.carrier_accel) + residual
        signal += lane.amplitude * (1 - 2 * chips) * np.exp(2j * np.pi * carrier)

    signal += rng.normal(0, case.noise, cycles) + 1j * rng.normal(0, case.noise, cycles)
    i_out = np.clip(np.round(signal.real), -8, 7).astype(np.int64)
    q_out = np.clip(np.round(signal.imag), -8, 7).astype(np.int64)
    return ((i_out & 15) << 4) | (q_out & 15)


# cases

def generate(case, lags):
    rng = np.random.default_rng(case.seed)
    writes_count = 25 * len(case.lanes) + 1
    nominal, deadline = commit_timing(writes_count)

    # epochs about 1,000 cycles apart, the first shortly after reset
    epochs = [int(rng.integers(100, 200))]
    while epochs[-1] < deadline:
        epochs.append(epochs[-1] + int(rng.integers(940, 1060)))
    target = len(epochs)
    for _ in range(case.epochs_after_load):
        epochs.append(epochs[-1] + int(rng.integers(940, 1060)))
    cycles = epochs[-1] + TAIL_CYCLES
    load_cycle = epochs[target - 1]

    strobe = np.zeros(cycles, dtype=np.int64)
    strobe[epochs] = 1
    ignored = []
    if case.ignored_strobe_after:
        ignored.append(epochs[target - 1 + case.ignored_strobe_after] + 300)
        strobe[ignored] = 1

    smp_valid = np.ones(cycles, dtype=np.int64)
    if case.sample_gaps:
        smp_valid[rng.random(cycles) < 0.08] = 0
        burst = epochs[target + 2] + 400
        smp_valid[burst:burst + 40] = 0
        smp_valid[strobe == 1] = 1

    res_data, res_valid = residual_streams(case, rng, cycles)
    smp = synthesize(case, rng, cycles, load_cycle, res_data, res_valid)
    smp = np.where(smp_valid == 1, smp, rng.integers(0, 256, cycles))

    writes = ring_writes(case.lanes, target)
    stim = model.Stimulus(smp, smp_valid, strobe, res_data, res_valid)
    result = model.Block(lags).run(stim, writes, [nominal])
    if result.status["late"] or result.status["pending"]:
        raise RuntimeError(f"{case.name}: commit did not load")
    if len(result.epochs) != len(epochs):
        raise RuntimeError(f"{case.name}: epoch filter kept {len(result.epochs)} of {len(epochs)}")

    # a case whose a coefficients change nothing says so
    flat = [(node, address, 0 if node == 0 and address >= model.MODEL_BASE and address & 15 in (5, 11)
             else data) for node, address, data in writes]
    flat_records = model.Block(lags).run(stim, flat, [nominal]).records
    accel_seen = [r.words() for r in flat_records] != [r.words() for r in result.records]

    texts = {
        "config.txt": "".join(f"{node:01x} {address:02x} {data:08x}\n" for node, address, data in writes),
        "stimulus.txt": format_stimulus(smp, smp_valid, strobe, res_data, res_valid),
        "expected.txt": "".join(f"{rec.chan:01x} {word:016x}\n"
                                for rec in result.records for word in rec.words()),
    }
    texts["meta.txt"] = format_meta(case, lags, result, epochs, target, ignored, nominal,
                                    cycles, writes_count, accel_seen)
    return texts


def format_stimulus(smp, smp_valid, strobe, res_data, res_valid):
    columns = [smp, smp_valid, strobe]
    for chan in range(4):
        columns += [res_data[chan], res_valid[chan]]
    rows = zip(*(column.tolist() for column in columns))
    line = "{:02x} {:01x} {:01x} {:06x} {:01x} {:06x} {:01x} {:06x} {:01x} {:06x} {:01x}\n"
    return "".join(line.format(*row) for row in rows)


def format_meta(case, lags, result, epochs, target, ignored, nominal, cycles, writes_count, accel_seen):
    streams = model.records_by_channel(result.records)
    shortest = min(b - a for a, b in zip(epochs, epochs[1:]))
    reuse = 7 * shortest * min(lane.slot_len for lane in case.lanes)
    if max(len(stream) for stream in streams) < model.SLOTS:
        overrun_note = "No overrun can occur, since no channel fills all eight slots."
    else:
        overrun_note = (f"No overrun can occur if the bench takes each record within {reuse} "
                        "cycles of its slot's close, since a slot's storage is needed again "
                        "seven slots later.")
    lines = [
        f"Generated by {COMMAND} (case {case.name}, seed {case.seed}, LAGS {lags}); do not edit.",
        "",
        case.intent,
        "",
        f"Cycles: {cycles} stimulus lines, from edge 3 of clk after rst_n.",
        f"Accepted epochs: {len(epochs)}, at cycles {', '.join(str(n) for n in epochs)}.",
    ]
    if ignored:
        lines.append(f"Ignored strobes (less than 512 cycles after an accepted one): cycles "
                     f"{', '.join(str(n) for n in ignored)}.")
    lines += [
        f"Commit: channel mask f, target epoch {target} at cycle {epochs[target - 1]}. "
        f"The {writes_count} ring frames reach the clk domain near cycle {nominal} at the "
        f"bench's clock periods, when both resets end together.",
        f"Records per channel: {', '.join(str(len(s)) for s in streams)}; the slot that opens at "
        f"the last epoch never closes, and {cycles - epochs[-1]} cycles follow that epoch.",
        overrun_note,
        f"Coefficient a {'changes' if accel_seen else 'does not change'} the expected records "
        "of this case.",
        "",
        "chan  prn  D    slot  code lag  carrier Hz    Hz/s     Hz/s^2   chip Hz      peak lag  peak |I|,|Q| (first record)",
    ]
    for chan, lane in enumerate(case.lanes):
        peak = "-"
        if streams[chan]:
            rec = streams[chan][0]
            power = rec.lag_i.astype(np.float64) ** 2 + rec.lag_q.astype(np.float64) ** 2
            lag = int(np.argmax(power))
            peak = f"{lag:<9d} {abs(int(rec.lag_i[lag]))}, {abs(int(rec.lag_q[lag]))}"
        lines.append(f"{chan:<5d} {lane.prn:<4d} {lane.delay:<4d} {lane.slot_len:<5d} "
                     f"{lane.code_lag:<9d} {lane.carrier_hz:<13.1f} {lane.carrier_rate:<8g} "
                     f"{lane.carrier_accel:<8g} {lane.chip_hz:<12.1f} {peak}")

    # rates for a check inside the block, since d and a barely move the records
    load = epochs[target - 1]
    last = (cycles - 1 - load) // model.TICK
    lines += ["", f"car_rate and code_rate (hex) at model ticks 0, 1 and {last}, "
              f"tick j starting at cycle {load} + 1024 j:"]
    for chan, sig in enumerate(result.signals):
        picks = [load, load + model.TICK, load + last * model.TICK]
        car = " ".join(f"{int(sig.car_rate[n]):010x}" for n in picks)
        code = " ".join(f"{int(sig.code_rate[n]):010x}" for n in picks)
        lines.append(f"channel {chan}: car_rate {car}  code_rate {code}")
    return "\n".join(lines) + "\n"


def cases(lags):
    def lag(fraction):
        return round(fraction * (lags - 1))

    return [
        Case("basic", "All four channels are enabled by one commit, each with its own C/A code, "
             "residual delay and carrier dynamics (non-zero d and a), three epochs per slot.",
             seed=101, epochs_after_load=12, lanes=[
                 Lane(1, lag(0.2), 4.1304e6 + 2310.0, 730.0, 20.0, 1.023e6, 37, 3, 0.125, 17.25),
                 Lane(4, lag(0.4), 4.1304e6 - 1480.5, -412.0, -20.0, 1.023e6, 120, 3, 0.6, 402.5),
                 Lane(7, lag(0.6), 4.1304e6 + 3999.0, 1000.0, -13.7, 1.023e6, 3, 3, 0.9, 1000.75),
                 Lane(10, lag(0.8), 4.1304e6 - 250.0, -1000.0, 8.0, 1.023e6, 300, 3, 0.33, 611.1),
             ]),
        Case("one_epoch_slots", "Slots of one epoch on every channel, a new residual on most "
             "cycles, gaps in smp_valid (random and one burst of 40 cycles) and in resN_valid, "
             "and one ignored epoch strobe.",
             seed=202, epochs_after_load=12, sample_gaps=True, ignored_strobe_after=5,
             residual="every_cycle", lanes=[
                 Lane(2, lag(0.1), 4.1304e6 + 800.0, 150.0, 2.0, 10.23e6, 5, 1, 0.0, 100.0),
                 Lane(3, lag(0.35), 4.1304e6 - 3200.0, -600.0, 0.0, 10.23e6, 64, 1, 0.25, 700.5),
                 Lane(5, lag(0.65), 4.1304e6 + 100.0, 0.0, -5.0, 10.23e6, 200, 1, 0.5, 3.0),
                 Lane(6, lag(0.9), 4.1304e6 - 1000.0, 999.0, 19.0, 10.23e6, 17, 1, 0.75, 1022.5),
             ]),
        Case("delays", "Residual delays of 0, 1, 2 and 510 cycles on channels 0 to 3, with one "
             "residual stream on all four lanes that steps by whole eighths of a cycle every "
             "150 to 400 cycles; two epochs per slot.",
             seed=303, epochs_after_load=10, residual="steps", lanes=[
                 Lane(8, lag(0.3), 4.1304e6 + 500.0, 300.0, 10.0, 10.23e6, 0, 2, 0.1, 50.0),
                 Lane(9, lag(0.5), 4.1304e6 - 700.0, -300.0, -10.0, 10.23e6, 1, 2, 0.2, 250.0),
                 Lane(1, lag(0.7), 4.1304e6 + 1500.0, 500.0, 4.0, 10.23e6, 2, 2, 0.3, 450.0),
                 Lane(2, lag(0.45), 4.1304e6 - 2500.0, -800.0, -4.0, 10.23e6, 510, 2, 0.4, 650.0),
             ]),
        Case("peak", "A code phase is loaded on each channel so that the reflection's code trails "
             "the replica by a stated number of samples, which puts the correlation peak on that "
             "lag; 10.23 Mchip/s codes give a peak about 11 lags wide; four epochs per slot.",
             seed=404, epochs_after_load=8, residual="constant", lanes=[
                 Lane(3, lag(0.11), 4.1304e6 + 1000.0, 200.0, 1.0, 10.23e6, 10, 4, 0.05, 123.4),
                 Lane(5, lag(0.36), 4.1304e6 - 2000.0, -200.0, -1.0, 10.23e6, 20, 4, 0.55, 321.9),
                 Lane(8, lag(0.63), 4.1304e6 + 3000.0, 400.0, 2.0, 10.23e6, 30, 4, 0.15, 555.5),
                 Lane(10, lag(0.89), 4.1304e6 - 4000.0, -400.0, -2.0, 10.23e6, 40, 4, 0.95, 777.7),
             ]),
    ]


# format checks

class CaseError(Exception):
    pass


PATTERNS = {
    "config.txt": re.compile(r"[0-7] [0-9a-f]{2} [0-9a-f]{8}"),
    "stimulus.txt": re.compile(r"[0-9a-f]{2} [01] [01]( [0-9a-f]{6} [01]){4}"),
    "expected.txt": re.compile(r"[0-3] [0-9a-f]{16}"),
}


def check_case(name, texts, lags):
    """Raise CaseError unless the four files follow the replay format."""
    for file in FILES:
        if file not in texts:
            raise CaseError(f"{name}: {file} missing")
    for file, pattern in PATTERNS.items():
        lines = texts[file].splitlines()
        if not lines:
            raise CaseError(f"{name}: {file} is empty")
        for number, line in enumerate(lines, 1):
            if not pattern.fullmatch(line):
                raise CaseError(f"{name}: {file} line {number} malformed: {line!r}")
    config = texts["config.txt"].splitlines()
    if not config[-1].startswith("0 04 "):
        raise CaseError(f"{name}: last config line is not the commit")
    cycles = len(texts["stimulus.txt"].splitlines())
    if cycles > CYCLE_LIMIT:
        raise CaseError(f"{name}: {cycles} cycles, limit {CYCLE_LIMIT}")

    # records: whole, with the channel and consecutive sequence numbers in the header
    streams = [[] for _ in range(4)]
    for line in texts["expected.txt"].splitlines():
        streams[int(line[0], 16)].append(int(line[2:], 16))
    for chan, words in enumerate(streams):
        if len(words) % (lags + 1):
            raise CaseError(f"{name}: channel {chan} has {len(words)} words, not whole records")
        for number, start in enumerate(range(0, len(words), lags + 1)):
            header = words[start]
            if header >> 62 != chan or (header >> 40) & 0xFF != number & 0xFF:
                raise CaseError(f"{name}: channel {chan} record {number} header {header:016x}")
    if not texts["meta.txt"].startswith(f"Generated by {COMMAND}"):
        raise CaseError(f"{name}: meta.txt does not name the generator")


def read_case(folder):
    return {file: (folder / file).read_text() for file in FILES if (folder / file).exists()}


def parse_case(texts):
    """Ring writes and stimulus of a case, as the model takes them."""
    writes = [tuple(int(field, 16) for field in line.split())
              for line in texts["config.txt"].splitlines()]
    table = np.array([[int(field, 16) for field in line.split()]
                      for line in texts["stimulus.txt"].splitlines()], dtype=np.int64)
    stim = model.Stimulus(table[:, 0], table[:, 1], table[:, 2], table[:, 3:11:2].T, table[:, 4:11:2].T)
    return writes, stim


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the replay vector cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args(argv)

    lags = model.read_lags()
    selected = [case for case in cases(lags) if not args.names or case.name in args.names]
    if args.names and len(selected) != len(args.names):
        parser.error(f"unknown case in {args.names}")

    failed = False
    total = 0
    for case in selected:
        began = time.time()
        texts = generate(case, lags)
        check_case(case.name, texts, lags)
        folder = args.out / case.name
        size = sum(len(text) for text in texts.values())
        total += size
        records = texts["expected.txt"].count("\n") // (lags + 1)
        if args.check:
            stored = read_case(folder)
            differ = [file for file in FILES if stored.get(file) != texts[file]]
            failed |= bool(differ)
            verdict = f"differs in {', '.join(differ)}" if differ else "matches"
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for file, text in texts.items():
                (folder / file).write_text(text)
            verdict = "written"
        print(f"{case.name}: {texts['stimulus.txt'].count(chr(10))} cycles, {records} records, "
              f"{size / 1e6:.2f} MB, {time.time() - began:.1f} s, {verdict}", flush=True)
    print(f"total {total / 1e6:.2f} MB (limit {SIZE_LIMIT / 1e6:.0f} MB)")
    if total > SIZE_LIMIT:
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
