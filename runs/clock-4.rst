clock-4: where release 1.2's top clock arrivals moved after the tree step
=========================================================================

This run reads release 1.2's top (run release-4, commit c1ad859) at four
stages and compares every register's and macro clock pin's arrival at slow:
the tree step's own estimate on ``5_cts.odb``, the routed database
``7_route.odb`` before any ECO round, the first ECO round ``7_eco.odb``, and
the final layout ``9_final.odb``. It changes nothing in the design. The
per-sink maps come from ``make clock-map`` on each database (extracted wires
where the stage has them, placement parasitics otherwise), and
``scripts/clock_moves.py`` compares them and splits each move by cause. A
fifth map estimates the routed database itself from placement, with the same
netlist and placement as the routed wires, so that the wires alone separate
from any change of cells.

Spreads by stage
----------------

=========  ========  ================================  ========  ========  ========
Clock      Tree      Routed database, estimated        Routed    ECO 1     Final
=========  ========  ================================  ========  ========  ========
clk        0.367 ns  0.374 ns                          0.500 ns  0.391 ns  0.399 ns
ring_clk   0.168 ns  0.167 ns                          0.290 ns  0.222 ns  0.222 ns
=========  ========  ================================  ========  ========  ========

The mean ``clk`` arrival went from 2.953 ns at the tree to 3.143 ns routed and
to 2.940 ns at the end. In the moves below, each register's move is taken
against its clock's mean move, in ns, at slow.

Split by cause
--------------

============================================  ============  ===========  =====================
Move, ``clk`` registers                       Std dev       Range        Cause
============================================  ============  ===========  =====================
tree to routed database, both estimated       0.005         -0.012 to    cells placed or
                                                            +0.015       resized after the tree
estimate to routed wires, same cells          0.097         -0.162 to    the wires
                                                            +0.253
routed to ECO round 1                         0.170         -0.434 to    44 tree buffers
                                                            +0.233       upsized, 3 pins given
                                                                         a buffer, 70 pads
                                                                         moved
ECO round 1 to final                          0.001         -0.005 to    one buffer upsized
                                                            +0.007
============================================  ============  ===========  =====================

Between the tree and routing the clock paths kept their cells, so the whole
move to the routed tree comes from the wires. The ECO's clock slew repair and
the balancing after it then move the registers about twice as far again, and
end 0.1 ns better than the routed tree but 0.03 ns worse than the tree step.

Wire model. The tree step estimates every clock wire with Metal4's values.
The router put 53% of the clock on Metal3, 24% on Metal2 and 12% each on
Metal4 and Metal5 (of 414 mm). Estimating the same routed database with that
mix (the platform's values per layer) or with values fitted to the extracted
nets (``wire_fit.txt``) leaves the scatter as it was:

=====================================  =============  =============
Estimate of the routed database        ``clk`` std    ``clk`` mean
                                       dev of move    against routed
=====================================  =============  =============
Metal4, as the tree step               0.097 ns       -0.172 ns
layers as routed, platform values      0.086 ns       +0.019 ns
layers as routed, fitted values        0.103 ns       -0.225 ns
=====================================  =============  =============

So the per-layer values set the mean but not the spread. The extracted
resistance is 0.53 to 0.84 ohm/um on every layer, against the platform's
1.54 ohm/um for Metal3 and 2.54 ohm/um for Metal2, and the extracted
capacitance of Metal5 clock wires is 0.22 fF/um, against the platform's
0.086 fF/um.

Stage reach. What predicts a register's move is the longest stage on its
path, taken as a driver's distance to the next cell down over its drive
strength (``sg13g2_buf_4`` is 4):

======================  =========  ========  ========
Longest stage, um per   Registers  Mean      Std dev
unit of drive
======================  =========  ========  ========
25 to 50                2,666      -0.056    0.058
50 to 100               1,952      +0.024    0.083
100 to 200              1,129      +0.043    0.101
over 200                343        +0.158    0.099
======================  =========  ========  ========

The latest registers once routed sit behind one such stage. The worst,
``u_model2.u_code.pending_r[60]_reg`` (+0.253 ns), hangs on
``clkbuf_leaf_3_clk``, a ``sg13g2_buf_4`` that the builder's clustering gave
four loads over 1.6 mm: ``u_model0``'s sum gate 570 um to the west and
``u_model2``'s pending gate 1,060 um to the east. That one stage came
0.093 ns later on the routed wires than estimated (0.634 ns of slew at its
output estimated, 0.717 ns extracted), and every one of the gate's 236
registers with it. The earliest, ``u_strip2.rd_data[54]_reg`` (-0.162 ns),
is on the ungated tree, whose 14 stages each came 0.005 to 0.03 ns earlier
than estimated.

Distance from the leaf. Only 53 ``clk`` registers lie over 150 um from their
leaf driver, and their moves are no larger than the rest's.

ECO repairs. Every one of the 45 tree buffers that the ECO rounds upsized
for slew drove a load over 25 um per unit of drive on the routed database,
from 46 to 267 (``eco_clock_repairs.txt``): the same long stages, whose
routed slew exceeded 0.16 ns.

Fix chosen
----------

The tree step sizes each tree buffer for the span of its net, at most 25 um
per unit of drive (100 um for a ``sg13g2_buf_4``, 400 um for a
``sg13g2_buf_16``), and moves loads beyond a ``sg13g2_buf_16``'s reach
behind buffers of their own. It then applies the ECO's slew rule with a
margin, before the balancing, so that the balancing times the final sizes.
The clock's trunk nets route on Metal4 and Metal5, and the tree step
estimates them with those layers' fitted values. The plan's section Top
clock tree gives the rules. The wire values alone were not the cause, as the
table above shows, but they match the mean insertion delay of the routed
tree to the estimate's.

Files
-----

- ``clock_moves.txt``: spreads, macro leads and every move split by cause.
- ``clk_move_tree_routed.png``: ``clk`` registers coloured by their move
  from the tree step to the routed tree, from -0.2 ns (blue) to +0.2 ns
  (red), with the gated banks of the models late.
- ``wire_model_moves.txt``: the three estimates of the routed database.
- ``wire_fit.txt``: the extraction's values per layer (``scripts/wire_fit.py``
  on ``7_route.def`` written from ``7_route.odb`` and ``7_route.spef``).
- ``eco_clock_repairs.txt``: the ECO rounds' clock repairs with each
  driver's reach, written by ``eco_clock_repairs.py``.
- ``path_trace.tcl``: the stage-by-stage trace of a sink's path on
  placement parasitics and on the extracted wires, which gave the two paths
  above.

Not run: the fast corner's maps, and the same split for release-5.
