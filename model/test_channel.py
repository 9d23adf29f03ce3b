# Lags, slots, overruns and the residual history

import numpy as np

import olc_model as model
import scenario

LAGS = model.read_lags()
EPOCHS = [1000 * k for k in range(1, 16)]


def impulse_stimulus(cycles, at, sample=0x70):
    smp = np.zeros(cycles, dtype=np.int64)
    smp[at] = sample
    return scenario.stimulus(cycles, EPOCHS, smp=smp)


def test_lag_staggering():
    # I = 7, Q = 0 at zero phase rotates to (9, -1)
    at = 3000 + 5
    result = scenario.run(impulse_stimulus(16000, at), [(500, 2, {0: scenario.config()})])
    records = model.records_by_channel(result.records)[0]
    closes = [rec.close_epoch for rec in records]
    first = records[closes.index(3)]
    second = records[closes.index(4)]

    # lag k integrates samples n_e + k to n_(e+1) + k - 1
    for k in range(LAGS):
        inside_first = k >= 6
        assert (int(first.lag_i[k]), int(first.lag_q[k])) == ((9, -1) if inside_first else (0, 0))
        assert (int(second.lag_i[k]), int(second.lag_q[k])) == ((0, 0) if inside_first else (9, -1))
    print(f"impulse at sample {at}: lags 6 to {LAGS - 1} in the slot closed at epoch 3, "
          "lags 0 to 5 in the next")


def test_lag_uses_delayed_chip():
    # one chip per two samples; lag k multiplies sample n by c(n - k)
    cfg = scenario.config(g1_state=0x2D1, g1_init=0x2D1, g1_taps=0x204, g2_taps=0x3A6,
                          code_r=(1 << 39) << 28)
    at = 3500
    result = scenario.run(impulse_stimulus(16000, at), [(500, 2, {0: cfg})])
    record = [rec for rec in result.records if rec.chan == 0 and rec.close_epoch == 4][0]
    chips, _ = model.code_steps(cfg, 2000)
    for k in range(LAGS):
        chip = chips[(at - k - 2000) // 2]
        assert int(record.lag_i[k]) == (-9 if chip else 9)
        assert int(record.lag_q[k]) == (1 if chip else -1)


def test_slot_boundaries():
    # every valid sample rotates to I' = 9, so each lag sums 9 per sample
    stim = scenario.stimulus(16000, EPOCHS, smp=0x70)
    result = scenario.run(stim, [(500, 2, {0: scenario.config(slot_len=3)})])
    records = model.records_by_channel(result.records)[0]
    assert [rec.first_epoch for rec in records] == [2, 5, 8, 11]
    assert [rec.close_epoch for rec in records] == [5, 8, 11, 14]
    assert [rec.intervals for rec in records] == [3, 3, 3, 3]
    assert [rec.slot for rec in records] == [0, 1, 2, 3]
    assert [rec.sequence for rec in records] == [0, 1, 2, 3]
    assert not any(rec.short or rec.res_invalid or rec.overruns for rec in records)
    # the sweep at the load epoch stores nothing
    assert records[0].lag_i.tolist() == [9 * 3000] * LAGS
    header = records[1].words()[0]
    assert header >> 62 == 0 and (header >> 59) & 7 == 1 and (header >> 48) & 0x7FF == 3
    assert (header >> 40) & 0xFF == 1 and (header >> 24) & 0xFFFF == 5


def test_slot_numbers_wrap():
    epochs = [600 * k for k in range(1, 14)]
    stim = scenario.stimulus(9000, epochs)
    result = scenario.run(stim, [(100, 2, {1: scenario.config()})])
    records = model.records_by_channel(result.records)[1]
    assert [rec.slot for rec in records] == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2]
    assert [rec.sequence for rec in records] == list(range(11))


def test_short_slot_and_disable():
    stim = scenario.stimulus(16000, EPOCHS, smp=0x70)
    loads = [(500, 2, {0: scenario.config(slot_len=3), 1: scenario.config(slot_len=3)}),
             (5500, 7, {0: scenario.config(slot_len=4), 1: scenario.config(enable=0)})]
    result = scenario.run(stim, loads)
    chan0, chan1 = model.records_by_channel(result.records)[:2]

    # the reload at epoch 7 closes the slot opened at 5 after two intervals
    assert [(r.first_epoch, r.close_epoch, r.intervals, r.short) for r in chan0] == \
        [(2, 5, 3, False), (5, 7, 2, True), (7, 11, 4, False), (11, 15, 4, False)]
    assert chan0[1].words()[0] & 0xF == 0b0010
    assert chan0[1].lag_i.tolist() == [9 * 2000] * LAGS

    # a disable closes the open slot the same way and opens none
    assert [(r.first_epoch, r.close_epoch, r.intervals, r.short) for r in chan1] == \
        [(2, 5, 3, False), (5, 7, 2, True)]
    assert result.chan_status[1]["running"] is False


def test_overrun():
    # slot 0's storage stays busy until cycle 12,567, so the slot that
    # should open at epochs 10, 11 and 12 is dropped three times
    def readout(chan, sequence, ready):
        return ready + 9500 if sequence == 0 else ready

    stim = scenario.stimulus(16000, EPOCHS, smp=0x70)
    result = scenario.run(stim, [(500, 2, {0: scenario.config()})], readout=readout)
    records = model.records_by_channel(result.records)[0]
    assert [rec.first_epoch for rec in records] == [2, 3, 4, 5, 6, 7, 8, 9, 13, 14]
    assert [rec.slot for rec in records] == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1]
    assert [rec.sequence for rec in records] == list(range(10))
    assert [rec.overruns for rec in records] == [0] * 8 + [3, 0]
    assert (records[8].words()[0] >> 4) & 0xF == 3
    assert result.chan_status[0]["overruns"] == 3


def test_overrun_count_saturates_in_header():
    stim = scenario.stimulus(30000, [1000 * k for k in range(1, 29)])
    result = scenario.run(stim, [(500, 2, {0: scenario.config()})],
                          readout=lambda chan, sequence, ready: ready + 23500 if sequence == 0 else ready)
    records = model.records_by_channel(result.records)[0]
    assert records[8].overruns == 15
    assert (records[8].words()[0] >> 4) & 0xF == 15
    assert result.chan_status[0]["overruns"] == 17


def test_history_delay():
    # residual steps to half a cycle at cycle 4000; with zero rates theta is the residual
    for delay in (0, 1, 2, 510):
        stim = scenario.stimulus(8000, EPOCHS[:7])
        stim.res_valid[2, [100, 4000]] = 1
        stim.res_data[2, 4000] = 1 << 23
        stim.res_data[2, 4001:4100] = 0x123456
        result = scenario.run(stim, [(500, 2, {2: scenario.config(delay=delay)})])
        theta = result.signals[2].theta
        assert theta[4000 + delay - 1] == 0 and theta[4000 + delay] == 1 << 23
        assert theta[4100 + delay] == 1 << 23, "data without valid must be ignored"


def test_history_invalid_window():
    # D = 510 loaded at cycle 10: samples 10 to 509 see no residual yet
    epochs = [10, 600, 1200, 1800]
    stim = scenario.stimulus(2500, epochs)
    result = scenario.run(stim, [(0, 1, {3: scenario.config(delay=510)})])
    sig = result.signals[3]
    assert not sig.res_ok[509] and sig.res_ok[510]
    records = model.records_by_channel(result.records)[3]
    assert [rec.res_invalid for rec in records] == [True, False, False]
    assert records[0].words()[0] & 1 == 1
    assert result.status["history_filled"][3]


def test_model_rates_follow_ticks():
    # the rate changes every 1,024 samples from the load sample on
    r = (5 << 20) << 28
    cfg = scenario.config(car_r=r, car_d=3 << 28, car_a=1 << 8)
    stim = scenario.stimulus(8000, EPOCHS[:7])
    result = scenario.run(stim, [(500, 2, {0: cfg})])
    sig = result.signals[0]
    assert sig.car_rate[1999] == 0
    ticks = model.tick_rates(r, 3 << 28, 1 << 8, 5)
    for j in range(5):
        assert set(sig.car_rate[2000 + 1024 * j:2000 + 1024 * (j + 1)].tolist()) == {ticks[j]}

    # theta is p[39:16] with the phase linear within a tick
    assert sig.theta[2000] == 0
    assert sig.theta[2000 + 1024] == (1024 * ticks[0]) >> 16
    assert sig.theta[2000 + 2048 + 7] == (1024 * (ticks[0] + ticks[1]) + 7 * ticks[2]) >> 16
