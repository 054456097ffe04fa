-- Lane partition of the LDS, cycle by cycle, at two banks and three lanes

const
  LANES: 3;
  BANKS: 2;
  ROWS: 3;
  DWORDS: BANKS * ROWS;

  -- E3 to E7 are a fixed delay with no stall or feedback, so the model keeps
  -- MIDDLE_STAGES of those five stages and every latency is shorter by the rest
  MIDDLE_STAGES: 0;
  LOAD_LATENCY: 4 + MIDDLE_STAGES;
  PERMUTE_LATENCY: 5 + MIDDLE_STAGES;

  -- lane data: only dword 0 is stored, and only one store lane in a run
  -- writes BIT1 (the tracked write)
  ZERO: 0;
  BIT0: 1;
  BIT1: 2;
  OTHER: 3;

  EXPECTED_DEPTH: 6;

  -- 0 is the design; the Makefile checks that each flawed variant fails
  --  1 req_ready registered without the port's multi-pass flag
  --  2 an empty beat issues no pass
  --  3 store lanes served like a load, every lane on the leader's dword
  --  4 req_ready low for one cycle only after permute beat 1
  --  5 permute read pass 0 returns with beat 1's mask
  --  6 req_ready never rises after permute beat 1
  --  7 merge register not cleared after a return
  --  8 every load pass returns, no merge
  --  9 multi-pass flag counts a broadcast load as a conflict
  -- 10 multi-pass flag of a store follows the load rule
  FLAW: 0;

type
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;
  dword_t: 0..DWORDS - 1;
  count_t: 0..LANES;
  mask_t: array [lane_t] of boolean;
  value_t: ZERO..OTHER;
  data_t: array [lane_t] of value_t;
  deadline_t: 0..PERMUTE_LATENCY + 1;
  hold_t: 0..LANES + 1;
  operation_t: enum { LOAD, STORE, PERMUTE };
  return_kind_t: enum { LOAD_RETURN, PERMUTE_RETURN };

  -- lane of a beat: 0 inactive, d + 1 for dword d, DWORDS + 1 for the
  -- tracked write to dword 0
  choice_t: 0..DWORDS + 1;

  -- A load or store beat is accepted with its operation and multi-pass flag
  -- only. Its lanes are chosen as it enters its first pass, which is the
  -- first cycle that reads them, so the model never holds two beats' lanes.
  beat_t: record
    valid: boolean;
    operation: operation_t;
    multi: boolean;
    beat: 0..1;
    mask: mask_t;
    resolved: boolean;
    dword: array [lane_t] of dword_t;
    data: data_t;
    passes: count_t;
    issued: count_t;
    pending: mask_t;
    phase: 0..2;
  end;

  -- E2 and the stages after it keep returning passes only: a store or
  -- staging-write pass has done all the model needs when it enters E2
  pass_t: record
    valid: boolean;
    kind: return_kind_t;
    last: boolean;
    beat: 0..1;
    mask: mask_t;
    served: mask_t;
    data: data_t;
  end;

  expected_t: record
    kind: return_kind_t;
    beat: 0..1;
    mask: mask_t;
    data: data_t;
    deadline: deadline_t;
  end;

var
  -- lane partition
  ready: boolean;
  hold: boolean;
  e0: beat_t;
  e1: beat_t;
  saved_mask: mask_t;
  pipe: array [0..MIDDLE_STAGES] of pass_t;
  merge_served: mask_t;
  merge_data: data_t;

  -- dword 0 in its bank
  memory: value_t;

  -- checker
  reference: value_t;
  tracked_written: boolean;
  reference_saved_mask: mask_t;
  expected: array [0..EXPECTED_DEPTH - 1] of expected_t;
  expected_count: 0..EXPECTED_DEPTH;
  hold_expected: hold_t;
  low_cycles: hold_t;
  gap: 0..2;
  gap_armed: boolean;
  three_pass_released: boolean;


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


-- multi-pass flag of the port, for one pair of lanes

function pair_conflict(operation: operation_t; first: choice_t; second: choice_t): boolean;
begin
  if first = 0 | second = 0 then
    return false;
  end;
  if bank_of(dword_of(first)) != bank_of(dword_of(second)) then
    return false;
  end;
  if operation = STORE & FLAW != 10 then
    return true;
  end;
  if operation = LOAD & FLAW = 9 then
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


-- checker queue of expected returns

procedure expect_return(kind: return_kind_t; beat: 0..1; mask: mask_t; latency: deadline_t; data: data_t);
begin
  if expected_count = EXPECTED_DEPTH then
    error "checker queue too short";
  end;
  undefine expected[expected_count];
  expected[expected_count].kind := kind;
  expected[expected_count].mask := mask;
  expected[expected_count].deadline := latency;
  if kind = PERMUTE_RETURN then
    expected[expected_count].beat := beat;
  else
    expected[expected_count].data := data;
  end;
  expected_count := expected_count + 1;
end;

procedure pop_expected();
begin
  for k: 0..EXPECTED_DEPTH - 2 do
    if k + 1 < expected_count then
      expected[k] := expected[k + 1];
    end;
  end;
  expected_count := expected_count - 1;
  undefine expected[expected_count];
end;


-- The outside samples ret_* at the edge after E8 is loaded. E8 holds its
-- value until then, so the model checks the return as E8 is loaded and keeps
-- no copy of it. Deadlines count the edges left to that sampling edge.

procedure check_return(valid: boolean; arriving: pass_t; data: data_t);
begin
  for k: 0..EXPECTED_DEPTH - 1 do
    if k < expected_count then
      if expected[k].deadline > 0 then
        expected[k].deadline := expected[k].deadline - 1;
      end;
    end;
  end;

  if valid then
    if expected_count = 0 then
      error "return with no load or permute beat waiting for it";
    end;
    if expected[0].deadline != 1 then
      error "return earlier than its fixed latency";
    end;
    if arriving.kind != expected[0].kind then
      error "return of the wrong kind";
    end;
    if arriving.kind = PERMUTE_RETURN & arriving.beat != expected[0].beat then
      error "permute return with the wrong ret_beat";
    end;
    if arriving.mask != expected[0].mask then
      error "return with the wrong ret_mask";
    end;
    if arriving.kind = LOAD_RETURN & data != expected[0].data then
      error "load returns data other than the sequential value";
    end;
    pop_expected();
  elsif expected_count > 0 then
    if expected[0].deadline = 1 then
      error "return missing at its fixed latency";
    end;
  end;
end;


-- lanes of the load or store beat in E1, with the work of the reference
-- model, which sees beats in acceptance order

procedure resolve(c0: choice_t; c1: choice_t; c2: choice_t);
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

  -- req_ready fell as this beat was accepted, one edge ago
  if e1.multi & e1.passes = 1 then
    error "req_ready fell for a conflict-free beat";
  end;
  if e1.passes > 1 then
    hold_expected := e1.passes;
  end;

  undefine data;
  if e1.operation = LOAD then
    for i: lane_t do
      if e1.mask[i] then
        data[i] := read_value(e1.dword[i], reference);
      else
        data[i] := ZERO;
      end;
    end;
    expect_return(LOAD_RETURN, 0, e1.mask, LOAD_LATENCY + e1.passes - 2, data);
  else
    for i: lane_t do
      if e1.mask[i] & e1.dword[i] = 0 then
        reference := e1.data[i];
      end;
    end;
  end;
end;


-- one clock edge of the lane partition

procedure cycle(offered: boolean; offer: beat_t);
var
  accept: boolean;
  permute_second: boolean;
  leaving: boolean;
  release: boolean;
  released_three: boolean;
  issued: boolean;
  e0_moves: boolean;
  hold_next: boolean;
  leader: mask_t;
  served: mask_t;
  pending_next: mask_t;
  selected: array [bank_t] of count_t;
  bank_read: array [bank_t] of value_t;
  pass: pass_t;
  arriving: pass_t;
  behind: pass_t;
  previous: array [0..MIDDLE_STAGES] of pass_t;
  return_valid: boolean;
  return_data: data_t;
  data: data_t;
begin
  accept := offered & ready;
  permute_second := accept & offer.operation = PERMUTE & offer.beat = 1;
  if accept & three_pass_released then
    cover "load accepted as ready rises after a three-pass beat" offer.operation = LOAD;
  end;

  -- pass selection in E1
  undefine pass;
  pass.valid := false;
  issued := e1.valid;
  leaving := false;
  release := false;
  released_three := false;
  undefine pending_next;
  if e1.valid then
    if e1.operation = PERMUTE then
      if e1.beat = 0 then
        leaving := true;
      else
        switch e1.phase
        case 0:
          release := FLAW != 4 & FLAW != 6;
        case 1:
          pass.valid := true;
          pass.kind := PERMUTE_RETURN;
          pass.last := true;
          pass.beat := 0;
          pass.mask := saved_mask;
          if FLAW = 5 then
            pass.mask := e1.mask;
          end;
        case 2:
          pass.valid := true;
          pass.kind := PERMUTE_RETURN;
          pass.last := true;
          pass.beat := 1;
          pass.mask := e1.mask;
          leaving := true;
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
        pending_next[i] := e1.pending[i] & !served[i];
      end;
      leaving := forall i: lane_t do !pending_next[i] end;
      release := e1.multi & leaving;
      if e1.issued + 1 = e1.passes & !leaving then
        error "beat needs more passes than its busiest bank";
      end;
      if leaving & e1.issued + 1 != e1.passes then
        error "beat leaves E1 before its busiest bank is done";
      end;
      released_three := leaving & e1.passes = LANES;
      cover "three-pass load issues its last pass" e1.operation = LOAD & released_three;

      -- bank access: each bank takes its lowest served lane
      for b: bank_t do
        selected[b] := LANES;
        for i: lane_t do
          if served[i] & selected[b] = LANES then
            if bank_of(e1.dword[i]) = b then
              selected[b] := i;
            end;
          end;
        end;
      end;
      for i: lane_t do
        if served[i] & selected[bank_of(e1.dword[i])] != i then
          if e1.operation = STORE then
            error "store pass serves two lanes in one bank";
          end;
          if e1.dword[i] != e1.dword[selected[bank_of(e1.dword[i])]] then
            error "load pass serves two dwords in one bank";
          end;
        end;
      end;
      undefine bank_read;
      for b: bank_t do
        if selected[b] != LANES then
          bank_read[b] := read_value(e1.dword[selected[b]], memory);
        end;
      end;
      if e1.operation = STORE then
        for b: bank_t do
          if selected[b] != LANES then
            if e1.dword[selected[b]] = 0 then
              memory := e1.data[selected[b]];
            end;
          end;
        end;
      else
        pass.valid := true;
        pass.kind := LOAD_RETURN;
        pass.last := leaving | FLAW = 8;
        pass.mask := e1.mask;
        pass.served := served;
        for i: lane_t do
          if served[i] then
            pass.data[i] := bank_read[bank_of(e1.dword[i])];
          end;
        end;
        if FLAW = 2 & !(exists i: lane_t do e1.pending[i] end) then
          undefine pass;
          pass.valid := false;
        end;
      end;
    end;
  end;

  -- return merge into E8
  arriving := pipe[MIDDLE_STAGES];
  return_valid := false;
  undefine return_data;
  if arriving.valid then
    if arriving.kind = PERMUTE_RETURN then
      if exists i: lane_t do merge_served[i] end then
        error "permute return inside a load's merge";
      end;
      return_valid := true;
      behind := pass;
      for k: 0..MIDDLE_STAGES do
        if k + 1 = MIDDLE_STAGES then
          behind := pipe[k];
        end;
      end;
      cover "back-to-back permute returns" arriving.beat = 0 & behind.valid & behind.kind = PERMUTE_RETURN;
    else
      for i: lane_t do
        if arriving.served[i] then
          if merge_served[i] then
            error "lane served twice";
          end;
          merge_served[i] := true;
          merge_data[i] := arriving.data[i];
        end;
      end;
      if arriving.last then
        return_valid := true;
        for i: lane_t do
          if merge_served[i] then
            return_data[i] := merge_data[i];
          elsif arriving.mask[i] then
            error "load returns before an active lane was served";
          else
            return_data[i] := ZERO;
          end;
        end;
        cover "empty load returns" active_count(arriving.mask) = 0;
        cover "two-pass load merged" active_count(arriving.mask) = LANES & !arriving.served[0] & return_data[0] != OTHER;
        if FLAW != 7 then
          for i: lane_t do
            merge_served[i] := false;
          end;
          undefine merge_data;
        end;
      end;
    end;
  end;
  check_return(return_valid, arriving, return_data);

  -- return pipeline, E2 first
  previous := pipe;
  for k: 0..MIDDLE_STAGES do
    if k > 0 then
      pipe[k] := previous[k - 1];
    end;
  end;
  pipe[0] := pass;

  -- permute beat 0 is saved as its pass issues
  if e1.valid & e1.operation = PERMUTE & e1.beat = 0 then
    saved_mask := e1.mask;
  end;

  -- E1 holds its beat until the last pass, then takes E0
  e0_moves := false;
  if e1.valid & !leaving then
    if e1.operation = PERMUTE then
      e1.phase := e1.phase + 1;
    else
      e1.issued := e1.issued + 1;
      for i: lane_t do
        e1.pending[i] := pending_next[i];
        if !pending_next[i] then
          undefine e1.dword[i];
          undefine e1.data[i];
        end;
      end;
    end;
    if e0.valid then
      error "beat in E0 waits behind another beat";
    end;
  else
    undefine e1;
    e1.valid := false;
    if e0.valid then
      e0_moves := true;
      if FLAW = 4 then
        release := e0.operation = PERMUTE & e0.beat = 1;
      end;
      e1 := e0;
      e1.phase := 0;

      -- permute beats reach the reference as they enter E1, in the same
      -- order as loads and stores
      if e0.operation = PERMUTE then
        e1.resolved := true;
        if e0.beat = 0 then
          reference_saved_mask := e0.mask;
        else
          undefine data;
          expect_return(PERMUTE_RETURN, 0, reference_saved_mask, PERMUTE_LATENCY - 1, data);
          expect_return(PERMUTE_RETURN, 1, e0.mask, PERMUTE_LATENCY, data);
        end;
      end;
    end;
  end;

  -- E0 request register
  if accept then
    e0 := offer;
  elsif e0_moves then
    undefine e0;
    e0.valid := false;
  end;

  -- req_ready register
  if FLAW = 1 then
    hold_next := (e0_moves & e1.multi) | permute_second | (hold & !release);
  else
    hold_next := (accept & offer.multi) | permute_second | (hold & !release);
  end;

  -- link checks
  if ready & hold_next then
    if !(accept & (offer.multi | permute_second)) then
      error "req_ready fell without a beat that holds it";
    end;
  end;
  if hold_next then
    if low_cycles = LANES + 1 then
      error "req_ready stays low";
    end;
    low_cycles := low_cycles + 1;
  else
    low_cycles := 0;
  end;

  -- Exact rule. A multi-pass beat holds the link for at least two edges and
  -- learns its pass count as it enters E1. The flawed variants change the
  -- rule on purpose, so only its consequences are checked for them.
  if hold_expected > 0 then
    hold_expected := hold_expected - 1;
  end;
  if accept & offer.multi then
    hold_expected := 2;
  end;
  if permute_second then
    hold_expected := 2;
  end;
  if FLAW = 0 & hold_next = (hold_expected = 0) then
    error "req_ready differs from the link rule";
  end;

  -- bubble while the source waits
  if issued then
    gap := 0;
    gap_armed := true;
  elsif !offered then
    gap := 0;
    gap_armed := false;
  elsif gap_armed then
    if gap = 2 then
      error "bubble of more than two cycles";
    end;
    gap := gap + 1;
    cover "bubble of two cycles" gap = 2;
  end;
  three_pass_released := released_three;

  ready := !hold_next;
  hold := hold_next;
end;


-- the first cycle after the lane's reset

startstate "reset"
begin
  ready := false;
  hold := false;
  undefine e0;
  e0.valid := false;
  undefine e1;
  e1.valid := false;
  for i: lane_t do
    saved_mask[i] := false;
    reference_saved_mask[i] := false;
    merge_served[i] := false;
  end;
  undefine merge_data;
  for k: 0..MIDDLE_STAGES do
    undefine pipe[k];
    pipe[k].valid := false;
  end;
  memory := BIT0;
  reference := BIT0;
  tracked_written := false;
  undefine expected;
  expected_count := 0;
  hold_expected := 1;
  low_cycles := 1;
  gap := 0;
  gap_armed := false;
  three_pass_released := false;
end;


-- clock edges: the source is idle, refused, or offers a beat

rule "idle"
  !(e1.valid & !e1.resolved)
==>
var offer: beat_t;
begin
  undefine offer;
  cycle(false, offer);
end;

rule "refused"
  !ready & !(e1.valid & !e1.resolved)
==>
var offer: beat_t;
begin
  undefine offer;
  cycle(true, offer);
end;

ruleset operation: operation_t; multi: boolean do
  rule "load or store"
    ready & operation != PERMUTE & !(e1.valid & !e1.resolved)
  ==>
  var offer: beat_t;
  begin
    undefine offer;
    offer.valid := true;
    offer.operation := operation;
    offer.multi := multi;
    offer.resolved := false;
    cycle(true, offer);
  end;
end;

-- permute data is not modelled, so a permute beat has all lanes or none
ruleset beat: 0..1; active: boolean do
  rule "permute"
    ready & !(e1.valid & !e1.resolved)
  ==>
  var offer: beat_t;
  begin
    undefine offer;
    offer.valid := true;
    offer.operation := PERMUTE;
    offer.multi := false;
    offer.beat := beat;
    for i: lane_t do
      offer.mask[i] := active;
    end;
    cycle(true, offer);
  end;
end;

-- lanes of the beat that has just entered E1, consistent with the flag
-- computed from them at the port
ruleset c0: choice_t; c1: choice_t; c2: choice_t do
  rule "lanes"
    e1.valid & !e1.resolved
    & canonical(c0, 0, 0) & canonical(c1, c0, 0) & canonical(c2, c0, c1)
    & port_multi(e1.operation, c0, c1, c2) = e1.multi
    & (tracked_lanes(c0, c1, c2) = 0 | (e1.operation = STORE & !tracked_written & tracked_lanes(c0, c1, c2) = 1))
  ==>
  begin
    resolve(c0, c1, c2);
  end;
end;


-- cases that must be reached

cover "three-pass store in E1"
  e1.valid & e1.resolved & e1.operation = STORE & active_count(e1.pending) = LANES;

cover "same-dword store lanes, tracked write below"
  e1.valid & e1.resolved & e1.operation = STORE & e1.pending[0] & e1.pending[2]
  & e1.dword[0] = 0 & e1.dword[2] = 0 & e1.data[0] = BIT1;

cover "broadcast load pass"
  pipe[0].valid & pipe[0].kind = LOAD_RETURN
  & forall i: lane_t do pipe[0].served[i] & pipe[0].data[i] = BIT1 end;


liveness "pipeline drains"
  ready & !e0.valid & !e1.valid & expected_count = 0;
