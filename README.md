# Katahdin-OLC

Katahdin-OLC is a four-channel open-loop GNSS reflectometry correlator for IHP
SG13G2 at 117.5 MHz. Each channel wipes the carrier off one stream of 4-bit
complex samples with an NCO that an open-loop model steers and a tracking
residual corrects, and correlates the result against a code replica at 48
delays. The block has two levels: the channel partition `olc_chan`, hardened
once and placed four times, and the top `olc_top`, which holds the four residual
histories, the model, the register ring's first node and the readout.

<img src="runs/route-2/olc_top_final.png" width="360" alt="olc_top after routing">

*The routed top (run route-2): the strip with the four 512x32 history memories
along the north edge, and the four channel partitions below it.*

## Status

The design is **not signed off**. Both levels reach GDS at full size (run
route-2). The partition `olc_chan` gives SIGNOFF PASS. The top `olc_top` is
open on two items of sign-off, one output over its load limit (360 fF
against 300 fF) and one clock pin over the slew limit at typical (150.8 ps
against 150 ps), and two of the project's own checks miss: partition
utilization (49.96% against 52%) and flat timing (1 ps of hold at the fast
corner on one endpoint). Every open item stands in `signoff/pending`. The
own checks were run one by one on the route-2 views with their make targets;
`make signoff` as a whole has not yet been run from a clean checkout.

The RTL is frozen at commit 7fbb584. The final outline (partition 998.88 x
1,493.10 um, die 4,075.52 x 2,037.76 um at 2:1) is derived from route-2's
routed cell areas and set in the flow, but route-2 itself stands on the trial
outline (partition 1,009.44 x 1,530.90 um, die 4,117.76 x 2,058.88 um), so
the utilization miss remains until a run is made on the frozen outline. The
frozen outline stands as goals in both sign-off configurations, which the
route-2 layouts miss and `signoff/pending` lists.

Not yet checked: the density rules (sign-off's DRC leaves them out), the
kit's stricter antenna deck on the top's GDS and antenna cells beside the
partitions' pins (the partition's abstract carries no antenna values), and
IR drop fed from the chip's real supply points (the figures below feed every
top-level TopMetal2 pin).

Figures come from run route-2 (`runs/route-2.rst`), built with the flow at
commits 7fbb584 (up to the routed databases) and 102dd48 (ECO and after).
Sign-off figures are at slow_1p08V_125C for setup and fast_1p32V_m40C for
hold unless stated.

| Target | Specification | olc_chan | olc_top | State |
|---|---|---|---|---|
| Clock `clk`, setup | 8.51 ns at slow with OCV, 0.25 ns uncertainty | +0.363 ns (func and shift) | +0.121 ns func, +3.803 ns shift | closed at both levels |
| Hold | met at slow and fast, 50 ps uncertainty | +0.024 ns fast, +0.065 ns slow | +0.047 ns fast, +0.133 ns slow | closed per level; flat timing -0.001 ns at fast, open |
| Scan shift mode (25 MHz) | met at every corner | hold +0.060 ns fast | hold +0.050 ns fast | closed |
| Throughput | one sample per cycle (117.5 MS/s) | 117.51 MS/s in `+test=workload` | same bench | closed |
| Residual latency at D = 0 | at most 8 cycles | | 7 cycles (plan) | closed on RTL |
| Partition utilization | 52% | 49.97% routed | | open (frozen outline not yet built) |
| Channels between partitions | at most 25 um | | 20.00 um | closed |
| Hold buffers | under 8% of cell area | 0.91% | 3.83% | closed |
| Static IR drop | 3% per rail, 1.5% per level | 0.090% VDD, 0.051% VSS | 0.06% VDD, 0.06% VSS (fed at every TopMetal2 pin) | closed |
| Approved cells only | no other cell in any netlist | audit passes | audit passes, assembled too | closed |
| DRC, LVS | no violation, no waiver | 0, clean | 0, clean | closed (density rules not checked) |
| Load and slew limits | Liberty and SDC | pass | one pin at 360 fF; one clock pin at 150.8 ps (typical) | open at the top |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | 100% lines, 99.5% branches | closed, in CI |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS | SIGNOFF FAIL on clocks and electrical; both are now listed and read OPEN | open |

## What you need

The project is built and checked on a Debian machine with these tools on the
path: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, OpenSTA (`sta`), GNU make, and the `signoff`
command, which is the project's sign-off and is needed to run the tests. The
IHP SG13G2 kit must be installed at `$PDK_ROOT` (`ihp-sg13g2`), and the
OpenROAD flow scripts' platform files at `$FLOW_HOME`, which the flow reads at
run time.

## Test command

```
make test
```

This runs the reference model's unit tests and checks the committed replay
vectors against their generator, tests the cell-list script on good and bad
Liberty files, runs `signoff run --only lock,design,bench,mutants,coverage` at
both levels, synthesizes both levels, audits the netlists against the approved
cell list, takes the partition through global placement, holds it to the
floorplan and scan targets, runs `signoff run --early` on the placed partition
and on the top's synthesized netlist, and shows each of the project's own
sign-off scripts failing on its bad inputs. `.ci/run` calls it.

## Sign-off

```
make signoff
```

This builds both levels from the netlists to GDS, the hold ECO included, runs
`signoff run --record` on `signoff/olc_chan.toml` and then
`signoff/olc_top.toml`, and runs the project's own checks: the scan shift
simulation of every chain on both final netlists, the four-state reset
simulation, flat timing across the hierarchy at every corner and mode, the
cell audit of every netlist, partition utilization, channels, hold-buffer
share, TopMetal2 spacing on the GDS and the IR drop of both levels added up.
It fails on a miss that `signoff/pending` does not list. In run route-2 the
stages took about 45 minutes for the partition and 100 minutes for the top,
and the sign-off runs 25 and 80 minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `olc_pkg.sv` holds the shared sizes |
| `tb/` | the self-checking top-level testbench and its eleven runs, and the four-state reset bench |
| `model/` | the bit-accurate reference model, its unit tests and the replay generator |
| `tests/` | replay vectors and the bad-input cases of the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the per-level settings |
| `scripts/` | the cell-list script, the netlist audit, the floorplan check and the own sign-off checks |
| `signoff/` | sign-off configurations, the locked limits, crossings and the open items (`pending`) |
| `doc/` | the specification, the interface, the design review and integration notes |
| `runs/` | the runs table and a record of each run that decided something |

## Building

`make all` builds both levels to GDS: synthesis, the outline, then for each
level floorplan, scan, power grid, placement, clock tree, global and detailed
route, the hold ECO, fill and the final views (GDS, DEF, netlist, SPEF per
corner; for the partition also its abstract LEF and one Liberty view per
corner). Each stage reads the previous stage's database under `build/`.
`build/` should be a link to a folder outside the checkout. Every stage pins
OpenROAD to six threads, so repeated runs give the same result.
