clock-3: far-driving tree buffers sized before the balancing (trial after release 1.2)
======================================================================================

Run release-5 showed why the top's ``clk`` spread moves after the tree
step: tree buffers sized for the estimated wires drive loads far away, the
routed wires make their subtrees late, and the first ECO round's clock slew
repair then upsizes them and makes those subtrees early. The worst,
``clkbuf_leaf_3_clk``, a sink-cluster ``sg13g2_buf_4``, drives the clock
gates of two models' sum banks 570 and 270 um away, and its loads saw 0.737
ns of slew on the routed wires.

This trial gives each tree buffer that drives a load more than 300 um away
(``clock_far_load``) ``sg13g2_buf_16`` before the balancing, on top of run
clock-1's tree step. It is not in release 1.2. It ran on a copy of
release-4's placed top (``4_place.odb``, commit c1ad859) with release-4's
partition views and the flow in a snapshot: ``flow/cts.tcl``,
``flow/grt.tcl``, ``flow/drt.tcl`` and ``flow/extract.tcl`` at 4 threads,
then the two ECO rounds with their extractions at 8 threads.
``clock-3/flow.diff`` is the trial's flow against release 1.2's (written by
``git diff`` between the two commits), run clock-1's tree step included.

The tree step
-------------

61 tree buffers were upsized (``clock-3/cts_clock.txt``): 52
``sg13g2_buf_8`` and 9 ``sg13g2_buf_4``, with loads from 301 to 1,064 um
away, among them ``clkbuf_leaf_3_clk`` (1,064 um) and
``clkbuf_leaf_13_clk`` (1,027 um). The balancing then ended at 2.566 to
2.789 ns at slow (0.223 ns, mean 2.720 ns) on placement parasitics, against
0.162 ns in release-5: one early subtree could not be padded inside the
window (round 6 added nothing, earliest 2.584 ns).

Routed
------

``make clock-map`` on each database with its own extraction:

=========================  ===============  ===============  ===============
clk at slow                release-4        release-5        trial
=========================  ===============  ===============  ===============
tree step (placement)      0.367 ns         0.162 ns         0.223 ns
routed (7_route)           0.500 ns         0.548 ns         **0.293 ns**
first ECO round (7_eco)    0.391 ns         0.586 ns         0.397 ns
second ECO round           0.399 ns         0.583 ns         0.395 ns
(7_eco2, final in the
releases)
=========================  ===============  ===============  ===============

On the routed wires the models' gated banks now sit with the rest: their
means lie from 2.874 to 2.980 ns against the clock's 2.867 ns
(``clock-3/clock_map_route.txt``), where in release-5 the two sum banks had
3.169 and 3.160 ns against 2.987 ns. ``ring_clk`` spread over 0.194 ns
there (release-5: 0.229 ns).

In the first ECO round the clock slew repair still upsized 24 tree
buffers (41 in release-5) and gave one register clock pin a buffer of its
own; read by the round after that repair, the ``clk`` registers spread over
0.413 ns. The round's balancing took 29 pads out and added 17, and the
round ended at 0.397 ns (``clock-3/eco_clock.txt``,
``clock-3/clock_map_eco.txt``), about where release-4's first round ended,
and the second round, which balances only partition and memory clock pins,
at 0.395 ns (``clock-3/clock_map_eco2.txt``; release-4's final: 0.399
ns).
Its latest register is ``u_rx_fifo0.head[64]_reg`` at 3.077 ns: it lies at
x = 1,989 um, and its leaf buffer (``clkbuf_4_14__f_u_rx_fifo0.head_clk``,
already an ``sg13g2_buf_16``) at x = 2,978 um, so the slew repair put the
buffer of its own, ``clock_slew_buffer_0``, in between. Its earliest are
``u_model3``'s change bank at 2.680 ns.

So sizing far-driving buffers takes out most of what the routed wires do
to the tree (0.293 ns routed, against 0.500 and 0.548 ns), but the ECO's
clock slew repair and its single far registers still move the tree after
the balancing. The next step is to give the tree step the slew repair's
own rule on placement parasitics with a margin, and to take registers that
lie far from their leaf onto a leaf of their own before the balancing.

What this does not show
-----------------------

The trial was not filled, streamed or signed off, and its timing, hold
buffers, partition means and memory leads were not read. A release with
this tree step needs a full build from a clean checkout, as every release
does.
