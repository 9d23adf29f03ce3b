close-2: the top's ECO rounds again, with the driver lookup mended
===================================================================

Run close-1 (``close-1.rst``) ended with the partition signed off and the
top failing on one pin: the history memory input
``u_history2.u_mem.u_sram/A_DIN[10]`` read 0.615 ns against its 0.595 ns
slew limit at slow, because the ECO looked up its driver's generate name
(``u_history2.residual[10]_reg``) unescaped, found nothing, and passed over
it. Commit 7723a30 looks the name up escaped too, and stops the stage if it
still finds nothing.

This run took a copy of close-1's build folder and a clean checkout at
commit 7723a30, deleted the top's first ECO database, and ran ``make -j2
signoff``: both ECO rounds of the top, its fill, final stage and GDS, then
sign-off of both levels and every own check. Every source file of the
checkout was dated back to close-1's start, so that make would rebuild only
what the deleted database feeds; 7723a30 differs from the commits that built
the rest of close-1 only in the ECO script, which the partition's ECO ran
through without meeting a slew violator (its log lists none). The partition,
and the top up to its routed database, are therefore close-1's, and the
whole layout is what a clean ``make signoff`` at 7723a30 builds. The run
started at 23:03 UTC.

.. image:: close-2/olc_top_final.png
   :width: 480

What the ECO did
----------------

The first round now upsized both history memory drivers that it had passed
over, ``u_history2.residual[10]_reg`` and ``u_history2.residual[8]_reg``, to
``sg13g2_sdfrbpq_2``; the rest of the round matched close-1's (1,082 cells
added, 2,537 nets rerouted against 2,525, 0 markers, 1,770 s). The second
round found no pin over a limit, added 94 cells (674 s), and the router ended
with 0 markers and no antenna violation.

Figures
-------

Sign-off figures from ``signoff run --record`` in this run (setup at
slow_1p08V_125C, hold at fast_1p32V_m40C unless stated). TNS is 0 wherever
WNS is not negative, in every mode and corner. The partition's layout is
close-1's, and its sign-off in this run gives the same figures.

==========================================  ====================  ====================
Figure                                      olc_chan              olc_top
==========================================  ====================  ====================
Verdict                                     SIGNOFF PASS          SIGNOFF PASS
                                            (29 passed)           (29 passed)
Setup WNS, func, slow / typ / fast          +0.397 / +1.881 /     +0.124 / +1.680 /
                                            +2.694 ns             +2.077 ns
Hold WNS, func, slow / typ / fast           +0.090 / +0.066 /     +0.166 / +0.113 /
                                            +0.039 ns             +0.062 ns
Setup WNS, shift, slow / typ / fast         +0.397 / +1.881 /     +5.039 / +6.328 /
                                            +2.694 ns             +7.032 ns
Hold WNS, shift, slow / typ / fast          +0.202 / +0.109 /     +0.166 / +0.113 /
                                            +0.047 ns             +0.062 ns
Worst slew against its limit at slow        0.439 / 0.595 ns      0.580 / 0.595 ns
                                            (lag memory input)    (``u_history0``
                                                                  ``A_DIN[4]``)
Clock-pin slew at typical                   84.5 ps               104.2 ps
Static IR drop VDD / VSS                    0.076% / 0.064%       0.526% / 0.491%
DRC, LVS                                    0 (862 rules), clean  0 (590 rules), clean
Sign-off antenna check                      0 nets                0 nets
Power, workload at typical                  41.6 mW               224.2 mW
Cell area, fill excluded                    575,642 um2           793,072 um2
==========================================  ====================  ====================

Own checks, all run by ``make signoff`` in this run:

====================  ================================================================
Check                 Figure
====================  ================================================================
supply feed list      100 VDD and 102 VSS points, matching the final straps
scan shift            26,647 scan cells on 20 top chains, each as long as built
four-state reset      1,200 ``clk`` and 408 ``ring_clk`` cycles, no control output X
flat timing           setup +0.124 ns (func, slow); hold +0.039 ns (func, fast),
                      +0.051 ns (shift, fast); references are top registers
cell audit            5 netlists: both synthesized, both final, assembled
utilization           51.62% against 52% +/- 1
channels              20.00 um between partitions, 12.68 um to the strip
hold buffers          493 (0.62%) partition, 2,830 (2.59%) top
TopMetal2 spacing     no TopMetal2 shape wider than 5 um
strict antenna deck   0 markers at both levels (partition 583 s, top 1,601 s)
IR split              VDD 0.076% + 0.526% = 0.602%, VSS 0.064% + 0.491% = 0.554%
====================  ================================================================

Hold buffers and clock balance
------------------------------

``make hold-map`` on this run's final top gives 2,830 hold buffers (2.59% of
cell area; 1,256 from the tree step, 402 at global route, 1,078 and 94 in the
ECO rounds): none on partition outputs or inputs, 331 at history memory
inputs, 1,878 on scan paths, 204 at input ports and 417 on other top paths.
Route-4 held 5,517 (4.94%), of which 233 guarded the partitions' edges.
Every partition's registers lie within 0.10 ns of the top's mean arrival at
slow and fast (worst ``u_chan0`` and ``u_chan1`` ``clk``, -0.087 ns at slow;
``u_chan3`` ``ring_clk`` +0.069 ns at fast), against 0.24 to 0.49 ns early at
slow in route-4. The table is in ``close-1.rst``, whose figures this run
repeats to the picosecond.

Flow against sign-off
---------------------

``make correlation`` read both final databases with the flow's own setup and
found each level's 10 worst setup and hold endpoints at slow and fast at
sign-off's slack to 0.1 ps (``close-2/correlation.rst``).

Worst paths in sign-off:

.. code-block:: text

   olc_chan setup/func/slow  +0.397 ns  chan_id[1] to u_node.out_data[2]_reg/D
   olc_chan hold/func/fast   +0.039 ns  u_backend.u_rmw.even_addr[1]_reg/Q to u_backend.u_mem_even.u_sram/A_ADDR[1]
   olc_top  setup/func/slow  +0.124 ns  u_rx_fifo0.read_ptr[0]_reg/Q to u_out_buffer.rdo_data[47]_reg/D
   olc_top  hold/func/fast   +0.062 ns  u_model0.u_car.step[47]_reg/Q to u_history0.residual[17]_reg/SCD

The five worst endpoints of each level, check and corner are the first rows
of each table in ``close-2/correlation.rst``.

Weaknesses seen
---------------

- The worst slew at the top is 0.580 ns against 0.595 ns, at a history
  memory input; the memories' inputs carry a diode each and are the slowest
  edges of the top.
- One history memory clock pin, ``u_history1`` ``A_CLK``, leads the top's
  registers by 0.79 ns at slow against the 0.5 ns designed; the others lead
  by 0.50 to 0.58 ns.
- The top's own ``clk`` registers spread over 0.62 ns at slow, and scan
  paths between them take two thirds of its hold buffers.
- The run is not one ``make signoff`` from an empty folder at one commit:
  close-1's folder was reused for everything before the top's ECO rounds,
  as described above.

After the run, ``make views`` collected the hand-off views from these
databases and ``make views-check`` read each one back and passed at both
levels (the top's Liberty arcs within 6.4 ps of its netlist at slow, 4.5 at
typical and 4.6 at fast; both SDCs give sign-off's slack).

Not run or not checked: the density rules (no metal or front-end fill is
drawn); the extra rule decks at the top; ``signoff run --release``.
