route-4: the top rebuilt with each supply in one piece
======================================================

The top was built again from its power grid to GDS on the frozen outline
(partition 998.88 x 1,493.10 um, die 4,075.52 x 2,037.76 um at 2:1), with
the flow at commit b846e94, and ``make signoff`` was run as a whole on both
levels at that commit. The partition was not built again: its layout, GDS
and views are route-3's (see ``route-3.rst``), and its sign-off in this run
gives the same figures. The figures below are from this run unless a line
says otherwise.

.. image:: route-4/olc_top_final.png
   :width: 480

What changed before the run, and why
------------------------------------

- Channel straps. Route-3's top VSS was in two pieces, the partitions' side
  and the strip, which met only at the package: no VSS TopMetal1 strap
  crossed a channel, since pdngen takes a strap's offset modulo its pitch
  and laid the channel straps that the flow asked nowhere. The grid stage
  now lays a TopMetal1 strap of each supply down each channel where the core
  grid has none (VSS at x = 1,020.88, 2,040.26 and 3,059.64 um; the core
  grid's VDD strap falls in each channel), and stops unless both
  ``check_power_grid`` and the project's trace find each supply in one
  piece. At the grid stage and again after placement both passed, every
  shape of each supply in one piece.
- Port budgets read after the parasitics. ``at_mean_arrival`` picks the
  register nearest the mean clock arrival when the constraints are read.
  The stages after the tree read them before any parasitics, over bare pins:
  on route-3's routed top the register so picked arrived 82 ps before the
  mean with the wires at slow and 22 ps at fast (a probe on ``7_route`` with
  its SPEF). So the flow timed every port path against a reference 82 ps
  early at slow, and the second ECO round read the residual input path
  ``res2_data[14]`` at +0.053 ns where sign-off read -0.027 ns. At the top,
  global route, the ECO rounds and the routed reports now read the
  constraints after their parasitics (``constraints_after_parasitics``);
  the partition keeps its route-3 order until it is built again. The same
  probe on the partition's routed database put its register so picked within
  11 ps (``clk``) and 21 ps (``ring_clk``) of the mean at slow, and within
  3 ps at fast.

Top
---

The tree builder added 3,007 hold buffers after the tree (2.78% of cell
area), as in route-3. Global route took 472 s with no overflow (29.31% of
the routing resource used). Its repair added 15 hold buffers where route-3's
had added 1,558: with the reference register now at the mean, far fewer input
paths read short. It left hold at -0.143 ns at fast in the flow's view, with
scan_en free (``u_regs.hold_code_d[36]_reg/SCD``, RSZ-0064), and setup at
+0.377 ns in the functional view at slow. Detailed route took 2,614 s (1,782
s in route-3) and ended with 0 markers.

The routed top read setup -0.521 ns at slow (14 endpoints at
``u_out_buffer.rdo_data``) and hold -0.045 ns at fast. The first ECO round
upsized 40 clock buffers, sized 11 cells for setup (to +0.066 ns), added
hold buffers (1,019 cells added, 2,635 nets rerouted, 1,695 s), and the
router ended with 0 markers and no antenna violation. The second round, on
that round's extraction, read setup +0.077 ns and hold +0.038 ns, gave one
register clock pin a buffer of its own (``u_rst_sync.u_sync.meta_reg/CLK``,
0.163 ns at slow), added 147 cells (629 nets rerouted, 1,736 s), and the
router ended with 0 markers. The top holds 5,524 hold buffers, 4.95% of its
cell area, against 6,301 and 5.61% in route-3.

Figures
-------

Sign-off figures are from ``signoff run --record`` in ``make signoff`` on
the final layouts, which started at 14:24 UTC; the top's run started at
14:53 UTC once the partition's had passed. TNS is 0 wherever WNS is not
negative.

==========================================  ==================  ==================
Figure                                      olc_chan            olc_top
==========================================  ==================  ==================
Verdict (sign-off)                          SIGNOFF PASS        FAIL; open (below)
Setup WNS/TNS, func, slow                   +0.435 / 0 ns       +0.267 / 0 ns
Setup WNS, func, typical / fast             +1.870 / +2.691 ns  +1.482 / +1.951 ns
Hold WNS, func, slow / typical / fast       +0.149 / +0.101 /   +0.199 / +0.120 /
                                            +0.045 ns           +0.081 ns
Setup WNS, shift, slow / typical / fast     +0.435 / +1.870 /   +4.405 / +5.952 /
                                            +2.691 ns           +6.796 ns
Hold WNS, shift, slow / typical / fast      +0.271 / +0.143 /   +0.256 / +0.160 /
                                            +0.073 ns           +0.092 ns
Slew, load and fanout limits                pass                slew: 7 pins of one
                                                                net at slow (2.678
                                                                ns, at most 2.507)
Clock-pin slew at typical                   114.6 ps            114.7 ps
Static IR drop VDD / VSS                    0.090% / 0.060%     0.091% / 0.074%
Supply grid                                 pass                pass (one piece each)
DRC, LVS                                    0, clean            0, clean
Power, workload at typical                  41.3 mW             223.9 mW
Cell area, fill excluded                    573,136 um2         810,505 um2
Partition utilization (own check)           51.66%
Hold buffers (own check)                    656 (0.83%)         5,524 (4.95%)
Die                                         998.88 x 1,493.10   4,075.52 x 2,037.76
==========================================  ==================  ==================

Worst paths in sign-off:

.. code-block:: text

   olc_chan setup/func/slow  +0.435 ns  chan_id[1] to u_node.out_data[2]_reg/D
   olc_chan hold/func/fast   +0.045 ns  u_backend.u_rmw.mem_wdata[7]_reg/Q to u_backend.u_mem_odd.u_sram/A_DIN[7]
   olc_top  setup/func/slow  +0.267 ns  u_rx_fifo0.write_ptr[0]_reg/Q to u_out_buffer.rdo_data[31]_reg/D
   olc_top  hold/func/fast   +0.081 ns  u_history2.residual[4]_reg/Q to u_history2.u_mem.u_sram/A_DIN[4]
   olc_top  hold/shift/fast  +0.092 ns  u_regs.g_chan[1].u_car_r0.value[26]_reg/Q to u_regs.g_chan[1].u_code_r0.value[26]_reg/SCD
   olc_top  slew/func/slow   2.678 ns   place15570/A, on the net that _14591_ (sg13g2_nor2b_1) drives

The residual input path that missed in route-3, ``res2_data[14]`` to
``u_capture.cap_res_data[62]_reg/D``, is no longer among the worst; the
slowest residual input path reads +1.482 ns at typical.

The project's own checks, all run by ``make signoff``:

====================  ======  ================================================================
Check                 Result  Figure
====================  ======  ================================================================
scan shift            pass    4 partition chains (1407, 1407, 1408, 437) and 20 top chains,
                              26,647 scan cells in the top with its partitions
four-state reset      pass    1,200 ``clk`` and 408 ``ring_clk`` cycles, no control output X
flat timing           fail    setup +0.072 ns func slow; hold -0.047 ns at fast (63 endpoints)
                              and -0.020 ns at slow (8), both modes (see below)
cell audit            pass    5 netlists: both synthesized, both final, assembled
utilization           pass    51.66% against 52% +/- 1
channels              pass    20.00 um between partitions, 12.68 um to the strip
hold buffers          pass    0.83% partition, 4.95% top
TopMetal2 spacing     pass    no TopMetal2 shape wider than 5 um
IR split              pass    VDD 0.090% + 0.091% = 0.181%, VSS 0.060% + 0.074% = 0.134%,
                              against 3% per rail (1.5% per level)
====================  ======  ================================================================

What the run found
------------------

The top's run ended ``SIGNOFF FAIL olc_top (not signed off): 25 passed;
failed: grid, ir, lvs, slack, electrical`` after 86 minutes (the
partition's ended ``SIGNOFF PASS olc_chan: 30 passed`` after 29). Grid, IR,
LVS and slack failed only on route-3's pending rows, under which nothing
failed any more; electrical failed on the slew miss below, which was not yet
listed. DRC passed: 862 KLayout rules, 0 markers (density not checked).

The top's supplies are whole: sign-off's grid check passes (no VSS pin or
shape cut off), LVS is clean (0 opens, 0 shorts; 96,233 instances, 31,479
nets, 242 ports compared), and static IR drop reads 0.091% on VDD and 0.074%
on VSS. Setup, which missed by 0.027 ns in route-3, now passes with +0.267 ns
at slow. The pending rows of route-3 for the VSS open and the setup miss
therefore failed this run as rows under which nothing fails, and are
removed; a run of sign-off's grid, IR, LVS, slack and electrical checks
alone (``--only``, 15:19 UTC, with the corrected list) passed grid, IR, LVS
and slack and gave electrical as open.

Slew. Seven pins of one net exceed the Liberty's 2.507 ns slew limit at
slow, at 2.678 ns, in both modes: ``_14591_``, a ``sg13g2_nor2b_1``, drives
``_14592_``, ``_15979_``, ``_16425_`` and three placement buffers within its
load limit but at that edge; at typical and fast the same net passes. The ECO
upsized only drivers over their load limit. It now also takes the driver of
every net that has a pin over its slew limit; on this layout, read with its
slow SPEF, it finds ``_14591_/Y`` and would upsize it to ``sg13g2_nor2b_2``.
That change is written (commit 2979d05) and not yet built.

Flat timing. With the flow's reference register now at the top's mean, the
ECO buffers these inputs for hold less than in route-3 (where flat timing
read +0.003 ns), and flat timing misses hold at the residual and sample inputs (worst
``res0_data[6]`` to ``u_capture.cap_res_data[6]_reg/D``, -0.047 ns at fast),
where the top's own sign-off reads +0.113 ns on the same path. The two take
the top's port budgets against different registers: flat timing sees every
register of the chip and picks one in a partition
(``u_chan1/u_backend.u_rmw.odd_data[35]_reg/CLK``, 1.138 ns at fast), while
the top's sign-off, with the partitions as views, picks one of the top's
(``u_strip0.rd_data[15]_reg/CLK``). The capture registers sit 0.1 ns after
the top's mean at fast. Which registers the top's budgets count is not
settled; the miss stands in the open items.

Antennas. The kit's antenna deck, made stricter as 'signoff help closing'
gives it, was run on this GDS (28 minutes): it flags three gates, each
inside a history memory, whose abstract carries no antenna values, at
cumulative ratios of 200.03, 200.45 and 201.16 against 200 (Ant.b). Route-3's
three partition-edge gates are gone. The same help allows a ratio up to 220
to stand; the memories' input pins still have no ANTENNAGATEAREA in the
flow's view of them.

After the record: slew repair built. The top's two ECO rounds, fill and
GDS were built again from the routed database of this run with the flow at
commit 5df0f60. The first round now upsized ``_14591_`` to
``sg13g2_nor2b_2`` (the net was already over its slew limit on the routed
database), and otherwise did as before: 1,019 cells added, 2,639 nets
rerouted, 0 markers. The second round added 140 cells, and the router ended
with 0 markers; the top holds 5,517 hold buffers. Sign-off's electrical and
slack checks alone (``--only electrical,slack``, 17:45 UTC) on that layout:
slack passes everywhere (setup +0.274 ns at slow, hold +0.081 ns at fast,
shift hold +0.092 ns at fast), and electrical fails only on the two pending
slew rows, under which nothing fails any more. Those rows are removed. The
full sign-off of that layout has not been run, so its DRC, LVS, grid and IR
figures are route-4's, from the layout before this change.

Not run or not checked: the density rules; IR drop from the chip's real
supply points.
