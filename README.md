# Katahdin-OLC

Katahdin-OLC is a four-channel open-loop GNSS reflectometry correlator for IHP
SG13G2 at 117.5 MHz. Each channel wipes the carrier off a stream of 4-bit
complex samples with a model-steered NCO and correlates the result with a
code replica at 48 delays. The channel partition `olc_chan` is hardened once
and placed four times. The top `olc_top` holds the residual histories, the
model, the register ring's first node and the readout.

<img src="runs/release-7/olc_top_final.png" width="360" alt="olc_top after routing">

*Release 1.4's routed top (run release-7), with the four 512x32 history
memories along the strip's north edge and the partitions below.*

## Status

Release 1.4 is commit c663a8d, built from a clean checkout in run release-7
(`runs/release-7.rst`). Both levels give SIGNOFF PASS, recorded (30
passed each) and under `--release` (31 passed each), every own check of
`make signoff` passes, `clock_spread` included, and the hand-off views
read back. The design is
signed off. One release target is open: the top's clock network draws
11.12 mW at typical against release 1.4's bar of at most 9.16 mW. The
top's power, 223.5 mW, is now below release 1.1's bar of 224.2 mW, which
release 1.3 missed. Figures are release-7's unless a run is named, with
release 1.3's (run release-6) in brackets where they moved. Setup is at
slow_1p08V_125C, hold at fast_1p32V_m40C, and pairs are partition, top.

Release 1.4 keeps release 1.3's clock tree and cuts its power (the plan,
section Top clock tree, subsection Power of the tree). Run power-1 split
the top's clock power by role: the builder's delay chains, all
`sg13g2_buf_16` in release 1.3, drew 2.01 mW of 12.10 mW. The tree step
now rebuilds each chain from the smallest buffers that keep its delay
within 0.03 ns, and they draw 0.96 mW. The top's scan chains run out from
their ports and back, so no scan port is more than 491 um from its chain's
end flop (2,389 um in release 1.3). The figures below are from commit
c663a8d and run release-7. The partition is release 1.3's byte for byte. The
RTL, the outline, the ports, pins and pin order, the constraints and the
testbench are release 1.3's.

| Target | Specification | Release 1.4 | Run | State |
|---|---|---|---|---|
| `clk` setup | 8.51 ns at slow with OCV, 0.25 ns uncertainty | +0.361, +0.354 ns, flat +0.354 ns (+0.315) | release-7 | closed |
| Hold | every corner, 50 ps uncertainty | +0.037, +0.066 ns (+0.063), flat +0.037 ns | release-7 | closed |
| Throughput | one sample per cycle | 117.51 MS/s | release-7 | closed |
| Residual latency at D = 0 | at most 8 cycles | 7 cycles on every channel, 517 at D = 510 | residual-1 | closed |
| Partition utilization | 52% | 52.18% | release-7 | closed |
| Channels between partitions | at most 25 um | 20.00 um | release-7 | closed |
| Hold buffers | under 8% of cell area | 530 (0.66%), 1,203 (1.06%) (949, 0.84%) | release-7 | closed |
| Static IR drop | 3% per rail, 1.5% per level | VDD 0.070% + 0.520%, VSS 0.045% + 0.485% | release-7 | closed |
| Approved cells only | no other cell in any netlist | audit passes on 5 netlists | release-7 | closed |
| DRC, LVS | no violation, no waiver | 0 markers (862 rules, and 590 with density), LVS clean | release-7 | closed |
| Density after fill | the kit's rules | Activ 35.85%, GatPoly 23.54%, metals 28.44 to 45.90%, 0 markers | release-7 | closed |
| Antennas | no violation | 0 nets, 0 markers in the kit's strict deck | release-7 | closed |
| Slew, load, fanout | Liberty and SDC | 0 pins over, worst slew 0.541 of 0.595 ns (0.536) | release-7 | closed |
| Clock-pin slew | 150 ps at typical | 41.5 ps, 80.9 ps (83.1) | release-7 | closed |
| Scan shift, four-state reset | every chain, no unknown control output | 20 chains of 26,911 cells, pass | release-7 | closed |
| Coverage, mutants | 90% of lines and branches, 85% of mutants | lines 100%, branches 99.6%, 99.5%, mutants 100%, 93.3% | release-7 | closed |
| Flow against sign-off | 10 worst paths within 30 ps | +0.0 ps | release-7 | closed |
| Power, workload at typical | reported | 41.0 mW, 223.5 mW (224.4), clock network 11.12 mW (12.10) | release-7 | reported |

### Release targets

| Target | Limit | Release 1.4 (release-7) | Release 1.3 (release-6) | State |
|---|---|---|---|---|
| 1.1: top `clk` register spread | at most 0.30 ns | 0.228 ns | 0.222 ns | closed |
| 1.1: top `ring_clk` register spread | at most 0.30 ns | 0.228 ns | 0.219 ns | closed |
| 1.1: partition mean against the top's | within 0.10 ns | 0.044 ns slow, 0.056 ns fast | 0.049, 0.044 ns | closed |
| 1.1: history memory clock lead | 0.50 +/- 0.10 ns | 0.454 to 0.536 ns | 0.451 to 0.542 ns | closed |
| 1.1: top hold buffers, on scan paths | at most 1,600 and 600 | 1,203 and 194 | 949 and 182 | closed |
| 1.1: slew at a history memory input | at most 0.565 ns | 0.541 ns | 0.536 ns | closed |
| 1.1: top power at typical | below 1.0's 224.2 mW | 223.5 mW | 224.4 mW | closed |
| 1.2: slack with the fill as ground | at least 0 | setup +0.103, +0.214, flat +0.214 ns, hold +0.046 ns or more | +0.103, +0.166, +0.166 ns | closed |
| 1.2: spare cells | a group within 250 um of every register, 1% to 2% of area | 208.0, 219.1 um, 1.54%, 1.38% | the same | closed |
| 1.2: scan link between two flops | at most 1,000 um | 335, 759 um | 335, 893 um | closed |
| 1.2: worst load | at most 90% of its limit | 87.0%, 85.3% | 87.0%, 85.8% | closed |
| 1.3: spread after the tree step, routed, ECO round 1, final | given | `clk` 0.200, 0.232, 0.226, 0.228 ns; `ring_clk` 0.172, 0.302, 0.229, 0.228 ns | `clk` 0.207, 0.317, 0.218, 0.222 ns; `ring_clk` 0.172, 0.217, 0.220, 0.219 ns | given |
| 1.3: metal-only change signed off in full | one trial at each level | not repeated on 1.4 (run spare-eco-3 on 1.3) | SIGNOFF PASS at both levels | closed on 1.3 |
| 1.4: top clock network power at typical | at most 9.16 mW | 11.12 mW | 12.10 mW | **open** |
| 1.4: top clock buffers by kind and role | given | 3,042 buffers: 1,206 `buf_16`, 676 `buf_8`, 664 `buf_4`, 496 `buf_2`; by role in `runs/release-7/clock_roles.txt` | 2,949: 1,342, 613, 648, 346 | given |
| 1.4: tree buffers changed by the ECO rounds' slew repair | 0, or each with its cause | 0 | 0 | closed |
| 1.4: scan port to its chain's end flop | at most 1,000 um | 392, 491 um | 2,389 um at the top | closed |

Open:

- **The top's clock network draws 11.12 mW at typical against release
  1.4's bar of at most 9.16 mW**, after three attempts (run power-1). The
  kept one rebuilds the builder's delay chains from small buffers and took
  0.98 mW off release 1.3's 12.10 mW. What limits it is the clock that runs
  all the time: the trunk, the leaf drivers, the reach chains and the wire
  draw 7.95 mW, sized by the reach rule that holds release 1.3's spread.
  Release 1.2's tree drew 9.16 mW without that rule and missed the `clk`
  spread (0.399 ns). The next lever, the delay chains spaced along the
  trunk, was not tried.
- The models' gated banks still move against the mean between the tree
  step and the routed tree, and the ECO rounds' balancing takes that back.
- A partition pin hung from a rebuilt delay chain can end late, and the
  ECO rounds cannot speed it up: `u_chan3`'s `ring_clk` registers end
  +0.056 ns at fast, within the 0.10 ns (design review, P4). The tree step
  gave 17 register clock pins a slew buffer on slews read before the timer
  caught up with the rebuilt chains (P5).
- Sign-off times without fill. The own check takes the fill as grounded
  metal, and floating fill is not modelled.
- The top's sign-off leaves out the extra rule decks, as releases of over
  10,000 cells do.
- One channel alone reads out 8 lag words in 10 cycles.
- Three mutants are neither caught nor proved equal (olc_chan 94 and 107,
  olc_top 109), and no test patterns were generated. The integration
  notes, section Known weaknesses, give the details.

The release notes of 1.0 to 1.4 with their runs are in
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
test, in 808 s, and at 11cf08c, the record of release 1.4, in 771 s (run
ci-1).

## Sign-off

`make -j2 signoff` builds both levels to filled GDS, ECO rounds included,
runs `signoff run --record` on each and the project's own checks, and fails
on a miss that `signoff/pending` does not list. It took 3 hours 21 minutes
in run release-7, beside one trial run. `make -j2 release` then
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
