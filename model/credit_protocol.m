const
  -- set to true by run_models.sh for the ECO revision, which has no end markers
  ECO: false;
  EXPERTS: 2;
  KEY_DEPTH: 2;
  TOKENS: 3;
  PASSES: 4;
  BEATS: EXPERTS * KEY_DEPTH;

type
  expert_t: 0..EXPERTS - 1;
  count_t: 0..KEY_DEPTH;
  token_t: 0..TOKENS - 1;
  pass_t: 0..PASSES - 1;
  distance_t: 0..PASSES - 1;
  key_t: 0..4 * TOKENS;
  stream_t: enum { ROWS, MARKER, DONE };
  mask_t: array [expert_t] of boolean;

  -- pass and stray are bookkeeping for the checks, not wires
  beat_t: record
    expert: expert_t;
    token: token_t;
    last: boolean;
    pass: pass_t;
    stray: boolean;
  end;

  entry_t: record
    token: token_t;
    last: boolean;
    pass: pass_t;
  end;

  queue_t: record
    count: count_t;
    entry: array [0..KEY_DEPTH - 1] of entry_t;
  end;

  pending_t: record
    valid: boolean;
    mask: mask_t;
    pass: pass_t;
  end;

  sender_t: record
    credits: count_t;
    pass: pass_t;
    started: boolean;
    last: token_t;
  end;

var
  -- network interface and host
  sender: array [expert_t] of sender_t;
  plan: array [pass_t] of mask_t;
  plan_next: pass_t;
  seen_end: pass_t;
  stray_left: boolean;
  resettable: boolean;

  -- wires and channels
  channel: array [0..BEATS - 1] of beat_t;
  channel_count: 0..BEATS;
  credit_wire: array [expert_t] of count_t;
  sum_end_wire: 0..3;

  -- core
  queue: array [expert_t] of queue_t;
  stream: array [expert_t] of stream_t;
  order_valid: array [expert_t] of boolean;
  order_token: array [expert_t] of token_t;
  initial: array [expert_t] of count_t;
  owed: array [expert_t] of count_t;
  active: mask_t;
  pending: pending_t;
  current: pass_t;
  between: boolean;

  -- merge history within the current pass
  popped: boolean;
  popped_token: token_t;
  popped_expert: expert_t;
  closed: boolean;
  closed_token: token_t;
  end_sent: boolean;

function distance(later: pass_t; earlier: pass_t): distance_t;
begin
  return (later + PASSES - earlier) % PASSES;
end;

function next_pass(p: pass_t): pass_t;
begin
  return (p + 1) % PASSES;
end;

function in_channel(e: expert_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..BEATS - 1 do
    if i < channel_count then
      if channel[i].expert = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function stored_ends(e: expert_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..KEY_DEPTH - 1 do
    if i < queue[e].count then
      if queue[e].entry[i].last then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function present(e: expert_t): boolean;
begin
  return stream[e] != ROWS | queue[e].count > 0;
end;

function key(e: expert_t): key_t;
begin
  switch stream[e]
  case ROWS:
    return queue[e].entry[0].token;
  case MARKER:
    return TOKENS;
  case DONE:
    if queue[e].count > 0 then
      return 2 * TOKENS + queue[e].entry[0].token;
    end;
    return 3 * TOKENS;
  end;
end;

function all_present(): boolean;
begin
  for e: expert_t do
    if active[e] & !present(e) then
      return false;
    end;
  end;
  return true;
end;

function any_active(): boolean;
begin
  for e: expert_t do
    if active[e] then
      return true;
    end;
  end;
  return false;
end;

function planned(p: pass_t): boolean;
begin
  return distance(p, next_pass(seen_end)) < distance(plan_next, next_pass(seen_end));
end;

-- true while a row of pass p with this token could still reach expert e's queue
function may_still_come(e: expert_t; p: pass_t; t: token_t): boolean;
begin
  for i: 0..KEY_DEPTH - 1 do
    if i < queue[e].count then
      if queue[e].entry[i].pass = p & queue[e].entry[i].token = t then
        return true;
      end;
    end;
  end;
  for i: 0..BEATS - 1 do
    if i < channel_count then
      if channel[i].expert = e & !channel[i].stray & channel[i].pass = p & channel[i].token = t then
        return true;
      end;
    end;
  end;
  if sender[e].pass = p & planned(p) then
    if plan[p][e] & (!sender[e].started | sender[e].last < t) then
      return true;
    end;
  end;
  return false;
end;

function rows_left(p: pass_t): boolean;
begin
  for e: expert_t do
    for i: 0..KEY_DEPTH - 1 do
      if i < queue[e].count then
        if queue[e].entry[i].pass = p then
          return true;
        end;
      end;
    end;
    if sender[e].pass = p & (!planned(p) | plan[p][e]) then
      return true;
    end;
  end;
  for i: 0..BEATS - 1 do
    if i < channel_count then
      if !channel[i].stray & channel[i].pass = p then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_history();
begin
  popped := false;
  undefine popped_token;
  undefine popped_expert;
  closed := false;
  undefine closed_token;
  end_sent := false;
end;

procedure reset_all();
begin
  for e: expert_t do
    sender[e].credits := 0;
    sender[e].pass := 0;
    sender[e].started := false;
    undefine sender[e].last;
    credit_wire[e] := 0;
    queue[e].count := 0;
    undefine queue[e].entry;
    stream[e] := ROWS;
    order_valid[e] := false;
    undefine order_token[e];
    initial[e] := KEY_DEPTH;
    owed[e] := 0;
    active[e] := false;
  end;
  undefine plan;
  plan_next := 0;
  seen_end := PASSES - 1;
  stray_left := true;
  undefine channel;
  channel_count := 0;
  sum_end_wire := 0;
  pending.valid := false;
  undefine pending.mask;
  undefine pending.pass;
  current := 0;
  between := true;
  clear_history();
end;

-- start states

ruleset may_reset: boolean do
  startstate "core released from reset"
  begin
    reset_all();
    resettable := may_reset;
  end;
end;

rule "core reset"
  resettable
==>
begin
  reset_all();
end;

-- host writes the mask of the next planned pass

ruleset m0: boolean do
ruleset m1: boolean do
  rule "write mask"
    (m0 | m1)
    & !pending.valid
    & distance(plan_next, next_pass(seen_end)) <= 1
  ==>
  begin
    plan[plan_next][0] := m0;
    plan[plan_next][1] := m1;
    pending.valid := true;
    pending.mask := plan[plan_next];
    pending.pass := plan_next;
    plan_next := next_pass(plan_next);
  end;
end;
end;

-- a zero mask parks the core until the real mask of the same pass is written
rule "write zero mask while between passes"
  between & !pending.valid & plan_next = current
  & distance(plan_next, next_pass(seen_end)) <= 1
==>
begin
  pending.valid := true;
  for e: expert_t do
    pending.mask[e] := false;
  end;
  pending.pass := current;
end;

-- network interface

ruleset e: expert_t do
ruleset t: token_t do
ruleset last: boolean do
  rule "send row"
    sender[e].credits > 0
    & planned(sender[e].pass)
    & plan[sender[e].pass][e]
    & distance(sender[e].pass, next_pass(seen_end)) <= 1
    & (!sender[e].started | sender[e].last < t)
    & (last | t < TOKENS - 1)
  ==>
  begin
    sender[e].credits := sender[e].credits - 1;
    channel[channel_count].expert := e;
    channel[channel_count].token := t;
    channel[channel_count].last := last;
    channel[channel_count].pass := sender[e].pass;
    channel[channel_count].stray := false;
    channel_count := channel_count + 1;
    if last then
      sender[e].pass := next_pass(sender[e].pass);
      sender[e].started := false;
      undefine sender[e].last;
    else
      sender[e].started := true;
      sender[e].last := t;
    end;
  end;
end;
end;
end;

ruleset e: expert_t do
  rule "send a repeated token"
    stray_left & sender[e].credits > 0 & sender[e].started
  ==>
  begin
    stray_left := false;
    sender[e].credits := sender[e].credits - 1;
    channel[channel_count].expert := e;
    channel[channel_count].token := sender[e].last;
    channel[channel_count].last := false;
    channel[channel_count].pass := sender[e].pass;
    channel[channel_count].stray := true;
    channel_count := channel_count + 1;
  end;

  rule "skip pass"
    planned(sender[e].pass)
    & !plan[sender[e].pass][e]
    & distance(sender[e].pass, next_pass(seen_end)) <= 1
  ==>
  begin
    sender[e].pass := next_pass(sender[e].pass);
  end;

  rule "take credit"
    credit_wire[e] > 0
  ==>
  begin
    assert sender[e].credits < KEY_DEPTH "credit beyond KEY_DEPTH";
    credit_wire[e] := credit_wire[e] - 1;
    sender[e].credits := sender[e].credits + 1;
  end;
end;

-- the sum_end beat leaves 13 cycles after the last pop, and the markers retire within EXPERTS cycles of it
rule "see sum_end"
  sum_end_wire > 0 & current != next_pass(seen_end)
==>
var p: pass_t;
begin
  p := next_pass(seen_end);
  for e: expert_t do
    if sender[e].pass = p then
      assert !plan[p][e] "sender still in an ended pass";
      sender[e].pass := next_pass(p);
    end;
  end;
  undefine plan[p];
  seen_end := p;
  sum_end_wire := sum_end_wire - 1;
end;

-- core cycle

ruleset arrive: boolean do
ruleset ready: boolean do
  rule "core cycle"
    arrive -> channel_count > 0
  ==>
  var
    beat: beat_t;
    store: boolean;
    pop: array [expert_t] of boolean;
    winner: expert_t;
    best: key_t;
    found: boolean;
    close: boolean;
    pass_last: boolean;
    ended: boolean;
  begin
    undefine beat;
    store := false;
    ended := false;
    for e: expert_t do
      pop[e] := false;
    end;

    -- input checks, against the queue before this cycle's pop
    if arrive then
      beat := channel[0];
      for i: 0..BEATS - 2 do
        channel[i] := channel[i + 1];
      end;
      undefine channel[BEATS - 1];
      channel_count := channel_count - 1;
      assert queue[beat.expert].count < KEY_DEPTH "FULL: a credited beat found no free entry";
      if stored_ends(beat.expert) = 2
         | (stored_ends(beat.expert) = 1 & stream[beat.expert] != ROWS) then
        assert beat.stray "AHEAD: a legal beat dropped";
        owed[beat.expert] := owed[beat.expert] + 1;
      elsif order_valid[beat.expert] & beat.token <= order_token[beat.expert] then
        assert beat.stray "ORDER: a legal beat dropped";
        owed[beat.expert] := owed[beat.expert] + 1;
      else
        assert !beat.stray "a repeated token was stored";
        store := true;
      end;
    end;

    -- merge
    -- no row pops until the initial credits are out, because a pop credit would share their pulse
    if initial[0] = 0 & any_active() & all_present() then
      found := false;
      undefine winner;
      undefine best;
      for e: expert_t do
        if active[e] then
          if !found | key(e) < best then
            found := true;
            winner := e;
            best := key(e);
          end;
        end;
      end;
      assert stream[winner] != DONE "a done stream won";

      if stream[winner] = MARKER then
        stream[winner] := DONE;
        ended := true;
        for e: expert_t do
          if active[e] & stream[e] != DONE then
            ended := false;
          end;
        end;
      elsif ready then
        pop[winner] := true;
        between := false;
        if popped then
          assert popped_token < best
                 | (popped_token = best & popped_expert < winner) "pop out of token order";
        end;
        assert queue[winner].entry[0].pass = current "row summed in the wrong pass";
        popped := true;
        popped_token := best;
        popped_expert := winner;

        -- segment close and pass end, from the heads alone
        close := true;
        pass_last := queue[winner].entry[0].last;
        for e: expert_t do
          if active[e] & e != winner then
            if stream[e] = ROWS then
              pass_last := false;
              if key(e) = best then
                close := false;
              end;
            end;
          end;
        end;
        if close then
          for e: expert_t do
            if active[e] & e != winner then
              assert !may_still_come(e, current, best) "segment closed before its last row";
            end;
          end;
          if closed then
            assert closed_token < best "second sum for a token";
          end;
          closed := true;
          closed_token := best;
        end;
        if pass_last then
          assert close "sum_end on an open segment";
          end_sent := true;
          sum_end_wire := sum_end_wire + 1;
        end;

        if queue[winner].entry[0].last then
          if ECO then
            stream[winner] := DONE;
            ended := pass_last;
          else
            stream[winner] := MARKER;
          end;
        end;
        for i: 0..KEY_DEPTH - 2 do
          queue[winner].entry[i] := queue[winner].entry[i + 1];
        end;
        undefine queue[winner].entry[KEY_DEPTH - 1];
        queue[winner].count := queue[winner].count - 1;
      end;
    end;

    -- credit returns
    -- one pulse per expert and cycle, and owed credits wait for the initial ones
    for e: expert_t do
      if pop[e] then
        assert initial[e] = 0 "pop credit and initial credit in one pulse";
        credit_wire[e] := credit_wire[e] + 1;
      elsif initial[e] > 0 then
        initial[e] := initial[e] - 1;
        credit_wire[e] := credit_wire[e] + 1;
      elsif owed[e] > 0 then
        owed[e] := owed[e] - 1;
        credit_wire[e] := credit_wire[e] + 1;
      end;
    end;

    -- key store write at the end of the cycle
    if store then
      queue[beat.expert].entry[queue[beat.expert].count].token := beat.token;
      queue[beat.expert].entry[queue[beat.expert].count].last := beat.last;
      queue[beat.expert].entry[queue[beat.expert].count].pass := beat.pass;
      queue[beat.expert].count := queue[beat.expert].count + 1;
      if beat.last then
        order_valid[beat.expert] := false;
        undefine order_token[beat.expert];
      else
        order_valid[beat.expert] := true;
        order_token[beat.expert] := beat.token;
      end;
    end;

    -- pass end
    if ended then
      assert end_sent "pass ended without sum_end";
      assert !rows_left(current) "pass ended with rows left";
      current := next_pass(current);
      between := true;
      for e: expert_t do
        stream[e] := ROWS;
      end;
      clear_history();
    end;

    -- mask load
    if pending.valid then
      assert distance(pending.pass, current) <= 1 & !(pending.pass = current & !between)
        "MASK_LATE: pending mask names a pass that has begun";
    end;
    if pending.valid & between & pending.pass = current then
      if planned(current) then
        assert pending.mask = plan[current] "loaded mask differs from the planned one";
      else
        assert !(exists e: expert_t do pending.mask[e] end) "unplanned nonzero mask";
      end;
      active := pending.mask;
      pending.valid := false;
      undefine pending.mask;
      undefine pending.pass;
    end;
    if !between & any_active() then
      assert planned(current) & active = plan[current] "pass runs under another pass's mask";
    end;
  end;
end;
end;

-- checks

invariant "credits conserved"
  forall e: expert_t do
    sender[e].credits + in_channel(e) + queue[e].count + credit_wire[e] + owed[e] + initial[e] = KEY_DEPTH
  end;

invariant "rows at most one pass ahead"
  forall e: expert_t do
    forall i: 0..KEY_DEPTH - 1 do
      i < queue[e].count -> distance(queue[e].entry[i].pass, current) <= 1
    end
  end;

liveness "pass 0 comes round again"
  resettable | current = 0;

liveness "pass 2 comes round again"
  resettable | current = 2;
