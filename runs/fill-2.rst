fill-2: release 1.1's timing with the fill
==========================================

Each level's metal fill was added to a copy of release 1.1's final database
(commit 8462aa4, the build of run release-3) and extracted with the flow's
rules, as run fill-1 did on the route-4 layouts. Every rectangle on the
filler datatype (22) of Metal1 to TopMetal2 in the level's own top cell of
its filled GDS became a special wire of ``VSS``: 298,439 shapes in the
partition and 273,989 in the top (the fill inside the partition instances
belongs to the partition). The extraction therefore takes the fill as
grounded. Each level was timed alone from its own constraints (sign-off's
uncertainty and 5% derates), the top with the partition's timing views, and
the flat design was timed by ``scripts/flat_timing.py`` from both levels'
fill SPEFs. The sessions without fill read the same databases without the
shapes; their SPEFs equal release-3's final ones, and their slacks equal
sign-off's.

=========  =====  ======  ======  ============  ==============  =======
Level      Mode   Check   Corner  Without fill  Fill as ground  Change
=========  =====  ======  ======  ============  ==============  =======
olc_chan   func   setup   slow    +0.397        +0.145          -0.252
olc_chan   func   hold    fast    +0.039        +0.046          +0.007
olc_chan   shift  setup   slow    +0.397        +0.145          -0.252
olc_chan   shift  hold    fast    +0.047        +0.046          -0.001
olc_top    func   setup   slow    +0.070        -0.103          -0.173
olc_top    func   hold    fast    +0.070        +0.067          -0.003
olc_top    shift  setup   slow    +4.701        +4.544          -0.157
olc_top    shift  hold    fast    +0.070        +0.067          -0.003
flat       func   setup   slow    +0.070        -0.103          -0.173
flat       func   hold    fast    +0.039        +0.052          +0.013
flat       shift  setup   slow    +4.701        +4.544          -0.157
flat       shift  hold    fast    +0.051        +0.052          +0.001
=========  =====  ======  ======  ============  ==============  =======

Slacks are in ns. The top and the flat design miss at two endpoints (TNS
-0.129 ns of 54,394 endpoints):

.. code-block:: text

   u_out_buffer.rdo_data[19]_reg/D (sg13g2_sdfrbpq_1)   10.755   10.858   -0.103 (VIOLATED)
   u_out_buffer.rdo_data[54]_reg/D (sg13g2_sdfrbpq_1)   10.674   10.701   -0.026 (VIOLATED)
   u_out_buffer.rdo_data[22]_reg/D (sg13g2_sdfrbpq_1)   10.747   10.683    0.064 (MET)

The worst path starts at ``u_rx_fifo0.read_ptr[0]_reg``. The read pointer
fans out through seven ``buf_1`` to the read multiplexer of the FIFO's
entries, which stand at the west end of the strip (x 63 to 806 um) beside
channel 0's strip register that writes them. The multiplexer's output then
crosses the die, about 3.7 mm, to the arbiter (x 3,330 um) and the output
buffer (x 3,960 um), and that wire takes most of the fill's coupling.

The partition's worst setup is its ``clk`` to ``ring_clk`` crossing bound
(``chan_id[1]`` to ``u_node.out_data[2]_reg``). Its input budget counts from
the mean clock arrival, which the fill delays by 0.124 ns, and the data path
adds 0.128 ns.

Not checked
-----------

- Floating fill: only the grounded bound was extracted.
- The top alone was timed with the partition's views written without its
  fill; the flat design includes both levels' fill.
