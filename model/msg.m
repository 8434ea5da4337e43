-- Pieces 0 and 1 share check line 0 and piece 2 has line 1, all three in
-- region A, which sweeps from reset. Piece 3 has line 2 in region B, which is
-- protected from reset. The check cache has one set of two ways, so the
-- three lines compete for it. Data is abstracted to the number of the write
-- that produced it (0 at reset) and check bytes to the number of the data
-- they were encoded from, so a decode is clean exactly when the two match.

const
  READS: 2;
  WRITES: 2;
  SWEEPS: 2;
  QUEUE: 2;
  BUDGET: 2;
  GARBAGE: BUDGET + 1;

  -- true restores a rule as first written, to show its counterexample
  WRITE_LOOKUP_AT_ALLOCATION: false;
  RMW_FETCH_UNORDERED: false;
  DRAIN_STOPS_READS: false;
  SHARED_QUEUE: false;
  SWEEP_MERGE_ANY_ORDER: false;
  DISABLE_WITHOUT_FLUSH: false;
  EARLY_AW: false;

type
  piece_t: 0..3;
  line_t: 0..2;
  way_t: 0..1;
  slot_t: 0..1;
  value_t: 0..GARBAGE;
  sweep_t: 0..3;

  bus_t: enum { BUS_IDLE, BUS_SENT, BUS_DONE, BUS_RESP };
  mode_t: enum { PASS, CHECKED, WAIT };
  line_state_t: enum { INVALID, PENDING, CLEAN, DIRTY };
  region_t: enum { SWEEPING, PROTECTED, OFF };
  drain_t: enum { RUN, DRAIN_WRITES, DRAIN_ALL, FLUSH };
  copy_t: enum { COPY_NONE, COPY_NEED_READ, COPY_READ, COPY_DATA, COPY_DONE };

  item_t: record
    write: boolean;
    piece: piece_t;
    id: value_t;
    pred: value_t;
    partial: boolean;
    copy: boolean;
    source: boolean;
  end;

  queue_t: record
    count: 0..QUEUE;
    item: array [0..QUEUE-1] of item_t;
  end;

  read_t: record
    piece: piece_t;
    checked: boolean;
    source: boolean;
    bus: bus_t;
    data: value_t;
    looked: boolean;
    way: way_t;
    fetched: boolean;
    check: value_t;
  end;

  write_t: record
    piece: piece_t;
    id: value_t;
    pred: value_t;
    partial: boolean;
    copy: boolean;
    checked: boolean;
    data: boolean;
    looked: boolean;
    way: way_t;
    fetched: boolean;
    check: value_t;
    rmw: bus_t;
    old: value_t;
    final: boolean;
    aw: bus_t;
    wsent: boolean;
    merged: boolean;
  end;

  sweep_entry_t: record
    piece: sweep_t;
    bus: bus_t;
    data: value_t;
    looked: boolean;
    way: way_t;
  end;

  way_rec_t: record
    state: line_state_t;
    tag: line_t;
    check: array [slot_t] of value_t;
    fill: bus_t;
  end;

  writeback_t: record
    busy: boolean;
    line: line_t;
    check: array [slot_t] of value_t;
    bus: bus_t;
    wsent: boolean;
  end;

var
  mem: array [piece_t] of value_t;
  carve: array [piece_t] of value_t;
  budget: 0..BUDGET;
  next_id: 1..GARBAGE;
  last_write: array [piece_t] of value_t;
  copy: copy_t;
  queue: array [0..1] of queue_t;
  rd: array [0..READS-1] of read_t;
  reads: 0..READS;
  wr: array [0..WRITES-1] of write_t;
  writes: 0..WRITES;
  sw: array [0..SWEEPS-1] of sweep_entry_t;
  sweeps: 0..SWEEPS;
  sweep_next: sweep_t;
  watermark: sweep_t;
  region: region_t;
  way: array [way_t] of way_rec_t;
  wb: writeback_t;
  wfifo: array [0..WRITES] of value_t;
  wcount: 0..WRITES+1;
  drain: drain_t;
  disabled: boolean;

-- address map

function line_of(p: piece_t): line_t;
begin
  if p <= 1 then return 0; elsif p = 2 then return 1; else return 2; end;
end;

function slot_of(p: piece_t): slot_t;
begin
  if p = 1 then return 1; else return 0; end;
end;

function piece_at(l: line_t; s: slot_t): piece_t;
begin
  if l = 0 then return s; elsif l = 1 then return 2; else return 3; end;
end;

function used(l: line_t; s: slot_t): boolean;
begin
  return l = 0 | s = 0;
end;

function mode(p: piece_t; write: boolean): mode_t;
begin
  if p = 3 | region = PROTECTED then return CHECKED; end;
  if region = OFF then return PASS; end;
  if p < watermark then return CHECKED; end;
  if write & SWEEP_MERGE_ANY_ORDER then
    if exists i: 0..SWEEPS-1 do i < sweeps & sw[i].piece = p end then return WAIT; end;
  elsif write & p < sweep_next then
    return WAIT;
  end;
  return PASS;
end;

-- queues

function direction(write: boolean): 0..1;
begin
  if write & !SHARED_QUEUE then return 1; else return 0; end;
end;

procedure push(d: 0..1; it: item_t);
begin
  queue[d].item[queue[d].count] := it;
  queue[d].count := queue[d].count + 1;
end;

procedure pop(d: 0..1);
begin
  for i := 0 to QUEUE - 2 do queue[d].item[i] := queue[d].item[i + 1]; end;
  undefine queue[d].item[QUEUE - 1];
  queue[d].count := queue[d].count - 1;
end;

function read_waiting(): boolean;
begin
  return exists d: 0..1 do exists i: 0..QUEUE-1 do
    i < queue[d].count & !queue[d].item[i].write end end;
end;

function write_queued(): boolean;
begin
  return exists d: 0..1 do exists i: 0..QUEUE-1 do
    i < queue[d].count & queue[d].item[i].write end end;
end;

function accept_reads(): boolean;
begin
  return drain = RUN | (drain = DRAIN_WRITES & !DRAIN_STOPS_READS);
end;

-- tracker predicates

function write_complete(i: 0..WRITES-1): boolean;
begin
  return wr[i].aw = BUS_RESP & (!wr[i].checked | wr[i].merged);
end;

function older_write_live(i: 0..WRITES-1): boolean;
begin
  return exists j: 0..WRITES-1 do
    j < i & wr[j].piece = wr[i].piece & !write_complete(j) end;
end;

function final_write_live(p: piece_t): boolean;
begin
  return exists j: 0..WRITES-1 do
    j < writes & wr[j].piece = p & wr[j].final & !write_complete(j) end;
end;

function write_live(p: piece_t): boolean;
begin
  return exists j: 0..WRITES-1 do j < writes & wr[j].piece = p end;
end;

function read_live(p: piece_t): boolean;
begin
  return exists j: 0..READS-1 do j < reads & rd[j].piece = p end;
end;

-- reads are sampled at their response, which is exact while no write to
-- the same place lands between request and response
function read_in_flight(p: piece_t): boolean;
begin
  return (exists j: 0..READS-1 do j < reads & rd[j].piece = p & rd[j].bus = BUS_SENT end)
       | (exists j: 0..WRITES-1 do j < writes & wr[j].piece = p & wr[j].rmw = BUS_SENT end)
       | (exists j: 0..SWEEPS-1 do j < sweeps & sw[j].piece = p & sw[j].bus = BUS_SENT end);
end;

function oldest_without_data(): 0..WRITES;
begin
  for i := 0 to WRITES - 1 do
    if i < writes & !wr[i].data then return i; end;
  end;
  return WRITES;
end;

-- check cache

function in_use(w: way_t): boolean;
begin
  return (exists i: 0..READS-1 do
            i < reads & rd[i].checked & rd[i].looked & !rd[i].fetched & rd[i].way = w end)
       | (exists i: 0..WRITES-1 do
            i < writes & wr[i].checked & wr[i].looked & !wr[i].merged & wr[i].way = w end)
       | (exists i: 0..SWEEPS-1 do i < sweeps & sw[i].looked & sw[i].way = w end);
end;

function hit_way(l: line_t): 0..2;
begin
  for w := 0 to 1 do
    if way[w].state != INVALID & way[w].tag = l then return w; end;
  end;
  return 2;
end;

function can_take(w: way_t; l: line_t): boolean;
var h: 0..2;
begin
  h := hit_way(l);
  if h != 2 then return h = w; end;
  return way[w].state = INVALID
       | (way[w].state = CLEAN & !in_use(w))
       | (way[w].state = DIRTY & !in_use(w) & !wb.busy);
end;

-- W beats leave in AW order; write-backs are listed as write 0
procedure send_aw(id: value_t);
begin
  if EARLY_AW then
    wfifo[wcount] := id;
    wcount := wcount + 1;
  end;
end;

procedure write_back(w: way_t);
begin
  wb.busy := true;
  wb.line := way[w].tag;
  wb.check := way[w].check;
  wb.bus := BUS_SENT;
  wb.wsent := !EARLY_AW;
  send_aw(0);
end;

procedure take(w: way_t; l: line_t);
begin
  if hit_way(l) = 2 then
    if way[w].state = DIRTY then write_back(w); end;
    way[w].state := PENDING;
    way[w].tag := l;
    undefine way[w].check;
    -- a fill must not overtake the write-back of the same line
    if wb.busy & wb.line = l then way[w].fill := BUS_IDLE; else way[w].fill := BUS_SENT; end;
  end;
end;

function usable(w: way_t): boolean;
begin
  return way[w].state = CLEAN | way[w].state = DIRTY;
end;

-- idle and quiescent

function check_of(p: piece_t): value_t;
var h: 0..2;
begin
  h := hit_way(line_of(p));
  if h != 2 then
    if usable(h) then return way[h].check[slot_of(p)]; end;
  end;
  return carve[p];
end;

function quiescent(): boolean;
begin
  return queue[0].count = 0 & queue[1].count = 0 & reads = 0 & writes = 0 & sweeps = 0
       & !wb.busy & drain = RUN
       & (forall w: way_t do way[w].state != PENDING end);
end;

function protected_piece(p: piece_t): boolean;
begin
  return p = 3 | region = PROTECTED | (region = SWEEPING & p < watermark);
end;

startstate
begin
  for p: piece_t do
    mem[p] := 0;
    last_write[p] := 0;
    if p = 3 then carve[p] := 0; else carve[p] := GARBAGE; end;
  end;
  budget := BUDGET;
  next_id := 1;
  copy := COPY_NONE;
  for d := 0 to 1 do queue[d].count := 0; undefine queue[d].item; end;
  undefine rd; reads := 0;
  undefine wr; writes := 0;
  undefine sw; sweeps := 0;
  sweep_next := 0;
  watermark := 0;
  region := SWEEPING;
  for w: way_t do undefine way[w]; way[w].state := INVALID; end;
  undefine wb; wb.busy := false;
  undefine wfifo; wcount := 0;
  drain := RUN;
  disabled := false;
end;

-- subordinate requests

ruleset p: piece_t; kind: 0..3 do
  rule "request"
    budget > 0
    & (kind = 0 -> accept_reads() & queue[direction(false)].count < QUEUE)
    & (kind != 0 -> drain = RUN & queue[direction(true)].count < QUEUE)
    & (kind = 3 -> copy = COPY_NONE)
  ==>
  var it: item_t;
  begin
    it.write := kind != 0;
    it.piece := p;
    it.partial := kind = 2;
    it.copy := kind = 3;
    it.source := false;
    if kind = 0 then
      undefine it.id;
      undefine it.pred;
    else
      it.id := next_id;
      it.pred := last_write[p];
      last_write[p] := next_id;
      next_id := next_id + 1;
    end;
    if kind = 3 then copy := COPY_NEED_READ; end;
    push(direction(it.write), it);
    budget := budget - 1;
  end;
end;

-- the copy's source read may come at any time after its write request
ruleset p: piece_t do
  rule "copy source read"
    copy = COPY_NEED_READ & accept_reads() & queue[direction(false)].count < QUEUE
  ==>
  var it: item_t;
  begin
    it.write := false;
    it.piece := p;
    it.partial := false;
    it.copy := false;
    it.source := true;
    undefine it.id;
    undefine it.pred;
    push(direction(false), it);
    copy := COPY_READ;
  end;
end;

-- write data arrives in request order; a copy's data follows its source read
function write_data_ready(): boolean;
var i: 0..WRITES;
begin
  i := oldest_without_data();
  if i = WRITES then return false; end;
  return !wr[i].copy | copy = COPY_DATA;
end;

rule "write data"
  write_data_ready()
==>
var i: 0..WRITES-1;
begin
  i := oldest_without_data();
  wr[i].data := true;
  if !(wr[i].partial & wr[i].checked) then wr[i].final := true; end;
  if wr[i].copy then copy := COPY_DONE; end;
end;

-- allocation

ruleset d: 0..1 do
  rule "allocate read"
    queue[d].count > 0 & !queue[d].item[0].write & reads < READS
    & !final_write_live(queue[d].item[0].piece)
    & !(EARLY_AW & write_live(queue[d].item[0].piece))
  ==>
  var p: piece_t;
  begin
    p := queue[d].item[0].piece;
    undefine rd[reads];
    rd[reads].piece := p;
    rd[reads].checked := mode(p, false) = CHECKED;
    rd[reads].source := queue[d].item[0].source;
    rd[reads].bus := BUS_SENT;
    rd[reads].looked := false;
    rd[reads].fetched := false;
    reads := reads + 1;
    pop(d);
  end;

  rule "allocate write"
    queue[d].count > 0 & queue[d].item[0].write & writes < WRITES
    & mode(queue[d].item[0].piece, true) != WAIT
  ==>
  var it: item_t;
  begin
    it := queue[d].item[0];
    undefine wr[writes];
    wr[writes].piece := it.piece;
    wr[writes].id := it.id;
    wr[writes].pred := it.pred;
    wr[writes].partial := it.partial;
    wr[writes].copy := it.copy;
    wr[writes].checked := mode(it.piece, true) = CHECKED;
    wr[writes].data := false;
    wr[writes].looked := false;
    wr[writes].fetched := false;
    wr[writes].rmw := BUS_IDLE;
    wr[writes].final := false;
    wr[writes].aw := BUS_IDLE;
    wr[writes].wsent := false;
    wr[writes].merged := false;
    writes := writes + 1;
    pop(d);
  end;
end;

-- reads

ruleset i: 0..READS-1; w: way_t do
  rule "read lookup"
    i < reads & rd[i].checked & !rd[i].looked & can_take(w, line_of(rd[i].piece))
  ==>
  begin
    take(w, line_of(rd[i].piece));
    rd[i].looked := true;
    rd[i].way := w;
  end;
end;

ruleset i: 0..READS-1 do
  rule "read fetch"
    i < reads & rd[i].checked & rd[i].looked & !rd[i].fetched & usable(rd[i].way)
  ==>
  begin
    assert way[rd[i].way].tag = line_of(rd[i].piece) "read fetches from an evicted line";
    rd[i].check := way[rd[i].way].check[slot_of(rd[i].piece)];
    rd[i].fetched := true;
  end;

  rule "dram read"
    i < reads & rd[i].bus = BUS_SENT
  ==>
  begin
    rd[i].data := mem[rd[i].piece];
    rd[i].bus := BUS_RESP;
  end;
end;

rule "read decode"
  reads > 0 & rd[0].bus = BUS_RESP & (!rd[0].checked | rd[0].fetched)
==>
begin
  if rd[0].checked then
    assert rd[0].data = rd[0].check "read decodes data against check bytes of other data";
  end;
  if rd[0].source then copy := COPY_DATA; end;
  for i := 0 to READS - 1 do
    if i + 1 < READS then rd[i] := rd[i + 1]; end;
  end;
  undefine rd[READS - 1];
  reads := reads - 1;
end;

-- writes

ruleset i: 0..WRITES-1; w: way_t do
  rule "write lookup"
    i < writes & wr[i].checked & !wr[i].looked
    & (wr[i].data | WRITE_LOOKUP_AT_ALLOCATION)
    & can_take(w, line_of(wr[i].piece))
  ==>
  begin
    take(w, line_of(wr[i].piece));
    wr[i].looked := true;
    wr[i].way := w;
  end;
end;

ruleset i: 0..WRITES-1 do
  rule "rmw fetch"
    i < writes & wr[i].checked & wr[i].partial & wr[i].data & wr[i].looked & !wr[i].fetched
    & usable(wr[i].way) & (RMW_FETCH_UNORDERED | !older_write_live(i))
  ==>
  begin
    assert way[wr[i].way].tag = line_of(wr[i].piece) "merge fetches from an evicted line";
    wr[i].check := way[wr[i].way].check[slot_of(wr[i].piece)];
    wr[i].fetched := true;
  end;

  rule "rmw read"
    i < writes & wr[i].checked & wr[i].partial & wr[i].data & wr[i].rmw = BUS_IDLE
    & !older_write_live(i)
  ==>
  begin
    wr[i].rmw := BUS_SENT;
  end;

  rule "dram rmw read"
    i < writes & wr[i].rmw = BUS_SENT
  ==>
  begin
    wr[i].old := mem[wr[i].piece];
    wr[i].rmw := BUS_RESP;
  end;

  rule "rmw merge"
    i < writes & wr[i].rmw = BUS_RESP & wr[i].fetched & !wr[i].final
  ==>
  begin
    assert wr[i].old = wr[i].check "merge decodes data against check bytes of other data";
    assert wr[i].old = wr[i].pred "merge reads data other than the previous write's";
    wr[i].final := true;
  end;

  rule "write issue"
    i < writes & (wr[i].final | EARLY_AW) & wr[i].aw = BUS_IDLE
    & !older_write_live(i) & !read_live(wr[i].piece)
  ==>
  begin
    wr[i].aw := BUS_SENT;
    wr[i].wsent := !EARLY_AW;
    send_aw(wr[i].id);
  end;

  rule "dram write"
    i < writes & wr[i].aw = BUS_SENT & wr[i].wsent
  ==>
  begin
    assert wr[i].id > mem[wr[i].piece] "writes to one piece take effect out of order";
    assert !read_in_flight(wr[i].piece) "write lands while a read of the piece is in flight";
    mem[wr[i].piece] := wr[i].id;
    wr[i].aw := BUS_DONE;
  end;

  rule "dram write response"
    i < writes & wr[i].aw = BUS_DONE
  ==>
  begin
    wr[i].aw := BUS_RESP;
  end;

  rule "write merge"
    i < writes & wr[i].checked & wr[i].aw = BUS_RESP & wr[i].looked & !wr[i].merged
    & usable(wr[i].way)
  ==>
  begin
    assert way[wr[i].way].tag = line_of(wr[i].piece) "write merges into an evicted line";
    way[wr[i].way].check[slot_of(wr[i].piece)] := wr[i].id;
    way[wr[i].way].state := DIRTY;
    wr[i].merged := true;
  end;
end;

rule "write complete"
  writes > 0 & write_complete(0)
==>
begin
  for i := 0 to WRITES - 1 do
    if i + 1 < WRITES then wr[i] := wr[i + 1]; end;
  end;
  undefine wr[WRITES - 1];
  writes := writes - 1;
end;

-- sweep

rule "sweep issue"
  region = SWEEPING & drain = RUN & sweep_next < 3 & sweeps < SWEEPS
  & !read_waiting() & reads * 2 < READS & !write_live(sweep_next)
==>
begin
  undefine sw[sweeps];
  sw[sweeps].piece := sweep_next;
  sw[sweeps].bus := BUS_SENT;
  sw[sweeps].looked := false;
  sweeps := sweeps + 1;
  sweep_next := sweep_next + 1;
end;

ruleset i: 0..SWEEPS-1; w: way_t do
  rule "sweep lookup"
    i < sweeps & !sw[i].looked & can_take(w, line_of(sw[i].piece))
  ==>
  begin
    take(w, line_of(sw[i].piece));
    sw[i].looked := true;
    sw[i].way := w;
  end;
end;

ruleset i: 0..SWEEPS-1 do
  rule "dram sweep read"
    i < sweeps & sw[i].bus = BUS_SENT
  ==>
  begin
    sw[i].data := mem[sw[i].piece];
    sw[i].bus := BUS_RESP;
  end;

  -- merges leave in address order, and the watermark moves with each
  rule "sweep merge"
    i < sweeps & (i = 0 | SWEEP_MERGE_ANY_ORDER)
    & sw[i].bus = BUS_RESP & sw[i].looked & usable(sw[i].way)
  ==>
  begin
    assert way[sw[i].way].tag = line_of(sw[i].piece) "sweep merges into an evicted line";
    way[sw[i].way].check[slot_of(sw[i].piece)] := sw[i].data;
    way[sw[i].way].state := DIRTY;
    for j := 0 to SWEEPS - 2 do
      if j >= i then sw[j] := sw[j + 1]; end;
    end;
    undefine sw[SWEEPS - 1];
    sweeps := sweeps - 1;
    watermark := sweep_next;
    for j := 0 to SWEEPS - 1 do
      if j < sweeps & sw[j].piece < watermark then watermark := sw[j].piece; end;
    end;
    if watermark = 3 then region := PROTECTED; end;
  end;
end;

-- fills and write-backs

ruleset w: way_t do
  rule "dram fill"
    way[w].state = PENDING & way[w].fill = BUS_SENT
  ==>
  begin
    for s: slot_t do
      if used(way[w].tag, s) then
        way[w].check[s] := carve[piece_at(way[w].tag, s)];
      else
        way[w].check[s] := 0;
      end;
    end;
    way[w].state := CLEAN;
    undefine way[w].fill;
  end;
end;

rule "manager write data"
  wcount > 0
  & (wfifo[0] = 0
     | exists i: 0..WRITES-1 do i < writes & wr[i].id = wfifo[0] & wr[i].final end)
==>
begin
  if wfifo[0] = 0 then
    wb.wsent := true;
  else
    for i := 0 to WRITES - 1 do
      if i < writes then
        if wr[i].id = wfifo[0] then wr[i].wsent := true; end;
      end;
    end;
  end;
  for i := 0 to WRITES - 1 do
    if i + 1 < wcount then wfifo[i] := wfifo[i + 1]; end;
  end;
  undefine wfifo[wcount - 1];
  wcount := wcount - 1;
end;

rule "dram write-back"
  wb.busy & wb.bus = BUS_SENT & wb.wsent
==>
begin
  assert !(disabled & wb.line != 2) "write into the carve-out of a disabled region";
  assert !(exists w: way_t do way[w].state = PENDING & way[w].tag = wb.line
           & way[w].fill = BUS_SENT end) "write-back lands while a fill of the line is in flight";
  for s: slot_t do
    if used(wb.line, s) then carve[piece_at(wb.line, s)] := wb.check[s]; end;
  end;
  wb.bus := BUS_DONE;
end;

rule "dram write-back response"
  wb.busy & wb.bus = BUS_DONE
==>
begin
  for w: way_t do
    if way[w].state = PENDING & way[w].tag = wb.line & way[w].fill = BUS_IDLE then
      way[w].fill := BUS_SENT;
    end;
  end;
  undefine wb;
  wb.busy := false;
end;

-- region disable

rule "disable region A"
  !disabled & drain = RUN
==>
begin
  if DRAIN_STOPS_READS then drain := DRAIN_ALL; else drain := DRAIN_WRITES; end;
end;

rule "writes drained"
  drain = DRAIN_WRITES & !write_queued() & writes = 0
==>
begin
  drain := DRAIN_ALL;
end;

rule "all drained"
  drain = DRAIN_ALL & queue[0].count = 0 & queue[1].count = 0
  & reads = 0 & writes = 0 & sweeps = 0
==>
begin
  drain := FLUSH;
end;

ruleset w: way_t do
  rule "flush write-back"
    drain = FLUSH & !DISABLE_WITHOUT_FLUSH & way[w].state = DIRTY & !wb.busy
  ==>
  begin
    write_back(w);
    way[w].state := CLEAN;
  end;
end;

rule "disable done"
  drain = FLUSH
  & (DISABLE_WITHOUT_FLUSH
     | (!wb.busy & forall w: way_t do way[w].state != DIRTY & way[w].state != PENDING end))
==>
begin
  if !DISABLE_WITHOUT_FLUSH then
    for w: way_t do undefine way[w]; way[w].state := INVALID; end;
  end;
  region := OFF;
  sweep_next := 3;
  watermark := 3;
  drain := RUN;
  disabled := true;
end;

-- properties

invariant "one issued write per piece"
  forall i: 0..WRITES-1 do forall j: 0..WRITES-1 do
    (i < j & j < writes & wr[i].piece = wr[j].piece)
    -> !(wr[i].aw != BUS_IDLE & !write_complete(i) & wr[j].aw != BUS_IDLE & !write_complete(j))
  end end;

invariant "a check line in one place"
  (way[0].state != INVALID & way[1].state != INVALID -> way[0].tag != way[1].tag)
  & (forall w: way_t do (usable(w) & wb.busy & way[w].tag = wb.line)
       -> (way[w].state = CLEAN & way[w].check = wb.check) end);

invariant "check bytes agree with data at quiescence"
  quiescent() -> forall p: piece_t do protected_piece(p) -> check_of(p) = mem[p] end;

-- Apart from this rule the state graph has no cycle, so a run that cannot
-- finish reaches a state with no rule enabled, which the checker reports as
-- a deadlock.
rule "finished"
  quiescent() & (copy = COPY_NONE | copy = COPY_DONE) & region != SWEEPING
==>
begin
end;
