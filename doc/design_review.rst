Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their ``+test=`` value. Rows R18 to R23 come from a second reading of the plan, and rows R28 and R29 from the directed tests written for them.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a frame boundary the last sections of frame 7 commit while ``st_time`` shows frame 8. With frameId compared modulo 256 from ``st_time``, frame 255 against frame 0 puts every frame-0 section below the last emitted key, and output stops.
     - high
     - FrameIds are compared by their signed 8-bit difference, and the last emitted key is kept in full.
     - bench ``order`` (wrap 255 to 0 with lagging uplink), message model
   * - R2
     - A lane sends (e0, PRB 0), (e1, PRB 0), (e0, PRB 52). The merge emits (e1, 0) before (e0, 52) commits, which is then dropped as late on every lane.
     - high
     - Ascending (eAxC, startPrbu) order within a symbol on each lane is an interface rule. A section below the last emitted key is dropped and counted as late, and a lane whose head is younger than the candidate is not waited for.
     - bench ``order``, interface chapter
   * - R3
     - All heads show K5 and the merge decides it, lane 1 commits K3 in the same cycle, and the pop by position removes K3. Its slots are never freed and lane 1 overflows for good.
     - high
     - The last emitted key moves at the decision, and the pop removes the decided entry by its identity (first slot).
     - pipeline model, bench ``race``
   * - R4
     - Sections 0x011 and 0x012 of one eAxC and symbol, or a PRACH section with filterIndex 3, cannot be told apart at the output.
     - high
     - Tags carry sectionId, filterIndex, rb, symInc and udCompHdr. Partners must agree on sectionId and filterIndex, and the egress copies them.
     - bench ``order`` (several sections per message, PRACH)
   * - R5
     - eAxC 0x0000 and 0x0010 share one gain when the table is indexed by the low four bits.
     - medium
     - 16 entries, each with a full 16-bit eAxC, a lane mask and a gain per lane. A section whose eAxC matches no entry is dropped and counted.
     - bench ``gains``
   * - R6
     - The unit estimates add to 57,300 cells, not 52,000, before hold buffers, and the size rule then drives ``SECTION_TAGS`` to 4, where a 5-section message cannot commit.
     - high
     - The total is taken as about 59,000 synthesized cells. ``SECTION_TAGS`` is set within 4 to 16, the capacity of the chosen value is stated, and tag exhaustion cuts the window.
     - first synthesis count in runs/, bench ``workload``
   * - R7
     - ``rx3_rst_n`` is held low during a CDR relock with lane 3 enabled, and every section waits for its full window.
     - high
     - A lane in reset, as synchronized into ``core_clk``, or disabled, is not waited for.
     - bench ``lane_reset``
   * - R8
     - With 52-PRB sections at full rate, one lost partner on lane 3 lets lanes 0 to 2 fill their 256 slots before the window ends, and the loss feeds itself.
     - high
     - A lane whose head is younger than the candidate is not waited for, and the window is cut when a lane runs short of slots or tags.
     - bench ``skew``
   * - R9
     - ``core_rst_n`` pulses while ``m_axis_tready`` is low mid-packet. The packet has no ``tlast``, and the MAC appends the next packet to it.
     - medium
     - The stream interface is reset as a whole, the MAC's stream input is reset by ``core_rst_n``, and ``m_axis_tvalid`` is low during reset.
     - bench ``core_reset``
   * - R10
     - A section commits while ``m_axis_tready`` is low for 4,400 cycles. A 12-bit commit time wraps and the section waits another 1,800 cycles.
     - medium
     - Each tag has an age that saturates once the window has run.
     - bench ``stalls``
   * - R11
     - A gain entry's clock gate is closed during reset, so the entry keeps its value through a core reset.
     - medium
     - Every clock gate is enabled while its domain is in reset.
     - bench ``config`` (read-back after a reset from a random start)
   * - R12
     - A configuration message is applied as it is parsed and its frame then fails its FCS.
     - medium
     - The parser holds the whole message and passes it on only after the FCS passes.
     - bench ``errors``
   * - R13
     - An M9 strap, an M8 strap and the rails cross the 30 by 30 um keep-out at any strap pitch of 30 um or less.
     - medium
     - Every grid layer and the rows are cut at the keep-out.
     - floorplan check in CI
   * - R14
     - An own clock trunk leaves gated branches unbalanced, and this core domain has well over 100 enables against an 80 ps skew target.
     - medium
     - The tree builder balances from the port, with clock wire RC from M5.
     - own skew and insertion delay script at the slow corner
   * - R15
     - A grid that ends on M6, or is fed at single points 50 um apart, drops 2.7 to 7% with each macro pair drawing 6 mW.
     - medium
     - M7 straps are added, and the specification fixes the bump pitch and pad and derives the strap pitch.
     - sign-off ir check with the stated feed points
   * - R16
     - 11,400 flops as scan flops take 4,100 um2, so a 7,000 um2 cell estimate leaves almost nothing for logic.
     - low
     - Cells are expected at 8,000 to 9,000 um2, and the first synthesis sets the outline.
     - own utilization script at the first floorplan
   * - R17
     - A two-beat skid buffer absorbs ``m_axis_tready`` only if the combine and the merge stop too.
     - medium
     - ``m_axis_tready`` low fills the skid buffer, holds the egress, and stops the reader through its credits.
     - bench ``stalls``
   * - R18
     - The last emitted section has frameId 10, the uplink is idle for 1.5 s and resumes at frameId 160. The signed difference is negative, every new section is dropped as late, and the key never moves. One section with a frameId 100 ahead does the same.
     - high
     - A section whose frameId is more than 4 behind or 3 ahead of ``st_time`` is dropped before it is tagged. The last emitted key and the lanes' progress keys are forgotten once ``st_time`` is more than 5 frames past them.
     - bench ``race`` (idle probe: frameId 10, then 160 after ``st_time`` moves 150 frames, and a good section 100 frames ahead), bench ``idle_recovery``, message model
   * - R19
     - One eAxC is served only by lanes 0 and 1 of four enabled lanes. The merge waits for lanes 2 and 3, whose queues stay empty, until the window ends, about 2,100 cycles against 24.
     - high
     - Each gain-table entry has a lane mask, and only lanes in the mask are waited for. Each lane's progress key also releases a lane that has already delivered a higher key.
     - bench ``race`` (mask probe: a lanes 0 and 1 eAxC leaves within 24 core cycles with lanes 2 and 3 enabled and idle), bench ``gains``
   * - R20
     - Lane 0 holds K with its window run and lane 1 commits K during the two-cycle decision. The decision takes lane 0 alone, and lane 1's K is then emitted a second time. A key between J and K that commits then is emitted after K.
     - high
     - Every head is compared again with the last emitted key in each compare cycle, and a head at or below it is dropped as late.
     - pipeline model, bench ``race`` (partner's copy of K, or a key between J and K, committed in each of 20 cycles around the decision)
   * - R21
     - The asynchronously asserted lane reset reaches the core while it runs, and the tag queue and the occupancy map see it in different cycles, so a committed section can point at returned slots.
     - medium
     - The lane reset enters the core domain through two plain flops, so both edges are synchronous there.
     - bench ``min_reset`` (lane reset swept over 20 cycles around the commit), sign-off ``crossings`` (the lane reset's synchronizer entry)
   * - R22
     - With a 2 us window and 1,500-byte frames at full rate, the slot cut comes about 1.44 us after a section commits, and a healthy partner 1.6 us behind is dropped.
     - medium
     - When the pressed lane holds the candidate at its head the cut waits for 8 free slots, since reads then free slots faster than the lane writes them. Otherwise it stays at 64. The leading lane's four tags then bind at 1.45 us, so a partner 1.6 us behind is still cut, counted as a cut and its copy as late. That remains open with ``SECTION_TAGS`` at 4 (open list, ``lane_skew``).
     - bench ``skew`` (1.38 us carried whole; 1.6, 1.8 and 1.95 us cut by the tags and counted, see R29)
   * - R23
     - Back-to-back configuration messages on one lane arrive while the first is still held, and the outcome is not defined.
     - medium
     - A lane holds one message until its answer is sent, and a further message is dropped whole and counted. The sender waits for each answer.
     - bench ``core_reset`` (burst probe: 16 messages every 27 ns with ``m_axis_tready`` low), bench ``config``; the one-command burst found R28
   * - R24
     - Both lanes send a section 4 frames behind ``st_time``. Lane 0's copy leaves alone when its window runs, ``st_time`` ticks, the last emitted key is forgotten, and lane 1's copy is emitted a second time.
     - high
     - Stored keys are forgotten only when more than 5 frames behind, one frame beyond the accepted range.
     - message model (fault patch ``stale_at_range``)
   * - R25
     - Lane 0 sends (frame n, e0) and then (frame n-1, e0). The first leaves when its window runs and the second is dropped as late, although each symbol alone is in order.
     - medium
     - The interface rule covers the whole key: every section of a symbol comes before any section of a later symbol, PRACH sections included.
     - message model (fault patch ``symbol_order``), interface chapter
   * - R26
     - eAxC A is carried by lanes 0 and 1 and eAxC B < A by lanes 2 and 3. Lane 2 lags, (s, A) leaves without waiting for it, and lane 2's (s, B) is then late.
     - medium
     - None in the design. A lane outside a mask is not waited for, and the interface chapter states that masks suit aligned traffic or nested lane sets. The loss is counted.
     - message model (fault patches ``disjoint_masks`` and ``strict_mask_excuse``), listed as a limitation
   * - R27
     - A partner commits in the cycle in which the merge samples the heads, and its progress key is read one cycle later, so it is neither waited for nor a partner and its copy is dropped as late.
     - high
     - The progress keys are sampled in the same cycle as the heads.
     - pipeline model (fault patch ``progress_at_decision``), bench ``race``
   * - R28
     - Lane 0 sends one-command configuration messages back to back while ``m_axis_tready`` is low. The two-beat answer of the first fits the output register and the skid entry, the egress takes it whole and the lane's hold is released, so the next message is held and answered before the first answer has been accepted on the output. The interface chapter ended the hold only at acceptance on the output, and the design specification when the egress took the answer.
     - low
     - Settled as the design has it: a lane holds one message until the egress has taken the whole answer, and a message that arrives meanwhile is dropped whole and counted. The interface chapter now says so. A manager that waits for each answer sees no difference.
     - bench ``core_reset`` (burst probe, one and three commands a message)
   * - R29
     - A leading lane holds the candidate at its head with 8 to 63 free slots. The reference model cut the window there with the 64-slot threshold, and the capacity table of the interface chapter gave 1.31 us as the largest skew for 52-PRB sections, while the RTL applies 8 and carries 1.38 us in the bench.
     - low
     - The model applies the 8-slot threshold to partner lanes, and the table gives 1.45 us for 52-PRB sections, where the leading lane's tags bind. Skew beyond that stays open.
     - model tests ``test_partner_slot_cut`` and ``test_capacity_against_skew``, bench ``skew`` (1.38 us)
