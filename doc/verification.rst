Verification
============

The top-level testbench ``tb/guava_ulc_tb.sv`` drives the four lanes, ``st_time``, the resets and ``m_axis_tready``, checks every output packet, and reads the counters back through configuration messages. It is written from the interface chapter and the design specification, and never looks inside the design. The bit-exact reference model ``model/ulc_model.py`` builds the lane traffic and the expected output of each test case and writes them into ``tests/cases/``.

Test case files
---------------

Each case is a folder ``tests/cases/NAME/`` of plain hexadecimal files that ``$readmemh`` reads, one value per line. Lines that start with ``//`` are comments.

.. list-table::
   :header-rows: 1

   * - File
     - Width
     - Contents
   * - ``laneN.hex``
     - 72 bits
     - {``laneN_rxc``, ``laneN_rxd``} for each cycle of ``rx_clkN`` from the lane's start, idle after the last line
   * - ``expected.hex``
     - 145 bits
     - {``m_axis_tlast``, ``m_axis_tkeep``, ``m_axis_tdata``} of every data packet beat, in output order
   * - ``answers.hex``
     - 145 bits
     - the beats of every configuration answer, in output order
   * - ``masks.hex``
     - 145 bits
     - one line for each line of ``answers.hex``, with a 1 in every bit that is compared and a 0 in every bit that is printed instead
   * - ``params.hex``
     - 32 bits
     - case parameters, in the order of the table below

.. list-table::
   :header-rows: 1

   * - Index
     - Parameter
   * - 0
     - ``st_time`` value held during the case
   * - 1 to 4
     - start time of lanes 0 to 3 in ns after the core reset is released
   * - 5 to 8
     - frequency offset of lanes 0 to 3 in ppm, signed, within -100 to +100
   * - 9
     - number of data packets in ``expected.hex``
   * - 10
     - number of configuration answers in ``answers.hex``
   * - 11
     - second ``st_time`` value, where the case changes it
   * - 12
     - time in ns after the core reset is released at which ``st_time`` changes

The idle word is ``rxc`` = 0xFF and ``rxd`` = 0x0707070707070707. A test that needs timing the model cannot predict, such as a reset or a stall at a chosen cycle, sets it in the testbench from its plusargs and checks the outcome against the rules of the interface chapter rather than against ``expected.hex``.

Reference model
---------------

``model/ulc_model.py`` models the block bit-exactly at the level of frames and core cycles. It builds and decodes the lane words (/S/ with preamble, data, /T/ and idles, CRC-32), the U-plane and configuration messages and the block-floating-point PRBs, and combines PRBs with the arithmetic of the interface chapter. The merge is an event loop in core cycles that follows the rules of the interface chapter and the design specification: tag insertion with its late and overflow checks, the loop of compare, decide and pop, partner sets and mismatches, lane masks, window expiry and cuts, the forgetting of old keys, and the reader's one PRB in 8 cycles. The model also serves configuration messages in turn and builds the output packets and answers as 128-bit beats. ``model/test_model.py`` checks the model against ``zlib.crc32``, round trips of every encoding, corner cases of the combine arithmetic, small ordering examples, the tag cut at a full queue and the capacity figures of the interface chapter, and is run by ``make model-test``.

``model/make_cases.py`` writes the cases below into ``tests/cases/`` from fixed seeds, and ``make cases`` regenerates them. The model places a commit 10 core cycles after the frame's /T/ word. No case depends on that estimate, because the generator runs each case under five timings and stops if the packets, answers or counters differ. The timings move the commit from 6 to 20 cycles, skew the lanes by up to 10 cycles, use each phase of the merge loop, delay answers by up to 40 cycles, serve configuration before or only after the output is idle, and shorten or lengthen the window by 100 cycles. The model takes ``SECTION_TAGS`` from ``rtl/ulc_pkg.sv``. The generator also stops when free PRB slots come within 24 of a cut, when a queue fills all of its ``SECTION_TAGS`` entries anywhere but in the tag cut of ``errors``, or when a section that waits for no lane is emitted while its window has run or is cut, because the interface chapter does not say whether that emission is counted. The cases are made for ``SECTION_TAGS`` = 4, and the generator stops at any other depth because the tag cut of ``errors`` then changes. Cases marked in the table also keep their output when ``m_axis_tready`` is low for 100 cycles in every 200.

.. list-table::
   :header-rows: 1

   * - Case
     - Simulated time
     - Data packets
     - Answers
     - Stalls
     - Contents
   * - ``workload``
     - 38.5 us
     - 64
     - 15
     - no
     - gains set through lane 0, then 31 us of 52-PRB sections at the full rate of all four lanes, at +100, -100, +37 and -61 ppm
   * - ``order``
     - 10.4 us
     - 17
     - 15
     - yes
     - frameIds 252 to 3 around ``st_time`` frameId 0, three sections in a message, rb and symInc from the lowest partner, partner subsets, PRACH filterIndex 3, an interleaved eAxC and a repeated section dropped as late
   * - ``gains``
     - 13.2 us
     - 269
     - 20
     - no
     - eAxCs that differ only above bit 3, gains of 0 and 0xFFF with extreme data, a missing entry, a shadowed entry, a lane mask of lanes 0 and 1, and the wrap of the sequence number
   * - ``errors``
     - 14.8 us
     - 28
     - 15
     - yes
     - bad FCS, /E/, frames of 1,536, 1,537 and 63 bytes, other EtherTypes and message types, every format drop, mismatches, configuration with a bad FCS or format, a message of five sections that fills the queue of lane 0 and cuts the window while lane 3 is behind, and one window expiry
   * - ``config``
     - 10.7 us
     - 2
     - 56
     - yes
     - every register written and read back, messages on all lanes, service in turn after the lane served last, and a second message dropped while the first is held
   * - ``idle_recovery``
     - 8.9 us
     - 12
     - 14
     - yes
     - ``st_time`` jumps 160 frames ahead between two groups of sections

Each case ends with a read of every counter. Its ``masks.hex`` holds one line for each line of ``answers.hex``, and a bit at 0 marks an answer bit that the testbench prints but does not compare. Only the peak fill in ``EB_STATUS`` is masked, because it depends on the clock phases. The ``params.hex`` of ``idle_recovery`` adds index 11, the second ``st_time`` value, and index 12, the time in ns after the core reset at which it is applied.

The cases rely on these readings of the interface chapter.

.. list-table::
   :header-rows: 1

   * - Subject
     - Reading
   * - Forgetting of keys
     - a key is forgotten when the signed 8-bit difference of the ``st_time`` frameId and its frameId is above 5 or below -3
   * - Waiting and partners
     - progress keys are sampled in the same cycle as the queue heads, so a section inserted in that cycle is waited for
   * - Mismatch
     - the reference is the lowest partner present at the decision, so the cases send the reference lane first
   * - Format drops
     - a message-level drop counts once, and a drop of the message's frameId, dataDirection or payloadVersion counts once for each section
   * - Progress
     - a section dropped for its format or its eAxC does not raise the progress key
   * - Answers
     - EtherType 0xAEFE without a tag, the operation byte returned, the reserved byte 0, and no padding
   * - MAC registers
     - ``OUT_DST_MAC_HI`` bits 15:8 hold byte 0 of the address
   * - Answer latency
     - an answer leaves within 100 core cycles when the output is idle

Review cases
------------

The cases of rows R18 to R23 and R28 of the design review run as directed traffic inside the twelve runs. Each check was seen to fail on a copy of the RTL with its fix taken out, built outside the repository, and the table gives the first error of that run. The sign-off command allows the bench no reach inside the design, so the checks bound into the parser, the elastic buffers, the merge and the egress that first served R21, R23 and R28 were taken out again, and those rows now rest on port-level checks and on the structure that the crossing check verifies.

.. list-table::
   :header-rows: 1

   * - Row
     - Run
     - Traffic and check
     - Fix taken out
     - First error
   * - R18
     - ``race`` (idle probe)
     - A section of frameId 10 is combined, ``st_time`` moves 150 frames on, and sections of frameId 160 must be combined from all four lanes within the latency budget. A good section of frameId 4 on lane 0, 100 frames ahead, must count in ``FORMAT_DROPS_0`` and must not delay the sections behind it.
     - the last emitted key is never forgotten, or the frameId range check is off
     - section (160.6.8.51 eaxc 53cf prb 963) was not emitted, or packet (4.6.8.51 eaxc 53cf prb 963): no lane sent a section with this key that is still open
   * - R19
     - ``race`` (mask probe)
     - Four sections of an eAxC whose mask holds lanes 0 and 1, with all four lanes enabled and lanes 2 and 3 idle. Each must leave within 24 core cycles of its last partner's /T/ word, and takes 23 or 24.
     - the lane mask is taken as all four lanes
     - section (160.6.8.60 eaxc e506 prb 963) of lanes 0 and 1 left 2118 core cycles after its last partner's terminate word
   * - R20
     - ``race``
     - The partner commits the candidate's key, or a key between the last emitted one and it, in each of 20 cycles around the decision. Every packet is checked for order and against the lane data, so a second copy of a key fails, and ``LATE_DROPS`` must count every copy left out.
     - heads are not compared again with the last emitted key
     - packet (0.6.9.6 eaxc e2c6 prb 2) follows (0.6.9.6 eaxc e2c6 prb 2): not in ascending key order
   * - R21
     - ``min_reset``
     - The 50 ns lane reset is swept from 6 core cycles before to 13 after the /T/ word's crossing, and every packet is checked against the lane data. That the lane reset reaches the core only through two plain flops is a structural fact, which the sign-off crossing check verifies for the synchronizer entry of each lane; RTL simulation cannot show the race of an asynchronous assertion.
     - the lane reset is also asserted asynchronously into the core (checked with a bound checker, since removed)
     - guava_ulc_tb.dut.u_merge.u_lane_reset_check saw its lane reset change between core_clk edges
   * - R22
     - ``skew``
     - Lanes 0, 2 and 3 send 52-PRB sections at the full rate and lane 1 lags by 1.38 us, and no section may leave without lane 1. At 1.6 us, and at 1.8 and 1.95 us on lanes 3 and 2, every section that leaves without the lagging lane must count as a cut or expiry, and its copy as late.
     - ``CUT_SLOTS_HEAD`` equal to ``CUT_SLOTS``
     - 8 sections left without lane 1 at 1380 ns of skew, inside the slot and tag limits
   * - R23
     - ``core_reset`` (burst probe)
     - Sixteen configuration messages of 64 bytes on lane 0, one every 25.6 or 28.2 ns, while ``m_axis_tready`` is low until 300 ns after the last. The burst runs once with three commands a message and once with one. The held messages follow from the two output stages: a three-beat answer cannot enter the output register and the skid entry whole while ``m_axis_tready`` is low, so only the first message is held, and a two-beat answer can, so exactly one later message is held as well. Exactly the held messages must be answered, in order and byte for byte. ``CONFIG_DROPS_0`` must rise by the number of the others, and no write of a dropped message may take effect.
     - a further message overwrites the held one
     - CONFIG_DROPS_0 rose by 0, 15 messages of the burst were dropped
   * - R28
     - ``core_reset`` (burst probe)
     - The burst of R23. A two-beat answer fits the output register and the skid entry, so with one command a message the egress takes the first answer while ``m_axis_tready`` is low and the next message to start is held. A three-beat answer is taken only once the output opens.
     - the hold released when control offers the answer, before the egress takes it (checked with the bound taps, since removed)
     - the egress took an answer in cycle 35081 while lane 0 held no message

The probe follows the hold as the design specification gives it. With the taps, the one-command burst had its first answer taken 31 cycles after the first start and 4 cycles after the second, so messages 0 and 2 were answered and the other 14 dropped, and the three-command burst had its answer taken only after ``m_axis_tready`` rose. The port-level check that replaced the taps accepts any one later message with one command a message, so it no longer pins which message that is, and the early release of the R28 row and a release one cycle early are not checked now. Those teeth were shown only with the taps. By the check's logic the overwrite of the held message (R23) is still caught, since it leaves the drop counter unchanged, but that copy was not run again with the port-level check.

At ``SECTION_TAGS`` = 4 a leading lane's fourth section commits three intervals (1.45 us) after its first and fills its tags, so a skew of 1.6 us is cut, as the capacity section of the interface chapter says. The reference model gave 1.31 us for 52-PRB sections, because it applied the 64-slot cut to lanes that hold the candidate at their heads, while the RTL applies 8 there. With the model corrected, the capacity table gives 1.45 us, and the bench carries 1.38 us whole (design review, R29).

Disabled lanes
~~~~~~~~~~~~~~

The disable probe in ``race`` clears one lane at a time in ``LANE_ENABLE`` (lanes 0, 2, 1 and 3) with a window of 400 core cycles, and sends a 4-PRB section of an eAxC of all four lanes on every lane at once, then another with the disabled lane about 1,000 core cycles ahead of the others. Both must leave combined from the three enabled lanes, with no change in ``LATE_DROPS``, ``WINDOW_EXPIRIES``, ``WINDOW_CUTS`` and the disabled lane's ``OVERFLOW_DROPS`` and ``MISMATCH_DROPS``, and its ``FRAMES`` must count both frames. In every run the scoreboard fails a packet that combines a lane that was disabled from before its section's /T/ until the packet, for writes of ``LANE_ENABLE`` that the bench makes itself, not for those in a case file. The probe checks the outcome, not the cycle in which the disabled head is dropped. With the merge that formed its partners from every valid head, the run failed with "packet (1.6.9.30 eaxc 53cf prb 963) combined lane 0, which was disabled from before its section arrived until now".

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the twelve runs must catch 85% and 70% of them. Several own runs end with probes that reach behaviour which the main traffic leaves alone. Each probe checks only the rules of the interface chapter.

.. list-table::
   :header-rows: 1

   * - Probe
     - Run
     - Traffic and check
   * - slot
     - ``race``, ``lane_reset``, ``min_reset``, ``stalls``, ``skew``
     - six sections of 53 PRBs on every lane need every PRB slot again, and each is combined from all four lanes
   * - pop
     - ``race``
     - in 32 pairs of one-PRB sections the second section of one lane commits close to the emission of the first, swept one core cycle at a time, and both are combined from all four lanes
   * - idle
     - ``race``
     - the review case R18 above, whose last section carries an 802.1Q tag on every lane and must be combined from all four
   * - test mode
     - ``lane_reset``
     - ``test_mode`` rises in the last two lane cycles of a lane reset, and a start that the receiver takes one lane edge before the release is dropped
   * - tail
     - ``min_reset``
     - a core reset cuts a 40-PRB frame on every lane and the tails arrive after it. ``EB_STATUS`` of lanes 1 to 3, read through lane 0, must show a peak fill of 0, and no frame may be counted.
   * - range
     - ``min_reset``
     - after the tail probe's core reset every write pointer is at slot 0. Sections of 53, 53, 53 and 1 PRBs are combined, a 4-PRB section then takes slots 0xA0 to 0xA3 on lanes 0, 1 and 3 and waits for lane 2 under a window of 4095, and a late one-PRB section behind it returns slot 0xA4. Six late 53-PRB sections run each write pointer round to 0xA0 before lane 2 sends its copy, and the section must be combined intact from all four lanes.
   * - expiry
     - ``stalls``
     - ``LATE_WINDOW`` is 4095 and the output is blocked while the reader holds two full sections. One lane in each of four rounds holds three sections that no other lane sends, the third committing about 500 ns after the second, and every window runs out in the queue. Once the output opens, each must leave within 24 core cycles of the one before. Late one-PRB sections then run each write pointer up to the unread PRBs.
   * - collision
     - ``stalls``
     - five sections on every lane, each followed by a late one-PRB section, take all 256 slots while the output is blocked. The output then accepts about one cycle in 33 while late one-PRB sections keep arriving, so the write pointer meets the oldest unread PRB at nearly every slot. Every section must be combined intact.
   * - clear
     - ``core_reset``
     - a message of 250 sections without PRBs gives ``FORMAT_DROPS_2`` one event a cycle, and a configuration message right behind it clears the counter. Three rounds start the counter so that its low nine bits wrap 3, 6 and 10 drops before the clear, and the counter must then read at most 250.
   * - config drops
     - ``core_reset``
     - 520 configuration messages without commands back to back on lane 3, about 14 us, and ``CONFIG_DROPS_3`` must rise by exactly 520, which carries its low nine bits at least once
   * - carry
     - ``skew``
     - 520 one-PRB sections on lanes 0, 1 and 3 while lane 2 is silent, each of them cut or expired and mismatched on lanes 1 and 3. From cleared counters, ``FRAMES`` and ``MISMATCH_DROPS`` of lanes 1 and 3, ``SECTIONS_OUT`` and ``PRBS_OUT`` must read exactly 520.
   * - order
     - ``skew``
     - in four rounds one lane holds two sections of one frame when a section of the next frame commits behind them, while the other lanes lag by 400 to 500 ns, and every section is combined from all four lanes. Lanes 2 and 3 then combine a key with symbolId bit 5 set.

The figures come from ``signoff run signoff/guava_ulc.toml --only mutants`` with the default draw.

.. list-table::
   :header-rows: 1

   * - Bench
     - Caught over all modules
     - Caught in control logic
   * - before the carry, order, pop, expiry and collision probes
     - 21 of 30 (70%)
     - 14 of 20 (70%)
   * - with them, one collision round
     - 25 of 30 (83.3%)
     - 17 of 20 (85%)
   * - with both collision rounds, RTL of commit 6290438
     - 25 of 30 (83.3%), one more proved equivalent
     - 18 of 20 (90%)
   * - with the idle, tail, range, clear, three-section expiry and configuration drop probes, and the burst probe's exact hold through taps bound into the design (since removed)
     - 28 of 30 (93.3%), one more proved equivalent
     - 20 of 20 (100%), two more proved equivalent
   * - the same probes, with the burst judged from the output stages and no taps (the present bench)
     - 28 of 30 (93.3%), one more proved equivalent
     - 20 of 20 (100%), two more proved equivalent
   * - the present bench, RTL of commit a915528 (egress select copies and the combine's clock gates)
     - 27 of 30 (90%)
     - 20 of 20 (100%)

Each probe was also run on the mutant that it was written for: the configuration drop probe on a copy of the RTL whose carry of ``CONFIG_DROPS_3`` is never set (CONFIG_DROPS_3 rose by 8 over 520 messages without commands), the range probe on a range clear in slot group 0xA of lane 3 that also clears the slots below the range (packet matches no combination of the lanes that sent it), the tail probe on the core reset that does not reach lane 1's receiver (EB_STATUS of lane 1 reads 00000001), the idle probe's tagged section on lane 0's 802.1Q EtherType stuck at no match (the section left 2133 core cycles after its last partner), and the expiry probe on the expiry flag of lane 3's third tag entry, which then takes the flag of the entry below (a section left 225.8 ns after the one before).

The RTL changes after the freeze change the draw. On the RTL of commit a915528 three mutants survive the twelve runs. The sign-off command counts the twelve runs alone, so its figures above still count all three. ``make unit-mutants`` applies each of them to a copy of its unit and shows it caught by a unit bench (see Unit tests) or proved equivalent.

- ``counter_bank``, the value loaded into ``carry`` under ``rst | clear[i]`` stuck at 0. After ``read_slang`` and ``proc`` that value is the constant 0 on the multiplexer in front of each ``carry`` flop, so the mutant is the design itself. It is proved equivalent with Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct`` and ``equiv_status -assert`` after ``clk2fflogic``, both copies with the clock gate cell model), and all 3,744 equivalence cells are proved. The proof holds from any start in which both copies hold the same state. The same proof on the carry loaded as 1 leaves the 37 ``carry`` bits unproved and fails, and the ``counter_bank`` bench catches that copy in its fourth cycle, where a counter reads 0x200 right after the reset.
- ``reset_sync`` of lane 1's receiver, ``!rst_n_in`` stuck at 0 in ``rst_out``, which leaves the lane's reset released whenever ``test_mode`` is high. The ``reset_sync`` bench catches it at its first raw assertion in test mode (``rst_out`` 0, expected 1).
- ``bit_sync`` stage 1 of bit 1 of lane 1's read-pointer Gray code into the write side, stuck at 1. In the copy the ``d`` input of that bit is tied to 1, so stage 1 holds 1 from the first lane edge on. The ``elastic_buffer`` bench catches it in its first fill to full, with the read pointer at 0. The write side took 3 words too many, ``rd_fill`` read 9, no overflow event came, and words came out of order.

The script copies ``rtl/`` into ``build/unit/mutants``, applies each change with ``sed`` and stops unless the pattern matches exactly one line. A mutant counts as caught only when its bench runs and reports its own failure, so a copy that does not build fails the script. The three benches pass on the unchanged RTL (``make unit``).

The second collision round was added for a mutant that never marks slot 127 of lane 0 as occupied, which one round missed with the seed of ``stalls``, because a round does not probe the slots that it reads while the output is blocked or the slots of the late sections between its five.

The twelve runs still miss the last two, for the reasons given.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``reset_sync`` of lane 1's reset gives no reset while ``test_mode`` is high
     - The core side flushes the lane's words for the whole lane reset through its own synchronizer, which ``test_mode`` does not bypass, and in test mode the open clock gates rewrite every elastic buffer entry, so no output shows the change. The test mode probe now lets the receiver take a start one lane edge before the release and still passes on this mutant. Test mode has no function to check beyond the scan shift simulation.
   * - bit 1 of lane 1's read pointer stuck at 1 in the lane clock domain
     - The write side uses the read pointer only for its full flag. While bit 1 of the read pointer is 0 (positions 0, 1, 6, 7, 8, 9, 14 and 15), the write side sees the pointer 1 or 3 positions ahead, which holds the full flag back and lets the lane overwrite unread words, or 1 or 3 behind, which raises a false full flag. A false full flag needs 5 or 7 words in the buffer, and an overwrite needs 8. The read side takes a word in nearly every core cycle, and the longest hold of the parser, the commit of four late tags, leaves about three words behind the pointers' synchronizer delay. No run has been shown to reach 5.

Unit tests
~~~~~~~~~~

``tests/unit/`` holds a self-checking bench for each of ``reset_sync``, ``elastic_buffer`` and ``counter_bank``, and one for a lane's write side (``lane_write``), written from the design specification and the interface chapter. ``make unit`` builds each with Icarus and runs it, in about 16 seconds for the four, and ``make test`` and CI run it. A bench that cannot be built, or that ends without its PASS line, fails.

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
   * - ``reset_sync``
     - The bench steps a 2.56 ns clock itself. The output must assert on the second rising edge after the input falls and release on the second rising edge after it rises, also where a pulse or a release is cut short between edges, and it is unknown until two edges have passed. With ``test_mode`` high the output must follow the raw reset both ways with the clock stopped, and a change of ``test_mode`` must select the raw reset or the synchronizer output in each state in which the two differ. 4,000 cycles of random input and ``test_mode`` changes follow, checked after every change and every edge.
   * - ``elastic_buffer``
     - Lanes at 390.625 MHz and at 100 ppm above write against the 1.0625 GHz core clock, and lanes of 2.56 ns and 2.5597 ns against core clocks of 2.50 ns and 2.55 ns. At each of the 16 positions of the read pointer the reader stalls with one word presented and the lane writes 11 words in consecutive cycles. Exactly the first 8 must be kept, with 3 overflow events, ``rd_fill`` at 8 and the presented word held, and all 9 words must then come out once and in order. In streams with the reader stalled in stretches, every word must come out at most once, in order and intact in all 71 bits. A word may be dropped only when 8 accepted words were not yet taken two lane cycles before, at most 9 words may be held, and each drop must give one overflow event. A lane flush and a core reset with words held must discard them, and every word written from the first lane cycle after must come out. ``wr_gray`` and ``rd_gray`` must change in one bit by one step, except at a reset and at a flush of the read side.
   * - ``lane_write``
     - One lane as the top level wires it: both reset synchronizers of the lane clock, ``lane_rx`` and the elastic buffer, with the read side's core reset synchronizer and lane reset flops, at 2.56 ns and 0.941 ns. In 400 trials the lane reset falls while a 40-word frame is written, at a random point of the lane cycle (often within 20 ps of an edge, and 10 ps before one in the first two trials), is held 50 to 60 ns, and a 12-word frame follows, its /S/ in the first cycle after the release in half the trials. The lane reset, ``word_valid``, the buffer's write and every entry clock-gate enable may change only within 1 ps after a rising lane clock edge. The read side must then deliver exactly the new frame's words, in order, and ``wr_gray`` at the synchronizer input must move by one step in one bit. Because a zero-delay simulation always shows the clean capture, the bench models a split capture whenever the write changes between edges (the binary pointer takes the increment, the Gray pointer and the entry do not), so that the later checks show its effect. With the reset synchronizer that asserted as soon as its input fell, the first check fails in the first trial, and the split capture gives stale words and a Gray pointer that jumps.
   * - ``counter_bank``
     - 37 counters with 3-bit events, as in ``control``, with at most 4 events a cycle and reads in at most two cycles of three. These limits are stated only in the unit's RTL. The read limit is an average over the 128 cycles in which a low part can wrap, since the carry service needs 37 cycles without a read in that time. From ``control``'s state machine (read, not simulated), a configuration message executes at most four commands in consecutive cycles and the next message's first command comes at least five cycles after the last, so at most 60 of any 128 cycles read a counter. About 18,000 cycles of mixed event rates, clears, reads and resets are checked against a 32-bit count of each counter. A read returns, in the next cycle, the count before the events of its own cycle. A clear takes the events of its cycle, and 80 of the clears fall while a carry of the low part waits. Every counter reads 0 from the first cycle after a reset. Three counters are then taken past 2^32 and must wrap. Their high parts are preset through the hierarchy for this, since counting there takes 2^30 cycles.

The presented word is held in the read side's own register, outside the 8 entries, so a stalled reader holds 9 words in all. The design specification now states this count. The counters of this unit wrap, and the saturating overflow count of ``EB_STATUS`` lies in ``control``, so no unit bench covers saturation. ``test_enable`` is held low, and so is ``test_mode`` outside the ``reset_sync`` bench. ``lane_write`` runs lane 0 at one clock ratio with frames of 40 and 12 words, puts no core reset into traffic, and does not watch the overflow toggle's enable or the receiver's frame clock gate.

Coverage
--------

``signoff run signoff/guava_ulc.toml --only coverage`` counts the RTL's lines and branches over the twelve runs, with every instance of a module counted once, and asks for 90% of each. No exclusion is configured. On the RTL of commit 6290438, with the bench of this chapter, the twelve runs cover 99.16% of lines (1,304 of 1,315) and 98.0% of branches (441 of 450).

.. list-table::
   :header-rows: 1

   * - Bench
     - Lines
     - Branches
   * - before the probes
     - 1,289 of 1,302 (99.0%)
     - 433 of 445 (97.3%)
   * - with the pop probe and the header format drops
     - 1,291 of 1,302 (99.2%)
     - 436 of 445 (98.0%)

These branches are not reached.

.. list-table::
   :header-rows: 1

   * - Place
     - Reason
   * - ``control``, ``if (answer_count == '0)``
     - The parser offers only configuration messages of 1 to 4 commands, so no input reaches it.
   * - ``elastic_buffer``, a write into a full buffer, and the overflow count in ``control``
     - The read side takes a word in nearly every core cycle and the parser holds only briefly at the end of a frame, so no run fills the buffer beyond one word.
   * - ``reorder_buffer``, the second PRB in the parser's two-word write buffer
     - A read takes the macro for one cycle in eight, and the parser has not delivered a second PRB within that cycle in any run.
   * - ``reorder_buffer``, a rewind that joins a return range still waiting for the clear port
     - Not reached by any run.
   * - ``parser``, a section longer than the payload that is left
     - The header format probe sends a payload size one PRB short, which the parser drops by another branch.
   * - ``tag_queue``, removal of an entry other than the head in the cycle of an insertion below that entry
     - The merge pops the head that it compared, and a lane that keeps the ascending key order never inserts below its head.

Changes after the freeze
------------------------

Each RTL change after the freeze must pass the twelve runs unchanged. A change that is meant to keep the cycle behaviour of a unit exactly is also compared with the frozen unit where a comparison exists.

``make lockstep`` runs the combine beside the combine of the freeze commit (6290438), both fed from one random stream for eight seeds of one million cycles each. The stream keeps the interface chapter's rule that ``in_valid`` returns no sooner than four cycles later, holds each partner lane's exponent into the cycle after ``in_valid``, and mixes random, held and saturating data, gains of 0 and 0xFFF, and random resets. ``out_valid`` and ``out_last`` are compared in every cycle, and ``out_prb`` from the first ``out_valid`` after each reset on, since both versions load it with pipeline contents during reset. ``make lockstep-bad`` plants a fault (the coarse exponent loaded a stage late) and must fail. ``test_enable`` is held low, so the comparison says nothing about scan mode, and the egress change has no such comparison: it rests on the twelve runs alone.
