-- Host command protocol: one host, one loader, a lossy network

const
  COMMANDS: 3;
  RESETS: 2;
  IN_FLIGHT: 2;

  -- Set by the self-check in mk/model.mk to plant a loader that executes a repeat again
  REEXECUTE_REPEAT: false;

type
  command_t: 0..COMMANDS - 1;
  count_t: 0..COMMANDS;
  sequence_t: 0..COMMANDS;
  session_t: 0..RESETS + 1;
  slot_t: scalarset(IN_FLIGHT);

  -- Command is the host's index of the command, kept for checking only. No
  -- real packet carries it, and the loader never looks at it.
  request_kind_t: enum { PING, COMMAND };
  request_t: record
    kind: request_kind_t;
    session: session_t;
    sequence: sequence_t;
    command: command_t;
  end;

  -- Session and sequence echo the request. Current session and next are the
  -- loader's own, sent with refusals and ping replies.
  response_kind_t: enum { PING_REPLY, OUTCOME, BAD_SESSION, BAD_SEQUENCE };
  response_t: record
    kind: response_kind_t;
    session: session_t;
    sequence: sequence_t;
    command: command_t;
    applied: boolean;
    current_session: session_t;
    next: sequence_t;
  end;

  loader_phase_t: enum { LOADER_IDLE, LOADER_EXECUTING, LOADER_EXECUTED };
  host_phase_t: enum { HOST_UNSYNCED, HOST_IDLE, HOST_WAITING, HOST_DONE };
  belief_t: enum { PENDING, EXECUTED, UNKNOWN };

var
  -- network
  to_loader: array [slot_t] of request_t;
  to_host: array [slot_t] of response_t;

  -- loader
  loader_phase: loader_phase_t;
  loader_session: session_t;
  loader_next: sequence_t;
  saved_valid: boolean;
  saved: response_t;
  current: request_t;
  current_applied: boolean;
  resets: 0..RESETS;

  -- host
  host_phase: host_phase_t;
  host_session: session_t;
  host_next: sequence_t;
  host_command: count_t;
  belief: array [command_t] of belief_t;
  believed_applied: array [command_t] of boolean;

  -- what really happened
  executions: array [command_t] of 0..2;
  applied: array [command_t] of boolean;
  last_executed: count_t;

-- network helpers

function requests_in_flight(): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  for s: slot_t do
    if !isundefined(to_loader[s].kind) then n := n + 1; end;
  end;
  return n;
end;

function responses_in_flight(): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  for s: slot_t do
    if !isundefined(to_host[s].kind) then n := n + 1; end;
  end;
  return n;
end;

procedure send_request(q: request_t);
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & isundefined(to_loader[s].kind) then
      to_loader[s] := q;
      placed := true;
    end;
  end;
end;

-- A response that finds the network full is lost, as on a busy link.
procedure send_response(r: response_t);
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & isundefined(to_host[s].kind) then
      to_host[s] := r;
      placed := true;
    end;
  end;
end;

procedure send_command();
var q: request_t;
begin
  q.kind := COMMAND;
  q.session := host_session;
  q.sequence := host_next;
  q.command := host_command;
  send_request(q);
end;

procedure refuse(kind: response_kind_t; q: request_t);
var r: response_t;
begin
  undefine r;
  r.kind := kind;
  r.session := q.session;
  r.sequence := q.sequence;
  r.command := q.command;
  r.current_session := loader_session;
  r.next := loader_next;
  send_response(r);
end;

procedure host_moves_on();
begin
  host_command := host_command + 1;
  if host_command = COMMANDS then
    host_phase := HOST_DONE;
  else
    host_phase := HOST_IDLE;
  end;
end;

startstate
begin
  undefine to_loader;
  undefine to_host;

  loader_phase := LOADER_IDLE;
  loader_session := 1;
  loader_next := 0;
  saved_valid := false;
  undefine saved;
  undefine current;
  undefine current_applied;
  resets := 0;

  host_phase := HOST_UNSYNCED;
  host_session := 0;
  host_next := 0;
  host_command := 0;
  for c: command_t do
    belief[c] := PENDING;
    undefine believed_applied[c];
    executions[c] := 0;
    undefine applied[c];
  end;
  last_executed := 0;
end;

-- host

-- The host's time-out is longer than any round trip, so it resends only
-- once nothing is in flight. The network's own duplicates cover early resends.
rule "host pings"
  host_phase = HOST_UNSYNCED & requests_in_flight() = 0 &
  responses_in_flight() = 0 & loader_phase = LOADER_IDLE
==>
var q: request_t;
begin
  undefine q;
  q.kind := PING;
  send_request(q);
end;

rule "host sends command"
  host_phase = HOST_IDLE & requests_in_flight() < IN_FLIGHT
==>
begin
  send_command();
  host_phase := HOST_WAITING;
end;

rule "host times out and resends"
  host_phase = HOST_WAITING & requests_in_flight() = 0 &
  responses_in_flight() = 0 & loader_phase = LOADER_IDLE
==>
begin
  send_command();
end;

ruleset s: slot_t do
  rule "host receives"
    !isundefined(to_host[s].kind)
  ==>
  var r: response_t;
  begin
    r := to_host[s];
    undefine to_host[s];

    if r.kind = PING_REPLY then
      if host_phase = HOST_UNSYNCED then
        host_session := r.current_session;
        host_next := r.next;
        host_phase := HOST_IDLE;
      end;

    else
      assert host_phase != HOST_UNSYNCED "command response before any command";

      if host_phase = HOST_WAITING & r.session = host_session & r.sequence = host_next then
        switch r.kind
        case OUTCOME:
          assert r.command = host_command "response carries another command's outcome";
          belief[host_command] := EXECUTED;
          believed_applied[host_command] := r.applied;
          host_next := host_next + 1;
          host_moves_on();
        case BAD_SESSION:
          belief[host_command] := UNKNOWN;
          host_session := r.current_session;
          host_next := r.next;
          host_moves_on();
        case BAD_SEQUENCE:
          error "awaited command refused as out of sequence";
        end;

      else
        assert r.command < host_command |
               (r.command = host_command & host_phase = HOST_WAITING)
               "response for a command not yet sent";
      end;
    end;
  end;
end;

-- loader

ruleset s: slot_t do
  rule "loader receives"
    loader_phase = LOADER_IDLE & !isundefined(to_loader[s].kind)
  ==>
  var q: request_t;
  var r: response_t;
  begin
    q := to_loader[s];
    undefine to_loader[s];

    if q.kind = PING then
      undefine r;
      r.kind := PING_REPLY;
      r.current_session := loader_session;
      r.next := loader_next;
      send_response(r);

    elsif q.session != loader_session then
      refuse(BAD_SESSION, q);

    elsif q.sequence = loader_next then
      current := q;
      loader_phase := LOADER_EXECUTING;

    elsif saved_valid & q.sequence + 1 = loader_next then
      if REEXECUTE_REPEAT then
        current := q;
        loader_phase := LOADER_EXECUTING;
      else
        send_response(saved);
      end;

    else
      refuse(BAD_SEQUENCE, q);
    end;
  end;
end;

-- The engine may take or refuse the access (ok or refused-busy, say).
ruleset ok: boolean do
  rule "loader executes"
    loader_phase = LOADER_EXECUTING
  ==>
  var c: command_t;
  begin
    c := current.command;
    assert executions[c] = 0 "executes a command twice";
    assert host_phase = HOST_WAITING & host_command = c "executes a command the host has settled";
    assert last_executed <= c "executes out of order";

    executions[c] := executions[c] + 1;
    applied[c] := ok;
    last_executed := c + 1;
    current_applied := ok;
    loader_phase := LOADER_EXECUTED;
  end;
end;

rule "loader saves and responds"
  loader_phase = LOADER_EXECUTED
==>
begin
  saved.kind := OUTCOME;
  saved.session := current.session;
  saved.sequence := current.sequence;
  saved.command := current.command;
  saved.applied := current_applied;
  undefine saved.current_session;
  undefine saved.next;
  saved_valid := true;
  loader_next := current.sequence + 1;
  send_response(saved);

  undefine current;
  undefine current_applied;
  loader_phase := LOADER_IDLE;
end;

-- The session counter sits outside the host-port reset, so a reset moves it on.
rule "loader reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  loader_session := resets + 1;
  loader_next := 0;
  saved_valid := false;
  undefine saved;
  undefine current;
  undefine current_applied;
  loader_phase := LOADER_IDLE;
end;

-- network

ruleset s: slot_t do
  rule "network loses request"
    !isundefined(to_loader[s].kind)
  ==>
  begin
    undefine to_loader[s];
  end;

  rule "network duplicates request"
    !isundefined(to_loader[s].kind) & requests_in_flight() < IN_FLIGHT
  ==>
  begin
    send_request(to_loader[s]);
  end;

  rule "network loses response"
    !isundefined(to_host[s].kind)
  ==>
  begin
    undefine to_host[s];
  end;

  rule "network duplicates response"
    !isundefined(to_host[s].kind) & responses_in_flight() < IN_FLIGHT
  ==>
  begin
    send_response(to_host[s]);
  end;
end;

-- The end state loops here, so the stuck check flags only real deadlocks.
rule "finished"
  host_phase = HOST_DONE & requests_in_flight() = 0 & responses_in_flight() = 0 &
  loader_phase = LOADER_IDLE
==>
begin
end;

-- properties

invariant "executed at most once"
  forall c: command_t do executions[c] <= 1 end;

invariant "host believes what was executed"
  forall c: command_t do
    belief[c] = EXECUTED -> (executions[c] = 1 & believed_applied[c] = applied[c])
  end;

invariant "commands not yet sent are not executed"
  forall c: command_t do
    (host_phase != HOST_DONE & c > host_command) -> executions[c] = 0
  end;

liveness "host settles every command"
  host_phase = HOST_DONE;
