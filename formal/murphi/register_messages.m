-- register protocol messages: a restartable host and the board over a network
-- that loses, duplicates and reorders

const
  -- board rules under check, overridden by make MESSAGES_VARIANT=n
  VARIANT : 0;

  SPECIFIED : 0;
  DROP_OUT_OF_SEQUENCE : 1;
  RESYNC_SETS_EXPECTED : 2;
  RESYNC_READS_EXPECTED : 3;
  RESYNC_REBINDS_SESSION : 4;
  RESET_CLEARS_EXPECTED : 5;

  -- size
  SEQ_MAX : 4;
  TAG_COUNT : 3;
  REQUESTS : 2;
  TO_BOARD : 2;
  TO_HOST : 2;
  RESTARTS : 1;
  RESETS : 1;

type
  Seq : 0..SEQ_MAX;
  Expected : 0..SEQ_MAX + 1;
  Tag : scalarset(TAG_COUNT);
  Incarnation : 0..RESTARTS;
  Op : enum { RegisterOp, ResyncOp };
  Phase : enum { Syncing, Running, Finished };

  -- requests leave failed and expected undefined
  Message : record
    op : Op;
    tag : Tag;
    seq : Seq;
    failed : boolean;
    expected : Expected;
    sender : Incarnation;
  end;

  BoardSlot : scalarset(TO_BOARD);
  HostSlot : scalarset(TO_HOST);

var
  -- host tag and board session are undefined while none is held
  host_incarnation : Incarnation;
  host_phase : Phase;
  host_tag : Tag;
  host_seq : Seq;
  host_left : 0..REQUESTS;
  host_synced : boolean;
  restarts : 0..RESTARTS;

  board_session : Tag;
  board_expected : Expected;
  board_stored : Message;
  resets : 0..RESETS;

  to_board : array [BoardSlot] of Message;
  to_host : array [HostSlot] of Message;

  -- ghost state for the checks
  executed : array [Incarnation] of array [Seq] of boolean;
  next_in_order : array [Incarnation] of Expected;

-- without tags the host keeps one value for its whole life
function tagged() : boolean;
begin
  return VARIANT != RESYNC_READS_EXPECTED;
end;

function sessions() : boolean;
begin
  return tagged() & VARIANT != DROP_OUT_OF_SEQUENCE;
end;

function same_tag(a : Tag; b : Tag) : boolean;
begin
  return !isundefined(a) & !isundefined(b) & a = b;
end;

function tag_in_use(t : Tag) : boolean;
begin
  if same_tag(t, host_tag) | same_tag(t, board_session) | same_tag(t, board_stored.tag) then
    return true;
  end;
  for s : BoardSlot do
    if same_tag(t, to_board[s].tag) then return true; end;
  end;
  for s : HostSlot do
    if same_tag(t, to_host[s].tag) then return true; end;
  end;
  return false;
end;

function tag_free() : boolean;
begin
  return exists t : Tag do !tag_in_use(t) endexists;
end;

-- a real host draws a random 32-bit tag for every resynchronize attempt. The
-- model reuses a value only once no trace of it is left, which the protocol
-- cannot tell apart from a new one.
procedure draw_tag();
var done : boolean;
begin
  done := false;
  for t : Tag do
    if !done & !tag_in_use(t) then
      host_tag := t;
      done := true;
    end;
  end;
  assert done "no free session tag";
end;

procedure host_stop();
begin
  host_phase := Finished;
  undefine host_seq;
  if tagged() then undefine host_tag; end;
end;

procedure host_resync(number : Expected);
begin
  if number > SEQ_MAX then
    host_stop();
  else
    host_phase := Syncing;
    host_seq := number;
    if tagged() then undefine host_tag; end;
  end;
end;

procedure host_start(number : Seq);
begin
  host_left := REQUESTS;
  host_synced := false;
  if VARIANT = DROP_OUT_OF_SEQUENCE then
    host_phase := Running;
    host_seq := number;
    undefine host_tag;
  else
    host_resync(number);
  end;
end;

procedure host_next_request();
begin
  host_left := host_left - 1;
  if host_left = 0 | host_seq = SEQ_MAX then
    host_stop();
  else
    host_seq := host_seq + 1;
  end;
end;

function host_op() : Op;
begin
  return host_phase = Syncing ? ResyncOp : RegisterOp;
end;

-- a response that finds the network full is lost
procedure send_to_host(r : Message);
var placed : boolean;
begin
  placed := false;
  for s : HostSlot do
    if !placed & isundefined(to_host[s].op) then
      to_host[s] := r;
      placed := true;
    end;
  end;
end;

procedure reply(m : Message; failed : boolean; expected : Expected; keep : boolean);
var r : Message;
begin
  r := m;
  r.failed := failed;
  r.expected := expected;
  if keep then board_stored := r; end;
  send_to_host(r);
end;

-- checks on every execution of a register request
procedure execute(m : Message);
begin
  assert !executed[m.sender][m.seq] "request executed twice";
  assert m.seq >= next_in_order[m.sender] "requests executed out of order";
  assert !(host_synced & m.sender != host_incarnation) "earlier incarnation's request executed after the host resynchronized";
  executed[m.sender][m.seq] := true;
  next_in_order[m.sender] := m.seq + 1;
end;

function stored_matches(m : Message) : boolean;
begin
  return !isundefined(board_stored.op) & board_stored.op = m.op
         & same_tag(board_stored.tag, m.tag) & board_stored.seq = m.seq;
end;

function executes(m : Message) : boolean;
begin
  if m.op != RegisterOp | m.seq != board_expected then return false; end;
  return !sessions() | same_tag(m.tag, board_session);
end;

-- board answer to one request, from decode to completion in one step
procedure board_handle(m : Message);
begin
  if executes(m) then
    execute(m);
    board_expected := board_expected + 1;
    reply(m, false, board_expected, true);

  elsif m.op = ResyncOp then
    switch VARIANT
    case SPECIFIED, RESET_CLEARS_EXPECTED:
      if !same_tag(m.tag, board_session) & m.seq = board_expected then
        board_session := m.tag;
        board_expected := board_expected + 1;
        reply(m, false, board_expected, true);
      elsif stored_matches(m) then
        send_to_host(board_stored);
      else
        reply(m, true, board_expected, false);
      end;
    case RESYNC_SETS_EXPECTED:
      board_session := m.tag;
      board_expected := m.seq;
      undefine board_stored;
      reply(m, false, board_expected, false);
    case RESYNC_READS_EXPECTED:
      reply(m, false, board_expected, false);
    case RESYNC_REBINDS_SESSION:
      board_session := m.tag;
      undefine board_stored;
      reply(m, false, board_expected, false);
    else
      error "resynchronize request in a variant without it";
    end;

  elsif stored_matches(m) then
    send_to_host(board_stored);

  elsif VARIANT != DROP_OUT_OF_SEQUENCE then
    reply(m, true, board_expected, false);
  end;
end;

procedure eth_reset();
begin
  resets := resets + 1;
  undefine board_stored;
  undefine board_session;
  if VARIANT = DROP_OUT_OF_SEQUENCE | VARIANT = RESYNC_SETS_EXPECTED
     | VARIANT = RESYNC_READS_EXPECTED | VARIANT = RESET_CLEARS_EXPECTED then
    board_expected := 0;
  end;
end;

-- late answers that the host drops; any other mismatch is an error
function late(m : Message) : boolean;
begin
  if !tagged() | host_phase = Finished | !same_tag(m.tag, host_tag) then
    return true;
  end;
  if host_phase = Running then
    return m.op = ResyncOp | m.seq < host_seq;
  end;
  return false;
end;

procedure host_accept(m : Message);
begin
  if m.failed then
    -- the outcome of a failed request is unknown, so the host resynchronizes
    -- and issues it again as a new request
    if VARIANT = RESYNC_SETS_EXPECTED & host_phase = Running then
      host_resync(host_seq + 1);
    else
      host_resync(m.expected);
    end;

  elsif host_phase = Syncing then
    assert m.sender = host_incarnation "resynchronize response of an earlier incarnation accepted";
    host_synced := true;
    if m.expected > SEQ_MAX then
      host_stop();
    else
      host_phase := Running;
      host_seq := m.expected;
    end;

  else
    assert m.sender = host_incarnation & executed[m.sender][m.seq] "response of another request accepted";
    host_next_request();
  end;
end;

ruleset number : Seq do
  startstate
  begin
    undefine to_board;
    undefine to_host;
    undefine board_stored;
    undefine board_session;
    undefine host_tag;
    board_expected := 0;
    resets := 0;
    restarts := 0;
    host_incarnation := 0;
    for i : Incarnation do
      next_in_order[i] := 0;
      for q : Seq do executed[i][q] := false; end;
    end;
    if VARIANT = DROP_OUT_OF_SEQUENCE then
      host_start(0);
    else
      host_start(number);
    end;
  end;
end;

-- host

ruleset s : BoardSlot do
  rule "host sends"
    host_phase != Finished & isundefined(to_board[s].op)
    & (!isundefined(host_tag) | tag_free())
  ==>
  begin
    if isundefined(host_tag) then draw_tag(); end;
    undefine to_board[s];
    to_board[s].op := host_op();
    to_board[s].tag := host_tag;
    to_board[s].seq := host_seq;
    to_board[s].sender := host_incarnation;
  end;
end;

ruleset s : HostSlot do
  rule "host receives"
    !isundefined(to_host[s].op)
  ==>
  var m : Message;
  begin
    m := to_host[s];
    undefine to_host[s];
    if host_phase = Finished then
      -- every response is late once the host is done
    elsif same_tag(m.tag, host_tag) & m.seq = host_seq & m.op = host_op() then
      host_accept(m);
    elsif !late(m) then
      error "unexpected response";
    end;
  end;
end;

ruleset number : Seq do
  rule "host restarts"
    restarts < RESTARTS
  ==>
  begin
    restarts := restarts + 1;
    host_incarnation := restarts;
    host_start(number);
  end;
end;

-- board

ruleset s : BoardSlot do
  rule "board answers"
    !isundefined(to_board[s].op)
  ==>
  var m : Message;
  begin
    m := to_board[s];
    undefine to_board[s];
    board_handle(m);
  end;

  -- the accesses run, but the expected number is written only at completion
  rule "eth reset during execution"
    resets < RESETS & !isundefined(to_board[s].op) & executes(to_board[s])
  ==>
  begin
    execute(to_board[s]);
    undefine to_board[s];
    eth_reset();
  end;
end;

rule "eth reset"
  resets < RESETS
==>
begin
  eth_reset();
end;

-- network

ruleset s : BoardSlot do
  rule "request lost"
    !isundefined(to_board[s].op)
  ==>
  begin
    undefine to_board[s];
  end;
end;

ruleset s : HostSlot do
  rule "response lost"
    !isundefined(to_host[s].op)
  ==>
  begin
    undefine to_host[s];
  end;
end;

ruleset s : BoardSlot; d : BoardSlot do
  rule "request duplicated"
    !isundefined(to_board[s].op) & isundefined(to_board[d].op)
  ==>
  begin
    to_board[d] := to_board[s];
  end;
end;

ruleset s : HostSlot; d : HostSlot do
  rule "response duplicated"
    !isundefined(to_host[s].op) & isundefined(to_host[d].op)
  ==>
  begin
    to_host[d] := to_host[s];
  end;
end;

-- the end state is no deadlock
rule "idle"
  host_phase = Finished & restarts = RESTARTS & resets = RESETS
  & forall s : BoardSlot do isundefined(to_board[s].op) endforall
  & forall s : HostSlot do isundefined(to_host[s].op) endforall
==>
begin
end;

liveness "host finishes" host_phase = Finished;
