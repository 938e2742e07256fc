// Address generation and page check pipeline

module vmu_agu #(
  parameter int COMMIT_ELEMS = 256
) (
  input  logic             clk,
  input  logic             rst_n,

  // issue queue head
  input  logic             queue_valid,
  output logic             queue_pop,
  input  logic [4:0]       queue_iid,
  input  logic             queue_store,
  input  logic [1:0]       queue_mode,
  input  logic             queue_masked,
  input  logic [1:0]       queue_eew,
  input  logic [1:0]       queue_ieew,
  input  logic [2:0]       queue_nf,
  input  logic [1:0]       queue_emul,
  input  logic [4:0]       queue_vd,
  input  logic [4:0]       queue_vs2,
  input  logic [63:0]      queue_base,
  input  logic [63:0]      queue_stride,
  input  logic [9:0]       queue_vl,
  input  logic [9:0]       queue_vstart,
  input  logic             queue_user,

  // flush
  input  logic             flush_valid,
  input  logic [4:0]       flush_iid,
  input  logic [4:0]       flush_end,

  // instruction start and credits
  output logic             start_valid,
  output logic [4:0]       start_iid,
  output logic [6:0]       start_rows,
  output logic [9:0]       start_vstart,
  output logic [9:0]       start_vl,
  output logic             start_masked,
  output logic [1:0]       start_eew,
  output logic [1:0]       start_emul,
  input  logic [9:0]       commit_release,
  input  logic [6:0]       sb_release,
  input  logic [6:0]       ldb_release,

  // mask register
  output logic             mask_rd_valid,
  input  logic             mask_rd_ready,
  input  logic             mask_rd_resp,
  output logic             mask_cancel,
  input  logic [511:0]     vrf_rd_resp_data,
  output logic [511:0]     mask_v0,

  // index rows
  output logic             index_start,
  output logic [4:0]       index_vs2,
  output logic [1:0]       index_ieew,
  output logic [9:0]       index_vl,
  output logic [9:0]       index_elem,
  output logic             index_want,
  output logic             index_busy,
  input  logic             index_hit,
  input  logic [63:0]      index_value0,
  input  logic [63:0]      index_value1,

  // micro-TLB, P2 to P4
  output logic             advance_front,
  output logic [1:0]       p2_need,
  output logic [1:0][26:0] p2_vpn,
  output logic [1:0]       p3_need,
  output logic [1:0][26:0] p3_vpn,
  output logic [1:0]       p4_need,
  output logic [1:0][26:0] p4_vpn,
  input  logic             tlb_hold,
  input  logic [1:0][27:0] tlb_ppn,
  input  logic [1:0][2:0]  tlb_perm,
  input  logic [1:0]       tlb_cacheable,
  input  logic [1:0]       tlb_fault,

  // PMP, P5 and P6
  output logic             advance_back,
  output logic [1:0][27:0] pmp_ppn,
  output logic             pmp_store,
  input  logic [1:0]       pmp_deny,

  // P6 record, for the load ordering check
  output logic [1:0]       p6_valid,
  output logic             p6_store,
  output logic [1:0][39:6] p6_pa,

  // P7 access record
  output logic [1:0]       p7_valid,
  output logic [4:0]       p7_iid,
  output logic             p7_store,
  output logic             p7_line,
  output logic             p7_last,
  output logic [1:0]       p7_noacc,
  output logic [1:0]       p7_fault,
  output logic [1:0][39:0] p7_pa,
  output logic [1:0][38:0] p7_va,
  output logic [1:0]       p7_size,
  output logic [1:0][9:0]  p7_elem,
  output logic [2:0]       p7_field,
  output logic [3:0]       p7_line_idx,
  output logic [63:0]      p7_be,
  output logic [1:0][4:0]  p7_reg,
  output logic [1:0][5:0]  p7_byte,
  output logic [1:0][2:0]  p7_word,
  output logic [39:3]      p7_addr1,
  input  logic             p7_stall,

  // faults to the instruction table: at P1 with the full address, at P7 for all
  output logic             early_fault_valid,
  output logic [4:0]       early_fault_iid,
  output logic [9:0]       early_fault_elem,
  output logic [2:0]       early_fault_field,
  output logic [4:0]       early_fault_cause,
  output logic [63:0]      early_fault_tval,
  output logic             fault_valid,
  output logic [4:0]       fault_iid,
  output logic [9:0]       fault_elem,
  output logic [2:0]       fault_field,
  output logic [4:0]       fault_cause,
  output logic [63:0]      fault_tval
);

  localparam int CREDIT_BITS = 10;

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_MASK,
    GEN_PRIME,
    GEN_RUN
  } gen_state_t;

  // fields shared by both lanes of a step
  typedef struct packed {
    logic [4:0]  iid;
    logic        store;
    logic        user;
    logic        line;
    logic        last;
    logic        sb_credit;
    logic        misaligned_base;
    logic [1:0]  size;
    logic [2:0]  field;
    logic [5:0]  field_offset;
    logic [3:0]  line_idx;
  } step_t;

  // P1 lane: address still as two addends
  typedef struct packed {
    logic [63:0] va_a;
    logic [63:0] va_b;
    logic [9:0]  elem;
    logic [4:0]  dest_reg;
    logic [5:0]  dest_byte;
    logic        noacc;
  } gen_lane_t;

  // P2 to P7 lane. A line leaves lane 1 empty, so lane 1 of a line carries
  // the line's byte enables in its page and address fields {ppn[24:0], va}.
  typedef struct packed {
    logic [38:0] va;
    logic [9:0]  elem;
    logic [4:0]  dest_reg;
    logic [5:0]  dest_byte;
    logic        noacc;
    logic        misaligned;
    logic        page_fault;
    logic        access_fault;
    logic [27:0] ppn;
  } lane_t;

  localparam logic [4:0] CAUSE_LOAD_MISALIGNED  = 5'd4;
  localparam logic [4:0] CAUSE_LOAD_ACCESS      = 5'd5;
  localparam logic [4:0] CAUSE_STORE_MISALIGNED = 5'd6;
  localparam logic [4:0] CAUSE_STORE_ACCESS     = 5'd7;
  localparam logic [4:0] CAUSE_LOAD_PAGE        = 5'd13;
  localparam logic [4:0] CAUSE_STORE_PAGE       = 5'd15;

  // generator state
  gen_state_t          state_q;
  logic [4:0]          iid_q;
  logic                store_q;
  logic [1:0]          mode_q;
  logic                masked_q;
  logic [1:0]          eew_q;
  logic [2:0]          nf_q;
  logic [1:0]          emul_q;
  logic [4:0]          vd_q;
  logic [9:0]          vl_q;
  logic [9:0]          vstart_q;
  logic                user_q;
  logic [63:0]         base_q;
  logic [63:0]         stride_q;
  logic                line_mode_q;
  logic [5:0]          offset_q;
  logic                misaligned_base_q;
  logic [12:0]         low_byte_q;
  logic [12:0]         high_byte_q;
  logic [3:0]          line_index_q;
  logic [3:0]          line_last_q;
  logic                empty_q;
  logic [8:0]          pair_q;
  logic [9:0]          segment_q;
  logic [2:0]          field_q;
  logic [63:0]         addr_a_q;
  logic [63:0]         addr_b_q;
  logic [511:0]        mask_q;
  logic [63:0]         previous_row_q;
  logic                mask_requested_q;
  logic                mask_taken;

  // credits
  logic [CREDIT_BITS-1:0] commit_credits_q;
  logic [6:0]          sb_credits_q;
  logic [6:0]          row_credits_q;

  // pipeline
  logic [1:0]          valid_q [1:7];
  step_t               step_q [1:7];
  gen_lane_t [1:0]     p1_lane_q;
  lane_t [1:0]         lane_q [2:7];
  logic                seen_valid_q;
  logic [4:0]          seen_iid_q;

  // instruction start
  logic                capture_ok;
  logic                capture;
  logic [6:0]          capture_rows;
  logic [12:0]         capture_low;
  logic [12:0]         capture_high;
  logic                capture_empty;
  logic [3:0]          capture_line;
  logic [3:0]          capture_line_last;
  logic                capture_line_mode;

  // step
  logic                segmented;
  logic                indexed;
  logic [3:0]          mask_row;
  logic [3:0]          word_select;
  logic [63:0]         mask_word;
  logic [63:0]         row_mask;
  logic [63:0]         line_mask;
  logic [13:0]         low_rel;
  logic [13:0]         high_rel;
  logic [6:0]          low_clamp;
  logic [6:0]          high_clamp;
  logic [63:0]         byte_range;
  logic [9:0]          elem0;
  logic [9:0]          elem1;
  logic                mask_bit0;
  logic                mask_bit1;
  logic                active0;
  logic                active1;
  logic                step_last;
  logic                segment_last;
  logic                step_index;
  logic [1:0]          step_lanes;
  logic                step_sb;
  logic                step_ok;
  logic                advance_gen;
  logic                emit;
  step_t               step_gen;
  gen_lane_t [1:0]     lane_gen;
  logic [63:0]         index_segment;
  logic [63:0]         segment_step;
  logic [63:0]         stride2;
  logic [11:0]         byte0;
  logic [11:0]         byte1;

  // P1
  logic [1:0][63:0]    p1_sum;
  logic [63:0]         start_pattern;
  logic [63:0]         start_bytes;
  logic                line_has;
  logic [5:0]          line_first;
  logic [9:0]          line_elem;
  logic [1:0][63:0]    p1_address;
  logic [1:0]          p1_fault;
  logic                early_misaligned;
  lane_t [1:0]         p2_lane_next;

  // P4 to P7
  lane_t [1:0]         p5_lane_next;
  lane_t [1:0]         p7_lane_next;
  logic [1:0]          p6_need;
  logic [1:0]          after_fault;
  logic [1:0]          p6_fault;
  logic [1:0]          p7_lane_fault;
  logic [1:0][4:0]     p7_cause;
  logic [1:0]          squash_lanes_s [1:7];
  logic [7:1]          squash;
  logic [3:0]          squash_lanes;
  logic [2:0]          squash_sb;
  logic                p7_taken;
  logic                p7_sb_entry;
  logic                sb_return;

  // Membership of an iid in the flush range
  function automatic logic in_flush(input logic [4:0] iid, input logic [4:0] first, input logic [4:0] last);
    return (iid - first) < (last - first);
  endfunction

  // Lanes that still need a translation
  function automatic logic [1:0] lane_need(input logic [1:0] valid, input lane_t [1:0] lanes);
    logic [1:0] need;
    for (int lane = 0; lane < 2; lane++) begin
      need[lane] = valid[lane] & ~lanes[lane].noacc & ~lanes[lane].misaligned & ~lanes[lane].page_fault & ~lanes[lane].access_fault;
    end
    return need;
  endfunction

  // Instruction start

  // Size up the head instruction
  always_comb begin
    capture_line_mode = (queue_mode == 2'd0) & (queue_nf == 3'd0);
    capture_rows = queue_store ? 7'd0 : 7'({4'd0, queue_nf} + 7'd1) << queue_emul;
    capture_low = 13'({3'd0, queue_vstart} << queue_eew) + {7'd0, queue_base[5:0]};
    capture_high = 13'({3'd0, queue_vl} << queue_eew) + {7'd0, queue_base[5:0]};
    capture_empty = queue_vl <= queue_vstart;
    capture_line = capture_empty ? 4'd0 : capture_low[9:6];
    capture_line_last = capture_empty ? 4'd0 : 4'((capture_high - 13'd1) >> 6);
    capture_ok = queue_valid & ~flush_valid & (row_credits_q >= capture_rows);
  end

  // Take the head when idle or on the last step of the current instruction
  always_comb begin
    capture = capture_ok & ((state_q == GEN_IDLE) | (advance_gen & step_last));
    queue_pop = capture;
    index_start = capture & queue_mode[1];
    index_vs2 = queue_vs2;
    index_ieew = queue_ieew;
    index_vl = queue_vl;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_iid <= '0;
      start_rows <= '0;
    end else begin
      start_valid <= capture;
      start_iid <= queue_iid;
      start_rows <= capture_rows;
    end
  end

  // Step generation

  // Select the mask bits of the current row or element pair
  always_comb begin
    segmented = nf_q != 3'd0;
    indexed = mode_q[1];
    elem0 = segmented ? segment_q : {pair_q, 1'b0};
    elem1 = {pair_q, 1'b1};
    mask_row = (state_q == GEN_PRIME) ? line_index_q - 4'd1 : line_index_q;
    word_select = line_mode_q ? (mask_row >> eew_q) : {1'b0, elem0[8:6]};
    mask_word = word_select[3] ? 64'd0 : mask_q[64*word_select[2:0] +: 64];
    for (int b = 0; b < 64; b++) begin
      case (eew_q)
        2'd0: row_mask[b] = mask_word[b];
        2'd1: row_mask[b] = mask_word[32*mask_row[0] + b/2];
        2'd2: row_mask[b] = mask_word[16*mask_row[1:0] + b/4];
        default: row_mask[b] = mask_word[8*mask_row[2:0] + b/8];
      endcase
    end
    if ((state_q == GEN_PRIME) & (line_index_q == 4'd0)) begin
      row_mask = '0;
    end
    mask_bit0 = ~masked_q | mask_word[elem0[5:0]];
    mask_bit1 = ~masked_q | mask_word[elem1[5:0]];
  end

  // Active bytes of the current line
  always_comb begin
    line_mask = masked_q ? 64'(({row_mask, previous_row_q} << offset_q) >> 64) : {64{1'b1}};
    low_rel = {1'b0, low_byte_q} - {4'd0, line_index_q, 6'd0};
    high_rel = {1'b0, high_byte_q} - {4'd0, line_index_q, 6'd0};
    low_clamp = low_rel[13] ? 7'd0 : ((low_rel > 14'd64) ? 7'd64 : low_rel[6:0]);
    high_clamp = high_rel[13] ? 7'd0 : ((high_rel > 14'd64) ? 7'd64 : high_rel[6:0]);
    for (int b = 0; b < 64; b++) begin
      byte_range[b] = (7'(b) >= low_clamp) & (7'(b) < high_clamp);
    end
  end

  // Decide what this step sends
  always_comb begin
    active0 = (elem0 >= vstart_q) & (elem0 < vl_q) & mask_bit0;
    active1 = ~segmented & (elem1 >= vstart_q) & (elem1 < vl_q) & mask_bit1;
    segment_last = ({1'b0, segment_q} + 11'd1) >= {1'b0, vl_q};
    step_index = 1'b0;
    if (line_mode_q) begin
      step_last = empty_q | (line_index_q == line_last_q);
      step_lanes = 2'b01;
      step_sb = store_q;
    end else if (segmented) begin
      step_last = segment_last & (~active0 | (field_q == nf_q));
      step_lanes = {1'b0, active0 | step_last};
      step_sb = store_q & active0;
      step_index = indexed & active0;
    end else begin
      step_last = ({pair_q, 1'b0} + 10'd2) >= vl_q;
      step_lanes = {active0 & active1, active0 | active1 | step_last};
      step_sb = store_q & (active0 | active1);
      step_index = indexed & (active0 | active1);
    end
    step_ok = (~step_index | index_hit) & (commit_credits_q >= CREDIT_BITS'(2)) & (~step_sb | (sb_credits_q != 7'd0));
    advance_gen = (state_q == GEN_RUN) & advance_front & ~flush_valid & step_ok;
    emit = advance_gen & (|step_lanes);
    index_elem = elem0;
    index_want = (state_q == GEN_RUN) & step_index;
    index_busy = (state_q != GEN_IDLE) & indexed;
  end

  // Build the step record
  always_comb begin
    stride2 = {stride_q[62:0], 1'b0};
    segment_step = (mode_q == 2'd1) ? stride_q : 64'({4'd0, nf_q} + 7'd1) << eew_q;
    index_segment = segment_q[0] ? index_value1 : index_value0;
    byte0 = 12'({2'd0, elem0} << eew_q);
    byte1 = 12'({2'd0, elem1} << eew_q);

    step_gen.iid = iid_q;
    step_gen.store = store_q;
    step_gen.user = user_q;
    step_gen.line = line_mode_q;
    step_gen.last = step_last;
    step_gen.sb_credit = step_sb;
    step_gen.misaligned_base = misaligned_base_q;
    step_gen.size = eew_q;
    step_gen.field = field_q;
    step_gen.field_offset = 6'({3'd0, field_q} << eew_q);
    step_gen.line_idx = line_index_q;

    lane_gen[0].elem = elem0;
    lane_gen[0].dest_reg = vd_q + 5'({2'd0, field_q} << emul_q) + 5'(byte0 >> 6);
    lane_gen[0].dest_byte = byte0[5:0];
    lane_gen[0].noacc = ~active0;
    lane_gen[1].elem = elem1;
    lane_gen[1].dest_reg = vd_q + 5'(byte1 >> 6);
    lane_gen[1].dest_byte = byte1[5:0];
    lane_gen[1].noacc = ~active1;
    lane_gen[1].va_a = addr_b_q;
    lane_gen[1].va_b = 64'd0;

    if (line_mode_q) begin
      lane_gen[1].va_a = line_mask & byte_range;
      lane_gen[0].va_a = addr_a_q;
      lane_gen[0].va_b = 64'd0;
      lane_gen[0].dest_reg = vd_q + {1'b0, line_index_q};
      lane_gen[0].dest_byte = offset_q;
      lane_gen[0].noacc = 1'b0;
      step_gen.field_offset = 6'd0;
    end else if (indexed) begin
      lane_gen[0].va_a = base_q;
      lane_gen[0].va_b = segmented ? index_segment : index_value0;
      lane_gen[1].va_a = base_q;
      lane_gen[1].va_b = index_value1;
    end else begin
      lane_gen[0].va_a = addr_a_q;
      lane_gen[0].va_b = 64'd0;
    end

    // Move a lone odd element onto lane 0
    if (!line_mode_q & ~segmented & ~active0 & active1) begin
      lane_gen[0] = lane_gen[1];
    end
  end

  // A flush of the current instruction cancels its read of v0, whose
  // response the index unit then drops
  assign mask_cancel = flush_valid & (state_q != GEN_IDLE) & in_flush(iid_q, flush_iid, flush_end);

  // Generator state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= GEN_IDLE;
      mask_requested_q <= 1'b0;
      iid_q <= '0;
    end else begin
      if (mask_rd_valid & mask_rd_ready) begin
        mask_requested_q <= 1'b1;
      end

      if (mask_cancel) begin
        state_q <= GEN_IDLE;
        mask_requested_q <= 1'b0;
      end else begin
        if (capture) begin
          state_q <= queue_masked ? GEN_MASK : GEN_RUN;
          iid_q <= queue_iid;
        end else if (state_q == GEN_RUN) begin
          if (advance_gen & step_last) begin
            state_q <= GEN_IDLE;
          end
        end else if (state_q == GEN_MASK) begin
          if (mask_taken) begin
            state_q <= line_mode_q ? GEN_PRIME : GEN_RUN;
            mask_requested_q <= 1'b0;
          end
        end else if (state_q == GEN_PRIME) begin
          state_q <= GEN_RUN;
        end
      end
    end
  end

  assign mask_rd_valid = (state_q == GEN_MASK) & ~mask_requested_q;

  assign mask_taken = (state_q == GEN_MASK) & mask_rd_resp;

  // Mask register
  always_ff @(posedge clk) begin
    if (mask_taken) begin
      mask_q <= vrf_rd_resp_data;
    end
  end

  // Share v0 with the load buffer. The sequencer keeps v0 unchanged while
  // an instruction that reads it is in flight, so this copy holds for every
  // masked load until its rows are sent.
  assign mask_v0 = mask_q;

  // Descriptor of the instruction that starts, for the load buffer
  assign start_vstart = vstart_q;
  assign start_vl = vl_q;
  assign start_masked = masked_q;
  assign start_eew = eew_q;
  assign start_emul = emul_q;

  // Instruction fields and stepping
  always_ff @(posedge clk) begin
    if (capture) begin
      store_q <= queue_store;
      mode_q <= queue_mode;
      masked_q <= queue_masked;
      eew_q <= queue_eew;
      nf_q <= queue_nf;
      emul_q <= queue_emul;
      vd_q <= queue_vd;
      vl_q <= queue_vl;
      vstart_q <= queue_vstart;
      user_q <= queue_user;
      base_q <= queue_base;
      stride_q <= queue_stride;
      line_mode_q <= capture_line_mode;
      offset_q <= queue_base[5:0];
      misaligned_base_q <= (queue_base[2:0] & 3'((4'd1 << queue_eew) - 4'd1)) != 3'd0;
      low_byte_q <= capture_low;
      high_byte_q <= capture_high;
      line_index_q <= capture_line;
      line_last_q <= capture_line_last;
      empty_q <= capture_empty;
      pair_q <= '0;
      segment_q <= '0;
      field_q <= '0;
      addr_a_q <= {queue_base[63:6], 6'd0} + {54'd0, capture_line, 6'd0};
      addr_b_q <= queue_base + queue_stride;
      previous_row_q <= '0;
      if (!capture_line_mode) begin
        addr_a_q <= queue_base;
      end
    end else if (state_q == GEN_PRIME) begin
      previous_row_q <= row_mask;
    end else if (advance_gen) begin
      if (line_mode_q) begin
        line_index_q <= line_index_q + 4'd1;
        addr_a_q <= addr_a_q + 64'd64;
        previous_row_q <= row_mask;
      end else if (segmented) begin
        if (active0 & (field_q != nf_q)) begin
          field_q <= field_q + 3'd1;
        end else begin
          field_q <= 3'd0;
          segment_q <= segment_q + 10'd1;
          if (!indexed) begin
            addr_a_q <= addr_a_q + segment_step;
          end
        end
      end else begin
        pair_q <= pair_q + 9'd1;
        addr_a_q <= addr_a_q + stride2;
        addr_b_q <= addr_b_q + stride2;
      end
    end
  end

  // P1: add up the address, find a line's first element, check alignment
  always_comb begin
    p1_sum[0] = p1_lane_q[0].va_a + p1_lane_q[0].va_b + {58'd0, step_q[1].field_offset};
    p1_sum[1] = p1_lane_q[1].va_a + p1_lane_q[1].va_b;

    for (int b = 0; b < 64; b++) begin
      start_pattern[b] = (3'(6'(b) - p1_lane_q[0].dest_byte) & 3'((4'd1 << step_q[1].size) - 4'd1)) == 3'd0;
    end
    start_bytes = p1_lane_q[1].va_a & start_pattern;
    line_has = |start_bytes;
    line_first = '0;
    for (int b = 63; b >= 0; b--) begin
      if (start_bytes[b]) begin
        line_first = 6'(b);
      end
    end
    line_elem = 10'(({1'b0, step_q[1].line_idx, 6'd0} + {5'd0, line_first} - {5'd0, p1_lane_q[0].dest_byte}) >> step_q[1].size);

    if (step_q[1].line) begin
      p1_address[0] = {p1_sum[0][63:6], line_first};
    end else begin
      p1_address[0] = p1_sum[0];
    end
    p1_address[1] = p1_sum[1];

    for (int lane = 0; lane < 2; lane++) begin
      p2_lane_next[lane].va = p1_address[lane][38:0];
      p2_lane_next[lane].elem = p1_lane_q[lane].elem;
      p2_lane_next[lane].dest_reg = p1_lane_q[lane].dest_reg;
      p2_lane_next[lane].dest_byte = p1_lane_q[lane].dest_byte;
      p2_lane_next[lane].noacc = p1_lane_q[lane].noacc;
      p2_lane_next[lane].ppn = '0;
      p2_lane_next[lane].access_fault = 1'b0;
    end
    if (step_q[1].line) begin
      p2_lane_next[0].elem = line_elem;
      p2_lane_next[0].noacc = ~line_has;
      p2_lane_next[1].ppn = 28'(p1_address[1][63:39]);
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (step_q[1].line) begin
        p2_lane_next[lane].misaligned = step_q[1].misaligned_base & ~p2_lane_next[lane].noacc;
      end else begin
        p2_lane_next[lane].misaligned = ~p2_lane_next[lane].noacc & ((p1_sum[lane][2:0] & 3'((4'd1 << step_q[1].size) - 4'd1)) != 3'd0);
      end
      p2_lane_next[lane].page_fault = ~p2_lane_next[lane].noacc & ~((&p1_sum[lane][63:38]) | ~(|p1_sum[lane][63:38]));
      p1_fault[lane] = valid_q[1][lane] & (p2_lane_next[lane].misaligned | p2_lane_next[lane].page_fault);
    end
  end

  // Report a fault found at P1 with its full address, which later stages do
  // not carry. The report is registered, because the fault record compares
  // it further, and it still lands long before its element can retire.
  always_comb begin
    if (p1_fault[0]) begin
      early_misaligned = p2_lane_next[0].misaligned;
    end else begin
      early_misaligned = p2_lane_next[1].misaligned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_fault_valid <= 1'b0;
    end else begin
      early_fault_valid <= advance_front & ~squash[1] & (|p1_fault);
    end
  end

  always_ff @(posedge clk) begin
    early_fault_iid <= step_q[1].iid;
    early_fault_field <= p1_fault[0] ? step_q[1].field : 3'd0;
    if (p1_fault[0]) begin
      early_fault_elem <= p2_lane_next[0].elem;
      early_fault_tval <= p1_address[0];
    end else begin
      early_fault_elem <= p2_lane_next[1].elem;
      early_fault_tval <= p1_address[1];
    end
    if (early_misaligned) begin
      early_fault_cause <= step_q[1].store ? CAUSE_STORE_MISALIGNED : CAUSE_LOAD_MISALIGNED;
    end else begin
      early_fault_cause <= step_q[1].store ? CAUSE_STORE_PAGE : CAUSE_LOAD_PAGE;
    end
  end

  // P2 to P4: translation lookups
  always_comb begin
    advance_back = ~p7_stall;
    advance_front = advance_back & ~tlb_hold;
    p2_need = lane_need(valid_q[2], lane_q[2]);
    p3_need = lane_need(valid_q[3], lane_q[3]);
    p4_need = lane_need(valid_q[4], lane_q[4]);
    for (int lane = 0; lane < 2; lane++) begin
      p2_vpn[lane] = lane_q[2][lane].va[38:12];
      p3_vpn[lane] = lane_q[3][lane].va[38:12];
      p4_vpn[lane] = lane_q[4][lane].va[38:12];
    end
  end

  // P4: permissions, user bit and cacheability of the entry
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      p5_lane_next[lane] = lane_q[4][lane];
      if (p4_need[lane]) begin
        p5_lane_next[lane].ppn = tlb_ppn[lane];
        if (tlb_fault[lane]) begin
          p5_lane_next[lane].page_fault = 1'b1;
        end else begin
          p5_lane_next[lane].page_fault = (tlb_perm[lane][2] != step_q[4].user) | (step_q[4].store ? ~tlb_perm[lane][1] : ~tlb_perm[lane][0]);
          p5_lane_next[lane].access_fault = ~tlb_cacheable[lane];
        end
      end
    end
  end

  // P5 and P6: protection, fault priority, records after a fault
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      pmp_ppn[lane] = lane_q[5][lane].ppn;
    end
    pmp_store = step_q[6].store;
    p6_store = step_q[6].store;
    for (int lane = 0; lane < 2; lane++) begin
      p6_valid[lane] = valid_q[6][lane] & ~squash[6] & ~lane_q[6][lane].noacc;
      p6_pa[lane] = {lane_q[6][lane].ppn, lane_q[6][lane].va[11:6]};
    end
    p6_need = lane_need(valid_q[6], lane_q[6]);
    for (int lane = 0; lane < 2; lane++) begin
      p7_lane_next[lane] = lane_q[6][lane];
      if (p6_need[lane] & pmp_deny[lane]) begin
        p7_lane_next[lane].access_fault = 1'b1;
      end
    end
    after_fault[0] = seen_valid_q & (seen_iid_q == step_q[6].iid);
    p6_fault[0] = valid_q[6][0] & ~p7_lane_next[0].noacc & (p7_lane_next[0].misaligned | p7_lane_next[0].page_fault | p7_lane_next[0].access_fault);
    after_fault[1] = after_fault[0] | p6_fault[0];
    p6_fault[1] = valid_q[6][1] & ~after_fault[1] & ~p7_lane_next[1].noacc & (p7_lane_next[1].misaligned | p7_lane_next[1].page_fault | p7_lane_next[1].access_fault);
    p6_fault[0] = p6_fault[0] & ~after_fault[0];
    for (int lane = 0; lane < 2; lane++) begin
      if (after_fault[lane]) begin
        p7_lane_next[lane].noacc = 1'b1;
        p7_lane_next[lane].misaligned = 1'b0;
        p7_lane_next[lane].page_fault = 1'b0;
        p7_lane_next[lane].access_fault = 1'b0;
      end
    end
  end

  // P7: record to the back end
  always_comb begin
    for (int s = 1; s <= 7; s++) begin
      squash[s] = flush_valid & in_flush(step_q[s].iid, flush_iid, flush_end);
      squash_lanes_s[s] = squash[s] ? valid_q[s] : 2'b00;
    end
    squash_lanes = '0;
    squash_sb = '0;
    for (int s = 1; s <= 7; s++) begin
      squash_lanes = squash_lanes + {3'd0, squash_lanes_s[s][0]} + {3'd0, squash_lanes_s[s][1]};
      squash_sb = squash_sb + {2'd0, (|squash_lanes_s[s]) & step_q[s].sb_credit};
    end

    p7_iid = step_q[7].iid;
    p7_store = step_q[7].store;
    p7_line = step_q[7].line;
    p7_last = step_q[7].last;
    p7_size = step_q[7].size;
    p7_field = step_q[7].field;
    p7_line_idx = step_q[7].line_idx;
    p7_be = {lane_q[7][1].ppn[24:0], lane_q[7][1].va};
    for (int lane = 0; lane < 2; lane++) begin
      p7_valid[lane] = valid_q[7][lane] & ~squash[7];
      p7_noacc[lane] = lane_q[7][lane].noacc;
      p7_lane_fault[lane] = ~lane_q[7][lane].noacc & (lane_q[7][lane].misaligned | lane_q[7][lane].page_fault | lane_q[7][lane].access_fault);
      p7_fault[lane] = p7_lane_fault[lane];
      if (lane_q[7][lane].misaligned) begin
        p7_cause[lane] = step_q[7].store ? CAUSE_STORE_MISALIGNED : CAUSE_LOAD_MISALIGNED;
      end else if (lane_q[7][lane].page_fault) begin
        p7_cause[lane] = step_q[7].store ? CAUSE_STORE_PAGE : CAUSE_LOAD_PAGE;
      end else begin
        p7_cause[lane] = step_q[7].store ? CAUSE_STORE_ACCESS : CAUSE_LOAD_ACCESS;
      end
      p7_pa[lane] = {lane_q[7][lane].ppn, lane_q[7][lane].va[11:0]};
      p7_va[lane] = lane_q[7][lane].va;
      p7_elem[lane] = lane_q[7][lane].elem;
      p7_reg[lane] = lane_q[7][lane].dest_reg;
      p7_byte[lane] = lane_q[7][lane].dest_byte;
      p7_word[lane] = lane_q[7][lane].va[2:0];
    end
    p7_addr1 = {lane_q[7][1].ppn, lane_q[7][1].va[11:3]};
  end

  // Return an unused store buffer credit and report the lowest fault when P7 is taken
  always_comb begin
    p7_taken = advance_back & (|p7_valid);
    p7_sb_entry = step_q[7].store & (|(p7_valid & ~p7_noacc & ~p7_lane_fault));
    sb_return = p7_taken & step_q[7].sb_credit & ~p7_sb_entry;

    fault_valid = p7_taken & (|(p7_valid & p7_lane_fault));
    fault_iid = step_q[7].iid;
    fault_field = step_q[7].field;
    if (p7_valid[0] & p7_lane_fault[0]) begin
      fault_elem = lane_q[7][0].elem;
      fault_cause = p7_cause[0];
      fault_tval = {{25{lane_q[7][0].va[38]}}, lane_q[7][0].va};
    end else begin
      fault_elem = lane_q[7][1].elem;
      fault_cause = p7_cause[1];
      fault_tval = {{25{lane_q[7][1].va[38]}}, lane_q[7][1].va};
    end
  end

  // Pipeline registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 7; s++) begin
        valid_q[s] <= 2'b00;
      end
      seen_valid_q <= 1'b0;
      seen_iid_q <= '0;
    end else begin
      // P7 and P6
      if (advance_back) begin
        valid_q[7] <= valid_q[6] & ~squash_lanes_s[6];
        valid_q[6] <= valid_q[5] & ~squash_lanes_s[5];
      end else begin
        valid_q[7] <= valid_q[7] & ~squash_lanes_s[7];
        valid_q[6] <= valid_q[6] & ~squash_lanes_s[6];
      end

      // P5 takes a bubble while P4 waits
      if (advance_front) begin
        valid_q[5] <= valid_q[4] & ~squash_lanes_s[4];
      end else if (advance_back) begin
        valid_q[5] <= 2'b00;
      end else begin
        valid_q[5] <= valid_q[5] & ~squash_lanes_s[5];
      end

      // P1 to P4
      if (advance_front) begin
        valid_q[4] <= valid_q[3] & ~squash_lanes_s[3];
        valid_q[3] <= valid_q[2] & ~squash_lanes_s[2];
        valid_q[2] <= valid_q[1] & ~squash_lanes_s[1];
        valid_q[1] <= emit ? step_lanes : 2'b00;
      end else begin
        for (int s = 1; s <= 4; s++) begin
          valid_q[s] <= valid_q[s] & ~squash_lanes_s[s];
        end
      end

      // first fault seen at P7
      if (flush_valid & in_flush(seen_iid_q, flush_iid, flush_end)) begin
        seen_valid_q <= 1'b0;
      end else if (advance_back & ~squash[6] & (|p6_fault)) begin
        seen_valid_q <= 1'b1;
        seen_iid_q <= step_q[6].iid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_back) begin
      step_q[7] <= step_q[6];
      lane_q[7] <= p7_lane_next;
      step_q[6] <= step_q[5];
      lane_q[6] <= lane_q[5];
    end
    if (advance_front) begin
      step_q[5] <= step_q[4];
      lane_q[5] <= p5_lane_next;
      step_q[4] <= step_q[3];
      lane_q[4] <= lane_q[3];
      step_q[3] <= step_q[2];
      lane_q[3] <= lane_q[2];
      step_q[2] <= step_q[1];
      lane_q[2] <= p2_lane_next;
      step_q[1] <= step_gen;
      p1_lane_q <= lane_gen;
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_credits_q <= CREDIT_BITS'(COMMIT_ELEMS);
      sb_credits_q <= 7'd64;
      row_credits_q <= 7'd64;
    end else begin
      commit_credits_q <= commit_credits_q + commit_release + CREDIT_BITS'(squash_lanes) - (emit ? CREDIT_BITS'({1'b0, step_lanes[0]} + {1'b0, step_lanes[1]}) : CREDIT_BITS'(0));
      sb_credits_q <= sb_credits_q + sb_release + {4'd0, squash_sb} + {6'd0, sb_return} - {6'd0, emit & step_sb};
      row_credits_q <= row_credits_q + ldb_release - (capture ? capture_rows : 7'd0);
    end
  end

endmodule
