Katahdin-OLC integration notes
==============================

The chip places ``olc_top`` once. It is a hard block on IHP SG13G2 with a 2:1
outline. It contains four instances of the hardened channel partition
``olc_chan`` and four 512x32 two-port residual histories, and each partition
holds two 256x64 single-port lag memories. The ports, registers and resets
are defined in the interface specification, and the floorplan and clocking
in the plan.

Hand-off views
--------------

Every view is built per level by the Makefile.

=========  ==========================================  ===========================================
View       ``olc_chan``                                ``olc_top``
=========  ==========================================  ===========================================
GDS        routed partition                            assembled block, partitions and memories
                                                       merged
LEF        abstract with north-edge pins and           abstract with pins on the west, east and
           TopMetal1 supply straps                     north edges and TopMetal2 supply straps
Liberty    timing model per corner                     timing model per corner
netlist    Verilog, synthesized and routed             Verilog, synthesized and routed, with the
                                                       partitions as instances
SPEF       extracted from the routed partition         extracted from the routed top
SDC        one per mode, ``func`` and ``shift``        one per mode, ``func`` and ``shift``
=========  ==========================================  ===========================================

The corners are slow (1.08 V, 125 C) and fast (1.32 V, -40 C). Each corner's
Liberty view is written in its own OpenROAD session from the routed database
with that corner's parasitics. The kit's fast memory view is characterized at
-55 C, and the fast corner pairs it with the standard cells at -40 C.

The SDC files are sources in the repository, and the synthesized netlists
exist once synthesis has run. GDS, LEF, Liberty, SPEF and the routed netlists
exist only after the level has been routed, which ``make signoff`` does for
every level from a clean checkout. ``runs/`` records each full run and its
result. The approved-cell script and its audit are part of the hand-off, and
the audit covers every netlist listed above.

Building the views
------------------

You build the hand-off views of both levels from the final databases with
``make views``, which ``make all`` also runs. They are written to
``build/views/olc_chan`` and ``build/views/olc_top``, or below another folder
that you name with ``VIEWS_DIR``. None of them is kept in the repository.

==========================  =====================================================
File                        Contents
==========================  =====================================================
``LEVEL.gds``               layout, as streamed by the flow
``LEVEL.lef``               abstract
``LEVEL_CORNER.lib``        timing view at ``slow``, ``typ`` and ``fast``
``LEVEL.v``                 final netlist, without fill cells
``LEVEL_CORNER.spef``       extracted parasitics of each corner
``LEVEL.MODE.sdc``          constraints of ``func`` and ``shift``
``olc_top_assembled.v``     the top's netlist followed by the partition's
``approved.txt``            the approved cell list that the cell-list script wrote
==========================  =====================================================

The top's GDS has one top cell, ``olc_top``. It contains the partition's
layout and both memories' layouts from the installed kit, which KLayout
confirms: ``olc_chan`` is placed four times and is identical to the
partition's own GDS, the 512x32 memory is placed four times and the 256x64
memory eight times, and each is identical to the kit's GDS. The two memory
layouts share 36 library cells that differ only in label justification, and
the merged GDS holds one copy of each.

In the abstract, every signal pin is 1 um deep at the die edge, on Metal3 on
the west and east edges and on Metal4 on the north edge. The supply pins
``VDD`` and ``VSS`` are the TopMetal2 straps of the top (TopMetal1 straps in
the partition). The obstructions cover the block on every layer, except a
1 um strip along the pin edges on the pin layers. The clock pins
are marked ``USE SIGNAL``.

Each timing view is written in its own session from the final design with
that corner's SPEF and the functional constraints, with ``scan_en`` and
``test_mode`` left free so that the scan ports have arcs too. The
constraints' driving cells are left out, because ``write_timing_model``
would count them into every arc. Note the following when you use the views:

- The arcs hold no on-chip variation derate. Apply your own.
- The top's clock ports are taken with a sharp edge, the partition's at
  60 ps. A slower edge from your clock tree adds delay in the block's root
  buffer.
- An output pin's capacitance carries the wire between the block's output
  buffer and the pin. Your timer adds it to the load of that pin.
- The fast view pairs the cells at -40 C with the memories at -55 C, the only
  fast corner that the kit characterizes for them.

The constraints files are written by ``write_sdc`` from an ``sta`` session
that has read the project's constraints on the final netlist with the slow
and fast parasitics. The project's constraints source a helper of the
sign-off installation that picks, for each clock, the register nearest the
mean clock arrival as the reference of the port budgets. The written files
name that register with ``-reference_pin`` and set the clocks propagated, so
they stand alone and source nothing.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` reads every view once in the tool that consumes it and
fails on any difference below. It builds nothing, so a missing view fails.

=============  ==================================================================
View           Read in, and compared
=============  ==================================================================
LEF            OpenROAD: size against the outline, pins against the RTL ports
               (read with yosys), each pin on the layer, edge and share of the
               edge that the floorplan's pin plan gives, no obstruction over a
               pin, both supply pins on their layer
GDS            KLayout: one top cell, the outline, a label on a pin shape for
               every port at its planned edge, macros placed as often as the
               netlist says and identical to their own layouts
Liberty        ``sta``: pins against the RTL ports; for the lowest and highest
               bit of each bus and every single port, the setup and hold arcs of
               inputs and the clock-to-output delay of outputs against
               ``report_checks`` on the netlist with that corner's SPEF and the
               same constraints, within 10 ps
netlist, SPEF  ``sta``: ports against the RTL, and parasitics on every net that
               drives a load
SDC            ``sta``: read without a warning; clocks, ``check_setup`` and the
               setup and hold WNS and TNS at slow and fast within 0.5 ps of the
               project's constraints
netlists       the cell audit, on each level's netlist and the assembled one
=============  ==================================================================

The views were built into ``build/views_trial`` from route-4's final
databases (the partition's route-3 layout and views, the top's ECO rounds as
rebuilt at commit 5df0f60) and checked as follows.

==============================  ==================  =============================
Check                           ``olc_chan``        ``olc_top``
==============================  ==================  =============================
LEF                             pass, 218 pins      pass, 240 pins
GDS                             pass                pass
Liberty arcs, worst difference  fail, 91.1 ps       pass, 8.5 ps
netlist and SPEF                pass                pass
SDC, func setup and hold WNS    0.4344, 0.0455 ns   0.2736, 0.0811 ns
cell audit                      pass                pass, assembled netlist too
==============================  ==================  =============================

The partition's timing views in that build were written before the flow
moved to timing the cells with the platform's Liberty (commit 3e80b92). Read
against the partition's netlist with the Liberty that the flow and sign-off
now use, their arcs are off by 14 ps at the median and by up to 91 ps (the
setup arc of ``scan_en``). Written again from the same database into a
scratch folder, they agree within 6 ps. Run ``make abstract-chan``, and
then ``make views``, which writes the top's views again against the new
partition views, before you hand them off.

Partitions in the top
---------------------

The top instantiates ``u_chan0`` to ``u_chan3`` explicitly, with ``chan_id``
tied to 0 to 3. They are placed in R0 in a row along the south edge, at
x = m + k (w + c) and y = m for instance k, with m = 10 um and channels of
c = 20 um. Every partition pin is on its north edge and is reached from the
strip above.

================================  ===========================================================
Partition port                    Connection in the top
================================  ===========================================================
``smp_*``                         sample path after the capture and strip registers, the same
                                  latency to every partition
``cfg_stage``, ``cfg_load``       commit logic through the sample pipe and strip registers,
                                  named channels only
``res_data``, ``res_valid``       read data register of that channel's history
``car_rate``, ``code_rate``       that channel's model
``rd_*``, ``rd_credit``           that channel's receive FIFO (8 entries) through one strip
                                  register each way
``ring_in_*``, ``ring_out_*``     ring chain: top node, ``u_chan0`` to ``u_chan3``, then
                                  ``ring_out_*``
``rst_n``                         the top's synchronizer output for ``rst_n``
``ring_rst_n``                    the top's synchronizer output for ``ring_rst_n``
``scan_in``, ``scan_out``         top ports 4k to 4k + 3 for ``u_chan(k-1)``, k = 1 to 4
``clk``, ``ring_clk``             the top's clock trees, balanced with each partition's
                                  insertion delay from its Liberty view
================================  ===========================================================

Supplies
--------

The supply nets are ``VDD`` and ``VSS``. The memories' array supply is joined
to ``VDD``. A partition brings its supplies out on vertical TopMetal1 straps.
The top joins them with horizontal TopMetal2 straps over the whole die, and
those straps are the block's supply pins. Your grid connects to them from
above. Where a TopMetal2 line is wider than 5 um and runs beside another for
more than 50 um, keep 5 um between them (TM2.bR), including your own straps
next to the block's.

The static IR drop of 3% per rail is shared inside the block, 1.5% in each
partition and 1.5% in the top, measured from the block's TopMetal2 straps.
The drop in your grid up to those straps is outside the block's budget.

Supply feed and IR drop
-----------------------

The top's TopMetal2 straps run east to west over the whole die, from the west
edge to the east edge. Each is 4 um wide, and each net has one every 40 um, so
the nets alternate at 20 um with 16 um of space between neighbours. ``VSS``
has 51 straps, the first centred at y = 17.56 um, and ``VDD`` has 50, the
first centred at y = 37.56 um.

The supply is expected to reach the block at its west and east edges, and
sign-off feeds each rail only there. Every strap is fed at both of its ends,
at a point on its centre line 2 um in from the die edge. That gives 100 feed
points for ``VDD`` and 102 for ``VSS``, half of them on each edge. You must
bring each rail to both ends of every strap of that rail.

The feed points are listed in ``signoff/olc_top.power.toml``, which the top's
sign-off configuration includes. ``make power-feed`` writes the list from the
top's final database and fails when the straps no longer match the list that
was there, so a moved grid is seen before sign-off. The IR split check
(``make target-check-ir-split``) rejects a top run that was fed anywhere else,
or from a list of another length. A partition is fed by the top through its
own TopMetal1 straps, which each TopMetal2 strap crosses. Its own sign-off
feeds it over the whole length of those straps.

The figures below come from the IR trial on the route-4 layout after the ECO
rebuild (``signoff run signoff/olc_top.toml --only ir`` on the current top
database, 224 mW at the typical corner). Fed over the whole length of its
straps, as in run route-4, the same database gives exactly the route-4
figures, so the difference is the feed alone. The partition's figures are
those of run route-4. The next full sign-off run measures both levels again.

=======================================  ===================  ===================
Level and feed                           ``VDD``              ``VSS``
=======================================  ===================  ===================
``olc_top``, strap ends at both edges    0.523% (6.28 mV)     0.488% (5.86 mV)
``olc_top``, whole straps                0.091% (1.10 mV)     0.074% (0.89 mV)
``olc_chan``, TopMetal1 straps           0.090% (1.08 mV)     0.060% (0.72 mV)
both levels, edge feed                   0.614%               0.548%
=======================================  ===================  ===================

The limit is 1.5% in each level and 3% for both together. The worst drop in
the top is at the supply pins of ``u_chan2`` near the middle of the die
(2,547.6 um, 756.8 um), which is the point farthest from both edges. Each
feed point carries 0.95 mA to 5.84 mA, and each rail draws 186.6 mA in all.
The highest TopMetal2 current is 5.84 mA at the west end of the ``VDD`` strap
at y = 757.56 um, which is 1.46 mA/um against the kit's 16 mA/um. The highest
current in a TopVia2 via is 2.08 mA through its two cuts, which is
1.04 mA a cut against 10 mA.

Clocks, resets and test
-----------------------

========================  ===============================================================
Item                      Requirement
========================  ===============================================================
``clk``                   117.5 MHz (8.51 ns)
``ring_clk``              40 MHz, asynchronous to ``clk``, never faster than ``clk``
shift mode                both clocks at 25 MHz, ``scan_en`` = ``test_mode`` = 1
functional mode           ``scan_en`` = ``test_mode`` = 0
``rst_n``                 low for at least 16 ``clk`` cycles
``ring_rst_n``            low for at least 8 ``ring_clk`` cycles
first accepted edge       edge 3, where edge 0 is the first rising edge of a clock at
                          which its reset is sampled high
========================  ===============================================================

Both resets may be asserted and released asynchronously, because each is
synchronized inside the block. The logic behind them resets synchronously, so
both clocks must run while either reset is low. Neither length depends on
the other clock's frequency. Each reset alone is allowed, and its effect is
given in the interface specification, section Resets.

The block has 20 scan chains, four per level. Chains 0 to 2 of each level are
on ``clk`` and chain 3 on ``ring_clk``, so no chain crosses a clock domain or
a level. ``test_mode`` holds every memory idle during scan test.

Pins and port budgets
---------------------

Samples and residuals enter on the west edge, and the readout leaves on the
east edge, both within the height of the strip above the partitions. The ring,
clocks, resets and test ports are on the north edge.

Port budgets are given against the mean clock arrival at the block's
registers. The Liberty view carries the block's clock insertion delay.

=============================  ======  ==============================================
Ports                          Mode    Budget
=============================  ======  ==============================================
``smp_*``                      func    input arrives by 3.4 ns
``res*``                       func    input arrives by 5.5 ns, because tracking
                                       drives it unregistered
``rdo_data``, ``rdo_valid``    func    output leaves by 4.3 ns
``rdo_ready``                  func    input arrives by 4.3 ns
``ring_*``                     func    input arrives by 10 ns, output leaves by
                                       10 ns, on ``ring_clk`` (25 ns)
``scan_*``, ``test_mode``      func    30% of the period, where a functional path
                                       reaches them
every port                     shift   input 10 ns and output 10 ns of the 40 ns
                                       shift period
=============================  ======  ==============================================

The budgets assume that ``clk`` and ``ring_clk`` are driven as by an
``sg13g2_buf_8`` and every other input as by an ``sg13g2_buf_2``, and that
every output drives 20 fF.

Antennas
--------

Inside the block, the router checks every net against the kit's antenna
rules (a cumulative metal ratio of 200 without a diode) and adds diodes or
layer jumps where a net is over. The router sees a memory input only by the
gate area in the memory's LEF, which agrees with the memory's netlist, and
leaves out the ratio that the memory's own wiring already reaches on that
pin (its ANTENNAMAXAREACAR, up to 82.4 on the history memory's address pins
and 70.2 on the lag memory's). The flow therefore reads its own copy of each
memory LEF, in which every input's gate area is reduced by that share of the
limit, and places an ``sg13g2_antennanp`` diode beside every memory input
after the global-route repairs. A global-route trial on route-4's clock-tree
databases placed 1,248 of them at the top and 564 in the partition. The
partition's abstract carries no antenna values, so the top also places a
diode beside each partition input and each top gate that a partition output
drives (845 in route-4).

The kit's antenna deck counts a gate as protected once any diffusion joins
its net, on whatever layer. ``make target-check-antenna-strict``, which
``make signoff`` runs, applies the deck made stricter, in which a diode
protects only the layers from the one that joins it, to both levels' final
GDS. A marker over 220 fails. A marker between 200 and 220 stands only where
``signoff/antenna_allowed.toml`` gives its reason, and the check reports an
entry that no longer occurs. On the route-4 layout, which was built before
the memory diodes and LEF copies, the partition has no marker and the top has
three nets over 200:

============================================  ======  ===============================
Gate                                          Ratio   Router's reading
============================================  ======  ===============================
``u_history3`` ``A_DIN[22]`` (``net16351``)   201.16  180.98, plus the memory's 20.37
``place15608/A`` (``_03475_``)                200.03  199.31
``place16606/A`` (``cap_res_data[78]``)       200.45  199.77
============================================  ======  ===============================

The block's own LEF carries no antenna values either, and the block puts no
diode at its ports, except at eight inputs where the router added one. Each
input port drives one buffer input, with a gate area from 0.1807 um2
(``sg13g2_buf_1``, 129 ports) to 2.9016 um2 (``clk``, two ``sg13g2_buf_16``).
The block's wiring already uses up to 94.4 of the ratio on an input
(``ring_in_data[7]``), and half the inputs are under 27. Each output port is
driven by at least 0.7086 um2 of diffusion. Because your router cannot see
these values, put a diode beside every input pin that your wiring reaches
over a long run, or keep the metal that you add to each input below
(200 - 94.4) times its gate area. These figures come from the route-4 top
database.
