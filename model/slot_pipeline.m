const
  EXPERTS: 2;
  KEY_DEPTH: 2;
  SLOTS: EXPERTS * KEY_DEPTH;
  TAGS: 2 * KEY_DEPTH;

type
  expert_t: 0..EXPERTS - 1;
  choice_t: 0..EXPERTS;
  entry_t: 0..KEY_DEPTH - 1;
  count_t: 0..KEY_DEPTH;
  slot_t: 0..SLOTS - 1;
  tag_t: 0..TAGS - 1;

  -- a tag names the beat that wrote a row, counted per expert
  beat_t: record
    valid: boolean;
    expert: expert_t;
    tag: tag_t;
  end;

  command_t: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

  key_store_t: record
    head: entry_t;
    count: count_t;
    tag: array [entry_t] of tag_t;
  end;

var
  credits: array [expert_t] of count_t;
  next_tag: array [expert_t] of tag_t;
  credit_return: array [expert_t] of boolean;

  -- write path, by the cycle it is valid in
  input_beat: beat_t;
  write_slot: array [2..4] of command_t;

  key_store: array [expert_t] of key_store_t;
  free: array [slot_t] of boolean;

  -- read path, by the cycle after the pop
  read_command: array [1..3] of command_t;

  sram: array [slot_t] of tag_t;
  unread: array [slot_t] of boolean;

function slot(e: expert_t; n: entry_t): slot_t;
begin
  return e * KEY_DEPTH + n;
end;

function tail(e: expert_t): entry_t;
begin
  return (key_store[e].head + key_store[e].count) % KEY_DEPTH;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_command(var c: command_t);
begin
  undefine c;
  c.valid := false;
end;

startstate "credits returned after reset"
begin
  for e: expert_t do
    credits[e] := KEY_DEPTH;
    next_tag[e] := 0;
    credit_return[e] := false;
    key_store[e].head := 0;
    key_store[e].count := 0;
    undefine key_store[e].tag;
  end;
  clear_beat(input_beat);
  for s: 2..4 do
    clear_command(write_slot[s]);
  end;
  for s: 1..3 do
    clear_command(read_command[s]);
  end;
  for s: slot_t do
    free[s] := true;
    unread[s] := false;
  end;
  undefine sram;
end;

-- one clock cycle: send is the expert whose beat is at the ports, pop the expert whose head leaves the merge
ruleset send: choice_t do
ruleset pop: choice_t do
  rule "cycle"
    (send = EXPERTS | credits[send] > 0)
    & (pop = EXPERTS | key_store[pop].count > 0)
  ==>
  var
    entry: entry_t;
    popped: command_t;
    written: command_t;
    stored: command_t;
    e: expert_t;
  begin
    clear_command(popped);
    clear_command(stored);

    -- merge: the head leaves and its entry is freed at the end of the cycle
    if pop != EXPERTS then
      entry := key_store[pop].head;
      popped.valid := true;
      popped.slot := slot(pop, entry);
      popped.tag := key_store[pop].tag[entry];
      undefine key_store[pop].tag[entry];
      key_store[pop].head := (entry + 1) % KEY_DEPTH;
      key_store[pop].count := key_store[pop].count - 1;
      free[popped.slot] := true;
    end;

    -- input stage in cycle w+1: checks against the free entries before this cycle's pop
    if input_beat.valid then
      e := input_beat.expert;
      if pop = e then
        assert key_store[e].count + 1 < KEY_DEPTH "FULL: credited beat met a full key store";
      else
        assert key_store[e].count < KEY_DEPTH "FULL: credited beat met a full key store";
      end;
      entry := tail(e);
      assert free[slot(e, entry)] "next entry is not free";
      if popped.valid then
        assert slot(e, entry) != popped.slot "entry taken in the cycle it is freed";
      end;
      free[slot(e, entry)] := false;
      key_store[e].tag[entry] := input_beat.tag;
      key_store[e].count := key_store[e].count + 1;
      stored.valid := true;
      stored.slot := slot(e, entry);
      stored.tag := input_beat.tag;
    end;

    -- SRAM edge: write from cycle w+4, read from cycle c+3
    written := write_slot[4];
    if written.valid & read_command[3].valid then
      assert written.slot != read_command[3].slot "read and write of one slot at one edge";
    end;
    if read_command[3].valid then
      assert unread[read_command[3].slot] "read before the write";
      assert sram[read_command[3].slot] = read_command[3].tag "read returned another beat";
      unread[read_command[3].slot] := false;
    end;
    if written.valid then
      assert !unread[written.slot] "row overwritten before its read";
      sram[written.slot] := written.tag;
      unread[written.slot] := true;
    end;

    -- pipeline registers
    write_slot[4] := write_slot[3];
    write_slot[3] := write_slot[2];
    write_slot[2] := stored;
    read_command[3] := read_command[2];
    read_command[2] := read_command[1];
    read_command[1] := popped;

    -- credit seen by the sender at the end of cycle c+1, usable from c+2
    for x: expert_t do
      if credit_return[x] then
        assert credits[x] < KEY_DEPTH "credit beyond KEY_DEPTH";
        credits[x] := credits[x] + 1;
      end;
      credit_return[x] := pop = x;
    end;

    -- beat at the ports in cycle w, registered at its end
    if send != EXPERTS then
      credits[send] := credits[send] - 1;
      input_beat.valid := true;
      input_beat.expert := send;
      input_beat.tag := next_tag[send];
      next_tag[send] := (next_tag[send] + 1) % TAGS;
    else
      clear_beat(input_beat);
    end;
  end;
end;
end;

-- checks

invariant "credits conserved"
  forall e: expert_t do
    credits[e]
    + (input_beat.valid & input_beat.expert = e ? 1 : 0)
    + key_store[e].count
    + (credit_return[e] ? 1 : 0)
    = KEY_DEPTH
  end;

invariant "free table matches the key store"
  forall e: expert_t do
    forall n: entry_t do
      free[slot(e, n)] = ((n + KEY_DEPTH - key_store[e].head) % KEY_DEPTH >= key_store[e].count)
    end
  end;
