const
  LANES: 2;
  BANKS: 2;
  SLOTS: 2;
  EDGES: 2;
  -- the first lane takes three destinations so that one slot is used twice
  DESTINATIONS: 3;
  SECOND_LANE_DESTINATIONS: 1;
  -- answers come three edges after issue instead of six, and the request
  -- input register, a pure delay, is left out
  LATENCY: 3;
  -- one load write a run, because an endless load stream may starve a bank
  LOADS: 1;
  STALL_LIMIT: 2 * (LATENCY + 1);

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  edge_t: 0..EDGES-1;
  count_t: 0..EDGES;
  age_t: 0..LATENCY-1;
  stage_t: 1..LATENCY-1;
  pass_t: 1..2;
  class_t: enum { RETRY, FRESH };
  phase_t: enum { PASS_ONE, MAX_WAIT, PASS_TWO, SUMS_WAIT };
  -- none, degree 0, degree 1 on bank 0 or 1, degree 2 on each bank pair
  header_t: 0..7;
  second_header_t: 0..2;
  load_t: 0..BANKS;

  gather_t: record
    valid: boolean;
    retry: boolean;
    pass: pass_t;
    bank: bank_t;
    slot: slot_t;
    edge: edge_t;
  end;

  response_t: record
    answer: boolean;
    grant: boolean;
  end;

  destination_t: record
    busy: boolean;
    degree: count_t;
    bank: array[edge_t] of bank_t;
    phase: phase_t;
    issued: count_t;
    taken: count_t;
    -- checker only
    seen: array[pass_t] of array[edge_t] of 0..1;
  end;

  lane_state_t: record
    slot: array[slot_t] of destination_t;
    oldest: slot_t;
    window: array[age_t] of gather_t;
    refused: gather_t;
    normalizer: boolean;
    accepted: 0..DESTINATIONS;
    finished: 0..DESTINATIONS;
  end;

var
  lane: array[lane_t] of lane_state_t;
  write_valid: boolean;
  write_bank: bank_t;
  response: array[stage_t] of array[lane_t] of response_t;
  pointer: array[bank_t] of array[class_t] of lane_t;
  loads: 0..LOADS;

  -- progress watchdog
  stall: 0..STALL_LIMIT;
  moved: boolean;

-- idle records

procedure ClearGather(var g: gather_t);
begin
  undefine g;
  g.valid := false;
end;

procedure ClearSlot(var d: destination_t);
begin
  undefine d;
  d.busy := false;
end;

function AnyBusy(l: lane_t): boolean;
begin
  for s: slot_t do
    if lane[l].slot[s].busy then
      return true;
    endif;
  endfor;
  return false;
end;

function FreeSlot(l: lane_t): boolean;
begin
  for s: slot_t do
    if !lane[l].slot[s].busy then
      return true;
    endif;
  endfor;
  return false;
end;

function Budget(l: lane_t): 0..DESTINATIONS;
begin
  return (l = 0 ? DESTINATIONS : SECOND_LANE_DESTINATIONS);
end;

function HeaderAdmissible(l: lane_t; h: header_t): boolean;
begin
  return h = 0 | (lane[l].accepted < Budget(l) & FreeSlot(l));
end;

-- the second lane gathers from bank 0 alone
function SecondLaneHeader(h: second_header_t): header_t;
begin
  return (h = 2 ? 4 : h);
end;

function Other(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function Pending(): boolean;
begin
  for l: lane_t do
    if AnyBusy(l) | lane[l].normalizer then
      return true;
    endif;
  endfor;
  return false;
end;

-- slot order for issue, older destination first

function Nth(l: lane_t; n: slot_t): slot_t;
begin
  if isundefined(lane[l].oldest) then
    return n;
  endif;
  return (lane[l].oldest + n) % SLOTS;
end;

-- lane issue choice

procedure Issue(l: lane_t; var g: gather_t);
var
  s: slot_t;
  e: edge_t;
begin
  ClearGather(g);

  -- a refused gather goes again at once
  if lane[l].refused.valid then
    g := lane[l].refused;
    g.retry := true;
    ClearGather(lane[l].refused);
    return;
  endif;

  -- pass two, then pass one, older destination first
  for p := 2 to 1 by -1 do
    for n: slot_t do
      s := Nth(l, n);
      if lane[l].slot[s].busy then
        if (p = 2 & lane[l].slot[s].phase = PASS_TWO) | (p = 1 & lane[l].slot[s].phase = PASS_ONE) then
          if lane[l].slot[s].issued < lane[l].slot[s].degree then
            e := lane[l].slot[s].issued;
            if p = 2 then
              for k: edge_t do
                if k < lane[l].slot[s].degree then
                  assert lane[l].slot[s].seen[1][k] = 1 "pass two issued before every pass-one response was taken";
                endif;
              endfor;
            endif;
            g.valid := true;
            g.retry := false;
            g.pass := p;
            g.bank := lane[l].slot[s].bank[e];
            g.slot := s;
            g.edge := e;
            lane[l].slot[s].issued := e + 1;
            return;
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

-- slot progress

procedure Advance(l: lane_t; normalizer_free: boolean);
var
  phase: phase_t;
begin
  for s: slot_t do
    if lane[l].slot[s].busy then
      phase := lane[l].slot[s].phase;
      switch lane[l].slot[s].phase
      case PASS_ONE:
        if lane[l].slot[s].taken = lane[l].slot[s].degree then
          lane[l].slot[s].phase := MAX_WAIT;
          undefine lane[l].slot[s].issued;
          undefine lane[l].slot[s].taken;
        endif;
      case MAX_WAIT:
        lane[l].slot[s].phase := PASS_TWO;
        lane[l].slot[s].issued := 0;
        lane[l].slot[s].taken := 0;
      case PASS_TWO:
        if lane[l].slot[s].taken = lane[l].slot[s].degree then
          lane[l].slot[s].phase := SUMS_WAIT;
          undefine lane[l].slot[s].issued;
          undefine lane[l].slot[s].taken;
        endif;
      case SUMS_WAIT:
        if normalizer_free & !lane[l].normalizer then
          for k: edge_t do
            if k < lane[l].slot[s].degree then
              assert lane[l].slot[s].seen[1][k] = 1 & lane[l].slot[s].seen[2][k] = 1 "slot freed with an edge not taken in both passes";
            endif;
          endfor;
          lane[l].normalizer := true;
          ClearSlot(lane[l].slot[s]);
          if lane[l].oldest = s then
            if lane[l].slot[Other(s)].busy then
              lane[l].oldest := Other(s);
            else
              undefine lane[l].oldest;
            endif;
          endif;
        endif;
      endswitch;
      if !lane[l].slot[s].busy then
        moved := true;
      elsif lane[l].slot[s].phase != phase then
        moved := true;
      endif;
    endif;
  endfor;
end;

-- response at the lane response register

procedure Take(l: lane_t; g: gather_t);
var
  s: slot_t;
begin
  s := g.slot;
  if !lane[l].slot[s].busy then
    error "response for a free slot";
  endif;
  if g.edge >= lane[l].slot[s].degree then
    error "response for an edge past the degree";
  endif;
  if (g.pass = 1 & lane[l].slot[s].phase != PASS_ONE) | (g.pass = 2 & lane[l].slot[s].phase != PASS_TWO) then
    error "response for a pass that the slot is not in";
  endif;
  if lane[l].slot[s].seen[g.pass][g.edge] = 1 then
    error "edge taken twice in one pass";
  endif;
  lane[l].slot[s].seen[g.pass][g.edge] := 1;
  lane[l].slot[s].taken := lane[l].slot[s].taken + 1;
  moved := true;
end;

procedure Respond(l: lane_t; g: gather_t; r: response_t);
begin
  if r.answer then
    if !g.valid then
      error "answer with no gather in flight";
    endif;
    if r.grant then
      Take(l, g);
    else
      if lane[l].refused.valid then
        error "second refusal before the first was issued again";
      endif;
      lane[l].refused := g;
    endif;
  else
    if g.valid then
      error "gather left unanswered";
    endif;
  endif;
end;

-- header into the first free slot

procedure Accept(l: lane_t; h: header_t);
var
  s: slot_t;
  found: boolean;
begin
  found := false;
  for n: slot_t do
    if !found & !lane[l].slot[n].busy then
      s := n;
      found := true;
    endif;
  endfor;
  ClearSlot(lane[l].slot[s]);
  lane[l].slot[s].busy := true;
  lane[l].slot[s].phase := PASS_ONE;
  lane[l].slot[s].issued := 0;
  lane[l].slot[s].taken := 0;
  switch h
  case 1:
    lane[l].slot[s].degree := 0;
  case 2, 3:
    lane[l].slot[s].degree := 1;
    lane[l].slot[s].bank[0] := h - 2;
  else
    lane[l].slot[s].degree := 2;
    lane[l].slot[s].bank[0] := (h - 4) % 2;
    lane[l].slot[s].bank[1] := (h - 4) / 2;
  endswitch;
  for k: edge_t do
    if k < lane[l].slot[s].degree then
      lane[l].slot[s].seen[1][k] := 0;
      lane[l].slot[s].seen[2][k] := 0;
    endif;
  endfor;
  if isundefined(lane[l].oldest) then
    lane[l].oldest := s;
  endif;
  lane[l].accepted := lane[l].accepted + 1;
end;

-- bank arbitration: load write, then retries, then fresh gathers

procedure Arbitrate(var answer: array[lane_t] of response_t);
var
  writing: boolean;
  taken: boolean;
  accesses: 0..LANES + 1;
  l: lane_t;
begin
  for k: lane_t do
    undefine answer[k];
    answer[k].answer := lane[k].window[0].valid;
    if lane[k].window[0].valid then
      answer[k].grant := false;
    endif;
  endfor;

  for b: bank_t do
    writing := write_valid & write_bank = b;
    accesses := (writing ? 1 : 0);
    taken := writing;
    for c: class_t do
      for i := 0 to LANES - 1 do
        l := (pointer[b][c] + i) % LANES;
        if !taken & lane[l].window[0].valid & lane[l].window[0].bank = b & lane[l].window[0].retry = (c = RETRY) then
          answer[l].grant := true;
          pointer[b][c] := (l + 1) % LANES;
          taken := true;
          accesses := accesses + 1;
        endif;
      endfor;
    endfor;
    assert accesses <= 1 "two accesses to one bank in one cycle";
  endfor;
end;

startstate
begin
  for l: lane_t do
    undefine lane[l];
    for s: slot_t do
      ClearSlot(lane[l].slot[s]);
    endfor;
    for a: age_t do
      ClearGather(lane[l].window[a]);
    endfor;
    ClearGather(lane[l].refused);
    lane[l].normalizer := false;
    lane[l].accepted := 0;
    lane[l].finished := 0;
    for t: stage_t do
      undefine response[t][l];
      response[t][l].answer := false;
    endfor;
  endfor;
  undefine write_bank;
  write_valid := false;
  for b: bank_t do
    for c: class_t do
      pointer[b][c] := 0;
    endfor;
  endfor;
  loads := 0;
  stall := 0;
  undefine moved;
end;

-- one clock edge; the environment offers a header to each lane and a load write

ruleset h0: header_t; h1: second_header_t; load: load_t do
rule "clock edge"
  HeaderAdmissible(0, h0) & HeaderAdmissible(1, SecondLaneHeader(h1)) & (load = 0 | loads < LOADS)
==>
var
  answered: array[lane_t] of response_t;
  issue: gather_t;
  oldest_window: gather_t;
  normalizer_free: boolean;
  stage: stage_t;
begin
  moved := false;
  answered := response[LATENCY - 1];
  stage := LATENCY - 1;
  while stage > 1 do
    response[stage] := response[stage - 1];
    stage := stage - 1;
  endwhile;
  Arbitrate(response[1]);

  write_valid := load > 0;
  if load > 0 then
    write_bank := load - 1;
    loads := loads + 1;
  else
    undefine write_bank;
  endif;

  for l: lane_t do
    Issue(l, issue);

    normalizer_free := !lane[l].normalizer;
    if lane[l].normalizer then
      lane[l].normalizer := false;
      lane[l].finished := lane[l].finished + 1;
    endif;
    Advance(l, normalizer_free);

    oldest_window := lane[l].window[LATENCY - 1];
    Respond(l, oldest_window, answered[l]);

    for a := LATENCY - 1 to 1 by -1 do
      lane[l].window[a] := lane[l].window[a - 1];
    endfor;
    lane[l].window[0] := issue;
  endfor;

  -- the watchdog counts only while a lane holds work
  if moved | !Pending() then
    stall := 0;
  elsif stall = STALL_LIMIT - 1 then
    error "no gather served and no slot moved for STALL_LIMIT cycles";
  else
    stall := stall + 1;
  endif;
  undefine moved;

  if h0 > 0 then
    Accept(0, h0);
  endif;
  if h1 > 0 then
    Accept(1, SecondLaneHeader(h1));
  endif;
end;
endruleset;
