// Store buffer

module vmu_sb (
  input  logic                 clk,
  input  logic                 rst_n,

  // allocation at P7
  input  logic                 p7_fire,
  input  logic                 p7_store,
  input  logic                 p7_line,
  input  logic [1:0]           p7_acc,
  input  logic [39:3]          p7_addr0,
  output logic [6:0]           sb_tail,
  output logic [6:0]           sb_committed,
  input  logic [3:0]           cm_sb_commit,

  // data from the store aligner
  input  logic                 sb_wr_en,
  input  logic [5:0]           sb_wr_idx,
  input  logic                 sb_wr_line,
  input  logic [511:0]         sb_wr_data,
  input  logic [63:0]          sb_wr_be,
  input  logic [39:3]          sb_wr_addr1,

  // drain
  input  logic                 drain_go,
  input  logic                 drain_take,
  output logic                 sb_drain_cand,
  output logic                 sb_drain_valid,
  output logic                 sb_drain_kind,
  output logic [39:0]          sb_drain_addr0,
  output logic [39:0]          sb_drain_addr1,
  output logic [511:0]         sb_drain_data,
  output logic [63:0]          sb_drain_be,
  output logic [5:0]           sb_drain_idx,
  output logic                 sb_send_valid,
  output logic [6:0]           sb_send_idx,
  output logic [6:0]           sb_send_ptr,

  // write responses and error log
  input  logic                 dc_resp_valid,
  input  logic [7:0]           dc_resp_tag,
  input  logic [1:0]           dc_resp_err,
  output logic                 sterr_valid,
  output logic [39:0]          sterr_addr,
  output logic [6:0]           sb_release,
  output logic                 sb_drained,

  // flush
  input  logic                 fl_start,
  input  logic [6:0]           fl_sb
);

  // Entry address part
  logic [63:0]        entry_pair;
  logic [63:0][39:3]  entry_addr0;
  logic [63:0][1:0]   entry_err;

  // Pointers with wrap bit, in order free, answer, send, committed, tail
  logic [6:0] tail_ptr;
  logic [6:0] committed_ptr;
  logic [6:0] send_ptr;
  logic [6:0] answer_ptr;
  logic [6:0] free_ptr;

  assign sb_tail = tail_ptr;
  assign sb_committed = committed_ptr;
  assign sb_send_ptr = send_ptr;

  // Allocation
  logic allocate;

  assign allocate = p7_fire & p7_store & (|p7_acc);

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_pair[tail_ptr[5:0]] <= ~p7_line;
      entry_addr0[tail_ptr[5:0]] <= p7_line ? {p7_addr0[39:6], 3'd0} : p7_addr0;
    end
  end

  // Error log sequence
  typedef enum logic [1:0] {
    LOG_IDLE,
    LOG_WAIT,
    LOG_READ,
    LOG_OUT
  } log_state_t;

  log_state_t log_state;
  logic       free_answered;
  logic       free_error;

  assign free_answered = (free_ptr != answer_ptr);
  assign free_error = |entry_err[free_ptr[5:0]];

  // Offer a drain for the next cycle when an entry below the committed
  // pointer lies beyond the one being read now. An error log needs the
  // address read port, so it holds drains off.
  logic [6:0] send_next;

  assign send_next = send_ptr + {6'd0, drain_go};
  assign sb_drain_cand = (send_next != committed_ptr) & (log_state == LOG_IDLE) & ~(free_answered & free_error);

  // Address read port, shared by drains and the error log
  logic [5:0]  read_idx;
  logic        read_pair;
  logic [39:3] read_addr0;

  assign read_idx = drain_go ? send_ptr[5:0] : free_ptr[5:0];
  assign read_pair = entry_pair[read_idx];
  assign read_addr0 = entry_addr0[read_idx];
  assign sb_send_valid = drain_go;
  assign sb_send_idx = send_ptr;

  // Eight data macros and one byte-enable macro
  logic [7:0]        macro_wr_en;
  logic [7:0][63:0]  macro_wr_data;
  logic [7:0][63:0]  macro_rd_data;
  logic [63:0]       be_rd_data;
  logic              macro_rd_en;
  logic [5:0]        macro_rd_addr;

  assign macro_rd_en = drain_go | (log_state == LOG_READ);
  assign macro_rd_addr = read_idx;

  for (genvar macro = 0; macro < 8; macro++) begin : g_data
    // A word pair keeps its second word address in macro 2
    if (macro == 2) begin : g_addr1
      assign macro_wr_data[macro] = sb_wr_line ? sb_wr_data[64*macro +: 64] : {27'd0, sb_wr_addr1};
    end else begin : g_plain
      assign macro_wr_data[macro] = sb_wr_data[64*macro +: 64];
    end
    assign macro_wr_en[macro] = sb_wr_en & (sb_wr_line | (macro < 3));

    vmu_ram_64x64 u_data (
      .clk     (clk),
      .rd_en   (macro_rd_en),
      .rd_addr (macro_rd_addr),
      .rd_data (macro_rd_data[macro]),
      .wr_en   (macro_wr_en[macro]),
      .wr_addr (sb_wr_idx),
      .wr_data (macro_wr_data[macro]),
      .wr_mask (64'hffff_ffff_ffff_ffff)
    );
  end

  vmu_ram_64x64 u_be (
    .clk     (clk),
    .rd_en   (macro_rd_en),
    .rd_addr (macro_rd_addr),
    .rd_data (be_rd_data),
    .wr_en   (sb_wr_en),
    .wr_addr (sb_wr_idx),
    .wr_data (sb_wr_be),
    .wr_mask (64'hffff_ffff_ffff_ffff)
  );

  // Drain request from the cycle after the read until it is taken; the
  // macro outputs hold its data
  logic        drain_pair;
  logic [39:3] drain_addr0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_drain_valid <= 1'b0;
      drain_pair <= 1'b0;
      drain_addr0 <= '0;
      sb_drain_idx <= '0;
    end else begin
      sb_drain_valid <= drain_go | (sb_drain_valid & ~drain_take);
      if (drain_go) begin
        drain_pair <= read_pair;
        drain_addr0 <= read_addr0;
        sb_drain_idx <= send_ptr[5:0];
      end
    end
  end

  assign sb_drain_kind = drain_pair;
  assign sb_drain_addr0 = {drain_addr0, 3'd0};
  assign sb_drain_addr1 = drain_pair ? {macro_rd_data[2][36:0], 3'd0} : 40'd0;
  assign sb_drain_data = macro_rd_data;
  assign sb_drain_be = be_rd_data;

  // Write responses, registered
  logic       answer_valid;
  logic [1:0] answer_err;
  logic [6:0] answer_idx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_err <= '0;
      answer_idx <= '0;
    end else begin
      answer_valid <= dc_resp_valid & dc_resp_tag[7];
      answer_err <= dc_resp_err;
      answer_idx <= dc_resp_tag[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      entry_err[answer_ptr[5:0]] <= answer_err;
    end
  end

  // Free answered entries, logging failed ones
  logic        free_now;
  logic        log_second;
  logic [39:3] log_addr0;

  assign free_now = ((log_state == LOG_IDLE) & free_answered & ~free_error) | (log_state == LOG_OUT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_state <= LOG_IDLE;
      log_second <= 1'b0;
      log_addr0 <= '0;
      sterr_valid <= 1'b0;
      sterr_addr <= '0;
    end else begin
      sterr_valid <= 1'b0;
      case (log_state)
        LOG_IDLE: begin
          if (free_answered && free_error) begin
            log_state <= LOG_WAIT;
          end
        end
        // Wait until no drain waits at the macro outputs
        LOG_WAIT: begin
          if (!drain_go && (!sb_drain_valid || drain_take)) begin
            log_state <= LOG_READ;
          end
        end
        LOG_READ: begin
          log_state <= LOG_OUT;
          log_second <= read_pair & ~entry_err[free_ptr[5:0]][0];
          log_addr0 <= read_addr0;
        end
        default: begin
          log_state <= LOG_IDLE;
          sterr_valid <= 1'b1;
          sterr_addr <= log_second ? {macro_rd_data[2][36:0], 3'd0} : {log_addr0, 3'd0};
        end
      endcase
    end
  end

  // Pointer update
  logic [6:0] trunc_count;

  assign trunc_count = tail_ptr - fl_sb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ptr <= '0;
      committed_ptr <= '0;
      send_ptr <= '0;
      answer_ptr <= '0;
      free_ptr <= '0;
      sb_release <= '0;
    end else begin
      if (fl_start) begin
        tail_ptr <= fl_sb;
      end else if (allocate) begin
        tail_ptr <= tail_ptr + 7'd1;
      end
      committed_ptr <= committed_ptr + {3'd0, cm_sb_commit};
      if (drain_go) begin
        send_ptr <= send_ptr + 7'd1;
      end
      if (answer_valid) begin
        answer_ptr <= answer_ptr + 7'd1;
      end
      if (free_now) begin
        free_ptr <= free_ptr + 7'd1;
      end
      sb_release <= (fl_start ? trunc_count : 7'd0) + {6'd0, free_now};
    end
  end

  // Drained flag, from the pointers as they stand after this edge. A
  // retirement in this cycle only forces it low, so the retire count is
  // never added into the compare and the commit path stays short.
  logic [6:0] answer_next;

  assign answer_next = answer_ptr + {6'd0, answer_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_drained <= 1'b0;
    end else begin
      sb_drained <= (answer_next == committed_ptr) & (cm_sb_commit == 4'd0);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_go && (log_state == LOG_READ)));
      assert (!(drain_go && sb_drain_valid && !drain_take));
      assert (!((log_state == LOG_READ) && sb_drain_valid));
      assert (!(allocate && fl_start));
      assert (!drain_go || (send_ptr != committed_ptr));
      assert (!answer_valid || (answer_idx == {1'b0, answer_ptr[5:0]}));
      assert (!answer_valid || (answer_ptr != send_ptr));
    end
  end

`ifndef SYNTHESIS
  // Mark the entries that hold their data
  logic [63:0] entry_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_written <= '0;
    end else begin
      if (allocate) begin
        entry_written[tail_ptr[5:0]] <= 1'b0;
      end
      if (sb_wr_en) begin
        entry_written[sb_wr_idx] <= 1'b1;
      end
    end
  end

  // Check that an entry retires only with its data and byte enables, that
  // a flush never discards a retired entry, and that the pointers keep order
  logic [6:0] answered_span;
  logic [6:0] sent_span;
  logic [6:0] committed_span;
  logic [6:0] held_span;

  assign answered_span = answer_ptr - free_ptr;
  assign sent_span = send_ptr - free_ptr;
  assign committed_span = committed_ptr - free_ptr;
  assign held_span = tail_ptr - free_ptr;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 8; k++) begin
        assert ((4'(k) >= cm_sb_commit) || entry_written[committed_ptr[5:0] + 6'(k)])
          else $error("store buffer entry %0d retired before its data was written", committed_ptr[5:0] + 6'(k));
      end
      assert (!fl_start || ((tail_ptr - fl_sb) <= (tail_ptr - committed_ptr)))
        else $error("flush discards a retired store buffer entry");
      assert ((answered_span <= sent_span) && (sent_span <= committed_span) && (committed_span <= held_span) && (held_span <= 7'd64))
        else $error("store buffer pointers out of order");
    end
  end
`endif

endmodule
