-- LDS request beats, bank passes and returns as messages, at two banks and
-- three lanes

const
  LANES: 3;
  BANKS: 2;
  ROWS: 3;
  DWORDS: BANKS * ROWS;

  -- ret_tag is the acceptance count modulo TAGS
  TAGS: 2;

  -- pass data in flight from the banks to the lane's return combine
  CHANNEL: 1;

  -- lane data: only dword 0 is stored, and only one store lane in a run
  -- writes BIT1 (the tracked write)
  ZERO: 0;
  BIT0: 1;
  BIT1: 2;
  OTHER: 3;

  EXPECTED_DEPTH: 6;

  -- 0 is the design; the Makefile checks that each flawed variant fails
  --  2 an empty beat issues no pass
  --  3 store lanes served like a load, every lane on the leader's dword
  --  5 permute read pass 0 returns with beat 1's tag and mask
  --  6 req_ready never rises after permute beat 1
  --  7 merge register not cleared after a return
  --  8 every load pass returns, no merge
  FLAW: 0;

type
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;
  dword_t: 0..DWORDS - 1;
  count_t: 0..LANES;
  tag_t: 0..TAGS - 1;
  mask_t: array [lane_t] of boolean;
  value_t: ZERO..OTHER;
  data_t: array [lane_t] of value_t;
  operation_t: enum { LOAD, STORE, PERMUTE };
  pass_kind_t: enum { LOAD_PASS, STORE_PASS, STAGE_WRITE, STAGE_READ };
  return_kind_t: enum { LOAD_RETURN, PERMUTE_RETURN };

  -- lane of a beat: 0 inactive, d + 1 for dword d, DWORDS + 1 for the
  -- tracked write to dword 0
  choice_t: 0..DWORDS + 1;

  -- A load or store beat is accepted with its operation and multi-pass flag
  -- only, and its lanes are chosen before its first pass.
  beat_t: record
    valid: boolean;
    operation: operation_t;
    multi: boolean;
    beat: 0..1;
    tag: tag_t;
    mask: mask_t;
    resolved: boolean;
    dword: array [lane_t] of dword_t;
    data: data_t;
    passes: count_t;
    issued: count_t;
    pending: mask_t;
    phase: 0..2;
  end;

  -- lane to banks
  pass_message_t: record
    kind: pass_kind_t;
    tag: tag_t;
    last: boolean;
    beat: 0..1;
    mask: mask_t;
    served: mask_t;
    dword: array [lane_t] of dword_t;
    data: data_t;
  end;

  -- banks to the lane's return combine
  data_message_t: record
    kind: return_kind_t;
    tag: tag_t;
    last: boolean;
    beat: 0..1;
    mask: mask_t;
    served: mask_t;
    data: data_t;
  end;

  expected_t: record
    kind: return_kind_t;
    tag: tag_t;
    beat: 0..1;
    mask: mask_t;
    data: data_t;
  end;

var
  -- lane partition
  ready: boolean;
  next_tag: tag_t;
  e0: beat_t;
  e1: beat_t;
  saved_tag: tag_t;
  saved_mask: mask_t;
  merge_open: boolean;
  merge_tag: tag_t;
  merge_served: mask_t;
  merge_data: data_t;

  -- pass data in flight from the banks to the lane
  to_lane: array [0..CHANNEL - 1] of data_message_t;
  to_lane_count: 0..CHANNEL;

  -- dword 0 in its bank
  memory: value_t;

  -- checker
  reference: value_t;
  tracked_written: boolean;
  reference_saved_tag: tag_t;
  reference_saved_mask: mask_t;
  expected: array [0..EXPECTED_DEPTH - 1] of expected_t;
  expected_count: 0..EXPECTED_DEPTH;


-- helpers

function bank_of(d: dword_t): bank_t;
begin
  return d % BANKS;
end;

function dword_of(choice: choice_t): dword_t;
begin
  if choice = DWORDS + 1 then
    return 0;
  end;
  return choice - 1;
end;

function read_value(d: dword_t; stored: value_t): value_t;
begin
  if d = 0 then
    return stored;
  end;
  return OTHER;
end;

function active_count(mask: mask_t): count_t;
var count: count_t;
begin
  count := 0;
  for i: lane_t do
    if mask[i] then
      count := count + 1;
    end;
  end;
  return count;
end;


-- reference pass count: the busiest bank, counting dwords for a load and
-- lanes for a store; an empty beat still takes one pass

function passes_needed(beat: beat_t): count_t;
var
  most: count_t;
  count: count_t;
  first: boolean;
begin
  most := 0;
  for b: bank_t do
    count := 0;
    for i: lane_t do
      if beat.mask[i] & bank_of(beat.dword[i]) = b then
        first := true;
        if beat.operation = LOAD then
          for j: lane_t do
            if j < i & beat.mask[j] & beat.dword[j] = beat.dword[i] then
              first := false;
            end;
          end;
        end;
        if first then
          count := count + 1;
        end;
      end;
    end;
    if count > most then
      most := count;
    end;
  end;
  if most = 0 then
    return 1;
  end;
  return most;
end;


-- multi-pass flag of the port

function pair_conflict(operation: operation_t; first: choice_t; second: choice_t): boolean;
begin
  if first = 0 | second = 0 then
    return false;
  end;
  if bank_of(dword_of(first)) != bank_of(dword_of(second)) then
    return false;
  end;
  if operation = STORE then
    return true;
  end;
  return dword_of(first) != dword_of(second);
end;

function port_multi(operation: operation_t; c0: choice_t; c1: choice_t; c2: choice_t): boolean;
begin
  return pair_conflict(operation, c0, c1) | pair_conflict(operation, c0, c2) | pair_conflict(operation, c1, c2);
end;


-- The untracked dwords of one bank are interchangeable within a beat, so
-- lane choices are canonical: a beat uses an untracked dword only after the
-- one a row below it in the same bank.

function canonical(choice: choice_t; first: choice_t; second: choice_t): boolean;
begin
  return choice < BANKS + 2 | choice = DWORDS + 1 | first = choice - BANKS | second = choice - BANKS;
end;

function tracked_lanes(c0: choice_t; c1: choice_t; c2: choice_t): count_t;
var count: count_t;
begin
  count := 0;
  if c0 = DWORDS + 1 then count := count + 1; end;
  if c1 = DWORDS + 1 then count := count + 1; end;
  if c2 = DWORDS + 1 then count := count + 1; end;
  return count;
end;


function returns_data(beat: beat_t): boolean;
begin
  if beat.operation = PERMUTE then
    return beat.beat = 1 & beat.phase > 0;
  end;
  return beat.operation = LOAD;
end;


-- checker queue of expected returns

procedure expect_return(kind: return_kind_t; tag: tag_t; beat: 0..1; mask: mask_t; data: data_t);
begin
  if expected_count = EXPECTED_DEPTH then
    error "checker queue too short";
  end;
  undefine expected[expected_count];
  expected[expected_count].kind := kind;
  expected[expected_count].tag := tag;
  expected[expected_count].mask := mask;
  if kind = PERMUTE_RETURN then
    expected[expected_count].beat := beat;
  else
    expected[expected_count].data := data;
  end;
  expected_count := expected_count + 1;
end;

-- a return leaves the lane: the outside takes it without back-pressure
procedure deliver(kind: return_kind_t; tag: tag_t; beat: 0..1; mask: mask_t; data: data_t);
begin
  if expected_count = 0 then
    error "return with no load or permute beat waiting for it";
  end;
  if kind != expected[0].kind then
    error "return of the wrong kind";
  end;
  if tag != expected[0].tag then
    error "return out of acceptance order";
  end;
  if kind = PERMUTE_RETURN & beat != expected[0].beat then
    error "permute return with the wrong ret_beat";
  end;
  if mask != expected[0].mask then
    error "return with the wrong ret_mask";
  end;
  if kind = LOAD_RETURN & data != expected[0].data then
    error "load returns data other than the sequential value";
  end;

  for k: 0..EXPECTED_DEPTH - 2 do
    if k + 1 < expected_count then
      expected[k] := expected[k + 1];
    end;
  end;
  expected_count := expected_count - 1;
  undefine expected[expected_count];
end;


-- the first state after reset

startstate "reset"
begin
  ready := true;
  next_tag := 0;
  undefine e0;
  e0.valid := false;
  undefine e1;
  e1.valid := false;
  saved_tag := 0;
  reference_saved_tag := 0;
  for i: lane_t do
    saved_mask[i] := false;
    reference_saved_mask[i] := false;
    merge_served[i] := false;
  end;
  merge_open := false;
  undefine merge_tag;
  undefine merge_data;
  undefine to_lane;
  to_lane_count := 0;
  memory := BIT0;
  reference := BIT0;
  tracked_written := false;
  undefine expected;
  expected_count := 0;
end;


-- Request link. Without a clock the lane can fall behind the source, so here
-- a beat also waits for E0 to be free; the pipeline model shows that E0 is
-- always free when req_ready is high.

ruleset operation: operation_t; multi: boolean do
  rule "request load or store"
    ready & !e0.valid & operation != PERMUTE
  ==>
  begin
    undefine e0;
    e0.valid := true;
    e0.operation := operation;
    e0.multi := multi;
    e0.resolved := false;
    e0.tag := next_tag;
    next_tag := (next_tag + 1) % TAGS;
    if multi then
      ready := false;
    end;
  end;
end;

-- permute data is not modelled, so a permute beat has all lanes or none
ruleset beat: 0..1; active: boolean do
  rule "request permute"
    ready & !e0.valid
  ==>
  begin
    undefine e0;
    e0.valid := true;
    e0.operation := PERMUTE;
    e0.multi := false;
    e0.beat := beat;
    e0.tag := next_tag;
    next_tag := (next_tag + 1) % TAGS;
    for i: lane_t do
      e0.mask[i] := active;
    end;
    if beat = 1 then
      ready := false;
    end;
  end;
end;


-- E0 to E1; permute beats reach the reference here, loads and stores as
-- their lanes are chosen, which keeps acceptance order

rule "request to address register"
  e0.valid & !e1.valid
==>
var data: data_t;
begin
  e1 := e0;
  e1.phase := 0;
  undefine e0;
  e0.valid := false;

  if e1.operation = PERMUTE then
    e1.resolved := true;
    if e1.beat = 0 then
      reference_saved_tag := e1.tag;
      reference_saved_mask := e1.mask;
    else
      undefine data;
      expect_return(PERMUTE_RETURN, reference_saved_tag, 0, reference_saved_mask, data);
      expect_return(PERMUTE_RETURN, e1.tag, 1, e1.mask, data);
    end;
  end;
end;

ruleset c0: choice_t; c1: choice_t; c2: choice_t do
  rule "lanes"
    e1.valid & !e1.resolved
    & canonical(c0, 0, 0) & canonical(c1, c0, 0) & canonical(c2, c0, c1)
    & port_multi(e1.operation, c0, c1, c2) = e1.multi
    & (tracked_lanes(c0, c1, c2) = 0 | (e1.operation = STORE & !tracked_written & tracked_lanes(c0, c1, c2) = 1))
  ==>
  var
    choice: array [lane_t] of choice_t;
    data: data_t;
  begin
    choice[0] := c0;
    choice[1] := c1;
    choice[2] := c2;
    e1.resolved := true;
    for i: lane_t do
      e1.mask[i] := choice[i] != 0;
      if choice[i] != 0 then
        e1.dword[i] := dword_of(choice[i]);
        if e1.operation = STORE & e1.dword[i] = 0 then
          e1.data[i] := BIT0;
          if choice[i] = DWORDS + 1 then
            e1.data[i] := BIT1;
            tracked_written := true;
          end;
        end;
      end;
    end;
    e1.pending := e1.mask;
    e1.passes := passes_needed(e1);
    e1.issued := 0;

    undefine data;
    if e1.operation = LOAD then
      for i: lane_t do
        if e1.mask[i] then
          data[i] := read_value(e1.dword[i], reference);
        else
          data[i] := ZERO;
        end;
      end;
      expect_return(LOAD_RETURN, e1.tag, 0, e1.mask, data);
    else
      for i: lane_t do
        if e1.mask[i] & e1.dword[i] = 0 then
          reference := e1.data[i];
        end;
      end;
    end;
  end;
end;


-- Banks: each bank serves its lowest served lane. Passes reach the banks in
-- the order they leave E1, so the model hands a pass to the banks as it is
-- sent.

procedure banks(message: pass_message_t);
var
  reply: data_message_t;
  selected: array [bank_t] of count_t;
  bank_read: array [bank_t] of value_t;
begin
  undefine reply;
  reply.tag := message.tag;
  reply.mask := message.mask;
  switch message.kind
  case STAGE_WRITE:
    return;
  case STAGE_READ:
    reply.kind := PERMUTE_RETURN;
    reply.beat := message.beat;
    reply.last := true;
  else
    for b: bank_t do
      selected[b] := LANES;
      for i: lane_t do
        if message.served[i] & selected[b] = LANES then
          if bank_of(message.dword[i]) = b then
            selected[b] := i;
          end;
        end;
      end;
    end;
    for i: lane_t do
      if message.served[i] & selected[bank_of(message.dword[i])] != i then
        if message.kind = STORE_PASS then
          error "store pass serves two lanes in one bank";
        end;
        if message.dword[i] != message.dword[selected[bank_of(message.dword[i])]] then
          error "load pass serves two dwords in one bank";
        end;
      end;
    end;
    if message.kind = STORE_PASS then
      for b: bank_t do
        if selected[b] != LANES then
          if message.dword[selected[b]] = 0 then
            memory := message.data[selected[b]];
          end;
        end;
      end;
      return;
    end;
    undefine bank_read;
    for b: bank_t do
      if selected[b] != LANES then
        bank_read[b] := read_value(message.dword[selected[b]], memory);
      end;
    end;
    reply.kind := LOAD_RETURN;
    reply.last := message.last;
    reply.served := message.served;
    for i: lane_t do
      if message.served[i] then
        reply.data[i] := bank_read[bank_of(message.dword[i])];
      end;
    end;
  end;

  to_lane[to_lane_count] := reply;
  to_lane_count := to_lane_count + 1;
end;


-- one pass from E1 to the banks

rule "pass"
  e1.valid & e1.resolved & (to_lane_count < CHANNEL | !returns_data(e1))
==>
var
  message: pass_message_t;
  leader: mask_t;
  served: mask_t;
  leaving: boolean;
begin
  undefine message;
  message.tag := e1.tag;
  message.mask := e1.mask;
  leaving := true;

  if e1.operation = PERMUTE then
    if e1.beat = 0 then
      message.kind := STAGE_WRITE;
      saved_tag := e1.tag;
      saved_mask := e1.mask;
    else
      switch e1.phase
      case 0:
        message.kind := STAGE_WRITE;
        leaving := false;
        if FLAW != 6 then
          ready := true;
        end;
      case 1:
        message.kind := STAGE_READ;
        message.beat := 0;
        message.tag := saved_tag;
        message.mask := saved_mask;
        if FLAW = 5 then
          message.tag := e1.tag;
          message.mask := e1.mask;
        end;
        leaving := false;
      case 2:
        message.kind := STAGE_READ;
        message.beat := 1;
      end;
      if !leaving then
        e1.phase := e1.phase + 1;
      end;
    end;
  else
    for i: lane_t do
      leader[i] := e1.pending[i];
      for j: lane_t do
        if j < i & e1.pending[j] & e1.pending[i] then
          if bank_of(e1.dword[j]) = bank_of(e1.dword[i]) then
            leader[i] := false;
          end;
        end;
      end;
    end;
    for i: lane_t do
      served[i] := false;
      if e1.operation = STORE & FLAW != 3 then
        served[i] := leader[i];
      elsif e1.pending[i] then
        for j: lane_t do
          if j <= i & leader[j] then
            if e1.dword[j] = e1.dword[i] then
              served[i] := true;
            end;
          end;
        end;
      end;
    end;

    message.served := served;
    for i: lane_t do
      if served[i] then
        message.dword[i] := e1.dword[i];
        if e1.operation = STORE & e1.dword[i] = 0 then
          message.data[i] := e1.data[i];
        end;
      end;
    end;
    if e1.operation = STORE then
      message.kind := STORE_PASS;
    else
      message.kind := LOAD_PASS;
    end;

    for i: lane_t do
      e1.pending[i] := e1.pending[i] & !served[i];
      if !e1.pending[i] then
        undefine e1.dword[i];
        undefine e1.data[i];
      end;
    end;
    leaving := forall i: lane_t do !e1.pending[i] end;
    message.last := leaving | FLAW = 8;
    e1.issued := e1.issued + 1;
    if e1.issued = e1.passes & !leaving then
      error "beat needs more passes than its busiest bank";
    end;
    if leaving & e1.issued != e1.passes then
      error "beat leaves E1 before its busiest bank is done";
    end;
    if leaving & e1.multi then
      ready := true;
    end;
    cover "three-pass load issues its last pass" e1.operation = LOAD & leaving & e1.passes = LANES;

    if FLAW = 2 & e1.passes = 1 & active_count(e1.mask) = 0 then
      undefine e1;
      e1.valid := false;
      return;
    end;
  end;

  banks(message);
  if leaving then
    undefine e1;
    e1.valid := false;
  end;
end;


-- return combine: merges the passes of a load and sends one return

rule "return combine"
  to_lane_count > 0
==>
var
  message: data_message_t;
  data: data_t;
begin
  message := to_lane[0];
  for k: 0..CHANNEL - 1 do
    if k + 1 < to_lane_count then
      to_lane[k] := to_lane[k + 1];
    end;
  end;
  to_lane_count := to_lane_count - 1;
  undefine to_lane[to_lane_count];

  undefine data;
  if message.kind = PERMUTE_RETURN then
    if merge_open then
      error "permute data inside a load's merge";
    end;
    deliver(PERMUTE_RETURN, message.tag, message.beat, message.mask, data);
    return;
  end;

  if merge_open & merge_tag != message.tag then
    error "pass data of another beat inside a merge";
  end;
  merge_open := true;
  merge_tag := message.tag;
  for i: lane_t do
    if message.served[i] then
      if merge_served[i] then
        error "lane served twice";
      end;
      merge_served[i] := true;
      merge_data[i] := message.data[i];
    end;
  end;
  if !message.last then
    return;
  end;

  for i: lane_t do
    if merge_served[i] then
      data[i] := merge_data[i];
    elsif message.mask[i] then
      error "load returns before an active lane was served";
    else
      data[i] := ZERO;
    end;
  end;
  cover "empty load returns" active_count(message.mask) = 0;
  cover "merged load returns" active_count(message.mask) = LANES & !message.served[0];
  deliver(LOAD_RETURN, message.tag, 0, message.mask, data);

  if FLAW != 7 then
    merge_open := false;
    undefine merge_tag;
    for i: lane_t do
      merge_served[i] := false;
    end;
    undefine merge_data;
  end;
end;


-- Deadlock. Without new requests every rule shortens the work left, so the
-- lane always drains; a stuck state is caught by the verifier, and a drained
-- lane must owe no return and must have req_ready high.

invariant "a return is owed after everything drained"
  (!e0.valid & !e1.valid & to_lane_count = 0 & !merge_open) -> expected_count = 0;

invariant "req_ready low after everything drained"
  (!e0.valid & !e1.valid & to_lane_count = 0 & !merge_open) -> ready;


-- cases that must be reached

cover "three-pass store in E1"
  e1.valid & e1.resolved & e1.operation = STORE & active_count(e1.pending) = LANES;

cover "same-dword store lanes, tracked write below"
  e1.valid & e1.resolved & e1.operation = STORE & e1.pending[0] & e1.pending[2]
  & e1.dword[0] = 0 & e1.dword[2] = 0 & e1.data[0] = BIT1;

cover "broadcast load data"
  to_lane_count > 0 & to_lane[0].kind = LOAD_RETURN
  & forall i: lane_t do to_lane[0].served[i] & to_lane[0].data[i] = BIT1 end;

cover "pass of a beat sent while the last beat's data is in flight"
  to_lane_count > 0 & e1.valid & e1.resolved & e1.operation = LOAD & to_lane[0].tag != e1.tag;

cover "lone permute beat 1"
  e1.valid & e1.operation = PERMUTE & e1.beat = 1 & e1.phase = 0 & saved_tag != (e1.tag + TAGS - 1) % TAGS;
