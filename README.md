# Katahdin-OLC

Katahdin-OLC is a four-channel open-loop GNSS reflectometry correlator for IHP
SG13G2 at 117.5 MHz. Each channel wipes the carrier off one stream of 4-bit
complex samples with an NCO that an open-loop model steers and a tracking
residual corrects, and correlates the result against a code replica at 48
delays. The block has two levels: the channel partition `olc_chan`, hardened
once and placed four times, and the top `olc_top`, which holds the four residual
histories, the model, the register ring's first node and the readout.

<img src="runs/route-4/olc_top_final.png" width="360" alt="olc_top after routing">

*The routed top (run route-4): the strip with the four 512x32 history memories
along the north edge, and the four channel partitions below it.*

## Status

The design is **not signed off**. Both levels reach GDS at full size on the
frozen outline. In run route-4 (`runs/route-4.rst`) the top was built again
from its power grid with a strap of each supply down each channel, and
`make signoff` was run as a whole on both levels. The partition `olc_chan`
(route-3's layout, not rebuilt) gives SIGNOFF PASS. The top `olc_top` gives
SIGNOFF FAIL in that run, where grid, IR, LVS and slack failed only on
route-3's pending rows, under which nothing fails any more, and electrical on
a slew miss not yet listed; with the list corrected, a run of those five
checks alone passed grid, IR, LVS and slack and left electrical open. The
top's supply grid is in one piece, DRC reads 0 markers (862 rules), LVS is
clean, IR drop is 0.091% (VDD) and 0.074% (VSS), and setup and hold pass in
both modes at every corner (setup +0.267 ns at slow, hold +0.081 ns at fast). Route-4's
layout missed the Liberty slew limit at the slow corner on one net (7 pins at
2.678 ns against 2.507 ns, driven by `_14591_`, a `sg13g2_nor2b_1`). The ECO
now also repairs nets over their slew limit. With that fix, the top's ECO
rounds and GDS were built again at commit 5df0f60, and sign-off's electrical
and slack checks alone pass on that layout (setup +0.274 ns at slow, hold
+0.081 ns at fast). Its full sign-off has not been run, so the top is not yet
shown SIGNOFF PASS. Every open item stands in `signoff/pending`.

The project's own checks of `make signoff` pass but one: scan shift, the
four-state reset simulation, the cell audit, partition utilization
(51.66%), channels, hold buffers (4.95% at the top), TopMetal2 spacing and
the IR split (0.181% VDD, 0.134% VSS across both levels). Flat timing
fails hold by 0.047 ns at fast at the residual and sample inputs, where the top's own sign-off reads +0.113 ns on
the same path: flat timing takes the top's port budgets against the mean of
every register, the partitions' included, and the top's sign-off against
the top's own registers. Which mean the budgets count is not settled, and
the miss is listed.

The RTL is frozen at commit 7fbb584. The final outline is partition 998.88 x
1,493.10 um and die 4,075.52 x 2,037.76 um at 2:1, derived from route-2's
routed cell areas (see the plan, section RTL freeze and final outline);
route-3 and route-4 are built on it, and both sign-off configurations hold
it as goals.

Not yet checked, or checked in part: the density rules (sign-off's DRC leaves
them out); the kit's stricter antenna deck, run on route-4's top GDS, flags
three gates inside the history memories, whose abstracts carry no antenna
values, at ratios of 200.03 to 201.16 against 200 (the kit's guidance lets up
to 220 stand); IR drop fed from the chip's real supply points (the figures
below feed every top-level TopMetal2 pin). The partition's stages still read
the constraints before the parasitics (route-3's order), which at the top
put the port budgets' reference register 82 ps early at slow; on the
partition's routed database the register so picked lies within 21 ps of the
mean at slow and 3 ps at fast (a probe on route-3's partition with its
SPEF).

Figures come from run route-4 and `make signoff` at commit b846e94: the
top's layout from its power grid on, with the flow at that commit, and the
partition's route-3 layout and views (flow at commit f286db6). Sign-off
figures are at slow_1p08V_125C for setup and fast_1p32V_m40C for hold
unless stated.

| Target | Specification | olc_chan | olc_top | State |
|---|---|---|---|---|
| Clock `clk`, setup | 8.51 ns at slow with OCV, 0.25 ns uncertainty | +0.435 ns (func and shift) | +0.267 ns func, +4.405 ns shift | closed; flat timing +0.072 ns |
| Hold | met at slow and fast, 50 ps uncertainty | +0.045 ns fast, +0.149 ns slow | +0.081 ns fast, +0.199 ns slow | closed in sign-off; open in flat timing (-0.047 ns at fast, inputs) |
| Scan shift mode (25 MHz) | met at every corner | hold +0.073 ns fast | hold +0.092 ns fast | closed |
| Throughput | one sample per cycle (117.5 MS/s) | 117.51 MS/s in `+test=workload` | same bench | closed |
| Residual latency at D = 0 | at most 8 cycles | | 7 cycles (plan) | closed on RTL |
| Partition utilization | 52% | 51.66% routed | | closed (52% +/- 1) |
| Channels between partitions | at most 25 um | | 20.00 um | closed |
| Hold buffers | under 8% of cell area | 0.83% | 4.95% | closed |
| Static IR drop | 3% per rail, 1.5% per level | 0.090% VDD, 0.060% VSS | 0.091% VDD, 0.074% VSS; fed at every TopMetal2 pin | closed |
| Approved cells only | no other cell in any netlist | audit passes | audit passes, assembled too | closed |
| DRC, LVS | no violation, no waiver | 0, clean | 0 (862 rules), LVS clean | closed; density rules not checked |
| Load and slew limits | Liberty and SDC | pass | route-4: slew 7 pins of one net at 2.678 ns at slow (at most 2.507); after the ECO fix (5df0f60) electrical passes in a run of that check alone | closed in a partial run; full sign-off of that layout not run |
| Clock-pin slew | 150 ps at typical | 114.6 ps | 114.7 ps | closed |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | 100% lines, 99.5% branches | closed, in CI |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS | SIGNOFF FAIL in route-4 on four stale rows and the slew miss (rows removed; slew repaired at 5df0f60, shown by electrical and slack alone) | open until a full run |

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

This builds both levels from the netlists to GDS, the ECO rounds included,
runs `signoff run --record` on `signoff/olc_chan.toml`, then on
`signoff/olc_top.toml` (whose LVS takes the partition as clean from the
partition's finished sign-off), and meanwhile runs the project's own
checks: the scan shift simulation of every chain on both final netlists, the
four-state reset simulation, flat timing across the hierarchy at every corner
and mode, the cell audit of every netlist, partition utilization, channels,
hold-buffer share, TopMetal2 spacing on the GDS and the IR drop of both
levels added up. It fails on a miss that `signoff/pending` does not list. In
run route-3 the partition's stages took about 45 minutes; in run route-4 the
top's stages from the power grid on took 126 minutes with its two ECO
rounds, and sign-off took 29 minutes for the partition and 86 for the top.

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
It ends with `make views`, which collects the hand-off views of both levels
in `build/views/` (the top's own LEF, Liberty and SDC are written there), and
`make views-check` reads each of them back (see the integration notes,
section Building the views).
