power-1: the top's clock network power by role, and the tree step that cuts it
===============================================================================

Release 1.3's top draws 224.4 mW at typical with sign-off's workload, against
release 1.1's bar of staying below 224.2 mW, and its clock network draws
12.10 mW against 9.16 mW in release 1.2. This run splits that power by role,
on both releases' final tops, and tries three changes to the tree step on
release 1.3's placed top.

Split by role
-------------

``make clock-roles`` (``scripts/clock_roles.py``) reads each final top with
its extracted wires at typical and slow. It classes every cell that drives a
clock net by the name that the builder or the tree step gave it, and a
builder buffer by what it drives. Each cell's power is read from sign-off's
power table of the same layout (``build/signoff/olc_top/power``, the
workload run at typical). The part of a driver's switching power that
charges its net's wire, by the wire's share of the net's capacitance, is
given as wire. The delay columns are the mean over each clock's registers of
the delay spent in each role's cells, and in the nets for wire, at slow. The
full tables, with typical delays and cells by kind, are
``power-1/clock_roles_release-4.txt`` and ``clock_roles_release-6.txt``.

===============================  ==================  ==================  ================  ================
Role                             1.2 cells, mW       1.3 cells, mW       1.3 ``clk`` ns    1.3 ``ring_clk``
===============================  ==================  ==================  ================  ================
trunk                            149, 1.566          163, 2.238          1.015             0.751
builder delay buffers            128, 1.635          162, 2.010          0.501             0.777
balance pads                     218, 0.340          397, 0.878          0.381             0.306
reach chains                     0                   62, 0.909           0.150             0.467
slew buffers                     3, 0.018            0                   0                 0
hang chains                      32, 0.478           50, 0.751           (pins only)       (pins only)
clock gates                      110, 0.135          110, 0.135          0.167             0.192
gated subtrees                   472, 0.097          473, 0.107          0.332             0.580
leaf drivers                     1,649, 1.872        1,642, 2.033        0.158             0.153
dummy loads                      558, 0.169          569, 0.225          0                 0
wire                             2.846               2.815               0.225             0.239
total                            3,319, 9.156        3,628, 12.101       2.929             3.466
===============================  ==================  ==================  ================  ================

The totals equal sign-off's clock network figure of each release. Of the
2.95 mW rise from 1.2 to 1.3, the reach rule's chains and upsized trunk
buffers take 1.58 mW, the pads 0.54 mW, the hang chains 0.27 mW and the
builder's delay buffers 0.38 mW.

Every builder delay buffer is a ``sg13g2_buf_16``: the builder takes its
root buffer for them. They drew 2.01 mW, a sixth of the network. Most sit in
chains at one place, each driving the next; ``ring_clk`` has one chain of 20
in front of the root of its ungated registers' tree, 12 um apart, carrying
1.9 ns at slow. 110 of them, 1.39 mW, feed clock gates and nothing else.

The trunk, the leaves and the wire (7.1 mW together) carry the clock that
runs all the time, and the reach rule and the slew rule set their sizes. The
gated subtrees behind the 110 clock gates draw 0.24 mW with the gates, since
the banks load rarely under the workload.

Attempts
--------

Each attempt ran the tree step of the flow in a snapshot on a copy of
release 1.3's placed top (``4_place.odb``) with release 1.3's partition
views, at 5 threads (attempt 1) or 4 threads. The power figures of the tree
step are estimates with placement parasitics and every input at activity 0.1
(``runs/power-1/cts_power.tcl``), so they count the gated subtrees as if the
gates were open; they only compare the attempts with release 1.3's own tree
step database, which reads 16.37 mW that way.

Attempt 1, every builder buffer at its reach (not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reach rule only upsizes. This attempt sized every builder buffer to the
smallest that reaches its farthest load, down as well as up, with buffers
that drive register clock pins kept at ``sg13g2_buf_4``
(``power-1/attempt1.patch``). The tree step downsized 1,319 buffers and
the estimate fell from 16.37 to 12.53 mW, but each stage got slower:

==============================  ===================  =====================
Tree step, slow                 Release 1.3          Attempt 1
==============================  ===================  =====================
``clk`` mean, spread            2.903, 0.207 ns      3.210, 0.253 ns
``ring_clk`` mean, spread       3.428, 0.172 ns      3.853, 0.418 ns
setup WNS after the tree step   -0.252 ns            -0.439 ns
balancing pads                  340 / 110            349 / 163 in round 1
==============================  ===================  =====================

A second run with the builder's dummy loads left out as well read 12.36 mW
and the same spreads. Neither was routed.

Attempt 2, the delay chains rebuilt (kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step now rebuilds each chain of builder delay buffers before the
reach rule (``flow/clock_delay.tcl``, the plan's subsection Power of the
tree). A first trial let partition pins hang from the rebuilt chains'
``sg13g2_buf_2`` members, and the hang's ``sg13g2_buf_16`` slowed the
whole chain: ``ring_clk`` spread over 0.386 ns at the tree step. A second
left those members out of the hang points, and the ``ring_clk`` partitions
then hung from the port's net, up to 1.18 ns early. The kept version taps
such a node with a ``sg13g2_buf_2`` (``hang_tap_buffer``). Of the 54
chains on release 1.3's placement, 22 were rebuilt from ``sg13g2_buf_2``,
6 from ``_4``, 22 from ``_8``, and 4 kept ``sg13g2_buf_16``; 16 members
came out. The chains spaced along the trunk as repeaters keep
``sg13g2_buf_8`` or larger, since smaller buffers there give a slower chain
that no member can leave.

Attempt 3, the delay moved behind the clock gates (not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the rebuild, each delay buffer whose loads lead to clock gates alone
was taken out and copied behind every gate below it
(``clock_delay_behind_gates``). On release 1.3's placement 67 buffers
became 400 copies. It cut the clock network by a further 0.55 mW there, and
by nothing on release 1.1's placement. The gates then see their clock
earlier by the moved delay, and ``u_rx_fifo0.u_head_gate``'s enable missed
setup by 0.041 ns at the tree step (the design review, P1). It is left off.

Routed trials
-------------

Each attempt 2 and 3 trial ran the tree step, global and detailed routing,
both ECO rounds, the fill and the final stage, then sign-off's power check
alone (``signoff run signoff/olc_top.toml --only power``) and the own checks
``clock_spread`` and ``scan_load``, ``make hold-map`` and ``make
clock-roles``. Trials t3c and t5c start from release 1.3's placed top with
its partition views, t4c, t6c and t7 from release 1.1's (commit 8462aa4)
with its own. Trial t7 ran the flow of commit c663a8d, which has the
change of commit cd2a219 (no hang from another pin's hang buffers) on top
of attempt 2, at 4 threads beside the release 1.4 build. Clock figures are
the own checks' on the final layouts.

==============================================  ===================  ===================  ===================  ===================  ===================  ===================
Figure                                          Release 1.3          t3c                  t4c                  t5c                  t6c                  t7
==============================================  ===================  ===================  ===================  ===================  ===================  ===================
Placement                                       1.3                  1.3                  1.1                  1.3                  1.1                  1.1
Attempt                                                              2                    2                    3                    3                    2, with cd2a219
Clock network power, workload, typical          12.101 mW            11.123 mW            10.956 mW            10.571 mW            10.941 mW            10.951 mW
Builder delay buffers: cells, mW                162, 2.010           146, 0.963           130, 0.723           479, 0.578           279, 0.614           130, 0.722
``clk`` spread, slow: tree, routed, final       0.207, 0.317, 0.222  0.200, 0.232, 0.228  0.226, 0.283, 0.242  0.231, 0.280, 0.222  0.203, 0.280, 0.217  0.226, 0.295, 0.216
``ring_clk`` spread, slow: tree, routed, final  0.172, 0.217, 0.219  0.172, 0.302, 0.228  0.206, 0.266, 0.228  0.173, 0.307, 0.210  0.205, 0.280, 0.220  0.206, 0.275, 0.240
Fast spread, final, ``clk`` and ``ring_clk``    0.122, 0.109         0.133, 0.164         0.151, 0.160         0.125, 0.128         0.126, 0.149         0.128, 0.164
Partitions against the top's mean, slow         -0.049 to +0.035     -0.044 to +0.018     -0.040 to -0.005     -0.047 to +0.023     -0.038 to +0.039     -0.046 to -0.002
Partitions against the top's mean, fast         +0.009 to +0.044     +0.005 to +0.056     -0.020 to +0.029     -0.025 to +0.054     -0.009 to +0.059     -0.023 to +0.026
History memory leads, slow                      0.451 to 0.542       0.454 to 0.536       0.456 to 0.528       0.472 to 0.548       0.468 to 0.526       0.445 to 0.537
ECO slew repair, tree buffers changed           0                    0                    0                    0                    0                    0
Hold buffers, on scan paths                     949, 182             1,203, 194           1,276, 200           1,082, 197           1,234, 166           1,328, 189
Longest scan link, flop and port (um)           893, 2,389           759, 491             627, 459             673, 540             635, 458             627, 459
Setup slow, hold fast (ns)                      +0.315, +0.063       +0.355, +0.032       +0.061, +0.034       +0.300, +0.048       +0.059, +0.027       +0.148, +0.024
==============================================  ===================  ===================  ===================  ===================  ===================  ===================

The release 1.3 column is sign-off's and the own checks' figures of run                                                                                  
release-6. Spreads are in ns. The trials' routed spreads are the ECO's first                                                                             
reading on the extracted wires, before its balancing, and their timing is the
flow's own report of the second ECO round (``reports/7_eco2.txt``), not
sign-off's.

From the split of t3c (``power-1/clock_roles_t3c.txt``), the rebuilt chains
draw 0.963 mW against 2.010 mW, the pads 0.933 against 0.878 mW, and the 17
buffers that the slew rule put beside registers (design review, P5)
0.052 mW. The trunk, the leaves, the reach chains and the wire are as in
release 1.3.

From trial t3c's reports (sign-off's power check, then the own checks on
the final layout)::

  PASS  power        4 of 4 items passed, 196 s
  figures: power_mw=59.365                (clock_power_mw 11.123 in report.json)
  slow clk: 6090 registers, 2.860 to 3.088 ns, mean 2.957 ns, spread 0.228 ns (limit 0.30): PASS
  slow ring_clk: 2185 registers, 3.407 to 3.635 ns, mean 3.506 ns, spread 0.228 ns (limit 0.30): PASS
  clock_spread: PASS (26 figures within their limits)
  olc_top: longest scan link 759 um (chain 3, u_ring_node.out_data[5]_reg to ring_in_frame_q_reg), 0 over 1000 um: PASS
  olc_top: longest scan port link 491 um (chain 1, u_model2.u_car.step[30]_reg to port:scan_out[1]), 0 over 1000 um: PASS
  Hold buffers: 1203 cells, 8731 um2, 1.06% of 820410 um2 of cell area (fill excluded)

``power-1/t3c_final.png`` is t3c's final layout, ``t3c_clock_sinks.png``
its clock sinks coloured by arrival at slow, and ``t3c_clock_map.txt`` the
clock map that made it. ``t3c_clock_roles.png`` and
``release-6_clock_roles.png`` show the strip's clock cells coloured by role
(``make clock-roles``), with the key along the bottom from the left: trunk
(black), builder delay buffers (red), balance pads (orange), reach chains
(purple), slew buffers (olive), hang chains (green), clock gates (blue),
gated subtrees (light blue) and leaf drivers (grey). The builder's dummy
loads drive no net and are not drawn.

Result
------

Attempt 2 takes 0.98 mW off the clock network on release 1.3's placement,
to 11.12 mW, and keeps every clock target. The release 1.4 target of at
most 9.16 mW is missed after three attempts. What limits it is the clock
that runs all the time: the trunk, the leaves, the reach chains and the
wire drew 8.7 mW in t3c, and the reach rule that release 1.3 keeps set
1.6 mW of it. The delay chains spaced along the trunk are the next lever:
they keep ``sg13g2_buf_8`` and ``_16`` because they also drive the trunk's
wire, and a rebuild that drives the wire with the fewest buffers that the
reach rule allows and gives the rest of the delay to small buffers in one
place was not tried.

The top's power with attempt 2 is estimated at 223.45 mW: sign-off's top
figure of t3c, 59.36 mW, which holds no partition power since no partition
sign-off ran in the trial, plus the partitions' 164.09 mW of release 1.3,
whose partition the trial uses unchanged. That is below release 1.1's bar of
224.2 mW, but it is not a sign-off figure, and the release must read it.

The partition's tree step is unchanged: the flow of commit 6966a7a, run at
8 threads on release 1.3's placed partition, wrote a ``5_cts.odb`` equal to
release 1.3's byte for byte. The partition's later stages were not run.

Not checked
-----------

- No trial ran sign-off beyond its power check: no timing, DRC, LVS or IR
  drop. The timing above is the flow's own.
- The trials on release 1.1's placement used release 1.1's partition
  views, whose partition has no sign-off power in this flow, so their total
  power is not comparable. Their scan load check fails on that old
  partition's worst load (99.6%), which release 1.2 repaired, and passes at
  the top.
- The flow change of commit cd2a219 (no hang from another pin's hang
  buffers) came after trials t3c to t6c; t3c tried no such node, and t4c's
  tree step tried one. Trial t7 repeats t4c with it: clock network
  10.951 mW against 10.956 mW, ``clk`` final spread 0.216 ns against
  0.242 ns and ``ring_clk`` 0.240 ns against 0.228 ns
  (``power-1/clock_roles_t7.txt``, ``power-1/t7_clock_spread.txt``).
