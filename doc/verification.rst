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
     - a key is forgotten when the signed 8-bit difference of the ``st_time`` frameId and its frameId is above 4 or below -3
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
   * - test mode
     - ``lane_reset``
     - ``test_mode`` rises in the last cycle of a lane reset, and a start two lane cycles before the release is dropped
   * - expiry
     - ``stalls``
     - ``LATE_WINDOW`` is 4095 and the output is blocked while the reader holds two full sections. One lane in each of four rounds holds two sections that no other lane sends, both windows run out in the queue, and the second section must leave within 200 ns of the first once the output opens. Late one-PRB sections then run each write pointer up to the unread PRBs.
   * - collision
     - ``stalls``
     - five sections on every lane, each followed by a late one-PRB section, take all 256 slots while the output is blocked. The output then accepts about one cycle in 33 while late one-PRB sections keep arriving, so the write pointer meets the oldest unread PRB at nearly every slot. Every section must be combined intact.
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

The second collision round was added for a mutant that never marks slot 127 of lane 0 as occupied, which one round missed with the seed of ``stalls``, because a round does not probe the slots that it reads while the output is blocked or the slots of the late sections between its five. With the second round the ``stalls`` run fails on that mutant and still passes on the range clear mutant below. The count with the second round was made on the RTL after the clock-gate enable changes, whose draw differs, so it does not show the round's own effect.

These mutants survive, for the reasons given.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``reset_sync`` of lane 1's reset gives no reset while ``test_mode`` is high
     - The core side flushes the lane's words for the whole lane reset through its own synchronizer, which ``test_mode`` does not bypass, and in test mode the open clock gates rewrite every elastic buffer entry, so no output shows the change. Test mode has no function to check beyond the scan shift simulation.
   * - bit 1 of lane 1's read pointer stuck at 1 in the lane clock domain
     - The write side uses the read pointer only for its full flag, and a wrong bit 1 raises a false full flag only when the buffer holds 5 or more words. The read side takes a word in nearly every core cycle, and no run fills the buffer beyond one word.
   * - the core reset does not reach lane 1's receiver
     - The elastic buffer's write side takes the same synchronized core reset, so the receiver's words are dropped in the same cycles. A frame that the receiver keeps across the reset reaches the parser without its start flag and is discarded, and only the phase-dependent peak fill in ``EB_STATUS`` can differ.
   * - ``counter_bank``'s carry register not cleared by a counter's clear (RTL of commit 6290438)
     - New with the counter write-back of that commit and not yet analysed. The carry probe clears the counters once before its traffic, which this mutant does not disturb. A probe that clears a counter while its low half is about to carry is needed.
   * - a range clear in slot group 0xA of lane 3 also clears the slots of that group below the range
     - It shows only when a section's unread tail and the first slot of a later late or aborted section share a group and the write pointer comes round to that tail. The collision probe makes this happen at five group boundaries a lane in each round, and where they fall depends on the lane's write pointer, so the catch depends on the seed of ``stalls`` (seed 1 catches it, seeds 2, 3 and 11 do not).

Coverage
--------

``signoff run signoff/guava_ulc.toml --only coverage`` counts the RTL's lines and branches over the twelve runs, with every instance of a module counted once, and asks for 90% of each. No exclusion is configured. On the RTL of commit 6290438 the twelve runs cover 99.16% of lines and 98.0% of branches.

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
