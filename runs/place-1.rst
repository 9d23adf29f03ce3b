place-1: first placement of both levels
=======================================

The first run took both levels from synthesis through detailed placement
(commit 0fb58c0, LAGS = 48, back end before its trim). The partition's
outline came from its synthesized area at 52% with an 18% allowance for the
tree and repair, and the top's from the plan's 380 um strip.

.. code-block:: text

   core at 52% utilization        1716360 um2
   area-derived outline         1027.2 x  1694.3 um (w = h/2 + 180)
   partition outline           1028.64 x 1697.22 um
   top outline                 4194.56 x 2097.28 um, strip 380.1 um

Partition
---------

Placed timing at slow_1p08V_125C with 5% derates and 0.25 ns uncertainty:

.. code-block:: text

   worst slack max -0.027
   tns max -0.437
   worst slack min -0.489
   Design area 798140 um^2 46% utilization.

Every failing path starts at ``scan_en``, which the flow leaves free so that
the repair buffers its net (its scan-enable pins saw 117 ns of slew without
that). In functional mode the SDC holds ``scan_en`` at 0 and these paths do
not exist, so the partition's functional paths were within the trial's bound
of -0.43 ns. Hold is left to the clock tree stage.

The flow placed one ``sg13g2_tiehi`` for every tied flop reset pin, 4,924 of
them and 39,445 um2 of area. The next run shares each tie cell among up to
eight pins, the kit's fanout limit.

Top
---

The top's own logic (about 17,500 cells against the 11,000 planned) filled the
380 um strip to 82.6% placed utilization (picture below: the strip is solid).
Its timing was not meaningful either, because the partition's timing view came
from a database without a clock tree, with 4.9 to 8.9 ns of insertion delay on
the unbuffered clock net:

.. code-block:: text

   worst slack max -4.070
   tns max -167.929

.. image:: place-1/olc_top_place.png
   :width: 480

Fix for the next run
--------------------

The strip height is derived from the top's own cell area at a target strip
utilization of 55%, and the partition's outline jointly with it
(w = h/2 + s/2 - 10 at 2:1), so both levels take their numbers from one
calculation. Tie cells are shared. The partition gets its clock tree, and the
top reads timing views written from that database, one corner per session.

.. image:: place-1/olc_chan_place.png
   :width: 320
