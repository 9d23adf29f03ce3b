place-2: derived strip, shared ties, partition clock tree
=========================================================

This run rebuilt both levels from fresh synthesis (commit 8e50a18, LAGS = 48,
trimmed back end) with the fixes that place-1 called for. One outline step now
reads both netlists and derives the strip and the partition outline together.

.. code-block:: text

   partition core at 52%                     1519883 um2
   strip rows at 55%                         1399481 um2
   history memories and halos                 648402 um2
   strip from the area                      507.7 um
   area-derived partition                  1008.4 x  1529.2 um (w = h/2 + s/2 - 10)
   partition outline                      1009.44 x 1530.90 um
   top outline                            4117.76 x 2058.88 um, strip 507.98 um

Tie cells are shared, at most eight loads each (partition: 4,788 tiehi cells
down to 599 and 282 tielo down to 36; top: 8,172 down to 1,022 and 927 down
to 116).

Partition after the clock tree
------------------------------

The lag memories' clock pins are taken off the net before the tree and hung on
a tree node after it, so that they lead the registers as the plan asks.
Timing at slow_1p08V_125C and fast_1p32V_m40C, one corner per session, with
placement parasitic estimates:

.. code-block:: text

   functional slow  setup WNS    0.026 ns  TNS      0.000 ns      0 failing endpoints
   functional slow  hold  WNS    0.023 ns  TNS      0.000 ns      0 failing endpoints
   fast  setup WNS    2.145 ns  TNS     0.000 ns
   fast  hold  WNS    0.036 ns  TNS     0.000 ns
   hold buffers  546 cells, 3963 um2, 0.69% of 573766 um2 of cell area
   clk      slow   4221 registers, latency 1.403 to 1.647 ns, mean 1.574, spread 0.244 ns
   u_backend.u_mem_even.u_sram/A_CLK        slow  1.012 ns, 0.563 ns ahead of the registers
   u_backend.u_mem_odd.u_sram/A_CLK         slow  1.044 ns, 0.531 ns ahead of the registers

The flow's own setup figure is -0.028 ns (TNS -0.371 ns, 20 endpoints), all
from ``scan_en`` to scan-enable pins at the functional period, because the
flow leaves ``scan_en`` free so that repair buffers its net. In the
functional mode the SDC holds it at 0.

Top placement
-------------

The top reads the partition's views written from the clock-tree database,
one corner per session. The strip's rows are at 49.2% after placement
(82.6% in place-1). Setup at the slow corner misses by 22 ps on two of the
top's own endpoints (``u_rx_fifo0.read_ptr[0]_reg`` to
``u_out_buffer.rdo_data[60]`` and ``[61]``), and no path to or from a
partition fails. Hold at ideal clocks misses by 0.601 ns at the history
memories' data inputs, which the top's clock tree and hold repair must mend
(the plan's memory clock lead). A one-off global route of the placed top gave
no overflow (Metal2 at 51%, Metal3 at 48%); it is not a flow step yet.

.. image:: place-2/olc_top_place.png
   :width: 480

============================  =========  =========
Figure                        place-1    place-2
============================  =========  =========
Partition outline (um)        1028.64 x  1009.44 x
                              1697.22    1530.90
Strip (um)                    380.1      507.98
Strip utilization, placed     82.6%      49.2%
Partition setup WNS (ns)      -0.027     +0.026
                              (placed)   (tree, func)
Top setup WNS (ns)            -4.070     -0.022
Partition tie cells           4,924      635
============================  =========  =========

Not done: the top's clock tree, routing at both levels, extraction, GDS and
the sign-off run. Every figure here rests on placement estimates and on the
kit's SRAM Liberty.
