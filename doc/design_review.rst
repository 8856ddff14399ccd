=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Findings DR-1 to DR-14 came from that review and
DR-15 to DR-19 from a second reading of the plan. Each held for the plan as it
stood, and each is fixed in the specification without easing a requirement.
DR-20 came from a probe of the top testbench in wrap mode. Its fix was read,
like DR-21 and DR-22, by a reviewer who had no part in it, from the
requirements and the changed plan alone, before the RTL was written. DR-21
and DR-22 are reviews of two timing changes made after layout run
top-route-5 (record 17). DR-23 came from a reading of the RTL against the
interface document. Its first fix, an asynchronous gate on ``src_ready``,
was reviewed in the same way before the RTL and replaced on that review by
the synchronous gate in the table, which is in the RTL from layout runs
port-eco-7 and top-route-14 on (record 39).

Top testbench runs are named by their plusarg (``test=workload``), and
partition testbench runs by ``port test=``. The runs ``test=reset_min``,
``test=random`` and ``port test=reset_min`` are run with seeds 1 and 2. Where
no run covers a case, the table says so and names what covers it instead.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - With fewer than four ready ports the write rate collapses. The grant
       was limited to slots in the group owned when the words arrive, so one
       bursting port got 1, 0, 1, 0 words per cycle (0.5 against 0.94
       offered) and ``src_ready`` fell after about 50 events.
     - serious
     - Grant up to four words at any alignment, limited only by free space.
       A bank input register holds its word for at most one cycle.
     - ``test=workload`` with one, two and three ports bursting, words
       written against words offered
   * - DR-2
     - The arbiter popped empty FIFOs. It granted from an occupancy about
       three cycles old, and a port with one word left at the end of a burst
       got two or three pops. Stale words were written with valid tags.
     - serious
     - The partition reports the words written on trc_clk, and the top grants
       only while that count minus its granted pops is above zero.
     - the arbiter's assertion in all top runs that no port is granted
       without an outstanding word, outside the first cycle of
       ``word_reset``, the decoder of every top run, and the end of each
       burst in ``test=workload``
   * - DR-3
     - Lost words made a stream undecodable. Packets span words and refer
       back to the history. After an overwrite or a port reset no packet
       boundary or address could be found.
     - serious
     - The packer closes its word before every sync, and a sync starts a word
       marked by bit 119. History and previous address clear at each sync.
       The decoder skips to the next marked word after a gap.
     - ``test=wrap`` and ``test=resets``, decoding every port after the gap
       or the reset
   * - DR-4
     - Flush and disable stranded data. The tail of a 139-bit event stayed in
       the packer, and the top padded the open line before words in the
       FIFOs and the write pipeline had landed.
     - serious
     - Flush is a sequence (request, close, acknowledge, wait until each
       port's grants reach its count at the acknowledge, pad the open line,
       wait for the commit). Disable and a 32-cycle idle close also close
       the word.
     - ``test=flush`` after one long event, with words in flight and for
       the idle close, ``port test=cfg`` for the flush of a long event and
       the close on disable, ``port test=packer`` for the idle close
   * - DR-5
     - One fixed AHB wait state was shorter than the handshake round trip
       (about 6 to 9 ns), so back-to-back configuration writes (256 to load
       all match registers) lost held data.
     - serious
     - ``hreadyout`` stays low until the final destination acknowledges the
       access.
     - ``test=ahb`` with back-to-back writes of every match register of every
       port, read back and checked through the filtering, ``port test=cfg``
       with every index written and read back to back
   * - DR-6
     - In wrap mode at the full write rate the drain was locked out. After
       the pointer push the drain's next line was an even number of lines
       from the writer's, in the writer's group, and ``drain_valid`` stayed
       low.
     - serious
     - The push leaves the drain 511 or 510 lines behind the last granted
       line, chosen by parity, so that the drain owns its next line in the
       next cycle. The rule is asserted in the RTL.
     - ``test=wrap``, saturated, measuring the drain rate after the buffer
       is full, and the guard assertion in every top run
   * - DR-7
     - A reset of one domain corrupted crossings. Granted pops returned
       nothing and left stale words in reserved slots. A synchronous reset of
       a Gray pointer changed three bits at once and could show 12 phantom
       words. ``hresetn`` cleared held data under a pending request.
     - serious
     - A reset alone freezes the crossing's pointers, toggles and held data,
       which clear only when both sides are in reset. The far side realigns
       on a synchronized flag. An empty pop writes a padding word and the
       sequence does not advance.
     - ``test=resets`` (each reset alone in mid-traffic), ``test=reset_min``
       (each reset at its minimum length at stepped offsets across a
       partition register write, a port reset at eight phases across a pop,
       all resets together), ``port test=resets`` (each reset during a pop,
       a configuration write and a configuration read), ``port
       test=reset_min`` (resets in every cycle of a word crossing, a pop, a
       configuration read and a flush)
   * - DR-8
     - ``ts_rst_n`` sent a multi-bit jump down the Gray bus. A partition that
       sampled inside the bit skew decoded a time up to 44 minutes ahead.
     - serious
     - A new timestamp is taken only when two consecutive synchronized
       samples agree, and any change other than an increment is a restart
       that forces a sync.
     - Not covered at the top, because the top bench cannot inject bit skew.
       ``test=resets`` and ``test=reset_min`` apply ``ts_rst_n`` without skew.
       The case is covered by ``port test=sync``, which restarts the time
       base at twelve phases against src_clk with ``ts_gray`` skewed by up
       to 700 ps per bit.
   * - DR-9
     - A port accepted one more event as ``src_rst_n`` asserted, because
       ``src_ready`` came from a flop with synchronous reset.
     - serious
     - ``src_ready`` is the ready flop ANDed with the asynchronous reset
       synchronizer output, bounded at 300 ps pin to pin.
     - ``port test=resets`` with the source reset at twelve src_clk phases and
       ``src_valid`` high
   * - DR-10
     - The trc_clk insertion sum left out both clock muxes and the clock
       gate. Recomputed it was 559 ps (587 ps with derate) against 595 ps,
       before the 40 ps between an early abstract and the routed block.
     - serious
     - No trc_clk mux in the partition, a BUFx16f trunk on double-width M6
       and M7, and a bottom-up sum of 437 ps with derate in the
       specification. The same sum for src_clk.
     - ``make clock-tree`` on the flat routed design at SS and FF: 547.5 ps
       of insertion at SS in top-route-6, within the 595 ps (660.2 ps in
       top-route-5)
   * - DR-11
     - The skew window did not budget gate and hierarchy depth. Ungated
       sinks, gated top registers and the partition read register sat 45,
       110 and 175 ps below the tap, a 130 ps spread against 100 ps.
     - serious
     - The 100 ps window is split. Every sink gets the same depth. The SRAM
       lead is dropped and the SRAM input hold is bought with buffers.
     - ``make clock-tree`` and ``make hold-report-LEVEL``: skew 129.6 ps at
       SS across the hierarchy in top-route-6 against 100 ps, missed (181.4
       ps in top-route-5); hold buffers 4.5% of the partition
       (port-route-58) and 5.3% of the top (top-route-6), within 8% and 10%
   * - DR-12
     - Registering ``word_pop`` at the partition pin moved the SRAM write to
       E6, the cycle in which the drain owns that group.
     - serious
     - Resolved by the fix of DR-1. Words wait for their group at the bank
       register, and the grant-to-write latency is one package parameter.
     - write-latency assertion in all top runs, at most five cycles from the
       FIFO read register to the SRAM write
   * - DR-13
     - The spine cut west of the arbiter needed about 1,260 wires (1,515 with
       the read select at the drain) against about 1,480 usable tracks.
     - moderate
     - Read select at each bank pair, read buses over the macros on M6, word
       buses and lanes in the bands, spine power on M6 only as via stacks.
     - the top flow's congestion script, which counts nets against tracks at
       the cut after global routing
   * - DR-14
     - At ``FIFO_DEPTH`` 8 the count loop (about 7 ns) let four bursting
       ports supply only 0.91 words per cycle each, so the top wrote 3.6
       words per cycle instead of 4.
     - moderate
     - ``FIFO_DEPTH`` stays at 16. With the count register of DR-21 the
       count loop is one cycle longer, and depths below 14 cost throughput.
     - ``test=workload`` with exactly four ports backlogged on full-address
       events at depth 16, which must write 4.00 words per cycle: 4.00 in
       wrap mode over 6,400 cycles and 0.998 words per cycle for each port
       in a stop-mode window of 800 cycles (top-bench-3)
   * - DR-15
     - The asynchronous reset output drove the synchronous resets and the
       crossing freezes. A write pointer stepping from 0111 to 1000 as
       ``src_rst_n`` falls can freeze partly stepped (1111), and its Gray
       copy can disagree. After release the pointer jumps and the top pops
       stale entries. RTL simulation and STA cannot show it.
     - serious
     - Two plain flops retime the synchronizer output, and that copy drives
       all synchronous resets and freezes. The asynchronous output only gates
       ``src_ready`` and ``hreadyout``.
     - Not covered by any run, because RTL simulation has no partial
       capture. Covered by ``make reset-structure``, which traces each
       synchronizer's asynchronous output in the synthesized netlist of
       both levels and finds only its retiming flop and the ``src_ready``
       or ``hreadyout`` gate among its loads (it rejects a netlist in which
       the output reaches a data flop). ``port test=resets`` and ``port
       test=reset_min`` run the restart at many src_clk phases.
   * - DR-16
     - Only port 0 is active in wrap mode with the buffer full and
       ``drain_ready`` low. It writes 32 more words, which overwrite eight
       lines, and the next drained word has sequence s + 33, which is s + 1
       in five bits. The decoder joins two packets and reports false
       events.
     - serious
     - The top counts the lines skipped since the last gap line (DR-20). At
       eight the drain first sends a line of gap words, on which each source
       skips to its next marked word.
     - ``test=wrap`` with one active port until LOST_LINES reaches 8 or
       more, checking that exactly one gap line of four words is drained.
       No run loses 16 lines of one port.
   * - DR-17
     - Port 0's word with sequence 5 ends with the first 60 bits of a 139-bit
       event. A port reset drops the next word, the pop still granted
       returns nothing, and the padding word gets sequence 6. The decoder
       takes 79 bits from it. Flush padding has the same fault.
     - serious
     - Whole-word padding has bit 119 set and kind 0, and the decoder drops
       it before the sequence check. A marked word discards any unfinished
       packet.
     - ``test=resets`` and ``test=reset_min`` reset ports under full-address
       traffic, where packets span words, with every port decoded.
       ``port test=resets`` resets the source during a pop. No run places a
       split packet at the reset on purpose. ``test=flush`` covers the flush
       padding.
   * - DR-18
     - A flush never finished when one port was in reset (its request is
       dropped and no acknowledge comes) or when all eight ports stayed busy
       (written minus granted never reached zero everywhere).
     - serious
     - A port in reset counts as acknowledged. The top records each port's
       written count at its acknowledge and waits only until its grants reach
       that count.
     - ``test=flush`` with a port held in reset, a port reset between request
       and acknowledge, and all eight ports busy
   * - DR-19
     - A sync, a full event, a hit, a 32-bit delta and three full events are
       832 bits, six words of 119 bits and 118 bits more. Closing that word
       leaves one padding bit, so the decoder builds a kind code from it and
       the next word's first two bits, and misreads up to the next marked
       word.
     - serious
     - A kind code is never split. With fewer than three bits left after a
       packet the packer closes the word, and the decoder skips those bits.
     - ``port test=packer`` with this sequence, and ``test=flush`` with the
       same sequence through the top
   * - DR-20
     - Four ports are backlogged in wrap mode with the write pointer two
       words into a line. The two round-robin sequences settle on the slot
       orders 0, 1, 2, 3 and 2, 3, 0, 1, so ports 0 and 1 fill the lines of
       one parity and ports 2 and 3 the other, and the drain reads every
       other line. The ports whose lines are skipped lose two words each per
       line in runs of one line, so the count since the last line read never
       reaches 8 and no gap line is sent. At one phase end in 16 their loss
       is a multiple of 32, the next drained word has sequence s + 1, and
       the decoder reports false events. Eight backlogged ports lock the same
       way.
     - serious
     - The top counts the lines skipped since the last gap line, and a line
       read no longer clears the count. Between two words of one source that
       the drain sends without a gap line between them, at most 7 lines of
       four words are lost. The plan change was read by a reviewer who had no
       part in it, from the requirements and the changed plan, before the
       RTL. Its findings put the order of the gap line against reads, the
       saturation of the count and what clears it into the specification,
       and asked for the directed tests in the next column. Open: under a
       saturated writer in wrap mode one drained line slot in 7 carries gap
       words, so the drain sends 1.71 data words per cycle against the
       requirement's two. A per-source count at the east end, which sends a
       gap line only ahead of a line that holds a word of a source with 8
       skipped lines, would keep 2.00 in the locked cases and was not
       evaluated.
     - ``test=wrap`` with four ports backlogged in wrap mode and the other
       four joining after 0 to 40 cycles, decoding every port and checking
       in each pass that the gap lines G and LOST_LINES L satisfy
       floor(L / 16) <= G and 8 G <= L + 8, and the same bounds in
       ``test=workload``. ``test=gap_count`` steers single pushes and
       expects no gap line after 7 skipped lines, exactly one after 7 and a
       push of one line, after 7 and a push of two, and after 150 with the
       drain off, and one after 5 and 3 lines with a CLEAR, a round trip
       through stop mode or three line reads between them (the last fails
       the old rule). An assertion in every top run checks, from the drain
       line's own moves, that no line is read with 8 or more lines skipped
       since the last gap line. Not covered: a per-source loss probe with
       the 28-word bound, and thresholds of 9 to 14 in the locked cases,
       which the LOST_LINES bounds accept.
   * - DR-21
     - Review of the word count register beside the arbiter (count and reset
       flag one cycle late). The plan gave too narrow a padding window (the
       grants of cycles r-3 to r+1 return padding, up to five a reset), said
       a port in reset is not eligible where it still is for two cycles, and
       let the flush mix pin values with the late copies, so that a port
       whose reset rose in the cycle of the FLUSH write was never counted
       done. Depths of 12 or less lose throughput with the longer loop.
     - moderate
     - The plan states the exact grant and padding windows. The flush
       registers ``cfg_flush_ack`` with the arbiter's copies, takes record,
       acknowledge and reset from them, and its done flag is a level.
       ``FIFO_DEPTH`` stays at 16.
     - ``test=workload`` (4.00 words per cycle with eight ports and with four
       ports backlogged), the arbiter's assertion that no grant leaves from
       the second cycle of the reset flag to the cycle after it falls, in
       every top run. No top run resets a port within three cycles of a
       FLUSH write, which a unit bench of the flush showed the level rule
       needs.
   * - DR-22
     - Review of the copies of ``cfg_ack``, ``cfg_rdata`` and ``word_reset``
       beside the control unit. The plan still said the top copies each
       ``cfg_ack`` back into ``cfg_req`` in a source reset, which with the
       one-cycle-late copy lets a partition perform an access already
       answered with ERROR when ``word_reset`` lasts 4 cycles. The first
       access forwarded after each reset was not in the reset table.
     - serious
     - No copy back: both ends detect a change of level, and the partition
       acknowledges once per performed access. The reset table gives the
       first forwarded access (trc edge 9 after a source reset, 12 after a
       trace reset). The read data is muxed before its copy, 80 flops in
       place of 272.
     - ``test=ahb``, ``test=reset_min`` and ``test=resets``, and the control
       unit's assertion that an acknowledge comes only while the top waits
       on that port, in every top run. No run sweeps a 4-cycle
       ``word_reset`` across a request.
   * - DR-23
     - In a ``trc_rst_n`` alone, a partition's source side keeps accepting
       events until ``src_ready`` falls, up to 8 ns later, and the trace
       side drops them. The requirements ask that no port accepts a
       transfer while the logic behind it is in reset.
     - moderate
     - Fixed. Each partition also synchronizes
       ``trc_rst_n`` into src_clk (``u_src_trc_reset_sync``), and the
       retimed copy ``src_trc_reset_n``, a src_clk flop, gates
       ``src_ready`` and the input pair's acceptance. Only src edges 1 and 2
       after the fall at the partition's pins (3 when late) can carry a
       transfer, within 2.5 ns there and 3.4 ns at the top's pins, and the
       restart drops those events with the pipeline. EVENTS counts every
       transfer and KEPT no event that was not transferred.
       ``src_ready`` stays a src_clk output, so no cluster sees an
       asynchronous edge from a reset it does not drive. The first fix
       gated ``src_ready`` with the copy's asynchronous output, which moved
       the DR-15 fault into the running cluster.
     - ``port test=resets`` has a step with the port enabled, no pair
       enabled and ``src_valid`` high at every edge from 6 edges before
       each fall: 48 trace resets of 17 ns at 12 src_clk phases in each
       quarter of the trc_clk phase and 12 more of 4.4 ns. In every second
       one ``src_data`` changes and ``src_valid`` drops while ``src_ready``
       is low. It fails on ``src_ready`` low at edge 1 or 2 after the fall,
       high at edge 3 or later after the fall or at edge 7 or earlier after
       the rise, or still low 20 cycles after the rise, on EVENTS or KEPT
       differing from the transfers, and on a decoded event that was not
       transferred or comes twice. The step repeats with both resets in
       both release orders, and with ``trc_rst_n`` falling during a source
       restart and in the first cycle with ``src_ready`` high after one. It
       fails on the old RTL. An assertion in ``trb_port`` fails any run in
       which the ready flop is high in the first cycle of the opened gate.
       ``test=resets`` and ``test=reset_min`` hold ``src_ready`` to 3.4 ns
       at the top's pins and fail on the old RTL (3.46 to 4.93 ns). ``make
       reset-structure`` names, for each of the partition's three
       synchronizers, the port that its asynchronous output may gate
       (``src_ready`` for that of ``src_rst_n`` only) and rejects two case
       netlists, one with the copy's output on the gate and one that takes
       the acceptance from the gated net. The partition's sign-off timing
       holds the copy's first retiming flop to 150 ps from the pin, setup
       included.
