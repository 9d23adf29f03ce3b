# Katahdin-OLC

Katahdin-OLC is a four-channel open-loop GNSS reflectometry correlator for IHP
SG13G2 at 117.5 MHz. Each channel wipes the carrier off a stream of 4-bit
complex samples with a model-steered NCO and correlates the result with a
code replica at 48 delays. The channel partition `olc_chan` is hardened once
and placed four times. The top `olc_top` holds the residual histories, the
model, the register ring's first node and the readout.

<img src="runs/release-4/olc_top_final.png" width="360" alt="olc_top after routing">

*Release 1.2's routed top (run release-4), with the four 512x32 history
memories along the strip's north edge and the partitions below.*

## Status

Release 1.2 is commit c1ad859, built from a clean checkout in run release-4
(`runs/release-4.rst`). Both levels give SIGNOFF PASS, recorded and under
`--release` (31 passed each), every own check of `make signoff` passes and
the hand-off views read back. The design is signed off, and one release
target is open. Figures are release-4's unless a run is named. Setup is at
slow_1p08V_125C, hold at fast_1p32V_m40C, and pairs are partition, top.

The main line after c1ad859 carries the next release's tree step for the
top (commit 8602fd2), which has not been released. It sizes every tree
buffer for the wire it drives, meets the ECO's clock slew rule before the
balancing, and routes the clock's trunk on Metal4 and Metal5 (the plan,
section Top clock tree). In trials through both ECO rounds without fill or
sign-off (run clock-5), the top's `clk` spread came to 0.216 ns on release
1.2's placement and 0.230 ns on release 1.1's, every clock target of the
own check `clock_spread` was met, and the ECO rounds' clock slew repair
changed no tree buffer. The clock network draws about a quarter more power
in an estimate without workload, which may take the top above release 1.1's
power target.

| Target | Specification | Release 1.2 | Run | State |
|---|---|---|---|---|
| `clk` setup | 8.51 ns at slow with OCV, 0.25 ns uncertainty | +0.361, +0.249 ns, flat +0.249 ns | release-4 | closed |
| Hold | every corner, 50 ps uncertainty | +0.037, +0.068 ns, flat +0.037 ns | release-4 | closed |
| Throughput | one sample per cycle | 117.51 MS/s | release-4 | closed |
| Residual latency at D = 0 | at most 8 cycles | 7 cycles by the plan's pipeline | not measured | closed by design |
| Partition utilization | 52% | 52.18% | release-4 | closed |
| Channels between partitions | at most 25 um | 20.00 um | release-4 | closed |
| Hold buffers | under 8% of cell area | 530 (0.66%), 1,408 (1.26%) | release-4 | closed |
| Static IR drop | 3% per rail, 1.5% per level | VDD 0.070% + 0.519%, VSS 0.045% + 0.485% | release-4 | closed |
| Approved cells only | no other cell in any netlist | audit passes on 5 netlists | release-4 | closed |
| DRC, LVS | no violation, no waiver | 0 markers (862 rules, and 590 with density), LVS clean | release-4 | closed |
| Density after fill | the kit's rules | Activ 35.83%, GatPoly 23.55%, metals 28.41 to 46.01%, 0 markers | release-4 | closed |
| Antennas | no violation | 0 nets, 0 markers in the kit's strict deck | release-4 | closed |
| Slew, load, fanout | Liberty and SDC | 0 pins over, worst slew 0.511 of 0.595 ns | release-4 | closed |
| Clock-pin slew | 150 ps at typical | 41.5 ps, 108.3 ps | release-4 | closed |
| Scan shift, four-state reset | every chain, no unknown control output | 20 chains of 26,911 cells, pass | release-4 | closed |
| Coverage, mutants | 90% of lines and branches, 85% of mutants | lines 100%, branches 99.6%, 99.5%, mutants 100%, 93.3% | release-4 | closed |
| Flow against sign-off | 10 worst paths within 30 ps | +0.0 ps | release-4 | closed |
| Power, workload at typical | reported | 41.0 mW, 221.5 mW | release-4 | reported |

### Release targets

| Target | Limit | Release 1.2 (release-4) | State |
|---|---|---|---|
| 1.1: top `clk` register spread | at most 0.30 ns | 0.399 ns | **open** |
| 1.1: top `ring_clk` register spread | at most 0.30 ns | 0.222 ns | closed |
| 1.1: partition mean against the top's | within 0.10 ns | 0.063 ns slow, 0.099 ns fast | closed |
| 1.1: history memory clock lead | 0.50 +/- 0.10 ns | 0.418 to 0.549 ns | closed |
| 1.1: top hold buffers, on scan paths | at most 1,600 and 600 | 1,408 and 434 | closed |
| 1.1: slew at a history memory input | at most 0.565 ns | 0.511 ns | closed |
| 1.1: top power at typical | below 1.0's 224.2 mW | 221.5 mW | closed |
| 1.2: slack with the fill as ground | at least 0 | setup +0.103, +0.169, flat +0.169 ns, hold +0.021 ns or more | closed |
| 1.2: spare cells | a group within 250 um of every register, 1% to 2% of area | 208.0, 219.1 um, 1.54%, 1.39% | closed |
| 1.2: scan link between two flops | at most 1,000 um | 335, 487 um | closed |
| 1.2: worst load | at most 90% of its limit | 87.0%, 87.9% | closed |

Open:

- **The top's `clk` spread, 0.399 ns at slow against 0.30 ns**, stands in
  `signoff/pending` as its best figure. The routed wires and the ECO's
  clock slew repair move subtrees that the tree step balanced, and three
  attempts did not reach it (runs clock-1 with release-5, clock-2, and
  clock-3, a trial). Run clock-4 traced it to long stages driven by small
  buffers, and the next release's tree step meets it in trials (run
  clock-5).
- The scan ports' links to the chains' end flops are not held to 1,000 um
  and reach 2,428 um at the top.
- Sign-off times without fill. The own check takes the fill as grounded
  metal, and floating fill is not modelled.
- The top's sign-off leaves out the extra rule decks, as releases of over
  10,000 cells do.
- No metal-only change has been through a full sign-off yet. The stage now
  reroutes the nets of its list alone and keeps every clock net's wires
  (run spare-eco-2, trials at both levels on copies of release 1.2), and
  only the stage's own checks and timing ran on those trials.
- `u_chan2` `ring_clk` comes +0.099 ns after the top's mean at fast,
  against 0.10 ns, and one channel alone reads out 8 lag words in 10 cycles.
- Three mutants are neither caught nor proved equal (olc_chan 94 and 107,
  olc_top 109), and no test patterns were generated. The integration
  notes, section Known weaknesses, give the details.

The release notes of 1.0, 1.1 and 1.2 with their runs are in
`doc/release_notes.rst`.

## What you need

Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with numpy and pytest, GNU make and `signoff`, with the
IHP SG13G2 kit at `$PDK_ROOT` and the flow scripts' platform at `$FLOW_HOME`.

## Test command

```
make -j5 --output-sync=target --keep-going test
```

This runs the model's tests, `signoff run --only
lock,design,bench,mutants,coverage` and `--early` at both levels, synthesis
and the audit, the partition through global placement with its floorplan
and scan checks, the mutant proofs, the credit link test, and each own
check on bad inputs, side by side on about ten cores (run ci-1).
`.ci/run` passed at d049bef in 710 s (12 minutes) on a clean clone with an
empty home and no other run on the machine (run ci-1).

## Sign-off

`make -j2 signoff` builds both levels to filled GDS, ECO rounds included,
runs `signoff run --record` on each and the project's own checks, and fails
on a miss that `signoff/pending` does not list. It took 4 hours 3 minutes in
run release-4, on a machine shared with trial runs. `make -j2 release` then
runs `signoff run --release` at both levels into `build/signoff/release`.
`make hold-map`, `clock-map`, `correlation` and `cell-count` report on the
final layouts, and `make spare-eco` applies a metal-only change.

## Building

`make all` builds both levels from synthesis to filled GDS and the views.
Each stage reads the previous one's database under `build/`, best linked to
a folder outside the checkout. OpenROAD runs at eight threads, so that a
build repeats exactly.

## Hand-off views

`make views` collects each level's filled GDS, LEF, Liberty at three
corners, netlist, SPEF and SDC in `build/views`, and `make views-check`
reads each back (integration notes, section Hand-off views).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the four-state reset bench |
| `model/` | the reference model, its tests and the replay generator |
| `tests/` | replay vectors, proofs and the own checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts and per-level settings |
| `scripts/` | cell list, audit, floorplan check and own checks |
| `signoff/` | sign-off configurations, limits and `pending` |
| `doc/` | plan, interface, design review, integration and release notes |
| `runs/` | the runs table and a record of each run |
