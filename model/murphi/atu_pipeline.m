-- One slice's lookup pipeline, cycle by cycle

const
  LINES : 2;
  PAGES : 2;
  -- One lookup port, so the input queue keeps two entries free for the two
  -- cycles before the ingress sees lookup_ready fall.
  IQ_DEPTH : 2;
  IQ_RESERVE : 2;
  OB_DEPTH : 2;
  ENTRIES : 2;
  SLOTS : 2;
  WAYS : 1;
  QUEUE_DEPTH : 2;
  XLAT_CREDITS : 1;
  ERROR_CREDITS : 1;
  REQUESTS : 4;

  -- L0 counts the result waiting in L2 when it checks for output-queue room.
  ROOM_COUNTS_L2 : true;

  ADDRESSES : LINES * PAGES;
  LOOKUP_CHOICES : 1 + ADDRESSES;

type
  line_t : 0..LINES-1;
  page_t : 0..PAGES-1;
  entry_t : 0..ENTRIES-1;
  slot_t : 0..SLOTS-1;
  way_t : 0..WAYS-1;
  iq_index_t : 0..IQ_DEPTH-1;
  ob_index_t : 0..OB_DEPTH-1;
  position_t : 0..REQUESTS-1;

  -- The position counts the older requests to the same page still in the
  -- slice, so a request must leave with position 0.
  request_rec_t : record
    line : line_t;
    page : page_t;
    position : position_t;
  end;

  -- A table entry as the slice uses it: where it was read from, and whether
  -- its line came back as an error line
  data_t : record
    line : line_t;
    page : page_t;
    error_line : boolean;
  end;

  l1_rec_t : record
    valid : boolean;
    replay : boolean;
    request : request_rec_t;
    entry : entry_t;
    same_page : 0..ENTRIES;
    miss_match : 0..ENTRIES;
    buffer_hit : boolean;
    buffer_data : data_t;
    sram_hit : boolean;
    sram_data : data_t;
  end;

  result_t : enum { NO_RESULT, XLAT_RESULT, ERROR_RESULT };

  -- The table changes made at the last edge, for the L1 bypasses
  change_rec_t : record
    park : boolean;
    allocate : boolean;
    line : line_t;
    page : page_t;
    entry : entry_t;
    free : boolean;
    free_entry : entry_t;
  end;

  ob_rec_t : record
    request : request_rec_t;
    entry : entry_t;
  end;

  miss_state_t : enum { FREE, ALLOCATED, SENT, TAKEN, FILLED };

  miss_rec_t : record
    state : miss_state_t;
    line : line_t;
    first_page : page_t;
    pages : array [page_t] of boolean;
    parked : 0..REQUESTS;
    slot : slot_t;
  end;

  slot_rec_t : record
    valid : boolean;
    pinned : boolean;
    line : line_t;
    error_line : boolean;
    entry : entry_t;
  end;

  way_rec_t : record
    valid : boolean;
    line : line_t;
    page : page_t;
    data : data_t;
  end;

  job_rec_t : record
    line : line_t;
    page : page_t;
  end;

  fill_rec_t : record
    valid : boolean;
    entry : entry_t;
    error_line : boolean;
  end;

var
  iq : array [iq_index_t] of request_rec_t;
  iq_count : 0..IQ_DEPTH;
  ready : boolean;
  ready_seen : boolean;

  l1 : l1_rec_t;
  l2 : result_t;
  change : change_rec_t;

  ob : array [ob_index_t] of ob_rec_t;
  ob_count : 0..OB_DEPTH;

  miss : array [entry_t] of miss_rec_t;
  miss_order : array [entry_t] of entry_t;
  miss_count : 0..ENTRIES;
  miss_credit : 0..1;

  slot : array [slot_t] of slot_rec_t;
  slot_order : array [slot_t] of slot_t;
  fill_reg : fill_rec_t;
  fill_credit : 0..SLOTS;

  way : array [way_t] of way_rec_t;
  victim : way_t;
  job : array [slot_t] of job_rec_t;
  job_count : 0..SLOTS;
  job_read : boolean;

  xlat_queue : 0..QUEUE_DEPTH;
  error_queue : 0..QUEUE_DEPTH;
  xlat_credit : 0..XLAT_CREDITS;
  error_credit : 0..ERROR_CREDITS;

  -- The ingress has stopped and the receivers and the walker answer at once.
  -- Run with stuttering deadlock detection, this checks that the slice then
  -- always drains.
  draining : boolean;

-- Counts and matches on the current state

function live_requests() : 0..REQUESTS + 1;
var count : 0..REQUESTS + 1;
begin
  count := iq_count + ob_count;
  if l1.valid then
    count := count + 1;
  endif;
  return count;
end;

function same_page_live(l : line_t; p : page_t) : 0..REQUESTS;
var count : 0..REQUESTS;
begin
  count := 0;
  for i : iq_index_t do
    if i < iq_count & iq[i].line = l & iq[i].page = p then
      count := count + 1;
    endif;
  endfor;
  for k : ob_index_t do
    if k < ob_count & ob[k].request.line = l & ob[k].request.page = p then
      count := count + 1;
    endif;
  endfor;
  if l1.valid & l1.request.line = l & l1.request.page = p then
    count := count + 1;
  endif;
  return count;
end;

function free_entries() : 0..ENTRIES;
begin
  return ENTRIES - miss_count;
end;

function miss_for(l : line_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if miss[e].state != FREE & miss[e].line = l then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

-- A page's bit in the parked-page mask stays set from its first park until
-- the entry is freed.
function parked_for(l : line_t; p : page_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if miss[e].state != FREE & miss[e].line = l & miss[e].pages[p] then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function slot_for(l : line_t) : 0..SLOTS;
begin
  for k : slot_t do
    if slot[k].valid & slot[k].line = l then
      return k;
    endif;
  endfor;
  return SLOTS;
end;

function way_for(l : line_t; p : page_t) : 0..WAYS;
begin
  for w : way_t do
    if way[w].valid & way[w].line = l & way[w].page = p then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function oldest_replay() : 0..OB_DEPTH;
begin
  for k : ob_index_t do
    if k < ob_count & miss[ob[k].entry].state = FILLED then
      return k;
    endif;
  endfor;
  return OB_DEPTH;
end;

function oldest_unissued() : 0..ENTRIES;
begin
  for i : entry_t do
    if i < miss_count & miss[miss_order[i]].state = ALLOCATED then
      return miss_order[i];
    endif;
  endfor;
  return ENTRIES;
end;

function sent_entry() : 0..ENTRIES;
begin
  for e : entry_t do
    if miss[e].state = SENT then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function parked_requests(e : entry_t) : 0..REQUESTS;
var count : 0..REQUESTS;
begin
  count := 0;
  for k : ob_index_t do
    if k < ob_count & ob[k].entry = e then
      count := count + 1;
    endif;
  endfor;
  if l1.valid & l1.replay & l1.entry = e then
    count := count + 1;
  endif;
  return count;
end;

function fill_allowed(e : entry_t) : boolean;
begin
  return miss[e].state = TAKEN & fill_credit > 0 & !(fill_reg.valid & fill_reg.entry = e);
end;

function first_fill() : 0..ENTRIES;
begin
  for e : entry_t do
    if fill_allowed(e) then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function idle() : boolean;
begin
  return live_requests() = 0 & miss_count = 0 & l2 = NO_RESULT
         & xlat_queue = 0 & error_queue = 0
         & xlat_credit = XLAT_CREDITS & error_credit = ERROR_CREDITS
         & miss_credit = 1 & fill_credit = SLOTS & !fill_reg.valid & job_count = 0;
end;

function pinned_slots() : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for k : slot_t do
    if slot[k].pinned then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Room in an output queue for one more request, beyond what L1 and L2 may put there
function xlat_room() : boolean;
var taken : 0..2;
begin
  taken := 0;
  if l1.valid then
    taken := taken + 1;
  endif;
  if ROOM_COUNTS_L2 & l2 = XLAT_RESULT then
    taken := taken + 1;
  endif;
  return QUEUE_DEPTH - xlat_queue >= taken + 1;
end;

function error_room() : boolean;
var taken : 0..2;
begin
  taken := 0;
  if l1.valid then
    taken := taken + 1;
  endif;
  if ROOM_COUNTS_L2 & l2 = ERROR_RESULT then
    taken := taken + 1;
  endif;
  return QUEUE_DEPTH - error_queue >= taken + 1;
end;

-- Structure helpers

procedure clear_l1();
begin
  l1.valid := false;
  undefine l1.replay;
  undefine l1.request;
  undefine l1.entry;
  undefine l1.same_page;
  undefine l1.miss_match;
  undefine l1.buffer_hit;
  undefine l1.buffer_data;
  undefine l1.sram_hit;
  undefine l1.sram_data;
end;

procedure clear_change();
begin
  change.park := false;
  change.allocate := false;
  undefine change.line;
  undefine change.page;
  undefine change.entry;
  change.free := false;
  undefine change.free_entry;
end;

procedure iq_pop();
begin
  for i : iq_index_t do
    if i + 1 < iq_count then
      iq[i] := iq[i + 1];
    endif;
  endfor;
  iq_count := iq_count - 1;
  undefine iq[iq_count];
end;

procedure iq_push(l : line_t; p : page_t);
begin
  assert iq_count < IQ_DEPTH "input queue overflow";
  iq[iq_count].line := l;
  iq[iq_count].page := p;
  iq[iq_count].position := same_page_live(l, p);
  iq_count := iq_count + 1;
end;

procedure ob_remove(k : ob_index_t);
begin
  for j : ob_index_t do
    if j >= k & j + 1 < ob_count then
      ob[j] := ob[j + 1];
    endif;
  endfor;
  ob_count := ob_count - 1;
  undefine ob[ob_count];
end;

procedure ob_push(r : request_rec_t; e : entry_t);
begin
  assert ob_count < OB_DEPTH "ordering buffer overflow";
  ob[ob_count].request := r;
  ob[ob_count].entry := e;
  ob_count := ob_count + 1;
  miss[e].parked := miss[e].parked + 1;
  miss[e].pages[r.page] := true;
end;

procedure miss_free(e : entry_t);
var found : boolean;
begin
  found := false;
  for i : entry_t do
    if i < miss_count & miss_order[i] = e then
      found := true;
    endif;
    if found & i + 1 < miss_count then
      miss_order[i] := miss_order[i + 1];
    endif;
  endfor;
  miss_count := miss_count - 1;
  undefine miss_order[miss_count];
  miss[e].state := FREE;
  undefine miss[e].line;
  undefine miss[e].first_page;
  miss[e].parked := 0;
  for p : page_t do
    miss[e].pages[p] := false;
  endfor;
  undefine miss[e].slot;
end;

procedure slot_touch(k : slot_t);
var found : boolean;
begin
  found := false;
  for i : slot_t do
    if slot_order[i] = k then
      found := true;
    endif;
    if found & i + 1 < SLOTS then
      slot_order[i] := slot_order[i + 1];
    endif;
  endfor;
  slot_order[SLOTS - 1] := k;
end;

-- A request leaves: every younger request to its page moves up.
procedure leave(r : request_rec_t);
begin
  assert r.position = 0 "request left ahead of an older request to its page";
  for i : iq_index_t do
    if i < iq_count & iq[i].line = r.line & iq[i].page = r.page then
      assert iq[i].position > 0 "request left twice";
      iq[i].position := iq[i].position - 1;
    endif;
  endfor;
  for k : ob_index_t do
    if k < ob_count & ob[k].request.line = r.line & ob[k].request.page = r.page then
      assert ob[k].request.position > 0 "request left twice";
      ob[k].request.position := ob[k].request.position - 1;
    endif;
  endfor;
  if l1.valid & l1.request.line = r.line & l1.request.page = r.page then
    assert l1.request.position > 0 "request left twice";
    l1.request.position := l1.request.position - 1;
  endif;
end;

function check_data(r : request_rec_t; d : data_t) : result_t;
begin
  assert d.line = r.line "request used the entry of another line";
  if d.error_line then
    return ERROR_RESULT;
  endif;
  assert d.page = r.page "request used the entry of another page";
  return XLAT_RESULT;
end;

startstate "after the init sweep"
begin
  for i : iq_index_t do
    undefine iq[i];
  endfor;
  iq_count := 0;
  ready := false;
  ready_seen := false;
  clear_l1();
  l2 := NO_RESULT;
  clear_change();
  for k : ob_index_t do
    undefine ob[k];
  endfor;
  ob_count := 0;
  for e : entry_t do
    miss[e].state := FREE;
    undefine miss[e].line;
    undefine miss[e].first_page;
    miss[e].parked := 0;
    for p : page_t do
      miss[e].pages[p] := false;
    endfor;
    undefine miss[e].slot;
    undefine miss_order[e];
  endfor;
  miss_count := 0;
  miss_credit := 1;
  for k : slot_t do
    slot[k].valid := false;
    slot[k].pinned := false;
    undefine slot[k].line;
    undefine slot[k].error_line;
    undefine slot[k].entry;
    slot_order[k] := k;
  endfor;
  fill_reg.valid := false;
  undefine fill_reg.entry;
  undefine fill_reg.error_line;
  fill_credit := SLOTS;
  for w : way_t do
    way[w].valid := false;
    undefine way[w].line;
    undefine way[w].page;
    undefine way[w].data;
  endfor;
  victim := 0;
  for k : slot_t do
    undefine job[k];
  endfor;
  job_count := 0;
  job_read := false;
  xlat_queue := 0;
  error_queue := 0;
  xlat_credit := XLAT_CREDITS;
  error_credit := ERROR_CREDITS;
  draining := false;
end;

-- One clock edge. The parameters are what the ingress, the walker and the
-- receivers do in this cycle: no lookup or a lookup of one address, the
-- credits returned by the receivers (bit 0 xlat, bit 1 error), and no fill
-- or a fill of one entry, good or an error line.
-- While draining, the ingress sends nothing and everything else answers at
-- once.

ruleset lookups : 0..LOOKUP_CHOICES-1; returns : 0..3; fill : 0..2*ENTRIES do
rule "clock"
  (returns / 2 = 1 -> error_credit < ERROR_CREDITS)
  & (returns % 2 = 1 -> xlat_credit < XLAT_CREDITS)
  & (fill > 0 -> fill_allowed((fill - 1) / 2))
  & (lookups > 0 ->
       (ready_seen & !draining
        & live_requests() < REQUESTS))
  & (draining ->
       (returns % 2 = (xlat_credit < XLAT_CREDITS ? 1 : 0)
        & returns / 2 = (error_credit < ERROR_CREDITS ? 1 : 0)
        & fill = (first_fill() < ENTRIES ? 2 * first_fill() + 1 : 0)))
==>
var
  take_replay : boolean;
  take_new : boolean;
  replay_index : 0..OB_DEPTH;
  next_l1 : l1_rec_t;
  old_l1 : l1_rec_t;
  old_l2 : result_t;
  old_change : change_rec_t;
  result : result_t;
  same_page : 0..ENTRIES;
  miss_match : 0..ENTRIES;
  e : 0..ENTRIES;
  k : 0..SLOTS;
  w : 0..WAYS;
  old_xlat_queue : 0..QUEUE_DEPTH;
  old_error_queue : 0..QUEUE_DEPTH;
  sent : boolean;
  old_ready : boolean;
  old_fill : fill_rec_t;
  old_jobs : 0..SLOTS;
  issue : 0..ENTRIES;
  old_miss_credit : 0..1;
  unpinned_now : 0..SLOTS;
  taken : 0..ENTRIES;
begin
  old_l1 := l1;
  old_l2 := l2;
  old_change := change;
  old_ready := ready;
  old_fill := fill_reg;
  old_jobs := job_count;
  old_miss_credit := miss_credit;
  issue := oldest_unissued();
  taken := sent_entry();
  unpinned_now := SLOTS;

  -- L0: choose and match against the tables as they are before this edge
  take_replay := false;
  take_new := false;
  replay_index := oldest_replay();
  if job_count = 0 & xlat_room() & error_room() then
    if replay_index < OB_DEPTH then
      take_replay := true;
    elsif iq_count > 0
          & OB_DEPTH - ob_count >= (old_l1.valid & !old_l1.replay ? 2 : 1)
          & free_entries() >= (old_l1.valid & !old_l1.replay ? 2 : 1) then
      take_new := true;
    endif;
  endif;

  undefine next_l1;
  next_l1.valid := false;
  if take_replay then
    next_l1.valid := true;
    next_l1.replay := true;
    next_l1.request := ob[replay_index].request;
    next_l1.entry := ob[replay_index].entry;
    k := miss[next_l1.entry].slot;
    assert slot[k].pinned & slot[k].entry = next_l1.entry "replay found no slot pinned to its entry";
    next_l1.buffer_hit := true;
    next_l1.buffer_data.line := slot[k].line;
    next_l1.buffer_data.page := next_l1.request.page;
    next_l1.buffer_data.error_line := slot[k].error_line;
  elsif take_new then
    next_l1.valid := true;
    next_l1.replay := false;
    next_l1.request := iq[0];
    next_l1.same_page := parked_for(iq[0].line, iq[0].page);
    next_l1.miss_match := miss_for(iq[0].line);
    k := slot_for(iq[0].line);
    next_l1.buffer_hit := k < SLOTS;
    if k < SLOTS then
      next_l1.buffer_data.line := slot[k].line;
      next_l1.buffer_data.page := iq[0].page;
      next_l1.buffer_data.error_line := slot[k].error_line;
    endif;
    w := way_for(iq[0].line, iq[0].page);
    next_l1.sram_hit := w < WAYS;
    if w < WAYS then
      next_l1.sram_data := way[w].data;
    endif;
  endif;

  -- L1: decide, with the matches corrected by the changes made at the last edge
  result := NO_RESULT;
  clear_change();
  if old_l1.valid & old_l1.replay then
    e := old_l1.entry;
    result := check_data(old_l1.request, old_l1.buffer_data);
    assert miss[e].state = FILLED & miss[e].parked > 0 "replay of an entry that is not filled";
    miss[e].parked := miss[e].parked - 1;
    if miss[e].parked = 0 then
      k := miss[e].slot;
      slot[k].pinned := false;
      unpinned_now := k;
      undefine slot[k].entry;
      if slot[k].error_line then
        slot[k].valid := false;
        undefine slot[k].line;
        undefine slot[k].error_line;
      endif;
      miss_free(e);
      fill_credit := fill_credit + 1;
      change.free := true;
      change.free_entry := e;
    endif;
  elsif old_l1.valid then
    same_page := old_l1.same_page;
    miss_match := old_l1.miss_match;
    if old_change.allocate & old_change.line = old_l1.request.line then
      miss_match := old_change.entry;
    endif;
    if old_change.park & old_change.line = old_l1.request.line & old_change.page = old_l1.request.page then
      same_page := old_change.entry;
    endif;
    if old_change.free then
      if miss_match = old_change.free_entry then
        miss_match := ENTRIES;
      endif;
      if same_page = old_change.free_entry then
        same_page := ENTRIES;
      endif;
    endif;

    if same_page < ENTRIES then
      e := same_page;
    elsif old_l1.sram_hit then
      result := check_data(old_l1.request, old_l1.sram_data);
      e := ENTRIES;
    elsif old_l1.buffer_hit then
      result := check_data(old_l1.request, old_l1.buffer_data);
      e := ENTRIES;
    elsif miss_match < ENTRIES then
      e := miss_match;
    else
      -- Allocate
      e := ENTRIES;
      for f : entry_t do
        if e = ENTRIES & miss[f].state = FREE then
          e := f;
        endif;
      endfor;
      assert e < ENTRIES "no free miss entry for a new miss";
      miss[e].state := ALLOCATED;
      miss[e].line := old_l1.request.line;
      miss[e].first_page := old_l1.request.page;
      miss[e].parked := 0;
      miss_order[miss_count] := e;
      miss_count := miss_count + 1;
      change.allocate := true;
    endif;

    if result = NO_RESULT then
      assert miss[e].state != FREE "request parked behind a free miss entry";
      ob_push(old_l1.request, e);
      change.park := true;
      change.line := old_l1.request.line;
      change.page := old_l1.request.page;
      change.entry := e;
    endif;
  endif;

  -- The new L1 and the queues
  if take_replay then
    ob_remove(replay_index);
  elsif take_new then
    iq_pop();
  endif;
  l1 := next_l1;
  if result != NO_RESULT then
    leave(old_l1.request);
  endif;

  -- L3: output queues and credits
  old_xlat_queue := xlat_queue;
  sent := false;
  if xlat_queue > 0 & xlat_credit > 0 then
    xlat_queue := xlat_queue - 1;
    xlat_credit := xlat_credit - 1;
    sent := true;
  endif;
  if old_l2 = XLAT_RESULT then
    if old_xlat_queue = 0 & xlat_credit > 0 & !sent then
      xlat_credit := xlat_credit - 1;
    else
      assert xlat_queue < QUEUE_DEPTH "xlat queue overflow";
      xlat_queue := xlat_queue + 1;
    endif;
  endif;
  if returns % 2 = 1 then
    xlat_credit := xlat_credit + 1;
  endif;

  old_error_queue := error_queue;
  sent := false;
  if error_queue > 0 & error_credit > 0 then
    error_queue := error_queue - 1;
    error_credit := error_credit - 1;
    sent := true;
  endif;
  if old_l2 = ERROR_RESULT then
    if old_error_queue = 0 & error_credit > 0 & !sent then
      error_credit := error_credit - 1;
    else
      assert error_queue < QUEUE_DEPTH "error queue overflow";
      error_queue := error_queue + 1;
    endif;
  endif;
  if returns / 2 = 1 then
    error_credit := error_credit + 1;
  endif;

  l2 := result;

  -- SRAM port: the oldest fill job reads its rows, then writes them
  if old_jobs > 0 then
    if !job_read then
      job_read := true;
    else
      w := WAYS;
      for v : way_t do
        if w = WAYS & !way[v].valid then
          w := v;
        endif;
      endfor;
      if w = WAYS then
        w := victim;
        victim := (victim + 1) % WAYS;
      endif;
      way[w].valid := true;
      way[w].line := job[0].line;
      way[w].page := job[0].page;
      way[w].data.line := job[0].line;
      way[w].data.page := job[0].page;
      way[w].data.error_line := false;
      for j : slot_t do
        if j + 1 < job_count then
          job[j] := job[j + 1];
        endif;
      endfor;
      job_count := job_count - 1;
      undefine job[job_count];
      job_read := false;
    endif;
  endif;

  -- Fill register: the line goes into the oldest unpinned slot
  if old_fill.valid then
    e := old_fill.entry;
    assert miss[e].state = TAKEN "fill for a miss entry that is not waiting";
    k := SLOTS;
    for i : slot_t do
      if k = SLOTS & !slot[slot_order[i]].pinned & slot_order[i] != unpinned_now then
        k := slot_order[i];
      endif;
    endfor;
    assert k < SLOTS "fill with every line-buffer slot pinned";
    slot[k].valid := true;
    slot[k].pinned := true;
    slot[k].line := miss[e].line;
    slot[k].error_line := old_fill.error_line;
    slot[k].entry := e;
    slot_touch(k);
    miss[e].state := FILLED;
    miss[e].slot := k;
    if !old_fill.error_line then
      job[job_count].line := miss[e].line;
      job[job_count].page := miss[e].first_page;
      job_count := job_count + 1;
    endif;
  endif;

  -- Miss port. The walker takes a miss request in the cycle after it is
  -- sent; a slower walker only delays the fill, which the model already does.
  if taken < ENTRIES then
    miss[taken].state := TAKEN;
    miss_credit := miss_credit + 1;
  endif;
  if old_miss_credit > 0 & issue < ENTRIES then
    miss[issue].state := SENT;
    miss_credit := miss_credit - 1;
  endif;

  -- What the walker and the ingress do in this cycle
  fill_reg.valid := fill > 0;
  if fill > 0 then
    fill_reg.entry := (fill - 1) / 2;
    fill_reg.error_line := (fill - 1) % 2 = 1;
    fill_credit := fill_credit - 1;
  else
    undefine fill_reg.entry;
    undefine fill_reg.error_line;
  endif;

  if lookups > 0 then
    iq_push((lookups - 1) / PAGES, (lookups - 1) % PAGES);
  endif;

  ready_seen := old_ready;
  ready := IQ_DEPTH - iq_count >= IQ_RESERVE;
end;
endruleset;

-- Draining

rule "ingress stops"
  !draining
==>
begin
  draining := true;
end;

rule "ingress starts again"
  draining & idle()
==>
begin
  draining := false;
end;

-- Properties

invariant "one miss entry per line"
  forall e : entry_t do forall f : entry_t do
    (e != f & miss[e].state != FREE & miss[f].state != FREE) -> miss[e].line != miss[f].line
  end end;

invariant "parked requests have a live miss entry"
  forall k : ob_index_t do
    k < ob_count -> miss[ob[k].entry].state != FREE
  end;

invariant "parked counts match the ordering buffer"
  forall e : entry_t do
    miss[e].parked = parked_requests(e)
  end;

invariant "every fill credit is held, in flight or pinned"
  fill_credit + (fill_reg.valid ? 1 : 0) + pinned_slots() = SLOTS;
