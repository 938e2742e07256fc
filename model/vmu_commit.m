-- Vicosa-VMU commit and drain

const
  NI: 2;
  NE: 2;
  CT_ENTRIES: 3;
  SB_ENTRIES: 2;
  CREDITS: 2;
  OUTSTANDING: 2;
  RETIRE: 2;

type
  prog_t: 0..NI-1;
  prog_count_t: 0..NI;
  elem_t: 0..NE-1;
  elem_count_t: 0..NE;
  lane_t: 0..1;
  lane_count_t: 0..2;
  slot_t: 0..1;
  slot_count_t: 0..2;
  word_t: scalarset(2);
  value_t: 0..NI*NE;
  kind_t: enum { LOAD, LOADFF, STORE };
  state_t: enum { RUN, END_OK, END_TRAP, END_TRIM, GONE };
  ct_t: 0..CT_ENTRIES-1;
  ct_count_t: 0..CT_ENTRIES;
  sb_t: 0..SB_ENTRIES-1;
  sb_count_t: 0..SB_ENTRIES;
  out_t: 0..OUTSTANDING-1;
  out_count_t: 0..OUTSTANDING;
  credit_t: 0..CREDITS;

  instr_t: record
    prog: prog_t;
    state: state_t;
    emitted: elem_count_t;
    faulted: boolean;
    stop: elem_count_t;
    row_data: array [elem_t] of value_t;
    row_written: array [elem_t] of boolean;
    row_locked: array [elem_t] of boolean;
    row_sent: boolean;
  end;

  commit_t: record
    slot: slot_t;
    elem: elem_t;
    done: boolean;
    fault: boolean;
  end;

  store_t: record
    slot: slot_t;
    prog: prog_t;
    elem: elem_t;
    lanes: lane_count_t;
    retired: lane_count_t;
    data: boolean;
    held: boolean;
    wait: slot_t;
  end;

  request_t: record
    write: boolean;
    slot: slot_t;
    gen: boolean;
    prog: prog_t;
    elem: elem_t;
    lanes: lane_count_t;
  end;

var
  -- program
  kind: array [prog_t] of kind_t;
  word: array [prog_t] of array [elem_t] of word_t;

  -- sequencer
  next_issue: prog_count_t;
  kill_spent: boolean;
  completed: prog_count_t;

  -- issue register and instruction table
  iq_valid: boolean;
  iq_prog: prog_t;
  tab: array [slot_t] of instr_t;
  tab_head: slot_t;
  tab_count: slot_count_t;
  -- Ghost generation, toggled at each allocation to catch a reused slot
  slot_gen: array [slot_t] of boolean;
  flush: boolean;

  -- page check output
  p7_valid: boolean;
  p7_slot: slot_t;
  p7_elem: elem_t;
  p7_count: lane_count_t;
  p7_fault: array [lane_t] of boolean;

  -- order unit, a word standing for a page
  page_valid: array [word_t] of boolean;
  page_last: array [word_t] of slot_t;
  latest_valid: boolean;
  latest_load: slot_t;

  -- commit table and store buffer
  ct: array [ct_t] of commit_t;
  ct_count: ct_count_t;
  sb: array [sb_t] of store_t;
  sb_count: sb_count_t;

  -- cache port and cache
  credits: credit_t;
  cq: array [out_t] of request_t;
  cq_count: out_count_t;
  mem: array [word_t] of value_t;

  -- architectural reference: store elements retired in the current run of
  -- each instruction, and those already sent to the cache when it was killed
  stored: array [prog_t] of elem_count_t;
  sent_at_kill: array [prog_t] of elem_count_t;

-- Program functions

function value(p: prog_t; e: elem_t): value_t;
begin
  return p * NE + e + 1;
end;

function slot(k: slot_count_t): slot_t;
begin
  return (tab_head + k) % 2;
end;

function is_end(s: state_t): boolean;
begin
  return s = END_OK | s = END_TRAP | s = END_TRIM;
end;

function ending(): boolean;
begin
  for k: slot_t do
    if k < tab_count & (tab[slot(k)].state = END_TRAP | tab[slot(k)].state = END_TRIM) then
      return true;
    endif;
  end;
  return false;
end;

function reads_out(): boolean;
begin
  for k: out_t do
    if k < cq_count & !cq[k].write then
      return true;
    endif;
  end;
  return false;
end;

function read_refers(s: slot_t): boolean;
begin
  for k: out_t do
    if k < cq_count then
      if !cq[k].write & cq[k].slot = s then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- Word value after the retired store elements of the instructions before p

function program_value(w: word_t; p: prog_count_t): value_t;
var v: value_t;
begin
  v := 0;
  for q: prog_t do
    if q < p & kind[q] = STORE then
      for f: elem_t do
        if f < stored[q] & word[q][f] = w then
          v := value(q, f);
        endif;
      end;
    endif;
  end;
  return v;
end;

-- Oldest instruction with elements left, or tab_count

function agu_pos(): slot_count_t;
begin
  for k: slot_t do
    if k < tab_count & tab[slot(k)].state = RUN & tab[slot(k)].emitted < NE then
      return k;
    endif;
  end;
  return tab_count;
end;

-- A store element that reached the cache before a kill must pass its page
-- check again, because its write stays in memory whatever the reissue does

function may_fault(l: lane_t): boolean;
var h: slot_t;
begin
  h := slot(agu_pos());
  return kind[tab[h].prog] != STORE | tab[h].emitted + l >= sent_at_kill[tab[h].prog];
end;

-- The head has a finished row to send

function row_waiting(): boolean;
var h: slot_t;
begin
  if tab_count = 0 then
    return false;
  endif;
  h := tab_head;
  if !is_end(tab[h].state) | kind[tab[h].prog] = STORE then
    return false;
  endif;
  if tab[h].row_sent then
    return false;
  endif;
  for e: elem_t do
    if tab[h].row_locked[e] then
      return true;
    endif;
  end;
  return false;
end;

-- A store completes in this cycle unless a kill holds it back

function store_completing(p: prog_t): boolean;
var h: slot_t;
begin
  if tab_count = 0 then
    return false;
  endif;
  h := tab_head;
  return tab[h].prog = p & kind[p] = STORE & is_end(tab[h].state)
         & (tab[h].state = END_OK | !flush);
end;

-- Store elements of an instruction sent to the cache

function sent_elements(p: prog_t): elem_count_t;
begin
  for k: sb_t do
    if k < sb_count then
      if sb[k].prog = p & sb[k].elem < stored[p] then
        return sb[k].elem;
      endif;
    endif;
  end;
  return stored[p];
end;

-- An undrained store overlaps a word

function store_overlaps(w: word_t): boolean;
begin
  for k: sb_t do
    if k < sb_count then
      for l: lane_t do
        if l < sb[k].lanes & word[sb[k].prog][sb[k].elem + l] = w then
          return true;
        endif;
      end;
    endif;
  end;
  return false;
end;

-- Queue procedures

procedure ct_pop();
begin
  for k: ct_t do
    if k + 1 < ct_count then
      ct[k] := ct[k + 1];
    else
      undefine ct[k];
    endif;
  end;
  ct_count := ct_count - 1;
end;

procedure sb_pop();
begin
  for k: sb_t do
    if k + 1 < sb_count then
      sb[k] := sb[k + 1];
    else
      undefine sb[k];
    endif;
  end;
  sb_count := sb_count - 1;
end;

procedure cq_pop();
begin
  for k: out_t do
    if k + 1 < cq_count then
      cq[k] := cq[k + 1];
    else
      undefine cq[k];
    endif;
  end;
  cq_count := cq_count - 1;
end;

procedure cq_push(write: boolean; s: slot_t; p: prog_t; e: elem_t; n: lane_count_t);
begin
  assert cq_count < OUTSTANDING & credits > 0 "request without credit or response slot";
  cq[cq_count].write := write;
  if write then
    undefine cq[cq_count].slot;
    undefine cq[cq_count].gen;
  else
    cq[cq_count].slot := s;
    cq[cq_count].gen := slot_gen[s];
  endif;
  cq[cq_count].prog := p;
  cq[cq_count].elem := e;
  cq[cq_count].lanes := n;
  cq_count := cq_count + 1;
  credits := credits - 1;
end;

-- Drop the unfinished work of one instruction. A trap keeps its retired
-- store lanes, and a kill drops every store entry not yet sent.

procedure drop_entries(s: slot_t; keep_retired: boolean);
var keep: ct_count_t;
    skeep: sb_count_t;
begin
  tab[s].emitted := NE;

  keep := 0;
  for k: ct_t do
    if k < ct_count then
      if ct[k].slot != s then
        ct[keep] := ct[k];
        keep := keep + 1;
      endif;
    endif;
  end;
  for k: ct_t do
    if k >= keep then
      undefine ct[k];
    endif;
  end;
  ct_count := keep;

  skeep := 0;
  for k: sb_t do
    if k < sb_count then
      if sb[k].slot != s | (keep_retired & sb[k].retired > 0) then
        sb[skeep] := sb[k];
        if sb[k].slot = s then
          sb[skeep].lanes := sb[k].retired;
        endif;
        skeep := skeep + 1;
      endif;
    endif;
  end;
  for k: sb_t do
    if k >= skeep then
      undefine sb[k];
    endif;
  end;
  sb_count := skeep;

  if p7_valid then
    if p7_slot = s then
      p7_valid := false;
      undefine p7_slot;
      undefine p7_elem;
      undefine p7_count;
      undefine p7_fault;
    endif;
  endif;
end;

procedure discard(s: slot_t; keep_retired: boolean);
begin
  drop_entries(s, keep_retired);
  tab[s].state := GONE;
  tab[s].faulted := false;
  undefine tab[s].stop;
  undefine tab[s].row_data;
  undefine tab[s].row_written;
  undefine tab[s].row_locked;
  undefine tab[s].row_sent;
end;

-- Release the waits on an instruction that leaves the table

procedure release(h: slot_t);
begin
  for k: sb_t do
    if k < sb_count then
      if sb[k].held then
        if sb[k].wait = h then
          sb[k].held := false;
          undefine sb[k].wait;
        endif;
      endif;
    endif;
  end;
  for w: word_t do
    if page_valid[w] then
      if page_last[w] = h then
        page_valid[w] := false;
        undefine page_last[w];
      endif;
    endif;
  end;
  if latest_valid then
    if latest_load = h then
      latest_valid := false;
      undefine latest_load;
    endif;
  endif;
end;

-- Tie the pages and the latest load to the youngest instruction kept by a
-- flush, or free them when none is kept

procedure tie_waits();
var kept: boolean;
    youngest: slot_t;
begin
  kept := false;
  for k: slot_t do
    if k < tab_count then
      if tab[slot(k)].state != GONE then
        kept := true;
        youngest := slot(k);
      endif;
    endif;
  end;

  for w: word_t do
    if page_valid[w] then
      if tab[page_last[w]].state = GONE then
        if kept then
          page_last[w] := youngest;
        else
          page_valid[w] := false;
          undefine page_last[w];
        endif;
      endif;
    endif;
  end;
  if latest_valid then
    if tab[latest_load].state = GONE then
      if kept then
        latest_load := youngest;
      else
        latest_valid := false;
        undefine latest_load;
      endif;
    endif;
  endif;

  for k: sb_t do
    if k < sb_count then
      if sb[k].held then
        assert tab[sb[k].wait].state != GONE "store waits for a discarded instruction";
      endif;
    endif;
  end;
end;

-- One clock cycle

procedure cycle(arrive: lane_count_t; f0: boolean; f1: boolean; go: boolean; err: lane_count_t;
                sdata: boolean; accept: boolean; kill: prog_count_t; keep: boolean);
var drain_go: boolean;
    p7_go: boolean;
    pass: array [lane_t] of boolean;
    passed: lane_count_t;
    issue_go: boolean;
    iq_fresh: boolean;
    trap_slot: slot_t;
    trap: boolean;
    stopped: boolean;
    resp: boolean;
    resp_data: array [lane_t] of value_t;
    h: slot_t;
    e: elem_t;
    any: boolean;
    found: boolean;
    k0: slot_count_t;
    ins: prog_t;
    n: lane_count_t;
begin
  -- Decide drain, P7 acceptance and issue from the registers
  drain_go := sb_count > 0 & credits > 0 & cq_count < OUTSTANDING;
  if drain_go then
    drain_go := sb[0].retired = sb[0].lanes & sb[0].data & !sb[0].held;
  endif;

  passed := 0;
  for l: lane_t do
    pass[l] := false;
  end;
  p7_go := false;
  if p7_valid then
    for l: lane_t do
      if l < p7_count & !p7_fault[l] & !tab[p7_slot].faulted & passed = l then
        pass[l] := true;
        passed := passed + 1;
      endif;
    end;
    p7_go := p7_count <= CT_ENTRIES - ct_count;
    if kind[tab[p7_slot].prog] = STORE then
      if passed > 0 & sb_count = SB_ENTRIES then
        p7_go := false;
      endif;
    elsif passed > 0 then
      if credits = 0 | cq_count = OUTSTANDING | drain_go then
        p7_go := false;
      endif;
      for l: lane_t do
        if pass[l] then
          if store_overlaps(word[tab[p7_slot].prog][p7_elem + l]) then
            p7_go := false;
          endif;
        endif;
      end;
    endif;
  endif;

  issue_go := !iq_valid & !ending() & kill = 0;

  -- Send a finished row, or complete the oldest instruction
  -- A kill holds back every completion of its cycle. A trap or trim completes
  -- only after the flush, since its own reads above the fault may still return.
  if tab_count > 0 & kill = 0 then
    h := tab_head;
    if is_end(tab[h].state) then
      any := false;
      if kind[tab[h].prog] != STORE then
        for e2: elem_t do
          if tab[h].row_locked[e2] then
            any := true;
          endif;
        end;
      endif;
      if kind[tab[h].prog] != STORE & any & !tab[h].row_sent then
        -- Mask the written bytes by the end, since an errored pair still writes its other word
        if accept then
          for e2: elem_t do
            assert (tab[h].row_written[e2] & e2 < tab[h].stop) = tab[h].row_locked[e2]
              "row enables differ from the retired elements";
          end;
          tab[h].row_sent := true;
          undefine tab[h].row_data;
        endif;
      elsif tab[h].state = END_OK | !flush then
        assert tab[h].prog = completed & tab[h].prog < next_issue
          "completion out of order or of a killed instruction";
        completed := completed + 1;
        if tab[h].state != END_OK then
          next_issue := tab[h].prog + 1;
        endif;
        release(h);
        undefine tab[h];
        tab_head := (tab_head + 1) % 2;
        tab_count := tab_count - 1;
      endif;
    endif;
  endif;

  -- Cache performs its oldest request
  resp := false;
  if go then
    if cq[0].write then
      for l: lane_t do
        if l < cq[0].lanes then
          mem[word[cq[0].prog][cq[0].elem + l]] := value(cq[0].prog, cq[0].elem + l);
        endif;
      end;
      cq_pop();
      credits := credits + 1;
    else
      resp := true;
      for l: lane_t do
        if l < cq[0].lanes then
          resp_data[l] := mem[word[cq[0].prog][cq[0].elem + l]];
        else
          resp_data[l] := 0;
        endif;
      end;
    endif;
  endif;

  -- Retire in order, up to RETIRE entries
  trap := false;
  stopped := false;
  for r: 0..RETIRE-1 do
    if !stopped & ct_count > 0 & ct[0].done then
      h := ct[0].slot;
      e := ct[0].elem;
      ins := tab[h].prog;
      if ct[0].fault then
        trap := true;
        trap_slot := h;
        tab[h].stop := e;
        tab[h].faulted := false;
        if kind[ins] = LOADFF & e > 0 then
          tab[h].state := END_TRIM;
        else
          tab[h].state := END_TRAP;
        endif;
        stopped := true;
      else
        if kind[ins] = STORE then
          found := false;
          for k: sb_t do
            if !found & k < sb_count then
              if sb[k].slot = h & sb[k].retired < sb[k].lanes
                 & sb[k].elem <= e & e < sb[k].elem + sb[k].lanes then
                sb[k].retired := sb[k].retired + 1;
                found := true;
              endif;
            endif;
          end;
          assert found "retired store lane has no store buffer entry";
          assert stored[ins] = e "store elements retire out of order";
          stored[ins] := e + 1;
        else
          assert tab[h].row_written[e] "load retired without data";
          tab[h].row_locked[e] := true;
        endif;
        ct_pop();
        if e = NE - 1 then
          tab[h].state := END_OK;
          tab[h].stop := NE;
        endif;
      endif;
    else
      stopped := true;
    endif;
  end;

  -- Load response fills its row and commit entries
  if resp then
    h := cq[0].slot;
    assert !isundefined(tab[h].state) & slot_gen[h] = cq[0].gen "read response for a freed or reused slot";
    if tab[h].state != GONE then
      for l: lane_t do
        if l < cq[0].lanes then
          e := cq[0].elem + l;
          assert !tab[h].row_locked[e] "row byte rewritten after retire";
          tab[h].row_data[e] := resp_data[l];
          tab[h].row_written[e] := true;
          for k: ct_t do
            if k < ct_count then
              if ct[k].slot = h & ct[k].elem = e then
                ct[k].done := true;
                ct[k].fault := err = l + 1;
              endif;
            endif;
          end;
        endif;
      end;
    endif;
    cq_pop();
    credits := credits + 1;
  endif;

  -- Drain the oldest store entry
  if drain_go then
    assert sb[0].retired = sb[0].lanes "store drains before its elements retire";
    assert !sb[0].held "store drains while it waits for a load";
    cq_push(true, 0, sb[0].prog, sb[0].elem, sb[0].lanes);
    sb_pop();
  endif;

  -- Accept the P7 record
  if p7_go then
    h := p7_slot;
    ins := tab[h].prog;
    for l: lane_t do
      if l < p7_count then
        ct[ct_count].slot := h;
        ct[ct_count].elem := p7_elem + l;
        ct[ct_count].done := kind[ins] = STORE | !pass[l];
        ct[ct_count].fault := !pass[l];
        ct_count := ct_count + 1;
        if !pass[l] then
          tab[h].faulted := true;
        endif;
      endif;
    end;
    if passed > 0 then
      if kind[ins] = STORE then
        sb[sb_count].slot := h;
        sb[sb_count].prog := ins;
        sb[sb_count].elem := p7_elem;
        sb[sb_count].lanes := passed;
        sb[sb_count].retired := 0;
        sb[sb_count].data := false;

        -- Hold an entry on the page of a load in flight until the latest load completes
        sb[sb_count].held := false;
        for l: lane_t do
          if pass[l] then
            if page_valid[word[ins][p7_elem + l]] then
              sb[sb_count].held := true;
            endif;
          endif;
        end;
        if sb[sb_count].held then
          assert latest_valid "store holds for no load";
          sb[sb_count].wait := latest_load;
        else
          undefine sb[sb_count].wait;
        endif;
        sb_count := sb_count + 1;
      else
        cq_push(false, h, ins, p7_elem, passed);

        -- Record the pages of the load
        latest_valid := true;
        latest_load := h;
        for l: lane_t do
          if pass[l] then
            page_valid[word[ins][p7_elem + l]] := true;
            page_last[word[ins][p7_elem + l]] := h;
          endif;
        end;
      endif;
    endif;
    p7_valid := false;
    undefine p7_slot;
    undefine p7_elem;
    undefine p7_count;
    undefine p7_fault;
  endif;

  -- Store aligner fills the oldest entry without data
  if sdata then
    found := false;
    for k: sb_t do
      if !found & k < sb_count then
        if !sb[k].data then
          sb[k].data := true;
          found := true;
        endif;
      endif;
    end;
  endif;

  -- Page check delivers the next elements
  k0 := agu_pos();
  if !p7_valid & arrive > 0 & k0 < tab_count then
    h := slot(k0);
    n := arrive;
    if n > NE - tab[h].emitted then
      n := NE - tab[h].emitted;
    endif;
    p7_valid := true;
    p7_slot := h;
    p7_elem := tab[h].emitted;
    p7_count := n;
    p7_fault[0] := f0;
    p7_fault[1] := f1 & n = 2;
    tab[h].emitted := tab[h].emitted + n;
  endif;

  -- Kill discards the named instruction and all younger
  if kill > 0 then
    kill_spent := true;
    ins := kill - 1;
    next_issue := ins;

    -- Roll the reference back to the stores that reached the cache. A named
    -- store whose completion the kill held back may keep its retired entries,
    -- which then drain too.
    for q: prog_t do
      if q >= ins & kind[q] = STORE then
        if keep & q = ins then
          sent_at_kill[q] := stored[q];
        else
          sent_at_kill[q] := sent_elements(q);
        endif;
        stored[q] := 0;
      endif;
    end;

    for k: slot_t do
      if k < tab_count then
        if tab[slot(k)].state != GONE & tab[slot(k)].prog >= ins then
          discard(slot(k), keep & tab[slot(k)].prog = ins);
          flush := true;
        endif;
      endif;
    end;
    tie_waits();
    if iq_valid & iq_prog >= ins then
      iq_valid := false;
      undefine iq_prog;
    endif;
  endif;

  -- Sequencer offers the next instruction
  iq_fresh := false;
  if issue_go & next_issue < NI then
    iq_valid := true;
    iq_prog := next_issue;
    next_issue := next_issue + 1;
    iq_fresh := true;
  endif;

  -- Trap or trim discards every younger instruction
  if trap & tab[trap_slot].state != GONE then
    for k: slot_t do
      if k < tab_count then
        if slot(k) != trap_slot & tab[slot(k)].prog > tab[trap_slot].prog then
          discard(slot(k), true);
        endif;
      endif;
    end;
    drop_entries(trap_slot, true);
    tie_waits();
    iq_valid := false;
    undefine iq_prog;
    flush := true;
  endif;

  -- Table takes the issue register
  if iq_valid & !iq_fresh & tab_count < 2 & !flush & !ending() then
    h := slot(tab_count);
    slot_gen[h] := !slot_gen[h];
    tab[h].prog := iq_prog;
    tab[h].state := RUN;
    tab[h].emitted := 0;
    tab[h].faulted := false;
    undefine tab[h].stop;
    undefine tab[h].row_data;
    if kind[iq_prog] = STORE then
      undefine tab[h].row_written;
      undefine tab[h].row_locked;
      undefine tab[h].row_sent;
    else
      for e2: elem_t do
        tab[h].row_written[e2] := false;
        tab[h].row_locked[e2] := false;
      end;
      tab[h].row_sent := false;
    endif;
    tab_count := tab_count + 1;
    iq_valid := false;
    undefine iq_prog;
  endif;

  -- Flush ends when every read has returned
  if flush & !reads_out() then
    while tab_count > 0 & tab[slot(tab_count - 1)].state = GONE do
      undefine tab[slot(tab_count - 1)];
      tab_count := tab_count - 1;
    end;
    flush := false;
  endif;

  -- Forget the generation of slots no read refers to
  for s2: slot_t do
    if !read_refers(s2) then
      slot_gen[s2] := false;
    endif;
  end;
end;

-- Programs of two instructions

ruleset k0: kind_t; k1: kind_t; w00: word_t; w01: word_t; w10: word_t; w11: word_t do
  startstate "program"
  begin
    kind[0] := k0;
    kind[1] := k1;
    if k1 = LOADFF then
      kind[1] := LOAD;
    endif;
    word[0][0] := w00;
    word[0][1] := w01;
    word[1][0] := w10;
    word[1][1] := w11;

    next_issue := 0;
    completed := 0;
    kill_spent := false;
    iq_valid := false;
    undefine iq_prog;
    undefine tab;
    tab_head := 0;
    tab_count := 0;
    for k: slot_t do
      slot_gen[k] := false;
    end;
    flush := false;
    p7_valid := false;
    undefine p7_slot;
    undefine p7_elem;
    undefine p7_count;
    undefine p7_fault;
    undefine ct;
    ct_count := 0;
    undefine sb;
    sb_count := 0;
    for w: word_t do
      page_valid[w] := false;
    end;
    undefine page_last;
    latest_valid := false;
    undefine latest_load;
    credits := CREDITS;
    undefine cq;
    cq_count := 0;
    for w: word_t do
      mem[w] := 0;
    end;
    for q: prog_t do
      stored[q] := 0;
      sent_at_kill[q] := 0;
    end;
  end;
end;

-- Clock with every input choice

ruleset page: 0..5; cache: 0..3; sdata: boolean; accept: boolean; kill: prog_count_t; keep: boolean do
  rule "cycle"
    (completed < NI | sb_count > 0 | cq_count > 0 | flush)
    & (page > 0 -> agu_pos() < tab_count)
    & ((page = 2 | page = 5) -> may_fault(0))
    & (page = 4 -> may_fault(1))
    & (cache > 0 -> cq_count > 0)
    & (cache > 1 -> !cq[0].write & cache - 1 <= cq[0].lanes)
    & (sdata -> exists k: sb_t do k < sb_count & !sb[k].data endexists)
    & (kill > 0 -> !kill_spent & completed < kill & kill <= next_issue)
    & (!accept -> kill = 0 & row_waiting())
    & (keep -> kill > 0 & store_completing(kill - 1))
  ==>
  begin
    -- Page check patterns: none, pass, fault, pass pass, pass fault, fault first
    cycle(page = 0 ? 0 : (page <= 2 ? 1 : 2), page = 2 | page = 5, page = 4,
          cache > 0, cache > 0 ? cache - 1 : 0, sdata, accept, kill, keep);
  end;
end;

-- Properties

invariant "credits are conserved"
  credits + cq_count = CREDITS;

invariant "memory follows program order when idle"
  (completed = NI & sb_count = 0 & cq_count = 0)
  -> forall w: word_t do mem[w] = program_value(w, NI) end;

invariant "retired load data follows program order"
  forall k: slot_t do
    k < tab_count
    -> (tab[slot(k)].state = GONE | kind[tab[slot(k)].prog] = STORE | tab[slot(k)].row_sent
        | forall e: elem_t do
            tab[slot(k)].row_locked[e]
            -> tab[slot(k)].row_data[e] = program_value(word[tab[slot(k)].prog][e], tab[slot(k)].prog)
          end)
  end;

liveness "program completes"
  completed = NI & sb_count = 0 & cq_count = 0 & !flush;
