Ordering model
==============

The merge ordering rules are checked by two Murphi models in
``model/murphi``, run by rumur. ``make model`` builds and runs both with two
threads and fails if either finds an error, leaves a cover point unhit or runs
past five minutes. ``make model-faults`` applies each patch in
``model/murphi/faults`` to a copy of its model and fails unless the model then
fails with the message that the patch names. Neither target runs in CI. Build
outputs and logs are written to ``build/model``.

Message model
-------------

``merge_messages.m`` describes the lanes and the merge as processes that
exchange frames, tags, descriptors and slot releases. A frame of one or two
sections arrives on a lane, takes its slots from the write pointer and then
passes or fails its FCS. A frame that passes inserts one tag per step, each
checked against the last emitted key, and raises the progress key of its lane.
The merge decides in one step, either when its wait set is empty or by a
window expiry. A window expiry is allowed in every decision that waits for a
lane, so it includes every slot-pressure cut. The reader frees one slot of each partner per step. Lane
reset, st_time ticks and FCS failures may happen between any two steps.

Frame values are held as offsets from the frameId of st_time, modulo 8, and
compared by their signed 3-bit difference, in the same way as the RTL compares
8-bit frameIds. A tick of st_time lowers every offset by one, so one state
stands for every position of the frame wrap. The frame ranges are scaled down
with the counter.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Block
     - Model
   * - Lanes
     - 4
     - 2
   * - Tags per lane
     - 4
     - 2
   * - Slots per lane
     - 256
     - 3
   * - Sections per message
     - 4
     - 2
   * - PRBs per section
     - 1 to 255
     - 1 (eAxC 0) or 2 (eAxC 1)
   * - eAxCs
     - 16 gain entries
     - 2
   * - frameId width
     - 8 bits
     - 3 bits
   * - Parse range (behind, ahead)
     - 4, 3
     - 1, 0
   * - Last emitted and progress keys invalid when st_time is past them by
     - more than 5 frames
     - more than 2 frames

The model starts in one of two modes. In faulty traffic every lane carries
both eAxCs, and lanes send any frame that keeps the interface rule, lose
frames, are reset and fall behind without bound. In healthy traffic three lane
mask sets are tried, lanes send a fixed schedule of four sections in full,
each lane sends only what its tags and slots can hold, and there are no FCS
errors, resets, ticks or window expiries. The model checks the following.

* Keys leave in strictly increasing true order.
* A tag that is dropped as late was sent by a lane that the merge had left out
  (by a window expiry, a lane reset or the lane mask) for an equal or larger
  key that came from inside the st_time range.
* Healthy traffic loses nothing and every emission holds every lane that
  carries its eAxC.
* Every slot is held by exactly one of the frame in flight, the tag queue and
  the reader, or is free.
* From every state all queues, frames and the reader can empty, and no state
  is without a successor.

The model leaves out the window length, the cut thresholds and every other
timing, mismatch drops, the core reset, lane enables, configuration messages,
the start PRB (one section per eAxC and frame) and the descriptor buffer in
front of the reader (the merge waits until the reader is idle). A frame in
flight sees at most one tick of st_time, and a queued tag stops st_time from
moving more than two frames past it. Lanes that break the interface rule are
left to the pipeline model.

Pipeline model
--------------

``merge_pipeline.m`` fires one rule per core cycle. In each cycle every lane
may commit a tag, the reader may free the slots of the descriptor, a lane
reset may change, and the decision loop takes one step. Cycle A registers the
heads, the late flags, the candidate and the progress keys. Cycle B drops the
late heads or decides, registers the last emitted key, the descriptor and a
pop request (the first slot of the tag) for every partner. Cycle C pops by
identity. A commit is checked against the last emitted key as it stands in its
own cycle and shares the clock edge with a pop. Every register that the next
cycle does not read is left undefined.

The model has two lanes, two tags and three single-PRB slots per lane and
keys 0 to 2. Lane 0 keeps the interface rule, and lane 1 may send any key. A
window expiry or cut is a free choice in any cycle B with a non-empty wait
set. The model checks ownership of every slot (free, queue or reader), that
every descriptor names queued tags with the candidate key, strictly increasing
emission, the late-drop rule of the message model for lanes that keep the
interface rule, and that every queue can empty. Cover points show a commit of
the candidate key in cycles A and B, a commit between the last emitted key
and the candidate in cycles A and B, a commit at or below the emitted key in
cycle C, and a pop of a tag that is no longer at the head.

It leaves out lane masks, the frame wrap and st_time, FCS and frame slots,
mismatch drops, the 8-cycle pace of the reader (it may read in any cycle) and
more than two lanes, because three lanes take 6 minutes even without lane
resets.

Decisions
---------

The models hold the following rules, and the specification must state the
same.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - The last emitted key and the progress keys become invalid once st_time
       is more than FRAME_BEHIND + 1 (5) frames past them.
     - With 4 frames, a section parsed 4 frames behind whose FCS passes after
       a tick of st_time finds no last emitted key and is emitted again.
   * - Each lane delivers its sections in ascending order of the whole key,
       symbol time first.
     - Ascending order within a symbol is not enough. A section of an earlier
       symbol sent after one of a later symbol is always dropped as late.
   * - Cycle B builds the wait set from the progress keys registered in cycle
       A with the heads.
     - Progress keys read in cycle B include a partner that committed the
       candidate key in cycle A, so the merge neither waits for it nor takes
       it, and it is dropped as late next round.
   * - Lane sets in the gain table must be nested. Every eAxC that a lane
       outside an entry's mask carries is carried by a lane inside it.
     - A lane outside the mask is not waited for, although it may still send
       a smaller key of another eAxC. With disjoint sets that key is dropped as
       late in healthy traffic.
   * - With nested sets, a section lost before the block on a lane inside the
       mask may cost the copy of that section on a lane outside the mask.
     - The lane outside the mask is not waited for, so its copy arrives after
       the larger key of the other eAxC has left.
   * - A lane reset drops the frame in reception and returns its slots. Tags
       of a frame whose FCS has passed are still inserted.
     - Clearing the pending tags without their slots leaves the slots
       occupied for good.
   * - A commit in cycle C sees the queue after that cycle's pop.
     - Insertion and pop share the clock edge. The other choice only drops
       more tags as overflow.
   * - A section that overflows its slots at parse returns its own slots and
       leaves the write pointer at its first slot. It does not raise the
       progress key.
     - The slots then stay consistent. A partner waits for the window instead
       of the lost copy.

The late check at insertion is not needed for order or ownership. A model run
without it passes, because the late check in cycle A drops such tags one
round later, at the cost of a queue entry in the meantime.

Results
-------

Runs on a shared 15-core machine with two threads each, load average 4 to 9.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``merge_messages.m``
     - 2,518,800
     - 22,261,775
     - 165
     - no error, 12 cover points hit
   * - ``merge_pipeline.m``
     - 156,776
     - 5,189,856
     - 54
     - no error, 8 cover points hit

All 11 fault patches fail as expected.

Counterexamples
---------------

Each trace is the one-thread run of ``make model-faults``. Keys are written
(frame, eAxC) with n for the frameId of st_time, or as K0 to K2, and cycles
are numbered from the first cycle A.

.. list-table::
   :header-rows: 1

   * - Patch and trace
     - Test
   * - ``stale_at_range``. Lanes 0 and 1 receive (n-1, 0). Lane 0 passes FCS,
       the window expires and (n-1, 0) leaves alone. st_time ticks, lane 1
       passes FCS and (n-1, 0) leaves again.
     - Lane 1 four frames behind st_time sends the last emitted key, with
       st_time stepping between its start and its terminate word. It must be
       counted late and not sent.
   * - ``symbol_order``. Lane 0 sends (n, 0) and then (n-1, 0). (n, 0) leaves
       on window expiry and (n-1, 0) is dropped as late.
     - A lane sends a section of symbol s+1 before one of symbol s. The
       second must be counted late, as the interface rule states.
   * - ``progress_at_decision``. Cycles 1 to 3 lane 0 commits K0, K1, K2 (K2
       overflows). Cycle 4 (A) samples K0 while lane 1 commits K0. Cycle 5
       (B) emits K0 from lane 0 alone. Cycle 8 drops lane 1's K0 as late.
     - Lane 1's terminate word is swept over 12 cycles around lane 0's for
       the same section. Both lanes must be combined each time.
   * - ``pop_by_position``. Cycle 1 both lanes commit K1. Cycle 4 (A) samples
       K1 and K1 while lane 1 commits K0. Cycle 5 decides K1. Cycle 6 pops
       K0 from lane 1, whose K1 stays queued and is also read.
     - A lane breaking the interface rule sends a smaller key just after the
       partner copy of a larger one. Every slot must be free after the
       traffic drains and the larger key must leave once.
   * - ``no_late_recheck``. Cycle 1 both lanes commit K0. Cycle 2 lane 1
       commits K0 again. Cycle 5 emits K0. Cycle 7 (A) samples lane 1's second
       K0 as the candidate and cycle 8 emits K0 again.
     - A lane repeats a section. It must be counted late and leave once.
   * - ``no_stale``. Lane 0's (n-1, 0) leaves on window expiry. st_time ticks
       four times and the stale key reads as 3 frames ahead, so lane 1's
       (n+4, 0) is dropped as late.
     - Traffic stops for 130 frames of st_time and resumes. The first
       sections must leave.
   * - ``no_range_check``. Lane 1 sends (n+1, 0), outside the range, which
       leaves on window expiry. Lane 0's (n-1, 0) is then dropped as late.
     - One section with a frameId 100 ahead of st_time. It must be counted
       as a format drop and the following sections must leave.
   * - ``no_mask``. eAxC 1 is carried by lane 0 only. Lane 0's last section
       (n, 1) waits for lane 1, which has nothing more to send.
     - eAxC 1 on lane 0 only. Its sections must leave within the latency
       target and without a window expiry count.
   * - ``disjoint_masks``. Lane 0 carries eAxC 1 only and lane 1 eAxC 0
       only. (n-1, 1) leaves at once and lane 1's (n-1, 0) is dropped as late.
     - The configuration check or the specification must reject or state
       this. No test unless the rule changes.
   * - ``strict_mask_excuse``. eAxC 1 is carried by lane 0 only. Lane 0's
       (n-1, 0) is lost and its (n-1, 1) leaves at once. Lane 1's (n-1, 0)
       is dropped as late.
     - Lane 0's copy of a section fails its FCS while lane 1 lags by 1 us.
       The late count must rise by one and the order must hold.
   * - ``reset_clears_pending``. Lane 0's frame of (n-1, 0) and (n-1, 1)
       passes FCS and inserts one tag, and the lane reset is then asserted.
     - A lane reset is asserted in each cycle of the insertion of a
       four-section message. The lane must then carry full-rate traffic with
       no overflow.
