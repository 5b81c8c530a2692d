-- One log bank, cycle by cycle: log, index read-modify-write, lookups, drain and release

const
  SLOTS: 3;
  LINES: 3;
  WAYS: 2;
  WQ_LINES: 1;
  IQ_RECORDS: 2;
  DRAIN_LINES: 2;
  ROB_LINES: 2;
  WRITES: 4;
  LOOKUPS: 2;
  REUSE_GAP: 1;
  FLUSH_CYCLES: 40;

  -- fixes from the plan, each can be turned off to see its counterexample
  DONE_GATE: true;
  SET_WRITE_SETS_VALID: true;
  SKIP_RESERVED_WAYS: true;
  SUPERSEDE_IN_FLIGHT: true;
  CLEAR_SUPERSEDED_INDEXED: true;

type
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  serial_t: 0..WRITES-1;
  maybe_serial_t: -1..WRITES-1;
  maybe_slot_t: -1..SLOTS-1;
  maybe_way_t: -1..WAYS-1;
  kind_t: enum { REDO, UNDO };

  record_t: record
    serial: serial_t;
    line: line_t;
    kind: kind_t;
  end;

  -- data stays in a freed slot until a log write replaces it
  slot_rec_t: record
    used: boolean;
    done: boolean;
    cooldown: 0..REUSE_GAP;
    rec: record_t;
  end;

  tag_t: record
    line: line_t;
    slot: slot_t;
  end;

  stage_t: enum { WAITING, READING, WRITING };
  work_t: record
    line: line_t;
    slot: slot_t;
    stage: stage_t;
    way: way_t;
    old: maybe_slot_t;
  end;

  lookup_t: record
    valid: boolean;
    line: line_t;
    floor: maybe_serial_t;
    slot: slot_t;
  end;

var
  wq_count: 0..WQ_LINES;
  wq: array [0..WQ_LINES-1] of record_t;

  log: array [slot_t] of slot_rec_t;
  head: slot_t;
  log_count: 0..SLOTS;
  drained: 0..SLOTS;

  -- index macro words and the flops beside it
  index: array [way_t] of tag_t;
  valid: array [way_t] of boolean;
  indexed: array [slot_t] of boolean;
  slot_way: array [slot_t] of way_t;

  iq_count: 0..IQ_RECORDS;
  iq: array [0..IQ_RECORDS-1] of work_t;

  drain_pending: 0..ROB_LINES;
  buf_count: 0..DRAIN_LINES;
  buf: array [0..DRAIN_LINES-1] of record_t;

  s1: lookup_t;
  s2: lookup_t;
  s3: lookup_t;
  s4: lookup_t;

  -- environment: host, sequencer and media
  writes_done: 0..WRITES;
  lookups_done: 0..LOOKUPS;
  unselected: 0..WRITES;
  media_count: 0..ROB_LINES;
  at_media: array [0..ROB_LINES-1] of record_t;
  next_drain: 0..WRITES;
  newest_redo: array [line_t] of maybe_serial_t;
  media_redo: array [line_t] of maybe_serial_t;

procedure clear_lookup(var l: lookup_t);
begin
  l.valid := false;
  undefine l.line;
  undefine l.floor;
  undefine l.slot;
end;

function bank_empty(): boolean;
begin
  return wq_count = 0 & log_count = 0 & iq_count = 0 & buf_count = 0
       & media_count = 0 & drain_pending = 0
       & !s1.valid & !s2.valid & !s3.valid & !s4.valid;
end;

-- A lookup takes the index port only if no queued record matches its line:
-- the newest queued record wins over the index, so the set read is not needed.
function lookup_reads_index(): boolean;
begin
  if !s2.valid then
    return false;
  endif;
  return !(exists i: 0..WQ_LINES-1 do
             i < wq_count & wq[i].kind = REDO & wq[i].line = s2.line
           endexists)
       & !(exists i: 0..IQ_RECORDS-1 do
             i < iq_count & iq[i].line = s2.line
           endexists);
end;

startstate "reset"
begin
  wq_count := 0;
  undefine wq;
  for s: slot_t do
    log[s].used := false;
    undefine log[s].done;
    log[s].cooldown := 0;
    undefine log[s].rec;
    indexed[s] := false;
    undefine slot_way[s];
  endfor;
  head := 0;
  log_count := 0;
  drained := 0;
  for w: way_t do
    valid[w] := false;
    undefine index[w];
  endfor;
  iq_count := 0;
  undefine iq;
  drain_pending := 0;
  buf_count := 0;
  undefine buf;
  clear_lookup(s1);
  clear_lookup(s2);
  clear_lookup(s3);
  clear_lookup(s4);

  writes_done := 0;
  lookups_done := 0;
  unselected := 0;
  media_count := 0;
  undefine at_media;
  next_drain := 0;
  for l: line_t do
    newest_redo[l] := -1;
    media_redo[l] := -1;
  endfor;
endstartstate;

-- one clock cycle with the given inputs
procedure cycle(write: 0..LINES+1; lookup: 0..LINES; request: boolean; grant: boolean; release: boolean);
var set_write: boolean;
    set_read: -1..IQ_RECORDS-1;
    deciding: -1..IQ_RECORDS-1;
    full: boolean;
    way: maybe_way_t;
    old: maybe_slot_t;
    tail: slot_t;
    drain_slot: slot_t;
    log_write: boolean;
    drain_read: boolean;
    next_s4: lookup_t;
    hit: boolean;
    matches: 0..WAYS;
    rec: record_t;
    s: slot_t;
    w: way_t;
    released: maybe_slot_t;
begin
  -- index port: lookups that need the set, then set writes, then set reads
  set_write := !lookup_reads_index() & iq_count > 0 & iq[0].stage = WRITING;
  set_read := -1;
  deciding := -1;
  for i: 0..IQ_RECORDS-1 do
    if i < iq_count then
      if iq[i].stage = READING then
        deciding := i;
      endif;
      if set_read = -1 & iq[i].stage = WAITING & !lookup_reads_index() & !set_write then
        set_read := i;
      endif;
    endif;
  endfor;

  -- data and metadata macros: lookups, then a drain read that the sequencer
  -- waits for, then log write
  tail := (head + log_count) % SLOTS;
  drain_slot := (head + drained) % SLOTS;
  drain_read := !s4.valid & drain_pending > 0 & buf_count < DRAIN_LINES & drained < log_count;
  if drain_read then
    drain_read := log[drain_slot].done | !DONE_GATE;
  endif;
  log_write := !s4.valid & !drain_read & wq_count > 0 & log_count < SLOTS;
  if log_write then
    log_write := log[tail].cooldown = 0 & (wq[0].kind = UNDO | iq_count < IQ_RECORDS);
  endif;

  -- lookup data read
  if s4.valid then
    if isundefined(log[s4.slot].rec.line) then
      error "lookup read a slot that never held a record";
    endif;
    rec := log[s4.slot].rec;
    assert rec.line = s4.line "lookup returned a slot that holds another line";
    assert rec.kind = REDO "lookup returned an undo record";
    assert rec.serial >= s4.floor "lookup returned a line older than an earlier redo write";
  endif;

  -- lookup compare: write queue, index work, then the index, newest first
  clear_lookup(next_s4);
  if s3.valid then
    hit := false;
    for i := WQ_LINES-1 to 0 by -1 do
      if !hit & i < wq_count then
        if wq[i].kind = REDO & wq[i].line = s3.line then
          hit := true;
          assert wq[i].serial >= s3.floor "queued line older than an earlier redo write";
        endif;
      endif;
    endfor;
    for i := IQ_RECORDS-1 to 0 by -1 do
      if !hit & i < iq_count then
        if iq[i].line = s3.line then
          hit := true;
          next_s4 := s3;
          next_s4.slot := iq[i].slot;
        endif;
      endif;
    endfor;
    if !hit then
      matches := 0;
      for v: way_t do
        if valid[v] then
          if index[v].line = s3.line then
            matches := matches + 1;
            hit := true;
            next_s4 := s3;
            next_s4.slot := index[v].slot;
          endif;
        endif;
      endfor;
      assert matches <= 1 "two valid ways hold one line";
    endif;
    if !hit then
      assert media_redo[s3.line] >= s3.floor "miss forwarded before media accepted an earlier redo write";
    endif;
  endif;

  -- way choice for the entry whose set read came back
  full := false;
  if deciding >= 0 then
    way := -1;
    old := -1;
    if SUPERSEDE_IN_FLIGHT then
      for i: 0..IQ_RECORDS-1 do
        if i < deciding then
          if iq[i].stage = WRITING & iq[i].line = iq[deciding].line then
            way := iq[i].way;
            old := iq[i].slot;
          endif;
        endif;
      endfor;
    endif;
    if way = -1 then
      for v: way_t do
        if way = -1 & valid[v] then
          if index[v].line = iq[deciding].line then
            way := v;
            old := index[v].slot;
          endif;
        endif;
      endfor;
    endif;
    if way = -1 then
      for v: way_t do
        if way = -1 & !valid[v]
         & !(SKIP_RESERVED_WAYS
             & exists i: 0..IQ_RECORDS-1 do
                 i < iq_count & i != deciding & iq[i].stage = WRITING & iq[i].way = v
               endexists) then
          way := v;
        endif;
      endfor;
    endif;
    if way = -1 then
      full := true;
      iq[deciding].stage := WAITING;
    else
      iq[deciding].stage := WRITING;
      iq[deciding].way := way;
      iq[deciding].old := old;
    endif;
  endif;

  -- a set read behind a full set is dropped so that index work stays in order
  if set_read >= 0 & !full then
    iq[set_read].stage := READING;
  endif;

  -- release: media accepted the oldest drained record
  released := -1;
  if release then
    rec := at_media[0];
    for i: 0..ROB_LINES-1 do
      if i + 1 < media_count then
        at_media[i] := at_media[i+1];
      endif;
    endfor;
    undefine at_media[media_count-1];
    media_count := media_count - 1;
    if rec.kind = REDO then
      media_redo[rec.line] := rec.serial;
    endif;

    if drained = 0 then
      error "release with no drained slot";
    endif;
    s := head;
    if indexed[s] then
      valid[slot_way[s]] := false;
      undefine index[slot_way[s]];
      indexed[s] := false;
      undefine slot_way[s];
    endif;
    log[s].used := false;
    undefine log[s].done;
    log[s].cooldown := REUSE_GAP;
    head := (head + 1) % SLOTS;
    log_count := log_count - 1;
    drained := drained - 1;
    released := s;
  endif;

  -- set write, after the release so that it wins on a shared way
  if set_write then
    w := iq[0].way;
    s := iq[0].slot;
    if iq[0].old >= 0 & iq[0].old != s & CLEAR_SUPERSEDED_INDEXED then
      if indexed[iq[0].old] then
        if slot_way[iq[0].old] = w then
          indexed[iq[0].old] := false;
          undefine slot_way[iq[0].old];
        endif;
      endif;
    endif;
    index[w].line := iq[0].line;
    index[w].slot := s;
    if SET_WRITE_SETS_VALID | iq[0].old = -1 then
      valid[w] := true;
    endif;
    indexed[s] := true;
    slot_way[s] := w;
    log[s].done := true;
    for i: 0..IQ_RECORDS-1 do
      if i + 1 < iq_count then
        iq[i] := iq[i+1];
      endif;
    endfor;
    undefine iq[iq_count-1];
    iq_count := iq_count - 1;
  endif;

  -- log write at the tail
  if log_write then
    rec := wq[0];
    for i: 0..WQ_LINES-1 do
      if i + 1 < wq_count then
        wq[i] := wq[i+1];
      endif;
    endfor;
    undefine wq[wq_count-1];
    wq_count := wq_count - 1;
    log[tail].used := true;
    log[tail].done := rec.kind = UNDO;
    log[tail].rec := rec;
    log_count := log_count + 1;
    if rec.kind = REDO then
      iq[iq_count].line := rec.line;
      iq[iq_count].slot := tail;
      iq[iq_count].stage := WAITING;
      undefine iq[iq_count].way;
      undefine iq[iq_count].old;
      iq_count := iq_count + 1;
    endif;
  endif;

  -- drain read into the drain buffer
  if drain_read then
    buf[buf_count] := log[drain_slot].rec;
    buf_count := buf_count + 1;
    drained := drained + 1;
    drain_pending := drain_pending - 1;
  endif;

  -- granted line leaves on the drain bus
  if grant then
    rec := buf[0];
    for i: 0..DRAIN_LINES-1 do
      if i + 1 < buf_count then
        buf[i] := buf[i+1];
      endif;
    endfor;
    undefine buf[buf_count-1];
    buf_count := buf_count - 1;
    assert rec.serial = next_drain "drain bus skipped or repeated a record";
    next_drain := next_drain + 1;
    at_media[media_count] := rec;
    media_count := media_count + 1;
  endif;

  if request then
    unselected := unselected - 1;
    drain_pending := drain_pending + 1;
  endif;

  -- host write, ordered before a lookup of the same cycle
  if write > 0 then
    rec.serial := writes_done;
    if write <= LINES then
      rec.line := write - 1;
      rec.kind := REDO;
      newest_redo[rec.line] := rec.serial;
    else
      rec.line := 0;
      rec.kind := UNDO;
    endif;
    wq[wq_count] := rec;
    wq_count := wq_count + 1;
    writes_done := writes_done + 1;
    unselected := unselected + 1;
  endif;

  -- lookup pipeline advances
  s4 := next_s4;
  s3 := s2;
  s2 := s1;
  clear_lookup(s1);
  if lookup > 0 then
    s1.valid := true;
    s1.line := lookup - 1;
    s1.floor := newest_redo[lookup - 1];
    lookups_done := lookups_done + 1;
  endif;

  -- reuse countdown of freed slots
  for f: slot_t do
    if f != released & log[f].cooldown > 0 then
      log[f].cooldown := log[f].cooldown - 1;
    endif;
  endfor;
end;

-- write is 0 for none, 1..LINES for a redo of line write-1 and LINES+1 for an undo.
-- The sequencer grants a buffered line at once, because the bus is granted every cycle.
ruleset write: 0..LINES+1; lookup: 0..LINES; request: boolean; release: boolean do
  rule "cycle"
    (write = 0 | writes_done < WRITES & wq_count < WQ_LINES)
  & (lookup = 0 | lookups_done < LOOKUPS)
  & (!request | unselected > 0 & drain_pending + buf_count + media_count < ROB_LINES)
  & (!release | media_count > 0)
  ==>
  begin
    cycle(write, lookup, request, buf_count > 0, release);
  endrule;
endruleset;

-- from every state, a sequencer that requests, grants and releases at once must empty the bank
rule "drain to empty"
  !bank_empty()
==>
var request: boolean;
    cycles: 0..FLUSH_CYCLES;
begin
  cycles := 0;
  while !bank_empty() & cycles < FLUSH_CYCLES do
    request := unselected > 0 & drain_pending + buf_count + media_count < ROB_LINES;
    cycle(0, 0, request, buf_count > 0, media_count > 0);
    cycles := cycles + 1;
  endwhile;
  assert bank_empty() "bank did not drain with writes and lookups stopped";
endrule;

invariant "valid way points at its own indexed slot"
  forall v: way_t do
    valid[v] ->
      (log[index[v].slot].used
     & indexed[index[v].slot]
     & slot_way[index[v].slot] = v
     & log[index[v].slot].rec.line = index[v].line)
  endforall;

invariant "indexed slot has its valid way"
  forall s: slot_t do
    indexed[s] -> (log[s].used & valid[slot_way[s]] & index[slot_way[s]].slot = s)
  endforall;

