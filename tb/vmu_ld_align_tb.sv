// Vicosa-VMU load aligner testbench

`timescale 1ns/1ps

module vmu_ld_align_tb;

  localparam int COMMIT_ELEMS = 128;
  localparam int PW = $clog2(COMMIT_ELEMS) + 1;
  localparam int RANDOM_EVENTS = 30000;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 dc_resp_valid = 1'b0;
  logic [7:0]           dc_resp_tag = '0;
  logic [511:0]         dc_resp_data = '0;
  logic [1:0]           dc_resp_err = '0;
  logic                 side_valid = 1'b0;
  logic                 side_resp = 1'b0;
  logic                 side_line = 1'b0;
  logic                 side_last = 1'b0;
  logic [4:0]           side_iid = '0;
  logic [1:0]           side_lanes = '0;
  logic [PW-1:0]        side_pos = '0;
  logic [5:0]           side_off = '0;
  logic [3:0]           side_idx = '0;
  logic [63:0]          side_be = '0;
  logic [1:0][5:0]      side_row = '0;
  logic [1:0][5:0]      side_byte = '0;
  logic [1:0][2:0]      side_word = '0;
  logic [1:0]           side_size = '0;
  logic [1:0][9:0]      side_elem = '0;
  logic [2:0]           side_field = '0;
  logic [1:0][38:0]     side_va = '0;
  logic                 side_pop;
  logic [7:0]           ldb_wr_en;
  logic [7:0][5:0]      ldb_wr_row;
  logic [511:0]         ldb_wr_data;
  logic [63:0]          ldb_wr_be;
  logic                 ld_pend_valid;
  logic [PW-1:0]        ld_pend_pos;
  logic                 ld_fault_valid;
  logic [PW-1:0]        ld_fault_pos;
  logic                 be_fault_valid;
  logic [4:0]           be_fault_iid;
  logic [9:0]           be_fault_elem;
  logic [2:0]           be_fault_field;
  logic [38:0]          be_fault_va;
  logic                 ld_idle;
  logic                 fl_busy = 1'b0;
  logic                 fl_start = 1'b0;
  logic [PW-1:0]        fl_pos = '0;
  logic [PW-1:0]        cm_head = '0;

  vmu_ld_align #(.COMMIT_ELEMS(COMMIT_ELEMS)) dut (.*);

  always #0.625 clk = ~clk;

  // Random numbers of our own, so that every simulator repeats a seed
  bit [63:0] state = 64'h9e3779b97f4a7c15;

  function automatic bit [63:0] random64();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [511:0] random_line();
    bit [511:0] line;
    for (int word = 0; word < 8; word++)
      line[64*word +: 64] = random64();
    return line;
  endfunction

  int     failures = 0;
  bit     trace = 0;
  longint cycle = 0;
  string  phase = "reset";

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $error("ld_align %s cycle %0d: %s", phase, cycle, text);
  endfunction

  // One side FIFO entry with the response that the cache will give it
  typedef struct {
    bit              resp;
    bit              line;
    bit              last;
    bit [4:0]        iid;
    bit [1:0]        lanes;
    bit [PW-1:0]     pos;
    bit [5:0]        off;
    bit [3:0]        idx;
    bit [63:0]       be;
    bit [1:0][5:0]   row;
    bit [1:0][5:0]   byte_pos;
    bit [1:0][2:0]   word;
    bit [1:0]        size;
    bit [1:0][9:0]   elem;
    bit [2:0]        field;
    bit [1:0][38:0]  va;
    int              entries;
    bit [1:0]        err;
    bit [511:0]      data;
  } event_t;

  // Load buffer bytes still owed, by row and byte, oldest first
  typedef struct {
    bit [7:0]    value;
    bit [PW-1:0] pos;
  } owed_t;

  // Side FIFO, the entry in the event register, and the bytes and entries still owed
  event_t      side [$];
  event_t      current;
  bit          holding = 0;
  bit          answered = 0;
  bit          answered_head = 0;
  longint      answer_cycle = 0;
  bit          processed = 0;
  owed_t       owed [int][$];
  int          owed_of [int];
  bit          waiting [int];

  // Commit and flush state driven into the unit
  bit [PW-1:0] head = '0;
  bit [PW-1:0] tail = '0;
  bit [PW-1:0] stop_at = '0;
  bit          stopping = 0;
  int          flush_delay = 0;
  bit          flushing = 0;
  bit [PW-1:0] flush_pos = '0;
  bit          flush_request = 0;

  // Instructions in generation, and how far the queue may fill ahead of the unit
  int          depth = 6;
  bit          killing = 0;
  bit          abandon = 0;
  bit [4:0]    next_iid = '0;
  bit [5:0]    next_row = '0;
  bit [PW-1:0] starts [$];

  // Fault expected now and at be_fault one cycle later
  bit          fault_now = 0;
  bit [PW-1:0] fault_pos = '0;
  bit          fault_late = 0;
  bit [4:0]    late_iid;
  bit [9:0]    late_elem;
  bit [2:0]    late_field;
  bit [38:0]   late_va;
  bit          error_open = 0;
  bit [4:0]    error_iid = '0;

  // Counts for the report
  int processed_events = 0;
  int pair_events = 0;
  int line_events = 0;
  int dropped_events = 0;
  int faults_seen = 0;
  int bytes_written = 0;
  int lane1_alone = 0;
  int flushes = 0;
  int resets = 0;
  int store_answers = 0;
  longint last_progress = 0;

  function automatic int age(bit [PW-1:0] pos);
    return int'(PW'(pos - head));
  endfunction

  function automatic int key(bit [5:0] row, int position);
    return 64 * int'(row) + position;
  endfunction

  function automatic void expect_byte(bit [5:0] row, int position, bit [7:0] value, bit [PW-1:0] pos);
    owed_t item;
    item.value = value;
    item.pos = pos;
    owed[key(row, position)].push_back(item);
    if (!owed_of.exists(int'(pos)))
      owed_of[int'(pos)] = 0;
    owed_of[int'(pos)]++;
  endfunction

  // Forget every entry at or above a flush position
  function automatic void discard_from(bit [PW-1:0] pos);
    int limit;
    int keys [$];
    limit = age(pos);
    foreach (owed[k]) begin
      for (int n = owed[k].size() - 1; n >= 0; n--)
        if (age(owed[k][n].pos) >= limit) begin
          owed_of[int'(owed[k][n].pos)]--;
          owed[k].delete(n);
        end
    end
    foreach (waiting[p])
      if (age(PW'(p)) >= limit)
        keys.push_back(p);
    foreach (keys[n])
      waiting.delete(keys[n]);
  endfunction

  // What the unit owes for an event in the cycle that it takes the event's response
  function automatic void take_event(event_t item);
    bit dropped;
    bit suppressed;
    int lane;
    processed_events++;
    last_progress = cycle;
    if (trace)
      $display("cycle %0d: take %s pos %0d iid %0d lanes %b off %0d row %0d/%0d byte %0d/%0d size %0d be %h err %b last %b, head %0d, busy %b from %0d",
               cycle, item.line ? "line" : "pair", item.pos, item.iid, item.lanes, item.off, item.row[0], item.row[1],
               item.byte_pos[0], item.byte_pos[1], item.size, item.be, item.err, item.last, head, fl_busy, fl_pos);
    for (int n = 0; n < item.entries; n++)
      waiting.delete(int'(PW'(item.pos + PW'(n))));
    dropped = fl_busy && age(item.pos) >= age(fl_pos);
    suppressed = dropped || (error_open && error_iid == item.iid);
    if (error_open && error_iid != item.iid)
      error_open = 0;
    if (dropped)
      dropped_events++;
    if (item.line)
      line_events++;
    else
      pair_events++;
    if (suppressed || !item.resp)
      return;

    // A line: byte b of the line is byte (b - off) mod 64 of its own row, or of the row before
    // it when b lies below the offset
    if (item.line) begin
      if (item.err[0]) begin
        fault_now = 1;
        fault_pos = item.pos;
        lane = 0;
      end else begin
        for (int b = 0; b < 64; b++)
          if (item.be[b])
            expect_byte(b >= int'(item.off) ? item.row[0] : item.row[0] - 6'd1, (b - int'(item.off) + 64) % 64,
                        item.data[8*b +: 8], item.pos);
      end

    // A pair: each lane's element from its word, at its byte of its row. An error on the first
    // word takes the second with it, since that element lies above the fault.
    end else begin
      if (item.lanes[0] && item.err[0]) begin
        fault_now = 1;
        fault_pos = item.pos;
        lane = 0;
      end else if (item.lanes[1] && item.err[1]) begin
        fault_now = 1;
        fault_pos = item.pos + PW'(1);
        lane = 1;
      end
      for (int l = 0; l < 2; l++)
        if (item.lanes[l] && !item.err[l] && !(l == 1 && item.err[0]))
          for (int j = 0; j < (1 << item.size); j++)
            expect_byte(item.row[l], int'(item.byte_pos[l]) + j, item.data[64*l + 8*(int'(item.word[l]) + j) +: 8],
                        item.pos + PW'(l == 1 && item.entries == 2));
      if (item.lanes == 2'b10)
        lane1_alone++;
    end

    if (fault_now) begin
      faults_seen++;
      fault_late = 1;
      late_iid = item.iid;
      late_elem = item.elem[lane];
      late_field = lane == 0 ? item.field : 3'd0;
      late_va = item.va[lane];
      error_open = 1;
      error_iid = item.iid;
      if (!stopping || age(fault_pos) < age(stop_at)) begin
        stopping = 1;
        stop_at = fault_pos;
        flush_delay = random_range(0, 6);
      end
    end
  endfunction

  // Checks at the end of a cycle, before the clock edge
  task automatic check_cycle();
    int limit;
    bit event_left;

    // No entry below the pending position may still be owed
    if (ld_pend_valid !== 1'b0 && ld_pend_valid !== 1'b1)
      fail("ld_pend_valid unknown");
    limit = ld_pend_valid === 1'b1 ? age(ld_pend_pos) : 1 << PW;
    foreach (waiting[p])
      if (age(PW'(p)) < limit) begin
        fail($sformatf("entry %0d not taken yet, but ld_pend %s", p,
                       ld_pend_valid === 1'b1 ? $sformatf("points at %0d", ld_pend_pos) : "low"));
        break;
      end
    foreach (owed_of[p])
      if (owed_of[p] != 0 && age(PW'(p)) < limit) begin
        fail($sformatf("entry %0d not written yet, but ld_pend %s", p,
                       ld_pend_valid === 1'b1 ? $sformatf("points at %0d", ld_pend_pos) : "low"));
        break;
      end

    // Events and the faults they raise
    fault_now = 0;
    if (holding && !processed && ((answered && answer_cycle < cycle) || !current.resp)) begin
      take_event(current);
      processed = 1;
    end
    if (ld_fault_valid !== fault_now)
      fail($sformatf("ld_fault_valid %b, expected %b", ld_fault_valid, fault_now));
    else if (fault_now && ld_fault_pos !== fault_pos)
      fail($sformatf("ld_fault_pos %0d, expected %0d", ld_fault_pos, fault_pos));

    // Row writes, byte by byte
    for (int macro = 0; macro < 8; macro++)
      if (ldb_wr_en[macro] !== |ldb_wr_be[8*macro +: 8])
        fail($sformatf("ldb_wr_en[%0d] %b with enables %h", macro, ldb_wr_en[macro], ldb_wr_be[8*macro +: 8]));
    for (int b = 0; b < 64; b++)
      if (ldb_wr_be[b] === 1'b1) begin
        int k;
        k = key(ldb_wr_row[b / 8], b);
        bytes_written++;
        if (trace)
          $display("cycle %0d: write row %0d byte %0d value %h", cycle, ldb_wr_row[b / 8], b, ldb_wr_data[8*b +: 8]);
        if (!owed.exists(k) || owed[k].size() == 0)
          fail($sformatf("row %0d byte %0d written with %h, which no entry owes", ldb_wr_row[b / 8], b,
                         ldb_wr_data[8*b +: 8]));
        else begin
          if (ldb_wr_data[8*b +: 8] !== owed[k][0].value)
            fail($sformatf("row %0d byte %0d written with %h, expected %h (entry %0d)", ldb_wr_row[b / 8], b,
                           ldb_wr_data[8*b +: 8], owed[k][0].value, owed[k][0].pos));
          owed_of[int'(owed[k][0].pos)]--;
          void'(owed[k].pop_front());
        end
      end else if (ldb_wr_be[b] !== 1'b0) begin
        fail($sformatf("ldb_wr_be[%0d] unknown", b));
      end

    // Idle only with no entry left to take
    event_left = holding && !processed;
    if (ld_idle === 1'b1 && (side.size() != 0 || event_left))
      fail($sformatf("ld_idle high with %0d entries queued%s", side.size(), event_left ? " and one taken" : ""));
    if (ld_idle !== 1'b0 && ld_idle !== 1'b1)
      fail("ld_idle unknown");

    // The head entry moves into the event register
    if (side_pop === 1'b1) begin
      if (side.size() == 0)
        fail("side_pop with no entry offered");
      else if (event_left)
        fail("side_pop before the event ahead of it was taken");
      else begin
        current = side.pop_front();
        holding = 1;
        answered = answered_head;
        answer_cycle = cycle;
        processed = 0;
      end
    end else if (side_pop !== 1'b0) begin
      fail("side_pop unknown");
    end
  endtask

  // Faults reported one cycle after the aligner took them
  task automatic check_late();
    if (be_fault_valid !== fault_late)
      fail($sformatf("be_fault_valid %b, expected %b", be_fault_valid, fault_late));
    else if (fault_late && (be_fault_iid !== late_iid || be_fault_elem !== late_elem ||
                            be_fault_field !== late_field || be_fault_va !== late_va))
      fail($sformatf("be_fault iid %0d elem %0d field %0d va %h, expected iid %0d elem %0d field %0d va %h",
                     be_fault_iid, be_fault_elem, be_fault_field, be_fault_va, late_iid, late_elem, late_field, late_va));
    fault_late = 0;
  endtask

  // Inputs of one cycle
  task automatic drive_cycle();
    event_t head_item;

    // Side FIFO head, and noise behind a low valid
    side_valid = side.size() != 0;
    if (side.size() != 0)
      head_item = side[0];
    else begin
      head_item.resp = random64();
      head_item.line = random64();
      head_item.last = random64();
      head_item.iid = random64();
      head_item.lanes = random64();
      head_item.pos = random64();
      head_item.off = random64();
      head_item.idx = random64();
      head_item.be = random64();
      head_item.row = random64();
      head_item.byte_pos = random64();
      head_item.word = random64();
      head_item.size = random64();
      head_item.elem = random64();
      head_item.field = random64();
      head_item.va = {random64(), random64()};
    end
    side_resp = head_item.resp;
    side_line = head_item.line;
    side_last = head_item.last;
    side_iid = head_item.iid;
    side_lanes = head_item.lanes;
    side_pos = head_item.pos;
    side_off = head_item.off;
    side_idx = head_item.idx;
    side_be = head_item.be;
    side_row = head_item.row;
    side_byte = head_item.byte_pos;
    side_word = head_item.word;
    side_size = head_item.size;
    side_elem = head_item.elem;
    side_field = head_item.field;
    side_va = head_item.va;

    // Commit head up to the pending position, held at a fault and during a flush. The pending
    // position is read once it has settled on the new side inputs.
    #0.05;
    fl_start = 0;
    if (!flushing) begin
      int room;
      room = ld_pend_valid === 1'b1 ? age(ld_pend_pos) : age(tail);
      if (room > age(tail))
        room = age(tail);
      if (stopping && age(stop_at) < room)
        room = age(stop_at);
      if (!flush_request)
        head = head + PW'(random_range(0, room < 3 ? room : 3));
      if (stopping && head == stop_at && !flush_request) begin
        if (flush_delay == 0) begin
          flush_pos = stop_at;
          flush_request = 1;
        end else begin
          flush_delay--;
        end
      end
      if (flush_request) begin
        if (trace)
          $display("cycle %0d: flush from %0d, head %0d, tail %0d", cycle, flush_pos, head, tail);
        flush_request = 0;
        flushing = 1;
        fl_start = 1;
        flushes++;
      end
    end
    fl_busy = flushing;
    fl_pos = flush_pos;
    cm_head = head;

    // Cache response: the event held, or the head entry in the cycle that takes it
    answered_head = 0;
    dc_resp_valid = 0;
    dc_resp_tag = random64();
    dc_resp_data = random_line();
    dc_resp_err = random64();
    if (holding && !processed && current.resp && !answered) begin
      if (chance(60)) begin
        answer(current);
        answered = 1;
        answer_cycle = cycle;
      end
    end else if (side_pop === 1'b1 && side.size() != 0 && side[0].resp && chance(50)) begin
      answer(side[0]);
      answered_head = 1;
    end
    if (!dc_resp_valid && chance(10)) begin
      dc_resp_valid = 1;
      dc_resp_tag[7] = 1;
      store_answers++;
    end
    #0.45;
  endtask

  function automatic void answer(event_t item);
    dc_resp_valid = 1;
    dc_resp_tag = {1'b0, item.iid[2:0], item.line ? item.idx : 4'd0};
    dc_resp_data = item.data;
    dc_resp_err = item.err;
  endfunction

  // One whole cycle: inputs after the falling edge, checks before the rising edge
  task automatic step();
    cycle++;
    drive_cycle();
    check_late();
    check_cycle();

    // Forget what a flush discards, and end the flush once the unit is idle
    if (fl_start) begin
      discard_from(fl_pos);
      for (int n = starts.size() - 1; n >= 0; n--)
        if (age(starts[n]) >= age(fl_pos))
          starts.delete(n);
      // A fault taken in the flush's first cycle still holds back the rest of its instruction
      if (!fault_now)
        error_open = 0;
      if (stopping && age(stop_at) >= age(fl_pos))
        stopping = 0;
    end else if (flushing && ld_idle === 1'b1 && side.size() == 0) begin
      flushing = 0;
      if (tail != fl_pos)
        abandon = 1;
      tail = fl_pos;
    end
    if (cycle - last_progress > 400 && (side.size() != 0 || (holding && !processed))) begin
      fail("no event taken for 400 cycles");
      last_progress = cycle;
    end
    if (cycle - last_progress > 5000)
      $fatal(1, "UNIT FAIL: no event taken for 5000 cycles, %0d failures", failures);
    @(posedge clk);
    @(negedge clk);
  endtask

  // Instruction generator

  function automatic bit [PW-1:0] allocate(int count, bit pushed = 1);
    bit [PW-1:0] pos;
    pos = tail;
    tail = tail + PW'(count);
    if (pushed)
      for (int n = 0; n < count; n++)
        waiting[int'(PW'(pos + PW'(n)))] = 1;
    return pos;
  endfunction

  // Push when the queue and the commit window have room, never during a flush
  function automatic bit may_push();
    return !flushing && !flush_request && side.size() < depth && age(tail) < COMMIT_ELEMS - 20;
  endfunction

  // Pause now and then as a stalled front end would, and flush at any moment of it
  task automatic wait_room();
    if (killing && chance(8))
      repeat (random_range(1, 16)) begin
        maybe_kill(3);
        step();
      end
    while (!may_push())
      step();
  endtask

  // Noise in every field that the entry's kind leaves unused
  function automatic event_t blank_event(bit [4:0] iid);
    event_t item;
    item.resp = 0;
    item.line = 0;
    item.last = random64();
    item.iid = iid;
    item.lanes = 2'b00;
    item.pos = '0;
    item.off = random64();
    item.idx = random64();
    item.be = random64();
    item.row = random64();
    item.byte_pos = random64();
    item.word = random64();
    item.size = random64();
    item.elem = random64();
    item.field = random64();
    item.va = {random64(), random64()};
    item.entries = 1;
    item.err = '0;
    item.data = random_line();
    return item;
  endfunction

  // A unit-stride instruction: base offset, rows, element size, active range and mask
  task automatic line_instruction(int off, int rows, int size, int first, int count, bit [511:0] mask, int error_percent);
    bit [4:0] iid;
    bit [5:0] base_row;
    int       lines;
    int       bytes;
    bit       carry_may;
    iid = next_iid++;
    base_row = next_row;
    next_row += 6'd8;
    bytes = (1 << size);
    lines = (off + (first + count) * bytes + 63) / 64;
    carry_may = 0;
    abandon = 0;
    for (int k = 0; k < lines; k++) begin
      event_t item;
      wait_room();
      if (abandon)
        return;
      if (k == 0)
        starts.push_back(tail);
      item = blank_event(iid);
      item.line = 1;
      item.last = k == lines - 1;
      item.off = 6'(off);
      item.idx = 4'(k);
      item.row[0] = base_row + 6'(k);
      item.be = '0;
      for (int b = 0; b < 64; b++) begin
        int offset;
        offset = 64 * k + b - off;
        if (offset >= first * bytes && offset < (first + count) * bytes && mask[offset / bytes])
          item.be[b] = 1;
      end
      item.resp = item.be != '0;
      item.lanes = {1'b0, item.resp};
      item.err[0] = item.resp && chance(error_percent);
      item.err[1] = chance(20);
      if (!item.resp && !carry_may && chance(50)) begin
        void'(allocate(1, 0));
        continue;
      end
      item.pos = allocate(1);
      side.push_back(item);
      carry_may = item.resp && off != 0 && !item.last && (item.be >> off) != '0;
    end
  endtask

  // Strided, indexed or segment records: two lanes of elements placed anywhere in the
  // instruction's rows, lane 1 alone included
  task automatic pair_instruction(int records, int size, bit segment, int error_percent);
    bit [4:0] iid;
    bit [5:0] base_row;
    int       bytes;
    iid = next_iid++;
    base_row = next_row;
    next_row += 6'd8;
    bytes = 1 << size;
    abandon = 0;
    for (int r = 0; r < records; r++) begin
      event_t item;
      wait_room();
      if (abandon)
        return;
      if (r == 0)
        starts.push_back(tail);
      item = blank_event(iid);
      if (segment)
        item.lanes = 2'b01;
      else
        case (random_range(0, 9))
          0, 1, 2: item.lanes = 2'b10;
          3, 4: item.lanes = 2'b01;
          5: item.lanes = chance(30) ? 2'b00 : 2'b11;
          default: item.lanes = 2'b11;
        endcase
      item.resp = item.lanes != 2'b00;
      item.size = 2'(size);
      for (int l = 0; l < 2; l++) begin
        item.row[l] = base_row + 6'(random_range(0, 7));
        item.byte_pos[l] = 6'(bytes * random_range(0, 64 / bytes - 1));
        item.word[l] = 3'(bytes * random_range(0, 8 / bytes - 1));
      end
      place_apart(item);
      // The cache reads no first word for a pair without lane 0, so it reports no error there
      item.err[0] = item.lanes[0] && chance(error_percent);
      item.err[1] = item.lanes[1] ? chance(error_percent) : chance(20);
      item.entries = segment || (item.lanes == 2'b01 && chance(50)) ? 1 : 2;
      item.pos = allocate(item.entries);
      side.push_back(item);
    end
  endtask

  // Two lanes never meet in one macro on different rows, nor on one byte
  function automatic void place_apart(ref event_t item);
    int bytes;
    bytes = 1 << item.size;
    if (item.lanes != 2'b11)
      return;
    if (item.byte_pos[0] / 8 == item.byte_pos[1] / 8)
      item.row[1] = item.row[0];
    while (item.row[0] == item.row[1] && int'(item.byte_pos[0]) < int'(item.byte_pos[1]) + bytes &&
           int'(item.byte_pos[1]) < int'(item.byte_pos[0]) + bytes) begin
      item.byte_pos[1] = 6'(bytes * random_range(0, 64 / bytes - 1));
      if (item.byte_pos[0] / 8 == item.byte_pos[1] / 8)
        item.row[1] = item.row[0];
    end
  endfunction

  // A random flush now and then: at the head, at the start of an instruction, or at the tail
  task automatic maybe_kill(int percent);
    if (!killing || flushing || flush_request || stopping || !chance(percent))
      return;
    while (starts.size() != 0 && age(starts[0]) >= age(tail))
      void'(starts.pop_front());
    case (random_range(0, 2))
      0: flush_pos = head;
      1: flush_pos = tail;
      default: begin
        flush_pos = head;
        foreach (starts[n])
          if (age(starts[n]) < age(tail) && chance(50))
            flush_pos = starts[n];
      end
    endcase
    flush_request = 1;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((side.size() != 0 || (holding && !processed) || flushing || flush_request || stopping ||
            ld_idle !== 1'b1) && waited < 2000) begin
      step();
      waited++;
    end
    repeat (4) step();
    foreach (owed[k])
      if (owed[k].size() != 0) begin
        fail($sformatf("row %0d byte %0d never written (entry %0d)", k / 64, k % 64, owed[k][0].pos));
        break;
      end
    if (ld_idle !== 1'b1 || ld_pend_valid !== 1'b0)
      fail($sformatf("not idle at the end: ld_idle %b, ld_pend_valid %b", ld_idle, ld_pend_valid));
  endtask

  task automatic reset_unit();
    rst_n = 1'b0;
    side.delete();
    holding = 0;
    processed = 0;
    answered = 0;
    owed.delete();
    owed_of.delete();
    waiting.delete();
    starts.delete();
    flushing = 0;
    flush_request = 0;
    stopping = 0;
    error_open = 0;
    fault_late = 0;
    head = PW'(random64());
    tail = head;
    fl_busy = 0;
    fl_start = 0;
    cm_head = head;
    dc_resp_valid = 0;
    side_valid = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    int next_report;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    state ^= 64'(seed) * 64'h2545f4914f6cdd1d;
    void'(random64());
    $display("ld_align: seed %0d, %0d commit entries", seed, COMMIT_ELEMS);
    @(negedge clk);
    reset_unit();

    // Every lane pattern at every byte and size, without errors
    phase = "pair sweep";
    $display("ld_align: %s", phase);
    for (int size = 0; size < 4; size++)
      for (int pattern = 1; pattern < 4; pattern++)
        for (int position = 0; position < 64; position += 1 << size) begin
          event_t item;
          wait_room();
          item = blank_event(next_iid++);
          item.lanes = 2'(pattern);
          item.resp = 1;
          item.size = 2'(size);
          item.row[0] = next_row;
          item.row[1] = next_row + 6'd1;
          item.byte_pos[pattern == 1 ? 0 : 1] = 6'(position);
          item.byte_pos[pattern == 1 ? 1 : 0] = 6'((position + 32) % 64);
          item.word[0] = 3'((position >> size) % (8 >> size) << size);
          item.word[1] = 3'(((position >> size) + 1) % (8 >> size) << size);
          item.err = '0;
          item.entries = 2;
          item.pos = allocate(2);
          side.push_back(item);
          next_row += 6'd2;
          step();
        end
    drain();

    // Lines at every base offset
    phase = "line sweep";
    $display("ld_align: %s", phase);
    for (int off = 0; off < 64; off++) begin
      line_instruction(off, 1 + off % 8, off % 4, 0, (64 * (1 + off % 8)) >> (off % 4), '1, 0);
      step();
    end
    drain();

    // Both kinds mixed, with errors, flushes, store answers and resets
    phase = "random traffic";
    killing = 1;
    next_report = processed_events + 10000;
    $display("ld_align: %s, %0d events", phase, RANDOM_EVENTS);
    while (processed_events < RANDOM_EVENTS + 800) begin
      int size;
      int rows;
      int first;
      int count;
      bit [511:0] mask;
      size = random_range(0, 3);
      depth = chance(30) ? 1 : random_range(2, 6);
      if (chance(45)) begin
        rows = random_range(1, 8);
        count = random_range(1, (64 * rows) >> size);
        first = chance(30) ? random_range(0, count - 1) : 0;
        count = count - first;
        mask = chance(30) ? random_line() : '1;
        line_instruction(chance(25) ? 0 : random_range(1, 63), rows, size, first, count, mask, 4);
      end else begin
        pair_instruction(random_range(1, 12), size, chance(15), 4);
      end
      maybe_kill(2);
      if (chance(1)) begin
        drain();
        resets++;
        reset_unit();
      end
      if (processed_events >= next_report) begin
        $display("ld_align: %0d events taken, %0d flushes, %0d faults", processed_events, flushes, faults_seen);
        next_report += 10000;
      end
    end
    drain();

    $display("ld_align: %0d cycles, %0d events (%0d lines, %0d pairs, %0d with lane 1 alone), %0d dropped by a flush",
             cycle, processed_events, line_events, pair_events, lane1_alone, dropped_events);
    $display("ld_align: %0d bytes written, %0d faults, %0d flushes, %0d resets, %0d store answers",
             bytes_written, faults_seen, flushes, resets, store_answers);
    if (failures == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL: %0d failures", failures);
    end
  end

endmodule
