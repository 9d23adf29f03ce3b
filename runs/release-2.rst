release-2: release 1.1 from a clean checkout, the top's tree balanced and its scan chains ordered
=================================================================================================

This run built both levels from a clean checkout at commit ea52987 into an
empty build folder and signed them off. Release 1.1 changes the top's clock
tree, its scan order and its repair (run tree-1); the RTL, the partition, the
outline, the pins and their order and the testbench are as in release 1.0.

The checkout was a fresh clone at ``/var/cache/katahdin/rel11_src``, with
``build`` linked to the empty folder ``/var/cache/katahdin/rel11_build`` and
an empty home. The commands were:

.. code-block:: text

   make -j2 signoff        09:35 to 12:13 UTC, 26 December 2026, exit 0
   make hold-map           11:56 to 11:57, beside the top's sign-off
   make -j2 release        12:16 to 13:03, exit 0
   make views              12:16 to 12:21, exit 0
   make views-check        12:21 to 12:28, exit 0
   make correlation final-pictures    12:29 to 12:32

The clock sink map (``release-2/clock_map.txt`` and the picture below) was
made by ``scripts/clock_map.py`` of commit 9c69f66 on this run's final top
with its slow parasitics; the script of the release commit writes the same
map with a picture coloured by absolute arrival. ``make hold-map`` ran while
the top's sign-off was still running; both read the finished final database.

.. image:: release-2/olc_top_final.png
   :width: 480

.. image:: release-2/olc_chan_final.png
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

Every own check of ``make signoff`` passed and ``signoff/pending`` was empty
when the run read it. Each release run judged the same build folder and
commit as the recorded run, wrote to ``build/signoff/release``, and found
every recorded figure within the record's 2% (16 of 16 at each level). The
release runs left out the extra rule decks at both levels, as a release of
over 10,000 cells does, and the top's took the partition as clean from its
release run. The top's configuration now holds sign-off's
``[frozen]`` check against a start layout written from release 1.0's
floorplan database (``signoff/olc_top.start.odb``, ``make start-layout``):
ports, pins, pin order and outline, 0 changes each.

``signoff lock`` in the working checkout gave LOCK PASS. The clone has no
lock folder beside it, so the runs' own lock check was not applicable.

The partition is unchanged. Its databases from synthesis to ``9_final.odb``,
its Liberty views and its abstract equal release-1's byte for byte (compared
with ``cmp``), and its 87 sign-off figures equal release-1's except the
bench's run time (``rtl_simulation_s``).

The release 1.1 targets
-----------------------

From ``make hold-map`` and sign-off on the final layout, at slow unless
stated (``release-2/hold_map.txt``):

==============================================  ====================  ==================  ============================
Figure                                          release-1             target              release-2
==============================================  ====================  ==================  ============================
top ``clk`` register arrival spread             0.649 ns              at most 0.30 ns     0.413 ns, missed
top ``ring_clk`` register arrival spread        0.504 ns              at most 0.30 ns     0.435 ns, missed
each partition's mean against the top's         within 0.094 ns       within 0.10 ns      fast: within +0.040 ns;
(each clock, slow and fast)                                                               slow: 5 of 8, worst -0.148
                                                                                          ns, missed
history memory clock pins' lead                 0.495 to 0.831 ns     0.50 +/- 0.10 ns    0.416 to 0.676 ns, missed
                                                                                          (``u_history3`` ``B_CLK``)
top hold buffers                                3,226 (2.94%)         at most 1,600       1,137 (1.06%)
of those, on scan paths                         2,039                 at most 600         8
worst slew at a history memory input            0.589 of 0.595 ns     at most 0.565 ns    0.533 ns
power at typical, workload, top                 224.2 mW              lower               223.5 mW
clock network (sign-off's clock group)          9.69 mW (4.32%)                           9.02 mW (4.03%)
==============================================  ====================  ==================  ============================

At the tree, on placement parasitics, the same build read ``clk`` 2.577 to
2.775 ns (spread 0.198) and ``ring_clk`` 2.940 to 3.102 ns (0.162), and the
memory pins 0.434 to 0.508 ns of lead. The routed wires moved whole gated
subtrees: the 276 registers behind ``u_model2.u_sum_gate`` (and its
neighbours in the middle of the strip) came out up to 0.27 ns late, and the
gated ``ring_clk`` banks ``u_regs.g_chan[0].u_code_r0``,
``g_chan[1].u_car_d0``, ``u_car_r0`` and ``u_code_r0`` 0.25 to 0.3 ns early.
Inside any leaf buffer's registers the spread stays under 0.02 ns. The four
missed targets are listed in ``signoff/pending``, added after this run.

Hold buffers by stage and by what they protect:

===============  =======  ========================================  =======
Stage            Buffers  Group                                     Buffers
===============  =======  ========================================  =======
clock tree       661      history memory inputs                     489
global route     268      scan paths                                8
ECO round 1      182      top input ports                           210
ECO round 2      26       other top paths                           430
total            1,137    partition edges (into and out of them)    0
===============  =======  ========================================  =======

The ECO's first round began at fast hold -0.027 ns (TNS -0.370) where
release-1's began at -0.044 ns (TNS -1.390).

Scan: 6,364 of the 8,007 links between two top registers (79.5%) launch and
capture on one leaf buffer (18.7% in release-1), no link's capture clock
comes more than 0.302 ns after its launch, and 16 links more than 0.1 ns. The
longest link runs 3,025 um. The chains keep their count, clocks, lengths and
ports (``release-2/scan_chains.txt``), and the scan shift simulation passed on
the final netlists.

Figures
-------

From ``signoff run --record`` in this run, with release-1's in brackets where
they differ. Setup is at slow_1p08V_125C and hold at fast_1p32V_m40C unless
stated. TNS is 0 wherever WNS is not negative, which holds in every mode and
at every corner.

==========================================  ====================  ==========================
Figure                                      olc_chan              olc_top
==========================================  ====================  ==========================
Setup WNS, func, slow / typ / fast          +0.397 / +1.881 /     +0.074 / +1.743 / +2.091 ns
                                            +2.694 ns             (+0.092 / +1.829 / +2.140)
Hold WNS, func, slow / typ / fast           +0.090 / +0.066 /     +0.124 / +0.093 / +0.046 ns
                                            +0.039 ns             (+0.171 / +0.115 / +0.063)
Setup WNS, shift, slow / typ / fast         +0.397 / +1.881 /     +4.703 / +6.119 / +6.892 ns
                                            +2.694 ns             (+5.041 / +6.329 / +7.032)
Hold WNS, shift, slow / typ / fast          +0.202 / +0.109 /     +0.124 / +0.093 / +0.067 ns
                                            +0.047 ns             (+0.171 / +0.115 / +0.063)
Worst slew against its limit at slow        0.439 / 0.595 ns      0.533 / 0.595 ns (0.589)
Worst load against its limit at slow                              299.9 / 300 fF
Clock-pin slew at typical                   84.5 ps               94.8 ps (101.0)
Clock skew (sign-off's)                                           0.435 ns (0.649)
Static IR drop VDD / VSS                    0.076% / 0.064%       0.526% / 0.491%
DRC                                         0 (862 rules)         0 (590 rules and the
                                                                  density deck)
LVS                                         clean                 clean, 94,085 instances
Sign-off antenna check                      0 nets                0 nets
Power, workload at typical                  41.6 mW               223.5 mW (224.2)
Cell area, fill excluded                    575,642 um2           776,953 um2 (795,941)
Wire length                                 1,447 mm              3,171 mm (2,879)
==========================================  ====================  ==========================

Flat timing (own check): func setup +0.074 ns at slow, hold +0.090 ns at
slow and +0.039 ns at fast; shift setup +4.703 ns, hold +0.124 ns at slow and
+0.051 ns at fast.

Own checks, all run by ``make signoff``, all passed: supply feed list, scan
shift, four-state reset, flat timing, cell audit, utilization (51.62%),
channels (20.00 um, 12.68 um to the strip), hold buffers (493, 0.62%
partition; 1,137, 1.06% top), TopMetal2 spacing (32,027 shapes, 31,926 of
fill, none wider than 5 um), the strict antenna deck (0 markers at both
levels) and the IR split (VDD 0.602%, VSS 0.554% in all).

Density on the filled top (sign-off's density deck, 0 markers): Activ
35.75%, GatPoly 23.75%, Metal1 45.75%, Metal2 37.17%, Metal3 40.00%, Metal4
43.71%, Metal5 45.84%, TopMetal1 28.43%, TopMetal2 39.05%.

``make correlation`` found each level's 10 worst setup and hold endpoints at
slow and fast at sign-off's slack to 0.1 ps (``release-2/correlation.rst``).

Times: the partition's stages took 1,623 s and its fill 451 s. The top's
clock tree took 740 s (643 s in release-1), global route 203 s, detailed
route 1,902 s, the ECO rounds 1,028 s and 589 s (1,553 s and 696 s), and its
fill 749 s. The top's sign-off DRC took 2,287 s and LVS 1,153 s.

Clock sinks
-----------

The top's registers in this run, coloured by arrival less their clock's
mean at slow (blue -0.35 ns, green 0, red +0.35 ns; black squares are the
history memories at their centres), beside release-1's in run tree-1:

.. image:: release-2/clock_sinks.png
   :width: 800

Views
-----

``make views`` wrote both levels' views and ``make views-check`` passed at
both levels. The partition's views equal release-1's except the time stamps
in the GDS records and SPEF headers. The top's Liberty arcs read back within
9.4, 4.5 and 9.3 ps of the netlist at slow, typical and fast (tolerance
10 ps), and its SDC gave setup WNS 0.074 ns and hold WNS 0.046 ns as the
project's constraints do. The integration notes, section How far the top's
timing view moved, compare its arcs with release 1.0's.

Sign-off excerpts
-----------------

``release-2/signoff_excerpts.txt`` holds the last lines of each level's
recorded and release sign-off logs.

Not done
--------

- No balancing on the routed wires is in the flow. Run tree-2 tried one on a
  copy of this run's routed top, after the release.
- The top's extra rule decks were left out, as a release of over 10,000
  cells does.
