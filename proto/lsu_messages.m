-- ============================================================================
-- lsu_messages.m  Messages between the LSU, memory controller and I-cache
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  SB_SIZE        : 2;
  PROGRAM_LENGTH : 5;

  -- Decided rules. proto/run clears one at a time to replay a counterexample.
  RULE_CACHE_AFTER_DONE : true;
  RULE_DROP_STALE_FILL  : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  byte_t  : 0..3;
  beat_t  : 0..3;
  value_t : 0..1;
  known_t : 0..2;
  sbi_t   : 0..SB_SIZE-1;
  strb_t  : array [byte_t] of boolean;
  word_t  : array [byte_t] of value_t;

  ptr_t : record
    index : sbi_t;
    wrap  : boolean;
  end;

  entry_t : record
    valid  : boolean;
    status : boolean;
    strb   : strb_t;
    value  : value_t;
    issued : boolean;
    done   : boolean;
    failed : boolean;
  end;

  load_t   : enum { L_CACHED, L_UREAD, L_STATUS, L_FENCE };
  phase_t  : enum { W_DRAIN, W_PORT, W_ANSWER, W_INVALIDATE };
  wait_t   : enum { P_IDLE, P_WRITE, P_READ };
  kind_t   : enum { K_FILL, K_UREAD, K_WRITE };
  ctl_t    : enum { C_IDLE, C_LSU, C_ICACHE };
  answer_t : enum { A_DATA, A_DONE };
  fetch_t  : enum { F_IDLE, F_REQUEST, F_ANSWER };

-- ============================================================================
-- State
-- ============================================================================

var
  -- external memory word, the other word of its line reads as zero.
  -- ref is the program-order value (2 = lost by a reported store error).
  mem        : word_t;
  ref        : array [byte_t] of known_t;
  status_reg : value_t;
  status_ref : value_t;

  -- D-cache copy of the line
  dc_valid   : boolean;
  dc_data    : word_t;

  -- store buffer
  sb         : array [sbi_t] of entry_t;
  sb_head    : ptr_t;
  sb_alloc   : ptr_t;

  -- load in the miss register
  ld_valid   : boolean;
  ld_kind    : load_t;
  ld_phase   : phase_t;
  ld_tail    : ptr_t;
  ld_expect  : array [byte_t] of known_t;
  ld_status  : value_t;

  -- LSU request port
  waiting    : wait_t;
  rq_valid   : boolean;
  rq_kind    : kind_t;
  rq_strb    : strb_t;
  rq_value   : value_t;

  -- memory controller
  ctl        : ctl_t;
  ctl_kind   : kind_t;
  ctl_strb   : strb_t;
  ctl_value  : value_t;
  ctl_beat   : beat_t;
  ctl_data   : word_t;
  ctl_error  : array [beat_t] of boolean;
  ctl_parity : boolean;

  -- answer on the LSU port
  an_valid   : boolean;
  an_kind    : answer_t;
  an_data    : word_t;
  an_error   : array [beat_t] of boolean;
  an_werror  : boolean;

  -- I-cache copy of the line and its fill port
  ic_valid   : boolean;
  ic_data    : word_t;
  ic_fetch   : fetch_t;
  ic_data_in : word_t;
  ic_early   : boolean;
  ic_stale   : boolean;

  -- invalidate handshake
  inv_busy   : boolean;
  inv_done   : boolean;
  inv_mem    : word_t;

  issued     : 0..PROGRAM_LENGTH;
  finished   : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function sb_count() : 0..SB_SIZE;
var n : 0..SB_SIZE;
begin
  n := 0;
  for i : sbi_t do
    if sb[i].valid then n := n + 1; endif;
  end;
  return n;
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

function both(s : strb_t; h : 0..1) : boolean;
begin
  return s[2*h] & s[2*h+1];
end;

function any(s : strb_t; h : 0..1) : boolean;
begin
  return s[2*h] | s[2*h+1];
end;

-- Buffered stores older than tail t, oldest first, over word w
function forward(w : word_t; t : ptr_t) : word_t;
var r : word_t;
    p : ptr_t;
begin
  r := w;
  p := sb_head;
  while !same_ptr(p, t) do
    if sb[p.index].valid & !sb[p.index].status then
      for b : byte_t do
        if sb[p.index].strb[b] then r[b] := sb[p.index].value; endif;
      end;
    endif;
    p := next_ptr(p);
  end;
  return r;
end;

procedure free_head();
var h : sbi_t;
begin
  h := sb_head.index;
  sb[h].valid := false;
  undefine sb[h].status;
  undefine sb[h].strb;
  undefine sb[h].value;
  undefine sb[h].issued;
  undefine sb[h].done;
  undefine sb[h].failed;
  sb_head := next_ptr(sb_head);
end;

procedure end_load();
begin
  ld_valid := false;
  undefine ld_kind;
  undefine ld_phase;
  undefine ld_tail;
  undefine ld_expect;
  undefine ld_status;
end;

procedure check_load(result : word_t);
begin
  for b : byte_t do
    if ld_expect[b] != 2 then
      assert result[b] = ld_expect[b] "load data differs from program order";
    endif;
  end;
end;

function quiescent() : boolean;
begin
  return !ld_valid & sb_count() = 0 & waiting = P_IDLE & !rq_valid &
         ctl = C_IDLE & !an_valid & !inv_busy & !inv_done & ic_fetch = F_IDLE;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for b : byte_t do
    mem[b] := 0;
    ref[b] := 0;
  end;
  status_reg := 0;
  status_ref := 0;
  dc_valid := false;
  undefine dc_data;
  for i : sbi_t do
    sb[i].valid := false;
    undefine sb[i].status;
    undefine sb[i].strb;
    undefine sb[i].value;
    undefine sb[i].issued;
    undefine sb[i].done;
    undefine sb[i].failed;
  end;
  sb_head.index := 0;
  sb_head.wrap := false;
  sb_alloc := sb_head;
  ld_valid := false;
  undefine ld_kind; undefine ld_phase; undefine ld_tail; undefine ld_expect;
  undefine ld_status;
  waiting := P_IDLE;
  rq_valid := false;
  undefine rq_kind; undefine rq_strb; undefine rq_value;
  ctl := C_IDLE;
  undefine ctl_kind; undefine ctl_strb; undefine ctl_value; undefine ctl_beat;
  undefine ctl_data; undefine ctl_error; undefine ctl_parity;
  an_valid := false;
  undefine an_kind; undefine an_data; undefine an_error; undefine an_werror;
  ic_valid := false;
  undefine ic_data;
  ic_fetch := F_IDLE;
  undefine ic_data_in; undefine ic_early; undefine ic_stale;
  inv_busy := false;
  inv_done := false;
  undefine inv_mem;
  issued := 0;
  finished := false;
end;

-- ============================================================================
-- Lane side
-- ============================================================================

-- shape 0 word, 1 half-word 0, 2..3 byte 0..1, 4 status register. The
-- upper half-word behaves as the lower one and is written by word stores
-- only. The lane issues nothing between a fence and its return.
ruleset shape : 0..4; value : value_t do
rule "accept store"
  issued < PROGRAM_LENGTH & sb_count() < SB_SIZE &
  !(ld_valid & ld_kind = L_FENCE)
==>
var h : sbi_t;
begin
  h := sb_alloc.index;
  sb[h].valid := true;
  sb[h].status := shape = 4;
  sb[h].value := value;
  for b : byte_t do
    switch shape
    case 0, 4: sb[h].strb[b] := true;
    case 1:    sb[h].strb[b] := b < 2;
    else       sb[h].strb[b] := b = shape - 2;
    endswitch;
  end;
  sb[h].issued := false;
  sb[h].done := false;
  sb[h].failed := false;
  sb_alloc := next_ptr(sb_alloc);
  if shape = 4 then
    status_ref := value;
  else
    for b : byte_t do
      if sb[h].strb[b] then ref[b] := value; endif;
    end;
  endif;
  issued := issued + 1;
end;
end;

ruleset kind : load_t do
rule "accept load"
  issued < PROGRAM_LENGTH & !ld_valid
==>
begin
  issued := issued + 1;
  if kind = L_CACHED & dc_valid then
    -- hit: no message
    ld_expect := ref;
    ld_tail := sb_alloc;
    check_load(forward(dc_data, sb_alloc));
    undefine ld_expect;
    undefine ld_tail;
  else
    ld_valid := true;
    ld_kind := kind;
    ld_tail := sb_alloc;
    if kind = L_CACHED then ld_phase := W_PORT; else ld_phase := W_DRAIN; endif;
    if kind = L_CACHED | kind = L_UREAD then ld_expect := ref; endif;
    if kind = L_STATUS then ld_status := status_ref; endif;
  endif;
end;
end;

-- ============================================================================
-- LSU: miss register
-- ============================================================================

rule "older stores drained"
  ld_valid & ld_phase = W_DRAIN & same_ptr(sb_head, ld_tail)
==>
begin
  switch ld_kind
  case L_UREAD:
    ld_phase := W_PORT;
  case L_STATUS:
    assert status_reg = ld_status "status load and status store out of order";
    end_load();
  case L_FENCE:
    assert !inv_busy & !inv_done "second invalidate while one is pending";
    inv_busy := true;
    inv_mem := mem;
    ld_phase := W_INVALIDATE;
  else
    error "cached load waiting for the buffer";
  endswitch;
end;

rule "load request"
  ld_valid & ld_phase = W_PORT & waiting = P_IDLE & !rq_valid
==>
begin
  rq_valid := true;
  if ld_kind = L_CACHED then rq_kind := K_FILL; else rq_kind := K_UREAD; endif;
  for b : byte_t do rq_strb[b] := true; end;
  undefine rq_value;
  waiting := P_READ;
  ld_phase := W_ANSWER;
end;

rule "invalidate done"
  inv_done
==>
begin
  assert ld_valid & ld_phase = W_INVALIDATE "invalidate_done that no fence waits for";
  assert !ic_valid | ic_data = inv_mem "I-cache holds instructions older than the fence";
  inv_done := false;
  end_load();
end;

-- ============================================================================
-- LSU: store-buffer drain of the head entry
-- ============================================================================

-- Only an older load that is still unresolved holds the head back
rule "drain request"
  sb[sb_head.index].valid & !sb[sb_head.index].issued &
  !(ld_valid & same_ptr(ld_tail, sb_head)) &
  (sb[sb_head.index].status | (waiting = P_IDLE & !rq_valid))
==>
var h : sbi_t;
begin
  h := sb_head.index;
  if sb[h].status then
    status_reg := sb[h].value;
    free_head();
  else
    rq_valid := true;
    rq_kind := K_WRITE;
    rq_strb := sb[h].strb;
    rq_value := sb[h].value;
    sb[h].issued := true;
    waiting := P_WRITE;
    if !RULE_CACHE_AFTER_DONE & dc_valid then
      for b : byte_t do
        if sb[h].strb[b] then dc_data[b] := sb[h].value; endif;
      end;
    endif;
  endif;
end;

rule "drain cache write"
  sb[sb_head.index].valid & sb[sb_head.index].done
==>
var h : sbi_t;
begin
  h := sb_head.index;
  if RULE_CACHE_AFTER_DONE & dc_valid & !sb[h].failed then
    for b : byte_t do
      if sb[h].strb[b] then dc_data[b] := sb[h].value; endif;
    end;
  endif;
  free_head();
end;

-- ============================================================================
-- LSU: answers on the request port
-- ============================================================================

rule "answer"
  an_valid
==>
var result : word_t;
    h      : sbi_t;
    p      : ptr_t;
begin
  switch an_kind
  case A_DATA:
    assert waiting = P_READ "read data that no load waits for";
    assert ld_valid & ld_phase = W_ANSWER "read data outside a load";
    if an_error[0] | an_error[1] then
      -- load error, data zero, imprecise report
    elsif ld_kind = L_CACHED then
      check_load(forward(an_data, ld_tail));
    else
      check_load(an_data);
    endif;
    if ld_kind = L_CACHED & !(an_error[0] | an_error[1] | an_error[2] | an_error[3]) then
      dc_valid := true;
      dc_data := an_data;
    endif;
    end_load();
  case A_DONE:
    assert waiting = P_WRITE "write_done that no write waits for";
    h := sb_head.index;
    assert sb[h].valid & sb[h].issued & !sb[h].done "write_done for an entry the controller does not own";
    sb[h].done := true;
    sb[h].failed := an_werror;
    if an_werror then
      -- the store is lost, except where a younger buffered store rewrites it
      for b : byte_t do
        if sb[h].strb[b] then
          ref[b] := 2;
          p := next_ptr(sb_head);
          while !same_ptr(p, sb_alloc) do
            if !sb[p.index].status & sb[p.index].strb[b] then ref[b] := sb[p.index].value; endif;
            p := next_ptr(p);
          end;
          if ld_valid & !same_ptr(ld_tail, sb_head) then
            if ld_kind = L_CACHED | ld_kind = L_UREAD then ld_expect[b] := 2; endif;
          endif;
        endif;
      end;
    endif;
  endswitch;
  waiting := P_IDLE;
  an_valid := false;
  undefine an_kind; undefine an_data; undefine an_error; undefine an_werror;
end;

-- ============================================================================
-- Memory controller: one request at a time from either port
-- ============================================================================

ruleset parity_bad : boolean do
rule "take LSU request"
  rq_valid & ctl = C_IDLE & !an_valid & (!parity_bad | rq_kind = K_WRITE)
==>
begin
  assert (rq_kind = K_WRITE) = (waiting = P_WRITE) "request kind and LSU wait state differ";
  ctl := C_LSU;
  ctl_kind := rq_kind;
  ctl_strb := rq_strb;
  if rq_kind = K_WRITE then ctl_value := rq_value; else undefine ctl_value; endif;
  ctl_beat := 0;
  for b : byte_t do ctl_data[b] := 0; end;
  for i : beat_t do ctl_error[i] := false; end;
  ctl_parity := parity_bad;
  rq_valid := false;
  undefine rq_kind; undefine rq_strb; undefine rq_value;
end;
end;

-- One half-word on the bus. Beats 2 and 3 of a fill read the other word of
-- the line. A write with a parity error is dropped.
ruleset bad : boolean do
rule "bus beat"
  ctl = C_LSU
==>
var h : 0..1;
    last : beat_t;
begin
  if ctl_kind = K_FILL then last := 3; else last := 1; endif;
  switch ctl_kind
  case K_FILL, K_UREAD:
    if ctl_beat < 2 then
      h := ctl_beat;
      if any(ctl_strb, h) then
        ctl_data[2*h] := mem[2*h];
        ctl_data[2*h+1] := mem[2*h+1];
        ctl_error[ctl_beat] := bad;
      endif;
    else
      ctl_error[ctl_beat] := bad;
    endif;
  case K_WRITE:
    h := ctl_beat;
    if ctl_parity then
    elsif both(ctl_strb, h) then
      mem[2*h] := ctl_value;
      mem[2*h+1] := ctl_value;
    elsif any(ctl_strb, h) then
      if bad then
        ctl_error[ctl_beat] := true;
      else
        for b : byte_t do
          if b / 2 = h & ctl_strb[b] then mem[b] := ctl_value; endif;
        end;
      endif;
    endif;
  endswitch;
  if ctl_beat = last then
    an_valid := true;
    if ctl_kind = K_WRITE then
      an_kind := A_DONE;
      an_werror := ctl_parity | ctl_error[0] | ctl_error[1];
      undefine an_data;
      undefine an_error;
    else
      an_kind := A_DATA;
      an_data := ctl_data;
      an_error := ctl_error;
      undefine an_werror;
    endif;
    ctl := C_IDLE;
    undefine ctl_kind; undefine ctl_strb; undefine ctl_value; undefine ctl_beat;
    undefine ctl_data; undefine ctl_error; undefine ctl_parity;
  else
    ctl_beat := ctl_beat + 1;
  endif;
end;
end;

-- An I-cache fill reads the line in one step here, its beats are as above
rule "serve I-cache fill"
  ic_fetch = F_REQUEST & ctl = C_IDLE
==>
begin
  ic_data_in := mem;
  ic_fetch := F_ANSWER;
end;

-- ============================================================================
-- I-cache
-- ============================================================================

rule "I-cache miss"
  ic_fetch = F_IDLE & !ic_valid & !inv_busy
==>
begin
  ic_fetch := F_REQUEST;
  ic_stale := false;
  ic_early := false;
end;

rule "I-cache fill answer"
  ic_fetch = F_ANSWER
==>
begin
  if !(RULE_DROP_STALE_FILL & ic_stale) then
    assert !ic_early | ic_data_in = inv_mem "I-cache installed a line read before FENCE.I";
    ic_valid := true;
    ic_data := ic_data_in;
  endif;
  ic_fetch := F_IDLE;
  undefine ic_data_in; undefine ic_early; undefine ic_stale;
end;

rule "I-cache clears its tags"
  inv_busy
==>
begin
  ic_valid := false;
  undefine ic_data;
  if ic_fetch != F_IDLE then ic_stale := true; endif;
  if ic_fetch = F_ANSWER then ic_early := true; endif;
  inv_busy := false;
  inv_done := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

rule "program finished"
  quiescent() & issued = PROGRAM_LENGTH
==>
begin
  finished := !finished;
end;

invariant "memory holds every store that was not reported lost"
  quiescent() -> forall b : byte_t do ref[b] = 2 | mem[b] = ref[b] endforall;

invariant "D-cache agrees with memory when idle"
  quiescent() & dc_valid -> dc_data = mem;
