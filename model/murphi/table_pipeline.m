-- One rule firing is one clk_core edge. Two channels share one bank, so the
-- traffic of each keeps the other's ports busy. A generator word is a state
-- that advances by one per segment, a counter word a sum to which each segment
-- adds 0 or 1 error, both modulo 4. Each start state drives one table and
-- leaves the other idle, because together they pass 86 million states in five
-- minutes without finishing. The analyzer table (the generator's shape with
-- one more producer distance), other banks, the second engine and counter
-- saturation are left out.
--
-- A generator segment is linearized at its read edge and a counter segment at
-- A5, where its sum is formed. ref_gen and ref_cnt are the serial results in
-- that order.

const
  CHANNELS: 2;
  VALUES: 4;
  STALL_LIMIT: 5;

  -- killed segments forward among themselves, and a write-back at the
  -- access edge itself still counts as in flight
  KILLED_FORWARD: true;
  INFLIGHT_AT_WRITE_EDGE: true;

type
  channel: 0 .. CHANNELS - 1;
  word: 0 .. VALUES - 1;
  error_count: 0 .. 1;

  table_id: enum { table_gen, table_cnt };
  operation: enum { op_none, op_read, op_write, op_clear };
  hold_state: enum { hold_empty, hold_full, hold_tail };

  stage: record
    valid: boolean;
    ch: channel;
    live: boolean;
    took_hold: boolean;
    value: word;
    expect: word;
    errors: error_count;
  end;

  hold: record
    state: hold_state;
    ch: channel;
    value: word;
  end;

  ring_access: record
    op: operation;
    tab: table_id;
    ch: channel;
    data: word;
  end;

var
  -- generator: G1 after the read edge, G2 after the forward select, R, W
  g1: stage;
  g2: stage;
  r: stage;
  w: stage;
  ram_gen: array [channel] of word;
  hold_gen: hold;

  -- counters: A4 after the read edge, A5 after the forward select, C, W_c
  a4: stage;
  a5: stage;
  c: stage;
  wc: stage;
  ram_cnt: array [channel] of word;
  hold_cnt: hold;

  traffic: table_id;
  acc: ring_access;
  acc_recent: boolean;
  stall: 0 .. STALL_LIMIT + 1;

  ref_gen: array [channel] of word;
  ref_cnt: array [channel] of word;

procedure empty_stage(var s: stage);
begin
  s.valid := false;
  undefine s.ch;
  undefine s.live;
  undefine s.took_hold;
  undefine s.value;
  undefine s.expect;
  undefine s.errors;
end;

procedure empty_hold(var h: hold);
begin
  h.state := hold_empty;
  undefine h.ch;
  undefine h.value;
end;

procedure end_access();
begin
  acc.op := op_none;
  undefine acc.tab;
  undefine acc.ch;
  undefine acc.data;
  acc_recent := true;
end;

function holds(h: hold; ch: channel): boolean;
begin
  return h.state != hold_empty & h.ch = ch;
end;

function hold_free(h: hold; ch: channel): boolean;
begin
  return h.state != hold_full | h.ch = ch;
end;

-- a producer forwards into a consumer of its channel when both are live, and
-- a killed producer still forwards into segments killed by the same write
function forwards(producer: stage; consumer: stage): boolean;
begin
  if !producer.valid | producer.ch != consumer.ch then
    return false;
  end;
  if KILLED_FORWARD then
    return producer.live = consumer.live;
  end;
  return producer.live;
end;

function in_flight(s: stage; ch: channel): boolean;
begin
  return s.valid & s.live & s.ch = ch;
end;

function gen_in_flight(ch: channel): boolean;
begin
  return in_flight(g1, ch) | in_flight(g2, ch) | (INFLIGHT_AT_WRITE_EDGE & in_flight(r, ch));
end;

function cnt_in_flight(ch: channel): boolean;
begin
  return in_flight(a4, ch) | in_flight(a5, ch) | (INFLIGHT_AT_WRITE_EDGE & in_flight(c, ch));
end;

procedure kill(var s: stage; ch: channel);
begin
  if s.valid & s.ch = ch then
    s.live := false;
  end;
end;

procedure take_hold(var h: hold; ch: channel; value: word);
begin
  h.state := hold_full;
  h.ch := ch;
  h.value := value;
end;

ruleset gen_in: 0 .. CHANNELS; cnt_in: 0 .. CHANNELS; cnt_errors: error_count do
rule "clock edge"
  !(cnt_in = 0 & cnt_errors = 1)
  & (traffic = table_gen ? cnt_in = 0 : gen_in = 0)
==>
var
  old_g1: stage;
  old_g2: stage;
  old_r: stage;
  old_w: stage;
  old_a4: stage;
  old_a5: stage;
  old_c: stage;
  old_wc: stage;
  old_ram_gen: array [channel] of word;
  old_ram_cnt: array [channel] of word;
  old_hold_gen: hold;
  old_hold_cnt: hold;
  source: word;
  sum: word;
  gen_write: boolean;
  cnt_write: boolean;
  gen_kill: boolean;
  cnt_kill: boolean;
  captured: boolean;
  answer: boolean;
  result: word;
begin
  old_g1 := g1;
  old_g2 := g2;
  old_r := r;
  old_w := w;
  old_a4 := a4;
  old_a5 := a5;
  old_c := c;
  old_wc := wc;
  old_ram_gen := ram_gen;
  old_ram_cnt := ram_cnt;
  old_hold_gen := hold_gen;
  old_hold_cnt := hold_cnt;
  gen_kill := false;
  cnt_kill := false;
  captured := false;
  answer := false;
  undefine result;
  acc_recent := false;

  -- ring slot, decided on the registers before the edge
  if acc.op != op_none & acc.tab = table_gen then
    if acc.op = op_write then
      if hold_free(old_hold_gen, acc.ch) then
        gen_kill := true;
        take_hold(hold_gen, acc.ch, acc.data);
        ref_gen[acc.ch] := acc.data;
        answer := true;
      end;
    elsif gen_in_flight(acc.ch) then
      if in_flight(old_r, acc.ch) then
        result := old_r.value;
        captured := true;
        answer := true;
      end;
    elsif holds(old_hold_gen, acc.ch) then
      result := old_hold_gen.value;
      answer := true;
    elsif gen_in = 0 then
      result := old_ram_gen[acc.ch];
      answer := true;
    end;
    if answer & acc.op != op_write & !captured then
      assert result = ref_gen[acc.ch] "generator read is not the newest word";
    end;
  end;

  if acc.op != op_none & acc.tab = table_cnt then
    if acc.op = op_write then
      if hold_free(old_hold_cnt, acc.ch) then
        cnt_kill := true;
        take_hold(hold_cnt, acc.ch, acc.data);
        ref_cnt[acc.ch] := acc.data;
        answer := true;
      end;
    elsif cnt_in_flight(acc.ch) then
      if acc.op = op_read & in_flight(old_c, acc.ch) then
        result := old_c.value;
        answer := true;
      end;
    elsif holds(old_hold_cnt, acc.ch) then
      result := old_hold_cnt.value;
      assert result = ref_cnt[acc.ch] "counter read is not the newest word";
      answer := true;
      if acc.op = op_clear then
        cnt_kill := true;
        take_hold(hold_cnt, acc.ch, 0);
        ref_cnt[acc.ch] := 0;
      end;
    elsif cnt_in = 0 & (acc.op = op_read | hold_free(old_hold_cnt, acc.ch)) then
      result := old_ram_cnt[acc.ch];
      assert result = ref_cnt[acc.ch] "counter read is not the newest word";
      answer := true;
      if acc.op = op_clear then
        cnt_kill := true;
        take_hold(hold_cnt, acc.ch, 0);
        ref_cnt[acc.ch] := 0;
      end;
    end;
  end;

  -- generator write edge and holding register
  gen_write := old_r.valid & old_r.live & !(gen_kill & old_r.ch = acc.ch);
  if gen_write then
    ram_gen[old_r.ch] := old_r.value;
    if old_r.took_hold & old_hold_gen.state = hold_full & old_hold_gen.ch = old_r.ch
       & hold_gen = old_hold_gen then
      empty_hold(hold_gen);
    end;
  end;
  if old_hold_gen.state = hold_full & !gen_write then
    ram_gen[old_hold_gen.ch] := old_hold_gen.value;
    if hold_gen = old_hold_gen then
      hold_gen.state := hold_tail;
    end;
  end;
  if old_hold_gen.state = hold_tail & hold_gen = old_hold_gen then
    empty_hold(hold_gen);
  end;

  -- G4: W keeps the word written at this edge
  if old_r.valid then
    w.valid := true;
    w.ch := old_r.ch;
    w.live := old_r.live;
    w.value := old_r.value;
  else
    empty_stage(w);
  end;

  -- G3: last-moment forward from R, then the next state
  if old_g2.valid then
    source := old_g2.value;
    r.took_hold := old_g2.took_hold;
    if forwards(old_r, old_g2) then
      source := old_r.value;
      r.took_hold := false;
    end;
    assert source = old_g2.expect "generator segment starts from a stale state";
    r.valid := true;
    r.ch := old_g2.ch;
    r.live := old_g2.live;
    r.value := (source + 1) % VALUES;
  else
    empty_stage(r);
  end;

  -- G2: forward from R, W, H_g, else the read data
  g2 := old_g1;
  if old_g1.valid then
    g2.took_hold := false;
    if forwards(old_r, old_g1) then
      g2.value := old_r.value;
    elsif forwards(old_w, old_g1) then
      g2.value := old_w.value;
    elsif holds(old_hold_gen, old_g1.ch) then
      g2.value := old_hold_gen.value;
      g2.took_hold := true;
    end;
  end;

  -- a ring write at this edge kills what has passed the read edge
  if gen_kill then
    kill(w, acc.ch);
    kill(r, acc.ch);
    kill(g2, acc.ch);
  end;

  -- G1: read edge
  if gen_in != 0 then
    g1.valid := true;
    g1.ch := gen_in - 1;
    g1.live := true;
    g1.value := old_ram_gen[gen_in - 1];
    g1.expect := ref_gen[gen_in - 1];
    ref_gen[gen_in - 1] := (ref_gen[gen_in - 1] + 1) % VALUES;
  else
    empty_stage(g1);
  end;

  -- counter write edge and holding register
  cnt_write := old_c.valid & old_c.live & !(cnt_kill & old_c.ch = acc.ch);
  if cnt_write then
    ram_cnt[old_c.ch] := old_c.value;
    if old_c.took_hold & old_hold_cnt.state = hold_full & old_hold_cnt.ch = old_c.ch
       & hold_cnt = old_hold_cnt then
      empty_hold(hold_cnt);
    end;
  end;
  if old_hold_cnt.state = hold_full & !cnt_write then
    ram_cnt[old_hold_cnt.ch] := old_hold_cnt.value;
    if hold_cnt = old_hold_cnt then
      hold_cnt.state := hold_tail;
    end;
  end;
  if old_hold_cnt.state = hold_tail & hold_cnt = old_hold_cnt then
    empty_hold(hold_cnt);
  end;

  -- W_c keeps the word written at this edge
  if old_c.valid then
    wc.valid := true;
    wc.ch := old_c.ch;
    wc.live := old_c.live;
    wc.value := old_c.value;
  else
    empty_stage(wc);
  end;

  -- A5: last-moment forward from C, add, read-and-clear
  if old_a5.valid then
    source := old_a5.value;
    c.took_hold := old_a5.took_hold;
    if forwards(old_c, old_a5) then
      source := old_c.value;
      c.took_hold := false;
    end;
    sum := (source + old_a5.errors) % VALUES;
    c.valid := true;
    c.ch := old_a5.ch;
    c.live := old_a5.live;
    c.value := sum;
    if old_a5.live & !(cnt_kill & old_a5.ch = acc.ch) then
      assert source = ref_cnt[old_a5.ch] "counter segment adds to a stale sum";
      ref_cnt[old_a5.ch] := sum;
      if acc.op = op_clear & acc.tab = table_cnt & acc.ch = old_a5.ch & !answer then
        result := sum;
        answer := true;
        c.value := 0;
        ref_cnt[old_a5.ch] := 0;
      end;
    end;
  else
    empty_stage(c);
  end;

  -- A4: forward from C, W_c, H_c, else the read data
  a5 := old_a4;
  if old_a4.valid then
    a5.took_hold := false;
    if forwards(old_c, old_a4) then
      a5.value := old_c.value;
    elsif forwards(old_wc, old_a4) then
      a5.value := old_wc.value;
    elsif holds(old_hold_cnt, old_a4.ch) then
      a5.value := old_hold_cnt.value;
      a5.took_hold := true;
    end;
  end;

  if cnt_kill then
    kill(wc, acc.ch);
    kill(c, acc.ch);
    kill(a5, acc.ch);
  end;

  -- A3 read edge of the counters
  if cnt_in != 0 then
    a4.valid := true;
    a4.ch := cnt_in - 1;
    a4.live := true;
    a4.value := old_ram_cnt[cnt_in - 1];
    a4.errors := cnt_errors;
  else
    empty_stage(a4);
  end;

  -- slot answer and the wait that only the busy timer can end
  if answer then
    end_access();
    stall := 0;
  elsif acc.op != op_none then
    if (acc.tab = table_gen & gen_in = 0) | (acc.tab = table_cnt & cnt_in = 0) then
      stall := stall + 1;
    else
      stall := 0;
    end;
  end;
end;
endruleset;

-- one access at a time, and never in the edge right after an answer, because
-- hb_ring_access takes the next access only after slot_valid has been low
ruleset tab: table_id; op: operation; ch: channel; data: word do
rule "access arrives"
  acc.op = op_none & !acc_recent & op != op_none & tab = traffic
  & (op = op_write | data = 0) & !(op = op_clear & tab = table_gen)
==>
begin
  acc.op := op;
  acc.tab := tab;
  acc.ch := ch;
  if op = op_write then
    acc.data := data;
  end;
  stall := 0;
end;
endruleset;

rule "busy answer"
  acc.op != op_none
==>
begin
  end_access();
  stall := 0;
end;

ruleset table: table_id do
startstate
begin
  traffic := table;
  empty_stage(g1);
  empty_stage(g2);
  empty_stage(r);
  empty_stage(w);
  empty_stage(a4);
  empty_stage(a5);
  empty_stage(c);
  empty_stage(wc);
  empty_hold(hold_gen);
  empty_hold(hold_cnt);
  for i: channel do
    ram_gen[i] := 0;
    ram_cnt[i] := 0;
    ref_gen[i] := 0;
    ref_cnt[i] := 0;
  end;
  acc.op := op_none;
  undefine acc.tab;
  undefine acc.ch;
  undefine acc.data;
  acc_recent := false;
  stall := 0;
end;
endruleset;

invariant "generator table equals the serial result once drained"
  (!g1.valid & !g2.valid & !r.valid) ->
  forall i: channel do
    (holds(hold_gen, i) ? hold_gen.value : ram_gen[i]) = ref_gen[i]
  end;

invariant "counter table equals the serial result once drained"
  (!a4.valid & !a5.valid & !c.valid) ->
  forall i: channel do
    (holds(hold_cnt, i) ? hold_cnt.value : ram_cnt[i]) = ref_cnt[i]
  end;

-- the longest wait is a write for a held word of the other channel: three
-- write-backs drain, the held word retires, and its tail cycle passes
invariant "an access waits only while traffic takes the port"
  stall <= STALL_LIMIT;
