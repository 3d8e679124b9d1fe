-- ---------------------------------------------------------------
-- pipeline.m  Cycle model of one ring direction
-- ---------------------------------------------------------------

-- ===============================================================
-- Sizes
-- ===============================================================

const
  STOPS      : 3;
  SLOTS      : 12;
  BUFFER     : 2;
  QUEUE      : 2;
  LIMIT      : 2;
  BE_LIMIT   : 1;
  SEQUENCES  : 2;

  BE_SOURCE  : 2;
  BE_DEST    : 1;

  -- gateway timing, scaled from 62 and 22 at eight stops
  REQUEST_INDEX : 10;
  ANSWER_INDEX  : 7;
  WRITE_ENTRY   : 1;

type
  stop_t     : 0..STOPS-1;
  index_t    : 0..SLOTS-1;
  hops_t     : 0..STOPS-1;
  sequence_t : 0..SEQUENCES-1;
  queue_t    : 0..QUEUE;
  count_t    : 0..LIMIT;
  buffer_t   : 0..BUFFER;

  kind_t : enum { GUARANTEED, BEST_EFFORT, CONFIG_REQUEST, CONFIG_ANSWER };

  flit_t : record
    kind     : kind_t;
    source   : stop_t;
    dest     : stop_t;
    sequence : sequence_t;
    write    : boolean;
    own      : boolean;
  end;

  -- one register of the link bundle
  bundle_t : record
    valid     : boolean;
    flit      : flit_t;
    credit    : array [stop_t] of boolean;
    be_valid  : boolean;
    be_target : stop_t;
    be_return : stop_t;
  end;

  entry_t : record
    own   : boolean;
    reach : hops_t;
  end;

  candidate_t : enum { NONE, CONNECTION, BEST };

  staging_t : record
    candidate : candidate_t;
    sequence  : sequence_t;
    own       : boolean;
  end;

  queue_state_t : record
    head  : sequence_t;
    count : queue_t;
  end;

  request_choice_t : enum { NO_REQUEST, WRITE_OWN, READ_ENTRY };

-- ===============================================================
-- State
-- ===============================================================

var
  index        : index_t;
  input        : array [stop_t] of bundle_t;
  output       : array [stop_t] of bundle_t;
  link         : array [stop_t] of bundle_t;
  staging      : array [stop_t] of staging_t;
  table        : array [stop_t] of array [index_t] of entry_t;

  queue        : array [stop_t] of queue_state_t;
  credits      : array [stop_t] of count_t;
  be_queue     : queue_state_t;
  be_credits   : 0..BE_LIMIT;
  be_pending   : 0..BE_LIMIT;

  buffer       : array [stop_t] of buffer_t;
  expected     : array [stop_t] of sequence_t;

  read_pending : boolean;

-- ===============================================================
-- Schedule
-- ===============================================================

-- Stop 0 sends to stop 2 and stop 1 to stop 0, each in two owned slots in
-- a row. Stop 2 sends best-effort traffic to stop 1, which ends in stop 1's
-- owned slots.
function connection_dest(k : stop_t) : stop_t;
begin
  if k = 0 then return 2; else return 0; endif;
end;

function has_connection(k : stop_t) : boolean;
begin
  return k != BE_SOURCE;
end;

function hops(origin : stop_t; target : stop_t) : hops_t;
begin
  return (target + STOPS - origin) % STOPS;
end;

function label(i : index_t; k : stop_t) : stop_t;
begin
  return (i + SLOTS - (3 * k) % SLOTS) % STOPS;
end;

procedure empty_bundle(var b : bundle_t);
begin
  b.valid := false;
  undefine b.flit;
  for s : stop_t do b.credit[s] := false; endfor;
  b.be_valid := false;
  undefine b.be_target;
  undefine b.be_return;
end;

procedure clear_flit(var b : bundle_t);
begin
  b.valid := false;
  undefine b.flit;
end;

procedure load_tables();
begin
  for k : stop_t do
    for i : index_t do
      table[k][i].own := false;
      table[k][i].reach := 0;
    endfor;
  endfor;

  table[0][1].own := true;
  table[0][2].own := true;
  table[1][1].own := true;
  table[1][2].own := true;

  -- Reach stops short of the configuration slot (2,6) and its approach
  -- (2,9), and ends at the next owned entry.
  for i : index_t do
    if i <= 5 | i = 7 | i = 8 then
      table[2][i].reach := 2;
    elsif i = 10 | i = 11 then
      table[2][i].reach := 1;
    endif;
  endfor;
end;

-- Flits and credits of one connection held in ring registers
function holds(b : bundle_t; k : stop_t) : 0..2;
var total : 0..2;
begin
  total := 0;
  if b.valid then
    if b.flit.kind = GUARANTEED & b.flit.source = k then total := 1; endif;
  endif;
  if b.credit[k] then total := total + 1; endif;
  return total;
end;

function carried(k : stop_t) : 0..18;
var total : 0..18;
begin
  total := 0;
  for j : stop_t do
    total := total + holds(input[j], k) + holds(output[j], k) + holds(link[j], k);
  endfor;
  return total;
end;

function holds_best(b : bundle_t) : 0..2;
var total : 0..2;
begin
  total := 0;
  if b.valid then
    if b.flit.kind = BEST_EFFORT then total := 1; endif;
  endif;
  if b.be_valid then total := total + 1; endif;
  return total;
end;

function be_carried() : 0..18;
var total : 0..18;
begin
  total := 0;
  for j : stop_t do
    total := total + holds_best(input[j]) + holds_best(output[j]) + holds_best(link[j]);
  endfor;
  return total;
end;

-- ===============================================================
-- Reset state, tables loaded
-- ===============================================================

startstate "tables loaded"
begin
  index := 0;
  for k : stop_t do
    empty_bundle(input[k]);
    empty_bundle(output[k]);
    empty_bundle(link[k]);
    staging[k].candidate := NONE;
    undefine staging[k].sequence;
    staging[k].own := false;

    queue[k].head := 0;
    queue[k].count := 0;
    if has_connection(k) then credits[k] := LIMIT; else credits[k] := 0; endif;
    buffer[k] := 0;
    expected[k] := 0;
  endfor;
  load_tables();

  be_queue.head := 0;
  be_queue.count := 0;
  be_credits := BE_LIMIT;
  be_pending := 0;
  read_pending := false;
end;

-- ===============================================================
-- One ring cycle
-- ===============================================================

-- Both connection queues fill together, and only the last stop's cluster
-- holds its read port back, to bound the run time.
ruleset push_connection : boolean; push_best : boolean;
        ready2 : boolean;
        request : request_choice_t do
rule "ring cycle"
  (request = NO_REQUEST | (index = REQUEST_INDEX & !read_pending))
  & (!push_best | be_queue.count < QUEUE)
==>
var next_input   : array [stop_t] of bundle_t;
    next_output  : array [stop_t] of bundle_t;
    next_link    : array [stop_t] of bundle_t;
    next_staging : array [stop_t] of staging_t;
    next_table   : array [stop_t] of array [index_t] of entry_t;
    b            : bundle_t;
    free         : boolean;
    ready        : boolean;
    taken        : boolean;
    entry        : entry_t;
    after_queue  : queue_state_t;
    after_credit : count_t;
    after_best   : queue_state_t;
    credit_in    : array [stop_t] of boolean;
    best_in      : boolean;
    next_index   : index_t;
begin
  next_table := table;
  next_index := (index + 1) % SLOTS;
  best_in := false;

  for k : stop_t do
    b := input[k];
    credit_in[k] := false;
    ready := k != STOPS-1 | ready2;

    -- Configuration slot and lane labels
    if index = (3 * k) % SLOTS then
      assert !b.valid | b.flit.kind = CONFIG_REQUEST | b.flit.kind = CONFIG_ANSWER
        "data flit in the configuration slot";
    endif;
    if label(index, k) = k then
      assert !b.be_valid "lane slot arrives occupied at its own stop";
    endif;

    -- Credit removal
    if b.credit[k] then
      credit_in[k] := true;
      b.credit[k] := false;
    endif;
    if b.be_valid & b.be_target = k then
      best_in := true;
      b.be_valid := false;
      undefine b.be_target;
      undefine b.be_return;
    endif;

    -- Eject, serve or pass
    free := !b.valid;
    if b.valid & (b.flit.kind = GUARANTEED | b.flit.kind = BEST_EFFORT) & b.flit.dest = k then
      assert buffer[k] < BUFFER "ejection buffer overflow";
      assert b.flit.sequence = expected[k] "flit lost or duplicated";
      expected[k] := (expected[k] + 1) % SEQUENCES;
      buffer[k] := buffer[k] + 1;
      clear_flit(b);
      free := true;
    elsif b.valid & b.flit.kind = CONFIG_REQUEST & b.flit.dest = k then
      if b.flit.write then
        next_table[k][WRITE_ENTRY].own := b.flit.own;
        clear_flit(b);
        free := true;
      else
        b.flit.kind := CONFIG_ANSWER;
        b.flit.own := table[k][WRITE_ENTRY].own;
        b.flit.source := k;
        b.flit.dest := 0;
      endif;
    endif;

    -- Inject from the staging register
    taken := false;
    if free & staging[k].candidate != NONE then
      b.valid := true;
      b.flit.sequence := staging[k].sequence;
      b.flit.source := k;
      undefine b.flit.write;
      undefine b.flit.own;
      if staging[k].candidate = CONNECTION then
        assert staging[k].sequence = queue[k].head & queue[k].count > 0 & credits[k] > 0
          "staged flit is not the queue head";
        b.flit.kind := GUARANTEED;
        b.flit.dest := connection_dest(k);
      else
        assert staging[k].sequence = be_queue.head & be_queue.count > 0 & be_credits > 0
          "staged flit is not the best-effort head";
        b.flit.kind := BEST_EFFORT;
        b.flit.dest := BE_DEST;
      endif;
      taken := true;
    elsif !free then
      assert !staging[k].own "owned slot arrives occupied";
    endif;

    -- Read port and credit return
    if ready & buffer[k] > 0 then
      buffer[k] := buffer[k] - 1;
      if k = BE_DEST then
        assert be_pending < BE_LIMIT "best-effort credit beyond the limit";
        be_pending := be_pending + 1;
      else
        for s : stop_t do
          if has_connection(s) & connection_dest(s) = k then
            assert !b.credit[s] "credit bit set twice";
            b.credit[s] := true;
          endif;
        endfor;
      endif;
    endif;
    if k = BE_DEST & be_pending > 0 & label(index, k) = k & !b.be_valid then
      b.be_valid := true;
      b.be_target := BE_SOURCE;
      b.be_return := k;
      be_pending := be_pending - 1;
    endif;
    next_output[k] := b;

    -- The next candidate is chosen from the queue and credit count as they
    -- stand after this cycle's injection, or a flit in two owned slots in a
    -- row is sent twice.
    after_queue := queue[k];
    after_credit := credits[k];
    after_best := be_queue;
    if taken & staging[k].candidate = CONNECTION then
      after_queue.head := (after_queue.head + 1) % SEQUENCES;
      after_queue.count := after_queue.count - 1;
      after_credit := after_credit - 1;
    elsif taken & staging[k].candidate = BEST then
      after_best.head := (after_best.head + 1) % SEQUENCES;
      after_best.count := after_best.count - 1;
      be_credits := be_credits - 1;
    endif;

    -- Stage the candidate for the next index, from the table as it was
    entry := table[k][next_index];
    next_staging[k].own := entry.own;
    if has_connection(k) & entry.own & after_queue.count > 0 & after_credit > 0 then
      next_staging[k].candidate := CONNECTION;
      next_staging[k].sequence := after_queue.head;
    elsif k = BE_SOURCE & after_best.count > 0 & be_credits > 0
          & hops(k, BE_DEST) <= entry.reach then
      next_staging[k].candidate := BEST;
      next_staging[k].sequence := after_best.head;
    else
      next_staging[k].candidate := NONE;
      undefine next_staging[k].sequence;
    endif;

    -- Counters
    if k = BE_SOURCE then
      be_queue := after_best;
      if best_in then be_credits := be_credits + 1; endif;
    endif;
    queue[k] := after_queue;
    credits[k] := after_credit;
    if credit_in[k] then
      assert has_connection(k) & credits[k] < LIMIT "credit beyond the limit";
      credits[k] := credits[k] + 1;
    endif;
  endfor;

  -- Link stages and the host gateway on the link from the last stop
  for k : stop_t do
    next_link[k] := output[k];
    next_input[(k + 1) % STOPS] := link[k];
  endfor;

  if index = ANSWER_INDEX & output[STOPS-1].valid
     & output[STOPS-1].flit.kind = CONFIG_ANSWER then
    assert read_pending "answer that no read asked for";
    read_pending := false;
    clear_flit(next_link[STOPS-1]);
  endif;

  if request != NO_REQUEST then
    assert !output[STOPS-1].valid "configuration slot leaves the last stop occupied";
    b := output[STOPS-1];
    b.valid := true;
    b.flit.kind := CONFIG_REQUEST;
    b.flit.source := 0;
    b.flit.sequence := 0;
    if request = WRITE_OWN then
      b.flit.dest := 0;
      b.flit.write := true;
      b.flit.own := !table[0][WRITE_ENTRY].own;
    else
      b.flit.dest := 1;
      b.flit.write := false;
      undefine b.flit.own;
      read_pending := true;
    endif;
    next_link[STOPS-1] := b;
  endif;

  -- Cluster pushes
  for k : stop_t do
    if has_connection(k) & push_connection & queue[k].count < QUEUE then
      queue[k].count := queue[k].count + 1;
    endif;
  endfor;
  if push_best then
    be_queue.count := be_queue.count + 1;
  endif;

  input := next_input;
  output := next_output;
  link := next_link;
  staging := next_staging;
  table := next_table;
  index := next_index;
end;
end;

-- ===============================================================
-- Properties
-- ===============================================================

invariant "credits conserved"
  forall k : stop_t do
    !has_connection(k)
    | credits[k] + buffer[connection_dest(k)] + carried(k) = LIMIT
  endforall;

invariant "best-effort credits conserved"
  be_credits + buffer[BE_DEST] + be_pending + be_carried() = BE_LIMIT;
