# Commit rules, shadows and the epoch filter

import olc_model as model
import scenario

EPOCHS = [1000 * k for k in range(1, 13)]


def first_epochs(result, chan):
    return [rec.first_epoch for rec in model.records_by_channel(result.records)[chan]]


def test_acceptance_window():
    count = 5
    assert not model.commit_accepted(count, count)
    assert model.commit_accepted(count + 1, count)
    assert model.commit_accepted(count + (1 << 27) - 1, count)
    assert not model.commit_accepted(count + (1 << 27), count)
    assert not model.commit_accepted(count - 1, count)
    # modulo 2^28 near the wrap of the epoch count
    top = (1 << 28) - 1
    assert model.commit_accepted(0, top)
    assert model.commit_accepted(100, top - 10)
    assert not model.commit_accepted(top, top)


def test_late_commit_is_rejected():
    # arrives at cycle 2500, after epoch 2: target 2 is late, nothing loads
    stim = scenario.stimulus(13000, EPOCHS)
    result = scenario.run(stim, [(2500, 2, {0: scenario.config()})])
    assert result.status["late"] and not result.status["pending"]
    assert result.records == []


def test_next_epoch_and_far_target():
    stim = scenario.stimulus(13000, EPOCHS)
    result = scenario.run(stim, [(2500, 3, {0: scenario.config()})])
    assert first_epochs(result, 0)[0] == 3 and not result.status["late"]

    result = scenario.run(stim, [(2500, 2 + (1 << 27) - 1, {0: scenario.config()})])
    assert result.status["pending"] and not result.status["late"]
    assert result.records == []


def test_commit_in_epoch_cycle_counts_before_it():
    stim = scenario.stimulus(13000, EPOCHS)
    result = scenario.run(stim, [(3000, 3, {0: scenario.config()})])
    assert first_epochs(result, 0)[0] == 3


def test_replaced_commit():
    # the second commit replaces the first, whose target never loads
    stim = scenario.stimulus(13000, EPOCHS)
    loads = [(2500, 5, {0: scenario.config()}), (3500, 6, {1: scenario.config()})]
    result = scenario.run(stim, loads)
    assert result.status["replaced"]
    assert first_epochs(result, 0) == []
    assert first_epochs(result, 1)[0] == 6


def test_dropped_commit():
    stim = scenario.stimulus(13000, EPOCHS)
    result = scenario.run(stim, [(None, 5, {0: scenario.config()})])
    assert result.status["dropped"] and result.records == []


def test_staged_set_is_taken_at_the_commit():
    # a shadow write after the commit frame does not reach that commit
    writes = model.config_writes(0, scenario.config(slot_len=2))
    writes.append(model.commit_write(0b0001, 3))
    writes.append((1, 0x02, 5))
    stim = scenario.stimulus(13000, EPOCHS)
    result = model.Block().run(stim, writes, [2500])
    assert [rec.intervals for rec in result.records] == [2] * 4


def test_only_named_channels_load():
    writes = model.config_writes(0, scenario.config()) + model.config_writes(1, scenario.config())
    writes.append(model.commit_write(0b0010, 3))
    stim = scenario.stimulus(13000, EPOCHS)
    result = model.Block().run(stim, writes, [2500])
    assert {rec.chan for rec in result.records} == {1}


def test_register_clamps_and_reads():
    ring = model.Ring()
    lags = model.read_lags()
    checks = [
        ((0, 0x1C, 511), 510), ((0, 0x1C, 0x3FF), 510), ((0, 0x1C, 0x1FE), 510),
        ((0, 0x1C, 0x200), 510), ((0, 0x1C, 0xFFFFFFFF), 510),
        ((0, 0x1C, 3), 3),
        ((1, 0x02, 0), 1), ((1, 0x02, 1025), 1024), ((1, 0x02, 0x7FF), 1024),
        ((1, 0x02, 0x801), 1), ((1, 0x02, 1024), 1024),
        ((1, 0x0B, 0), 1), ((1, 0x0B, 1023), 1023), ((1, 0x05, 0xFFFF), 0x3FF),
        ((1, 0x01, 0xFFFFFFFE), 0),
        ((0, 0x15, 0xFFFFFFFF), 0x1FFF), ((0, 0x14, 0xFFFFFFFF), 0x1F),
        ((0, 0x12, 0xFFFFFFFF), 0xF),
    ]
    for (node, address, data), stored in checks:
        ring.write(node, address, data)
        assert ring.read(node, address, lags) == stored, (node, address, data)
    assert ring.read(0, 0x00, lags) == 0x4F4C4301
    assert ring.read(3, 0x00, lags) == lags | (2 << 8)
    assert ring.read(2, 0x0D, lags) == 0


def test_broadcast_write():
    ring = model.Ring()
    ring.write(7, 0x02, 6)
    assert [ring.read(node, 0x02, 64) for node in range(1, 5)] == [6] * 4
    # a broadcast COMMIT is also a CODE_PHASE write, taken after the staged copy
    ring.write(1, 0x04, 0x11)
    mask, target, staged = ring.write(7, 0x04, 0x10000009)
    assert (mask, target) == (1, 9) and staged[0].code_phase == 0x11
    assert ring.read(1, 0x04, 64) == 0x10000009


def test_epoch_filter():
    strobes = [0, 300, 511, 512, 1023, 140000, 140600]
    stim = scenario.stimulus(141000, strobes)
    result = model.Block().run(stim, [], [])
    assert result.epochs == [0, 512, 140000, 140600]
    assert result.status["epoch_ignored"] == 3
    assert result.status["interval_over"]
    assert result.status["epoch_count"] == 4
