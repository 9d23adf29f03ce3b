# Katahdin-OLC

Katahdin-OLC is a four-channel open-loop GNSS reflectometry correlator for IHP
SG13G2 at 117.5 MHz. Each channel wipes the carrier off one stream of 4-bit
complex samples with an NCO that an open-loop model steers and a tracking
residual corrects, and correlates the result against a code replica at 48
delays. The block has two levels: the channel partition `olc_chan`, hardened
once and placed four times, and the top `olc_top`, which holds the four residual
histories, the model, the register ring's first node and the readout.

<img src="runs/release-3/olc_top_final.png" width="360" alt="olc_top after routing">

*The routed top (run release-3): the strip with the four 512x32 history
memories along the north edge, and the four channel partitions below it.*

## Status

Release 1.1 is commit 8462aa4. Run release-3 (`runs/release-3.rst`, 26
December 2026) built both levels from a clean checkout at that commit into an
empty build folder with one `make -j2 signoff`, then ran `make -j2 release`,
`make views` and `make views-check`. Both levels gave **SIGNOFF PASS**
recorded and under `--release`, every own check passed, and the views were
read back and passed. Release 1.1 changes only the top's clock tree, its
scan order and its repair: the partition's sign-off figures equal release
1.0's, and sign-off's `[frozen]` check holds the top's ports, pins, pin order
and outline to release 1.0's floorplan.

All eight of release 1.1's clock and repair targets are met on the final
layout, and `signoff/pending` is empty. Release 1.1 is not ready for
tape-out, though: with its fill extracted as ground, the top misses setup at
slow by 0.103 ns on two readout paths (run fill-2, listed under Open below). An earlier build of 1.1, commit
ea52987 (run release-2), missed four of them: it balanced the tree on
placement parasitics only, and routing moved whole gated subtrees. Release
1.1 now balances the clock once more on the routed, extracted wires in both
ECO rounds (runs tree-2 and tree-3).

The RTL is frozen at commit 7fbb584, and the outline is partition 998.88 x
1,493.10 um and die 4,075.52 x 2,037.76 um at 2:1 (see the plan, section RTL
freeze and final outline); both sign-off configurations hold it as goals.
Since release 1.1 each receive FIFO has a registered head, which cuts the
top's worst setup paths, from the FIFO's read pointer to `rdo_data`, in two
(run readout-1). Its bench, mutants and a trial of the top to global routing
pass, and the readout's worst setup at global routing went from +0.605 to
+0.789 ns at slow. It has not been through a full build or sign-off, so the
figures below are release 1.1's.

Every 1.1 figure below comes from release-3 at commit 8462aa4, and every 1.0
figure from release-1 at commit cee7fbb. Setup is at slow_1p08V_125C and hold
at fast_1p32V_m40C unless stated. TNS is 0 wherever WNS is not negative,
which holds in every mode and at every corner in both releases.

### Release 1.1 targets

| Figure (slow unless stated) | 1.0 (release-1) | Target | First 1.1 build (release-2) | 1.1 (release-3) | State |
|---|---|---|---|---|---|
| Top `clk` register arrival spread | 0.649 ns | at most 0.30 ns | 0.413 ns | 0.254 ns | closed |
| Top `ring_clk` register arrival spread | 0.504 ns | at most 0.30 ns | 0.435 ns | 0.260 ns | closed |
| Partition mean against the top's, each clock, slow and fast | within 0.094 ns | within 0.10 ns | 5 of 8 at slow (worst -0.148) | all 8 within 0.043 ns at slow and 0.087 ns at fast | closed |
| History memory clock pins' lead | 0.495 to 0.831 ns | 0.50 ns +/- 0.10 | 0.416 to 0.676 ns | 0.475 to 0.544 ns | closed |
| Top hold buffers | 3,226 (2.94%) | at most 1,600 | 1,137 (1.06%) | 1,049 (0.98%) | closed |
| of those, on scan paths | 2,039 | at most 600 | 8 | 8 | closed |
| Worst slew at a history memory input | 0.589 of 0.595 ns | at most 0.565 ns | 0.533 ns | 0.532 ns (`u_history1` `A_DIN[2]`) | closed |
| Power, workload at typical, top | 224.2 mW, clock network 9.69 mW (4.32%) | lower | 223.5 mW, 9.02 mW (4.03%) | 223.6 mW, clock network 9.07 mW (4.06%) | closed |
| Block size, placed standard cells (`make cell-count`) | partition 23,071 synthesized and 25,420 placed, four times; top 18,312 synthesized and 22,274 placed; 123,954 placed in all (138,824 at the end) | about 79,000 placed cells in the scope (no limit) | the same at placement; 136,950 at the end | the same at placement, 57% over the scope; 136,851 at the end | reported |

The spread is the latest less the earliest register at slow, and the lead
the top's mean less the pin's arrival, both from `make hold-map` on the
final layout with extracted wires. Power is sign-off's workload figure; the
clock network's share is sign-off's clock group over the total.

### Targets of the specification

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

- No release 1.1 target is open. What limits the clock balance: the ECO
  rounds balance on the routed wires by timing each edit before its new
  wires are extracted: in run tree-3 a pad's delay came out up to 0.07 ns from its
  timed value, and a partition pin's fast offset follows its slow one only
  roughly (`u_chan3` `ring_clk` +0.001 ns at slow, +0.087 ns at fast). The
  flow's own view, which leaves `scan_en` free against the functional
  clock, reads -0.123 ns at `SCE` pins of `u_regs` `ring_clk` registers
  whose pads came out (run tree-3); sign-off holds `scan_en` constant in
  both modes.
- The top's sign-off leaves out the extra rule decks, as a release of over
  10,000 cells does. The partition's recorded run ran them (862 rules,
  clean), and they ran clean on route-4's top.
- **Release 1.1 misses setup with the fill.** Sign-off extracts the routed
  databases, which hold no fill. With each level's metal fill added as ground
  and extracted (run fill-2, on release-3's final layouts at 8462aa4), the top
  alone and the flat design miss functional setup at slow by 0.103 ns at
  `u_out_buffer.rdo_data[19]_reg` (and -0.026 ns at `rdo_data[54]_reg`),
  against +0.070 ns without fill. The partition keeps +0.145 ns (+0.397
  without fill), and hold at fast stays met at both levels and flat (moves of
  at most 0.013 ns). See the integration notes, section Fill and density.
- Known weaknesses: the credit loop is 10 cycles for a lag word against an
  8-entry FIFO; three mutants that the bench does not kill are neither proved
  nor tested, and five others are proved equal at their scope's ports
  (`make mutant-proofs`). Of the three, olc_chan 94 (bit 12 of a channel's
  `RECORDS` count) needs 4,096 records, which is at least 2.1 million cycles
  and far beyond the bench's 40 s. olc_top 109 and olc_chan 107 only move
  the cycle in which a channel's status reaches the ring after a reset,
  which the specification leaves free. olc_top 97 is proved equal on both
  clocks, given that no commit reaches a channel before the first frame
  after a ring reset can.
- Release 1.1's scan order by the tree's walk makes some scan links long: the
  longest runs 3,025 um, and the top's worst load, 299.9 fF of 300 at
  `u_model1.u_car.change[6]_reg/Q`, drives a scan link of 1,320 um. The top's
  wire length grew from 2,879 to 3,171 mm. The flow since orders the top's
  chains in columns and keeps 12% of every load limit free; run scan-1, a
  trial from release-3's placement without sign-off, gave links of 551 um at
  most, worst loads of 86.0% (top) and 85.5% (partition), and 2,969 mm of
  wire, but left `u_chan3` `clk` 0.116 ns late at fast against the 0.10 ns
  target (see `runs/scan-1.rst`).
- The top's detailed placement was not repeated exactly once: with the same
  placed-global database, release-2's `4_place` has two cells mirrored
  differently from release-1's. Release-3's databases equal release-2's
  byte for byte up to the top's detailed route, and the partition's from
  synthesis to its final database and views.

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
