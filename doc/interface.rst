Interface
=========

guava_ulc takes four 25GBASE-R lanes from the remote units and sends one O-RAN uplink stream to the uplink MAC. This chapter gives everything that can be seen at the ports and in the registers. The internal structure is in the design specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0625 GHz core clock
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1 each
     -
     - recovered lane clocks, 390.625 MHz +/-100 ppm
   * - ``laneN_rxd``
     - in
     - 64
     - ``rx_clkN``
     - PCS data, byte 0 in bits 7:0
   * - ``laneN_rxc``
     - in
     - 8
     - ``rx_clkN``
     - control flag of each byte, bit 0 for byte 0
   * - ``m_axis_tdata``
     - out
     - 128
     - ``core_clk``
     - output stream, byte 0 in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 16
     - ``core_clk``
     - valid bytes, contiguous from byte 0
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``st_time``
     - in
     - 24
     - ``core_clk``
     - hub symbol time {frameId, subframeId, slotId, symbolId}
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx0_rst_n`` to ``rx3_rst_n``
     - in
     - 1 each
     - async
     - lane resets, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers and opens every clock gate
   * - ``scan_in``
     - in
     - 12
     -
     - chain inputs, chains 0 to 3 in ``rx_clk0`` to ``rx_clk3``, 4 to 11 in ``core_clk``
   * - ``scan_out``
     - out
     - 12
     -
     - chain outputs

``scan_en`` and ``test_mode`` must be low in functional operation.

Lane input
----------

Each lane carries the 64-bit PCS interface of a 25GBASE-R receiver. A control byte is one with its ``laneN_rxc`` bit set. The block recognizes these control characters:

.. list-table::
   :header-rows: 1

   * - Character
     - Code
     - Meaning
   * - Idle
     - 0x07
     - between frames
   * - Start (/S/)
     - 0xFB
     - first byte of a frame, in byte 0 of a word only
   * - Terminate (/T/)
     - 0xFD
     - byte after the last byte of the frame, in any byte
   * - Error (/E/)
     - 0xFE
     - the frame is marked bad

A frame starts with a word whose byte 0 is /S/ and whose bytes 1 to 7 are the preamble and SFD, which are not checked. The data bytes follow in the next words, from the destination MAC address to the FCS. The frame ends at the first /T/. A word inside a frame that holds any other control byte, a frame longer than 1,536 bytes from destination address to FCS, or a frame shorter than 64 bytes ends the frame as bad. A /S/ in byte 4 of a word is not supported and the frame is ignored until the next /S/ in byte 0. The FCS is the Ethernet CRC-32 over all bytes from the destination address to the end of the payload. A frame whose FCS is wrong or that is marked bad is dropped whole and counted in ``FCS_ERRORS``.

Every lane must deliver its U-plane sections in ascending key order: every section of a symbol before any section of a later symbol, and the sections of a symbol in ascending (eAxC, startPrbu) order, as the DU's C-plane orders them. This is an interface rule of the block, and it holds for PRACH sections too, since filterIndex is not part of the key. A section that breaks it is counted as late and dropped once any higher key has been emitted.

U-plane frames
--------------

A lane frame is an Ethernet frame with an optional IEEE 802.1Q tag (0x8100 and two bytes of tag control, ignored), EtherType 0xAEFE, and one eCPRI message. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Accepted values
   * - 0 to 5
     - destination MAC address
     - any
   * - 6 to 11
     - source MAC address
     - any
   * - 12 to 13
     - EtherType, or 0x8100 followed by a tag and then the EtherType
     - 0xAEFE
   * - +0
     - eCPRI revision (bits 7:4), reserved, C (bit 0)
     - revision 1, C = 0
   * - +1
     - eCPRI message type
     - 0x00 (IQ data) or 0x20 (configuration)
   * - +2 to +3
     - eCPRI payload size, bytes after the common header
     - see below
   * - +4 to +5
     - PC_ID, used as the eAxC
     - any
   * - +6 to +7
     - SEQ_ID
     - ignored
   * - +8
     - dataDirection (bit 7), payloadVersion (bits 6:4), filterIndex (bits 3:0)
     - dataDirection 0, payloadVersion 1
   * - +9
     - frameId
     - within -4 to +3 of the frameId of ``st_time``
   * - +10 to +11
     - subframeId (15:12), slotId (11:6), symbolId (5:0)
     - any
   * - +12 onwards
     - one or more sections
     -

Each section is a 6-byte header followed by its PRBs.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - sectionId (31:20), rb (19), symInc (18), startPrbu (17:8), numPrbu (7:0)
   * - 4
     - udCompHdr, which must be 0x91 (9-bit block floating point)
   * - 5
     - reserved
   * - 6 onwards
     - numPrbu PRBs of 28 bytes

A PRB is one byte of udCompParam, whose bits 3:0 are the exponent and whose bits 7:4 are ignored on input and 0 on output, and 27 bytes that hold 24 mantissas of 9 bits, two's complement, most significant bit first, in the order I0, Q0, I1, Q1 up to Q11. The eCPRI payload size must equal 8 plus the sum over the sections of 6 + 28 x numPrbu. Bytes after the payload and before the FCS are padding and are ignored.

A message of another eCPRI revision, or with C set, is dropped whole and counted as one format drop. Bits 3:1 of the first eCPRI byte are ignored. A message may carry up to four sections, and each must have numPrbu from 1 to 255. A section is dropped and counted as a format drop (``FORMAT_DROPS``) when its frameId is out of range, its udCompHdr is not 0x91, numPrbu is 0, it is the fifth or a later section of its message, or dataDirection or payloadVersion is wrong. A message whose payload size disagrees with its sections, or which ends before its payload size, is dropped whole as a format drop. A section whose eAxC matches no valid gain-table entry is dropped and counted in ``EAXC_MISSES``. Frames of another EtherType or another eCPRI message type are dropped and counted in ``OTHER_FRAMES``. A U-plane message without sections (payload size 8) is counted in ``FRAMES`` only.

Output stream
-------------

Each combined section leaves as one O-RAN U-plane packet on the AXI4-Stream, without preamble or FCS, which the MAC adds. The packet has the layout of a lane frame without the 802.1Q tag, with exactly one section.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 5
     - destination MAC address
     - ``OUT_DST_MAC``
   * - 6 to 11
     - source MAC address
     - ``OUT_SRC_MAC``
   * - 12 to 13
     - EtherType
     - 0xAEFE
   * - 14
     - eCPRI revision and C
     - 0x10
   * - 15
     - message type
     - 0x00
   * - 16 to 17
     - payload size
     - 14 + 28 x numPrbu
   * - 18 to 19
     - PC_ID
     - eAxC of the section
   * - 20 to 21
     - SEQ_ID
     - sequence number of the gain-table entry (15:8), 0x80
   * - 22
     - dataDirection, payloadVersion, filterIndex
     - 0x10 + filterIndex
   * - 23 to 25
     - frameId, subframeId, slotId, symbolId
     - from the section
   * - 26 to 29
     - sectionId, rb, symInc, startPrbu, numPrbu
     - from the section
   * - 30
     - udCompHdr
     - 0x91
   * - 31
     - reserved
     - 0x00
   * - 32 onwards
     - numPrbu combined PRBs of 28 bytes
     -

The header fills exactly two beats, and PRB 0 starts in byte 0 of the third beat. The sequence number is an 8-bit count for each gain-table entry, which starts at 0 after reset and counts the packets sent for that entry. ``m_axis_tkeep`` is all ones on every beat but the last. A beat that has been offered is held until it is accepted. Combined PRBs are produced one every 8 core cycles and take under two beats each, so ``m_axis_tvalid`` is low for several cycles between the beats of one packet, and the MAC's stream input must accept such gaps (a store-and-forward FIFO of one packet, at most 7,172 bytes, serves). Configuration answers are 30 to 54 bytes long and are not padded, and the MAC pads them to the Ethernet minimum.

Packets leave in ascending key order, where the key is (frameId, subframeId, slotId, symbolId, eAxC, startPrbu). Two frameIds are compared by their signed 8-bit difference. Configuration answers are placed between data packets and do not take part in the order.

Combining
---------

For each PRB of a section, each of the 24 mantissas of the output is formed from the same mantissa of every partner lane L (the lanes whose section with this key was combined). With lane mantissa m_L, lane exponent e_L and the gain g_L (12 bits, unsigned, 0x800 is unity) of the section's gain-table entry for lane L, the exact sum is

   s = sum over L of m_L x g_L x 2^e_L

and the output value is s / 2^11 in block floating point. The output exponent e is the smallest of 0 to 15 for which every one of the 24 values floor(s / 2^(11+e)) lies in -256 to 255. If none does, e is 15. Each output mantissa is s / 2^(11+e) rounded half away from zero and saturated to -256 to 255.

Partners must agree on startPrbu, numPrbu, sectionId and filterIndex. The lowest-numbered lane among the partners gives the header fields of the output. A lane whose section disagrees with it is dropped for that section and counted in ``MISMATCH_DROPS``.

Ordering and waiting
--------------------

A section is emitted when every lane that it must wait for has shown it, or a later key, or when its late window has run. A lane is waited for when it is enabled in ``LANE_ENABLE``, is not in reset, is set in the lane mask of the section's gain-table entry, and has not yet delivered a key at or above the section's key. The late window is ``LATE_WINDOW`` core cycles from the commit of the earliest partner (commit is the insertion of the section after its frame's FCS passed). A section's age stops at the window, so after ``LATE_WINDOW`` is raised a section whose window had run waits until its age reaches the new value. The window is cut when any enabled lane not in reset has no free section tag, or has fewer free PRB slots than its threshold, which is 8 when the lane holds the section at the head of its queue and 64 otherwise. A section that is emitted while some lane is still waited for counts in ``WINDOW_EXPIRIES`` when a partner's window has run, and otherwise in ``WINDOW_CUTS``. A section emitted with no lane waited for counts in neither.

A lane outside the mask of a section is not waited for, so it must keep pace with the lanes in the mask. A lane that lags and then delivers a key below one already emitted, of another eAxC, loses that section as late. Masks therefore suit eAxCs carried by a subset of lanes whose traffic is aligned with the rest. A lane outside a mask sends no sections of that eAxC, so within each symbol it runs ahead of the lanes in the mask by the length of their sections. That lead counts as lane skew under Capacity, so nested lane sets suit only traffic in which the lead stays within the capacity table.

A section whose key is at or below the last emitted key, whether it arrives at commit or is found at the head of its queue, is dropped and counted in ``LATE_DROPS``. The last emitted key, and each lane's record of the highest key delivered, are forgotten as soon as their frameId is more than 5 frames behind or more than 3 frames ahead of the frameId of ``st_time``. The margin of one frame beyond the accepted range covers a tick of ``st_time`` between a section's range check and its commit. This lets the block restart at once after a long idle or a wrong timestamp.

Each lane holds up to 4 committed sections (``SECTION_TAGS``) and 256 PRBs. A section that does not find its PRB slots free, or finds no free section tag at commit, is dropped and counted in ``OVERFLOW_DROPS``. A section that found no free slots is counted there even when its frame then fails its FCS and is counted in ``FCS_ERRORS``.

Capacity
--------

Each lane can hold 4 committed sections that have not been emitted (``SECTION_TAGS`` = 4). A lane that holds the oldest section at the head of its queue can fill all but 8 of its 256 PRB slots, because that section's slots start to free as soon as it is emitted. Any other lane can fill all but 64. A lane that reaches either limit while the oldest section still waits for a lane cuts the window of that section, which then leaves without the lanes that it waits for, and their sections are dropped as late when they commit.

A lane keeps a section from its commit until the last lane that the section waits for has committed it too, which is the lane skew, and until the reader can take it. The reader holds one section in its descriptor buffer while it reads another, so the third of three sections that are ready together also waits 8 core cycles for each PRB of the first. A message of four sections fills the queue as it commits, and it cuts the window unless every lane that its sections wait for has committed them already. Traffic with lane skew must therefore carry no more than three sections in a message. The first two sections of a message of three leave as soon as the last lane commits them, and the third then waits only for the reader. The skew must stay below the message interval, or the next message of the leading lanes finds too few free tags and sections are dropped. Messages of one section allow a skew of almost three intervals, since the fourth section of a leading lane fills its tags. A lane frame carries at most 53 PRBs, and four such sections still leave 44 slots free, so a lane that holds the oldest section meets the tag limit first. A lane that does not hold it meets the slot limit first when its sections have more than 48 PRBs.

The table gives the largest skew of one lane behind the other three that the reference model carries whole, with no window cut and no section dropped, when all lanes send at the full rate.

.. list-table::
   :header-rows: 1

   * - Message
     - Interval
     - Largest skew
     - Limit
   * - one section of 52 PRBs
     - 484 ns
     - 1.45 us
     - tags
   * - one section of 1 PRB
     - 28 ns
     - 83 ns
     - tags
   * - three sections of 17 PRBs
     - 479 ns
     - 472 ns
     - tags

Configuration messages
----------------------

A configuration message is a lane frame of eCPRI message type 0x20 (from the standard's reserved range), with this payload after the eCPRI common header.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - transaction ID, returned in the answer
   * - 2
     - command count, 1 to 4
   * - 3
     - reserved, 0
   * - 4 onwards
     - commands of 8 bytes: operation (0x01 read, 0x02 write), reserved, register address (2 bytes), data (4 bytes)

The payload size must be 4 + 8 x count. Any other size or count, or an unknown operation, drops the message and counts it in ``CONFIG_DROPS`` of its lane. The message takes effect only after its FCS has passed. Commands are carried out in order. Reserved bytes are ignored, and a command's reserved byte is 0 in the answer. A lane holds one message from its arrival until the egress has taken the whole answer into its output stage. A configuration message whose /S/ arrives while its lane holds one is dropped whole and counted in ``CONFIG_DROPS``. Near the release either outcome can occur. A manager must therefore wait for each answer before it sends the next message on that lane, and a burst that does not wait loses messages, each of which is counted. Messages held on several lanes are served in turn, starting after the lane served last.

The answer is sent between data packets and leaves in order behind the beats that the output already holds. Its destination MAC is the request's source MAC, and its source MAC is the request's destination MAC. The eCPRI header is 0x10, 0x20 and the request's payload size. Byte 3 of the payload holds the lane number, and every command is returned with its data field set to the register's value after the command. Reads of an unknown address return 0, and writes to it are ignored.

Registers
---------

Registers are 32 bits wide at byte addresses. Bits not listed read as 0 and are ignored on write. Every register returns to its reset value on a core reset. Counters are 32 bits, wrap, and are cleared by a write of any value. When a write and an event meet a counter in the same cycle, the counter takes the count of that cycle's events.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - 31:0
     - 0x554C4301
     - read only
   * - 0x0004
     - ``LANE_ENABLE``
     - 3:0
     - 0xF
     - lanes that take part in combining. A disabled lane's frames and sections are received, checked and counted as on any lane, and each section that reaches the head of its queue is dropped without a count.
   * - 0x0008
     - ``LATE_WINDOW``
     - 11:0
     - 2125
     - late window in core cycles
   * - 0x0010
     - ``OUT_DST_MAC_HI``
     - 15:0
     - 0
     - bytes 0 (bits 15:8) and 1 of the output destination MAC
   * - 0x0014
     - ``OUT_DST_MAC_LO``
     - 31:0
     - 0
     - bytes 2 (bits 31:24) to 5
   * - 0x0018
     - ``OUT_SRC_MAC_HI``
     - 15:0
     - 0
     - bytes 0 (bits 15:8) and 1 of the output source MAC
   * - 0x001C
     - ``OUT_SRC_MAC_LO``
     - 31:0
     - 0
     - bytes 2 (bits 31:24) to 5
   * - 0x0100 + 16 x i
     - ``GAIN_KEY_i``
     - 31, 19:16, 15:0
     - 0, 0xF, 0
     - entry i (0 to 15): valid, lane mask, eAxC
   * - 0x0104 + 16 x i
     - ``GAIN_01_i``
     - 27:16, 11:0
     - 0x800, 0x800
     - gains of lanes 1 and 0
   * - 0x0108 + 16 x i
     - ``GAIN_23_i``
     - 27:16, 11:0
     - 0x800, 0x800
     - gains of lanes 3 and 2
   * - 0x0200 + 32 x N
     - ``FRAMES_N``
     - 31:0
     - 0
     - frames of lane N whose FCS passed, a configuration message's frame counted before its commands run
   * - 0x0204 + 32 x N
     - ``FCS_ERRORS_N``
     - 31:0
     - 0
     - frames dropped for FCS, length or a control character
   * - 0x0208 + 32 x N
     - ``LATE_DROPS_N``
     - 31:0
     - 0
     - sections dropped as late
   * - 0x020C + 32 x N
     - ``OVERFLOW_DROPS_N``
     - 31:0
     - 0
     - sections dropped for lack of slots or tags
   * - 0x0210 + 32 x N
     - ``MISMATCH_DROPS_N``
     - 31:0
     - 0
     - sections dropped for disagreeing with their partners
   * - 0x0214 + 32 x N
     - ``FORMAT_DROPS_N``
     - 31:0
     - 0
     - sections or messages dropped for their format or frameId range
   * - 0x0218 + 32 x N
     - ``CONFIG_DROPS_N``
     - 31:0
     - 0
     - configuration messages dropped
   * - 0x021C + 32 x N
     - ``EB_STATUS_N``
     - 31:16, 3:0
     - 0
     - elastic buffer overflows (saturating), peak fill in words; cleared by a write
   * - 0x0300
     - ``SECTIONS_OUT``
     - 31:0
     - 0
     - sections emitted
   * - 0x0304
     - ``PRBS_OUT``
     - 31:0
     - 0
     - combined PRBs emitted
   * - 0x0308
     - ``WINDOW_EXPIRIES``
     - 31:0
     - 0
     - sections emitted after their window ran
   * - 0x030C
     - ``WINDOW_CUTS``
     - 31:0
     - 0
     - sections emitted because a window was cut
   * - 0x0310
     - ``EAXC_MISSES``
     - 31:0
     - 0
     - sections whose eAxC matched no entry
   * - 0x0314 + 4 x N
     - ``OTHER_FRAMES_N``
     - 31:0
     - 0
     - good frames of another EtherType or message type on lane N

A gain-table entry that is written while sections of its eAxC are queued or being combined gives either the old or the new gains to those sections, and the order is free. The gains are taken once for each section, when its first PRB is combined, so every PRB of a section has the same gains. When two entries hold the same eAxC the lowest-numbered valid one is used.

Resets
------

Each reset input is asynchronous. It passes two flops in each domain that it resets, so it is asserted and released there on clock edges. Each reset must be held low for at least 50 ns with the clocks of its domains running. This covers 19 cycles of the slowest lane clock, the two-stage synchronizers on either side of each elastic buffer, and the flush of the core pipeline. A lane whose clock stops is still waited for unless its reset is held low, and it must be reset for 50 ns with its clock running before it carries traffic again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - clears the core domain, the configuration and counters included, flushes every elastic buffer and resets every lane receiver. ``m_axis_tvalid`` is gated by ``core_rst_n`` itself, so it is low from the first core edge after ``core_rst_n`` falls, and from the first core edge on at power-up with ``core_rst_n`` low. It stays low until the core domain leaves reset, and ``m_axis_tready`` is ignored meanwhile.
   * - ``rxN_rst_n``
     - lane N drops the frame in flight, and the words of lane N are ignored while it lasts. Sections of lane N that were already committed are kept and still combined. The merge does not wait for lane N while its reset lasts. The counters and configuration are kept, and a configuration message that lane N holds when the reset comes is still carried out and answered.

The AXI4-Stream interface is reset as a whole. The MAC's stream input must be reset by ``core_rst_n``, since a packet in progress is cut without ``m_axis_tlast``. A lane frame whose /S/ arrives in the first cycle after the core reset or its lane reset ends is received normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A merge read and a parser write on the same macro pair in one cycle
     - The read goes first. The parser holds up to two PRBs and the lane never loses data for it, since reads take one cycle in eight.
   * - Configuration messages held on several lanes
     - Served in turn, after the lane served last.
   * - A commit against a decision in flight
     - A section that commits while the merge decides a higher key is either emitted later in order or dropped as late. It is never emitted after a higher key.
   * - A counter event and a write to that counter
     - The counter takes that cycle's events.
   * - A gain write and a section of that eAxC
     - Either gain, the order is free.
   * - Traffic and a lane reset
     - The frame in flight is dropped, committed sections are kept.
   * - Traffic and the core reset
     - Everything in flight is lost, and the output packet is cut.
