// Load and store ordering

module vmu_order #(
  parameter int RANGES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // record entering P7
  input  logic [1:0]           p6_valid,
  input  logic                 p6_store,
  input  logic [1:0][39:6]     p6_pa,

  // record at P7
  input  logic [1:0]           p7_valid,
  input  logic                 p7_store,
  input  logic [1:0]           p7_noacc,
  input  logic [1:0]           p7_fault,
  input  logic [1:0][39:0]     p7_pa,
  input  logic                 p7_stall,
  input  logic                 p7_fire,
  input  logic [1:0]           p7_acc,
  input  logic [4:0]           p7_iid,

  // store buffer
  input  logic [6:0]           sb_tail,
  input  logic                 sb_send_valid,
  input  logic [6:0]           sb_send_idx,
  input  logic [6:0]           sb_send_ptr,
  input  logic                 fl_start,
  input  logic [6:0]           fl_sb,

  output logic                 ord_block
);

  localparam int SLOT_BITS = (RANGES > 1) ? $clog2(RANGES) : 1;

  // Ranges of undrained store instructions
  logic [RANGES-1:0]        slot_valid;
  logic [RANGES-1:0][39:6]  slot_lo;
  logic [RANGES-1:0][39:6]  slot_hi;
  logic [RANGES-1:0][6:0]   slot_last;
  logic [SLOT_BITS-1:0]     current_slot;
  logic [4:0]               current_iid;
  logic                     current_valid;

  // Lines of the store firing now
  logic        store_fire;
  logic [39:6] store_lo;
  logic [39:6] store_hi;

  assign store_fire = p7_fire & p7_store & (|p7_acc);

  always_comb begin
    store_lo = p7_pa[0][39:6];
    store_hi = p7_pa[0][39:6];
    if (p7_acc[1] & ~p7_acc[0]) begin
      store_lo = p7_pa[1][39:6];
      store_hi = p7_pa[1][39:6];
    end else if (p7_acc[1]) begin
      if (p7_pa[1][39:6] < p7_pa[0][39:6]) begin
        store_lo = p7_pa[1][39:6];
      end else begin
        store_hi = p7_pa[1][39:6];
      end
    end
  end

  // Choose the slot to write
  logic                 free_found;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 extend;
  logic [SLOT_BITS-1:0] write_slot;

  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    for (int slot = RANGES - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        free_found = 1'b1;
        free_slot = SLOT_BITS'(slot);
      end
    end
  end

  // A new instruction widens the youngest range when every slot is taken,
  // which only makes loads wait longer.
  assign extend = (current_valid & (current_iid == p7_iid) & slot_valid[current_slot]) | ~free_found;
  assign write_slot = extend ? current_slot : free_slot;

  // Truncation of the store buffer tail
  logic [6:0] trunc_span;

  assign trunc_span = sb_tail - fl_sb;

  // An entry read for the cache in the truncation cycle counts as sent
  logic [6:0] send_next;

  assign send_next = sb_send_ptr + {6'd0, sb_send_valid};

  // Slot update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_lo <= '0;
      slot_hi <= '0;
      slot_last <= '0;
      current_slot <= '0;
      current_iid <= '0;
      current_valid <= 1'b0;
    end else begin
      for (int slot = 0; slot < RANGES; slot++) begin
        logic [6:0] last_offset;
        last_offset = slot_last[slot] - fl_sb;
        if (store_fire && (write_slot == SLOT_BITS'(slot))) begin
          slot_valid[slot] <= 1'b1;
          slot_last[slot] <= sb_tail;
          if (extend && slot_valid[slot]) begin
            if (store_lo < slot_lo[slot]) begin
              slot_lo[slot] <= store_lo;
            end
            if (store_hi > slot_hi[slot]) begin
              slot_hi[slot] <= store_hi;
            end
          end else begin
            slot_lo[slot] <= store_lo;
            slot_hi[slot] <= store_hi;
          end
        end else if (fl_start && slot_valid[slot] && (last_offset < trunc_span)) begin
          if (fl_sb == send_next) begin
            slot_valid[slot] <= 1'b0;
          end else begin
            slot_last[slot] <= fl_sb - 7'd1;
          end
        end else if (sb_send_valid && (slot_last[slot] == sb_send_idx)) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      if (store_fire) begin
        current_slot <= write_slot;
        current_iid <= p7_iid;
        current_valid <= 1'b1;
      end else if (fl_start) begin
        current_valid <= 1'b0;
      end
    end
  end

  // Candidate load lanes for the next cycle
  logic [1:0]       check_lane;
  logic [1:0][39:6] check_line;

  always_comb begin
    if (p7_stall) begin
      check_lane = p7_valid & ~p7_noacc & ~p7_fault & {2{~p7_store}};
      check_line[0] = p7_pa[0][39:6];
      check_line[1] = p7_pa[1][39:6];
    end else begin
      check_lane = p6_valid & {2{~p6_store}};
      check_line = p6_pa;
    end
  end

  // Compare against the ranges and the store firing now
  logic [1:0] lane_hit;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_hit[lane] = 1'b0;
      for (int slot = 0; slot < RANGES; slot++) begin
        if (slot_valid[slot] && (check_line[lane] >= slot_lo[slot]) && (check_line[lane] <= slot_hi[slot])) begin
          lane_hit[lane] = 1'b1;
        end
      end
      if (store_fire && p7_acc[0] && (check_line[lane] == p7_pa[0][39:6])) begin
        lane_hit[lane] = 1'b1;
      end
      if (store_fire && p7_acc[1] && (check_line[lane] == p7_pa[1][39:6])) begin
        lane_hit[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_block <= 1'b0;
    end else begin
      ord_block <= |(lane_hit & check_lane);
    end
  end

endmodule
