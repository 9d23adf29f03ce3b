release-3: release 1.1 from a clean checkout, the top's clock balanced on the routed wires
==========================================================================================

This run built both levels from a clean checkout at commit 8462aa4 into an
empty build folder and signed them off. It is release 1.1. Against the
first 1.1 build (commit ea52987, run release-2) it adds the clock balancing
on the routed, extracted wires in the top's two ECO rounds
(``flow/clock_rebalance.tcl``, runs tree-2 and tree-3). The RTL, the
partition, the outline, the pins and their order and the testbench are as
in release 1.0.

The checkout was a fresh clone at ``/var/cache/katahdin/rel12_src``, with
``build`` linked to the empty folder ``/var/cache/katahdin/rel12_build`` and
an empty home. The commands were:

.. code-block:: text

   make -j2 signoff        15:14 to 18:29 UTC, 26 December 2026, exit 0
   make hold-map           18:29 to 18:30, exit 0
   make -j2 release        18:30 to 19:18, exit 0
   make views              18:30 to 18:35, exit 0
   make views-check        18:35 to 18:43, exit 0
   make correlation final-pictures clock-map cell-count    19:18 to 19:22, exit 0

.. image:: release-3/olc_top_final.png
   :width: 480

.. image:: release-3/olc_chan_final.png
   :width: 240

Verdicts
--------

==========================================  ====================  ====================
Run                                         olc_chan              olc_top
==========================================  ====================  ====================
``signoff run --record``                    SIGNOFF PASS          SIGNOFF PASS
                                            (29 passed)           (30 passed)
``signoff run --release``                   SIGNOFF PASS          SIGNOFF PASS
                                            (30 passed)           (31 passed)
==========================================  ====================  ====================

Every own check of ``make signoff`` passed and ``signoff/pending`` was empty.
Each release run judged the same build folder and commit as the recorded
run, wrote to ``build/signoff/release``, and found every recorded figure
within the record's 2% (16 of 16 at each level). The release runs left out
the extra rule decks at both levels, as a release of over 10,000 cells
does, and the top's took the partition as clean from its sign-off.
``signoff lock`` in the working checkout gave LOCK PASS; the clone has no
lock folder beside it, so the runs' own lock check was not applicable. The top's configuration holds sign-off's ``[frozen]`` check
against the start layout written from release 1.0's floorplan database
(``signoff/olc_top.start.odb``): ports, pins, pin order and outline, 4 of 4
items passed.

The partition is unchanged. Its databases from synthesis to
``9_final.odb``, its Liberty views, its latency files and its abstract equal
release-2's byte for byte (compared with ``cmp``, as release-2's equalled
release-1's), and its 87 sign-off figures equal release-1's and release-2's
except the bench's run time (``rtl_simulation_s``). The top's databases
equal release-2's byte for byte from synthesis up to ``7_route.odb``, so the
tree, the scan order (``release-2/scan_chains.txt``) and the detailed route
are release-2's; the ECO rounds differ.

The release 1.1 targets
-----------------------

From ``make hold-map`` and sign-off on the final layout, at slow unless
stated (``release-3/hold_map.txt``):

==============================================  ====================  ==================  ==================  ===============================
Figure                                          release-1 (1.0)       target              release-2           release-3 (1.1)
==============================================  ====================  ==================  ==================  ===============================
top ``clk`` register arrival spread             0.649 ns              at most 0.30 ns     0.413 ns            0.254 ns (fast 0.137)
top ``ring_clk`` register arrival spread        0.504 ns              at most 0.30 ns     0.435 ns            0.260 ns (fast 0.133)
each partition's mean against the top's         within 0.094 ns       within 0.10 ns      5 of 8 at slow,     8 of 8: -0.034 to +0.043 ns
(each clock, slow and fast)                                                               worst -0.148 ns     at slow, +0.011 to +0.087 ns
                                                                                                              at fast
history memory clock pins' lead                 0.495 to 0.831 ns     0.50 +/- 0.10 ns    0.416 to 0.676 ns   0.475 to 0.544 ns
top hold buffers                                3,226 (2.94%)         at most 1,600       1,137 (1.06%)       1,049 (0.98%)
of those, on scan paths                         2,039                 at most 600         8                   8
worst slew at a history memory input            0.589 of 0.595 ns     at most 0.565 ns    0.533 ns            0.532 ns (``u_history1``
                                                                                                              ``A_DIN[2]``)
power at typical, workload, top                 224.2 mW              lower               223.5 mW            223.6 mW
clock network (sign-off's clock group)          9.69 mW (4.32%)                           9.02 mW (4.03%)     9.07 mW (4.06%)
==============================================  ====================  ==================  ==================  ===============================

All eight are met. Sign-off's own clock skew figure for the top reads
0.260 ns (release-2 0.435, release-1 0.649).

What the balancing on the routed wires did (``release-3/rebalance_round1.txt``
and ``release-3/rebalance_round2.txt``): the first round's clock slew repair
upsized 48 clock buffers, as release-2's did, after which the timer read
the ``clk`` registers over 0.413 ns and ``ring_clk`` over 0.357 ns. The
step then took 24 and 15 of the tree step's pads out of late subtrees and
put 20 and 2 into early ones; padded the clock buffers of ``u_chan3``
``clk`` and ``ring_clk`` and of ``u_history3`` ``A_CLK`` and ``B_CLK``; and
grew the buffers of ``u_history2`` ``A_CLK`` (``sg13g2_buf_4`` to ``_16``)
and ``B_CLK`` (``_8`` to ``_16``), whose leads were 0.414 and 0.447 ns. The
second round, on the first round's extracted wires, padded ``u_chan0``
``clk`` (from -0.122 ns) and ``u_chan2`` ``ring_clk`` (from -0.072 ns). The
rounds added 141 and 7 cells and rerouted 565 and 155 nets, each with 0
router markers and 0 antenna nets.

Hold buffers by stage and by what they protect:

===============  =======  ========================================  =======
Stage            Buffers  Group                                     Buffers
===============  =======  ========================================  =======
clock tree       661      history memory inputs                     493
global route     268      scan paths                                8
ECO round 1      115      top input ports                           213
ECO round 2      5        other top paths                           335
total            1,049    partition edges (into and out of them)    0
===============  =======  ========================================  =======

Figures
-------

From ``signoff run --record`` in this run, with release-1's (1.0) in
brackets. Setup is at slow_1p08V_125C and hold at fast_1p32V_m40C unless
stated. TNS is 0 wherever WNS is not negative, which holds in every mode and
at every corner.

==========================================  ====================  ==========================
Figure                                      olc_chan              olc_top
==========================================  ====================  ==========================
Setup WNS, func, slow / typ / fast          +0.397 / +1.881 /     +0.070 / +1.761 / +2.099 ns
                                            +2.694 ns             (+0.092 / +1.829 / +2.140)
Hold WNS, func, slow / typ / fast           +0.090 / +0.066 /     +0.213 / +0.139 / +0.070 ns
                                            +0.039 ns             (+0.171 / +0.115 / +0.063)
Setup WNS, shift, slow / typ / fast         +0.397 / +1.881 /     +4.701 / +6.118 / +6.891 ns
                                            +2.694 ns             (+5.041 / +6.329 / +7.032)
Hold WNS, shift, slow / typ / fast          +0.202 / +0.109 /     +0.213 / +0.141 / +0.070 ns
                                            +0.047 ns             (+0.171 / +0.115 / +0.063)
Worst slew against its limit at slow        0.439 / 0.595 ns      0.532 / 0.595 ns (0.589)
Worst load against its limit at slow                              299.9 / 300 fF (same)
Clock-pin slew at typical                   84.5 ps               98.3 ps (101.0)
Clock skew (sign-off's)                                           0.260 ns (0.649)
Static IR drop VDD / VSS                    0.076% / 0.064%       0.526% / 0.491%
DRC                                         0 (862 rules)         0 (590 rules and the
                                                                  density deck)
LVS                                         clean                 clean
Sign-off antenna check                      0 nets                0 nets
Power, workload at typical                  41.6 mW               223.6 mW (224.2)
Cell area, fill excluded                    575,642 um2           776,364 um2 (795,941)
Wire length                                 1,447 mm              3,171 mm (2,879)
==========================================  ====================  ==========================

Flat timing (own check): func setup +0.070 ns at slow, hold +0.090 ns at
slow and +0.039 ns at fast; shift setup +4.701 ns, hold +0.213 ns at slow
and +0.051 ns at fast.

Own checks, all run by ``make signoff``, all passed: supply feed list, scan
shift, four-state reset, flat timing, cell audit, utilization (51.62%),
channels, hold buffers (493, 0.62% partition; 1,049, 0.98% top), TopMetal2
spacing, the strict antenna deck and the IR split (VDD 0.602%, VSS 0.554% in
all).

Density on the filled top (sign-off's density deck, 0 markers): Activ
35.75%, GatPoly 23.75%, Metal1 45.75%, Metal2 37.17%, Metal3 40.01%, Metal4
43.70%, Metal5 45.83%, TopMetal1 28.43%, TopMetal2 39.05%.

``make correlation`` found each level's 10 worst setup and hold endpoints at
slow and fast at sign-off's slack to 0.1 ps (``release-3/correlation.rst``).

``make cell-count``: the partition has 25,420 standard cells at placement and
27,595 at the end, the top 22,274 and 26,471; 123,954 placed in all, four
partitions and the top, and 136,851 at the end (release-2: 136,950).

Times: the partition took 37 minutes from synthesis to its views. The top's
clock tree took 720 s, global route 230 s, detailed route 1,912 s, the ECO
rounds 1,770 s and 608 s (release-2: 1,028 s and 589 s; the first ran beside
the partition's sign-off), and its sign-off 49 minutes.

Clock sinks
-----------

The top's registers in this run, coloured by arrival less their clock's
mean at slow (blue -0.35 ns, green 0, red +0.35 ns; black squares are the
history memories at their centres):

.. image:: release-3/clock_sinks.png
   :width: 800

Before: release-1's in ``tree-1/release-1_clock_sinks.png`` (spread 0.649
ns) and release-2's in ``release-2/clock_sinks.png`` (0.413 ns), on the same
scale.

Views
-----

``make views`` wrote both levels' views and ``make views-check`` passed at
both levels. The partition's LEF, Liberty views, netlist and SDC equal
release-2's byte for byte. The top's Liberty arcs read back within 8.7, 4.3
and 7.9 ps of the netlist at slow, typical and fast (tolerance 10 ps), and
its SDC gave setup WNS 0.070 ns and hold WNS 0.069 ns as the project's
constraints do. ``release-3/liberty_diff.txt`` compares the top's views with
release 1.0's, table by table; the integration notes, section How far the
top's timing view moved, give the largest moves.

Sign-off excerpts
-----------------

``release-3/signoff_excerpts.txt`` holds each level's recorded and release
sign-off logs.

Not done
--------

- The top's extra rule decks were left out, as a release of over 10,000
  cells does.
- Timing is extracted without the fill (see run fill-1).
