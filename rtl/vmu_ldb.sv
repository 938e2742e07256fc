// Load buffer

module vmu_ldb #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // instruction start
  input  logic                 start_valid,
  input  logic [4:0]           start_iid,
  input  logic [6:0]           start_rows,
  input  logic [31:0][4:0]     desc_vd,
  input  logic [31:0]          desc_ff,
  input  logic [31:0][1:0]     desc_eew,
  input  logic [31:0][1:0]     desc_emul,
  input  logic [4:0]           oldest_iid,
  output logic [31:0][5:0]     ldb_base,
  output logic [6:0]           ldb_release,

  // row writes
  input  logic [7:0]           ldb_wr_en,
  input  logic [7:0][5:0]      ldb_wr_row,
  input  logic [511:0]         ldb_wr_data,
  input  logic [63:0]          ldb_wr_be,

  // faults, for the end of a trimmed instruction
  input  logic                 p7_fire,
  input  logic [4:0]           p7_iid,
  input  logic [1:0]           p7_valid,
  input  logic [1:0]           p7_fault,
  input  logic [1:0][9:0]      p7_elem,
  input  logic                 be_fault_valid,
  input  logic [4:0]           be_fault_iid,
  input  logic [9:0]           be_fault_elem,

  // instruction ends from commit
  input  logic [3:0]           cm_end_count,
  input  logic                 cm_end_fault,

  // flush
  input  logic                 flush_valid,
  input  logic [4:0]           flush_iid,
  input  logic [4:0]           flush_end,
  input  logic                 flush_done,
  output logic                 ldb_idle,
  output logic [4:0]           ldb_end_iid,

  // register file
  output logic                 vrf_wr_valid,
  input  logic                 vrf_wr_ready,
  output logic [4:0]           vrf_wr_reg,
  output logic [511:0]         vrf_wr_data,
  output logic [63:0]          vrf_wr_be,

  // instruction end
  output logic                 be_end_valid,
  input  logic                 be_end_ready,
  output logic [4:0]           be_end_iid,
  output logic                 be_end_fault
);

  localparam int QB = $clog2(QUEUE_DEPTH);

  // Instruction queue, in start order
  logic [QUEUE_DEPTH-1:0][4:0] queue_iid;
  logic [QUEUE_DEPTH-1:0][3:0] queue_rows;
  logic [QUEUE_DEPTH-1:0][6:0] queue_base;
  logic [QUEUE_DEPTH-1:0][4:0] queue_vd;
  logic [QUEUE_DEPTH-1:0]      queue_fault;

  // Queue pointers in order head, send, ended, tail, and rows with a wrap bit
  logic [QB:0] tail_ptr;
  logic [QB:0] ended_ptr;
  logic [QB:0] send_ptr;
  logic [QB:0] head_ptr;
  logic [6:0]  alloc_row;

  // Byte-written flags, one per row byte
  logic [63:0][63:0] row_flag;
  logic [63:0]       row_any;

  // Flush range [flush_iid, flush_end)
  logic [4:0] flush_span;

  assign flush_span = flush_end - flush_iid;

  // Rows of a starting instruction. One that starts inside a flush range
  // is discarded with it.
  logic        start_keep;
  logic [3:0]  start_count;
  logic [63:0] start_rows_hit;

  assign start_keep = start_valid & ~(flush_valid & ((start_iid - flush_iid) < flush_span));
  assign start_count = start_rows[3:0];

  for (genvar row = 0; row < 64; row++) begin : g_start_hit
    logic [5:0] distance;
    assign distance = 6'(row) - alloc_row[5:0];
    assign start_rows_hit[row] = start_keep & ({2'd0, distance} < {4'd0, start_count});
  end

  // Macros, one write row each
  logic [7:0][63:0] macro_rd_data;
  logic             macro_rd_en;
  logic [5:0]       macro_rd_addr;

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    logic [63:0] bit_mask;

    for (genvar b = 0; b < 8; b++) begin : g_mask
      assign bit_mask[8*b +: 8] = {8{ldb_wr_be[8*macro + b]}};
    end

    vmu_ram_64x64 u_ram (
      .clk     (clk),
      .rd_en   (macro_rd_en),
      .rd_addr (macro_rd_addr),
      .rd_data (macro_rd_data[macro]),
      .wr_en   (ldb_wr_en[macro]),
      .wr_addr (ldb_wr_row[macro]),
      .wr_data (ldb_wr_data[64*macro +: 64]),
      .wr_mask (bit_mask)
    );
  end

  // Flags: set by writes, cleared when the row is allocated
  for (genvar row = 0; row < 64; row++) begin : g_flag
    logic [63:0] set_bits;

    for (genvar macro = 0; macro < 8; macro++) begin : g_set
      logic hit;
      assign hit = ldb_wr_en[macro] & (ldb_wr_row[macro] == 6'(row));
      assign set_bits[8*macro +: 8] = {8{hit}} & ldb_wr_be[8*macro +: 8];
    end

    // Flags need no reset: a row is cleared when it is allocated, before
    // anything reads it.
    always_ff @(posedge clk) begin
      row_flag[row] <= {64{~start_rows_hit[row]}} & (row_flag[row] | set_bits);
      row_any[row] <= ~start_rows_hit[row] & (row_any[row] | (|set_bits));
    end
  end

  // Queue and pipeline state
  logic [6:0] release_now;
  logic [6:0] held_rows;
  logic       end_taken;
  logic [QB-1:0] hq;

  assign hq = head_ptr[QB-1:0];
  assign end_taken = be_end_valid & be_end_ready;

  // Lowest fault of the oldest faulting instruction
  logic       fault_valid;
  logic [4:0] fault_iid;
  logic [9:0] fault_elem;
  logic       p7_fault_any;
  logic [9:0] p7_fault_elem;

  assign p7_fault_any = p7_fire & (|(p7_valid & p7_fault));
  assign p7_fault_elem = (p7_valid[0] & p7_fault[0]) ? p7_elem[0] : p7_elem[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_valid <= 1'b0;
      fault_iid <= '0;
      fault_elem <= '0;
    end else begin
      logic       next_valid;
      logic [4:0] next_iid;
      logic [9:0] next_elem;
      next_valid = fault_valid;
      next_iid = fault_iid;
      next_elem = fault_elem;
      if (p7_fault_any && (!next_valid || ((p7_iid - oldest_iid) < (next_iid - oldest_iid)) || ((p7_iid == next_iid) && (p7_fault_elem < next_elem)))) begin
        next_valid = 1'b1;
        next_iid = p7_iid;
        next_elem = p7_fault_elem;
      end
      if (be_fault_valid && (!next_valid || ((be_fault_iid - oldest_iid) < (next_iid - oldest_iid)) || ((be_fault_iid == next_iid) && (be_fault_elem < next_elem)))) begin
        next_valid = 1'b1;
        next_iid = be_fault_iid;
        next_elem = be_fault_elem;
      end
      if (flush_valid && ((next_iid - flush_iid) < flush_span)) begin
        next_valid = 1'b0;
      end
      if (end_taken && (be_end_iid == next_iid)) begin
        next_valid = 1'b0;
      end
      fault_valid <= next_valid;
      fault_iid <= next_iid;
      fault_elem <= next_elem;
    end
  end

  // Row choice for the instruction being sent
  logic [QB-1:0] sq;
  logic          send_ready;
  logic [5:0]    send_base;
  logic [3:0]    send_rows;
  logic [2:0]    send_cursor;
  logic [127:0]  any_twice;
  logic [7:0]    any_window;
  logic [7:0]    candidate;
  logic          have_row;
  logic [2:0]    first_row;
  logic          more_rows;

  assign sq = send_ptr[QB-1:0];
  assign send_ready = (send_ptr != ended_ptr);
  assign send_base = queue_base[sq][5:0];
  assign send_rows = queue_rows[sq];
  assign any_twice = {row_any, row_any};
  assign any_window = any_twice[{1'b0, send_base} +: 8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      candidate[j] = any_window[j] & (4'(j) < send_rows) & (3'(j) >= send_cursor);
    end
    have_row = |candidate;
    first_row = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (candidate[j]) begin
        first_row = 3'(j);
      end
    end
    more_rows = |(candidate & ~(8'd1 << first_row));
  end

  // A trimmed segment load keeps no field of its end segment
  logic        send_iid_trim;
  logic [4:0]  send_iid;
  logic [12:0] trim_bytes;
  logic [2:0]  field_row;
  logic [1:0]  send_emul;

  assign send_iid = queue_iid[sq];
  assign send_emul = desc_emul[send_iid];
  assign send_iid_trim = queue_fault[sq] & desc_ff[send_iid] & fault_valid & (fault_iid == send_iid) & (fault_elem != 10'd0);
  assign trim_bytes = {3'd0, fault_elem} << desc_eew[send_iid];
  assign field_row = first_row & ((3'd1 << send_emul) - 3'd1);

  // Flush: keep the instructions older than flush_iid
  logic [QUEUE_DEPTH-1:0] keep;
  logic [QB:0]            keep_count;
  logic [QB:0]            new_tail;
  logic                   tail_cut;
  logic [6:0]             new_alloc_row;
  logic                   s1_dropped;
  logic                   out_iid_dropped;

  always_comb begin
    keep_count = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      logic [QB-1:0] offset;
      offset = QB'(slot) - hq;
      keep[slot] = ({1'b0, offset} < (tail_ptr - head_ptr)) & (((queue_iid[slot] - flush_iid) >= flush_span) | (end_taken & (QB'(slot) == hq)));
      keep_count = keep_count + (QB+1)'(keep[slot]);
    end
  end

  assign new_tail = head_ptr + keep_count;
  assign tail_cut = (new_tail != tail_ptr);
  assign new_alloc_row = tail_cut ? queue_base[new_tail[QB-1:0]] : alloc_row;

  // Send stages S0 (read), S1 (macro data) and O (port)
  logic        s1_valid;
  logic        s1_row;
  logic        s1_done;
  logic        s1_fault;
  logic        s1_trim;
  logic [13:0] s1_limit;
  logic [4:0]  s1_iid;
  logic [4:0]  s1_reg;
  logic [5:0]  s1_addr;
  logic [63:0] s1_flag;
  logic        s1_move;
  logic        out_row;
  logic        out_done;
  logic        out_fault;
  logic        out_dropped;
  logic [4:0]  out_iid;
  logic        out_retire;
  logic        end_free;
  logic        s0_issue;
  logic        out_drop_now;

  assign s1_dropped = (s1_iid - flush_iid) < flush_span;
  assign out_iid_dropped = (out_iid - flush_iid) < flush_span;

  assign end_free = ~be_end_valid | be_end_ready;
  assign out_drop_now = out_dropped | (flush_valid & out_iid_dropped);
  assign out_retire = (~out_row | vrf_wr_ready) & (~out_done | out_drop_now | end_free);
  assign s1_move = s1_valid & (~(out_row | out_done) | out_retire);
  assign s0_issue = send_ready & ~flush_valid & (~s1_valid | s1_move);
  assign macro_rd_en = s0_issue & have_row;
  assign macro_rd_addr = send_base + {3'd0, first_row};

  // Enables of the row in S1
  logic [63:0] s1_limit_mask;
  logic [63:0] s1_be;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      s1_limit_mask[position] = ~s1_trim | ($signed({7'd0, 7'(position)}) < $signed(s1_limit));
    end
  end

  // The flags are read in S1, off the row choice path. They no longer
  // change once the instruction has ended.
  assign s1_flag = row_flag[s1_addr];
  assign s1_be = s1_flag & s1_limit_mask;

  // Output data register, loaded only with a row
  logic load_row;
  logic out_clk;

  assign load_row = s1_move & s1_row & (|s1_be);

  vmu_icg u_out_icg (
    .clk         (clk),
    .enable      (load_row),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    vrf_wr_data <= macro_rd_data;
  end

  assign vrf_wr_valid = out_row;

  always_ff @(posedge clk) begin
    if (start_keep) begin
      queue_iid[tail_ptr[QB-1:0]] <= start_iid;
      queue_rows[tail_ptr[QB-1:0]] <= start_count;
      queue_base[tail_ptr[QB-1:0]] <= alloc_row;
      queue_vd[tail_ptr[QB-1:0]] <= desc_vd[start_iid];
      queue_fault[tail_ptr[QB-1:0]] <= 1'b0;
    end
    if (cm_end_fault) begin
      queue_fault[ended_ptr[QB-1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_keep) begin
      ldb_base[start_iid] <= alloc_row[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ptr <= '0;
      ended_ptr <= '0;
      send_ptr <= '0;
      head_ptr <= '0;
      alloc_row <= '0;
      send_cursor <= '0;
      s1_valid <= 1'b0;
      s1_row <= 1'b0;
      s1_done <= 1'b0;
      s1_fault <= 1'b0;
      s1_trim <= 1'b0;
      s1_limit <= '0;
      s1_iid <= '0;
      s1_reg <= '0;
      s1_addr <= '0;
      out_row <= 1'b0;
      out_done <= 1'b0;
      out_fault <= 1'b0;
      out_dropped <= 1'b0;
      out_iid <= '0;
      vrf_wr_reg <= '0;
      vrf_wr_be <= '0;
      be_end_valid <= 1'b0;
      be_end_iid <= '0;
      be_end_fault <= 1'b0;
      held_rows <= '0;
      ldb_release <= '0;
    end else begin
      // Start and end of instructions
      if (flush_valid && tail_cut) begin
        tail_ptr <= new_tail;
        alloc_row <= new_alloc_row;
      end else if (start_keep) begin
        tail_ptr <= tail_ptr + (QB+1)'(1);
        alloc_row <= alloc_row + {3'd0, start_count};
      end
      if (flush_valid && ((ended_ptr - head_ptr) > keep_count)) begin
        ended_ptr <= new_tail;
      end else begin
        ended_ptr <= ended_ptr + (QB+1)'(cm_end_count) + (QB+1)'(cm_end_fault);
      end

      // Issue one row or one end token a cycle
      if (flush_valid && ((send_ptr - head_ptr) > keep_count)) begin
        send_ptr <= new_tail;
        send_cursor <= '0;
      end else if (s0_issue) begin
        if (!have_row || !more_rows) begin
          send_ptr <= send_ptr + (QB+1)'(1);
          send_cursor <= '0;
        end else begin
          send_cursor <= first_row + 3'd1;
        end
      end

      // Hold the read row
      if (s0_issue) begin
        s1_valid <= 1'b1;
        s1_row <= have_row;
        s1_done <= ~have_row | ~more_rows;
        s1_fault <= queue_fault[sq];
        s1_trim <= send_iid_trim;
        s1_limit <= {1'b0, trim_bytes} - {5'd0, field_row, 6'd0};
        s1_iid <= send_iid;
        s1_reg <= queue_vd[sq] + {2'd0, first_row};
        s1_addr <= macro_rd_addr;
      end else if (s1_move || (flush_valid && s1_dropped)) begin
        s1_valid <= 1'b0;
      end

      // Drive a row, an end token or both
      if (s1_move) begin
        out_row <= load_row;
        out_done <= s1_done;
        out_fault <= s1_fault;
        out_dropped <= flush_valid & s1_dropped;
        out_iid <= s1_iid;
        vrf_wr_reg <= s1_reg;
        vrf_wr_be <= s1_be;
      end else if (out_retire) begin
        out_row <= 1'b0;
        out_done <= 1'b0;
      end
      if (flush_valid && out_iid_dropped && !s1_move) begin
        out_dropped <= 1'b1;
      end

      // Instruction end towards the sequencer interface
      if (out_retire && out_done && !out_drop_now) begin
        be_end_valid <= 1'b1;
        be_end_iid <= out_iid;
        be_end_fault <= out_fault;
      end else if (be_end_ready || (flush_valid && ((be_end_iid - flush_iid) < flush_span))) begin
        be_end_valid <= 1'b0;
      end

      // Release rows at the end, a faulting instruction's after its flush
      if (end_taken) begin
        head_ptr <= head_ptr + (QB+1)'(1);
      end
      if (end_taken && be_end_fault) begin
        held_rows <= held_rows + {3'd0, queue_rows[hq]};
      end else if (flush_done) begin
        held_rows <= '0;
      end
      ldb_release <= release_now;
    end
  end

  always_comb begin
    release_now = '0;
    if (end_taken && !be_end_fault) begin
      release_now = release_now + {3'd0, queue_rows[hq]};
    end
    if (flush_done) begin
      release_now = release_now + held_rows;
    end
    if (flush_valid && tail_cut) begin
      release_now = release_now + (alloc_row - new_alloc_row);
    end
  end

  assign ldb_idle = ~(out_row & out_dropped);
  assign ldb_end_iid = queue_iid[ended_ptr[QB-1:0]];

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!end_taken || (be_end_iid == queue_iid[hq]));
      assert (!start_valid || (start_rows <= 7'd8));
      assert (!(start_keep && flush_valid && tail_cut));
    end
  end

endmodule
