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
                                                commit, strip stages, receive FIFOs,
                                                arbiter and output buffer, ring node 0,
                                                reset synchronizers
==============  ==============================  =========================================

``LAGS`` is 48, set at the first synthesis (see Sizing). Memories, clock
gates and synchronizers sit behind wrapper modules (``olc_lag_mem``,
``olc_hist_mem``, ``olc_clock_gate``, ``olc_sync`` and ``olc_reset_sync``),
and every crossing between the clocks uses ``olc_xfer``.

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
2      residual register (last valid   top, beside the history macro
       value), history write data
3      history write                   history macro, port A
4      history read of that address    history macro, port B
5      read data register              top, beside the macro
6      partition input register        partition, north edge
7      phase adder register (angle)    partition front end
=====  ==============================  ==================================

The history is written every cycle at an address that increments every cycle.
The read address is the write address minus D + 1, modulo 512, so a nonzero
delay D adds exactly D cycles and the latency is otherwise the same for every
D. D = 511 would read the address being written in the same cycle, which the
memory does not define, so D stops at 510. The load epoch's own sample
already uses the new D. Until the history is filled as the interface
specification, section Residual history, defines it, the replayed residual is
forced to zero and ``res_valid`` is 0.

Sample path
~~~~~~~~~~~

The sample path is matched to the residual path. Sample n and its epoch
strobe pass five registers in the top: the capture register (stage 1), the
three registers of the sample pipe (stages 2 to 4) and the strip stage beside
each partition (stage 5). The partition input register is stage 6, and a
sample register beside the phase adder is stage 7, so sample n enters the
rotator together with the angle of theta(n), which includes the residual that
arrived in cycle n - D.

The epoch filter and the commit's load decision act on the captured strobe in
stage 1. The accepted epoch and ``cfg_load`` therefore enter the sample pipe
with their sample at stage 2 and reach the partition input register with it
at stage 6. The histories and the models take the load from the pipe's first
register (stage 2). ``cfg_stage`` passes the same four top registers (the
pipe and the strip stage) before the partition input register. Every channel
sees the samples with the same latency, because the strip has the same number
of stages to every partition.

If you change a stage count on either path, change the other to match and
keep the residual path at 8 cycles or fewer.

Partition pipeline
~~~~~~~~~~~~~~~~~~

A sample takes four cycles from the partition's ports to the back end: the
input register (cycle 6), the angle and the code state (7), the rotator's
coefficients (8) and the rotated output (9). The table gives the cycle at
which each step holds the values of sample n, or of the dump of lag k, where
lag k holds the epoch token of sample n_e in cycle T_k = 12 + k.

====  ================================================  =======  ========================
Step  Unit                                              Stages   Cycle
====  ================================================  =======  ========================
1     input registers, no logic before them             1        6
2     carrier NCO and phase adder (angle register),     1        7
      code NCO and LFSR states
3     rotator coefficients, registered with the sample  1        8
4     rotator products and rounding (rotated output)    1        9
5     back-end input register, a gap as a zero sample   1        10
6     broadcast root register (sample, chip, token)     1        11
7     row bank, one per row of eight lags               1        12
8     replica line, one register per lag                1/lag    lag k holds c(n-k) at 12
9     epoch token line beside the replica line          1/lag    T_k = 12 + k
10    lag accumulate (one-cycle loop)                   1        13
11    dump: row stage, cross-row stage                  2        T_k + 1, T_k + 2
12    RMW: read on the pins, read data register, sum             T_k to T_k + 3
      and write on the pins
13    slot release with the last lag's write                     T_0 + LAGS + 2
14    ring node (``ring_clk``)                          2        every byte
====  ================================================  =======  ========================

The carrier phase adds ``car_rate`` every cycle, and the phase adder forms
theta = p[39:16] + ``res_data``, modulo 2^24, of which the angle register
keeps theta[23:19]. At ``cfg_load`` the NCO phase is loaded from the pending
set. The code NCO adds ``code_rate`` every cycle, and its carry steps both
LFSRs after the sample. The LFSR registers hold the states of sample n in
cycle 7, and two more registers bring the chip to the rotated output. At
``cfg_load`` the code NCO phase, both LFSR states and the chip index load
from the pending set.

Rotator
~~~~~~~

The angle selects C and S from a 32-entry table, with the values given in the
interface specification, section Rotator. The table output is registered
beside the sample in cycle 8, with -S kept as a third coefficient for the Q
output. Each product of a 4-bit sample and a 6-bit coefficient uses radix-4
Booth recoding, as in the multiplier of Park and Moon, "A Study on the Design
of 2-Dimension Convolution with Systolic Array", section III. The sample gives
two digits in -2 to 2, so a product is the sum of two selected multiples of
the coefficient, the second shifted left by two bits. The two products of
each output and the rounding offset of 8 are summed, and bits 8 to 4 of the
sum are registered as I' and Q' in cycle 9. The rotator thus has three
register stages, counting the angle register.

With 4-bit samples and this table the result lies within -14 to 15, so the
saturation to -15 to 15 that the interface specification gives never acts
and is not built.

Lag array
---------

The array follows the systolic convolver of Park and Moon, "A Study on the
Design of 2-Dimension Convolution with Systolic Array", section II, in which
data shifts from cell to cell while each cell accumulates. Here the code
replica and the epoch token shift through the lags, and the rotated sample is
broadcast. Lag k sees the chip of k cycles earlier.

The rotated sample enters the back end's input register, where a gap becomes
a zero sample, and then one root register, which feeds one register bank at
the start of each row of eight lags, so that no net drives more than one row.
The chip and the token are registered at the root with the sample. The
replica line and the token line run in a serpentine through the rows, one
register per lag.

Lag k computes, for I and likewise for Q::

   acc_I <= (token ? 0 : acc_I) + (code ? -sI : sI)

in 22-bit two's complement, where sI is zero for a gap. The token clears the
sum as the interval's first sample enters, and the value before the clear
(the pre-dump value) is the closing interval's sum. I' and Q' are bounded at
15, so an interval of N samples sums to at most 15 N in magnitude. 131,072
products sum to at most 1,966,080, below the 22-bit limit of 2,097,151, and
overflow is impossible up to 139,810 samples. An interval of more than
131,072 cycles sets a status flag (see Epochs).

Lag adder
~~~~~~~~~

The accumulate is a one-cycle loop through a 22-bit adder with a 5-bit
addend. The addend is the sample, complemented where the chip is 1, with a
carry in of 1 in that case, so the negation costs no adder of its own. A gap
is a zero sample, and its complement plus one is zero again. The low 5 bits
are added in a ripple-carry adder. The addend's upper 17 bits all equal its
sign, so the upper 17 bits of the sum move only by the carry out of the low
part minus that sign, that is by -1, 0 or +1. An increment flips every bit up
to and including the lowest zero, and a decrement is an increment of the
complement. The upper bits, XORed with the sign, therefore feed one all-ones
prefix that serves both. The prefix ripples inside blocks of four bits and
across the blocks. The token clears the accumulator at the adder's input.
Each adder maps to 104 cells at synthesis.

Dump and sweep
~~~~~~~~~~~~~~

The dump mux selects the pre-dump value of the lag that holds the token. The
token is the select of a one-hot AND-OR over the 44 bits (22 I, 22 Q). A row
stage at each row's end combines eight lags and is registered (264 bits in
all at LAGS = 48), and a cross-row stage in the dump band combines the rows
and is registered again. Only 44 bits then go down to the RMW channel. At most
one lag dumps per cycle, because accepted epochs are at least 512 cycles apart
and a sweep takes LAGS + 6 cycles from the back end's inputs (cycle 9) to the
last write (cycle LAGS + 14).

How a sweep is stored is decided once, at its epoch, and held in one sweep
register per partition instead of travelling with the token. The slot
controller takes the accepted epoch at the back end's input register (cycle
10) and loads the sweep register in cycle 11 with the store bit, the number
of the closing slot and the first-interval bit. The RMW reads that register
for every lag of the sweep. This is safe because sweeps never overlap. A
sweep uses the register from cycle 11 until its last lag is summed in cycle
LAGS + 13, and the next accepted epoch reloads it at least 512 cycles later.

At a load epoch the register is set from the slot state before the load, so
the closing interval goes into the slot it belongs to, and every lag of one
sweep is handled alike. The sweep at epoch e holds the interval that ends at
e. The first sweep after a channel starts has the store bit at 0 and only
clears the lags.

Lag memories
------------

Each partition has two 256x64 single-port memories, A and B. Lag k of slot j
is stored in memory k mod 2 at address ``j*(LAGS/2) + k/2``, as one word
{I[31:0], Q[31:0]}. LAGS must be even, and eight slots fit in 256 words only
while LAGS is 64 or less.

A dump is a read-modify-write (RMW). The RMW issues lag k's read k cycles
after the sweep starts, so that the read data meets the dump at the adder:

=========  ==================================================================
Cycle      Step
=========  ==================================================================
T_k - 1    read of lag k issued
T_k        read address on the memory pins, taken at the end of the cycle
T_k + 1    read data at the memory output
T_k + 2    read data registered beside the macro, added to lag k's word from
           the cross-row dump register
T_k + 3    32-bit sum registered (the sign-extended dump alone in the slot's
           first interval) and the write on the memory pins
=========  ==================================================================

One dump per cycle needs two memory accesses per cycle, one read and one
write. Lag k reads memory k mod 2 in cycle T_k and writes it in T_k + 3.
Because the write follows the read by an odd number of cycles, each memory
reads in one parity of cycle and writes in the other, so two single-port
memories carry one dump per cycle with no conflict. From T_0 + 3 to
T_(LAGS-1) both memories are busy in every cycle, and the readout takes the
free cycles between sweeps.

A slot's 32-bit sums cannot overflow. 1,024 intervals of 131,072 products
bounded at 15 sum to at most 2,013,265,920, below 2^31.

Slots and readout
-----------------

The slot rules are those of the interface specification, section Slots.
Enable, disable and slot length change only at a load epoch. A load epoch of
a running channel closes the open slot with the intervals it holds, flags it
short and reads it out, also on a disable.

A slot is released for readout with the last lag's write of its last sweep.
That write is on the memory pins in cycle T_0 + LAGS + 2, which is cycle
LAGS + 14 (62 at LAGS = 48), and the memory takes it at the end of that cycle.
The release flag is registered in the same cycle, so the readout's first read
of the slot reaches the memory pins one cycle later at the earliest. A slot is
never released at the strobe, because with one-epoch slots the first lags
would then be read before they are written.

The readout engine sends the released slots as records, in the order of their
release. It sends the header, built from the slot table, once the previous
record's reads have landed, and then reads the LAGS words in lag order. Each
read uses a cycle in which the RMW leaves that memory free, because the RMW
always wins. No record FIFO sits between the memories and ``rd_*``. A read is
registered onto the memory pins, and its word reaches the ``rd_*`` output
register exactly three cycles later (memory output, read data register,
output register), so the words leave in the order of their reads. A slot is
reused only after its last word has reached ``rd_*``.

Credit link
~~~~~~~~~~~

A partition sends a word only against a credit. It starts with 8 credits
after reset, the depth of the top's receive FIFO for that channel, and each
``rd_credit`` pulse returns one. The partition takes a credit when it commits
to a word, which is when it sends the header or issues a lag read. It never
holds more credits than the FIFO has free entries, so a word is never lost or
repeated, and the FIFO keeps no full flag.

The receive FIFO keeps its 8 entries of 65 bits and adds a head register of
65 bits with a valid bit. The head register is loaded from the entry at the
read pointer whenever an entry holds a word and the head register is empty or
being popped. The arbiter sees only the head register (``not_empty``, the head
word and its ``rd_last`` bit), and the top returns the credit when a word
moves from an entry into the head register, since that frees the entry. Every
word in the entries therefore stands for a credit that the partition has
spent and not had back, so the entries never hold more than 8 words and a
write never meets an unread entry. The head register adds one word of room
beyond the 8 credits.

The head register cuts the readout path in two. The read mux stays beside the
entries, which the placer puts near the strip register that writes them, and
the long wire along the strip to the arbiter and the output buffer at the east
end lies on one side of the head register or the other, wherever the placer
puts it, with a whole cycle of its own. In run readout-1 the head register of
``u_rx_fifo0`` sat beside the arbiter, so the wire ended at it.

With the arbiter popping every word in its first cycle in the head register,
a credit comes back through the following registers:

==========================================  =========  ======  ========
Register                                    Level      Header  Lag word
==========================================  =========  ======  ========
read on the memory pins, memory output,     partition          1 to 3
read data register
output register (``rd_*``)                  partition  1       4
strip register toward the FIFO              top        2       5
receive FIFO entry, moved into the head     top        3       6
register in its first cycle
head register and the credit register       top        4       7
strip register toward the partition         top        5       8
input register (``rd_credit``)              partition  6       9
credit counter                              partition  7       10
==========================================  =========  ======  ========

The loop is therefore 7 cycles for a header and 10 for a lag word, whose
credit is taken at its read. The 8 entries exceed the header's loop. During
the lag words a channel sends 8 words in every 10 cycles, so a record of
LAGS + 1 words leaves in 62 cycles at LAGS = 48 when the memories are free.
Four such records leave in about 250 cycles, well within the 512 cycles that
separate accepted epochs, so the readout keeps up with one-epoch slots on
every channel while ``rdo_ready`` stays high.

The arbiter passes whole records, framed by ``rd_last``, in the round-robin
order of the interface specification, section Readout, into a two-entry
output buffer on ``rdo_*``. A word held in an entry in cycle t is in the head
register in cycle t + 1 at the earliest and on ``rdo_*`` in cycle t + 2.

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

The 12 cycles are derived as follows. The top node takes the frame's write in
``ring_clk`` cycle X. ``u_chan3`` takes it 8 cycles later, since every node
adds two, and toggles its request one cycle after that, at X + 9. The top's
request toggles at X + 13, after the 12 cycles of wait and its request
register. Both transfers pass the same kind of crossing, whose latency varies
by up to two ``clk`` cycles with the synchronizers' phase, and the four
``ring_clk`` cycles between the two requests cover that spread only while a
``ring_clk`` cycle is no shorter than a ``clk`` cycle. This is why
``ring_clk`` must be no faster than ``clk``. The top then holds the arrived
commit in one register, and ``cfg_stage`` passes four top registers and the
partition input register before a channel acts on it, so a channel's staged
set may arrive up to five ``clk`` cycles after the top's commit and is still
taken.

The top's transfer and its acknowledge are complete about 26 ``ring_clk``
cycles after a ``COMMIT`` header at most (6 bytes, 12 cycles of wait and one
handshake round trip), within the 32 cycles that must separate two commit
frames.

Open-loop model
---------------

For each channel the top evaluates a carrier rate and a code rate, each a
quadratic in time, by forward differences once per tick::

   r <= r + d
   d <= d + a

and publishes the 40-bit NCO rate (r + 2^27) >> 28. The exact arithmetic is
in the interface specification, section Model. The bias of 2^27 is added once,
when the ring-side hold register copies r at a commit. The running sum then
carries the bias, its top 40 bits are the rounded rate, and the ``clk``
domain needs no rounding adder.

Both additions are bit-serial. In the first 68 cycles of each 1,024-cycle
tick, r and d shift LSB first through one-bit adders, one bit of each per
cycle, while a rotates through its 13 bits and is then sign-extended. Each
cycle reads the old bit of d before the new one replaces it, so r adds the
old d, as the recurrence requires. The running d is kept at 68 bits, because
it can grow past its loaded 37 bits. In the tick's last cycle the rate
register takes the top 40 bits of the sum and holds them for the next tick,
so the model needs no adder wider than one bit and no multicycle exception.

The model sees a load epoch at stage 2. The sum then takes the pending r,
the step takes the pending d, sign-extended, and the tick restarts one cycle
before its publish cycle. The rate register therefore holds the first rate in
stage 5, and the partition input register takes it with the load epoch's
sample in stage 6.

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
``clk`` domain through toggle handshakes in ``olc_xfer``. Status returns the
same way, reloaded whenever its crossing is idle.

Crossings
~~~~~~~~~

The source half of a crossing has a hold register, loaded only when the
crossing runs and is idle, which keeps the data stable until the destination
has taken it. The request toggle passes a two-flop synchronizer and one more
register in the destination domain. A change of it copies the hold register
into a destination register with a one-cycle valid pulse, and the acknowledge
toggle returns the same way. The source is busy from the load until it sees
the acknowledge. Every path between the clocks has a maximum delay of one
``clk`` period (8.51 ns) and no hold check, so the data settles before the
synchronized request can be seen.

Each half also keeps a down flag and an echo flag, which carry the resets
across. A half raises both flags in its own reset. Out of reset, its down
flag stays up until it sees the other half's echo, and its echo follows the
other half's down flag as its synchronizer sees it. A half runs only when it
is out of reset, its own down flag is low, and the other half's down flag and
echo, as synchronized, are both low. While a half does not run, its toggle,
its last-seen value and its toggle synchronizer are held at zero, and it
takes no transfer. A reset of either domain therefore stops both halves,
however short it is compared with the other clock, and both restart only
after the flags have been exchanged.

The toggle synchronizers have one flop more than the flag synchronizers, so
a toggle cleared by a reset is never seen before that reset's down flag. A
reset alone therefore never completes or starts a transfer. A load that the
source takes within a few cycles of the other domain's reset is dropped,
since the destination stops before the request reaches it. The destination
register keeps its last value and is cleared only by its own reset.

The top's commit waits while its crossing is held and is sent when the
crossing runs, so a commit in the first frame after a reset is not lost. A
channel node copies a commit into its hold only while its own crossing is
idle. After ``ring_rst_n`` at 40 MHz the exchange ends at about edge 9 of
``ring_clk``, while the write of the first frame taken (header at edge 3)
reaches ``u_chan0`` at edge 11, so every channel's crossing runs by then. A
commit whose frame passes a channel while ``rst_n`` holds that channel's
crossing reaches the top but not the channel, which then reports a missed
stage (channel ``STATUS`` [1]) when the top stages it.

Resets
~~~~~~

Both resets are synchronous in the logic. ``rst_n`` and ``ring_rst_n`` are
each synchronized in the top by two flops and distributed through one
register at each level. The top registers the synchronizer's output for its
own logic, and each partition registers the same output at its edge, like
every other partition input. All of them therefore leave reset in the same
cycle.

The effects of each reset alone are in the interface specification, section
Resets. Note that after ``ring_rst_n`` alone the ring reads return the
ring-side defaults while the ``clk`` domain keeps its working values.

Reset lengths
~~~~~~~~~~~~~

Let edge 0 be the first rising edge at which a reset pin is sampled high. The
synchronizer takes edges 0 and 1 and the distribution register edge 2, so the
logic of that domain leaves reset at edge 3, and no port accepts a transfer
before that edge.

The crossings set no minimum length. A half needs to see its own reset at one
edge only, and its down flag then holds both halves until the flags have been
exchanged. The length is set inside each domain instead. Every register with
a reset clears at one edge of the distributed reset, and datapath registers
without one are qualified by valid bits that have one. A few control
registers without a reset take their value from one that has a reset, and
are flushed at the next edge: the partition's input registers of the sample
strobes, ``cfg_load``, ``cfg_stage``, ``res_valid`` and ``rd_credit``, and its
ring input register. The distributed reset must therefore be low at two edges
in a row. A pin that is low for L periods is sampled cleanly at L - 1 edges at
least, because only an edge near either end can go metastable, so L = 3
cycles of each clock are enough. Neither length depends on the other clock's
period.

The lag array's token line has no reset either, and a token from before the
reset can finish its sweep. This is harmless, because after ``rst_n`` a
channel stores nothing until a new commit has loaded it.

The interface specification sets 16 ``clk`` cycles for ``rst_n`` and 8
``ring_clk`` cycles for ``ring_rst_n``. Both hold with margin, and the
testbench applies the resets at those lengths.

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
as shadows, pending sets and the model's registers. ``test_mode`` holds every
memory enable low, so shift patterns never touch a memory. In shift mode both
clocks run at 25 MHz with ``scan_en`` and ``test_mode`` at 1.

Top clock tree
--------------

Each clock port on the north edge drives one tree over the top's strip. Its
sinks are the top's own registers (6,090 on ``clk`` and 2,185 on
``ring_clk`` in release 1.2), the clock pins of the clock gates, the four
partitions' clock pins and the history memories' clock pins. The tree step
(``flow/cts.tcl``) builds the tree, holds every stage to the reach and slew
rules below, balances the registers and then hangs the partition and memory
pins on it, each through buffers of its own, at the lead that their timing
asks. The routed ECO rounds balance it once more on the extracted wires.

The tree is built so that the routed wires change little of what the tree
step decided. From the tree step to the routed tree, each gated subtree's
mean arrival should move by at most 0.05 ns against its clock's mean move,
and each partition and memory pin by at most 0.05 ns, and the ECO rounds
should upsize no tree buffer. ``scripts/clock_moves.py`` reports these moves
from the clock maps of the tree, routed and final databases. They are goals,
not checks: release 1.3 moved ``u_model3.u_sum_gate`` by +0.102 ns and
``u_history2``'s ``A_CLK`` by -0.103 ns, and the ECO rounds' balancing on
the extracted wires took those moves back before ``clock_spread`` read the
final layout.

Reach of a stage
~~~~~~~~~~~~~~~~

A stage is a tree cell and the wire that it drives. Every tree buffer drives
loads at most 25 um away (Manhattan, from its pin) for each unit of its
drive strength, so a ``sg13g2_buf_4`` reaches 100 um and a
``sg13g2_buf_16`` 400 um. The tree step upsizes each builder buffer to the
smallest size that reaches its farthest load, and moves loads beyond a
``sg13g2_buf_16``'s reach behind a chain of ``sg13g2_buf_16`` toward their
centre, one for each 400 um. Hang chains to partition and memory pins are
built of ``sg13g2_buf_16`` spaced at most 400 um apart.

The rule is applied before the balancing, and the cells added after it can
break it. The tree step lists the clock nets still beyond their driver's
reach and does not stop on them: 12 to 17 in release 1.3 and its trials,
such as group pads that the slew rule upsized to ``sg13g2_buf_16`` with
registers up to 657 um away, and reach chains whose last load lies up to
453 um from the chain's end.

The rule comes from release 1.2 (run clock-4). Its routed arrivals moved
against the tree step's estimate by 0.097 ns (standard deviation) on the
same cells, and the move followed the longest stage on each register's
path: registers behind stages of 25 to 50 um per unit of drive came
0.056 ns earlier than the mean move, and those behind a stage of over
200 um per unit 0.158 ns later. Every one of the 45 tree buffers that the
ECO rounds upsized for slew drove a stage of 46 to 267 um per unit. A long
stage driven by a small buffer has a slow edge, and its delay is what the
placement estimate misses.

Clusters and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

The builder clusters the registers of large trees into groups of at most 8
behind a ``sg13g2_buf_4``, and clock gate pins into groups of at most 4
within 100 um. It does not cluster small trees, such as a receive FIFO's
banks of 65 registers, so their level buffers may drive registers far
apart. The reach rule bounds these too: in release 1.2 one leaf of
``u_rx_fifo0``'s head bank drove two registers 1,000 um apart, which
arrived 0.28 ns apart, and the tree step now moves the far one behind a
chain of its own, which the balancing then times. A trial that also split
every leaf wider than 100 um added 873 leaf buffers and 944 pads to the
``clk`` tree, and was not kept (run clock-5).

Each clock gate is placed by the placer near the registers that it gates,
and the builder gives each gate a subtree of its own. Gates are not cloned
in release 1.3. The widest gate, ``u_regs.u_hold_gate``, spans 2.85 mm of
the strip with 980 registers, and its subtree reaches every register
through stages held to the reach rule.

Layers and wire model
~~~~~~~~~~~~~~~~~~~~~

The clock's trunk nets, those that reach no register or macro clock pin,
route on Metal4 (vertical) and Metal5 (horizontal). The router keeps a net
that reaches a register or macro clock pin on the signal layers (Metal2 to
TopMetal1), and the cluster diameter keeps those nets short. The tree step
estimates every clock wire with the two layers' values as the flow's
extraction gives them, horizontal and vertical apart, and scales the
capacitance by the corner's factor as the extracted files do (1.12 at slow,
0.88 at fast). The values were fitted to the nets of release 1.2's routed
top that lie more than 85% on one layer (run clock-4, ``scripts/wire_fit.py``).
They are set in the top's configuration (``clock_wire_rc``) and must be
fitted again when the extraction rules change.

===========  ==========  ==============  ===================
Direction    Layer       Resistance      Capacitance
===========  ==========  ==============  ===================
horizontal   Metal5      0.55 ohm/um     0.20 fF/um
vertical     Metal4      0.84 ohm/um     0.14 fF/um
===========  ==========  ==============  ===================

The values set the mean insertion delay, not the spread: in run clock-4
the routed tree estimated with Metal4's values for every wire, with the
layers as routed, or with the fitted values moved by 0.097, 0.086 and
0.103 ns against the extracted arrivals.

Slew rule
~~~~~~~~~

Every load of a clock net stays within 0.14 ns of slew at the slow corner
on the tree step's estimate. The routed ECO holds the same loads to
0.16 ns on the extracted wires (see Memory clocks below), so the tree step
keeps 0.02 ns in hand. The rule is met by upsizing the net's driver, or,
for a register that is still over it, by a buffer beside the register. The
tree step applies it after the reach rule and before the balancing, so that
the balancing times the final sizes. It then upsizes any pad that breaks
it and balances once more, and upsizes any hang buffer that breaks it. It
adds no buffer beside a register after the balancing, since that register
would then come one stage late. Every repair of loads keeps 12% of each driver's load limit free.

A clock gate's output is the exception. The only gate on the cell list is
``sg13g2_slgcp_1``, which cannot be upsized, and its loads are buffers, so
neither remedy applies. Its loads are held to the ECO's 0.16 ns alone: in
release 1.3, 11 of them read over 0.14 ns at the tree step and 8 on the
final layout, the worst at 0.158 ns.

Balancing and the corners
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step times every register at the slow corner and puts small
buffers ahead of each subtree whose registers come early, until they lie in
a 0.15 ns window below the latest. The registers are balanced at slow only.
The hangs, the scan order's fanout repair and the setup and hold repair
come after the balancing and widen the window: the tree step's report
reads 0.20 to 0.23 ns for ``clk`` in release 1.3 and its trials, and the
ECO rounds balance again on the extracted wires.
A partition's clock pin leads the top's registers by the register latency
of the partition's timing view, so that the partition's registers and the
top's see the clock together. Its hang is chosen on both corners, by the
worse of its slow and fast error, because the partition's latency and a
long hang path scale differently from the top's tree: in release 1.2 the
partitions' difference from the top's mean rose by up to 0.11 ns from slow
to fast. A history memory's clock pins lead the registers by 0.50 ns at
slow (see Memory clocks). Every hung pin aims 0.03 ns early, and a late
miss counts three times an early one, because the ECO rounds can delay an
early pin with pads but cannot speed up a late one.

The partition's view scales from slow to fast by 0.443 (``clk``) and 0.453
(``ring_clk``), and the top's tree by about 0.42, so no hang point puts a
partition at the top's mean at both corners. With the early aim and the
weight, the best hang lies about 0.10 ns early at slow and on the mean at
fast, beyond the 0.04 ns tolerance, so each hang keeps the best of its
tries. The ECO rounds then pad each partition pin that is over 0.05 ns
early at slow, which moves it later at fast too. The targets are read on
the final layout at both corners by the own check ``clock_spread`` of
``make signoff``:

==========================================  ============================
Figure                                      Target
==========================================  ============================
``clk`` and ``ring_clk`` register spread,   at most 0.30 ns
slow
partition register mean against the top's,  within 0.10 ns
each clock, slow and fast
history memory clock lead, slow             0.50 ns +/- 0.10
==========================================  ============================

Power of the tree
~~~~~~~~~~~~~~~~~

The clock network draws its power where the clock runs all the time: the
trunk from each port, the leaves of the ungated registers, the wires, and
every cell that sits ahead of a clock gate. A gated bank loads rarely, so the
cells behind its gate draw little under the workload. In release 1.3 the
network drew 12.10 mW at typical with sign-off's workload (run power-1):

==================================  =======  ========  ==================
Role                                Cells    Power     ``clk`` delay, slow
==================================  =======  ========  ==================
trunk                               163      2.24 mW   1.02 ns
builder delay buffers               162      2.01 mW   0.50 ns
balance pads                        397      0.88 mW   0.38 ns
reach chains                        62       0.91 mW   0.15 ns
hang chains                         50       0.75 mW   none
clock gates and gated subtrees      583      0.24 mW   0.50 ns
leaf drivers                        1,642    2.03 mW   0.16 ns
dummy loads of the builder          569      0.23 mW   none
wire                                         2.82 mW   0.23 ns
==================================  =======  ========  ==================

The delay that every register of a clock shares is the latency of its
latest subtree, in release 1.3 the gated banks behind a gate and a subtree
of three levels. Every other subtree is brought up to it, and the delay is
placed where the tree is still one net for the registers that need it. The
builder's delay buffers sit on the trunk ahead of the subtree that they
delay (``ring_clk`` has one chain of 20 in front of the root of its
ungated registers), and the balancing's pads sit at the highest cell whose
whole subtree is early. Neither adds delay at a leaf unless that leaf alone
comes early.

The builder makes every delay buffer a ``sg13g2_buf_16``, its root buffer,
even where it drives only the next one beside it. Such a stage gives about
the same delay as a ``sg13g2_buf_2`` stage (the 20-member ``ring_clk``
chain: 0.098 ns a stage, and 0.110 ns rebuilt from 18 ``sg13g2_buf_2``),
and far more power: in the tree step's estimate of run power-1 (trial t3c,
inputs at activity 0.1) a ``sg13g2_buf_16`` delay buffer drew 24 uW and a
``sg13g2_buf_2`` 1.4 uW. The tree step therefore rebuilds each chain of delay buffers before
the reach rule. Each member takes at least the size that its reach asks,
and the chain takes the smallest floor size of ``sg13g2_buf_2``, ``_4`` and
``_8`` at which it can give its old delay again, to within 0.03 ns late,
after members are taken out where the previous member still reaches their
loads. A chain that finds no such floor keeps its ``sg13g2_buf_16``.

The rebuild times each chain to its last member's output, so a chain may
end up to 0.03 ns late at its loads' edge. On release 1.3's placement the
latest register of each clock came 0.020 ns (``clk``) and 0.025 ns
(``ring_clk``) later, which added 38 and 13 pads. Holding every chain to its
old delay at its loads instead kept 28 of 61 chains at ``sg13g2_buf_16``
against 5 with the rule as it stands (a replay on release 1.3's tree step
database), and gave up most of the saving for 0.02 ns of insertion.

A delay that only gated banks need could sit behind their gates, where it
toggles only while a gate is open, and a trial moved it there (run power-1,
trials t5c and t6c). It is not part of the rule. The gate then sees its
clock earlier by the moved delay (up to 0.64 ns on ``clk`` and 1.41 ns on
``ring_clk``), which comes out of its enable's setup slack, and the trial
left ``u_rx_fifo0.u_head_gate``'s enable 0.041 ns short at the tree step.

A hang of a partition or memory pin may start at a node of a rebuilt chain,
since on ``ring_clk`` only the chain's nodes come early enough near the
partitions. Where the node's driver is smaller than ``sg13g2_buf_8``, the
hang starts with a ``sg13g2_buf_2`` beside the node, so that the chain sees
one small input and the hang's ``sg13g2_buf_16`` loads the tap alone. In a
trial without the tap (run power-1), hangs on ``sg13g2_buf_2`` members
slowed the ungated ``ring_clk`` registers and spread them to 0.39 ns.

Each role uses these sizes:

- Trunk and leaf drivers keep the builder's sizes, upsized by the reach and
  slew rules and never downsized. Downsizing every builder buffer to its
  reach (run power-1, attempt 1) cut the estimated power by a quarter but
  made each stage slower, moved the mean insertion up by 0.3 ns, spread
  ``ring_clk`` to 0.42 ns at the tree step and missed setup by 0.44 ns.
- Delay buffers are rebuilt as above, from ``sg13g2_buf_2`` where they
  stand together and from ``sg13g2_buf_8`` or ``sg13g2_buf_16`` where they
  are spaced along the trunk as repeaters.
- Balance pads are ``sg13g2_buf_2``, each driving the next or the cell that
  it delays beside it. A pad that takes the early registers off a cell is
  ``sg13g2_buf_8``, since it drives registers. The slew rule alone upsizes
  a pad.
- Reach and hang chains are ``sg13g2_buf_16`` at most 400 um apart, the
  reach rule at its longest. A chain of ``sg13g2_buf_8`` at 200 um would
  take twice the cells for about the same power and more delay.
- Clock gates are ``sg13g2_slgcp_1``, the only gate on the cell list.

The reach rule and the slew rule stay as in release 1.3. The rebuild sizes
the chains for their reach itself, and the reach rule, which runs after it,
upsizes any member whose loads still lie beyond its reach. The slew rule
then runs before the balancing as before, so the balancing times the final
sizes and the ECO rounds keep 0.02 ns of slew in hand. Uncertainty and
derates are unchanged.

``ring_clk`` runs at 40 MHz, so one of its buffers draws about a third of a
``clk`` buffer of the same size. It is balanced like ``clk`` at slow, and
each partition's ``ring_clk`` pin is hung by the worse of its slow and fast
errors against the top's mean. Its delay chains are the longest of the tree
(20 buffers and 1.97 ns at slow ahead of its ungated registers, and 10 to 13
buffers ahead of its gated banks). They stand in one place, so they are
rebuilt from ``sg13g2_buf_2`` and lose up to three members each.

Memory clocks
-------------

At the slow corner the memories' clock-to-output is 5.2 ns (256x64) and 6.6
to 6.9 ns (512x32 two-port). The worst read path, 6.9 ns with 5% derate,
setup and uncertainty, fits in 8.51 ns without help. Read data is registered
beside the macro with no logic in between.

Memory clock pins are placed on the tree about 0.5 ns ahead of the register
leaves at the slow corner, which is about 0.2 ns at the fast corner (0.18 to
0.25 ns in release 1.2). The early
clock adds margin to the read paths and halves the hold requirement at the memory
inputs at the slow corner. At clock slews of 0.1 to 0.2 ns the data-in hold is
about 1.0 ns at the slow corner and 0.37 ns at the fast corner. No delay cell
is approved, so hold is repaired with buffers, about two per memory input or
about 750 in all, which is well under the 8% of cell area allowed.

Sign-off holds register clock pins to 150 ps at the typical corner. The
routed ECO holds them to 0.16 ns at the slow corner, where the flow times,
by upsizing the clock buffer, or else by a buffer beside the register; in
run route-3 a pin at 0.214 ns slow read 174 ps typical in sign-off.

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
above each partition. The capture registers, ring node, model, sample pipe,
strip stages, receive FIFOs and arbiter sit in the logic band below the
macros. Data flows west to east along the strip and down into each
partition's north-edge pins, so the channels between partitions carry only
supply and fill.

::

   north: ring_*, clk, rst_n, scan_*, test_mode
   +----------------------------------------------------------------------+
   | [hist0 512x32]      [hist1]             [hist2]           [hist3]    | strip s
   |  capture, ring node, model, strip stages, receive FIFOs  ---------->  |
   +---------------+--+---------------+--+---------------+--+-------------+
   |   u_chan0     |c |   u_chan1     |c |   u_chan2     |c |   u_chan3   | h
   |   w x h       |  |               |  |               |  |             |
   +---------------+--+---------------+--+---------------+--+-------------+
   west: smp_*, res* (strip height)              east: rdo_* (strip height)

With partition width w and height h, and margin m = 10 um, the top measures
W = 4w + 3c + 2m by H = h + s + 2m. The 2:1 condition W = 2H gives

::

   w = h/2 + (2s + 2m - 3c)/4 = h/2 + s/2 - 10 um

The strip's height is derived from the top's own cell area, jointly with the
partition outline, because a strip fixed at 380 um came out at 82.6% placed
utilization of its rows in the first placement. The partition's core holds
its cells and memories at u_p = 52%:

::

   (w - 2e_x)(h - 2e_y) = A_p = (A_c + A_m) / u_p

where A_c is the partition's cell area after scan replacement, tie cells and
an allowance of 18% for the clock tree and repair, A_m is the area of the two
lag memories, and e_x and e_y are the core margins. The strip's rows hold the
top's own cells at u_s = 55%:

::

   R(w, s) = (W - 2x_0)(s + m - y_0 - g) - 4 (W_h + 2g)(H_h + g) >= A_t / u_s

where A_t is the top's own cell area with the same allowances, x_0 and y_0
are the core origin snapped to sites and rows, g = 10 um is the macro halo,
and W_h by H_h is the history macro. The strip's target is a little above the
partition's, because the strip routes on one more layer (TopMetal1), although
it carries every bus between the levels along its length.

The strip and the outline depend on each other through the 2:1 condition,
since a taller strip widens the partitions and with them the strip's rows.
The outline step therefore solves the area equation for h at each s, and
finds the smallest s that meets the row area by bisection. It then holds w to
the bound that lag memory A sets (see Partition), snaps the core to sites and
rows, and widens the partition if the snapped height would squeeze the strip.
If w is held at the bound, h = A_p / (w - 2e_x) + 2e_y and the strip grows to
s = 2w - h + 20 um. The strip must in any case hold the history macro
(219.77 um high), its halo and the logic band.

The outline step gives the following for the synthesized netlists at
LAGS = 48, and the floorplan run in ``runs/`` records the figures:

==============================================  ================================
Quantity                                        Value
==============================================  ================================
partition cells after repair, A_c               603,978 um2
lag memories, A_m                               186,361 um2
partition core at 52%, A_p                      1,519,883 um2
top's own cells after repair, A_t               769,714 um2
strip rows at 55%, A_t / u_s                    1,399,481 um2
history macros and halos                        648,402 um2
strip from the area                             507.7 um
partition from the area                         1,008.4 x 1,529.2 um
width bound                                     935.0 um
partition outline                               1,009.44 x 1,530.90 um (51.9%)
top outline                                     4,117.76 x 2,058.88 um
strip, snapped                                  507.98 um (rows at 54.9%)
==============================================  ================================

RTL freeze and final outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 7fbb584 (the partition registers both resets at
its edge). A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with it. Two have followed. The receive FIFO's
registered head (section Credit link), because release 1.1's worst setup
paths ran from the FIFO's read pointer across the strip to ``rdo_data``
(run readout-1). And the channel node's commit decode, which takes a
``COMMIT`` frame addressed to the top node or broadcast, as the top node's
does (the interface specification, sections Register ring and Commit),
because ``+test=commit`` with a broadcast commit failed without it (release
1.5). Both keep every port of both levels.

The final outline is derived from the routed run route-2, which was built on
the outline above. Its cells grew less than the 18% allowance in the
partition and more in the top:

==============================================  ================  ================
Quantity                                        olc_chan          olc_top
==============================================  ================  ================
cells after scan and ties (synthesis)           511,972 um2       652,300 um2
cells routed, fill excluded (route-2)           574,769 um2       793,065 um2
measured allowance for tree and repair          12.3%             21.6%
==============================================  ================  ================

With these allowances the outline step gives the frozen outline. The flow
settings hold the measured allowances, so ``make`` builds it.

==============================================  ================================
Quantity                                        Value
==============================================  ================================
partition core at 52%, A_p                      1,464,051 um2
strip rows at 55%, A_t / u_s                    1,442,177 um2
partition outline                               998.88 x 1,493.10 um (51.8%)
top outline (2:1)                               4,075.52 x 2,037.76 um
strip, snapped                                  524.66 um (rows at 54.7%)
==============================================  ================================

The route-2 layout itself stands on the earlier outline (partition
1,009.44 x 1,530.90 um, die 4,117.76 x 2,058.88 um), where the routed
partition holds 49.96% against the specification's 52%. Run route-3 is built
on the frozen outline, where the routed partition holds 51.66% and both
levels meet their goals on the die width and height, which both sign-off
configurations hold.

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
rotator, LFSRs, ring node, record
output registers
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

The corridors beside memory A, at least 60 um each, carry the 44-bit dump
word down on one side and the record words up on the other. Halos are 10 um
and are set in the floorplan script. Lag memory A, its halos and corridors
bound the width from below:

::

   w >= W_mem + 2 (halo + corridor) + 2 e_x = 784.48 + 2 (10 + 60) + 2 e_x um

Power grid
----------

The partition has Metal1 rails, Metal5 horizontal straps that also cross the
memories' Metal4 supply pins, and TopMetal1 vertical straps, which are its
supply pins. The top has the same structure below TopMetal1 for its own cells
and the history macros, and TopMetal2 horizontal straps over the whole die,
joined to every partition's TopMetal1 straps. Where a TopMetal2 strap is wider
than 5 um, its neighbour stands at least 5 um away (TM2.bR), in straps and
rings alike.

Each channel between partitions carries a TopMetal1 strap of each supply down
its length, so that the strip's Metal1 to TopMetal1 grid and the partitions'
side of the grid meet inside the die. In run route-3 only the core grid's VDD
strap fell in the channels, and the top's VSS was in two pieces that met only
at the package. The grid stage and the placement stage stop unless both
``check_power_grid`` and the project's trace of the supply shapes find each
supply in one piece.

The specification's static IR drop of 3% per rail is shared between the
levels, because their drops add. Each partition is allowed 1.5% per rail from
its TopMetal1 pins, and the top 1.5% per rail from its TopMetal2 straps to
the partition pins and its own cells.

A partition's abstract carries no antenna values, so before global routing
the top puts a diode beside each partition input pin and beside each top gate
that a partition output drives.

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
lag accumulate loop                         5-bit ripple and 17-bit all-ones prefix
                                            of approved cells, under 4.5 ns
sample broadcast to 96 accumulators         root register, then one bank per row
dump, 48 to 1                               two registered AND-OR stages
rotator                                     table, then Booth products and rounding,
                                            one register stage each
history read, up to 6.9 ns                  early memory clock, read data registered
clock-to-output                             at the macro
model forward differences, 68 bits          bit-serial, one bit per cycle, no
                                            multicycle exception
readout out 4.3 ns, ready in 4.3 ns         output buffer registers beside the east
                                            pins
ring, 10 ns in and out (25 ns period)       flops beside the north pins
crossings between ``clk`` and ``ring_clk``  maximum delay of 8.51 ns, no hold check
==========================================  ==========================================

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input is registered at its edge, every output leaves a
register, and the strip registers them again on the top's side. The budgets
below give the strip its share. They are kept in the partition's own sign-off
configuration. The top's tree counts each partition's insertion delay from
its Liberty view.

The partition's views are written one corner in each session, from the final
extraction at that corner, without the constraints' driving cells (which
would count into every arc) and with the clock ports taken at 0.06 ns. The
top drives each partition clock pin from a buffer of its own beside the pin,
so that the pin's edge stays near the slew the views are taken at. The flat
timing check reads both levels' final netlists and parasitics and judges
what the views leave out.

==============  =============================  ===============================
Clock           Inputs arrive by               Outputs leave by
==============  =============================  ===============================
``clk``         half the period (4.26 ns)      40% of the period (3.40 ns)
``ring_clk``    half the period (12.5 ns)      40% of the period (10.0 ns)
==============  =============================  ===============================

Sizing
------

Cells are counted at synthesis, without buffers and ties, on the RTL at
LAGS = 48.

======================================================  =====================
Unit                                                    Cells
======================================================  =====================
lag array: 48 lags of 254 cells (46 flops and two       15,564
adders of 104 cells), row banks, dump stages
back end besides the lags: RMW, slot controller and     2,628
table, readout
front end: input registers, NCOs, rotator, code         1,922
generator
ring node, registers, configuration sets, crossings     1,793
partition                                               21,907
top: models 4,640, ring registers and hold 4,587,       18,769
receive FIFOs 5,392, histories 1,168, the rest 2,982
======================================================  =====================

The partition was planned at about 17,000 cells and the top at about 11,000.
At the first synthesis, at 64 lags, a lag cost about 386 cells, because the
kit has no full-adder cell and the approved list has no complex gates. The
planned size would then have needed about 26 lags, below the accepted range
of 48 to 64, so LAGS was set to its lower bound of 48. The top's own logic is
led by the receive FIFOs, the ring registers with the commit hold, and the
models. The planned sizes are therefore corrected to the measured ones, about
22,000 cells for the partition and about 17,500 for the top. Nothing was
padded or cut. The run record "First synthesis and the lag count" in
``runs/`` gives the counts and the reasons. The receive FIFO's registered
head later raised the top's count from 17,509 to the 18,769 above and its
synthesized area by 2.5%. Most of the new cells come from the read mux, which
synthesis now builds from AND-OR gates where it used ``mux2_1`` trees.

LAGS is a multiple of eight, so the array keeps whole rows. It never exceeds
64, because eight slots of LAGS/2 words must fit in each 256-word memory.

Partition utilization is (standard-cell area + macro area) / core area on the
routed partition. With 0.60 mm2 of cells after the tree and repair and
0.19 mm2 of memory, the core at 52% is 1.52 mm2.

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
                              lag, a commit seen by the top but not by a channel,
                              a broadcast commit naming two channels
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
