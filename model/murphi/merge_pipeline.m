-- merge pipeline, one rule firing per core cycle

const
  LANE_COUNT : 2;
  TAG_COUNT : 2;
  SLOT_COUNT : 3;
  KEY_COUNT : 3;
  NO_COMMIT : KEY_COUNT;

type
  lane_t : 0 .. LANE_COUNT - 1;
  slot_t : 0 .. SLOT_COUNT - 1;
  key_t : 0 .. KEY_COUNT - 1;
  commit_t : 0 .. NO_COMMIT;
  owner_count_t : 0 .. TAG_COUNT + 1;

  -- compare, decide and pop are cycles A, B and C of the decision loop, and a
  -- forced decision stands for a window expiry or a cut
  phase_t : enum { compare, decide, pop };

  tag_t : record
    key : key_t;
    slot : slot_t;
  end;

  lane_state_t : record
    queue : array [0 .. TAG_COUNT - 1] of tag_t;
    count : 0 .. TAG_COUNT;
    occupied : array [slot_t] of boolean;
    progress_valid : boolean;
    progress : key_t;
    in_reset : boolean;

    -- registered in cycle A
    head_valid : boolean;
    head : tag_t;
    late : boolean;
    sampled_progress_valid : boolean;
    sampled_progress : key_t;

    -- registered in cycle B
    pop_valid : boolean;
    pop_slot : slot_t;
    pop_drop : boolean;

    -- ghost
    rogue : boolean;
    excused_valid : boolean;
    excused : key_t;
  end;

  read_t : record
    partner : boolean;
    slot : slot_t;
  end;

var
  phase : phase_t;
  lane : array [lane_t] of lane_state_t;
  candidate_valid : boolean;
  candidate : key_t;
  last_valid : boolean;
  last : key_t;
  descriptor_valid : boolean;
  descriptor : array [lane_t] of read_t;

-- helpers

function queued(l : lane_t; slot : slot_t; key : key_t) : boolean;
begin
  return exists i : 0 .. TAG_COUNT - 1 do
    i < lane[l].count & lane[l].queue[i].slot = slot & lane[l].queue[i].key = key
  end;
end;

procedure drop_late(l : lane_t; key : key_t);
begin
  if !lane[l].rogue & !(lane[l].excused_valid & key <= lane[l].excused) then
    error "in-window section dropped as late";
  end;
end;

procedure remove(l : lane_t; slot : slot_t);
var
  found : boolean;
begin
  found := false;
  for i : 0 .. TAG_COUNT - 1 do
    if i < lane[l].count then
      if lane[l].queue[i].slot = slot then
        found := true;
      elsif found then
        lane[l].queue[i - 1] := lane[l].queue[i];
      end;
    end;
  end;
  if !found then
    error "pop of a tag that is not queued";
  end;
  lane[l].count := lane[l].count - 1;
  undefine lane[l].queue[lane[l].count];
end;

procedure insert(l : lane_t; tag : tag_t);
var
  position : 0 .. TAG_COUNT;
begin
  position := lane[l].count;
  while position > 0 & tag.key < lane[l].queue[position - 1].key do
    lane[l].queue[position] := lane[l].queue[position - 1];
    position := position - 1;
  end;
  lane[l].queue[position] := tag;
  lane[l].count := lane[l].count + 1;
end;

function partner(l : lane_t) : boolean;
begin
  return lane[l].head_valid & lane[l].head.key = candidate;
end;

function waited(l : lane_t) : boolean;
begin
  return !lane[l].in_reset
    & !partner(l)
    & !(lane[l].sampled_progress_valid & lane[l].sampled_progress >= candidate);
end;

function emission_ready() : boolean;
begin
  return phase = decide
    & candidate_valid
    & !descriptor_valid
    & !exists l : lane_t do lane[l].late end;
end;

-- lane 1 may break the interface rule
function commit_allowed(l : lane_t; key : commit_t) : boolean;
begin
  if key = NO_COMMIT then
    return true;
  end;
  if l != 1 & lane[l].progress_valid & key <= lane[l].progress then
    return false;
  end;
  return exists s : slot_t do !lane[l].occupied[s] end;
end;

function drained() : boolean;
begin
  return !descriptor_valid
    & forall l : lane_t do lane[l].count = 0 & !lane[l].pop_valid end;
end;

-- start

startstate "start"
begin
  phase := compare;
  for l : lane_t do
    undefine lane[l].queue;
    lane[l].count := 0;
    for s : slot_t do
      lane[l].occupied[s] := false;
    end;
    lane[l].progress_valid := false;
    undefine lane[l].progress;
    lane[l].in_reset := false;
    lane[l].head_valid := false;
    undefine lane[l].head;
    lane[l].late := false;
    lane[l].sampled_progress_valid := false;
    undefine lane[l].sampled_progress;
    lane[l].pop_valid := false;
    undefine lane[l].pop_slot;
    undefine lane[l].pop_drop;
    lane[l].rogue := false;
    lane[l].excused_valid := false;
    undefine lane[l].excused;
  end;
  candidate_valid := false;
  undefine candidate;
  last_valid := false;
  undefine last;
  descriptor_valid := false;
  undefine descriptor;
end;

-- each firing is one core cycle, in which every lane may commit a tag, the
-- reader may free the slots of its descriptor, a lane reset may change and the
-- decision loop takes one step, all on one clock edge

ruleset commit0 : commit_t; commit1 : commit_t; read : boolean; forced : boolean; reset_change : 0 .. 3 do
  rule "core cycle"
    (!forced | (emission_ready() & exists l : lane_t do waited(l) end))
    & (!read | descriptor_valid)
    & commit_allowed(0, commit0)
    & commit_allowed(1, commit1)
  ==>
  var
    commit : array [lane_t] of commit_t;
    occupied_before : array [lane_t] of array [slot_t] of boolean;
    last_before_valid : boolean;
    last_before : key_t;
    descriptor_before_valid : boolean;
    tag : tag_t;
    emit : boolean;
    found : boolean;
  begin
    emit := false;
    commit[0] := commit0;
    commit[1] := commit1;
    for l : lane_t do
      occupied_before[l] := lane[l].occupied;
    end;
    last_before_valid := last_valid;
    if last_valid then
      last_before := last;
    end;
    descriptor_before_valid := descriptor_valid;

    -- cycle C: pop by identity
    if phase = pop then
      for l : lane_t do
        if lane[l].pop_valid then
          cover "popped tag no longer at the head" lane[l].queue[0].slot != lane[l].pop_slot;
          remove(l, lane[l].pop_slot);
          if lane[l].pop_drop then
            lane[l].occupied[lane[l].pop_slot] := false;
          end;
          lane[l].pop_valid := false;
          undefine lane[l].pop_slot;
          undefine lane[l].pop_drop;
        end;
      end;
    end;

    -- reader
    if read then
      for l : lane_t do
        if descriptor[l].partner then
          if !lane[l].occupied[descriptor[l].slot] then
            error "reader frees a free slot";
          end;
          lane[l].occupied[descriptor[l].slot] := false;
        end;
      end;
      descriptor_valid := false;
      undefine descriptor;
    end;

    -- cycle A: heads, late flags, candidate and progress keys
    if phase = compare then
      candidate_valid := false;
      for l : lane_t do
        lane[l].head_valid := lane[l].count > 0;
        lane[l].late := false;
        if lane[l].count > 0 then
          lane[l].head := lane[l].queue[0];
          lane[l].late := last_valid & lane[l].queue[0].key <= last;
          if !candidate_valid | lane[l].queue[0].key < candidate then
            candidate := lane[l].queue[0].key;
            candidate_valid := true;
          end;
        end;
        lane[l].sampled_progress_valid := lane[l].progress_valid;
        if lane[l].progress_valid then
          lane[l].sampled_progress := lane[l].progress;
        end;
      end;
    end;

    -- cycle B: decide
    if phase = decide & candidate_valid then
      if exists l : lane_t do lane[l].late end then
        for l : lane_t do
          if lane[l].late then
            cover "late head dropped in cycle B" !lane[l].rogue;
            drop_late(l, lane[l].head.key);
            lane[l].pop_valid := true;
            lane[l].pop_slot := lane[l].head.slot;
            lane[l].pop_drop := true;
          end;
        end;
      else
        emit := !descriptor_before_valid & (forced | !exists l : lane_t do waited(l) end);
        if emit then
          if last_valid & candidate <= last then
            error "emission out of key order";
          end;
          for l : lane_t do
            if partner(l) then
              if !queued(l, lane[l].head.slot, candidate) then
                error "descriptor names a tag that is not queued";
              end;
              descriptor[l].partner := true;
              descriptor[l].slot := lane[l].head.slot;
              lane[l].pop_valid := true;
              lane[l].pop_slot := lane[l].head.slot;
              lane[l].pop_drop := false;
            else
              descriptor[l].partner := false;
              undefine descriptor[l].slot;
              if (forced | lane[l].in_reset) & !(lane[l].sampled_progress_valid & lane[l].sampled_progress >= candidate) then
                if !lane[l].excused_valid | lane[l].excused < candidate then
                  lane[l].excused := candidate;
                end;
                lane[l].excused_valid := true;
              end;
            end;
          end;
          descriptor_valid := true;
          last := candidate;
          last_valid := true;
        end;
      end;
    end;

    -- commits, checked against the last emitted key as it stands in this cycle
    for l : lane_t do
      if commit[l] != NO_COMMIT then
        cover "candidate key committed in its cycle A"
          phase = compare & candidate_valid & commit[l] = candidate;
        cover "key between last emitted and candidate committed in cycle A"
          phase = compare & candidate_valid & last_before_valid & last_before < commit[l] & commit[l] < candidate;
        cover "candidate key committed in its cycle B"
          phase = decide & emit & commit[l] = candidate;
        cover "key between last emitted and candidate committed in cycle B"
          phase = decide & emit & last_before_valid & last_before < commit[l] & commit[l] < candidate;
        cover "emitted key committed in its cycle C"
          phase = pop & last_valid & commit[l] = last;
        cover "key below the emitted one committed in its cycle C"
          phase = pop & last_valid & commit[l] < last;

        if lane[l].progress_valid & commit[l] <= lane[l].progress then
          lane[l].rogue := true;
        end;
        if !lane[l].progress_valid | lane[l].progress < commit[l] then
          lane[l].progress := commit[l];
        end;
        lane[l].progress_valid := true;

        if last_before_valid & commit[l] <= last_before then
          drop_late(l, commit[l]);
        elsif lane[l].count < TAG_COUNT then
          found := false;
          for s : slot_t do
            if !found & !occupied_before[l][s] then
              tag.slot := s;
              found := true;
            end;
          end;
          if found then
            tag.key := commit[l];
            lane[l].occupied[tag.slot] := true;
            insert(l, tag);
          end;
        end;
      end;
    end;

    -- lane resets as synchronized into the core
    for l : lane_t do
      if (reset_change / (l + 1)) % 2 = 1 then
        lane[l].in_reset := !lane[l].in_reset;
      end;
    end;

    -- registers that the next cycle does not read are left undefined
    switch phase
      case compare:
        phase := decide;
      case decide:
        phase := pop;
        candidate_valid := false;
        undefine candidate;
        for l : lane_t do
          lane[l].head_valid := false;
          undefine lane[l].head;
          lane[l].late := false;
          lane[l].sampled_progress_valid := false;
          undefine lane[l].sampled_progress;
        end;
      case pop:
        phase := compare;
    end;
  end;
end;

-- properties

function owned_once(l : lane_t) : boolean;
var
  owners : array [slot_t] of owner_count_t;
begin
  for s : slot_t do
    owners[s] := 0;
  end;
  for i : 0 .. TAG_COUNT - 1 do
    if i < lane[l].count then
      if !(lane[l].pop_valid & !lane[l].pop_drop & lane[l].pop_slot = lane[l].queue[i].slot) then
        owners[lane[l].queue[i].slot] := owners[lane[l].queue[i].slot] + 1;
      end;
    end;
  end;
  if descriptor_valid & descriptor[l].partner then
    owners[descriptor[l].slot] := owners[descriptor[l].slot] + 1;
  end;
  for s : slot_t do
    if owners[s] != (lane[l].occupied[s] ? 1 : 0) then
      return false;
    end;
  end;
  return true;
end;

invariant "every slot has exactly one owner"
  forall l : lane_t do owned_once(l) end;

liveness "every section leaves"
  drained();
