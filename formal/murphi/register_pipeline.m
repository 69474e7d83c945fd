-- register request pipeline, one rule firing per eth clock cycle

const
  -- decode hold under check, overridden by make PIPELINE_VARIANT=n
  VARIANT : 0;

  SPECIFIED : 0;
  NO_DECODE_HOLD : 1;
  HOLD_ENDS_AT_COMPLETION : 2;

  -- size
  SEQ_MAX : 2;
  TAG_COUNT : 2;
  RX_DEPTH : 2;
  IN_FLIGHT : 2;
  RESETS : 1;

type
  Seq : 0..SEQ_MAX;
  Expected : 0..SEQ_MAX + 1;
  Tag : scalarset(TAG_COUNT);
  Op : enum { RegisterOp, ResyncOp };
  Action : enum { Execute, Bind, Resend, Reject };

  Request : record
    op : Op;
    tag : Tag;
    seq : Seq;
  end;

  -- the source fields name the request whose execution made the response
  Response : record
    op : Op;
    tag : Tag;
    seq : Seq;
    failed : boolean;
    source_op : Op;
    source_tag : Tag;
    source_seq : Seq;
  end;

  Entry : record
    request : Request;
    action : Action;
    done : boolean;
  end;

  RxIndex : 0..RX_DEPTH - 1;
  FlightIndex : 0..IN_FLIGHT - 1;
  ResetControl : enum { EnterReset, LeaveReset };

var
  rx : array [RxIndex] of Request;
  rx_count : 0..RX_DEPTH;
  flight : array [FlightIndex] of Entry;
  flight_count : 0..IN_FLIGHT;
  in_reset : boolean;
  resets : 0..RESETS;

  -- protocol tables, with session and stored undefined while none is held
  session : Tag;
  expected : Expected;
  stored : Response;

  -- ghost state for the checks
  executed : array [Op] of array [Tag] of array [Seq] of boolean;
  completed_up_to : Expected;

function same_tag(a : Tag; b : Tag) : boolean;
begin
  return !isundefined(a) & !isundefined(b) & a = b;
end;

function stored_matches(r : Request) : boolean;
begin
  return !isundefined(stored.op) & stored.op = r.op & same_tag(stored.tag, r.tag) & stored.seq = r.seq;
end;

function classify(r : Request) : Action;
begin
  if r.op = RegisterOp & r.seq = expected & same_tag(r.tag, session) then
    return Execute;
  end;
  if r.op = ResyncOp & r.seq = expected & !same_tag(r.tag, session) then
    return Bind;
  end;
  if stored_matches(r) then
    return Resend;
  end;
  return Reject;
end;

-- decode reads the tables as they stand at the start of the cycle
function decode_allowed(completing : boolean) : boolean;
begin
  switch VARIANT
  case SPECIFIED:
    return flight_count = 0;
  case NO_DECODE_HOLD:
    return flight_count < IN_FLIGHT;
  case HOLD_ENDS_AT_COMPLETION:
    return flight_count = 0 | (flight_count = 1 & completing);
  else
    error "unknown variant";
  end;
end;

procedure check_response(r : Response);
begin
  if !r.failed then
    assert r.op = r.source_op & r.tag = r.source_tag & r.seq = r.source_seq "response carries another request's result";
    assert executed[r.source_op][r.source_tag][r.source_seq] "response to a request that never ran";
  end;
end;

function result_of(r : Request) : Response;
var response : Response;
begin
  response.op := r.op;
  response.tag := r.tag;
  response.seq := r.seq;
  response.failed := false;
  response.source_op := r.op;
  response.source_tag := r.tag;
  response.source_seq := r.seq;
  return response;
end;

-- register accesses start after decode, a resynchronize acts at completion
procedure run(r : Request);
begin
  assert !executed[r.op][r.tag][r.seq] "request executed twice";
  executed[r.op][r.tag][r.seq] := true;
end;

-- completion writes every table in one cycle, and the response leaves
procedure complete(e : Entry);
var response : Response;
begin
  switch e.action
  case Execute, Bind:
    if e.action = Bind then run(e.request); end;
    assert e.request.seq >= completed_up_to "completions out of sequence order";
    completed_up_to := e.request.seq + 1;
    expected := e.request.seq + 1;
    if e.action = Bind then session := e.request.tag; end;
    stored := result_of(e.request);
    check_response(stored);
  case Resend:
    check_response(stored);
  case Reject:
    undefine response;
    response.op := e.request.op;
    response.tag := e.request.tag;
    response.seq := e.request.seq;
    response.failed := true;
    check_response(response);
  end;
end;

procedure eth_reset();
begin
  -- the expected number is outside the eth reset
  undefine rx;
  rx_count := 0;
  undefine flight;
  flight_count := 0;
  undefine session;
  undefine stored;
  in_reset := true;
  resets := resets + 1;
end;

procedure cycle(arrival : boolean; incoming : Request; bridge_done : boolean; transmit_free : boolean);
var completing : boolean;
    decoding : boolean;
    decoded : Entry;
    i : 0..IN_FLIGHT;
begin
  completing := flight_count > 0 & flight[0].done & transmit_free;
  decoding := rx_count > 0 & decode_allowed(completing);

  -- decode against the tables before this cycle's completion
  if decoding then
    undefine decoded;
    decoded.request := rx[0];
    decoded.action := classify(rx[0]);
    decoded.done := decoded.action != Execute;
    if decoded.action = Execute then run(rx[0]); end;
  end;

  -- one bridge, accesses in request order
  if bridge_done then
    i := 0;
    while i < flight_count & flight[i].done do i := i + 1; end;
    if i < flight_count then flight[i].done := true; end;
  end;

  if completing then
    complete(flight[0]);
    for j : FlightIndex do
      if j < IN_FLIGHT - 1 then flight[j] := flight[j + 1]; end;
    end;
    undefine flight[IN_FLIGHT - 1];
    flight_count := flight_count - 1;
  end;

  if decoding then
    flight[flight_count] := decoded;
    flight_count := flight_count + 1;
    for j : RxIndex do
      if j < RX_DEPTH - 1 then rx[j] := rx[j + 1]; end;
    end;
    undefine rx[RX_DEPTH - 1];
    rx_count := rx_count - 1;
  end;

  -- a request that finds the receive buffer full is dropped
  if arrival & rx_count < RX_DEPTH then
    rx[rx_count] := incoming;
    rx_count := rx_count + 1;
  end;
end;

-- the board starts bound to a session, as after a resynchronize
ruleset first : Tag do
startstate
begin
  undefine rx;
  rx_count := 0;
  undefine flight;
  flight_count := 0;
  in_reset := false;
  resets := 0;
  session := first;
  undefine stored;
  expected := 0;
  for o : Op do
    for t : Tag do
      for q : Seq do executed[o][t][q] := false; end;
    end;
  end;
  completed_up_to := 0;
end;
end;

ruleset bridge_done : boolean; transmit_free : boolean do
  rule "cycle, nothing received"
    !in_reset
  ==>
  var none : Request;
  begin
    undefine none;
    cycle(false, none, bridge_done, transmit_free);
  end;

  ruleset op : Op; tag : Tag; seq : Seq do
    rule "cycle, request received"
      !in_reset
    ==>
    var incoming : Request;
    begin
      incoming.op := op;
      incoming.tag := tag;
      incoming.seq := seq;
      cycle(true, incoming, bridge_done, transmit_free);
    end;
  end;
end;

-- a request that arrives while the eth domain is in reset is never received
ruleset control : ResetControl do
  rule "eth reset"
    (control = EnterReset & !in_reset & resets < RESETS) | (control = LeaveReset & in_reset)
  ==>
  begin
    if control = EnterReset then
      eth_reset();
    else
      in_reset := false;
    end;
  end;
end;

liveness "pipeline drains" !in_reset & rx_count = 0 & flight_count = 0;
