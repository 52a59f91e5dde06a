-- merge ordering, message level

-- frame values are held as their offset from the frameId of st_time, modulo 8,
-- and a tick of st_time lowers every one of them; the merge compares them by
-- their signed 3-bit difference as the RTL does with 8 bits, so each state
-- stands for every position of the frame wrap

const
  LANE_COUNT : 2;
  TAG_COUNT : 2;
  SLOT_COUNT : 3;
  MESSAGE_SECTIONS : 2;
  FRAME_AHEAD : 0;
  FRAME_BEHIND : 1;
  FRAME_STALE : 2;
  SCHEDULE_LENGTH : 4;

  -- sections offered reach one frame past the range on each side
  NO_SECTION : 2 * (FRAME_AHEAD + FRAME_BEHIND + 3);
  PAIR_COUNT : (FRAME_AHEAD + FRAME_BEHIND + 1) * (2 * (FRAME_AHEAD + FRAME_BEHIND + 1) - 1);
  PATTERN_COUNT : NO_SECTION + PAIR_COUNT;

type
  lane_t : 0 .. LANE_COUNT - 1;
  slot_t : 0 .. SLOT_COUNT - 1;
  owner_count_t : 0 .. MESSAGE_SECTIONS + TAG_COUNT + 1;
  eaxc_t : 0 .. 1;
  frame_t : 0 .. 7;
  offset_t : -4 .. 3;
  prb_t : 0 .. 2;
  section_index_t : 0 .. NO_SECTION;
  pattern_t : 0 .. PATTERN_COUNT - 1;
  schedule_t : 0 .. SCHEDULE_LENGTH;
  phase_t : enum { idle, receiving, committing };
  reason_t : enum { settled, expiry_or_cut };

  key_t : record
    frame : frame_t;
    eaxc : eaxc_t;
  end;

  -- ghost key with the true frame offset
  true_key_t : record
    frame : offset_t;
    eaxc : eaxc_t;
  end;

  tag_t : record
    key : key_t;
    slot : slot_t;
    wild : boolean;
  end;

  read_t : record
    count : prb_t;
    slot : slot_t;
  end;

  lane_state_t : record
    phase : phase_t;
    frame_ticked : boolean;
    pending : array [0 .. MESSAGE_SECTIONS - 1] of tag_t;
    pending_count : 0 .. MESSAGE_SECTIONS;
    queue : array [0 .. TAG_COUNT - 1] of tag_t;
    queue_count : 0 .. TAG_COUNT;
    occupied : array [slot_t] of boolean;
    write_pointer : slot_t;
    progress_valid : boolean;
    progress : key_t;
    in_reset : boolean;
    scheduled : schedule_t;
    excused_valid : boolean;
    excused : true_key_t;
  end;

var
  healthy : boolean;
  carries : array [eaxc_t] of array [lane_t] of boolean;
  lane : array [lane_t] of lane_state_t;
  last_valid : boolean;
  last : key_t;
  reader_busy : boolean;
  reader : array [lane_t] of read_t;
  emitted_valid : boolean;
  emitted : true_key_t;

-- keys

function prb_count(eaxc : eaxc_t) : prb_t;
begin
  return eaxc + 1;
end;

function signed_offset(frame : frame_t) : offset_t;
begin
  if frame >= 4 then
    return frame - 8;
  end;
  return frame;
end;

function key_less(a : key_t; b : key_t) : boolean;
var
  difference : frame_t;
begin
  difference := (a.frame - b.frame + 8) % 8;
  if difference != 0 then
    return difference >= 4;
  end;
  return a.eaxc < b.eaxc;
end;

function key_equal(a : key_t; b : key_t) : boolean;
begin
  return a.frame = b.frame & a.eaxc = b.eaxc;
end;

-- tags stay within the signed range, so their true offset is read back
function true_key(key : key_t) : true_key_t;
var
  result : true_key_t;
begin
  result.frame := signed_offset(key.frame);
  result.eaxc := key.eaxc;
  return result;
end;

function true_less(a : true_key_t; b : true_key_t) : boolean;
begin
  return a.frame < b.frame | (a.frame = b.frame & a.eaxc < b.eaxc);
end;

procedure raise_true(var valid : boolean; var target : true_key_t; key : true_key_t);
begin
  if !valid | true_less(target, key) then
    target := key;
  end;
  valid := true;
end;

-- a ghost key older than every live tag is forgotten
procedure age_true(var valid : boolean; var target : true_key_t);
begin
  if valid then
    target.frame := target.frame - 1;
    if target.frame < -FRAME_BEHIND - 1 then
      valid := false;
      undefine target;
    end;
  end;
end;

procedure age_key(var valid : boolean; var target : key_t);
begin
  if valid then
    target.frame := (target.frame + 7) % 8;
    if signed_offset(target.frame) < -FRAME_STALE then
      valid := false;
      undefine target;
    end;
  end;
end;

-- traffic

-- the last section a lane sent is taken from its pending and progress keys,
-- as if a section lost on the link had never been sent
function keeps_rule(l : lane_t; key : true_key_t) : boolean;
begin
  if lane[l].pending_count > 0 then
    return true_less(true_key(lane[l].pending[lane[l].pending_count - 1].key), key);
  end;
  if lane[l].progress_valid then
    return true_less(true_key(lane[l].progress), key);
  end;
  return true;
end;

function in_range(key : true_key_t) : boolean;
begin
  return key.frame <= FRAME_AHEAD & key.frame >= -FRAME_BEHIND;
end;

function section_key(index : section_index_t) : key_t;
var
  key : key_t;
begin
  key.frame := (index / 2 - FRAME_BEHIND - 1 + 8) % 8;
  key.eaxc := index % 2;
  return key;
end;

-- a frame holds one section from anywhere, or two ascending sections in range
function pattern_section(pattern : pattern_t; second : boolean) : section_index_t;
var
  pair : 0 .. PAIR_COUNT;
begin
  if pattern < NO_SECTION then
    if second then
      return NO_SECTION;
    end;
    return pattern;
  end;
  pair := pattern - NO_SECTION;
  for a : 2 .. NO_SECTION - 4 do
    if pair < NO_SECTION - 3 - a then
      if second then
        return a + 1 + pair;
      end;
      return a;
    end;
    pair := pair - (NO_SECTION - 3 - a);
  end;
  return NO_SECTION;
end;

-- a section outside the st_time range is a format drop and need not keep the rule
function frame_allowed(l : lane_t; first : section_index_t; second : section_index_t) : boolean;
var
  a : true_key_t;
begin
  if !carries[first % 2][l] then
    return false;
  end;
  a := true_key(section_key(first));
  if second = NO_SECTION then
    return !in_range(a) | keeps_rule(l, a);
  end;
  return carries[second % 2][l] & keeps_rule(l, a);
end;

function schedule_key(index : schedule_t) : key_t;
var
  key : key_t;
begin
  key.frame := (index / 2 + 8 - FRAME_BEHIND) % 8;
  key.eaxc := index % 2;
  return key;
end;

function next_scheduled(l : lane_t; from : schedule_t) : schedule_t;
begin
  for index : schedule_t do
    if index >= from & index < SCHEDULE_LENGTH & carries[index % 2][l] then
      return index;
    end;
  end;
  return SCHEDULE_LENGTH;
end;

-- slots

function fits_at(l : lane_t; pointer : slot_t; count : prb_t) : boolean;
begin
  for i : 0 .. 1 do
    if i < count & lane[l].occupied[(pointer + i) % SLOT_COUNT] then
      return false;
    end;
  end;
  return true;
end;

-- healthy lanes send only what their tags and slots hold, standing for skew
-- within the capacity of the lane
function schedule_fits(l : lane_t; count : prb_t) : boolean;
var
  index : schedule_t;
  size : 0 .. 4;
begin
  if lane[l].queue_count + count > TAG_COUNT then
    return false;
  end;
  index := lane[l].scheduled;
  size := 0;
  for i : 1 .. 2 do
    if i <= count then
      if index = SCHEDULE_LENGTH then
        return false;
      end;
      size := size + prb_count(index % 2);
      index := next_scheduled(l, index + 1);
    end;
  end;
  if size > SLOT_COUNT then
    return false;
  end;
  for i : 0 .. 3 do
    if i < size & lane[l].occupied[(lane[l].write_pointer + i) % SLOT_COUNT] then
      return false;
    end;
  end;
  return true;
end;

procedure release(l : lane_t; tag : tag_t);
var
  s : slot_t;
begin
  for i : 0 .. 1 do
    if i < prb_count(tag.key.eaxc) then
      s := (tag.slot + i) % SLOT_COUNT;
      if !lane[l].occupied[s] then
        error "free slot returned";
      end;
      lane[l].occupied[s] := false;
    end;
  end;
end;

-- lanes

procedure section_arrives(l : lane_t; key : key_t);
var
  tag : tag_t;
  count : prb_t;
  wild : boolean;
begin
  wild := !in_range(true_key(key));

  -- range check at parse
  cover "section outside the st_time range dropped" wild;
  if !wild then
    tag.key := key;
    tag.wild := wild;
    count := prb_count(key.eaxc);
    cover "section dropped for slot overflow" !fits_at(l, lane[l].write_pointer, count);
    if fits_at(l, lane[l].write_pointer, count) then
      tag.slot := lane[l].write_pointer;
      for i : 0 .. 1 do
        if i < count then
          lane[l].occupied[(tag.slot + i) % SLOT_COUNT] := true;
        end;
      end;
      lane[l].write_pointer := (tag.slot + count) % SLOT_COUNT;
      lane[l].pending[lane[l].pending_count] := tag;
      lane[l].pending_count := lane[l].pending_count + 1;
    elsif healthy then
      error "slot overflow in healthy traffic";
    end;
  end;
end;

procedure drop_frame(l : lane_t);
begin
  for i : 0 .. MESSAGE_SECTIONS - 1 do
    if i < lane[l].pending_count then
      release(l, lane[l].pending[i]);
    end;
  end;
  undefine lane[l].pending;
  lane[l].pending_count := 0;
  lane[l].phase := idle;
  lane[l].frame_ticked := false;
end;

procedure drop_late(l : lane_t; tag : tag_t);
begin
  if healthy then
    error "late drop in healthy traffic";
  end;
  if !tag.wild & !(lane[l].excused_valid & !true_less(lane[l].excused, true_key(tag.key))) then
    error "in-window section dropped as late";
  end;
  cover "late section dropped" true;
  release(l, tag);
end;

procedure insert_next(l : lane_t);
var
  tag : tag_t;
  position : 0 .. TAG_COUNT;
begin
  tag := lane[l].pending[0];
  for i : 0 .. MESSAGE_SECTIONS - 2 do
    lane[l].pending[i] := lane[l].pending[i + 1];
  end;
  undefine lane[l].pending[MESSAGE_SECTIONS - 1];
  lane[l].pending_count := lane[l].pending_count - 1;
  if lane[l].pending_count = 0 then
    lane[l].phase := idle;
    lane[l].frame_ticked := false;
  else
    lane[l].phase := committing;
  end;

  if !lane[l].progress_valid | key_less(lane[l].progress, tag.key) then
    lane[l].progress := tag.key;
  end;
  lane[l].progress_valid := true;

  if last_valid & !key_less(last, tag.key) then
    drop_late(l, tag);
  elsif lane[l].queue_count = TAG_COUNT then
    if healthy then
      error "tag overflow in healthy traffic";
    end;
    cover "tag dropped for a full queue" true;
    release(l, tag);
  else
    position := lane[l].queue_count;
    while position > 0 & key_less(tag.key, lane[l].queue[position - 1].key) do
      lane[l].queue[position] := lane[l].queue[position - 1];
      position := position - 1;
    end;
    lane[l].queue[position] := tag;
    lane[l].queue_count := lane[l].queue_count + 1;
  end;
end;

function pop(l : lane_t) : tag_t;
var
  tag : tag_t;
begin
  tag := lane[l].queue[0];
  for i : 0 .. TAG_COUNT - 2 do
    lane[l].queue[i] := lane[l].queue[i + 1];
  end;
  undefine lane[l].queue[TAG_COUNT - 1];
  lane[l].queue_count := lane[l].queue_count - 1;
  return tag;
end;

-- merge

function head_late(l : lane_t) : boolean;
begin
  return lane[l].queue_count > 0 & last_valid & !key_less(last, lane[l].queue[0].key);
end;

function any_late() : boolean;
begin
  return exists l : lane_t do head_late(l) end;
end;

function candidate() : key_t;
var
  found : boolean;
  result : key_t;
begin
  found := false;
  for l : lane_t do
    if lane[l].queue_count > 0 & (!found | key_less(lane[l].queue[0].key, result)) then
      result := lane[l].queue[0].key;
      found := true;
    end;
  end;
  return result;
end;

function partner(l : lane_t; c : key_t) : boolean;
begin
  return lane[l].queue_count > 0 & key_equal(lane[l].queue[0].key, c);
end;

function progress_past(l : lane_t; c : key_t) : boolean;
begin
  return lane[l].progress_valid & !key_less(lane[l].progress, c);
end;

function waited(l : lane_t; c : key_t) : boolean;
begin
  return !lane[l].in_reset & carries[c.eaxc][l] & !partner(l, c) & !progress_past(l, c);
end;

function decision_ready(reason : reason_t) : boolean;
var
  c : key_t;
  settled_wait : boolean;
begin
  if !exists l : lane_t do lane[l].queue_count > 0 end then
    return false;
  end;
  if any_late() then
    return reason = settled;
  end;
  if reader_busy then
    return false;
  end;
  c := candidate();
  settled_wait := forall l : lane_t do !waited(l, c) end;
  -- any partner head may have expired, so the cut adds no step of its own
  if reason = settled then
    return settled_wait;
  end;
  return !healthy & !settled_wait;
end;

function drained() : boolean;
begin
  return !reader_busy
    & forall l : lane_t do lane[l].phase = idle & lane[l].queue_count = 0 end;
end;

-- start

-- lane sets are nested, so every eAxC that a lane outside an entry's mask
-- carries is also carried by a lane inside it; mirror images are left out
ruleset mode : boolean; masks : 0 .. 2 do
  startstate "start"
  begin
    -- faulty traffic with every lane carrying every eAxC covers the rest,
    -- since the merge then waits at least as long and may still expire
    healthy := mode | masks != 0;
    carries[0][0] := masks != 2;
    carries[0][1] := true;
    carries[1][0] := true;
    carries[1][1] := masks != 1;

    for l : lane_t do
      lane[l].phase := idle;
      lane[l].frame_ticked := false;
      undefine lane[l].pending;
      lane[l].pending_count := 0;
      undefine lane[l].queue;
      lane[l].queue_count := 0;
      for s : slot_t do
        lane[l].occupied[s] := false;
      end;
      lane[l].write_pointer := 0;
      lane[l].progress_valid := false;
      undefine lane[l].progress;
      lane[l].in_reset := false;
      if healthy then
        lane[l].scheduled := next_scheduled(l, 0);
      else
        lane[l].scheduled := 0;
      end;
      lane[l].excused_valid := false;
      undefine lane[l].excused;
      reader[l].count := 0;
      undefine reader[l].slot;
    end;

    last_valid := false;
    undefine last;
    reader_busy := false;
    emitted_valid := false;
    undefine emitted;
  end;
end;

-- lane traffic

ruleset l : lane_t; pattern : pattern_t do
  rule "frame arrives"
    !healthy
    & lane[l].phase = idle
    & !lane[l].in_reset
    & frame_allowed(l, pattern_section(pattern, false), pattern_section(pattern, true))
  ==>
  begin
    section_arrives(l, section_key(pattern_section(pattern, false)));
    if pattern >= NO_SECTION then
      section_arrives(l, section_key(pattern_section(pattern, true)));
    end;
    if lane[l].pending_count > 0 then
      lane[l].phase := receiving;
    end;
  end;
end;

ruleset l : lane_t; count : 1 .. 2 do
  rule "scheduled frame arrives"
    healthy
    & lane[l].phase = idle
    & schedule_fits(l, count)
  ==>
  begin
    for i : 1 .. 2 do
      if i <= count then
        section_arrives(l, schedule_key(lane[l].scheduled));
        lane[l].scheduled := next_scheduled(l, lane[l].scheduled + 1);
      end;
    end;
    lane[l].phase := receiving;
  end;
end;

ruleset l : lane_t do
  -- the first pending tag is inserted with the FCS result
  rule "frame passes FCS"
    lane[l].phase = receiving
  ==>
  begin
    insert_next(l);
  end;

  rule "frame fails FCS"
    !healthy & lane[l].phase = receiving
  ==>
  begin
    drop_frame(l);
  end;

  -- a lane reset does not stop the insertion of a frame that passed
  rule "tag inserted"
    lane[l].phase = committing
  ==>
  begin
    insert_next(l);
  end;

  rule "lane reset asserted"
    !healthy & !lane[l].in_reset
  ==>
  begin
    cover "lane reset during tag insertion" lane[l].phase = committing;
    cover "lane reset drops a frame in flight" lane[l].phase = receiving;
    lane[l].in_reset := true;
    if lane[l].phase = receiving then
      drop_frame(l);
    end;
  end;

  rule "lane reset released"
    lane[l].in_reset
  ==>
  begin
    lane[l].in_reset := false;
  end;
end;

-- a frame is parsed and inserted well within one frame period, while a
-- queued tag may wait until it falls out of the range
rule "st_time advances"
  !healthy
  & forall l : lane_t do
      !lane[l].frame_ticked
      & (forall i : 0 .. MESSAGE_SECTIONS - 1 do
         i >= lane[l].pending_count | signed_offset(lane[l].pending[i].key.frame) >= -FRAME_BEHIND
       end)
      & (forall i : 0 .. TAG_COUNT - 1 do
           i >= lane[l].queue_count | signed_offset(lane[l].queue[i].key.frame) >= -FRAME_BEHIND
         end)
    end
==>
var
  last_was_valid : boolean;
begin
  cover "st_time advances under a frame in flight" exists l : lane_t do lane[l].phase != idle end;
  last_was_valid := last_valid;
  for l : lane_t do
    lane[l].frame_ticked := lane[l].phase != idle;
    for i : 0 .. MESSAGE_SECTIONS - 1 do
      if i < lane[l].pending_count then
        lane[l].pending[i].key.frame := (lane[l].pending[i].key.frame + 7) % 8;
      end;
    end;
    for i : 0 .. TAG_COUNT - 1 do
      if i < lane[l].queue_count then
        lane[l].queue[i].key.frame := (lane[l].queue[i].key.frame + 7) % 8;
      end;
    end;
    age_key(lane[l].progress_valid, lane[l].progress);
    age_true(lane[l].excused_valid, lane[l].excused);
  end;
  age_key(last_valid, last);
  age_true(emitted_valid, emitted);
  cover "last emitted key invalidated by st_time" last_was_valid & !last_valid;
end;

-- merge decision in one step

ruleset reason : reason_t do
  rule "merge decides"
    decision_ready(reason)
  ==>
  var
    c : key_t;
    tag : tag_t;
    wild : boolean;
  begin
    if any_late() then
      for l : lane_t do
        if head_late(l) then
          tag := pop(l);
          drop_late(l, tag);
        end;
      end;
    else
      c := candidate();
      wild := exists l : lane_t do partner(l, c) & lane[l].queue[0].wild end;
      cover "emission with every lane a partner" forall l : lane_t do partner(l, c) end;
      cover "emission after window expiry or cut" reason = expiry_or_cut;
      cover "lane outside the mask not waited for"
        healthy & exists l : lane_t do !carries[c.eaxc][l] & !partner(l, c) & !progress_past(l, c) end;
      cover "lane in reset not waited for"
        reason = settled & exists l : lane_t do lane[l].in_reset & carries[c.eaxc][l] & !partner(l, c) & !progress_past(l, c) end;

      if emitted_valid & !true_less(emitted, true_key(c)) then
        error "emission out of key order";
      end;
      emitted := true_key(c);
      emitted_valid := true;

      -- a lane left out while it may still send the key, or a smaller one
      -- of an eAxC outside the mask, may lose that section, unless the key
      -- came from outside the st_time range
      for l : lane_t do
        if partner(l, c) then
          tag := pop(l);
          reader[l].count := prb_count(c.eaxc);
          reader[l].slot := tag.slot;
        else
          if healthy & carries[c.eaxc][l] then
            error "partner missing in healthy traffic";
          end;
          if !wild & !progress_past(l, c) then
            raise_true(lane[l].excused_valid, lane[l].excused, true_key(c));
          end;
        end;
      end;

      if reader_busy then
        error "descriptor overwritten";
      end;
      reader_busy := true;
      last := c;
      last_valid := true;
    end;
  end;
end;

-- reader

rule "reader reads one PRB of each partner"
  reader_busy
==>
begin
  for l : lane_t do
    if reader[l].count > 0 then
      if !lane[l].occupied[reader[l].slot] then
        error "reader frees a free slot";
      end;
      lane[l].occupied[reader[l].slot] := false;
      reader[l].slot := (reader[l].slot + 1) % SLOT_COUNT;
      reader[l].count := reader[l].count - 1;
      if reader[l].count = 0 then
        undefine reader[l].slot;
      end;
    end;
  end;
  reader_busy := exists l : lane_t do reader[l].count > 0 end;
end;

rule "traffic ends"
  healthy & drained() & forall l : lane_t do lane[l].scheduled = SCHEDULE_LENGTH end
==>
begin
end;

-- properties

function owned_once(l : lane_t) : boolean;
var
  owners : array [slot_t] of owner_count_t;
  s : slot_t;
begin
  alias this : lane[l] do
    for k : slot_t do
      owners[k] := 0;
    end;
    for i : 0 .. MESSAGE_SECTIONS - 1 do
      if i < this.pending_count then
        for j : 0 .. 1 do
          if j <= this.pending[i].key.eaxc then
            s := (this.pending[i].slot + j) % SLOT_COUNT;
            owners[s] := owners[s] + 1;
          end;
        end;
      end;
    end;
    for i : 0 .. TAG_COUNT - 1 do
      if i < this.queue_count then
        for j : 0 .. 1 do
          if j <= this.queue[i].key.eaxc then
            s := (this.queue[i].slot + j) % SLOT_COUNT;
            owners[s] := owners[s] + 1;
          end;
        end;
      end;
    end;
    for j : 0 .. 1 do
      if j < reader[l].count then
        s := (reader[l].slot + j) % SLOT_COUNT;
        owners[s] := owners[s] + 1;
      end;
    end;
    for k : slot_t do
      if owners[k] != (this.occupied[k] ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

function queue_ordered(l : lane_t) : boolean;
var
  earlier : true_key_t;
  later : true_key_t;
begin
  for i : 0 .. TAG_COUNT - 2 do
    if i + 1 < lane[l].queue_count then
      earlier := true_key(lane[l].queue[i].key);
      later := true_key(lane[l].queue[i + 1].key);
      if true_less(later, earlier) then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "every slot has exactly one owner"
  forall l : lane_t do owned_once(l) end;

invariant "queue in true key order"
  forall l : lane_t do queue_ordered(l) end;

liveness "every section leaves"
  drained() & (!healthy | forall l : lane_t do lane[l].scheduled = SCHEDULE_LENGTH end);
