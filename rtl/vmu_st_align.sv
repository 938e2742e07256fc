// Store aligner

module vmu_st_align #(
  parameter int COMMIT_ELEMS = 256,
  parameter int QUEUE_DEPTH = 8,
  localparam int PW = $clog2(COMMIT_ELEMS) + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // P7 store record
  input  logic                 p7_fire,
  input  logic                 p7_store,
  input  logic                 p7_line,
  input  logic [4:0]           p7_iid,
  input  logic [1:0]           p7_acc,
  input  logic [1:0][2:0]      p7_word,
  input  logic [39:3]          p7_addr1,
  input  logic [1:0]           p7_size,
  input  logic [63:0]          p7_be,
  input  logic [1:0][4:0]      p7_reg,
  input  logic [1:0][5:0]      p7_byte,
  input  logic [PW-1:0]        cm_tail,
  input  logic [5:0]           sb_tail,
  output logic                 st_full,

  // register-file reads
  output logic                 st_rd_valid,
  output logic [4:0]           st_rd_reg,
  input  logic                 st_rd_ready,
  input  logic                 st_rd_resp,
  input  logic [511:0]         vrf_rd_resp_data,

  // store buffer write
  output logic                 sb_wr_en,
  output logic [5:0]           sb_wr_idx,
  output logic                 sb_wr_line,
  output logic [511:0]         sb_wr_data,
  output logic [63:0]          sb_wr_be,
  output logic [39:3]          sb_wr_addr1,

  // progress
  output logic                 st_pend_valid,
  output logic [PW-1:0]        st_pend_pos,
  output logic                 st_idle,

  // flush
  input  logic                 fl_start,
  input  logic [PW-1:0]        fl_pos,
  input  logic [PW-1:0]        cm_head
);

  localparam int QB = $clog2(QUEUE_DEPTH);

  // Event queue
  logic [QUEUE_DEPTH-1:0]           queue_line;
  logic [QUEUE_DEPTH-1:0][4:0]      queue_iid;
  logic [QUEUE_DEPTH-1:0][5:0]      queue_entry;
  logic [QUEUE_DEPTH-1:0][PW-1:0]   queue_pos;
  logic [QUEUE_DEPTH-1:0][63:0]     queue_be;
  logic [QUEUE_DEPTH-1:0][1:0]      queue_lanes;
  logic [QUEUE_DEPTH-1:0][1:0][4:0] queue_reg;
  logic [QUEUE_DEPTH-1:0][1:0][5:0] queue_byte;
  logic [QUEUE_DEPTH-1:0][1:0][2:0] queue_word;
  logic [QUEUE_DEPTH-1:0][1:0]      queue_size;
  logic [QUEUE_DEPTH-1:0][39:3]     queue_addr1;
  logic [QUEUE_DEPTH-1:0]           queue_dropped;
  logic [QUEUE_DEPTH-1:0][1:0]      queue_reads;
  logic [QUEUE_DEPTH-1:0]           queue_from_prev;

  logic [QB:0] tail_ptr;
  logic [QB:0] request_ptr;
  logic [QB:0] head_ptr;

  // Push a store event
  logic push;

  assign push = p7_fire & p7_store & (|p7_acc);

  // Discard check
  logic [PW-1:0] flush_age;

  assign flush_age = fl_pos - cm_head;

  // Read planning for the event at the request pointer
  logic [QB-1:0] rq;
  logic          rq_valid;
  logic          rq_line;
  logic          rq_dropped;
  logic [5:0]    rq_off;
  logic          need_low;
  logic          need_high;
  logic          same_row;
  logic [4:0]    first_reg;
  logic [4:0]    second_reg;
  logic          reuse;
  logic [1:0]    reads;
  logic          from_prev;
  logic [63:0]   low_mask;
  logic          rq_issued;
  logic          last_valid;
  logic [4:0]    last_iid;
  logic [4:0]    last_reg;

  assign rq = request_ptr[QB-1:0];
  assign rq_valid = (request_ptr != tail_ptr);
  assign rq_line = queue_line[rq];
  assign rq_dropped = queue_dropped[rq];
  assign rq_off = queue_byte[rq][0];
  assign low_mask = (64'd1 << rq_off) - 64'd1;

  // A line needs row k-1 for its bytes below the base offset and row k
  // for the rest. A row is reused only within one instruction, because the
  // register may change between instructions.
  always_comb begin
    if (rq_line) begin
      need_low = |(queue_be[rq] & low_mask);
      need_high = |(queue_be[rq] & ~low_mask);
      first_reg = queue_reg[rq][0] - 5'd1;
      second_reg = queue_reg[rq][0];
    end else begin
      need_low = queue_lanes[rq][0];
      need_high = queue_lanes[rq][1];
      first_reg = queue_reg[rq][0];
      second_reg = queue_reg[rq][1];
    end
    same_row = ~rq_line & (first_reg == second_reg);
    reuse = last_valid & (last_iid == queue_iid[rq]) & (last_reg == first_reg);
    if (need_low && need_high && !same_row) begin
      reads = reuse ? 2'd1 : 2'd2;
      from_prev = 1'b1;
    end else begin
      reads = 2'd1;
      from_prev = 1'b0;
    end
  end

  // Issue register-file reads
  logic read_two;
  logic read_second;
  logic finish_request;

  // The plan is fixed by the first read, because the row just read would
  // look reusable after it.
  assign read_two = (reads == 2'd2);
  assign read_second = rq_issued | ~read_two;
  assign st_rd_valid = rq_valid & ~rq_dropped;

  always_comb begin
    if (rq_issued) begin
      st_rd_reg = second_reg;
    end else if (!need_high || read_two) begin
      st_rd_reg = first_reg;
    end else begin
      st_rd_reg = second_reg;
    end
  end

  assign finish_request = rq_valid & (rq_dropped | (st_rd_ready & read_second));

  // Data process at the head
  logic [QB-1:0] hd;
  logic [1:0]    landed;
  logic          head_ready;
  logic          head_dropped;
  logic          head_write;

  assign hd = head_ptr[QB-1:0];
  assign head_ready = (head_ptr != request_ptr) & (landed == queue_reads[hd]);
  assign head_dropped = queue_dropped[hd];
  assign head_write = head_ready & ~head_dropped;

  // Queue pointers and fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ptr <= '0;
      request_ptr <= '0;
      head_ptr <= '0;
      rq_issued <= 1'b0;
      landed <= '0;
      last_valid <= 1'b0;
      last_iid <= '0;
      last_reg <= '0;
      queue_dropped <= '0;
      st_full <= 1'b0;
    end else begin
      if (push) begin
        tail_ptr <= tail_ptr + (QB+1)'(1);
      end
      if (finish_request) begin
        request_ptr <= request_ptr + (QB+1)'(1);
      end
      if (head_ready) begin
        head_ptr <= head_ptr + (QB+1)'(1);
      end
      if (finish_request) begin
        rq_issued <= 1'b0;
      end else if (st_rd_valid && st_rd_ready) begin
        rq_issued <= 1'b1;
      end
      landed <= (head_ready ? 2'd0 : landed) + 2'(st_rd_resp);
      if (fl_start) begin
        last_valid <= 1'b0;
      end else if (st_rd_valid && st_rd_ready) begin
        last_valid <= 1'b1;
        last_iid <= queue_iid[rq];
        last_reg <= st_rd_reg;
      end
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        logic [PW-1:0] age;
        logic [QB-1:0] place;
        age = queue_pos[slot] - cm_head;
        place = QB'(slot) - hd;
        if ((push && (tail_ptr[QB-1:0] == QB'(slot))) || (head_ready && (hd == QB'(slot)))) begin
          queue_dropped[slot] <= 1'b0;
        end else if (fl_start && ({1'b0, place} < (tail_ptr - head_ptr)) && (age >= flush_age)) begin
          queue_dropped[slot] <= 1'b1;
        end
      end
      st_full <= ((tail_ptr + (QB+1)'(push) - head_ptr - (QB+1)'(head_ready)) == (QB+1)'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_line[tail_ptr[QB-1:0]] <= p7_line;
      queue_iid[tail_ptr[QB-1:0]] <= p7_iid;
      queue_entry[tail_ptr[QB-1:0]] <= sb_tail;
      queue_pos[tail_ptr[QB-1:0]] <= cm_tail;
      queue_be[tail_ptr[QB-1:0]] <= p7_be;
      queue_lanes[tail_ptr[QB-1:0]] <= p7_acc;
      queue_reg[tail_ptr[QB-1:0]] <= p7_reg;
      queue_byte[tail_ptr[QB-1:0]] <= p7_byte;
      queue_word[tail_ptr[QB-1:0]] <= p7_word;
      queue_size[tail_ptr[QB-1:0]] <= p7_size;
      queue_addr1[tail_ptr[QB-1:0]] <= p7_addr1;
    end
    if (finish_request) begin
      queue_reads[rq] <= rq_dropped ? {1'b0, rq_issued} : (rq_issued ? 2'd2 : reads);
      queue_from_prev[rq] <= rq_issued | from_prev;
    end
  end

  // Register-file rows, loaded on each response
  logic [511:0] row_prev;
  logic [511:0] row_cur;
  logic         row_clk;

  vmu_icg u_row_icg (
    .clk         (clk),
    .enable      (st_rd_resp),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_prev <= row_cur;
    row_cur <= vrf_rd_resp_data;
  end

  // Line from two rows: line byte j is byte j - off of the later row, or
  // byte j - off + 64 of the earlier one below the offset. The two rows are
  // merged by source byte first, so one rotation by off bytes serves both.
  logic [5:0]        line_off;
  logic [511:0]      low_row;
  logic [63:0]       from_low;
  logic [511:0]      merged;
  logic [6:0][511:0] turn_stage;
  logic [511:0]      line_data;

  assign line_off = queue_byte[hd][0];
  assign low_row = queue_from_prev[hd] ? row_prev : row_cur;
  assign from_low = ~((64'd1 << (7'd64 - {1'b0, line_off})) - 64'd1);

  for (genvar position = 0; position < 64; position++) begin : g_merge
    assign merged[8*position +: 8] = from_low[position] ? low_row[8*position +: 8] : row_cur[8*position +: 8];
  end

  assign turn_stage[0] = merged;

  for (genvar stage = 0; stage < 6; stage++) begin : g_turn
    localparam int BYTES = 1 << stage;
    assign turn_stage[stage+1] = line_off[stage] ? {turn_stage[stage][511-8*BYTES:0], turn_stage[stage][511:512-8*BYTES]} : turn_stage[stage];
  end

  assign line_data = turn_stage[6];

  // Word pair from one or two rows
  logic [1:0][63:0] pair_word;
  logic [1:0][7:0]  pair_be;
  logic [7:0]       size_be;

  always_comb begin
    case (queue_size[hd])
      2'd0: size_be = 8'h01;
      2'd1: size_be = 8'h03;
      2'd2: size_be = 8'h0f;
      default: size_be = 8'hff;
    endcase
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [511:0] source;
    logic [63:0]  word;
    logic [2:0]   turn;
    logic [127:0] word_twice;

    assign source = ((lane == 0) && queue_from_prev[hd]) ? row_prev : row_cur;
    assign word = source[{queue_byte[hd][lane][5:3], 6'd0} +: 64];
    assign turn = queue_byte[hd][lane][2:0] - queue_word[hd][lane];
    assign word_twice = {word, word};
    assign pair_word[lane] = word_twice[{1'b0, turn, 3'd0} +: 64];
    assign pair_be[lane] = queue_lanes[hd][lane] ? (size_be << queue_word[hd][lane]) : 8'h00;
  end

  // Store buffer write
  assign sb_wr_en = head_write;
  assign sb_wr_idx = queue_entry[hd];
  assign sb_wr_line = queue_line[hd];
  assign sb_wr_data = queue_line[hd] ? line_data : {384'd0, pair_word[1], pair_word[0]};
  assign sb_wr_be = queue_line[hd] ? queue_be[hd] : {48'd0, pair_be[1], pair_be[0]};
  assign sb_wr_addr1 = queue_addr1[hd];

  // Progress towards commit
  assign st_pend_valid = (head_ptr != tail_ptr);
  assign st_pend_pos = queue_pos[hd];
  assign st_idle = ~|queue_dropped;

endmodule
