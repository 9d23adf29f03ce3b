route-1: first route of the partition
=====================================

The partition was taken from its clock-tree database (place-2) through global
route, antenna repair, detailed route, fill and GDS with the new stages
``flow/grt.tcl``, ``flow/drt.tcl``, ``flow/fill.tcl`` and ``flow/final.tcl``.
Timing after detailed route comes from OpenRCX extraction with the platform's
rules, one corner per session. No sign-off run, DRC deck or LVS was run.

Global route
------------

Overflow was 0 on every layer (Metal2 58.1%, Metal3 34.9%, Metal4 16.7%,
Metal5 3.1%, 2.0 m of wire). Repair at global route took setup from -0.394 ns
to +0.006 ns and hold to +0.052 ns with 287 hold buffers, and antenna repair
added 55 diodes. A second repair after the diodes stopped with EST-0104, so
the run went on with one setup endpoint at -0.210 ns (``rst_n`` through an
and3 cell into ``u_backend.u_readout.rd_data[15]``) and two hold endpoints
at -0.039 ns.

Detailed route
--------------

The router ended with 0 markers after 1,360 s on 6 threads (6,731 violations
in the first pass, then 971, 669, 12, 0). Two more antenna rounds added 9
diodes, and ``check_antennas`` then reported none. Fill placed 68,723 plain
fill cells.

.. code-block:: text

   functional slow  setup WNS    1.338 ns  TNS      0.000 ns      0 failing endpoints
   functional slow  hold  WNS   -0.302 ns  TNS     -9.862 ns     79 failing endpoints
   fast: setup WNS +2.845 ns, hold WNS -0.118 ns, TNS -3.813 ns, 69 endpoints

======================  =============  ===============
Figure                  global route   detailed route
======================  =============  ===============
Setup WNS, slow (ns)    -0.210         +1.338
Hold WNS, slow (ns)     -0.039         -0.302
Hold WNS, fast (ns)     +0.009         -0.118
Overflow / DRC markers  0              0
======================  =============  ===============

Diagnosis
---------

Every hold miss is at a lag memory's ``A_DIN``, driven straight from the RMW
write-data registers. Extracted, the clock tree's insertion is about 0.93 ns
against about 1.6 ns in the placement estimate, and the memory clock arrives
at 0.569 ns, so its lead over the registers shrank from about 0.53 ns to
about 0.36 ns against a memory hold time of about 0.97 ns at the slow corner.
A hold repair on the routed database in the same session as the extraction
inserted nothing (RSZ-0064) and the router then stopped with DRT-1010.

Next: hold repair as a scripted ECO on parasitics read from a separate
extraction (``read_spef``), and a larger memory clock lead or hold margin at
the tree, so that the routed tree keeps the lead. The setup path from
``rst_n`` also shows that the partition uses its reset input without an input
register, against the plan's rule of a register at every input.
