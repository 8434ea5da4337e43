-- One rule is one clock edge. Lines 0 to 2 share the single set of two ways.
-- Every allocated piece takes a tag lookup: the address is sampled in T1,
-- the tag words are registered in T2 and the lookup resolves in T3 against
-- those words, the bypass history and the state flops. A miss writes the new
-- tag through port 0 in the next lookup slot. The ghost array records the
-- line whose check bytes each way really holds or is being filled with.

const
  ENTRIES: 3;
  ALLOCATIONS: 4;
  BYPASS: 2;

  -- true restores the plan's single lookup per check line of a burst
  LOOKUP_PER_LINE: false;

type
  line_t: 0..2;
  way_t: 0..1;
  entry_t: 0..ENTRIES-1;
  depth_t: 1..BYPASS;

  entry_state_t: enum { WAITING, IN_PIPE, HOLDING };

  entry_rec_t: record
    line: line_t;
    write: boolean;
    state: entry_state_t;
    way: way_t;
  end;

  lookup_t: record
    valid: boolean;
    entry: entry_t;
    tags: array [way_t] of line_t;
  end;

  tag_write_t: record
    valid: boolean;
    way: way_t;
    line: line_t;
  end;

var
  tag_sram: array [way_t] of line_t;
  valid: array [way_t] of boolean;
  pending: array [way_t] of boolean;
  dirty: array [way_t] of boolean;
  lru: way_t;
  ghost: array [way_t] of line_t;

  live: array [entry_t] of boolean;
  entry: array [entry_t] of entry_rec_t;
  allocations: 0..ALLOCATIONS;

  t1: lookup_t;
  t2: lookup_t;
  tag_write: tag_write_t;
  history: array [depth_t] of tag_write_t;

  writeback: boolean;
  writeback_line: line_t;

  burst_valid: array [boolean] of boolean;
  burst_line: array [boolean] of line_t;
  burst_way: array [boolean] of way_t;

function in_use(w: way_t): boolean;
begin
  return exists e: entry_t do live[e] & entry[e].state = HOLDING & entry[e].way = w end;
end;

function eligible(w: way_t): boolean;
begin
  return !pending[w] & !in_use(w) & !(valid[w] & dirty[w] & writeback);
end;

-- tag of way w as seen by a lookup resolving now
function seen_tag(w: way_t): line_t;
begin
  for d := 1 to BYPASS do
    if history[d].valid & history[d].way = w then return history[d].line; end;
  end;
  return t2.tags[w];
end;

function waiting_entry(): 0..ENTRIES;
begin
  for e := 0 to ENTRIES - 1 do
    if live[e] & entry[e].state = WAITING then return e; end;
  end;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e := 0 to ENTRIES - 1 do
    if !live[e] then return e; end;
  end;
  return ENTRIES;
end;

function usable(e: entry_t): boolean;
begin
  return live[e] & entry[e].state = HOLDING & valid[entry[e].way] & !pending[entry[e].way];
end;

function fill_ready(w: way_t): boolean;
begin
  return pending[w] & !(writeback & writeback_line = ghost[w]);
end;

startstate
begin
  for w: way_t do
    tag_sram[w] := 0;
    valid[w] := false;
    pending[w] := false;
    dirty[w] := false;
    undefine ghost[w];
  end;
  lru := 0;
  for e: entry_t do live[e] := false; undefine entry[e]; end;
  allocations := 0;
  undefine t1; t1.valid := false;
  undefine t2; t2.valid := false;
  undefine tag_write; tag_write.valid := false;
  for d: depth_t do undefine history[d]; history[d].valid := false; end;
  writeback := false;
  undefine writeback_line;
  for b: boolean do
    burst_valid[b] := false;
    undefine burst_line[b];
    undefine burst_way[b];
  end;
end;

-- inputs of one cycle: a new piece (0 none, else line and direction, and
-- whether it continues the previous piece's burst on the same line), one
-- check fetch or merge, one fill written, one write-back response
ruleset new: 0..6; next: boolean; use: 0..ENTRIES; fill: 0..2; done: boolean do
  rule "clock"
    (new != 0 -> allocations < ALLOCATIONS & free_entry() < ENTRIES)
    & (next -> LOOKUP_PER_LINE & new != 0)
    & (use < ENTRIES -> usable(use))
    & (fill < 2 -> fill_ready(fill))
    & (done -> writeback)
    & !(use < ENTRIES & fill < 2)
  ==>
  var
    sampled: lookup_t;
    resolved: tag_write_t;
    e: entry_t;
    hit: 0..2;
    victim: 0..2;
    line: line_t;
  begin
    -- lookup slot: a pending tag write has it, else the first waiting piece
    undefine sampled;
    sampled.valid := false;
    if tag_write.valid then
      tag_sram[tag_write.way] := tag_write.line;
      undefine tag_write;
      tag_write.valid := false;
    elsif waiting_entry() < ENTRIES then
      sampled.valid := true;
      sampled.entry := waiting_entry();
      sampled.tags := tag_sram;
      entry[sampled.entry].state := IN_PIPE;
    end;

    -- resolve
    undefine resolved;
    resolved.valid := false;
    if t2.valid then
      e := t2.entry;
      line := entry[e].line;
      hit := 2;
      for w := 0 to 1 do
        if (valid[w] | pending[w]) & seen_tag(w) = line then hit := w; end;
      end;
      if hit != 2 then
        entry[e].state := HOLDING;
        entry[e].way := hit;
        lru := 1 - hit;
      else
        victim := 2;
        if eligible(lru) then victim := lru; elsif eligible(1 - lru) then victim := 1 - lru; end;
        if victim = 2 then
          entry[e].state := WAITING;
        else
          assert !pending[victim] & !in_use(victim) "victim is pending or in use";
          if valid[victim] & dirty[victim] then
            writeback := true;
            writeback_line := ghost[victim];
          end;
          ghost[victim] := line;
          valid[victim] := false;
          pending[victim] := true;
          dirty[victim] := false;
          lru := 1 - victim;
          tag_write.valid := true;
          tag_write.way := victim;
          tag_write.line := line;
          resolved := tag_write;
          entry[e].state := HOLDING;
          entry[e].way := victim;
        end;
      end;
      if LOOKUP_PER_LINE & entry[e].state = HOLDING then
        burst_valid[entry[e].write] := true;
        burst_line[entry[e].write] := line;
        burst_way[entry[e].write] := entry[e].way;
      end;
    end;

    -- memory side
    if done then
      writeback := false;
      undefine writeback_line;
    end;
    if fill < 2 then
      valid[fill] := true;
      pending[fill] := false;
    end;
    if use < ENTRIES then
      assert ghost[entry[use].way] = entry[use].line "piece uses an evicted line";
      if entry[use].write then dirty[entry[use].way] := true; end;
      live[use] := false;
      undefine entry[use];
    end;

    -- pipeline registers
    t2 := t1;
    t1 := sampled;
    for d := BYPASS to 1 by -1 do
      if d > 1 then history[d] := history[d - 1]; end;
    end;
    history[1] := resolved;

    -- allocation
    if new != 0 then
      e := free_entry();
      live[e] := true;
      entry[e].line := (new - 1) % 3;
      entry[e].write := new > 3;
      if next & burst_valid[entry[e].write] & burst_line[entry[e].write] = entry[e].line then
        entry[e].state := HOLDING;
        entry[e].way := burst_way[entry[e].write];
      else
        entry[e].state := WAITING;
      end;
      allocations := allocations + 1;
    end;
  end;
end;

invariant "one way for each line"
  (valid[0] | pending[0]) & (valid[1] | pending[1]) -> ghost[0] != ghost[1];

invariant "tag words agree once written"
  forall w: way_t do
    ((valid[w] | pending[w]) & !(tag_write.valid & tag_write.way = w)) -> tag_sram[w] = ghost[w]
  end;

liveness "every piece completes"
  forall e: entry_t do !live[e] end & allocations = ALLOCATIONS;
