Katahdin-OLC interface
======================

Katahdin-OLC correlates one stream of front-end samples against four reflected
channels. You drive samples and four tracking residuals on the west edge, read
records on the east edge, and program the block over a register ring on the
north edge. This page gives everything that can be seen at the ports. The
pipeline behind it is described in the plan.

Conventions
-----------

``clk`` runs at 117.5 MHz (8.51 ns). Every ``clk`` cycle carries one sample.
Cycle numbers below count rising edges of ``clk``. A value "arrives in cycle
t" when it is sampled by the rising edge t. ``ring_clk`` runs at 40 MHz and is
asynchronous to ``clk``. Its frequency must not exceed that of ``clk``.
``ring_clk`` may stop while both resets are high.
Multi-byte ring values are sent most significant byte first. Every counter
wraps unless its row says that it saturates.

Top ports
---------

=======================  =====  ===========  ==================================================
Port                     Dir    Clock        Meaning
=======================  =====  ===========  ==================================================
``clk``                  in                  sample clock
``rst_n``                in     async        reset of the ``clk`` domain, active low
``smp_data[7:0]``        in     clk          {I[3:0], Q[3:0]}, two's complement
``smp_valid``            in     clk          1 = the sample is present, 0 = gap
``smp_epoch``            in     clk          epoch strobe, marks the first sample of an interval
``resN_data[23:0]``      in     clk          direct residual of channel N, units of 2^-24 cycle
``resN_valid``           in     clk          1 = ``resN_data`` is a new residual
``rdo_data[63:0]``       out    clk          record word
``rdo_valid``            out    clk          word is offered
``rdo_ready``            in     clk          DMA takes the word when both are 1
``ring_clk``             in                  register ring clock
``ring_rst_n``           in     async        reset of the ring domain, active low
``ring_in_data[7:0]``    in     ring_clk     ring byte in
``ring_in_frame``        in     ring_clk     1 on the header byte of a frame
``ring_out_data[7:0]``   out    ring_clk     ring byte out
``ring_out_frame``       out    ring_clk     1 on the header byte of a frame
``scan_en``              in                  scan shift enable
``test_mode``            in                  scan test, holds every memory idle
``scan_in[19:0]``        in                  scan chain inputs
``scan_out[19:0]``       out                 scan chain outputs
=======================  =====  ===========  ==================================================

Chains 0 to 2 of each level are on ``clk`` and chain 3 on ``ring_clk``. Chains
0 to 3 of the top ports belong to the top itself, chains 4k to 4k+3 to
``u_chan(k-1)``, for k = 1 to 4. ``scan_en`` and ``test_mode`` must be 0 in
functional mode.

Timing reference of the port budgets
------------------------------------

The input and output delays that the top's constraints give its ports count
from the mean arrival of the port's clock at the top level's own registers,
and not from the edge at the ``clk`` or ``ring_clk`` pin. An input budget of
5.5 ns on ``resN_data`` therefore means that the residual may change up to
5.5 ns after the clock has reached that mean. Each register's arrival is taken
midway between its early and late value, and the mean covers every register
of the top that the clock reaches. The registers under ``u_chan0`` to
``u_chan3`` and the memories are left out, because the top sees the
partitions and memories as macros. The top register whose rising arrival lies
nearest the mean is the reference pin of every budget on that clock.

``clk`` and ``ring_clk`` each have their own reference. It is found again at
each corner and in each mode, on the routed top with its clock tree and
extracted parasitics, so it moves with every layout. You must launch inputs
and capture outputs against the clock as it arrives at this mean, which is
later than the clock pin by the top's insertion delay.

Flat timing takes the same reference. It reads the partition's netlist and
parasitics under each of the four instances, but keeps the partitions'
registers out of the mean, so every port path is timed against the point
that the top's sign-off uses. It prints the reference and the mean for each
corner, mode and clock, and fails when a budget counts from any other point
(a partition register, the ideal clock edge, or a top register more than
1 ps further from the mean than the nearest one).

The reference register and the mean of each clock at each corner on the
delivered layout are given in one place, the integration notes, section
Clocks, with the mean over every register of the chip beside them.

Partition ports
---------------

The partition ``olc_chan`` is placed four times, as ``u_chan0`` to
``u_chan3``. Its ports carry the same names as the top's where the signal is
the same. Every input is registered at the partition's edge.

=====================  ======  ===========  ==================================================
Port                   Dir     Clock        Meaning
=====================  ======  ===========  ==================================================
``clk``, ``ring_clk``  in                   clocks
``rst_n``              in      clk          reset, synchronized by the top, registered at the edge
``ring_rst_n``         in      ring_clk     ring reset, synchronized by the top, registered at the edge
``chan_id[1:0]``       in      static       channel number, tied in the top
``smp_data[7:0]``      in      clk          sample, delayed by the top
``smp_valid``          in      clk          sample present
``smp_epoch``          in      clk          accepted epoch (the top filters strobes)
``cfg_stage``          in      clk          copy the staged configuration into the pending set
``cfg_load``           in      clk          with ``smp_epoch``: load the pending set at this epoch
``res_data[23:0]``     in      clk          replayed residual, already delayed by D
``res_valid``          in      clk          0 = history not yet filled, residual is zero
``car_rate[39:0]``     in      clk          carrier NCO rate from the model
``code_rate[39:0]``    in      clk          code NCO rate from the model
``rd_data[63:0]``      out     clk          record word
``rd_valid``           out     clk          word sent in this cycle
``rd_last``            out     clk          last word of a record
``rd_credit``          in      clk          one receive FIFO entry was freed
``ring_in_*``          in      ring_clk     ring from the previous node
``ring_out_*``         out     ring_clk     ring to the next node
``scan_*``             in/out               four chains, see above
``test_mode``          in                   scan test
=====================  ======  ===========  ==================================================

A partition sends a word only against a credit. It starts with 8 credits
after reset, which is the depth of the top's receive FIFO for that channel,
and every ``rd_credit`` pulse returns one.

Register ring
-------------

Frames
~~~~~~

A frame is six bytes on consecutive ``ring_clk`` cycles, with
``ring_in_frame`` set on the first:

====  ======================================================================
Byte  Content
====  ======================================================================
0     header: [7:6] operation (00 none, 01 write, 10 read, 11 reserved),
      [5:3] node address, [2] acknowledge (send 0; a node acts on a frame
      whatever this bit holds), [1:0] zero
1     register address
2-5   data, bits 31:24 first
====  ======================================================================

The nodes form a chain: ``ring_in_*`` enters the top's node (address 0), then
``u_chan0`` to ``u_chan3`` (addresses 1 to 4), then ``ring_out_*``. Every node
forwards every byte exactly two ``ring_clk`` cycles later, so a frame leaves
``ring_out_*`` 10 cycles after it enters. Bytes outside a frame are forwarded
unchanged and otherwise ignored.

* A write whose node address matches, or is 7 (broadcast), updates the
  register after byte 5 has arrived. The node sets the acknowledge bit.
* A read whose node address matches replaces bytes 2 to 5 with the register's
  value and sets the acknowledge bit. The value is taken in the cycle when the
  address byte has arrived. Outside a reset and the 16 ``ring_clk`` cycles
  after it, a status register gives a value that the ``clk`` domain held at
  most 10 ``ring_clk`` cycles plus 8 ``clk`` cycles before that cycle. A read
  of address 7 is answered by no node.
* An unmapped address reads as zero. A write to an unmapped or read-only
  register changes nothing but is acknowledged.
* A frame marker before byte 5 of the previous frame ends that frame, which is
  dropped (no write). Operations 00 and 11 are forwarded and ignored.

While the ring logic is in reset, ``ring_out_*`` carry zero with no frame
marker.

Consecutive frames may follow each other with no gap, except that two commit
frames must be at least 32 ``ring_clk`` cycles apart (see Commit). A frame
cut short is no commit frame. A broadcast write reaches every node at its address, so a broadcast write to
0x04 is both a commit and a ``CODE_PHASE`` write.

Top node, address 0
~~~~~~~~~~~~~~~~~~~

=========================  ======  ===================================================
Address                    Access  Content
=========================  ======  ===================================================
0x00 ``ID``                RO      0x4F4C4301
0x01 ``STATUS``            RO      [0] commit pending, [1] commit late, [2] commit
                                   replaced, [3] commit dropped, [4] epoch interval
                                   over 131,072 cycles, [11:8] history filled, one
                                   bit per channel. Bits 1 to 4 are sticky until
                                   ``rst_n``. A commit dropped while ``rst_n`` is
                                   low sets bit 3 when the reset ends. At a load,
                                   bits [11:8] follow bit 0 within 8 ``clk``
                                   cycles.
0x02 ``EPOCH_COUNT``       RO      accepted epochs since ``rst_n``, 32 bits
0x03 ``EPOCH_IGNORED``     RO      [15:0] strobes ignored, saturating
0x04 ``COMMIT``            RW      [31:28] channel mask (bit c names channel c),
                                   [27:0] target epoch number
0x10 + 16c + k             RW      model and delay of channel c, see below
=========================  ======  ===================================================

Model registers of channel c, at 0x10 + 16c + k. The carrier and the code
each have a rate accumulator r (68 bits), its per-tick step d (37 bits,
signed) and the step's per-tick change a (13 bits, signed), all in units of
2^-68 cycle per sample:

==  =====================  ===========
k   Register               Bits
==  =====================  ===========
0   ``CAR_R0``             r[31:0]
1   ``CAR_R1``             r[63:32]
2   ``CAR_R2``             r[67:64] in [3:0]
3   ``CAR_D0``             d[31:0]
4   ``CAR_D1``             d[36:32] in [4:0]
5   ``CAR_A``              a[12:0]
6   ``CODE_R0``            as k = 0, code
7   ``CODE_R1``            as k = 1, code
8   ``CODE_R2``            as k = 2, code
9   ``CODE_D0``            as k = 3, code
10  ``CODE_D1``            as k = 4, code
11  ``CODE_A``             as k = 5, code
12  ``DELAY``              D[8:0], reflected-minus-direct delay in cycles
==  =====================  ===========

A ``DELAY`` write of any value above 510 is stored as 510. Reads return the values written
(the ring-side shadows), not the running model.

Channel node, address c + 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ======  ==========================================================
Address              Access  Content
===================  ======  ==========================================================
0x00 ``ID``          RO      [7:0] LAGS, [9:8] ``chan_id``
0x01 ``CTRL``        RW      [0] enable
0x02 ``SLOT_LEN``    RW      [10:0] epochs per slot, 1 to 1024 (bits 31:11 are
                             ignored, then 0 is stored as 1 and above 1024 as
                             1024)
0x03 ``CAR_PHASE``   RW      carrier NCO phase [39:8] at load, [7:0] load as 0
0x04 ``CODE_PHASE``  RW      code NCO phase [39:8] at load, [7:0] load as 0
0x05 ``G1_STATE``    RW      [9:0] first LFSR state at load
0x06 ``G2_STATE``    RW      [9:0] second LFSR state at load
0x07 ``G1_INIT``     RW      [9:0] first LFSR state at each code wrap
0x08 ``G2_INIT``     RW      [9:0] second LFSR state at each code wrap
0x09 ``G1_TAPS``     RW      [9:0] first LFSR feedback taps
0x0A ``G2_TAPS``     RW      [9:0] second LFSR feedback taps
0x0B ``CODE_LEN``    RW      [9:0] chips per code period, 1 to 1023 (bits 31:10 are
                             ignored, then 0 is stored as 1)
0x0C ``CHIP_INDEX``  RW      [9:0] chip index at load
0x10 ``STATUS``      RO      [0] running, [1] stage missed (sticky), [2] residual
                             invalid inside an open slot (sticky), [31:16]
                             overruns, saturating
0x11 ``RECORDS``     RO      [15:0] records whose last word has left the partition
                             (``rd_last``), since ``rst_n``
===================  ======  ==========================================================

Every RW register of both node types is a shadow. It takes effect only when a
commit that names its channel loads at its target epoch. After ``ring_rst_n``
alone, every shadow reads its reset value (zero, except ``SLOT_LEN`` and
``CODE_LEN``, which read 1), and the status registers (``STATUS``,
``EPOCH_COUNT``, ``EPOCH_IGNORED`` and the channels' ``STATUS`` and
``RECORDS``) read zero until the first status transfer after the reset, at
most 16 ``ring_clk`` cycles after it ends. The ``clk`` domain keeps its
working configuration and goes on correlating.

Commit
~~~~~~

You write the shadows of the channels that you want to change, then write
``COMMIT`` with a channel mask and a target epoch number. The named channels
load the whole committed set together, at the accepted epoch whose number is
the target. The committed set of channel c is its channel node's registers
0x01 to 0x0C and its model and ``DELAY`` registers in the top node.

1. Each channel node whose bit is set copies its shadows into a hold register
   when the ``COMMIT`` frame passes it. The top node does the same for the
   model and delay shadows when it takes the frame. Later writes to the
   shadows do not reach this commit. A broadcast ``COMMIT`` frame also writes
   ``CODE_PHASE``, and the hold keeps the ``CODE_PHASE`` from before the
   frame.
2. The top starts its own transfer to the ``clk`` domain 12 ``ring_clk``
   cycles after the frame, so that the channels' sets have arrived in the
   ``clk`` domain first.
3. When the commit arrives in the ``clk`` domain, it is accepted if its target
   is ahead of the epoch count, that is if (target - EPOCH_COUNT) mod 2^28 lies
   in 1 to 2^27 - 1. Otherwise it is rejected and ``STATUS`` [1] (late) is
   set. An accepted commit replaces a pending one, and in that case sets
   ``STATUS`` [2] (replaced). A commit with an empty mask is accepted and
   loads nothing. The top pulses ``cfg_stage`` to the named channels, which
   copy their staged set into their pending set, and ``STATUS`` [0] is set.
4. At the accepted epoch whose number equals the target, the top's model loads
   the pending coefficients and delays of the named channels, and each named
   channel loads its pending set with that epoch (``cfg_load``). ``STATUS``
   [0] then clears.

A commit frame that arrives while the previous commit is still being
transferred is ignored and sets ``STATUS`` [3] (dropped). A channel that
receives ``cfg_stage`` without a new staged set sets its own ``STATUS`` [1]
(stage missed) and keeps its pending set.

Channel function
----------------

The following rules define the record contents bit for bit. Let sample n be
the sample that arrives in cycle n, and let epoch e be accepted at sample n_e.

Epoch filter
~~~~~~~~~~~~

The first strobe after ``rst_n`` is accepted. A strobe less than 512 cycles
after the previous accepted one is ignored and counted in
``EPOCH_IGNORED``. An interval longer than 131,072 cycles between accepted
strobes sets ``STATUS`` [4] when the strobe that ends it is accepted. ``EPOCH_COUNT`` counts accepted strobes, so the
first accepted epoch has number 1.

Residual history
~~~~~~~~~~~~~~~~

Residual r(t) is the last ``resN_data`` that arrived with ``resN_valid`` = 1
up to and including cycle t (zero before the first since ``rst_n``). Sample n is rotated by the
phase that includes r(n - D). While fewer than D + 1 cycles have passed since
the ``clk`` domain left reset, the replayed residual is zero and the channel
reports ``res_valid`` = 0. ``STATUS`` [11:8] show which histories are filled.

Model
~~~~~

At a load epoch with sample n_L, the loaded r, d and a of a rate give
r_0 = r, d_0 = d, then r_(j+1) = r_j + d_j and d_(j+1) = d_j + a, with d and a
sign-extended to 68 bits and sums taken modulo 2^68. Sample n, for
n_L + 1024 j <= n < n_L + 1024 (j + 1), uses the rate
(r_j + 2^27) >> 28, modulo 2^40. Before the first load both rates are zero.

Carrier
~~~~~~~

The carrier phase p is 40 bits. At a load epoch p(n_L) = ``CAR_PHASE`` << 8,
and p(n + 1) = p(n) + carrier rate(n) modulo 2^40. The rotation angle is
theta(n) = p(n)[39:16] + r(n - D), modulo 2^24.

Rotator
~~~~~~~

With i = theta[23:19], C = round(21 cos(2 pi (i + 0.5) / 32)) and
S = round(21 sin(2 pi (i + 0.5) / 32)), the rotated sample is

* I' = sat(floor((I C + Q S + 8) / 16))
* Q' = sat(floor((Q C - I S + 8) / 16))

where sat limits to -15 to 15 and round is to the nearest integer (no table
entry falls on a half).

Code
~~~~

Each LFSR is a 10-bit Fibonacci register with output bit [9]. Its feedback is
the parity of state AND taps, shifted in at bit 0. The chip is
G1[9] XOR G2[9]. The code phase q is 40 bits. At a load epoch q(n_L) =
``CODE_PHASE`` << 8, the states are ``G1_STATE`` and ``G2_STATE`` and the chip
index is ``CHIP_INDEX``. After each sample, q advances by the code rate, and a
carry out of bit 39 steps the code: if the chip index equals ``CODE_LEN`` - 1,
the index becomes 0 and the states load ``G1_INIT`` and ``G2_INIT``, else the
index rises by one and both registers shift. The chip c(n) is taken from the
states in effect for sample n.

Lags
~~~~

Lag k (0 to LAGS - 1) multiplies sample n by chip c(n - k), a chip of 1
meaning -1. Its interval for epoch e covers samples n_e + k to n_(e+1) + k - 1,
so every lag uses exactly the chips c(n_e) to c(n_(e+1) - 1). The lag sums
I' and Q' (negated where the chip is 1, zero where ``smp_valid`` = 0) into
22-bit accumulators. The sweep at epoch e + 1 holds the interval that starts
at epoch e.

Slots
~~~~~

A slot sums ``SLOT_LEN`` intervals of each lag into 32-bit words, in eight
slots numbered 0 to 7 in turn since ``rst_n``. When a channel is enabled at a
load epoch L, the sweep at L stores nothing, and the first slot's first
interval starts at L. A slot closes after its ``SLOT_LEN``-th interval, and the
next slot opens at the same epoch. At a load epoch of a running channel, the
interval that ends there is stored into the open slot, the slot closes with
the intervals it holds, and if the channel stays enabled a new
slot opens at that epoch under the new configuration. A disable closes the
open slot the same way and opens none. A slot closed by a load with fewer than
``SLOT_LEN`` intervals carries the short flag. A load at the epoch where the
slot would close anyway leaves the flag clear.

A closed slot is sent as one record, and its storage is reused only after its
record has been read out. If the next slot is still in use when a slot should
open, the channel integrates nothing for ``SLOT_LEN`` intervals, counts one
overrun, and tries again at the next slot boundary. A dropped slot takes no
slot number and no sequence number. A load during a dropped slot ends the
drop, and a slot opens at the load epoch as at a slot boundary.

Records
~~~~~~~

A record is LAGS + 1 words. The last word carries ``rd_last`` in the partition.

Header word:

=======  =============================================================
Bits     Content
=======  =============================================================
63:62    ``chan_id``
61:59    slot number
58:48    intervals in the slot (1 to 1024)
47:40    sequence number (records since ``rst_n``, modulo 256)
39:24    number of the slot's first epoch, bits 15:0
23:8     code phase at the slot's first epoch: {chip index[9:0], q[39:34]}
7:4      overruns since the channel's previous slot opened, saturating at 15
3:0      [0] a sample of the slot, from its first epoch's sample to the sample before its closing
         epoch, was rotated with ``res_valid`` = 0, [1] short (closed by a load before ``SLOT_LEN``
         intervals), [3:2] zero
=======  =============================================================

Lag word k, in lag order: {I[31:0], Q[31:0]}, the slot's sums, two's
complement.

Readout
~~~~~~~

Records leave ``rdo_*`` whole, never interleaved. The arbiter takes channels in
round-robin order: after a record of channel c, it serves the first of c + 1,
c + 2, ... (modulo 4) whose next record has begun to arrive. After ``rst_n``,
channel 3 counts as the last served, so channel 0 comes first. A record has
begun to arrive at the latest 200 ``clk`` cycles after the strobe of the epoch
that closes its slot, or 40 cycles after its channel's previous record has
left ``rdo_*``, whichever is later. ``rdo_data``
holds while ``rdo_valid`` = 1 and ``rdo_ready`` = 0, and ``rdo_valid`` never
falls without a transfer except in reset. The records of one channel leave in
the order of their sequence numbers.

Resets
------

=================  ===========================================================
Reset              Effect
=================  ===========================================================
``rst_n`` alone    The ``clk`` domain returns to its reset state: channels
                   disabled, epoch count and flags cleared, lags, slots and
                   FIFOs emptied, ``rdo_valid`` low, histories marked unfilled,
                   rates and delays zero, pending sets cleared (channels
                   disabled). Ring shadows keep their values. Channels run
                   again only after a new commit.
``ring_rst_n``     Ring shadows return to their reset values and a partial
alone              frame is dropped. The ``clk`` domain's working and pending
                   configuration and the correlation go on unchanged, and no
                   transfer is generated.
=================  ===========================================================

While either reset is active, both halves of every crossing hold still and
take no transfer. A crossing starts again only when both domains have left
reset.

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ring_rst_n`` for
at least 8 ``ring_clk`` cycles. Let edge 0 be the first rising edge of a clock
at which its reset is sampled high. The top's logic then leaves reset at edge
3: samples, residuals, epoch strobes and ``rdo_ready`` are first taken at edge
3 of ``clk``, and the first frame taken starts with its header at edge 3 of
``ring_clk``. The four partitions leave reset in the same cycle as the top.
The top node keeps a commit that its crossing cannot yet take and starts it
when the crossing runs. After ``rst_n`` alone, a commit whose header enters at
or after edge 3 of ``clk`` reaches every channel. After ``ring_rst_n`` alone,
a commit in the first frame taken reaches every channel at every allowed ratio
of the clocks. A channel node whose crossing is still held by a reset
drops the commit, and the channel then reports stage missed (``STATUS`` [1])
when the top stages it.

Where requests meet
-------------------

======================================  ================================================
Case                                    Outcome
======================================  ================================================
RMW and readout on one lag memory       The RMW always wins; readout waits for a free
                                        cycle, and a record is never delayed past the
                                        slot's reuse.
Records of several channels             Round robin, whole records (see Readout).
Ring write and the use of its register  Free: a write changes only the shadow, which
                                        is used only at a load.
History write and read                  Never the same address in one cycle, since D
                                        is at most 510.
Commit and its target epoch             The commit must arrive in the ``clk`` domain
                                        before the target epoch, else it is late.
Two commits                             The later accepted one replaces the pending
                                        one; one arriving during a transfer is dropped.
``cfg_stage`` and a staged set          The staged set must have arrived; otherwise
                                        the channel keeps its pending set and flags it.
======================================  ================================================
