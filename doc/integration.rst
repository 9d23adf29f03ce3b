Katahdin-OLC integration notes
==============================

Your chip places ``olc_top`` once, as a hard block on IHP SG13G2. It contains
the four instances ``u_chan0`` to ``u_chan3`` of the hardened channel
partition ``olc_chan``, each with two 256x64 single-port lag memories, and a
strip with the four 512x32 two-port residual histories, the model, the ring's
first node and the readout. The ports, registers and resets are defined in
the interface specification, and the floorplan and clocking in the plan.
Figures come from run release-3, the release 1.1 run, unless a run is named
beside them.

The block
---------

The outline is 2:1 and was frozen at RTL freeze. It is derived in the plan,
section RTL freeze and final outline.

===========================  ==============================================
Item                         Size or place
===========================  ==============================================
die                          4,075.52 x 2,037.76 um
partition ``olc_chan``       998.88 x 1,493.10 um, four in a row in R0
partition k (0 to 3)         lower left corner at (10 + 1,018.88 k, 10) um
channels between partitions  20 um, with 10 um halos, so no rows
strip above the partitions   524.66 um, history memories at its north
===========================  ==============================================

Samples and residuals enter on the west edge and the readout leaves on the
east edge, both within the strip's height (y = 1,513.10 to 2,027.76 um). The
ring, clocks, resets and test ports are on the north edge. Each group spreads
evenly over its span, bit 0 first, from south to north on the west and east
edges and from west to east on the north edge. Every pin is 0.24 um wide and
1 um deep at the die edge. The meaning of each port is given in the interface
specification, section Top ports.

=====  ======  ====  ====================  ==========  =========================================================================
Edge   Layer   Pins  Span (um)             Pitch (um)  Ports, in order
=====  ======  ====  ====================  ==========  =========================================================================
west   Metal3  10    y 1,538.8 to 1,641.8  10.29       ``smp_data``, ``smp_valid``, ``smp_epoch``
west   Metal3  100   y 1,641.8 to 2,002.0  3.60        ``res0_data``, ``res0_valid``, ... ``res3_data``, ``res3_valid``
east   Metal3  66    y 1,616.0 to 1,976.3  5.46        ``rdo_ready``, ``rdo_valid``, ``rdo_data``
north  Metal4  11    x 81.5 to 244.5       14.82       ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data``
north  Metal4  44    x 1,915.5 to 2,160.0  5.56        ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
north  Metal4  9     x 3,831.0 to 3,994.0  18.11       ``ring_out_frame``, ``ring_out_data``
=====  ======  ====  ====================  ==========  =========================================================================

The port budgets count from the mean clock arrival at the top's own
registers, as the interface specification, section Timing reference of the
port budgets, defines. The Liberty view carries the block's clock insertion
delay. The budgets assume that ``clk`` and ``ring_clk`` are driven as by an
``sg13g2_buf_8`` and every other input as by an ``sg13g2_buf_2``, and that
every output drives 20 fF.

===========================  ======  ===================================================================
Ports                        Mode    Budget
===========================  ======  ===================================================================
``smp_*``                    func    input arrives by 3.4 ns
``res*``                     func    input arrives by 5.5 ns, because tracking drives it unregistered
``rdo_data``, ``rdo_valid``  func    output leaves by 4.3 ns
``rdo_ready``                func    input arrives by 4.3 ns
``ring_*``                   func    input arrives by 10 ns and output leaves by 10 ns of ``ring_clk``
``scan_*``, ``test_mode``    func    30% of the period, where a functional path reaches them
every port                   shift   input 10 ns and output 10 ns of the 40 ns shift period
===========================  ======  ===================================================================

Supplies
--------

The supply nets are ``VDD`` and ``VSS``, and the memories' array supply is
joined to ``VDD``. The block's supply pins are its horizontal TopMetal2
straps, which run over the whole die from the west edge to the east edge.
Each is 4 um wide, and each net has one every 40 um, so the nets alternate at
20 um with 16 um of space between neighbours. Each partition brings its
supplies up on vertical TopMetal1 straps, which every TopMetal2 strap
crosses. The abstract obstructs every layer over the block.

=====  ======  ================================  ===========
Net    Straps  Centre lines                      Feed points
=====  ======  ================================  ===========
VSS    51      y = 17.56 + 40 n um, n = 0 to 50  102
VDD    50      y = 37.56 + 40 n um, n = 0 to 49  100
=====  ======  ================================  ===========

The block is fed at the ends of its straps on the west and east die edges.
Sign-off feeds each rail only there, at both ends of every strap, on its
centre line 2 um in from the die edge (x = 2.00 um and x = 4,073.52 um). You
must bring each rail to both ends of every strap of that rail. Where a
TopMetal2 line is wider than 5 um and runs beside another for more than
50 um, keep 5 um between them (TM2.bR), including your own lines next to the
block's straps.

The feed points are listed in ``signoff/olc_top.power.toml``, which
``make power-feed`` writes from the top's final database and which the top's
sign-off configuration includes. That target fails when the straps no longer
match the list, and the IR split check (``make target-check-ir-split``)
rejects a top run fed anywhere else. A partition's own sign-off feeds it over
the whole length of its TopMetal1 straps.

The static IR drop of 3% per rail is shared inside the block, 1.5% in each
partition and 1.5% in the top, measured from the feed points. The drop in
your grid up to those points is outside the block's budget. Sign-off gave
these figures in run release-1 (224 mW at the typical corner). The row fed
over the whole straps comes from an IR trial on the route-4 layout, for
comparison only.

=======================================  ===================  ===================
Level and feed                           ``VDD``              ``VSS``
=======================================  ===================  ===================
``olc_top``, strap ends at both edges    0.526% (6.31 mV)     0.491% (5.89 mV)
``olc_chan``, TopMetal1 straps           0.076% (0.91 mV)     0.064% (0.76 mV)
both levels, edge feed                   0.602%               0.554%
``olc_top``, whole straps (route-4)      0.091% (1.10 mV)     0.074% (0.89 mV)
=======================================  ===================  ===================

The worst drop in the top is at the supply pins of ``u_chan2`` near the
middle of the die (2,547.6 um, 756.8 um), the point farthest from both edges.
Each rail draws 186.6 mA in all, and each feed point carries 0.95 mA to
5.84 mA. The highest TopMetal2 current is 5.84 mA at the west end of the
``VDD`` strap at y = 757.56 um, which is 1.46 mA/um against the kit's
16 mA/um. The highest current in a TopVia2 via is 2.08 mA through its two
cuts, which is 1.04 mA a cut against 10 mA.

Clocks
------

``clk`` runs at 117.5 MHz (8.51 ns) and enters on the north edge at
x = 1,918.08 um. ``ring_clk`` runs at 40 MHz, asynchronous to ``clk`` and
never faster, and enters at x = 88.80 um. In shift mode both run at 25 MHz.
Each clock port drives the root of the top's own tree, and each partition
clock pin hangs on that tree through a buffer of its own. The insertion delay
below is the mean clock arrival at the top's own registers, measured from the
port with extracted parasitics on run release-8's final top (``make
hold-map``), with release 1.4's (run release-7) beside it.

============  =======  ===========================  ===========================
Clock         Corner   Release 1.5: mean and range  Release 1.4: mean and range
============  =======  ===========================  ===========================
``clk``       slow     2.964 (2.850 to 3.063) ns    2.957 (2.860 to 3.088) ns
``clk``       typ      1.877 ns                     1.873 ns
``clk``       fast     1.274 (1.228 to 1.344) ns    1.273 (1.221 to 1.354) ns
``ring_clk``  slow     3.604 (3.484 to 3.702) ns    3.506 (3.407 to 3.635) ns
``ring_clk``  typ      2.280 ns                     2.222 ns
``ring_clk``  fast     1.554 (1.476 to 1.603) ns    1.516 (1.429 to 1.592) ns
============  =======  ===========================  ===========================

The typical means are sign-off's reference arrivals in the same run, which
equal the hold map's means at slow and fast to the picosecond.

Port budget reference
~~~~~~~~~~~~~~~~~~~~~

These means are the reference that the port budgets count from (the
interface specification, section Timing reference of the port budgets).
Flat timing of run release-8's final layout found the reference register of
each clock at each corner below, the same in the functional and the shift
mode. The last column is the mean over every register of the chip, the
partitions' included.

========  ======  ========  ===============================================  ==============
Clock     Corner  Mean      Reference register (clock pin)                   All registers
========  ======  ========  ===============================================  ==============
clk       slow    2.964 ns  ``u_model0.u_code.sum[50]_reg``                  2.969 ns
clk       fast    1.274 ns  ``u_rx_fifo0.g_entry[3].word[6]_reg``            1.283 ns
ring_clk  slow    3.604 ns  ``u_regs.hold_code_r[180]_reg``                  3.597 ns
ring_clk  fast    1.554 ns  ``u_regs.g_chan[1].u_code_a.value[3]_reg``       1.557 ns
========  ======  ========  ===============================================  ==============

Release 1.5's ``ring_clk`` insertion is 0.10 ns later at slow than
release 1.4's (``clk``'s 0.007 ns); the cause was not looked into. A ``ring_clk`` output of the top comes later and
an input's setup is easier by about that amount, within each port's
budget, since the budgets count from these means.

The top's tree is built as it is routed (the plan, section Top clock
tree). The tree builder builds a tree under each of the top's 106 clock
gates, and clusters the clock gate pins into groups of at most 4 within
100 um. The tree step then sizes every tree buffer for the wire that it
drives, at most 25 um per unit of drive, and puts loads beyond a
``sg13g2_buf_16``'s 400 um behind chains; in run release-8 it upsized 253
buffers and chained 30 nets in its first pass (5 more in its second). It
rebuilds the builder's delay chains from the smallest ``sg13g2_buf_2``,
``_4`` or ``_8`` that give each chain's delay again within 0.03 ns. It
meets the ECO's clock slew rule of 0.14 ns before it balances, times every
register on placement parasitics with the extraction's values for the
trunk's Metal4 and Metal5, and puts small buffers ahead of each subtree
whose registers come early (``flow/clock_balance.tcl``). Both ECO rounds
balance again on the extracted wires (``flow/clock_rebalance.tcl``): they
take pads out of subtrees that came late, pad those that came early, and
pad or speed up each partition and memory clock pin that is off.

==========================================  ====================  ====================
Spread at slow                              Release 1.5           Release 1.4
==========================================  ====================  ====================
``clk``: tree step, placement parasitics    0.216 ns              0.200 ns
``clk``: routed, before the ECO rounds      0.330 ns              0.232 ns
``clk``: after ECO round 1                  0.211 ns              0.226 ns
``clk``: final                              0.213 ns              0.228 ns
``ring_clk``: tree, routed, ECO 1, final    0.166, 0.236, 0.220,  0.172, 0.302, 0.229,
                                            0.219 ns              0.228 ns
tree buffers upsized by the ECO's slew      0                     0
repair
==========================================  ====================  ====================

At fast the two clocks spread over 0.117 and 0.127 ns (0.133 and
0.164 ns in release 1.4). From the tree step to the routed tree the
``clk`` registers moved against the mean by a standard deviation of
0.033 ns (0.039 ns in release 1.4); the largest moves are again the
models' gated banks, up to +0.069 ns on average under
``u_model1.u_change_gate``. The ECO rounds took 15 ``clk`` and 12
``ring_clk`` pads out and added 4 and 3 in round 1, and none in round 2
(the top's ``reports/7_eco.txt`` and ``7_eco2.txt``); the moves by cause
are in ``runs/release-8/clock_moves.txt``.

Each partition's clock pins hang at the tree node that brings its
registers to the top's mean, chosen on the worse of the slow and fast
errors, and the ECO rounds correct them on the routed wires. In release 1.5
every partition's registers lie within 0.07 ns of the top's mean at slow
and at fast:

=========  ========  ===============  ===============
Partition  Clock     Slow difference  Fast difference
=========  ========  ===============  ===============
u_chan0    clk       -0.010 ns        +0.024 ns
u_chan0    ring_clk  -0.034 ns        -0.019 ns
u_chan1    clk       +0.013 ns        +0.019 ns
u_chan1    ring_clk  +0.015 ns        +0.019 ns
u_chan2    clk       +0.040 ns        +0.032 ns
u_chan2    ring_clk  -0.040 ns        +0.032 ns
u_chan3    clk       +0.009 ns        +0.035 ns
u_chan3    ring_clk  +0.035 ns        +0.068 ns
=========  ========  ===============  ===============

The difference is the partition's mean register arrival less the top's. The
history memories' clock pins each hang from a chain of ``sg13g2_buf_16``
and lead the top's registers by 0.448 to 0.540 ns at slow and by 0.173 to
0.237 ns at fast (release 1.4: 0.454 to 0.536 ns at slow).

Clock power
~~~~~~~~~~~

At typical with sign-off's workload the top draws 224.6 mW in run
release-8 (223.5 mW in release 1.4), of which 201.7 mW are the memories
and the partitions and 11.73 mW the clock network (11.12 mW). ``make
clock-roles`` splits the clock network by role on the final top; in
release 1.5 the trunk draws 2.64 mW, the leaf drivers 1.96 mW, the wire
3.03 mW, the reach chains 0.95 mW, the hang chains to partition and memory
pins 0.77 mW, the builder's delay chains 0.88 mW and the balance pads
1.12 mW (``runs/release-8/clock_roles.txt``). Each partition draws 41.1 mW
in its own sign-off, 15.9 mW of it in its clock network. The clock network
is on whenever the clocks run: the clock gates stop only their banks.

How far the top's timing view moved
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/liberty_diff.py`` compares each table of release 1.0's (run
release-1) and 1.1's (run release-3) top timing views, corner by corner (960 tables in each view, none added or
removed). The largest move of any entry by timing type, first over the
functional ports (the scan ports and ``test_mode`` left out) and then over
the scan ports:

====================  ==============================  ==============================  ==============================
Timing type           slow                            typ                             fast
====================  ==============================  ==============================  ==============================
hold_rising           +0.498 ns (``ring_in_data``)    +0.291 ns                       +0.178 ns
setup_rising          -0.500 ns (``ring_in_data``)    -0.292 ns                       -0.178 ns
rising_edge           +0.720 ns (``ring_out_frame``)  +0.434 ns                       +0.269 ns
min_clock_tree_path   +0.472 ns (``ring_clk``)        +0.295 ns                       +0.206 ns
max_clock_tree_path   -1.242 ns (``clk``, fall)       -0.574 ns (``ring_clk``)        -0.370 ns (``ring_clk``)
scan ports            +1.463 ns (``scan_in[2]``       +0.831 ns                       +0.450 ns
                      hold), +1.102 ns
                      (``scan_out[3]``)
====================  ==============================  ==============================  ==============================

The functional arcs move with the insertion delay: the later clock makes
outputs later and input setup easier by the same amount, within each port's
budget. The scan ports move more, because each chain now starts and ends
where the tree's order puts it (chain 2 starts at
``u_model1.u_code.step[37]_reg``, far from ``scan_in[2]``). The view's
clock-tree-path entries of the top are not consistent in either release (at
typical the maximum of ``clk`` reads below the minimum in release 1.0), so
take the insertion delay from the table above.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low. You can assert and release each
of them asynchronously, because each is synchronized by two flops in the top
and distributed through one register at each level. The logic behind them
resets synchronously, so both clocks must run while either reset is low.

===================  ===========================================================
Item                 Requirement
===================  ===========================================================
``rst_n``            low for at least 16 ``clk`` cycles
``ring_rst_n``       low for at least 8 ``ring_clk`` cycles
first accepted edge  edge 3, where edge 0 is the first rising edge of a clock at
                     which its reset is sampled high
===================  ===========================================================

At power-up, apply both resets. Their order is free, and neither length
depends on the other clock's frequency. Each reset can also be applied alone,
with the effect given in the interface specification, section Resets. While
either is low, every crossing between the domains holds still. The testbench
runs ``+test=reset_clk``, ``+test=reset_ring`` and ``+test=reset_both`` apply
the resets at these lengths, alone and together, from a random start, in
mid-traffic and in each cycle of a commit's transfer. All three passed in
route-4's sign-off.

Register ring
-------------

The ring runs on ``ring_clk`` with budgets of 10 ns in and out. A frame is six
bytes on consecutive cycles, and you set ``ring_in_frame`` on the first,
which is the header. The register address follows, then the 32-bit data,
most significant byte first. Frames can follow each other without a gap,
except that two commit frames must be at least 32 ``ring_clk`` cycles apart.
After ``ring_rst_n``, the first frame taken has its header at edge 3.

Every frame leaves ``ring_out_*`` 10 ``ring_clk`` cycles after it enters,
with ``ring_out_frame`` on its header. Connect ``ring_out_*`` back to the
ring's host or on to the next node of your ring. To read a register, send a
read frame and take bytes 2 to 5 of the same frame where it leaves. The
addressed node sets the acknowledge bit (header bit 2) on a read and on a
write, so a frame that returns without it reached no node. The header and
the registers are defined in the interface specification, section Register
ring.

Scan and test
-------------

The block has 20 scan chains of ``sg13g2_sdfrbpq_1`` flops, four per level.
Chains 3, 7, 11, 15 and 19 run on ``ring_clk`` and the others on ``clk``,
so no chain crosses a clock domain or a level. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and the first cell below takes the bit
that ``scan_in[k]`` holds at a shift edge. The lengths and ends are from the
flow's chain reports of run release-7 (release 1.4), and that run's scan
shift simulation measured every chain's length on the final netlists. The simulation
counts 26,911 scan cells in the block (8,275 at the top and 4,659 in each
partition) and measured every one on its chain, and the lengths below add
up to the same. The spare flops (80 at the top and 64 in each partition)
are on no chain.

The partition's chains are stitched by place at global placement. Each
chain takes its share of its clock's flops from west to east, and runs down
the west half of that share and back up the east half in bands of 40 um.
The top's chains keep release 1.0's count, clocks and ports, and are
stitched again after the clock tree, because the tree decides which
registers share a leaf buffer. The receive FIFOs' head registers of release
1.2 add 264 flops, so each of the three ``clk`` chains grows from 1,942 to
2,030 flops. The top's flops of one clock are ordered in columns 300 um
wide, and each column is dealt out from the north among the clock's chains
in shares of their lengths, so that each chain holds a band of every
column. A chain runs west from its ports in the middle of the north edge
along the upper half of its band, east along the lower half to the far end,
and west again to its ports, so that its first and last flops lie near its
ports. Releases 1.2 and 1.3 ran each chain from west to east instead.
Within a column, the registers of one leaf buffer stay together along a short path,
and the leaves go from the latest clocked to the earliest: the next leaf is
the nearest of those within 0.05 ns of the latest one left. A capture
register is then clocked at most 0.05 ns after its launch register at
placement, except where a chain passes into the next column. On
release-4's final top, with extracted wires at slow, 149 of the 8,271 links
between two top registers capture more than 0.1 ns after their launch, and
the most is 0.349 ns (``make clock-map``).

A link is the connection from one flop of a chain to the next, and its
length is the Manhattan distance between the two cells' centres. ``make
signoff`` holds every link to 1,000 um at both levels (own check
``scan_load``), the links from ``scan_in[k]`` to the chain's first flop and
from its last flop to ``scan_out[k]`` included. In release 1.3 the top's
port links reached 2,389 um and were not held. With the order above,
release 1.4's longest port link is 491 um (``u_model2.u_car.step[30]_reg``
to ``scan_out[1]``) and its longest link between two flops 759 um (run
release-7); run power-1's trial t7 on release 1.1's placement gave 459 um
and 627 um.

=================================  ===========  ===============  ===============  ===============
Figure                             Partition,   Top, release-3   Top, release-4   Top, release-7
                                   release-4
=================================  ===========  ===============  ===============  ===============
longest link between two flops     335 um       3,025 um         487 um           759 um
links inside one leaf buffer                    79.5%            79.2%            not measured
longest port end                   392 um       2,039 um         2,428 um         491 um
hold buffers on scan paths                      8                434              194
=================================  ===========  ===============  ===============  ===============

The short links carry little wire delay between leaves whose arrivals
differ, so more of them need a hold buffer than in release-3, within the
600 that the release 1.1 targets allow. Run scan-1, a trial of the same
order from release-3's placement, had 246.

======  ===============  ==========  ======  ==========================================  ==========================================
Chain   Level            Clock       Length  First cell                                  Last cell
======  ===============  ==========  ======  ==========================================  ==========================================
0       ``olc_top``      clk         2,030   ``u_model3.u_code.step[9]_reg``             ``u_model3.u_code.change[8]_reg``
1       ``olc_top``      clk         2,030   ``u_model2.u_code.pending_d[30]_reg``       ``u_model2.u_car.step[30]_reg``
2       ``olc_top``      clk         2,030   ``u_model2.u_car.step[31]_reg``             ``u_model2.u_code.sum[13]_reg``
3       ``olc_top``      ring_clk    2,185   ``u_regs.g_chan[3].u_code_a.value[5]_reg``  ``u_regs.g_chan[2].u_code_d1.value[4]_reg``
4k      ``u_chan(k-1)``  clk         1,407   ``u_frontend.res_data_q[11]_reg``           ``u_frontend.car_rate_q[7]_reg``
4k + 1  ``u_chan(k-1)``  clk         1,407   ``u_frontend.code_rate_q[14]_reg``          ``u_frontend.u_code.step_reg``
4k + 2  ``u_chan(k-1)``  clk         1,408   ``u_backend.u_readout.rd_data[16]_reg``     ``u_backend.u_readout.rd_data[53]_reg``
4k + 3  ``u_chan(k-1)``  ring_clk    437     ``ring_in_frame_q_reg``                     ``u_node.out_data[1]_reg``
======  ===============  ==========  ======  ==========================================  ==========================================

In the table k runs from 1 to 4, and the partition cells are under their
instance (for example ``u_chan0/u_frontend.res_data_q[11]_reg`` on chain
4). A full load takes 2,185 shift cycles.

Hold ``test_mode`` at 1 for the whole test. It holds every memory enable low
so that no pattern touches a memory, and your patterns must treat the memory
outputs as unknown. To shift, set ``scan_en`` to 1 and run both clocks at up
to 25 MHz. The shift constraints (``constraints/olc_top.shift.sdc``) take
every port with 10 ns in and 10 ns out of the 40 ns period. The clock gates
take their test enable from ``scan_en``, so every gated bank shifts. The
resets are synchronous and the scan flops' reset pins are tied inactive, so
the chains need no reset. To capture, set ``scan_en`` to 0 with
``test_mode`` still at 1 and pulse the clocks. Note that the paths between
``clk`` and ``ring_clk`` have no hold check in either mode. Pulse only one of
the clocks in a capture cycle, or mask the cells that a crossing reaches, to
avoid a race between the domains.

Spare cells
-----------

From release 1.2 both levels carry groups of spare cells, so that a
functional change after tape-out needs new metal masks only. A group holds
the cells below, from the approved list. The two-input gates are one of
every two-input kind that the final netlists of release 1.1 use at either
level.

=====  =============================================================  ==========================================
Count  Cells                                                          Inputs
=====  =============================================================  ==========================================
2      ``sg13g2_sdfrbpq_1``, the design's scan flop                   ``RESET_B`` tied high, all others tied low
8      one each of ``and2``, ``or2``, ``nand2``, ``nor2``,            tied low
       ``nand2b``, ``nor2b``, ``xor2`` and ``xnor2``, all of drive 1
2      ``sg13g2_inv_1``                                               tied low
1      ``sg13g2_mux2_1``                                              tied low
1      ``sg13g2_buf_1``                                               tied low
4      ``sg13g2_tielo``                                               at most 8 loads each
1      ``sg13g2_tiehi``                                               drives the two ``RESET_B`` pins
=====  =============================================================  ==========================================

Every output is left open. A spare flop's clock pin sits on a tie net, so
the flop is no clock sink, takes no part in the clock tree and is on no
scan chain, and its reset is held inactive as on every design flop. A group
is 37.44 x 7.56 um in two rows (279.4 um2), the flops in the lower row.

Groups are placed by ``flow/spares.tcl``, which the placement stage runs
before global placement. The groups are seeded on a diamond lattice with a
step of 180 um (points where the column and row indices add up to an even
number), and each is moved to the nearest pair of rows that can take it.
The rows are cut around the memories, the partitions and their 10 um halos
by the floorplan, so no group lies under a macro, and each cell takes the
orientation of its row so that its supply pins sit on the Metal1 rails of
the grid. A lattice point more than 90 um from free rows is dropped, and a
second pass adds a group wherever a point on a row lies more than 240 um
from every group. The groups are fixed (``FIRM``) and marked dont_touch with
their tie nets, so placement, the clock tree and every repair leave them
where they are. Routing connects their tie nets like any other net.

=========  ======  =====  ===========  ============================  ===============================
Level      Groups  Cells  Area (um2)   Share of the level's cells    Farthest register from a group
=========  ======  =====  ===========  ============================  ===============================
olc_chan   32      608    8,941        1.54%, final layout           208.0 um, final layout
olc_top    40      760    11,177       1.63% at placement            221.5 um at placement
=========  ======  =====  ===========  ============================  ===============================

The figures are from run spares-1, which built the partition to its final
layout and the top through placement. On release 1.1's final cell area the
top's groups come to 1.42%. The spares raise the routed partition's
utilization from 51.62% to 52.18%.

Each partition instance carries its own 32 groups, so the block holds 168
groups. The placement stage lists every group's centre in
``build/LEVEL/reports/spares.txt`` (run spares-1's lists are in
``runs/spares-1``), and ``make spare-pictures`` draws the groups (red) over
the level's cells with the 250 um reach of each (orange).

.. image:: ../runs/spares-1/olc_chan_spares.png
   :width: 300
   :alt: spare groups of olc_chan

.. image:: ../runs/spares-1/olc_top_spares.png
   :width: 420
   :alt: spare groups of olc_top at placement

Naming
~~~~~~

Every spare cell and tie net carries the prefix ``spare_``, which no design
cell or net uses. A metal-only change finds the spares by these names.

=============  ======================================  ======================
Object         Name                                    Example
=============  ======================================  ======================
spare cell     ``spare_<group>_<kind>_<n>``            ``spare_12_nand2b_0``
tie-low cell   ``spare_<group>_tie_lo_<n>``            ``spare_12_tie_lo_2``
tie-high cell  ``spare_<group>_tie_hi_<n>``            ``spare_12_tie_hi_0``
tie-low net    ``spare_<group>_lo_<n>``                ``spare_12_lo_2``
tie-high net   ``spare_<group>_hi_<n>``                ``spare_12_hi_0``
=============  ======================================  ======================

``<group>`` counts from 0 within a level. ``<kind>`` is the cell's name
without ``sg13g2_`` and its drive (``and2``, ``nand2b``, ``xnor2``, ``inv``,
``mux2``, ``buf``, ``sdfrbpq``). ``<n>`` counts the cells of one kind within
the group from 0. A tie net takes the number of its tie cell. Inside the
block a partition's spares are under its instance, for example
``u_chan2/spare_12_mux2_0``.

Checks
~~~~~~

``make target-check-spares`` runs on each level's final database and is one
of the own checks of ``make signoff``. It fails when a group lacks a kind,
when a register lies more than 250 um (Manhattan, centre to centre) from
every group's centre, when the spare area falls outside 1% to 2% of the
level's standard-cell area (fill, antenna and tap cells aside), or when a
spare input is not on a spare tie net or a spare output has a load. A spare
on a scan chain or a clock net therefore fails it. ``make cell-count`` lists
the spare cells apart from the design's cells. The scan shift simulation
counts the spare flops apart and leaves them off the chains, and the chain
count, clocks, lengths and ports of Scan and test are unchanged. Sign-off
takes the tied clock pins as constant, so the spare flops are neither
unclocked nor unconstrained, and no ``[[allow]]`` entry is needed for them
(run spares-1).

Using the spares in a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change uses the spares through the metal-only stage (section Metal-only
changes), which starts from the released level's final database. A change
to the partition applies to all four channels, because the partition is one
master.

- Choose a group near the logic that you change, and within it the cells
  you need. The stage clears the dont_touch flag of the chosen cells and
  their tie nets for the edit and sets it again afterwards.
- For a spare flop, connect ``CLK`` to a leaf net of the tree that has
  fewer than 8 loads, since the kit's fanout limit of 8 binds the tree.
  Leave ``RESET_B`` on its tie-high net. ``SCE`` and ``SCD`` may stay tied
  low, which leaves the new register off the scan chains and its logic
  untested by scan, or you may stitch it into a chain, which changes that
  chain's length.
- Add, move, resize or remove no cell. Filler cells hold every free site,
  so even a buffer or a tie cell needs a base-layer change. For the same
  reason an antenna violation must be repaired by the router's layer
  changes, not by a diode.

Note that the spare check fails on a changed database once a spare is used,
because that spare's inputs are no longer tied. Name the used spares in
``SPARE_USED`` (``*`` allowed, for example ``SPARE_USED=spare_12_*``), and
the check leaves their pins out while it still counts them in their group.

Loads
-----

Every repair of loads in the flow keeps 12% of each driver's load limit
free, where the limit is the Liberty's ``max_capacitance`` (300 fF for most
cells, 64 fF for a history memory output) or the constraints', whichever
binds. ``make signoff`` holds every load to 90% of its limit at slow on both
final layouts (own check ``scan_load``, spare cells left out). The loads that
come nearest are long wires on one or two loads: in the partition the
readout's multiplexers that drive the record word up the corridor beside
memory A, and at the top the long nets along the strip and the history
memory outputs.

==========  ========================  =======================
Level       release-3                 run scan-1
==========  ========================  =======================
olc_chan    298.8 of 300 fF (99.6%)   256.4 of 300 fF (85.5%)
olc_top     299.9 of 300 fF (99.95%)  258.0 of 300 fF (86.0%)
==========  ========================  =======================

Fill and antennas
-----------------

The block's GDS holds filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``)
in every free site, but no decap cells, because they break M1.b on this kit.
It also holds metal and front-end fill at both levels (see Fill and density
below).

Inside the block, the router checks every net against the kit's antenna
rules (a cumulative metal ratio of 200 without a diode) and repairs it where
it is over. It sees a memory input only by the gate area in the memory's LEF,
and leaves out the ratio that the memory's own wiring already reaches on that
pin (ANTENNAMAXAREACAR, up to 82.4 on the history memory's address pins and
70.2 on the lag memory's). The flow therefore reads a copy of each memory LEF
with every input's gate area reduced by that share of the limit, and places
an ``sg13g2_antennanp`` diode beside every memory input after the
global-route repairs (1,248 at the top and 564 in the partition in a trial on
route-4's tree databases). The top also places a diode beside each partition
input and each top gate that a partition output drives (845 in route-4),
because the partition's abstract carries no antenna values.

The kit's antenna deck counts a gate as protected once any diffusion joins
its net, on whatever layer. ``make target-check-antenna-strict``, which
``make signoff`` runs, applies the deck to both levels' final GDS made
stricter, so that a diode protects only the layers from the one that joins
it. A marker over 220 fails. A marker between 200 and 220 stands only where
``signoff/antenna_allowed.toml`` gives its reason. In runs close-1, close-2
and release-1, built with the memory diodes and LEF copies, neither level has
a marker, and the list is empty. On the route-4 layout, built before them, the
partition had no marker and the top had three nets over 200:

============================================  ======  ===============================
Gate                                          Ratio   Router's reading
============================================  ======  ===============================
``u_history3`` ``A_DIN[22]`` (``net16351``)   201.16  180.98, plus the memory's 20.37
``place15608/A`` (``_03475_``)                200.03  199.31
``place16606/A`` (``cap_res_data[78]``)       200.45  199.77
============================================  ======  ===============================

At the pins, the block's LEF carries no antenna values either, and its ports
have no diode except at eight inputs where the router added one. In the
route-4 top, each input port drives one buffer input, with a gate area from
0.1807 um2 (``sg13g2_buf_1``, 129 ports) to 2.9016 um2 (``clk``, two
``sg13g2_buf_16``). The block's wiring already uses up to 94.4 of the ratio
on an input (``ring_in_data[7]``), half the inputs are under 27, and each
output port is driven by at least 0.7086 um2 of diffusion. Because your
router cannot see these values, put a diode beside every input pin that your
wiring reaches over a long run, or keep the metal that you add to each input
below (200 - 94.4) times its gate area.

Fill and density
----------------

The fill step in ``flow/fill.mk`` adds metal and front-end fill to the
routed GDS of each level (``9_final.gds``) and writes ``6_final.gds``, which
sign-off, the project's checks and the hand-off views read. The partition is
filled in its own GDS, so its four copies in the top carry the same fill.
The top is streamed with the filled partition merged, and its own fill goes
around the partitions and memories. Every fill shape is a floating rectangle
in the top cell of its level, on the kit's filler datatype (22).

==============  ========================================  ========================================
Layer           ``olc_chan``                              ``olc_top``
==============  ========================================  ========================================
Activ, GatPoly  kit's script, then Activ tiles, off       the same, off every cell, partition and
                every cell, 2 um inside the outline       memory, 1.5 um inside the die
Metal1 to       tiles 0.42 um from the wires, 8 um        tiles 1 um from the wires, 3 um inside
Metal5          inside the outline, none over the         the die, none over a partition or over
                memories on Metal1 to Metal4              the memories on Metal1 to Metal4
TopMetal1       kit's script, 8 um inside the outline     kit's script, none over a partition
TopMetal2       none, because the top's straps cross      kit's script and 10 x 5 um tiles, 3 um
                the partition                             from every strap
==============  ========================================  ========================================

The kit's script (``filler.py``) fills only inside a seal ring, so
``flow/fill_gds.py`` runs it on a copy that has a frame on the seal ring
layer around the area to fill and no-fill markers over the cells, partitions
and memories. In that copy each partition and memory keeps only a 10 um ring
of its layout. The fill comes out the same, and the kit's front-end step
takes about 8 minutes at the top instead of flattening every memory bit
cell. The kit's metal step lays a fixed grid of 3.5 to 4 um squares, which left Metal2
at 17% in the top, so Metal1 to Metal5 are filled with tiles of 1 to 5 um
instead. They stand at the kit's least fill spacing of 0.42 um, except on
Metal4 and Metal5, which carry few wires, where 1.0 and 1.5 um keep the
density under 60%. The partition's 8 um margin covers the 4.8 um strip that
its abstract leaves free for the top's wires along its edges and the 3 um
that TopMetal1 fill needs. The top's 3 um margin lets your wires and fill
come up to the block's edge.

The density rules are judged on ``olc_top``, which is most of the chip's
core, and the top's sign-off runs the kit's density deck on its filled GDS.
The partition alone stays under the Activ and TopMetal2 limits, and the
top's channels, margins and straps make them up, so the partition's sign-off
leaves the density deck out. The global figures on the filled GDS, the top's
from sign-off in run release-3 and the partition's from run fill-1:

=========  ===========  ===========  ============
Layer      Limits (%)   ``olc_top``  ``olc_chan``
=========  ===========  ===========  ============
Activ      35 to 55     35.75        34.79
GatPoly    15 or more   23.75        24.58
Metal1     35 to 60     45.75        47.89
Metal2     35 to 60     37.17        38.92
Metal3     35 to 60     40.01        42.78
Metal4     35 to 60     43.70        45.61
Metal5     35 to 60     45.83        48.97
TopMetal1  25 to 70     28.43        28.64
TopMetal2  25 to 70     39.05        0
=========  ===========  ===========  ============

The deck gave no marker on the top, so every 800 x 800 um window is within
the local limits too (25% to 65% Activ, 25% to 75% each metal). On the
partition it marked only the global Activ and TopMetal2 figures (run
fill-1). Both levels' main DRC decks ran clean on the filled GDS in
release-1, release-2 and release-3, and the partition's extra rule decks too.

Every parasitic in the timing figures of this guide, and in sign-off, is
extracted from the routed databases, which hold no fill. The fill is added to
the GDS alone, after routing, because the flow's extraction would take the
floating tiles as ground or leave them out, and neither matches silicon. To bound the fill's
effect, run fill-1 added each level's metal fill to a copy of its routed
database as shapes of ``VSS``, extracted it with the flow's rules and timed
the functional mode. That takes the fill as grounded, which overstates its
coupling to the wires.

========  ==============  ============  ==============  ============  ==============
Level     Tiles to wires  Setup, slow   Setup, slow     Hold, fast    Hold, fast
                          without fill  fill as ground  without fill  fill as ground
========  ==============  ============  ==============  ============  ==============
olc_chan  0.42 um         +0.435 ns     +0.259 ns       +0.045 ns     +0.069 ns
olc_top   0.42 um         +0.274 ns     -0.065 ns       +0.081 ns     +0.087 ns
olc_top   1 um            +0.274 ns     +0.108 ns       +0.081 ns     +0.083 ns
========  ==============  ============  ==============  ============  ==============

At 0.42 um the readout paths to ``rdo_data`` missed setup, so the top's tiles
keep 1 um from the wires. The partition's timing views are written without
its fill, and the top's bound does not include the fill's effect on the
partition's arcs.

The same measurement on release 1.1's final layouts (run fill-2, commit
8462aa4, build of run release-3) shows that release 1.1 does not keep its
setup margin with the fill. With the fill taken as ground, the top alone and
the flat design miss functional setup at slow by 0.103 ns at two readout
registers (``u_out_buffer.rdo_data[19]_reg`` at -0.103 ns and
``rdo_data[54]_reg`` at -0.026 ns, against +0.070 ns without fill). The
partition keeps +0.145 ns (+0.397 ns without fill), and hold at fast moves by
at most 0.013 ns and stays met at both levels and flat. The figures without
fill, sign-off's own, are unchanged.

==========  =====  ======  ============  ==============
Level       Mode   Check   Without fill  Fill as ground
==========  =====  ======  ============  ==============
olc_chan    func   setup   +0.397 ns     +0.145 ns
olc_chan    func   hold    +0.039 ns     +0.046 ns
olc_chan    shift  hold    +0.047 ns     +0.046 ns
olc_top     func   setup   +0.070 ns     -0.103 ns
olc_top     func   hold    +0.070 ns     +0.067 ns
olc_top     shift  hold    +0.070 ns     +0.067 ns
flat        func   setup   +0.070 ns     -0.103 ns
flat        func   hold    +0.039 ns     +0.052 ns
flat        shift  hold    +0.051 ns     +0.052 ns
==========  =====  ======  ============  ==============

Setup is at slow and hold at fast. Release 1.1 should therefore not be taken
to tape-out as it stands: its readout paths need more margin or less
coupling.

Release 1.2 cuts those paths with a register at the head of each receive
FIFO (run readout-1), and ``make signoff`` now times both levels and the
flat design with the fill on the final layouts (own check
``make target-check-fill-timing``, run fill-2). In release 1.2 (run
release-4, commit c1ad859) every figure is met with the fill:

==========  =====  ======  ============  ==============
Level       Mode   Check   Without fill  Fill as ground
==========  =====  ======  ============  ==============
olc_chan    func   setup   +0.361 ns     +0.103 ns
olc_chan    func   hold    +0.037 ns     +0.046 ns
olc_top     func   setup   +0.249 ns     +0.169 ns
olc_top     func   hold    +0.068 ns     +0.057 ns
flat        func   setup   +0.249 ns     +0.169 ns
flat        func   hold    +0.037 ns     +0.021 ns
flat        shift  hold    +0.054 ns     +0.021 ns
==========  =====  ======  ============  ==============

With the fill the top's worst setup endpoint is a residual capture register
(``u_capture.cap_res_data[74]_reg``), and the readout's worst is +0.441 ns.
The partition's worst is its ``clk`` to ``ring_clk`` crossing bound, which
loses 0.26 ns to the fill, mostly through its clock tree.

Hand-off views
--------------

Each level is handed off as GDS, LEF, Liberty, a netlist, SPEF and SDC, at
the corners slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C), together with the approved-cell script and its audit of every
netlist.

Building the views
~~~~~~~~~~~~~~~~~~

You build the views of both levels from the final databases with ``make
views``, which ``make all`` also runs, into ``build/views/olc_chan`` and
``build/views/olc_top`` or below a folder that you name with ``VIEWS_DIR``.
They exist only after a level has been routed, which ``make signoff`` does
for every level from a clean checkout, and none is kept in the repository.

=========================  ==================================================================================
File                       Contents
=========================  ==================================================================================
``LEVEL.gds``              filled layout, the top's with the partition and memories merged
``LEVEL.lef``              abstract
``LEVEL_CORNER.lib``       timing view at ``slow``, ``typ`` and ``fast``
``LEVEL.v``                final netlist without fill cells, the top's with the partitions as instances
``LEVEL_CORNER.spef``      extracted parasitics of each corner
``LEVEL.MODE.sdc``         constraints of ``func`` and ``shift``
``olc_top_assembled.v``    the top's netlist followed by the partition's
``approved.txt``           the approved cell list that the cell-list script wrote
=========================  ==================================================================================

The top's GDS has one top cell, ``olc_top``. KLayout confirms that it places
``olc_chan`` four times, the 512x32 memory four times and the 256x64 memory
eight times, each identical to its own GDS or the kit's. The two memory
layouts share 36 library cells that differ only in label justification, and
the merged GDS holds one copy of each.

In the abstract, every signal pin is on the layer and edge of the pin table
above. The supply pins ``VDD`` and ``VSS`` are the TopMetal2 straps of the
top (TopMetal1 straps in the partition, whose pins are all on its north
edge). The obstructions cover the block on every layer, except a 1 um strip
along the pin edges on the pin layers. The clock pins are marked
``USE SIGNAL``.

Each timing view is written in its own OpenROAD session from the final
design with that corner's SPEF and the functional constraints, with
``scan_en`` and ``test_mode`` left free so that the scan ports have arcs
too. The constraints' driving cells are left out, because
``write_timing_model`` would count them into every arc. The arcs hold no
on-chip variation derate, so apply your own. The top's clock ports are taken
with a sharp edge (the partition's at 60 ps), and a slower edge from your
clock tree adds delay in the block's root buffer. An output pin's capacitance
carries the wire between the block's output buffer and the pin, and your
timer adds it to the load of that pin. The fast view pairs the cells at
-40 C with the memories at -55 C, the only fast corner that the kit
characterizes for them.

The constraints files are written by ``write_sdc`` from an ``sta`` session
on the final netlist with the slow and fast parasitics. The project's
constraints pick the port budgets' reference register with the sign-off
installation's ``at_mean_arrival``. The written files name that register with
``-reference_pin`` and set the clocks propagated, so they source nothing.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` reads every view once in the tool that consumes it and
fails on any difference below. It builds nothing, so a missing view fails.

=============  ========  ==============================================================================================
View           Tool      Compared
=============  ========  ==============================================================================================
LEF            OpenROAD  size against the outline, pins against the RTL ports (read with yosys), each pin on its
                         planned layer, edge and share of the edge, no obstruction over a pin, supply pin layers
GDS            KLayout   one top cell, the outline, a label on a pin shape for every port at its planned edge,
                         macros placed as often as the netlist says and identical to their own layouts
Liberty        ``sta``   pins against the RTL ports, and for the lowest and highest bit of each bus and every single
                         port, the input setup and hold arcs and the clock-to-output delay against ``report_checks``
                         on the netlist with that corner's SPEF and constraints, within 10 ps
netlist, SPEF  ``sta``   ports against the RTL, and parasitics on every net that drives a load
SDC            ``sta``   read without a warning, clocks, ``check_setup``, and the setup and hold WNS and TNS at
                         slow and fast within 0.5 ps of the project's constraints
netlists       audit     approved cells only, on each level's netlist and the assembled one
=============  ========  ==============================================================================================

In run release-3 the views were built from the release databases and
``make views-check`` passed at both levels:

=============================  ===============================  ===============================
Check                          ``olc_chan``                     ``olc_top``
=============================  ===============================  ===============================
LEF                            998.88 x 1,493.10 um, 218 pins   4,075.52 x 2,037.76 um, 240 pins
GDS                            one top cell, 220 labels         one top cell, 242 labels, every
                                                                macro as in its own layout
Liberty arcs, worst            5.7 / 5.1 / 9.3 ps (118 arcs)    8.7 / 4.3 / 7.9 ps (116 arcs)
difference (slow, typ, fast)
SDC, func setup and hold WNS   0.398, 0.039 ns                  0.070, 0.069 ns
cell audit                     pass                             pass, assembled netlist too
=============================  ===============================  ===============================

These are the sizes of the views in that run. The partition's views equal
release 1.0's and release-2's byte for byte (compared with ``cmp``), except
the time stamps in the GDS records and in each SPEF header.

=============================  ===============  ===============
File                           ``olc_chan``     ``olc_top``
=============================  ===============  ===============
``LEVEL.gds``                  54.9 MB          115.4 MB
``LEVEL.lef``                  36.5 kB          51.0 kB
``LEVEL_CORNER.lib``, each     163.6 kB         181.6 kB
``LEVEL.v``                    4.3 MB           4.4 MB
``LEVEL_CORNER.spef``, each    28.6 MB          34.6 MB
``LEVEL.func.sdc``             88.3 kB          102.9 kB
``LEVEL.shift.sdc``            88.5 kB          103.1 kB
``olc_top_assembled.v``                         8.7 MB
``approved.txt``               918 B            918 B
=============================  ===============  ===============

Metal-only changes
------------------

A metal-only change rewires cells that the layout already holds, most often
the spare cells (instances named ``spare_...``), and leaves every cell where
it is, fill cells included. Only the metal and via masks change. The stage
``flow/spare_eco.tcl`` applies a short change list to a level's final
database, routes the changed nets again, checks the result and times it at
slow and fast, and writes the changed layout into a folder of its own.

Start from the released level's final database, ``build/LEVEL/9_final.odb``,
which sign-off read as ``6_final.odb``. Do not start from a database that
make has rebuilt since the release, because a rebuild may place the cells
differently, and then the change is no longer metal-only. The stage reads
the start database and never writes it.

The change list
~~~~~~~~~~~~~~~

The list is a plain text file with one command a line. Text after ``#`` is a
comment. Names are written as the database gives them, as in
``9_final.def`` (a bracket keeps its backslash, for example
``u_backend.read_addr\[7\]``).

=============================  ==============================  =================================================
Command                        Effect                          Refused unless
=============================  ==============================  =================================================
``net NAME``                   creates a signal net            no net has that name
``connect INSTANCE PIN NET``   puts a spare's pin on ``NET``   the instance is a spare and not a tie cell, an
                                                               input pin is on a tie net or open, and an output
                                                               pin is open
``disconnect INSTANCE PIN``    takes a spare's pin off its     the pin is connected
                               net
``move INSTANCE PIN NET``      moves a load pin of a design    the pin is a connected input
                               cell to ``NET``
=============================  ==============================  =================================================

A spare is an instance whose name begins with ``spare_`` (``SPARE_PREFIX``
in the environment changes it), and a tie net is a net driven by a cell that
has an output and no input. ``move`` is needed to put a spare ahead of a
design cell, because the cell's input must leave its old net. This list
inserts the inverter pair of run spare-eco-1 into net ``_11761_``, ahead of
its only load:

.. code-block:: text

   net eco1_inverted
   net eco1_restored
   connect spare_4_inv_0 A _11761_
   connect spare_4_inv_0 Y eco1_inverted
   connect spare_4_inv_1 A eco1_inverted
   connect spare_4_inv_1 Y eco1_restored
   move _29826_ B eco1_restored

Once every line is applied, each changed net must have exactly one driver
and, unless it is a tie net, at least one load, and no input that was
connected may be left open. The spares and their tie nets are dont_touch, so
the stage clears that flag for the edit and sets it again before it writes
the database.

Running the stage
~~~~~~~~~~~~~~~~~

=============================================  ====================================================
Command                                        Result
=============================================  ====================================================
``make spare-eco SPARE_ECO_LIST=FILE``         the list applied, routed, checked and timed
``make spare-eco-gds SPARE_ECO_LIST=FILE``     the same, then streamed and filled as the level's
                                               final layout
``make spare-eco-test``                        every list in ``tests/cases/spare_eco`` refused with
                                               its own message
=============================================  ====================================================

``SPARE_ECO_LEVEL`` selects ``olc_chan`` (the default) or ``olc_top``,
``SPARE_ECO_START`` the start database (``build/LEVEL/9_final.odb`` by
default) and ``SPARE_ECO_DIR`` the stage's folder
(``build/LEVEL/spare_eco`` by default). Use ``THREADS`` as for the other
stages.

The stage starts an incremental global route before the edits, takes the
wires off every changed net, routes those nets globally and then runs the
detailed router, as the hold ECO does. Antennas are repaired only with
jumpers, that is by a change of layer, because a diode is a new cell. The
stage then compares every instance with the start and stops if any was
added, removed, moved or resized, if the router left a marker, or if a net
is over its antenna ratio. Nothing is written in that case.

Read back from a final database, the detailed router finds markers of its
own at the clock tree's non-default rules, whose spacing is wider than the
kit's, and would rewire those clock nets to clear them (53 clock nets on
release 1.2's unchanged partition, run spare-eco-2). So the stage holds
those rules to each layer's own spacing while it routes, keeps a copy of
every clock net's wires and puts it back afterwards, and restores the rules
before it writes anything. It then compares each net's wires with the
start's DEF (``scripts/def_wires.py``) and stops with FLW-0127 if a clock
net outside the list differs by a single shape or tag. A list that names a
clock net must therefore be held to the top's own check ``clock_spread``
too. The report splits the rerouted nets into the list's nets, other signal
nets and clock nets and lists them in ``reports/rewired_nets.txt``. In run
spare-eco-2 the trials at both levels rerouted the four nets of their lists
and no other net. In run spare-eco-3, on release 1.3, the partition's
trial did the same, and the top's also rerouted one signal net beside the
change (``net15623``) to clear two Metal2 shorts; no clock net's wires
changed at either level.

=================================  =========================================================
File in the stage's folder         Contents
=================================  =========================================================
``changes.txt``                    the applied list
``9_final.odb``, ``.def``, ``.v``  changed database, DEF, and netlist without fill cells
``9_final_CORNER.spef``            parasitics extracted from the changed layout
``9_final.gds``, ``6_final.gds``   streamed layout, and the same with metal and front-end
                                   fill, as ``flow/fill.mk`` fills the level
``6_final.odb``                    copy of the changed database under sign-off's name
``reports/spare_eco.txt``          applied lines, changed nets, cell comparison, router
                                   markers, antenna nets and rerouted nets
``reports/timing_start.txt``,      WNS and TNS at slow and fast, functional and with scan
``reports/timing_eco.txt``         free, and the slack through each named net's driver
=================================  =========================================================

The start and the changed layout are extracted afresh and timed alike. The
second timing session fails where a worst slack falls below zero and below
the start's figure.

Signing off the change
~~~~~~~~~~~~~~~~~~~~~~

Copy the level's sign-off configuration, point ``odb`` and ``gds`` of its
``[files]`` at ``6_final.odb`` and ``6_final.gds`` in the stage's folder,
give it a name of its own, and add a ``[frozen]`` table with the start
database:

.. code-block:: toml

   [frozen]
   start = "build/olc_chan/9_final.odb"
   keep = ["base_layers", "logic"]

``base_layers`` holds every cell, fill included, to the start, and
``logic`` allows only changes that keep the function, such as an inserted
inverter pair. For a change of function, leave ``logic`` out and give the
changed RTL's synthesized netlist as ``files.synth``, which ``equiv``
compares with. Run the whole configuration with an ``--out`` folder of its
own before the change is released, with ``--record`` once, since the
``record`` check fails on a configuration that ``runs/signoff.csv`` has no
row for. Run spare-eco-3 signed off a change at each level of release 1.3
so (``runs/spare-eco-3/olc_chan.toml`` and ``olc_top.toml``): both
results gave SIGNOFF PASS recorded (30 passed each) and under
``--release`` (31 passed each), with no cell changed and every slack and
power figure equal to the release's.

A change to ``olc_chan`` applies to all four partition instances. Its GDS
and timing views must then be rebuilt from the stage's folder, and the top
streamed again with the new partition GDS and signed off, which the stage
does not do.

Known weaknesses
----------------

Both levels give SIGNOFF PASS, recorded and under ``--release``, in run
release-8 (release 1.5, commit 801011e), and every own check passes, the
top's ``clock_spread`` included, with one net of the top on the strict
antenna list (see below). The README, section Status, gives the
state of the latest release. These weaknesses remain:

- The top's clock network draws 11.73 mW at typical in run release-8
  (11.12 mW in release 1.4), over release 1.4's bar of at most 9.16 mW
  (release 1.2's figure). The trunk, the leaf drivers, the reach chains
  and the wire run all the time and draw 8.58 mW of it; the reach rule
  that holds release 1.3's spread sizes them. The rebuilt delay chains and
  the balance pads draw 2.00 mW and the hang chains 0.77 mW. Delay chains
  spaced along the trunk were not tried (run power-1).
- The top draws 224.6 mW at typical in run release-8, over release 1.1's
  bar of staying below 224.2 mW, which release 1.4 met at 223.5 mW. On
  the new placement the clock network draws 0.61 mW more (trunk +0.42 mW,
  wire +0.24 mW) and the memories and partitions 0.5 mW more. No attempt
  at it was made.
- The strict antenna deck reads the scan input ``SCD`` of
  ``u_history2.read_data[3]_reg`` (net ``u_history2.read_data[9]``) at
  201.45 from Metal4 up, over the rule's 200. The router reads 199.00 and
  the kit's deck passes it, and ``signoff/antenna_allowed.toml`` lets it
  stand with that reason. A diode beside the pin would clear it; none was
  added, and why the two readings differ was not looked into.
- A delay chain that the tree step rebuilds from ``sg13g2_buf_2`` is timed
  on placement parasitics, and the routed wires can move it: ``ring_clk``'s
  193 ungated registers, below such a chain of 18, came 0.154 ns early
  against the mean once routed in run release-7 (0.052 ns in release 1.3),
  and the routed ``ring_clk`` spread was 0.302 ns (0.236 ns in run
  release-8). The first ECO round padded them back, so the final spread
  depends on the ECO rounds' balancing.
- A partition pin hung from a node of a rebuilt delay chain can end late,
  and the ECO rounds cannot speed a late pin up. In run release-8
  ``u_chan3``'s ``ring_clk`` registers end +0.068 ns against the top's
  mean at fast, within the 0.10 ns (+0.056 ns in run release-7; design
  review, P4). The tree step's slew rule also gave 6 register clock pins a
  buffer beside them (17 in run release-7) on slews read before the timer
  had caught up with the rebuilt chains (P5).
- The credit loop of a lag word is 10 cycles against the 8 credits of a
  receive FIFO, so one channel alone sends 8 lag words in every 10 cycles.
  The head register of release 1.2 (run readout-1) adds a word of room but
  no credit. No word is lost, and the rate costs nothing while several
  channels share ``rdo_*``.
- The tree step balances the top's clock on placement parasitics, and the
  routed wires then move whole gated subtrees. In run release-8 the
  models' gated banks came up to +0.069 ns late once routed
  (``u_model1.u_change_gate``; +0.098 ns in run release-7),
  over the 0.05 ns that the plan asks, because the placement estimate leaves out about 200 ohm of vias a net and takes
  Metal5's resistance low (run clock-5). The ECO rounds balance again on
  the routed wires, timing each edit before its new wires are extracted, so
  the final spread (0.213 ns) depends on that second balancing.
- The ECO rounds can pad a partition or memory clock pin but cannot hang
  a late memory pin again. The tree step reports, and does not stop on, a
  net beyond its driver's reach (22 in run release-8, 14 in run
  release-7) or a hang outside its tolerance.
- The history memories' inputs are the slowest edges of the top: the worst
  reads 0.519 ns (``u_history1`` ``A_ADDR[6]``) against its 0.595 ns limit
  at slow in run release-8 (0.541 ns in run release-7).
- Sign-off times each level without its fill. The own check
  ``fill_timing`` extracts the fill as ground, which overstates its
  coupling, and in run release-8 gives setup +0.077, +0.127 and +0.127 ns
  at slow and hold +0.051, +0.064 and +0.051 ns at fast for the partition,
  the top and the flat design (section Fill and density). Floating fill is
  not modelled, and the top alone is timed with partition views that hold
  no fill.
- No test patterns were generated, and the capture cycle was neither
  constrained as a mode of its own nor simulated.
- Three of sign-off's mutants are neither caught by the bench nor proved
  equal by ``make mutant-proofs`` (the same numbers in ``make test``'s
  mutant runs at 4cb0621). Why no test at the ports sees them is read
  from the RTL and the bench's logs; no run or proof shows it.

  - ``olc_chan`` 94: bit 12 of the ``RECORDS`` counter
    (``rtl/olc_readout.sv``, ``records[12]``) stuck at 0. It matters only
    after 4,096 records of one channel since ``rst_n``, and no bench run
    sends more than 137 records.
  - ``olc_chan`` 107: in the status crossing (``rtl/olc_xfer.sv``,
    ``u_status_xfer``), the source half lowers its down flag one cycle
    after its reset ends instead of waiting for the destination's echo.
    At the bench's clocks the ``ring_clk`` half sees the flag anyway,
    since ``rst_n`` lasts at least 16 ``clk`` cycles, several
    ``ring_clk`` cycles at 40 MHz. A much slower ``ring_clk`` could miss
    it, and the bench runs none.
  - ``olc_top`` 109: the destination half of ``u_chan3``'s status crossing
    runs in reset too (``dst_run`` stuck at 1), so after a reset it can take
    one transfer of the status held from before the reset. The next
    transfer replaces it a few ``ring_clk`` cycles later, close to the 16
    cycles after a reset in which the interface specification, section
    Register ring, bounds no status value; the bench's status reads did not
    fall in that window. How long the stale value stands was not
    measured.
