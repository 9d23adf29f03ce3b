tree-2: balancing the top's clock on the routed wires (trial after release 1.1)
===============================================================================

Release 1.1's routed top (run release-2) misses four clock targets that its
tree met before routing. This trial asked whether a balancing step on the
routed, extracted wires, run as one more ECO round, reaches them. It is not
part of the flow or of release 1.1.

What ran
--------

On a copy of release-2's ``7_eco2.odb``, with the flow of commit e20bab6 in a
snapshot of its own:

.. code-block:: text

   flow/extract.tcl   EXTRACT_SOURCE=7_eco2                     (4 threads)
   flow/eco.tcl       ECO_SOURCE=7_eco2 ECO_OUTPUT=7_eco3 ECO_REBALANCE=1
   flow/extract.tcl   EXTRACT_SOURCE=7_eco3
   scripts/hold_map.py on 7_eco3 with its slow and fast SPEF
   flow/route_report.tcl at slow and at fast on 7_eco3

``ECO_REBALANCE=1`` sources ``tree-2/eco_rebalance.tcl`` in the ECO before
its clock slew repair (the two hooks in ``flow/eco.tcl`` are in
``tree-2/eco.tcl.diff``). On the extracted wires it:

- takes out each of the tree step's pad buffers whose whole subtree comes
  more than 0.06 ns after its clock's mean (and none below one taken out);
- puts pad buffers ahead of each subtree whose latest register is more than
  0.10 ns before the mean, one for each 0.13 ns it lacks;
- puts pad buffers ahead of the buffer of each partition clock pin whose
  registers come early, one for each 0.12 ns, and ahead of the buffer of
  each memory clock pin that leads by more than 0.56 ns.

The ECO then reroutes every touched net, as it does for its hold buffers.

Result
------

``tree-2/rebalance.txt`` lists what the step did: 24 ``clk`` and 16
``ring_clk`` pad buffers out, 14 and 3 in, one more ahead of the buffers of
``u_chan0`` ``clk``, ``u_chan2`` ``ring_clk``, ``u_chan3`` ``clk`` and
``u_chan3`` ``ring_clk``, and of ``u_history3`` ``A_CLK`` and ``B_CLK``.
The ECO added 34 cells (11 of them hold buffers) and rerouted 105 nets, with
0 router markers and 0 antenna nets.

==============================================  ===============  ========================  ==================================================================
Figure (slow unless stated; ``make hold-map``)  Target           release-2                 trial (7_eco3)
==============================================  ===============  ========================  ==================================================================
top ``clk`` register spread                     at most 0.30 ns  0.413 ns                  0.270 ns
top ``ring_clk`` register spread                at most 0.30 ns  0.435 ns                  0.193 ns
partitions within 0.10 ns of the top's mean     all 8            5 of 8 slow, 8 of 8 fast  7 of 8 slow and fast; ``u_chan3`` ``clk`` +0.124 slow, +0.129 fast
history memory clock pins' lead                 0.40 to 0.60 ns  0.416 to 0.676 ns         0.401 to 0.525 ns
top hold buffers                                at most 1,600    1,137                     1,148
functional setup / hold WNS, slow               met              +0.074 / +0.124 ns        +0.137 / +0.142 ns
functional hold WNS, fast                       met              +0.046 ns                 +0.054 ns
==============================================  ===============  ========================  ==================================================================

The release-2 timing is sign-off's. The trial's is the flow's report on the
trial database extracted again (``flow/route_report.tcl``); no sign-off ran
on it.

- One step on the routed wires brings both spreads and all memory leads
  inside their targets.
- The partition pin of ``u_chan3`` ``clk`` overshot: one ``sg13g2_buf_2``
  ahead of the partition's ``sg13g2_buf_16`` added 0.233 ns, not the
  0.12 ns step, and moved it from -0.109 to +0.124 ns. ``u_chan0`` ``clk``
  gained 0.108 ns from the same buffer. A pad of the size of that load, or a
  second round, is the next step.
- The flow's own view, which leaves ``scan_en`` free at the functional
  period, reads -0.127 ns (139 endpoints) at ``SCE`` pins of padded
  ``ring_clk`` banks against the 8.51 ns maximum delay of ``scan_en``. No
  sign-off was run on the trial, so whether the shift mode holds there is
  not known.

Not done
--------

- No sign-off run, fill, GDS or views of the trial database.
- The step is not in the flow: release 1.1 is release-2 as built.
