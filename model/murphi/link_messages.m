-- =============================================================================
-- link_messages.m : link retry, order and token messages
-- =============================================================================
--
-- Cut down from the RTL sizes, so the search ends within the budget:
--   retry buffer of 4 entries (256), router receive buffer of 2 flits (12),
--   cube input buffer and TOKEN_POOL of 2 flits (16), 2 packets in flight
--   each way. SEQ (mod 8) and TOTAL (mod 32) keep their real widths.
--   Requests are RD (one flit) and responses RD_RS (two flits), so WR and
--   WR_RS add nothing but states.
--   Errors are bounded: two bad packets and no receive reset in one run, one
--   bad packet and one receive reset in the other (model/model.mk).
-- Left out: training and link start, framing inside a packet (a corrupted
--   flit turns the whole packet into one with a bad CRC), the 64-cycle timer
--   as a count (a resend is allowed once the round trip has passed), the
--   separate header TOTAL (a packet carries the tail's, which is credited
--   after the header's and is never smaller), tags and data bits.
-- The receive reset is given to the router only, because the cube keeps
--   sending and is not reset.

const
  SEQ_MOD       : 8;
  TOTAL_MOD     : 32;
  RB_ENTRIES    : 4;
  RX_DEPTH      : 2;
  CUBE_DEPTH    : 2;
  CHAN_SLOTS    : 2;
  REQUEST_FLITS  : 1;   -- RD
  RESPONSE_FLITS : 2;   -- RD_RS
  ERROR_BUDGET  : 2;    -- corrupted or injected packets, both ways together
  RESET_BUDGET  : 0;    -- router receive resets, 1 in the second run

  -- decisions; each value flipped gives a counterexample
  REPLAY_FREE       : true;   -- a replayed flit takes no token
  RESEND_AFTER_TRIP : true;   -- no IRTRY within a round trip of the last one
  MARK_NEW_REPLAY   : false;  -- empty replay: next new packet has REPLAY set

  ROUTER        : 0;
  CUBE          : 1;

type
  side_t    : 0..1;
  seq_t     : 0..SEQ_MOD-1;
  total_t   : 0..TOTAL_MOD-1;
  ptr_t     : 0..RB_ENTRIES-1;
  lng_t     : 1..2;
  pool_t    : 0..CUBE_DEPTH + RX_DEPTH;
  slot_t    : 0..CHAN_SLOTS-1;
  count_t   : 0..CHAN_SLOTS;
  depth_t   : 0..CUBE_DEPTH + RX_DEPTH;
  kind_t    : enum { NULL_PKT, IRTRY_PKT, SEQ_PKT, BAD_PKT };

  packet_t : record
    kind   : kind_t;
    lng    : lng_t;
    seq    : seq_t;
    frp    : ptr_t;
    rrp    : ptr_t;
    total  : total_t;
    replay : boolean;
  end;

  entry_t : record
    seq   : seq_t;
    lng   : lng_t;
    first : boolean;
  end;

  side_state_t : record
    -- transmit
    wptr        : ptr_t;
    acked       : ptr_t;
    rb          : array [ptr_t] of entry_t;
    last_seq    : seq_t;
    pool        : pool_t;
    credited    : total_t;
    replaying   : boolean;
    rptr        : ptr_t;
    replay_mark : boolean;
    irtry_due   : boolean;
    -- receive
    total       : total_t;
    rrp         : ptr_t;
    exp_seq     : seq_t;
    drop        : boolean;
    search      : boolean;
    used        : depth_t;
  end;

  channel_t : record
    count : count_t;
    slot  : array [slot_t] of packet_t;
  end;

var
  side        : array [side_t] of side_state_t;
  chan        : array [side_t] of channel_t;     -- chan[s] carries packets to s
  errors_left : 0..ERROR_BUDGET;
  resets_left : 0..RESET_BUDGET;

-- =============================================================================
-- Helpers
-- =============================================================================

function other(s : side_t) : side_t;
begin
  return 1 - s;
end;

function capacity(s : side_t) : depth_t;
begin
  if s = ROUTER then return RX_DEPTH; else return CUBE_DEPTH; endif;
end;

function ptr_diff(a : ptr_t; b : ptr_t) : ptr_t;
begin
  return (a + RB_ENTRIES - b) % RB_ENTRIES;
end;

function total_diff(a : total_t; b : total_t) : total_t;
begin
  return (a + TOTAL_MOD - b) % TOTAL_MOD;
end;

function rb_in_use(s : side_t) : ptr_t;
begin
  return ptr_diff(side[s].wptr, (side[s].acked + 1) % RB_ENTRIES);
end;

function rb_room(s : side_t) : 0..RB_ENTRIES;
begin
  return RB_ENTRIES - 1 - rb_in_use(s);
end;

-- flits that took a token and are not yet stored by the other side
function outstanding(s : side_t) : ptr_t;
begin
  return ptr_diff(side[s].wptr, (side[other(s)].rrp + 1) % RB_ENTRIES);
end;

function chan_has_room(d : side_t) : boolean;
begin
  return chan[d].count < CHAN_SLOTS;
end;

procedure chan_push(d : side_t; p : packet_t);
begin
  chan[d].slot[chan[d].count] := p;
  chan[d].count := chan[d].count + 1;
end;

procedure chan_pop(d : side_t);
begin
  for i := 0 to CHAN_SLOTS - 2 do
    if i + 1 < chan[d].count then
      chan[d].slot[i] := chan[d].slot[i + 1];
    endif;
  end;
  chan[d].count := chan[d].count - 1;
  undefine chan[d].slot[chan[d].count];
end;

-- the replay that an IRTRY of s asked for is still on its way
function replay_on_way(s : side_t) : boolean;
begin
  if side[other(s)].replaying & side[other(s)].replay_mark then
    return true;
  endif;
  for i := 0 to CHAN_SLOTS - 1 do
    if i < chan[s].count then
      if chan[s].slot[i].kind = SEQ_PKT then
        if chan[s].slot[i].replay then return true; endif;
      endif;
    endif;
    if i < chan[other(s)].count then
      if chan[other(s)].slot[i].kind = IRTRY_PKT then return true; endif;
    endif;
  end;
  return false;
end;

-- stamp TOTAL and RRP, the rest is filled by the caller
procedure stamp(s : side_t; var p : packet_t);
begin
  p.total := side[s].total;
  p.rrp   := side[s].rrp;
end;

procedure enter_drop(s : side_t);
begin
  if !side[s].drop then
    side[s].drop      := true;
    side[s].irtry_due := true;
  endif;
end;

-- =============================================================================
-- Start states
-- =============================================================================

procedure link_start();
begin
  for s : side_t do
    side[s].wptr        := 0;
    side[s].acked       := RB_ENTRIES - 1;
    for i : ptr_t do undefine side[s].rb[i]; end;
    side[s].last_seq    := 0;
    side[s].credited    := 0;
    side[s].replaying   := false;
    undefine side[s].rptr;
    side[s].replay_mark := false;
    side[s].irtry_due   := false;
    side[s].rrp         := RB_ENTRIES - 1;
    side[s].exp_seq     := 1;
    side[s].drop        := false;
    side[s].search      := false;
    side[s].used        := 0;
    chan[s].count       := 0;
    for i : slot_t do undefine chan[s].slot[i]; end;
  end;
  errors_left := ERROR_BUDGET;
  resets_left := RESET_BUDGET;
end;

startstate "link start"
begin
  link_start();
  side[ROUTER].pool  := CUBE_DEPTH;
  side[ROUTER].total := RX_DEPTH;
  side[CUBE].pool    := 0;
  side[CUBE].total   := 0;
end;

-- Both pools empty: the cube holds a full input buffer of requests and the
-- host has let the router's receive buffer fill with responses.
startstate "both pools empty"
begin
  link_start();
  side[ROUTER].pool     := 0;
  side[ROUTER].total    := RX_DEPTH;
  side[ROUTER].used     := RX_DEPTH;
  side[CUBE].pool       := 0;
  side[CUBE].credited   := RX_DEPTH;
  side[CUBE].total      := 0;
  side[CUBE].used       := CUBE_DEPTH;
end;

-- =============================================================================
-- Transmit
-- =============================================================================

procedure send_new(s : side_t; lng : lng_t);
var p : packet_t;
begin
  undefine p;
  p.kind   := SEQ_PKT;
  p.lng    := lng;
  p.seq    := (side[s].last_seq + 1) % SEQ_MOD;
  p.frp    := (side[s].wptr + lng - 1) % RB_ENTRIES;
  p.replay := side[s].replay_mark;
  stamp(s, p);

  for i := 0 to lng - 1 do
    side[s].rb[(side[s].wptr + i) % RB_ENTRIES].seq   := p.seq;
    side[s].rb[(side[s].wptr + i) % RB_ENTRIES].lng   := lng;
    side[s].rb[(side[s].wptr + i) % RB_ENTRIES].first := (i = 0);
  end;
  side[s].wptr        := (side[s].wptr + lng) % RB_ENTRIES;
  side[s].last_seq    := p.seq;
  side[s].pool        := side[s].pool - lng;
  side[s].replay_mark := false;
  chan_push(other(s), p);
end;

function may_send_new(s : side_t; lng : lng_t) : boolean;
begin
  return !side[s].replaying & !side[s].irtry_due & chan_has_room(other(s))
       & side[s].pool >= lng & rb_room(s) >= lng;
end;

rule "router sends request"
  may_send_new(ROUTER, REQUEST_FLITS)
==>
begin
  send_new(ROUTER, REQUEST_FLITS);
end;

-- The cube frees a request only as it sends the response, the hardest case
-- for the token loop.
rule "cube serves request"
  side[CUBE].used >= REQUEST_FLITS & may_send_new(CUBE, RESPONSE_FLITS)
==>
begin
  side[CUBE].used  := side[CUBE].used - REQUEST_FLITS;
  side[CUBE].total := (side[CUBE].total + REQUEST_FLITS) % TOTAL_MOD;
  send_new(CUBE, RESPONSE_FLITS);
end;

ruleset s : side_t do

  rule "send replayed packet"
    side[s].replaying & chan_has_room(other(s))
    & (REPLAY_FREE | side[s].pool >= side[s].rb[side[s].rptr].lng)
  ==>
  var p : packet_t;
      e : entry_t;
  begin
    e := side[s].rb[side[s].rptr];
    assert e.first "replay starts inside a packet";
    undefine p;
    p.kind   := SEQ_PKT;
    p.lng    := e.lng;
    p.seq    := e.seq;
    p.frp    := (side[s].rptr + e.lng - 1) % RB_ENTRIES;
    p.replay := side[s].replay_mark;
    stamp(s, p);
    if !REPLAY_FREE then
      side[s].pool := side[s].pool - e.lng;
    endif;
    side[s].replay_mark := false;
    side[s].rptr := (side[s].rptr + e.lng) % RB_ENTRIES;
    if side[s].rptr = side[s].wptr then
      side[s].replaying := false;
      undefine side[s].rptr;
    endif;
    chan_push(other(s), p);
  end;

  rule "send IRTRY"
    side[s].irtry_due & !side[s].replaying & chan_has_room(other(s))
    & (!RESEND_AFTER_TRIP | !replay_on_way(s))
  ==>
  var p : packet_t;
  begin
    undefine p;
    p.kind := IRTRY_PKT;
    stamp(s, p);
    side[s].irtry_due := false;
    chan_push(other(s), p);
  end;

  -- A NULL is sent only with news and into an empty channel, because any
  -- later packet carries the same totals. A NULL lost to an error is
  -- covered by the injected bad packet.
  rule "send NULL"
    chan[other(s)].count = 0
    & (side[s].total != side[other(s)].credited | side[s].rrp != side[other(s)].acked)
  ==>
  var p : packet_t;
  begin
    undefine p;
    p.kind := NULL_PKT;
    stamp(s, p);
    chan_push(other(s), p);
  end;

  rule "retry timer"
    side[s].drop & !side[s].search & !side[s].irtry_due
  ==>
  begin
    side[s].irtry_due := true;
  end;

end;

-- =============================================================================
-- Receive
-- =============================================================================

procedure take_totals(s : side_t; p : packet_t);
var credit : total_t;
begin
  credit := total_diff(p.total, side[s].credited);
  assert side[s].pool + credit <= capacity(other(s)) "token created";
  side[s].pool     := side[s].pool + credit;
  side[s].credited := p.total;

  assert ptr_diff(p.rrp, side[s].acked) <= rb_in_use(s) "RRP outside the unacknowledged entries";
  for i : ptr_t do
    if i != 0 & i <= ptr_diff(p.rrp, side[s].acked) then
      undefine side[s].rb[(side[s].acked + i) % RB_ENTRIES];
    endif;
  end;
  if side[s].replaying then
    assert ptr_diff(side[s].rptr, (side[s].acked + 1) % RB_ENTRIES)
           >= ptr_diff(p.rrp, side[s].acked) "RRP ahead of the replay";
  endif;
  side[s].acked := p.rrp;
end;

-- The packet taken must be the oldest one that the sender holds beyond
-- the receiver's RRP, which checks order and single delivery.
procedure accept(s : side_t; p : packet_t);
var head : entry_t;
begin
  head := side[other(s)].rb[(side[s].rrp + 1) % RB_ENTRIES];
  assert p.frp = (side[s].rrp + p.lng) % RB_ENTRIES & !isundefined(head.seq)
         & head.first & head.seq = p.seq & head.lng = p.lng
         "packet lost, repeated or out of order";
  assert side[s].used + p.lng <= capacity(s) "receive buffer overrun";
  side[s].used    := side[s].used + p.lng;
  side[s].exp_seq := (p.seq + 1) % SEQ_MOD;
  side[s].rrp     := p.frp;
end;

procedure start_replay(s : side_t; rrp : ptr_t);
begin
  side[s].rptr      := (rrp + 1) % RB_ENTRIES;
  side[s].replaying := side[s].rptr != side[s].wptr;
  side[s].replay_mark := side[s].replaying | MARK_NEW_REPLAY;
  if !side[s].replaying then
    undefine side[s].rptr;
  endif;
end;

ruleset s : side_t do

  rule "receive packet"
    chan[s].count > 0
  ==>
  var p : packet_t;
  begin
    p := chan[s].slot[0];
    chan_pop(s);

    if side[s].search then
      -- phase search: packets only prove the boundary
    elsif p.kind = BAD_PKT then
      enter_drop(s);
    else
      take_totals(s, p);
      switch p.kind
      case NULL_PKT:
      case IRTRY_PKT:
        start_replay(s, p.rrp);
      case SEQ_PKT:
        if side[s].drop then
          if p.replay & p.seq = side[s].exp_seq then
            side[s].drop := false;
            side[s].irtry_due := false;
            accept(s, p);
          endif;
        elsif p.seq = side[s].exp_seq then
          accept(s, p);
        else
          error "good packet out of sequence outside the drop state";
        endif;
      endswitch;
    endif;
  end;

end;

-- =============================================================================
-- Consumers, errors and the receive reset
-- =============================================================================

-- The host may hold rsp_ready low for any time, so this rule may wait.
rule "host takes response flit"
  side[ROUTER].used > 0
==>
begin
  side[ROUTER].used  := side[ROUTER].used - 1;
  side[ROUTER].total := (side[ROUTER].total + 1) % TOTAL_MOD;
end;

ruleset d : side_t; i : slot_t do
  rule "corrupt packet"
    errors_left > 0 & i < chan[d].count & chan[d].slot[i].kind != BAD_PKT
  ==>
  begin
    errors_left := errors_left - 1;
    undefine chan[d].slot[i];
    chan[d].slot[i].kind := BAD_PKT;
  end;
end;

ruleset d : side_t do
  rule "inject bad packet"
    errors_left > 0 & chan_has_room(d)
  ==>
  var p : packet_t;
  begin
    errors_left := errors_left - 1;
    undefine p;
    p.kind := BAD_PKT;
    chan_push(d, p);
  end;
end;

-- rx_rst_n: the FIFO and the packets on the lanes are lost, the link layer
-- keeps its sequence state, RRP and totals.
rule "router receive reset"
  resets_left > 0 & !side[ROUTER].search
==>
begin
  resets_left := resets_left - 1;
  for i : slot_t do undefine chan[ROUTER].slot[i]; end;
  chan[ROUTER].count := 0;
  side[ROUTER].search := true;
  side[ROUTER].irtry_due := false;
end;

rule "router boundary found"
  side[ROUTER].search
==>
begin
  side[ROUTER].search := false;
  side[ROUTER].drop := false;
  enter_drop(ROUTER);
end;

-- =============================================================================
-- Properties
-- =============================================================================

ruleset s : side_t do
  invariant "tokens conserved"
    side[s].pool + side[other(s)].used
      + total_diff(side[other(s)].total, side[s].credited)
      + outstanding(s)
    = capacity(other(s));
end;


-- Each side's expected SEQ reaching both 0 and 4 from every state means
-- that requests and responses keep flowing and that drop states end.
function settled(seq : seq_t) : boolean;
begin
  return side[ROUTER].exp_seq = seq & side[CUBE].exp_seq = seq
         & !side[ROUTER].drop & !side[CUBE].drop;
end;

liveness "traffic flows, drop ends A" settled(0);
liveness "traffic flows, drop ends B" settled(SEQ_MOD / 2);
