# Katahdin-OLC

Katahdin-OLC is a four-channel open-loop GNSS reflectometry correlator for IHP
SG13G2 at 117.5 MHz. Each channel wipes the carrier off a stream of 4-bit
complex samples with a model-steered NCO and correlates the result with a
code replica at 48 delays. The channel partition `olc_chan` is hardened once
and placed four times. The top `olc_top` holds the residual histories, the
model, the register ring's first node and the readout.

<img src="runs/release-8/olc_top_final.png" width="360" alt="olc_top after routing">

*Release 1.5's routed top (run release-8), with the four 512x32 history
memories along the strip's north edge and the partitions below.*

## Status

Release 1.5 is commit 801011e, built in run release-8 (`runs/release-8.rst`)
from a clean checkout of commit 4cb0621, whose build inputs are the same.
Both levels give SIGNOFF PASS, recorded (30 passed each) and under
`--release` (31 passed each), every own check of `make signoff` passes,
`clock_spread` included (in a second `make signoff` at 801011e on the same
layouts; the first, at 4cb0621, failed only the strict antenna check), and
the hand-off views read back. The design is
signed off. One net of the top stands on the strict antenna list at 201.45
against the rule's 200 (below). Two release targets are open: the top's
power, 224.6 mW at typical, is above release 1.1's bar of 224.2 mW, and its
clock network draws 11.73 mW against release 1.4's bar of at most 9.16 mW.
Figures are release-8's unless a run is named, with release 1.4's (run
release-7) in brackets where they moved. Setup is at slow_1p08V_125C, hold
at fast_1p32V_m40C, and pairs are partition, top.

Release 1.5 repairs the channel node's commit decode: a broadcast `COMMIT`
frame (node 7) is a commit at every channel that it names, as it already
was at the top, and the hold keeps the `CODE_PHASE` from before the frame
(interface specification, sections Register ring and Commit). On release
1.4 the named channels reported stage missed and loaded their previous
set against the new model. The testbench's `+test=commit` now sends a
broadcast commit naming two channels; it fails on release 1.4's RTL and
all eleven bench runs pass on 1.5's. The partition's RTL changed, so both
levels were laid out again with release 1.4's flow, outline, ports, pins
and pin order, constraints and clock tree step.

| Target | Specification | Release 1.5 | Run | State |
|---|---|---|---|---|
| `clk` setup | 8.51 ns at slow with OCV, 0.25 ns uncertainty | +0.308, +0.241 ns, flat +0.241 ns (+0.361, +0.354) | release-8 | closed |
| Hold | every corner, 50 ps uncertainty | +0.047, +0.064 ns, flat +0.047 ns (+0.037, +0.066, +0.037) | release-8 | closed |
| Throughput | one sample per cycle | 117.51 MS/s | release-8 | closed |
| Residual latency at D = 0 | at most 8 cycles | 7 cycles on every channel, 517 at D = 510 | residual-1 | closed |
| Partition utilization | 52% | 52.17% (52.18%) | release-8 | closed |
| Channels between partitions | at most 25 um | 20.00 um | release-8 | closed |
| Hold buffers | under 8% of cell area | 555 (0.69%), 1,316 (1.16%) (530, 1,203) | release-8 | closed |
| Static IR drop | 3% per rail, 1.5% per level | VDD 0.069% + 0.522%, VSS 0.051% + 0.487% | release-8 | closed |
| Approved cells only | no other cell in any netlist | audit passes on 5 netlists | release-8 | closed |
| DRC, LVS | no violation, no waiver | 0 markers (862 rules, and 590 with density), LVS clean | release-8 | closed |
| Density after fill | the kit's rules | Activ 35.86%, GatPoly 23.54%, metals 28.40 to 45.79%, 0 markers | release-8 | closed |
| Antennas | no violation | 0 nets (router and sign-off), 0 markers in the kit's deck; the strict deck: one net at 201.45, listed with its reason | release-8 | closed |
| Slew, load, fanout | Liberty and SDC | 0 pins over, worst slew 0.519 of 0.595 ns (0.541) | release-8 | closed |
| Clock-pin slew | 150 ps at typical | 37.8 ps, 91.3 ps (41.5, 80.9) | release-8 | closed |
| Scan shift, four-state reset | every chain, no unknown control output | 20 chains of 26,911 cells, pass | release-8 | closed |
| Coverage, mutants | 90% of lines and branches, 85% of mutants | lines 100%, branches 99.6%, 99.5%, mutants 100%, 93.3% | release-8 | closed |
| Flow against sign-off | 10 worst paths within 30 ps | +0.0 ps | release-8 | closed |
| Power, workload at typical | reported | 41.1 mW, 224.6 mW (41.0, 223.5), clock network 11.73 mW (11.12) | release-8 | reported |

### Release targets

| Target | Limit | Release 1.5 (release-8) | Release 1.4 (release-7) | State |
|---|---|---|---|---|
| 1.1: top `clk` register spread | at most 0.30 ns | 0.213 ns | 0.228 ns | closed |
| 1.1: top `ring_clk` register spread | at most 0.30 ns | 0.219 ns | 0.228 ns | closed |
| 1.1: partition mean against the top's | within 0.10 ns | 0.040 ns slow, 0.068 ns fast | 0.044, 0.056 ns | closed |
| 1.1: history memory clock lead | 0.50 +/- 0.10 ns | 0.448 to 0.540 ns | 0.454 to 0.536 ns | closed |
| 1.1: top hold buffers, on scan paths | at most 1,600 and 600 | 1,316 and 180 | 1,203 and 194 | closed |
| 1.1: slew at a history memory input | at most 0.565 ns | 0.519 ns | 0.541 ns | closed |
| 1.1: top power at typical | below 1.0's 224.2 mW | 224.6 mW | 223.5 mW | **open** |
| 1.2: slack with the fill as ground | at least 0 | setup +0.077, +0.127, flat +0.127 ns, hold +0.051 ns or more | +0.103, +0.214, +0.214 ns | closed |
| 1.2: spare cells | a group within 250 um of every register, 1% to 2% of area | 208.8, 220.8 um, 1.54%, 1.38% | 208.0, 219.1 um, 1.54%, 1.38% | closed |
| 1.2: scan link between two flops | at most 1,000 um | 359, 690 um | 335, 759 um | closed |
| 1.2: worst load | at most 90% of its limit | 85.2%, 88.2% | 87.0%, 85.3% | closed |
| 1.3: spread after the tree step, routed, ECO round 1, final | given | `clk` 0.216, 0.330, 0.211, 0.213 ns; `ring_clk` 0.166, 0.236, 0.220, 0.219 ns | `clk` 0.200, 0.232, 0.226, 0.228 ns; `ring_clk` 0.172, 0.302, 0.229, 0.228 ns | given |
| 1.3: metal-only change signed off in full | one trial at each level | not repeated on 1.5 (run spare-eco-3 on 1.3) | not repeated | closed on 1.3 |
| 1.4: top clock network power at typical | at most 9.16 mW | 11.73 mW | 11.12 mW | **open** |
| 1.4: top clock buffers by kind and role | given | 3,086 buffers: 1,299 `buf_16`, 593 `buf_8`, 682 `buf_4`, 512 `buf_2`; by role in `runs/release-8/clock_roles.txt` | 3,042: 1,206, 676, 664, 496 | given |
| 1.4: tree buffers changed by the ECO rounds' slew repair | 0, or each with its cause | 0 | 0 | closed |
| 1.4: scan port to its chain's end flop | at most 1,000 um | 477, 512 um | 392, 491 um | closed |

Open:

- **The top draws 224.6 mW at typical, above release 1.1's bar of
  224.2 mW**, which release 1.4 met at 223.5 mW. On release 1.5's new
  placement the clock network draws 0.61 mW more (its trunk 0.42 mW and
  wire 0.24 mW more) and the memories and partitions 0.5 mW more. No
  attempt at it was made in this release.
- **The top's clock network draws 11.73 mW at typical against release
  1.4's bar of at most 9.16 mW.** Release 1.4's three attempts (run
  power-1) took it from 12.10 to 11.12 mW. What limits it is the clock
  that runs all the time: the trunk, the leaf drivers, the reach chains
  and the wire draw 8.58 mW, sized by the reach rule that holds release
  1.3's spread. Release 1.2's tree drew 9.16 mW without that rule and
  missed the `clk` spread (0.399 ns). The next lever, the delay chains
  spaced along the trunk, was not tried.
- **Waived on the project's own antenna check:** the strict deck reads the
  scan input of `u_history2.read_data[3]_reg` (net
  `u_history2.read_data[9]`) at 201.45 against 200. The router reads
  199.00 and the kit's deck, in sign-off, passes; the net stands in
  `signoff/antenna_allowed.toml` with that reason, under the check's rule
  that lets a marker up to 220 stand with a reason. No diode was added.
- The models' gated banks still move against the mean between the tree
  step and the routed tree, and the ECO rounds' balancing takes that back.
  The routed `clk` spread was 0.330 ns before the ECO rounds.
- A partition pin hung from a rebuilt delay chain can end late, and the
  ECO rounds cannot speed it up: `u_chan3`'s `ring_clk` registers end
  +0.068 ns at fast, within the 0.10 ns (design review, P4). The tree step
  gave 6 register clock pins a slew buffer on slews read before the timer
  caught up with the rebuilt chains (P5).
- Sign-off times without fill. The own check takes the fill as grounded
  metal, and floating fill is not modelled.
- The top's sign-off leaves out the extra rule decks, as releases of over
  10,000 cells do.
- One channel alone reads out 8 lag words in 10 cycles.
- Three mutants are neither caught nor proved equal (olc_chan 94 and 107,
  olc_top 109), and no test patterns were generated. The integration
  notes, section Known weaknesses, give the details.
- The metal-only change lists of runs spare-eco-2 and spare-eco-3
  (`runs/spare-eco-3/`) name cells and nets of release 1.3's layouts, which
  release 1.4's partition kept; they run at commit 0fdaf41, not on release
  1.5's rebuilt layouts. They are outside the build and CI.

The release notes of 1.0 to 1.5 with their runs are in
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
test, in 808 s, at 11cf08c, the record of release 1.4, in 771 s, and at
4cb0621, the commit that release 1.5 was built from, in 821 s beside that
build, and at fb300fd, the record of release 1.5, in 691 s (run ci-1).

## Sign-off

`make -j2 signoff` builds both levels to filled GDS, ECO rounds included,
runs `signoff run --record` on each and the project's own checks, and fails
on a miss that `signoff/pending` does not list. It took 2 hours 49 minutes
in run release-8. `make -j2 release` then
runs `signoff run --release` at both levels into `build/signoff/release`.
`make hold-map`, `clock-map`, `correlation` and `cell-count` report on the
final layouts, and `make spare-eco` applies a metal-only change. A weak
point of the make rules: each partition latency file is written a moment
before the timing view of its session, and its rule names that view as a
prerequisite, so a second `make` after a full build takes it as out of
date and would build the top again from its tree step. Run release-8 gave
the latency files their views' dates (`touch -r`) before its second `make
signoff`.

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
