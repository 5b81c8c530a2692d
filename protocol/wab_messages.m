-- Write-ahead buffer protocol as messages between host, top, banks and sequencer

const
  BANKS: 2;
  LINES: 2;
  SLOTS: 3;
  WQ_LINES: 1;
  RING: 3;
  EPOCHS: 2;
  EPOCH_NUMBERS: 3;
  ROB_LINES: 2;
  DRAIN_LINES: 2;
  WRITES: 4;
  CONTROLS: 2;

  -- the top counts a record as gone at the bank's release, not at media acceptance
  EMPTY_AFTER_FREE: true;

type
  bank_t: 0..BANKS-1;
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  eidx_t: 0..EPOCHS-1;
  epoch_t: 0..EPOCH_NUMBERS-1;
  serial_t: 0..WRITES-1;
  maybe_serial_t: -1..WRITES-1;
  maybe_epoch_t: -1..EPOCH_NUMBERS-1;
  count_t: 0..WRITES;
  kind_t: enum { REDO, UNDO };

  -- epoch is the host's epoch number, carried for checking only
  record_t: record
    serial: serial_t;
    line: line_t;
    kind: kind_t;
    eidx: eidx_t;
    epoch: epoch_t;
  end;

  -- open and descriptor of one write travel together
  seq_msg_t: record
    open: boolean;
    number: epoch_t;
    close: boolean;
    desc: boolean;
    bank: bank_t;
    eidx: eidx_t;
    kind: kind_t;
  end;

  slot_state_t: enum { FREE, LOGGED, BUFFERED, SENT };
  slot_rec_t: record
    state: slot_state_t;
    rec: record_t;
  end;
  bank_state_t: record
    wq_count: 0..WQ_LINES;
    wq: array [0..WQ_LINES-1] of record_t;
    log: array [slot_t] of slot_rec_t;
    drain_pending: 0..ROB_LINES;
    release_pending: 0..ROB_LINES + 1;
  end;

  entry_t: record
    live: boolean;
    number: epoch_t;
    closed: boolean;
    count: count_t;
  end;

  desc_t: record
    eidx: eidx_t;
    kind: kind_t;
  end;
  ring_t: record
    count: 0..RING;
    entry: array [0..RING-1] of desc_t;
  end;

  rob_entry_t: record
    bank: bank_t;
    number: epoch_t;
    filled: boolean;
    rec: record_t;
  end;

var
  -- host and top
  writes_done: 0..WRITES;
  controls_done: 0..CONTROLS;
  seed: 0..1;
  credit: array [bank_t] of 0..WQ_LINES;
  desc_credit: array [bank_t] of 0..RING;
  epoch_credit: 0..EPOCHS;
  have_epoch: boolean;
  cur_epoch: epoch_t;
  cur_closed: boolean;
  next_eidx: eidx_t;
  outstanding: count_t;
  next_serial: count_t;

  bank: array [bank_t] of bank_state_t;

  -- sequencer
  table: array [eidx_t] of entry_t;
  oldest: eidx_t;
  alloc: eidx_t;
  newest: eidx_t;
  ring: array [bank_t] of ring_t;
  ready_lines: array [bank_t] of 0..DRAIN_LINES;
  rob_count: 0..ROB_LINES;
  rob: array [0..ROB_LINES-1] of rob_entry_t;
  media_valid: boolean;
  media: rob_entry_t;
  retired_count: 0..ROB_LINES + 1;
  retired: array [0..ROB_LINES] of epoch_t;
  durable_valid: boolean;
  durable: epoch_t;

  -- checking state
  opened: array [epoch_t] of boolean;
  closed: array [epoch_t] of boolean;
  top_count: array [epoch_t] of count_t;
  media_count: array [epoch_t] of count_t;
  newest_redo: array [line_t] of maybe_serial_t;
  media_redo: array [line_t] of maybe_serial_t;
  last_media: array [line_t] of maybe_serial_t;
  on_media: array [serial_t] of boolean;
  max_media_epoch: maybe_epoch_t;

function bank_of(line: line_t): bank_t;
begin
  return (line + seed) % BANKS;
end;

function write_ready(): boolean;
begin
  return epoch_credit >= 1
       & forall b: bank_t do credit[b] >= 1 & desc_credit[b] >= 1 endforall;
end;

-- oldest live entry that still has unselected records, or -1
function select_eidx(): -1..EPOCHS-1;
var e: eidx_t;
begin
  e := oldest;
  for i: 0..EPOCHS-1 do
    if table[e].live & table[e].count > 0 then
      return e;
    endif;
    e := (e + 1) % EPOCHS;
  endfor;
  return -1;
end;

function buffered(b: bank_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if bank[b].log[s].state = BUFFERED then n := n + 1; endif;
  endfor;
  return n;
end;

-- the log is kept oldest first, so slot rotation adds no states
function used(b: bank_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if bank[b].log[s].state != FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function drained(b: bank_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if bank[b].log[s].state = BUFFERED | bank[b].log[s].state = SENT then n := n + 1; endif;
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  return rob_count = 0
       & !media_valid
       & retired_count = 0
       & !(table[oldest].live & table[oldest].closed & table[oldest].count = 0)
       & forall b: bank_t do
           bank[b].wq_count = 0
         & bank[b].drain_pending = 0
         & bank[b].release_pending = 0
         & forall s: slot_t do bank[b].log[s].state = FREE endforall
         endforall;
end;

-- newest closed epoch whose records, and those of every older epoch, media has accepted
function durable_target(): maybe_epoch_t;
var target: maybe_epoch_t;
begin
  target := -1;
  for e: epoch_t do
    if top_count[e] != media_count[e] then
      return target;
    endif;
    if opened[e] & closed[e] then
      target := e;
    endif;
  endfor;
  return target;
end;

-- the top to sequencer path is a fixed one-cycle pipe, so messages land at acceptance
procedure seq_input(msg: seq_msg_t);
begin
  if msg.open then
    if table[alloc].live then
      error "epoch opened into a live table entry";
    endif;
    if table[newest].live & !table[newest].closed then
      table[newest].closed := true;
    endif;
    table[alloc].live := true;
    table[alloc].number := msg.number;
    table[alloc].closed := false;
    table[alloc].count := 0;
    newest := alloc;
    alloc := (alloc + 1) % EPOCHS;
  endif;

  if msg.close then
    if !table[newest].live | table[newest].closed then
      error "close without an open epoch";
    endif;
    table[newest].closed := true;
  endif;

  if msg.desc then
    if !table[msg.eidx].live | table[msg.eidx].closed | msg.eidx != newest then
      error "descriptor for an epoch that is not the open one";
    endif;
    if ring[msg.bank].count = RING then
      error "descriptor ring overflow";
    endif;
    table[msg.eidx].count := table[msg.eidx].count + 1;
    ring[msg.bank].entry[ring[msg.bank].count].eidx := msg.eidx;
    ring[msg.bank].entry[ring[msg.bank].count].kind := msg.kind;
    ring[msg.bank].count := ring[msg.bank].count + 1;
  endif;
end;

-- outcome of a read of the line in this state: hit on the newest record in its bank, or a miss
function read_ok(line: line_t): boolean;
var found: maybe_serial_t;
    b: bank_t;
begin
  b := bank_of(line);
  found := -1;
  for i: 0..WQ_LINES-1 do
    if i < bank[b].wq_count then
      if bank[b].wq[i].kind = REDO & bank[b].wq[i].line = line & bank[b].wq[i].serial > found then
        found := bank[b].wq[i].serial;
      endif;
    endif;
  endfor;
  for s: slot_t do
    if bank[b].log[s].state != FREE then
      if bank[b].log[s].rec.kind = REDO & bank[b].log[s].rec.line = line & bank[b].log[s].rec.serial > found then
        found := bank[b].log[s].rec.serial;
      endif;
    endif;
  endfor;
  if found >= 0 then
    return found = newest_redo[line];
  endif;
  return media_redo[line] = newest_redo[line];
end;

procedure pop_rob();
begin
  for i: 0..ROB_LINES-2 do
    rob[i] := rob[i+1];
  endfor;
  undefine rob[ROB_LINES-1];
  rob_count := rob_count - 1;
end;

procedure open_epoch(number: epoch_t);
begin
  if have_epoch & !cur_closed then
    closed[cur_epoch] := true;
  endif;
  epoch_credit := epoch_credit - 1;
  have_epoch := true;
  cur_epoch := number;
  cur_closed := false;
  opened[number] := true;
end;

startstate "reset"
begin
  writes_done := 0;
  controls_done := 0;
  seed := 0;
  for b: bank_t do
    credit[b] := WQ_LINES;
    desc_credit[b] := RING;
  endfor;
  epoch_credit := EPOCHS;
  have_epoch := false;
  undefine cur_epoch;
  cur_closed := false;
  next_eidx := 0;
  outstanding := 0;
  next_serial := 0;

  for b: bank_t do
    bank[b].wq_count := 0;
    undefine bank[b].wq;
    for s: slot_t do
      bank[b].log[s].state := FREE;
      undefine bank[b].log[s].rec;
    endfor;
    bank[b].drain_pending := 0;
    bank[b].release_pending := 0;
  endfor;

  for e: eidx_t do
    table[e].live := false;
    undefine table[e].number;
    undefine table[e].closed;
    undefine table[e].count;
  endfor;
  oldest := 0;
  alloc := 0;
  newest := 0;
  for b: bank_t do
    ring[b].count := 0;
    undefine ring[b].entry;
    ready_lines[b] := 0;
  endfor;
  rob_count := 0;
  undefine rob;
  media_valid := false;
  undefine media;
  retired_count := 0;
  undefine retired;
  durable_valid := false;
  undefine durable;

  for e: epoch_t do
    opened[e] := false;
    closed[e] := false;
    top_count[e] := 0;
    media_count[e] := 0;
  endfor;
  for l: line_t do
    newest_redo[l] := -1;
    media_redo[l] := -1;
    last_media[l] := -1;
  endfor;
  for s: serial_t do
    on_media[s] := false;
  endfor;
  max_media_epoch := -1;
endstartstate;

-- host write of a redo or undo record
ruleset kind: kind_t; line: line_t; number: epoch_t do
  rule "host write"
    writes_done < WRITES
  & write_ready()
  ==>
  var rec: record_t;
      desc: seq_msg_t;
      b: bank_t;
      accept: boolean;
  begin
    writes_done := writes_done + 1;
    b := bank_of(line);
    undefine desc;
    desc.open := false;
    desc.close := false;

    -- epoch front end
    accept := true;
    if !have_epoch | number > cur_epoch then
      open_epoch(number);
      desc.open := true;
      desc.number := number;
      next_eidx := (next_eidx + 1) % EPOCHS;
    elsif number != cur_epoch | cur_closed then
      accept := false;
    endif;

    if accept then
      assert max_media_epoch <= number "record accepted into an epoch older than one on media";
      rec.serial := next_serial;
      rec.line := line;
      rec.kind := kind;
      rec.eidx := (next_eidx + EPOCHS - 1) % EPOCHS;
      rec.epoch := number;
      if bank[b].wq_count = WQ_LINES then
        error "record arrived at a full write queue";
      endif;
      bank[b].wq[bank[b].wq_count] := rec;
      bank[b].wq_count := bank[b].wq_count + 1;

      desc.desc := true;
      desc.bank := b;
      desc.eidx := rec.eidx;
      desc.kind := kind;
      seq_input(desc);

      credit[b] := credit[b] - 1;
      desc_credit[b] := desc_credit[b] - 1;
      outstanding := outstanding + 1;
      top_count[number] := top_count[number] + 1;
      if kind = REDO then
        newest_redo[line] := next_serial;
      endif;
      next_serial := next_serial + 1;
    endif;
  endrule;
endruleset;

ruleset number: epoch_t do
  rule "host close"
    controls_done < CONTROLS
  & write_ready()
  ==>
  var msg: seq_msg_t;
  begin
    controls_done := controls_done + 1;
    if have_epoch & !cur_closed & number = cur_epoch then
      cur_closed := true;
      closed[number] := true;
      undefine msg;
      msg.open := false;
      msg.close := true;
      msg.desc := false;
      seq_input(msg);
    endif;
  endrule;
endruleset;

-- seed change, applied only while the buffer is empty
rule "host config seed"
  controls_done < CONTROLS
& write_ready()
==>
begin
  controls_done := controls_done + 1;
  if outstanding = 0 then
    seed := 1 - seed;
  endif;
endrule;

ruleset b: bank_t do
  rule "bank log write"
    bank[b].wq_count > 0
  & used(b) < SLOTS
  ==>
  var tail: slot_t;
  begin
    tail := used(b);
    bank[b].log[tail].state := LOGGED;
    bank[b].log[tail].rec := bank[b].wq[0];
    for i: 0..WQ_LINES-1 do
      if i + 1 < WQ_LINES then
        bank[b].wq[i] := bank[b].wq[i+1];
      endif;
    endfor;
    undefine bank[b].wq[WQ_LINES-1];
    bank[b].wq_count := bank[b].wq_count - 1;
    credit[b] := credit[b] + 1;
  endrule;

  rule "bank drain read"
    bank[b].drain_pending > 0
  & drained(b) < used(b)
  & buffered(b) < DRAIN_LINES
  ==>
  begin
    bank[b].log[drained(b)].state := BUFFERED;
    bank[b].drain_pending := bank[b].drain_pending - 1;
    ready_lines[b] := ready_lines[b] + 1;
  endrule;

  rule "bank release"
    bank[b].release_pending > 0
  ==>
  begin
    if bank[b].log[0].state != SENT then
      error "release of a slot that was not sent";
    endif;
    for s: slot_t do
      if s + 1 < SLOTS then
        bank[b].log[s] := bank[b].log[s+1];
      endif;
    endfor;
    bank[b].log[SLOTS-1].state := FREE;
    undefine bank[b].log[SLOTS-1].rec;
    bank[b].release_pending := bank[b].release_pending - 1;
    if EMPTY_AFTER_FREE then
      outstanding := outstanding - 1;
    endif;
  endrule;
endruleset;

rule "sequencer retire"
  table[oldest].live & table[oldest].closed & table[oldest].count = 0
==>
begin
  if retired_count = ROB_LINES + 1 then
    error "retired epoch list overflow";
  endif;
  retired[retired_count] := table[oldest].number;
  retired_count := retired_count + 1;
  table[oldest].live := false;
  undefine table[oldest].number;
  undefine table[oldest].closed;
  undefine table[oldest].count;
  oldest := (oldest + 1) % EPOCHS;
  epoch_credit := epoch_credit + 1;
endrule;

-- any bank whose head belongs to the oldest epoch with unselected records may win
ruleset b: bank_t do
  rule "sequencer select"
    rob_count < ROB_LINES
  & ring[b].count > 0
  & select_eidx() >= 0
  & ring[b].entry[0].eidx = select_eidx()
  ==>
  var e: eidx_t;
  begin
    e := ring[b].entry[0].eidx;
    table[e].count := table[e].count - 1;
    for i: 0..RING-2 do
      ring[b].entry[i] := ring[b].entry[i+1];
    endfor;
    undefine ring[b].entry[RING-1];
    ring[b].count := ring[b].count - 1;
    desc_credit[b] := desc_credit[b] + 1;

    if bank[b].drain_pending = ROB_LINES then
      error "drain request queue overflow";
    endif;
    bank[b].drain_pending := bank[b].drain_pending + 1;

    undefine rob[rob_count];
    rob[rob_count].bank := b;
    rob[rob_count].number := table[e].number;
    rob[rob_count].filled := false;
    rob_count := rob_count + 1;
  endrule;

  -- grant goes to the bank whose oldest outstanding selection is oldest
  rule "sequencer grant"
    ready_lines[b] > 0
  & exists i: 0..ROB_LINES-1 do
      i < rob_count
    & rob[i].bank = b
    & !rob[i].filled
    & forall j: 0..ROB_LINES-1 do
        j >= i | rob[j].filled | ready_lines[rob[j].bank] = 0
      endforall
    endexists
  ==>
  var slot: slot_t;
      found: boolean;
      target: 0..ROB_LINES;
  begin
    found := false;
    for s: slot_t do
      if !found & bank[b].log[s].state = BUFFERED then
        found := true;
        slot := s;
      endif;
    endfor;
    if !found then
      error "grant to a bank with an empty drain buffer";
    endif;

    target := ROB_LINES;
    for i: 0..ROB_LINES-1 do
      if target = ROB_LINES & i < rob_count then
        if rob[i].bank = b & !rob[i].filled then
          target := i;
        endif;
      endif;
    endfor;
    if target = ROB_LINES then
      error "drain line without a reorder buffer entry";
    endif;

    assert bank[b].log[slot].rec.epoch = rob[target].number "drained line carries another epoch than its selection";
    bank[b].log[slot].state := SENT;
    ready_lines[b] := ready_lines[b] - 1;
    rob[target].filled := true;
    rob[target].rec := bank[b].log[slot].rec;
  endrule;
endruleset;

rule "media register load"
  !media_valid & rob_count > 0 & rob[0].filled
==>
begin
  media := rob[0];
  media_valid := true;
  pop_rob();
endrule;

-- media_wr_ready high at this edge
rule "media accept"
  media_valid
==>
var r: record_t;
begin
  r := media.rec;
  assert !on_media[r.serial] "record reached media twice";
  assert r.serial > last_media[r.line] "records of one line reached media out of order";
  assert forall e: epoch_t do e >= r.epoch | top_count[e] = media_count[e] endforall
    "record reached media before every record of an older epoch";
  on_media[r.serial] := true;
  last_media[r.line] := r.serial;
  media_count[r.epoch] := media_count[r.epoch] + 1;
  if r.kind = REDO then
    media_redo[r.line] := r.serial;
  endif;
  if r.epoch > max_media_epoch then
    max_media_epoch := r.epoch;
  endif;

  if bank[media.bank].release_pending = ROB_LINES + 1 then
    error "release queue overflow";
  endif;
  bank[media.bank].release_pending := bank[media.bank].release_pending + 1;
  if !EMPTY_AFTER_FREE then
    outstanding := outstanding - 1;
  endif;
  media_valid := false;
  undefine media;
endrule;

rule "durable update"
  retired_count > 0
& !(media_valid & media.number <= retired[0])
& forall i: 0..ROB_LINES-1 do i >= rob_count | rob[i].number > retired[0] endforall
==>
begin
  durable_valid := true;
  durable := retired[0];
  for i: 0..ROB_LINES-1 do
    if i + 1 < retired_count then
      retired[i] := retired[i+1];
    endif;
  endfor;
  undefine retired[retired_count-1];
  retired_count := retired_count - 1;
endrule;

-- the only state allowed to stay put
rule "idle"
  quiescent()
==>
begin
endrule;

invariant "read returns the newest redo write, and a miss only once media has it"
  forall l: line_t do read_ok(l) endforall;

invariant "durable epoch is closed and fully on media"
  durable_valid ->
    (opened[durable] & closed[durable]
   & forall e: epoch_t do e > durable | top_count[e] = media_count[e] endforall);

invariant "drained buffer reports the newest fully accepted closed epoch"
  quiescent() ->
    (durable_target() = -1 & !durable_valid
   | durable_target() >= 0 & durable_valid & durable = durable_target());

invariant "every record reaches media once drained"
  quiescent() -> forall e: epoch_t do top_count[e] = media_count[e] endforall;
