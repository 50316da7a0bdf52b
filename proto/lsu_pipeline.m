-- ============================================================================
-- lsu_pipeline.m  Data-cache pipeline of the LSU, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  SB_SIZE    : 2;
  QUEUE_SIZE : 4;
  LINES      : 2;
  WAYS       : 2;
  MAX_OPS    : 15;
  PROGRAM_LENGTH : 6;

  -- Decided rules. proto/run clears one at a time to replay a counterexample.
  RULE_SPLIT_HOLD    : true;
  RULE_REPLAY_TAIL   : true;
  RULE_STORE_ONCE    : true;
  RULE_QUEUE_ORDER   : true;
  RULE_UNCACHED_TAIL : true;

  -- Rules fixed before this model. proto/run sets one at a time to show the
  -- original fault again.
  PRE_R3  : false;
  PRE_R4  : false;
  PRE_R5  : false;
  PRE_R11 : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  line_t  : 0..LINES-1;
  way_t   : 0..WAYS-1;
  lane_t  : 0..1;
  value_t : 0..1;
  word_t  : array [lane_t] of value_t;
  mask_t  : array [lane_t] of boolean;
  sbi_t   : 0..SB_SIZE-1;
  count_t : 0..MAX_OPS;
  qn_t    : 0..QUEUE_SIZE;
  qi_t    : 0..QUEUE_SIZE-1;

  ptr_t : record
    index : sbi_t;
    wrap  : boolean;
  end;

  kind_t : enum { LOAD, STORE, ULOAD, USTORE, FENCE };

  -- One request as it moves through A, R, C, the replay queue and the miss
  -- register. Fields that a stage has not filled yet stay undefined.
  op_t : record
    kind   : kind_t;
    line   : line_t;
    data   : word_t;
    mask   : mask_t;
    expect : word_t;
    order  : count_t;
    tailed : boolean;
    tail   : ptr_t;
    wait   : boolean;
    fmatch : boolean;
    fentry : sbi_t;
    fsplit : boolean;
    fdata  : word_t;
    fmask  : mask_t;
    read   : boolean;
    hit    : boolean;
    way    : way_t;
    rdata  : word_t;
    rue    : boolean;
  end;

  entry_t : record
    valid   : boolean;
    kind    : kind_t;
    line    : line_t;
    data    : word_t;
    mask    : mask_t;
    issued  : boolean;
    written : boolean;
    cached  : boolean;
  end;

  port_t  : enum { P_IDLE, P_WRITE, P_FILL, P_UREAD };
  miss_t  : enum { M_DRAIN, M_INVAL, M_PORT, M_BUS, M_INSTALL, M_DONE };
  scrub_t : enum { SC_IDLE, SC_READ };
  class_t : enum { C_NONE, C_HIT, C_MISS, C_UNCACHED, C_RETRY };

-- ============================================================================
-- State
-- ============================================================================

var
  -- memory and the program-order reference
  mem       : array [line_t] of word_t;
  ref       : array [line_t] of word_t;

  -- cache set (all modelled lines map to it)
  tag_valid : array [way_t] of boolean;
  tag_line  : array [way_t] of line_t;
  cdata     : array [way_t] of word_t;
  cce       : array [way_t] of boolean;
  cue       : array [way_t] of boolean;
  nlf       : way_t;

  -- store buffer
  sb        : array [sbi_t] of entry_t;
  sb_head   : ptr_t;
  sb_alloc  : ptr_t;

  -- pipeline
  hold      : boolean;
  a_valid   : boolean;
  a_op      : op_t;
  r_valid   : boolean;
  r_op      : op_t;
  c_valid   : boolean;
  c_op      : op_t;
  s_valid   : boolean;
  s_op      : op_t;
  s_data    : word_t;
  s_error   : boolean;

  -- replay queue
  queue     : array [qi_t] of op_t;
  qn        : qn_t;

  -- miss register
  m_valid   : boolean;
  m_op      : op_t;
  m_state   : miss_t;
  m_fill    : word_t;
  m_error   : boolean;
  m_install : boolean;

  -- memory controller port
  port      : port_t;

  -- scrub slot
  scrub     : scrub_t;
  sc_way    : way_t;
  sc_data   : word_t;
  sc_ce     : boolean;
  sc_ue     : boolean;
  sc_clash  : boolean;

  -- bookkeeping
  returns   : count_t;
  stores    : count_t;
  issued    : 0..PROGRAM_LENGTH;
  upset_spent : boolean;
  finished  : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function full_mask(m : mask_t) : boolean;
begin
  return m[0] & m[1];
end;

function merge(base : word_t; over : word_t; m : mask_t) : word_t;
var w : word_t;
begin
  for i : lane_t do
    if m[i] then w[i] := over[i]; else w[i] := base[i]; endif;
  end;
  return w;
end;

function is_loadlike(k : kind_t) : boolean;
begin
  return k = LOAD | k = ULOAD | k = FENCE;
end;

function is_store(k : kind_t) : boolean;
begin
  return k = STORE | k = USTORE;
end;

function next_ptr(p : ptr_t) : ptr_t;
var n : ptr_t;
begin
  if p.index = SB_SIZE - 1 then
    n.index := 0;
    n.wrap := !p.wrap;
  else
    n.index := p.index + 1;
    n.wrap := p.wrap;
  endif;
  return n;
end;

function same_ptr(p : ptr_t; q : ptr_t) : boolean;
begin
  return p.index = q.index & p.wrap = q.wrap;
end;

-- Distance from the head, in allocation order
function position(i : sbi_t) : 0..SB_SIZE-1;
begin
  return (i + SB_SIZE - sb_head.index) % SB_SIZE;
end;

function linear(p : ptr_t) : 0..2*SB_SIZE-1;
begin
  if p.wrap then return p.index + SB_SIZE; else return p.index; endif;
end;

-- Entries allocated before tail t. A tail behind the head has none left.
function older_than(i : sbi_t; t : ptr_t) : boolean;
var span : 0..2*SB_SIZE-1;
begin
  span := (linear(t) + 2*SB_SIZE - linear(sb_head)) % (2*SB_SIZE);
  if span > SB_SIZE then span := 0; endif;
  return sb[i].valid & position(i) < span;
end;

function sb_count() : 0..SB_SIZE;
var n : 0..SB_SIZE;
begin
  n := 0;
  for i : sbi_t do
    if sb[i].valid then n := n + 1; endif;
  end;
  return n;
end;

function waiting_stores() : count_t;
var n : count_t;
begin
  n := 0;
  if a_valid then
    if is_store(a_op.kind) then n := n + 1; endif;
  endif;
  for i : qi_t do
    if i < qn then
      if is_store(queue[i].kind) then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function flagged() : boolean;
begin
  return exists w : way_t do cce[w] | cue[w] endexists;
end;

function find_way(l : line_t) : 0..WAYS;
var f : 0..WAYS;
begin
  f := WAYS;
  for w : way_t do
    if tag_valid[w] & tag_line[w] = l then f := w; endif;
  end;
  return f;
end;

procedure push(var o : op_t);
begin
  assert qn < QUEUE_SIZE "replay queue overflow";
  queue[qn] := o;
  qn := qn + 1;
end;

procedure pop();
begin
  for i := 0 to QUEUE_SIZE - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_SIZE - 1];
  qn := qn - 1;
end;

procedure clear_op(var o : op_t);
begin
  undefine o;
end;

-- Forward and read results are taken again at the next A cycle
procedure park(var o : op_t);
begin
  undefine o.fmatch;
  undefine o.fentry;
  undefine o.fsplit;
  undefine o.fdata;
  undefine o.fmask;
  if !PRE_R5 then
    o.read := false;
    undefine o.hit;
    undefine o.way;
    undefine o.rdata;
    undefine o.rue;
  endif;
end;

-- Only the order and the expected data are needed in S
procedure trim(var o : op_t);
var k : kind_t;
    e : word_t;
    n : count_t;
begin
  k := o.kind;
  n := o.order;
  if k != FENCE then e := o.expect; endif;
  undefine o;
  o.kind := k;
  o.order := n;
  if k != FENCE then o.expect := e; endif;
end;

-- Every returning op one place nearer the head of program order
procedure retire_one();
begin
  if a_valid & is_loadlike(a_op.kind) then a_op.order := a_op.order - 1; endif;
  if r_valid & is_loadlike(r_op.kind) then r_op.order := r_op.order - 1; endif;
  if c_valid & is_loadlike(c_op.kind) then c_op.order := c_op.order - 1; endif;
  if m_valid then m_op.order := m_op.order - 1; endif;
  for i : qi_t do
    if i < qn then
      if is_loadlike(queue[i].kind) then queue[i].order := queue[i].order - 1; endif;
    endif;
  end;
  returns := returns - 1;
end;

-- An unresolved load-like op that recorded tail t blocks the entry at t
function blocks_head(o : op_t) : boolean;
begin
  return is_loadlike(o.kind) & o.tailed & same_ptr(o.tail, sb_head);
end;

function drain_blocked(x_valid : boolean; x : op_t) : boolean;
var b : boolean;
begin
  if PRE_R4 then return false; endif;
  b := false;
  if x_valid then b := b | blocks_head(x); endif;
  if r_valid then b := b | blocks_head(r_op); endif;
  if c_valid then b := b | blocks_head(c_op); endif;
  if m_valid then b := b | blocks_head(m_op); endif;
  if RULE_QUEUE_ORDER then
    for i : qi_t do
      if i < qn then b := b | blocks_head(queue[i]); endif;
    end;
  endif;
  return b;
end;

function replay_ready(o : op_t) : boolean;
begin
  if is_store(o.kind) then
    return sb_count() < SB_SIZE;
  elsif o.wait then
    return same_ptr(sb_head, o.tail);
  else
    return true;
  endif;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for l : line_t do
    for i : lane_t do
      mem[l][i] := 0;
      ref[l][i] := 0;
    end;
  end;
  for w : way_t do
    tag_valid[w] := false;
    undefine tag_line[w];
    undefine cdata[w];
    cce[w] := false;
    cue[w] := false;
  end;
  nlf := 0;
  for i : sbi_t do
    sb[i].valid := false;
    undefine sb[i].kind;
    undefine sb[i].line;
    undefine sb[i].data;
    undefine sb[i].mask;
    undefine sb[i].issued;
    undefine sb[i].written;
    undefine sb[i].cached;
  end;
  sb_head.index := 0;
  sb_head.wrap := false;
  sb_alloc := sb_head;
  hold := false;
  a_valid := false; undefine a_op;
  r_valid := false; undefine r_op;
  c_valid := false; undefine c_op;
  s_valid := false; undefine s_op; undefine s_data; undefine s_error;
  undefine queue;
  qn := 0;
  m_valid := false; undefine m_op; undefine m_state;
  undefine m_fill; undefine m_error; undefine m_install;
  port := P_IDLE;
  scrub := SC_IDLE;
  undefine sc_way; undefine sc_data; undefine sc_ce; undefine sc_ue; undefine sc_clash;
  returns := 0;
  stores := 0;
  issued := 0;
  upset_spent := false;
  finished := false;
end;

-- ============================================================================
-- Single upset in a cached word, between two clock edges
-- ============================================================================

ruleset w : way_t; hard : boolean do
rule "upset"
  tag_valid[w] & !upset_spent
==>
begin
  if hard then cue[w] := true; else cce[w] := true; endif;
  upset_spent := true;
end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- request : 0 none, 1..2 lw to line 0..1, and to line 0: 3 sb byte 0,
--           4 sb byte 1, 5..6 sw with value 0..1, 7 uncached lw,
--           8 uncached sw, 9 fence.i. Byte stores write 1.
-- bus     : 0 nothing, 1 done, 2 done with the load's own word bad,
--           3 done with the other word of the line bad

ruleset request : 0..9; bus : 0..3 do
rule "cycle"
  (request = 0 | (!hold & issued < PROGRAM_LENGTH)) &
  (bus = 0 | port != P_IDLE) &
  (bus < 2 | port = P_FILL | (port = P_UREAD & bus = 2))
==>
var
  class     : class_t;
  flush     : boolean;
  x_valid   : boolean;
  x         : op_t;
  x_popped  : boolean;
  a_taken   : boolean;
  slot      : boolean;
  enter     : boolean;
  new_q     : array [qi_t] of op_t;
  new_qn    : qn_t;
  keep_q    : boolean;
  hd        : sbi_t;
  w         : 0..WAYS;
  v         : way_t;
  youngest  : 0..SB_SIZE;
  matches   : 0..SB_SIZE;
  result    : word_t;
  incoming  : op_t;
  issue     : boolean;
  fill_busy : boolean;
  m_port    : boolean;
  did_write : boolean;
  scrub_due : boolean;
begin
  did_write := false;

  -- The scrubber's walk is not modelled. Only a visit to a flagged word can
  -- write, so the scrub slot goes to that word at the first free cycle.
  scrub_due := exists u : way_t do tag_valid[u] & (cce[u] | cue[u]) endexists;

  -- S: return to the lanes
  if s_valid then
    assert s_op.order = 0 "load returned out of program order";
    if s_op.kind != FENCE then
      if s_error then
        assert s_data[0] = 0 & s_data[1] = 0 "faulted load returned data";
      else
        assert s_data = s_op.expect "load returned data other than the latest older store";
      endif;
    endif;
    s_valid := false;
    undefine s_op; undefine s_data; undefine s_error;
    retire_one();
  endif;

  -- C: classify
  class := C_NONE;
  if c_valid then
    switch c_op.kind
    case LOAD:
      if RULE_SPLIT_HOLD & c_op.fsplit then
        class := C_RETRY;
      elsif c_op.hit & !c_op.rue then
        class := C_HIT;
      else
        class := C_MISS;
      endif;
    case ULOAD, FENCE:
      class := C_UNCACHED;
    else
      error "store reached cycle C";
    endswitch;
  endif;
  flush := class = C_MISS | class = C_UNCACHED | class = C_RETRY;

  -- A: choose the access of this cycle
  x_valid := false;
  x_popped := false;
  a_taken := false;
  undefine x;
  if qn > 0 then
    if !m_valid & replay_ready(queue[0]) then
      x := queue[0];
      x.wait := false;
      x_valid := true;
      x_popped := true;
    endif;
  elsif a_valid & !m_valid then
    if !(is_store(a_op.kind) & sb_count() = SB_SIZE) then
      x := a_op;
      x_valid := true;
      a_taken := true;
    endif;
  endif;

  -- A: tail, forward match and tag read
  enter := false;
  if x_valid then
    if is_loadlike(x.kind) then
      if !x.tailed | !RULE_REPLAY_TAIL then
        x.tailed := true;
        x.tail := sb_alloc;
      endif;
      if x.kind = LOAD then
        youngest := SB_SIZE;
        matches := 0;
        for i : sbi_t do
          if older_than(i, x.tail) & sb[i].line = x.line then
            matches := matches + 1;
            if youngest = SB_SIZE then
              youngest := i;
            elsif position(i) > position(youngest) then
              youngest := i;
            endif;
          endif;
        end;
        x.fmatch := youngest != SB_SIZE;
        if x.fmatch then
          x.fentry := youngest;
          x.fsplit := !full_mask(sb[youngest].mask) & matches > 1;
          x.fdata := sb[youngest].data;
          x.fmask := sb[youngest].mask;
        else
          undefine x.fentry;
          x.fsplit := false;
          for i : lane_t do x.fdata[i] := 0; x.fmask[i] := false; end;
        endif;
        if !(PRE_R5 & x.read) then
          w := find_way(x.line);
          x.read := true;
          x.hit := w != WAYS;
          if x.hit then
            x.way := w;
            x.rdata := cdata[w];
            x.rue := cue[w];
          else
            undefine x.way;
            undefine x.rdata;
            x.rue := false;
          endif;
        endif;
      endif;
    else
      enter := true;
    endif;
  endif;
  slot := !x_valid;

  -- Store-buffer entry at the end of A
  if enter then
    hd := sb_alloc.index;
    assert !sb[hd].valid "store buffer overwrite";
    sb[hd].valid := true;
    sb[hd].kind := x.kind;
    sb[hd].line := x.line;
    sb[hd].data := x.data;
    sb[hd].mask := x.mask;
    sb[hd].issued := false;
    sb[hd].written := false;
    sb[hd].cached := false;
    sb_alloc := next_ptr(sb_alloc);
  endif;

  -- Replay queue after this cycle, in program order
  new_qn := 0;
  undefine new_q;
  if flush then
    if class = C_RETRY then
      new_q[new_qn] := c_op;
      new_q[new_qn].wait := true;
      park(new_q[new_qn]);
      new_qn := new_qn + 1;
    endif;
    if r_valid then
      new_q[new_qn] := r_op;
      park(new_q[new_qn]);
      new_qn := new_qn + 1;
    endif;
    if x_valid then
      if is_loadlike(x.kind) | !RULE_STORE_ONCE then
        new_q[new_qn] := x;
        if is_loadlike(x.kind) then park(new_q[new_qn]); endif;
        new_qn := new_qn + 1;
      endif;
    endif;
  endif;
  for i : qi_t do
    keep_q := i < qn;
    if keep_q & x_popped & i = 0 then keep_q := false; endif;
    if keep_q then
      assert new_qn < QUEUE_SIZE "replay queue overflow";
      new_q[new_qn] := queue[i];
      new_qn := new_qn + 1;
    endif;
  end;
  if a_valid & !a_taken then
    assert new_qn < QUEUE_SIZE "replay queue overflow";
    new_q[new_qn] := a_op;
    new_qn := new_qn + 1;
  endif;

  -- C to S, or C to the miss register
  if class = C_HIT then
    s_valid := true;
    s_op := c_op;
    if PRE_R11 & c_op.fmatch then
      if sb[c_op.fentry].valid then
        s_data := merge(c_op.rdata, sb[c_op.fentry].data, sb[c_op.fentry].mask);
      else
        s_data := merge(c_op.rdata, c_op.fdata, c_op.fmask);
      endif;
    else
      s_data := merge(c_op.rdata, c_op.fdata, c_op.fmask);
    endif;
    s_error := false;
    trim(s_op);
  elsif class = C_MISS | class = C_UNCACHED then
    assert !m_valid "second miss while the miss register is busy";
    m_valid := true;
    m_op := c_op;
    if class = C_UNCACHED then
      m_state := M_DRAIN;
    elsif c_op.hit then
      m_state := M_INVAL;
    else
      m_state := M_PORT;
    endif;
    undefine m_fill; undefine m_error; undefine m_install;
  endif;

  -- Memory controller answer
  if bus != 0 then
    switch port
    case P_WRITE:
      hd := sb_head.index;
      mem[sb[hd].line] := merge(mem[sb[hd].line], sb[hd].data, sb[hd].mask);
      sb[hd].written := true;
    case P_FILL:
      m_fill := mem[m_op.line];
      m_error := bus = 2;
      m_install := bus = 1;
      if m_install then m_state := M_INSTALL; else m_state := M_DONE; endif;
    case P_UREAD:
      m_fill := mem[m_op.line];
      m_error := bus = 2;
      m_install := false;
      m_state := M_DONE;
    endswitch;
    port := P_IDLE;
  endif;

  -- Miss register (decisions on the state before this cycle)
  m_port := false;
  if m_valid & !(class = C_MISS | class = C_UNCACHED) then
    switch m_state
    case M_DRAIN:
      if RULE_UNCACHED_TAIL then
        if same_ptr(sb_head, m_op.tail) then
          if m_op.kind = ULOAD then m_state := M_PORT; else m_state := M_DONE; endif;
        endif;
      else
        if sb_count() = 0 then
          if m_op.kind = ULOAD then m_state := M_PORT; else m_state := M_DONE; endif;
        endif;
      endif;
    case M_INVAL:
      if slot then
        w := find_way(m_op.line);
        if w != WAYS then
          tag_valid[w] := false;
          undefine tag_line[w];
          undefine cdata[w];
          cce[w] := false;
          cue[w] := false;
        endif;
        did_write := true;
        slot := false;
        m_state := M_PORT;
      endif;
    case M_PORT:
      if port = P_IDLE & bus = 0 then
        if m_op.kind = LOAD then port := P_FILL; else port := P_UREAD; endif;
        m_port := true;
        m_state := M_BUS;
      endif;
    case M_INSTALL:
      if slot then
        if tag_valid[0] = false then
          v := 0;
        elsif tag_valid[1] = false then
          v := 1;
        else
          v := nlf;
        endif;
        tag_valid[v] := true;
        tag_line[v] := m_op.line;
        cdata[v] := m_fill;
        cce[v] := false;
        cue[v] := false;
        nlf := 1 - v;
        did_write := true;
        slot := false;
        m_state := M_DONE;
      endif;
    case M_DONE:
      assert !s_valid "miss return collides with a hit";
      s_valid := true;
      s_op := m_op;
      trim(s_op);
      if m_op.kind = FENCE then
        undefine s_data;
        s_error := false;
      elsif m_error then
        s_data[0] := 0;
        s_data[1] := 0;
        s_error := true;
      elsif m_op.kind = LOAD then
        s_data := merge(m_fill, m_op.fdata, m_op.fmask);
        s_error := false;
      else
        s_data := m_fill;
        s_error := false;
      endif;
      m_valid := false;
      undefine m_op; undefine m_state; undefine m_fill; undefine m_error; undefine m_install;
    else
    endswitch;
  endif;

  -- Store-buffer drain of the head entry
  hd := sb_head.index;
  if sb[hd].valid then
    fill_busy := m_valid & (m_state = M_BUS | m_state = M_INSTALL) & m_op.kind = LOAD;
    issue := !sb[hd].issued & port = P_IDLE & !m_port & bus = 0 & !fill_busy &
             !drain_blocked(x_valid, x);
    if issue then
      sb[hd].issued := true;
      port := P_WRITE;
    elsif sb[hd].issued & !sb[hd].cached & slot then
      w := find_way(sb[hd].line);
      if w != WAYS then
        if full_mask(sb[hd].mask) then
          cdata[w] := sb[hd].data;
          cce[w] := false;
          cue[w] := false;
        elsif cue[w] then
          tag_valid[w] := false;
          undefine tag_line[w];
          undefine cdata[w];
          cce[w] := false;
          cue[w] := false;
        else
          cdata[w] := merge(cdata[w], sb[hd].data, sb[hd].mask);
          cce[w] := false;
        endif;
      endif;
      sb[hd].cached := true;
      did_write := true;
      slot := false;
    elsif sb[hd].written & sb[hd].cached then
      sb[hd].valid := false;
      undefine sb[hd].kind;
      undefine sb[hd].line;
      undefine sb[hd].data;
      undefine sb[hd].mask;
      undefine sb[hd].issued;
      undefine sb[hd].written;
      undefine sb[hd].cached;
      sb_head := next_ptr(sb_head);
      stores := stores - 1;
    endif;
  endif;

  -- Scrub slot
  if scrub = SC_READ & slot then
    if sc_clash & !PRE_R3 then
    elsif sc_ue then
      if tag_valid[sc_way] then
        tag_valid[sc_way] := false;
        undefine tag_line[sc_way];
        undefine cdata[sc_way];
        cce[sc_way] := false;
        cue[sc_way] := false;
      endif;
      did_write := true;
    elsif sc_ce then
      cdata[sc_way] := sc_data;
      cce[sc_way] := false;
      did_write := true;
    endif;
    slot := false;
    scrub := SC_IDLE;
    undefine sc_way; undefine sc_data; undefine sc_ce; undefine sc_ue; undefine sc_clash;
  elsif scrub_due & slot & !m_valid then
    scrub := SC_READ;
    if tag_valid[0] & (cce[0] | cue[0]) then sc_way := 0; else sc_way := 1; endif;
    sc_data := cdata[sc_way];
    sc_ce := cce[sc_way];
    sc_ue := cue[sc_way];
    sc_clash := false;
    slot := false;
  endif;
  if scrub = SC_READ & did_write then
    sc_clash := true;
  endif;

  -- Pipeline registers. A flushed op is already in the new queue.
  if r_valid & !flush then
    c_valid := true;
    c_op := r_op;
  else
    c_valid := false;
    undefine c_op;
  endif;
  if x_valid & is_loadlike(x.kind) & !flush then
    r_valid := true;
    r_op := x;
  else
    r_valid := false;
    undefine r_op;
  endif;

  for i : qi_t do
    if i < new_qn then queue[i] := new_q[i]; else undefine queue[i]; endif;
  end;
  qn := new_qn;

  -- Lane request accepted while hold is low
  a_valid := false;
  undefine a_op;
  if request != 0 then
    undefine incoming;
    incoming.tailed := false;
    incoming.wait := false;
    incoming.read := false;
    if request <= 2 then
      incoming.kind := LOAD;
      incoming.line := request - 1;
    elsif request <= 6 then
      incoming.kind := STORE;
      incoming.line := 0;
      incoming.mask[0] := request != 4;
      incoming.mask[1] := request != 3;
      for i : lane_t do
        if !incoming.mask[i] then
          incoming.data[i] := 0;
        elsif request <= 4 then
          incoming.data[i] := 1;
        else
          incoming.data[i] := request - 5;
        endif;
      end;
    elsif request = 7 then
      incoming.kind := ULOAD;
      incoming.line := 0;
    elsif request = 8 then
      incoming.kind := USTORE;
      incoming.line := 0;
      incoming.mask[0] := true;
      incoming.mask[1] := true;
      incoming.data[0] := 1;
      incoming.data[1] := 1;
    else
      incoming.kind := FENCE;
    endif;
    issued := issued + 1;
    if is_loadlike(incoming.kind) then
      assert returns < MAX_OPS "too many returns outstanding";
      incoming.order := returns;
      returns := returns + 1;
      if incoming.kind != FENCE then
        incoming.expect := ref[incoming.line];
      endif;
    else
      assert stores < MAX_OPS "too many stores outstanding";
      stores := stores + 1;
      ref[incoming.line] := merge(ref[incoming.line], incoming.data, incoming.mask);
    endif;
    a_valid := true;
    a_op := incoming;
  endif;

  -- lsu_hold for the next cycle
  hold := m_valid | qn > 0 | sb_count() = SB_SIZE;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function quiescent() : boolean;
begin
  return !a_valid & !r_valid & !c_valid & !s_valid & !m_valid & qn = 0 &
         sb_count() = 0 & port = P_IDLE & scrub = SC_IDLE;
end;

invariant "a line is held in one way only"
  !(tag_valid[0] & tag_valid[1] & tag_line[0] = tag_line[1]);

invariant "every accepted store is in the buffer exactly once"
  stores = sb_count() + waiting_stores();

invariant "memory holds every store when idle"
  quiescent() -> forall l : line_t do mem[l] = ref[l] endforall;

invariant "cache agrees with memory when idle"
  quiescent() -> forall w : way_t do
    (tag_valid[w] & !cue[w]) -> cdata[w] = mem[tag_line[w]]
  endforall;

-- A finished program toggles this bit, so that only a state that can
-- make no progress at all is reported as a deadlock.
rule "program finished"
  quiescent() & issued = PROGRAM_LENGTH
==>
begin
  finished := !finished;
end;
