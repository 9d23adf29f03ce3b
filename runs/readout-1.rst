readout-1: a registered head in each receive FIFO
=================================================

Cause
-----

In release 1.1 (run release-3) every one of the top's worst setup paths at
slow ends at ``u_out_buffer.rdo_data[*]_reg``, with +0.070 ns at sign-off.
The worst starts at ``u_rx_fifo0.read_ptr[0]_reg`` (x = 600 um). The pointer
fans out through a chain of seven ``sg13g2_buf_1`` (3.25 to 6.06 ns) to the
8-way read mux of the FIFO's 65-bit entries. The placer put the entries and
the mux at the west end (x 63 to 806 um), beside ``u_strip0``, which writes
them. The mux output then crosses the die, through a ``sg13g2_mux2_1``
driving 0.2 pF, a ``buf_16`` and a ``buf_8`` (about 3.7 mm), to the arbiter
(x 3,330 um) and the output buffer (x 3,960 um). These lines are from
sign-off's report (``func``, ``slow_1p08V_125C``, ``setup.rpt``):

.. code-block:: text

   3   16.1127  0.1276  0.4079   3.2495 ^ u_rx_fifo0.read_ptr[0]_reg/Q (sg13g2_sdfrbpq_1)
   7   48.4342  0.3134  0.4100   6.0548 ^ place16161/X (sg13g2_buf_1)
   1  198.8828  1.0301  0.9384   7.5648 v _17549_/X (sg13g2_mux2_1)
   1  246.5204  0.1248  0.4883   8.0531 v place15165/X (sg13g2_buf_16)
   1  289.6541  0.1803  0.3738   8.4269 v place15164/X (sg13g2_buf_8)
                                10.6305   data arrival time
                                10.7006   data required time

The fill couples onto exactly these long wires. In run fill-1, with the fill
taken as ground at 0.42 um from the wires, the top missed setup at seven
``rdo_data`` registers (-0.07 ns), so the top's fill keeps 1 um from them.

Fix
---

Each receive FIFO (``rtl/olc_rx_fifo.sv``) gains a head register of 65 bits
and a valid bit behind its own clock gate (``olc_clock_gate``, test enable
from ``scan_en``). The head register is loaded from the entry at the read
pointer whenever an entry holds a word and the head register is empty or
being popped. ``not_empty``, ``head_data`` and ``head_last`` now come from the
head register, and the credit is returned as a word moves from an entry into
the head register, because that is when an entry is freed. The FIFO's ports
and the top's ports are unchanged.

The credit loop keeps its length: 7 cycles for a header and 10 for a lag
word, with the move taking the place of the pop in the plan's credit table
(section Credit link). Every word in the entries stands for a credit that
the partition has spent and not had back, so the entries never hold more
than 8 words and a write never meets an unread entry. The head register
adds one word of room and one cycle from ``rd_*`` to ``rdo_*``.

What ran
--------

All on the changed RTL (commit "Receive FIFO: registered head"), logs in the
build folder under ``logs/`` and ``signoff_rtl/``:

========================================================  ======================================
Run                                                       Result
========================================================  ======================================
``tb/run_bench.sh``, the locked testbench unchanged       11 of 11 runs pass, 117.509 MS/s
``signoff run signoff/olc_top.toml --only                 PASS: bench 15 of 15, coverage,
lock,design,bench,mutants,coverage``                      mutants (survivors 5, 7, 97, 109)
the same for ``signoff/olc_chan.toml``                    PASS (survivors 94, 100, 101, 107)
``make four-state four-state-test``                       PASS, self-test 2 of 2
``make test-model`` (pytest and the replay vectors)       69 passed, vectors match
``make mutant-proofs``, ``make mutant-proofs-test``       5 of 5 equal, 7 of 7 differ
``make synth-top``, audit                                 audit PASS (19,664 instances)
``make place-top grt-top`` (THREADS=4)                    global route, no overflow
``make check-floorplan-top``                              PASSED, strip rows at 48.3%
========================================================  ======================================

The mutants keep their numbers. Of the top's 50, only mutant 26 is drawn
differently: it was the credit register's reset value and is now bit 3 of
the head register's read mux inverted, which the bench catches. The
survivors are the same four as in release 1.1, under the same numbers, so
the README's numbers and ``tests/formal/proofs.toml`` stand unchanged. The
partition's mutants are drawn as before, and three that the bench caught by
a failing run (22, 104 and 106) were caught as hung runs this time, on a
loaded machine. No mutant in the new logic survives.

Synthesis and area
------------------

The audit's unit table of the synthesized top, without buffers and ties:

==================  ===========  ==========
Unit                Release 1.1  readout-1
==================  ===========  ==========
``olc_rx_fifo``, 4  4,132        5,392
``olc_top``         17,509       18,769
==================  ===========  ==========

The cell count overstates the growth: Yosys now builds the read mux from
AND-OR gates instead of ``mux2_1`` trees (455 ``mux2_1`` a FIFO before, 139
now). The synthesized area grows by 12,940 um2 (1,130,905 to 1,143,845 um2
with the memories), close to the 264 new flops and four clock gates. The
placed design grows from 7,244,675 to 7,261,387 um2.

Trial
-----

The top was taken from its floorplan through global routing on the frozen
outline, with release 1.1's partition views and outline copied from its
build folder, and timed with ``flow/route_report.tcl``. Release 1.1's own
``6_grt.odb`` was timed with the same steps for the figures before. Both at
slow, functional mode, on global-route parasitics:

===============================================  =====================  ============================
Figure at global route                           Release 1.1            readout-1
===============================================  =====================  ============================
worst setup of the top                           +0.605 ns (readout)    +0.588 ns (residual capture)
worst setup to ``rdo_data``                      +0.605 ns, from        +0.789 ns, from the
                                                 ``read_ptr``           ``rdo_ready`` port
from a head register to ``rdo_*``                                       +4.579 ns
from ``head_valid`` to ``rdo_data``                                     +1.997 ns
entries to a head register                                              +1.567 ns (``u_rx_fifo0``)
head register clock gate enable                                         +1.846 ns (``u_rx_fifo1``)
residual capture, worst                          +1.332 ns              +0.588 ns
wire length                                      3,878.7 mm             4,070.4 mm
===============================================  =====================  ============================

The grt stage's own summary, timed in its session before the database is
written, reads +0.568 ns for the trial (release 1.1: +0.605 ns, the same as
its re-timing). The readout paths leave the top's worst list. The new worst path to
``rdo_data`` starts at the ``rdo_ready`` input (4.3 ns in), which read
+0.836 ns before.

Where the head registers were placed (x of the lower left corner):

==============  ======================  ============================
FIFO            Entries, x (um)         Head register, x (um)
==============  ======================  ============================
``u_rx_fifo0``  23 to 709               2,003 to 3,163, median 3,075
``u_rx_fifo1``  2,856 to 3,078          3,011 to 3,131
``u_rx_fifo2``  3,089 to 3,640          3,177 to 3,479
``u_rx_fifo3``  3,653 to 4,047          3,676 to 3,985
==============  ======================  ============================

The arbiter is at x 3,399 to 3,422 um and ``rdo_valid`` at 4,049 um. The
placer pulled ``u_rx_fifo0``'s head register east beside the arbiter, so the
3 mm wire now runs from the read mux to the head register and has a whole
cycle (+1.567 ns).

Not checked, and what came up
-----------------------------

- The trial stops at global routing. Detailed routing, the ECO rounds, the
  fill and sign-off's timing on extracted wires were not run, so the
  release's +0.070 ns has no measured counterpart yet.
- The worst path of the trial is a residual capture register placed far from
  its pin: ``u_capture.cap_res_data[85]_reg`` at x 3,094 um for
  ``res3_data[13]`` on the west edge, +0.588 ns. Release 1.1 also has capture
  registers up to 2.2 mm from the west edge (10 of 96 beyond x = 200 um,
  6 in this trial), although the plan places them at the pins. No placement
  constraint holds them there.
- The wire length grows by 5%, more than the 260 head flops explain.
  Congestion was not examined beyond the overflow, which stays 0.
- The frozen outline sized the strip for 793,197 um2 of routed top cells
  (21.6% over synthesis). Release-3 routed 776,364 um2, and the 264 new scan
  flops and four clock gates add about 16,900 um2, so a full build is
  estimated at the allowance. The placed strip rows stand at 48.3% against
  the 55% target, within the floorplan check's range.
- Gate-level simulation, equivalence, crossings and the scan shift
  simulation were not run on the new netlist. ``signoff run --early`` on the
  synthesized top passes (lock, exceptions, constrained, sdc).
