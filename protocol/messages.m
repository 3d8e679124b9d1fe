-- ---------------------------------------------------------------
-- messages.m  Credit, packet and configuration message model
-- ---------------------------------------------------------------

-- ===============================================================
-- Sizes
-- ===============================================================

const
  STOPS       : 3;
  BUFFER      : 2;
  QUEUE       : 2;
  LIMIT_MAX   : 2;
  PACKET_IDS  : 2;
  FLITS_MAX   : 3;

  GUARANTEED  : 0;
  BEST_EFFORT : 1;

type
  stop_t     : 0..STOPS-1;
  flow_t     : 0..1;
  count_t    : 0..LIMIT_MAX;
  packet_t   : 0..PACKET_IDS-1;
  position_t : 0..FLITS_MAX-1;
  length_t   : 2..FLITS_MAX;
  queue_t    : 0..QUEUE;
  buffer_t   : 0..BUFFER;

  flit_t : record
    flow     : flow_t;
    dest     : stop_t;
    packet   : packet_t;
    position : position_t;
    last     : boolean;
    abort    : boolean;
  end;

  -- source registers and ring-side state of one flow
  source_t : record
    enable        : boolean;
    dest          : stop_t;
    limit         : count_t;
    credits       : count_t;
    source_open   : boolean;
    close_pending : boolean;
    packet        : packet_t;
    queue         : array [0..QUEUE-1] of flit_t;
    queued        : queue_t;
  end;

  -- cluster side of the input stream of one flow
  input_t : record
    view       : boolean;
    input_open : boolean;
    input_drop : boolean;
    position   : position_t;
    length     : length_t;
  end;

  -- destination state and receiving cluster of one source and class
  receiver_t : record
    dest_open : boolean;
    dest_drop : boolean;
    open      : boolean;
    packet    : packet_t;
    position  : position_t;
    known     : boolean;
  end;

  buffer_entries_t : record
    flits : array [0..BUFFER-1] of flit_t;
    count : buffer_t;
  end;

  request_kind_t : enum { WRITE_ENABLE, WRITE_FULL, READ };

  request_t : record
    kind   : request_kind_t;
    flow   : flow_t;
    enable : boolean;
    dest   : stop_t;
    limit  : count_t;
  end;

  host_phase_t : enum { HOST_STEADY, HOST_DISABLED, HOST_WAIT, HOST_POLL,
                        HOST_IDLE_SEEN, HOST_REWRITTEN };

-- ===============================================================
-- State
-- ===============================================================

var
  source        : array [flow_t] of source_t;
  input         : array [flow_t] of input_t;
  buffer        : array [stop_t] of buffer_entries_t;
  receiver      : array [stop_t] of array [flow_t] of receiver_t;
  credit_flight : array [flow_t] of array [stop_t] of count_t;
  cluster_reset : array [stop_t] of boolean;

  request_busy  : boolean;
  request       : request_t;
  answer_busy   : boolean;
  answer_idle   : boolean;
  host_phase    : host_phase_t;

-- ===============================================================
-- Functions and procedures
-- ===============================================================

function source_stop(f : flow_t) : stop_t;
begin
  if f = GUARANTEED then return 0; else return 2; endif;
end;

-- Guaranteed traffic of stop 0 moves between stops 1 and 2, and
-- shares stop 1 with best-effort traffic of stop 2.
function limit_for(dest : stop_t) : count_t;
begin
  if dest = 1 then return 1; else return 2; endif;
end;

function idle(f : flow_t) : boolean;
begin
  return !source[f].enable
       & source[f].credits = source[f].limit
       & !source[f].close_pending
       & source[f].queued = 0;
end;

procedure clear_queue(f : flow_t);
begin
  for i : 0..QUEUE-1 do
    undefine source[f].queue[i];
  endfor;
  source[f].queued := 0;
end;

procedure clear_receiver(d : stop_t; f : flow_t);
begin
  receiver[d][f].open := false;
  receiver[d][f].known := false;
  undefine receiver[d][f].packet;
  undefine receiver[d][f].position;
end;

function in_flight(f : flow_t) : 0..8;
var total : 0..8;
begin
  total := 0;
  for d : stop_t do
    for i : 0..BUFFER-1 do
      if i < buffer[d].count then
        if buffer[d].flits[i].flow = f then total := total + 1; endif;
      endif;
    endfor;
    total := total + credit_flight[f][d];
  endfor;
  return total;
end;

procedure disable_source(f : flow_t);
begin
  if source[f].source_open then
    source[f].close_pending := true;
  endif;
  clear_queue(f);
end;

-- Every check on a flit that reaches a cluster.
procedure deliver(d : stop_t; x : flit_t);
var r : receiver_t;
begin
  r := receiver[d][x.flow];
  if x.abort then
    assert r.open "closing flit without an open packet";
    assert r.packet = x.packet "closing flit of another packet";
    r.open := false;
    undefine r.position;
  elsif !r.open then
    assert x.position = 0 "headless packet";
    if r.known then
      assert x.packet = (r.packet + 1) % PACKET_IDS "packet lost or out of order";
    endif;
    r.packet := x.packet;
    r.known := true;
    r.open := !x.last;
    if x.last then undefine r.position; else r.position := 1; endif;
  else
    assert x.packet = r.packet & x.position = r.position "merged packet";
    r.open := !x.last;
    if x.last then undefine r.position; else r.position := r.position + 1; endif;
  endif;
  receiver[d][x.flow] := r;
end;

-- ===============================================================
-- Reset state, tables loaded
-- ===============================================================

startstate "tables loaded"
begin
  for f : flow_t do
    source[f].enable := true;
    source[f].dest := 1;
    source[f].limit := 1;
    source[f].credits := 1;
    source[f].source_open := false;
    source[f].close_pending := false;
    source[f].packet := 0;
    clear_queue(f);

    input[f].view := true;
    input[f].input_open := false;
    input[f].input_drop := false;
    input[f].position := 0;
    undefine input[f].length;

    for d : stop_t do
      credit_flight[f][d] := 0;
      receiver[d][f].dest_open := false;
      receiver[d][f].dest_drop := false;
      clear_receiver(d, f);
    endfor;
  endfor;

  for d : stop_t do
    for i : 0..BUFFER-1 do
      undefine buffer[d].flits[i];
    endfor;
    buffer[d].count := 0;
    cluster_reset[d] := false;
  endfor;

  request_busy := false;
  undefine request;
  answer_busy := false;
  undefine answer_idle;
  host_phase := HOST_STEADY;
end;

-- ===============================================================
-- Cluster input streams
-- ===============================================================

-- Best-effort packets are kept to 2 flits to bound the run time.
ruleset f : flow_t; length : length_t do
  rule "cluster presents a transfer"
    !cluster_reset[source_stop(f)]
    & (input[f].position = 0 | input[f].length = length)
    & (f = GUARANTEED | length = 2)
    & (!input[f].view | input[f].input_drop | source[f].queued < QUEUE)
  ==>
  var x : flit_t;
      last : boolean;
  begin
    if input[f].position = 0 then input[f].length := length; endif;
    last := input[f].position = input[f].length - 1;

    if !input[f].view | input[f].input_drop then
      input[f].input_drop := !last;
    elsif source[f].enable then
      undefine x;
      x.flow := f;
      x.position := input[f].position;
      x.last := last;
      x.abort := false;
      source[f].queue[source[f].queued] := x;
      source[f].queued := source[f].queued + 1;
    endif;
    input[f].input_open := !last;

    if last then
      input[f].position := 0;
      undefine input[f].length;
    else
      input[f].position := input[f].position + 1;
    endif;
  end;
end;

-- The cluster sees the enable bit through a synchronizer, a few cycles late.
ruleset f : flow_t do
  rule "enable reaches the cluster side"
    !cluster_reset[source_stop(f)] & input[f].view != source[f].enable
  ==>
  begin
    input[f].view := source[f].enable;
    if !input[f].view & input[f].input_open then
      input[f].input_drop := true;
    endif;
  end;
end;

-- ===============================================================
-- Injection, ring and ejection
-- ===============================================================

ruleset f : flow_t do
  rule "source injects into its slot"
    source[f].credits > 0
    & (source[f].close_pending | (source[f].enable & source[f].queued > 0))
  ==>
  var x : flit_t;
  begin
    if source[f].close_pending then
      x.flow := f;
      x.packet := source[f].packet;
      x.position := 0;
      x.last := true;
      x.abort := true;
      source[f].close_pending := false;
      source[f].source_open := false;
    else
      x := source[f].queue[0];
      for i : 0..QUEUE-1 do
        if i < QUEUE-1 then source[f].queue[i] := source[f].queue[i+1]; endif;
      endfor;
      undefine source[f].queue[QUEUE-1];
      source[f].queued := source[f].queued - 1;
      if x.position = 0 then
        source[f].packet := (source[f].packet + 1) % PACKET_IDS;
      endif;
      x.packet := source[f].packet;
      source[f].source_open := !x.last;
    endif;
    x.dest := source[f].dest;
    source[f].credits := source[f].credits - 1;

    -- The ring delivers in order, and the read port may wait for any time,
    -- so the flit is written straight into the ejection buffer.
    assert buffer[x.dest].count < BUFFER "ejection buffer overflow";
    buffer[x.dest].flits[buffer[x.dest].count] := x;
    buffer[x.dest].count := buffer[x.dest].count + 1;
  end;
end;

-- The read port runs only while the cluster is ready, or while it is in reset.
ruleset d : stop_t do
  rule "flit leaves the ejection buffer"
    buffer[d].count > 0
  ==>
  var x : flit_t;
      f : flow_t;
  begin
    x := buffer[d].flits[0];
    for i : 0..BUFFER-1 do
      if i < BUFFER-1 then buffer[d].flits[i] := buffer[d].flits[i+1]; endif;
    endfor;
    undefine buffer[d].flits[BUFFER-1];
    buffer[d].count := buffer[d].count - 1;

    f := x.flow;
    credit_flight[f][d] := credit_flight[f][d] + 1;

    if cluster_reset[d] then
      receiver[d][f].dest_drop := !x.last;
    elsif receiver[d][f].dest_drop then
      if receiver[d][f].dest_open then
        x.last := true;
        x.abort := true;
        x.packet := receiver[d][f].packet;
        deliver(d, x);
        receiver[d][f].dest_open := false;
      endif;
      if x.last then receiver[d][f].dest_drop := false; endif;
    else
      deliver(d, x);
      receiver[d][f].dest_open := !x.last;
    endif;
  end;
end;

ruleset f : flow_t; d : stop_t do
  rule "credit reaches the source"
    credit_flight[f][d] > 0
  ==>
  begin
    assert d = source[f].dest "credit returned by a stop that is not the destination";
    assert source[f].credits < source[f].limit "credit beyond the limit";
    credit_flight[f][d] := credit_flight[f][d] - 1;
    source[f].credits := source[f].credits + 1;
  end;
end;

-- ===============================================================
-- Cluster reset
-- ===============================================================

ruleset s : stop_t do
  rule "cluster reset asserted"
    !cluster_reset[s]
  ==>
  begin
    cluster_reset[s] := true;

    for f : flow_t do
      if source_stop(f) = s then
        disable_source(f);
        input[f].view := false;
        input[f].input_open := false;
        input[f].input_drop := false;
        input[f].position := 0;
        undefine input[f].length;
      endif;

      -- An open packet must drop its remaining flits after the reset,
      -- because none of them may have reached the read port during it.
      if receiver[s][f].dest_open then
        receiver[s][f].dest_drop := true;
      endif;
      receiver[s][f].dest_open := false;
      clear_receiver(s, f);
    endfor;
  end;

  rule "cluster reset released"
    cluster_reset[s]
  ==>
  begin
    cluster_reset[s] := false;
  end;
end;

-- ===============================================================
-- Configuration requests
-- ===============================================================

function settled() : boolean;
begin
  return forall f : flow_t do
    cluster_reset[source_stop(f)] | input[f].view = source[f].enable
  endforall;
end;

procedure send(kind : request_kind_t; f : flow_t; enable : boolean;
               dest : stop_t);
begin
  request_busy := true;
  request.kind := kind;
  request.flow := f;
  request.enable := enable;
  if kind = WRITE_FULL then
    request.dest := dest;
    request.limit := limit_for(dest);
  else
    undefine request.dest;
    undefine request.limit;
  endif;
end;

-- Requests leave one per 64 cycles, after the enable synchronizers settle.
function host_free() : boolean;
begin
  return !request_busy & !answer_busy & settled();
end;

rule "host disables the connection"
  host_phase = HOST_STEADY & host_free()
==>
begin
  send(WRITE_ENABLE, GUARANTEED, false, 0);
  host_phase := HOST_DISABLED;
end;

rule "host enables the connection"
  (host_phase = HOST_DISABLED | host_phase = HOST_REWRITTEN) & host_free()
==>
begin
  send(WRITE_ENABLE, GUARANTEED, true, 0);
  host_phase := HOST_STEADY;
end;

-- Once the host has read the idle bit it waits for idle before anything else.
rule "host reads the idle bit"
  (host_phase = HOST_DISABLED | host_phase = HOST_WAIT) & host_free()
==>
begin
  send(READ, GUARANTEED, false, 0);
  host_phase := HOST_POLL;
end;

rule "host retargets the connection"
  host_phase = HOST_IDLE_SEEN & host_free()
==>
begin
  send(WRITE_FULL, GUARANTEED, false, 3 - source[GUARANTEED].dest);
  host_phase := HOST_REWRITTEN;
end;

-- Served whatever the state of the stop's cluster.
rule "stop serves a request"
  request_busy
==>
var f : flow_t;
begin
  f := request.flow;
  switch request.kind
  case WRITE_ENABLE:
    if !request.enable & source[f].enable then
      disable_source(f);
    endif;
    source[f].enable := request.enable;
  case WRITE_FULL:
    assert idle(f) "retarget refused in a legal sequence";
    source[f].dest := request.dest;
    source[f].limit := request.limit;
    source[f].credits := request.limit;
    source[f].enable := request.enable;
    for d : stop_t do
      clear_receiver(d, f);
    endfor;
  case READ:
    assert !answer_busy "answer register full";
    answer_busy := true;
    answer_idle := idle(f);
  endswitch;
  request_busy := false;
  undefine request;
end;

rule "gateway takes the answer"
  answer_busy
==>
begin
  assert host_phase = HOST_POLL "answer that no read asked for";
  if answer_idle then
    host_phase := HOST_IDLE_SEEN;
  else
    host_phase := HOST_WAIT;
  endif;
  answer_busy := false;
  undefine answer_idle;
end;

-- ===============================================================
-- Properties
-- ===============================================================

invariant "credits conserved"
  forall f : flow_t do
    source[f].credits + in_flight(f) = source[f].limit
  endforall;

invariant "one stop owns each credit bit"
  forall d : stop_t do
    d = source[GUARANTEED].dest
    | (credit_flight[GUARANTEED][d] = 0
       & forall i : 0..BUFFER-1 do
           i >= buffer[d].count | buffer[d].flits[i].flow != GUARANTEED
         endforall)
  endforall;

invariant "credits into a stop fit its buffer"
  forall d : stop_t do
    (exists f : flow_t do source[f].dest = d endexists)
    -> (source[GUARANTEED].dest = d ? source[GUARANTEED].limit : 0)
       + (source[BEST_EFFORT].dest = d ? source[BEST_EFFORT].limit : 0)
       <= BUFFER
  endforall;

liveness "a disabled connection becomes idle"
  host_phase != HOST_WAIT & host_phase != HOST_POLL;

liveness "guaranteed credits come home"
  source[GUARANTEED].credits = source[GUARANTEED].limit;

liveness "best-effort credits come home"
  source[BEST_EFFORT].credits = source[BEST_EFFORT].limit;

liveness "requests are served"
  !request_busy;
