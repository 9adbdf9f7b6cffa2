-- =============================================================================
-- link_pipeline.m : router link-layer pipelines, cycle by cycle
-- =============================================================================
--
-- One rule is one core_clk cycle of the router's tx_link and rx_link. The
-- cube is a packet-level peer that sees each flit as its UI 3 leaves.
-- Cut down from the RTL, so the search ends within the budget:
--   retry buffer of 4 entries (256), receive buffer of 2 flits (12), cube
--   input buffer of 2 flits (16), receive FIFO of 3 flits (8), one corrupted
--   router flit per run, TOTAL modulo 8 (32). SEQ keeps modulo 8.
-- Left out: errors on the cube's lanes (so the router's own drop state and
--   the cube's retry buffer are covered by link_messages.m only), training,
--   the receive reset, the 64-cycle timer, response tags and data bits. The
--   cube's flits reach the FIFO at a fixed phase, one every slot, and the
--   cube answers whenever it holds tokens (its own buffer still fills,
--   because it frees entries at will).
-- No liveness property: its proof did not finish within the budget, so
--   progress is checked in link_messages.m only.
-- Stage timing assumed from the units document:
--   phase 1   select and stamp (TOTAL includes entries freed this cycle),
--             new flit written to the retry buffer
--   phase 0   CRC, flit handed to tx_launch; replay read issued (rb_ce)
--   phase 1   UI 0 and UI 1 leave (header TOTAL is in UI 1)
--   phase 0   UI 2 and UI 3 leave (tail TOTAL is in UI 2)

const
  SEQ_MOD       : 8;
  TOTAL_MOD     : 8;            -- 32 in the RTL, checked in link_messages.m
  RB_ENTRIES    : 4;
  RX_DEPTH      : 2;
  CUBE_DEPTH    : 2;
  FIFO_FLITS    : 3;
  RESPONSE_FLITS : 2;           -- RD_RS
  TOKEN_BOUND   : 7;
  ERROR_BUDGET  : 1;

  -- decision; false gives a counterexample
  CANCEL_STALE_READ   : true;   -- a replay restart drops the read in flight

type
  seq_t     : 0..SEQ_MOD-1;
  total_t   : 0..TOTAL_MOD-1;
  ptr_t     : 0..RB_ENTRIES-1;
  lng_t     : 1..2;
  age_t     : 0..TOKEN_BOUND + 1;
  kind_t    : enum { NULL_PKT, IRTRY_PKT, SEQ_PKT };

  -- one flit; a one-flit packet is both header and tail
  flit_t : record
    kind     : kind_t;
    lng      : lng_t;
    header   : boolean;
    tail     : boolean;
    seq      : seq_t;
    frp      : ptr_t;
    rrp      : ptr_t;
    total    : total_t;
    replay   : boolean;
    bad      : boolean;
  end;

  entry_t : record
    seq   : seq_t;
    lng   : lng_t;
    first : boolean;
  end;

var
  phase        : 0..1;

  -- tx_link tables
  wptr         : ptr_t;
  acked        : ptr_t;
  rb           : array [ptr_t] of entry_t;
  last_seq     : seq_t;
  pool         : 0..CUBE_DEPTH;
  credited     : total_t;
  replaying    : boolean;
  rptr         : ptr_t;
  replay_mark  : boolean;
  restart_due  : boolean;
  restart_rrp  : ptr_t;
  tail_due     : boolean;      -- second flit of a packet still to select
  tail_flit    : flit_t;
  tail_new     : boolean;      -- that flit took a token and is not stored yet
  read_valid   : boolean;      -- replay read issued last cycle
  read_addr    : ptr_t;
  crc_stage    : flit_t;
  crc_valid    : boolean;
  launch       : flit_t;
  launch_valid : boolean;

  -- rx_link tables
  total        : total_t;
  rrp          : ptr_t;
  exp_seq      : seq_t;
  fifo         : array [0..FIFO_FLITS-1] of flit_t;
  fifo_count   : 0..FIFO_FLITS;
  pop_stage    : flit_t;       -- cycle 1, header popped
  pop_valid    : boolean;
  verdict      : flit_t;       -- cycle 2
  verdict_valid : boolean;
  verdict_tail_total : total_t;
  used         : 0..RX_DEPTH;
  rsp_valid    : boolean;

  -- cube, packet level
  cube_rx_head  : flit_t;      -- header of a two-flit packet
  cube_rx_open  : boolean;
  cube_exp_seq  : seq_t;
  cube_rrp      : ptr_t;
  cube_drop     : boolean;
  cube_used     : 0..CUBE_DEPTH;
  cube_total    : total_t;
  cube_credited : total_t;
  cube_pool     : 0..RX_DEPTH;
  cube_last_seq : seq_t;
  cube_irtry_due : boolean;
  cube_tail_due : boolean;
  cube_out      : flit_t;      -- tail of the response being sent

  -- checks
  errors_left  : 0..ERROR_BUDGET;
  token_age    : array [0..RX_DEPTH] of age_t;   -- pending returns, oldest first
  token_count  : 0..RX_DEPTH + 1;
  launched_total : total_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function ptr_diff(a : ptr_t; b : ptr_t) : ptr_t;
begin
  return (a + RB_ENTRIES - b) % RB_ENTRIES;
end;

function total_diff(a : total_t; b : total_t) : total_t;
begin
  return (a + TOTAL_MOD - b) % TOTAL_MOD;
end;

function rb_in_use() : ptr_t;
begin
  return ptr_diff(wptr, (acked + 1) % RB_ENTRIES);
end;

function fifo_has_packet() : boolean;
begin
  if fifo_count = 0 then return false; endif;
  return fifo[0].lng <= fifo_count;
end;

procedure fifo_pop();
begin
  for i := 0 to FIFO_FLITS - 2 do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

-- response flits that took a cube token and are not yet in the buffer
function response_flits_in_flight() : 0..FIFO_FLITS + 3;
var n : 0..FIFO_FLITS + 3;
begin
  n := 0;
  for i := 0 to FIFO_FLITS - 1 do
    if i < fifo_count then
      if fifo[i].kind = SEQ_PKT then n := n + 1; endif;
    endif;
  end;
  if pop_valid then
    if pop_stage.kind = SEQ_PKT then n := n + 1; endif;
  endif;
  if verdict_valid then
    if verdict.kind = SEQ_PKT then n := n + verdict.lng; endif;
  endif;
  if cube_tail_due then n := n + 1; endif;
  return n;
end;

-- a UI that carries TOTAL t has left
procedure total_launched(t : total_t);
var covered : total_t;
begin
  covered := total_diff(t, launched_total);
  assert covered <= token_count "TOTAL ahead of the entries freed";
  for i := 0 to RX_DEPTH do
    if i < token_count then
      if i + covered < token_count then
        token_age[i] := token_age[i + covered];
      else
        undefine token_age[i];
      endif;
    endif;
  end;
  token_count := token_count - covered;
  launched_total := t;
end;

-- =============================================================================
-- Cube
-- =============================================================================

procedure cube_take_packet(p : flit_t);
var head : entry_t;
begin
  if p.bad then
    cube_drop := true;
    cube_irtry_due := true;
    return;
  endif;

  cube_pool := cube_pool + total_diff(p.total, cube_credited);
  cube_credited := p.total;

  if p.kind != SEQ_PKT then return; endif;
  if cube_drop & !(p.replay & p.seq = cube_exp_seq) then return; endif;
  assert p.seq = cube_exp_seq "good request out of sequence";

  head := rb[(cube_rrp + 1) % RB_ENTRIES];
  assert p.frp = (cube_rrp + p.lng) % RB_ENTRIES & !isundefined(head.seq)
         & head.first & head.seq = p.seq & head.lng = p.lng
         "request lost, repeated or out of order";
  assert cube_used + p.lng <= CUBE_DEPTH "cube buffer overrun";
  cube_drop := false;
  cube_irtry_due := false;
  cube_used := cube_used + p.lng;
  cube_exp_seq := (p.seq + 1) % SEQ_MOD;
  cube_rrp := p.frp;
end;

-- the flit whose UI 3 leaves reaches the cube
procedure cube_receive(f : flit_t);
var p : flit_t;
begin
  if f.header & !f.tail then
    cube_rx_head := f;
    cube_rx_open := true;
    return;
  endif;
  p := f;
  if cube_rx_open then
    assert f.tail & !f.header "tail expected";
    p.bad := f.bad | cube_rx_head.bad;
    p.replay := cube_rx_head.replay;
    cube_rx_open := false;
    undefine cube_rx_head;
  endif;
  cube_take_packet(p);
end;

-- one flit every slot, as the real cube does
procedure cube_send(respond : boolean);
var f : flit_t;
begin
  undefine f;
  f.bad := false;
  f.total := cube_total;
  f.rrp := cube_rrp;
  f.header := true;
  f.tail := true;
  f.lng := 1;
  if cube_tail_due then
    f := cube_out;
    f.total := cube_total;
    cube_tail_due := false;
    undefine cube_out;
  elsif cube_irtry_due then
    f.kind := IRTRY_PKT;
    cube_irtry_due := false;
  elsif respond & cube_pool >= RESPONSE_FLITS then
    f.kind := SEQ_PKT;
    f.lng := RESPONSE_FLITS;
    f.seq := (cube_last_seq + 1) % SEQ_MOD;
    f.tail := false;
    cube_last_seq := f.seq;
    cube_pool := cube_pool - RESPONSE_FLITS;
    cube_out := f;
    cube_out.header := false;
    cube_out.tail := true;
    cube_tail_due := true;
  else
    f.kind := NULL_PKT;
  endif;
  assert fifo_count < FIFO_FLITS "receive FIFO overrun";
  fifo[fifo_count] := f;
  fifo_count := fifo_count + 1;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "link up"
begin
  phase := 0;
  wptr := 0;
  acked := RB_ENTRIES - 1;
  for i : ptr_t do undefine rb[i]; end;
  last_seq := 0;
  pool := CUBE_DEPTH;
  credited := 0;
  replaying := false;
  undefine rptr;
  replay_mark := false;
  restart_due := false;
  undefine restart_rrp;
  tail_due := false;
  undefine tail_flit;
  tail_new := false;
  read_valid := false;
  undefine read_addr;
  crc_valid := false;
  undefine crc_stage;
  launch_valid := false;
  undefine launch;

  total := RX_DEPTH;
  rrp := RB_ENTRIES - 1;
  exp_seq := 1;
  for i := 0 to FIFO_FLITS - 1 do undefine fifo[i]; end;
  fifo_count := 0;
  pop_valid := false;
  undefine pop_stage;
  verdict_valid := false;
  undefine verdict;
  undefine verdict_tail_total;
  used := 0;
  rsp_valid := false;

  undefine cube_rx_head;
  cube_rx_open := false;
  cube_exp_seq := 1;
  cube_rrp := RB_ENTRIES - 1;
  cube_drop := false;
  cube_used := 0;
  cube_total := 0;
  cube_credited := 0;
  cube_pool := 0;
  cube_last_seq := 0;
  cube_irtry_due := false;
  cube_tail_due := false;
  undefine cube_out;

  errors_left := ERROR_BUDGET;
  for i := 0 to RX_DEPTH do undefine token_age[i]; end;
  token_count := 0;
  launched_total := RX_DEPTH;
end;

-- =============================================================================
-- One core_clk cycle
-- =============================================================================
--
-- request    0 none, else the length of the host's next packet
-- rsp_ready  the host takes the rsp register
-- cube_free  the cube frees one input-buffer flit
-- corrupt    the flit handed to tx_launch this cycle is corrupted

ruleset request : 0..2; rsp_ready : boolean; cube_free : boolean;
        corrupt : boolean do
rule "cycle"
  (!corrupt | (errors_left > 0 & phase = 0 & crc_valid))
  & (!cube_free | cube_used > 0)
==>
var freed       : 0..1;
    read_valid_at_select : boolean;
    sel         : flit_t;
    sel_valid   : boolean;
    next_launch : flit_t;
    vrd         : flit_t;
begin
  freed := 0;
  read_valid_at_select := read_valid;
  undefine sel;
  sel_valid := false;

  -- ---------------------------------------------------------------------------
  -- Launch of the UIs in flight
  -- ---------------------------------------------------------------------------
  if launch_valid then
    if phase = 1 then
      if launch.header then total_launched(launch.total); endif;
    else
      if launch.tail then total_launched(launch.total); endif;
      cube_receive(launch);
      launch_valid := false;
      undefine launch;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Receive: verdict, rsp register, pops
  -- ---------------------------------------------------------------------------
  -- cycle 3: buffer head into rsp, entry freed
  if rsp_valid & rsp_ready then
    rsp_valid := false;
  endif;
  if !rsp_valid & used > 0 then
    rsp_valid := true;
    used := used - 1;
    freed := 1;
    assert token_count < RX_DEPTH + 1 "too many returns pending";
    token_age[token_count] := 0;
    token_count := token_count + 1;
  endif;

  -- cycle 2: verdict
  if verdict_valid then
    vrd := verdict;
    pool := pool + total_diff(verdict_tail_total, credited);
    credited := verdict_tail_total;
    assert ptr_diff(vrd.rrp, acked) <= rb_in_use() "RRP outside the unacknowledged entries";
    for i : ptr_t do
      if i != 0 & i <= ptr_diff(vrd.rrp, acked) then
        undefine rb[(acked + i) % RB_ENTRIES];
      endif;
    end;
    acked := vrd.rrp;
    if vrd.kind = IRTRY_PKT then
      restart_due := true;
      restart_rrp := vrd.rrp;
    elsif vrd.kind = SEQ_PKT then
      assert vrd.seq = exp_seq "response out of sequence";
      assert used + vrd.lng <= RX_DEPTH "receive buffer overrun";
      used := used + vrd.lng;
      exp_seq := (vrd.seq + 1) % SEQ_MOD;
    endif;
    verdict_valid := false;
    undefine verdict;
    undefine verdict_tail_total;
  endif;

  -- cycle 1: tail popped, CRC over the header; cycle 0: header popped
  if pop_valid then
    verdict := pop_stage;
    if pop_stage.lng = 2 then
      verdict_tail_total := fifo[0].total;
      fifo_pop();
    else
      verdict_tail_total := pop_stage.total;
    endif;
    verdict_valid := true;
    pop_valid := false;
    undefine pop_stage;
  elsif fifo_has_packet() then
    pop_stage := fifo[0];
    pop_valid := true;
    fifo_pop();
  endif;

  -- ---------------------------------------------------------------------------
  -- Transmit
  -- ---------------------------------------------------------------------------
  -- a replay starts only after the tail of the packet in flight
  if restart_due & !tail_due then
    restart_due := false;
    rptr := (restart_rrp + 1) % RB_ENTRIES;
    replaying := rptr != wptr;
    replay_mark := replaying;
    if !replaying then undefine rptr; endif;
    undefine restart_rrp;
    if CANCEL_STALE_READ then
      read_valid := false;
      undefine read_addr;
    endif;
  endif;

  if phase = 0 then
    -- CRC stage hands its flit to tx_launch
    if crc_valid then
      next_launch := crc_stage;
      if corrupt then
        next_launch.bad := true;
        errors_left := errors_left - 1;
      endif;
      launch := next_launch;
      launch_valid := true;
      crc_valid := false;
      undefine crc_stage;
    endif;
    -- replay read for the next select
    if replaying & !tail_due & !restart_due then
      read_valid := true;
      read_addr := rptr;
    endif;
  else
    -- select and stamp
    if tail_due then
      sel := tail_flit;
      sel_valid := true;
      tail_due := false;
      undefine tail_flit;
      if tail_new then
        rb[wptr].seq := sel.seq;
        rb[wptr].lng := sel.lng;
        rb[wptr].first := false;
        wptr := (wptr + 1) % RB_ENTRIES;
        tail_new := false;
      endif;
    elsif read_valid then
      assert !isundefined(rb[read_addr].seq) & rb[read_addr].first "replay read inside a packet";
      sel.kind := SEQ_PKT;
      sel.lng := rb[read_addr].lng;
      sel.seq := rb[read_addr].seq;
      sel.frp := (read_addr + sel.lng - 1) % RB_ENTRIES;
      sel.replay := replay_mark;
      sel_valid := true;
      replay_mark := false;
      rptr := (read_addr + sel.lng) % RB_ENTRIES;
      if rptr = wptr then
        replaying := false;
        undefine rptr;
      endif;
      read_valid := false;
      undefine read_addr;
    elsif replaying | restart_due then
      sel.kind := NULL_PKT;
      sel.lng := 1;
      sel_valid := true;
    elsif request > 0 & pool >= request
          & RB_ENTRIES - 1 - rb_in_use() >= request then
      sel.kind := SEQ_PKT;
      sel.lng := request;
      sel.seq := (last_seq + 1) % SEQ_MOD;
      sel.frp := (wptr + request - 1) % RB_ENTRIES;
      sel.replay := false;
      sel_valid := true;
      last_seq := sel.seq;
      pool := pool - request;
      rb[wptr].seq := sel.seq;
      rb[wptr].lng := request;
      rb[wptr].first := true;
      wptr := (wptr + 1) % RB_ENTRIES;
    else
      sel.kind := NULL_PKT;
      sel.lng := 1;
      sel_valid := true;
    endif;

    if sel_valid then
      sel.bad := false;
      sel.rrp := rrp;
      sel.total := (total + freed) % TOTAL_MOD;
      if isundefined(sel.header) then
        sel.header := true;
        sel.tail := sel.lng = 1;
        if sel.lng = 2 then
          tail_flit := sel;
          tail_flit.header := false;
          tail_flit.tail := true;
          tail_due := true;
          tail_new := sel.kind = SEQ_PKT & !read_valid_at_select;
        endif;
      endif;
      if sel.kind != SEQ_PKT then
        undefine sel.seq;
        undefine sel.frp;
        undefine sel.replay;
      endif;
      crc_stage := sel;
      crc_valid := true;
    endif;
  endif;

  total := (total + freed) % TOTAL_MOD;

  -- ---------------------------------------------------------------------------
  -- Cube
  -- ---------------------------------------------------------------------------
  if cube_free then
    cube_used := cube_used - 1;
    cube_total := (cube_total + 1) % TOTAL_MOD;
  endif;
  if phase = 0 then
    cube_send(true);
  endif;

  -- ---------------------------------------------------------------------------
  -- Token-return ages
  -- ---------------------------------------------------------------------------
  for i := 0 to RX_DEPTH do
    if i < token_count then
      assert token_age[i] < TOKEN_BOUND "token return over 7 cycles";
      token_age[i] := token_age[i] + 1;
    endif;
  end;

  phase := 1 - phase;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "router tokens conserved"
  pool + cube_used + total_diff(cube_total, credited)
    + ptr_diff(wptr, (cube_rrp + 1) % RB_ENTRIES)
    + (tail_new ? 1 : 0)
  = CUBE_DEPTH;

invariant "cube tokens conserved"
  cube_pool + used + total_diff(total, cube_credited) + response_flits_in_flight()
  = RX_DEPTH;

