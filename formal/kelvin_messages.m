-- Kelvin-SCE message model: one slice, two lines in one cache set, serial table walker, DRAM copy, core reset

const
  LINES : 2;
  BLOCKS : 4;
  LOG_RECORDS : 2;
  FIFO_DEPTH : 1;
  MEDIA_WRITES : 1;
  WALK_QUEUE : 3;
  RESETS : 1;
  POP_WRITES_TOP : true;
  RESERVE : true;
  COMMIT_CLEARS_PROGRESS : true;

type
  line_t : scalarset(LINES);
  block_t : scalarset(BLOCKS);
  top_t : 0..BLOCKS;
  flags_t : array [block_t] of boolean;
  parity_t : 0..1;
  index_t : 0..LOG_RECORDS-1;
  count_t : 0..LOG_RECORDS;
  pending_t : 0..MEDIA_WRITES;
  fifo_slot_t : 0..FIFO_DEPTH-1;
  fifo_count_t : 0..FIFO_DEPTH;
  queue_slot_t : 0..WALK_QUEUE-1;
  queue_count_t : 0..WALK_QUEUE;
  owners_t : 0..16;

  entry_t : record
    live_valid : boolean;
    live : block_t;
    shadow_valid : boolean;
    shadow : block_t;
    shadow_epoch : parity_t;
  end;

  -- a block, or the zero block when some is false
  ref_t : record
    some : boolean;
    block : block_t;
  end;

  log_record_t : record
    line : line_t;
    no_block : boolean;
    block : block_t;
  end;

  -- slice word of the DRAM header
  header_t : record
    count : array [parity_t] of count_t;
    progress : count_t;
    drain_log : parity_t;
    top : top_t;
  end;

  walk_op_t : enum { FETCH, WRITE_BACK, LOG_APPEND, WRITE_THROUGH };
  walk_request_t : record
    op : walk_op_t;
    line : line_t;
    entry : entry_t;
    parity : parity_t;
    index : index_t;
    rec : log_record_t;
  end;

  transfer_op_t : enum { T_SLICE, T_ENTRY, T_STACK_WRITE, T_STACK_READ, T_HEADER, T_EPOCH, T_BUMP };
  source_t : enum { FROM_SLICE, FROM_POOL, FROM_COMMIT, FROM_RECOVERY };
  transfer_t : record
    busy : boolean;
    source : source_t;
    op : transfer_op_t;
    landed : boolean;
    request : walk_request_t;
    line : line_t;
    entry : entry_t;
    index : top_t;
    block : block_t;
    header : header_t;
    epoch : parity_t;
    bump : flags_t;
  end;

  kind_t : enum { NONE, READ, WRITE, DRAIN };
  stage_t : enum { LOOKUP, MISS, THROUGH };
  request_t : record
    kind : kind_t;
    line : line_t;
    stage : stage_t;
  end;

  mode_t : enum { STOPPED, STARTING, RUNNING };
  commit_t : enum { C_IDLE, C_WAIT_DRAIN, C_CLOSE, C_FLUSH, C_HEADER, C_EPOCH };
  pool_t : enum { P_IDLE, P_PUSH_STACK, P_PUSH_HEADER, P_POP_READ, P_POP_HEADER, P_BUMP };
  pool_owner_t : enum { FOR_SLICE, FOR_RECOVERY, FOR_REFILL };
  recover_t : enum { R_IDLE, R_DRAIN, R_DRAIN_WRITE, R_DRAIN_FREE, R_DRAIN_WAIT,
                     R_REVERT, R_REVERT_WRITE, R_REVERT_FREE, R_REVERT_WAIT };

var
  -- DRAM copy
  dram_entry : array [line_t] of entry_t;
  dram_epoch : parity_t;
  dram_header : header_t;
  -- the bump pointer is kept as the set of blocks it has not yet handed out
  dram_fresh : flags_t;
  dram_log : array [parity_t] of array [index_t] of log_record_t;
  dram_stack : array [0..BLOCKS-1] of block_t;

  -- spine
  mode : mode_t;
  initialised : boolean;
  epoch : parity_t;
  header : header_t;
  fresh : flags_t;
  -- copy of the durable bump word; a block still in it needs a header write first
  word_fresh : flags_t;
  router : request_t;
  -- a write held in the router for want of a record or block, stopped while the port is closed
  frozen : boolean;
  reserved : 0..2;
  commit : commit_t;
  transfer : transfer_t;
  pool : pool_t;
  pool_owner : pool_owner_t;
  pool_push : boolean;
  pool_advance : boolean;
  pool_block : block_t;
  pool_chunk : flags_t;
  recover : recover_t;
  recover_index : count_t;
  recover_block : block_t;

  -- slice, with a one-way cache
  cache_valid : boolean;
  cache_line : line_t;
  cache_entry : entry_t;
  cache_dirty : boolean;
  request : request_t;
  queue : array [queue_slot_t] of walk_request_t;
  queue_count : queue_count_t;
  slice_log : array [parity_t] of array [index_t] of log_record_t;
  log_count : count_t;
  free_valid : boolean;
  free_record : log_record_t;
  fifo : array [fifo_slot_t] of block_t;
  fifo_count : fifo_count_t;
  media_pending : array [block_t] of pending_t;

  -- reference, updated as if every request were handled alone
  newest : array [line_t] of ref_t;
  committed : array [line_t] of ref_t;
  durable_committed : array [line_t] of ref_t;
  leaked : array [block_t] of boolean;
  resets : 0..RESETS;


-- entry fields

function open_shadow(e : entry_t; p : parity_t) : boolean;
begin
  return e.shadow_valid & e.shadow_epoch = p;
end;

function closed_shadow(e : entry_t; p : parity_t) : boolean;
begin
  return e.shadow_valid & e.shadow_epoch != p;
end;

function same_ref(a : ref_t; b : ref_t) : boolean;
begin
  return a.some = b.some & (!a.some | a.block = b.block);
end;

function is_ref(a : ref_t; b : block_t) : boolean;
begin
  return a.some & a.block = b;
end;

function committed_block(e : entry_t; p : parity_t) : ref_t;
var r : ref_t;
begin
  undefine r;
  r.some := false;
  if closed_shadow(e, p) then
    r.some := true;
    r.block := e.shadow;
  elsif e.live_valid then
    r.some := true;
    r.block := e.live;
  endif;
  return r;
end;

function newest_block(e : entry_t) : ref_t;
var r : ref_t;
begin
  undefine r;
  r.some := false;
  if e.shadow_valid then
    r.some := true;
    r.block := e.shadow;
  elsif e.live_valid then
    r.some := true;
    r.block := e.live;
  endif;
  return r;
end;

procedure make_entry(var e : entry_t; c : ref_t; s : block_t; p : parity_t);
begin
  undefine e;
  e.live_valid := c.some;
  if c.some then e.live := c.block; endif;
  e.shadow_valid := true;
  e.shadow := s;
  e.shadow_epoch := p;
end;

procedure canonical(var e : entry_t);
begin
  e.live_valid := true;
  e.live := e.shadow;
  e.shadow_valid := false;
  undefine e.shadow;
  undefine e.shadow_epoch;
end;

procedure revert(var e : entry_t);
begin
  e.shadow_valid := false;
  undefine e.shadow;
  undefine e.shadow_epoch;
end;


-- state summaries

function media_total() : 0..BLOCKS*MEDIA_WRITES;
var n : 0..BLOCKS*MEDIA_WRITES;
begin
  n := 0;
  for b : block_t do n := n + media_pending[b]; end;
  return n;
end;

function drain_pending() : boolean;
begin
  return header.drain_log != epoch & header.progress < header.count[header.drain_log];
end;

function slice_walking() : boolean;
begin
  return queue_count > 0 | (transfer.busy & transfer.source = FROM_SLICE);
end;

function slice_idle() : boolean;
begin
  return request.kind = NONE & !slice_walking() & media_total() = 0 & !free_valid;
end;

function host_ready() : boolean;
begin
  return mode = RUNNING & (commit = C_IDLE | commit = C_WAIT_DRAIN) & router.kind = NONE;
end;

function router_held() : boolean;
begin
  return RESERVE & router.kind = WRITE
         & !(fifo_count >= reserved + 1 & log_count + reserved + 1 <= LOG_RECORDS);
end;

-- newest copy of an entry outside the cache: queued write, then unlanded write, then DRAM
function outside_entry(l : line_t) : entry_t;
var e : entry_t;
begin
  e := dram_entry[l];
  if transfer.busy & !transfer.landed then
    if transfer.op = T_ENTRY & transfer.line = l then e := transfer.entry; endif;
    if transfer.op = T_SLICE & transfer.request.line = l
       & (transfer.request.op = WRITE_BACK | transfer.request.op = WRITE_THROUGH) then
      e := transfer.request.entry;
    endif;
  endif;
  for i : queue_slot_t do
    if i < queue_count then
      if queue[i].line = l & (queue[i].op = WRITE_BACK | queue[i].op = WRITE_THROUGH) then
        e := queue[i].entry;
      endif;
    endif;
  end;
  return e;
end;

function current_entry(l : line_t) : entry_t;
begin
  if cache_valid & cache_line = l then return cache_entry; endif;
  return outside_entry(l);
end;

function newest_ok(l : line_t) : boolean;
var e : entry_t;
    r : ref_t;
begin
  e := current_entry(l);
  r := newest_block(e);
  return same_ref(r, newest[l]);
end;

function committed_ok(l : line_t) : boolean;
var e : entry_t;
    r : ref_t;
begin
  e := current_entry(l);
  r := committed_block(e, epoch);
  return same_ref(r, committed[l]);
end;

function write_queued(l : line_t) : boolean;
begin
  if transfer.busy & !transfer.landed & transfer.op = T_SLICE & transfer.request.line = l
     & (transfer.request.op = WRITE_BACK | transfer.request.op = WRITE_THROUGH) then
    return true;
  endif;
  return exists i : queue_slot_t do i < queue_count & queue[i].line = l
           & (queue[i].op = WRITE_BACK | queue[i].op = WRITE_THROUGH) end;
end;

-- owners of a block as the running engine sees them
function owners(b : block_t) : owners_t;
var n : owners_t;
    e : entry_t;
    c : ref_t;
    r : log_record_t;
begin
  n := 0;
  for i : 0..BLOCKS-1 do
    if i < header.top then
      if dram_stack[i] = b then n := n + 1; endif;
    endif;
  end;
  if fresh[b] then n := n + 1; endif;
  for i : fifo_slot_t do
    if i < fifo_count then
      if fifo[i] = b then n := n + 1; endif;
    endif;
  end;
  for l : line_t do
    e := current_entry(l);
    c := committed_block(e, epoch);
    if is_ref(c, b) then n := n + 1; endif;
    if open_shadow(e, epoch) then
      if e.shadow = b then n := n + 1; endif;
    endif;
  end;
  if drain_pending() then
    for i : index_t do
      if i >= header.progress & i < header.count[header.drain_log] then
        if mode = RUNNING then r := slice_log[header.drain_log][i];
        else r := dram_log[header.drain_log][i]; endif;
        if !r.no_block then
          if r.block = b then n := n + 1; endif;
        endif;
      endif;
    end;
  endif;
  if recover = R_REVERT_WRITE | recover = R_REVERT_FREE | recover = R_REVERT_WAIT then
    if recover_block = b then n := n + 1; endif;
  endif;
  return n;
end;

-- owners of a block that a recovery from the DRAM copy would find
function durable_owners(b : block_t) : owners_t;
var n : owners_t;
    e : entry_t;
    c : ref_t;
    r : log_record_t;
begin
  n := 0;
  for i : 0..BLOCKS-1 do
    if i < dram_header.top then
      if dram_stack[i] = b then n := n + 1; endif;
    endif;
  end;
  if dram_fresh[b] then n := n + 1; endif;
  for l : line_t do
    e := dram_entry[l];
    c := committed_block(e, dram_epoch);
    if is_ref(c, b) then n := n + 1; endif;
    if open_shadow(e, dram_epoch) then
      if e.shadow = b then n := n + 1; endif;
    endif;
  end;
  if dram_header.drain_log != dram_epoch then
    for i : index_t do
      if i >= dram_header.progress & i < dram_header.count[dram_header.drain_log] then
        r := dram_log[dram_header.drain_log][i];
        if !r.no_block then
          if r.block = b then n := n + 1; endif;
        endif;
      endif;
    end;
  endif;
  return n;
end;

function ownership_ok() : boolean;
begin
  for b : block_t do
    if owners(b) != (leaked[b] ? 0 : 1) then return false; endif;
  end;
  return true;
end;

function durable_ownership_ok() : boolean;
begin
  for b : block_t do
    if durable_owners(b) > 1 then return false; endif;
  end;
  return true;
end;

-- blocks that the specification allows a core reset to leak
function listed_leak(b : block_t) : boolean;
var e : entry_t;
begin
  for i : fifo_slot_t do
    if i < fifo_count then
      if fifo[i] = b then return true; endif;
    endif;
  end;
  if pool = P_POP_HEADER then
    if pool_block = b then return true; endif;
  endif;
  for l : line_t do
    e := current_entry(l);
    if open_shadow(e, epoch) then
      if e.shadow = b then return true; endif;
    endif;
  end;
  if fresh[b] & !dram_fresh[b] then return true; endif;
  if recover = R_REVERT_WRITE | recover = R_REVERT_FREE | recover = R_REVERT_WAIT then
    if recover_block = b then return true; endif;
  endif;
  return false;
end;


-- canonical form of dead state

procedure tidy();
var keep : top_t;
begin
  keep := 0;
  if initialised then keep := dram_header.top; endif;
  if mode != STOPPED then
    if header.top > keep then keep := header.top; endif;
    if pool = P_PUSH_HEADER | (pool = P_PUSH_STACK & transfer.busy & transfer.landed) then
      if pool_push & header.top + 1 > keep then keep := header.top + 1; endif;
    endif;
  endif;
  for i : 0..BLOCKS-1 do
    if i >= keep then undefine dram_stack[i]; endif;
  end;
  if mode = RUNNING then
    for i : index_t do
      if i >= log_count then undefine slice_log[epoch][i]; endif;
      if header.drain_log = epoch | i < header.progress | i >= header.count[1 - epoch] then
        undefine slice_log[1 - epoch][i];
      endif;
    end;
  else
    undefine slice_log;
  endif;
  if initialised then
    for i : index_t do
      if mode = RUNNING then
        if i >= log_count then
          undefine dram_log[epoch][i].no_block;
          undefine dram_log[epoch][i].block;
        endif;
      else
        undefine dram_log[dram_epoch][i].no_block;
        undefine dram_log[dram_epoch][i].block;
      endif;
    end;
  endif;
  for i : queue_slot_t do
    if i >= queue_count then undefine queue[i]; endif;
  end;
  for i : fifo_slot_t do
    if i >= fifo_count then undefine fifo[i]; endif;
  end;
  if !free_valid then undefine free_record; endif;
  if !cache_valid then
    undefine cache_line;
    undefine cache_entry;
    undefine cache_dirty;
  endif;
  if request.kind = NONE then undefine request; request.kind := NONE; endif;
  if router.kind = NONE then undefine router; router.kind := NONE; endif;
  if !transfer.busy then undefine transfer; transfer.busy := false; endif;
  if pool = P_IDLE then
    undefine pool_owner;
    undefine pool_push;
    undefine pool_advance;
    undefine pool_block;
  endif;
  if pool != P_BUMP then undefine pool_chunk; endif;
  if !(recover = R_REVERT_WRITE | recover = R_REVERT_FREE | recover = R_REVERT_WAIT) then
    undefine recover_block;
  endif;
  if !(recover = R_REVERT | recover = R_REVERT_WRITE | recover = R_REVERT_FREE | recover = R_REVERT_WAIT) then
    undefine recover_index;
  endif;
end;

procedure fifo_push(b : block_t);
begin
  assert fifo_count < FIFO_DEPTH "refill into a full FIFO";
  fifo[fifo_count] := b;
  fifo_count := fifo_count + 1;
end;

procedure enqueue(r : walk_request_t);
begin
  assert queue_count < WALK_QUEUE "walk queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure start_transfer(s : source_t; op : transfer_op_t);
begin
  assert !transfer.busy "walker issued a second transaction";
  undefine transfer;
  transfer.busy := true;
  transfer.source := s;
  transfer.op := op;
  transfer.landed := false;
end;

procedure clear_chip();
begin
  undefine header;
  undefine epoch;
  undefine fresh;
  undefine word_fresh;
  router.kind := NONE;
  frozen := false;
  reserved := 0;
  commit := C_IDLE;
  transfer.busy := false;
  pool := P_IDLE;
  recover := R_IDLE;
  cache_valid := false;
  request.kind := NONE;
  queue_count := 0;
  log_count := 0;
  free_valid := false;
  fifo_count := 0;
  for b : block_t do media_pending[b] := 0; end;
end;


ruleset garbage : line_t do
startstate "engine stopped, remap table zeroed"
begin
  for l : line_t do
    undefine dram_entry[l];
    dram_entry[l].live_valid := false;
    dram_entry[l].shadow_valid := false;
    undefine newest[l];
    newest[l].some := false;
    committed[l] := newest[l];
    durable_committed[l] := newest[l];
  end;
  undefine dram_epoch;
  undefine dram_header;
  undefine dram_fresh;
  -- log regions hold garbage before the first commit, modelled as records that free nothing
  for p : parity_t do
    for i : index_t do
      dram_log[p][i].line := garbage;
      dram_log[p][i].no_block := true;
      undefine dram_log[p][i].block;
    end;
  end;
  undefine dram_stack;
  for b : block_t do leaked[b] := false; end;
  resets := 0;
  mode := STOPPED;
  initialised := false;
  clear_chip();
  tidy();
end;
endruleset;


-- firmware

rule "START initialise"
  mode = STOPPED & !initialised
==>
begin
  dram_epoch := 0;
  dram_header.count[0] := 0;
  dram_header.count[1] := 0;
  dram_header.progress := 0;
  dram_header.drain_log := 1;
  dram_header.top := 0;
  for b : block_t do dram_fresh[b] := true; end;
  initialised := true;
  epoch := dram_epoch;
  header := dram_header;
  fresh := dram_fresh;
  word_fresh := dram_fresh;
  mode := RUNNING;
  tidy();
end;

rule "START recover"
  mode = STOPPED & initialised
==>
begin
  epoch := dram_epoch;
  header := dram_header;
  fresh := dram_fresh;
  word_fresh := dram_fresh;
  mode := STARTING;
  recover := R_DRAIN;
  tidy();
end;

rule "CTRL.COMMIT"
  mode = RUNNING & commit = C_IDLE
==>
begin
  commit := C_WAIT_DRAIN;
end;

rule "core reset"
  resets < RESETS & mode != STOPPED
==>
begin
  resets := resets + 1;
  cover request.kind = DRAIN & request.stage = THROUGH
        & closed_shadow(dram_entry[request.line], epoch)
        "core reset after a drain rewrite held only in the cache";
  cover transfer.busy & transfer.op = T_EPOCH & transfer.landed
        "core reset after the epoch write landed, before its response";
  cover commit = C_FLUSH | commit = C_HEADER "core reset during the commit flush";
  cover mode = STARTING "core reset during recovery";
  for b : block_t do
    if !leaked[b] & durable_owners(b) = 0 then
      assert listed_leak(b) "core reset leaks a block that the specification does not list";
      leaked[b] := true;
    endif;
  end;
  clear_chip();
  mode := STOPPED;
  for l : line_t do
    newest[l] := durable_committed[l];
    committed[l] := durable_committed[l];
  end;
  tidy();
end;


-- host port and router

ruleset l : line_t; k : kind_t do
  rule "host request"
    host_ready() & (k = READ | k = WRITE)
  ==>
  begin
    router.kind := k;
    router.line := l;
    router.stage := LOOKUP;
  end;
endruleset;

rule "router to slice"
  mode = RUNNING & router.kind != NONE & request.kind = NONE & !router_held() & !frozen
==>
begin
  if router.kind = WRITE & RESERVE then reserved := reserved + 1; endif;
  request := router;
  router.kind := NONE;
  tidy();
end;

rule "drain record to pipeline"
  mode = RUNNING & drain_pending() & request.kind = NONE & !free_valid
==>
begin
  request.kind := DRAIN;
  request.line := slice_log[header.drain_log][header.progress].line;
  request.stage := LOOKUP;
end;


-- slice pipeline, one request at a time

rule "lookup hit read"
  request.kind = READ & request.stage = LOOKUP & cache_valid & cache_line = request.line
==>
var r : ref_t;
begin
  r := newest_block(cache_entry);
  assert same_ref(r, newest[request.line]) "read of a block that is not the newest copy";
  request.kind := NONE;
  tidy();
end;

rule "lookup hit write in place"
  request.kind = WRITE & request.stage = LOOKUP & cache_valid & cache_line = request.line
  & open_shadow(cache_entry, epoch) & media_total() < MEDIA_WRITES
==>
begin
  assert is_ref(newest[request.line], cache_entry.shadow) "in-place write misses the newest block";
  assert forall x : line_t do !is_ref(committed[x], cache_entry.shadow) end "write over committed data";
  media_pending[cache_entry.shadow] := media_pending[cache_entry.shadow] + 1;
  if RESERVE then reserved := reserved - 1; endif;
  request.kind := NONE;
  tidy();
end;

rule "lookup hit first write"
  request.kind = WRITE & request.stage = LOOKUP & cache_valid & cache_line = request.line
  & !open_shadow(cache_entry, epoch) & media_total() < MEDIA_WRITES & queue_count < WALK_QUEUE
  & (RESERVE | fifo_count > 0)
==>
var c : ref_t;
    f : block_t;
    r : walk_request_t;
begin
  assert fifo_count > 0 "first write with no reserved block";
  assert log_count < LOG_RECORDS "first write with no reserved record";
  c := committed_block(cache_entry, epoch);
  assert same_ref(c, committed[request.line]) "merge source is not the committed block";
  cover !c.some "first write to a never-written line";
  cover closed_shadow(cache_entry, epoch) "first write before the line's record drained";
  f := fifo[0];
  for i : fifo_slot_t do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
  end;
  fifo_count := fifo_count - 1;
  make_entry(cache_entry, c, f, epoch);
  cache_dirty := true;

  undefine r;
  r.op := LOG_APPEND;
  r.line := request.line;
  r.parity := epoch;
  r.index := log_count;
  r.rec.line := request.line;
  r.rec.no_block := !c.some;
  if c.some then r.rec.block := c.block; endif;
  slice_log[epoch][log_count] := r.rec;
  log_count := log_count + 1;
  enqueue(r);

  assert forall x : line_t do !is_ref(committed[x], f) & !is_ref(newest[x], f) end "fresh block still owned";
  media_pending[f] := media_pending[f] + 1;
  newest[request.line].some := true;
  newest[request.line].block := f;
  if RESERVE then reserved := reserved - 1; endif;
  request.kind := NONE;
  tidy();
end;

rule "lookup hit drain"
  request.kind = DRAIN & request.stage = LOOKUP & cache_valid & cache_line = request.line
  & queue_count < WALK_QUEUE
==>
var changed : boolean;
    r : walk_request_t;
begin
  changed := closed_shadow(cache_entry, epoch);
  cover open_shadow(cache_entry, epoch) "drain finds the new epoch's shadow and only frees";
  if changed then canonical(cache_entry); endif;
  if changed | cache_dirty then
    undefine r;
    r.op := WRITE_THROUGH;
    r.line := request.line;
    r.entry := cache_entry;
    enqueue(r);
    cache_dirty := false;
    request.stage := THROUGH;
  else
    free_valid := true;
    free_record := slice_log[header.drain_log][header.progress];
    request.kind := NONE;
  endif;
  tidy();
end;

rule "lookup miss"
  request.kind != NONE & request.stage = LOOKUP & !(cache_valid & cache_line = request.line)
  & queue_count + 2 <= WALK_QUEUE
==>
var r : walk_request_t;
begin
  if cache_valid & cache_dirty then
    undefine r;
    r.op := WRITE_BACK;
    r.line := cache_line;
    r.entry := cache_entry;
    enqueue(r);
  endif;
  cache_valid := false;
  undefine r;
  r.op := FETCH;
  r.line := request.line;
  enqueue(r);
  request.stage := MISS;
  tidy();
end;

ruleset b : block_t do
  rule "media_done"
    media_pending[b] > 0
  ==>
  begin
    media_pending[b] := media_pending[b] - 1;
  end;
endruleset;

-- table walker, one DRAM transaction at a time

rule "walker takes slice request"
  mode = RUNNING & !transfer.busy & queue_count > 0
==>
var r : walk_request_t;
begin
  r := queue[0];
  if r.op = FETCH then
    assert !write_queued(r.line) "fetch passes a write to the same entry";
  endif;
  for i : queue_slot_t do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
  end;
  queue_count := queue_count - 1;
  start_transfer(FROM_SLICE, T_SLICE);
  transfer.request := r;
  tidy();
end;

rule "DRAM write lands"
  transfer.busy & !transfer.landed & transfer.op != T_STACK_READ
  & !(transfer.op = T_SLICE & transfer.request.op = FETCH)
==>
begin
  switch transfer.op
  case T_SLICE:
    if transfer.request.op = LOG_APPEND then
      dram_log[transfer.request.parity][transfer.request.index] := transfer.request.rec;
    else
      dram_entry[transfer.request.line] := transfer.request.entry;
    endif;
  case T_ENTRY:
    dram_entry[transfer.line] := transfer.entry;
  case T_STACK_WRITE:
    dram_stack[transfer.index] := transfer.block;
  case T_HEADER:
    dram_header := transfer.header;
  case T_EPOCH:
    -- commit point: every shadow of the closed epoch must be durable on the media
    assert media_total() = 0 "epoch written while a media write is not durable";
    dram_epoch := transfer.epoch;
    for l : line_t do durable_committed[l] := newest[l]; end;
  case T_BUMP:
    dram_fresh := transfer.bump;
  else
    error "unexpected DRAM write";
  endswitch;
  transfer.landed := true;
  tidy();
end;

rule "walker response"
  transfer.busy & (transfer.landed | transfer.op = T_STACK_READ
                   | (transfer.op = T_SLICE & transfer.request.op = FETCH))
==>
var source : source_t;
    op : transfer_op_t;
    request_op : walk_op_t;
    line : line_t;
    block : block_t;
    h : header_t;
begin
  source := transfer.source;
  op := transfer.op;
  if op = T_SLICE then
    request_op := transfer.request.op;
    line := transfer.request.line;
  endif;
  if op = T_HEADER then h := transfer.header; endif;
  if op = T_STACK_READ then block := dram_stack[transfer.index]; endif;
  transfer.busy := false;

  switch source
  case FROM_SLICE:
    if request_op = FETCH then
      if !(request.kind != NONE & request.stage = MISS & request.line = line) then
        error "fetch response that the slice does not expect";
      endif;
      cover request.kind != DRAIN & drain_pending()
            & slice_log[header.drain_log][header.progress].line = line
            & closed_shadow(dram_entry[line], epoch)
            "host miss fetches a line whose drain rewrite is pending";
      cache_valid := true;
      cache_line := line;
      cache_entry := dram_entry[line];
      cache_dirty := false;
      request.stage := LOOKUP;
    elsif request_op = WRITE_THROUGH then
      if !(request.kind = DRAIN & request.stage = THROUGH & request.line = line) then
        error "write-through response that the slice does not expect";
      endif;
      free_valid := true;
      free_record := slice_log[header.drain_log][header.progress];
      request.kind := NONE;
    endif;

  case FROM_POOL:
    switch pool
    case P_PUSH_STACK:
      pool := P_PUSH_HEADER;
    case P_PUSH_HEADER:
      header := h;
      pool := P_IDLE;
      if pool_owner = FOR_SLICE then
        if !free_valid then error "free_ready without a record"; endif;
        free_valid := false;
      elsif recover = R_DRAIN_WAIT then
        recover := R_DRAIN;
      elsif recover = R_REVERT_WAIT then
        recover_index := recover_index + 1;
        recover := R_REVERT;
      else
        error "push completion that nobody expects";
      endif;
    case P_POP_READ:
      pool_block := block;
      if POP_WRITES_TOP then
        pool := P_POP_HEADER;
      else
        header.top := header.top - 1;
        fifo_push(block);
        pool := P_IDLE;
      endif;
    case P_POP_HEADER:
      header := h;
      fifo_push(pool_block);
      pool := P_IDLE;
    case P_BUMP:
      word_fresh := dram_fresh;
      pool := P_IDLE;
    else
      error "pool response in an unexpected state";
    endswitch;

  case FROM_COMMIT:
    if commit = C_HEADER & op = T_HEADER then
      header := h;
      commit := C_EPOCH;
    elsif commit = C_EPOCH & op = T_EPOCH then
      epoch := 1 - epoch;
      log_count := 0;
      for l : line_t do committed[l] := newest[l]; end;
      commit := C_IDLE;
      frozen := false;
    else
      error "commit response in an unexpected state";
    endif;

  case FROM_RECOVERY:
    if recover = R_DRAIN_WRITE then
      recover := R_DRAIN_FREE;
    elsif recover = R_REVERT_WRITE then
      recover := R_REVERT_FREE;
    else
      error "recovery response in an unexpected state";
    endif;
  endswitch;
  tidy();
end;


-- commit sequencer

rule "commit waits for drain"
  commit = C_WAIT_DRAIN & !drain_pending()
==>
begin
  cover router.kind = WRITE "host port closes with a write still in the router";
  commit := C_CLOSE;
end;

rule "router stops with the port closed"
  commit = C_CLOSE & router_held() & !frozen
==>
begin
  cover true "a write held for want of a record or block stops the router for a commit";
  frozen := true;
end;

rule "commit flush"
  commit = C_CLOSE & (router.kind = NONE | frozen) & slice_idle()
==>
var r : walk_request_t;
begin
  if cache_valid & cache_dirty then
    undefine r;
    r.op := WRITE_BACK;
    r.line := cache_line;
    r.entry := cache_entry;
    enqueue(r);
    cache_dirty := false;
  endif;
  commit := C_FLUSH;
  tidy();
end;

rule "commit flush done"
  commit = C_FLUSH & !slice_walking()
==>
begin
  commit := C_HEADER;
end;

rule "commit writes slice header"
  commit = C_HEADER & !transfer.busy
==>
var h : header_t;
begin
  h := header;
  h.count[epoch] := log_count;
  h.drain_log := epoch;
  if COMMIT_CLEARS_PROGRESS then h.progress := 0; endif;
  start_transfer(FROM_COMMIT, T_HEADER);
  transfer.header := h;
end;

rule "commit writes epoch"
  commit = C_EPOCH & !transfer.busy
==>
begin
  start_transfer(FROM_COMMIT, T_EPOCH);
  transfer.epoch := 1 - epoch;
end;


-- free pool: pushes from drains and recovery, refills from the stack or the bump pointer

rule "spine takes drained record"
  mode = RUNNING & free_valid & pool = P_IDLE & !slice_walking()
==>
begin
  pool_owner := FOR_SLICE;
  pool_advance := true;
  pool_push := !free_record.no_block;
  if pool_push then
    pool_block := free_record.block;
    pool := P_PUSH_STACK;
  else
    pool := P_PUSH_HEADER;
  endif;
end;

rule "refill from stack"
  mode != STOPPED & pool = P_IDLE & fifo_count < FIFO_DEPTH & header.top > 0
==>
begin
  pool_owner := FOR_REFILL;
  pool := P_POP_READ;
end;

ruleset b : block_t do
  rule "refill from bump"
    mode != STOPPED & pool = P_IDLE & fifo_count < FIFO_DEPTH & header.top = 0
    & fresh[b] & !word_fresh[b]
  ==>
  begin
    fifo_push(b);
    fresh[b] := false;
  end;
endruleset;

-- the bump word moves by a chunk of two blocks, or one when only one is left
ruleset b1 : block_t; b2 : block_t do
  rule "bump word advances"
    mode != STOPPED & pool = P_IDLE & fifo_count < FIFO_DEPTH & header.top = 0
    & !(exists b : block_t do fresh[b] & !word_fresh[b] end)
    & fresh[b1] & fresh[b2]
    & (b1 != b2 | !(exists b : block_t do b != b1 & fresh[b] end))
  ==>
  begin
    pool_owner := FOR_REFILL;
    pool_chunk := word_fresh;
    pool_chunk[b1] := false;
    pool_chunk[b2] := false;
    pool := P_BUMP;
  end;
endruleset;

rule "pool transaction"
  pool != P_IDLE & !transfer.busy
==>
var h : header_t;
begin
  switch pool
  case P_PUSH_STACK:
    start_transfer(FROM_POOL, T_STACK_WRITE);
    transfer.index := header.top;
    transfer.block := pool_block;
  case P_PUSH_HEADER:
    h := header;
    if pool_push then
      assert h.top < BLOCKS "free stack overflow";
      h.top := h.top + 1;
    endif;
    if pool_advance then h.progress := h.progress + 1; endif;
    start_transfer(FROM_POOL, T_HEADER);
    transfer.header := h;
  case P_POP_READ:
    start_transfer(FROM_POOL, T_STACK_READ);
    transfer.index := header.top - 1;
  case P_POP_HEADER:
    h := header;
    h.top := h.top - 1;
    start_transfer(FROM_POOL, T_HEADER);
    transfer.header := h;
  case P_BUMP:
    start_transfer(FROM_POOL, T_BUMP);
    transfer.bump := pool_chunk;
  endswitch;
end;


-- recovery from the DRAM copy

rule "recovery drain step"
  mode = STARTING & recover = R_DRAIN & !transfer.busy
==>
var r : log_record_t;
    e : entry_t;
begin
  if drain_pending() then
    cover true "recovery finishes a drain";
    r := dram_log[header.drain_log][header.progress];
    e := dram_entry[r.line];
    if closed_shadow(e, epoch) then
      canonical(e);
      start_transfer(FROM_RECOVERY, T_ENTRY);
      transfer.line := r.line;
      transfer.entry := e;
      recover := R_DRAIN_WRITE;
    else
      recover := R_DRAIN_FREE;
    endif;
  else
    recover := R_REVERT;
    recover_index := 0;
  endif;
  tidy();
end;

rule "recovery drain free"
  mode = STARTING & recover = R_DRAIN_FREE & pool = P_IDLE
==>
var r : log_record_t;
begin
  r := dram_log[header.drain_log][header.progress];
  pool_owner := FOR_RECOVERY;
  pool_advance := true;
  pool_push := !r.no_block;
  if pool_push then
    pool_block := r.block;
    pool := P_PUSH_STACK;
  else
    pool := P_PUSH_HEADER;
  endif;
  recover := R_DRAIN_WAIT;
end;

rule "recovery revert step"
  mode = STARTING & recover = R_REVERT & !transfer.busy
==>
var r : log_record_t;
    e : entry_t;
    n : ref_t;
begin
  if recover_index < LOG_RECORDS then
    r := dram_log[epoch][recover_index];
    e := dram_entry[r.line];
    if open_shadow(e, epoch) then
      cover true "recovery reverts an open shadow";
      recover_block := e.shadow;
      revert(e);
      start_transfer(FROM_RECOVERY, T_ENTRY);
      transfer.line := r.line;
      transfer.entry := e;
      recover := R_REVERT_WRITE;
    else
      recover_index := recover_index + 1;
    endif;
  else
    -- recovery done: the DRAM copy must give every line its committed block
    for l : line_t do
      n := newest_block(dram_entry[l]);
      assert same_ref(n, durable_committed[l]) "recovery lost or resurrected data";
      assert !dram_entry[l].shadow_valid "recovery left a shadow";
    end;
    recover := R_IDLE;
    mode := RUNNING;
  endif;
  tidy();
end;

rule "recovery revert free"
  mode = STARTING & recover = R_REVERT_FREE & pool = P_IDLE
==>
begin
  pool_owner := FOR_RECOVERY;
  pool_advance := false;
  pool_push := true;
  pool_block := recover_block;
  pool := P_PUSH_STACK;
  recover := R_REVERT_WAIT;
end;


-- ownership

invariant "every block has exactly one owner unless leaked"
  mode = STOPPED | ownership_ok();

invariant "no block is owned twice in the DRAM copy"
  !initialised | durable_ownership_ok();

-- data

ruleset l : line_t do
  invariant "engine holds the newest block of every line"
    mode != RUNNING | newest_ok(l);

  invariant "engine holds the committed block of every line"
    mode != RUNNING | committed_ok(l);

  invariant "open shadow in DRAM has its record in the DRAM log"
    !initialised | !open_shadow(dram_entry[l], dram_epoch)
    | exists i : index_t do dram_log[dram_epoch][i].line = l end;
endruleset;

-- order and port rules

invariant "no request in the spine or slice after the commit flush starts"
  !(commit = C_FLUSH | commit = C_HEADER | commit = C_EPOCH)
  | ((router.kind = NONE | frozen) & request.kind = NONE & media_total() = 0);

invariant "host port closed unless running"
  !host_ready() | mode = RUNNING;

-- deadlock

liveness "commit finishes"
  commit = C_IDLE;

liveness "drain finishes"
  mode = RUNNING & !drain_pending();
