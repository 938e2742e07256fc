// Commit table

module vmu_commit #(
  parameter int COMMIT_ELEMS = 256,
  localparam int PW = $clog2(COMMIT_ELEMS) + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // allocation at P7
  input  logic                 p7_fire,
  input  logic [1:0]           p7_valid,
  input  logic [4:0]           p7_iid,
  input  logic                 p7_store,
  input  logic [1:0]           p7_fault,
  input  logic                 p7_last,
  input  logic [1:0]           p7_acc,
  input  logic                 start_valid,
  input  logic [4:0]           start_iid,

  // progress of the data paths
  input  logic                 ld_pend_valid,
  input  logic [PW-1:0]        ld_pend_pos,
  input  logic                 st_pend_valid,
  input  logic [PW-1:0]        st_pend_pos,
  input  logic                 ld_fault_valid,
  input  logic [PW-1:0]        ld_fault_pos,

  // store buffer pointers
  input  logic [6:0]           sb_tail,
  input  logic [6:0]           sb_committed,

  // flush
  input  logic                 flush_valid,
  input  logic [4:0]           flush_iid,
  input  logic [4:0]           flush_end,
  input  logic                 end_taken,
  input  logic [4:0]           end_iid,
  input  logic [4:0]           ldb_end_iid,
  input  logic                 ld_idle,
  input  logic                 st_idle,
  input  logic                 ldb_idle,
  input  logic                 vrf_rd_idle,

  // retirement and flush
  output logic [PW-1:0]        cm_head,
  output logic [PW-1:0]        cm_tail,
  output logic [9:0]           commit_release,
  output logic [3:0]           cm_sb_commit,
  output logic [3:0]           cm_end_count,
  output logic                 cm_end_fault,
  output logic                 fl_start,
  output logic                 fl_busy,
  output logic [PW-1:0]        fl_pos,
  output logic [6:0]           fl_sb,
  output logic                 flush_done
);

  localparam int ROWS = COMMIT_ELEMS / 8;
  localparam int RB = $clog2(ROWS);

  // Entry state: no access, store, fault, last of instruction, last
  // element of a store buffer entry
  logic [COMMIT_ELEMS-1:0] entry_noacc;
  logic [COMMIT_ELEMS-1:0] entry_store;
  logic [COMMIT_ELEMS-1:0] entry_fault;
  logic [COMMIT_ELEMS-1:0] entry_last;
  logic [COMMIT_ELEMS-1:0] entry_sbend;

  logic [PW-1:0] head;
  logic [PW-1:0] tail;
  logic [PW-1:0] count;

  assign cm_head = head;
  assign cm_tail = tail;
  assign count = tail - head;

  // Allocation
  logic [1:0] lane_last;
  logic [1:0] lane_sbend;
  logic [1:0] allocate;

  assign allocate = {2{p7_fire}} & p7_valid;
  assign lane_last[0] = p7_last & ~p7_valid[1];
  assign lane_last[1] = p7_last;
  assign lane_sbend[0] = p7_store & p7_acc[0] & ~p7_acc[1];
  assign lane_sbend[1] = p7_store & p7_acc[1];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [PW-2:0] slot;
      slot = tail[PW-2:0] + (PW-1)'(lane);
      if (allocate[lane]) begin
        entry_noacc[slot] <= ~p7_acc[lane];
        entry_store[slot] <= p7_store;
        entry_last[slot] <= lane_last[lane];
        entry_sbend[slot] <= lane_sbend[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [PW-2:0] slot;
      slot = tail[PW-2:0] + (PW-1)'(lane);
      if (allocate[lane]) begin
        entry_fault[slot] <= p7_fault[lane];
      end
    end
    if (ld_fault_valid) begin
      entry_fault[ld_fault_pos[PW-2:0]] <= 1'b1;
    end
  end

  // Retire window: the rows holding head and the next eight entries
  logic [RB-1:0] row_first;
  logic [RB-1:0] row_second;
  logic [2:0]    row_offset;
  logic [15:0]   pair_noacc;
  logic [15:0]   pair_store;
  logic [15:0]   pair_fault;
  logic [15:0]   pair_last;
  logic [15:0]   pair_sbend;
  logic [7:0]    window_noacc;
  logic [7:0]    window_store;
  logic [7:0]    window_fault;
  logic [7:0]    window_last;
  logic [7:0]    window_sbend;

  assign row_first = head[PW-2:3];
  assign row_second = row_first + RB'(1);
  assign row_offset = head[2:0];
  assign pair_noacc = {entry_noacc[8*row_second +: 8], entry_noacc[8*row_first +: 8]};
  assign pair_store = {entry_store[8*row_second +: 8], entry_store[8*row_first +: 8]};
  assign pair_fault = {entry_fault[8*row_second +: 8], entry_fault[8*row_first +: 8]};
  assign pair_last = {entry_last[8*row_second +: 8], entry_last[8*row_first +: 8]};
  assign pair_sbend = {entry_sbend[8*row_second +: 8], entry_sbend[8*row_first +: 8]};
  assign window_noacc = pair_noacc[{1'b0, row_offset} +: 8];
  assign window_store = pair_store[{1'b0, row_offset} +: 8];
  assign window_fault = pair_fault[{1'b0, row_offset} +: 8];
  assign window_last = pair_last[{1'b0, row_offset} +: 8];
  assign window_sbend = pair_sbend[{1'b0, row_offset} +: 8];

  // Entries below the data path pointers are done
  logic [PW-1:0] load_span;
  logic [PW-1:0] store_span;
  logic [7:0]    load_done;
  logic [7:0]    store_done;
  logic [7:0]    present;

  assign load_span = ld_pend_pos - head;
  assign store_span = st_pend_pos - head;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      load_done[i] = ~ld_pend_valid | (load_span > PW'(i));
      store_done[i] = ~st_pend_valid | (store_span > PW'(i));
      present[i] = (count > PW'(i));
    end
  end

  // Count the leading retirable entries
  logic [7:0] ready;
  logic [3:0] lead;
  logic [3:0] retire;
  logic       hold_retire;
  logic       fault_reported;

  assign ready = present & ~window_fault & (window_noacc | (window_store & store_done) | (~window_store & load_done));
  assign hold_retire = flush_valid | fl_busy | fault_reported;

  always_comb begin
    lead = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (!ready[i]) begin
        lead = 4'(i);
      end
    end
  end

  // A word pair retires whole, so a kill never splits a store entry
  logic [2:0] lead_last;

  assign lead_last = lead[2:0] - 3'd1;

  always_comb begin
    retire = lead;
    if ((lead != 4'd0) && window_store[lead_last] && !window_noacc[lead_last] && !window_sbend[lead_last]) begin
      retire = lead - 4'd1;
    end
    if (hold_retire) begin
      retire = 4'd0;
    end
  end

  // Instruction ends and store buffer entries retired now
  logic [7:0] retire_mask;

  always_comb begin
    cm_end_count = '0;
    cm_sb_commit = '0;
    for (int i = 0; i < 8; i++) begin
      retire_mask[i] = (4'(i) < retire);
      cm_end_count = cm_end_count + 4'(retire_mask[i] & window_last[i]);
      cm_sb_commit = cm_sb_commit + 4'(retire_mask[i] & window_sbend[i]);
    end
  end

  // End the instruction once at a faulting head entry
  assign cm_end_fault = present[0] & window_fault[0] & ~hold_retire;

  // First position of each instruction, kept from its first record until
  // it completes or is discarded
  logic [31:0]          started;
  logic [31:0][PW-1:0]  start_pos;
  logic [31:0][6:0]     start_sb;
  logic [4:0]           flush_span;

  assign flush_span = flush_end - flush_iid;

  // Records of an instruction that ended at a fault may still arrive after
  // it completed; they must not mark it started again.
  logic [31:0] completed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      completed <= '0;
    end else begin
      for (int iid = 0; iid < 32; iid++) begin
        logic [4:0] offset;
        offset = 5'(iid) - flush_iid;
        if ((start_valid && (start_iid == 5'(iid))) || (end_taken && (end_iid == 5'(iid))) || (flush_valid && (offset < flush_span))) begin
          started[iid] <= 1'b0;
        end else if (p7_fire && (p7_iid == 5'(iid)) && !completed[iid]) begin
          started[iid] <= 1'b1;
        end
        if (start_valid && (start_iid == 5'(iid))) begin
          completed[iid] <= 1'b0;
        end else if (end_taken && (end_iid == 5'(iid))) begin
          completed[iid] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p7_fire && !started[p7_iid] && !completed[p7_iid]) begin
      start_pos[p7_iid] <= tail;
      start_sb[p7_iid] <= sb_tail;
    end
  end

  // Truncation points of a flush
  logic [PW-1:0] kill_pos;
  logic [PW-1:0] kill_age;
  logic [6:0]    kill_sb;
  logic [6:0]    kill_sb_age;
  logic [6:0]    sb_span;
  logic [PW-1:0] pos_next;
  logic [6:0]    sb_next;

  assign kill_pos = start_pos[flush_iid];
  assign kill_age = kill_pos - head;
  assign kill_sb = start_sb[flush_iid];
  assign kill_sb_age = kill_sb - sb_committed;
  assign sb_span = sb_tail - sb_committed;

  // Entries of the flushed instruction that already retired stay. An
  // instruction that ended at a fault may have completed before its flush,
  // so a range that holds it starts at the head.
  logic [4:0] fault_iid;
  logic [4:0] fault_offset;
  logic       flush_has_fault;

  assign fault_offset = fault_iid - flush_iid;
  assign flush_has_fault = fault_reported & (fault_offset < flush_span);

  always_comb begin
    if (flush_has_fault) begin
      pos_next = head;
      sb_next = sb_committed;
    end else if (!started[flush_iid]) begin
      pos_next = tail;
      sb_next = sb_tail;
    end else begin
      pos_next = (kill_age > count) ? head : kill_pos;
      sb_next = (kill_sb_age > sb_span) ? sb_committed : kill_sb;
    end
  end

  // Flush sequence
  logic          flush_quiet;
  logic [PW-1:0] truncated;

  assign truncated = tail - fl_pos;

  assign flush_quiet = fl_busy & ~fl_start & ld_idle & st_idle & ldb_idle & vrf_rd_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      fl_start <= 1'b0;
      fl_busy <= 1'b0;
      fl_pos <= '0;
      fl_sb <= '0;
      flush_done <= 1'b0;
      fault_reported <= 1'b0;
      fault_iid <= '0;
      commit_release <= '0;
    end else begin
      head <= head + PW'(retire);
      fl_start <= flush_valid;
      flush_done <= flush_quiet;
      if (flush_valid) begin
        fl_busy <= 1'b1;
        fl_pos <= pos_next;
        fl_sb <= sb_next;
      end else if (flush_quiet) begin
        fl_busy <= 1'b0;
      end
      if (fl_start) begin
        tail <= fl_pos;
      end else begin
        tail <= tail + PW'(allocate[0]) + PW'(allocate[1]);
      end
      if (cm_end_fault) begin
        fault_reported <= 1'b1;
        fault_iid <= ldb_end_iid;
      end else if (fl_start && (fl_pos == head)) begin
        fault_reported <= 1'b0;
      end
      commit_release <= 10'(retire) + (fl_start ? 10'(truncated) : 10'd0);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count <= PW'(COMMIT_ELEMS));
      assert (!(p7_fire && (fl_start || flush_valid)));
      assert (!p7_valid[1] || p7_valid[0] || !p7_fire);
      assert (!ld_fault_valid || ((ld_fault_pos - head) < count));
    end
  end

`ifndef SYNTHESIS
  // Check that retirement never stops inside a store buffer entry
  logic [2:0] retire_last;

  assign retire_last = retire[2:0] - 3'd1;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((retire == 4'd0) || !window_store[retire_last] || window_noacc[retire_last] || window_sbend[retire_last])
        else $error("retirement stops between the two elements of a store buffer entry");
    end
  end
`endif

endmodule
