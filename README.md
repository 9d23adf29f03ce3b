# Katahdin-OLC

Katahdin-OLC is a four-channel open-loop GNSS reflectometry correlator for IHP
SG13G2 at 117.5 MHz. Each channel wipes the carrier off a stream of 4-bit
complex samples with a model-steered NCO and correlates the result with a
code replica at 48 delays. The channel partition `olc_chan` is hardened once
and placed four times. The top `olc_top` holds the residual histories, the
model, the register ring's first node and the readout.

<img src="runs/release-6/olc_top_final.png" width="360" alt="olc_top after routing">

*Release 1.3's routed top (run release-6), with the four 512x32 history
memories along the strip's north edge and the partitions below.*

## Status

Release 1.3 is commit 0fdaf41, built from a clean checkout in run release-6
(`runs/release-6.rst`). Both levels give SIGNOFF PASS, recorded and under
`--release` (31 passed each), every own check of `make signoff` passes, the clock
check `clock_spread` included, and the hand-off views read back. The
design is signed off. One release target is open: the top's power at
typical, 224.4 mW against release 1.1's bar of staying below 224.2 mW.
Figures are release-6's unless a run is named, with release 1.2's (run
release-4) in brackets where they moved. Setup is at slow_1p08V_125C, hold
at fast_1p32V_m40C, and pairs are partition, top.

Work toward release 1.4 has landed on main after 1.3 but is not yet built
as a release. Run power-1 split the top's clock power by role and changed
the tree step: the builder's delay chains, all `sg13g2_buf_16` and 2.01 mW
of the 12.10 mW, are rebuilt from the smallest buffers that keep their
delay. On a routed trial from release 1.3's placement (trial t3c) the clock
network draws 11.12 mW at typical with sign-off's workload, every clock
target holds (`clk` and `ring_clk` spreads 0.228 ns), and the top's power
is estimated at 223.45 mW. The top's scan chains now start and end near
their ports, so the scan links check holds the port links too: 491 um at
most in that trial, against 2,389 um in release 1.3, whose top fails the
extended check. The residual latency is measured: 7 cycles at D = 0 and 517
at D = 510 (run residual-1).

Release 1.3 builds the top's clock tree as it is routed (the plan, section
Top clock tree). Each tree buffer is sized for the wire it drives, the
ECO's clock slew rule is met before the balancing, and the trunk routes on
Metal4 and Metal5. The `clk` spread is 0.222 ns on the final layout
(0.207 ns at the tree, 0.317 ns routed before the ECO rounds balance it
again), and the ECO rounds' slew repair changed no tree buffer (45
upsized in release 1.2). The partition is release 1.2's
byte for byte. A metal-only change at each level of 1.3 was signed off in
full in a trial of its own (run spare-eco-3).

| Target | Specification | Release 1.3 | Run | State |
|---|---|---|---|---|
| `clk` setup | 8.51 ns at slow with OCV, 0.25 ns uncertainty | +0.361, +0.315 ns, flat +0.315 ns (+0.249) | release-6 | closed |
| Hold | every corner, 50 ps uncertainty | +0.037, +0.063 ns (+0.068), flat +0.037 ns | release-6 | closed |
| Throughput | one sample per cycle | 117.51 MS/s | release-6 | closed |
| Residual latency at D = 0 | at most 8 cycles | 7 cycles on every channel, 517 at D = 510 | residual-1 | closed |
| Partition utilization | 52% | 52.18% | release-6 | closed |
| Channels between partitions | at most 25 um | 20.00 um | release-6 | closed |
| Hold buffers | under 8% of cell area | 530 (0.66%), 949 (0.84%) (1,408, 1.26%) | release-6 | closed |
| Static IR drop | 3% per rail, 1.5% per level | VDD 0.070% + 0.520%, VSS 0.045% + 0.486% | release-6 | closed |
| Approved cells only | no other cell in any netlist | audit passes on 5 netlists | release-6 | closed |
| DRC, LVS | no violation, no waiver | 0 markers (862 rules, and 590 with density), LVS clean | release-6 | closed |
| Density after fill | the kit's rules | Activ 35.86%, GatPoly 23.55%, metals 28.46 to 45.78%, 0 markers | release-6 | closed |
| Antennas | no violation | 0 nets, 0 markers in the kit's strict deck | release-6 | closed |
| Slew, load, fanout | Liberty and SDC | 0 pins over, worst slew 0.536 of 0.595 ns (0.511) | release-6 | closed |
| Clock-pin slew | 150 ps at typical | 41.5 ps, 83.1 ps (108.3) | release-6 | closed |
| Scan shift, four-state reset | every chain, no unknown control output | 20 chains of 26,911 cells, pass | release-6 | closed |
| Coverage, mutants | 90% of lines and branches, 85% of mutants | lines 100%, branches 99.6%, 99.5%, mutants 100%, 93.3% | release-6 | closed |
| Flow against sign-off | 10 worst paths within 30 ps | +0.0 ps | release-6 | closed |
| Power, workload at typical | reported | 41.0 mW, 224.4 mW (221.5), clock network 12.10 mW (9.16) | release-6 | reported |

### Release targets

| Target | Limit | Release 1.3 (release-6) | Release 1.2 (release-4) | State |
|---|---|---|---|---|
| 1.1: top `clk` register spread | at most 0.30 ns | 0.222 ns | 0.399 ns | closed |
| 1.1: top `ring_clk` register spread | at most 0.30 ns | 0.219 ns | 0.222 ns | closed |
| 1.1: partition mean against the top's | within 0.10 ns | 0.049 ns slow, 0.044 ns fast | 0.063, 0.099 ns | closed |
| 1.1: history memory clock lead | 0.50 +/- 0.10 ns | 0.451 to 0.542 ns | 0.418 to 0.549 ns | closed |
| 1.1: top hold buffers, on scan paths | at most 1,600 and 600 | 949 and 182 | 1,408 and 434 | closed |
| 1.1: slew at a history memory input | at most 0.565 ns | 0.536 ns | 0.511 ns | closed |
| 1.1: top power at typical | below 1.0's 224.2 mW | 224.4 mW | 221.5 mW | **open** |
| 1.2: slack with the fill as ground | at least 0 | setup +0.103, +0.166, flat +0.166 ns, hold +0.046 ns or more | +0.103, +0.169, +0.169 ns | closed |
| 1.2: spare cells | a group within 250 um of every register, 1% to 2% of area | 208.0, 219.1 um, 1.54%, 1.38% | the same, 1.39% | closed |
| 1.2: scan link between two flops | at most 1,000 um | 335, 893 um | 335, 487 um | closed |
| 1.2: worst load | at most 90% of its limit | 87.0%, 85.8% | 87.0%, 87.9% | closed |
| 1.3: spread after the tree step, routed, ECO round 1, final | given | `clk` 0.207, 0.317, 0.218, 0.222 ns | 0.367, 0.500, 0.391, 0.399 ns | given |
| 1.3: tree buffers changed by the ECO rounds' slew repair | given, with causes | 0 (the rounds' balancing: `runs/release-6.rst`) | about 40 | given |
| 1.3: metal-only change signed off in full | one trial at each level | SIGNOFF PASS at both levels (run spare-eco-3) | not run | closed |

Open:

- **The top's power at typical, 224.4 mW, misses release 1.1's bar of
  224.2 mW by 0.18 mW.** The clock network draws 12.10 mW against 9.16 mW
  in release 1.2, and the rest of the top draws slightly less. The new tree
  step upsizes tree buffers for their reach: in an estimate without
  workload, 276 more `sg13g2_buf_16` clock buffers than in release 1.2 add
  4.0 mW and the smaller buffers that they replace take 1.4 mW back (run
  release-6). Run power-1 made three attempts after the release. The
  kept one, the delay chains rebuilt from small buffers, brings the clock
  network to 11.12 mW and the top to an estimated 223.45 mW in a routed
  trial. The next release's bar of at most 9.16 mW for the clock network is
  missed: the trunk, leaves, reach chains and wire that run all the time
  draw 8.7 mW of it.
- The models' gated banks still move by up to +0.10 ns against the mean
  between the tree step and the routed tree, over the plan's 0.05 ns, and
  the ECO rounds' balancing takes that back (run release-6).
- The scan ports' links to the chains' end flops reach 2,389 um on release
  1.3's top. The scan links check now holds them to 1,000 um, so that
  layout fails it. The flow on main meets it in run power-1's trials
  (491 um and 459 um).
- Sign-off times without fill. The own check takes the fill as grounded
  metal, and floating fill is not modelled.
- The top's sign-off leaves out the extra rule decks, as releases of over
  10,000 cells do.
- One channel alone reads out 8 lag words in 10 cycles.
- Three mutants are neither caught nor proved equal (olc_chan 94 and 107,
  olc_top 109), and no test patterns were generated. The integration
  notes, section Known weaknesses, give the details.

The release notes of 1.0 to 1.3 with their runs are in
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
and scan checks, the mutant proofs, the credit link and residual latency
tests, and each own check on bad inputs, side by side on about ten cores
(run ci-1). `.ci/run` passed at d049bef in 710 s (12 minutes) on a clean
clone with an empty home and no other run on the machine, at 7fcce5a in
780 s beside a sign-off run, and at cd2a219, with the residual latency
test, in 808 s (run ci-1).

## Sign-off

`make -j2 signoff` builds both levels to filled GDS, ECO rounds included,
runs `signoff run --record` on each and the project's own checks, and fails
on a miss that `signoff/pending` does not list. It took 3 hours 27 minutes
in run release-6, beside two trial runs. `make -j2 release` then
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
