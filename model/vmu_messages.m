-- Vicosa-VMU port messages

const
  TAGS: 2;
  CREDITS: 2;
  RESP_DEPTH: 2;

type
  tag_t: scalarset(TAGS);
  slot_t: 0..TAGS-1;
  count_t: 0..TAGS;
  credit_t: 0..CREDITS;
  fifo_t: 0..RESP_DEPTH-1;
  depth_t: 0..RESP_DEPTH;
  phase_t: enum { XLATE, WALK, SEND, WAIT, DONE, FAULT };

  -- gen is a ghost bit toggled per use of a tag
  instr_t: record
    tag: tag_t;
    gen: boolean;
    store: boolean;
  end;

  entry_t: record
    ins: instr_t;
    live: boolean;
    phase: phase_t;
  end;

  pending_t: record
    write: boolean;
    slot: slot_t;
    gen: boolean;
  end;

var
  -- sequencer
  seq_list: array [slot_t] of instr_t;
  seq_count: count_t;
  seq_gen: array [tag_t] of boolean;
  kill_valid: boolean;
  kill_tag: tag_t;
  kill_gen: boolean;
  inv_due: boolean;

  -- unit, issue register and instruction table
  cfg_ok: boolean;
  issue_valid: boolean;
  issue_ins: instr_t;
  tab: array [slot_t] of entry_t;
  tab_head: slot_t;
  tab_count: count_t;

  -- unit, translation
  tlb_valid: boolean;
  tlb_current: boolean;
  walk_out: boolean;
  walk_stale: boolean;

  -- unit, cache port
  credits: credit_t;
  pend: array [fifo_t] of pending_t;
  pend_count: depth_t;
  sb_used: boolean;
  drain_ready: boolean;

  -- cache
  cache_q: array [fifo_t] of boolean;
  cache_count: depth_t;
  cache_held: credit_t;

  -- walker
  walker_busy: boolean;
  walk_resp_valid: boolean;
  walk_resp_current: boolean;
  walk_resp_fault: boolean;

-- Table functions

function slot(k: count_t): slot_t;
begin
  return (tab_head + k) % TAGS;
end;

function flushing(): boolean;
begin
  for k: slot_t do
    if k < tab_count & !tab[slot(k)].live then
      return true;
    endif;
  end;
  return false;
end;

function read_pending(s: slot_t; g: boolean): boolean;
begin
  for k: fifo_t do
    if k < pend_count & !pend[k].write & pend[k].slot = s & pend[k].gen = g then
      return true;
    endif;
  end;
  return false;
end;

-- Oldest live entry in the given phases, or tab_count

function first_in(a: phase_t; b: phase_t): count_t;
begin
  for k: slot_t do
    if k < tab_count & tab[slot(k)].live & (tab[slot(k)].phase = a | tab[slot(k)].phase = b) then
      return k;
    endif;
  end;
  return tab_count;
end;

-- Live instructions in age order against the sequencer

function unit_matches_sequencer(): boolean;
var i: count_t;
begin
  i := 0;
  for j: slot_t do
    if j < tab_count & tab[slot(j)].live then
      if i = seq_count then
        return false;
      endif;
      if tab[slot(j)].ins != seq_list[i] then
        return false;
      endif;
      i := i + 1;
    endif;
  end;
  if issue_valid then
    if i = seq_count then
      return false;
    endif;
    if issue_ins != seq_list[i] then
      return false;
    endif;
    i := i + 1;
  endif;
  return i = seq_count;
end;

-- Discard from position k

procedure discard_from(k: count_t);
begin
  for j: slot_t do
    if j >= k & j < tab_count & tab[slot(j)].live then
      tab[slot(j)].live := false;
      if tab[slot(j)].phase = DONE & tab[slot(j)].ins.store then
        sb_used := false;
      endif;
      tab[slot(j)].phase := DONE;
    endif;
  end;
end;

procedure clear_issue();
begin
  issue_valid := false;
  undefine issue_ins;
end;

procedure reset_core();
begin
  for k: slot_t do
    undefine seq_list[k];
    undefine tab[k];
  end;
  seq_count := 0;
  kill_valid := false;
  undefine kill_tag;
  undefine kill_gen;
  inv_due := false;
  cfg_ok := false;
  clear_issue();
  tab_head := 0;
  tab_count := 0;
  tlb_valid := false;
  tlb_current := false;
  walk_out := false;
  walk_stale := false;
  credits := CREDITS;
  for k: fifo_t do
    undefine pend[k];
    undefine cache_q[k];
  end;
  pend_count := 0;
  sb_used := false;
  drain_ready := false;
  cache_count := 0;
  cache_held := 0;
  walker_busy := false;
  walk_resp_valid := false;
  walk_resp_current := false;
  walk_resp_fault := false;
end;

startstate "power on"
begin
  for t: tag_t do
    seq_gen[t] := false;
  end;
  reset_core();
end;

-- Sequencer issues, and counts an issue in a kill cycle as killed

ruleset t: tag_t; store: boolean do
  rule "sequencer issues"
    cfg_ok & seq_count < TAGS & !issue_valid
    & !(exists k: slot_t do k < seq_count & seq_list[k].tag = t endexists)
  ==>
  begin
    seq_gen[t] := !seq_gen[t];
    issue_valid := true;
    issue_ins.tag := t;
    issue_ins.gen := seq_gen[t];
    issue_ins.store := store;
    if !kill_valid then
      seq_list[seq_count] := issue_ins;
      seq_count := seq_count + 1;
    endif;
  end;
end;

-- Sequencer kills an instruction and all younger

ruleset k: slot_t do
  rule "sequencer kills"
    k < seq_count & !kill_valid
  ==>
  begin
    kill_valid := true;
    kill_tag := seq_list[k].tag;
    kill_gen := seq_list[k].gen;
    for j: slot_t do
      if j >= k then
        undefine seq_list[j];
      endif;
    end;
    seq_count := k;
  end;
end;

-- Unit applies a kill

rule "unit takes kill"
  kill_valid
==>
var found: boolean;
begin
  found := false;
  for j: slot_t do
    if !found & j < tab_count & tab[slot(j)].live & tab[slot(j)].ins.tag = kill_tag then
      assert tab[slot(j)].ins.gen = kill_gen "kill hits another instance of its tag";
      found := true;
      discard_from(j);
    endif;
  end;

  -- The issue register is younger, or is the named instruction
  if issue_valid then
    if !found & issue_ins.tag = kill_tag & issue_ins.gen = kill_gen then
      found := true;
    endif;
    clear_issue();
  endif;

  assert found "kill names no instruction in flight";
  kill_valid := false;
  undefine kill_tag;
  undefine kill_gen;
end;

-- Unit moves an instruction into the table

rule "unit allocates"
  issue_valid & tab_count < TAGS & !flushing() & !kill_valid
==>
begin
  tab[slot(tab_count)].ins := issue_ins;
  tab[slot(tab_count)].live := true;
  tab[slot(tab_count)].phase := XLATE;
  tab_count := tab_count + 1;
  clear_issue();
end;

-- Page check of the oldest untranslated instruction

rule "page check"
  first_in(XLATE, WALK) < tab_count & tab[slot(first_in(XLATE, WALK))].phase = XLATE
==>
var s: slot_t;
begin
  s := slot(first_in(XLATE, WALK));
  if tlb_valid then
    assert tlb_current | inv_due "translation older than the last invalidate";
    if tab[s].ins.store then
      if !sb_used then
        sb_used := true;
        tab[s].phase := DONE;
      endif;
    else
      tab[s].phase := SEND;
    endif;
  elsif !walk_out then
    assert !walker_busy & !walk_resp_valid "walker port busy without a walk";
    walk_out := true;
    walk_stale := false;
    walker_busy := true;
    tab[s].phase := WALK;
  endif;
end;

-- Walker answers from the table as it stands

ruleset fault: boolean do
  rule "walker answers"
    walker_busy & !walk_resp_valid
  ==>
  begin
    walk_resp_valid := true;
    walk_resp_current := true;
    walk_resp_fault := fault;
    walker_busy := false;
  end;
end;

rule "unit takes walk response"
  walk_resp_valid
==>
var k: count_t;
begin
  if !walk_out then
    error "walk response without a walk";
  endif;

  if !walk_stale & !walk_resp_fault then
    tlb_valid := true;
    tlb_current := walk_resp_current;
  endif;

  -- Replay the waiting instruction, or fault it
  k := first_in(XLATE, WALK);
  if k < tab_count then
    if tab[slot(k)].phase = WALK then
      if walk_resp_fault & !walk_stale then
        tab[slot(k)].phase := FAULT;
      else
        tab[slot(k)].phase := XLATE;
      endif;
    endif;
  endif;

  walk_out := false;
  walk_stale := false;
  walk_resp_valid := false;
  walk_resp_current := false;
  walk_resp_fault := false;
end;

-- Loads send their reads in order

rule "unit sends read"
  first_in(SEND, SEND) < tab_count & credits > 0 & pend_count < RESP_DEPTH
==>
var s: slot_t;
begin
  s := slot(first_in(SEND, SEND));
  pend[pend_count].write := false;
  pend[pend_count].slot := s;
  pend[pend_count].gen := tab[s].ins.gen;
  pend_count := pend_count + 1;
  cache_q[cache_count] := false;
  cache_count := cache_count + 1;
  credits := credits - 1;
  cache_held := cache_held + 1;
  tab[s].phase := WAIT;
end;

-- Retired store drains

rule "unit drains store"
  drain_ready & credits > 0 & pend_count < RESP_DEPTH
==>
begin
  pend[pend_count].write := true;
  pend[pend_count].slot := 0;
  pend[pend_count].gen := false;
  pend_count := pend_count + 1;
  cache_q[cache_count] := true;
  cache_count := cache_count + 1;
  credits := credits - 1;
  cache_held := cache_held + 1;
  drain_ready := false;
  sb_used := false;
end;

-- Cache answers its oldest request

ruleset err: boolean do
  rule "cache answers"
    cache_count > 0
  ==>
  var s: slot_t;
  begin
    if pend_count = 0 then
      error "cache response with no request outstanding";
    endif;
    assert pend[0].write = cache_q[0] "cache response of another kind";

    if !pend[0].write then
      s := pend[0].slot;
      assert !isundefined(tab[s].live) & tab[s].ins.gen = pend[0].gen "read response for a freed or reused slot";
      if tab[s].live then
        assert tab[s].phase = WAIT "read response for an instruction not waiting";
        if err then
          tab[s].phase := FAULT;
        else
          tab[s].phase := DONE;
        endif;
      endif;
    endif;

    for k: fifo_t do
      if k + 1 < pend_count then
        pend[k] := pend[k + 1];
        cache_q[k] := cache_q[k + 1];
      else
        undefine pend[k];
        undefine cache_q[k];
      endif;
    end;
    pend_count := pend_count - 1;
    cache_count := cache_count - 1;
  end;
end;

-- Cache frees a request, before or after its response

rule "cache returns credit"
  cache_held > 0
==>
begin
  if credits = CREDITS then
    error "credit beyond the reset count";
  endif;
  cache_held := cache_held - 1;
  credits := credits + 1;
end;

-- Oldest instruction completes
-- A pending kill holds back completions, so a killed instruction never completes.

rule "unit completes"
  !kill_valid & tab_count > 0 & tab[tab_head].live
  & (tab[tab_head].phase = DONE | tab[tab_head].phase = FAULT)
==>
var trap: boolean;
begin
  if seq_count = 0 then
    error "completion with nothing in flight";
  endif;
  assert seq_list[0] = tab[tab_head].ins "completion out of order or of a killed instruction";

  trap := tab[tab_head].phase = FAULT;
  if tab[tab_head].ins.store & !trap then
    drain_ready := true;
  endif;

  -- Trap discards every younger instruction
  if trap then
    discard_from(1);
    clear_issue();
    for k: slot_t do
      undefine seq_list[k];
    end;
    seq_count := 0;
  else
    for k: slot_t do
      if k + 1 < seq_count then
        seq_list[k] := seq_list[k + 1];
      else
        undefine seq_list[k];
      endif;
    end;
    seq_count := seq_count - 1;
  endif;

  undefine tab[tab_head];
  tab_head := (tab_head + 1) % TAGS;
  tab_count := tab_count - 1;
end;

-- Discarded instructions leave once their reads return

rule "unit frees discarded"
  tab_count > 0 & !tab[slot(tab_count - 1)].live
  & !read_pending(slot(tab_count - 1), tab[slot(tab_count - 1)].ins.gen)
==>
begin
  undefine tab[slot(tab_count - 1)];
  tab_count := tab_count - 1;
end;

-- Page table changes, then the sequencer invalidates

rule "page remapped"
  !inv_due
==>
begin
  inv_due := true;
  tlb_current := false;
  walk_resp_current := false;
end;

rule "sequencer invalidates"
  inv_due
==>
begin
  tlb_valid := false;
  tlb_current := false;
  walk_stale := walk_out;
  inv_due := false;
end;

-- Core reset and configuration reload

rule "core reset"
  true
==>
begin
  reset_core();
end;

rule "configuration lands"
  !cfg_ok
==>
begin
  cfg_ok := true;
end;

-- Properties

invariant "credits are conserved"
  credits + cache_held = CREDITS;

invariant "every request has one response slot"
  pend_count = cache_count;

invariant "one walk at most"
  walk_out = (walker_busy | walk_resp_valid);

invariant "translations are current"
  tlb_valid -> (tlb_current | inv_due);

invariant "table matches the sequencer"
  !kill_valid -> unit_matches_sequencer();

invariant "no port works before the configuration"
  !cfg_ok -> (tab_count = 0 & !issue_valid & pend_count = 0 & !walk_out);

liveness "everything completes"
  seq_count = 0 & tab_count = 0 & !issue_valid & pend_count = 0 & !drain_ready
  & !walk_out & !kill_valid;
