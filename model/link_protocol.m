-- ----------------------------------------------------------------------------
-- link_protocol.m  Credit and link power protocol on one link
-- ----------------------------------------------------------------------------

const
  VC_COUNT       : 2;
  CREDITS        : 2;
  FLITS          : 2;
  PACKETS        : 2;

  -- environment events
  FAULTS         : 2;
  CORE_RESETS    : true;
  LINK_FAULTS    : true;
  OVERRIDES      : 1;
  CLEARS         : false;
  IDLE_SLEEP     : true;
  SAMPLE_DELAY   : true;
  START_ACTIVE   : false;

  -- OVERRIDE.lost writes, at either end and at any step
  LOST_SETS      : 0;
  LOST_CLEARS    : 0;

  -- stages of the sending router
  --   HEAD_STAGE    a routed head waits for its output VC
  --   OUTPUT_STAGE  a granted flit waits one step before the pins
  --   DOWN_EMPTIES  a released DOWN link grants nothing and enters WAKING
  --                 once the output stage is empty
  HEAD_STAGE     : true;
  OUTPUT_STAGE   : true;
  DOWN_EMPTIES   : true;

  -- credit and link reset rules
  --   RESET_FULL  a fall without sleep_req is a link reset, full count on ACTIVE
  --   RESET_FREE  sleep answers and pending resets exempt, free slots on ACTIVE
  --   EPOCH       every fall of phy_active ends a credit epoch
  RESET_FULL     : 0;
  RESET_FREE     : 1;
  EPOCH          : 2;
  RULES          : EPOCH;

  -- firmware's CTRL write after a core reset
  --   CONFIGURE   the write comes at any later step, and false writes it at
  --               the end of the reset
  --   CTRL_HOLDS  credit return waits for the write
  CONFIGURE      : true;
  CTRL_HOLDS     : true;

  -- PHY sleep rules
  --   TWO_SIDED       false answers the sleep request of either end alone
  --   NEIGHBOUR_WAKE  an asleep end follows a rise of phy_active to ACTIVE
  --   SHORT_WAKE      WAKING may end before an agreed fall reaches the pins
  --   DOWN_DRAINED    DOWN requests a sleep only with every credit back
  --   DOWN_AWAKE      ASLEEP or WAKING with a VC allocated enters DOWN only
  --                   once ACTIVE
  --   DOWN_WAKES      DOWN raises wake_req while a VC is allocated
  TWO_SIDED      : true;
  NEIGHBOUR_WAKE : true;
  SHORT_WAKE     : false;
  DOWN_DRAINED   : true;
  DOWN_AWAKE     : true;
  DOWN_WAKES     : true;

  -- lost link and fall count rules
  --   LOST_DROPS     a packet holding a VC of a lost link with nothing sent
  --                  is dropped
  --   LOST_COUNTS    a packet dropped under lost is counted in FLUSHED
  --   LOST_STANDING  the VC mask and the drops last while lost is set, and
  --                  false drops once at the write
  --   LOST_FINISHES  a packet under way is left to finish
  --   DROP_UNROUTES  a dropped head leaves the routed-head count
  --   DROPS_FIRST    a lost link enters DOWN only once the packets that
  --                  held its VCs without sending are dropped
  --   CLEAR_WAKES    lost cleared under down goes to WAKING while a head is
  --                  still routed to the link
  --   FALL_COUNTS    a tail dropped in the output stage at a fall is counted
  LOST_DROPS     : true;
  LOST_COUNTS    : true;
  LOST_STANDING  : true;
  LOST_FINISHES  : true;
  DROP_UNROUTES  : true;
  DROPS_FIRST    : true;
  CLEAR_WAKES    : true;
  FALL_COUNTS    : true;

type
  side_t   : enum { A, B };
  vc_t     : scalarset(VC_COUNT);
  credit_t : 0..CREDITS;
  packet_t : 0..PACKETS - 1;
  next_t   : 0..PACKETS;
  index_t  : 0..FLITS - 1;
  sent_t   : 0..FLITS;
  slot_t   : 0..CREDITS - 1;

  state_t  : enum { ACTIVE, DRAINING, ASLEEP, WAKING, DOWN };
  fate_t   : enum { PENDING, DELIVERED, TRUNCATED, DROPPED, DISCARDED, FLUSHED };

  -- ends marks the side array entry after which a generated tail is sent
  flit_t   : record
               packet : packet_t;
               index  : index_t;
               ends   : boolean;
             end;

  queue_t  : record
               count : credit_t;
               entry : array [slot_t] of flit_t;
             end;

  -- lost_seen is the route units' copy of lost, which lags the write, and
  -- releasing marks a DOWN link that waits for its output stage to empty
  output_t : record
               state     : state_t;
               releasing : boolean;
               pending   : boolean;
               asked     : boolean;
               answer    : boolean;
               override  : boolean;
               lost      : boolean;
               lost_seen : boolean;
               credits   : array [vc_t] of credit_t;
               owner     : array [vc_t] of packet_t;
               sent      : array [vc_t] of sent_t;
               leaving   : flit_t;
               leaving_v : vc_t;
             end;

  -- input unit and the onward port that checks what it forwards
  input_t  : record
               queue       : array [vc_t] of queue_t;
               open        : array [vc_t] of boolean;
               tail_due    : array [vc_t] of boolean;
               owed        : array [vc_t] of credit_t;
               sink_open   : array [vc_t] of boolean;
               sink_packet : array [vc_t] of packet_t;
               sink_index  : array [vc_t] of index_t;
             end;

var
  output      : array [side_t] of output_t;
  input       : array [side_t] of input_t;
  wire        : array [side_t] of array [vc_t] of queue_t;
  next        : next_t;
  vc_of       : array [packet_t] of vc_t;
  fate        : array [packet_t] of fate_t;

  -- heads routed to A's link in route order, and the power manager's count
  waiting     : array [packet_t] of packet_t;
  waits       : next_t;
  heads       : next_t;

  -- A's counts of each packet, and packets caught in a core reset of A
  counted     : array [packet_t] of 0..2;
  cleared     : array [packet_t] of boolean;

  configured  : array [side_t] of boolean;
  phy_up      : boolean;
  phy_sampled : array [side_t] of boolean;
  phy_agreed  : boolean;
  party       : array [side_t] of boolean;
  answered    : array [side_t] of boolean;
  faults      : 0..FAULTS;
  downs       : 0..OVERRIDES;
  lost_sets   : 0..LOST_SETS;
  lost_clears : 0..LOST_CLEARS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function other(s : side_t) : side_t;
begin
  if s = A then
    return B;
  end;
  return A;
end;

function allocated(s : side_t) : boolean;
begin
  return exists v : vc_t do !isundefined(output[s].owner[v]) end;
end;

function credits_full(s : side_t) : boolean;
begin
  return forall v : vc_t do output[s].credits[v] = CREDITS end;
end;

function leaving_full(s : side_t) : boolean;
begin
  return !isundefined(output[s].leaving.packet);
end;

-- A head waiting for a VC is a request for the link, unless the link is lost.
function requested(s : side_t) : boolean;
begin
  return s = A & waits > 0 & !output[s].lost;
end;

function sleep_req(s : side_t) : boolean;
begin
  if output[s].state = ASLEEP then
    return true;
  end;
  if output[s].state != DOWN | allocated(s) | output[s].releasing then
    return false;
  end;
  switch RULES
  case RESET_FULL:
    return true;
  case RESET_FREE:
    return credits_full(s) | output[s].pending;
  end;
  return credits_full(s) | !DOWN_DRAINED;
end;

-- phy_active holds each level for at least two cycles, the sampling delay,
-- so both sides see every edge before the next one.
function wake_req(s : side_t) : boolean;
begin
  return !output[s].lost &
         (output[s].state = WAKING |
          (DOWN_WAKES & RULES = EPOCH & output[s].state = DOWN & allocated(s)));
end;

function phy_settled() : boolean;
begin
  return forall s : side_t do phy_sampled[s] = phy_up end;
end;

-- The one-sided PHY answers each request once, so a standing request of
-- an end that stays ASLEEP cannot take the link down again.
function sleep_wanted() : boolean;
begin
  if TWO_SIDED then
    return forall s : side_t do sleep_req(s) end;
  end;
  return exists s : side_t do sleep_req(s) & !answered[s] end;
end;

function link_drained() : boolean;
begin
  return forall s : side_t do forall v : vc_t do
    wire[s][v].count = 0 & input[s].queue[v].count = 0 & !input[s].open[v] &
    input[s].owed[v] = 0 & output[s].credits[v] = CREDITS &
    isundefined(output[s].owner[v])
  end end;
end;

function down_allowed(s : side_t) : boolean;
begin
  return !DOWN_AWAKE | RULES != EPOCH | !allocated(s) |
         (output[s].state != ASLEEP & output[s].state != WAKING);
end;

function faulted() : boolean;
begin
  return faults < FAULTS;
end;

function all_ended() : boolean;
begin
  return forall p : packet_t do fate[p] != PENDING end;
end;

-- still in the sending router: routed, holding a VC or in the output stage
function at_sender(p : packet_t) : boolean;
begin
  if leaving_full(A) then
    if output[A].leaving.packet = p then
      return true;
    end;
  end;
  for i : packet_t do
    if i < waits then
      if waiting[i] = p then
        return true;
      end;
    end;
  end;
  return exists v : vc_t do
    !isundefined(output[A].owner[v]) & output[A].owner[v] = p
  end;
end;

procedure end_packet(p : packet_t; result : fate_t);
begin
  assert fate[p] = PENDING "packet ended twice";
  fate[p] := result;
end;

-- FLITS_OUT, ROUTE_DISCARDS or FLUSHED of the sending router
procedure count(p : packet_t);
begin
  if counted[p] < 2 then
    counted[p] := counted[p] + 1;
  end;
end;

procedure pop(var queue : queue_t);
begin
  for i : slot_t do
    if i < queue.count - 1 then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure push(var queue : queue_t; flit : flit_t);
begin
  queue.entry[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure pop_waiting();
begin
  for i : packet_t do
    if i < waits - 1 then
      waiting[i] := waiting[i + 1];
    end;
  end;
  undefine waiting[waits - 1];
  waits := waits - 1;
end;

-- A lost link is never woken or taken back to ACTIVE by a request.
procedure request(s : side_t);
begin
  if output[s].lost then
    return;
  end;
  if output[s].state = DRAINING then
    output[s].state := ACTIVE;
  elsif output[s].state = ASLEEP then
    output[s].state := WAKING;
  end;
end;

-- ----------------------------------------------------------------------------
-- Credits
-- ----------------------------------------------------------------------------

-- A credit is taken to arrive in the cycle it is returned. One still in
-- flight when the PHY drops is lost, like one returned while it is down.
-- Under RESET_FREE a counter stops at its maximum, as the interface states.
procedure credit(s : side_t; v : vc_t);
begin
  if output[s].credits[v] < CREDITS then
    output[s].credits[v] := output[s].credits[v] + 1;
  else
    assert RULES = RESET_FREE "credit beyond the neighbour's buffer size";
  end;
end;

procedure return_credit(s : side_t; v : vc_t);
begin
  if RULES = EPOCH then
    input[s].owed[v] := input[s].owed[v] + 1;
  elsif RULES = RESET_FREE & output[s].pending then
    -- counted with the free slots on entering ACTIVE
  elsif phy_up then
    credit(other(s), v);
  end;
end;

procedure credit_init(s : side_t);
begin
  if RULES != EPOCH & output[s].pending & phy_up then
    for v : vc_t do
      for i : credit_t do
        if i > 0 & (RULES = RESET_FULL | i + input[s].queue[v].count <= CREDITS) then
          credit(other(s), v);
        end;
      end;
    end;
  end;
  output[s].pending := false;
  output[s].answer  := false;
end;

-- The sleep answer flag is set when sleep_req rises. Every rule calls this
-- last, so that the flag follows the register it stands for.
procedure sideband();
begin
  for s : side_t do
    if RULES = RESET_FREE & sleep_req(s) & !output[s].asked then
      output[s].answer := true;
    end;
    output[s].asked := sleep_req(s);
    if !sleep_req(s) then
      answered[s] := false;
    end;
  end;
end;

-- A released DOWN link goes to WAKING, but not while a granted flit is still
-- in the output stage, which would then reach the pins in WAKING.
procedure leave_down(s : side_t);
begin
  if DOWN_EMPTIES & leaving_full(s) then
    output[s].releasing := true;
  else
    output[s].state := WAKING;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lost link
-- ----------------------------------------------------------------------------

-- A dropped packet leaves through its input buffer, which is outside the
-- model, so only its count and its fate remain.
procedure lost_drop(p : packet_t);
begin
  end_packet(p, FLUSHED);
  if LOST_COUNTS then
    count(p);
  end;
end;

procedure lost_drop_head();
begin
  lost_drop(waiting[0]);
  pop_waiting();
  if DROP_UNROUTES then
    heads := heads - 1;
  end;
end;

procedure lost_drop_vc(v : vc_t);
begin
  if output[A].sent[v] = 0 then
    lost_drop(output[A].owner[v]);
  elsif LOST_COUNTS then
    count(output[A].owner[v]);
  end;
  undefine output[A].owner[v];
  undefine output[A].sent[v];
end;

function lost_takes(v : vc_t) : boolean;
begin
  if isundefined(output[A].owner[v]) then
    return false;
  end;
  return output[A].sent[v] = 0 | !LOST_FINISHES;
end;

-- ----------------------------------------------------------------------------
-- PHY edges
-- ----------------------------------------------------------------------------

-- A packet whose head is lost on the wire never reaches the neighbour. Its
-- later flits are lost or flushed too, since the wire keeps their order.
procedure phy_drop();
begin
  phy_up     := false;
  phy_agreed := false;
  for s : side_t do
    party[s] := false;
  end;
  for s : side_t do
    for v : vc_t do
      for i : slot_t do
        if i < wire[s][v].count & wire[s][v].entry[i].index = 0 then
          end_packet(wire[s][v].entry[i].packet, DROPPED);
        end;
      end;
      wire[s][v].count := 0;
      undefine wire[s][v].entry;
    end;
  end;
end;

-- A worm that has sent its head is ended by the neighbour's generated tail.
-- Under the epoch rule a packet that has sent nothing keeps its VC and waits.
-- The flit in the output stage is dropped and counts as sent, so a head
-- there flushes its packet. A tail there ends a packet that no VC flushes.
procedure flush_output(s : side_t);
begin
  if leaving_full(s) then
    if output[s].leaving.index = 0 then
      end_packet(output[s].leaving.packet, DROPPED);
    elsif output[s].leaving.index = FLITS - 1 & FALL_COUNTS then
      count(output[s].leaving.packet);
    end;
    undefine output[s].leaving;
    undefine output[s].leaving_v;
  end;
  for v : vc_t do
    if !isundefined(output[s].owner[v]) then
      if output[s].sent[v] > 0 | RULES != EPOCH then
        if output[s].sent[v] = 0 then
          end_packet(output[s].owner[v], DROPPED);
        end;
        count(output[s].owner[v]);
        undefine output[s].owner[v];
        undefine output[s].sent[v];
      end;
    end;
  end;
end;

-- The last flit received on the VC belongs to the open worm. A second link
-- reset can come before the first generated tail has left, so the mark is
-- kept per buffer entry and not per VC.
procedure close_worms(s : side_t);
begin
  for v : vc_t do
    alias unit : input[s] do
      if unit.open[v] then
        unit.open[v] := false;
        if unit.queue[v].count = 0 then
          unit.tail_due[v] := true;
        else
          unit.queue[v].entry[unit.queue[v].count - 1].ends := true;
        end;
      end;
    end;
  end;
end;

procedure link_reset(s : side_t);
begin
  flush_output(s);
  close_worms(s);
  for v : vc_t do
    output[s].credits[v] := 0;
  end;
  output[s].pending := true;
  if output[s].state != DOWN then
    output[s].state := WAKING;
  end;
end;

procedure phy_fall(s : side_t);
begin
  switch RULES
  case EPOCH:
    flush_output(s);
    close_worms(s);
    for v : vc_t do
      output[s].credits[v] := 0;
      input[s].owed[v] := CREDITS - input[s].queue[v].count;
    end;
    if !sleep_req(s) & output[s].state != DOWN then
      output[s].state := WAKING;
    end;
  case RESET_FULL:
    if !sleep_req(s) then
      link_reset(s);
    end;
  case RESET_FREE:
    if output[s].answer then
      output[s].answer := false;
    elsif !output[s].pending then
      link_reset(s);
    end;
  end;
end;

procedure sample(s : side_t);
begin
  phy_sampled[s] := phy_up;
  if !phy_up then
    phy_fall(s);
  elsif NEIGHBOUR_WAKE & output[s].state = ASLEEP then
    output[s].state := ACTIVE;
  end;
end;

procedure phy_changed();
begin
  if !SAMPLE_DELAY then
    for s : side_t do
      if phy_sampled[s] != phy_up then
        sample(s);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- After a core reset both sides wait in WAKING for the PHY. START_ACTIVE
-- begins instead on a link that has finished its first credit exchange.
startstate
  for s : side_t do
    output[s].state     := START_ACTIVE ? ACTIVE : WAKING;
    output[s].releasing := false;
    output[s].pending   := RULES != EPOCH & !START_ACTIVE;
    output[s].asked     := false;
    output[s].answer    := false;
    output[s].override  := false;
    output[s].lost      := false;
    output[s].lost_seen := false;
    undefine output[s].leaving;
    undefine output[s].leaving_v;
    for v : vc_t do
      output[s].credits[v] := START_ACTIVE ? CREDITS : 0;
      undefine output[s].owner[v];
      undefine output[s].sent[v];

      input[s].queue[v].count := 0;
      undefine input[s].queue[v].entry;
      input[s].open[v]      := false;
      input[s].tail_due[v]  := false;
      input[s].owed[v]      := RULES = EPOCH & !START_ACTIVE ? CREDITS : 0;
      input[s].sink_open[v] := false;
      undefine input[s].sink_packet[v];
      undefine input[s].sink_index[v];

      wire[s][v].count := 0;
      undefine wire[s][v].entry;
    end;
    phy_sampled[s] := START_ACTIVE;
    configured[s]  := !CONFIGURE | START_ACTIVE;
    party[s]       := false;
    answered[s]    := false;
  end;
  phy_agreed := false;
  next  := 0;
  waits := 0;
  heads := 0;
  undefine waiting;
  undefine vc_of;
  for p : packet_t do
    fate[p]    := PENDING;
    counted[p] := 0;
    cleared[p] := false;
  end;
  phy_up      := START_ACTIVE;
  faults      := FAULTS;
  downs       := OVERRIDES;
  lost_sets   := LOST_SETS;
  lost_clears := LOST_CLEARS;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

-- Packets travel from A to B only. The reverse direction is idle, but its
-- credit counters and power state are kept. Routed heads are granted VCs in
-- the order they were routed, so packets on one VC stay in order.
rule "head routed to the link"
  HEAD_STAGE & next < PACKETS & !output[A].override & !output[A].lost_seen
==>
begin
  waiting[waits] := next;
  waits := waits + 1;
  heads := heads + 1;
  next  := next + 1;
  request(A);
  sideband();
end;

rule "route discard on down link"
  next < PACKETS & (output[A].override | output[A].lost_seen)
==>
begin
  end_packet(next, DISCARDED);
  count(next);
  next := next + 1;
  sideband();
end;

ruleset v : vc_t do

  -- Without the head stage a head is routed and given its VC in one step.
  rule "allocate output VC"
    !HEAD_STAGE & next < PACKETS & !output[A].override & isundefined(output[A].owner[v])
  ==>
  begin
    vc_of[next]        := v;
    output[A].owner[v] := next;
    output[A].sent[v]  := 0;
    next               := next + 1;
    request(A);
    sideband();
  end;

  -- VC allocation does not look at the link state, only at lost.
  rule "output VC granted"
    HEAD_STAGE & waits > 0 & isundefined(output[A].owner[v]) &
    (!output[A].lost | !LOST_STANDING)
  ==>
  begin
    vc_of[waiting[0]]  := v;
    output[A].owner[v] := waiting[0];
    output[A].sent[v]  := 0;
    pop_waiting();
    heads := heads - 1;
    request(A);
    sideband();
  end;

  -- A packet that has sent nothing does not start on a lost link.
  rule "send flit"
    !isundefined(output[A].owner[v]) & output[A].credits[v] > 0 &
    (output[A].state = ACTIVE | (output[A].state = DOWN & !output[A].releasing)) &
    (output[A].sent[v] > 0 | !output[A].lost) &
    (!OUTPUT_STAGE | !leaving_full(A))
  ==>
  var flit : flit_t;
  begin
    flit.packet := output[A].owner[v];
    flit.index  := output[A].sent[v];
    flit.ends   := false;
    output[A].credits[v] := output[A].credits[v] - 1;

    if OUTPUT_STAGE then
      output[A].leaving   := flit;
      output[A].leaving_v := v;
    elsif phy_up then
      assert wire[A][v].count < CREDITS "flit sent beyond the neighbour's free slots";
      push(wire[A][v], flit);
    elsif flit.index = 0 then
      end_packet(flit.packet, DROPPED);
    end;
    if !OUTPUT_STAGE & flit.index = FLITS - 1 then
      count(flit.packet);
    end;

    if flit.index = FLITS - 1 then
      undefine output[A].owner[v];
      undefine output[A].sent[v];
    else
      output[A].sent[v] := output[A].sent[v] + 1;
    end;
    sideband();
  end;

  rule "lost link drops a packet"
    LOST_STANDING & LOST_DROPS & output[A].lost & lost_takes(v)
  ==>
  begin
    lost_drop_vc(v);
    sideband();
  end;

end;

-- A flit on the pins counts as sent even when the PHY has already fallen,
-- so a tail there counts its packet in FLITS_OUT.
rule "flit on the pins"
  leaving_full(A)
==>
var flit : flit_t;
begin
  assert output[A].state != ASLEEP & output[A].state != WAKING
         "flit on the pins while asleep or waking";
  flit := output[A].leaving;
  if phy_up then
    assert wire[A][output[A].leaving_v].count < CREDITS
           "flit sent beyond the neighbour's free slots";
    push(wire[A][output[A].leaving_v], flit);
  elsif flit.index = 0 then
    end_packet(flit.packet, DROPPED);
  end;
  if flit.index = FLITS - 1 then
    count(flit.packet);
  end;
  undefine output[A].leaving;
  undefine output[A].leaving_v;
  sideband();
end;

rule "lost link drops a routed head"
  LOST_STANDING & output[A].lost & waits > 0
==>
begin
  lost_drop_head();
  sideband();
end;

-- ----------------------------------------------------------------------------
-- OVERRIDE.lost
-- ----------------------------------------------------------------------------

ruleset s : side_t do

  -- Without the standing condition the write drops what waits at that
  -- moment and nothing later.
  rule "lost set"
    lost_sets > 0 & !output[s].lost
  ==>
  begin
    lost_sets := lost_sets - 1;
    output[s].lost      := true;
    output[s].releasing := false;
    if !LOST_STANDING & s = A then
      for v : vc_t do
        if LOST_DROPS & lost_takes(v) then
          lost_drop_vc(v);
        end;
      end;
      while waits > 0 do
        lost_drop_head();
      end;
    end;
    sideband();
  end;

  -- The route units see the link DOWN two cycles after the write, and the
  -- link enters DOWN two cycles later whatever heads are still routed. Both
  -- are one step here, since nothing in between changes the link. By then
  -- every packet that held a VC without sending has been dropped.
  rule "lost link down"
    output[s].lost & !output[s].lost_seen &
    (s = B | !DROPS_FIRST | !LOST_DROPS | !LOST_STANDING |
     forall v : vc_t do !lost_takes(v) end)
  ==>
  begin
    output[s].lost_seen := true;
    output[s].state     := DOWN;
    sideband();
  end;

  rule "lost cleared"
    lost_clears > 0 & output[s].lost
  ==>
  begin
    lost_clears := lost_clears - 1;
    output[s].lost      := false;
    output[s].lost_seen := false;
    if output[s].state = DOWN &
       (!output[s].override | (CLEAR_WAKES & s = A & heads > 0)) then
      leave_down(s);
    end;
    if requested(s) then
      request(s);
    end;
    sideband();
  end;

end;

-- ----------------------------------------------------------------------------
-- Link power manager
-- ----------------------------------------------------------------------------

ruleset s : side_t do

  rule "idle timer expires"
    IDLE_SLEEP & output[s].state = ACTIVE & !allocated(s) & !requested(s)
  ==>
  begin
    output[s].state := DRAINING;
    sideband();
  end;

  rule "draining to asleep"
    output[s].state = DRAINING & !allocated(s) & !requested(s) & credits_full(s)
  ==>
  begin
    output[s].state := ASLEEP;
    sideband();
  end;

  -- An agreed fall reaches the pins within four cycles of this end's
  -- sleep_req falling and is sampled two cycles later. WAKING lasts at
  -- least eight cycles, so the fall is seen before the link is ACTIVE.
  rule "wake done"
    output[s].state = WAKING & phy_up & phy_sampled[s] &
    (SHORT_WAKE | !(phy_agreed & party[s]))
  ==>
  begin
    output[s].state := ACTIVE;
    credit_init(s);
    sideband();
  end;

  -- The idle side's down state behaves as asleep, so only A is taken down.
  -- DOWN waits for the heads already routed to the link.
  rule "override down"
    s = A & downs > 0 & !output[s].override
  ==>
  begin
    downs := downs - 1;
    output[s].override := true;
    if down_allowed(s) & heads = 0 then
      output[s].state := DOWN;
    end;
    sideband();
  end;

  rule "down after the wake"
    output[s].override & output[s].state != DOWN & down_allowed(s) & heads = 0
  ==>
  begin
    output[s].state := DOWN;
    sideband();
  end;

  rule "override cleared"
    CLEARS & output[s].override
  ==>
  begin
    output[s].override := false;
    if output[s].state = DOWN & !output[s].lost then
      leave_down(s);
    end;
    sideband();
  end;

  rule "down left"
    output[s].releasing & !leaving_full(s)
  ==>
  begin
    output[s].releasing := false;
    output[s].state     := WAKING;
    sideband();
  end;

  -- A core reset is one step, because the PHY stays down while it lasts.
  -- The reset clears the counters, so packets in the router then are not
  -- counted.
  rule "core reset"
    CORE_RESETS & faults > 0 & (phy_settled() | !phy_up)
  ==>
  begin
    faults := faults - 1;
    phy_drop();

    if leaving_full(s) then
      if output[s].leaving.index = 0 then
        end_packet(output[s].leaving.packet, DROPPED);
      end;
      cleared[output[s].leaving.packet] := true;
      undefine output[s].leaving;
      undefine output[s].leaving_v;
    end;
    if s = A then
      for i : packet_t do
        if i < waits then
          end_packet(waiting[i], DROPPED);
          cleared[waiting[i]] := true;
        end;
      end;
      undefine waiting;
      waits := 0;
      heads := 0;
    end;

    for v : vc_t do
      if !isundefined(output[s].owner[v]) then
        if output[s].sent[v] = 0 then
          end_packet(output[s].owner[v], DROPPED);
        end;
        cleared[output[s].owner[v]] := true;
      end;
      undefine output[s].owner[v];
      undefine output[s].sent[v];
      output[s].credits[v] := 0;

      for i : slot_t do
        if i < input[s].queue[v].count & input[s].queue[v].entry[i].index = 0 then
          end_packet(input[s].queue[v].entry[i].packet, DROPPED);
        end;
      end;
      input[s].queue[v].count := 0;
      undefine input[s].queue[v].entry;
      input[s].open[v] := false;
      input[s].tail_due[v] := false;
      input[s].owed[v] := RULES = EPOCH ? CREDITS : 0;

      -- the onward port has a link reset and its neighbour ends the worm
      if input[s].sink_open[v] then
        end_packet(input[s].sink_packet[v], TRUNCATED);
        input[s].sink_open[v] := false;
        undefine input[s].sink_packet[v];
        undefine input[s].sink_index[v];
      end;
    end;

    output[s].state     := WAKING;
    output[s].releasing := false;
    configured[s]       := !CONFIGURE;
    output[s].pending   := RULES != EPOCH;
    output[s].answer    := false;
    output[s].override  := false;
    output[s].lost      := false;
    output[s].lost_seen := false;

    -- The link layer pulses phy_active for a far end that is asleep behind a
    -- PHY that is already down, so that it sees a second fall.
    if RULES = RESET_FREE & !phy_up & output[other(s)].state = ASLEEP then
      phy_fall(other(s));
    end;

    phy_sampled[s] := false;
    phy_changed();
    sideband();
  end;

  -- The write holds back only the credit return. The link state machine and
  -- the output side run as before.
  rule "CTRL written"
    !configured[s]
  ==>
  begin
    configured[s] := true;
    sideband();
  end;

  rule "phy_active sampled"
    phy_sampled[s] != phy_up
  ==>
  begin
    sample(s);
    sideband();
  end;

end;

-- ----------------------------------------------------------------------------
-- PHY
-- ----------------------------------------------------------------------------

-- The controllers agree on a sleep and the fall follows a few cycles later,
-- after either end may have withdrawn its request.
rule "sleep agreed"
  phy_up & phy_settled() & !phy_agreed & sleep_wanted()
==>
begin
  if TWO_SIDED & output[A].state != DOWN & output[B].state != DOWN then
    assert link_drained() "sleep agreed with traffic on the link";
  end;
  phy_agreed := true;
  for s : side_t do
    party[s] := sleep_req(s);
    if !TWO_SIDED & sleep_req(s) then
      answered[s] := true;
    end;
  end;
  sideband();
end;

rule "phy sleeps"
  phy_agreed
==>
begin
  phy_drop();
  phy_changed();
  sideband();
end;

rule "phy wakes"
  !phy_up & phy_settled() & (exists s : side_t do wake_req(s) end)
==>
begin
  phy_up := true;
  phy_changed();
  sideband();
end;

rule "link fault"
  LINK_FAULTS & phy_up & phy_settled() & faults > 0
==>
begin
  faults := faults - 1;
  phy_drop();
  phy_changed();
  sideband();
end;

-- ----------------------------------------------------------------------------
-- Link and input units
-- ----------------------------------------------------------------------------

ruleset s : side_t; v : vc_t do

  rule "flit arrives"
    wire[s][v].count > 0
  ==>
  var flit : flit_t;
  begin
    flit := wire[s][v].entry[0];
    pop(wire[s][v]);

    alias receiver : input[other(s)] do
      assert receiver.queue[v].count < CREDITS "input buffer overflow";
      if flit.index = 0 then
        assert !receiver.open[v] "head flit inside an open worm";
      else
        assert receiver.open[v] "body flit without a head";
      end;
      receiver.open[v] := flit.index < FLITS - 1;
      push(receiver.queue[v], flit);
    end;
    sideband();
  end;

  rule "credit returned"
    RULES = EPOCH & input[s].owed[v] > 0 & phy_up & phy_sampled[s] &
    (configured[s] | !CTRL_HOLDS)
  ==>
  begin
    input[s].owed[v] := input[s].owed[v] - 1;
    credit(other(s), v);
    sideband();
  end;

  rule "flit forwarded"
    input[s].queue[v].count > 0 & !input[s].tail_due[v]
  ==>
  var flit : flit_t;
  begin
    alias unit : input[s] do
      flit := unit.queue[v].entry[0];
      pop(unit.queue[v]);
      unit.tail_due[v] := flit.ends;
      return_credit(s, v);

      if flit.index = 0 then
        assert !unit.sink_open[v] "head forwarded inside an open worm";
        for p : packet_t do
          if p < flit.packet & !isundefined(vc_of[p]) then
            if vc_of[p] = v then
              assert fate[p] != PENDING "packets reordered on a VC";
            end;
          end;
        end;
        unit.sink_open[v]   := true;
        unit.sink_packet[v] := flit.packet;
        unit.sink_index[v]  := 0;
      else
        assert unit.sink_open[v] & unit.sink_packet[v] = flit.packet &
               unit.sink_index[v] = flit.index - 1 "flit out of order";
        unit.sink_index[v] := flit.index;
      end;

      if flit.index = FLITS - 1 then
        end_packet(flit.packet, DELIVERED);
        unit.sink_open[v] := false;
        undefine unit.sink_packet[v];
        undefine unit.sink_index[v];
      end;
    end;
    sideband();
  end;

  rule "generated tail forwarded"
    input[s].tail_due[v]
  ==>
  begin
    alias unit : input[s] do
      assert unit.sink_open[v] "generated tail without an open worm";
      end_packet(unit.sink_packet[v], TRUNCATED);
      unit.sink_open[v] := false;
      undefine unit.sink_packet[v];
      undefine unit.sink_index[v];
      unit.tail_due[v] := false;
    end;
    sideband();
  end;

end;

rule "traffic ended"
  all_ended()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function in_output_stage(v : vc_t) : credit_t;
begin
  if leaving_full(A) then
    if output[A].leaving_v = v then
      return 1;
    end;
  end;
  return 0;
end;

invariant "credits within free slots"
  forall v : vc_t do
    !phy_up | !phy_settled() |
    output[A].credits[v] + in_output_stage(v) + wire[A][v].count +
    input[B].queue[v].count + input[B].owed[v] <= CREDITS
  end;

invariant "reverse credits within free slots"
  forall v : vc_t do
    !phy_up | !phy_settled() | output[B].credits[v] + input[A].owed[v] <= CREDITS
  end;

invariant "packet lost only after a fault"
  faulted() |
  forall p : packet_t do
    fate[p] = PENDING | fate[p] = DELIVERED | fate[p] = DISCARDED | fate[p] = FLUSHED
  end;

-- FLITS_OUT, ROUTE_DISCARDS and FLUSHED of A count each packet once, except
-- one caught in a core reset of A.
invariant "packet counted exactly once"
  forall p : packet_t do
    counted[p] <= 1 & (cleared[p] | p >= next | at_sender(p) | counted[p] = 1)
  end;

invariant "one output VC per packet"
  forall v : vc_t do forall w : vc_t do
    v = w | isundefined(output[A].owner[v]) | isundefined(output[A].owner[w]) |
    output[A].owner[v] != output[A].owner[w]
  end end;

invariant "no flit before CTRL"
  forall s : side_t do
    configured[s] | !phy_settled() |
    forall v : vc_t do
      output[other(s)].credits[v] = 0 & wire[other(s)][v].count = 0 &
      input[s].queue[v].count = 0
    end
  end;

liveness "every packet delivered or counted"
  all_ended();

liveness "down override reaches DOWN"
  !output[A].override | output[A].state = DOWN;

-- Only a packet under way may keep its VC, to finish on the live PHY.
liveness "lost link reaches DOWN"
  forall s : side_t do
    !output[s].lost |
    (output[s].state = DOWN &
     forall v : vc_t do isundefined(output[s].owner[v]) | output[s].sent[v] > 0 end)
  end;

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------

function tails_stacked() : boolean;
begin
  for v : vc_t do
    if input[B].tail_due[v] & input[B].queue[v].count > 0 then
      if input[B].queue[v].entry[input[B].queue[v].count - 1].ends then
        return true;
      end;
    end;
  end;
  return false;
end;

cover "both packets delivered"
  forall p : packet_t do fate[p] = DELIVERED end;

cover "packet ended by a generated tail"
  exists p : packet_t do fate[p] = TRUNCATED end;

cover "packet dropped and counted"
  exists p : packet_t do fate[p] = DROPPED end;

cover "flits received while the receiver is asleep"
  output[B].state = ASLEEP & exists v : vc_t do input[B].queue[v].count > 0 end;

cover "two generated tails pending on one VC"
  FAULTS < 2 | tails_stacked();

cover "request withdrawn during an agreed sleep"
  phy_agreed & exists s : side_t do party[s] & !sleep_req(s) end;

cover "down override waits for the wake"
  output[A].override & output[A].state != DOWN;

cover "packet waits on a live link for the far end's CTRL"
  !configured[B] & phy_up & phy_settled() & output[A].state = ACTIVE & allocated(A);

cover "far end drains while credits are held"
  exists s : side_t do
    !configured[s] & phy_up & phy_settled() & output[other(s)].state = DRAINING
  end;

cover "asleep end sees the far end wake the PHY"
  exists s : side_t do output[s].state = ASLEEP & phy_up & !phy_sampled[s] end;

-- A cover of a feature that a run leaves out is met at once.
cover "down override waits for a routed head"
  !HEAD_STAGE | (output[A].override & output[A].state != DOWN & heads > 0);

cover "tail in the output stage at a fall"
  !OUTPUT_STAGE |
  (leaving_full(A) & !phy_up & output[A].leaving.index = FLITS - 1);

cover "head routed after lost was written"
  LOST_SETS = 0 | !HEAD_STAGE | (output[A].lost & !output[A].lost_seen & waits > 0);

cover "lost link finishes a packet under way"
  LOST_SETS = 0 |
  (output[A].lost & output[A].state = DOWN & phy_up &
   exists v : vc_t do !isundefined(output[A].owner[v]) & output[A].sent[v] > 0 end);

cover "packet flushed under lost"
  LOST_SETS = 0 | exists p : packet_t do fate[p] = FLUSHED end;

cover "lost at both ends"
  LOST_SETS < 2 | (output[A].lost & output[B].lost);

cover "released DOWN link waits for its output stage"
  LOST_CLEARS = 0 | !OUTPUT_STAGE | output[A].releasing;

cover "down reaches DOWN after a lost episode"
  LOST_CLEARS = 0 | OVERRIDES = 0 |
  (output[A].override & output[A].state = DOWN & !output[A].lost & lost_clears = 0 &
   exists p : packet_t do fate[p] = FLUSHED end);
