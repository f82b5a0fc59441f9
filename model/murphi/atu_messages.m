-- Messages between the slices, the walker, the DRAM controller and the configuration

const
  HOSTS : 2;
  LINES : 2;
  SLICES : 2;
  ENTRIES : 2;
  SLOTS : 1;
  REQUESTS : 2;
  WALK_REGS : 1;
  DRAM_DEPTH : 2;

  -- The DRAM controller drops every outstanding read when the core reset is asserted.
  DRAM_CANCELS : true;

  -- The top starts one host sweep at a time, and none before the init sweep is done.
  ONE_SWEEP : true;

type
  host_t : 0..HOSTS-1;
  line_t : 0..LINES-1;
  slice_t : 0..SLICES-1;
  entry_t : 0..ENTRIES-1;
  slot_t : 0..SLOTS-1;
  walk_reg_t : 0..WALK_REGS-1;
  dram_t : 0..DRAM_DEPTH-1;
  request_t : scalarset(REQUESTS);

  -- A copy of a table line names the host and line that were read, and
  -- whether that host's table has been rewritten since.
  line_data_t : record
    host : host_t;
    line : line_t;
    old : boolean;
  end;

  host_state_t : enum { DISABLED, SWEEPING, ENABLED, DRAINING };

  place_t : enum { IDLE, INGRESS, SPINE, PARKED };

  request_rec_t : record
    place : place_t;
    host : host_t;
    line : line_t;
    entry : entry_t;
  end;

  miss_state_t : enum { FREE, ALLOCATED, SENT, FILLED };

  miss_rec_t : record
    state : miss_state_t;
    host : host_t;
    line : line_t;
    slot : slot_t;
  end;

  slot_rec_t : record
    valid : boolean;
    pinned : boolean;
    host : host_t;
    line : line_t;
    data : line_data_t;
  end;

  cache_rec_t : record
    valid : boolean;
    data : line_data_t;
  end;

  slice_rec_t : record
    init : boolean;
    sweeping : boolean;
    sweep_host : host_t;
    sweep_pending : boolean;
    sweep_pending_host : host_t;
    done_pulse : boolean;
    miss : array [entry_t] of miss_rec_t;
    slot : array [slot_t] of slot_rec_t;
    cache : array [host_t] of array [line_t] of cache_rec_t;
    miss_credit : 0..1;
  end;

  walk_state_t : enum { WALK_FREE, WALK_WAIT, WALK_FULL };

  walk_reg_rec_t : record
    state : walk_state_t;
    slice : slice_t;
    entry : entry_t;
    host : host_t;
    data : line_data_t;
  end;

  walker_input_rec_t : record
    valid : boolean;
    entry : entry_t;
  end;

  dram_rec_t : record
    valid : boolean;
    slice : slice_t;
    entry : entry_t;
    data : line_data_t;
  end;

  write_kind_t : enum { WRITE_ENABLE, WRITE_DISABLE };

  ring_state_t : enum { RING_IDLE, RING_REQUEST };

  ring_rec_t : record
    state : ring_state_t;
    data_valid : boolean;
    host : host_t;
    kind : write_kind_t;
    applied : boolean;
  end;

  core_handshake_t : enum { CORE_SETTLE, CORE_IDLE, CORE_ACK };

var
  core_in_reset : boolean;
  init_complete : boolean;
  init_done : array [slice_t] of boolean;
  host_state : array [host_t] of host_state_t;
  sweep_waiting : array [host_t] of boolean;
  sweep_running : boolean;
  sweep_host : host_t;
  swept : array [slice_t] of boolean;

  request : array [request_t] of request_rec_t;
  slice : array [slice_t] of slice_rec_t;

  walk_reg : array [walk_reg_t] of walk_reg_rec_t;
  walker_input : array [slice_t] of walker_input_rec_t;
  fill_credit : array [slice_t] of 0..SLOTS;
  dram : array [dram_t] of dram_rec_t;

  ring : ring_rec_t;
  core_handshake : core_handshake_t;
  core_request : boolean;

  -- Resets stop for good once this is cleared, so that the liveness
  -- properties cannot be met by a reset that throws the work away.
  resets_allowed : boolean;

-- Helpers

function slice_of(h : host_t; l : line_t) : slice_t;
begin
  return (h + l) % SLICES;
end;

function ack() : boolean;
begin
  return !core_in_reset & core_handshake = CORE_ACK;
end;

-- The core is eight times faster than the ring and samples a raised request
-- through two flops, so it has reacted before the next ring edge.
function core_settled() : boolean;
begin
  return core_in_reset
       | core_handshake = CORE_SETTLE
       | (core_request = (ring.state = RING_REQUEST)
          & ((core_handshake = CORE_IDLE & !core_request)
             | (core_handshake = CORE_ACK & core_request)));
end;

function running() : boolean;
begin
  return !core_in_reset & init_complete;
end;

function parked_on(s : slice_t; e : entry_t) : 0..REQUESTS;
var count : 0..REQUESTS;
begin
  count := 0;
  for r : request_t do
    if request[r].place = PARKED
       & slice_of(request[r].host, request[r].line) = s
       & request[r].entry = e then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function entry_for(s : slice_t; h : host_t; l : line_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if slice[s].miss[e].state != FREE & slice[s].miss[e].host = h & slice[s].miss[e].line = l then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(s : slice_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if slice[s].miss[e].state = FREE then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_slot(s : slice_t) : 0..SLOTS;
begin
  for k : slot_t do
    if !slice[s].slot[k].pinned then
      return k;
    endif;
  endfor;
  return SLOTS;
end;

function slot_for(s : slice_t; h : host_t; l : line_t) : 0..SLOTS;
begin
  for k : slot_t do
    if slice[s].slot[k].valid & slice[s].slot[k].host = h & slice[s].slot[k].line = l then
      return k;
    endif;
  endfor;
  return SLOTS;
end;

-- What the host reports as busy: the ingress registers past the enable
-- check, the slices' sweep_busy and the walker's line registers. A lookup on
-- its way into a slice is counted too, because it lasts fewer cycles than
-- the four quiet cycles that the drain waits for.
function host_busy(h : host_t) : boolean;
begin
  for r : request_t do
    if request[r].place != IDLE & request[r].host = h then
      return true;
    endif;
  endfor;
  for s : slice_t do
    for e : entry_t do
      if slice[s].miss[e].state != FREE & slice[s].miss[e].host = h then
        return true;
      endif;
    endfor;
  endfor;
  for w : walk_reg_t do
    if walk_reg[w].state != WALK_FREE & walk_reg[w].host = h then
      return true;
    endif;
  endfor;
  return false;
end;

-- Anything of the host that the unit or the DRAM controller still holds
function host_in_flight(h : host_t) : boolean;
begin
  if host_busy(h) then
    return true;
  endif;
  for d : dram_t do
    if dram[d].valid & dram[d].data.host = h then
      return true;
    endif;
  endfor;
  return false;
end;

function pinned_slots(s : slice_t) : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for k : slot_t do
    if slice[s].slot[k].pinned then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function free_walk_reg() : 0..WALK_REGS;
begin
  for w : walk_reg_t do
    if walk_reg[w].state = WALK_FREE then
      return w;
    endif;
  endfor;
  return WALK_REGS;
end;

function free_dram() : 0..DRAM_DEPTH;
begin
  for d : dram_t do
    if !dram[d].valid then
      return d;
    endif;
  endfor;
  return DRAM_DEPTH;
end;

procedure check_use(r : request_t; data : line_data_t);
begin
  assert data.host = request[r].host & data.line = request[r].line "request used another line";
  assert !data.old "request used a line of an old table";
end;

procedure retire(r : request_t);
begin
  request[r].place := IDLE;
  undefine request[r].host;
  undefine request[r].line;
  undefine request[r].entry;
end;

-- Every copy of the host's table that survives a table write is old.
procedure age_table(h : host_t);
begin
  for d : dram_t do
    if dram[d].valid & dram[d].data.host = h then
      dram[d].data.old := true;
    endif;
  endfor;
  for w : walk_reg_t do
    if walk_reg[w].state = WALK_FULL & walk_reg[w].data.host = h then
      walk_reg[w].data.old := true;
    endif;
  endfor;
  for s : slice_t do
    for k : slot_t do
      if slice[s].slot[k].valid & slice[s].slot[k].data.host = h then
        slice[s].slot[k].data.old := true;
      endif;
    endfor;
    for l : line_t do
      if slice[s].cache[h][l].valid then
        slice[s].cache[h][l].data.old := true;
      endif;
    endfor;
  endfor;
end;

procedure clear_slice(s : slice_t);
begin
  slice[s].init := true;
  slice[s].sweeping := false;
  undefine slice[s].sweep_host;
  slice[s].sweep_pending := false;
  undefine slice[s].sweep_pending_host;
  slice[s].done_pulse := false;
  for e : entry_t do
    slice[s].miss[e].state := FREE;
    undefine slice[s].miss[e].host;
    undefine slice[s].miss[e].line;
    undefine slice[s].miss[e].slot;
  endfor;
  for k : slot_t do
    slice[s].slot[k].valid := false;
    slice[s].slot[k].pinned := false;
    undefine slice[s].slot[k].host;
    undefine slice[s].slot[k].line;
    undefine slice[s].slot[k].data;
  endfor;
  for h : host_t do
    for l : line_t do
      slice[s].cache[h][l].valid := false;
      undefine slice[s].cache[h][l].data;
    endfor;
  endfor;
  slice[s].miss_credit := 1;
end;

procedure clear_walk_reg(w : walk_reg_t);
begin
  walk_reg[w].state := WALK_FREE;
  undefine walk_reg[w].slice;
  undefine walk_reg[w].entry;
  undefine walk_reg[w].host;
  undefine walk_reg[w].data;
end;

procedure clear_dram(d : dram_t);
begin
  dram[d].valid := false;
  undefine dram[d].slice;
  undefine dram[d].entry;
  undefine dram[d].data;
end;

procedure clear_ring();
begin
  ring.state := RING_IDLE;
  ring.data_valid := false;
  undefine ring.host;
  undefine ring.kind;
  ring.applied := false;
end;

-- Core reset: every core-domain register, the configuration included
procedure core_reset();
begin
  core_in_reset := true;
  init_complete := false;
  for s : slice_t do
    init_done[s] := false;
    swept[s] := false;
    clear_slice(s);
    walker_input[s].valid := false;
    undefine walker_input[s].entry;
    fill_credit[s] := SLOTS;
  endfor;
  for h : host_t do
    host_state[h] := DISABLED;
    sweep_waiting[h] := false;
  endfor;
  sweep_running := false;
  undefine sweep_host;
  for r : request_t do
    retire(r);
  endfor;
  for w : walk_reg_t do
    clear_walk_reg(w);
  endfor;
  -- Base and limit are cleared, so a read that the DRAM controller keeps
  -- belongs to an old table.
  for d : dram_t do
    if DRAM_CANCELS then
      clear_dram(d);
    elsif dram[d].valid then
      dram[d].data.old := true;
    endif;
  endfor;
  core_handshake := CORE_SETTLE;
  core_request := false;
end;

procedure send_sweep(h : host_t);
begin
  for s : slice_t do
    assert !slice[s].sweep_pending "sweep_valid sent over an earlier one";
    slice[s].sweep_pending := true;
    slice[s].sweep_pending_host := h;
    swept[s] := false;
  endfor;
  sweep_running := true;
  sweep_host := h;
end;

procedure apply_write();
var h : host_t;
begin
  assert ring.data_valid "configuration write applied in part";
  assert !ring.applied "configuration write applied twice";
  ring.applied := true;
  h := ring.host;
  switch ring.kind
  case WRITE_ENABLE:
    -- Every enable is taken to follow a base or limit write, the worst case.
    if host_state[h] = DISABLED then
      age_table(h);
      host_state[h] := SWEEPING;
      if ONE_SWEEP then
        sweep_waiting[h] := true;
      else
        send_sweep(h);
      endif;
    endif;
  case WRITE_DISABLE:
    if host_state[h] = ENABLED then
      host_state[h] := DRAINING;
    endif;
  endswitch;
end;

startstate "after a core reset"
begin
  resets_allowed := true;
  for d : dram_t do
    clear_dram(d);
  endfor;
  clear_ring();
  core_reset();
  core_in_reset := false;
end;

-- Requests

ruleset r : request_t; h : host_t; l : line_t do
  rule "request passes the enable check"
    running() & request[r].place = IDLE & host_state[h] = ENABLED
  ==>
  begin
    request[r].place := INGRESS;
    request[r].host := h;
    request[r].line := l;
  end;
endruleset;

ruleset r : request_t do
  rule "lookup leaves the ingress"
    !core_in_reset & request[r].place = INGRESS
  ==>
  begin
    request[r].place := SPINE;
  end;

  -- The slice's input queue and pipeline are folded into one step, so a
  -- lookup on the spine is either in flight or waiting in the input queue.
  rule "lookup"
    !core_in_reset & request[r].place = SPINE
  ==>
  var s : slice_t;
      h : host_t;
      l : line_t;
      e : 0..ENTRIES;
      k : 0..SLOTS;
  begin
    h := request[r].host;
    l := request[r].line;
    s := slice_of(h, l);
    e := entry_for(s, h, l);
    k := slot_for(s, h, l);
    if e < ENTRIES then
      request[r].place := PARKED;
      request[r].entry := e;
    elsif slice[s].cache[h][l].valid then
      check_use(r, slice[s].cache[h][l].data);
      retire(r);
    elsif k < SLOTS then
      check_use(r, slice[s].slot[k].data);
      retire(r);
    else
      e := free_entry(s);
      assert e < ENTRIES "lookup found no free miss entry";
      slice[s].miss[e].state := ALLOCATED;
      slice[s].miss[e].host := h;
      slice[s].miss[e].line := l;
      request[r].place := PARKED;
      request[r].entry := e;
    endif;
  end;

  rule "replay"
    !core_in_reset & request[r].place = PARKED
    & slice[slice_of(request[r].host, request[r].line)].miss[request[r].entry].state = FILLED
  ==>
  var s : slice_t;
      e : entry_t;
      k : slot_t;
  begin
    s := slice_of(request[r].host, request[r].line);
    e := request[r].entry;
    k := slice[s].miss[e].slot;
    assert slice[s].slot[k].pinned "replay from an unpinned slot";
    check_use(r, slice[s].slot[k].data);
    retire(r);
    if parked_on(s, e) = 0 then
      slice[s].miss[e].state := FREE;
      undefine slice[s].miss[e].host;
      undefine slice[s].miss[e].line;
      undefine slice[s].miss[e].slot;
      slice[s].slot[k].pinned := false;
      assert fill_credit[s] < SLOTS "fill credit returned twice";
      fill_credit[s] := fill_credit[s] + 1;
    endif;
  end;
endruleset;

-- Misses and walks

ruleset s : slice_t; e : entry_t do
  rule "miss request to the walker"
    !core_in_reset & slice[s].miss[e].state = ALLOCATED
    & slice[s].miss_credit = 1
  ==>
  begin
    assert !walker_input[s].valid "miss request without a credit";
    slice[s].miss[e].state := SENT;
    slice[s].miss_credit := 0;
    walker_input[s].valid := true;
    walker_input[s].entry := e;
  end;
endruleset;

ruleset s : slice_t do
  rule "walk issued"
    !core_in_reset & walker_input[s].valid
    & free_walk_reg() < WALK_REGS & free_dram() < DRAM_DEPTH
  ==>
  var e : entry_t;
      w : walk_reg_t;
      d : dram_t;
  begin
    e := walker_input[s].entry;
    w := free_walk_reg();
    d := free_dram();
    assert slice[s].miss[e].state = SENT "walker took a miss request that the slice does not hold";
    walk_reg[w].state := WALK_WAIT;
    walk_reg[w].slice := s;
    walk_reg[w].entry := e;
    walk_reg[w].host := slice[s].miss[e].host;
    dram[d].valid := true;
    dram[d].slice := s;
    dram[d].entry := e;
    dram[d].data.host := slice[s].miss[e].host;
    dram[d].data.line := slice[s].miss[e].line;
    dram[d].data.old := false;
    walker_input[s].valid := false;
    undefine walker_input[s].entry;
    assert slice[s].miss_credit = 0 "miss credit returned twice";
    slice[s].miss_credit := 1;
  end;
endruleset;

ruleset d : dram_t do
  rule "walk response"
    running() & dram[d].valid
  ==>
  var matched : boolean;
  begin
    matched := false;
    for w : walk_reg_t do
      if !matched & walk_reg[w].state = WALK_WAIT
         & walk_reg[w].slice = dram[d].slice & walk_reg[w].entry = dram[d].entry then
        walk_reg[w].state := WALK_FULL;
        walk_reg[w].data := dram[d].data;
        matched := true;
      endif;
    endfor;
    -- A response with no walk outstanding for its id is taken and dropped.
    clear_dram(d);
  end;
endruleset;

ruleset w : walk_reg_t do
  rule "fill"
    running() & walk_reg[w].state = WALK_FULL & fill_credit[walk_reg[w].slice] > 0
  ==>
  var s : slice_t;
      e : entry_t;
      k : 0..SLOTS;
  begin
    s := walk_reg[w].slice;
    e := walk_reg[w].entry;
    assert slice[s].miss[e].state = SENT "fill for a miss entry that is not waiting";
    k := free_slot(s);
    assert k < SLOTS "fill with every line-buffer slot pinned";
    fill_credit[s] := fill_credit[s] - 1;
    slice[s].slot[k].valid := true;
    slice[s].slot[k].pinned := true;
    slice[s].slot[k].host := slice[s].miss[e].host;
    slice[s].slot[k].line := slice[s].miss[e].line;
    slice[s].slot[k].data := walk_reg[w].data;
    slice[s].miss[e].state := FILLED;
    slice[s].miss[e].slot := k;
    slice[s].cache[slice[s].miss[e].host][slice[s].miss[e].line].valid := true;
    slice[s].cache[slice[s].miss[e].host][slice[s].miss[e].line].data := walk_reg[w].data;
    clear_walk_reg(w);
  end;
endruleset;

-- Sweeps

ruleset s : slice_t do
  rule "init sweep done"
    !core_in_reset & slice[s].init
  ==>
  begin
    slice[s].init := false;
    assert !slice[s].done_pulse "sweep_done pulse lost";
    slice[s].done_pulse := true;
  end;

  rule "slice takes sweep_valid"
    !core_in_reset & slice[s].sweep_pending
  ==>
  begin
    assert !slice[s].init & !slice[s].sweeping "sweep_valid while the slice is sweeping";
    slice[s].sweeping := true;
    slice[s].sweep_host := slice[s].sweep_pending_host;
    slice[s].sweep_pending := false;
    undefine slice[s].sweep_pending_host;
  end;

  rule "host sweep done"
    !core_in_reset & slice[s].sweeping
  ==>
  var h : host_t;
  begin
    h := slice[s].sweep_host;
    for l : line_t do
      slice[s].cache[h][l].valid := false;
      undefine slice[s].cache[h][l].data;
    endfor;
    for k : slot_t do
      if slice[s].slot[k].valid & slice[s].slot[k].host = h then
        assert !slice[s].slot[k].pinned "sweep found a pinned slot of its host";
        slice[s].slot[k].valid := false;
        undefine slice[s].slot[k].host;
        undefine slice[s].slot[k].line;
        undefine slice[s].slot[k].data;
      endif;
    endfor;
    slice[s].sweeping := false;
    undefine slice[s].sweep_host;
    assert !slice[s].done_pulse "sweep_done pulse lost";
    slice[s].done_pulse := true;
  end;

  rule "top takes sweep_done"
    !core_in_reset & slice[s].done_pulse
  ==>
  begin
    slice[s].done_pulse := false;
    if !init_complete then
      init_done[s] := true;
      if forall t : slice_t do init_done[t] end then
        init_complete := true;
      endif;
    else
      assert sweep_running & !swept[s] "sweep_done with no sweep running";
      swept[s] := true;
      if forall t : slice_t do swept[t] end then
        host_state[sweep_host] := ENABLED;
        sweep_running := false;
        undefine sweep_host;
      endif;
    endif;
  end;
endruleset;

ruleset h : host_t do
  rule "top starts a host sweep"
    ONE_SWEEP & running() & !sweep_running & sweep_waiting[h]
  ==>
  begin
    sweep_waiting[h] := false;
    send_sweep(h);
  end;

  rule "host drained"
    !core_in_reset & host_state[h] = DRAINING & !host_busy(h)
  ==>
  begin
    assert !host_in_flight(h) "host disabled with work still in flight";
    host_state[h] := DISABLED;
  end;
endruleset;

-- Configuration write handshake, ring side

ruleset h : host_t; kind : write_kind_t do
  rule "ring raises a write"
    core_settled() & ring.state = RING_IDLE & !ack()
  ==>
  begin
    ring.state := RING_REQUEST;
    ring.data_valid := true;
    ring.host := h;
    ring.kind := kind;
    ring.applied := false;
  end;
endruleset;

rule "ring sees the acknowledge"
  core_settled() & ring.state = RING_REQUEST & ack()
==>
begin
  clear_ring();
end;

-- Configuration write handshake, core side

rule "request crosses to the core"
  !core_in_reset & core_handshake != CORE_SETTLE
  & core_request != (ring.state = RING_REQUEST)
==>
begin
  core_request := ring.state = RING_REQUEST;
end;

-- The decision waits until the synchronizer has refilled after the reset. A
-- request still raised from before the reset is acknowledged, not applied.
rule "core settles after reset"
  !core_in_reset & core_handshake = CORE_SETTLE
==>
begin
  core_request := ring.state = RING_REQUEST;
  if core_request then
    core_handshake := CORE_ACK;
  else
    core_handshake := CORE_IDLE;
  endif;
end;

rule "core applies a write"
  !core_in_reset & core_handshake = CORE_IDLE & core_request
==>
begin
  apply_write();
  core_handshake := CORE_ACK;
end;

rule "core drops the acknowledge"
  !core_in_reset & core_handshake = CORE_ACK & !core_request
==>
begin
  core_handshake := CORE_IDLE;
end;

-- Resets

rule "core reset asserted"
  resets_allowed & !core_in_reset
==>
begin
  core_reset();
end;

rule "core reset released"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

rule "ring reset"
  resets_allowed & core_settled() & ring.state != RING_IDLE
==>
begin
  clear_ring();
end;

rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- Properties

invariant "one miss entry per line"
  forall s : slice_t do forall e : entry_t do forall f : entry_t do
    (e != f & slice[s].miss[e].state != FREE & slice[s].miss[f].state != FREE)
    -> !(slice[s].miss[e].host = slice[s].miss[f].host & slice[s].miss[e].line = slice[s].miss[f].line)
  end end end;

invariant "parked requests have a miss entry"
  forall r : request_t do
    request[r].place = PARKED
    -> slice[slice_of(request[r].host, request[r].line)].miss[request[r].entry].state != FREE
  end;

invariant "requests only for enabled or draining hosts"
  forall r : request_t do
    request[r].place != IDLE
    -> (host_state[request[r].host] = ENABLED | host_state[request[r].host] = DRAINING)
  end;

invariant "every fill credit is held or pinned"
  forall s : slice_t do
    fill_credit[s] + pinned_slots(s) = SLOTS
  end;

liveness "everything drains"
  !resets_allowed & running()
  & (forall r : request_t do request[r].place = IDLE end)
  & (forall s : slice_t do
       slice[s].miss_credit = 1 & fill_credit[s] = SLOTS & !walker_input[s].valid
       & !slice[s].sweeping & !slice[s].sweep_pending & !slice[s].done_pulse
       & (forall e : entry_t do slice[s].miss[e].state = FREE end)
     end)
  & (forall w : walk_reg_t do walk_reg[w].state = WALK_FREE end)
  & (forall d : dram_t do !dram[d].valid end)
  & (forall h : host_t do host_state[h] = DISABLED | host_state[h] = ENABLED end)
  & ring.state = RING_IDLE & core_handshake = CORE_IDLE & !core_request;
