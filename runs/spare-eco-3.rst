spare-eco-3: metal-only trials on release 1.3, signed off in full
=================================================================

This run applies one metal-only change at each level of release 1.3 (run
release-6, commit 0fdaf41) with the metal-only stage (``make
spare-eco-gds``) and signs each result off in full with a configuration of
its own. The trials ship nothing: they wrote only below
``/var/cache/katahdin/me3_build``, a folder that holds copies of the
release's ``olc_chan``, ``olc_top``, ``cells``, ``outline`` and ``synth``
folders, and release 1.3's build folder was only read.

The stage ran in a fresh clone of commit 0fdaf41 with this run's three
files laid over it (``spare-eco-3/olc_chan.toml``, ``olc_top.toml`` and
the two change lists). The clone's files were dated back to 1 January 2026
so that make took the copied databases as up to date, and the top's stage
was also given ``-o build/olc_chan/olc_chan_slow.latency``: that file
comes from the same session as the partition's slow view, two seconds
before it, and ``make -n`` otherwise plans a new top from the tree step
on. OpenROAD ran with 4 threads, sign-off with ``-j 4`` (partition) and
``-j 6`` (top), beside the release's own runs.

==========  ==========================================  ================================  =======
Level       Start                                       MD5                               Cells
==========  ==========================================  ================================  =======
olc_chan    copy of release 1.3's ``9_final.odb``       b97554127c91c239fb3ed3c3acb145be  93,797
olc_top     copy of release 1.3's ``9_final.odb``       d892a006be48a6e7e10f4a5c190de760  94,551   
==========  ==========================================  ================================  =======

Release 1.3's partition database is release 1.2's byte for byte (run
release-6), so the partition takes run spare-eco-2's change list unchanged:
the inverter pair of group ``spare_4`` into ``_11761_``, ahead of its only
load ``_29826_/B`` (``spare-eco-3/olc_chan_changes.txt``).

The top's net
-------------

``spare-eco-2/pick_net.tcl``, run on the top's final database with its own
SPEF at both corners, found 887 one-load nets whose driver lies within
40 um of one of the 40 spare groups' centres, and 111 of them with more
than 3 ns of setup and 0.6 ns of hold slack. Run spare-eco-2's net
``_10560_`` is not among them in release 1.3. Ten candidates with
less setup slack than the 8.51 ns period lie nearer to their group than
the one taken. Five are in the logic of ``u_model2``'s clock gate
enables: ``u_model2.u_sum_gate.enable`` itself, and ``_03149_``,
``_03148_`` and ``_03146_`` within two cells of it. ``_03143_`` feeds
``u_model2.change_bits``, which was not traced further. Four are placement
buffer nets (``net15734``, ``net15736``, ``net15737`` and ``net15686``),
and ``net16083`` drives an output buffer.

``_00638_`` was taken: it runs from
``_11502_/Y`` (``sg13g2_xnor2_1``) to ``_11508_/C`` (``sg13g2_and4_1``),
its driver is 24.6 um from group ``spare_24``'s centre, and its worst
path runs from ``u_epoch_filter.epoch_count[18]_reg`` to
``u_sample_pipe.strobe_pipe[6]_reg``, both ``clk`` registers, with
4.385 ns of setup slack at slow. Its fan-out cone, traced through the
final DEF, ends at the D inputs of five ``clk`` registers
(``u_sample_pipe.strobe_pipe[4]`` to ``[7]`` and ``u_commit.pending``),
so it reaches no clock, clock gate enable or scan input. The pair is ``spare_24_inv_0`` and
``spare_24_inv_1`` (``spare-eco-3/olc_top_changes.txt``).

.. code-block:: text

   make spare-eco-gds THREADS=4 SPARE_ECO_LEVEL=olc_chan SPARE_ECO_START=build/olc_chan/9_final.odb \
     SPARE_ECO_LIST=runs/spare-eco-3/olc_chan_changes.txt SPARE_ECO_DIR=build/trial/olc_chan
   make -o build/olc_chan/olc_chan_slow.latency spare-eco-gds THREADS=4 SPARE_ECO_LEVEL=olc_top \
     SPARE_ECO_START=build/olc_top/9_final.odb SPARE_ECO_LIST=runs/spare-eco-3/olc_top_changes.txt \
     SPARE_ECO_DIR=build/trial/olc_top
   signoff run -j 4 runs/spare-eco-3/olc_chan.toml --record --out build/signoff/spare-eco-3-chan
   signoff run -j 4 runs/spare-eco-3/olc_chan.toml --release --out build/signoff/spare-eco-3-chan-release
   signoff run -j 6 runs/spare-eco-3/olc_top.toml --record --out build/signoff/spare-eco-3-top

The stage
---------

=======================================  ======================  ======================
Figure                                   olc_chan                olc_top
=======================================  ======================  ======================
nets changed by the list                 4                       4
markers, 0th iteration                   1                       2 (Metal2 shorts)
markers, 1st iteration                   0                       2, and 0 in the 3rd
router's wires: list, signal, clock      4, 0, 54                4, 1, 91
clock nets with other shapes             0                       0
rerouted: list, signal, clock            4, 0, 0                 4, 1, 0
router markers, antenna nets             0, 0                    0, 0
cells added, removed, moved, resized     0, 0, 0, 0              0, 0, 0, 0
stage                                    644 s, 2.23 GB          887 s, 3.24 GB
fill shapes                              301,303                 299,297
=======================================  ======================  ======================

The clock counts of the router's wires are rule tags only, and the stage
put them back. The partition's result DEF equals run spare-eco-2's result
on release 1.2's partition byte for byte (MD5
``a41fef7499be8ef0454edbcc49de78fc``).

At the top the router's 0th to 2nd iterations each found two Metal2 shorts
and its 3rd cleared them, and on the way it rerouted one signal net that
the list does not name, ``net15623``. The stage counts such a net and
lets it pass, since it holds only the clock nets to their wires; sign-off's
``frozen`` check counted 5 rerouted nets. The 91 clock nets of the
router's wires at the top are rule tags only, as in the partition, and were
put back.

Timing of the stage
-------------------

The stage's timing sessions extract the start and the result alike. Every
worst slack is the same before and after at both levels, to the
picosecond (``spare-eco-3/olc_chan`` and ``spare-eco-3/olc_top``):

===================================  ===========  ===========  ===========  ===========
Figure (ns)                          olc_chan     olc_chan     olc_top      olc_top
                                     start        change       start        change
===================================  ===========  ===========  ===========  ===========
setup WNS, functional, slow          +0.360       +0.360       +0.315       +0.315
hold WNS, functional, slow           +0.133       +0.133       +0.184       +0.184
setup WNS, functional, fast          +2.686       +2.686       +1.795       +1.795
hold WNS, functional, fast           +0.037       +0.037       +0.063       +0.063
setup WNS, flow, slow                +0.330       +0.330       -0.345       -0.345
setup, slow, via the net             +4.084       +3.941       +4.385       +4.247
hold, slow, via the net              +1.912       +2.032       +1.682       +1.796
setup, fast, via the net             +6.747       +6.693       +6.828       +6.777
hold, fast, via the net              +0.722       +0.768       +0.597       +0.640
===================================  ===========  ===========  ===========  ===========

The net is ``_11761_`` in the partition and ``_00638_`` at the top. The
top's flow view (``scan_en`` and ``test_mode`` free) reads -0.345 ns of
setup at slow before and after the change, as in release 1.2 (run
spare-eco-2), and this run did not look into it; sign-off's modes hold
those ports by case analysis.

Sign-off
--------

Each result was signed off with its own configuration: the level's limits
and files, ``odb`` and ``gds`` pointed at the stage's folder, and a
``[frozen]`` table that keeps ``base_layers`` and ``logic`` against the
copied start database. The first run of the partition, without
``--record``, passed 30 checks and failed ``record``, since
``runs/signoff.csv`` had no row for the configuration; the partition was
then run with ``--record`` and under ``--release``, and the top with
``--record`` and under ``--release``.

=================================  ===================================  ===================================
Run                                olc_chan                             olc_top
=================================  ===================================  ===================================
``signoff run --record``           SIGNOFF PASS (30 passed)             SIGNOFF PASS (30 passed)
``signoff run --release``          SIGNOFF PASS (31 passed)             SIGNOFF PASS (31 passed)
cells added, removed, resized,     0, 0, 0, 0                           0, 0, 0, 0
moved (``frozen``)
nets rerouted (``frozen``)         4                                    5
setup, slow; hold, fast            +0.361, +0.037 ns                    +0.315, +0.063 ns
clock register spread              not measured                         ``clk`` 0.222, ``ring_clk`` 0.219 ns
=================================  ===================================  ===================================

Every figure that the recorded runs wrote to ``runs/signoff.csv`` equals
the release's to the last digit, slack and power included, except the wire
length: 1,444.02 against 1,443.96 mm in the partition and 3,159.21 against
3,159.18 mm at the top, as the rows round them. The top's sign-off reads
the release's clock skew (0.2217 ns). The own check ``clock_spread``,
run on the top's result with its own SPEF (``make
target-check-clock-spread FINAL_TOP_ODB=build/trial/olc_top/9_final.odb``),
passed with every one of its 26 figures equal to the release's
(``spare-eco-3/olc_top_clock_spread.txt``). Excerpts of the sign-off logs
are in ``spare-eco-3/olc_chan_signoff.txt``, ``olc_chan_release.txt`` and
``olc_top_signoff.txt`` and ``olc_top_release.txt``.

The recorded runs wrote the rows ``olc_chan-spare-eco-3`` and
``olc_top-spare-eco-3`` of ``runs/signoff.csv`` in the trial's checkout,
and they are committed with this record. A change to ``olc_chan`` applies
to all four partition instances; the trials signed off each level alone
and did not stream the top with the changed partition, as the integration
notes, section Metal-only changes, say a real change must.

What was not run or not checked
-------------------------------

- The other own checks of ``make signoff`` (flat timing, fill timing,
  scan shift and the rest) did not run on the results; of them only
  ``clock_spread`` ran, on the top.
- ``make spare-eco-test`` did not run on release 1.3's databases.
- The trials did not rebuild the timing views or the hand-off views.
