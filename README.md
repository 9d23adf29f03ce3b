# Katahdin-OLC

Katahdin-OLC is a four-channel open-loop GNSS reflectometry correlator for IHP
SG13G2 at 117.5 MHz. Each channel wipes the carrier off one stream of 4-bit
complex samples with an NCO that an open-loop model steers and a tracking
residual corrects, and correlates the result against a code replica at 48
delays. The block has two levels: the channel partition `olc_chan`, hardened
once and placed four times, and the top `olc_top`, which holds the four residual
histories, the model, the register ring's first node and the readout.

<img src="runs/place-2/olc_chan_cts.png" width="240" alt="olc_chan after clock tree synthesis">

*The partition after clock tree synthesis (run place-2): logic above, the two
256x64 lag memories below with the read-modify-write channel between them.*

## Status

The design is **not signed off**. It is at the trial-netlist stage: RTL, bench
and model are complete at full size, and both levels are placed on the designed
floorplan. A first route of the partition (run route-1) reached GDS with no
router markers and no antenna violations, but misses hold by 0.302 ns at the
lag memories' data inputs after extraction. The top is not routed, and the
sign-off run (`make signoff`) has not been done, so the figures below are from
placement or the partition's clock tree unless they name route-1.

Figures come from the runs named in the table, whose records in `runs/` give
the commit of each (place-2 is commit 8e50a18).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock `clk` | 8.51 ns at slow, 1.08 V, 125 C, OCV | partition setup WNS +0.026 ns after its tree (functional mode); top -0.022 ns placed, on two of its own endpoints | place-2 | open (not routed) |
| Hold | met at slow and fast | partition +0.023 ns slow, +0.036 ns fast after its tree; top -0.601 ns at the history memories, no tree yet | place-2 | open |
| Throughput | one sample per cycle (117.5 MS/s) | 117.51 MS/s in `+test=workload` | bench | closed on RTL |
| Residual latency at D = 0 | at most 8 cycles | 7 cycles | plan | closed on RTL |
| Partition utilization | 52% | 51.9% planned, 49.9% after the tree | place-2 | open (checked on the routed partition) |
| Channels between partitions | at most 25 um | 20 um | place-2 | open (checked on the routed top) |
| Hold buffers | under 8% of cell area | 0.69% in the partition | place-2 | open (not routed) |
| Static IR drop | 3% per rail (1.5% per level) | not run | | open |
| Approved cells only | no other cell in any netlist | both synthesized netlists pass the audit | synth | open (later netlists) |
| Partition size | about 17,000 cells (planned) | 21,907 at LAGS = 48 | synth-1-lags | corrected in the plan |
| Top size | about 11,000 cells (planned) | 17,509 | synth-1-lags | corrected in the plan |
| Sign-off | SIGNOFF PASS at both levels | lock, design and bench pass at both levels | bench | open |

## What you need

The project is built and checked on a Debian machine with these tools on the
path: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, GNU make, and the `signoff` command, which is
the project's sign-off. The IHP SG13G2 kit must be installed at `$PDK_ROOT`
(`ihp-sg13g2`), and the OpenROAD flow scripts' platform files at `$FLOW_HOME`,
which the flow reads at run time.

## Test command

```
make test
```

This runs the reference model's unit tests and checks the committed replay
vectors against their generator, tests the cell-list script on good and bad
Liberty files, runs `signoff run --only lock,design,bench` at both levels,
synthesizes both levels, audits the netlists against the approved cell list,
takes the partition through global placement, holds it to the floorplan and
scan targets, and runs `signoff run --early` on the placed partition and on
the top's synthesized netlist. `.ci/run` calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `olc_pkg.sv` holds the shared sizes |
| `tb/` | the self-checking top-level testbench and its eleven runs |
| `model/` | the bit-accurate reference model, its unit tests and the replay generator |
| `tests/` | replay vectors and the bad-input cases of the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the per-level settings |
| `scripts/` | the cell-list script, the netlist audit, the floorplan check |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the specification, the interface, the design review and integration notes |
| `runs/` | the runs table and a record of each run that decided something |

## Building

`make synth`, `make place-chan`, `make cts-chan`, `make place-top` build the
stages in order, each from the previous stage's database under `build/`.
`build/` should be a link to a folder outside the checkout. Every stage pins
OpenROAD to six threads, so repeated runs give the same result.
