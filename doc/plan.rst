Katahdin-OLC plan
=================

Katahdin-OLC is a four-channel open-loop correlator for GNSS reflectometry.
Each channel correlates the front end's samples against a code replica at LAGS
delays (lags). A carrier NCO wipes off the carrier. The open-loop model steers
that NCO, and the direct signal's tracking residual, replayed at the
reflected-minus-direct delay, corrects it. The block is built on IHP SG13G2 at
117.5 MHz. This page is the specification behind the interface specification,
which defines everything seen at the ports and registers. Where this page
gives a rule that can be seen at a port, the interface specification governs.

Levels and instances
--------------------

The design has two levels. One channel partition is hardened once and placed
four times. The top holds everything shared.

==============  ==============================  =========================================
Level           Instances                       Contents
==============  ==============================  =========================================
``olc_chan``    ``u_chan0`` to ``u_chan3``      carrier and code NCOs, rotator, code
                (explicit, ``chan_id`` 0 to 3)  generator, lag array, dump mux, two
                                                256x64 single-port lag memories, RMW,
                                                slots and readout, ring node
``olc_top``     one per chip                    input capture, epoch filter, four 512x32
                                                two-port residual histories, model,
                                                commit, record transport and arbiter,
                                                ring node 0, reset synchronizers
==============  ==============================  =========================================

``LAGS`` is 64 in the plan and is set at the first synthesis (see Sizing).
Memories, clock gates and synchronizers sit behind wrapper modules
(``olc_lag_mem``, ``olc_hist_mem``, ``olc_clock_gate``, ``olc_sync`` and
``olc_reset_sync``).

Time base
---------

One ``clk`` cycle is one sample period (8.51 ns). The NCOs, the code replica
line, the epoch token line, the history write address and the dump sequence
advance every cycle, whether or not a sample is present. ``smp_valid`` = 0
marks a missing sample, which adds nothing to any lag. An epoch is nominally
117,500 cycles (1 ms). The model advances once per tick of 1,024 cycles.

Cycle numbers on this page count register stages from the top's west pins. A
value that arrives at a pin in cycle t is held by the capture register after
edge t, which is stage 1.

Pipelines
---------

Residual path
~~~~~~~~~~~~~

At zero programmed delay a residual takes 7 cycles from the pin to the
partition's phase adder register, against the specification's limit of 8.

=====  ==============================  ==================================
Stage  Register                        Location
=====  ==============================  ==================================
1      capture register                top, at the west pins
2      slice register                  top, beside the history macro
3      history write                   history macro, port A
4      history read of that address    history macro, port B
5      read data register              top, beside the macro
6      partition input register        partition, north edge
7      phase adder register (theta)    partition front end
=====  ==============================  ==================================

The history is written every cycle at an address that increments every cycle.
The read address is the write address minus D + 1, modulo 512, so a nonzero
delay D adds exactly D cycles and the latency is otherwise the same for every
D. D = 511 would read the address being written in the same cycle, which the
memory does not define, so D stops at 510. Until D + 1 writes have happened
since reset, the replayed residual is forced to zero and ``res_valid`` is 0.

Sample path
~~~~~~~~~~~

The sample path is matched to the residual path. Sample n and its epoch
strobe pass the capture register (stage 1), four strip registers (stages 2 to
5), the partition input register (stage 6) and a sample register beside the
phase adder (stage 7). Sample n therefore enters the rotator together with
theta(n), which includes the residual that arrived in cycle n - D. The epoch
filter and the load decision sit in the strip stages. Every channel sees the
samples with the same latency, because the strip has the same number of
stages to every partition.

If you change a stage count on either path, change the other to match and
keep the residual path at 8 cycles or fewer.

Partition pipeline
~~~~~~~~~~~~~~~~~~

The table gives the cycle at which each step holds the values of sample n
(first column of cycles) or of the dump of lag k, where lag k sees the epoch
token of sample n_e in cycle T_k = 11 + k.

====  ==============================================  =======  ===================
Step  Unit                                            Stages   Cycle
====  ==============================================  =======  ===================
1     input registers, no logic before them           1        6
2     carrier NCO (one-cycle loop) and phase adder    1        7
3     rotator: table, products, round and saturate    3        8 to 10
4     sample broadcast, one register bank per row     1        11
5     code NCO, LFSRs, replica line (one per lag)     1/lag    lag k holds c(n-k)
                                                               at 11
6     epoch token line beside the replica line        1/lag    T_k = 11 + k
7     lag accumulate (one-cycle loop)                 1        12
8     dump mux: row stage, cross-row stage            2        T_k + 1, T_k + 2
9     RMW: read, read data, sum, write                4        T_k + 2 to T_k + 5
10    slot release after the last lag's write                  T_0 + LAGS + 5
11    ring node (``ring_clk``)                        2        every byte
====  ==============================================  =======  ===================

The carrier phase adds ``car_rate`` every cycle, and the phase adder forms
theta = p[39:16] + ``res_data``, modulo 2^24. At ``cfg_load`` the NCO phase is
loaded from the pending set. The rotator looks up C and S from theta[23:19],
forms the four 4-bit by 6-bit products (radix-4 Booth recoding may be used),
then adds 8, shifts right by 4 and saturates I' and Q' to -15 to 15. The code
NCO's carry steps the LFSRs. The chip is delayed so that it meets its sample
at lag 0, and the replica line then shifts it one lag per cycle. At
``cfg_load`` the code NCO phase, both LFSR states and the chip index load from
the pending set.

Lag array
---------

The array follows the systolic convolver of Park and Moon, "A Study on the
Design of 2-Dimension Convolution with Systolic Array", section II, in which
data shifts from cell to cell while each cell accumulates. Here the code
replica and the epoch token shift through the lags, and the rotated sample is
broadcast. Lag k sees the chip of k cycles earlier.

The rotated I', Q' and valid go from the rotator's output register into one
register bank at the start of each row of eight lags, so that no net drives
more than one row. The replica line and the token line run in a serpentine
through the rows, one register per lag.

Lag k computes, for I and likewise for Q::

   acc_I <= (token ? 0 : acc_I) + (valid ? (code ? -sI : sI) : 0)

in 22-bit two's complement, a one-cycle loop built from approved cells only.
The token clears the sum as the interval's first sample enters, and the value
before the clear (the pre-dump value) is the closing interval's sum. I' and Q'
are bounded at 15, so an interval of N samples sums to at most 15 N in
magnitude. 131,072 products sum to at most 1,966,080, below the 22-bit limit
of 2,097,151, and overflow is impossible up to 139,810 samples. An interval of
more than 131,072 cycles sets a status flag (see Epochs).

The dump mux selects the pre-dump value of the lag that holds the token. The
token is the select of a one-hot AND-OR over the 44 bits (22 I, 22 Q). A row
stage at each row's end combines eight lags and is registered (352 bits in
all), and a cross-row stage in the dump band combines the rows and is
registered again. Only 44 bits then go down to the RMW channel. At most one
lag dumps per cycle, because accepted epochs are at least 512 cycles apart and
a sweep lasts LAGS + 5 cycles.

The token carries a store bit, the closing slot's number and a first-epoch
bit, so that every lag of one sweep is handled alike even when a configuration
load lands mid-sweep. The first sweep after a channel starts has the store bit
at 0 and only clears the lags.

Lag memories
------------

Each partition has two 256x64 single-port memories, A and B. Lag k of slot j
is stored in memory k mod 2 at address ``j*(LAGS/2) + k/2``, as one word
{I[31:0], Q[31:0]}. LAGS must be even, and eight slots fit in 256 words only
while LAGS is 64 or less.

A dump is a read-modify-write (RMW). For lag k, with t = T_k + 2:

=====  ==================================================================
Cycle  Step
=====  ==================================================================
t      memory samples the read address
t + 1  read data registered beside the macro, dump word registered in the
       RMW channel
t + 2  32-bit sum registered (sign-extended dump alone on a slot's first
       epoch)
t + 3  memory samples the write
=====  ==================================================================

One dump per cycle needs two memory accesses per cycle, one read and one
write. Consecutive lags go to different memories, so each memory receives one
dump every other cycle. Because the write follows the read by an odd number
of cycles, each memory reads in one parity of cycle and writes in the other.
Two single-port memories therefore carry one dump per cycle with no conflict.

A slot's 32-bit sums cannot overflow. 1,024 intervals of 131,072 products
bounded at 15 sum to at most 2,013,265,920, below 2^31.

Slots and readout
-----------------

The slot rules are those of the interface specification, section Slots.
Enable, disable and slot length change only at a load epoch. A slot is
released for readout only after the last lag's write of its last
sweep, at T_0 + LAGS + 5, and never at the strobe, because with one-epoch
slots the first lags would otherwise be read before they are written. A load
epoch of a running channel closes the open slot with the intervals it holds,
flags it short and reads it out, also on a disable.

The readout engine reads a complete slot's LAGS words in cycles in which the
RMW does not use that memory, because the RMW always wins. It builds the
record (header, then one word per lag in lag order) in a small FIFO that feeds
``rd_*``. A slot is reused only after its record has left.

Credit link
~~~~~~~~~~~

A partition sends a word only against a credit. It starts with 8 credits,
the depth of the top's receive FIFO for that channel, and each ``rd_credit``
pulse returns one. A word is never lost or repeated, because the FIFO has an
entry for every credit. The plan assumes a round trip of 7 cycles:

1. partition output register (credit spent),
2. strip register toward the FIFO,
3. receive FIFO write,
4. FIFO read and credit register,
5. strip register toward the partition,
6. partition input register,
7. credit counter.

Because the FIFO is deeper than the round trip, a channel can stream a record
at one word per cycle while the arbiter serves it. The RTL defines the exact
round trip, which must stay below 8.

The arbiter passes whole records, framed by ``rd_last``, in the round-robin
order of the interface specification, section Readout, into a two-entry
output buffer on ``rdo_*``.

Epochs
------

The top applies the epoch rules once, before ``smp_epoch`` reaches the
partitions, so every partition sees only accepted epochs. A strobe less than
512 cycles after the previous accepted one is ignored and counted. An
interval longer than 131,072 cycles sets a sticky flag, since the
accumulators are sized for 131,072 products. The top counts accepted epochs,
and the count is readable on the ring and goes into every record header. The
minimum of 512 cycles keeps one sweep from overlapping the next and leaves the
readout free memory cycles between sweeps.

Configuration and commit
------------------------

Configuration is written over the ring into ring-domain shadows. A commit
names channels and a target epoch, and the rules are those of the interface
specification, section Commit. The committed set of a channel contains its
enable, slot length, carrier phase, code phase, LFSR load states, reload
states, taps, code length and chip index, and in the top its model
coefficients and residual delay D.

Each named channel node copies its shadows into a hold register as the
``COMMIT`` frame passes, and sends them to its ``clk`` domain as the staged
set. The top starts its own transfer 12 ``ring_clk`` cycles after it takes the
frame. When the top's transfer arrives and the commit is accepted, the top
pulses ``cfg_stage`` to the named channels, which copy their staged set to
their pending set. At the accepted epoch whose number is the target, the top
loads the model and delays and raises ``cfg_load`` with that epoch, so every
named channel loads in the same sweep.

The 12 cycles are derived as follows. The top node sees the frame first, and
``u_chan3`` sees it 8 ``ring_clk`` cycles later, since every node adds two.
Two more cycles cover the channel node's hold register and request register.
Both transfers then pass the same kind of handshake, whose latency varies by
up to two ``clk`` cycles with the synchronizer's phase, and the last two
``ring_clk`` cycles cover that spread. They do so only while a ``ring_clk``
cycle is no shorter than a ``clk`` cycle, which is why ``ring_clk`` must be no
faster than ``clk``. ``cfg_stage`` then passes three more registers (top,
strip, partition input) before a channel acts on it, which adds margin.

The top's transfer and its acknowledge are complete about 26 ``ring_clk``
cycles after a ``COMMIT`` header at most (6 bytes, 12 cycles of wait and one
handshake round trip), within the 32 cycles that must separate two commit
frames. The model's first rounded rates of a pending set are computed when
the commit is accepted, so that they can take effect with the load epoch's
first sample.

Open-loop model
---------------

For each channel the top evaluates a carrier rate and a code rate, each a
quadratic in time, by forward differences once per tick::

   r <= r + d
   d <= d + a

and rounds r to the 40-bit NCO rate, (r + 2^27) >> 28. The exact arithmetic
is in the interface specification, section Model. The additions are done in
registered slices of at most 32 bits within the 1,024-cycle tick, so no
multicycle exception is needed.

Dynamics and widths
~~~~~~~~~~~~~~~~~~~

===========================  =========================  ====================
Quantity                     Supported                  Resolution
===========================  =========================  ====================
carrier rate r               full NCO range             2^-68 cycle/sample
carrier Doppler rate         +/-1,000 Hz/s              1e-3 Hz/s or finer
its derivative               +/-20 Hz/s^2               0.01 Hz/s^2 or finer
===========================  =========================  ====================

The code rate uses the same widths. Its dynamics are the carrier's divided by
1,540, the ratio of the L1 carrier to the C/A chip rate.

With f_s = 117.5 MHz and a tick of T = 1,024/f_s = 8.715 us, all three
quantities share one LSB, 2^-68 cycle per sample (3.98e-13 Hz):

* a changes d once per tick, and d changes r once per tick, so one LSB of a is
  a derivative of 3.98e-13 / T^2 = 5.24e-3 Hz/s^2. An LSB of 2^-67 would give
  1.05e-2 Hz/s^2, too coarse, so 2^-68 is the largest LSB that meets
  0.01 Hz/s^2.
* r is 68 bits, because its top 40 bits are the NCO rate and cover the NCO's
  full range, one cycle per sample.
* One LSB of d is 3.98e-13 / T = 4.57e-8 Hz/s, far below 1e-3 Hz/s. A Doppler
  rate of 1,000 Hz/s, growing to 1,020 Hz/s over a 1 s segment at the largest
  derivative, needs 35 magnitude bits, so 36 bits with the sign. d has 37
  bits (+/-3,139 Hz/s), one bit of margin.
* a needs 20 / 5.24e-3 = 3,816 LSBs, so 12 magnitude bits and 13 with the sign
  (+/-21.5 Hz/s^2).

Software loads r as the mean rate over the first tick and d and a as the
differences of the tick means, so the NCO phase meets the polynomial at every
tick boundary. Within a tick the held rate leaves a ripple of about 1e-8
cycle. Rounding the rate to 40 bits adds at most 2^-41 cycle per sample, or
5.3e-5 cycle over 1 s, and rounding a to its LSB adds at most 4.4e-4 cycle (or
chip) over 1 s. Against the exact polynomial the error over a 1 s segment must
stay under 0.01 cycle for the carrier and 0.001 chip for the code. The model's
dynamics check (``model/dynamics.py``) derives the widths above from the
stated dynamics and checks both bounds at the extremes.

Clocks, resets and crossings
----------------------------

``clk`` (117.5 MHz) and ``ring_clk`` (40 MHz, no faster than ``clk``) are
unrelated. Configuration lives in ring-domain registers and reaches the
``clk`` domain through toggle handshakes. Status returns the same way.

A handshake has a hold register, loaded only while the handshake is idle,
that keeps the data stable. The request toggle is synchronized by two flops,
and the data is a qualified crossing, taken only when the synchronized toggle
changes. The acknowledge toggle returns the same way. Every crossing path has
a maximum delay of one ``clk`` period (8.51 ns) instead of a false path, so
the data settles before the synchronized request can be seen.

Resets
~~~~~~

Both resets are synchronous in the logic. ``rst_n`` and ``ring_rst_n`` are each
synchronized once in the top by two flops. The top's own logic takes each
through one distribution register. Each partition takes ``rst_n`` after the
top's distribution register and ``ring_rst_n`` straight from its synchronizer,
and registers both at its input. All four partitions therefore leave reset in
the same cycle, and a partition's ``clk`` logic leaves reset one cycle after
the top's.

Each reset is also synchronized into the other domain. While either reset is
active, as seen in a domain, that domain's half of every crossing is held at
zero (request, acknowledge, last-seen value and synchronizer flops) and takes
no transfer. A half restarts only when it has seen both resets released, and
a reset never creates a transfer. In the crossing wrapper a half that is
reset also raises a down flag and holds it until the other half has echoed
it, so the other half goes idle however short the reset was. This replaces
the earlier re-arm rule, in
which each half copied the other's synchronized toggle. That rule formed a
loop of six flops with no reset value and could create a false transfer after
either reset alone.

The effects of each reset alone are in the interface specification, section
Resets. Note that after ``ring_rst_n`` alone the ring reads return the
ring-side defaults while the ``clk`` domain keeps its working values.

Reset lengths
~~~~~~~~~~~~~

Let edge 0 be the first rising edge at which a reset is sampled high. The
synchronizer takes edges 0 and 1 and the distribution register edge 2, so the
top's logic leaves reset at edge 3, and no port accepts a transfer before
that edge. With T_c = 8.51 ns and T_r = 25 ns, the minimum lengths follow from
the crossings.

The down and echo flags make every crossing safe once a reset has been
captured, and a two-flop reset synchronizer captures any reset that is low at
two edges in a row. The lengths below are derived for a crossing without the
echo, which relies on the reset alone, so that they hold for either form.

For ``rst_n``, the ``clk`` half of a crossing is cleared within three edges.
The ring half is cleared through the ring-domain synchronizer of the
distributed reset: up to one T_r to the first ``ring_clk`` edge, one more if
that edge goes metastable and resolves to the old value, one for the second
flop and one for the request register, 4 T_r in all. The cleared request must
then reach the ``clk`` half's synchronizer before the ``clk`` half restarts
at edge 3. The distributed reset is low for as many cycles L as ``rst_n`` was
sampled low, from edge 2 - L, so the condition is (L + 1) T_c > 4 T_r, which
gives L = 11. One more cycle for the asynchronous assertion gives 12 ``clk``
cycles. A register between the ring-side synchronizer and the request would
raise this to 15.

For ``ring_rst_n``, the roles swap, so (L + 1) T_r > 4 T_c, which gives L = 4
for any ``ring_clk`` no faster than ``clk``, or 5 ``ring_clk`` cycles with the
asynchronous assertion.

Every other flop with a reset clears in one edge, and datapath registers
without a reset are qualified by valid bits that have one. The lengths set in
the interface specification, 16 ``clk`` cycles for ``rst_n`` and 8
``ring_clk`` cycles for ``ring_rst_n``, therefore hold with margin. Note that
the ``rst_n`` length depends on the ring period, and 16 cycles cover a
``ring_clk`` down to 29.4 MHz.

A crossing restarts only after the echo exchange, which ends a few cycles
after the logic around it leaves reset. After ``ring_rst_n`` at 40 MHz that is
about edge 9 of ``ring_clk``, and later when ``ring_clk`` is closer to
``clk``. The first frame after the reset has its header at edge 3 and its last
byte at edge 8, so a ring node must keep a transfer that its crossing refuses
and start it when the crossing runs. Otherwise a commit in the first accepted
frame would be lost.

Scan
----

The design uses full scan with ``sg13g2_sdfrbpq_1``. Resets are synchronous,
so every reset pin is tied inactive. A chain stays within one clock domain
and one level, so no lockup element is needed (no latch other than the clock
gate is approved). Each level has four chains, 0 to 2 on ``clk`` and 3 on
``ring_clk``, and each partition brings its chains to top ports. The mapping to
``scan_in`` and ``scan_out`` is in the interface specification, section Top
ports.

Clock gates are ``sg13g2_slgcp_1`` inside ``olc_clock_gate``, with the test
enable driven by ``scan_en``. They gate register banks that load rarely, such
as shadows, pending sets and model slices. ``test_mode`` holds every memory
enable low, so shift patterns never touch a memory. In shift mode both clocks
run at 25 MHz with ``scan_en`` and ``test_mode`` at 1.

Memory clocks
-------------

At the slow corner the memories' clock-to-output is 5.2 ns (256x64) and 6.6
to 6.9 ns (512x32 two-port). The worst read path, 6.9 ns with 5% derate,
setup and uncertainty, fits in 8.51 ns without help. Read data is registered
beside the macro with no logic in between.

Memory clock pins are placed on the tree about 0.5 ns ahead of the register
leaves at the slow corner, which is about 0.25 ns at the fast corner. The early
clock adds margin to the read paths and halves the hold requirement at the memory
inputs at the slow corner. At clock slews of 0.1 to 0.2 ns the data-in hold is
about 1.0 ns at the slow corner and 0.37 ns at the fast corner. No delay cell
is approved, so hold is repaired with buffers, about two per memory input or
about 750 in all, which is well under the 8% of cell area allowed.

Cell list
---------

``scripts/cell_list.py`` reads the installed Liberty of each corner, decides
by function and pins which cells to remove, and writes the approved list, the
dont-use list and filtered Liberty files under ``build/``. Synthesis, the
resizer, the tree builder and hold repair all use the filtered list.

=======================================  =============================================
Removed                                  Cells in the kit
=======================================  =============================================
AOI and OAI, three or more inputs        a21oi, a22oi, a221oi, o21ai (all of them)
4-input mux                              mux4_1
drive-1 NAND and NOR, three or more      nand3_1, nand3b_1, nand4_1, nor3_1, nor4_1
inputs
delay cells                              dlygate4sd1_1, dlygate4sd2_1, dlygate4sd3_1
latches other than the clock gates       dlhq_1, dlhr_1, dlhrq_1, dllr_1, dllrq_1
flops with asynchronous set              sdfbbp_1
=======================================  =============================================

a21o (AND-OR without inversion) is kept. The clock gates lgcp_1 and slgcp_1,
fill, antenna and decap cells are kept. An audit fails on any unapproved cell
in every netlist the flow writes, per level and assembled.

Floorplan
---------

Top
~~~

The top is 2:1, fixed at RTL freeze. The four partitions stand in a row along
the south edge, separated by channels of c = 20 um (the specification's limit
is 25 um). Above them is a strip of height s that holds the four history
macros at its north edge, with their pins facing south (R0), one centred
above each partition. The capture registers, ring node, model, slice
registers and record registers sit in the logic band below the macros. Data
flows west to east along the strip and down into each partition's north-edge
pins, so the channels between partitions carry only supply and fill.

::

   north: ring_*, clk, rst_n, scan_*, test_mode
   +----------------------------------------------------------------------+
   | [hist0 512x32]      [hist1]             [hist2]           [hist3]    | strip s
   |  capture, ring node, model, slice and record registers  ----------->  |
   +---------------+--+---------------+--+---------------+--+-------------+
   |   u_chan0     |c |   u_chan1     |c |   u_chan2     |c |   u_chan3   | h
   |   w x h       |  |               |  |               |  |             |
   +---------------+--+---------------+--+---------------+--+-------------+
   west: smp_*, res* (strip height)              east: rdo_* (strip height)

With partition width w and height h, and margin m = 10 um, the top measures
W = 4w + 3c + 2m by H = h + s + 2m. With s = 380 um, 2:1 (W = 2H) needs

::

   w = h/2 + (2s + 2m - 3c)/4 = h/2 + 180 um

The partition's core area A is the cell area of the scan-replaced netlist,
with an allowance for the clock tree and repair, plus the two lag memories,
divided by 0.52. The floorplan script solves (w - 2e_x)(h - 2e_y) = A together
with the 2:1 condition, where e_x and e_y are the partition's core margins.
Without the margins, h = sqrt(180^2 + 2A) - 180 um, so an area of 1.4 mm2
gives h = 1,503 um and w = 931 um.

Lag memory A spans most of the partition's width and has a halo and a routing
corridor on each side. That bounds the width from below:

::

   w >= W_mem + 2 (halo + corridor) + 2 e_x = 784.48 + 2 (10 + 60) + 2 e_x um

If the area gives a smaller w, w is held at the bound, h = A/(w - 2e_x) + 2e_y,
and the strip grows so that the top stays 2:1, s = 2w - h + 20 um. The strip
must in any case hold the history macro (219.77 um high), its halo and the
logic band. The measured area and outline of each floorplan run are recorded
in ``runs/``.

Partition
~~~~~~~~~

All partition pins are on the north edge, in flow order from west to east:
samples, configuration strobes, residual and rates, ring in, clock, reset and
scan, ring out, records. From north to south the partition holds the
following bands:

=======================================  ======================================
Band                                     Height
=======================================  ======================================
front end: input registers, NCOs,        about 120 um
rotator, LFSRs, ring node, record FIFO
lag array: rows of eight lags with the   the rest
serpentine replica and token lines, row
banks at each row start, row dump stage
at each row end
dump band: cross-row stage and register  a few rows
lag memory A, R0, pins facing south      118.78 um and halos
RMW channel: read data registers,        80 um or more
adders, address, readout reads
lag memory B, MX, pins facing north,     118.78 um and halo
flush with the south edge
=======================================  ======================================

The corridors beside memory A, about 60 um each, carry the 44-bit dump word
down on one side and the record words up on the other. Halos are 10 um and
are set in the floorplan script.

Power grid
----------

The partition has Metal1 rails, Metal5 horizontal straps that also cross the
memories' Metal4 supply pins, and TopMetal1 vertical straps, which are its
supply pins. The top has the same structure below TopMetal1 for its own cells
and the history macros, and TopMetal2 horizontal straps over the whole die,
joined to every partition's TopMetal1 straps. Where a TopMetal2 strap is wider
than 5 um, its neighbour stands at least 5 um away (TM2.bR), in straps and
rings alike.

The specification's static IR drop of 3% per rail is shared between the
levels, because their drops add. Each partition is allowed 1.5% per rail from
its TopMetal1 pins, and the top 1.5% per rail from its TopMetal2 straps to
the partition pins and its own cells.

Timing plan
-----------

Every figure is at the slow corner (1.08 V, 125 C), 8.51 ns, with 0.25 ns
setup uncertainty and 5% OCV. Hold is also checked at the fast corner with
50 ps uncertainty.

==========================================  ==========================================
Path                                        Plan
==========================================  ==========================================
residual input, 5.5 ns outside              2.8 ns inside: input buffer and a flop
                                            beside the pin
sample input, 3.4 ns outside                flop beside the pin
lag accumulate loop                         22-bit adder of 2-input gates, under 4.5 ns
sample broadcast to 128 accumulators        register tree, one bank per row
dump, 64 to 1                               two registered AND-OR stages
history read, up to 6.9 ns                  early memory clock, read data registered
clock-to-output                             at the macro
model forward differences, over 48 bits     once per tick, registered slices of 32 bits
                                            or fewer, no multicycle exception
readout out 4.3 ns, ready in 4.3 ns         output buffer registers beside the east
                                            pins
ring, 10 ns in and out (25 ns period)       flops beside the north pins
crossings between ``clk`` and ``ring_clk``  maximum delay of 8.51 ns, no false path
==========================================  ==========================================

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input and output is registered at its edge, and the strip
registers them again on the top's side. The budgets below give the strip its
share. They are kept in the partition's own sign-off configuration. The top's
tree counts each partition's insertion delay from its Liberty view.

==============  =============================  ===============================
Clock           Inputs arrive by               Outputs leave by
==============  =============================  ===============================
``clk``         half the period (4.26 ns)      40% of the period (3.40 ns)
``ring_clk``    half the period (12.5 ns)      40% of the period (10.0 ns)
==============  =============================  ===============================

Sizing
------

The cell counts are estimates until the first synthesis.

======================================================  =====================
Unit                                                    Cells at LAGS = 64
======================================================  =====================
lag array, at least 285 per lag (44 scan flops, 132     18,400 or more
adder cells because the kit has no full-adder cell, 44
clear gates, 44 dump gates, negate and gating)
front end, code, ring node, RMW, readout                3,000
partition                                               21,400 or more
top: model 4,500, ring node and shadows 2,000,          11,000
histories 1,600, transport 1,500, readout 1,200
======================================================  =====================

The partition is planned at about 17,000 cells. Cells are counted at the first
synthesis, without buffers and ties, and checked again at the first
placement. LAGS is then set within 48 to 64 to come nearest 17,000, and the
count and the choice are recorded in ``runs/``. LAGS is a multiple of eight,
so the array keeps whole rows. It never exceeds 64, because eight slots of
LAGS/2 words must fit in each 256-word memory. If the count is still off
17,000 with LAGS at a bound, the planned size is corrected here, and nothing
is padded or cut.

Partition utilization is (standard-cell area + macro area) / core area on the
routed partition. The two lag memories take 0.19 mm2. With 0.50 to 0.55 mm2
of cells after the tree and repair, the core at 52% is about 1.3 to 1.45 mm2.

Verification
------------

A bit-accurate Python reference model (``model/olc_model.py``) is written from
the interface specification before the RTL. It produces the expected records
for any stimulus, ring writes and commit arrival times. The self-checking
testbench of ``olc_top`` is written from the specification with its own
checker, and it tests the partitions where they stand. Its epochs are short
(about 1,000 cycles), and some runs use one-epoch slots. The runs take at
most 40 s together.

============================  ===========================================================
Run                           Contents
============================  ===========================================================
``+test=workload``            sustained traffic on all four channels with random
                              ``rdo_ready``, every record checked. It prints
                              ``FIGURE sample_rate_msps X``, the accepted samples per
                              microsecond at the bench's clock period, which must be
                              117.5 or more.
``+test=replay``              the reference model's vectors from ``tests/cases/replay/``,
                              every record word compared
``+test=delays``              residual delays 0, 1, 2 and 510, changes by commit,
                              residual gaps
``+test=slots``               one-epoch slots with lags 0 and 1 checked, slot lengths,
                              a short slot closed by a load, overrun
``+test=epochs``              strobes under 512 cycles apart (ignored and counted), an
                              interval over 131,072 cycles (flag), sample gaps
``+test=ring``                register access on every node with distinct values,
                              broadcast writes, unmapped addresses, partial frames
``+test=commit``              enable, disable and commits in mid-traffic at every phase
                              of a sweep, late, replaced and dropped commits,
                              coefficient writes between a commit and its epoch, a code
                              phase load with the correlation peak on the expected
                              lag, a commit seen by the top but not by a channel
``+test=backpressure``        long and random ``rdo_ready`` stalls, every record checked
                              for length, framing and content
``+test=reset_clk``           ``rst_n`` alone at its minimum length in mid-traffic, from
                              a random start, with an access in the first accepted
                              cycle
``+test=reset_ring``          ``ring_rst_n`` alone at its minimum length in mid-traffic
                              and in each cycle of a ring-to-clk transfer, after odd and
                              even transfer counts, with a frame in the first accepted
                              cycle
``+test=reset_both``          both resets together at minimum length from a random start
                              state, and each alone in each cycle of a transfer
============================  ===========================================================

The model's dynamics check covers the error bounds of the model, and the
installed ``signoff`` command covers the testbench on RTL and netlists,
coverage, mutants, equivalence, crossings, timing, physical checks and IR
drop at each level. The project's own scripts cover the rest:

============================  ===========================================================
Script                        Checks
============================  ===========================================================
scan shift simulation         a pattern shifted through every chain of each level
four-state simulation         no control output unknown after reset (Icarus)
flat timing                   paths across the partition boundary in the assembled design
cell audit                    no unapproved cell in any netlist, per level and assembled
target checks                 utilization, outline and 2:1, channels and margins,
                              keep-outs, pin sides, macro orientation, chains, routing
                              layers, hold-buffer share, TopMetal2 spacing
============================  ===========================================================

Each finding of the plan's review has a run or check, listed in the design
review table.
