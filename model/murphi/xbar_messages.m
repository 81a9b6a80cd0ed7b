const
  PORTS: 2;
  TAGS: 4;
  OUTSTANDING: 4;
  ROUND_TRIP: 6;
  MAX_WAIT: 4;         -- longest wait of a port request with two ports and the t-3 rule

type
  port_t: 0..PORTS-1;
  tag_t: 0..TAGS-1;
  age_t: 0..ROUND_TRIP;
  wait_t: 0..MAX_WAIT+1;
  op_t: enum { INC, RDCLR };

  -- 0 idle, 1 INC, 2 RDCLR
  offer_t: 0..2;

  request_t: record
    valid: boolean;
    op: op_t;
    tag: tag_t;
  end;

  slot_t: record
    valid: boolean;
    port: port_t;
    op: op_t;
    tag: tag_t;
  end;

  response_t: record
    valid: boolean;
    tag: tag_t;
  end;

  pending_t: record
    tag: tag_t;
    age: age_t;
  end;

var
  -- PORT
  ready: array [port_t] of boolean;
  prr: array [port_t] of request_t;
  skid: array [port_t] of request_t;

  -- ARBITER AT THE CENTRE
  last: port_t;
  history: array [1..3] of boolean;     -- grants one, two and three cycles ago

  -- BANK
  stage: array [1..4] of slot_t;        -- request, SRAM access, DOUT, response

  -- RETURN PATH
  ret: array [port_t] of response_t;
  rsp: array [port_t] of response_t;

  -- GHOST STATE
  next_tag: array [port_t] of tag_t;
  bank_tag: array [port_t] of tag_t;
  pending: array [port_t] of array [0..OUTSTANDING-1] of pending_t;
  pending_count: array [port_t] of 0..OUTSTANDING;
  waited: array [port_t] of wait_t;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.op;
  undefine r.tag;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.port;
  undefine s.op;
  undefine s.tag;
end;

procedure clear_response(var r: response_t);
begin
  r.valid := false;
  undefine r.tag;
end;

function bump(t: tag_t): tag_t;
begin
  if t = TAGS-1 then
    return 0;
  end;
  return t + 1;
end;

function port_idle(p: port_t): boolean;
begin
  return !prr[p].valid & !skid[p].valid & !ret[p].valid & !rsp[p].valid;
end;

function quiet(): boolean;
begin
  for p: port_t do
    if !port_idle(p) then
      return false;
    end;
  end;
  for i: 1..4 do
    if stage[i].valid then
      return false;
    end;
  end;
  return true;
end;

-- PORT RECEIVES A RESPONSE
procedure receive_response(p: port_t; r: response_t);
begin
  if pending_count[p] = 0 then
    error "response arrives at a port with no RDCLR outstanding";
  end;
  if pending[p][0].tag != r.tag then
    error "response arrives out of acceptance order";
  end;
  if pending[p][0].age != ROUND_TRIP then
    error "response round trip is not exactly six cycles";
  end;
  for i := 0 to OUTSTANDING-2 do
    pending[p][i] := pending[p][i+1];
  end;
  undefine pending[p][OUTSTANDING-1];
  pending_count[p] := pending_count[p] - 1;
end;

-- BANK RECEIVES A REQUEST
procedure receive_request(p: port_t; r: request_t);
begin
  if stage[1].valid then
    error "bank request register receives two requests in one cycle";
  end;
  if stage[4].valid then
    error "request reaches the bank while its write holds the SRAM";
  end;
  if r.tag != bank_tag[p] then
    error "request lost or served twice";
  end;
  bank_tag[p] := bump(bank_tag[p]);

  stage[1].valid := true;
  stage[1].port := p;
  stage[1].op := r.op;
  stage[1].tag := r.tag;
  if r.op = RDCLR then
    if pending_count[p] = OUTSTANDING then
      error "more RDCLR outstanding at one port than the pipeline holds";
    end;
    pending[p][pending_count[p]].tag := r.tag;
    pending[p][pending_count[p]].age := 1;
    pending_count[p] := pending_count[p] + 1;
  end;
end;

-- PORT RECEIVES A GRANT
procedure receive_grant(p: port_t);
begin
  if !prr[p].valid then
    error "grant for an empty port request register";
  end;
  receive_request(p, prr[p]);
end;

startstate "reset"
begin
  for p: port_t do
    ready[p] := false;
    clear_request(prr[p]);
    clear_request(skid[p]);
    clear_response(ret[p]);
    clear_response(rsp[p]);
    next_tag[p] := 0;
    bank_tag[p] := 0;
    for i: 0..OUTSTANDING-1 do
      undefine pending[p][i];
    end;
    pending_count[p] := 0;
    waited[p] := 0;
  end;
  last := PORTS-1;
  for i: 1..3 do
    history[i] := false;
  end;
  for i: 1..4 do
    clear_slot(stage[i]);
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
    incoming: request_t;
    free: boolean;
    held: boolean;
  begin
    offer[0] := offer0;
    offer[1] := offer1;

    -- AGE OUTSTANDING RDCLR
    for p: port_t do
      for i := 0 to OUTSTANDING-1 do
        if i < pending_count[p] then
          if pending[p][i].age = ROUND_TRIP then
            error "response overdue";
          end;
          pending[p][i].age := pending[p][i].age + 1;
        end;
      end;
    end;

    -- PORT RESPONSE REGISTER
    for p: port_t do
      rsp[p] := ret[p];
      if rsp[p].valid then
        receive_response(p, rsp[p]);
      end;
    end;

    -- RETURN REGISTER
    for p: port_t do
      clear_response(ret[p]);
    end;
    if stage[4].valid & stage[4].op = RDCLR then
      ret[stage[4].port].valid := true;
      ret[stage[4].port].tag := stage[4].tag;
    end;

    -- BANK PIPELINE
    stage[4] := stage[3];
    stage[3] := stage[2];
    stage[2] := stage[1];
    clear_slot(stage[1]);

    -- ARBITER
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
    if grant_valid then
      last := grant_port;
      receive_grant(grant_port);
    end;

    -- PORT REQUEST AND SKID REGISTERS
    for p: port_t do
      held := prr[p].valid & !granted[p];
      free := !prr[p].valid | granted[p];

      if offer[p] != 0 & ready[p] then
        if skid[p].valid then
          error "port takes a request while its skid register is full";
        end;
        incoming.valid := true;
        if offer[p] = 1 then
          incoming.op := INC;
        else
          incoming.op := RDCLR;
        end;
        incoming.tag := next_tag[p];
        next_tag[p] := bump(next_tag[p]);
        if free then
          prr[p] := incoming;
        else
          skid[p] := incoming;
        end;
      elsif free then
        if skid[p].valid then
          prr[p] := skid[p];
          clear_request(skid[p]);
        else
          clear_request(prr[p]);
        end;
      end;

      ready[p] := !skid[p].valid;

      if held & waited[p] <= MAX_WAIT then
        waited[p] := waited[p] + 1;
      elsif !held then
        waited[p] := 0;
      end;
    end;
  end;
end;

-- OWNERSHIP
invariant "every request taken by a port is served once"
  quiet() -> forall p: port_t do bank_tag[p] = next_tag[p] end;

invariant "RDCLR outstanding only while its response is on the way"
  quiet() -> forall p: port_t do pending_count[p] = 0 end;

-- DEADLOCK AND STARVATION
invariant "a port request waits a bounded time"
  forall p: port_t do waited[p] <= MAX_WAIT end;

liveness "the crossbar can always drain"
  quiet();
