Katahdin-OLC release notes
==========================

Katahdin-OLC is released as a whole: the channel partition ``olc_chan``, the
top ``olc_top`` and their hand-off views, built from one commit in a clean
checkout with ``make -j2 signoff`` and then ``make -j2 release``. Each
release below names that commit and the run that built it, and the runs
that led to it or tried to improve on it. The records are in ``runs/``.

The six releases beside each other. Setup is at slow_1p08V_125C and hold
at fast_1p32V_m40C. The spreads, leads and hold buffers are from ``make
hold-map`` on each release's final top, the other figures from sign-off and
the own checks of the same run.

==========================================  ==================  ==================  ==================  ==================  ==================  ==================
Figure                                      1.0                 1.1                 1.2                 1.3                 1.4                 1.5
==========================================  ==================  ==================  ==================  ==================  ==================  ==================
commit                                      cee7fbb             8462aa4             c1ad859             0fdaf41             c663a8d             801011e
run                                         release-1           release-3           release-4           release-6           release-7           release-8
partition setup                             +0.397 ns           +0.397 ns           +0.361 ns           +0.361 ns           +0.361 ns           +0.308 ns
top setup, func                             +0.092 ns           +0.070 ns           +0.249 ns           +0.315 ns           +0.354 ns           +0.241 ns
top setup with the fill as ground           not measured        -0.103 ns           +0.169 ns           +0.166 ns           +0.214 ns           +0.127 ns
                                                                (run fill-2)
partition hold, func                        +0.039 ns           +0.039 ns           +0.037 ns           +0.037 ns           +0.037 ns           +0.047 ns
top hold, func                              +0.063 ns           +0.070 ns           +0.068 ns           +0.063 ns           +0.066 ns           +0.064 ns
top ``clk`` register spread                 0.649 ns            0.254 ns            0.399 ns            0.222 ns            0.228 ns            0.213 ns
top ``ring_clk`` register spread            0.504 ns            0.260 ns            0.222 ns            0.219 ns            0.228 ns            0.219 ns
history memory clock leads                  0.495 to 0.831 ns   0.475 to 0.544 ns   0.418 to 0.549 ns   0.451 to 0.542 ns   0.454 to 0.536 ns   0.448 to 0.540 ns
top hold buffers (on scan paths)            3,226 (2,039)       1,049 (8)           1,408 (434)         949 (182)           1,203 (194)         1,316 (180)
worst slew at a history memory input        0.589 ns            0.532 ns            0.511 ns            0.536 ns            0.541 ns            0.519 ns
longest top scan link between two flops     not measured        3,025 um            487 um              893 um              759 um              690 um
scan cells on the 20 chains                 26,647              26,647              26,911              26,911              26,911              26,911
spare groups, partition and top             none                none                32 and 40           32 and 40           32 and 40           32 and 40
partition utilization                       51.62%              51.62%              52.18%              52.18%              52.18%              52.17%
IR drop of both levels, VDD and VSS         0.602%, 0.554%      0.602%, 0.554%      0.589%, 0.530%      0.591%, 0.531%      0.590%, 0.530%      0.590%, 0.538%
top power, workload at typical              224.2 mW            223.6 mW            221.5 mW            224.4 mW            223.5 mW            224.6 mW
``make -j2 signoff``                        3 h 07 min          3 h 14 min          4 h 03 min, on a    3 h 27 min, beside  3 h 21 min, beside  2 h 49 min
                                                                                    shared machine      two trial runs      a trial run
sign-off, recorded and ``--release``        PASS, both levels   PASS, both levels   PASS, both levels   PASS, both levels   PASS, both levels   PASS, both levels
==========================================  ==================  ==================  ==================  ==================  ==================  ==================

Release 1.5
-----------

Release 1.5 is commit 801011e. Run release-8 built it on 28 and 29
December 2026 from a clean clone of commit 4cb0621, whose build inputs
are the same: the two commits between them change only documents and the
strict antenna list, which no flow stage reads. ``make -j2 signoff`` ran
from 20:05 to 22:54 UTC, then ``make hold-map``, ``make -j2 release``,
``make views``, ``make views-check`` and ``make spare-eco-test`` in the
same checkout and build folder. Both levels gave SIGNOFF PASS recorded (30
passed each) and under ``--release`` (31 passed each). Of the own checks
only ``antenna_strict`` failed, on one net of the top at 201.45 against
200. Commit 801011e lists that net in the strict antenna list with its
reason, and ``make -j2 signoff`` in the same checkout at 801011e, with no
flow stage run, then passed every sign-off run and own check (run
release-8, section Verdicts).

Release 1.5 repairs the channel node's commit decode: a broadcast
``COMMIT`` (node 7) is now a commit at every named channel, as it was at
the top (interface specification, sections Register ring and Commit). The
partition's RTL changed, so both levels were laid out again with release
1.4's flow, outline, ports, pins and pin order and constraints. The
testbench's ``+test=commit`` now sends a broadcast commit; it fails on
release 1.4's RTL and passes on 1.5's.

========================================================  ==========================  ==========================
Figure at slow unless stated                              1.4 (release-7)             1.5 (release-8)
========================================================  ==========================  ==========================
partition setup, hold                                     +0.361, +0.037 ns           +0.308, +0.047 ns
top setup, hold                                           +0.354, +0.066 ns           +0.241, +0.064 ns
``clk`` spread: tree step, routed, ECO round 1, final     0.200, 0.232, 0.226,        0.216, 0.330, 0.211,
                                                          0.228 ns                    0.213 ns
``ring_clk`` spread: the same stages                      0.172, 0.302, 0.229,        0.166, 0.236, 0.220,
                                                          0.228 ns                    0.219 ns
partitions against the top's mean, slow and fast          0.044, 0.056 ns             0.040, 0.068 ns
clock network power, workload at typical                  11.12 mW                    11.73 mW
top power, workload at typical                            223.5 mW                    224.6 mW
========================================================  ==========================  ==========================

Release 1.5 misses two release targets. The top's power at typical is
224.6 mW against release 1.1's bar of staying below 224.2 mW, which
release 1.4 met at 223.5 mW: the clock network draws 0.61 mW more (its
trunk 0.42 mW and wire 0.24 mW more on the new placement) and the
memories 0.5 mW more. The clock network, 11.73 mW, misses release 1.4's
bar of at most 9.16 mW. Neither was worked on in this release.

Not run in release 1.5: the top's extra rule decks, as at every release of
the top, and a metal-only change signed off in full on its layouts (run
spare-eco-3 did that on release 1.3's, at commit 0fdaf41).

Release 1.4
-----------

Release 1.4 is commit c663a8d, built by run release-7 on 28 December 2026
(``make -j2 signoff`` from 00:09 to 03:30 UTC, then ``make hold-map``,
``make -j2 release``, ``make views``, ``make views-check`` and ``make
spare-eco-test`` in the same checkout and build folder). Both levels give
SIGNOFF PASS recorded (30 passed each) and under ``--release``
(31 passed each), and every own check passed, ``clock_spread`` included.

Release 1.4 cuts the top's clock power and keeps release 1.3's clock. The
RTL, the partition, the outline, the ports, pins and pin order, the
constraints and the testbench are release 1.3's, and the partition's
databases equal release 1.3's byte for byte. Against 1.3 it has:

- The tree step rebuilds the builder's delay chains, all
  ``sg13g2_buf_16`` in release 1.3, from the smallest ``sg13g2_buf_2``,
  ``_4`` or ``_8`` that give each chain's delay again within 0.03 ns, puts
  a ``sg13g2_buf_2`` tap ahead of a hang from a rebuilt chain, and takes no
  other pin's hang buffers as a hang point (the plan, section Top clock
  tree, subsection Power of the tree; ``flow/clock_delay.tcl``). Run
  power-1 split the clock power by role and tried three changes.
- The top's scan chains run out from their ports and back in bands of each
  300 um column, and the scan links check holds the port links to
  1,000 um too.
- The residual latency test measures the latency at both ends of the
  programmed delay (run residual-1), and ``make clock-roles`` splits the
  clock network's power by role.

========================================================  ==========================  ==========================
Figure at slow unless stated                              1.3 (release-6)             1.4 (release-7)
========================================================  ==========================  ==========================
clock network power, workload at typical                  12.10 mW                    11.12 mW
top power, workload at typical                            224.4 mW                    223.5 mW
builder delay buffers: cells, power                       162, 2.01 mW                146, 0.96 mW
``clk`` spread: tree step, routed, ECO round 1, final     0.207, 0.317, 0.218,        0.200, 0.232, 0.226,
                                                          0.222 ns                    0.228 ns
``ring_clk`` spread: the same stages                      0.172, 0.217, 0.220,        0.172, 0.302, 0.229,
                                                          0.219 ns                    0.228 ns
partitions against the top's mean, slow and fast          0.049, 0.044 ns             0.044, 0.056 ns
top hold buffers (on scan paths)                          949 (182)                   1,203 (194)
longest scan port link at the top                         2,389 um                    491 um
========================================================  ==========================  ==========================

Release 1.4 meets release 1.1's bar on the top's power, which release 1.3
missed, and misses one target of its own: the clock network draws
11.12 mW against at most 9.16 mW, after three attempts (run power-1). The
trunk, the leaf drivers, the reach chains and the wire draw 7.95 mW of it,
sized by the reach rule that holds release 1.3's spread.

Not run in release 1.4: the top's extra rule decks, as at every release of
the top, and a metal-only change signed off in full on its layouts (run
spare-eco-3 did that on release 1.3's).

Release 1.3
-----------

Release 1.3 is commit 0fdaf41, built by run release-6 on 27 December 2026
(``make -j2 signoff`` from 13:39 to 17:06 UTC, then ``make hold-map``,
``make -j2 release``, ``make views`` and ``make views-check`` in the same
checkout and build folder). Both levels give SIGNOFF PASS recorded (30
passed each) and under ``--release`` (31 passed each), and every own check
passed, the new ``clock_spread`` included.

Release 1.3 builds the top's clock tree as it will be routed, and closes
release 1.2's miss of the ``clk`` spread. The RTL, the partition, the
outline, the ports, pins and pin order and the testbench are release
1.2's, and the partition's databases equal release 1.2's byte for byte.
Against 1.2 it has:

- The top's tree step sizes each tree buffer for the wire it drives (25 um
  per unit of drive, loads beyond a ``sg13g2_buf_16``'s 400 um behind
  chains), meets the ECO's clock slew rule of 0.14 ns before the balancing,
  upsizes the pads and balances again, clusters clock gates within 100 um,
  hangs partition and memory pins from chains of ``sg13g2_buf_16`` and
  routes the trunk on Metal4 and Metal5, estimated with the extraction's
  values (the plan, section Top clock tree; commits c5c7204 and 8602fd2).
  Run clock-4 traced release 1.2's miss to long stages driven by small
  buffers, and run clock-5 tried the step on release 1.2's and release
  1.1's placements.
- The own check ``clock_spread`` in ``make signoff`` holds both spreads,
  each partition's mean at slow and fast and the memory clock leads on the
  final layout.
- The metal-only stage keeps every clock net's wires and fails where one
  differs (run spare-eco-2), and one change at each level of 1.3 was signed
  off in full (run spare-eco-3).
- ``make test`` runs its steps side by side (run ci-1), and a credit link
  test of the receive FIFO joins it (design review R16).

========================================================  ==========================  ==========================
Figure at slow                                            1.2 (release-4)             1.3 (release-6)
========================================================  ==========================  ==========================
``clk`` spread: tree step, routed, ECO round 1, final     0.367, 0.500, 0.391,        0.207, 0.317, 0.218,
                                                          0.399 ns                    0.222 ns
tree buffers upsized by the ECO rounds' slew repair       45                          0
partitions against the top's mean, slow and fast          0.063, 0.099 ns             0.049, 0.044 ns
clock network power, workload at typical                  9.16 mW                     12.10 mW
========================================================  ==========================  ==========================

Release 1.3 misses one release target: the top's power at typical is
224.4 mW against release 1.1's bar of staying below release 1.0's
224.2 mW. The clock network draws 2.94 mW more than in release 1.2 and
the rest of the top slightly less. The rise comes with the new tree step: in an
estimate without workload, 276 more ``sg13g2_buf_16`` clock buffers add
4.0 mW, and the smaller buffers that they replace take 1.4 mW back (run
release-6). No attempt at it was made in this
release.

Not run in release 1.3: the top's extra rule decks, as at every release
of the top.

Release 1.2
-----------

Release 1.2 is commit c1ad859, built by run release-4 on 26 and 27 December
2026 (``make -j2 signoff`` from 21:29 to 01:33 UTC, then ``make -j2
release``, ``make views`` and ``make views-check`` in the same checkout and
build folder). Both levels give SIGNOFF PASS recorded (30 passed each) and
under ``--release`` (31 passed each), and every own check passed. A first
start at commit 0ca062c was stopped in the partition's routing, because the
outline step had derived a larger outline from the new top netlist. Commit
c1ad859 holds the outline frozen.

Release 1.2 makes the base layers ready for a metal-only change and closes
release 1.1's miss with the fill. Against 1.1 it has:

- A registered head in each receive FIFO cuts the readout path from a
  FIFO's read pointer at the west end to ``rdo_data`` at the east end into
  two register stages. The credit loop keeps its length (run readout-1).
- Spare cell groups are placed at both levels, 608 cells in the partition
  and 760 at the top (run spares-1).
- The top's scan chains are ordered in columns of 300 um, and every load
  repair keeps 12% of the load limit free (run scan-1).
- ``make signoff`` runs the own checks ``fill_timing``, ``spares`` and
  ``scan_load``.

The head registers add 264 flops to the top's ``clk`` chains, which grow
from 1,942 to 2,030 flops each.

The release meets every target of the specification and of releases 1.1
and 1.2 but one. The top's ``clk`` register spread is 0.399 ns at slow
against 0.30 ns, and stands in ``signoff/pending`` with that figure. Three
attempts after release-4 did not reach it:

================  ====================================================  ===========================
Run               Change                                                ``clk`` spread, final
================  ====================================================  ===========================
clock-1,          tree step without the builder's late delay            0.162 ns at the tree,
release-5         buffers, pads aimed at the window's middle            0.583 ns final
clock-2           routed balancing with timed pads in both ECO rounds   0.410 ns
clock-3 (trial)   far-driving tree buffers sized before the balancing   0.293 ns routed,
                                                                        0.395 ns after the ECO
                                                                        rounds
================  ====================================================  ===========================

Run release-5 was a full build of commit f9e14e2 and was stopped in the
top's sign-off, since it also missed three other 1.1 targets (6 of 8
partitions within 0.10 ns, a memory clock lead of 0.387 ns, 1,893 hold
buffers). Commit fca2932 took its flow change back out. Run clock-3 ran
after the release and was neither filled nor signed off.

The commits after c1ad859 add the metal-only stage (``make spare-eco``),
which the flow does not run. Run spare-eco-1 tried it twice, the second
time on release-4's partition: one spare inverter pair wired into a net, 0
cells changed, 69 nets rerouted (53 of them clock nets), and sign-off's
frozen, equivalence, routing, DRC and LVS checks passed on the result. No
trial ran at the top.

Not run in release 1.2: the top's extra rule decks, as at every release of
the top.

Release 1.1
-----------

Release 1.1 is commit 8462aa4, built by run release-3 on 26 December 2026.
It changes the top's clock tree, its scan order and its repairs. The RTL,
the partition, the outline, the pins and the testbench are release 1.0's,
and the partition's databases equal release 1.0's byte for byte.

Run tree-1 read release 1.0's top tree sink by sink and tried the tree step
that balances each subtree on placement parasitics. The first build of 1.1,
run release-2 at commit ea52987, met the hold buffer, scan and slew targets
but missed four: ``clk`` spread 0.413 ns, ``ring_clk`` 0.435 ns, 5 of 8
partitions within 0.10 ns at slow, and memory clock leads of 0.416 to 0.676
ns. Runs tree-2 and tree-3 then tried a second balancing on the routed,
extracted wires in the ECO rounds, which release-3 carries. Release-3 met
all eight 1.1 targets.

After the release, run fill-2 timed release-3's layouts with each level's
fill extracted as ground. The top missed setup at slow by 0.103 ns at two
readout registers (+0.070 ns without the fill), which release 1.2 fixes.

Release 1.1 left out the top's extra rule decks and did not time the fill.

Release 1.0
-----------

Release 1.0 is commit cee7fbb, built by run release-1 on 26 December 2026.
It is the first build of both levels whose GDS carries the metal and
front-end fill and whose top sign-off runs the kit's density rules. Both
levels gave SIGNOFF PASS recorded (29 passed each) and under ``--release``
(30 passed each).

The runs before it took the design from its lag count (run synth-1-lags)
and first placement to sign-off: place-1 and place-2 (the strip and the partition's tree), route-1 to
route-4 (routing, the frozen outline, supplies and port budgets), close-1
and close-2 (one ``make signoff`` from a clean checkout and the ECO rounds
mended), and fill-1 (the fill and density rules on route-4's layouts).

Release 1.0 left these for 1.1: the top's ``clk`` registers spread over
0.649 ns at slow, 2,039 of the top's 3,226 hold buffers sat on scan paths,
``u_history1`` ``A_CLK`` led the top's registers by 0.831 ns against 0.50
ns, and the worst slew at a history memory input read 0.589 ns against its
0.595 ns limit. The top's extra rule decks were left out, and the timing
with the fill rested on run fill-1's bound.
