# Katahdin-OLC

Katahdin-OLC is a four-channel open-loop GNSS reflectometry correlator for IHP
SG13G2 at 117.5 MHz. Each channel wipes the carrier off one stream of 4-bit
complex samples with an NCO that an open-loop model steers and a tracking
residual corrects, and correlates the result against a code replica at 48
delays. The block has two levels: the channel partition `olc_chan`, hardened
once and placed four times, and the top `olc_top`, which holds the four residual
histories, the model, the register ring's first node and the readout.

<img src="runs/release-4/olc_top_final.png" width="360" alt="olc_top after routing">

*The routed top of release 1.2 (run release-4): the strip
with the four 512x32 history memories along the north edge, and the four
channel partitions below it.*

## Status

**Release 1.2 is commit c1ad859 (run release-4, `runs/release-4.rst`).**
It was built from a clean checkout into an empty build folder with one `make
-j2 signoff` (26 December 2026, 21:29, to 27 December, 01:33 UTC); `make -j2
release`, `make views` and `make views-check` then ran in the same checkout
and build folder (27 December, 05:52 to 06:43 UTC). Both levels gave **SIGNOFF
PASS** recorded and under `--release` (31 passed each), every own check passed, the timing with the
fill as ground included, the views check passed, and `signoff lock` passes.

One target of release 1.1 is missed: **the top's `clk` register spread,
0.399 ns at slow against 0.30 ns** (1.1: 0.254 ns). Three attempts after
release-4's miss did not reach it: a new tree step (runs clock-1 and
release-5: 0.162 ns at the tree but 0.583 ns on the final layout), a timed
routed balancing in both ECO rounds (run clock-2: 0.410 ns) and far-driving
tree buffers sized before the balancing (run clock-3, a trial after the
release: 0.293 ns routed, 0.395 ns after the ECO rounds). It stands in
`signoff/pending` with its best released figure, 0.399 ns; what limits it is
under Open below. Every other target of 1.2 and of 1.1 is met.

Release 1.2 makes the base layers ready for tape-out and for a metal-only
change. Since release 1.1 (commit 8462aa4, run release-3), which missed setup
at slow by 0.103 ns at the top with its metal fill extracted as ground (run
fill-2), it has:

- a registered head in each receive FIFO (RTL, `rtl/olc_rx_fifo.sv`), which
  cuts the readout paths that missed with the fill, from a FIFO's read
  pointer at the west end to `rdo_data` at the east end, into two register
  stages (run readout-1); the credit loop keeps its length;
- spare cell groups at both levels and a scripted metal-only stage that
  wires them (runs spares-1 and spare-eco-1);
- the top's scan chains ordered in columns of 300 um, and 12% of every load
  limit kept free by every load repair at both levels (run scan-1);
- own checks for the timing with the fill, the spares, and the scan links
  and loads, in `make signoff`;
- the outline held frozen by the flow, since the head registers would have
  moved the outline that the flow derives from the netlists.

The commits after c1ad859 add the metal-only stage (which the flow does not
run), the trials and the documents; the flow on the main line is c1ad859's
with the metal-only stage added.

Every 1.2 figure below comes from release-4 at commit c1ad859, every 1.1
figure from release-3 at commit 8462aa4 and every 1.0 figure from release-1
at commit cee7fbb, unless a run is named. Setup is at slow_1p08V_125C and
hold at fast_1p32V_m40C unless stated.

### Release 1.2 targets

| Figure (slow unless stated) | 1.1 (release-3) | Target | 1.2 (release-4) | State |
|---|---|---|---|---|
| Func setup with the fill as ground: partition, top, flat | +0.145, -0.103, -0.103 ns (run fill-2) | at least 0 | +0.103, +0.169, +0.169 ns | closed |
| Func and shift hold at fast with the fill as ground: partition, top, flat | +0.046 and +0.046, +0.067 and +0.067, +0.052 and +0.052 ns (run fill-2) | at least 0 | +0.046 and +0.046, +0.057 and +0.057, +0.021 and +0.021 ns | closed |
| Spare groups, each level | none | every register within 250 um of a group | partition 32 groups, farthest register 208.0 um; top 40 groups, 219.1 um | closed |
| Spare cell area, each level | 0 | 1% to 2% of the level's cell area | partition 8,941 um2 (1.54%), top 11,177 um2 (1.39%) | closed |
| Partition utilization, spares included | 51.62% | 52% +/- 1 | 52.18% | closed |
| Longest scan link between two flops, each level | partition 320 um, top 3,025 um | at most 1,000 um | partition 335 um, top 487 um | closed |
| Worst load against its limit, each level | partition 298.8 of 300 fF, top 299.9 of 300 fF | at most 90% | partition 261.0 fF (87.0%), top 263.7 fF (87.9%) | closed |
| Top `clk` register arrival spread | 0.254 ns | at most 0.30 ns | 0.399 ns (release-5: 0.583 ns; run clock-2: 0.410 ns) | **open** |
| Top `ring_clk` register arrival spread | 0.260 ns | at most 0.30 ns | 0.222 ns | closed |
| Partition mean against the top's, each clock | within 0.043 ns at slow, 0.087 ns at fast | within 0.10 ns | within 0.063 ns at slow, 0.099 ns at fast (8 of 8) | closed |
| History memory clock pins' lead | 0.475 to 0.544 ns | 0.50 ns +/- 0.10 | 0.418 to 0.549 ns | closed |
| Top hold buffers | 1,049 (0.98%) | at most 1,600 | 1,408 (1.26%) | closed |
| of those, on scan paths | 8 | at most 600 | 434 | closed |
| Worst slew at a history memory input | 0.532 ns | at most 0.565 ns | 0.511 ns (`u_history1` `A_ADDR[6]`) | closed |
| Power, workload at typical, top | 223.6 mW | reported | 221.5 mW, clock network 9.16 mW (4.13%); spare cells 0.5 uW of leakage in all (their inputs are tied) | reported |

The spread is the latest less the earliest register at slow, and the lead
the top's mean less the pin's arrival, both from `make hold-map` on the
final layout with extracted wires. The fill figures are the own check
`make target-check-fill-timing`, and sign-off's own figures stay those
without fill (table below). A scan link is measured between the centres of
two neighbouring flops of a chain; the links from the scan ports to the
first and last flops are not held to the limit and reach 2,428 um at the
top (392 um in the partition). The spare power is the spare cells' leakage
at typical, read with OpenSTA from each level's final netlist.

### Timing without fill

| Figure | 1.1 (release-3) | 1.2 (release-4) |
|---|---|---|
| Partition setup, func and shift: slow, typ, fast | +0.397, +1.881, +2.694 ns | +0.361, +1.864, +2.685 ns |
| Partition hold, func: fast, typ, slow; shift fast | +0.039, +0.066, +0.090; +0.047 ns | +0.037, +0.081, +0.133; +0.046 ns |
| Top setup, func: slow, typ, fast; shift slow | +0.070, +1.761, +2.099; +4.701 ns | +0.249, +1.180, +1.707; +4.771 ns |
| Top hold, func: fast, typ, slow; shift fast | +0.070, +0.139, +0.213; +0.070 ns | +0.068, +0.106, +0.146; +0.068 ns |
| Flat setup, func slow; hold, func and shift fast | +0.070; +0.039, +0.051 ns | +0.249; +0.037, +0.054 ns |
| Partition power, workload at typical | 41.6 mW | 41.0 mW |

### Targets of the specification in release 1.1

This table holds release 1.1's figures (run release-3); release-4's timing
is in the tables above.

| Target | Specification | olc_chan (1.0 and 1.1) | olc_top 1.1 (1.0) | State |
|---|---|---|---|---|
| Clock `clk`, setup | 8.51 ns at slow with OCV, 0.25 ns uncertainty | +0.397 ns func and shift; +1.881 typ, +2.694 fast | +0.070 ns func (+0.092), +4.701 shift (+5.041); +1.761 typ (+1.829), +2.099 fast (+2.140) | closed |
| Hold | met at every corner, 50 ps uncertainty | +0.039 fast, +0.066 typ, +0.090 slow (func); +0.047 fast (shift) | +0.070 fast (+0.063), +0.139 typ (+0.115), +0.213 slow (+0.171) func; +0.070 fast (+0.063) shift | closed |
| Flat timing across the levels | every path, both levels' trees and parasitics | | setup +0.070 ns (+0.092) slow, hold +0.039 ns (+0.039) fast func, +0.051 ns (+0.051) shift | closed |
| Throughput | one sample per cycle (117.5 MS/s) | 117.51 MS/s in `+test=workload` | same bench | closed |
| Residual latency at D = 0 | at most 8 cycles | | 7 cycles (plan) | closed on RTL |
| Partition utilization | 52% | 51.62% routed | | closed (52% +/- 1) |
| Channels between partitions | at most 25 um | | 20.00 um | closed |
| Hold buffers | under 8% of cell area | 493, 0.62% | 1,049, 0.98% (3,226, 2.94%) | closed |
| Static IR drop | 1.5% per level per rail, 3% in all | 0.076% VDD, 0.064% VSS | 0.526% VDD, 0.491% VSS (same), fed at 100 and 102 strap ends on the die edge | closed |
| Approved cells only | no other cell in any netlist | audit passes | audit passes, assembled too | closed |
| DRC, LVS | no violation, no waiver | 0 (862 rules), clean | 0 (590 rules and the density deck; extra decks left out as at a release), clean | closed |
| Density, after fill | the kit's rules | judged at the top | Activ 35.75%, GatPoly 23.75%, Metal1 to Metal5 37.17 to 45.83%, TopMetal1 28.43%, TopMetal2 39.05%; 0 markers | closed |
| Antennas | no violation; the kit's strict deck up to 220, each with a reason | sign-off 0 nets; strict deck 0 markers | sign-off 0 nets; strict deck 0 markers | closed |
| Load and slew limits | Liberty and SDC | pass | pass; worst slew 0.532 ns (0.589) at a history memory input (at most 0.595); worst load 299.9 of 300 fF | closed |
| Clock-pin slew | 150 ps at typical | 84.5 ps | 98.3 ps (101.0) | closed |
| Power, workload at typical | | 41.6 mW | 223.6 mW (224.2) | |
| Flow's timing against sign-off's | 10 worst setup and hold paths within 30 ps | 0.0 ps | 0.0 ps (0.0) | closed |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | 100% lines, 99.5% branches | closed |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS, release too | SIGNOFF PASS, release too | closed |

Open:

- **The top's `clk` register spread misses: 0.399 ns at slow against
  0.30 ns** (1.1: 0.254 ns), with `ring_clk` at 0.222 ns. What limits it:
  the tree step balances the registers on placement parasitics, and the
  routed wires move whole gated subtrees. In release-4 the tree step ended at
  0.367 ns and the routed tree at 0.500 ns, with the models' large gated
  banks latest. The first ECO round's balancing on the routed wires brought
  it to 0.391 ns, but the same round's clock slew repair upsizes some 40 tree
  buffers that were sized for the estimated wires, which moves their
  subtrees again. Run clock-1's tree step reached 0.162 ns at the tree and
  0.583 ns routed (run release-5): the sum banks of two models hang on one
  sink-cluster `sg13g2_buf_4`, 570 and 270 um from their gates, whose loads
  saw 0.737 ns of slew on the routed wires. Run clock-2 timed the routed
  balancing's pads and ran it in both rounds: 0.410 ns. Run clock-3, a
  trial after the release, sized tree buffers that drive a load over 300 um
  away before the balancing: its routed tree came to 0.293 ns before any
  ECO round (release-4: 0.500 ns), but the first ECO round's clock slew
  repair, which still upsized 24 tree buffers, and one register 990 um from
  its leaf buffer took it back to 0.397 ns, and 0.395 ns after the second
  round. The next step is the slew repair's own rule in the tree step, and
  far registers on leaves of their own.
- The scan links from the scan ports to each chain's first and last flops
  are not held to 1,000 um: at the top they reach 2,428 um (`scan_in[0]`),
  and repair buffers them. The flops' own links are at most 487 um, but 434
  hold buffers now sit on scan paths (8 in 1.1), because short links carry
  little wire delay between leaves whose arrivals differ.
- The partitions' clock means at fast follow the slow balance only roughly:
  `u_chan2` `ring_clk` is +0.099 ns at fast against the 0.10 ns target
  (+0.013 ns at slow). Run scan-1, a trial, had `u_chan3` `clk` at +0.116
  ns at fast.
- The metal-only stage rewires more than its list: the detailed router also
  rerouted 65 other nets, 53 of them clock nets, in the trial on release-4's
  partition (run spare-eco-1). The trial passed sign-off's frozen,
  equivalence, routing, DRC and LVS checks; timing, antenna and the other
  checks did not run on it. The stage stops and writes nothing when a net
  ends over its antenna ratio, since no diode can be added.
- The top's sign-off leaves out the extra rule decks, as a release of over
  10,000 cells does. The partition's recorded run ran them.
- The fill is modelled as grounded metal in the fill timing check, which
  overstates its coupling; floating fill is not modelled. The top alone is
  timed with the partition's views written without fill; the flat design
  includes both levels' fill.
- Known weaknesses: the credit loop is 10 cycles for a lag word against an
  8-entry FIFO (the head register adds one word of room); three mutants that
  the bench does not kill are neither proved nor tested, and five others are
  proved equal at their scope's ports (`make mutant-proofs`). Of the three,
  olc_chan 94 (bit 12 of a channel's `RECORDS` count) needs 4,096 records,
  which is at least 2.1 million cycles and far beyond the bench's 40 s.
  olc_top 109 and olc_chan 107 only move the cycle in which a channel's
  status reaches the ring after a reset, which the specification leaves
  free. olc_top 97 is proved equal on both clocks, given that no commit
  reaches a channel before the first frame after a ring reset can.
- The block is 57% over the plan's scope of about 79,000 placed cells (no
  limit).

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
and on the top's synthesized netlist, proves five mutants that the bench
cannot reach equal to the design at their scope's ports (and shows each proof
failing on a changed copy), and shows each of the project's own sign-off
scripts failing on its bad inputs. `.ci/run` installs what the tests use and
calls it; on a clean clone with an empty home it passed in 31 minutes
("test: 7 passed") at commit 8462aa4, beside run release-3's release
sign-off (29 minutes at 94e7974 on an idle machine).

## Sign-off

```
make -j2 signoff
```

This builds both levels from the netlists to GDS, the ECO rounds included,
and fills each level's GDS (`flow/fill.mk`). It runs `signoff run --record`
on `signoff/olc_chan.toml` as soon as the partition is built, while the top
is still being built. It then checks the top's supply feed list against its
final straps and runs `signoff run --record` on `signoff/olc_top.toml`
(whose LVS takes the partition as clean from the partition's finished
sign-off, and whose DRC runs the kit's density rules on the filled top), and
meanwhile the project's own checks: the scan shift simulation of every chain
on both final netlists, the four-state reset simulation, flat timing across
the hierarchy at every corner and mode, the timing of each level and of the
flat design with the fill extracted as ground, the cell audit of every
netlist, partition utilization, the spare groups, channels, hold-buffer
share, TopMetal2 spacing on the GDS, the kit's strict antenna deck on both
levels' GDS, the scan links and loads at both levels (no link between two
flops of a chain over 1,000 um, no load over 90% of its limit at slow), and
the IR drop of both levels added up. It fails on a miss that `signoff/pending` does not
list. In run release-3 it took 3 hours 14 minutes: the partition 37 minutes
from synthesis to its views, the top 92 minutes from its floorplan to its
final database and 16 minutes of fill and GDS, and the top's sign-off 49
minutes (release-2: 2 hours 38 minutes, without the second balancing).

```
make -j2 release
```

Once `make signoff` has recorded both levels, this runs `signoff run
--release` on both configurations (the release bars, under which nothing may
be open) into `build/signoff/release`, so that the recorded run's reports
stay. `make release-chan` and `make release-top` run one level each.

`make correlation` sets the flow's reading of each level's 10 worst setup and
hold paths beside sign-off's, and `make hold-map` counts the top's hold
buffers by what they protect and compares each partition's register clock
arrival with the top's. `make clock-map` lists every top register's clock
arrival by region, tree level and clock gate, the macro clock pins' hang
points and the scan links against the tree's leaves, with a picture;
`make cell-count` counts each level's cells; `scripts/liberty_diff.py`
compares two timing views of a level; `make start-layout` wrote the start
layout of the top's `[frozen]` check (`signoff/olc_top.start.odb`, a
generated database, committed with its generator `scripts/start_layout.tcl`)
from release 1.0's floorplan.

`make spare-eco SPARE_ECO_LIST=FILE` applies a metal-only change to a
level's final database, such as a spare cell wired into a net, and routes,
checks and times it in a folder of its own; `make spare-eco-gds` also
streams and fills it. The integration notes, section Metal-only changes,
give the list's commands and the sign-off configuration of such a change.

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
route, the hold ECO, filler cells and the final views (GDS, DEF, netlist,
SPEF per corner; for the partition also its abstract LEF and one Liberty view
per corner), and the metal and front-end fill of each level's GDS
(`6_final.gds`). Each stage reads the previous stage's database under
`build/`. `build/` should be a link to a folder outside the checkout. Every
stage pins OpenROAD to eight threads, so repeated runs give the same result.

## Hand-off views

`make views` (the last step of `make all`) collects the views of both levels
in `build/views/olc_chan` and `build/views/olc_top`, or below a folder named
with `VIEWS_DIR`: the filled GDS (the top's with the partition and the kit's
memory layouts merged under one top cell), the abstract LEF, a Liberty view at
slow, typical and fast (each written in a session of its own), the final
netlist, the SPEF of each corner, the SDC of each mode, and for the top the
assembled netlist and the approved cell list. `make views-check` reads each
view back in the tool that consumes it (KLayout, OpenROAD, `sta`, the cell
audit). Nothing of it is committed; the integration notes, section Building
the views, describe each file.
