fill-1: metal and front-end fill on the route-4 layouts
=======================================================

The fill step (``flow/fill_gds.py``, rules in ``flow/fill.mk``) was run on
copies of the route-4 final GDS of both levels, the partition's being
route-3's layout. The partition was filled first, the top was streamed again
from its routed DEF with the filled partition merged, and the top was filled
around it. The figures below come from the step as committed, run through
``make fill`` into a scratch build folder, unless a line says otherwise.
Sign-off's configurations were not changed.

The kit's script alone
----------------------

``filler.py`` fills only inside a seal ring, and the blocks have none, so
the step gives a run-time copy a frame on the seal ring layer (39/0) and
no-fill markers (datatype 23) over cells, partitions and memories. Run that
way, with the kit's three steps each alone on the copy, the kit's fill left
most layers under their global limits:

==========  ============  ==========  =============  ==========  =============
Layer       Limit (%)     olc_chan    olc_chan,      olc_top     olc_top,
                          routed      kit's fill     routed      kit's fill
==========  ============  ==========  =============  ==========  =============
Activ       35 to 55      33.84       34.29          33.53       34.89
Metal1      35 to 60      26.21       26.89          26.54       28.38
Metal2      35 to 60      12.24       15.72          13.33       17.42
Metal3      35 to 60      12.78       15.94          15.13       18.31
Metal4      35 to 60      10.51       18.95          11.83       20.25
Metal5      35 to 60      13.18       26.37          15.52       26.66
TopMetal1   25 to 70      9.87        28.64          9.97        28.72
TopMetal2   25 to 70      0           0              19.83       20.13
==========  ============  ==========  =============  ==========  =============

The routed partition's figures are the kit's density deck's. The others
were measured on the merged layers with KLayout's Python module, which gave
the deck's figures to 0.01% on the routed partition.

The metal step places 3.5 um squares (4 um on Metal3 to Metal5) on a fixed
grid 1.5 to 2 um apart, and few of them fit between routed wires. Square
tiles of 5, 2 and 1 um placed by KLayout's ``fill_region`` into what the
kit's squares left brought the partition's Metal2 to 29%. Tiles of nine
sizes from 5 x 5 to 1 x 1 um in place of the kit's squares reach 39%, so
they now replace the kit's metal step. The kit's TopMetal2 squares are
10 um tall and need 3 um from each strap. Between the 4 um straps they fit
only where the straps' grid breaks (506 squares), so TopMetal2 gets
10 x 5 um tiles after them.

Time and memory
---------------

The kit's front-end step flattens its input. On the partition with the
lag memories in full it took 545 s and 4.7 GB. The step now leaves each
memory and partition in the copy as a 10 um ring of its layout, which gave
the same fill on every layer (compared shape by shape on the partition).

==============================  ================  ================
Step                            olc_chan          olc_top
==============================  ================  ================
kit, front end                  382 s, 3.7 GB     493 s, 5.0 GB
kit, top metals                 10 s, 0.5 GB      7 s, 0.5 GB
kit, metals (no longer run)     67 s, 0.9 GB      282 s, 1.0 GB
tiles, all layers               185 s             211 s
whole step                      607 s, 3.7 GB     868 s, 5.0 GB
==============================  ================  ================

The kit's steps ran side by side. The metals row is from the trial runs of
the kit's fill alone, and the top's step leaves out its second stream
(13 s).

Checks on the filled layouts
----------------------------

The partition went through ``signoff run --only drc`` with a trial
configuration that pointed at the filled GDS and set ``[decks] density =
true`` (2,359 s at ``-j 3``). The GDS still matched the database, the main
and extra decks ran 862 rules with no marker, and the density deck failed on
its two global rules only, as expected of a partition:

.. code-block:: text

   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (499.44, 746.55) in olc_chan
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (499.44, 746.55) in olc_chan

The top's DRC takes over an hour, so the kit's main deck and its extra deck
ran on three windows cut from the filled top and from the routed top: the
channel between ``u_chan0`` and ``u_chan1`` at the strip (940 to 1,100 by
1,400 to 1,620 um), the west end of ``u_history1`` (1,100 to 1,300 by 1,700
to the die's edge) and the south-west corner (150 by 200 um). The main deck
gave the same markers on both in every window, all made by the cut. The
extra deck gave none more than 1.5 um inside a window. A first version of
the tiles gave MnFil.b markers there (tiles 0.04 to 0.22 um apart), because
each polygon gets a lattice of its own. The step now drops one tile of each
pair closer than the rule (up to 85 tiles a layer in the partition).

``scripts/tm2_spacing.py``, which now reads TopMetal2 fill with the drawn
lines, passed on the filled top: 32,027 TopMetal2 shapes, 31,926 of them
fill, none wider than 5 um.

The partition's filled GDS also went through ``signoff run --only lvs``
with the same trial configuration (380 s): 10 of 10 items passed, 0 opens,
0 shorts and no device layer outside the cells.

The kit's density deck, run with KLayout on the filled top as sign-off runs
it (deep mode, the kit's rule values; 1,650 s, 1.2 GB), gave no marker, so
every global figure and every 800 x 800 um window is within its limits. The
partition's figures are from sign-off's run above.

==========  ============  ==========  ==========  ==========  ==========
Layer       Limit (%)     olc_chan    olc_chan    olc_top     olc_top
                          routed      filled      routed      filled
==========  ============  ==========  ==========  ==========  ==========
Activ       35 to 55      33.84       34.79       33.53       35.79
GatPoly     15 or more    24.30       24.58       23.00       23.72
Metal1      35 to 60      26.21       47.89       26.54       45.81
Metal2      35 to 60      12.24       38.92       13.33       37.23
Metal3      35 to 60      12.78       42.78       15.13       40.07
Metal4      35 to 60      10.51       45.61       11.83       44.48
Metal5      35 to 60      13.18       48.97       15.52       46.02
TopMetal1   25 to 70      9.87        28.64       9.97        28.42
TopMetal2   25 to 70      0           0           19.83       39.05
==========  ============  ==========  ==========  ==========  ==========

The top's Activ figure is 0.79 points above its limit, with the kit's
squares and Activ tiles only where no cell stands (3.6% of the die).

Timing with the fill
--------------------

Each level's metal fill was added to a copy of its routed database as
special wires of ``VSS`` and extracted with the flow's rules by
``flow/route_report.tcl``, one corner a session. The extraction takes the
fill as grounded, which overstates the coupling of floating fill. The
figures without fill are the same sessions on the unchanged database.

========  ==============  ===============  ===============  ==============  ==============
Level     Tiles to wires  Setup, slow,     Setup, slow,     Hold, fast,     Hold, fast,
                          without fill     fill as ground   without fill    fill as ground
========  ==============  ===============  ===============  ==============  ==============
olc_chan  0.42 um         +0.435 ns        +0.259 ns        +0.045 ns       +0.069 ns
olc_top   0.42 um         +0.274 ns        -0.065 ns        +0.081 ns       +0.087 ns
olc_top   1 um            +0.274 ns        +0.108 ns        +0.081 ns       +0.083 ns
========  ==============  ===============  ===============  ==============  ==============

At 0.42 um the top missed at seven readout registers:

.. code-block:: text

   u_out_buffer.rdo_data[8]_reg/D (sg13g2_sdfrbpq_1)   11.15   11.22   -0.07 (VIOLATED)
   u_out_buffer.rdo_data[27]_reg/D (sg13g2_sdfrbpq_1)   11.13   11.17   -0.04 (VIOLATED)

so the top's tiles keep 1 um from the wires, which cost 2 to 2.5 points of
Metal1 to Metal3 density in the top. The 0.42 um row of the top was measured
with the fill at 0 um from the die's edge, the final one at 3 um.

Not checked
-----------

- Full DRC and LVS of the filled top.
- Sign-off timing, slew and load limits with the fill extracted. The
  top's one slew miss (route-4) is on a net that the fill can only slow.
- The partition's timing views with its fill, so the top's bound leaves
  out the fill's effect on the partition's arcs.
- Floating fill. Only the grounded bound was extracted.
