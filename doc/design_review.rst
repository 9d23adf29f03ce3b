Katahdin-OLC design review
==========================

Before design work the plan was given, with the requirements only, to
reviewers who had no part in it. They worked concrete cases through it and
reported the faults that they could show, each with its failing case. The
plan was then fixed. Findings R1 to R15 are those of the plan's review record.
C1 to C4 are further cases that held for the plan and are fixed in the
interface specification. Every finding of high or medium severity has a
bench run or flow run that covers it. Later work that changes the
architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - When the top drops a registered ready, the partition still sees it
       high and sends a word that the top never takes, and the held word is
       taken twice when ready returns.
     - high
     - Credit flow control on ``rd_*`` with a receive FIFO of 8 per channel
       and ``rd_last`` framing. No word is lost or repeated at any depth.
       The credit loop is 7 cycles for a header and 10 for a lag word, so
       one channel alone sends 8 lag words in 10 cycles. This is listed as a
       weakness against the plan's "deeper than the round trip", and costs
       nothing while two or more channels share the one-word-per-cycle
       output.
     - ``+test=backpressure``, ``+test=workload``
   * - R2
     - With one-epoch slots, a sweep tagged with the new slot shifts every
       record by one epoch, and a slot released at the strobe has lags 0 and
       1 read before their writes.
     - high
     - The token carries the closing slot, and a slot is released only after
       the last lag's write.
     - ``+test=slots``
   * - R3
     - With one LSB of 2^-48 for r, d and a, a is always 0 and a Doppler rate
       of 75 Hz/s rounds to two steps of d, an 11.6-cycle error over 1,024
       epochs, and a code rate cut to 32 bits drifts about three lags per
       second.
     - high
     - Model tick of 1,024 cycles, a common LSB of 2^-68 and widths derived
       from the stated dynamics, rates rounded to 40 bits, 40-bit NCOs.
     - model dynamics check (0.01 cycle and 0.001 chip over 1 s),
       ``+test=replay``
   * - R4
     - A ring write to address 2 is taken by all four identical partitions or
       by none, and every header carries the same channel.
     - medium
     - ``chan_id[1:0]`` is tied in the top for each instance.
     - ``+test=ring``
   * - R5
     - A commit that arrives within about two cycles of a strobe loads at
       either epoch without notice, and the model's time origin slips by
       1 ms.
     - medium
     - A commit carries a target epoch, compared with a readable epoch count,
       and a late commit is rejected and flagged.
     - ``+test=commit``
   * - R6
     - After an odd number of transfers ``ring_rst_n`` alone clears the
       request toggle, so the ``clk`` side copies the defaults and disables
       the channels.
     - high
     - A hold register that loads only while the handshake is idle. The
       re-arm rule first chosen was replaced by the fix of C2.
     - ``+test=reset_ring``, ``+test=reset_both``, ``+test=reset_clk``
   * - R7
     - Coefficient writes between a commit and its epoch load a mix of new
       low and old high halves of a 48-bit value, with no flag.
     - high
     - The commit copies the named shadows into a ``clk``-side pending set,
       loads happen at accepted epochs only, and pending and replaced flags
       are readable.
     - ``+test=commit``
   * - R8
     - An enable that arrives 20 cycles into a sweep makes lags 0 to 19 add
       onto stale memory data while the other lags write fresh values.
     - high
     - Changes only at ``cfg_load`` epochs, one strobe for all named
       channels, a token with store bit, slot and first-epoch bit, a first
       sweep that only clears, and a slot count that closes on a bound it
       cannot pass.
     - ``+test=commit``
   * - R9
     - After any reset the replica's offset is arbitrary over 1,023 chips
       while the lags span 0.56 chip, so the reflection is in the window with
       a probability of about 0.05%.
     - high
     - Carrier phase, code NCO phase and LFSR states are in the committed set
       and load at the target epoch, and every header reports the code phase.
     - ``+test=commit`` (correlation peak on the expected lag)
   * - R10
     - Lag words are lost under backpressure at the partition boundary, by
       the same cause as R1.
     - high
     - As R1.
     - ``+test=backpressure``
   * - R11
     - Four 900 um partitions and three 20 um channels need 3,660 um against
       a 3,600 um die.
     - high
     - The outline is derived, w = h/2 + 180 um for c = 20 um, m = 10 um and
       s = 380 um, with h from the partition's measured area.
     - floorplan script's outline derivation, ``make check-floorplan``
   * - R12
     - Without a full-adder cell or complex gates a lag needs at least 285
       cells, so 64 lags need 18,400 cells and the planned core is too
       small.
     - high
     - Estimate corrected, LAGS set within 48 to 64 nearest 17,000 cells at
       the first synthesis, area taken from the first placement.
     - first synthesis cell count, recorded in ``runs/``
   * - R13
     - The 352 row-end dump bits and the record words need 209 to 242 tracks
       on each side of memory A against 168 usable.
     - high
     - Cross-row dump stage in a band above memory A so that only 44 bits go
       down, an RMW channel of at least 80 um, halos set in the floorplan
       script.
     - partition global route of run route-2: no overflow on any layer
       (Metal2 57.9%), and 0 router markers after detailed route
   * - R14
     - The memory hold figures were the smallest-slew entries, while at 0.1
       to 0.2 ns clock slew the data-in hold is about 1.0 ns at the slow
       corner and 0.37 ns at the fast corner.
     - medium
     - Figures corrected. About two hold buffers per memory input remain
       (about 750), within the 8% budget.
     - hold-buffer check (``make target-check-hold-buffers``) on run route-2: 0.91% of
       cell area in the partition, 3.83% in the top
   * - R15
     - The size check allows 1.5 times the locked cell count, so 51,000 cells
       per partition would pass.
     - none
     - Not changed. The locked count is a ceiling against gross growth, set
       at twice each level's estimate because synthesis settings alone move
       the count by half. The size itself is held by the LAGS rule, and the
       measured counts are reported against 17,000 and 11,000.
     - none, since nothing was changed
   * - C1
     - The partitions and the top took the same commit at different times,
       because the top checked the target alone, ``u_chan3`` saw the frame 8
       ``ring_clk`` cycles after the top, and a late commit rejected by the
       top had already been copied by the partitions.
     - high
     - Each named channel copies its shadows into a hold register as the
       frame passes, the top starts its own transfer 12 ``ring_clk`` cycles
       later, only an accepted commit pulses ``cfg_stage`` (staged set to
       pending set), and ``cfg_load`` loads at the target epoch.
     - ``+test=commit``
   * - C2
     - The plan's handshake re-arm rule formed a loop of six flops with no
       reset value and could create false transfers after either reset
       alone.
     - high
     - Each reset is synchronized into the other domain, both halves are
       held at zero while either is active, a half restarts only when it has
       seen both releases, and no reset creates a transfer.
     - ``+test=reset_ring``, ``+test=reset_both``
   * - C3
     - The commit left out the code's reload states, taps, length and chip
       index and the residual delay, so a code change took effect at the next
       wrap and ``rst_n`` alone left them at their defaults.
     - high
     - All of them are in each channel's committed set and load at the target
       epoch.
     - ``+test=commit``, ``+test=delays``
   * - C4
     - A configuration load during an open slot had no defined result, and a
       disable could leave slots that were never read out.
     - high
     - At a load epoch the closing interval is stored, the open slot closes
       with its actual count, flagged short, and is read out, also on a
       disable. The new configuration starts a new slot.
     - ``+test=slots``, ``+test=commit``
   * - R16
     - A receive FIFO that returns the credit at the pop, as before the
       registered head, makes the credit loop 8 cycles for a header and 11
       for a lag word. A partition that leaves reset with 7 credits loses
       one word of room until the next ``rst_n``. With either change applied
       to a copy of the RTL all 11 bench runs pass, so no test held the
       credit count or the loop of the plan's credit table, on which the
       readout rate rests.
     - medium
     - No RTL change, since the design holds both. A test of the credit link
       runs the partition's readout, the strip stage, the receive FIFOs, the
       arbiter and the output buffer together. In every cycle it checks that
       the credits, the words in flight, the entries and the returning
       credits of each channel add up to 8. It times the credit of every
       word of a record against 7 and 10 cycles and checks the records,
       ``rd_last`` and the state after ``rst_n``.
     - ``make credit-link``, and ``make credit-link-test`` on three changed
       copies (credit at the pop, 7 credits, a credit register that resets
       high)
   * - R17
     - The plan's section Credit link says that the read mux stays beside the
       entries and that the wire to the east end starts at the head register.
       In run readout-1 the placer put the head register of ``u_rx_fifo0``
       beside the arbiter (median x 3,075 um, entries at x 23 to 709 um), so
       its 3 mm wire ends at the head register instead.
     - low
     - Correct the plan's text, for release 1.3. The register splits the
       path into two cycles wherever it is placed, with the long wire either
       ahead of it or after it, so the RTL needs no change.
     - run readout-1, placement of the head registers (entries to a head
       register +1.567 ns at global route)
   * - C5
     - ``rst_n`` alone or together with ``ring_rst_n``, in any cycle of a
       record. Both ends of the link take the same distributed reset and
       leave it in the same cycle. The partition then holds 8 credits, the
       entries and the head register are empty, and the credit registers of
       the FIFO and the strip stage are clear. The partition's input register
       of ``rd_credit`` has no reset and is flushed at the second reset edge,
       so no credit from before the reset arrives after it. ``ring_rst_n``
       alone does not reach the link.
     - none
     - None needed.
     - ``+test=reset_clk``, ``+test=reset_both``, ``+test=reset_ring``,
       ``make credit-link`` (``rst_n`` low for 16 and for 3 cycles at each of
       140 offsets into a transfer)
   * - C6
     - ``rdo_ready`` is held low for a long time. Each channel fills its 8
       entries and its head register and stops with no credit left, and the
       output buffer holds 2 words, so 38 words wait in the top. No word is
       written into a full entry. When ``rdo_ready`` returns, each word that
       moves into a head register returns one credit. A credit too many would
       write over an unread entry.
     - none
     - None needed.
     - ``+test=backpressure``, ``make credit-link`` (5,000 cycles),
       ``make credit-link-test`` (a credit register that resets high)
   * - C7
     - A credit reaches the partition's counter in a cycle in which the
       partition takes one, which leaves the count unchanged. In the FIFO a
       word is written, another moves into the head register and the credit
       of an earlier move leaves, all in one cycle. The write goes to a free
       entry and the move reads a stored one, so they never meet in one
       entry.
     - none
     - None needed.
     - ``+test=backpressure``, ``+test=workload``, ``make credit-link``
   * - C8
     - The partition's 8 credits still match the 8 entries, and the head
       register is one word of room beyond them that stands for no credit.
       The loop stays 7 cycles for a header and 10 for a lag word, a record
       of 49 words takes 62 cycles on ``rd_*``, and four records released
       together leave ``rdo_*`` within 245 cycles. ``rd_last`` moves with its
       word. A word reaches ``rdo_*`` 4 cycles after ``rd_*`` at the
       earliest, and the arbiter sees the records of every channel one cycle
       later than before. A slot is freed as its last word leaves ``rd_*``,
       so the head register does not move the point at which an overrun is
       counted.
     - none
     - None needed.
     - ``make credit-link``, ``+test=slots``, ``+test=backpressure``

During implementation the crossing's reset scheme of C2 was changed again, to
the down and echo flags of the plan, section Clocks, resets and crossings,
because the scheme of C2 gave duplicate transfers when a reset was short
compared with the other clock, and ``+test=reset_ring`` and
``+test=reset_both`` cover the change.

The receive FIFO's registered head (run readout-1) changed the credit link
after RTL freeze and got the same review. R16 and R17 are its findings, and
C5 to C8 are the cases that held, worked cycle by cycle through the
partition's readout, the strip stages, the receive FIFOs, the arbiter and the
output buffer.
