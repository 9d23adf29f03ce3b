release-5: a full build with the clock-1 tree step (stopped in sign-off)
========================================================================

This run built commit f9e14e2 from a clean checkout
(``/var/cache/katahdin/rel14_src``) into an empty build folder
(``/var/cache/katahdin/rel14_build``) with an empty home and one ``make -j2
signoff``, from 03:02 UTC on 27 December. Against release-4 (commit
c1ad859) it changes only the top's tree step, as trial e of run clock-1
found it: the tree builder's late delay buffers taken out before the
balancing, pads aimed at the window's middle two at a time, and pads that end
past the target resized. It was meant as release 1.2's release run.

It was stopped at 05:50, 9 minutes into the top's sign-off, once the
routed top's clock had been read: it misses four of release 1.1's targets
that release-4 meets, so it could not be the release. The partition's
sign-off had finished: SIGNOFF PASS (30 passed), with the same figures as
release-4's (setup +0.361 ns, hold +0.037 ns at fast). The top's sign-off,
``make release`` and the views did not run. The commit's flow change was
reverted on the main line (commit fca2932), and release 1.2 is release-4's
build (see there).

The stages ran alone on the machine: the top's tree 1,095 s, global route
239 s, detailed route 1,570 s, ECO rounds 1,996 s and 1,214 s.

The ``clk`` spread from the tree to the end
-------------------------------------------

``make clock-map`` at each stage (``release-5/clock_map_cts.txt`` on
placement parasitics, the others with each stage's extraction), and at the
end ``make hold-map`` (``release-5/hold_map.txt``):

==================  ====================  ====================
clk at slow         release-4             release-5
==================  ====================  ====================
tree step (5_cts)   2.780 to 3.147 ns,    2.764 to 2.926 ns,
                    0.367 ns              0.162 ns
routed (7_route)    2.940 to 3.441 ns,    2.700 to 3.248 ns,
                    0.500 ns              0.548 ns
first ECO round     2.699 to 3.090 ns,    2.504 to 3.090 ns,
(7_eco)             0.391 ns              0.586 ns
final (9_final)     2.695 to 3.094 ns,    2.503 to 3.087 ns,
                    0.399 ns              **0.583 ns**
==================  ====================  ====================

The tree step balanced well on placement parasitics, and the routed wires
undid it. By clock gate:

- At the tree step every model bank lay within 2.78 to 2.93 ns.
- On the routed wires the large gated banks of the models came late: the
  sum banks of ``u_model0`` and ``u_model1`` had means of 3.169 and 3.160 ns
  against the clock's 2.987 ns (``clock_map_route.txt``).
- Both banks' clock gates (x = 677 and 1,517 um) hang on one sink-cluster
  buffer, ``clkbuf_leaf_3_clk``, an ``sg13g2_buf_4`` at x = 1,247 um. On the
  routed wires its loads saw a slew of 0.737 ns, and the first ECO round's
  clock slew repair upsized it to ``sg13g2_buf_8`` and then ``_16``
  (``release-5/eco_clock.txt``; 41 clock buffers were upsized in that round,
  39 in release-4's).
- The same round's balancing had taken pads out of those banks, since on the
  routed wires they came late. With the buffer upsized as well, they ended
  0.19 and 0.24 ns before the mean (2.565 and 2.621 ns), the earliest of the
  design. The balancing's padding that followed in the same round worked
  from the arrivals before the removal, so it did not pad them again, and the
  second round balances only partition and memory clock pins.

Why the end is worse than release-4's was not measured subtree by subtree.
The same banks came late on release-4's routed wires too (means 3.317 and
3.270 ns against 3.143 ns). One difference in the flow bears on it:
``clock_pad_max``, which the clock-1 step set to 2, also bounds the pads
that the routed balancing adds to one subtree, where release-4's could add
six. The first round took 40 pads out and added 28 (release-4: 47 and
23).

Other targets
-------------

Read from ``release-5/hold_map.txt``:

==========================================  =================  ===================
Figure                                      release-4          release-5
==========================================  =================  ===================
``clk`` spread, slow                        0.399 ns           0.583 ns (missed)
``ring_clk`` spread, slow                   0.222 ns           0.255 ns
partitions within 0.10 ns of the top's      8 of 8, slow and   6 of 8 slow, 6 of 8
mean                                        fast               fast (missed)
history memory leads, slow                  0.418 to 0.549 ns  0.384 to 0.529 ns
                                                               (missed,
                                                               ``u_history0``)
top hold buffers (on scan paths)            1,408 (434)        1,893 (480)
                                                               (missed, over
                                                               1,600)
==========================================  =================  ===================

``u_history0``'s clock pins lead by 0.387 ns: the second round found them
late, with no pad of its own ahead of them to take out and no stronger size
that helped. The flow's own timing after the second ECO round, on its
extraction: setup +0.423 ns at slow, hold -0.004 ns at fast before that
round's repair; 535 cells added, 1,290 nets rerouted, 0 router markers, 0
antenna nets.

What this run shows
-------------------

The tree step's spread, read on placement parasitics, does not predict the
routed spread, as long as tree buffers are sized for the estimated wires and
the ECO rounds resize them. Run clock-3 is a trial of the next step: tree
buffers that drive a load far away get the strongest size before the
balancing.
