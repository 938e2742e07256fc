// Cache request port

module vmu_dc_req #(
  parameter int COMMIT_ELEMS = 256,
  parameter int SIDE_DEPTH = 16,
  parameter int CREDITS = 16,
  localparam int PW = $clog2(COMMIT_ELEMS) + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // P7 access record
  input  logic [1:0]           p7_valid,
  input  logic [4:0]           p7_iid,
  input  logic                 p7_store,
  input  logic                 p7_line,
  input  logic                 p7_last,
  input  logic [1:0]           p7_noacc,
  input  logic [1:0]           p7_fault,
  input  logic [1:0][39:0]     p7_pa,
  input  logic [1:0][38:0]     p7_va,
  input  logic [1:0]           p7_size,
  input  logic [1:0][9:0]      p7_elem,
  input  logic [2:0]           p7_field,
  input  logic [3:0]           p7_line_idx,
  input  logic [63:0]          p7_be,
  input  logic [1:0][4:0]      p7_reg,
  input  logic [1:0][5:0]      p7_byte,
  output logic                 p7_stall,
  output logic                 p7_fire,
  output logic [1:0]           p7_acc,

  // back-end state
  input  logic                 ord_block,
  input  logic                 st_full,
  input  logic                 flush_valid,
  input  logic                 fl_busy,
  input  logic                 fl_start,
  input  logic [PW-1:0]        fl_pos,
  input  logic [PW-1:0]        cm_head,
  input  logic [PW-1:0]        cm_tail,
  input  logic [31:0][5:0]     ldb_base,
  input  logic [31:0][4:0]     desc_vd,

  // side FIFO head, to the load aligner
  output logic                 side_valid,
  output logic                 side_resp,
  output logic                 side_line,
  output logic                 side_last,
  output logic [4:0]           side_iid,
  output logic [1:0]           side_lanes,
  output logic [PW-1:0]        side_pos,
  output logic [5:0]           side_off,
  output logic [3:0]           side_idx,
  output logic [63:0]          side_be,
  output logic [1:0][5:0]      side_row,
  output logic [1:0][5:0]      side_byte,
  output logic [1:0][2:0]      side_word,
  output logic [1:0]           side_size,
  output logic [1:0][9:0]      side_elem,
  output logic [2:0]           side_field,
  output logic [1:0][38:0]     side_va,
  input  logic                 side_pop,
  input  logic                 ld_idle,

  // store drain
  output logic                 drain_go,
  output logic                 drain_take,
  input  logic                 sb_drain_cand,
  input  logic                 sb_drain_valid,
  input  logic                 sb_drain_kind,
  input  logic [39:0]          sb_drain_addr0,
  input  logic [39:0]          sb_drain_addr1,
  input  logic [511:0]         sb_drain_data,
  input  logic [63:0]          sb_drain_be,
  input  logic [5:0]           sb_drain_idx,

  // data cache request
  output logic                 dc_req_valid,
  output logic                 dc_req_kind,
  output logic                 dc_req_write,
  output logic [39:0]          dc_req_addr0,
  output logic [39:0]          dc_req_addr1,
  output logic [511:0]         dc_req_data,
  output logic [63:0]          dc_req_be,
  output logic [7:0]           dc_req_tag,
  input  logic                 dc_credit
);

  localparam int SIDE_BITS = $clog2(SIDE_DEPTH);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Side FIFO entry
  typedef struct packed {
    logic            resp;
    logic            line;
    logic            last;
    logic [4:0]      iid;
    logic [1:0]      lanes;
    logic [PW-1:0]   pos;
    logic [5:0]      off;
    logic [3:0]      idx;
    logic [63:0]     be;
    logic [1:0][5:0] row;
    logic [1:0][5:0] byte_pos;
    logic [1:0][2:0] word;
    logic [1:0]      size;
    logic [1:0][9:0] elem;
    logic [2:0]      field;
    logic [1:0][38:0] va;
  } side_entry_t;

  // Lane decode
  logic       any_lane;
  logic       is_load;
  logic       is_store;
  logic       load_read;
  logic [5:0] offset;
  logic       offset_zero;
  logic [63:0] low_mask;
  logic       low_active;
  logic       high_active;

  assign any_lane = |p7_valid;
  assign is_load = any_lane & ~p7_store;
  assign is_store = any_lane & p7_store;
  assign p7_acc[0] = p7_valid[0] & ~p7_noacc[0] & ~p7_fault[0];
  assign p7_acc[1] = p7_valid[1] & ~p7_noacc[1] & ~p7_fault[1] & ~p7_fault[0] & ~p7_line;
  assign load_read = is_load & (|p7_acc);
  assign offset = p7_byte[0];
  assign offset_zero = (offset == 6'd0);
  assign low_mask = (64'd1 << offset) - 64'd1;
  assign low_active = |(p7_be & low_mask);
  assign high_active = |(p7_be & ~low_mask);

  // A line whose high part stays in the aligner's carry may need a row
  // write of its own later, so track whether the last pushed event left one.
  logic          carry_possible;
  logic [PW-1:0] last_push_pos;
  logic          flush_event;
  logic          push;
  logic          extra_cycle;
  logic          hold;

  assign flush_event = is_load & p7_line & ~p7_acc[0] & carry_possible;
  assign push = load_read | flush_event;
  assign extra_cycle = flush_event | (load_read & p7_line & ~offset_zero & p7_last & high_active & (low_active | carry_possible));

  // Side FIFO state
  side_entry_t                 side_mem [SIDE_DEPTH];
  logic [SIDE_BITS-1:0]        side_wr_ptr;
  logic [SIDE_BITS-1:0]        side_rd_ptr;
  logic [SIDE_BITS:0]          side_count;
  logic                        side_full;

  assign side_full = (side_count == (SIDE_BITS+1)'(SIDE_DEPTH));
  assign side_valid = (side_count != '0);

  // A load at P7 is decided from flops only, because the stall enables the
  // whole front pipe. Loads go first at the port. A drain whose data waits
  // at the macro outputs is sent in a cycle without a load, unless the next
  // drain read is already under way, which forces it out. A load that meets
  // a forced drain waits in a one-entry skid instead of stalling P7. New
  // drain reads start while no load wants the port, while a load waits for
  // a store, or after a drain has waited for 32 cycles.
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   credit_one;
  logic                   credit_two;
  logic                   credit_return;
  logic                   skid_valid;
  logic                   drain_forced;
  logic                   drain_hungry;
  logic [4:0]             drain_wait;
  logic                   port_for_load;
  logic                   load_ok;
  logic                   load_fire;
  logic                   send_skid;
  logic                   send_direct;
  logic                   send_load;
  logic                   drain_start;
  logic                   go_next;

  assign drain_forced = sb_drain_valid & drain_go;
  assign port_for_load = ~drain_forced & ~drain_hungry & credit_one;
  assign load_ok = ~ord_block & ~hold & ~side_full & ~flush_valid & ~fl_busy & (~skid_valid | port_for_load);
  assign load_fire = load_read & load_ok;
  assign send_skid = skid_valid & port_for_load;
  assign send_direct = load_fire & port_for_load & ~skid_valid;
  assign send_load = send_skid | send_direct;
  assign drain_take = sb_drain_valid & ~send_load;
  assign drain_start = ~(load_read | skid_valid) | ord_block | drain_hungry;
  assign go_next = sb_drain_cand & drain_start & (credit_two | (credit_one & ~send_load));

  // Stall towards the front
  logic load_blocked;
  logic store_blocked;

  assign load_blocked = is_load & push & (hold | side_full | (load_read & ~load_ok));
  assign store_blocked = is_store & (|p7_acc) & st_full;
  assign p7_stall = any_lane & (flush_valid | fl_busy | load_blocked | store_blocked);
  assign p7_fire = any_lane & ~p7_stall;

  // Credit counter
  logic [CREDIT_BITS-1:0] credit_next;

  assign credit_next = credit_count - CREDIT_BITS'(send_load) - CREDIT_BITS'(go_next) + CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit_count <= CREDIT_BITS'(CREDITS);
      credit_one <= 1'b1;
      credit_two <= (CREDITS >= 2);
      drain_wait <= '0;
      drain_hungry <= 1'b0;
      drain_go <= 1'b0;
    end else begin
      credit_return <= dc_credit;
      credit_count <= credit_next;
      credit_one <= (credit_next >= CREDIT_BITS'(1));
      credit_two <= (credit_next >= CREDIT_BITS'(2));
      if ((sb_drain_cand && !go_next) || (sb_drain_valid && !drain_take)) begin
        drain_wait <= (drain_wait == 5'd31) ? drain_wait : drain_wait + 5'd1;
      end else begin
        drain_wait <= '0;
      end
      drain_hungry <= (drain_wait == 5'd31);
      drain_go <= go_next;
    end
  end

  // Load buffer rows of the lanes
  logic [5:0]      iid_base;
  logic [4:0]      iid_vd;
  logic [1:0][5:0] lane_row;

  assign iid_base = ldb_base[p7_iid];
  assign iid_vd = desc_vd[p7_iid];

  for (genvar lane = 0; lane < 2; lane++) begin : g_row
    logic [4:0] reg_offset;
    assign reg_offset = p7_reg[lane] - iid_vd;
    assign lane_row[lane] = iid_base + {1'b0, reg_offset};
  end

  // Side FIFO push and pop
  side_entry_t push_entry;

  always_comb begin
    push_entry.resp = load_read;
    push_entry.line = p7_line;
    push_entry.last = p7_last;
    push_entry.iid = p7_iid;
    push_entry.lanes = p7_acc;
    push_entry.pos = cm_tail;
    push_entry.off = offset;
    push_entry.idx = p7_line_idx;
    push_entry.be = p7_be;
    push_entry.row = lane_row;
    push_entry.byte_pos = p7_byte;
    push_entry.word[0] = p7_pa[0][2:0];
    push_entry.word[1] = p7_pa[1][2:0];
    push_entry.size = p7_size;
    push_entry.elem = p7_elem;
    push_entry.field = p7_field;
    push_entry.va = p7_va;
  end

  logic do_push;
  logic do_pop;

  assign do_push = p7_fire & push;
  assign do_pop = side_pop & side_valid;

  always_ff @(posedge clk) begin
    if (do_push) begin
      side_mem[side_wr_ptr] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_wr_ptr <= '0;
      side_rd_ptr <= '0;
      side_count <= '0;
    end else begin
      if (do_push) begin
        side_wr_ptr <= side_wr_ptr + SIDE_BITS'(1);
      end
      if (do_pop) begin
        side_rd_ptr <= side_rd_ptr + SIDE_BITS'(1);
      end
      side_count <= side_count + (SIDE_BITS+1)'(do_push) - (SIDE_BITS+1)'(do_pop);
    end
  end

  // Side FIFO head
  side_entry_t head;

  assign head = side_mem[side_rd_ptr];
  assign side_resp = head.resp;
  assign side_line = head.line;
  assign side_last = head.last;
  assign side_iid = head.iid;
  assign side_lanes = head.lanes;
  assign side_pos = head.pos;
  assign side_off = head.off;
  assign side_idx = head.idx;
  assign side_be = head.be;
  assign side_row = head.row;
  assign side_byte = head.byte_pos;
  assign side_word = head.word;
  assign side_size = head.size;
  assign side_elem = head.elem;
  assign side_field = head.field;
  assign side_va = head.va;

  // Carry tracking and flush hold
  logic [PW-1:0] last_push_age;
  logic [PW-1:0] flush_age;
  logic          last_push_dropped;

  assign last_push_age = last_push_pos - cm_head;
  assign flush_age = fl_pos - cm_head;
  assign last_push_dropped = (last_push_age >= flush_age);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_possible <= 1'b0;
      last_push_pos <= '0;
      hold <= 1'b0;
    end else begin
      if (do_push) begin
        carry_possible <= p7_line & load_read & ~offset_zero & high_active & ~p7_last;
        last_push_pos <= cm_tail;
      end else if (fl_start & last_push_dropped) begin
        carry_possible <= 1'b0;
      end
      if (do_push & extra_cycle) begin
        hold <= 1'b1;
      end else if (ld_idle) begin
        hold <= 1'b0;
      end
    end
  end

  // Word pair enables
  logic [7:0]      size_mask;
  logic [1:0][7:0] word_be;

  always_comb begin
    case (p7_size)
      2'd0: size_mask = 8'h01;
      2'd1: size_mask = 8'h03;
      2'd2: size_mask = 8'h0f;
      default: size_mask = 8'hff;
    endcase
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_word_be
    assign word_be[lane] = p7_acc[lane] ? (size_mask << p7_pa[lane][2:0]) : 8'h00;
  end

  // Load request fields
  logic        load_kind;
  logic [39:0] load_addr0;
  logic [39:0] load_addr1;
  logic [63:0] load_be;
  logic [7:0]  load_tag;

  always_comb begin
    load_kind = ~p7_line;
    if (p7_line) begin
      load_addr0 = {p7_pa[0][39:6], 6'd0};
      load_addr1 = '0;
      load_be = p7_be;
      load_tag = {1'b0, p7_iid[2:0], p7_line_idx};
    end else begin
      load_addr0 = {p7_pa[0][39:3], 3'd0};
      load_addr1 = p7_acc[1] ? {p7_pa[1][39:3], 3'd0} : 40'd0;
      load_be = {48'd0, word_be[1], word_be[0]};
      load_tag = {1'b0, p7_iid[2:0], 4'd0};
    end
  end

  // Load skid
  logic        skid_kind;
  logic [39:0] skid_addr0;
  logic [39:0] skid_addr1;
  logic [63:0] skid_be;
  logic [7:0]  skid_tag;
  logic        to_skid;

  assign to_skid = load_fire & ~send_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= to_skid | (skid_valid & ~send_skid);
    end
  end

  always_ff @(posedge clk) begin
    if (to_skid) begin
      skid_kind <= load_kind;
      skid_addr0 <= load_addr0;
      skid_addr1 <= load_addr1;
      skid_be <= load_be;
      skid_tag <= load_tag;
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_req_valid <= 1'b0;
      dc_req_kind <= 1'b0;
      dc_req_write <= 1'b0;
      dc_req_addr0 <= '0;
      dc_req_addr1 <= '0;
      dc_req_be <= '0;
      dc_req_tag <= '0;
    end else begin
      dc_req_valid <= drain_take | send_load;
      if (drain_take) begin
        dc_req_kind <= sb_drain_kind;
        dc_req_write <= 1'b1;
        dc_req_addr0 <= sb_drain_addr0;
        dc_req_addr1 <= sb_drain_addr1;
        dc_req_be <= sb_drain_be;
        dc_req_tag <= {2'b10, sb_drain_idx};
      end else if (send_skid) begin
        dc_req_kind <= skid_kind;
        dc_req_write <= 1'b0;
        dc_req_addr0 <= skid_addr0;
        dc_req_addr1 <= skid_addr1;
        dc_req_be <= skid_be;
        dc_req_tag <= skid_tag;
      end else if (send_direct) begin
        dc_req_kind <= load_kind;
        dc_req_write <= 1'b0;
        dc_req_addr0 <= load_addr0;
        dc_req_addr1 <= load_addr1;
        dc_req_be <= load_be;
        dc_req_tag <= load_tag;
      end
    end
  end

  // Check that the skid never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(to_skid && skid_valid && !send_skid));
      assert (!(send_load && drain_take));
      assert (!(drain_forced && send_load));
    end
  end

`ifndef SYNTHESIS
  // Check that a word pair holds the lower-numbered element in its first word
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(p7_fire && !p7_line && (p7_acc == 2'b11)) || (p7_elem[0] < p7_elem[1]))
        else $error("word pair with element %0d in the first word and %0d in the second", p7_elem[0], p7_elem[1]);
    end
  end
`endif

  // Write data register, loaded by drains only
  logic data_clk;

  vmu_icg u_data_icg (
    .clk         (clk),
    .enable      (drain_take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dc_req_data <= sb_drain_data;
  end

endmodule
