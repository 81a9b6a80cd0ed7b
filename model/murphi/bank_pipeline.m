const
  PORTS: 2;
  WORDS: 2;
  SATURATION: 3;        -- stands for 255
  RESPONSE_AGE: 4;      -- port request register to bank response register
  MAX_WAIT: 4;

type
  port_t: 0..PORTS-1;
  word_t: 0..WORDS-1;
  count_t: 0..SATURATION;
  age_t: 0..RESPONSE_AGE;
  wait_t: 0..MAX_WAIT+1;
  op_t: enum { INC, RDCLR };

  -- 0 idle, 1..WORDS INC, WORDS+1..2*WORDS RDCLR
  offer_t: 0..2*WORDS;

  port_request_t: record
    valid: boolean;
    op: op_t;
    word: word_t;
  end;

  -- bank request register (t), SRAM access (t+1) and DOUT register (t+2)
  slot_t: record
    valid: boolean;
    op: op_t;
    word: word_t;
    data: count_t;      -- SRAM output in t+1, DOUT in t+2
    expect: count_t;    -- ghost, RDCLR only
    age: age_t;         -- ghost
  end;

  -- write register (t+3) and held write (t+4)
  write_t: record
    valid: boolean;
    op: op_t;
    word: word_t;
    value: count_t;     -- INC only, RDCLR writes zero
  end;

var
  -- PORTS AND ARBITER
  prr: array [port_t] of port_request_t;
  last: port_t;
  history: array [1..3] of boolean;

  -- BANK
  accepted: slot_t;
  access: slot_t;
  modify: slot_t;
  write: write_t;
  held: write_t;
  memory: array [word_t] of count_t;

  -- GHOST STATE
  logical: array [word_t] of count_t;
  waited: array [port_t] of wait_t;

procedure clear_port_request(var r: port_request_t);
begin
  r.valid := false;
  undefine r.op;
  undefine r.word;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.op;
  undefine s.word;
  undefine s.data;
  undefine s.expect;
  undefine s.age;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.op;
  undefine w.word;
  undefine w.value;
end;

function saturating_increment(c: count_t): count_t;
begin
  if c = SATURATION then
    return SATURATION;
  end;
  return c + 1;
end;

function written_value(w: write_t): count_t;
begin
  if w.op = INC then
    return w.value;
  end;
  return 0;
end;

function apply(c: count_t; op: op_t): count_t;
begin
  if op = INC then
    return saturating_increment(c);
  end;
  return 0;
end;

-- Count of a word once every request in flight has written it
function projected(w: word_t): count_t;
var
  c: count_t;
begin
  c := memory[w];
  if write.valid & write.word = w then
    c := written_value(write);
  end;
  if modify.valid & modify.word = w then
    c := apply(c, modify.op);
  end;
  if access.valid & access.word = w then
    c := apply(c, access.op);
  end;
  if accepted.valid & accepted.word = w then
    c := apply(c, accepted.op);
  end;
  return c;
end;

function quiet(): boolean;
begin
  return !prr[0].valid & !prr[1].valid & !accepted.valid & !access.valid
       & !modify.valid & !write.valid & !held.valid;
end;

startstate "reset"
begin
  for p: port_t do
    clear_port_request(prr[p]);
    waited[p] := 0;
  end;
  last := PORTS-1;
  for i: 1..3 do
    history[i] := false;
  end;
  clear_slot(accepted);
  clear_slot(access);
  clear_slot(modify);
  clear_write(write);
  clear_write(held);
  for w: word_t do
    memory[w] := 0;
    logical[w] := 0;
  end;
end;

ruleset offer0: offer_t; offer1: offer_t do
  rule "clock"
    true
  ==>
  var
    offer: array [port_t] of offer_t;
    granted: array [port_t] of boolean;
    grant_valid: boolean;
    grant_port: port_t;
    candidate: port_t;
    sram_data: count_t;
    old: count_t;
    next_write: write_t;
    was_held: boolean;
  begin
    offer[0] := offer0;
    offer[1] := offer1;

    -- SRAM PORT
    if accepted.valid & write.valid then
      error "SRAM read and write in one cycle";
    end;
    undefine sram_data;
    if accepted.valid then
      sram_data := memory[accepted.word];
    end;
    if write.valid then
      memory[write.word] := written_value(write);
    end;

    -- MODIFY WITH FORWARDING, NEWEST WRITE FIRST
    clear_write(next_write);
    if modify.valid then
      old := modify.data;
      if held.valid & held.word = modify.word then
        old := written_value(held);
      end;
      if write.valid & write.word = modify.word then
        old := written_value(write);
      end;

      next_write.valid := true;
      next_write.op := modify.op;
      next_write.word := modify.word;
      if modify.op = INC then
        next_write.value := saturating_increment(old);
      else
        if old != modify.expect then
          error "RDCLR returns a count other than the one made before it was accepted";
        end;
        if modify.age + 1 != RESPONSE_AGE then
          error "response latency is not fixed";
        end;
      end;
    end;

    -- PIPELINE ADVANCE
    held := write;
    write := next_write;
    modify := access;
    if modify.valid then
      modify.age := modify.age + 1;
    end;
    access := accepted;
    if access.valid then
      access.data := sram_data;
      access.age := access.age + 1;
    end;
    clear_slot(accepted);

    -- ROUND-ROBIN ARBITER WITH THE T-3 RULE
    grant_valid := false;
    undefine grant_port;
    if !history[3] then
      candidate := last;
      for k := 1 to PORTS do
        if candidate = PORTS-1 then
          candidate := 0;
        else
          candidate := candidate + 1;
        end;
        if !grant_valid & prr[candidate].valid then
          grant_valid := true;
          grant_port := candidate;
        end;
      end;
    end;
    history[3] := history[2];
    history[2] := history[1];
    history[1] := grant_valid;
    for p: port_t do
      granted[p] := grant_valid & grant_port = p;
    end;

    -- BANK REQUEST REGISTER
    if grant_valid then
      last := grant_port;
      accepted.valid := true;
      accepted.op := prr[grant_port].op;
      accepted.word := prr[grant_port].word;
      accepted.age := 1;
      if accepted.op = RDCLR then
        accepted.expect := logical[accepted.word];
      end;
      logical[accepted.word] := apply(logical[accepted.word], accepted.op);
    end;

    -- PORT REQUEST REGISTERS
    for p: port_t do
      was_held := prr[p].valid & !granted[p];
      if !was_held then
        if offer[p] = 0 then
          clear_port_request(prr[p]);
        else
          prr[p].valid := true;
          if offer[p] <= WORDS then
            prr[p].op := INC;
            prr[p].word := offer[p] - 1;
          else
            prr[p].op := RDCLR;
            prr[p].word := offer[p] - WORDS - 1;
          end;
        end;
      end;

      if was_held & waited[p] <= MAX_WAIT then
        waited[p] := waited[p] + 1;
      elsif !was_held then
        waited[p] := 0;
      end;
    end;
  end;
end;

-- DATA
invariant "every count made is held exactly once"
  forall w: word_t do projected(w) = logical[w] end;

invariant "a quiet bank holds the counts made"
  quiet() -> forall w: word_t do memory[w] = logical[w] end;

-- DEADLOCK AND STARVATION
invariant "a port request waits a bounded time"
  forall p: port_t do waited[p] <= MAX_WAIT end;

liveness "the bank can always drain"
  quiet();
