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
  input  logic [9:0]           start_vstart,
  input  logic [9:0]           start_vl,
  input  logic                 start_masked,
  input  logic [1:0]           start_eew,
  input  logic [1:0]           start_emul,
  input  logic [511:0]         mask_v0,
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

  // faults, for the end of a faulting instruction
  input  logic                 p7_fire,
  input  logic [4:0]           p7_iid,
  input  logic [1:0]           p7_valid,
  input  logic [1:0]           p7_fault,
  input  logic [1:0][9:0]      p7_elem,
  input  logic [2:0]           p7_field,
  input  logic                 be_fault_valid,
  input  logic [4:0]           be_fault_iid,
  input  logic [9:0]           be_fault_elem,
  input  logic [2:0]           be_fault_field,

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
  logic [QUEUE_DEPTH-1:0][7:0] queue_span;
  logic [QUEUE_DEPTH-1:0][5:0] queue_low;
  logic [QUEUE_DEPTH-1:0][5:0] queue_high;
  logic [QUEUE_DEPTH-1:0][1:0] queue_eew;
  logic [QUEUE_DEPTH-1:0][1:0] queue_emul;
  logic [QUEUE_DEPTH-1:0]      queue_masked;
  logic [QUEUE_DEPTH-1:0]      queue_fault;

  // Queue pointers in order head, send, ended, tail, and rows with a wrap bit
  logic [QB:0] tail_ptr;
  logic [QB:0] ended_ptr;
  logic [QB:0] send_ptr;
  logic [QB:0] head_ptr;
  logic [6:0]  alloc_row;

  // Flush range [flush_iid, flush_end)
  logic [4:0] flush_span;

  assign flush_span = flush_end - flush_iid;

  // Rows of a starting instruction. One that starts inside a flush range
  // is discarded with it.
  logic        start_keep;
  logic [3:0]  start_count;

  assign start_keep = start_valid & ~(flush_valid & ((start_iid - flush_iid) < flush_span));
  assign start_count = start_rows[3:0];

  // Rows of the starting instruction that hold elements from vstart to vl.
  // In every field they run from the row of vstart to the row of the last
  // element, so the byte offsets of vstart and vl complete the range.
  logic [12:0] start_low;
  logic [13:0] start_high;
  logic [7:0]  start_span;

  always_comb begin
    start_low = {3'd0, start_vstart} << start_eew;
    start_high = {4'd0, start_vl} << start_eew;
    for (int j = 0; j < 8; j++) begin
      logic [2:0] row;
      row = 3'(j) & ((3'd1 << start_emul) - 3'd1);
      start_span[j] = (4'(j) < start_count) & (start_vstart < start_vl) & (start_low[12:6] <= {4'd0, row}) & (start_high > {5'd0, row, 6'd0});
    end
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
  logic [2:0] fault_field;
  logic       fault_moved;
  logic       p7_fault_any;
  logic [9:0] p7_fault_elem;

  assign p7_fault_any = p7_fire & (|(p7_valid & p7_fault));
  assign p7_fault_elem = (p7_valid[0] & p7_fault[0]) ? p7_elem[0] : p7_elem[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_valid <= 1'b0;
      fault_iid <= '0;
      fault_elem <= '0;
      fault_field <= '0;
      fault_moved <= 1'b0;
    end else begin
      logic       next_valid;
      logic [4:0] next_iid;
      logic [9:0] next_elem;
      logic [2:0] next_field;
      next_valid = fault_valid;
      next_iid = fault_iid;
      next_elem = fault_elem;
      next_field = fault_field;
      if (p7_fault_any && (!next_valid || ((p7_iid - oldest_iid) < (next_iid - oldest_iid)) || ((p7_iid == next_iid) && ({p7_fault_elem, p7_field} < {next_elem, next_field})))) begin
        next_valid = 1'b1;
        next_iid = p7_iid;
        next_elem = p7_fault_elem;
        next_field = p7_field;
      end
      if (be_fault_valid && (!next_valid || ((be_fault_iid - oldest_iid) < (next_iid - oldest_iid)) || ((be_fault_iid == next_iid) && ({be_fault_elem, be_fault_field} < {next_elem, next_field})))) begin
        next_valid = 1'b1;
        next_iid = be_fault_iid;
        next_elem = be_fault_elem;
        next_field = be_fault_field;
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
      fault_field <= next_field;
      fault_moved <= p7_fault_any | be_fault_valid | flush_valid | (end_taken & fault_valid & (be_end_iid == fault_iid));
    end
  end

  // Rows that hold elements below the lowest fault. A trap keeps the fields
  // of the faulting segment below the faulting field, so those fields take
  // the faulting element too, and a trim keeps none of them. The rows are
  // registered to keep the descriptor lookup off the row choice, so no row
  // is sent in the cycle after an event that may move the fault record.
  logic [1:0]  fault_eew;
  logic [1:0]  fault_emul;
  logic        fault_kept_next;
  logic [13:0] fault_byte;
  logic [7:0]  fault_span_next;
  logic        fault_kept;
  logic [7:0]  fault_span;

  always_comb begin
    fault_eew = desc_eew[fault_iid];
    fault_emul = desc_emul[fault_iid];
    fault_kept_next = ~(desc_ff[fault_iid] & (fault_elem != 10'd0));
    fault_byte = {4'd0, fault_elem} << fault_eew;
    for (int j = 0; j < 8; j++) begin
      logic [2:0] field;
      logic [2:0] row;
      field = 3'(j) >> fault_emul;
      row = 3'(j) & ((3'd1 << fault_emul) - 3'd1);
      if (fault_kept_next & (field < fault_field)) begin
        fault_span_next[j] = fault_byte[13:6] >= {5'd0, row};
      end else begin
        fault_span_next[j] = fault_byte > {5'd0, row, 6'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    fault_kept <= fault_kept_next;
    fault_span <= fault_span_next;
  end

  // Instruction being sent
  logic [QB-1:0] sq;
  logic          send_ready;
  logic          send_fault;
  logic [5:0]    send_base;
  logic [2:0]    send_cursor;
  logic [4:0]    send_iid;
  logic [1:0]    send_eew;
  logic [1:0]    send_emul;

  assign sq = send_ptr[QB-1:0];
  assign send_ready = (send_ptr != ended_ptr);
  assign send_fault = queue_fault[sq];
  assign send_base = queue_base[sq][5:0];
  assign send_iid = queue_iid[sq];
  assign send_eew = queue_eew[sq];
  assign send_emul = queue_emul[sq];

  // Rows of the group with elements in range. A row whose elements are all
  // masked off is read and not sent.
  logic [7:0]  candidate;
  logic [7:0]  first_hot;
  logic        have_row;
  logic [2:0]  first_row;
  logic        more_rows;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      candidate[j] = queue_span[sq][j] & (~send_fault | fault_span[j]) & (3'(j) >= send_cursor);
    end
    have_row = |candidate;
    first_row = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (candidate[j]) begin
        first_row = 3'(j);
      end
    end
    first_hot = candidate & ~(candidate - 8'd1);
    more_rows = |(candidate & ~first_hot);
  end

  // Bounds of the chosen row's written bytes. The first row of a field's
  // range starts at vstart and the last ends at vl, unless a fault ends
  // the instruction in this row.
  logic [2:0]  row_mask_bits;
  logic [2:0]  field_row;
  logic [2:0]  first_field;
  logic        range_first;
  logic        range_last;
  logic [13:0] fault_end;
  logic [5:0]  row_low;
  logic [6:0]  row_high;

  always_comb begin
    row_mask_bits = (3'd1 << send_emul) - 3'd1;
    field_row = first_row & row_mask_bits;
    first_field = first_row >> send_emul;
    range_first = (field_row == 3'd0) | ~queue_span[sq][first_row - 3'd1];
    range_last = (field_row == row_mask_bits) | ~queue_span[sq][first_row + 3'd1];
    fault_end = {4'd0, fault_elem} << send_eew;
    row_low = range_first ? queue_low[sq] : 6'd0;
    row_high = 7'd64;
    if (send_fault) begin
      if (fault_end[13:6] == {5'd0, field_row}) begin
        row_high = {1'b0, fault_end[5:0]};
        if (fault_kept & (first_field < fault_field)) begin
          row_high = {1'b0, fault_end[5:0]} + (7'd1 << send_eew);
        end
      end
    end else if (range_last && (queue_high[sq] != 6'd0)) begin
      row_high = {1'b0, queue_high[sq]};
    end
  end

  // Flush: keep the instructions older than flush_iid
  logic [QUEUE_DEPTH-1:0] queued;
  logic [QUEUE_DEPTH-1:0] keep;
  logic [QUEUE_DEPTH-1:0] first_cut;
  logic [QB-1:0]          cut_slot;
  logic [QB:0]            new_tail;
  logic                   tail_cut;
  logic                   ended_cut;
  logic                   send_cut;
  logic [6:0]             new_alloc_row;
  logic                   s1_dropped;
  logic                   out_iid_dropped;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      logic [QB-1:0] offset;
      offset = QB'(slot) - hq;
      queued[slot] = {1'b0, offset} < (tail_ptr - head_ptr);
      keep[slot] = queued[slot] & (((queue_iid[slot] - flush_iid) >= flush_span) | (end_taken & (QB'(slot) == hq)));
    end
  end

  // The kept instructions are the oldest ones, so the first slot that is
  // cut gives the new tail and the rows to free, found without counting.
  // A pointer moves back to the new tail when the slot just before it is cut.
  always_comb begin
    new_alloc_row = '0;
    cut_slot = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      first_cut[slot] = queued[slot] & ~keep[slot] & ((QB'(slot) == hq) | keep[(slot + QUEUE_DEPTH - 1) % QUEUE_DEPTH]);
      new_alloc_row = new_alloc_row | ({7{first_cut[slot]}} & queue_base[slot]);
      cut_slot = cut_slot | ({QB{first_cut[slot]}} & QB'(slot));
    end
    tail_cut = |first_cut;
    if (!tail_cut) begin
      new_alloc_row = alloc_row;
    end
    new_tail = {head_ptr[QB] ^ (cut_slot < hq), cut_slot};
    ended_cut = (ended_ptr != head_ptr) & ~keep[ended_ptr[QB-1:0] - QB'(1)];
    send_cut = (send_ptr != head_ptr) & ~keep[sq - QB'(1)];
  end

  // Rows freed by a cut are released in the next cycle, off the flush path
  logic       cut_valid;
  logic [6:0] cut_from;

  always_ff @(posedge clk) begin
    cut_from <= alloc_row;
  end

  // Send stages S0 (read), S1 (macro data) and O (port)
  logic        s1_valid;
  logic        s1_row;
  logic        s1_done;
  logic        s1_fault;
  logic [5:0]  s1_low;
  logic [6:0]  s1_high;
  logic        s1_masked;
  logic [1:0]  s1_eew;
  logic [2:0]  s1_field_row;
  logic [4:0]  s1_iid;
  logic [4:0]  s1_reg;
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
  assign s0_issue = send_ready & ~flush_valid & ~fault_moved & (~s1_valid | s1_move);
  assign macro_rd_en = s0_issue & have_row;

  always_comb begin
    macro_rd_addr = '0;
    for (int j = 0; j < 8; j++) begin
      macro_rd_addr = macro_rd_addr | ({6{first_hot[j]}} & (send_base + 6'(j)));
    end
  end

  // Select the mask bits of the row in S1
  logic [2:0]  mask_select;
  logic [63:0] mask_word;
  logic [63:0] row_mask;

  always_comb begin
    mask_select = s1_field_row >> s1_eew;
    mask_word = mask_v0[64*mask_select +: 64];
    for (int b = 0; b < 64; b++) begin
      case (s1_eew)
        2'd0: row_mask[b] = mask_word[b];
        2'd1: row_mask[b] = mask_word[32*s1_field_row[0] + b/2];
        2'd2: row_mask[b] = mask_word[16*s1_field_row[1:0] + b/4];
        default: row_mask[b] = mask_word[8*s1_field_row + b/8];
      endcase
    end
  end

  // Enables of the row in S1. Every active element below the end has been
  // written by the time its instruction ends, so the enables follow from
  // the element range and the mask alone.
  logic [63:0] s1_be;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      s1_be[position] = (6'(position) >= s1_low) & (7'(position) < s1_high) & (~s1_masked | row_mask[position]);
    end
  end

  // Output data register, loaded with every row read. A row without an
  // enabled byte loads it too but is not sent, which keeps the enables off
  // the clock gate's early enable.
  logic load_row;
  logic out_clk;

  assign load_row = s1_move & s1_row & (|s1_be);

  vmu_icg u_out_icg (
    .clk         (clk),
    .enable      (s1_move & s1_row),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    vrf_wr_data <= macro_rd_data;
  end

  assign vrf_wr_valid = out_row;

  // Queue entries, each on its own gated clock because it is written only
  // when an instruction starts
  logic [4:0] start_vd;

  assign start_vd = desc_vd[start_iid];

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic       slot_clk;
    logic [4:0] iid;
    logic [3:0] rows;
    logic [6:0] base;
    logic [4:0] vd;
    logic [7:0] span;
    logic [5:0] low;
    logic [5:0] high;
    logic       masked;
    logic [1:0] eew;
    logic [1:0] emul;

    vmu_icg u_slot_icg (
      .clk         (clk),
      .enable      (start_keep & (tail_ptr[QB-1:0] == QB'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      iid <= start_iid;
      rows <= start_count;
      base <= alloc_row;
      vd <= start_vd;
      span <= start_span;
      low <= start_low[5:0];
      high <= start_high[5:0];
      masked <= start_masked;
      eew <= start_eew;
      emul <= start_emul;
    end

    assign queue_iid[slot] = iid;
    assign queue_rows[slot] = rows;
    assign queue_base[slot] = base;
    assign queue_vd[slot] = vd;
    assign queue_span[slot] = span;
    assign queue_low[slot] = low;
    assign queue_high[slot] = high;
    assign queue_masked[slot] = masked;
    assign queue_eew[slot] = eew;
    assign queue_emul[slot] = emul;
  end

  always_ff @(posedge clk) begin
    if (start_keep) begin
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
      s1_low <= '0;
      s1_high <= '0;
      s1_masked <= 1'b0;
      s1_eew <= '0;
      s1_field_row <= '0;
      s1_iid <= '0;
      s1_reg <= '0;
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
      cut_valid <= 1'b0;
    end else begin
      // Start and end of instructions
      if (flush_valid && tail_cut) begin
        tail_ptr <= new_tail;
        alloc_row <= new_alloc_row;
      end else if (start_keep) begin
        tail_ptr <= tail_ptr + (QB+1)'(1);
        alloc_row <= alloc_row + {3'd0, start_count};
      end
      if (flush_valid && ended_cut) begin
        ended_ptr <= new_tail;
      end else begin
        ended_ptr <= ended_ptr + (QB+1)'(cm_end_count) + (QB+1)'(cm_end_fault);
      end

      // Issue one row or one end token a cycle
      if (flush_valid && send_cut) begin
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
        s1_fault <= send_fault;
        s1_low <= row_low;
        s1_high <= row_high;
        s1_masked <= queue_masked[sq];
        s1_eew <= send_eew;
        s1_field_row <= field_row;
        s1_iid <= send_iid;
        s1_reg <= queue_vd[sq] + {2'd0, first_row};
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
      cut_valid <= flush_valid & tail_cut;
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
    if (cut_valid) begin
      release_now = release_now + (cut_from - alloc_row);
    end
  end

  assign ldb_idle = ~(out_row & out_dropped);
  assign ldb_end_iid = queue_iid[ended_ptr[QB-1:0]];

  // Checks
  logic [QB:0] keep_count;

  always_comb begin
    keep_count = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      keep_count = keep_count + (QB+1)'(keep[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!end_taken || (be_end_iid == queue_iid[hq]));
      assert (!start_valid || (start_rows <= 7'd8));
      assert (!(start_keep && flush_valid && tail_cut));
      assert (!(s0_issue && have_row && send_fault) || (fault_valid && (fault_iid == send_iid)));
      assert (!flush_valid || $onehot0(first_cut));
      assert (!flush_valid || (tail_cut == ((head_ptr + keep_count) != tail_ptr)));
      assert (!flush_valid || !tail_cut || (new_tail == (head_ptr + keep_count)));
      assert (!flush_valid || (ended_cut == ((ended_ptr - head_ptr) > keep_count)));
      assert (!flush_valid || (send_cut == ((send_ptr - head_ptr) > keep_count)));
    end
  end

endmodule
