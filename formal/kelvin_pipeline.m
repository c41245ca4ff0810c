-- Kelvin-SCE slice pipeline, one rule per clock cycle: one set of two ways, three lines, one open epoch

const
  LINES : 3;
  WAYS : 2;
  FRESH : 3;
  FIFO_SLOTS : 2;
  SEQ : 6;
  CAPTURE_BYPASS : true;
  PENDING_BYPASS : true;
  INGRESS_SPACING : true;

type
  line_t : 0..LINES-1;
  way_t : 0..WAYS-1;
  fresh_t : 1..FRESH;
  fresh_count_t : 0..FRESH;
  slot_t : 0..FIFO_SLOTS-1;
  slot_count_t : 0..FIFO_SLOTS;
  seq_t : 0..SEQ-1;

  -- live is the line's committed block L, or its closed shadow S after a drain rewrite
  shadow_t : enum { NO_SHADOW, CLOSED, OPEN };
  entry_t : record
    shadow : shadow_t;
    live_is_shadow : boolean;
    fresh : fresh_t;
  end;

  tag_t : record
    valid : boolean;
    line : line_t;
    dirty : boolean;
  end;

  set_t : record
    tag : array [way_t] of tag_t;
    data : array [way_t] of entry_t;
  end;

  kind_t : enum { NONE, READ, WRITE, DRAIN };
  target_t : enum { T_LIVE, T_SHADOW, T_FRESH, T_NONE };

  stage_t : record
    kind : kind_t;
    line : line_t;
    seq : seq_t;
    view : set_t;
    way : way_t;
    target : target_t;
    fresh : fresh_t;
  end;

  -- the tag word is written whole, so an update carries every way's tag
  update_t : record
    valid : boolean;
    tag : array [way_t] of tag_t;
    way : way_t;
    data : entry_t;
  end;

  miss_t : enum { M_IDLE, M_WAIT, M_FILL };
  walk_op_t : enum { W_WRITE, W_FETCH };
  walk_t : record
    op : walk_op_t;
    line : line_t;
    data : entry_t;
    through : boolean;
  end;

var
  memory : set_t;
  memory_out : set_t;
  read_last : boolean;
  s0 : stage_t;
  s1 : stage_t;
  s2 : stage_t;
  s3 : stage_t;
  s4 : stage_t;
  s5 : stage_t;
  write_back : update_t;
  miss : miss_t;
  missed : stage_t;
  victim : way_t;
  fetched : entry_t;
  replace : way_t;
  walk : array [0..2] of walk_t;
  walk_count : 0..3;
  dram : array [line_t] of entry_t;

  fifo : array [slot_t] of fresh_t;
  write_pointer : slot_t;
  read_pointer : slot_t;
  unread : slot_count_t;
  head_valid : boolean;
  head : fresh_t;
  refilled : fresh_count_t;
  popped : fresh_count_t;

  -- order tags count from the oldest request in flight
  next_seq : seq_t;
  reference : array [line_t] of entry_t;
  drain_pending : array [line_t] of boolean;


function same_entry(a : entry_t; b : entry_t) : boolean;
begin
  return a.shadow = b.shadow & a.live_is_shadow = b.live_is_shadow
         & (a.shadow != OPEN | a.fresh = b.fresh);
end;

function entry_of(shadow : shadow_t; live_is_shadow : boolean) : entry_t;
var e : entry_t;
begin
  undefine e;
  e.shadow := shadow;
  e.live_is_shadow := live_is_shadow;
  return e;
end;

function busy(s : stage_t) : boolean;
begin
  return s.kind != NONE;
end;

function writes_unmerged() : 0..6;
var n : 0..6;
begin
  n := 0;
  if s0.kind = WRITE then n := n + 1; endif;
  if s1.kind = WRITE then n := n + 1; endif;
  if s2.kind = WRITE then n := n + 1; endif;
  if s3.kind = WRITE then n := n + 1; endif;
  if s4.kind = WRITE then n := n + 1; endif;
  if miss != M_IDLE then
    if missed.kind = WRITE then n := n + 1; endif;
  endif;
  return n;
end;

-- the drain sends its next record after the write-through of the last one has its response
function drain_in_flight() : boolean;
begin
  if s0.kind = DRAIN | s1.kind = DRAIN | s2.kind = DRAIN | s3.kind = DRAIN | s4.kind = DRAIN | s5.kind = DRAIN then
    return true;
  endif;
  if miss != M_IDLE then
    if missed.kind = DRAIN then return true; endif;
  endif;
  return exists i : 0..2 do i < walk_count & walk[i].op = W_WRITE & walk[i].through end;
end;

-- an update written this cycle or still waiting replaces the stale ways of a view
procedure apply_update(var v : set_t; u : update_t);
begin
  for w : way_t do v.tag[w] := u.tag[w]; end;
  v.data[u.way] := u.data;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.kind := NONE;
end;

procedure tidy();
begin
  for w : way_t do
    if !memory.tag[w].valid then
      undefine memory.tag[w].line;
      undefine memory.tag[w].dirty;
      undefine memory.data[w];
    elsif memory.data[w].shadow != OPEN then
      undefine memory.data[w].fresh;
    endif;
  end;
  if !read_last then undefine memory_out; endif;
  if !write_back.valid then undefine write_back; write_back.valid := false; endif;
  if miss = M_IDLE then undefine missed; undefine victim; endif;
  if miss != M_FILL then undefine fetched; endif;
  for i : 0..2 do
    if i >= walk_count then undefine walk[i]; endif;
  end;
  for i : slot_t do
    if (i + FIFO_SLOTS - read_pointer) % FIFO_SLOTS >= unread then undefine fifo[i]; endif;
  end;
  if !head_valid then undefine head; endif;
  for l : line_t do
    if dram[l].shadow != OPEN then undefine dram[l].fresh; endif;
    if reference[l].shadow != OPEN then undefine reference[l].fresh; endif;
  end;
end;


-- one clock cycle; request, refill and walker progress are the environment's choice

procedure cycle(request_kind : kind_t; request_line : line_t; refill : boolean; walker : boolean);
var n0, n1, n2, n3, n4, n5 : stage_t;
    stall : boolean;
    detect : boolean;
    port_read : boolean;
    port_write_back : boolean;
    port_fill : boolean;
    view : set_t;
    hit : boolean;
    hit_way : way_t;
    e : entry_t;
    u : update_t;
    next_write_back : update_t;
    next_memory_out : set_t;
    head_next_valid : boolean;
    fresh_block : fresh_t;
    pop : boolean;
    retire : boolean;
    w : walk_t;
begin
  stall := miss != M_IDLE;
  n0 := s0; n1 := s1; n2 := s2; n3 := s3; n4 := s4; n5 := s5;
  next_write_back := write_back;
  pop := false;
  retire := false;
  u.valid := false;

  -- memory port: lookup read, then write-back, then fill
  port_read := busy(s1) & !stall;
  port_write_back := !port_read & write_back.valid;
  port_fill := !port_read & !write_back.valid & miss = M_FILL;
  if port_read then next_memory_out := memory; endif;

  -- stage 5: media command leaves in acceptance order
  if busy(s5) & !stall then
    assert s5.seq = 0 "request leaves out of acceptance order";
    clear_stage(n5);
    retire := true;
  endif;

  -- stage 4: way select, epoch select, fresh block from the FIFO head, merged entry
  if busy(s4) & !stall then
    e := s4.view.data[s4.way];
    assert same_entry(e, reference[s4.line]) "merge stage sees a stale entry";
    n5 := s4;
    switch s4.kind
    case READ:
      if e.shadow = OPEN then n5.target := T_FRESH; n5.fresh := e.fresh;
      elsif e.shadow = CLOSED then n5.target := T_SHADOW;
      else n5.target := T_LIVE; endif;
    case WRITE:
      if e.shadow = OPEN then
        n5.target := T_FRESH;
        n5.fresh := e.fresh;
      else
        assert head_valid "first write finds no fresh block at the FIFO head";
        assert head = popped + 1 "FIFO head is not the oldest refilled block";
        fresh_block := head;
        pop := true;
        popped := popped + 1;
        e.live_is_shadow := e.shadow = CLOSED | e.live_is_shadow;
        e.shadow := OPEN;
        e.fresh := fresh_block;
        n5.target := T_FRESH;
        n5.fresh := fresh_block;
        u.valid := true;
        u.tag := s4.view.tag;
        u.tag[s4.way].dirty := true;
        u.way := s4.way;
        u.data := e;
      endif;
    case DRAIN:
      cover e.shadow = OPEN "drain request sees a host write's shadow";
      n5.target := T_NONE;
      if e.shadow = CLOSED | s4.view.tag[s4.way].dirty then
        if e.shadow = CLOSED then
          e.shadow := NO_SHADOW;
          e.live_is_shadow := true;
          undefine e.fresh;
        endif;
        assert walk_count < 3 "walk queue overflow";
        w.op := W_WRITE;
        w.line := s4.line;
        w.data := e;
        w.through := true;
        walk[walk_count] := w;
        walk_count := walk_count + 1;
        u.valid := true;
        u.tag := s4.view.tag;
        u.tag[s4.way].dirty := false;
        u.way := s4.way;
        u.data := e;
      endif;
    endswitch;
    reference[s4.line] := e;
    undefine n5.view;
    undefine n5.way;
    if n5.target != T_FRESH then undefine n5.fresh; endif;
    clear_stage(n4);
  endif;

  -- stage 3: tag compare on the registered memory outputs, pending update bypassed
  detect := false;
  if busy(s3) & !stall then
    view := s3.view;
    cover write_back.valid & write_back.tag[write_back.way].valid
          & write_back.tag[write_back.way].line = s3.line
          "tag compare takes the same line's update from the write-back register";
    if PENDING_BYPASS & write_back.valid then apply_update(view, write_back); endif;
    hit := false;
    for w2 : way_t do
      if view.tag[w2].valid & view.tag[w2].line = s3.line then
        hit := true;
        hit_way := w2;
      endif;
    end;
    if hit then
      n4 := s3;
      n4.view := view;
      n4.way := hit_way;
      clear_stage(n3);
    else
      detect := true;
      missed := s3;
      missed.view := view;
      clear_stage(n3);
      -- victim: a free way, else the replacement pointer
      victim := replace;
      for w2 : way_t do
        if !view.tag[w2].valid then victim := w2; endif;
      end;
      if view.tag[victim].valid & view.tag[victim].dirty then
        cover true "miss writes back a dirty victim";
        assert walk_count < 3 "walk queue overflow";
        w.op := W_WRITE;
        w.line := view.tag[victim].line;
        w.data := view.data[victim];
        w.through := false;
        walk[walk_count] := w;
        walk_count := walk_count + 1;
      endif;
      undefine w;
      w.op := W_FETCH;
      w.line := s3.line;
      assert walk_count < 3 "walk queue overflow";
      walk[walk_count] := w;
      walk_count := walk_count + 1;
      miss := M_WAIT;
    endif;
  endif;

  -- stages 0 to 2 hold while the miss handler works and in the cycle of the miss
  if !stall & !detect then
    if busy(s2) then
      n3 := s2;
      -- the memory-output register captures after every read; a write-back in this cycle wins
      assert read_last "memory outputs captured without a read";
      n3.view := memory_out;
      cover port_write_back & write_back.tag[write_back.way].valid
            & write_back.tag[write_back.way].line = s2.line
            "memory output captured in the cycle its line is written back";
      if CAPTURE_BYPASS & port_write_back then apply_update(n3.view, write_back); endif;
      clear_stage(n2);
    endif;
    if busy(s1) then
      n2 := s1;
      clear_stage(n1);
    endif;
    if busy(s0) & (!INGRESS_SPACING | !busy(s1)) then
      n1 := s0;
      clear_stage(n0);
    endif;
    cover busy(s0) & busy(s1) "spine-edge register waits one cycle after a miss";
  endif;

  -- spine edge: ready is registered, so a request is taken in the cycle of a miss as well
  if request_kind != NONE then
    assert !busy(n0) "request arrives at a full spine-edge register";
    cover detect "request arrives in the cycle of a miss";
    n0.kind := request_kind;
    n0.line := request_line;
    n0.seq := next_seq;
    next_seq := next_seq + 1;
    if request_kind = DRAIN then drain_pending[request_line] := false; endif;
  endif;

  -- memory writes
  if port_write_back then
    for w2 : way_t do memory.tag[w2] := write_back.tag[w2]; end;
    memory.data[write_back.way] := write_back.data;
    next_write_back.valid := false;
  endif;
  if u.valid then
    assert !next_write_back.valid "update overwrites a write-back that has not been written";
    next_write_back := u;
  endif;
  if port_fill then
    missed.view.tag[victim].valid := true;
    missed.view.tag[victim].line := missed.line;
    missed.view.tag[victim].dirty := false;
    missed.view.data[victim] := fetched;
    memory.tag := missed.view.tag;
    memory.data[victim] := fetched;
    replace := (replace + 1) % WAYS;
    -- replay: the request re-enters tag compare with the filled set
    n3 := missed;
    miss := M_IDLE;
  endif;

  -- table walker, one transaction at a time
  if walker & walk_count > 0 then
    if walk[0].op = W_WRITE then
      dram[walk[0].line] := walk[0].data;
    else
      assert miss = M_WAIT & missed.line = walk[0].line "fetch response that the slice does not expect";
      assert same_entry(dram[walk[0].line], reference[walk[0].line]) "fetch returns a stale entry";
      fetched := dram[walk[0].line];
      miss := M_FILL;
    endif;
    if walk_count >= 2 then walk[0] := walk[1]; endif;
    if walk_count = 3 then walk[1] := walk[2]; endif;
    walk_count := walk_count - 1;
  endif;

  -- FIFO head: the two-port memory returns the old word on a same-address write, so read first
  head_next_valid := head_valid & !pop;
  if !head_next_valid & unread > 0 then
    head := fifo[read_pointer];
    read_pointer := (read_pointer + 1) % FIFO_SLOTS;
    unread := unread - 1;
    head_next_valid := true;
  endif;
  head_valid := head_next_valid;
  if refill then
    fifo[write_pointer] := refilled + 1;
    write_pointer := (write_pointer + 1) % FIFO_SLOTS;
    unread := unread + 1;
    refilled := refilled + 1;
  endif;

  if retire then
    next_seq := next_seq - 1;
    if busy(n0) then n0.seq := n0.seq - 1; endif;
    if busy(n1) then n1.seq := n1.seq - 1; endif;
    if busy(n2) then n2.seq := n2.seq - 1; endif;
    if busy(n3) then n3.seq := n3.seq - 1; endif;
    if busy(n4) then n4.seq := n4.seq - 1; endif;
    if busy(n5) then n5.seq := n5.seq - 1; endif;
    if miss != M_IDLE then missed.seq := missed.seq - 1; endif;
  endif;
  s0 := n0; s1 := n1; s2 := n2; s3 := n3; s4 := n4; s5 := n5;
  write_back := next_write_back;
  if port_read then memory_out := next_memory_out; read_last := true;
  else read_last := false; endif;
  tidy();
end;


ruleset k : kind_t; l : line_t; refill : boolean; walker : boolean do
  rule "clock"
    (k = NONE | (miss = M_IDLE & !busy(s0)))
    & (k != DRAIN | (drain_pending[l] & !drain_in_flight()))
    & (k != WRITE | refilled >= popped + writes_unmerged() + 1)
    & (k != NONE | l = 0)
    & (!refill | (unread < FIFO_SLOTS & refilled < FRESH))
    & (!walker | walk_count > 0)
  ==>
  begin
    cycle(k, l, refill, walker);
  end;
endruleset;


startstate "two lines cached, one in DRAM, two closed shadows awaiting the drain"
begin
  for l : line_t do
    if l = 1 then dram[l] := entry_of(NO_SHADOW, false);
    else dram[l] := entry_of(CLOSED, false); endif;
    reference[l] := dram[l];
    drain_pending[l] := dram[l].shadow = CLOSED;
  end;
  for w : way_t do
    memory.tag[w].valid := true;
    memory.tag[w].line := w;
    memory.tag[w].dirty := false;
    memory.data[w] := dram[w];
  end;
  read_last := false;
  clear_stage(s0);
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  write_back.valid := false;
  miss := M_IDLE;
  replace := 0;
  walk_count := 0;
  write_pointer := 0;
  read_pointer := 0;
  unread := 0;
  head_valid := false;
  refilled := 0;
  popped := 0;
  next_seq := 0;
  tidy();
end;


invariant "every cached line is in one way only"
  forall w1 : way_t do forall w2 : way_t do
    w1 = w2 | !memory.tag[w1].valid | !memory.tag[w2].valid | memory.tag[w1].line != memory.tag[w2].line
  end end;

invariant "no block is handed out twice"
  popped <= refilled
  & forall l1 : line_t do forall l2 : line_t do
      l1 = l2 | reference[l1].shadow != OPEN | reference[l2].shadow != OPEN
      | reference[l1].fresh != reference[l2].fresh
    end end;

liveness "pipeline empties"
  !busy(s0) & !busy(s1) & !busy(s2) & !busy(s3) & !busy(s4) & !busy(s5)
  & miss = M_IDLE & walk_count = 0 & !write_back.valid;
