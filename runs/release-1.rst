release-1: release 1.0 from a clean checkout, with fill
=======================================================

This run built both levels from a clean checkout at commit cee7fbb into an
empty build folder and signed them off. It is the first run whose GDS carries
the metal and front-end fill (``flow/fill.mk``) and whose top sign-off runs
the kit's density rules.

The checkout was a fresh clone at ``/var/cache/katahdin/release_src``, with
``build`` linked to the empty folder ``/var/cache/katahdin/release_build``
and an empty home. The commands were:

.. code-block:: text

   make -j2 signoff        01:09 to 04:16 UTC, 26 December 2026, exit 0
   make release-chan       02:30 to 02:44, after the partition's recorded run
   make views              04:16 to 04:28
   make release-top        04:17 to 05:01
   make views-check        04:28 to 04:35, exit 0
   make correlation hold-map final-pictures

``make release-chan`` started once the partition's recorded sign-off had
ended, while the top was still being routed, and ``make release-top``
started beside ``make views`` once ``make signoff`` had ended. Each release
run judges the same build folder and commit as the recorded run, writes to
``build/signoff/release``, and compares its figures with the record that the
recorded run had just written. No file that sign-off reads changed between
the runs. The release runs left out the extra rule decks at both levels, as a
release of over 10,000 cells does, took the partition as clean from its
release run, and found every recorded figure within the record's 2%.

.. image:: release-1/olc_top_final.png
   :width: 480

.. image:: release-1/olc_chan_final.png
   :width: 240

Verdicts
--------

==========================================  ====================  ====================
Run                                         olc_chan              olc_top
==========================================  ====================  ====================
``signoff run --record``                    SIGNOFF PASS          SIGNOFF PASS
                                            (29 passed)           (29 passed)
``signoff run --release``                   SIGNOFF PASS          SIGNOFF PASS
                                            (30 passed)           (30 passed)
==========================================  ====================  ====================

Every own check of ``make signoff`` passed, and ``signoff/pending`` was
empty. The partition's figures equal run close-2's to the last digit, since
the flow is the same and runs at a fixed eight threads. The top's differ a
little from close-2's, which took close-1's routed top and ran the ECO
rounds at a later commit.

Figures
-------

From ``signoff run --record`` in this run. Setup is at slow_1p08V_125C and
hold at fast_1p32V_m40C unless stated. TNS is 0 wherever WNS is not
negative, which holds in every mode and at every corner.

==========================================  ====================  ====================
Figure                                      olc_chan              olc_top
==========================================  ====================  ====================
Setup WNS, func, slow / typ / fast          +0.397 / +1.881 /     +0.092 / +1.829 /
                                            +2.694 ns             +2.140 ns
Hold WNS, func, slow / typ / fast           +0.090 / +0.066 /     +0.171 / +0.115 /
                                            +0.039 ns             +0.063 ns
Setup WNS, shift, slow / typ / fast         +0.397 / +1.881 /     +5.041 / +6.329 /
                                            +2.694 ns             +7.032 ns
Hold WNS, shift, slow / typ / fast          +0.202 / +0.109 /     +0.171 / +0.115 /
                                            +0.047 ns             +0.063 ns
Worst slew against its limit at slow        0.439 / 0.595 ns      0.589 / 0.595 ns
                                            (lag memory input)    (``u_history2``
                                                                  ``A_DIN[8]``)
Clock-pin slew at typical                   84.5 ps               101.0 ps
Static IR drop VDD / VSS                    0.076% / 0.064%       0.526% / 0.491%
DRC                                         0 (862 rules)         0 (590 rules and the
                                                                  density deck)
LVS                                         clean                 clean
Sign-off antenna check                      0 nets                0 nets
Power, workload at typical                  41.6 mW               224.2 mW
Cell area, fill excluded                    575,642 um2           795,941 um2
==========================================  ====================  ====================

The top's IR drop is taken with VDD fed at the 100 and VSS at the 102 ends
of the TopMetal2 straps on the west and east die edges
(``signoff/olc_top.power.toml``). The partition is fed over its TopMetal1
supply pins, where the top's straps join it.

Own checks, all run by ``make signoff``:

====================  ================================================================
Check                 Figure
====================  ================================================================
supply feed list      100 VDD and 102 VSS points, matching the final straps
scan shift            26,647 scan cells on 20 top chains, each as long as built
four-state reset      1,200 ``clk`` and 408 ``ring_clk`` cycles, no control output X
flat timing           setup +0.092 ns (func, slow); hold +0.039 ns (func, fast),
                      +0.051 ns (shift, fast); references are top registers
cell audit            5 netlists: both synthesized, both final, assembled
utilization           51.62% against 52% +/- 1
channels              20.00 um between partitions, 12.68 um to the strip
hold buffers          493 (0.62%) partition, 3,226 (2.94%) top
TopMetal2 spacing     32,027 TopMetal2 shapes (31,926 of fill), none wider than 5 um
strict antenna deck   0 markers at both levels (partition 717 s, top 1,760 s)
IR split              VDD 0.076% + 0.526% = 0.602%, VSS 0.064% + 0.491% = 0.554%
====================  ================================================================

Fill and density
----------------

The fill step took 577 s for the partition and 1,147 s for the top (5.0 GB
peak). Sign-off's DRC ran the kit's density deck on the filled top in
1,884 s and found no marker. Its global figures:

==========  ============  ==========
Layer       Limit (%)     ``olc_top``
==========  ============  ==========
Activ       35 to 55      35.79
GatPoly     15 or more    23.70
Metal1      35 to 60      45.75
Metal2      35 to 60      37.16
Metal3      35 to 60      40.06
Metal4      35 to 60      44.13
Metal5      35 to 60      45.93
TopMetal1   25 to 70      28.44
TopMetal2   25 to 70      39.05
==========  ============  ==========

The partition's configuration leaves the density deck out. Alone it misses
the global Activ and TopMetal2 figures by design (run fill-1), and the top's
run judges it with the partitions in place. The top's DRC took 2,925 s
against 1,011 s without fill in close-2, most of it in the density deck.

A trial before this run filled close-2's layouts and ran the top's DRC and
LVS with a partial partition sign-off. Sign-off then treated the partition
as unproven and checked inside it, and the kit's lag memory layout gave
8,192 ``metal1_pin_Offgrid`` markers (2,048 in each partition, none in the
top's own shapes). In this run the partition's full sign-off stood, so the
top's run took the partition as a black box, as it does without fill.

Hold buffers and clock balance
------------------------------

``make hold-map`` (``release-1/hold_map.txt``) counts 3,226 hold buffers at
the top (2.94% of cell area): 1,255 from the tree step, 363 at global route,
1,504 and 104 in the ECO rounds. None guards a partition's edge. 2,039 sit on
scan paths, 324 at history memory inputs, 241 at input ports and 622 on other
top paths. Every partition's registers lie within 0.10 ns of the top's mean
arrival at both corners:

=========  ========  ===============  ===============
Partition  Clock     Slow difference  Fast difference
=========  ========  ===============  ===============
u_chan0    clk       -0.090 ns        +0.045 ns
u_chan0    ring_clk  +0.030 ns        +0.026 ns
u_chan1    clk       -0.094 ns        +0.015 ns
u_chan1    ring_clk  -0.017 ns        -0.001 ns
u_chan2    clk       -0.067 ns        +0.010 ns
u_chan2    ring_clk  +0.010 ns        +0.026 ns
u_chan3    clk       -0.064 ns        +0.016 ns
u_chan3    ring_clk  -0.035 ns        +0.069 ns
=========  ========  ===============  ===============

The difference is the partition's mean register arrival less the top's
(2.422 ns ``clk`` and 2.642 ns ``ring_clk`` at slow, 1.020 and 1.150 ns at
fast).

Flow against sign-off
---------------------

``make correlation`` read both final databases with the flow's setup and
found each level's 10 worst setup and hold endpoints at slow and fast at
sign-off's slack to 0.1 ps (``release-1/correlation.rst``, whose first five
rows of each table are the five worst endpoints of that level, check and
corner).

Worst paths in sign-off:

.. code-block:: text

   olc_chan setup/func/slow  +0.397 ns  chan_id[1] to u_node.out_data[2]_reg/D
   olc_chan hold/func/fast   +0.039 ns  u_backend.u_rmw.even_addr[1]_reg/Q to u_backend.u_mem_even.u_sram/A_ADDR[1]
   olc_top  setup/func/slow  +0.092 ns  u_rx_fifo0.read_ptr[1]_reg/Q to u_out_buffer.rdo_data[46]_reg/D
   olc_top  hold/func/fast   +0.063 ns  u_regs.hold_delay[35]_reg/Q to u_regs.g_chan[3].u_code_d1.value[0]_reg/SCD

Hand-off views
--------------

``make views`` wrote the views into ``build/views`` and ``make views-check``
read each back and passed at both levels:

===================  ===============================  ===============================
Check                ``olc_chan``                     ``olc_top``
===================  ===============================  ===============================
LEF                  998.88 x 1,493.10 um, 218 pins   4,075.52 x 2,037.76 um, 240 pins
GDS                  one top cell, 220 labels, lag    one top cell, 242 labels, every
                     memory twice as in its layout    macro as in its own layout
Liberty arcs         118, within 5.7 / 5.1 / 9.3 ps   116, within 7.3 / 8.0 / 3.5 ps
                     (slow / typ / fast)              (slow / typ / fast)
SDC, func            setup 0.398, hold 0.039 ns       setup 0.092, hold 0.063 ns
cell audit           pass                             pass, assembled netlist too
===================  ===============================  ===============================

Times
-----

==================================  ============
Step                                Time
==================================  ============
partition, synthesis to GDS         about 32 min
partition fill                      577 s
partition sign-off                  1,928 s, the length of its DRC
top, floorplan to GDS               about 90 min
top fill                            1,147 s
top sign-off                        2,925 s, the length of its DRC
strict antenna deck                 1,760 s (top)
``make -j2 signoff`` in all         3 h 07 min
==================================  ============

Not run or not checked
----------------------

- The extra rule decks at the top, which a release of over 10,000 cells
  leaves out. The partition's recorded run ran them (862 rules, clean).
- The partition's density, which the top's run judges.
- Timing with the fill extracted. The bound from run fill-1 stands (top
  setup +0.108 ns at slow with the fill taken as ground).

Weaknesses seen
---------------

- The worst slew at the top is 0.589 ns against 0.595 ns, at a history
  memory input.
- ``u_history1`` ``A_CLK`` leads the top's registers by 0.83 ns at slow,
  against 0.50 ns designed; the other memory clock pins lead by 0.50 to
  0.54 ns.
- The top's own ``clk`` registers spread over 0.65 ns at slow, and scan paths
  take 2,039 of its 3,226 hold buffers.
