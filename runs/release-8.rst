release-8: release 1.5
======================

This run built both levels from a clean checkout at commit 4cb0621 into an
empty build folder with one ``make -j2 signoff``, and then ``make
hold-map``, ``make -j2 release``, ``make views``, ``make views-check``,
``make spare-eco-test`` and the reports below in the same checkout. It is
release 1.5, commit 801011e: the two commits between 4cb0621 and 801011e
change only documents and ``signoff/antenna_allowed.toml``, which no flow
stage reads, so the build of 4cb0621 is that of 801011e. Against release
1.4 (commit c663a8d, run release-7) it has one RTL change: the channel
node takes a broadcast ``COMMIT`` frame (node 7) as a commit, as the top
node already did (interface specification, sections Register ring and
Commit). The partition's RTL changed, so both levels were laid out again;
the flow, the outline, the ports, pins and pin order and the constraints
are release 1.4's, and the testbench is the one whose ``+test=commit``
sends a broadcast commit.

The checkout was a fresh clone at ``/var/cache/katahdin/rel18_src``, with
``build`` linked to the empty folder ``/var/cache/katahdin/rel18_build``
and an empty home. ``.ci/run`` ran beside it on another clone of 4cb0621
from 20:06 to 20:20 UTC and passed (``make test`` exit 0 after 821 s).

.. code-block:: text

   make -j2 signoff        20:05 to 22:54 UTC, 28 December, exit 2 (2 h 49 min):
                           both sign-off runs PASS, own check antenna_strict FAIL
   make hold-map           22:54 to 22:55, exit 0
   make -j2 release        22:55 to 23:32, exit 0
   make views              22:55 to 22:59, exit 0
   make views-check        22:59 to 23:04, exit 0
   make correlation final-pictures clock-map cell-count spare-pictures
                           23:32 to 23:34, exit 0
   make spare-eco-test     23:34 to 23:37, exit 0
   make clock-roles        23:37 to 23:38, exit 0
   make clock-map on 5_cts, 7_route and 7_eco of the top, and
   scripts/clock_moves.py  22:17 to 23:33, beside the steps above
   --- checkout moved to 801011e (git pull), latency files' dates set ---
   make -j2 signoff        00:21 to 01:28 UTC, 29 December, exit 0

Verdicts
--------

===============================  ==========================  ==========================
Run                              olc_chan                    olc_top
===============================  ==========================  ==========================
``signoff run --record``         SIGNOFF PASS (30 passed)    SIGNOFF PASS (30 passed)
(first ``make signoff``)
``signoff run --release``        SIGNOFF PASS (31 passed)    SIGNOFF PASS (31 passed)
``signoff run --record``         SIGNOFF PASS (30 passed)    SIGNOFF PASS (30 passed)
(second ``make signoff``)
===============================  ==========================  ==========================

The first ``make signoff`` passed every own check but one:
``antenna_strict`` found two gates over the rule's 200 at the top,
on one net, and none in the partition::

   antenna: olc_top: 8 markers on 2 gates in build/target_checks/antenna_strict/olc_top.lyrdb
   ERROR olc_top Ant.b gate at (2258.665, 1771.100) from Metal4 up: ratio 201.45 over 200 and not listed
   ERROR olc_top Ant.b gate at (2257.780, 1769.630) from Metal4 up: ratio 201.45 over 200 and not listed

Both gates are the scan data input ``SCD`` of
``u_history2.read_data[3]_reg``, on the net ``u_history2.read_data[9]``.
OpenROAD's ``check_antennas -net`` on the final database reads that pin at
a cumulative ratio of 199.00 on Metal4 against 200, and finds no
violation; sign-off's antenna check and its DRC, which runs the kit's
antenna deck, passed. Commit 801011e lists the net in
``signoff/antenna_allowed.toml`` with that reason, under the check's rule
that a marker up to 220 may stand with a reason. Judged again on the same
report, the check passes with the entry and fails without it. No diode was
added, and why the strict deck and the router read the pin differently
was not looked into.

The checkout then moved to 801011e. A ``make -n signoff`` to see what make
would run executed the recipes that call ``$(MAKE)``, which ``-n`` does not
hold back: it ran the partition's ``signoff run --record`` again (SIGNOFF
PASS) and started the top's, and was stopped at 00:05. It also showed that
make would have built the top again from its tree step: each partition
latency file is written two seconds before the timing view of its
session, and names that view as a prerequisite. ``touch -r`` gave each of
the three latency files its view's date; after that ``make -n`` on the
layout targets planned no flow stage. The second ``make -j2 signoff`` then
ran both sign-off runs and every own check again on the same layouts and
wrote the recorded folders, the own checks' logs and ``runs/signoff.csv``
afresh:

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

``signoff/pending`` is empty. ``runs/signoff.csv`` is the second recorded
run's, and equals the first's (compared line by line). Short excerpts:
``release-8/olc_chan_signoff.txt``, ``olc_top_signoff.txt`` (second
recorded run), ``olc_chan_release.txt`` and ``olc_top_release.txt``.
``make views-check`` passed at both levels (``release-8/views_check.txt``)
and ``make spare-eco-test`` gave its six wire cases their verdicts and
refused its 14 bad change lists (``release-8/spare_eco_test.txt``).

The bench on the new RTL
------------------------

``tb/run_bench.sh commit`` on release 1.4's RTL (4cb0621's bench, the RTL
of c663a8d) failed: ``channel 1 lag 1: I -90 Q -348, expected I -88 Q
-350``. On 4cb0621's RTL all eleven runs passed (117.509 MS/s in
``+test=workload``). Sign-off's bench, coverage and mutants in both
recorded runs passed with the same survivors as in release 1.4 (olc_chan
94, 100, 101, 107; olc_top 5, 7, 97, 109), and ``make test`` passed.

Targets of release 1.5
----------------------

==============================================  ===========================  ===========================
Figure (slow unless stated)                     release-7 (1.4)              release-8 (1.5)
==============================================  ===========================  ===========================
top power, workload at typical                  223.5 mW                     **224.6 mW** (target below
                                                                             224.2 mW: missed)
top clock network power, workload at typical    11.12 mW                     **11.73 mW** (target at most
                                                                             9.16 mW: missed)
top clock buffers (no gates or dummy loads)     3,042                        3,086
top ``clk`` register spread, final              0.228 ns                     0.213 ns
top ``ring_clk`` register spread, final         0.228 ns                     0.219 ns
``clk`` spread: tree, routed, ECO 1, final      0.200, 0.232, 0.226,         0.216, 0.330, 0.211,
                                                0.228 ns                     0.213 ns
``ring_clk`` spread: the same stages            0.172, 0.302, 0.229,         0.166, 0.236, 0.220,
                                                0.228 ns                     0.219 ns
spread at fast: ``clk``, ``ring_clk``           0.133, 0.164 ns              0.117, 0.127 ns
partitions against the top's mean, slow         -0.044 to +0.018 ns          -0.040 to +0.040 ns
partitions against the top's mean, fast         +0.005 to +0.056 ns          -0.019 to +0.068 ns
history memory clock leads                      0.454 to 0.536 ns            0.448 to 0.540 ns
tree buffers changed by the ECO rounds'         0                            0
clock slew repair
top hold buffers (on scan paths)                1,203 (194)                  1,316 (180)
worst slew at a history memory input            0.541 ns                     0.519 ns (``u_history1``
                                                                             ``A_ADDR[6]``)
==============================================  ===========================  ===========================

The spreads, leads and partition differences are the own check
``clock_spread`` (``release-8/clock_spread.txt``) and agree with ``make
hold-map`` (``release-8/hold_map.txt``). The hold buffers are the hold
map's: 662 from the tree step, 42 from global route, 559 from ECO round 1
and 53 from ECO round 2. The power figures are sign-off's (``power_mw``
and ``clock_power_mw``). The clock buffers are those of ``make
clock-roles`` that drive a clock net (``release-8/clock_roles.txt``):
3,752 cells less the 110 clock gates and the 556 dummy loads; by kind
1,299 ``sg13g2_buf_16``, 593 ``buf_8``, 682 ``buf_4`` and 512 ``buf_2``.

Two release targets are missed. The top's power is 224.6 mW, over
release 1.1's bar of staying below release 1.0's 224.2 mW; release 1.4
met it at 223.5 mW. The clock network draws 0.61 mW more than in release
1.4 and the memories and partitions 0.5 mW more (201.7 against 201.2 mW).
The clock network misses release 1.4's bar of at most 9.16 mW. Neither
was worked on in this release.

The clock network by role
-------------------------

``make clock-roles`` on the final top (``release-8/clock_roles.txt``,
sign-off's workload at typical), beside release 1.4's:

===============================  ==================  ==================  ================
Role                             1.4 cells, mW       1.5 cells, mW       1.5 ``clk`` ns
===============================  ==================  ==================  ================
trunk                            163, 2.216          180, 2.640          1.024
builder delay buffers            146, 0.963          148, 0.882          0.464
balance pads                     485, 0.933          512, 1.121          0.509
reach chains                     62, 0.914           68, 0.949           0.110
slew buffers                     17, 0.052           6, 0.018            0
hang chains                      54, 0.757           55, 0.765           (pins only)
clock gates                      110, 0.135          110, 0.135          0.168
gated subtrees                   473, 0.107          475, 0.093          0.328
leaf drivers                     1,642, 2.033        1,642, 1.963        0.155
dummy loads                      569, 0.225          556, 0.141          0
wire                             2.787               3.026               0.205
total                            3,721, 11.123       3,752, 11.733       2.964
===============================  ==================  ==================  ================

The trunk and the wire account for 0.66 mW of the 0.61 mW rise. On this
placement the tree step upsized 253 tree buffers for their reach and
chained 30 nets in its first pass, then 5 more in its second (225 and 27,
then 2, in release 1.4), and left 22 clock nets beyond their driver's reach
(14).

.. image:: release-8/clock_roles.png
   :width: 720
   :alt: the top's clock cells coloured by role on the final layout

The clock spread by stage
-------------------------

``release-8/clock_moves.txt`` splits each register's move by cause. The
spreads at slow by stage, with each clock's mean in brackets:

========  ===============  ===============  ===============  ===============
Clock     tree step        routed           ECO round 1      final
========  ===============  ===============  ===============  ===============
clk       0.216 (2.933)    0.330 (2.967)    0.211 (2.965)    0.213 (2.964)
ring_clk  0.166 (3.602)    0.236 (3.615)    0.220 (3.606)    0.219 (3.604)
========  ===============  ===============  ===============  ===============

From the tree step to the routed tree the ``clk`` registers moved against
the mean move by a standard deviation of 0.033 ns (0.039 ns in release
1.4), from -0.097 to +0.089 ns; ``ring_clk``'s by 0.046 ns, from -0.133 to
+0.071 ns. From the routed tree to the final layout, the 170 ``clk``
registers behind a pad that the ECO rounds took out moved by -0.130 ns on
average, the 45 behind a new pad by +0.123 ns, and the other 5,875 by
+0.003 ns (0.006 ns standard deviation). ECO round 1 took out 15 ``clk``
and 12 ``ring_clk`` register pads and added 4 and 3, and put 7 pads ahead
of six partition clock pins and one ahead of ``u_history2`` ``B_CLK``;
round 2 changed no register pad and put one pad ahead of each of three
partition clock pins and of ``u_history0`` ``A_CLK`` and ``B_CLK`` (the
top's ``reports/7_eco.txt`` and ``7_eco2.txt``).

.. image:: release-8/clk_move_tree_routed.png
   :width: 720
   :alt: clk registers coloured by their move from the tree step to the routed tree

.. image:: release-8/clock_sinks.png
   :width: 720
   :alt: the top's clk and ring_clk registers coloured by arrival at slow on the final layout

Timing
------

=============================================  ===============================  ===============================
Figure                                         release-7 (1.4)                  release-8 (1.5)
=============================================  ===============================  ===============================
partition setup, func: slow, typ, fast         +0.361, +1.864, +2.685 ns        +0.308, +1.826, +2.669 ns
partition hold, func: fast, typ, slow          +0.037, +0.081, +0.133 ns        +0.047, +0.090, +0.136 ns
top setup, func: slow, typ, fast               +0.354, +1.302, +1.789 ns        +0.241, +1.342, +1.823 ns
top hold, func: fast, typ, slow; shift fast    +0.066, +0.132, +0.219; +0.066   +0.064, +0.114, +0.170; +0.065 ns
flat setup, func slow; shift slow              +0.354, +4.100 ns                +0.241, +4.018 ns
flat hold, func and shift fast                 +0.037, +0.058 ns                +0.047, +0.047 ns
with the fill as ground, setup: partition,     +0.103, +0.214, +0.214 ns        +0.077, +0.127, +0.127 ns
top, flat
with the fill as ground, hold at fast:         +0.046, +0.064, +0.064 ns        +0.051, +0.064, +0.051 ns
partition, top, flat
clock pin slew at typical: partition, top      41.5, 80.9 ps                    37.8, 91.3 ps
=============================================  ===============================  ===============================

Sign-off's figures (``--release`` run) without fill; the own checks
``flat_timing`` and ``fill_timing`` (``release-8/fill_timing.txt``) with
it. TNS is 0 in every mode and at every corner. The partition's worst
path with the fill is ``u_node.out_data[2]_reg/D`` (+0.077 ns). Flat
timing's port budget references are in the integration notes, section
Clocks.

Other targets
-------------

==============================================  ===========================  ===========================
Figure                                          release-7 (1.4)              release-8 (1.5)
==============================================  ===========================  ===========================
spare groups: partition, top                    32, 40                       32, 40
farthest register from a group                  208.0 um, 219.1 um           208.8 um, 220.8 um
spare area: partition, top                      1.54%, 1.38%                 1.54%, 1.38%
longest scan link: partition, top               335 um, 759 um               359 um, 690 um
longest scan port link: partition, top          392 um, 491 um               477 um, 512 um
worst load: partition, top                      87.0%, 85.3%                 85.2%, 88.2%
channels between partitions                     20.00 um                     20.00 um
density after fill, top: Activ, GatPoly,        35.85%, 23.54%,              35.86%, 23.54%,
metals                                          28.44 to 45.90%              28.40 to 45.79%
partition utilization                           52.18%                       52.17%
hold buffers: partition, top                    530, 1,203                   555, 1,316
IR drop, VDD: partition + top                   0.070% + 0.520%              0.069% + 0.522%
IR drop, VSS: partition + top                   0.045% + 0.485%              0.051% + 0.487%
strict antenna deck: gates over 200             0                            2 (one net, 201.45, listed)
top cell area without fill                      820,410 um2                  823,520 um2
top wire length                                 3,192 mm                     3,208 mm
==============================================  ===========================  ===========================

``make correlation`` found the flow's and sign-off's 10 worst setup and
hold paths within +0.0 ps at both levels and corners. ``make cell-count``
(``release-8/cell_count_correlation.txt``): 27,634 standard cells in the
final partition and 28,790 at the top, beside 608 and 760 spare cells.

Layouts
-------

.. image:: release-8/olc_top_final.png
   :width: 720
   :alt: olc_top after routing

.. image:: release-8/olc_chan_final.png
   :width: 360
   :alt: olc_chan after routing

``release-8/olc_top_final.png`` and ``olc_chan_final.png`` are ``make
final-pictures`` of the final layouts; ``olc_top_spares.png`` and
``olc_chan_spares.png`` mark the spare groups (``make spare-pictures``).

Not run
-------

The top's extra rule decks (as at every release), a metal-only change on
these layouts, and any attempt at the two missed power targets.
