const
  LANES: 2;
  SLOTS: 2;
  -- four reorder entries instead of sixteen, so sequence numbers wrap at four
  ENTRIES: 4;
  DESTINATIONS: 8;
  NORMALIZE: 2;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..ENTRIES-1;
  id_t: 0..DESTINATIONS-1;
  credit_t: 0..SLOTS;
  countdown_t: 1..NORMALIZE;
  slot_state_t: enum { FREE, OPEN, WORK, SUMS };
  entry_state_t: enum { EMPTY, WAITING, FILLED };
  transfer_t: enum { HEADER, LAST };

  slot_record_t: record
    state: slot_state_t;
    seq: seq_t;
    id: id_t;
  end;

  lane_state_t: record
    slot: array[slot_t] of slot_record_t;
    normalizer_busy: boolean;
    normalizer_left: countdown_t;
    normalizer_seq: seq_t;
    normalizer_id: id_t;
    credit: boolean;
    out_valid: boolean;
    out_seq: seq_t;
    out_id: id_t;
  end;

  entry_t: record
    state: entry_state_t;
    id: id_t;
  end;

var
  -- ingress
  credits: array[lane_t] of credit_t;
  open_valid: boolean;
  open_lane: lane_t;
  dispatched: 0..DESTINATIONS;
  outstanding: 0..ENTRIES;

  -- dispatch bus register
  bus_valid: boolean;
  bus_lane: lane_t;
  bus_kind: transfer_t;
  bus_seq: seq_t;
  bus_id: id_t;

  lane: array[lane_t] of lane_state_t;

  -- reorder buffer
  entry: array[seq_t] of entry_t;
  head: seq_t;
  released: 0..DESTINATIONS;

procedure ClearSlot(var s: slot_record_t);
begin
  undefine s;
  s.state := FREE;
end;

procedure ClearEntry(var e: entry_t);
begin
  undefine e;
  e.state := EMPTY;
end;

function HeaderAdmissible(target: 0..LANES): boolean;
begin
  if target = 0 then
    return true;
  endif;
  return !open_valid & dispatched < DESTINATIONS & outstanding < ENTRIES & credits[target - 1] > 0;
end;

function Finishable(l: lane_t; s: 0..SLOTS): boolean;
begin
  return s = 0 | lane[l].slot[s - 1].state = WORK;
end;

function BusTo(l: lane_t): 0..SLOTS;
begin
  return (bus_valid & bus_lane = l & bus_kind = HEADER ? 1 : 0);
end;

function SlotsHeld(l: lane_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if lane[l].slot[s].state != FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- lane side of one edge

procedure LaneEdge(l: lane_t; finish: 0..SLOTS);
var
  found: boolean;
begin
  -- result port into the reorder buffer
  if lane[l].out_valid then
    if entry[lane[l].out_seq].state != WAITING then
      error "result for a reorder entry that is not waiting";
    endif;
    if entry[lane[l].out_seq].id != lane[l].out_id then
      error "result for another destination's entry";
    endif;
    entry[lane[l].out_seq].state := FILLED;
  endif;
  lane[l].out_valid := false;
  undefine lane[l].out_seq;
  undefine lane[l].out_id;

  -- normalizer
  if lane[l].normalizer_busy then
    if lane[l].normalizer_left = 1 then
      lane[l].out_valid := true;
      lane[l].out_seq := lane[l].normalizer_seq;
      lane[l].out_id := lane[l].normalizer_id;
      lane[l].normalizer_busy := false;
      undefine lane[l].normalizer_left;
      undefine lane[l].normalizer_seq;
      undefine lane[l].normalizer_id;
    else
      lane[l].normalizer_left := lane[l].normalizer_left - 1;
    endif;
  endif;

  -- sums into a free normalizer; the slot and its credit go with them
  lane[l].credit := false;
  if !lane[l].normalizer_busy then
    found := false;
    for s: slot_t do
      if !found & lane[l].slot[s].state = SUMS then
        found := true;
        lane[l].normalizer_busy := true;
        lane[l].normalizer_left := NORMALIZE;
        lane[l].normalizer_seq := lane[l].slot[s].seq;
        lane[l].normalizer_id := lane[l].slot[s].id;
        ClearSlot(lane[l].slot[s]);
        lane[l].credit := true;
      endif;
    endfor;
  endif;

  -- gathers of a slot end
  if finish > 0 then
    lane[l].slot[finish - 1].state := SUMS;
  endif;

  -- dispatch transfer at the lane input register
  if bus_valid & bus_lane = l then
    if bus_kind = HEADER then
      found := false;
      for s: slot_t do
        if lane[l].slot[s].state = OPEN then
          error "header while a destination is open";
        endif;
      endfor;
      for s: slot_t do
        if !found & lane[l].slot[s].state = FREE then
          found := true;
          lane[l].slot[s].state := OPEN;
          lane[l].slot[s].seq := bus_seq;
          lane[l].slot[s].id := bus_id;
        endif;
      endfor;
      if !found then
        error "header for a lane with no free slot";
      endif;
    else
      found := false;
      for s: slot_t do
        if lane[l].slot[s].state = OPEN then
          found := true;
          lane[l].slot[s].state := WORK;
        endif;
      endfor;
      if !found then
        error "last transfer with no open destination";
      endif;
    endif;
  endif;
end;

startstate
begin
  for l: lane_t do
    credits[l] := SLOTS;
    undefine lane[l];
    for s: slot_t do
      ClearSlot(lane[l].slot[s]);
    endfor;
    lane[l].normalizer_busy := false;
    lane[l].credit := false;
    lane[l].out_valid := false;
  endfor;
  open_valid := false;
  undefine open_lane;
  dispatched := 0;
  outstanding := 0;
  bus_valid := false;
  undefine bus_lane;
  undefine bus_kind;
  undefine bus_seq;
  undefine bus_id;
  for e: seq_t do
    ClearEntry(entry[e]);
  endfor;
  head := 0;
  released := 0;
end;

-- one clock edge: the ingress may send a header, each lane may end the
-- gathers of one slot, and the east port may take a result

ruleset target: 0..LANES; finish0: 0..SLOTS; finish1: 0..SLOTS; ready: boolean do
rule "clock edge"
  HeaderAdmissible(target) & Finishable(0, finish0) & Finishable(1, finish1)
==>
var
  pulse: array[lane_t] of boolean;
begin
  -- release from the head of the reorder buffer
  if ready & entry[head].state = FILLED then
    if entry[head].id != released then
      error "result released out of order";
    endif;
    ClearEntry(entry[head]);
    head := (head + 1) % ENTRIES;
    released := released + 1;
    outstanding := outstanding - 1;
  endif;

  for l: lane_t do
    pulse[l] := lane[l].credit;
  endfor;
  LaneEdge(0, finish0);
  LaneEdge(1, finish1);

  -- credit pulses seen by the ingress
  for l: lane_t do
    if pulse[l] then
      if credits[l] = SLOTS then
        error "credit beyond the lane's slots";
      endif;
      credits[l] := credits[l] + 1;
    endif;
  endfor;

  -- ingress: the open destination's last transfer, else a new header
  if open_valid then
    bus_valid := true;
    bus_lane := open_lane;
    bus_kind := LAST;
    undefine bus_seq;
    undefine bus_id;
    open_valid := false;
    undefine open_lane;
  elsif target > 0 then
    bus_valid := true;
    bus_lane := target - 1;
    bus_kind := HEADER;
    bus_seq := dispatched % ENTRIES;
    bus_id := dispatched;
    if entry[dispatched % ENTRIES].state != EMPTY then
      error "reorder entry taken twice";
    endif;
    entry[dispatched % ENTRIES].state := WAITING;
    entry[dispatched % ENTRIES].id := dispatched;
    credits[target - 1] := credits[target - 1] - 1;
    outstanding := outstanding + 1;
    dispatched := dispatched + 1;
    open_valid := true;
    open_lane := target - 1;
  else
    bus_valid := false;
    undefine bus_lane;
    undefine bus_kind;
    undefine bus_seq;
    undefine bus_id;
  endif;
end;
endruleset;

invariant "credits, pulses, headers on the bus and held slots add up to the slots"
  forall l: lane_t do
    credits[l] + (lane[l].credit ? 1 : 0) + BusTo(l) + SlotsHeld(l) = SLOTS
  endforall;

liveness "every destination's result leaves"
  released = DESTINATIONS;
