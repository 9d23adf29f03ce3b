spare-eco-1: a spare inverter pair wired in by the metal-only stage, a trial
============================================================================

This trial runs the metal-only stage (``flow/spare_eco.tcl``, ``make
spare-eco-gds``) once on a copy of the partition with spare groups, and runs
sign-off on the result with the trial configuration in ``runs/spare-eco-1``.
It inserts a spare inverter pair into one net, which keeps the function. The
trial ships nothing: it wrote only below ``build/trial/olc_chan`` and
``build/signoff/spare-eco-1``, and the start database and the release's
files are unchanged.

Start database
--------------

The partition with spare groups is the one built by branch ``spares`` at
commit 0a891bd in that branch's own build folder (its ``9_final.odb`` of
21:33 UTC, 32 groups of 19 cells, 608 spare cells), copied to
``build/spares/olc_chan`` (MD5 ``741ffc89f26180f9dde52dfa2a3abc39``). Its
synthesized netlist is byte for byte release 1.1's. That database was not
signed off in this run.

Until it appeared, the stage was to be developed on a stand-in:
release 1.1's final partition with one group of 18 cells placed in place of
fill cells near (620, 790) um, tied and routed (``standin.tcl`` here). The
detailed router, run on the whole die for the tie nets, found 130 markers
(Metal1 and Metal2 spacing, 10 shorts) in its first iteration and cleared
them in its fourth, but left ``net9648``, the D input of
``u_backend.u_lags.g_row[1].u_row.row_i[3]_reg``, over its antenna ratio:

.. code-block:: text

   Net: net9648
     Pin:   u_backend.u_lags.g_row\[1\].u_row.row_i\[3\]_reg/D (sg13g2_sdfrbpq_1)
       Layer: Metal2
         Cumulative area ratio:  227.15
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Two rounds of ``repair_antennas -jumper_only`` found the violation and
inserted no jumper, so the stand-in stopped with FLW-0111 after 46 minutes.
The real database had appeared by then (21:34 UTC), and the stand-in was
dropped. No stand-in database was written.

The net
-------

A timing session on the start database with its own SPEF listed every net
with one load whose driver lies within 40 um (Manhattan) of a group's
centre, with its worst setup and hold slack over both corners in the
functional mode. Eight nets had more than 3 ns of setup and 0.6 ns of hold
slack. ``_11761_`` was taken: it runs from ``_29823_/X`` (``sg13g2_or2_1``)
to ``_29826_/B`` (``sg13g2_and3_1``), and its driver is 22.7 um from the
centre of group ``spare_4`` at (634.56, 215.46) um. It lies on the readout's
capture of bit 39 of the lag memory's read data:

============  =====================================  ==================================
Check         Startpoint                             Endpoint
============  =====================================  ==================================
setup, slow   ``u_backend.u_readout.register_odd``   ``u_backend.u_readout.rd_data[39]``
hold, fast    ``u_backend.u_rmw.even_data[39]``      ``u_backend.u_readout.rd_data[39]``
============  =====================================  ==================================

The net is not critical. Its worst path has 4.11 ns of setup slack at slow,
of which the pair and its wires take 0.15 ns, and 0.72 ns of hold slack at
fast, to which the pair only adds. Both ends are ``clk`` registers, so no crossing
is involved, and the net is on no scan path or clock.

Change list
-----------

``changes.txt`` here, applied as written:

.. code-block:: text

   net eco1_inverted
   net eco1_restored
   connect spare_4_inv_0 A _11761_
   connect spare_4_inv_0 Y eco1_inverted
   connect spare_4_inv_1 A eco1_inverted
   connect spare_4_inv_1 Y eco1_restored
   move _29826_ B eco1_restored

The two inverters (``sg13g2_inv_1``) took their inputs from the tie net
``spare_4_lo_3``, which keeps two loads of its eight.

What ran
--------

With THREADS=2 for OpenROAD, on a machine shared with other runs (load 18
to 34 on 15 cores), and sign-off with its own core count:

.. code-block:: text

   make spare-eco-gds THREADS=2 SPARE_ECO_LIST=runs/spare-eco-1/changes.txt \
     SPARE_ECO_START=build/spares/olc_chan/9_final.odb SPARE_ECO_DIR=build/trial/olc_chan
   make spare-eco-test THREADS=2 SPARE_ECO_START=build/spares/olc_chan/9_final.odb
   signoff run runs/spare-eco-1/olc_chan.toml --only frozen,equiv,routing,drc,lvs \
     --out build/signoff/spare-eco-1

The stage's reports are copied here (``spare_eco.txt``, ``timing_start.txt``,
``timing_eco.txt`` and ``rewired_nets.txt``, as the stage wrote them). Its
own report ends:

.. code-block:: text

   nets changed by the list: 4 (_11761_, eco1_inverted, eco1_restored, spare_4_lo_3)
   cells added 0, removed 0, moved 0, resized 0
   router markers 0
   antenna nets 0
   nets rerouted 65, of which 49 clock nets (reports/rewired_nets.txt)

============================  =====================================
Stage step                    Time
============================  =====================================
apply, route, check, write    1,359 s (2.28 GB)
timing of the start           75 s
timing of the change          71 s
stream                        11 s
fill                          596 s, 301,890 fill shapes
============================  =====================================

Besides the four nets of the list, the detailed router rewired 61 nets, 49
of them clock nets, each by a few segments and most of them in the north
half of the partition, far from the change at y = 215 um. Its first
iteration covers the whole die, and there it found 129 markers (Metal1 and
Metal2 spacing, shorts), which it cleared by the fourth. What raised those
markers on a layout that sign-off had found clean was not found. Every one
of these wires is metal, inside the change's masks.

The first run of the stage counted a net as rerouted when its wire length
changed, and gave all 27,518 nets, because the router writes every wire
again. The stage now compares the wires of the start's and the result's
DEF (``scripts/def_wires.py``), and was run again. The second run's DEF is
byte for byte the first's.

Timing
------

The stage extracts the start and the result alike and times them at slow
and fast, with ``scan_en`` and ``test_mode`` at 0 and then free.

=============================  ==========  ==========
Figure (ns)                    Start       Change
=============================  ==========  ==========
setup WNS, slow                +0.313      +0.312
hold WNS, slow                 +0.154      +0.156
setup WNS, fast                +2.671      +2.671
hold WNS, fast                 +0.050      +0.050
setup, slow, via ``_11761_``   +4.114      +3.966
hold, slow, via ``_11761_``    +1.904      +2.028
setup, fast, via ``_11761_``   +6.758      +6.702
hold, fast, via ``_11761_``    +0.715      +0.763
=============================  ==========  ==========

TNS is 0 in every row. Neither worst path passes through the changed nets,
so their moves of 1 and 2 ps come from the other rewired nets.

Sign-off
--------

The trial configuration (``olc_chan.toml`` here) is a copy of
``signoff/olc_chan.toml`` named ``olc_chan-spare-eco-1``, with ``odb`` and
``gds`` in ``build/trial/olc_chan`` and a ``[frozen]`` table whose start is
the untouched spare-ful database, keeping ``base_layers`` and ``logic``.
``files.synth`` stays the partition's synthesized netlist. All five checks
passed, and the verdict is SIGNOFF PARTIAL because ``--only`` left the
others out (29 minutes in all, the deck 1,760 s of it):

========  =======  =====  ================================================================
Check     Verdict  Items  Excerpt
========  =======  =====  ================================================================
frozen    PASS     2/2    base_layers: 0 changes; logic: 0 changes; cells_added 0,
                          cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 63
equiv     PASS     6/6    4659 of 4659 registers' next states proved equal to the
                          synthesised netlist; 75 of 75 outputs; 564 of 564 macro inputs
routing   PASS     6/6    0 violations, 0 of 27518 signal nets open, 0 shorts,
                          0 nets above Metal5; wire_length_um 1,443,918, vias 201,322
drc       PASS     3/3    ran 862 KLayout rules, drc_violations 0; 0 shapes of the
                          database are missing from the GDS, 0 cells differ
lvs       PASS     10/10  compared 93804 instances, 28461 nets and 220 ports; 0 opens,
                          0 shorts, 0 port faults
========  =======  =====  ================================================================

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 71 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  frozen       2 of 2 items passed, 151 s
   PASS  routing      6 of 6 items passed, 379 s
   PASS  lvs          10 of 10 items passed, 630 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1760 s
           note: density was not checked
   SIGNOFF PARTIAL olc_chan-spare-eco-1 (not signed off): 5 passed; not run: lock, design, ...

Sign-off's ``nets_rerouted`` of 63 is the stage's 65 less the two new nets.
The equivalence held with the 606 unused spare cells in the netlist and no
entry for them in the configuration. The first run's result, whose DEF is
the same, had passed frozen, equiv and routing in a run of those three
checks alone.

Bad change lists
----------------

``make spare-eco-test`` gave each of the 14 cases in
``tests/cases/spare_eco`` to the stage on the same start database, with the
names filled in from it (``spare_0_inv_0``, ``spare_0_tie_lo_0``, the design
cell ``place9525`` and its net ``net9524``). Each was refused with its own
message. Four of the fourteen lines:

.. code-block:: text

   not_spare: refused, FLW-0120 change list line 2: place9525 is not a spare cell (spare_*)
   off_tie: refused, FLW-0120 change list line 4: spare_0_inv_0/A is on net9524, not on a tie net
   two_drivers: refused, FLW-0122 net net9524 ends with 2 drivers
   open_input: refused, FLW-0124 input spare_0_inv_0/A is left open
   spare ECO: every bad change list was refused

Second trial, on the release candidate's partition
--------------------------------------------------

The same change list was applied again to the partition's final database
of run release-4 (commit c1ad859, the flow with the load margin), copied to
a scratch build of commit d897335 and run with ``make spare-eco-gds`` and
the same trial configuration. The net, the spare group and the cells had the
same names and places.

=================================  ==================  ==================
Figure                             start               after the change
=================================  ==================  ==================
setup through ``_11761_``, slow    4.084 ns            3.938 ns
hold through ``_11761_``, fast     0.722 ns            0.770 ns
worst setup, functional, slow      +0.360 ns           +0.360 ns
worst hold, functional, fast       +0.037 ns           +0.039 ns
=================================  ==================  ==================

.. code-block:: text

   cells added 0, removed 0, moved 0, resized 0
   router markers 0
   antenna nets 0
   nets rerouted 69, of which 53 clock nets (reports/rewired_nets.txt)

   PASS  equiv        6 of 6 items passed, 65 s
   PASS  frozen       2 of 2 items passed, 144 s
   PASS  routing      6 of 6 items passed, 410 s
   PASS  lvs          10 of 10 items passed, 709 s
   PASS  drc          3 of 3 items passed, 1854 s
   SIGNOFF PARTIAL olc_chan-spare-eco-1 (not signed off): 5 passed

The stage took 671 s at 4 threads, and the five checks 31 minutes.

What failed or was not checked
------------------------------

- The stand-in stopped on an antenna violation that the router made on an
  unrelated net, and jumpers did not mend it. The stage has the same
  hazard: it stops (FLW-0126), and writes nothing, whenever a net ends over
  its ratio, because no diode can be added. The trial's change routed with
  no antenna violation.
- Only frozen, equiv, routing, drc and lvs ran in sign-off. Its timing,
  electrical, antenna, parasitics and power checks did not run on the
  trial, so the timing above is the flow's own extraction.
- The stage's checks after routing (any cell changed, router markers,
  antenna nets, a slack made negative) have no bad-input case, because each
  needs a routed run of about 20 minutes. They did not fire in this trial.
- The partition's timing views and abstract were not rebuilt from the
  trial, and no top was streamed or timed with it.
- The spares branch's own spare check, which must be told the used spares,
  is not on this branch and was not run.
