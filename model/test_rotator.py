# Rotator table and rounding

import math

import numpy as np

import olc_model as model


def test_table_values():
    # first quadrant typed in from round(21 cos(2 pi (i + 0.5) / 32))
    assert model.ROTATOR_COS[:8].tolist() == [21, 20, 19, 16, 13, 10, 6, 2]
    assert model.ROTATOR_SIN[:8].tolist() == [2, 6, 10, 13, 16, 19, 20, 21]
    for i in range(32):
        angle = 2 * math.pi * (i + 0.5) / 32
        for table, exact in ((model.ROTATOR_COS, 21 * math.cos(angle)),
                             (model.ROTATOR_SIN, 21 * math.sin(angle))):
            assert abs(table[i] - exact) < 0.5
            assert abs(abs(exact - math.floor(exact)) - 0.5) > 0.01, "entry on a half"
    print("rotator table: 32 entries, largest |C| + |S| =",
          int((abs(model.ROTATOR_COS) + abs(model.ROTATOR_SIN)).max()))


def test_hand_values():
    # I = 7, Q = 0 in sector 0 (C 21, S 2): (147 + 8) / 16 and (-14 + 8) / 16, floored
    assert [int(x) for x in model.rotate(7, 0, 0)] == [9, -1]
    # I = Q = -8 in sector 3 (C 16, S 13)
    assert [int(x) for x in model.rotate(-8, -8, 3 << 19)] == [-14, -1]
    # only theta[23:19] selects the sector
    assert [int(x) for x in model.rotate(-8, -8, (3 << 19) | 0x7FFFF)] == [-14, -1]


def test_split_sample():
    i_in, q_in = model.split_sample(np.array([0x8F, 0x70, 0x17]))
    assert i_in.tolist() == [-8, 7, 1]
    assert q_in.tolist() == [-1, 0, 7]


def test_saturation_and_range():
    assert model.saturate(np.array([-40, -16, -15, 0, 15, 16, 40])).tolist() == \
        [-15, -15, -15, 0, 15, 15, 15]

    # every sample in every sector, before saturation
    values = np.arange(-8, 8)
    i_in, q_in, sector = np.meshgrid(values, values, np.arange(32), indexing="ij")
    c = model.ROTATOR_COS[sector]
    s = model.ROTATOR_SIN[sector]
    raw_i = np.floor_divide(i_in * c + q_in * s + 8, 16)
    raw_q = np.floor_divide(q_in * c - i_in * s + 8, 16)
    low = int(min(raw_i.min(), raw_q.min()))
    high = int(max(raw_i.max(), raw_q.max()))
    print(f"rotator output before saturation: {low} to {high}")
    assert low >= -model.SAMPLE_LIMIT and high <= model.SAMPLE_LIMIT
    out_i, out_q = model.rotate(i_in, q_in, sector << 19)
    assert np.array_equal(out_i, raw_i) and np.array_equal(out_q, raw_q)


def test_accumulator_headroom():
    # 131,072 full-scale products fit a 22-bit signed accumulator
    assert model.SAMPLE_LIMIT * model.EPOCH_MAX < 1 << (model.ACC_BITS - 1)
