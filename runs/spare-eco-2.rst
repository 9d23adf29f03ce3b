spare-eco-2: the metal-only stage keeps the clock nets' wires
==============================================================

In run spare-eco-1 the detailed route of the metal-only stage
(``flow/spare_eco.tcl``) rewired 65 nets that its change list left alone,
53 of them clock nets. This run traces them to the router's own markers
at the clock tree's non-default rules, changes the stage so that it
reroutes the list's nets and leaves every clock net's wires as they were,
and makes the stage fail where a clock net's wires differ. It then
tries the stage at both levels on copies of release 1.2's final databases.
The run ships nothing. It wrote only below ``/var/cache/katahdin/me_*``,
and release 1.2's build folder was only read.

==========  ==========================================  ================================  =======
Level       Start                                       MD5                               Cells
==========  ==========================================  ================================  =======
olc_chan    copy of release 1.2's ``9_final.odb``       b97554127c91c239fb3ed3c3acb145be  93,797
olc_top     copy of release 1.2's ``9_final.odb``       e4a0f4587049b2ce0d9ff11291b59439  95,474
==========  ==========================================  ================================  =======

The trials ran ``make spare-eco`` in an export of commit 19a2dae with this
run's stage files laid over it, because other flow files in the working
tree (``flow/common.tcl``, ``flow/olc_top.cfg.tcl``) were being edited at
the time. ``BUILD`` pointed at a folder holding copies of release 1.2's
``olc_chan``, ``olc_top``, ``cells`` and ``outline``. OpenROAD ran with 4
threads on a machine loaded to 19 to 24 by other work.

Cause
-----

The rewiring does not come from the change. Read back from the final
database and given no change at all, ``detailed_route`` as the stage calls
it finds 131 spacing markers in its 0th iteration, repairs them by its 4th,
and rewires 65 nets on the way, 53 of them clock nets
(``spare-eco-2/unchanged_start.txt``):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 131.
   Viol/Layer      Metal1 Metal2
   Metal Spacing       87     44
   ...
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   def_wires: rerouted 0 of the list, 12 other signal, 53 clock

The router's report after its 1st iteration holds as many markers as
after the 0th, and each of them lies at one of the 84 clock nets that
carry a non-default rule of the clock tree (``CTS_NDR_0`` to
``CTS_NDR_35``). Of these markers, 87 lie between such a net and a cell's
shapes or a rail, 38 between it and another net, and 6 within it
(``spare-eco-2/rules_as_built.txt``, counted with ``list_markers.py``
here):

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:clkbuf_3_4_0_clk_regs net:clknet_2_2_1_clk_regs
   	bbox = (204.7000, 904.6300) - (204.9600, 904.9550) on Layer Metal1

Every rule at both levels doubles the spacing and keeps the width
(0.36 um on Metal1 against the layer's 0.18 um, 0.42 um on Metal2 to
Metal5 against 0.21 um). Release 1.2 passed sign-off's DRC, so these
markers are the rules' own spacing and not the kit's. The flow's route and
ECO stages ended with no marker on the same wires, and why the router
finds them once the database is read back was not found. With the rules
taken off the nets, the router finds no marker on the unchanged
partition:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.

The stage as it was, run again on the same copy with spare-eco-1's change
list up to the end of its detailed route, found 132 markers in its 0th
iteration (131 as on the unchanged start, and one more) and rerouted 69
nets: the list's four, 12 other signal nets and
53 clock nets, the counts of spare-eco-1's second trial. Of the 53 clock
nets, 27 got other shapes and 26 only other ``TAPER`` tags.

``detailed_route`` has no option that names the nets it may reroute, and
its repair iterations rip up whichever nets lie at a marker. Marking the
clock wires FIXED was not tried. With the clock wires fixed, the router
could move neither side of the 87 markers between a clock wire and a cell
or a rail.

Fix
---

The stage now makes three changes around its detailed route:

1. While it routes, every layer rule of the tree's non-default rules is
   held to the layer's own spacing (252 layer rules in the partition, 798
   at the top). The rules are restored before anything is written. In the
   trials the 0th iteration then found one marker in the partition and
   two at the top, and the 1st iteration cleared them by rerouting the
   list's nets alone.
2. With the spacing held down, the router writes back the tree's segments
   that carried the default width (``TAPER``) under the net's rule, on the
   same shapes. So the stage parks a copy of every clock net's wire
   outside the list before it routes, and puts the copy back after routing.
3. It compares the wires with ``scripts/def_wires.py`` twice: the router's
   wires, where a clock net outside the list with other shapes stops the
   stage (FLW-0127), and then the DEF with the clock wires put back, where
   any clock net outside the list whose wires differ in any byte stops it
   (FLW-0127 again). The database is written only after both pass.

A clock net is one that the timer traces a clock through or one marked
as a clock. Both give 1,181 nets in the partition, and their union gives
2,763 at the top. ``def_wires.py`` now sorts the rerouted nets into the
list's, other signal nets and clock nets, tells other shapes from other
rule tags, and counts a wire's status (``ROUTED``, ``FIXED``) as part of
it. With ``--hold-clocks`` it exits with 1 where a clock net outside the
list differs.

The router's markers that the stage counts are found with the spacing
held down. To see whether the list's wires kept the rules' spacing to the
clock wires, the router was run once more on each result with the rules
as built and ``-droute_end_iter 1`` (``spare-eco-2/rules_as_built.txt``).
In the partition it found the same 131 markers as on the unchanged start.
At the top it found 418 (348 on Metal1, 70 on Metal2). Every one lies at
a net under a rule, and none at a net of the list.

Bad input
---------

``make spare-eco-wires-test`` compares six small DEFs in
``tests/cases/spare_eco`` with ``wires_start.def``. It needs no database,
and ``make spare-eco-test`` now runs it first:

.. code-block:: text

   wires_clock_fixed: fail, def_wires: FAIL 1 clock nets outside the list have other wires, first clk_leaf
   wires_clock_listed: pass, def_wires: rerouted 2 of the list, 0 other signal, 0 clock
   wires_clock_moved: fail, def_wires: FAIL 1 clock nets outside the list have other wires, first clk_leaf
   wires_clock_tags: fail, def_wires: clock nets outside the list with other shapes 0, with other rule tags only 1
   wires_fixed_moved: fail, def_wires: FAIL 1 clock nets outside the list have other wires, first clk_fixed
   wires_list_rerouted: pass, def_wires: rerouted 1 of the list, 1 other signal, 0 clock
   spare ECO: every wire case gave its verdict

Eight mutants of ``def_wires.py`` were each caught by at least one case:
the clock use not read, the rule tags not stripped, ``--hold-clocks``
passing, the list ignored, the bytes compared as shapes, the hold applied
to shapes alone, the wire's status dropped, and only ``+ ROUTED`` wires
read. The last one survived the first five cases, and
``wires_fixed_moved`` was added for it.

On real data, a copy of the partition's result DEF with one Metal3
segment of ``clknet_0_clk_regs`` moved 0.48 um north failed against
release 1.2's DEF (``spare-eco-2/clock_moved.txt``):

.. code-block:: text

   def_wires: rerouted 4 of the list, 0 other signal, 1 clock
   def_wires: clock nets outside the list with other shapes 1, with other rule tags only 0
   rewired clock shapes clknet_0_clk_regs
   def_wires: FAIL 1 clock nets outside the list have other wires, first clknet_0_clk_regs

The stage's own check fired once on real data too. Its first run in this
record held the spacing down but did not yet put the clock wires back, and
stopped on the tags:

.. code-block:: text

   [ERROR FLW-0127] 54 clock nets outside the list have other wires

Trials
------

The partition took spare-eco-1's change list unchanged
(``spare-eco-2/olc_chan_changes.txt``), since release 1.2's partition has
the same net, group and cells. At the top, ``spare-eco-2/pick_net.tcl``
listed the one-load nets whose driver lies within 40 um of a spare
group's centre with more than 3 ns of setup and 0.6 ns of hold slack, as in
spare-eco-1, from the release's own SPEF. It found 111
(``spare-eco-2/olc_top_candidates.txt`` holds the head of its list). Of
these,
``_10560_`` was taken: it runs from ``_21815_/X`` (``sg13g2_and2_1``) to
the D input of ``u_sample_pipe.strobe_pipe[14]_reg``, its driver is
23.5 um from group ``spare_12``'s centre, and it is on no clock, clock
gate enable or scan path. Of the 33 nearer candidates, 24 had more setup
slack than the 8.51 ns period. Of the other nine, ``_03149_`` feeds a
clock gate's enable and ``net15734`` runs 900 um, and the rest were not
looked at. The pair is ``spare_12_inv_0`` and ``spare_12_inv_1``
(``spare-eco-2/olc_top_changes.txt``).

.. code-block:: text

   make spare-eco THREADS=4 BUILD=/var/cache/katahdin/me_build SPARE_ECO_LEVEL=olc_chan \
     SPARE_ECO_START=/var/cache/katahdin/me_build/start/olc_chan/9_final.odb \
     SPARE_ECO_LIST=olc_chan_changes.txt SPARE_ECO_DIR=/var/cache/katahdin/me_chan_final
   make spare-eco THREADS=4 BUILD=/var/cache/katahdin/me_build SPARE_ECO_LEVEL=olc_top \
     SPARE_ECO_START=/var/cache/katahdin/me_build/start/olc_top/9_final.odb \
     SPARE_ECO_LIST=olc_top_changes.txt SPARE_ECO_DIR=/var/cache/katahdin/me_top_final

The lists were given as byte-equal copies of the files here. Both stages
passed. An earlier run of each, whose stage lacked only the guard for a
clock net name that the block does not hold, wrote the same DEF byte for
byte (505 s and 898 s). Their reports are in ``spare-eco-2/olc_chan`` and
``spare-eco-2/olc_top``.

=======================================  ======================  ======================
Figure                                   olc_chan                olc_top
=======================================  ======================  ======================
nets changed by the list                 4                       4
markers, 0th iteration                   1 (Metal2 spacing)      2 (Metal5 short, recheck)
markers, 1st iteration                   0                       0
router's wires: list, signal, clock      4, 0, 54                4, 0, 118
clock nets with other shapes             0                       0
rerouted: list, signal, clock            4, 0, 0                 4, 0, 0
router markers, antenna nets             0, 0                    0, 0
cells added, removed, moved, resized     0, 0, 0, 0              0, 0, 0, 0
stage                                    568 s, 2.39 GB          863 s, 3.10 GB
timing of the start, of the change       64 s, 66 s              76 s, 78 s
=======================================  ======================  ======================

The clock counts of the router's wires are tags only, and were put back.
Against release 1.2's own ``9_final.def``, each result differs in the
list's four nets alone.

Timing
------

The stage's timing sessions extract the start and the result alike. Every
worst slack is the same before and after at both levels, to the
picosecond. The top's flow view (``scan_en`` and ``test_mode`` free) reads
-0.345 ns of setup at slow before and after the change, and this run did
not look into it. Its TNS moved from -39.819 ns to -39.820 ns.

===================================  ===========  ===========  ===========  ===========
Figure (ns)                          olc_chan     olc_chan     olc_top      olc_top
                                     start        change       start        change
===================================  ===========  ===========  ===========  ===========
setup WNS, functional, slow          +0.360       +0.360       +0.250       +0.250
hold WNS, functional, slow           +0.133       +0.133       +0.146       +0.146
setup WNS, functional, fast          +2.686       +2.686       +1.706       +1.706
hold WNS, functional, fast           +0.037       +0.037       +0.068       +0.068
setup WNS, flow, slow                +0.330       +0.330       -0.345       -0.345
setup, slow, via the net             +4.084       +3.941       +5.236       +5.026
hold, slow, via the net              +1.912       +2.032       +1.855       +2.029
setup, fast, via the net             +6.747       +6.693       +7.162       +7.090
hold, fast, via the net              +0.722       +0.768       +0.653       +0.713
===================================  ===========  ===========  ===========  ===========

The net is ``_11761_`` in the partition and ``_10560_`` at the top.

Against spare-eco-1
-------------------

Both runs changed the same partition database (release 1.2's, spare-eco-1's
second trial) with the same list:

===================================  ====================  ====================
Figure                               spare-eco-1           spare-eco-2
===================================  ====================  ====================
markers, 0th iteration               132                   1
router iterations                    5                     2
nets rerouted                        69                    4
of these other signal nets           12                    0
of these clock nets                  53                    0
worst hold, functional, fast         +0.037 to +0.039 ns   +0.037 to +0.037 ns
setup via ``_11761_``, slow          4.084 to 3.938 ns     4.084 to 3.941 ns
hold via ``_11761_``, fast           0.722 to 0.770 ns     0.722 to 0.768 ns
stage time at 4 threads              671 s                 568 s
===================================  ====================  ====================

The markers and iterations of spare-eco-1 are those of the stage as it
was, run again in this record on the same copy. spare-eco-1 did not record
them for its second trial.

What was not run or not checked
-------------------------------

- Sign-off did not run on either result, and ``make spare-eco-gds``
  (stream and fill) did not run. The timing above is the flow's own
  extraction.
- Why the router finds the rules' spacing markers on the read-back
  database, and not at the end of the flow's own route, was not found.
- The stage counts its router markers with the rules' spacing held down.
  Only the extra routes of the results above checked the list's wires
  against the rules' spacing, and the stage does not run them.
- The markers of the unchanged top, before any change, were not counted.
- The stage's other checks after routing (FLW-0125, FLW-0126, FLW-0128)
  still have no bad-input case, because each needs a routed run.
- The clock spread was not timed, because no clock net's wires changed.
  A list that names a clock net reroutes it as one of the list's nets, and
  such a change must then be held to the top's clock-spread check.
- ``make spare-eco-test`` ran on the partition's copy only (4 min 51 s):
  the six wire cases gave their verdicts and each of the 14 bad change
  lists was refused with its own message, as in spare-eco-1. It did not
  run on the top.
