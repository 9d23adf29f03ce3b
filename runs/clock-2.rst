clock-2: the routed balancing with timed pads in both ECO rounds (trial)
=========================================================================

The third attempt at the top's ``clk`` register spread (0.399 ns at slow
in run release-4, against 0.30 ns), on the balancing that the ECO rounds do
on the routed, extracted wires (``flow/clock_rebalance.tcl``). It ran on a
copy of release-4's routed top (``7_route.odb`` and its extraction, commit
c1ad859) with release-4's partition views: ``flow/eco.tcl`` as the first
round, ``flow/extract.tcl``, ``flow/eco.tcl`` as the second round and
``flow/extract.tcl`` again, at 8 threads, with the flow of commit f9e14e2
in a snapshot and these settings:

- ``clock_rebalance_registers 2``: the register step in both rounds
  (release-4: the first only);
- ``clock_rebalance_sized 1``: each early subtree's pads of the size, from
  ``sg13g2_buf_2``, ``_4`` and ``_8``, that the timer finds closest to what
  it lacks, up to three, as the step already does for partition and memory
  clock pins (release-4: one ``sg13g2_buf_2`` for each 0.13 ns it lacks);
- builder delay buffers (``delaybuf_*``) may come out of late subtrees, as
  the step's own pads do.

Why
---

With a fixed 0.13 ns step, a subtree that lacks less than a step gains
nothing and one that lacks a step and a half gains one. Timed sizes should
land each subtree closer, and a second pass on the first round's extracted
wires should correct what the first round's rough timing of its own changes
missed.

Result
------

``make clock-map`` on each round's database with its extraction
(``clock-2/clock_map_*.txt``); what the step did is in
``clock-2/rebalance.txt``.

==============================  ===============  ===============  ===============
clk at slow                     release-4        trial            trial
                                first round      first round      second round
==============================  ===============  ===============  ===============
registers                       2.699 to 3.090   2.596 to 3.128   2.716 to 3.126
spread                          0.391 ns         0.533 ns         0.410 ns
pads taken out / added          47 / 23          47 / 7           17 / 3
``ring_clk`` spread             0.222 ns         0.224 ns         0.179 ns
==============================  ===============  ===============  ===============

Release-4's final spread, after its second round, was 0.399 ns.

- The timed sizes added far fewer pads (7 against 23): two subtrees, among
  them ``u_model0.u_sum_gate`` (2.811 to 2.957 ns, lacking 0.083 ns), found
  no size that brought them closer, and after the first round
  ``u_model0``'s sum bank was the earliest at 2.596 ns.
- The latest registers after both rounds are ``u_rx_fifo0``'s head
  registers at 3.126 ns, behind a timed pad of the first round
  (``clock_pad_buffer_10014``, ``sg13g2_buf_8``, +0.092 ns where 0.056 ns
  was lacking) and a buffer that the clock slew repair put after the
  balancing (``clock_slew_buffer_2``, an ``sg13g2_buf_8`` at x = 1,984 um,
  1 mm west of the leaf buffer ahead of it). The same bank spread from
  2.787 to 3.069 ns in release-4's final layout: its 65 registers lie from
  x = 1,989 to 3,130 um.
- Builder delay buffers came out: ``delaybuf_1_ring_clk`` in the first
  round, and ``delaybuf_0_clk``, ``delaybuf_2_clk`` and ``delaybuf_23_clk``
  in the second (the paths in the clock maps). The second holds 520 of the
  receive FIFO entry registers; yet ``clk``'s latest register moved only
  from 3.128 to 3.126 ns, since the latest is now elsewhere (above).

Verdict
-------

Not adopted. The ``clk`` spread after both rounds (0.410 ns) is no better
than release-4's (0.399 ns); only ``ring_clk`` gained. Commit f9e14e2 kept
the register step in the first round with fixed steps and the timed sizes
as an option, off, and commit fca2932 took the whole change back out with
run clock-1's tree step, so the flow's routed balancing is release-4's.
