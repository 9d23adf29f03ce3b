scan-1: short scan links and a load margin at both levels (trial)
==================================================================

Release 1.1 stitches the top's scan chains again after the clock tree, in
the tree's own depth-first walk. That kept neighbours on one leaf buffer, but
the walk passed from the end of one subtree to the start of its sibling, and
17 links between two flops ran over 1,000 um, the longest 3,025 um. The
loads came to the edge of their limits at slow in both levels' final
layouts:

.. code-block:: text

   olc_chan: worst load 298.8 of 300.0 fF (99.6%) at _29819_/X, 1 over 90%: FAIL
   olc_top: longest scan link 3025 um (chain 1, u_model3.u_code.rate[37]_reg to u_rx_fifo0.g_entry[3].word[30]_reg), 17 over 1000 um: FAIL
   olc_top: worst load 299.9 of 300.0 fF (100.0%) at u_model1.u_car.change[6]_reg/Q, 7 over 90%: FAIL

Those lines are the new own check ``scan_load`` on release-3's final
databases (``scan-1/release11_scan_load.txt``). The 299.9 fF is the figure
of sign-off's ``max_capacitance.rpt`` at slow, and the check reads the same
timer check over every driver with the level's own slow SPEF.

Cause
-----

Every load near its limit is wire, not fanout. In the partition, the
readout's multiplexers that choose between the two lag memories' read data
(``_29819_`` and its neighbours, ``sg13g2_mux2_1`` and ``sg13g2_and3_1``)
drive the record word up the corridor beside memory A to the readout, about
250 to 295 fF of wire on one or two loads. At the top, release 1.1's long scan
links added 250 to 295 fF to the Q pins of the flops that launch them (on top
of two functional loads for ``change[6]_reg``), and the strip's long nets
(sample strobes, history memory outputs) carry the rest. The repair at
placement and at global route held loads to 100% of their limits on
estimated wires, and the ECO's overload pass took only drivers over 100% on
the routed ones, so routing's extra wire was never held back.

Fix
---

- The top's flops of each clock are ordered in columns of 300 um from west
  to east (``flow/clock_balance.tcl``, ``scan_order``). A column keeps each
  leaf buffer's registers together along a short path and takes the leaves
  from the latest clocked down, the nearest of those within 0.05 ns of the
  latest one left. A register more than 100 um from its leaf's mean place
  counts in its own column. On release-3's clock map, a sketch of the order
  gave links of 540 um at most at 79% inside one leaf, which set the
  column width, window and spread.
- Every load repair keeps ``load_margin`` (12%) of each limit free:
  ``repair_design -cap_margin`` at placement, after the top's scan order and
  at global route, and the ECO's overload pass, which now takes every driver
  over 88% of its limit on the extracted wires.
- The own check ``scan_load`` holds both final layouts to 1,000 um per link
  and 90% per load at slow, and runs in ``make signoff``.

What ran
--------

Flow of commit fcd8dc0 (the check and the record came after it), 4 threads
for the top and 2 for the partition, in ``/var/cache/katahdin/h_scan_build``:

.. code-block:: text

   top: release-3's 4_place.odb, then make 9_final.odb       20:35 to 23:25 UTC, exit 0
        (cts, grt, route, extract, eco, extract_eco, eco2, fill, final),
        timed by release-3's partition views
   partition: release-3's 4_place_global.odb, then make 9_final.odb in its
        own folder chan_scan1 (place, cts, grt, route, extract, eco, fill,
        final) and the flow's reports at slow and fast on 7_eco          20:36 to 22:17 UTC, exit 0
   scripts/scan_load.py on both final databases and their slow SPEF
   make hold-map, make clock-map and make target-check-timing on the trial top
   signoff run signoff/olc_top.toml --only timing on the trial top

The stages took 2 hours 50 minutes at the top (route 82 minutes, the ECO
rounds 23 and 36) on a machine loaded above its 15 cores.

Result
------

The scan order at the tree (``scan-1/top_cts_chains.txt``) gave links of
465, 484, 517 and 551 um at most on chains 0 to 3, with 78.8% (``clk``) and
78.9% (``ring_clk``) of the links inside one leaf. Routing kept them:

.. code-block:: text

   olc_top: longest scan link 551 um (chain 3, u_regs.hold_car_r[42]_reg to u_status_xfer.u_src_echo.meta_reg), 0 over 1000 um: PASS
   olc_top: worst load 258.0 of 300.0 fF (86.0%) at place15425/X, 0 over 90%: PASS
   olc_chan: longest scan link 320 um (chain 3, u_status_xfer.dst_down_reg to u_regs.hold_slot_len[10]_reg), 0 over 1000 um: PASS
   olc_chan: worst load 256.4 of 300.0 fF (85.5%) at _29816_/X, 0 over 90%: PASS

The partition's chains are unchanged, since no link there came near
1,000 um. Its ECO upsized four of the readout multiplexers (``_29819_`` to
``sg13g2_mux2_2``), and the top's first round upsized six buffers and gates
and one flop (``scan-1/load_repairs.txt``). The history memory outputs
stayed under the margin (52.1 of 64 fF, 81.4%, in sign-off).

================================================  ================  =====================  =======================
Figure (slow unless stated)                       Target            release-3              scan-1
================================================  ================  =====================  =======================
top: longest link between two flops               at most 1,000 um  3,025 um               551 um
top: links inside one leaf buffer                                   79.5%                  78.9%
top: longest port end (not held)                                    2,039 um               2,400 um
top: worst load against its limit                 at most 90%       299.9 of 300 fF        258.0 of 300 fF (86.0%)
partition: longest link between two flops         at most 1,000 um  320 um                 320 um
partition: worst load against its limit           at most 90%       298.8 of 300 fF        256.4 of 300 fF (85.5%)
top ``clk`` register spread                       at most 0.30 ns   0.254 ns               0.246 ns
top ``ring_clk`` register spread                  at most 0.30 ns   0.260 ns               0.252 ns
partitions within 0.10 ns of the top's mean       8 of 8, slow      8 of 8                 8 of 8 (worst +0.061)
                                                  and fast          8 of 8 (worst +0.087)  **6 of 8** (+0.116)
history memory clock pins' lead                   0.40 to 0.60 ns   0.475 to 0.544 ns      0.465 to 0.546 ns
top hold buffers                                  at most 1,600     1,049                  1,222
of those, on scan paths                           at most 600       8                      246
worst slew at a history memory input              at most 0.565 ns  0.532 ns               0.534 ns
top setup, func (sign-off timing)                                   +0.070 ns              +0.070 ns
top hold, fast (sign-off timing)                                    +0.070 ns              +0.068 ns
flat timing, hold fast func / shift                                 +0.039 / +0.051 ns     +0.039 / +0.051 ns
partition setup / hold fast (the ECO's own line)                    +0.400 / -0.004 ns     +0.390 / +0.019 ns
partition hold buffers                                              493                    437
partition utilization                             52% +/- 1         51.62%                 51.59%
top routed wire length                                              3,169 mm               2,969 mm
================================================  ================  =====================  =======================

The top's release-3 figures are those of its final layout (hold map, clock
map, sign-off). The partition's timing line is the ECO's own view after its
repair. Sign-off read +0.397 ns and +0.039 ns on release-3's partition, and
the flow's report on the trial's ``7_eco`` with its own extraction reads
+0.388 ns of setup at slow and +0.046 ns of hold at fast
(``scan-1/chan_eco.txt``).

Misses and weaknesses
---------------------

- Two partition clock pins come late at fast: ``u_chan3`` ``clk`` +0.116 ns
  and ``ring_clk`` +0.100 ns (+0.042 and +0.031 ns at slow). The ECO rounds
  balance the partition pins at slow only, within 0.05 ns, and ``u_chan3``
  reads about 0.07 ns later at fast than at slow. Release-3 sat at +0.001 ns
  at slow, so the same offset left it at +0.087 ns. The new order changed the
  routing, not the tree, and this target is therefore met by chance in
  either build until the balancing also looks at fast.
- Hold buffers on scan paths rose from 8 to 246 (20 at the tree, 107 at
  global route, 80 and 39 in the ECO rounds). The short links carry little
  wire delay, and the balancing moves subtrees after the order is fixed: 43
  links now capture more than 0.1 ns after they launch (11 in release-3).
- The chains' ends at the scan ports are not held to 1,000 um. The chains
  start at the west end and end at the east end of the strip, so the first
  and last links run up to 2,400 um from the ports in the middle of the
  north edge, and repair buffers them. A sketch on release-3's clock map that
  gives each ``clk`` chain a third of the strip and runs it out and back
  brought them to 1,369 um, and was not taken into the flow.
- The margin at placement changed nothing there (the estimated wires are
  short); the ECO's pass does the work, and a net that the ECO adds is
  checked only in the next round.

Not run
-------

- No full sign-off of either level, no GDS, fill or views of the trial
  databases, and no scan shift simulation on the new chains (their count,
  lengths and ports are as before, and the check traced every chain from
  ``scan_out`` to ``scan_in``).
- The top was timed with release-3's partition views, not the trial
  partition's.
- ``make signoff`` from a clean checkout with the new flow, which will also
  rebuild the partition from synthesis.
