spares-1: spare cell groups at both levels
==========================================

Release 1.2 adds groups of spare cells to both levels (``flow/spares.tcl``,
described in the integration notes, section Spare cells), so that a
functional change after tape-out needs metal masks only. This run is the
trial of that flow: the partition from its floorplan to its final database,
filled GDS and views, and the top from its floorplan through placement, at
the commit that added the spare check (39dc63f) and with the flow files of
commit e5a0223, which later commits leave unchanged.

What ran
--------

The synthesized netlists, the cell lists and the synthesis folders were
copied from release 1.1's build (release-3), so nothing was synthesized
again. Both levels ran from their outline and floorplan stages, which
rebuilt the same outline.

.. code-block:: text

   make THREADS=4 final-chan abstract-chan          olc_chan: outline to 6_final.gds, olc_chan.lef, olc_chan_slow.lib
   make THREADS=2 place-top                         olc_top: floorplan to 4_place, with release 1.1's partition view
   make THREADS=3 build/olc_top/9_final.odb         olc_top: on from 4_place, stopped in detailed routing
   scripts/spare_check.py   olc_chan 9_final.odb, olc_top 4_place.odb
   scripts/layout_targets.py --check utilization    olc_chan 9_final.odb
   make check-floorplan                             olc_chan 4_place_global.odb
   scripts/scan_shift.py    olc_chan 9_final.v, and its self-test
   signoff run signoff/olc_chan.toml --only structure,equiv,crossings,frozen --out build/spares-1/signoff_logic
   signoff run signoff/olc_chan.toml --only timing --out build/spares-1/signoff_timing
   signoff run signoff/olc_chan.toml --only rtl,size --out build/spares-1/signoff_rtl
   signoff run signoff/olc_chan.toml --out build/spares-1/signoff_full

The placement stage reported the groups as follows.

.. code-block:: text

   olc_chan  spares: 32 groups (27 on the lattice, 5 to cover rows), 608 cells, 8941 um2, group 37.44 x 7.56 um
   olc_top   spares: 40 groups (33 on the lattice, 7 to cover rows), 760 cells, 11177 um2, group 37.44 x 7.56 um

The five extra groups of the partition sit in the channel between the lag
memories and in the corridors beside them, where the lattice points fell on
a memory. The seven of the top sit beside the history memories and at the
strip's ends.

Results
-------

================================================  ==============================  =======================================
Figure (partition unless stated)                  release-3 (1.1)                 spares-1
================================================  ==============================  =======================================
spare groups, cells, area                         none                            32, 608, 8,941 um2
spare area, share of the cells without fill       none                            1.54% (of 580,428 um2)
farthest register from a group's centre           none                            208.0 um (``u_backend.u_lags.u_dump.dump[15]_reg``)
partition utilization, routed                     51.62%                          52.18%
cell area without fill                            575,642 um2                     580,428 um2
scan chains (flops)                               1,407, 1,407, 1,408, 437        1,407, 1,407, 1,408, 437
registers on the trees (``clk``, ``ring_clk``)    4,222, 437                      4,222, 437
setup, func, slow / typ / fast (sign-off)         +0.397 / +1.881 / +2.694 ns     +0.312 / +1.834 / +2.672 ns
hold, func, fast / typ / slow (sign-off)          +0.039 / +0.066 / +0.090 ns     +0.049 / +0.102 / +0.154 ns
hold, shift, fast (sign-off)                      +0.047 ns                       +0.049 ns
hold buffers                                      493                             531 (0.66% of the cells)
router markers, antenna nets                      0, 0                            0, 0
top: groups, cells, area, at placement            none                            40, 760, 11,177 um2
top: share of placed cells                        none                            1.63% (of 687,445 um2)
top: farthest register from a group's centre      none                            221.5 um (``u_model2.u_code.step[33]_reg``)
top: scan chains (flops)                          1,942 x 3, 2,185                1,942 x 3, 2,185
================================================  ==============================  =======================================

The spare check passed at both levels:

.. code-block:: text

   spares: olc_chan: 32 groups, 608 cells, 8941 um2 of 580428 um2 of cells, 1.54%
   spares: olc_top: 40 groups, 760 cells, 11177 um2 of 687445 um2 of cells, 1.63%
   spares: olc_chan, olc_top: reach 250 um, share 1% to 2%, isolated from chains and clocks: PASS

The top's share counts placed cells, before the tree and repair. On release
1.1's final cell area (776,364 um2) the same groups come to 1.42%.

The scan shift simulation of the partition passed with the spares left off
the chains (``scan_shift: 4659 scan cells in olc_chan, 4659 measured on its
chains, 64 spare flops left off them``), and its self-test passed all six
cases. The floorplan check of the placed partition passed, with 4,659 flops
on the chains and every flop's reset on a tie-high cell.

``make cell-count`` lists the spares apart:

.. code-block:: text

   cell_count: olc_chan 4_place  25412 standard cells,  608 spare cells (8941 um2),      0 physical cells, 2 macros
   cell_count: olc_chan 9_final  27584 standard cells,  608 spare cells (8941 um2),  65610 physical cells, 2 macros
   cell_count: olc_top  4_place  22274 standard cells,  760 spare cells (11177 um2),      0 physical cells, 8 macros

Release 1.1 placed 25,420 and 22,274 standard cells.

Sign-off's structure, equivalence, crossings, frozen, rtl, size and every
timing check passed on the partition. Equivalence proved 4,659 of 4,659
registers, so it neither needs nor reports the spare flops, and structure
found no constant output, since the spares' outputs are open and reach no
port. No ``[[allow]]`` entry was therefore needed. The frozen check held the
ports, pins, pin order and outline to release 1.0's floorplan (0 changes
each). The timing checks' ``constrained`` item passed although OpenROAD's
``check_setup`` lists each spare flop's ``CLK`` as an unclocked register
pin: sign-off takes a pin held at a constant by a tie cell as idle.
The whole partition sign-off, in a folder of its own
(``build/spares-1/signoff_full``, not recorded), then passed every check,
DRC and LVS included:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 39 s
   PASS  lvs          10 of 10 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 2964 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=5.8383e+05 wire_length_um=1.4439e+06 power_mw=41.018 period_ns=8.51 setup_slack_ns=0.31215 hold_slack_ns=0.049277 ...
   SIGNOFF PASS olc_chan: 32 passed; not applicable: rebuilt, levels

Sign-off's cell area counts the antenna cells too, so it reads more than
the spare check's figure. The workload's power went from 41.55 to 41.02 mW.

Pictures
--------

``spares-1/olc_chan_groups.txt`` and ``spares-1/olc_top_groups.txt`` are
the placement stage's lists of group centres, and ``spares-1/spare_check.txt``
the spare check's output. ``spares-1/olc_chan_spares.png`` shows the partition's final layout with the
groups (red) and the 250 um reach of each (orange diamonds), and
``spares-1/olc_top_spares.png`` the top at placement.

.. image:: spares-1/olc_chan_spares.png
   :width: 360

.. image:: spares-1/olc_top_spares.png
   :width: 480

Decisions
---------

The spare flops' ``RESET_B`` is tied high, as on every design flop, and
their other inputs low. With every input low the floorplan check, which
wants each flop's reset on a tie-high cell, would have flagged 64 flops, and
a flop that a change puts to use would need a second tie net. OpenROAD's
database refuses to connect a pin of a dont_touch cell, so
``flow/spares.tcl`` sets the flags after the groups are wired and joined to
the supplies. A later ``global_connect`` on the flagged cells was seen to
pass.

Not run
-------

- The top's routing, ECO, fill and sign-off. The top ran on from
  placement with release 1.1's partition view, 3 threads, through its tree
  and global route, and was stopped in detailed routing after 90 minutes.
  Its tree kept 5,826 ``clk`` and 2,185 ``ring_clk`` registers, as release
  1.1's did, and its scan chains their lengths. On the global route
  (``6_grt.odb``) the spare check passed again: 40 groups, 1.44% of
  776,304 um2 of cells, farthest register 221.5 um. The top's figures in
  the table are from placement.
- Release 1.2's own partition view moved against release 1.1's by up to
  0.37 ns in its arcs (``scripts/liberty_diff.py``, slow), and its
  ``ring_clk`` latency went from 1.029 to 0.914 ns, so the top must be built
  again from its tree with the new view. The fast and typical views of the
  partition were not written (``make abstract-chan`` writes the slow view
  and the LEF only).
- Flat timing, the IR split, the cell audit of the assembled netlist, the
  TopMetal2 spacing and the strict antenna deck need the top's final layout
  and did not run. ``make cell-count`` ran on the trial's databases with
  release 1.1's final top in place of the missing one (below).
- The scan chains' first and last cells follow the placement, so they differ
  from those that the integration notes, section Scan and test, list from
  release-3. Their count, clocks, lengths and ports are the same.
