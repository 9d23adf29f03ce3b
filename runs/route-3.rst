route-3: both levels on the frozen outline
==========================================

Both levels went from the frozen RTL (commit 7fbb584) to GDS on the frozen
outline (partition 998.88 x 1,493.10 um, die 4,075.52 x 2,037.76 um at 2:1),
and ``make signoff`` was run as a whole on the result: ``signoff run
--record`` on each level, in both modes and at every corner, and the
project's own checks. The figures below are from that run unless a line says
otherwise. The partition's ECO, GDS and views ran with the flow at commit f286db6, the
top up to its first ECO round at commit 10ff7fb, and the top's second round,
fill, final views and GDS at commit a6713d9, where ``make signoff`` ran. The
partition's stages up to its routed database ran before the grid gate and
the top's edge diodes were written; neither acts on those stages' databases
(the gate only judges, and the diodes are the top's).

.. image:: route-3/olc_chan_final.png
   :width: 240

.. image:: route-3/olc_top_final.png
   :width: 480

What changed before the run, and why
------------------------------------

- Partition timing views. ``write_timing_model`` counted the clock port's
  ``sg13g2_buf_8`` driving cell into every arc, and ``set_drive 0`` did not
  take it out. Written again from route-2's partition, the fast view's
  clock-to-output at ``rd_data[0]`` fell from 0.848 to 0.815 ns without it.
  The views are now written without the constraints' driving cells and with
  the clock ports at 0.06 ns.
- Partition clock pins. Route-2's tree hung all four partitions' ``clk``
  pins on one leaf across the die (463 fF, a 0.131 ns edge at the fast
  corner), so the partitions' first clock buffers ran slower than their
  views, and flat timing missed hold by 1 ps at
  ``u_chan1/u_frontend.smp_data_q[1]_reg/D`` where the view-based ECO had
  left 0.05 ns. Each partition clock pin now has a ``sg13g2_buf_16`` of its
  own beside it, and the top's ECO asks 0.07 ns of hold.
- Diodes at the partitions' edges. Route-2's top GDS, read with the kit's
  antenna deck made stricter as 'signoff help closing' gives it, showed three
  gates just inside the partitions' north edge without protection (Ant.b,
  from Metal4 up). The top now puts a diode beside each partition input pin
  and each top gate that a partition output drives before global routing
  (845 diodes).
- Clock-pin slew. The ECO holds register clock pins to 0.16 ns at the slow
  corner: it upsizes the clock buffer of a net with a load over that, then
  gives a register still over it a buffer of its own. A sign-off trial on
  this run's first partition ECO had failed one pin at 174 ps typical (150
  allowed) behind a ``sg13g2_buf_16`` at 0.214 ns slow.
- Routed reports. Timed straight from the in-session extraction, the
  partition's memory clock net read 0.00 pF against 0.15 pF in its SPEF, and
  the memory inputs' hold 0.1 to 0.2 ns off; the reports now time from a
  written SPEF, as the ECO does, and agree with it.
- Supply grid gate. At the frozen outline ``check_power_grid`` reported the
  strip's VSS rails and the history memories' ``VSS!`` pins unconnected
  (PSM-0069) in every variant of the grid tried but two, while a trace of the
  same shapes and vias (``scripts/grid_trace.py``) joins every shape, every
  macro supply pin and every cell supply pin to the supply pins; the same
  PSM check passed on route-2's trial outline. The grid and placement stages
  now log both and stop on the trace. Sign-off's own grid check judges the
  final layout.
- ECO setup sizing. Detailed routing took the top's receive FIFO read path
  from +0.252 ns at global route to -0.424 ns (``_09675_``, a
  ``sg13g2_and3_1``, came to drive 156 fF). The ECO now sizes for setup in
  the functional view before its hold repair.
- Second ECO round at the top. The first round's hold buffers on two
  residual input paths were sized against new nets that had no parasitics
  yet, and once routed two of them drove over 100 fF (setup -0.940 ns at
  ``res2_data[6]`` to ``u_capture.cap_res_data[54]_reg/D`` in a sign-off
  timing trial, with +0.64 ns of hold at fast). A second round on the first
  round's extraction sizes them and buffers two drivers over their load
  limit that have no stronger size (``_14600_``, a ``sg13g2_nor2_2`` at
  352 fF, and the history memory output ``u_history1.u_mem.u_sram/B_DOUT[15]``
  at 66.1 fF against 64).

The partition's ECO ran before the ECO's setup sizing and its load
buffering were written; the partition had no setup miss to size (+0.377 ns
before its ECO) and no driver over its load limit without a stronger size.
The top's first ECO round ran before the load buffering was written.

Partition
---------

The partition's tree led the lag memories' clocks by 0.680 and 0.747 ns at
slow (0.282 and 0.293 ns at fast) with a mean register latency of 1.487 ns
at slow (placement estimate). Global route had no overflow. Detailed route
took 1,003 s and ended with 0 markers. Before its ECO the routed partition
read setup +0.377 ns and hold -0.058 ns at slow and -0.021 ns at fast. The
ECO upsized 10 clock buffers (two of them the lag memories' clock buffers,
whose pins had a 0.54 ns edge at slow), gave one register clock pin a buffer
of its own, added hold buffers, and the router ended with 0 markers and no
antenna violation (84 cells added, 218 nets rerouted, 455 s). Routed
utilization is 51.66%, against 49.97% on the trial outline.

Top
---

The top was placed, and its tree built, on the final partition views. The
tree builder took 11 ``sg13g2_buf_16`` delay buffers ahead of the register
tree to match the partitions' insertion delay, and put the partitions' clock
registers 0.15 to 0.33 ns ahead of the top's at slow in the placement
estimate. Global route had no overflow (29.3% of the routing resource used)
and took 407 s against 1,296 s in route-2. Detailed route took 1,782 s and
ended with 0 markers. The routed top read setup -0.424 ns at slow. The first
ECO round upsized 42 clock buffers and gave two register clock pins a buffer
of their own, sized for setup (to +0.127 ns), added 1,664 hold buffers
(1,666 cells added, 4,053 nets rerouted, two antenna rounds), and the router
ended with 0 markers. A sign-off timing trial on that layout failed setup
by 0.940 ns on two residual input paths and the load limit on two pins, and
the clock-pin slew at typical passed. The second round, on that round's
extraction, read setup -0.892 ns, sized to +0.053 ns, buffered the loads of
``_14600_/Y`` and ``u_history1.u_mem.u_sram/B_DOUT[15]``, added 72 hold
buffers (255 nets rerouted), and the router ended with 0 markers.

The kit's antenna deck, made stricter as 'signoff help closing' gives it, was
run on the first round's GDS (1,532 s): the three unprotected gates at the
partitions' edges of route-2 are gone, and one gate inside the history
memory ``u_history0`` (at 443.9, 1,824 um) is flagged (Ant.b, Metal3 up),
since the memories' abstracts carry no antenna values either. It was not run
again on the second round's GDS.

Figures
-------

Sign-off figures are from ``signoff run --record`` in ``make signoff`` on
the final layouts, which started at 09:54 UTC. The partition's run ended
with ``SIGNOFF PASS olc_chan: 30 passed``. When this record was written the
top's run had finished every check but DRC, which was still running after
100 minutes: grid failed (VSS in two pieces), IR stopped with an error on
VSS for the same reason, LVS failed (the VSS open, and the partition not yet
shown clean), slack was open on the listed setup miss, and every other check
passed (placement, antenna, structure, bench, equivalence, crossings,
macros, parasitics, electrical, corners, coverage, RTL, exceptions, clocks,
constraints, SDC, gate-level simulation, routing, power, mutants). The
top's verdict is therefore a SIGNOFF FAIL whatever its DRC gives; its DRC
count, VDD drop and power are not in this record. TNS is 0 wherever WNS is
not negative.

==========================================  ==================  ==================
Figure                                      olc_chan            olc_top
==========================================  ==================  ==================
Verdict (sign-off)                          SIGNOFF PASS        FAIL (see below)
Setup WNS/TNS, func, slow                   +0.435 / 0 ns       -0.027 / -0.027 ns
Setup WNS, func, typical / fast             +1.870 / +2.691 ns  +1.129 / +1.775 ns
Hold WNS, func, slow / typical / fast       +0.149 / +0.101 /   +0.220 / +0.134 /
                                            +0.045 ns           +0.079 ns
Setup WNS, shift, slow / typical / fast     +0.435 / +1.870 /   +4.427 / +5.973 /
                                            +2.691 ns           +6.816 ns
Hold WNS, shift, slow / typical / fast      +0.271 / +0.143 /   +0.220 / +0.150 /
                                            +0.073 ns           +0.097 ns
Clock-pin slew at typical                   114.6 ps            105.8 ps
Static IR drop VDD / VSS                    0.090% / 0.060%     VDD pass, VSS n/a
DRC, LVS                                    0, clean            see text; VSS open
Power, workload at typical                  41.3 mW             not yet read
Cell area, fill excluded                    573,136 um2         815,798 um2
Partition utilization (own check)           51.66%
Hold buffers (own check)                    656 (0.83%)         6,301 (5.61%)
Die                                         998.88 x 1,493.10   4,075.52 x 2,037.76
==========================================  ==================  ==================

Worst paths in sign-off:

.. code-block:: text

   olc_chan setup/func/slow  +0.435 ns  chan_id[1] to u_node.out_data[2]_reg/D
   olc_chan hold/func/fast   +0.045 ns  u_backend.u_rmw.mem_wdata[7]_reg/Q to u_backend.u_mem_odd.u_sram/A_DIN[7]
   olc_top  setup/func/slow  -0.027 ns  res2_data[14] to u_capture.cap_res_data[62]_reg/D
   olc_top  hold/func/fast   +0.079 ns  u_history3.read_addr[8]_reg/Q to u_history3.u_mem.u_sram/B_ADDR[8]
   olc_top  hold/shift/fast  +0.097 ns  u_model1.u_code.step_carry_reg/Q to u_model1.u_code.change[0]_reg/SCD

The project's own checks, all run by ``make signoff``:

====================  ======  ================================================================
Check                 Result  Figure
====================  ======  ================================================================
scan shift            pass    4 partition chains (1407, 1407, 1408, 437) and 20 top chains,
                              26,647 scan cells in the top with its partitions
four-state reset      pass    1,200 ``clk`` and 408 ``ring_clk`` cycles, no control output X
flat timing           pass    setup +0.142 ns func slow, hold +0.003 ns func and shift fast
cell audit            pass    5 netlists: both synthesized, both final, assembled
utilization           pass    51.66% against 52% +/- 1
channels              pass    20.00 um between partitions, 12.68 um to the strip
hold buffers          pass    0.83% partition, 5.61% top
TopMetal2 spacing     pass    no TopMetal2 shape wider than 5 um
IR split              fail    ran before the levels' sign-off reports existed (see below)
====================  ======  ================================================================

Open after this run
-------------------

The top's VSS is in two pieces: the partitions' side (their VSS pins and
the TopMetal2 straps over them) and the strip, which meet only at the
package. ``check_power_grid`` said so at the grid stage; the flow's first
trace, which counted a shape as joined once it reached any supply pin,
overruled it, and sign-off's grid, IR and LVS checks then found the same
open. The cause: the core grid's VDD strap falls in each channel at this
outline, no VSS strap does, and the channel straps that the flow asked were
laid nowhere, since pdngen takes a strap's offset modulo its pitch. That was
so in route-2 too, whose grid passed; how its two sides met was not
examined. The trace now requires one
piece and the stages stop on either check; the flow now lays a strap of each
supply down each channel, and on this floorplan ``check_power_grid`` passes
and the trace finds both supplies in one piece. No layout has been built with
it yet, so the top must be built again from its power grid.

The top misses setup by 0.027 ns on one residual input path, where the
flow's own timing of the second ECO round read +0.053 ns and flat timing
+0.142 ns or more on every path; the difference between the flow's
extraction and sign-off's on this path was not examined. The top's LVS also
failed to take the partition as clean, because the two levels' sign-off ran
side by side and the partition's had not finished; a run of the top's LVS
alone, once the partition's sign-off had finished, passed that item and
failed only the VSS open. ``make signoff`` now signs the partition off
first. The IR split ran before the
levels' sign-off reports existed in that run, so it read nothing and failed;
``make signoff`` now runs it after both levels. It was not run again.

Not run or not checked: the density rules; the strict antenna deck on the
second round's GDS; IR drop from the chip's real supply points.
