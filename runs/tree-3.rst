tree-3: the top's clock balanced on the routed wires, in the flow's ECO rounds
==============================================================================

Run tree-2 showed that one balancing step on the extracted wires of
release-2's routed top brings both register spreads and every memory lead
inside release 1.1's targets, and that a pad of a fixed size ahead of a
partition's clock buffer overshoots. This trial puts the step into the
flow's two ECO rounds (``flow/clock_rebalance.tcl``) and runs both rounds on
release-2's routed top. It is the third attempt at the four clock targets
after the tree step of release-2 and the single round of tree-2.

What ran
--------

On a copy of release-2's ``7_route.odb`` and its extracted SPEF, with the
flow in a snapshot of its own, 8 threads:

.. code-block:: text

   flow/eco.tcl       (first round, 7_route to 7_eco)
   flow/extract.tcl   EXTRACT_SOURCE=7_eco
   flow/eco.tcl       ECO_SOURCE=7_eco ECO_OUTPUT=7_eco2
   flow/extract.tcl   EXTRACT_SOURCE=7_eco2
   scripts/hold_map.py on 7_eco and on 7_eco2, with their slow and fast SPEF
   flow/route_report.tcl at slow and at fast on 7_eco2

This is what ``make`` runs from ``7_route.odb`` up to the fill. The flow of
commit 8462aa4 adds one part that the trial's second round did not have: a
late pin with no pad ahead of it gets its own buffer grown (below).

The step
--------

In each round, after the clock slew repair (whose upsizing moves arrivals:
release-2's first round upsized 48 clock buffers):

- First round only: each of the tree step's pad buffers whose whole subtree
  comes more than 0.06 ns after its clock's mean register arrival is taken
  out, and each highest subtree whose latest register is more than 0.10 ns
  before the mean gains one ``sg13g2_buf_2`` pad for each 0.13 ns that it
  lacks.
- Both rounds: each partition clock pin whose registers come more than
  0.05 ns early against the top's mean, and each memory clock pin that
  leads the top's ``clk`` registers by more than 0.55 ns, gains pads ahead
  of its own buffer. Each pad takes the size (``sg13g2_buf_2``, ``_4`` or
  ``_8``) whose timed delay comes closest to what is lacking; the first
  round aims 0.03 ns short. A pin late by more than 0.05 ns loses the last
  pad that the step put there, or else its own buffer grows.
- The clock slew repair runs once more, and the ECO's setup sizing, hold
  repair and rerouting follow as before.

First try: pads timed without their wire
----------------------------------------

In the first try (``tree-3/try1_round1.txt``,
``tree-3/try1_hold_map_round1.txt``), the first round took each pad's
delay as the timer read it straight after the edit, and put the pad ahead
of the pin itself where the pin's net also held an antenna cell, which every
partition and memory pin has. Once routed, the pads came out 0.12 to 0.55 ns
longer than timed: ``u_chan3`` ``clk`` went from -0.116 to +0.167 ns
(timed +0.016), ``u_chan3`` ``ring_clk`` from -0.174 to +0.187 ns, and
``u_history3`` ``A_CLK`` from a lead of 0.579 to -0.073 ns behind a
``sg13g2_buf_1``. The timer reads a new pad's input as having no wire,
while the routed wire to the old load stays and then ends at the pad. The
step now puts the pad ahead of the pin's own buffer (antenna cells aside),
adds the lost wire's delay (the buffer input's arrival less its driver's
before the edit) back to each timed step, and no longer offers
``sg13g2_buf_1``. The try was stopped in its second round.

Result
------

``tree-3/rebalance_round1.txt`` and ``tree-3/rebalance_round2.txt`` list
what the step did. The first round took 24 ``clk`` and 15 ``ring_clk`` pads
out and put 20 and 2 in, and padded ``u_chan3`` ``clk`` (``sg13g2_buf_8``),
``u_chan3`` ``ring_clk`` (``sg13g2_buf_2``), ``u_history3`` ``A_CLK``
(``sg13g2_buf_8``) and ``B_CLK`` (``sg13g2_buf_2``). The second round padded
``u_chan0`` ``clk``, ``u_chan2`` ``ring_clk`` and ``u_history2`` ``B_CLK``.
The rounds added 153 and 7 cells and rerouted 634 and 129 nets, each with 0
router markers and 0 antenna nets.

==============================================  ===============  ========================  ===================  ===================
Figure (slow unless stated; hold map)           Target           release-2 (final)         tree-3 round 1       tree-3 round 2
==============================================  ===============  ========================  ===================  ===================
top ``clk`` register spread                     at most 0.30 ns  0.413 ns                  0.254 ns             0.255 ns
top ``ring_clk`` register spread                at most 0.30 ns  0.435 ns                  0.260 ns             0.259 ns
partitions within 0.10 ns of the top's mean     all 8            5 of 8 slow, 8 of 8 fast  7 of 8 slow, 8 fast  8 of 8 slow and fast
worst partition offset                                           -0.148 ns slow            -0.122 ns slow       -0.034 slow, +0.078 fast
history memory clock pins' lead                 0.40 to 0.60 ns  0.416 to 0.676 ns         0.401 to 0.558 ns    0.400 to 0.521 ns
top hold buffers                                at most 1,600    1,137                     (not counted)        1,060
of those, on scan paths                         at most 600      8                         (not counted)        8
==============================================  ===============  ========================  ===================  ===================

The flow's report on the second round's database, extracted again
(``flow/route_report.tcl``; no sign-off ran on it), reads functional setup
+0.070 ns and hold +0.194 ns at slow, and setup +2.099 ns and hold
+0.068 ns at fast (release-2's sign-off: +0.074, +0.124, +2.091 and
+0.046 ns). Its flow view, which leaves ``scan_en`` free against the
functional clock, reads -0.123 ns at 132 ``SCE`` pins of ``u_regs``
``ring_clk`` registers whose pads came out, as in tree-2; sign-off holds
``scan_en`` constant in both modes, so no sign-off path runs there.

The lowest lead, ``u_history2`` ``A_CLK`` at 0.400 ns, sits on the edge of
the target with no pad ahead of it. For that case the flow now grows the
pin's own buffer: run on this trial's ``7_eco2`` with its SPEF, the step
took that ``sg13g2_buf_4`` to ``sg13g2_buf_16`` and timed the lead at
0.465 ns. That run did not route or extract, and it read the second
round's tolerance as 0.01 ns, which also took out and replaced the pad of
``u_chan2`` ``ring_clk`` (the code path that takes a pad out).

Not done
--------

- No sign-off, fill, GDS or views of the trial database; the release run
  from commit 8462aa4 is the test of the step.
