release-6: release 1.3
======================

This run built both levels from a clean checkout at commit 0fdaf41 into an
empty build folder with one ``make -j2 signoff``, and then ``make
hold-map``, ``make -j2 release``, ``make views`` and ``make views-check``
in the same checkout. It is release 1.3. Against release 1.2 (commit
c1ad859, run release-4) it has the top's new tree step (the plan, section
Top clock tree; commits c5c7204 and 8602fd2), the own check
``clock_spread`` in ``make signoff``, the metal-only stage that keeps
every clock net's wires (run spare-eco-2), the credit link test and the
parallel ``make test``. The RTL, the partition's flow, the outline, the
ports, pins and pin order and the testbench are release 1.2's.

The checkout was a fresh clone at ``/var/cache/katahdin/rel16_src``, with
``build`` linked to the empty folder ``/var/cache/katahdin/rel16_build``
and an empty home. The machine ran the metal-only trials of run
spare-eco-3 beside it from 14:22 UTC on, at 4 to 6 threads.

.. code-block:: text

   make -j2 signoff        13:39 to 17:06 UTC, 27 December, exit 0 (3 h 27 min)
   make hold-map           17:06 to 17:07, exit 0
   make -j2 release        17:07 to 17:54 UTC, exit 0
   make views              17:07 to 17:13, exit 0
   make views-check        17:13 to 17:19, exit 0
   make correlation final-pictures clock-map cell-count spare-pictures
                           17:54 to 17:56, exit 0

No input of the build changed between the steps: ``make`` ran no flow
stage after ``make signoff``, and each step read the databases that it
wrote. Each release run judged the same build folder and commit as the
recorded run, wrote to ``build/signoff/release``, and passed its
``record`` check on 16 of 16 recorded figures at each level. They left out the extra rule decks at both
levels, as a release of over 10,000 cells does, and the top's took the
partition as clean from its sign-off. ``signoff lock`` in the working
checkout gives LOCK PASS; the clone has no lock folder beside it, so the
runs' own lock check was not applicable. Excerpts:
``release-6/olc_chan_release.txt`` and ``release-6/olc_top_release.txt``.
``make views-check`` passed at both levels (``release-6/views_check.txt``),
``make correlation`` found the flow's and sign-off's 10 worst setup and
hold paths within +0.0 ps at both levels and corners, and ``make
cell-count`` lists the spares apart
(``release-6/cell_count_correlation.txt``): 27,584 standard cells in the
final partition and 28,289 at the top (28,442 in release-4), beside 608
and 760 spare cells.

The per-stage clock maps below ran in the same checkout after ``make
signoff`` (``make clock-map`` on ``5_cts``, ``7_route``, ``7_eco`` and
``9_final`` of the top, each with its own SPEF at slow, and
``scripts/clock_moves.py`` over the four).

Verdicts
--------

===============================  ==========================  ==========================
Run                              olc_chan                    olc_top
===============================  ==========================  ==========================
``signoff run --record``         SIGNOFF PASS (30 passed)    SIGNOFF PASS (30 passed)
``signoff run --release``        SIGNOFF PASS (31 passed)    SIGNOFF PASS (31 passed)
===============================  ==========================  ==========================

Every own check of ``make signoff`` passed, ``clock_spread`` included:

.. code-block:: text

   signoff_all: summary
     PASS  power_feed
     PASS  scan_shift
     PASS  four_state
     PASS  flat_timing
     PASS  fill_timing
     PASS  audit
     PASS  utilization
     PASS  spares
     PASS  channels
     PASS  hold_buffers
     PASS  tm2_spacing
     PASS  antenna_strict
     PASS  scan_load
     PASS  clock_spread
     PASS  olc_chan: SIGNOFF PASS olc_chan: 30 passed; not applicable: lock, rebuilt, levels, record
     PASS  olc_top: SIGNOFF PASS olc_top: 30 passed; not applicable: lock, rebuilt, faults, record
     PASS  ir_split

``signoff/pending`` still held the row ``clock_spread`` in this run; the
check passed, so the row was not used, and the commit after the release
takes it out. Both configurations hold sign-off's ``[frozen]`` check
against the start layouts written from release 1.0's floorplan databases
(ports, pins, pin order and outline), and both passed it. Short excerpts
of both sign-off logs are in ``release-6/olc_chan_signoff.txt`` and
``release-6/olc_top_signoff.txt``.

The partition against release 1.2
---------------------------------

The partition's flow did not change, and every file of the partition's
folder that was compared equals release-4's byte for byte: the netlists,
every stage database from ``2_floorplan.odb`` to ``9_final.odb``, the
DEFs, the LEF, the three timing views and their latency files (MD5 over
the file; a few below). Its extracted SPEF files differ only in their
``*DATE`` line.

=====================  ================================
File                   MD5 in release-4 and release-6
=====================  ================================
``1_synth.v``          82a008dfba70...
``4_place.odb``        0d32f289d6f7...
``5_cts.odb``          19853788eca9...
``6_grt.odb``          510dac8c2a2f...
``7_route.odb``        53b88511b631...
``9_final.odb``        b97554127c91...
``9_final.def``        911980e7a9f9...
``olc_chan.lef``       08f66d57e07a...
``olc_chan_slow.lib``  b6df1254a451...
``olc_chan_fast.lib``  da85af9a8ea4...
``olc_chan_typ.lib``   282177e5c97b...
=====================  ================================

Its filled GDS differs only in the time stamps of its library and
structure headers: ``release-6/gds_same.py`` reads both files record by
record and finds 5,161,021 records in each, 182 headers with other time
stamps and no other record that differs. The same script fails on the
partition's GDS against the top's. The partition's sign-off figures in
``runs/signoff.csv`` are release-4's to the last digit.

At the top, synthesis and the placed DEF (``4_place.def``) equal
release-4's byte for byte. The databases from the scan stage on differ in
8 bytes near the end of the file, which were not looked into, and the tree
step then builds a new tree.

Targets of release 1.3
----------------------

==============================================  ===========================  ===========================
Figure (slow unless stated)                     release-4 (1.2)              release-6 (1.3)
==============================================  ===========================  ===========================
top ``clk`` register spread, final              0.399 ns (missed)            0.222 ns
top ``ring_clk`` register spread, final         0.222 ns                     0.219 ns
``clk`` spread: tree, routed, ECO 1, final      0.367, 0.500, 0.391,         0.207, 0.317, 0.218,
                                                0.399 ns                     0.222 ns
``ring_clk`` spread: the same stages            0.168, 0.290, 0.222,         0.172, 0.217, 0.220,
                                                0.222 ns (run clock-4)       0.219 ns
spread at fast: ``clk``, ``ring_clk``           0.262, 0.127 ns              0.122, 0.109 ns
tree buffers upsized by the ECO rounds'         45                           0
clock slew repair
partitions against the top's mean,              0.063 ns slow, 0.099 fast    0.049 ns slow, 0.044 fast
largest of either clock
history memory clock leads                      0.418 to 0.549 ns            0.451 to 0.542 ns
top hold buffers (on scan paths)                1,408 (434)                  949 (182)
worst slew at a history memory input            0.511 ns                     0.536 ns (u_history1
                                                                             A_ADDR[6])
==============================================  ===========================  ===========================

The spreads and leads are the own check ``clock_spread``
(``release-6/clock_spread.txt``) and ``make hold-map``
(``release-6/hold_map.txt``), which agree to the picosecond. The
per-stage spreads are the clock maps of each stage's database
(``release-6/clock_moves.txt``; the tree stage on placement parasitics
with the flow's clock wire model, the others extracted). The final
database is the second ECO round's with its fill cells; the second round's
own database (``7_eco2.odb``) was not mapped apart. The hold
buffers are the hold map's count: 576 from the tree step, 33 from global
route, 294 from ECO round 1 and 46 from ECO round 2.

Tree buffers that the ECO rounds changed, each with its cause (from
``logs/eco.log`` and ``logs/eco2.log``):

===========  =============================================  ==========================================
Round        Change                                         Cause
===========  =============================================  ==========================================
1 and 2      clock slew repair: 0 buffers upsized, 0        the tree step met the ECO's slew rule
             register clock pins given a buffer, before     before the balancing
             and after the balancing
1            62 of the tree step's ``clk`` pads taken out   the routed wires made those subtrees
             and 2 added, 5 ``ring_clk`` pads taken out     late or early (routed spread 0.317 ns,
                                                            after the round 0.218 ns)
1            7 pads (``sg13g2_buf_8``) ahead of partition   the pins came 0.082 to 0.143 ns early
             clock buffers: ``u_chan0`` to ``u_chan2``      against the top's mean on the routed
             both clocks, ``u_chan3`` ``clk``               wires
1            3 pads ahead of memory clock buffers:          leads of 0.584 to 0.654 ns against the
             ``u_history1`` A and B, ``u_history2`` A       designed 0.500 ns
2            1 pad ahead of ``partition_clock_buffer_7``    ``u_chan3`` ``ring_clk`` -0.074 ns
             (``u_chan3`` ``ring_clk``)                     after round 1
2            1 pad ahead of ``macro_clock_buffer_5``        lead 0.567 ns after round 1
             (``u_history2`` B)
===========  =============================================  ==========================================

The tree step itself upsized 225 tree buffers for their reach and put 27
nets behind chains in its first pass (1 and 2 in its second), upsized 2
buffers for the slew rule before the balancing and 2 after the pads, and
left 13 clock nets beyond their driver's reach, which it reports and does
not stop on. Its two balancing passes put 263 and 77 delay buffers ahead
of early ``clk`` subtrees, and 96 and 14 on ``ring_clk``.

The clock spread by stage
-------------------------

``release-6/clock_moves.txt`` splits each register's move by cause. From
the tree step to the routed tree the ``clk`` registers moved against the
mean move by a standard deviation of 0.044 ns (release-4: 0.097 ns), from
-0.089 to +0.131 ns, on the same cells. Every register's longest stage now
drives under 50 um of wire per unit of drive: 5,027 registers under 25 um
(0.046 ns standard deviation) and 1,063 from 25 to 50 um (0.019 ns). The
largest moves are whole gated banks of the models, which came late once
routed: ``u_model3.u_sum_gate`` (276 registers) by +0.102 ns on average,
``u_model2.u_change_gate`` by +0.099 ns and ``u_model2.u_pending_gate``
by +0.090 ns, against the plan's 0.05 ns. The ECO rounds then took pads out
of those subtrees: from the routed tree to the final layout, the 773
registers behind a pad that the first round took out moved by -0.103 ns on
average, the 130 behind a new pad by +0.122 ns, and the other 5,187 by
+0.012 ns (0.004 ns standard deviation).

.. image:: release-6/clk_move_tree_routed.png
   :width: 720
   :alt: clk registers coloured by their move from the tree step to the routed tree

.. image:: release-6/clock_sinks.png
   :width: 720
   :alt: the top's clk and ring_clk registers coloured by arrival at slow on the final layout

``release-6/clock_sinks.png`` colours the final top's registers by their
arrival less their clock's mean, from -0.35 ns (blue) to +0.35 ns (red).

Timing
------

=============================================  ===============================  ===============================
Figure                                         release-4 (1.2)                  release-6 (1.3)
=============================================  ===============================  ===============================
partition setup, func: slow, typ, fast         +0.361, +1.864, +2.685 ns        the same
partition hold, func: fast, typ, slow          +0.037, +0.081, +0.133 ns        the same
top setup, func: slow, typ, fast               +0.249, +1.180, +1.707 ns        +0.315, +1.275, +1.795 ns
top hold, func: fast, typ, slow; shift fast    +0.068, +0.106, +0.146; +0.068   +0.063, +0.112, +0.184; +0.070 ns
flat setup, func slow; shift slow              +0.249 ns                        +0.315, +4.136 ns
flat hold, func and shift fast                 +0.037, +0.054 ns                +0.037, +0.058 ns
with the fill as ground, setup: partition,     +0.103, +0.169, +0.169 ns        +0.103, +0.166, +0.166 ns
top, flat
with the fill as ground, hold at fast:         +0.046, +0.057, +0.021 ns        +0.046, +0.065, +0.056 ns
partition, top, flat
clock pin slew at typical: partition, top      41.5, 108.3 ps                   41.5, 83.1 ps
=============================================  ===============================  ===============================

Sign-off's figures without fill, the own checks ``flat_timing`` and
``fill_timing`` (``release-6/fill_timing.txt``) with it. TNS is 0 in every
mode and at every corner. The top's worst setup endpoint at slow is
``u_rx_fifo0.u_head_gate.u_gate/GATE`` at +0.315 ns in the flat timing.

Other targets
-------------

==============================================  ===========================  ===========================
Figure                                          release-4 (1.2)              release-6 (1.3)
==============================================  ===========================  ===========================
spare groups: partition, top                    32, 40                       32, 40
farthest register from a group                  208.0 um, 219.1 um           208.0 um, 219.1 um
spare area: partition, top                      1.54%, 1.39%                 1.54%, 1.38%
partition utilization                           52.18%                       52.18%
longest scan link: partition, top               335 um, 487 um               335 um, 893 um
worst load: partition, top                      87.0%, 87.9%                 87.0%, 85.8%
channels between partitions                     20.00 um                     20.00 um
IR drop, VDD: partition + top                   0.070% + 0.519%              0.070% + 0.520%
IR drop, VSS: partition + top                   0.045% + 0.485%              0.045% + 0.486%
DRC markers (the kit's strict antenna deck)     0 (0)                        0 (0)
top cell area without fill                      813,312 um2                  820,998 um2
top wire length                                 3,199 mm                     3,159 mm
==============================================  ===========================  ===========================

The top's longest scan link grew from 487 to 893 um (chain 1,
``u_model2.u_code.rate[23]_reg`` to ``u_model3.running_reg``): the tree
step orders the chains along the new tree's leaves, and why this link
came out longer was not looked into. It stays under the 1,000 um of
release 1.2's target.

Power
-----

Sign-off's workload power of the top at typical is **224.4 mW** (224.376
in ``runs/signoff.csv``), against 221.5 mW in release 1.2 and release
1.1's target of staying below release 1.0's 224.2 mW, which it misses by
0.18 mW. The clock network draws **12.10 mW** (9.16 mW in release 1.2),
2.94 mW more, and accounts for the whole rise; sequential cells draw 8.60
mW (8.57), combinational 2.45 mW (2.55) and the macros 201.2 mW (201.2).
The partition's power is unchanged at 41.0 mW. The rise is the tree
step's, which upsizes 225 buffers for their reach, chains 29 nets and
builds a longer ``ring_clk`` tree (mean insertion 3.466 ns at slow against
2.817 ns). Run clock-5 had foreseen it in an estimate without workload.
No attempt at the power was made in this release.

After the release, ``release-6/clock_cells.tcl`` summed each clock cell's
own power at typical on both releases' final tops, with the extracted
wires and the inputs at an activity of 0.1 instead of the workload
(``release-6/clock_cells.txt``). The ``sg13g2_buf_16`` tree buffers carry
the rise:

==================  ======================  ======================
Clock cells         release-4               release-6
==================  ======================  ======================
``sg13g2_buf_16``   1,066, 6.79 mW          1,342, 10.82 mW
``sg13g2_buf_8``    662, 3.31 mW            613, 2.41 mW
``sg13g2_buf_4``    744, 2.28 mW            648, 1.79 mW
``sg13g2_buf_2``    179, 0.28 mW            346, 0.76 mW
``sg13g2_slgcp_1``  110, 0.29 mW            110, 0.28 mW
total               12.95 mW                16.06 mW
==================  ======================  ======================

276 more ``sg13g2_buf_16`` add 4.04 mW in this estimate, and fewer
``sg13g2_buf_8`` and ``sg13g2_buf_4`` take 1.39 mW back; 167 more
``sg13g2_buf_2`` pads add 0.48 mW. The estimate's rise, 3.11 mW, is near
sign-off's 2.94 mW.

What did not run
----------------

- The top's extra rule decks, as at every release of the top.
- The clock power was split by cell kind only in the estimate without
  workload above, not in sign-off's workload run, and not by net.
- The metal-only trials on this run's layouts are run spare-eco-3.
