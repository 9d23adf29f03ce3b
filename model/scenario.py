# Small scenarios for the model tests

import numpy as np

import olc_model as model


def stimulus(cycles, epochs, smp=0x00, smp_valid=1):
    """Stimulus with the given strobes, a fixed or per-cycle sample and no residuals."""
    strobe = np.zeros(cycles, dtype=np.int64)
    strobe[list(epochs)] = 1
    samples = np.broadcast_to(np.asarray(smp, dtype=np.int64), (cycles,)).copy()
    valid = np.broadcast_to(np.asarray(smp_valid, dtype=np.int64), (cycles,)).copy()
    zeros = np.zeros((4, cycles), dtype=np.int64)
    return model.Stimulus(samples, valid, strobe, zeros.copy(), zeros.copy())


def config(**fields):
    """Enabled channel with a constant chip of 0 (+1) and zero rates."""
    cfg = model.ChannelConfig(enable=1, slot_len=1, code_len=1023)
    for name, value in fields.items():
        setattr(cfg, name, value)
    return cfg


def run(stim, loads, lags=None, readout=None):
    """loads: (arrival cycle, target epoch, {chan: config}) in arrival order."""
    writes = []
    arrivals = []
    for arrival, target, configs in loads:
        mask = 0
        for chan, cfg in configs.items():
            writes += model.config_writes(chan, cfg)
            mask |= 1 << chan
        writes.append(model.commit_write(mask, target))
        arrivals.append(arrival)
    return model.Block(lags, readout).run(stim, writes, arrivals)
