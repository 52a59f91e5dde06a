Design specification
====================

guava_ulc combines the uplink of four O-RAN fronthaul lanes into one stream for a DAS hub. Each lane brings a 25GBASE-R PCS word (64 data bits and 8 control bits) on its own recovered clock. The block checks each frame, crosses it into the 1.0625 GHz core clock, unpacks the block-floating-point PRBs of its U-plane sections into a reorder buffer, waits for the same section from the partner lanes, and emits the gain-weighted sum, recompressed, as O-RAN packets on a 128-bit AXI4-Stream. The design is one flat level in ASAP7, named ``guava_ulc``, with eight ``fakeram_256x128`` macros. The ports, packet formats and registers are given in the interface chapter, and this chapter does not repeat them.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Function
   * - ``lane_rx``
     - 4
     - ``rx_clkN``
     - port registers, frame delineation on /S/ and /T/, CRC-32 check, elastic buffer words
   * - ``elastic_buffer``
     - 4
     - both
     - 8 words with Gray pointers each way, flush on either reset
   * - ``parser``
     - 4
     - core
     - Ethernet, eCPRI and O-RAN headers, PRB packing, pending section tags, configuration messages
   * - ``reorder_buffer``
     - 4
     - core
     - macro pair, slot occupancy, sorted tag queue with ages, progress key
   * - ``merge``
     - 1
     - core
     - oldest-section select, partner wait, late drop, window cut
   * - ``reader``
     - 1
     - core
     - one PRB read from every partner pair every 8 cycles, header hand-off to the egress
   * - ``combine``
     - 1
     - core
     - decompress, gain, sum, recompress
   * - ``egress``
     - 1
     - core
     - packet assembly, configuration answers, skid buffer
   * - ``control``
     - 1
     - core
     - registers, counters, configuration messages

A lane word enters ``lane_rx`` through a port register, is checked and written into the elastic buffer in the next lane cycle. The parser reads it in the core domain, packs each PRB into a 220-bit word and writes it into the lane's macro pair at the lane's write pointer. When the frame's FCS result arrives, the parser hands the frame's section tags to the reorder buffer, which inserts them into its sorted queue. The merge compares the four queue heads, decides which section goes next and which lanes are its partners, and gives it to the reader. The reader reads the section's PRBs from all partner pairs at once, one PRB every 8 core cycles, and the combine turns each set into one recompressed PRB for the egress.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in the SDC
     - Uncertainty (setup, hold)
     - Registers
   * - ``core_clk``
     - 941 ps
     - 30 ps, 8 ps
     - elastic buffer read side, parser onwards, all macros
   * - ``rx_clkN``
     - 2559.7 ps (390.625 MHz plus 100 ppm)
     - 60 ps, 8 ps
     - ``lane_rx`` and the elastic buffer write side

The five clocks are mutually asynchronous. In scan shift (``scan_en`` and ``test_mode`` at 1) every root runs at 100 MHz. Chains never mix clock domains.

Every reset synchronizer (``reset_sync``) passes its input through two plain flops, so its output is asserted and released on clock edges, two edges after the input changes. Its output is used as a synchronous reset in its domain, because no ASAP7 scan flop has an asynchronous reset. The synchronous reset reaches the egress valid register at the third core edge after ``core_rst_n`` falls, so ``m_axis_tvalid`` is that register ANDed with ``core_rst_n`` at the port, which AXI4-Stream's rule of TVALID low during reset requires. The raw reset reaches no register or clock-gate enable of the block this way. It also gates logic in front of registers that it does not reset, such as ``word_valid`` in front of the elastic buffer write pointer and the entry clock gates. An output that rose between clock edges would reach those registers at a time unrelated to the clock, so that one edge could load some bits of the write pointer and not others. ``test_mode`` selects the raw reset in place of the synchronizer output. Each domain has these reset sources.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Source
   * - ``rx_clkN``
     - lane receiver
     - ``rxN_rst_n`` through ``reset_sync`` in ``rx_clkN``, or ``core_rst_n`` through a second ``reset_sync`` in ``rx_clkN``
   * - ``rx_clkN``
     - elastic buffer write pointer
     - ``core_rst_n`` through ``reset_sync`` in ``rx_clkN`` only
   * - ``core_clk``
     - everything
     - ``core_rst_n`` through ``reset_sync`` in ``core_clk``
   * - ``core_clk``
     - lane N state
     - ``rxN_rst_n`` through ``bit_sync`` (two plain flops) in ``core_clk``

A lane reset enters the core domain through two plain flops, so that both of its edges are synchronous there. An asynchronously asserted lane reset would reach the tag queue and the occupancy map in different cycles while the core keeps running, and a section could be committed whose slots were already returned. The elastic buffer write pointer is kept through a lane reset, and the read side flushes by copying the synchronized write pointer while the lane is in reset. A pointer that jumps to zero during a lane reset would be seen by the read side as a Gray code that changes in several bits at once.

The minimum reset length of 50 ns holds 19 cycles of the slowest lane clock. A core reset needs 2 lane cycles to pass the synchronizer, 1 lane cycle for the write pointer to clear, and 3 core cycles for the cleared pointer to reach the read side, all while the read side is still in reset. A lane reset needs 3 core cycles to reach the parser. 50 ns covers both with a wide margin, and it is also the shortest pulse that the hub's reset logic produces.

Every clock gate (``clock_gate``, an ``ICGx1`` cell) is enabled while its domain is in reset, so that gated registers see the synchronous reset. Its test enable is ``scan_en`` or ``test_mode``.

Clock-domain crossings
----------------------

Every signal that passes between clocks, and every asynchronous input, is listed below, for each lane N. Every synchronizer, ``bit_sync`` and ``reset_sync`` alike, has two stages of plain ``DFFHQNx1`` flops in no scan chain. Every path in the table that ends at a register is bounded to 700 ps with ``set_max_delay -ignore_clock_latency`` and has no hold check. The path of ``core_rst_n`` to ``m_axis_tvalid`` is timed as a ``core_clk`` path, from the reset's input arrival to the stream's output budget. ``st_time``, ``m_axis_tready`` and the lane words are timed against their own clocks, and the configuration registers, counters and section tags are read only in ``core_clk``, so none of them crosses.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
     - Why it is safe
   * - write pointer (``wr_gray``, 4 bits)
     - ``rx_clkN``
     - ``core_clk``
     - ``bit_sync`` on each bit
     - Gray code changes one bit a write, so the read side sees the old or the new pointer and never reads an entry that is not yet written.
   * - read pointer (``rd_gray``, 4 bits)
     - ``core_clk``
     - ``rx_clkN``
     - ``bit_sync`` on each bit
     - Gray code changes one bit a read, and a late pointer only holds the full flag for another lane cycle.
   * - overflow toggle
     - ``rx_clkN``
     - ``core_clk``
     - ``bit_sync``
     - The level changes at most once a lane cycle (2.56 ns), which spans more than two core cycles, so the core counts every change.
   * - elastic buffer entries (8 words of 71 bits)
     - ``rx_clkN``
     - ``core_clk``
     - qualified by the synchronized write pointer
     - An entry is written on the lane edge that moves the write pointer past it. The core loads it into its word register only after the new pointer has passed both stages, and the write side cannot reuse it until the read pointer has come back through two stages in ``rx_clkN``.
   * - ``core_rst_n``
     - asynchronous
     - ``core_clk`` and every ``rx_clkN``
     - ``reset_sync`` in each domain
     - asserted and released two edges of each clock after the input changes
   * - ``core_rst_n``
     - asynchronous
     - ``m_axis_tvalid`` (output port)
     - AND gate at the port
     - reaches no register of the block, and the MAC's stream input is reset by the same input
   * - ``rxN_rst_n``
     - asynchronous
     - ``rx_clkN``
     - ``reset_sync``
     - asserted and released two lane clock edges after the input changes
   * - ``rxN_rst_n``
     - asynchronous
     - ``core_clk``
     - ``bit_sync``
     - a level that lasts at least 50 ns, taken in the core at both edges synchronously, as described above

In scan shift ``test_mode`` bypasses every ``reset_sync``, so the raw resets reach the registers of every domain. The tester holds every reset released (high) while the chains shift and changes one only between shift sequences, with the clocks stopped, so the shift constraints hold the resets at 1 by case analysis. The crossing check verifies the structure of each entry. The Gray coding, the toggle and the stability of the entries are exercised by the testbench runs at distinct ppm offsets and phases.

Units
-----

Lane receiver
~~~~~~~~~~~~~

``lane_rx`` registers ``laneN_rxd`` and ``laneN_rxc`` at the port. In the next lane cycle it updates the frame state, the byte count and the CRC, and writes one word into the elastic buffer for every word of a frame after the /S/ word. A word holds 64 data bits, the count of valid bytes (0 to 8), a start flag on the first word of the frame, a last flag, and an error flag that is valid with the last flag. The word that holds /T/ in byte 0 is written with a count of 0, so the last flag always comes in a word of its own or with the final data bytes. The CRC is checked by its residue: the CRC-32 register, started at all ones and updated over every byte including the FCS, must end at 0xDEBB20E3. Words while the lane is in reset are ignored, and a frame in progress ends without a last word.

Elastic buffer
~~~~~~~~~~~~~~

The buffer holds 8 words. The write side writes one word in each lane cycle in which ``lane_rx`` has one, and cannot stall. A write into a full buffer is dropped and raises an overflow event, which reaches the core domain through a toggle and a ``bit_sync`` and is counted in ``EB_STATUS``. The 4-bit write and read pointers cross in Gray code through ``bit_sync`` stages. The read side presents a registered word to the parser and advances when the parser takes it. The presented word is held outside the 8 entries, so a stalled reader holds 9 words in all. Its fill (synchronized write pointer minus read pointer) is tracked as a peak in ``EB_STATUS``. The core domain reads faster than the lane writes (1,062.5 MHz against 390.6 MHz), so the fill is set by the synchronizer delay and the parser's holds, and stays at 4 words or fewer in normal operation.

Parser
~~~~~~

The parser collects the lane bytes in a byte buffer and takes fields from its head: the Ethernet header, an optional 802.1Q tag, the eCPRI and O-RAN headers, then for each section a 6-byte header and its 28-byte PRBs. Each PRB is written to the reorder buffer as a 220-bit word: bits 3:0 hold the exponent, and bits 12:4, 21:13 and so on up to 219:211 hold the 24 mantissas in the order I0, Q0 up to Q11.

For each section the parser signals its start to the reorder buffer, which records the first slot, and writes its PRBs. It keeps up to four pending tags. Each holds the section's key, numPrbu, sectionId, filterIndex, rb, symInc, udCompHdr, the index of its gain-table entry (looked up by eAxC when the section header is parsed) and its first slot. A section that fails the format rules, the frameId range check or the gain-table lookup is not written at all and is counted. When the frame's last word arrives with a good FCS the pending tags are handed to the reorder buffer, one per cycle. When it arrives bad, or the frame is cut by a lane reset or a new start word, the parser aborts the frame and the reorder buffer returns every slot written since the frame began.

A configuration message is kept in a hold buffer of its lane (header fields and up to four commands) and offered to ``control`` after its FCS passed. The buffer is released when control reports that the answer was accepted by the egress.

The frameId range check compares the section's frameId with the frameId of ``st_time``, registered at the port. A signed 8-bit difference outside -4 to +3 drops the section.

Reorder buffer
~~~~~~~~~~~~~~

Each reorder buffer has two ``sram_256x128`` macros side by side, so that one address of the pair holds a 256-bit word, of which bits 219:0 are used. The macro inputs are driven by registers in the pair's channel and the read data is registered there too. A read from the reader has priority over a write. The parser's PRBs wait in a two-word buffer while reads take the macro.

A 256-bit occupancy map marks the slots that hold a PRB of a live section. The write pointer advances by one slot for each PRB. If the slot under the write pointer is occupied the PRB is discarded, and at the end of the section the reorder buffer returns the section's slots, rewinds the write pointer to the section's first slot, and reports the section as overflowed. Returning a range of slots clears the map bits from the first slot up to, but not including, the last one plus one, modulo 256, in one cycle. A read clears the bit of its slot.

The tag queue holds ``SECTION_TAGS`` entries sorted by key, smallest at the head. Each entry has an age counter that starts at insertion, counts core cycles and saturates at ``LATE_WINDOW``. An entry is expired when its age has reached the window. A tag from the parser is inserted unless its key is at or below the last emitted key (late) or the queue is full (overflow). In both cases its slots are returned and the drop is counted. The reorder buffer also keeps the lane's progress key, the largest key that reached insertion, inserted or not. The progress key and the last emitted key are treated as absent as soon as their frameId is more than 5 frames behind or 3 frames ahead of the frameId of ``st_time``. This is one frame wider than the parser's accepted range, because ``st_time`` can tick between a section's range check and its commit, and a key forgotten then would let a partner of an emitted section out a second time.

A lane reset drops only a frame that is still being received. The tags of a frame whose FCS has passed are inserted even if the lane reset comes during their hand-off. A section that overflowed its slots returns them, leaves the write pointer at its first slot, and does not raise the progress key. A tag that is handed over in the cycle of a pop sees the queue after the pop.

The merge removes an entry by its identity, which is its first slot, since slots are owned by one section at a time. An entry that is removed as dropped has its slots returned at once. An entry that is removed for emission has its slots freed one by one as the reader reads them.

Merge
~~~~~

The merge decides in a loop of three core cycles.

1. Compare. The four registered heads, and with them the four progress keys of the same cycle, are sampled and compared pairwise. Only the heads of lanes enabled in ``LANE_ENABLE`` take part. The smallest of them is the candidate, and each of them is also compared with the last emitted key.
2. Decide. If any head is at or below the last emitted key, every such head is removed as dropped and counted as late, and nothing is emitted. Otherwise the partners are the enabled lanes whose head equals the candidate, the lowest-numbered partner is the reference, and a partner whose PRB count, sectionId or filterIndex differs from the reference is removed as dropped and counted as a mismatch. The candidate is emitted when no lane is waited for, when the window of any partner has expired, or when the window is cut. Emission needs the reader's descriptor buffer to be free.
3. Pop. The reorder buffers remove the decided entries. The next compare sees the new heads.

The head of a disabled lane is removed as dropped, without a count, in the first cycle whose samples are fresh, whether or not a decision is made in it. On emission the last emitted key moves to the candidate at the end of the decide cycle. A section that commits during the loop is checked against the last emitted key at its insertion, and again when it reaches the head, so a partner that commits while a decision is in flight is dropped as late and not emitted a second time.

A lane is waited for when it is enabled, not in reset, set in the lane mask of the candidate's gain-table entry, not a partner, and its progress key is absent or below the candidate. The window is cut when any enabled lane not in reset has no free tag, or fewer free slots than its threshold, which is ``CUT_SLOTS_HEAD`` (8) when the lane is a partner and ``CUT_SLOTS`` (64) otherwise. A partner lane's slots start to free as soon as the section is emitted, and at one read in 8 cycles against at most one write in 9.4 cycles at the full lane rate, 8 free slots suffice. The 64-slot threshold covers one 53-PRB section being written into a lane that must wait for the emission of another lane's section.

Reader
~~~~~~

The reader takes a descriptor from the merge (reference tag, partner lanes, and the first slot of each partner) and passes the header fields to the egress at once. It then reads PRB i of the section at slot (first slot + i) modulo 256 from every partner's pair in the same cycle, one PRB every 8 core cycles, while it holds a credit. It starts with 4 credits, spends one for each PRB read, and gets one back each time the egress takes a PRB from its buffer. The read data reaches the combine 3 cycles after the read is issued, together with the partner lanes, the gain-table entry and the section's first and last PRB flags, which the reader delays to match.

Combine
~~~~~~~

The combine has 24 multipliers of 9 by 12 bits and takes a PRB in four cycles, six mantissas of each lane a cycle. Each product is shifted left by its lane exponent, and the four lanes are summed into a 38-bit value. The output exponent needs all 24 sums, so the sums are collected in four cycles before the exponent is chosen from their magnitudes, and then shifted, rounded and saturated. The arithmetic is given exactly in the interface chapter. The first recompressed values reach the egress 7 cycles after the read data arrives.

Egress
~~~~~~

The egress keeps a queue of two section headers from the reader and a buffer of 4 combined PRBs. It sends the two header beats of a section while the combine works, then packs the 28-byte PRBs into 16-byte beats. Configuration answers from control go out only between packets. The output is registered, and ``m_axis_tvalid`` is also gated by ``core_rst_n`` (see Clocks and resets), with a two-entry skid buffer on ``m_axis_tready``, so that ``m_axis_tready`` reaches only a few gates. When ``m_axis_tready`` stays low the skid buffer fills, the egress stops taking PRBs, the reader runs out of credits and stops reading, and the merge stops once its descriptor buffer is full. Nothing in between is lost.

Control
~~~~~~~

``control`` holds the registers and counters of the interface chapter. It serves the lanes' held configuration messages in turn, carries out their commands one per cycle, and builds the answer for the egress. The counters take event pulses from the other units, one or two per cycle each.

Latency and throughput
----------------------

A section's first combined PRB must leave within 24 core cycles of its last partner's FCS check, with the output idle and no older section pending. The budget follows, in core cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - /T/ word in the port register, CRC check and elastic buffer write, Gray pointer synchronized, word read
     - 6
   * - parser hand-off and tag insertion
     - 2
   * - merge compare and decide
     - 2
   * - read issue, macro read, read register
     - 3
   * - combine to the first recompressed values
     - 7
   * - egress beat with the first PRB byte (header already sent)
     - 2
   * - margin
     - 2

The testbench measures ``FIGURE latency_cycles`` from the first ``core_clk`` edge after the last partner's /T/ word is sampled at its lane port to the cycle in which the beat holding the first byte of the section's first combined PRB is accepted on the output. ``FIGURE prb_cycles`` is the mean number of core cycles between combined PRBs while every lane has a backlog of committed partners and ``m_axis_tready`` is high. One combined PRB every 8 core cycles is 133 M PRB/s, and one full 25G lane carries at most 112 M PRB/s.

Sizing
------

``SECTION_TAGS`` sets the size of the tag queues, which are the largest part of the design that can move. It is set within 4 to 16 after the first synthesis so that the placed instance count comes nearest to 50,000. The capacity that each value carries is given in the interface chapter.

Scan
----

Every flop except the 98 synchronizer flops is an ``SDFHx1`` scan flop, 20,529 in all. The flops are swapped after synthesis and stitched after detailed placement, so that each chain follows the placement. There are 12 chains, one to a domain for the lanes and eight for ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - 690
   * - 4 to 11
     - ``core_clk``
     - 2,221 or 2,222

The core flops are sorted by the mean x of their clock branch (a clock gate's output, or the ungated root) and cut into eight equal chains from west to east. A chain visits its branches in a path that runs up the west half of its area and back down the east half, and within each branch the flops are taken in the same pattern, row band by row band. Neighbours on one branch see little clock skew, so few shift paths need hold buffers. Every chain starts and ends at the south edge, where its ports are. ``SDFHx1`` has only an inverted output, so each stage inverts the data that it shifts. The last flop of a chain drives ``scan_out`` through a buffer.

Shift paths are repaired for hold after the clock tree and again at global routing with ``scan_en`` held high, so that the delay cells go on the branches to ``SI`` and leave the functional paths alone. No chain contains a synchronizer flop, so none ends on a synchronizer's first stage.

Floorplan
---------

The die is a rectangle whose height is 1.4 times its width, with a core 1.08 um inside each edge. Its size follows from the netlist that enters placement, scan flops included and repair buffers not yet added: the standard cells take 17,484 um2 and the eight macros 11,236 um2, so 52% utilization needs a core of 55,231 um2. The floorplan script steps the die in units of 25 placement sites by 7 rows, which keeps the ratio exactly, and takes the step nearest 52%: a die of 201.15 by 281.61 um at 51.65%. Runs 00 to 07, on the RTL before the clock-gate enable changes, had 17,216 um2 of cells and a die of 199.8 by 279.72 um at 51.9%. The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip, full height
     - four lane groups in SerDes order, lane 0 at the south, each with its ``lane_rx``, reset synchronizers and, at the group's east side, its elastic buffer in a fence of its own
   * - Macro pairs
     - lane 0 south-west, lane 1 south-east, lane 2 north-east, lane 3 north-west, the two macros of each pair facing each other across a vertical channel, the south row turned S and FS and the north row FN and N
   * - Corridor between the rows
     - parsers, tag queues at the channel mouths, ``merge`` in the middle and ``combine`` in the east half
   * - East strip south of the keep-out
     - ``egress`` and ``control``, with the AXI4-Stream pins centered on the corridor
   * - North-east corner
     - a 30 by 30 um keep-out for the hub PLL, a placement and routing blockage on every layer, with no rows, rails or straps

Each strip and channel is sized from the area of the logic that it holds at a density of 0.6, and the elastic buffer fences at 0.4 so that repair buffers fit beside their members. The west pins of each lane take a quarter of the west edge, with ``rx_clkN`` at the middle of its group. The south edge carries ``st_time``, the resets and the scan ports, and ``core_clk`` enters at the north edge just west of the keep-out.

Power grid
----------

The grid has M1 and M2 rails on every row, M5 straps at a 2.7 um pitch crossed by M6 straps at 5.4 um, M7 straps at 10.8 um, and M8 and M9 straps 2.0 um wide at a 10.8 um pitch over the whole core. Every layer is cut around the keep-out. Over each macro, M5 straps at a 2.7 um pitch reach the macro's M4 supply bars. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because the generator's default arrays break the via spacing rules there. Signals use M1 to M7, and M8 and M9 carry only the grid. The strap pitches and widths follow from the workload power and the hub's bumps below.

Feed points
~~~~~~~~~~~

The block is fed from the hub's bumps on M9. The bump array is assumed to have a pitch of 43.2 um in both directions, with VDD and VSS alternating in a checkerboard, so the bumps of one rail are 61 um apart on the diagonals and 86.4 um apart along the rows and columns. Each bump has a 16 um square pad, which joins the M9 straps of its own net that run beneath it. The array starts 6.08 um from the west edge of the die and 10.8 um from the south edge, so every pad is centered on a VDD and VSS strap pair. Of the 35 array positions over the block one lies on the keep-out, which leaves 17 bumps on each rail. Sign-off models each pad as five points 3.2 um apart along the strap under it.

Workload power
~~~~~~~~~~~~~~

Power is taken from the testbench's sustained workload (``+test=workload``) in mode ``func`` at SS (0.63 V, 100 C). The drop is judged against the supply, so SS is the worst of the three corners. Its power is close to that at TT (69.7 mW against 72.0 mW over the whole run) but is drawn at 0.63 V, and the leakage of the standard cells is eight times that at TT. The window runs from 6 us to 36 us of the run. It starts after the backlog stall and the first combined sections, and it ends with the last combined section. In it all four lanes arrive at their full rate and the output carries about 193 beats every microsecond.

.. list-table::
   :header-rows: 1

   * - Part
     - Whole run (41.5 us)
     - Sustained window
   * - standard cells, clock tree included
     - 21.8 mW
     - 28.1 mW
   * - macros, as their Liberty gives them
     - 23.9 mW
     - 23.9 mW
   * - macros, 3 mW each from the limits
     - 24.0 mW
     - 24.0 mW
   * - total
     - 69.7 mW
     - 76.0 mW

These are estimates. The activity comes from the workload run on the gate-level netlist of the global-route database, the parasitics are estimated from placement, and the window figure raises the dynamic power of the standard cells by the ratio of toggle rates of the data nets in the window and in the whole run (1.32). The macro model is abstract. Its Liberty gives each macro 2.99 mW, all of it on the clock pin, and sign-off adds the 3 mW of the requirements to that, so each macro counts about 6 mW.

At 0.63 V, 76 mW draws 121 mA on each rail, 2.2 A/mm2 over the core, or 7.1 mA for each bump. The limit of 2% is 12.6 mV on each rail.

Derivation
~~~~~~~~~~

The drop has two main parts: the spread of each bump's current through the M8 and M9 mesh, and the last few microns of the rails.

Each bump serves 3,732 um2 of the core, a circle of 34.5 um radius, through a pad that acts as a contact of about 4 um radius. A sheet of resistance R fed so drops I R (ln(34.5/4) - 1/2) / 2 pi at the edge of the circle. M8 and M9 have 0.401 ohm per square. With straps 1.6 um wide at a 21.6 um pitch the mesh has 5.4 ohm per square and the spread alone is 10.1 mV, 80% of the budget. The M8 and M9 straps are therefore made as wide as the layers allow (2.0 um) at half the pitch (10.8 um), which gives 2.17 ohm per square and a spread of 4.0 mV. At this pitch a 16 um pad also covers a whole strap of each net wherever the array lands, since 10.8 + 2.0 um is less than 16 um.

The M1 and M2 rails together have 28 ohm per micron, and a row that ends at a macro halo is fed only from the last M5 strap before it, up to 7.4 um away at a 5.4 um strap pitch. The clock tree puts groups of ``BUFx16f`` buffers at such row ends, and with every M9 strap held at the supply along its whole length the worst of them still drops 10.9 mV. M5 straps at a 2.7 um pitch bring every row end within 4.7 um of a strap and halve the current of each strap connection.

The drop was computed with OpenROAD's ``analyze_power_grid`` as sign-off runs it, with the resistances that sign-off takes for the kit, the power of each instance in the sustained window and the feed points above. Each row of the table rebuilt the grid on the global-route database. The first row holds every M9 strap at the supply along its whole length, which shows the drop below M8.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - VDD mean
   * - M5 at 5.4 um, M8 and M9 1.6 um at 21.6 um, fed along every M9 strap
     - 10.9 mV (1.73%)
     - 7.4 mV (1.17%)
     - 1.1 mV
   * - M5 at 5.4 um, M8 and M9 1.6 um at 21.6 um
     - 16.9 mV (2.68%)
     - 12.6 mV (2.00%)
     - 5.7 mV
   * - M5 at 2.7 um, M8 and M9 1.6 um at 21.6 um
     - 11.8 mV (1.87%)
     - 9.6 mV (1.52%)
     - 5.4 mV
   * - M5 at 5.4 um, M8 and M9 2.0 um at 10.8 um
     - 13.0 mV (2.06%)
     -
     - 2.9 mV
   * - M5 at 2.7 um, M8 and M9 2.0 um at 10.8 um
     - 7.9 mV (1.25%)
     - 5.2 mV (0.82%)
     - 2.6 mV

Only the last grid meets 2% with margin for the routed layout and its extracted parasitics. The sign-off ``ir`` check on the routed design of run 07, which had the second grid, read 1.95% on VDD and 1.80% on VSS, below this estimate of that grid, and the last grid is the one that the flow builds. In every case the worst cell is a clock buffer at a row end beside a macro halo, such as ``clkbuf_leaf_38_core_clk`` at (119.7, 62.9) um on VDD. The M5 straps at 2.7 um take about 15% of the M5 tracks, against 7.5% at 5.4 um, and M5 was 17% used at the last global route.
