# Code generator against GPS C/A

import numpy as np
import pytest

import gen_replay
import olc_model as model
import scenario

# First ten chips (octal) and G2 phase-selector stages of PRN 1 to 4, from
# Navstar GPS Space Segment/Navigation User Segment Interfaces (IS-GPS-200),
# table 3-Ia.
CA_FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744}
CA_SELECTOR = {1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9)}


def ca_config(prn):
    return scenario.config(g1_state=0x3FF, g2_state=gen_replay.ca_g2_start(prn),
                           g1_init=0x3FF, g2_init=gen_replay.ca_g2_start(prn),
                           g1_taps=gen_replay.G1_TAPS, g2_taps=gen_replay.G2_TAPS,
                           code_len=1023)


def selector_code(prn):
    """C/A code built the textbook way: G1 output XOR two G2 stages."""
    first, second = CA_SELECTOR[prn]
    g1 = g2 = 0x3FF
    chips = []
    for _ in range(1023):
        tap = ((g2 >> (first - 1)) ^ (g2 >> (second - 1))) & 1
        chips.append(((g1 >> 9) & 1) ^ tap)
        g1 = model.lfsr_next(g1, gen_replay.G1_TAPS)
        g2 = model.lfsr_next(g2, gen_replay.G2_TAPS)
    return chips


@pytest.mark.parametrize("prn", sorted(CA_FIRST_CHIPS))
def test_ca_code(prn):
    # The G2 start state is the all-ones state advanced 1023 - delay steps.
    chips, indices = model.code_steps(ca_config(prn), 2046)
    first = int("".join(str(int(c)) for c in chips[:10]), 2)
    print(f"PRN {prn}: G2 start {gen_replay.ca_g2_start(prn):#05x}, first chips {first:04o}")
    assert first == CA_FIRST_CHIPS[prn]
    assert chips[:1023].tolist() == selector_code(prn)
    assert int(chips[:1023].sum()) == 512
    assert indices[:1023].tolist() == list(range(1023))
    assert np.array_equal(chips[1023:2046], chips[:1023])


def test_code_length_wrap():
    cfg = scenario.config(g1_state=0x155, g2_state=0x0F0, g1_init=0x3FF, g2_init=0x001,
                          g1_taps=0x204, g2_taps=0x3A6, code_len=5, chip_index=3)
    chips, indices = model.code_steps(cfg, 8)
    assert indices.tolist() == [3, 4, 0, 1, 2, 3, 4, 0, 1]
    # the wrap reloads the initial states, otherwise both registers shift
    expected = []
    g1, g2 = 0x155, 0x0F0
    for index in indices.tolist():
        expected.append(((g1 ^ g2) >> 9) & 1)
        if index == 4:
            g1, g2 = 0x3FF, 0x001
        else:
            g1, g2 = model.lfsr_next(g1, 0x204), model.lfsr_next(g2, 0x3A6)
    assert chips.tolist() == expected


def test_chip_index_above_length_wraps_at_1024():
    cfg = scenario.config(code_len=4, chip_index=1022)
    _, indices = model.code_steps(cfg, 6)
    assert indices.tolist() == [1022, 1023, 0, 1, 2, 3, 0]


def test_code_nco_steps():
    # A rate of 2^38 steps the code every fourth sample; the loaded phase
    # (CODE_PHASE << 8) = 3 * 2^38 makes the first carry after sample n_L.
    rate = 1 << 38
    cfg = ca_config(1)
    cfg.code_r = rate << 28
    cfg.code_phase = (3 << 38) >> 8
    stim = scenario.stimulus(3000, [100, 1000, 2000])
    result = scenario.run(stim, [(50, 2, {0: cfg})])
    sig = result.signals[0]
    start = 1000
    steps = (3 + np.arange(40)) // 4
    assert sig.chip_index[start:start + 40].tolist() == steps.tolist()
    chips, _ = model.code_steps(cfg, 20)
    assert sig.chip[start:start + 40].tolist() == chips[steps].tolist()
    assert int(sig.code_rate[start]) == rate
