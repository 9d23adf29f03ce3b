fill-2: timing with the fill on release 1.1's layouts
=====================================================

Sign-off and the flow time each level from its routed database, which holds
no fill. This run timed release 1.1's final layouts (commit 8462aa4, run
release-3) with each level's metal fill extracted as ground, each level
alone and the flat design, with the own check that ``make signoff`` now runs
(``make target-check-fill-timing``, ``scripts/fill_timing.py``). The inputs
were copies of release-3's ``6_final.odb``, ``6_final.gds``, ``9_final.v``
and partition views in a scratch build folder. Sign-off's configurations
were not changed.

With the fill as ground the top misses setup at slow by 0.103 ns at two
readout registers, where sign-off reads +0.070 ns without it. The partition
keeps +0.145 ns, and hold moves by 0.013 ns at most.

How it was measured
-------------------

The check reads every rectangle on the kit's filler datatype (22) of Metal1
to TopMetal2 in the top cell of each level's GDS: 298,439 in the partition
and 273,989 in the top. The top's GDS also holds the fill inside the four
partition instances, which belongs to the partition's database and is left
out of the top's. The rectangles are added to a copy of the level's
database in memory as special wires of ``VSS``, and the level is extracted
with the flow's rules (``IHP_rcx_patterns.rules``), its capacitance scaled
by 1.12 at slow and 0.88 at fast as the flow and sign-off scale it. The same
session without the fill wrote SPEF equal to release-3's
``9_final_{slow,fast}.spef`` and to sign-off's (past the date line), and the
timing sessions on it gave sign-off's slacks to the picosecond.

Each level alone is timed in one OpenROAD session per mode and corner, as
sign-off times it: the database and the SPEF, the level's own constraints
(0.25 ns setup and 0.05 ns hold uncertainty, 5% early and late derates on
cells and nets), clocks propagated, on-chip variation, and the SPEF read
again after the constraints. The constraints as read are checked against the
specification's uncertainty and derates by the same code as the flat check.
The top alone reads the partition's timing views, which hold no fill. The
flat design is timed by ``scripts/flat_timing.py`` from both levels' fill
SPEFs, the partition's under each of its four instances.

The fill adds 19.2% to the partition's total net capacitance (209.8 to
250.1 pF, nominal) and 5.5% to the top's (537.4 to 567.1 pF). The
partition's tiles stand 0.42 um from its wires, the top's 1 um (run fill-1).

Slack
-----

Worst slack in ns. Without the fill, these are sign-off's figures of
release-3.

========  =====  =====  ======  ============  ===============  ========
Level     Mode   Check  Corner  Without fill  Fill as ground   Change
========  =====  =====  ======  ============  ===============  ========
olc_chan  func   setup  slow    +0.397        +0.145           -0.252
olc_chan  func   hold   fast    +0.039        +0.046           +0.007
olc_chan  shift  setup  slow    +0.397        +0.145           -0.252
olc_chan  shift  hold   fast    +0.047        +0.046           -0.001
olc_top   func   setup  slow    +0.070        -0.103 (2 ends)  -0.173
olc_top   func   hold   fast    +0.070        +0.067           -0.003
olc_top   shift  setup  slow    +4.701        +4.544           -0.157
olc_top   shift  hold   fast    +0.070        +0.067           -0.003
flat      func   setup  slow    +0.070        -0.103 (2 ends)  -0.173
flat      func   hold   fast    +0.039        +0.052           +0.013
flat      shift  setup  slow    +4.701        +4.544           -0.157
flat      shift  hold   fast    +0.051        +0.052           +0.001
========  =====  =====  ======  ============  ===============  ========

The top's total negative slack with the fill is -0.129 ns, alone and flat.
At the other corners setup at fast loses 0.021 ns (top) and 0.088 ns
(partition), and hold at slow stays at +0.189 ns or more.

The partition's worst setup path is the bound on the crossing from
``clk`` to ``ring_clk`` (``chan_id[1]`` to ``u_node.out_data[2]_reg``).
Its input budget counts from the mean clock arrival, which the fill delays
by 0.124 ns, and its data path grows by 0.128 ns, most of it at the input
buffer ``input10500``, whose load goes from 0.146 to 0.192 pF.

The readout paths
-----------------

The top's ten worst setup endpoints with the fill, func mode at slow, all
on the readout buffer's ``rdo_data`` registers (the flat run lists the same
first five):

.. code-block:: text

   u_out_buffer.rdo_data[19]_reg/D (sg13g2_sdfrbpq_1)   10.755   10.858   -0.103 (VIOLATED)
   u_out_buffer.rdo_data[54]_reg/D (sg13g2_sdfrbpq_1)   10.674   10.701   -0.026 (VIOLATED)
   u_out_buffer.rdo_data[22]_reg/D (sg13g2_sdfrbpq_1)   10.747   10.683    0.064 (MET)
   u_out_buffer.rdo_data[5]_reg/D (sg13g2_sdfrbpq_1)    10.745   10.677    0.068 (MET)
   u_out_buffer.rdo_data[12]_reg/D (sg13g2_sdfrbpq_1)   10.665   10.591    0.074 (MET)
   u_out_buffer.rdo_data[49]_reg/D (sg13g2_sdfrbpq_1)   10.639   10.554    0.085 (MET)
   u_out_buffer.rdo_data[18]_reg/D (sg13g2_sdfrbpq_1)   10.754   10.638    0.117 (MET)
   u_out_buffer.rdo_data[38]_reg/D (sg13g2_sdfrbpq_1)   10.684   10.538    0.145 (MET)
   u_out_buffer.rdo_data[17]_reg/D (sg13g2_sdfrbpq_1)   10.689   10.539    0.150 (MET)
   u_out_buffer.rdo_data[14]_reg/D (sg13g2_sdfrbpq_1)   10.690   10.528    0.162 (MET)

Without the fill the same two registers led, at +0.070 and +0.153 ns. The
worst path starts at ``u_rx_fifo0.read_ptr[0]_reg``, runs through a chain
of seven placement buffers that fan the pointer out to the FIFO's read
multiplexers, and ends at ``rdo_data[19]``. The fill delays both clock
branches by about the same amount (launch +0.053 ns, capture +0.052 ns),
so the loss is the data path's 0.173 ns, from 7.380 to 7.553 ns between
the register's output and ``D``. Nearly all of it is cell delay from the
added load. No wire on the path gains more than 0.005 ns.

====================================  ========================  ========================  ==========
Stage                                 Load (pF),                Delay (ns),               Change
                                      without / with fill       without / with fill       (ns)
====================================  ========================  ========================  ==========
``place16178`` to ``place16161``      0.033 to 0.081 /          0.331 to 0.465 /          +0.053
(seven buffers)                       0.033 to 0.086            0.343 to 0.473
``_17549_`` (mux2_1)                  0.199 / 0.202             0.938 / 0.951             +0.013
``place15165``, ``place15164``        0.247 / 0.259,            0.683 / 0.694             +0.011
(buf_16, buf_8)                       0.290 / 0.295
``_09751_`` (and3_2)                  0.137 / 0.150             0.564 / 0.592             +0.028
``place14994``, ``_09752_``           0.004 / 0.004,            0.500 / 0.519             +0.019
                                      0.024 / 0.025
``_14150_`` (mux2_1)                  0.021 / 0.024             0.359 / 0.383             +0.024
other cells and wires                                                                     +0.027
====================================  ========================  ========================  ==========

The path with the fill, as the check's session reports it (data part, input
pins show the wire delay):

.. code-block:: text

   Startpoint: u_rx_fifo0.read_ptr[0]_reg
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_out_buffer.rdo_data[19]_reg
             (rising edge-triggered flip-flop clocked by clk)

   Fanout      Cap     Slew    Delay     Time   Description
                      0.085    0.002    2.895 ^ u_rx_fifo0.read_ptr[0]_reg/CLK (sg13g2_sdfrbpq_1)
        3    0.016    0.129    0.409    3.305 ^ u_rx_fifo0.read_ptr[0]_reg/Q (sg13g2_sdfrbpq_1)
        7    0.086    0.280    0.343    3.648 ^ place16178/X (sg13g2_buf_2)
                      0.282    0.019    3.667 ^ place16166/A (sg13g2_buf_1)
        6    0.062    0.397    0.468    4.135 ^ place16166/X (sg13g2_buf_1)
        8    0.056    0.363    0.473    4.613 ^ place16165/X (sg13g2_buf_1)
        7    0.046    0.301    0.420    5.038 ^ place16164/X (sg13g2_buf_1)
        5    0.033    0.217    0.344    5.384 ^ place16163/X (sg13g2_buf_1)
        6    0.043    0.279    0.362    5.747 ^ place16162/X (sg13g2_buf_1)
        7    0.049    0.317    0.409    6.161 ^ place16161/X (sg13g2_buf_1)
        1    0.005    0.064    0.361    6.526 v _17547_/X (sg13g2_mux2_1)
        1    0.007    0.071    0.210    6.735 v _17548_/X (sg13g2_mux2_1)
        1    0.202    1.048    0.951    7.687 v _17549_/X (sg13g2_mux2_1)
                      1.055    0.077    7.764 v place15165/A (sg13g2_buf_16)
        1    0.259    0.130    0.417    8.181 v place15165/X (sg13g2_buf_16)
                      0.251    0.108    8.289 v place15164/A (sg13g2_buf_8)
        1    0.295    0.184    0.277    8.566 v place15164/X (sg13g2_buf_8)
                      0.347    0.154    8.720 v _09748_/A (sg13g2_nand2_1)
        1    0.007    0.117    0.164    8.884 ^ _09748_/Y (sg13g2_nand2_1)
        1    0.150    0.493    0.592    9.476 ^ _09751_/X (sg13g2_and3_2)
                      0.499    0.049    9.525 ^ place14994/A (sg13g2_buf_2)
        1    0.004    0.055    0.271    9.797 ^ place14994/X (sg13g2_buf_2)
        2    0.025    0.249    0.248   10.045 v _09752_/Y (sg13g2_nand2_1)
        1    0.024    0.153    0.383   10.432 v _14150_/X (sg13g2_mux2_1)
        1    0.008    0.077    0.276   10.711 v _14151_/X (sg13g2_or3_1)
        1    0.003    0.041    0.146   10.858 v _14153_/X (sg13g2_and3_1)
                      0.041    0.000   10.858 v u_out_buffer.rdo_data[19]_reg/D (sg13g2_sdfrbpq_1)
                                       10.858   data arrival time
                      0.108    0.002   11.240 ^ u_out_buffer.rdo_data[19]_reg/CLK (sg13g2_sdfrbpq_1)
                              -0.250   10.990   clock uncertainty
                               0.085   11.074   clock reconvergence pessimism
                              -0.319   10.755   library setup time
                                       -0.103   slack (VIOLATED)

Input pins whose wire adds 0.005 ns or less, and the clock branches
(buffer by buffer in the check's report), are left out above. In run
fill-1 the route-4 top lost 0.166 ns on the same readout paths with the
same 1 um tiles (+0.274 to +0.108 ns). Release 1.1 starts from +0.070 ns,
so the same loss now ends below zero.

The check
---------

``make target-check-fill-timing`` runs in ``make signoff`` under the key
``fill_timing``, beside the flat timing check. It fails on a negative slack
with the fill, on a missing GDS, database, netlist, constraint file, Liberty
file or SPEF, on a GDS without fill or with a fill shape that is not a
rectangle, on a result or report line that it cannot read, and on a session
that stops, crashes or times out. ``FILL_TIMING_OPTIONS=--without`` times
every session without the fill as well, which gave the table above. Since
the top misses on release 1.1, ``signoff/pending`` lists ``fill_timing``, so
``make signoff`` reports it as open instead of failing. ``make signoff`` as
a whole was not run in this run.

Its self-test (``tests/cases/fill_timing``, in ``make target-checks-test``)
routes a small block on Metal2 and Metal3 and lays 2 um fill squares over it
on Metal4 and Metal5. The good case passes, with the fill taking 3 ps off its
worst setup slack, and nine cases fail each for its own reason: a too short
period, a missing GDS, a missing Liberty file, a GDS without fill, an
L-shaped fill shape, a GDS whose top cell is another block, a file that is
not a database, cut-short result lines, and a session killed by a
segmentation fault. All ten ran as expected, for example:

.. code-block:: text

   fill timing: ERROR tiny func slow fill: setup WNS -3.269 ns, 2 failing endpoints
   fill timing: ERROR extract tiny fill: the session did not finish (exit 139), see .../extract_tiny_fill.log

Time and memory
---------------

The check keeps at most three sessions running (``TARGET_JOBS``), each on
one thread. The machine was shared and loaded (load average near 15).

==========================================  ==================  ===============
Step                                        Time                Peak memory
==========================================  ==================  ===============
fill read from both GDS                     about 15 s
extraction with the fill, each level        42 to 45 s          0.65 GB (chan),
                                                                0.76 GB (top)
level sessions (8), each                    22 to 53 s          0.45 to 0.52 GB
flat sessions (4, by flat_timing.py)        246 s together      1.33 GB
whole check, fill only (``make signoff``)   422 s               1.33 GB
whole check with ``--without``              696 s               1.37 GB
==========================================  ==================  ===============

Not checked
-----------

- Floating fill. The extraction takes the fill as ground, which overstates
  its coupling. The extractor does not model floating metal, so this is a
  bound and not the expected figure.
- The fill in the partition's timing views. The top alone reads views
  written without fill, so its figures leave out the fill's effect on the
  partition's arcs. The flat run has it.
- Coupling between the levels. The top's wires over a partition instance
  and the partition's fill beneath them are extracted in separate databases,
  as the wires of the two levels are without fill.
- The front-end fill (Activ and GatPoly), which the extraction rules do not
  cover.
- Slew, capacitance and fanout limits with the fill, and the typical corner.
- The two failing readout endpoints were not mended in this run.
