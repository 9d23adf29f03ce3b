Runs
====

One row per run that reached a stage of the flow. Timing is setup slack at
slow_1p08V_125C with 5% derates and 0.25 ns uncertainty, and hold at the
corner named, both from the flow's own reports (no extracted parasitics yet).
Area is the placed standard-cell area reported by OpenROAD. From route-2 on,
timing, DRC and area are the sign-off run's figures on the final layout, with
extracted parasitics. Overflow and DRC
are blank until a run reaches global and detailed routing. The place-1
partition figure is the flow's own, with ``scan_en`` left free, and the
place-2 figure is the functional mode's, with ``scan_en`` held at 0.

=============  ========  ================  ==========  =========  ==============  ========  =====  ==========================
Run            Level     Stage reached     WNS (ns)    TNS (ns)   Hold WNS (ns)   Overflow  DRC    Area (um2), utilization
=============  ========  ================  ==========  =========  ==============  ========  =====  ==========================
synth-1-lags   olc_chan  synthesis         n/a         n/a        n/a                                31,495 cells at 64 lags
place-1        olc_chan  detailed place    -0.027      -0.437     -0.489 (ideal)                     798,140, 46%
place-1        olc_top   detailed place    -4.070      -167.929   -4.640 (ideal)                     strip at 82.6%
place-2        olc_chan  clock tree        +0.026      0.000      +0.023 slow,                       760,127, 49.9%
                                                                  +0.036 fast
place-2        olc_top   detailed place    -0.022      -0.024     -0.601 (ideal)                     strip rows at 49.2%
route-1        olc_chan  detailed route    +1.338      0.000      -0.302 slow,      0         0      fill 50%
                                                                  -0.118 fast
route-2        olc_chan  GDS, sign-off     +0.363      0.000      +0.065 slow,      0         0      574,769, 49.97%
                                                                  +0.024 fast
route-2        olc_top   GDS, sign-off     +0.121      0.000      +0.133 slow,      0         0      793,065, strip
                                                                  +0.047 fast
route-3        olc_chan  GDS, sign-off     +0.435      0.000      +0.149 slow,      0         0      573,136, 51.66%
                                                                  +0.045 fast
route-3        olc_top   GDS, sign-off     -0.027      -0.027     +0.220 slow,      0         -        815,798, strip
                                                                  +0.079 fast
route-4        olc_top   GDS, sign-off     +0.267      0.000      +0.199 slow,      0         0      810,505, strip
                                                                  +0.081 fast
close-1        olc_chan  GDS, sign-off     +0.397      0.000      +0.090 slow,      0         0      575,642, 51.62%
                                                                  +0.039 fast
close-1        olc_top   GDS, sign-off     +0.124      0.000      +0.166 slow,      0         0      793,054, strip
                                                                  +0.062 fast
close-2        olc_top   GDS, sign-off     +0.124      0.000      +0.166 slow,      0         0      793,072, strip
                                                                  +0.062 fast
release-1      olc_chan  filled GDS,       +0.397      0.000      +0.090 slow,      0         0      575,642, 51.62%
                         release                                  +0.039 fast
release-1      olc_top   filled GDS,       +0.092      0.000      +0.171 slow,      0         0      795,941, strip
                         release                                  +0.063 fast
tree-1 (k)     olc_top   global route      +0.650      0.000      +0.095 slow,      0                776 hold buffers
                         (trial)                                  -0.006 fast
release-2      olc_chan  filled GDS,       +0.397      0.000      +0.090 slow,      0         0      575,642, 51.62%
                         release                                  +0.039 fast
release-2      olc_top   filled GDS,       +0.074      0.000      +0.124 slow,      0         0      776,953, strip
                         release                                  +0.046 fast
tree-3         olc_top   second ECO        +0.070      0.000      +0.194 slow,      0         0      1,060 hold buffers
                         round (trial)                            +0.068 fast
release-3      olc_chan  filled GDS,       +0.397      0.000      +0.090 slow,      0         0      575,642, 51.62%
                         release                                  +0.039 fast
release-3      olc_top   filled GDS,       +0.070      0.000      +0.213 slow,      0         0      776,364, strip
                         release                                  +0.070 fast
fill-2         olc_chan  fill extracted    +0.145      0.000      +0.192 slow,                       release-3's layout
                         as ground                                +0.046 fast
fill-2         olc_top   fill extracted    -0.103      -0.129     +0.189 slow,                       release-3's layout
                         as ground                                +0.067 fast
readout-1      olc_top   global route      +0.588      0.000      +0.177 slow,      0                771 hold buffers
                         (trial)                                  +0.050 fast
spares-1       olc_chan  filled GDS,       +0.312      0.000      +0.154 slow,      0         0      580,428, 52.18%
                         trial                                    +0.049 fast
spares-1       olc_top   detailed place    n/a         n/a        n/a                                687,445 placed, 1.63% spares
                         (trial)
spare-eco-1    olc_chan  metal-only        +0.312      0.000      +0.156 slow,                0      0 cells added,
                         ECO (trial)                              +0.050 fast                        65 nets rerouted
scan-1         olc_chan  ECO (trial)       +0.388      0.000      +0.116 slow,      0         0      51.59%
                                                                  +0.046 fast
scan-1         olc_top   second ECO        +0.070      0.000      +0.162 slow,      0         0      1,222 hold buffers
                         round (trial)                            +0.068 fast
release-4      olc_chan  filled GDS        +0.361      0.000      +0.133 slow,      0         0      583,800, 52.18%
                         (1.2 build)                              +0.037 fast
release-4      olc_top   filled GDS        +0.249      0.000      +0.146 slow,      0         0      1,408 hold buffers,
                         (1.2 build)                              +0.068 fast                        clk spread 0.399 ns
clock-5 b      olc_top   second ECO        +0.394      0.000      +0.123 slow,      0         0      1,003 hold buffers,
               (trial)   round                                    +0.041 fast                        clk spread 0.208 ns
clock-5 c      olc_top   second ECO        +0.061      0.000      +0.110 slow,      0         0      1,041 hold buffers,
               (trial)   round, 1.1                               +0.007 fast                        clk spread 0.288 ns
clock-5 h      olc_top   second ECO        +0.374      0.000      +0.073 slow,      0         0      954 hold buffers,
               (trial)   round                                    +0.024 fast                        clk spread 0.216 ns
clock-5 i      olc_top   second ECO        +0.132      0.000      +0.100 slow,      0         0      1,244 hold buffers,
               (trial)   round, 1.1                               +0.033 fast                        clk spread 0.230 ns
spare-eco-2    olc_chan  metal-only        +0.360      0.000      +0.133 slow,                0      4 nets rerouted,
                         ECO (trial)                              +0.037 fast                        no clock net
spare-eco-2    olc_top   metal-only        +0.250      0.000      +0.146 slow,                0      4 nets rerouted,
                         ECO (trial)                              +0.068 fast                        no clock net
release-6      olc_chan  filled GDS        +0.361      0.000      +0.133 slow,      0         0      583,800, 52.18%
                         (1.3 build)                              +0.037 fast
release-6      olc_top   filled GDS        +0.315      0.000      +0.184 slow,      0         0      949 hold buffers,
                         (1.3 build)                              +0.063 fast                        clk spread 0.222 ns
spare-eco-3    olc_chan  metal-only,       +0.361      0.000      +0.133 slow,      0         0      4 nets rerouted,
                         sign-off (trial)                         +0.037 fast                        no clock net
spare-eco-3    olc_top   metal-only,       +0.315      0.000      +0.184 slow,      0         0      5 nets rerouted,
                         sign-off (trial)                         +0.063 fast                        no clock net
power-1 t3c    olc_top   final (trial,     +0.355      0.000      +0.086 slow,      0         0      1,203 hold buffers,
                         1.3 placement)                           +0.032 fast                        clk spread 0.228 ns
power-1 t4c    olc_top   final (trial,     +0.061      0.000      +0.136 slow,      0         0      1,276 hold buffers,
                         1.1 placement)                           +0.034 fast                        clk spread 0.242 ns
power-1 t7     olc_top   final (trial,     +0.148      0.000      +0.077 slow,      0         0      1,328 hold buffers,
                         1.1 placement)                           +0.024 fast                        clk spread 0.216 ns
release-7      olc_chan  filled GDS        +0.361      0.000      +0.133 slow,      0         0      583,800, 52.18%
                         (1.4 build)                              +0.037 fast
release-7      olc_top   filled GDS        +0.354      0.000      +0.219 slow,      0         0      1,203 hold buffers,
                         (1.4 build)                              +0.066 fast                        clk spread 0.228 ns
release-8      olc_chan  filled GDS        +0.308      0.000      +0.136 slow,      0         0      583,625, 52.17%
                         (1.5 build)                              +0.047 fast
release-8      olc_top   filled GDS        +0.241      0.000      +0.170 slow,      0         0      1,316 hold buffers,
                         (1.5 build)                              +0.064 fast                        clk spread 0.213 ns
=============  ========  ================  ==========  =========  ==============  ========  =====  ==========================

Records: ``synth-1-lags.rst`` (the lag count), ``place-1.rst`` (first
placement, strip too full), ``place-2.rst`` (derived strip, shared ties,
partition clock tree), ``route-1.rst`` (first route of the partition, hold
misses at the lag memories), ``route-2.rst`` (first full pass of both levels
to GDS and sign-off), ``route-3.rst`` (both levels on the frozen outline,
``make signoff`` as a whole; the top's VSS in two pieces), ``route-4.rst``
(the top rebuilt with a strap of each supply down each channel and its port
budgets read after the parasitics; supplies whole, timing met in sign-off,
one slew miss), ``close-1.rst`` (both levels from one ``make signoff`` on a
clean checkout, with the flow timing cells as sign-off does, the partitions'
clocks balanced with the top's and the top fed at the die edge; one slew
miss at the top), ``close-2.rst`` (the top's ECO rounds again with the
driver lookup mended; both levels SIGNOFF PASS), ``fill-1.rst`` (metal and
front-end fill of both levels' route-4 GDS and the kit's density rules, a
trial outside the flow's GDS), ``release-1.rst`` (release 1.0: both levels
from one ``make signoff`` on a clean checkout with the fill and the density
rules, then ``signoff run --release`` at both levels and the hand-off views),
``tree-1.rst`` (release 1.0's top clock tree read sink by sink, and trials
of the 1.1 tree at the tree and global route; the tree-1 row is trial k, the
flow's timing on global-route parasitics), ``release-2.rst`` (release 1.1:
the top's tree balanced and its scan chains ordered, from one ``make
signoff`` on a clean checkout, then ``signoff run --release`` and the
views), ``tree-2.rst`` (one balancing round on release-2's routed wires, a
trial), ``tree-3.rst`` (the balancing on the routed wires in the flow's two
ECO rounds, a trial on release-2's routed top; its row is the flow's timing
on the second round's extracted wires), ``release-3.rst`` (release 1.1 with
the clock balanced on the routed wires, from one ``make signoff`` on a clean
checkout, then ``signoff run --release`` and the views), ``fill-2.rst``
(release-3's layouts timed with each level's fill extracted as ground, by
the own check ``make target-check-fill-timing``; the top misses setup at
slow at two readout registers), ``readout-1.rst``
(a registered head in each receive FIFO, the bench, mutants and a trial of
the top to global routing; its row is the flow's timing on global-route
parasitics), ``spares-1.rst``
(release 1.2's spare groups, a trial: the partition to its filled GDS with
sign-off, the top through placement), ``spare-eco-1.rst``
(a spare inverter pair wired into one net of the partition with spare
groups by the metal-only stage, a trial; its timing is the stage's own, on
its extraction of the changed layout), ``scan-1.rst``
(the top's scan chains in columns and a 12% load margin at both levels, a
trial from release-3's placement; the partition's row is the flow's report
on its ECO database, the top's is sign-off's timing group on its final
database), ``release-4.rst`` (release 1.2,
from one ``make signoff`` on a clean checkout, then ``signoff run
--release`` and the views: both levels SIGNOFF PASS recorded and released,
every own check passing, the top's ``clk`` spread missed), ``clock-1.rst`` (the top's tree step without the tree
builder's late delay buffers, trials from release-4's placement to the end
of the tree step), ``clock-2.rst`` (the routed balancing with timed pads in
both ECO rounds, a trial on release-4's routed top, not adopted),
``release-5.rst`` (a full build with run clock-1's tree step, stopped in the
top's sign-off once its routed clock missed four of release 1.1's
targets), ``clock-3.rst`` (tree buffers that drive a load over 300 um away
sized before the balancing, a trial from release-4's placement through both
ECO rounds), ``clock-4.rst`` (release-4's top clock arrivals compared sink
by sink at the tree, routed, after the first ECO round and final, and the
moves split by cause; no flow stage), ``ci-1.rst`` (``make test`` side by
side; no flow stage), ``spare-eco-2.rst`` (the metal-only stage keeping
every clock net's wires, trials at both levels on copies of release-4's
final databases; its rows give the stage's own timing sessions),
``clock-5.rst`` (release 1.3's tree step, trials from release-4's and
release-3's placements through both ECO rounds; its rows give the flow's
own timing after the second round, and trials c and i start from release
1.1's placement), ``release-6.rst`` (release 1.3, from one ``make
signoff`` on a clean checkout, then ``signoff run --release`` and the
views: both levels SIGNOFF PASS recorded and released, every own check
passing, ``clock_spread`` included), ``spare-eco-3.rst`` (one metal-only
change at each level of release 1.3, each signed off in full with a
configuration of its own; its rows are sign-off's), ``residual-1.rst`` (the
residual latency measured on the RTL, no flow stage), ``power-1.rst`` (the
top's clock power split by role on releases 1.2 and 1.3, and three
attempts at the tree step; its rows are the flow's own timing after the
second ECO round of the routed trials of the kept attempt, with sign-off's
power check alone; trial t7 runs the release 1.4 flow on release 1.1's
placement), ``release-7.rst`` (release 1.4, from one ``make signoff`` on a
clean checkout, then ``signoff run --release``, the views and the spare
ECO cases: both levels SIGNOFF PASS recorded and released, every own check
passing; the top's clock network power target missed).
``release-8.rst`` (release 1.5, the channel node's broadcast commit
repaired, both levels laid out again from one ``make signoff`` on a clean
checkout, then ``signoff run --release``, the views and the spare ECO
cases, and a second ``make signoff`` at the release commit with one net on
the strict antenna list: both levels SIGNOFF PASS recorded and released,
every own check passing in the second; the top's power and clock network
power targets missed).
