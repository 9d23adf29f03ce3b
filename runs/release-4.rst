release-4: release 1.2
======================

This run built both levels from a clean checkout at commit c1ad859 into an
empty build folder with one ``make -j2 signoff``, and then ``make -j2
release`` and the views in the same checkout. It is release 1.2. Against release 1.1 (commit 8462aa4, run release-3) it has
the receive FIFOs' registered heads (run readout-1), spare groups at both
levels (run spares-1), the top's scan chains in columns and a 12% load
margin in every load repair (run scan-1), the own checks for the timing
with the fill, the spares and the scan links and loads, and the outline held
frozen by the flow. The commit holds the flow inputs of the release; the
commits after it add the metal-only stage (which the flow
does not run), its trial and documents.

The checkout was a fresh clone at ``/var/cache/katahdin/rel13_src``, with
``build`` linked to the empty folder ``/var/cache/katahdin/rel13_build`` and
an empty home. A first start at commit 0ca062c was stopped in the
partition's routing, because the outline step had derived a new outline from
the larger top netlist (partition 1,000.80 x 1,489.32 um, die 4,083.20 x
2,041.60 um). Commit c1ad859 holds the outline frozen at RTL freeze, and the
run started again from empty.

.. code-block:: text

   make -j2 signoff        21:29 UTC, 26 December, to 01:33 UTC, 27 December, exit 0
   make hold-map           00:35 to 00:41, on the final top, exit 0
   make clock-map          00:42 to 00:46, exit 0

The machine was shared with four trial runs for most of the run, so the
stage times are longer than release-3's: the partition's detailed route
took 1,560 s (1,108 s in release-3) and the top's 2,416 s (1,912 s).

Release 1.2 is this run's commit. Once three attempts at the top's ``clk``
spread had not bettered this run's figure (runs clock-1 with release-5, and
clock-2), the release steps ran in the same checkout and build folder, with
the same empty home, on 27 December:

.. code-block:: text

   make -j2 release        05:52 to 06:43 UTC, exit 0
   make views              05:52 to 05:58, exit 0
   make views-check        05:58 to 06:06, exit 0
   make correlation cell-count   06:43 to 06:44, exit 0

No input of the build had changed: ``make`` ran no flow stage (the final
databases keep their times of 26 and 27 December, 00:34), and each step
read the databases that ``make signoff`` wrote. The machine also ran run
release-5's last minutes and a trial (run clock-3) meanwhile.

Each release run judged the same build folder and commit as the recorded
run, wrote to ``build/signoff/release``, and found every recorded figure
within the record's 2% (16 of 16 at each level). They left out the extra
rule decks at both levels, as a release of over 10,000 cells does, and the
top's took the partition as clean from its sign-off. ``signoff lock`` in
the working checkout gives LOCK PASS; the clone has no lock folder beside
it, so the runs' own lock check was not applicable. Excerpts:
``release-4/olc_chan_release.txt`` and ``release-4/olc_top_release.txt``.
``make views-check`` passed at both levels (``release-4/views_check.txt``),
``make correlation`` found the flow's and sign-off's 10 worst setup and hold
paths within +0.0 ps, and ``make cell-count`` lists the spares apart
(``release-4/cell_count_correlation.txt``): 608 spare cells in the
partition and 760 at the top, beside 27,584 and 28,442 standard cells in
the final databases.

Verdicts
--------

===============================  ==========================  ==========================
Run                              olc_chan                    olc_top
===============================  ==========================  ==========================
``signoff run --record``         SIGNOFF PASS (30 passed)    SIGNOFF PASS (30 passed)
``signoff run --release``        SIGNOFF PASS (31 passed)                SIGNOFF PASS (31 passed)
===============================  ==========================  ==========================

Every own check of ``make signoff`` passed, the new ones included:

.. code-block:: text

   signoff_all: summary
     PASS  power_feed
     PASS  scan_shift
     PASS  four_state
     PASS  flat_timing
     PASS  fill_timing
     PASS  audit
     PASS  utilization
     PASS  spares
     PASS  channels
     PASS  hold_buffers
     PASS  tm2_spacing
     PASS  antenna_strict
     PASS  scan_load
     PASS  olc_chan: SIGNOFF PASS olc_chan: 30 passed; not applicable: lock, rebuilt, levels, record
     PASS  olc_top: SIGNOFF PASS olc_top: 30 passed; not applicable: lock, rebuilt, faults, record
     PASS  ir_split

Both configurations hold sign-off's ``[frozen]`` check against the start
layouts written from release 1.0's floorplan databases (ports, pins, pin
order and outline); the partition's start layout is new in this release.
Short excerpts of both sign-off logs are in ``release-4/olc_chan_signoff.txt``
and ``release-4/olc_top_signoff.txt``. ``signoff/pending`` was empty in the
run; the ``clk`` spread was read afterwards with ``make hold-map``, which is a
report and not a check, and it now stands in ``signoff/pending``.

Targets of release 1.2
----------------------

==============================================  ===========================  ===========================
Figure (slow unless stated)                     release-3 (1.1)              release-4
==============================================  ===========================  ===========================
func setup with fill as ground: partition,      +0.145, -0.103, -0.103 ns    +0.103, +0.169, +0.169 ns
top, flat                                       (run fill-2)
func hold at fast with fill: partition, top,    +0.046, +0.067, +0.052 ns    +0.046, +0.057, +0.021 ns
flat (shift the same)                           (run fill-2)
spare groups: partition, top                    none                         32, 40
farthest register from a group                  none                         208.0 um, 219.1 um
spare area: partition, top                      0                            1.54%, 1.39%
partition utilization                           51.62%                       52.18%
longest scan link: partition, top               320 um, 3,025 um             335 um, 487 um
worst load: partition, top                      99.6%, 99.95%                87.0%, 87.9%
top ``clk`` spread                              0.254 ns                     0.399 ns (missed)
top ``ring_clk`` spread                         0.260 ns                     0.222 ns
partitions against the top's mean               0.043 ns slow, 0.087 fast    0.063 ns slow, 0.099 fast
history memory leads                            0.475 to 0.544 ns            0.418 to 0.549 ns
top hold buffers (on scan paths)                1,049 (8)                    1,408 (434)
==============================================  ===========================  ===========================

The fill timing is the own check ``make target-check-fill-timing`` on the
final layouts (``release-4/fill_timing.txt``). With the fill the top's
worst setup endpoint is no longer on the readout: it is
``u_capture.cap_res_data[74]_reg`` at +0.169 ns, and the readout's worst is
``rdo_data[45]`` at +0.441 ns. The partition's worst is still its crossing
bound into ``u_node.out_data[2]_reg`` (+0.103 ns with the fill, +0.361 ns
without).

.. code-block:: text

   level     mode   corner check   WNS (ns)  TNS (ns)  failing endpoints
   olc_chan  func   slow   setup      0.103     0.000        0      9580
   olc_chan  func   fast   hold       0.046     0.000        0      9425
   olc_top   func   slow   setup      0.169     0.000        0     17454
   olc_top   func   fast   hold       0.057     0.000        0     16472
   flat      func   slow   setup      0.169     0.000        0     54926
   flat      func   fast   hold       0.021     0.000        0     53324

The spare check, the scan link and load check and the utilization check
(``release-4/spare_check.txt``, ``release-4/scan_load.txt``):

.. code-block:: text

   spares: olc_chan: 32 groups, 608 cells, 8941 um2 of 580425 um2 of cells, 1.54%
   spares: olc_top: 40 groups, 760 cells, 11177 um2 of 801664 um2 of cells, 1.39%
   olc_chan: longest scan link 335 um (chain 2, ...), 0 over 1000 um: PASS
   olc_chan: worst load 261.0 of 300.0 fF (87.0%) at u_backend.u_slots.sweep_first_reg/Q, 0 over 90%: PASS
   olc_top: longest scan link 487 um (chain 1, ...), 0 over 1000 um: PASS
   olc_top: worst load 263.7 of 300.0 fF (87.9%) at u_regs.g_chan[3].u_car_r1.value[19]_reg/Q, 0 over 90%: PASS
   utilization: 52.18% of the partition core, target 52% +/- 1: PASS

The top's chains hold 2,030 flops on each ``clk`` chain and 2,185 on the
``ring_clk`` chain (1,942 and 2,185 in release 1.1): the head registers add
264 flops to the ``clk`` chains. The partition's chains are unchanged.

The clock spread
----------------

The top's ``clk`` registers spread over 0.399 ns at slow (``make hold-map``,
``release-4/hold_map.txt``), against 0.30 ns. The tree step ended at 0.365
ns: its balancing pads early subtrees, and the late side was not paddable.
By clock gate (``release-4/clock_map.txt``) the latest registers are the
receive FIFOs' entry banks, up to 3.094 ns (``u_rx_fifo1.g_entry[0]``),
and the earliest the models' large gated banks, from 2.695 ns
(``u_model1.u_sum_gate``, 276 registers). The tree's mean is 2.940 ns,
0.19 ns later than release 1.1's 2.749 ns. The first ECO round took 47 of
the tree step's pads out and added 23; the spread stayed at 0.399 ns.

This was the first of three attempts at the target in release 1.2. The
second (run clock-1, built in full as run release-5) took the tree builder's
late delay buffers out and reached 0.162 ns at the tree step, but 0.583 ns
on the final layout; the third (run clock-2) timed the routed balancing's
pads and ran it in both ECO rounds, and reached 0.410 ns on this run's
routed top. Neither was kept, and the miss stands in ``signoff/pending``
with this run's 0.399 ns as its best figure.

.. code-block:: text

   corner  clock     registers    min    max   mean  spread
   slow    clk            6090  2.695  3.094  2.940   0.399
   slow    ring_clk       2185  2.687  2.909  2.817   0.222
   fast    clk            6090  1.113  1.375  1.244   0.262
   fast    ring_clk       2185  1.153  1.280  1.213   0.127

Timing without fill
-------------------

=============================================  ===============================  ===============================
Figure                                         release-3 (1.1)                  release-4
=============================================  ===============================  ===============================
partition setup, func: slow, typ, fast         +0.397, +1.881, +2.694 ns        +0.361, +1.864, +2.685 ns
partition hold, func: fast, typ, slow          +0.039, +0.066, +0.090 ns        +0.037, +0.081, +0.133 ns
partition hold, shift fast                     +0.047 ns                        +0.046 ns
top setup, func: slow, typ, fast               +0.070, +1.761, +2.099 ns        +0.249, +1.180, +1.707 ns
top hold, func: fast, typ, slow; shift fast    +0.070, +0.139, +0.213; +0.070   +0.068, +0.106, +0.146; +0.068 ns
flat setup, func slow                          +0.070 ns                        +0.249 ns
flat hold, func and shift fast                 +0.039, +0.051 ns                +0.037, +0.054 ns
worst slew at a history memory input           0.532 ns                         0.511 ns (u_history1 A_ADDR[6])
=============================================  ===============================  ===============================

Sign-off's figures, without fill. TNS is 0 in every mode and at every corner.

Power
-----

Sign-off's workload power of the top is 221.5 mW, clock network 9.16 mW (4.13%) (223.6 mW, 9.07 mW in release 1.1), and each partition's 41.0 mW (41.6 mW). The spare cells' inputs are tied, so they draw leakage only:
0.098 uW in each partition and 0.122 uW at the top, 0.51 uW in the block,
read with OpenSTA at typical from the final netlists.

What did not run
----------------

- The top's extra rule decks, as at every release of the top.
- The metal-only trial ran on this run's partition in a scratch build (run
  spare-eco-1, second trial); no trial ran at the top.
