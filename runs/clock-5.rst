clock-5: the tree step of release 1.3, trials on two placements
================================================================

These trials take the top's placed database of a release through the tree
step of release 1.3 (the plan, section Top clock tree), global and detailed
routing, extraction and both ECO rounds, with the flow's own stage scripts
and eight threads, each in a folder of its own. They do not fill, stream or
sign off. The placements are release 1.2's (run release-4, commit c1ad859)
and release 1.1's (run release-3, commit 8462aa4), each with its own
partition views. The clock figures are read at slow on each stage's
database with its extracted wires (``make clock-map``, and the own check
``make target-check-clock-spread`` on the second ECO round's database), and
the moves are split by ``scripts/clock_moves.py`` as in run clock-4.

Trials
------

=====  ===================  =========================================  =========================
Trial  Placement            Tree step                                  End
=====  ===================  =========================================  =========================
a      release 1.2          slew rule, clusters within 100 um,         stopped in the tree step
                            every tree wire within 250 um
b      release 1.2          reach of 25 um per unit of drive, slew     second ECO round
                            rule, trunk on Metal4 and Metal5
c      release 1.1          as b                                       second ECO round
e      release 1.2          as b, with every leaf split within         stopped after global
                            100 um, hangs on both corners, pads        route
                            upsized and balanced again
h      release 1.2          commit c5c7204 (as 8602fd2 at the top)     second ECO round
i      release 1.1          commit c5c7204 (as 8602fd2 at the top)     second ECO round
=====  ===================  =========================================  =========================

Trial a broke every tree wire at 250 um with ``repair_clock_nets``. It
warned that the wires' best spacing is 1,471 um and put 218 buffers into
128 nets, which left the registers 2.96 to 4.07 ns apart before the
balancing, so the run was stopped. Trial e split 424 leaves into 873 and
balanced them with 944 pads on ``clk`` alone, against 263 in trial b, so it
was stopped too. Two trials of the tree step alone resized the builder's
162 latency delay buffers from ``sg13g2_buf_16`` to ``sg13g2_buf_4`` to save
their power, with a reach of 25 and of 30 um per unit. Both raised the
``clk`` insertion delay by 0.29 ns and the setup TNS at the tree from
-6.6 ns to -20.6 and -22.9 ns, and were not kept.

Trials b and c
--------------

=====================================  =============  ===========  ===========  ===========
Figure at slow                         release-4      trial b      release-3    trial c
=====================================  =============  ===========  ===========  ===========
``clk`` spread, tree step              0.367 ns       0.189 ns     0.198 ns     0.268 ns
``clk`` spread, routed                 0.500 ns       0.271 ns                  0.319 ns
``clk`` spread, ECO round 1            0.391 ns       0.208 ns                  0.285 ns
``clk`` spread, ECO round 2            0.399 ns       0.208 ns     0.254 ns     0.288 ns
``ring_clk`` spread, ECO round 2       0.222 ns       0.253 ns     0.260 ns     0.190 ns
move to the routed tree, std dev       0.097 ns       0.035 ns                  0.041 ns
tree buffers upsized or added by the   45             0            53           0
ECO rounds' clock slew repair
worst partition against the top's      +0.099 ns      +0.104 ns    +0.087 ns    +0.066 ns
mean, either corner                    (fast)         (slow)       (fast)       (fast)
history memory leads                   0.418 to       0.454 to     0.475 to     0.446 to
                                       0.549 ns       0.524 ns     0.544 ns     0.540 ns
top hold buffers                       1,408          1,003        1,049        1,041
=====================================  =============  ===========  ===========  ===========

The release-3 column gives its tree step and final figures from run
release-3, whose routed and first-round figures were not mapped. Trial b
missed one target: ``u_chan2``'s ``ring_clk`` pin, hung 2.26 mm from its
node and 0.040 ns late at the tree, came 0.104 ns late at slow once routed,
and the ECO rounds can only delay a pin. Trial c met every clock target of
release 1.3 (``trial_c_clock_spread.txt``). In both, the ECO's clock slew
repair found nothing to change in either round, and the routed arrivals
moved against the tree step's estimate by a third of release-4's:

======================  ===================  ===================
Longest stage, um per   Trial b registers    Trial b std dev of
unit of drive                                the move
======================  ===================  ===================
0 to 25                 5,150                0.034 ns
25 to 50                939                  0.023 ns
over 50                 1                    0.000 ns
======================  ===================  ===================

The gated subtrees still moved as wholes, by up to +0.074 ns (trial b,
``u_model2.u_change_gate``) and +0.094 ns (trial c,
``u_model1.u_rate_gate``) against the mean move, over the plan's 0.05 ns.

The trunk nets went onto Metal4 and Metal5, while the nets into register
and memory clock pins stayed on the signal layers:

===================  ========================================  =========================================
Routed clock wire    release-4                                 trial b
===================  ========================================  =========================================
trunk nets           201 mm: Metal2 16%, Metal3 46%,           200 mm: Metal2 1%, Metal3 3%,
                     Metal4 17%, Metal5 21%                    Metal4 32%, Metal5 64%
leaf nets            213 mm: Metal2 31%, Metal3 59%,           220 mm: Metal2 32%, Metal3 61%,
                     Metal4 7%, Metal5 3%                      Metal4 5%, Metal5 1%
===================  ========================================  =========================================

Fitted again on trial b's routed trunk nets that lie mostly on Metal5 (133
nets, ``trial_b_wire_fit.txt``), Metal5 clock wires have 0.167 fF/um and
0.86 ohm/um, against the model's 0.20 fF/um and 0.55 ohm/um. Too few trunk
nets lie mostly on Metal4 to fit. The routed mean insertion delay came
within 0.043 ns of the tree step's estimate (trial b, ``clk``).

Clock power. The reach rule upsizes the tree's buffers: trial b's final top
has 1,365 ``sg13g2_buf_16`` in its clock network against release-4's 1,066,
and 89,092 um2 of clock cells against 79,785 um2. Timed at typical on each
final database's extracted wires, with every input toggling at 0.1 and no
workload (``report_power``), the top's clock network draws:

=============  ==============  ====================
Database       Clock network   Clock cells
=============  ==============  ====================
release-4      13.1 mW         2,761, 79,785 um2
trial b        16.5 mW         2,828, 89,092 um2
trial h        16.2 mW         3,057, 91,172 um2
release-3      12.9 mW         2,683, 76,958 um2
trial i        16.1 mW         3,023, 89,256 um2
=============  ==============  ====================

Sign-off's workload gave release-4 9.16 mW of clock power. If it grows by
the same share as trial h's, about a quarter, the top comes to about
224 mW at typical, at release 1.1's target of staying below 224.2 mW.
Sign-off's power check was not run on the trials. Two trials of the tree
step alone that resized the builder's latency delay buffers to
``sg13g2_buf_4`` (above) would have saved some of it, at the cost of setup.

Trials h and i
--------------

Trials h and i ran the flow of commit c5c7204 on the two placements. Commit
8602fd2, the tree step that release 1.3 is to build with, only makes the
late weight of a hang a setting of the top, at the same value. Trials f and
g, the same without that weight, were stopped after the tree step when it
was added. Against trial b it adds the
pads' upsizing with a second balancing, hangs chosen on the worse of slow
and fast for a partition pin, every hung pin aimed 0.03 ns early with a late
miss counted three times, and ``sg13g2_buf_8`` for the balancing's group
pads.

=====================================  ===========  ===========
Figure at slow                         trial h      trial i
=====================================  ===========  ===========
``clk`` spread, tree step              0.207 ns     0.192 ns
``clk`` spread, routed                 0.306 ns     0.309 ns
``clk`` spread, ECO round 1            0.216 ns     0.232 ns
``clk`` spread, ECO round 2            0.216 ns     0.230 ns
``ring_clk`` spread, tree step         0.183 ns     0.174 ns
``ring_clk`` spread, routed            0.182 ns     0.221 ns
``ring_clk`` spread, ECO round 2       0.188 ns     0.203 ns
move to the routed tree, std dev       0.045 ns     0.041 ns
tree buffers upsized or added by the   0            0
ECO rounds' clock slew repair
partitions against the top's mean,     -0.037 to    -0.044 to
both clocks and corners                +0.073 ns    +0.052 ns
history memory leads                   0.443 to     0.454 to
                                       0.523 ns     0.515 ns
top hold buffers                       954          1,244
own check ``clock_spread``             PASS         PASS
flow's own timing after ECO round 2:   +0.374 ns,   +0.132 ns,
setup at slow, hold at fast            +0.024 ns    +0.033 ns
=====================================  ===========  ===========

Both trials meet every clock target of release 1.3 on the second ECO
round's database (``trial_h_clock_spread.txt``,
``trial_i_clock_spread.txt``). The release-1.1 placement's netlist lacks
release 1.2's head registers, so its setup slack is the smaller.
``trial_h_clock_sinks.png`` shows trial h's final ``clk`` and ``ring_clk``
registers coloured by arrival against their clock's mean (-0.35 to
+0.35 ns), and ``trial_h_clk_move_tree_routed.png`` their move from the
tree step to the routed tree (-0.2 to +0.2 ns).

The ``clk`` tree moved further once routed than in trial b (0.045 against
0.035 ns), and again the models' gated banks came latest, up to +0.117 ns
(``u_model3.u_sum_gate``). Traced stage by stage on trial h's routed
database, the move builds up along the four 400 um stages of a reach chain
ahead of the gate, each about 0.03 ns slower once routed than estimated,
while the root's stages came up to 0.05 ns faster. Fitted on trial h's 643
routed trunk nets (``scripts/trunk_fit.py``, ``trial_h_trunk_fit.txt``),
Metal5 clock wires have 0.171 fF/um and 0.69 ohm/um, Metal4 0.120 fF/um, and
each net adds about 200 ohm of vias, which the placement estimate leaves
out. The model's 0.55 ohm/um for Metal5 is low by that, so long stages come
late. The ECO rounds' balancing on the extracted wires then brings the
spread back under the target.

Files
-----

- ``trial_*_clock_moves.txt``: spreads by stage and the moves split by
  cause (``scripts/clock_moves.py``).
- ``trial_*_clock_spread.txt``: the own check on the second ECO round.
- ``trial_*_wire_fit.txt``, ``trial_*_trunk_fit.txt``: the extraction's
  values (``scripts/wire_fit.py``, ``scripts/trunk_fit.py``).
- ``clock_layers.py``: the routed clock wire by layer, trunk and leaf nets
  apart, from a DEF written from ``7_route.odb``.
- ``clock_power.tcl``: the clock network's power without workload and its
  cells.
- ``trial_h_clock_sinks.png``, ``trial_h_clk_move_tree_routed.png``: the
  pictures named above.

Not run: fill, GDS, sign-off and flat timing on any trial, and the hold
map's scan-path count.
