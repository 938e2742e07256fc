// Vicosa-VMU order unit testbench

`timescale 1ns/1ps

module vmu_order_tb;

  localparam int RANGES = 4;
  localparam int CYCLES = 40000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [1:0]       p6_valid = '0;
  logic             p6_store = 1'b0;
  logic [1:0][39:6] p6_pa = '0;
  logic [1:0]       p7_valid = '0;
  logic             p7_store = 1'b0;
  logic [1:0]       p7_noacc = '0;
  logic [1:0]       p7_fault = '0;
  logic [1:0][39:0] p7_pa = '0;
  logic             p7_stall = 1'b0;
  logic             p7_fire = 1'b0;
  logic [1:0]       p7_acc = '0;
  logic [4:0]       p7_iid = '0;
  logic [6:0]       sb_tail = '0;
  logic             sb_send_valid = 1'b0;
  logic [6:0]       sb_send_idx = '0;
  logic [6:0]       sb_send_ptr = '0;
  logic             fl_start = 1'b0;
  logic [6:0]       fl_sb = '0;
  logic             ord_block;

  // Load pages of release 1.4, held idle: every instruction in flight, no flush
  logic [31:0]      iid_in_flight = '1;
  logic             flush_pending = 1'b0;
  logic             flush_valid = 1'b0;
  logic [4:0]       flush_iid = '0;
  logic [4:0]       flush_end = '0;
  logic             store_held;
  logic [4:0]       store_wait_iid;

  vmu_order #(.RANGES(RANGES)) dut (.*);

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

  int failures = 0;
  longint cycle = 0;
  string phase = "reset";

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $error("order %s cycle %0d: %s", phase, cycle, text);
  endfunction

  // Line ranges of undrained store instructions, as the specification's ordering section gives them
  typedef struct {
    bit [39:6] low;
    bit [39:6] high;
    bit [6:0]  last;
    bit        youngest;
  } range_t;

  range_t   ranges [$];
  bit       open_valid = 0;
  bit [4:0] open_iid = '0;

  // Store buffer pointers behind the ports
  bit [6:0] tail = '0;
  bit [6:0] sent = '0;

  // Expected ord_block in the next cycle
  bit       expected = 0;
  bit       checking = 0;

  // Counts for the report
  int blocks_seen = 0;
  int lone_lane1_stores = 0;
  int lone_lane1_loads = 0;
  int widened = 0;
  int truncated = 0;
  int resets = 0;

  function automatic int youngest_range();
    foreach (ranges[k])
      if (ranges[k].youngest)
        return k;
    return -1;
  endfunction

  function automatic bit covers(range_t range, bit [39:6] line);
    return line >= range.low && line <= range.high;
  endfunction

  // Decide the next cycle's output and move the model over one clock edge
  function automatic void model_edge();
    bit [1:0]       lanes;
    bit [1:0][39:6] lines;
    bit             store_fire;
    bit [39:6]      store_low;
    bit [39:6]      store_high;
    bit [6:0]       send_next;
    int             target;

    // Pick the load lanes that ask
    if (p7_stall) begin
      lanes = p7_valid & ~p7_noacc & ~p7_fault & {2{~p7_store}};
      lines[0] = p7_pa[0][39:6];
      lines[1] = p7_pa[1][39:6];
    end else begin
      lanes = p6_valid & {2{~p6_store}};
      lines = p6_pa;
    end

    // Find the lines of a firing store
    store_fire = p7_fire && p7_store && p7_acc != 2'b00;
    store_low = '1;
    store_high = '0;
    for (int lane = 0; lane < 2; lane++)
      if (p7_acc[lane]) begin
        if (p7_pa[lane][39:6] < store_low)
          store_low = p7_pa[lane][39:6];
        if (p7_pa[lane][39:6] > store_high)
          store_high = p7_pa[lane][39:6];
      end

    // Compare every asking lane. A range whose newest entry goes to the cache now blocks nothing,
    // because the load's request follows that write.
    expected = 0;
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane]) begin
        foreach (ranges[k])
          if (covers(ranges[k], lines[lane]) && !(sb_send_valid && ranges[k].last == sb_send_idx))
            expected = 1;
        if (store_fire)
          for (int other = 0; other < 2; other++)
            if (p7_acc[other] && p7_pa[other][39:6] == lines[lane])
              expected = 1;
      end

    // Choose the range that a firing store writes, from the state before the edge
    target = -2;
    if (store_fire) begin
      target = youngest_range();
      if (!(open_valid && open_iid == p7_iid && target >= 0) && ranges.size() < RANGES)
        target = -1;
      else if (ranges.size() >= RANGES && !(open_valid && open_iid == p7_iid))
        widened++;
    end

    // Retire ranges whose last entry leaves for the cache, and cut those that a flush truncates
    send_next = sb_send_ptr + 7'(sb_send_valid);
    for (int k = ranges.size() - 1; k >= 0; k--) begin
      if (k == target)
        continue;
      if (fl_start && 7'(ranges[k].last - fl_sb) < 7'(sb_tail - fl_sb)) begin
        truncated++;
        if (fl_sb == send_next) begin
          if (target > k)
            target--;
          ranges.delete(k);
        end else begin
          ranges[k].last = fl_sb - 7'd1;
        end
      end else if (sb_send_valid && ranges[k].last == sb_send_idx) begin
        if (target > k)
          target--;
        ranges.delete(k);
      end
    end

    // Open or widen the store's range
    if (target == -1) begin
      range_t fresh;
      foreach (ranges[k])
        ranges[k].youngest = 0;
      fresh.low = store_low;
      fresh.high = store_high;
      fresh.last = sb_tail;
      fresh.youngest = 1;
      ranges.push_back(fresh);
    end else if (target >= 0) begin
      if (store_low < ranges[target].low)
        ranges[target].low = store_low;
      if (store_high > ranges[target].high)
        ranges[target].high = store_high;
      ranges[target].last = sb_tail;
    end
    if (store_fire) begin
      open_valid = 1;
      open_iid = p7_iid;
    end else if (fl_start) begin
      open_valid = 0;
    end
  endfunction

  // Line pool: a few lines close together, so that ranges and loads meet often
  bit [39:6] base_line;

  function automatic bit [39:6] pick_line();
    case (random_range(0, 19))
      0: return 34'(random64());
      1: return '1 - 34'(random_range(0, 3));
      2: return 34'(random_range(0, 3));
      default: return base_line + 34'(random_range(0, 15));
    endcase
  endfunction

  // Present the record at P7 and the one entering it, and the store buffer's moves
  task automatic drive_cycle(bit [1:0] acc, bit store, bit stall, bit [1:0][39:6] lines, bit [4:0] iid,
                             bit [1:0] next_valid, bit next_store, bit [1:0][39:6] next_lines,
                             bit allow_flush);
    bit [1:0] valid;
    bit       fire;
    valid = acc | 2'(random64());
    fire = !stall && valid != 2'b00;
    if (store && acc != 2'b00 && 7'(tail - sent) >= 7'd64)
      fire = 0;
    p7_valid = valid;
    p7_store = store;
    p7_acc = acc;
    p7_noacc = valid & ~acc & 2'(random64());
    p7_fault = valid & ~acc & ~p7_noacc & 2'(random64());
    p7_pa[0] = {lines[0], 6'(random64())};
    p7_pa[1] = {lines[1], 6'(random64())};
    p7_iid = iid;
    p7_stall = !fire && valid != 2'b00;
    p7_fire = fire;
    p6_valid = next_valid;
    p6_store = next_store;
    p6_pa = next_lines;

    // Send the oldest entry now and then
    sb_send_valid = tail != sent && chance(35);
    sb_send_idx = sent;
    sb_send_ptr = sent;

    // Truncate the tail in a cycle without a store
    fl_start = 0;
    fl_sb = 7'(random64());
    if (allow_flush && !(fire && store && acc != 2'b00) && chance(3)) begin
      bit [6:0] first;
      first = sent + 7'(sb_send_valid);
      fl_start = 1;
      fl_sb = first + 7'(random_range(0, int'(7'(tail - first))));
    end
    sb_tail = tail;

    @(posedge clk);
    cycle++;
    if (checking && ord_block !== expected)
      fail($sformatf("ord_block %b, expected %b", ord_block, expected));
    if (ord_block === 1'b1)
      blocks_seen++;
    model_edge();
    checking = 1;
    if (fire && store && acc == 2'b10)
      lone_lane1_stores++;

    // Move the pointers as the store buffer does
    if (sb_send_valid)
      sent++;
    if (fl_start)
      tail = fl_sb;
    else if (fire && store && acc != 2'b00)
      tail++;
    @(negedge clk);
  endtask

  task automatic reset_unit();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ranges.delete();
    open_valid = 0;
    tail = 7'(random64());
    sent = tail;
    expected = 0;
    checking = 1;
  endtask

  // Each lane pattern of a store, then a load on each of the two lines: the load must wait exactly
  // when it meets a line that the store accessed
  task automatic lane_patterns();
    bit [1:0][39:6] lines;
    bit [1:0][39:6] probe;
    phase = "lane patterns";
    $display("order: %s", phase);
    for (int pattern = 1; pattern < 4; pattern++)
      for (int order = 0; order < 2; order++) begin
        reset_unit();
        lines[0] = base_line + 34'(order ? 9 : 2);
        lines[1] = base_line + 34'(order ? 2 : 9);
        drive_cycle(2'(pattern), 1, 0, lines, 5'(pattern), 2'b00, 0, '0, 0);
        for (int lane = 0; lane < 2; lane++) begin
          probe[0] = lines[lane];
          probe[1] = lines[lane];
          drive_cycle(2'b00, 0, 0, '0, 5'd0, 2'(1 << lane), 0, probe, 0);
          drive_cycle(2'b00, 0, 0, '0, 5'd0, 2'b00, 0, '0, 0);
          if (pattern == 2 && lane == 0)
            lone_lane1_loads++;
        end
        while (tail != sent)
          drive_cycle(2'b00, 0, 0, '0, 5'd0, 2'b00, 0, '0, 0);
      end
  endtask

  // Instructions of random records, loads and stores mixed, with sends and truncations
  task automatic random_traffic(int count);
    bit [1:0]       acc;
    bit             store;
    bit [4:0]       iid;
    bit [1:0][39:6] lines;
    bit [1:0][39:6] next_lines;
    int             records;
    phase = "random traffic";
    $display("order: %s, %0d cycles", phase, count);
    iid = 5'(random64());
    records = 0;
    store = 0;
    for (int n = 0; n < count; n++) begin
      if (records == 0) begin
        iid++;
        store = chance(55);
        records = random_range(1, 12);
        if (chance(5))
          base_line = 34'(random64());
      end
      case (random_range(0, 9))
        0: acc = 2'b00;
        1, 2: acc = 2'b10;
        3, 4: acc = 2'b01;
        default: acc = 2'b11;
      endcase
      lines[0] = pick_line();
      lines[1] = pick_line();
      next_lines[0] = pick_line();
      next_lines[1] = pick_line();
      drive_cycle(acc, store, chance(20), lines, iid, 2'(random64()), chance(40), next_lines, 1);
      if (p7_fire)
        records--;
      if (chance(1) && chance(10)) begin
        resets++;
        reset_unit();
      end
      if (n % 10000 == 9999)
        $display("order: %0d of %0d cycles, %0d resets so far", n + 1, count, resets);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state ^= 64'(seed) * 64'h2545f4914f6cdd1d;
    void'(random64());
    base_line = 34'(random64());
    $display("order: seed %0d, %0d ranges", seed, RANGES);
    reset_unit();
    lane_patterns();
    random_traffic(CYCLES);
    $display("order: %0d cycles, %0d with ord_block high, %0d lone lane 1 stores, %0d widened ranges, %0d truncated ranges",
             cycle, blocks_seen, lone_lane1_stores, widened, truncated);
    if (lone_lane1_loads == 0 || widened == 0 || truncated == 0)
      fail("a case of the bench never arose");
    if (failures == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL: %0d failures", failures);
    end
  end

endmodule
