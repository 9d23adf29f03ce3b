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
       frame passes, whether the frame is addressed to the top node or
       broadcast, the top starts its own transfer 12 ``ring_clk`` cycles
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

The top's clock tree for release 1.3 (the plan, section Top clock tree) got
the same review before it was built. T1 to T10 are its findings and T11 to
T15 are the cases that held. The figures in the failing cases were read on
release 1.2's stage databases and extracted wires (run release-4).

Run release-6 then built release 1.3 in full. On its final top the own
check ``clock_spread`` passed (``clk`` 0.222 ns, ``ring_clk`` 0.219 ns,
partitions within 0.049 ns at slow and 0.044 ns at fast, memory leads
0.451 to 0.542 ns), the ECO rounds' slew repair changed no tree buffer,
the tree step left 13 clock nets beyond their driver's reach, the models'
gated banks moved up to +0.10 ns from the tree step to the routed tree
(T7's limit), and sign-off's clock-pin slew at typical was 83.1 ps
(T12's case). The table's runs are the ones that covered each finding
when it was reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - T1
     - Clock nets are to route on Metal4 and Metal5 only, and a register's
       clock pin is to be reached from Metal4 through a via stack. The
       router applies ``set_routing_layers -clock`` only to nets that drive
       no register clock pin. In a global route of a small test design, a
       buffer-to-buffer net and a net into a clock gate took Metal4 and
       Metal5, while the nets into flop clock pins, a mixed net and the net
       into a 512x32 memory's ``A_CLK`` kept Metal2 and Metal3. The flop
       nets did so with and without a clock defined. In release-4 such nets
       carry 52% of the clock wire (1,708 nets, 217 mm, 89% of it on Metal2
       and Metal3). The tree step still estimates them with the Metal4 and
       Metal5 values. Short leaves cost little, since on release-4's routed
       top the 1.3 values put 90% of the register stages within -0.006 to
       +0.009 ns of the extracted delay. The eight memory pin stages, on hang
       wires of up to 529 um, were off by -0.051 to +0.033 ns.
     - medium
     - The section is corrected. Only trunk nets, which reach no register
       or macro clock pin, are held to Metal4 and Metal5. Nets into
       register and macro clock pins route on the signal layers, and the
       builder's clusters and the reach rule keep them short.
     - run clock-5 (clock wire by layer from both trials' routed DEFs)
   * - T2
     - The section holds that balancing at slow also holds the fast corner,
       because every arrival scales by about the same factor. In release-4
       the top's means scale by 0.423 (``clk``) and 0.431 (``ring_clk``),
       but the ``clk`` spread falls only from 0.399 to 0.262 ns (0.66).
       The 1,106 ``clk`` registers within 0.02 ns of the slow mean span
       -0.034 to +0.052 ns at fast, and registers with 4 to 6 mm of wire
       on their tree path come 0.044 to 0.077 ns late at fast. The
       partition view's latency scales by 0.443 (``clk``, 1.332 to
       0.590 ns) and 0.453 (``ring_clk``), which alone moves every partition
       0.02 to 0.03 ns later at fast, and the hang paths with long wires scale
       by up to 0.473. Each partition's difference from the top's mean rises
       by -0.012 to +0.111 ns from slow to fast (``u_chan3`` ``ring_clk``
       -0.019 to +0.092, ``u_chan2`` ``ring_clk`` +0.013 to +0.099). The
       tree step (0.04 ns) and the ECO (0.05 ns) place the pins at slow only,
       so a pin accepted at +0.05 ns at slow can read +0.16 ns at fast. Run
       release-5 had only 6 of 8 within 0.10 ns at each corner.
     - high
     - Each partition pin's hang in the tree step is chosen by the worse of
       its slow and fast error (``partition_hang_fast``), and the section
       no longer holds that fast scales with slow. The ECO's pin balancing
       still times slow only, which is listed as a weakness.
     - run clock-5, own check ``clock_spread`` (both corners)
   * - T3
     - No tree wire is to be longer than 250 um, but ``repair_clock_nets``
       runs once, before the splits, pads and hangs. The hang chains keep
       ``hang_span`` 1,000 um and ``hang_max_distance`` 600 um. In release-4
       every partition hang has spans of 363 to 902 um (``u_chan3``
       ``ring_clk`` crosses 3.3 mm in four spans of about 840 um), and three
       memory hangs end on wires of 361 to 529 um. On the final layout the
       inputs of the hang buffers read up to 0.199 ns at slow and 0.166 ns
       at typical (``macro_clock_buffer_15_1``,
       ``macro_clock_buffer_13_1``). Their drivers are already
       ``sg13g2_buf_16`` and their loads are buffers, so neither remedy of
       the slew rule applies, and the 0.14 ns rule is broken on exactly the
       pins with targets (cases 3 and 4). These long-wire paths are also the
       ones that scale apart at fast (T2).
     - high
     - Every hang chain, memory hangs included, is built of
       ``sg13g2_buf_16`` at most 400 um apart, the reach of a
       ``sg13g2_buf_16`` under the section's reach rule, which replaces the
       250 um wire length. The tree step's report lists every clock net
       beyond its driver's reach. No buffer is added in the middle of a
       wire.
     - run clock-5 (tree reports)
   * - T4
     - Registers are to be driven in clusters of at most 8 within 100 um. In
       release-4's builder log a clustering solution was found only for
       nets of 236 sinks or more. The 102 gated and ungated trees of 193
       registers or fewer (the 36 receive FIFO banks of 65, ``ring_clk``'s
       own 193, the model's rate and change banks, the ring-side shadow banks
       of 4 to 32) got no clusters, and their level buffers drove up to 8
       registers wherever they lay. ``clkbuf_4_14__f_u_rx_fifo0.head_clk`` drove
       ``head[60]`` at x = 3,041 um and ``head[64]`` 1,000 um away at
       x = 1,989 um. On the final top the two arrive 0.281 ns apart at slow,
       and ``u_rx_fifo0.u_head_gate``'s bank spreads 0.282 ns, almost the
       whole 0.30 ns (cases 1 and 2). The wire repair breaks such a leaf
       into a chain, so the far register still trails its leaf-mates by
       several stages. For the nets that are clustered, 100 um doubles the
       50 um that the builder used in release 1.2. The widest gate is
       ``u_regs.u_hold_gate`` (980 registers over 2,851 um), not about
       1.2 mm. ``u_rx_fifo0.u_head_gate`` sat 320 um west of its bank, not
       among its registers.
     - high
     - The reach rule moves loads beyond a ``sg13g2_buf_16``'s 400 um
       behind chains of their own, the head bank's far register among them.
       A split of every leaf wider than 100 um was tried and not kept,
       since it added 873 leaf buffers and 944 pads to ``clk``. The
       section's spans and gate placement are corrected.
     - run clock-5
   * - T5
     - A history memory's clock pins are to lead by 0.50 ns. They hang from
       any node within 600 um through one ``sg13g2_buf_4``, to 0.05 ns at
       slow on the estimate, and the hang net ends on a memory pin, so it
       routes on the signal layers (T1). In release-4 the leads moved by
       -0.097 to +0.155 ns from the tree to the routed wires. The ECO can
       delay an early pin with pads, but for a late pin it only takes out its
       own pad or upsizes its buffer. In run release-5 ``u_history0`` stayed
       at a lead of 0.387 ns, outside 0.50 +/- 0.10 ns, with no pad to take
       out and no size that helped.
     - medium
     - Every hung pin aims 0.03 ns early (``hang_aim``), so that the ECO's
       pads can bring it back. The ECO still does not hang a late memory
       pin again, which is listed as a weakness.
     - run clock-5, own check ``clock_spread``
   * - T6
     - The slew rule is applied again after the pads and hangs, and the ECO
       repairs slews once more after its rebalancing. An upsized driver speeds
       its whole subtree, and a buffer beside a register delays that register
       by one stage, with no timing or balancing after it. In release-4's
       first ECO round five clock buffers were upsized after the
       rebalancing, and the tree step's second pass is new in release 1.3.
       The size of the moves was not measured.
     - low
     - After the balancing the tree step only upsizes and adds no buffer
       beside a register, and after upsizing the pads it balances again.
       The ECO's order is unchanged.
     - run clock-5 (tree reports read after the last repair)
   * - T7
     - The section rests on the routed wires changing nothing that the tree
       step decided, but it gives no figure to check this against. The
       0.15 ns window at the tree leaves 0.15 ns for every later move. In
       release-4 the ``clk`` registers moved with a standard deviation of
       0.097 ns from the estimate to the routed wires, and single registers
       by up to 0.25 ns.
     - medium
     - The section states the limits: each gated subtree's mean and each
       macro pin within 0.05 ns of the mean move from the tree to the
       routed wires, and no tree buffer upsized by the ECO.
       ``scripts/clock_moves.py`` reports them.
     - run clock-5
   * - T8
     - Several decisions are left open. Gate cloning is allowed but no step,
       check or scan restitching does it. The slew remedies need a
       ``sg13g2_buf`` driver, so a net driven by a clock gate (only
       ``slgcp_1`` and ``lgcp_1`` are approved) or by a
       ``sg13g2_buf_16`` cannot be repaired. A hang that misses its
       tolerance after ``hang_tries`` keeps its best try without notice.
     - low
     - The section says that no gate is cloned in release 1.3. The tree
       step reports, and does not fail, where a net stays over the reach or
       slew rule or a hang ends outside its tolerance. This is listed as a
       weakness.
     - run clock-5 (tree reports)
   * - T9
     - The wire values are said to be the extraction's values for the two
       layers. Among the nets over 85% on one layer, Metal4 has 134 signal
       nets and 2 clock nets, too few to fit, and Metal5 has 793 signal nets
       and 27 clock nets, so the values are those of signal buses. The
       fitted resistance is 0.84 ohm/um on Metal4 against 0.54 on Metal5,
       while the kit gives both layers 0.103 ohm/sq at 0.21 um (0.49 ohm/um).
       The slope takes in via stacks (20 ohm a cut in the tech LEF), and the
       fit's per-net terms (74 to 187 ohm, about 1 fF) are dropped. Run
       clock-4, which the section cites, has no record in ``runs/``.
     - low
     - Run clock-4 records the fit with its net counts and per-net terms
       (``wire_fit.txt``). The fit on the trials' routed trunk nets is in
       run clock-5.
     - runs clock-4 and clock-5
   * - T10
     - Memory clocks says that the 0.5 ns lead is about 0.25 ns at the fast
       corner, and the hold estimate at the memory inputs rests on it. In
       release-4 the leads at fast are 0.180 to 0.250 ns.
     - low
     - Corrected to about 0.2 ns (0.18 to 0.25 ns in release 1.2).
     - own check ``clock_spread`` does not read fast leads; hold map
   * - T11
     - The 250 um rule must reach every tree net, not only the port's.
       ``repair_clock_nets -max_wire_length 250`` on release-4's tree
       database broke all 148 nets over the length with 293 buffers
       (``sg13g2_buf_2`` to ``sg13g2_buf_16``) and left none over 256 um.
       The tool warns that these wires' optimum spacing is 1,471 um, so the
       rule costs stages of insertion delay.
     - none
     - Held for the builder's nets. The fixed length was then replaced by
       the reach rule, which adds no stage where a strong buffer reaches.
     - run clock-5
   * - T12
     - The slew margin was checked between 0.14 ns at the tree on the
       estimate, 0.16 ns in the ECO on extracted wires and sign-off's 150 ps
       at typical. On
       release-4's routed top with the 1.3 wire values, extracted minus
       estimated slew at register clock pins is -0.003 to +0.010 ns (5% to
       95%), and no register, gate or buffer pin under 0.14 ns estimated
       reads over 0.16 ns extracted. On the final top the register clock
       pins read at most 0.154 ns at slow and 108 ps at typical. Typical is
       0.51 to 0.78 of slow, so 0.16 ns at slow is at most 0.125 ns at
       typical.
     - none
     - Held, except for the hang chains (T3).
     - release 1.3 sign-off clock-pin slew
   * - T13
     - Routing resources and pin access were checked for Metal4 and Metal5.
       Release-4's
       global route used 15.5% of Metal4 and 30.1% of Metal5. The non-leaf
       clock wire is 195 mm, of which 37% already ran on those layers. The
       clock ports sit in the gaps between the history memories. In the
       small-design route the restricted nets got guides on Metal1 to Metal3
       at their pins, so the Metal1 pins of buffers and gates are reached
       through via stacks.
     - none
     - Held.
     - run clock-5 (congestion report, router markers)
   * - T14
     - Case 2 was worked with a model's sum bank (276 registers over
       1.25 mm). Nets of
       this size are clustered (``u_model0.sum_clk`` had 53 clusters in
       release-4), and the bank's trunk nets drive no register pin, so they
       take Metal4 and Metal5 in release 1.3. In release-4 the bank's own
       spread was 0.118 ns at the tree and 0.138 ns at the end. The whole
       subtree moved by 0.16 ns when routed, behind a long stage ahead of
       its gate (run clock-4), which the reach rule removes.
     - none
     - Held on the section's rules, subject to T7's limits.
     - run clock-5
   * - T15
     - The wire model's corners and directions were checked. The
       capacitance is scaled by 1.12 at slow and 0.88 at fast from the same
       list that writes the extracted corner files, and resistance is not
       scaled in either. Horizontal values go to Metal5 and vertical values
       to Metal4, as the tech LEF's preferred directions are.
     - none
     - Held.
     - none, since nothing was changed

The power rule of the top's clock tree for release 1.4 (the plan, section
Top clock tree, subsection Power of the tree) got the same review. P1 to P8
are its findings and P9 to P13 are the cases that held. The figures were
read on release 1.3's databases (run release-6) and on the tree step of the
trials of run power-1, some of them in replays of the tree step stopped
before the balancing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - P1
     - The move of delay behind the clock gates gives each moved gate its
       clock earlier by the moved delay, and so takes it out of the gate's
       enable setup slack. In trial t5c ``u_rx_fifo0.u_head_gate`` got its
       clock 0.281 ns earlier and its enable setup at slow went from
       +0.024 to -0.041 ns after the tree step's setup repair. Gates on
       ``ring_clk`` moved up to 1.41 ns. 67 buffers became 400 copies, up to
       11 behind one gate, and the subtrees beside a moved buffer came up to
       0.08 ns later, since its loads moved to its driver. The section
       stated the move as part of the rule, while the flow left it off.
     - medium
     - The move is not part of the rule. It stays off in the flow
       (``clock_delay_behind_gates``), and the section gives it as a
       trial with its figures. A move would need each gate's enable slack
       before the move to exceed the moved delay with a margin.
     - run power-1 (trials t5c and t6c)
   * - P2
     - A rebuilt chain is timed to its last member's output, so the slower
       edge at its loads is not counted. Replayed on release 1.3's
       placement, the 20-member ``ring_clk`` chain changed by +0.024 ns but
       its 193 registers by +0.051 ns, the latest register of each clock
       came 0.020 (``clk``) and 0.025 ns (``ring_clk``) later, which raised
       the balancing's target, and the pads rose from 340 to 378 and from
       110 to 123. Three chains came over the 0.03 ns on their own measure,
       since each floor is timed with every chain at it. In trial t4c the
       reach pass still upsized 5 rebuilt members.
     - medium
     - No rule change, and the section says what the rule costs. A rule
       that held every chain to its old delay at its loads, timed again in
       the final mix, kept 28 of 61 chains at ``sg13g2_buf_16`` against 5
       (replay on release 1.3's tree step database), so it would give up
       most of the saving for 0.02 ns of insertion. The text no longer
       says that the reach rule finds nothing to change in the chains.
     - run power-1 (trials t3c, t4c, replay)
   * - P3
     - The partition's view scales from slow to fast by 0.443 (``clk``)
       and 0.453 (``ring_clk``), the top's tree by about 0.42. With the
       0.03 ns early aim and a late miss weighted three times, the best
       hang lies about 0.10 ns early at slow, beyond the 0.04 ns tolerance,
       so every hang keeps the best of its tries. At release 1.3's tree
       step the ``ring_clk`` pins read -0.109 to -0.152 ns at slow, and in
       trial t6c ``u_chan0/clk`` read -0.178 ns. The targets are met only
       after the ECO rounds' pads.
     - medium
     - The section states the split, the weight and that the ECO rounds
       bring the pins in, and ``clock_spread`` reads the final layout at
       both corners. No rule change for release 1.4, since the finals of
       release 1.3 and of the trials meet the 0.10 ns at both corners and
       a hang centred on both corners needs a trial of its own.
     - ``clock_spread`` in run power-1 (t3c, t4c, t6c, t7) and in run
       release-7 (release 1.4: -0.044 to +0.018 ns at slow, +0.005 to
       +0.056 ns at fast)
   * - P4
     - A hang from a node of a rebuilt chain can end late, and the ECO
       rounds cannot speed a late pin up. In trial t3c ``u_chan0/ring_clk``
       took a node 0.035 ns late at slow over one 0.175 ns early, and the
       taps of ``u_chan1`` to ``u_chan3`` upstream on the same chain then
       made it later still, to +0.054 ns at slow and +0.045 ns at fast at
       the tree step. In trial t6c the rebuild left two candidates 0.29 ns
       apart around a partition's target.
     - medium
     - Not fixed in release 1.4. On the final layouts of the trials every
       partition lies within 0.06 ns of the top's mean at both corners, so
       the targets hold, but a late hang is listed among the known
       weaknesses. A fix would time every hung pin again after the last
       hang and hang a late one again.
     - run power-1 (t3c, t6c); run release-7 (``u_chan3``'s ``ring_clk``
       +0.056 ns at fast); integration notes, Known weaknesses
   * - P5
     - The slew rule's remedies do not apply to a clock gate's output: the
       only gate on the cell list cannot be upsized, and its loads are
       buffers. At release 1.3's tree step 11 gate loads read over 0.14 ns
       and on its final layout 8 (0.158 ns at worst). In trials t3c and
       t5c the rule gave 17 register clock pins a buffer beside them at
       0.207 to 0.221 ns, values equal to the pins' slews before the reach
       step: a replay read 0.036 to 0.038 ns there and added none.
     - low
     - The section states that gate outputs are held to the ECO's 0.16 ns
       alone. The 17 buffers come from slews read before the timer caught
       up with the rebuilt chains. They are not fixed in release 1.4 and
       are listed among the known weaknesses. The routed trials kept every
       clock pin within the ECO's rule, which upsized nothing.
     - run power-1 (t3c, t5c, ECO reports); run release-7, whose top
       equals t3c's
   * - P6
     - The reach rule does not hold for every tree buffer: every run
       reports 12 to 17 nets beyond reach, such as ``clock_pad_295``, a
       group pad upsized to ``sg13g2_buf_16`` with a load 657 um away, and
       ``tree_2_clock_reach_0`` with one 453 um away.
     - low
     - The section states where the rule is applied and that the tree
       step lists, and does not stop on, the nets beyond reach.
     - the tree step's report in every run
   * - P7
     - In trial t5c ``u_history1``'s ``B_CLK`` hung from
       ``macro_clock_buffer_2``, the first buffer of its ``A_CLK`` hang,
       against the section's own buffers for each pin, since the node
       search left out the pads only.
     - low
     - The node search leaves out other pins' hang buffers and the
       partition clock buffers too (commit cd2a219). Trial t3c, on release
       1.3's placement, tried no such node, and trial t7 repeats t4c
       with the change.
     - run release-7, whose tree step equals trial t3c's; trial t7 of
       run power-1
   * - P8
     - Text that the data contradicts: the longest ``ring_clk`` chain has
       20 members, not 10 to 13; the tree step's report reads 0.20 to
       0.23 ns of ``clk`` spread, not the 0.15 ns window; release 1.3 moved
       ``u_model3.u_sum_gate`` by +0.102 ns from the tree to the routed
       tree, against the 0.05 ns goal; and the move behind the gates was
       stated as done.
     - low
     - The text is corrected: the goals of the tree-to-route moves are
       goals that the ECO rounds' balancing takes back, and the window
       widens after the balancing.
     - none, since only text changed
   * - P9
     - Case 1, a register next to the ``clk`` port
       (``u_model1.u_code.step[41]_reg``, 20 um from it, behind a gate and
       five builder delay buffers): against the mean at slow -0.048 ns at
       release 1.3's tree step, -0.012 ns final, +0.027 ns in t3c's tree
       step, +0.041 ns in t5c's.
     - none
     - Held.
     - run power-1
   * - P10
     - Case 2, gated banks at the far ends: ``u_rx_fifo0.g_entry[3]``
       (west) at slow +0.008 ns at release 1.3's tree step, +0.055 ns in
       t3c's, +0.020 ns final; ``u_rx_fifo3.g_entry[2]`` (east) +0.005,
       -0.019 and -0.033 ns.
     - none
     - Held.
     - run power-1
   * - P11
     - Case 3, partition clock pins: within 0.10 ns of the top's mean on
       release 1.3's final layout at both corners (-0.049 to +0.035 ns at
       slow, +0.009 to +0.044 ns at fast), through the ECO rounds (P3, P4).
     - none
     - Held on the final layouts.
     - ``clock_spread``
   * - P12
     - Case 4, history memory clock pins: leads of 0.474 to 0.598 ns at
       the trials' tree steps, 0.451 to 0.542 ns on release 1.3's final
       layout at slow and 0.186 to 0.244 ns at fast, all within
       0.50 +/- 0.10 ns.
     - none
     - Held.
     - ``clock_spread``
   * - P13
     - Case 5, a ``ring_clk`` link into a partition: with the partition's
       registers -0.049 ns at slow and +0.009 ns at fast against the top's
       mean, and the 12.5 ns and 10.0 ns budgets on 25 ns, the top to
       partition hop keeps about 12.4 ns and the partition to top hop about
       14.7 ns of slack. t3c's late pin moves that by 0.05 ns.
     - none
     - Held.
     - run power-1
