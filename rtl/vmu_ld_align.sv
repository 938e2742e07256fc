// Load aligner

module vmu_ld_align #(
  parameter int COMMIT_ELEMS = 256,
  localparam int PW = $clog2(COMMIT_ELEMS) + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // cache response
  input  logic                 dc_resp_valid,
  input  logic [7:0]           dc_resp_tag,
  input  logic [511:0]         dc_resp_data,
  input  logic [1:0]           dc_resp_err,

  // side FIFO head
  input  logic                 side_valid,
  input  logic                 side_resp,
  input  logic                 side_line,
  input  logic                 side_last,
  input  logic [4:0]           side_iid,
  input  logic [1:0]           side_lanes,
  input  logic [PW-1:0]        side_pos,
  input  logic [5:0]           side_off,
  input  logic [3:0]           side_idx,
  input  logic [63:0]          side_be,
  input  logic [1:0][5:0]      side_row,
  input  logic [1:0][5:0]      side_byte,
  input  logic [1:0][2:0]      side_word,
  input  logic [1:0]           side_size,
  input  logic [1:0][9:0]      side_elem,
  input  logic [2:0]           side_field,
  input  logic [1:0][38:0]     side_va,
  output logic                 side_pop,

  // load buffer write
  output logic [7:0]           ldb_wr_en,
  output logic [7:0][5:0]      ldb_wr_row,
  output logic [511:0]         ldb_wr_data,
  output logic [63:0]          ldb_wr_be,

  // progress and faults
  output logic                 ld_pend_valid,
  output logic [PW-1:0]        ld_pend_pos,
  output logic                 ld_fault_valid,
  output logic [PW-1:0]        ld_fault_pos,
  output logic                 be_fault_valid,
  output logic [4:0]           be_fault_iid,
  output logic [9:0]           be_fault_elem,
  output logic [2:0]           be_fault_field,
  output logic [38:0]          be_fault_va,
  output logic                 ld_idle,

  // flush
  input  logic                 fl_busy,
  input  logic                 fl_start,
  input  logic [PW-1:0]        fl_pos,
  input  logic [PW-1:0]        cm_head
);

  // Response register
  logic         resp_valid;
  logic [6:0]   resp_tag;
  logic [1:0]   resp_err;
  logic [511:0] resp_data;
  logic         resp_load;
  logic         resp_clk;

  assign resp_load = dc_resp_valid & ~dc_resp_tag[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_tag <= '0;
      resp_err <= '0;
    end else begin
      resp_valid <= resp_load;
      resp_tag <= dc_resp_tag[6:0];
      resp_err <= dc_resp_err;
    end
  end

  vmu_icg u_resp_icg (
    .clk         (clk),
    .enable      (resp_load),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_data <= dc_resp_data;
  end

  // Event register
  logic            event_valid;
  logic            event_resp;
  logic            event_line;
  logic            event_last;
  logic [4:0]      event_iid;
  logic [1:0]      event_lanes;
  logic [PW-1:0]   event_pos;
  logic [5:0]      event_off;
  logic [3:0]      event_idx;
  logic [63:0]     event_be;
  logic [1:0][5:0] event_row;
  logic [1:0][5:0] event_byte;
  logic [1:0][2:0] event_word;
  logic [1:0]      event_size;
  logic [1:0][9:0] event_elem;
  logic [2:0]      event_field;
  logic [1:0][38:0] event_va;
  logic            event_second;

  // Carry register
  logic            carry_valid;
  logic [511:0]    carry_data;
  logic [63:0]     carry_be;
  logic [5:0]      carry_row;
  logic [PW-1:0]   carry_pos;

  // Error suppression within an instruction
  logic            error_seen;
  logic [4:0]      error_iid;

  // Discard check during a flush
  logic [PW-1:0]   flush_age;
  logic [PW-1:0]   event_age;
  logic [PW-1:0]   carry_age;
  logic            event_dropped;
  logic            carry_dropped;

  assign flush_age = fl_pos - cm_head;
  assign event_age = event_pos - cm_head;
  assign carry_age = carry_pos - cm_head;
  assign event_dropped = fl_busy & (event_age >= flush_age);
  assign carry_dropped = carry_age >= flush_age;

  // Event readiness
  logic event_ready;
  logic suppressed;

  assign event_ready = event_valid & (event_second | ~event_resp | resp_valid);
  assign suppressed = event_dropped | (error_seen & (error_iid == event_iid));

  // Line rotation: byte p of the result is byte p + off of the line, in
  // six stages of a power-of-two byte rotation
  logic [6:0][511:0] rotate_stage;
  logic [6:0][63:0]  rotate_be_stage;
  logic [511:0]      rotated;
  logic [63:0]       rotated_be;
  logic [63:0]       lower_part;

  assign rotate_stage[0] = resp_data;
  assign rotate_be_stage[0] = event_be;

  for (genvar stage = 0; stage < 6; stage++) begin : g_rotate
    localparam int BYTES = 1 << stage;
    assign rotate_stage[stage+1] = event_off[stage] ? {rotate_stage[stage][8*BYTES-1:0], rotate_stage[stage][511:8*BYTES]} : rotate_stage[stage];
    assign rotate_be_stage[stage+1] = event_off[stage] ? {rotate_be_stage[stage][BYTES-1:0], rotate_be_stage[stage][63:BYTES]} : rotate_be_stage[stage];
  end

  assign rotated = rotate_stage[6];
  assign rotated_be = rotate_be_stage[6];

  // Bytes below 64 - off belong to the line's own row, the rest to the row
  // before it.
  assign lower_part = ~(64'hffff_ffff_ffff_ffff << (7'd64 - {1'b0, event_off}));

  logic line_error;
  logic low_active;
  logic high_active;
  logic offset_zero;

  assign line_error = event_resp & resp_err[0];
  assign low_active = |(rotated_be & ~lower_part);
  assign high_active = |(rotated_be & lower_part);
  assign offset_zero = (event_off == 6'd0);

  // Element extraction
  logic [1:0][63:0]  element_word;
  logic [1:0][511:0] element_row;
  logic [1:0][63:0]  element_be;
  logic [1:0]        lane_write;
  logic [1:0]        lane_error;

  assign lane_error[0] = event_lanes[0] & resp_err[0];
  assign lane_error[1] = event_lanes[1] & resp_err[1] & ~lane_error[0];
  assign lane_write[0] = event_lanes[0] & ~resp_err[0] & ~suppressed;
  assign lane_write[1] = event_lanes[1] & ~resp_err[1] & ~resp_err[0] & ~suppressed;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [63:0] word;
    logic [7:0]  size_be;

    assign word = resp_data[64*lane +: 64];
    assign element_word[lane] = word >> {event_word[lane], 3'd0};

    always_comb begin
      case (event_size)
        2'd0: size_be = 8'h01;
        2'd1: size_be = 8'h03;
        2'd2: size_be = 8'h0f;
        default: size_be = 8'hff;
      endcase
    end

    assign element_be[lane] = lane_write[lane] ? (64'(size_be) << event_byte[lane]) : 64'd0;

    // Repeat the element across the row, the enables pick its place
    for (genvar position = 0; position < 64; position++) begin : g_byte
      always_comb begin
        case (event_size)
          2'd0: element_row[lane][8*position +: 8] = element_word[lane][7:0];
          2'd1: element_row[lane][8*position +: 8] = element_word[lane][8*(position%2) +: 8];
          2'd2: element_row[lane][8*position +: 8] = element_word[lane][8*(position%4) +: 8];
          default: element_row[lane][8*position +: 8] = element_word[lane][8*(position%8) +: 8];
        endcase
      end
    end
  end

  // Action of this cycle
  logic         write_carry;
  logic         write_merge;
  logic         write_direct;
  logic         write_pair;
  logic         carry_load;
  logic         carry_clear;
  logic         event_done;
  logic         need_second;

  always_comb begin
    write_carry = 1'b0;
    write_merge = 1'b0;
    write_direct = 1'b0;
    write_pair = 1'b0;
    carry_load = 1'b0;
    carry_clear = 1'b0;
    need_second = 1'b0;
    if (event_ready) begin
      if (event_second) begin
        write_carry = 1'b1;
        carry_clear = 1'b1;
      end else if (!event_line) begin
        write_pair = 1'b1;
      end else if (!event_resp || line_error || suppressed) begin
        write_carry = carry_valid & ~suppressed;
        carry_clear = 1'b1;
      end else if (offset_zero) begin
        write_direct = 1'b1;
      end else if (carry_valid || low_active) begin
        write_merge = 1'b1;
        carry_clear = 1'b1;
        carry_load = high_active;
        need_second = high_active & event_last;
      end else if (event_last) begin
        write_direct = 1'b1;
      end else begin
        carry_load = 1'b1;
      end
    end
  end

  assign event_done = event_ready & ~need_second;

  // Row write port
  logic [511:0] write_data;
  logic [63:0]  write_be;
  logic [5:0]   line_row;

  assign line_row = write_carry ? carry_row : (write_merge ? (event_row[0] - 6'd1) : event_row[0]);

  always_comb begin
    write_data = rotated;
    write_be = 64'd0;
    if (write_carry) begin
      write_data = carry_data;
      write_be = carry_be;
    end else if (write_merge) begin
      for (int position = 0; position < 64; position++) begin
        if (lower_part[position]) begin
          write_data[8*position +: 8] = carry_data[8*position +: 8];
          write_be[position] = carry_valid & carry_be[position];
        end else begin
          write_be[position] = rotated_be[position];
        end
      end
    end else if (write_direct) begin
      write_be = offset_zero ? event_be : (rotated_be & lower_part);
    end else if (write_pair) begin
      for (int position = 0; position < 64; position++) begin
        if (element_be[1][position]) begin
          write_data[8*position +: 8] = element_row[1][8*position +: 8];
        end else begin
          write_data[8*position +: 8] = element_row[0][8*position +: 8];
        end
      end
      write_be = element_be[0] | element_be[1];
    end
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    logic lane1_here;

    assign lane1_here = |element_be[1][8*macro +: 8];
    assign ldb_wr_en[macro] = |write_be[8*macro +: 8];
    assign ldb_wr_row[macro] = (write_pair & lane1_here) ? event_row[1] : (write_pair ? event_row[0] : line_row);
  end

  assign ldb_wr_data = write_data;
  assign ldb_wr_be = write_be;

  // Carry data, loaded rarely
  logic carry_clk;

  vmu_icg u_carry_icg (
    .clk         (clk),
    .enable      (carry_load),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_data <= rotated;
  end

  // Carry and event state
  logic load_event;

  assign load_event = side_valid & (~event_valid | event_done);
  assign side_pop = load_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      carry_be <= '0;
      carry_row <= '0;
      carry_pos <= '0;
      event_valid <= 1'b0;
      event_second <= 1'b0;
    end else begin
      if (carry_load) begin
        carry_valid <= 1'b1;
        carry_be <= rotated_be & lower_part;
        carry_row <= event_row[0];
        carry_pos <= event_pos;
      end else if (carry_clear || (fl_start && carry_dropped)) begin
        carry_valid <= 1'b0;
      end
      if (load_event) begin
        event_valid <= 1'b1;
      end else if (event_done) begin
        event_valid <= 1'b0;
      end
      event_second <= need_second;
    end
  end

  always_ff @(posedge clk) begin
    if (load_event) begin
      event_resp <= side_resp;
      event_line <= side_line;
      event_last <= side_last;
      event_iid <= side_iid;
      event_lanes <= side_lanes;
      event_pos <= side_pos;
      event_off <= side_off;
      event_idx <= side_idx;
      event_be <= side_be;
      event_row <= side_row;
      event_byte <= side_byte;
      event_word <= side_word;
      event_size <= side_size;
      event_elem <= side_elem;
      event_field <= side_field;
      event_va <= side_va;
    end
  end

  // Cache errors become access faults
  logic       fault_now;
  logic       fault_lane;

  assign fault_now = event_ready & ~event_second & event_resp & ~suppressed & (line_error | (~event_line & (|lane_error)));
  assign fault_lane = ~event_line & ~lane_error[0];
  assign ld_fault_valid = fault_now;
  assign ld_fault_pos = event_pos + PW'(fault_lane);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      error_iid <= '0;
      be_fault_valid <= 1'b0;
      be_fault_iid <= '0;
      be_fault_elem <= '0;
      be_fault_field <= '0;
      be_fault_va <= '0;
    end else begin
      if (fault_now) begin
        error_seen <= 1'b1;
        error_iid <= event_iid;
      end else if (fl_start || (event_done && (event_iid != error_iid))) begin
        error_seen <= 1'b0;
      end
      be_fault_valid <= fault_now;
      if (fault_now) begin
        be_fault_iid <= event_iid;
        be_fault_elem <= event_elem[fault_lane];
        be_fault_field <= fault_lane ? 3'd0 : event_field;
        be_fault_va <= event_va[fault_lane];
      end
    end
  end

  // Oldest unfinished load entry
  always_comb begin
    ld_pend_valid = 1'b1;
    if (carry_valid) begin
      ld_pend_pos = carry_pos;
    end else if (event_valid) begin
      ld_pend_pos = event_pos;
    end else begin
      ld_pend_valid = side_valid;
      ld_pend_pos = side_pos;
    end
  end

  assign ld_idle = ~event_valid & ~side_valid;

  // Check that no response waits for its event
  always_ff @(posedge clk) begin
    if (rst_n && resp_valid) begin
      assert (event_valid && event_resp && !event_second);
      assert (resp_tag[6:4] == event_iid[2:0]);
      assert (!event_line || (resp_tag[3:0] == event_idx));
    end
  end

endmodule
