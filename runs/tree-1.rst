tree-1: the top's clock tree in release 1.0, its cause, and trials at the tree and global route
===============================================================================================

This record reads release 1.0's top clock tree (run release-1, commit cee7fbb)
sink by sink, names what makes its registers spread, and gives the trials of
the clock tree stage that led to the flow of commit ea52987. Every trial
started from release-1's placed top (``4_place.odb``) and release-1's
partition views, with the flow in a snapshot of its own.

The map comes from ``scripts/clock_map.py`` (``make clock-map``), which runs
``scripts/clock_map.tcl`` in OpenROAD and lists every top register and macro
clock pin with its place, its arrival at slow_1p08V_125C and its path up the
tree. For release-1 it read ``9_final.odb`` with the final slow parasitics
(``9_final_slow.spef``). The full outputs are in ``tree-1/``:
``release-1_clock_map.txt`` and ``trial-k_grt_clock_map.txt``.

Release 1.0's registers, coloured by arrival less their clock's mean at slow
(blue -0.35 ns, green 0, red +0.35 ns; black squares are the history
memories, drawn at their centres; the partitions lie below the strip):

.. image:: tree-1/release-1_clock_sinks.png
   :width: 800

What spreads release 1.0's registers
------------------------------------

==============================  ====================================  =============================
Reading (slow, release-1)       ``clk``                               ``ring_clk``
==============================  ====================================  =============================
registers, range, mean          5,826; 1.974 to 2.623 ns; 2.422       2,185; 2.372 to 2.875; 2.641
spread inside one leaf          0.023 ns at most, median 0.001        0.013 at most, median 0.001
leaf means                      1,207 leaves, 1.974 to 2.622 ns       438 leaves, 2.372 to 2.871
each 408 um region of strip     spread 0.41 to 0.62 ns (east end      0.05 to 0.50 ns
                                0.21)
cells from port to register     12 to 17; means 2.240 (12) to 2.521   14 to 25; means 2.389 to
                                (17)                                  2.805
ungated registers               1,238 at 2.337 to 2.623 (mean 2.530)  193 at 2.771 to 2.836
registers behind one gate       4,588 at 1.974 to 2.598 (mean 2.393)  1,992 at 2.372 to 2.875
==============================  ====================================  =============================

- The spread is between leaves, not inside them, and it is not an east-west
  gradient: every region of the strip spreads by 0.4 to 0.6 ns.
- It follows the clock gates. The 106 gates' registers range from a mean of
  2.146 ns (``u_model3.u_change_gate``, 26 registers) and 2.155 ns
  (``u_model3.u_sum_gate``, 276) to about 2.50 ns, while the ungated ``clk``
  registers sit at the late end. On ``ring_clk`` the gates range from 2.51 to
  2.85 ns.
- The tree has 2,381 buffers on the paths to 8,011 registers and 16 macro
  clock pins: 716 ``sg13g2_buf_16`` ahead of sink clusters of at most 8
  registers, 739 leaf buffers, 762 tree buffers (138 of them
  ``sg13g2_buf_16``), 117 ``sg13g2_buf_16`` delay buffers of the builder, up
  to 18 in a row, and 47 of the flow's own (hangs, splits, slew).
- Hang points: ``u_history1`` ``A_CLK`` hung from ``clkbuf_1_1_2_clk_regs``
  1,191 um away through two buffers. It led the registers by 0.533 ns at the
  tree (placement parasitics) and by 0.831 ns in the final layout. The other
  memory pins hung 413 to 559 um away (leads 0.495 to 0.537 ns at the end).
  The partitions' pins hung from 391 to 3,325 um away, and their registers
  ended within 0.094 ns of the top's mean.
- Scan: of the 8,007 links between two top registers, 1,495 (18.7%) had
  launch and capture on one leaf. The final layout had 2,299 buffers on these
  links, 2,238 of them between different leaves, and 861 links whose capture
  clock came more than 0.1 ns after the launch (up to 0.595 ns). The chains
  were ordered by placement alone, in a U from the north edge.

What the tree builder did with a 4 mm strip that a designed tree would not
--------------------------------------------------------------------------

- It built a separate H-tree under each of the 106 clock gates, each with its
  own ``sg13g2_buf_16`` root and up to four levels, even for a gate of 5
  registers. It then balanced those trees against the ungated registers by
  its own estimate before routing, with chains of ``sg13g2_buf_16`` delay
  buffers up to 18 long. The error of that estimate is the spread: the gated
  trees came out from 2.15 to 2.50 ns and the ungated registers at 2.34 to
  2.62 ns.
- Over the 8:1 strip its level-1 branches are runs of four repeaters in a row
  along 800 um, and the gates hang at different depths, so registers sit 12
  to 17 cells from the port.
- It put a ``sg13g2_buf_16`` (its root buffer) ahead of every cluster of at
  most 8 registers.
- The flow then hung a memory clock pin from a node 1.2 mm away, whose long
  wire moved its lead by 0.3 ns between placement and routing, and ordered
  the scan chains without regard to the leaves.

A designed tree would run one trunk along the strip's centre line from the
port in the middle, with matched repeaters east and west, put every gate at
the same level of it with matched loads, size each leaf buffer to its load,
tap each memory at a node beside it, and order the scan chains by leaf.

Trials
------

The flow keeps the builder and adds what its tree lacks. The changes, all at
the top only (the partition's flow is unchanged):

- ``-sink_clustering_buffer sg13g2_buf_4`` for the sink clusters;
- ``flow/clock_balance.tcl``: delay each early subtree by buffers ahead of
  its highest cell whose whole subtree is early, in rounds that are timed
  again, until every register is inside a 0.15 ns window below the latest;
- memory clock pins hang from any tree node within 600 um, with a tolerance
  of 0.05 ns (0.10 before);
- the scan chains are stitched again after the tree, in the tree's order
  (depth first, latest sibling first, each leaf's registers along a short
  path), with the same chains, clocks, lengths and ports.

Each trial ran the clock tree stage with the stage's own report (placement
parasitics, slow corner) and, where noted, the global route stage. The power
column is OpenROAD's ``report_power`` at the typical corner with default
activities on the clock tree database (clock network group; release-1's
``5_cts.odb`` reads 13.3 mW), to compare the trees, not the sign-off
workload.

=====  =================================================  ==========  ==========  ===========  ==========================================
Trial  Change                                             ``clk``     ``ring``    Hold bufs    Result
                                                          spread ns   spread ns   at the tree
=====  =================================================  ==========  ==========  ===========  ==========================================
1.0    release-1 (reference)                              0.652       0.493       1,255        clock network 13.3 mW
a      balancing, 0.10 ns steps, cells only               0.29 (1)    0.27 (1)    483          lost: its wrapper script was edited
                                                                                               while it ran
c      balancing with chains for single registers,        0.200       0.164       893          0 on scan paths; 354 delay buffers;
       buf_4 sink buffers                                                                      the latest register crept from 2.75
                                                                                               to 2.86 ns; clock network 13.1 mW;
                                                                                               global route +244 hold buffers, 22 min
d      as c with the builder's buf_16 sink buffers        0.194       0.164       902          471 delay buffers; the latest crept
                                                                                               from 2.62 to 2.78 ns; clock network
                                                                                               13.8 mW
e-j    group chains, fixed target, taking buffers off     0.18 to                              stopped: a buffer taken off a group
       chains that overshot                               0.56 (1)                             dropped its registers back by 0.4 ns,
                                                                                               one buffer a round was too slow, or
                                                                                               the window crept up
k      fixed target, 0.13 ns steps, an early group        0.198       0.162       706          taken: 203 delay buffers; clock network
       behind one buf_4, buf_4 sink buffers                                                    12.6 mW; global route +70 hold buffers,
                                                                                               no overflow, setup +0.650 ns (func, slow)
l      as k, with the builder's 124 delay buffers         0.199       0.488       609          not taken: a partition hung from one of
       removed first                                                                           the balancing's buf_2 and its ring_clk
                                                                                               registers came 0.35 ns late; clock
                                                                                               network 11.3 mW
=====  =================================================  ==========  ==========  ===========  ==========================================

(1) The balancing's last round, not the stage's final report.

Trial k, read again after its global route (placement parasitics, slow):
``clk`` 2.605 to 2.792 ns (spread 0.186), ``ring_clk`` 2.960 to 3.125 ns
(0.165). Every 408 um region spreads by 0.12 to 0.18 ns. 6,365 of the 8,007
scan links (79.5%) launch and capture on one leaf, 10 buffers sit on scan
links, and no link's capture comes more than 0.132 ns after its launch. The
memory pins lead by 0.440 to 0.508 ns. After trial l the flow keeps every
hang off the balancing's buffers; trial k hung none there.

.. image:: tree-1/trial-k_grt_clock_sinks.png
   :width: 800

Not done
--------

- No trial was routed in detail. The release run (release-2) routes the
  flow of trial k.
- The builder's delay buffers stay (trial l's lower clock network figure was
  not followed up), and no trunk was built by hand.
- The trials' power figures use default activities, not the workload.
