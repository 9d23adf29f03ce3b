# Katahdin-OLC

Katahdin-OLC is a four-channel open-loop GNSS reflectometry correlator for IHP
SG13G2 at 117.5 MHz. Each channel wipes the carrier off one stream of 4-bit
complex samples with an NCO that an open-loop model steers and a tracking
residual corrects, and correlates the result against a code replica at 48
delays. The block has two levels: the channel partition `olc_chan`, hardened
once and placed four times, and the top `olc_top`, which holds the four residual
histories, the model, the register ring's first node and the readout.

<img src="runs/route-3/olc_top_final.png" width="360" alt="olc_top after routing">

*The routed top (run route-3): the strip with the four 512x32 history memories
along the north edge, and the four channel partitions below it.*

## Status

The design is **not signed off**. Both levels reach GDS at full size on the
frozen outline (run route-3, `runs/route-3.rst`), and `make signoff` was run
as a whole on them. The partition `olc_chan` gives SIGNOFF PASS. The top
`olc_top` is open: its VSS is in two pieces, the partitions' side and the
strip, which meet only at the package (sign-off's grid, IR and LVS checks);
the flow now lays a VSS strap down each channel, which passes the grid
checks on the route-3 floorplan but has not yet been built, so the top must
be built again from its power grid. Setup at the slow corner misses by
0.027 ns on one residual input path (`res2_data[14]` to
`u_capture.cap_res_data[62]_reg/D`, 1 of 16,828 endpoints). When this was written the top's sign-off run had finished every check but DRC: grid, IR and LVS fail on the VSS open, slack is open on that setup miss, and the rest pass.
Every open item stands in `signoff/pending`. The project's own checks of
`make signoff` pass: scan shift, the four-state reset simulation, flat
timing, the cell audit, partition utilization (51.66%), channels, hold
buffers and TopMetal2 spacing; the IR split ran before the levels' sign-off reports existed and read nothing, an ordering fault of `make signoff` that is now mended, and was not run again.

The RTL is frozen at commit 7fbb584. The final outline is partition 998.88 x
1,493.10 um and die 4,075.52 x 2,037.76 um at 2:1, derived from route-2's
routed cell areas (see the plan, section RTL freeze and final outline);
route-3 is built on it, and both sign-off configurations hold it as goals.

Not yet checked, or checked in part: the density rules (sign-off's DRC leaves
them out); the kit's stricter antenna deck was run on the top's GDS of the
first ECO round only, where it flags one gate inside a history memory, whose
abstract carries no antenna values; IR drop fed from the chip's real supply
points (the figures below feed every top-level TopMetal2 pin).

Figures come from run route-3: the partition's ECO and views with the flow
at commit f286db6, the top up to its first ECO round at commit 10ff7fb, and
its second round and GDS at commit a6713d9 (the record names what the
earlier stages ran), and from `make signoff` at commit a6713d9. Sign-off figures are at slow_1p08V_125C
for setup and fast_1p32V_m40C for hold unless stated.

| Target | Specification | olc_chan | olc_top | State |
|---|---|---|---|---|
| Clock `clk`, setup | 8.51 ns at slow with OCV, 0.25 ns uncertainty | +0.435 ns (func and shift) | -0.027 ns func (1 endpoint), +4.427 ns shift | closed in the partition, open at the top |
| Hold | met at slow and fast, 50 ps uncertainty | +0.045 ns fast, +0.149 ns slow | +0.079 ns fast, +0.220 ns slow | closed; flat timing +0.003 ns at fast |
| Scan shift mode (25 MHz) | met at every corner | hold +0.073 ns fast | hold +0.097 ns fast | closed |
| Throughput | one sample per cycle (117.5 MS/s) | 117.51 MS/s in `+test=workload` | same bench | closed |
| Residual latency at D = 0 | at most 8 cycles | | 7 cycles (plan) | closed on RTL |
| Partition utilization | 52% | 51.66% routed | | closed (52% +/- 1) |
| Channels between partitions | at most 25 um | | 20.00 um | closed |
| Hold buffers | under 8% of cell area | 0.83% | 5.61% | closed |
| Static IR drop | 3% per rail, 1.5% per level | 0.090% VDD, 0.060% VSS | VDD passed, VSS not measured (not in one piece); fed at every TopMetal2 pin | open at the top |
| Approved cells only | no other cell in any netlist | audit passes | audit passes, assembled too | closed |
| DRC, LVS | no violation, no waiver | 0, clean | DRC still running when this was written; LVS: VSS open | open at the top |
| Load and slew limits | Liberty and SDC | pass | pass | closed |
| Clock-pin slew | 150 ps at typical | 114.6 ps | 105.8 ps | closed |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | 100% lines, 99.5% branches | closed, in CI |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS | fails on grid, IR and LVS (VSS open); setup open | open |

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
runs `signoff run --record` on `signoff/olc_chan.toml` and
`signoff/olc_top.toml` side by side, and meanwhile runs the project's own
checks: the scan shift simulation of every chain on both final netlists, the
four-state reset simulation, flat timing across the hierarchy at every corner
and mode, the cell audit of every netlist, partition utilization, channels,
hold-buffer share, TopMetal2 spacing on the GDS and the IR drop of both
levels added up. It fails on a miss that `signoff/pending` does not list. In
run route-3 the partition's stages took about 45 minutes and the top's about
100 minutes with its two ECO rounds; sign-off took 33 and over 100 (the top's DRC was still running when this was written)
minutes.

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
