-- ----------------------------------------------------------------------------
-- pipeline.m  Route, VA and SA pipeline against link power state
-- ----------------------------------------------------------------------------

const
  DEPTH         : 2;
  CREDITS       : 1;
  PACKETS       : 3;
  POLICY        : true;
  COPY_DELAY    : 1;
  STALL_LIMIT   : 3;
  OVERRIDES     : 0;
  LOSTS         : 0;

  -- rules under check, each false value a counterexample variant
  FAIR_INHERIT  : true;
  SA_MASK_NOW   : true;
  REQUEST_NOW   : true;

  -- down override rules
  --   AFTER_HEADS  DOWN once no head is routed to the link
  --   DISCARD      DOWN at once, heads routed to it discarded at VA
  --   AT_ONCE      DOWN at once, heads routed to it wait
  AFTER_HEADS   : 0;
  DISCARD       : 1;
  AT_ONCE       : 2;
  DOWN_RULE     : AFTER_HEADS;

  -- false leaves only the checks that lose data or progress
  ENTRY_CHECKS  : true;

  -- false drops what waits for a lost link once, at the write
  LOST_STANDING : true;

  -- false gives a head its VC only at the front of its queue, as before the
  -- early VC requests
  EARLY_VC      : true;

type
  input_t  : scalarset(2);
  output_t : scalarset(2);
  vc_t     : scalarset(2);
  slot_t   : 0..DEPTH - 1;
  count_t  : 0..DEPTH;
  credit_t : 0..CREDITS;
  state_t  : enum { ACTIVE, DRAINING, ASLEEP, WAKING, DOWN };

  -- side array entry, with the output port of a head
  entry_t  : record
               head : boolean;
               tail : boolean;
               port : output_t;
             end;

  arrive_t : record
               valid       : boolean;
               vc          : vc_t;
               head        : boolean;
               tail        : boolean;
               port        : output_t;
               alternative : boolean;
             end;

  -- The head behind the packet at the front can hold an output VC of its
  -- own (next), which it takes over at that packet's tail or gives back.
  channel_t : record
                queue       : array [slot_t] of entry_t;
                count       : count_t;
                allocated   : boolean;
                port        : output_t;
                expect_tail : boolean;
                discarding  : boolean;
                passed      : 0..2;
                started     : boolean;
                next        : boolean;
                next_port   : output_t;
                giving_back : boolean;
              end;

  in_t     : record
               arrive  : arrive_t;
               vcs     : array [vc_t] of channel_t;
               sa_last : vc_t;
             end;

  owner_t  : record
               held  : boolean;
               input : input_t;
             end;

  -- granted flit in the grant, read and leaving registers
  stage_t  : record
               valid : boolean;
               vc    : vc_t;
             end;

  out_t    : record
               owner   : array [vc_t] of owner_t;
               credits : array [vc_t] of credit_t;
               grant   : stage_t;
               read    : stage_t;
               leaving : stage_t;
               va_last : array [vc_t] of input_t;
               sa_last : input_t;
             end;

  -- Overrides are seen by the route units two cycles after the write, and
  -- lost by the VC allocator one cycle after it.
  link_t   : record
               state       : state_t;
               hold        : boolean;
               request     : boolean;
               fanout      : state_t;
               copy        : state_t;
               override    : boolean;
               down_fanout : boolean;
               down_copy   : boolean;
               lost        : boolean;
               lost_seen   : boolean;
               lost_age    : 0..4;
             end;

  -- one cycle's inputs from the neighbours and timers
  pins_t   : record
               flit        : boolean;
               input       : input_t;
               vc          : vc_t;
               head        : boolean;
               port        : output_t;
               alternative : boolean;
               credit      : boolean;
               credit_port : output_t;
               credit_vc   : vc_t;
               timer       : boolean;
               timer_port  : output_t;
               down        : boolean;
               down_port   : output_t;
               lost        : boolean;
               lost_port   : output_t;
             end;

var
  inputs    : array [input_t] of in_t;
  outputs   : array [output_t] of out_t;
  links     : array [output_t] of link_t;
  offered   : 0..PACKETS;
  pins      : pins_t;
  settled   : boolean;
  stalled   : 0..STALL_LIMIT;
  downs     : 0..OVERRIDES;
  losts     : 0..LOSTS;
  head_lost : boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function routable(state : state_t) : boolean;
begin
  return state = ACTIVE | state = DRAINING;
end;

function sleeping(state : state_t) : boolean;
begin
  return state = ASLEEP | state = WAKING;
end;

-- With two outputs the long way round leaves on the other one. A head
-- without it that meets a down link is discarded.
function route(flit : arrive_t) : output_t;
begin
  for other : output_t do
    if other != flit.port & flit.alternative & !links[other].down_copy then
      if links[flit.port].down_copy then
        return other;
      end;
      if POLICY & !routable(links[flit.port].copy) & routable(links[other].copy) then
        return other;
      end;
    end;
  end;
  return flit.port;
end;

function discarded(flit : arrive_t) : boolean;
begin
  return links[route(flit)].down_copy;
end;

function allocated(o : output_t) : boolean;
begin
  return exists v : vc_t do outputs[o].owner[v].held end;
end;

function credits_full(o : output_t) : boolean;
begin
  return forall v : vc_t do outputs[o].credits[v] = CREDITS end;
end;

function leaving_empty(o : output_t) : boolean;
begin
  return !outputs[o].grant.valid & !outputs[o].read.valid & !outputs[o].leaving.valid;
end;

function in_flight(o : output_t; v : vc_t) : credit_t;
var count : credit_t;
begin
  count := 0;
  if outputs[o].grant.valid then
    if outputs[o].grant.vc = v then count := count + 1; end;
  end;
  if outputs[o].read.valid then
    if outputs[o].read.vc = v then count := count + 1; end;
  end;
  if outputs[o].leaving.valid then
    if outputs[o].leaving.vc = v then count := count + 1; end;
  end;
  return count;
end;

function front_request(i : input_t; v : vc_t) : boolean;
begin
  return !inputs[i].vcs[v].allocated & inputs[i].vcs[v].count > 0 &
         inputs[i].vcs[v].queue[0].head;
end;

-- The head behind the tail of an allocated packet asks early, unless it
-- goes to the same output VC and so waits to inherit it.
function early_request(i : input_t; v : vc_t) : boolean;
begin
  if EARLY_VC & inputs[i].vcs[v].allocated & !inputs[i].vcs[v].next & inputs[i].vcs[v].count > 1 then
    if inputs[i].vcs[v].queue[0].tail & inputs[i].vcs[v].queue[1].head then
      return inputs[i].vcs[v].queue[1].port != inputs[i].vcs[v].port;
    end;
  end;
  return false;
end;

function va_request(i : input_t; v : vc_t) : boolean;
begin
  return front_request(i, v) | early_request(i, v);
end;

function va_port(i : input_t; v : vc_t) : output_t;
begin
  if early_request(i, v) then
    return inputs[i].vcs[v].queue[1].port;
  end;
  return inputs[i].vcs[v].queue[0].port;
end;

-- The replaced down rules mask a DOWN link at VA.
function va_request_for(i : input_t; v : vc_t; o : output_t) : boolean;
begin
  if va_request(i, v) then
    return va_port(i, v) = o & (!links[o].lost_seen | !LOST_STANDING) &
           (DOWN_RULE = AFTER_HEADS | links[o].state != DOWN);
  end;
  return false;
end;

-- A packet that has sent nothing on a lost link stops asking for the switch.
function lost_stop(i : input_t; v : vc_t) : boolean;
begin
  if inputs[i].vcs[v].allocated then
    return links[inputs[i].vcs[v].port].lost & !inputs[i].vcs[v].started;
  end;
  return false;
end;

function lost_front(i : input_t; v : vc_t) : boolean;
begin
  if front_request(i, v) then
    return links[inputs[i].vcs[v].queue[0].port].lost;
  end;
  return false;
end;

-- A next VC goes back in the cycle after another input asked for it or its
-- link was lost.
function next_wanted(i : input_t; v : vc_t) : boolean;
begin
  if inputs[i].vcs[v].next then
    return links[inputs[i].vcs[v].next_port].lost |
           exists j : input_t do j != i & va_request_for(j, v, inputs[i].vcs[v].next_port) end;
  end;
  return false;
end;

function sa_request(i : input_t; v : vc_t) : boolean;
begin
  return inputs[i].vcs[v].allocated & inputs[i].vcs[v].count > 0 & !lost_stop(i, v);
end;

function sa_mask(o : output_t) : boolean;
begin
  if SA_MASK_NOW then
    return !sleeping(links[o].state);
  end;
  return !sleeping(links[o].copy);
end;

function sa_eligible(i : input_t; v : vc_t) : boolean;
begin
  if sa_request(i, v) then
    return outputs[inputs[i].vcs[v].port].credits[v] > 0 & sa_mask(inputs[i].vcs[v].port);
  end;
  return false;
end;

function head_routed(o : output_t) : boolean;
begin
  for i : input_t do
    if inputs[i].arrive.valid & inputs[i].arrive.head then
      if !discarded(inputs[i].arrive) & route(inputs[i].arrive) = o then
        return true;
      end;
    end;
    for v : vc_t do
      if va_request_for(i, v, o) then
        return true;
      end;
      if sa_request(i, v) then
        if inputs[i].vcs[v].port = o then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Heads routed to o from the route decision until a VC grant. A head at
-- the front of an allocated VC has its grant or inherited the VC, and the
-- head behind it may hold a next VC.
function heads_without_vc(o : output_t) : boolean;
begin
  for i : input_t do
    if inputs[i].arrive.valid & inputs[i].arrive.head then
      if !discarded(inputs[i].arrive) & route(inputs[i].arrive) = o then
        return true;
      end;
    end;
    for v : vc_t do
      for k : slot_t do
        if k < inputs[i].vcs[v].count & (k > 0 | !inputs[i].vcs[v].allocated) &
           (k != 1 | !inputs[i].vcs[v].next) then
          if inputs[i].vcs[v].queue[k].head & inputs[i].vcs[v].queue[k].port = o then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function drained() : boolean;
begin
  return offered = PACKETS &
         (forall i : input_t do !inputs[i].arrive.valid &
            forall v : vc_t do inputs[i].vcs[v].count = 0 end end) &
         (forall o : output_t do !allocated(o) & leaving_empty(o) end);
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.vc;
end;

procedure pop(var channel : channel_t);
begin
  for k : slot_t do
    if k < channel.count - 1 then
      channel.queue[k] := channel.queue[k + 1];
    end;
  end;
  undefine channel.queue[channel.count - 1];
  channel.count := channel.count - 1;
end;

-- The head at the front and its tail, or the tail when it arrives
procedure drop_packet(var channel : channel_t);
begin
  pop(channel);
  if channel.count > 0 then
    pop(channel);
  else
    channel.discarding := true;
  end;
end;

procedure release(o : output_t; i : input_t; v : vc_t);
begin
  inputs[i].vcs[v].allocated := false;
  inputs[i].vcs[v].started   := false;
  undefine inputs[i].vcs[v].port;
  outputs[o].owner[v].held := false;
  undefine outputs[o].owner[v].input;
  outputs[o].va_last[v] := i;
end;

-- The packet behind takes over its next VC once the front packet is gone
procedure take_next(i : input_t; v : vc_t);
begin
  alias channel : inputs[i].vcs[v] do
    if channel.next & !channel.giving_back then
      channel.allocated := true;
      channel.started   := false;
      channel.port      := channel.next_port;
      channel.next      := false;
      undefine channel.next_port;
    end;
  end;
end;

procedure give_back(i : input_t; v : vc_t);
begin
  alias channel : inputs[i].vcs[v] do
    outputs[channel.next_port].owner[v].held := false;
    undefine outputs[channel.next_port].owner[v].input;
    outputs[channel.next_port].va_last[v] := i;
    channel.next        := false;
    channel.giving_back := false;
    undefine channel.next_port;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Every register takes its next value from the values at the start of the
-- cycle, so requests, grants and route decisions are taken first. The
-- arbiters serve two requesters, and the one that was not served last wins.
procedure cycle();
var
  rc_valid     : array [input_t] of boolean;
  rc_discard   : array [input_t] of boolean;
  rc_port      : array [input_t] of output_t;
  routed       : array [output_t] of boolean;
  request_next : array [output_t] of boolean;
  va_valid     : array [output_t] of array [vc_t] of boolean;
  va_grant     : array [output_t] of array [vc_t] of input_t;
  sa_valid     : array [input_t] of boolean;
  sa_pick      : array [input_t] of vc_t;
  grant_valid  : array [output_t] of boolean;
  grant_input  : array [output_t] of input_t;
  drop_head    : array [input_t] of array [vc_t] of boolean;
  drop_held    : array [input_t] of array [vc_t] of boolean;
  wanted_next  : array [input_t] of array [vc_t] of boolean;
  wanted       : boolean;
  next_state   : array [output_t] of state_t;
  next_hold    : array [output_t] of boolean;
  granting     : boolean;
  idle         : boolean;
  inherit      : boolean;
  entry        : entry_t;
  v            : vc_t;
begin
  -- requests
  for p : output_t do
    request_next[p] := false;
  end;
  for p : output_t do
    routed[p] := links[p].override & heads_without_vc(p);
  end;
  for i : input_t do
    rc_valid[i]   := inputs[i].arrive.valid & inputs[i].arrive.head;
    rc_discard[i] := false;
    if rc_valid[i] then
      rc_port[i]    := route(inputs[i].arrive);
      rc_discard[i] := discarded(inputs[i].arrive);
      if !rc_discard[i] then
        request_next[rc_port[i]] := true;
      end;
    end;
    for w : vc_t do
      if va_request(i, w) then
        request_next[va_port(i, w)] := true;
      end;
      if sa_request(i, w) then
        request_next[inputs[i].vcs[w].port] := true;
      end;
    end;
  end;

  -- VC allocation, one arbiter per output VC
  for p : output_t do
    for w : vc_t do
      va_valid[p][w] := false;
      if !outputs[p].owner[w].held then
        for i : input_t do
          if !va_valid[p][w] & i != outputs[p].va_last[w] & va_request_for(i, w, p) then
            va_valid[p][w] := true;
            va_grant[p][w] := i;
          end;
        end;
        if !va_valid[p][w] & va_request_for(outputs[p].va_last[w], w, p) then
          va_valid[p][w] := true;
          va_grant[p][w] := outputs[p].va_last[w];
        end;
      end;
    end;
  end;

  -- Lost links drop what waits for them, from the values at the start of
  -- the cycle. A head granted its VC in this cycle is dropped as a holder
  -- in the next. A next VC wanted now goes back in the next cycle.
  for i : input_t do
    for w : vc_t do
      wanted_next[i][w] := next_wanted(i, w);
      drop_held[i][w] := false;
      drop_head[i][w] := false;
      if lost_stop(i, w) then
        drop_held[i][w] := LOST_STANDING | links[inputs[i].vcs[w].port].lost_age = 0;
      elsif lost_front(i, w) then
        drop_head[i][w] := (LOST_STANDING | links[inputs[i].vcs[w].queue[0].port].lost_age = 0) &
                           !exists p : output_t do va_valid[p][w] & va_grant[p][w] = i end;
      end;
    end;
  end;

  -- switch allocation, input stage then output stage
  for i : input_t do
    sa_valid[i] := false;
    for w : vc_t do
      if !sa_valid[i] & w != inputs[i].sa_last & sa_eligible(i, w) then
        sa_valid[i] := true;
        sa_pick[i]  := w;
      end;
    end;
    if !sa_valid[i] & sa_eligible(i, inputs[i].sa_last) then
      sa_valid[i] := true;
      sa_pick[i]  := inputs[i].sa_last;
    end;
  end;
  for p : output_t do
    grant_valid[p] := false;
    for i : input_t do
      if !grant_valid[p] & i != outputs[p].sa_last & sa_valid[i] then
        if inputs[i].vcs[sa_pick[i]].port = p then
          grant_valid[p] := true;
          grant_input[p] := i;
        end;
      end;
    end;
    if !grant_valid[p] & sa_valid[outputs[p].sa_last] then
      if inputs[outputs[p].sa_last].vcs[sa_pick[outputs[p].sa_last]].port = p then
        grant_valid[p] := true;
        grant_input[p] := outputs[p].sa_last;
      end;
    end;
  end;

  -- link power manager
  for p : output_t do
    alias link : links[p] do
      granting := exists w : vc_t do va_valid[p][w] end;
      wanted := !link.lost & (link.request | (REQUEST_NOW & request_next[p]));
      idle := !allocated(p) & credits_full(p) & leaving_empty(p) & !wanted;
      next_state[p] := link.state;
      switch link.state
      case DOWN:
        if !link.override then
          next_state[p] := WAKING;
        end;
      case ACTIVE:
        if pins.timer & !allocated(p) & !(link.request & !link.lost) then
          if pins.timer_port = p then
            next_state[p] := DRAINING;
          end;
        end;
      case DRAINING:
        if link.request & !link.lost then
          next_state[p] := ACTIVE;
        elsif idle & link.hold then
          next_state[p] := ASLEEP;
          if ENTRY_CHECKS & !link.lost then
            assert !allocated(p) & !granting "link asleep under an allocated packet";
            assert !head_routed(p) "link asleep under a routed head";
          end;
        end;
      case ASLEEP:
        if link.request & !link.lost then
          next_state[p] := WAKING;
        end;
      case WAKING:
        if pins.timer then
          if pins.timer_port = p then
            next_state[p] := ACTIVE;
          end;
        end;
      end;
      if link.override & (DOWN_RULE != AFTER_HEADS | (link.down_copy & !routed[p])) then
        next_state[p] := DOWN;
        if ENTRY_CHECKS & link.state != DOWN & !link.lost then
          assert !routed[p] & !granting "link down under a routed head";
        end;
      end;

      -- DOWN at the fourth edge after the write, whatever is routed to it
      if link.lost & link.lost_age >= 3 then
        next_state[p] := DOWN;
      end;
      next_hold[p] := link.state = DRAINING & next_state[p] = DRAINING & idle;
    end;
  end;

  -- next VCs given back, decided last cycle
  for i : input_t do
    for w : vc_t do
      if inputs[i].vcs[w].giving_back then
        give_back(i, w);
      end;
    end;
  end;

  -- leaving register drives the link
  for p : output_t do
    alias out : outputs[p] do
      if out.leaving.valid then
        assert !sleeping(links[p].state) "flit leaves on a sleeping link";
      end;
      out.leaving := out.read;
      out.read    := out.grant;
      clear_stage(out.grant);
    end;
  end;

  -- switch grants, credits and VC release or inheritance
  for p : output_t do
    if grant_valid[p] then
      alias i : grant_input[p] do
      alias channel : inputs[grant_input[p]].vcs[sa_pick[grant_input[p]]] do
        v := sa_pick[i];
        entry := channel.queue[0];
        assert outputs[p].credits[v] > 0 "credit counter below zero";
        outputs[p].credits[v]  := outputs[p].credits[v] - 1;
        outputs[p].grant.valid := true;
        outputs[p].grant.vc    := v;
        outputs[p].sa_last     := i;
        inputs[i].sa_last      := v;
        pop(channel);
        if LOSTS > 0 then
          channel.started := !entry.tail;
        end;

        if entry.tail then
          inherit := false;
          if channel.count > 0 then
            if channel.queue[0].head & channel.queue[0].port = p & !links[p].lost then
              inherit := !FAIR_INHERIT |
                         !exists j : input_t do j != i & va_request_for(j, v, p) end;
            end;
          end;
          if inherit then
            for j : input_t do
              if j != i & va_request_for(j, v, p) then
                inputs[j].vcs[v].passed := inputs[j].vcs[v].passed + 1;
              end;
            end;
          else
            release(p, i, v);
            take_next(i, v);
          end;
        end;
      end;
      end;
    end;
  end;

  -- discard at VA of a head routed to a link that went down
  if DOWN_RULE = DISCARD then
    for i : input_t do
      for w : vc_t do
        alias channel : inputs[i].vcs[w] do
          if front_request(i, w) then
            if links[channel.queue[0].port].state = DOWN then
              head_lost := true;
              drop_packet(channel);
            end;
          end;
        end;
      end;
    end;
  end;

  -- VC grants
  for p : output_t do
    for w : vc_t do
      assert !va_valid[p][w] | links[p].state != DOWN "output VC allocated on a down link";
      if va_valid[p][w] then
        alias i : va_grant[p][w] do
          for j : input_t do
            if j != i & va_request_for(j, w, p) then
              inputs[j].vcs[w].passed := inputs[j].vcs[w].passed + 1;
            end;
          end;
          outputs[p].owner[w].held   := true;
          outputs[p].owner[w].input  := i;
          outputs[p].va_last[w]      := i;
          inputs[i].vcs[w].passed    := 0;
          if inputs[i].vcs[w].allocated then
            inputs[i].vcs[w].next      := true;
            inputs[i].vcs[w].next_port := p;
          else
            inputs[i].vcs[w].allocated := true;
            inputs[i].vcs[w].port      := p;
          end;
        end;
      end;
    end;
  end;

  -- lost drops
  for i : input_t do
    for w : vc_t do
      if drop_held[i][w] then
        release(inputs[i].vcs[w].port, i, w);
        drop_packet(inputs[i].vcs[w]);
        take_next(i, w);
      elsif drop_head[i][w] then
        drop_packet(inputs[i].vcs[w]);
      end;
      if wanted_next[i][w] & inputs[i].vcs[w].next then
        inputs[i].vcs[w].giving_back := true;
      end;
    end;
  end;

  -- credits returned by the downstream router
  if pins.credit then
    outputs[pins.credit_port].credits[pins.credit_vc] :=
      outputs[pins.credit_port].credits[pins.credit_vc] + 1;
  end;

  -- buffer write with the route decision, and a discarded packet dropped
  for i : input_t do
    alias flit : inputs[i].arrive do
      if flit.valid then
        entry.head := flit.head;
        entry.tail := flit.tail;
        if flit.head then
          entry.port := rc_port[i];
        else
          undefine entry.port;
        end;
        alias channel : inputs[i].vcs[flit.vc] do
          if rc_discard[i] then
            channel.discarding := true;
          elsif channel.discarding then
            channel.discarding := false;
          else
            assert channel.count < DEPTH "input buffer overflow";
            channel.queue[channel.count] := entry;
            channel.count := channel.count + 1;
          end;
        end;
      end;
      flit.valid := false;
      undefine flit.vc;
      undefine flit.head;
      undefine flit.tail;
      undefine flit.port;
      undefine flit.alternative;
    end;
  end;

  -- new flit on the pins
  if pins.flit then
    alias flit : inputs[pins.input].arrive do
    alias channel : inputs[pins.input].vcs[pins.vc] do
      flit.valid := true;
      flit.vc    := pins.vc;
      flit.head  := pins.head;
      flit.tail  := !pins.head;
      if pins.head then
        flit.port        := pins.port;
        flit.alternative := pins.alternative;
        offered := offered + 1;
      end;
      channel.expect_tail := pins.head;
    end;
    end;
  end;

  -- link state registers and their copies at the route units
  for p : output_t do
    if COPY_DELAY = 2 then
      links[p].copy   := links[p].fanout;
      links[p].fanout := links[p].state;
    else
      links[p].copy   := links[p].state;
    end;
    links[p].state       := next_state[p];
    links[p].hold        := next_hold[p];
    links[p].request     := request_next[p];
    links[p].down_copy   := links[p].down_fanout;
    links[p].down_fanout := links[p].override | links[p].lost;
    links[p].lost_seen   := links[p].lost;
    if links[p].lost & links[p].lost_age < 4 then
      links[p].lost_age := links[p].lost_age + 1;
    end;
  end;
  if pins.down then
    links[pins.down_port].override := true;
    downs := downs - 1;
  end;
  if pins.lost then
    links[pins.lost_port].lost := true;
    losts := losts - 1;
  end;

  -- After the neighbours settle, a flit must arrive or be granted within
  -- the stall limit.
  if settled then
    if pins.flit | (exists p : output_t do grant_valid[p] end) | drained() then
      stalled := 0;
    else
      assert stalled < STALL_LIMIT "no progress within the stall limit";
      stalled := stalled + 1;
    end;
  end;

  undefine pins;
  pins.flit   := false;
  pins.credit := false;
  pins.timer  := false;
  pins.down   := false;
  pins.lost   := false;
end;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------

function room(i : input_t; v : vc_t) : boolean;
var queued : count_t;
begin
  queued := inputs[i].vcs[v].count;
  if inputs[i].arrive.valid then
    if inputs[i].arrive.vc = v then
      if queued = DEPTH then
        return false;
      end;
      queued := queued + 1;
    end;
  end;
  return queued < DEPTH;
end;

function head_allowed(i : input_t; v : vc_t) : boolean;
begin
  return room(i, v) & !inputs[i].vcs[v].expect_tail & offered < PACKETS;
end;

function tail_allowed(i : input_t; v : vc_t) : boolean;
begin
  return room(i, v) & inputs[i].vcs[v].expect_tail;
end;

function credit_allowed(o : output_t; v : vc_t) : boolean;
begin
  return outputs[o].credits[v] + in_flight(o, v) < CREDITS;
end;

procedure head_pins(i : input_t; v : vc_t; p : output_t; a : boolean);
begin
  pins.flit        := true;
  pins.input       := i;
  pins.vc          := v;
  pins.head        := true;
  pins.port        := p;
  pins.alternative := a;
end;

procedure tail_pins(i : input_t; v : vc_t);
begin
  pins.flit  := true;
  pins.input := i;
  pins.vc    := v;
  pins.head  := false;
end;

procedure credit_pins(o : output_t; v : vc_t);
begin
  pins.credit      := true;
  pins.credit_port := o;
  pins.credit_vc   := v;
end;

procedure timer_pins(o : output_t);
begin
  pins.timer      := true;
  pins.timer_port := o;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
  for i : input_t do
    inputs[i].arrive.valid := false;
    undefine inputs[i].arrive.vc;
    undefine inputs[i].arrive.head;
    undefine inputs[i].arrive.tail;
    undefine inputs[i].arrive.port;
    undefine inputs[i].arrive.alternative;
    for v : vc_t do
      undefine inputs[i].vcs[v].queue;
      inputs[i].vcs[v].count       := 0;
      inputs[i].vcs[v].allocated   := false;
      undefine inputs[i].vcs[v].port;
      inputs[i].vcs[v].expect_tail := false;
      inputs[i].vcs[v].discarding  := false;
      inputs[i].vcs[v].passed      := 0;
      inputs[i].vcs[v].started     := false;
      inputs[i].vcs[v].next        := false;
      undefine inputs[i].vcs[v].next_port;
      inputs[i].vcs[v].giving_back := false;
      inputs[i].sa_last            := v;
    end;
  end;
  for o : output_t do
    for v : vc_t do
      outputs[o].owner[v].held := false;
      undefine outputs[o].owner[v].input;
      outputs[o].credits[v] := CREDITS;
    end;
    for i : input_t do
      for v : vc_t do
        outputs[o].va_last[v] := i;
      end;
      outputs[o].sa_last := i;
    end;
    clear_stage(outputs[o].grant);
    clear_stage(outputs[o].read);
    clear_stage(outputs[o].leaving);
    links[o].state       := ACTIVE;
    links[o].hold        := false;
    links[o].request     := false;
    links[o].copy        := ACTIVE;
    links[o].override    := false;
    links[o].down_fanout := false;
    links[o].down_copy   := false;
    links[o].lost        := false;
    links[o].lost_seen   := false;
    links[o].lost_age    := 0;
    if COPY_DELAY = 2 then
      links[o].fanout := ACTIVE;
    else
      undefine links[o].fanout;
    end;
  end;
  offered   := 0;
  settled   := false;
  stalled   := 0;
  downs     := OVERRIDES;
  losts     := LOSTS;
  head_lost := false;
  undefine pins;
  pins.flit   := false;
  pins.credit := false;
  pins.timer  := false;
  pins.down   := false;
  pins.lost   := false;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- In one cycle at most one flit arrives, one timer fires or one credit
-- returns, and a timer can fire in the cycle a flit arrives.
rule "cycle"
  !settled
==>
begin
  cycle();
end;

ruleset o : output_t; v : vc_t do
  rule "cycle, credit"
    !settled & credit_allowed(o, v)
  ==>
  begin
    credit_pins(o, v);
    cycle();
  end;
end;

ruleset o : output_t do
  rule "cycle, timer"
    !settled
  ==>
  begin
    timer_pins(o);
    cycle();
  end;

  rule "cycle, override"
    !settled & downs > 0
  ==>
  begin
    pins.down      := true;
    pins.down_port := o;
    cycle();
  end;

  rule "cycle, lost"
    !settled & losts > 0
  ==>
  begin
    pins.lost      := true;
    pins.lost_port := o;
    cycle();
  end;
end;

ruleset i : input_t; v : vc_t; p : output_t; a : boolean do
  rule "cycle, head"
    !settled & head_allowed(i, v)
  ==>
  begin
    head_pins(i, v, p, a);
    cycle();
  end;
end;

ruleset i : input_t; v : vc_t; p : output_t; a : boolean; o : output_t do
  rule "cycle, head, timer"
    !settled & head_allowed(i, v)
  ==>
  begin
    head_pins(i, v, p, a);
    timer_pins(o);
    cycle();
  end;
end;

ruleset i : input_t; v : vc_t do
  rule "cycle, tail"
    !settled & tail_allowed(i, v)
  ==>
  begin
    tail_pins(i, v);
    cycle();
  end;
end;

ruleset i : input_t; v : vc_t; o : output_t do
  rule "cycle, tail, timer"
    !settled & tail_allowed(i, v)
  ==>
  begin
    tail_pins(i, v);
    timer_pins(o);
    cycle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Settled neighbours
-- ----------------------------------------------------------------------------

-- From any state the neighbours can stop offering heads, send the tails
-- still owed as soon as there is room, return every credit at once and end
-- every wake in the next cycle. The stall limit then checks that every
-- allocated packet leaves, in place of a liveness property.
procedure settled_cycle();
begin
  for o : output_t do
    for v : vc_t do
      outputs[o].credits[v] := CREDITS - in_flight(o, v);
    end;
    if links[o].state = WAKING & !pins.timer then
      timer_pins(o);
    end;
  end;
  cycle();
end;

function tail_owed() : boolean;
begin
  return exists i : input_t do exists v : vc_t do tail_allowed(i, v) end end;
end;

rule "neighbours settle"
  !settled
==>
begin
  settled := true;
  offered := PACKETS;
end;

rule "settled cycle"
  settled & !tail_owed() & !drained()
==>
begin
  settled_cycle();
end;

ruleset i : input_t; v : vc_t do
  rule "settled cycle, tail"
    settled & tail_allowed(i, v)
  ==>
  begin
    tail_pins(i, v);
    settled_cycle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A VC is held for the packet at the front of an input VC or for the one
-- behind it, never for both.
function holds(i : input_t; v : vc_t; o : output_t) : boolean;
begin
  return (inputs[i].vcs[v].allocated & inputs[i].vcs[v].port = o) |
         (inputs[i].vcs[v].next & inputs[i].vcs[v].next_port = o);
end;

invariant "one owner per output VC"
  forall o : output_t do forall v : vc_t do
    outputs[o].owner[v].held = (exists i : input_t do holds(i, v, o) end) &
    (outputs[o].owner[v].held ->
      forall i : input_t do holds(i, v, o) = (i = outputs[o].owner[v].input) end)
  end end;

invariant "next VC only behind an allocated packet"
  forall i : input_t do forall v : vc_t do
    !inputs[i].vcs[v].next |
    (inputs[i].vcs[v].allocated & inputs[i].vcs[v].next_port != inputs[i].vcs[v].port &
     inputs[i].vcs[v].count > 1 & inputs[i].vcs[v].queue[1].head &
     inputs[i].vcs[v].queue[1].port = inputs[i].vcs[v].next_port)
  end end;

invariant "credits within downstream slots"
  forall o : output_t do forall v : vc_t do
    outputs[o].credits[v] + in_flight(o, v) <= CREDITS
  end end;

invariant "routed head leaves on its link"
  !head_lost;

invariant "no head routed to a down link"
  !ENTRY_CHECKS | OVERRIDES = 0 |
  forall o : output_t do links[o].state != DOWN | links[o].lost | !heads_without_vc(o) end;

-- From the fourth edge after the write a lost link is DOWN, and only a
-- packet that has sent a flit on it still holds one of its VCs.
invariant "lost link down within four edges"
  forall o : output_t do
    !links[o].lost | links[o].lost_age < 4 |
    (links[o].state = DOWN &
     forall v : vc_t do
       !outputs[o].owner[v].held |
       (inputs[outputs[o].owner[v].input].vcs[v].started &
        inputs[outputs[o].owner[v].input].vcs[v].allocated &
        inputs[outputs[o].owner[v].input].vcs[v].port = o)
     end)
  end;

invariant "head waits at most one packet per competitor"
  forall i : input_t do forall v : vc_t do inputs[i].vcs[v].passed <= 1 end end;

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------

cover "link asleep"
  exists o : output_t do links[o].state = ASLEEP end;

cover "packet allocated on a waking link"
  exists o : output_t do links[o].state = WAKING & allocated(o) end;

-- A cover of a feature that the run leaves out is met at once.
cover "two inputs wait for one output VC"
  PACKETS < 3 | exists v : vc_t do exists o : output_t do
    forall i : input_t do va_request_for(i, v, o) end
  end end;

cover "link down"
  OVERRIDES = 0 | exists o : output_t do links[o].state = DOWN end;

cover "head routed to a link after its override"
  OVERRIDES = 0 |
  exists o : output_t do links[o].override & links[o].state != DOWN & heads_without_vc(o) end;

cover "packet finishing on a down link"
  OVERRIDES = 0 | exists o : output_t do links[o].state = DOWN & allocated(o) end;

cover "packet follows on its own VC"
  exists i : input_t do exists v : vc_t do
    inputs[i].vcs[v].allocated & inputs[i].vcs[v].count = 2 &
    inputs[i].vcs[v].queue[0].tail & inputs[i].vcs[v].queue[1].head
  end end;

cover "head holds a next VC"
  exists i : input_t do exists v : vc_t do inputs[i].vcs[v].next end end;

-- With two packets only a lost link takes a next VC back.
cover "next VC given back"
  (PACKETS < 3 & LOSTS = 0) |
  exists i : input_t do exists v : vc_t do inputs[i].vcs[v].giving_back end end;

cover "head routed to a lost link after the write"
  LOSTS = 0 |
  exists o : output_t do links[o].lost & links[o].lost_age >= 2 & heads_without_vc(o) end;

cover "lost link finishes a packet under way"
  LOSTS = 0 | exists o : output_t do
    links[o].state = DOWN & links[o].lost & allocated(o)
  end;
