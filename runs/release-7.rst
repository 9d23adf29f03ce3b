release-7: release 1.4
======================

This run built both levels from a clean checkout at commit c663a8d into an
empty build folder with one ``make -j2 signoff``, and then ``make
hold-map``, ``make -j2 release``, ``make views``, ``make views-check`` and
``make spare-eco-test`` in the same checkout. It is release 1.4. Against
release 1.3 (commit 0fdaf41, run release-6) it has the top's tree step of
run power-1: the builder's delay chains rebuilt from small buffers, a small
tap ahead of a hang from a rebuilt chain, and no hang from another pin's
hang buffers (the plan, section Top clock tree, subsection Power of the
tree). It also has the top's new scan order, which runs each chain out
from its ports and back, the scan links check on the port links, the
residual latency test and the clock roles report. The RTL, the partition,
the outline, the ports, pins and pin order, the constraints and the
testbench are release 1.3's.

The checkout was a fresh clone at ``/var/cache/katahdin/rel17_src``, with
``build`` linked to the empty folder ``/var/cache/katahdin/rel17_build``
and an empty home. The machine ran trial t7 of run power-1 beside it until
03:01 UTC, at 4 threads, and the per-stage clock maps below beside ``make
release``.

.. code-block:: text

   make -j2 signoff        00:09 to 03:30 UTC, 28 December, exit 0 (3 h 21 min)
   make hold-map           03:30 to 03:31, exit 0
   make -j2 release        03:31 to 04:14 UTC, exit 0
   make views              03:31 to 03:37, exit 0
   make views-check        03:37 to 03:43, exit 0
   make correlation final-pictures clock-map cell-count spare-pictures
                           04:14 to 04:17, exit 0
   make spare-eco-test     04:17 to 04:21, exit 0
   make clock-roles        04:21 to 04:23, exit 0

No input of the build changed between the steps: ``make`` ran no flow
stage after ``make signoff``, and each step read the databases that it
wrote. Each release run judged the same build folder and commit as the
recorded run, wrote to ``build/signoff/release``, and passed its
``record`` check on 16 of 16 recorded figures at each level. They
left out the extra rule decks at both levels, as a release of over 10,000
cells does, and the top's took the partition as clean from its sign-off.
``signoff lock`` in the working checkout gives LOCK PASS; the clone has no
lock folder beside it, so the runs' own lock check was not applicable.
Excerpts: ``release-7/olc_chan_release.txt`` and
``release-7/olc_top_release.txt``.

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

Every own check of ``make signoff`` passed:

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

``signoff/pending`` is empty. Both configurations hold sign-off's
``[frozen]`` check against the start layouts written from release 1.0's
floorplan databases (ports, pins, pin order and outline), and both passed
it (4 of 4 items each). Short excerpts of both sign-off logs are in
``release-7/olc_chan_signoff.txt`` and ``release-7/olc_top_signoff.txt``.
``make spare-eco-test`` passed: its six wire comparison cases gave their
expected verdicts, and the metal-only stage refused each of its 14 bad
change lists on the partition's final database
(``release-7/spare_eco_test.txt``).

The partition against release 1.3
---------------------------------

The partition's flow did not change, and every file of the partition's
folder that was compared equals release-6's byte for byte (MD5 over the
file): the netlist ``1_synth.v``, the stage databases ``4_place.odb``,
``5_cts.odb``, ``6_grt.odb``, ``7_route.odb`` and ``9_final.odb``, the DEF
``9_final.def``, the LEF, the three timing views and both latency files.
Its sign-off figures in ``runs/signoff.csv`` are release-6's to the last
digit.

At the top, the tree step onward builds a new tree. The top's databases
from the tree step to the final one (``5_cts.odb``, ``6_grt.odb``,
``7_route.odb``, ``7_eco.odb``, ``7_eco2.odb`` and ``9_final.odb``) equal
those of run power-1's trial t3c byte for byte, so the trial's figures in
run power-1 are this release's.

Targets of release 1.4
----------------------

==============================================  ===========================  ===========================
Figure (slow unless stated)                     release-6 (1.3)              release-7 (1.4)
==============================================  ===========================  ===========================
top clock network power, workload at typical    12.10 mW                     **11.12 mW** (target at most
                                                                             9.16 mW: missed)
top power, workload at typical                  224.4 mW                     223.5 mW (223.45)
top clock buffers (no gates or dummy loads)     2,949                        3,042
top ``clk`` register spread, final              0.222 ns                     0.228 ns
top ``ring_clk`` register spread, final         0.219 ns                     0.228 ns
``clk`` spread: tree, routed, ECO 1, final      0.207, 0.317, 0.218,         0.200, 0.232, 0.226,
                                                0.222 ns                     0.228 ns
``ring_clk`` spread: the same stages            0.172, 0.217, 0.220,         0.172, 0.302, 0.229,
                                                0.219 ns                     0.228 ns
spread at fast: ``clk``, ``ring_clk``           0.122, 0.109 ns              0.133, 0.164 ns
partitions against the top's mean, slow         -0.049 to +0.035 ns          -0.044 to +0.018 ns
partitions against the top's mean, fast         +0.009 to +0.044 ns          +0.005 to +0.056 ns
history memory clock leads                      0.451 to 0.542 ns            0.454 to 0.536 ns
tree buffers changed by the ECO rounds'         0                            0
clock slew repair
top hold buffers (on scan paths)                949 (182)                    1,203 (194)
longest top scan link: between flops, from      893 um, 2,389 um             759 um, 491 um
a scan port or to ``scan_out``
worst slew at a history memory input            0.536 ns                     0.541 ns (``u_history3``
                                                                             ``A_DIN[20]``)
==============================================  ===========================  ===========================

The spreads and leads are the own check ``clock_spread``
(``release-7/clock_spread.txt``) and ``make hold-map``
(``release-7/hold_map.txt``), which agree to the picosecond. The power
figures are sign-off's (``power_mw`` and ``clock_power_mw`` of the top's
report). The clock buffers are the buffers of ``make clock-roles``
(``release-7/clock_roles.txt``) that drive a clock net: 3,721 cells less
the 110 clock gates and the 569 dummy loads (3,628, 110 and 569 in release
1.3). By kind they are 1,206 ``sg13g2_buf_16``, 676 ``buf_8``, 664
``buf_4`` and 496 ``buf_2``, against 1,342, 613, 648 and 346. The
hold buffers are the hold map's count: 551 from the tree step, 16 from
global route, 575 from ECO round 1 and 61 from ECO round 2. The port link
is the scan links check's (``release-7/scan_load.txt``): 491 um from
``u_model2.u_car.step[30]_reg`` to ``scan_out[1]``, and the longest link
between flops 759 um on chain 3, ``u_ring_node.out_data[5]_reg`` to
``ring_in_frame_q_reg``.

One target is missed. The clock network draws 11.12 mW against the target
of at most 9.16 mW, after the three attempts of run power-1. The top's
power is 223.5 mW, below release 1.1's bar of 224.2 mW, which release 1.3
missed. What limits the clock network is given under Power below.

The clock network by role
-------------------------

``make clock-roles`` on the final top (``release-7/clock_roles.txt``, the
workload at typical from this run's sign-off), beside the split of release
1.2's and release 1.3's final tops in run power-1:

===============================  ==================  ==================  ==================  ================
Role                             1.2 cells, mW       1.3 cells, mW       1.4 cells, mW       1.4 ``clk`` ns
===============================  ==================  ==================  ==================  ================
trunk                            149, 1.566          163, 2.238          163, 2.216          1.019
builder delay buffers            128, 1.635          162, 2.010          146, 0.963          0.518
balance pads                     218, 0.340          397, 0.878          485, 0.933          0.408
reach chains                     0                   62, 0.909           62, 0.914           0.147
slew buffers                     3, 0.018            0                   17, 0.052           0
hang chains                      32, 0.478           50, 0.751           54, 0.757           (pins only)
clock gates                      110, 0.135          110, 0.135          110, 0.135          0.166
gated subtrees                   472, 0.097          473, 0.107          473, 0.107          0.330
leaf drivers                     1,649, 1.872        1,642, 2.033        1,642, 2.033        0.156
dummy loads                      558, 0.169          569, 0.225          569, 0.225          0
wire                             2.846               2.815               2.787               0.212
total                            3,319, 9.156        3,628, 12.101       3,721, 11.123       2.957
===============================  ==================  ==================  ==================  ================

The ``clk`` column is the mean delay at slow that a ``clk`` register sees in
each role's cells (in the nets for wire). The builder's delay chains draw
0.96 mW against 2.01 mW in release 1.3: 146 cells, of which 56 are
``sg13g2_buf_2`` and 17 ``sg13g2_buf_4``, where release 1.3 had 162
``sg13g2_buf_16``. The balance pads rise by 0.06 mW and the 17 slew
buffers that the tree step put beside registers add 0.05 mW (design review,
P5). The trunk, the reach chains, the hang chains, the leaves and the wire
are within 0.05 mW of release 1.3's.

The same cells by kind, on release 1.3's final top (run power-1) and on
this release's:

===================  ==========  ==========
Kind                 1.3         1.4
===================  ==========  ==========
``sg13g2_buf_16``    1,342       1,206
``sg13g2_buf_8``     674         737
``sg13g2_buf_4``     693         709
``sg13g2_buf_2``     363         513
``sg13g2_inv_1``     233         233
``sg13g2_inv_2``     55          55
``sg13g2_inv_4``     158         158
``sg13g2_slgcp_1``   110         110
total                3,628       3,721
===================  ==========  ==========

The inverters are the builder's dummy loads.

``release-7/clock_roles.png`` shows the strip's clock cells coloured by
role, with the key along the bottom from the left: trunk (black), builder
delay buffers (red), balance pads (orange), reach chains (purple), slew
buffers (olive), hang chains (green), clock gates (blue), gated subtrees
(light blue) and leaf drivers (grey).

.. image:: release-7/clock_roles.png
   :width: 720
   :alt: the top's clock cells coloured by role on the final layout

The clock spread by stage
-------------------------

``release-7/clock_moves.txt`` splits each register's move by cause. The
spreads at slow by stage, with each clock's mean in brackets:

========  ===============  ===============  ===============  ===============
Clock     tree step        routed           ECO round 1      final
========  ===============  ===============  ===============  ===============
clk       0.200 (2.941)    0.232 (2.960)    0.226 (2.957)    0.228 (2.957)
ring_clk  0.172 (3.457)    0.302 (3.503)    0.229 (3.506)    0.228 (3.506)
========  ===============  ===============  ===============  ===============

The tree step's figures are on placement parasitics with the flow's clock
wire model, the others extracted. From the tree step to the routed tree the
``clk`` registers moved against the mean move by a standard deviation of
0.039 ns (release-6: 0.044 ns), from -0.105 to +0.126 ns, on the same
cells. The largest moves are again the models' gated banks:
``u_model3.u_sum_gate`` (276 registers) by +0.098 ns on average,
``u_model2.u_change_gate`` by +0.079 ns and ``u_model3.u_pending_gate``
by +0.068 ns.

``ring_clk`` moved by a standard deviation of 0.062 ns (release-6:
0.031 ns), and its routed spread of 0.302 ns is the largest of any stage.
The cause is its 193 registers without a clock gate: they came 0.154 ns
early against the mean move once routed (release-6: 0.052 ns). They hang
below the builder's delay chain of the ungated ``ring_clk`` tree, which the
tree step rebuilt as 18 ``sg13g2_buf_2`` in a row (``delaybuf_73_ring_clk``
to ``delaybuf_91_ring_clk``), where release 1.3 had 20 ``sg13g2_buf_16``.
The tree step times that chain on placement parasitics, and on the
extracted wires it is about 0.1 ns faster than it was timed. Why the
estimate is off for a chain of small buffers was not looked into. The
first ECO round put a pad ahead of those registers (191 registers behind a
new pad moved +0.096 ns from the routed tree to the final layout), and took
pads out ahead of 164 registers that came late (-0.106 ns). The other
1,830 ``ring_clk`` registers moved by -0.001 ns.

For ``clk``, from the routed tree to the final layout, the 147 registers
behind a pad that the ECO rounds took out moved by -0.133 ns on average,
the 8 behind a new pad by +0.094 ns, and the other 5,935 by +0.003 ns
(0.004 ns standard deviation).

.. image:: release-7/clk_move_tree_routed.png
   :width: 720
   :alt: clk registers coloured by their move from the tree step to the routed tree

.. image:: release-7/clock_sinks.png
   :width: 720
   :alt: the top's clk and ring_clk registers coloured by arrival at slow on the final layout

``release-7/clock_sinks.png`` colours the final top's registers by their
arrival less their clock's mean, from -0.35 ns (blue) to +0.35 ns (red).

Tree buffers that the ECO rounds changed, each with its cause (from
``logs/eco.log`` and ``logs/eco2.log``):

===========  =============================================  ==========================================
Round        Change                                         Cause
===========  =============================================  ==========================================
1 and 2      clock slew repair: 0 buffers upsized, 0        the tree step met the ECO's slew rule
             register clock pins given a buffer, before     before the balancing
             and after the balancing
1            21 of the tree step's ``clk`` pads taken out   the routed wires made those subtrees
             and 1 added, 16 ``ring_clk`` pads taken out    late or early (routed spread 0.232 ns
             and 7 added                                    for ``clk``, 0.302 ns for ``ring_clk``)
1            7 pads ahead of partition clock buffers:       the pins came 0.082 to 0.212 ns early
             ``u_chan0`` to ``u_chan3`` ``clk``,            against the top's mean on the routed
             ``u_chan1`` ``ring_clk`` (2),                  wires
             ``u_chan3`` ``ring_clk``
1            4 pads ahead of memory clock buffers:          leads of 0.708 and 0.721 ns against the
             ``u_history1`` A and B, two each               designed 0.500 ns
2            2 pads ahead of ``partition_clock_buffer_1``   ``ring_clk`` of ``u_chan0`` -0.082 ns and
             and ``_5``                                     of ``u_chan2`` -0.079 ns after round 1
===========  =============================================  ==========================================

The tree step itself upsized 225 tree buffers for its reach rule and put
27 nets behind chains in its first pass (1 and 2 in its second), upsized
2 buffers for the slew rule after the pads, left 14 clock nets beyond
their driver's reach, which it reports and does not stop on, and rebuilt
the builder's delay chains (``flow/clock_delay.tcl``). Its two balancing
passes put 280 and 98 delay buffers ahead of early ``clk`` subtrees, and
96 and 27 on ``ring_clk``. Its spread on placement
parasitics was 0.200 ns for ``clk`` and 0.172 ns for ``ring_clk``.

Timing
------

=============================================  ===============================  ===============================
Figure                                         release-6 (1.3)                  release-7 (1.4)
=============================================  ===============================  ===============================
partition setup, func: slow, typ, fast         +0.361, +1.864, +2.685 ns        the same
partition hold, func: fast, typ, slow          +0.037, +0.081, +0.133 ns        the same
top setup, func: slow, typ, fast               +0.315, +1.275, +1.795 ns        +0.354, +1.302, +1.789 ns
top hold, func: fast, typ, slow; shift fast    +0.063, +0.112, +0.184; +0.070   +0.066, +0.132, +0.219; +0.066 ns
flat setup, func slow; shift slow              +0.315, +4.136 ns                +0.354, +4.100 ns
flat hold, func and shift fast                 +0.037, +0.058 ns                +0.037, +0.058 ns
with the fill as ground, setup: partition,     +0.103, +0.166, +0.166 ns        +0.103, +0.214, +0.214 ns
top, flat
with the fill as ground, hold at fast:         +0.046, +0.065, +0.056 ns        +0.046, +0.064, +0.064 ns
partition, top, flat
clock pin slew at typical: partition, top      41.5, 83.1 ps                    41.5, 80.9 ps
=============================================  ===============================  ===============================

Sign-off's figures without fill, the own checks ``flat_timing`` and
``fill_timing`` (``release-7/fill_timing.txt``) with it. TNS is 0 in every
mode and at every corner.

Other targets
-------------

==============================================  ===========================  ===========================
Figure                                          release-6 (1.3)              release-7 (1.4)
==============================================  ===========================  ===========================
spare groups: partition, top                    32, 40                       32, 40
farthest register from a group                  208.0 um, 219.1 um           208.0 um, 219.1 um
spare area: partition, top                      1.54%, 1.38%                 1.54%, 1.38%
partition utilization                           52.18%                       52.18%
longest scan link: partition, top               335 um, 893 um               335 um, 759 um
longest scan port link: partition, top          not measured                 392 um, 491 um
worst load: partition, top                      87.0%, 85.8%                 87.0%, 85.3%
channels between partitions                     20.00 um                     20.00 um
IR drop, VDD: partition + top                   0.070% + 0.520%              0.070% + 0.520%
IR drop, VSS: partition + top                   0.045% + 0.486%              0.045% + 0.485%
DRC markers (the kit's strict antenna deck)     0 (0)                        0 (0)
top cell area without fill                      820,998 um2                  820,410 um2
top wire length                                 3,159 mm                     3,192 mm
==============================================  ===========================  ===========================

``make correlation`` found the flow's and sign-off's 10 worst setup and
hold paths within +0.0 ps at both levels and corners, and ``make
cell-count`` lists the spares apart
(``release-7/cell_count_correlation.txt``): 27,584 standard cells in the
final partition and 28,636 at the top (28,289 in release-6), beside 608
and 760 spare cells. ``make views-check`` passed at both levels
(``release-7/views_check.txt``). The top's chain ends are in
``release-7/top_scan_chains.txt``.

Power
-----

Sign-off's workload power of the top at typical is **223.5 mW** (223.454
in ``runs/signoff.csv``), against 224.4 mW in release 1.3 and release 1.1's
bar of staying below release 1.0's 224.2 mW, which it now meets by 0.75 mW.
The clock network draws **11.12 mW** (12.10 mW in release 1.3, 9.16 mW in
release 1.2), sequential cells 8.59 mW (8.60), combinational 2.51 mW
(2.45) and the macros 201.2 mW (201.2). The partition's power is unchanged
at 41.0 mW.

The clock network misses the release 1.4 target of at most 9.16 mW by
1.96 mW after the three attempts of run power-1. What limits it is the clock
that runs all the time: the trunk, the leaf drivers, the reach chains and
the wire draw 7.95 mW of the 11.12 mW, and they are set by the reach rule
that release 1.3 keeps, which sizes a tree buffer for the wire that it
drives. Release 1.2's tree, without that rule, drew 9.16 mW but missed the
``clk`` spread at 0.399 ns. The pads and the rebuilt delay chains draw
1.90 mW and carry the 0.93 ns of shared delay that brings the top's
registers to the partitions' own latency; the hang chains 0.76 mW. The
next lever, not tried in this release, is the delay chains spaced along the
trunk, which keep ``sg13g2_buf_8`` and ``_16`` because they also drive the
trunk's wire (run power-1, section Result).

Layouts
-------

.. image:: release-7/olc_top_final.png
   :width: 720
   :alt: olc_top after routing

.. image:: release-7/olc_chan_final.png
   :width: 360
   :alt: olc_chan after routing

``release-7/olc_top_final.png`` and ``olc_chan_final.png`` are ``make
final-pictures`` of the final layouts; ``olc_top_spares.png`` and
``olc_chan_spares.png`` mark the spare groups (``make spare-pictures``).

What did not run
----------------

- The top's extra rule decks, as at every release of the top.
- A metal-only change signed off in full on this release's layouts: run
  spare-eco-3 did that on release 1.3's, and ``make spare-eco-test`` here
  runs the stage's own cases only.
- The clock power's next lever, the delay chains spaced along the trunk.
