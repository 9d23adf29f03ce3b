route-2: first full pass of both levels
=======================================

Both levels went from the synthesized netlists (RTL at commit 7fbb584) to
GDS on the trial outline (partition 1,009.44 x 1,530.90 um, die
4,117.76 x 2,058.88 um), and ``signoff run`` was made on each, in both modes
and at every corner. The partition signs off. The top is open on the items
listed at the end. The flow was at commit 7fbb584 for the partition up to
its routed database and for the top up to its routed database, and at
commit 102dd48 for both ECO stages and everything after them. The top's GDS
was streamed with commit 30eb30a's stream step, which accepts the two-port
memory's empty bit-cell views.

.. image:: route-2/olc_chan_final.png
   :width: 240

.. image:: route-2/olc_top_final.png
   :width: 480

Partition
---------

The clock tree now estimates clock nets with Metal4's wire values, splits
tree nets over the fanout limit (the root of the gated configuration branch
drove 16 loads, which a sign-off trial on route-1 failed), and asks a memory
clock lead of 0.75 ns, since route-1 kept about two thirds of its lead. The
lag memories' clocks came out 0.746 and 0.712 ns ahead of the registers at
slow (0.301 and 0.277 ns at fast). Global route had no overflow (Metal2
57.9%, Metal3 34.3%) and added 172 hold buffers and 43 diodes. Detailed
route took 1,112 s and ended with 0 markers and no antenna violation.

The first hold ECO read a nominal extraction and reached +0.05 ns at the
lag memories' data inputs, but the flow's own report then read -0.099 ns.
A sign-off run on that database passed slack, DRC and LVS, and failed only
one pin's load:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _29726_/X 321.5 fF (at most 300)
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

So the flow now writes each corner's parasitics with the capacitance scaled
as sign-off scales it, the ECO reads them and upsizes any driver over its
load limit, and the partition views are written from the final extraction at
their corner. The second ECO upsized ``_29726_`` to ``sg13g2_and2_2`` and
added 29 hold buffers, and the router again ended with 0 markers. The
partition view's register latency at slow moved from 1.013 ns to 1.423 ns,
against 1.424 ns measured by sign-off. A full repair_design in the ECO was
tried on a copy first and dropped: against the extracted wires it started
to buffer thousands of nets.

Top
---

The top was placed, and its tree built, on the partition views of the first
ECO (register latency 1.013 ns at slow). The tree builder took the
partitions' clock tree path from those views. Hanging the partitions' clock
pins at a lead of their own, as the memories are hung, was tried first and
dropped: the nodes near the root lie up to 1.9 mm from the partitions, and
no node came within 0.8 ns of the target. The history memories' clocks led
the registers by 0.43 to 0.56 ns at slow. Global route had no overflow
(Metal2 51.8%, Metal3 52.8%, Metal5 28.8%) and added 680 hold buffers.
Detailed route took 2,104 s and ended with 0 markers. The ECO ran on the
final partition views, upsized three placement buffers and added 105 hold
buffers (785 cells added with its antenna repair, 1,778 nets rerouted), and
the router ended with 0 markers.

Figures
-------

Sign-off figures are from ``signoff run --record`` on the final databases.
The flow's figures are from its own reports with nominal parasitics.

==========================================  ==================  ==================
Figure                                      olc_chan            olc_top
==========================================  ==================  ==================
Global route overflow                       0                   0
Router markers after the ECO                0                   0
Setup WNS, func, slow (sign-off)            +0.363 ns           +0.121 ns
Hold WNS, func, slow (sign-off)             +0.065 ns           +0.133 ns
Hold WNS, func, fast (sign-off)             +0.024 ns           +0.047 ns
Setup WNS, shift, slow (sign-off)           +0.363 ns           +3.803 ns
Hold WNS, shift, fast (sign-off)            +0.060 ns           +0.050 ns
TNS, every corner and mode                  0                   0
Static IR drop VDD / VSS (sign-off)         0.090% / 0.051%     0.06% / 0.06%
DRC, LVS (sign-off)                         0, clean            0, clean
Power, workload at typical (sign-off)       41.3 mW             222.8 mW (202.4 mW in macros)
Cell area, fill excluded                    574,769 um2         793,065 um2
Partition utilization                       49.97%
Hold buffers (share of cell area)           724 (0.91%)         4,185 (3.83%)
==========================================  ==================  ==================

Worst paths in sign-off:

.. code-block:: text

   olc_chan setup/func/slow  +0.363 ns  chan_id[1] to u_cfg_xfer.hold_reg/D
   olc_chan hold/func/slow   +0.065 ns  u_backend.u_rmw.mem_wdata[19]_reg/Q to u_backend.u_mem_odd.u_sram/A_DIN[19]
   olc_chan hold/func/fast   +0.024 ns  u_backend.u_rmw.mem_wdata[1]_reg/Q to u_backend.u_mem_even.u_sram/A_DIN[1]
   olc_top  setup/func/slow  +0.121 ns  u_rx_fifo0.read_ptr[2]_reg/Q to u_out_buffer.rdo_data[4]_reg/D
   olc_top  hold/func/slow   +0.133 ns  u_strip0.rd_data[34]_reg/Q to u_rx_fifo0.g_entry[6].word[34]_reg/D
   olc_top  hold/func/fast   +0.047 ns  u_history2.residual[14]_reg/Q to u_history2.u_mem.u_sram/A_DIN[14]
   olc_top  hold/shift/fast  +0.050 ns  u_strip3.rd_data[11]_reg/Q to u_rx_fifo3.g_entry[7].word[11]_reg/D

The top's worst setup path is the receive FIFO's read mux into the output
buffer, which was -0.115 ns after the tree and was repaired at global route.

The project's own checks on the final views, each run with its own make
target (``make signoff`` as a whole was not run):

====================  ======  ================================================================
Check                 Result  Figure
====================  ======  ================================================================
scan shift            pass    4 partition chains (1407, 1407, 1408, 437) and 20 top chains,
                              26,647 scan cells in the top with its partitions
four-state reset      pass    1,200 ``clk`` and 408 ``ring_clk`` cycles, no control output X
flat timing           fail    hold -0.001 ns at fast (func and shift), one endpoint,
                              ``u_chan1/u_frontend.smp_data_q[1]_reg/D``; setup +0.004 ns slow
cell audit            pass    5 netlists: both synthesized, both final, assembled
utilization           fail    49.96% against 52%
channels              pass    20.00 um between partitions, 12.68 um to the strip
hold buffers          pass    0.91% partition, 3.83% top
TopMetal2 spacing     pass    102 TopMetal2 shapes, none wider than 5 um
IR split              pass    0.149% VDD and 0.114% VSS for both levels added up, against 3%
====================  ======  ================================================================

Open after this run
-------------------

The top's full run printed ``SIGNOFF FAIL olc_top (not signed off): 28
passed; failed: clocks, electrical``. Its two misses were entered in
``signoff/pending`` after that run began, and a run of those two checks alone
(``--only clocks,electrical``) then reported both as OPEN:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sample_pipe.strobe_pipe[3]_reg/Q 360.2 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 150.8 ps (at most 150), u_history1.write_addr[6]_reg/CLK; 1 of 8011 pins over

The load miss comes from the ECO's hold buffers on the sample strobe net,
which were added after the ECO's load check. The ECO now checks the loads
again after its hold repair (commit 22f655e). On the extraction of this
database that check flags exactly this pin, but no routed ECO has run with it
yet. The clock-pin slew at the typical corner is measured by no flow step.
The top's DRC took 4,388 s, and the density rules were not checked at either
level. The static IR drop is fed at every TopMetal2 pin with ideal supplies,
since the chip's bump or pad plan is not known here, so it is lower than a
drop fed from real supply points would be.

The partition misses its utilization target because it was sized with an
18% allowance for the tree and repair where 12.3% was measured. The frozen
outline (see the plan, section RTL freeze and final outline) uses the
measured allowances, and no run has been made on it yet. The flat hold miss
is a top-to-partition sample path: the top's ECO repaired it against the
partition's timing view to the 0.05 ns margin, and flat timing with the
partition's own netlist and parasitics reads 1 ps short.

Not run: the strict antenna deck on the top's GDS, and antenna cells beside
the partitions' pins, whose abstract carries no antenna values, so nets
across the partition edge are judged by the kit's deck only.
