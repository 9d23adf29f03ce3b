clock-1: the top's tree step without the builder's late delay buffers (trial)
=============================================================================

Run release-4 missed the top's ``clk`` register spread (0.399 ns at slow
against 0.30 ns). This trial is the second attempt at that target, on the
tree step (``flow/cts.tcl`` with ``flow/clock_balance.tcl``). It ran on
copies of release-4's placed top (``4_place.odb`` of commit c1ad859) with
release-4's partition views, each time with the flow in a snapshot of its
own, at 8 threads (trial d at 4). Its timing is the tree step's own, at
slow, on placement parasitics. None of the trials was routed; run release-5
built trial e's tree step in full.

Cause
-----

The balancing can only add delay. In release-4 it aimed at the latest
register before balancing (3.048 ns) and ended with 2.785 to 3.149 ns (0.365
ns). Reading release-4's final layout subtree by subtree (``make clock-map``
output, every register's path up the tree):

- The latest registers, the receive FIFOs' entry banks up to 3.094 ns, sit
  behind the tree builder's own delay buffers (``delaybuf_*``, each an
  ``sg13g2_buf_16``): seven in a row on the trunk from ``clkbuf_0_clk`` to
  the east half, and four more on the branch to ``u_rx_fifo1``. Each
  delay buffer's subtree comes late as a whole: ``delaybuf_2_clk`` holds 520
  registers from 3.024 to 3.094 ns, ``delaybuf_23_clk`` to
  ``delaybuf_26_clk`` 260 from 3.011 to 3.059 ns, against a mean of 2.940.
- So the target itself was late, and every early subtree was padded up to
  it: the tree's mean rose by 0.19 ns from release 1.1.
- The balancing also overshot its own target: its rounds ended 0.10 ns past
  it (3.149 ns).

What changed, step by step
--------------------------

``runs/clock-1/tree_step.txt`` holds the balancing lines and the tree
step's closing figures of release-4 and of trials a, c and e.

- **Trial a.** Before the rounds, each builder delay buffer whose whole
  subtree comes over 0.06 ns (``clock_pad_late``) after the clock's mean is
  taken out, one in any chain a pass, timed again after each pass
  (``unpad_late``). Six ``clk`` delay buffers came out in three passes; the
  latest register fell from 3.048 to 2.944 ns. The rounds then ended at
  2.771 to 3.054 ns (0.283 ns): still 0.11 ns past the new target. Stopped
  after the balancing.
- **Trial c.** Pads aimed at the window's middle (0.075 ns under the
  target, ``clock_pad_aim``), rounded to whole steps, at most two a subtree
  a round (``clock_pad_max``, six before). The tree step ended at 2.764 to
  3.056 ns (0.292 ns): the overshoot stayed.
- **Trial d.** One round from trial c's tree before balancing, each pad
  timed alone (``runs/clock-1/pad_steps.txt``). Single pads added 0.03 to
  0.14 ns and pairs 0.18 to 0.19 ns, and none took its subtree past the
  target. The only register past it after the round,
  ``u_history1.read_data[11]_reg`` at 3.062 ns, sits behind a group pad
  (``clock_pad_buffer_31``, an ``sg13g2_buf_4`` that takes the early
  registers off a cell that also drives tree cells).
- **Trial e.** After the rounds, a pad of the step whose subtree ends past
  the target is timed in each size of ``clock_pad_sizes`` (``sg13g2_buf_2``
  to ``sg13g2_buf_16``) and keeps the one that brings its latest register
  closest to the aim (``resize_late_pads``). ``clock_pad_buffer_31`` became
  an ``sg13g2_buf_16`` and its register came to 2.906 ns.

The routed balancing of the ECO rounds (``flow/clock_rebalance.tcl``) may
also take out a builder delay buffer whose subtree comes late; it runs as in
release-4 otherwise (run clock-2 tried more there).

Result
------

=====================================  =================  ===========================  ===========================
Tree step, slow, placement parasitics  release-4          trial c                      trial e (the flow)
=====================================  =================  ===========================  ===========================
``clk`` registers                      2.779 to 3.147 ns  2.764 to 3.056 ns            2.764 to 2.926 ns
``clk`` mean                           2.953 ns           2.836 ns                     2.836 ns
``clk`` spread, slow / fast            0.368 / 0.214 ns   0.292 / 0.228 ns             **0.162** / 0.208 ns
``ring_clk`` spread, slow / fast       0.168 / 0.110 ns   0.168 / 0.110 ns             0.168 / 0.110 ns
pads of the balancing, clk / ring_clk  210 / 25           (not read)                   230 / 51
builder delay buffers taken out        0                  6 / 7                        6 / 7
=====================================  =================  ===========================  ===========================

The spread of ``clk`` at the end of the tree step fell from 0.368 to 0.162 ns
and its mean by 0.117 ns. ``ring_clk`` ends where it did. The scan order
after the tree is unchanged (79.1% and 79.4% of links inside one leaf).

Routed: run release-5
---------------------

The target is judged on the final layout with extracted wires. Trial e was
not routed (a continuation at 4 threads was stopped at global routing to
leave the machine to run release-5); run release-5 built this tree step in
full from a clean checkout. Its tree step equalled trial e's to the
picosecond, and its final ``clk`` spread was **0.583 ns** (release-4: 0.399
ns): the routed wires made the models' large gated banks late, and the
first ECO round's balancing and clock slew repair then made them the
earliest (``release-5.rst``). It also missed three more of release 1.1's
targets.

Verdict: not adopted. The flow went back to release-4's tree step (commit
fca2932).
