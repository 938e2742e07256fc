// Index rows and register-file read port

module vmu_index (
  input  logic             clk,
  input  logic             rst_n,

  // register-file read port
  output logic             vrf_rd_valid,
  input  logic             vrf_rd_ready,
  output logic [4:0]       vrf_rd_reg,
  input  logic             vrf_rd_resp_valid,
  input  logic [511:0]     vrf_rd_resp_data,
  output logic             vrf_rd_idle,

  // store aligner reads
  input  logic             st_rd_valid,
  input  logic [4:0]       st_rd_reg,
  output logic             st_rd_ready,
  output logic             st_rd_resp,

  // mask register reads
  input  logic             mask_rd_valid,
  output logic             mask_rd_ready,
  output logic             mask_rd_resp,

  // index lookups
  input  logic             flush_valid,
  input  logic             index_start,
  input  logic [4:0]       index_vs2,
  input  logic [1:0]       index_ieew,
  input  logic [9:0]       index_vl,
  input  logic [9:0]       index_elem,
  input  logic             index_want,
  output logic             index_hit,
  output logic [63:0]      index_value0,
  output logic [63:0]      index_value1
);

  localparam logic [1:0] SOURCE_MASK  = 2'd0;
  localparam logic [1:0] SOURCE_INDEX = 2'd1;
  localparam logic [1:0] SOURCE_STORE = 2'd2;

  // read request register and requester queue
  logic [1:0]        source_q;
  logic [3:0][1:0]   queue_q;
  logic [2:0]        queue_count_q;
  logic [1:0]        queue_read_q;
  logic [1:0]        queue_write_q;
  logic              store_first_q;

  // index rows, one slot for even rows and one for odd
  logic [1:0][511:0] slot_data_q;
  logic [1:0]        slot_valid_q;
  logic [1:0]        slot_pending_q;
  logic [1:0][5:0]   slot_row_q;
  logic [1:0]        live_count_q;
  logic              live_oldest_q;
  logic [2:0]        drop_count_q;
  logic [4:0]        vs2_q;
  logic [1:0]        ieew_q;
  logic [5:0]        last_row_q;

  logic              transfer;
  logic              response_pop;
  logic [1:0]        response_source;
  logic              slot_free;
  logic              load;
  logic              index_request;
  logic [5:0]        index_row;
  logic              grant_mask;
  logic              grant_index;
  logic              grant_store;
  logic              index_response;
  logic              fill;
  logic              fill_slot;
  logic [5:0]        want_row;
  logic [5:0]        next_row;
  logic              want_slot;
  logic              next_slot;
  logic              want_held;
  logic              next_held;
  logic [511:0]      row;
  logic [127:0]      chunk;
  logic [4:0]        pair_offset;
  logic [1:0]        flush_live;

  // Route each response to the requester at the head of the queue
  always_comb begin
    transfer = vrf_rd_valid & vrf_rd_ready;
    response_pop = vrf_rd_resp_valid & (queue_count_q != 3'd0);
    response_source = queue_q[queue_read_q];
    mask_rd_resp = response_pop & (response_source == SOURCE_MASK);
    index_response = response_pop & (response_source == SOURCE_INDEX);
    st_rd_resp = response_pop & (response_source == SOURCE_STORE);
  end

  // Grant a requester when the request register frees and fewer than four reads are out
  always_comb begin
    slot_free = ~vrf_rd_valid | vrf_rd_ready;
    load = slot_free & ((queue_count_q + {2'd0, transfer}) < 3'd4);
    grant_mask = load & mask_rd_valid;
    grant_index = load & ~mask_rd_valid & index_request & (~store_first_q | ~st_rd_valid);
    grant_store = load & ~mask_rd_valid & st_rd_valid & ~grant_index;
    mask_rd_ready = grant_mask;
    st_rd_ready = grant_store;
    vrf_rd_idle = ~vrf_rd_valid & (queue_count_q == 3'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrf_rd_valid <= 1'b0;
      vrf_rd_reg <= '0;
      source_q <= SOURCE_MASK;
      queue_q <= '0;
      queue_count_q <= '0;
      queue_read_q <= '0;
      queue_write_q <= '0;
      store_first_q <= 1'b0;
    end else begin
      if (slot_free) begin
        vrf_rd_valid <= grant_mask | grant_index | grant_store;
      end

      if (grant_mask) begin
        vrf_rd_reg <= 5'd0;
        source_q <= SOURCE_MASK;
      end else if (grant_index) begin
        vrf_rd_reg <= vs2_q + index_row[4:0];
        source_q <= SOURCE_INDEX;
      end else if (grant_store) begin
        vrf_rd_reg <= st_rd_reg;
        source_q <= SOURCE_STORE;
      end

      if (grant_index) begin
        store_first_q <= 1'b1;
      end else if (grant_store) begin
        store_first_q <= 1'b0;
      end

      if (transfer) begin
        queue_q[queue_write_q] <= source_q;
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (response_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'd0, transfer} - {2'd0, response_pop};
    end
  end

  // Find the wanted row and the one after it
  always_comb begin
    want_row = 6'(({3'd0, index_elem} << ieew_q) >> 6);
    next_row = want_row + 6'd1;
    want_slot = want_row[0];
    next_slot = ~want_row[0];
    want_held = (slot_valid_q[want_slot] | slot_pending_q[want_slot]) & (slot_row_q[want_slot] == want_row);
    next_held = (slot_valid_q[next_slot] | slot_pending_q[next_slot]) & (slot_row_q[next_slot] == next_row);
    index_hit = slot_valid_q[want_slot] & (slot_row_q[want_slot] == want_row);
  end

  // Fetch the wanted row on demand, then prefetch the next one
  always_comb begin
    index_request = 1'b0;
    index_row = want_row;
    if (flush_valid | index_start) begin
      index_request = 1'b0;
    end else if (index_want & ~want_held & ~slot_pending_q[want_slot]) begin
      index_request = 1'b1;
    end else if (want_held & ~next_held & ~slot_pending_q[next_slot] & (next_row <= last_row_q)) begin
      index_request = 1'b1;
      index_row = next_row;
    end
  end

  // Responses of a cancelled instruction are counted off and dropped
  always_comb begin
    fill = index_response & (drop_count_q == 3'd0);
    fill_slot = live_oldest_q;
    flush_live = live_count_q;
    if (fill) begin
      flush_live = live_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_pending_q <= '0;
      slot_row_q <= '0;
      live_count_q <= '0;
      live_oldest_q <= 1'b0;
      drop_count_q <= '0;
      vs2_q <= '0;
      ieew_q <= '0;
      last_row_q <= '0;
    end else if (flush_valid | index_start) begin
      slot_valid_q <= '0;
      slot_pending_q <= '0;
      live_count_q <= '0;
      drop_count_q <= drop_count_q + {1'b0, flush_live} - {2'd0, index_response & ~fill};
      if (index_start) begin
        vs2_q <= index_vs2;
        ieew_q <= index_ieew;
        last_row_q <= 6'(({3'd0, index_vl - 10'd1} << index_ieew) >> 6);
      end
    end else begin
      if (index_response & ~fill) begin
        drop_count_q <= drop_count_q - 3'd1;
      end

      if (fill) begin
        slot_valid_q[fill_slot] <= 1'b1;
        slot_pending_q[fill_slot] <= 1'b0;
        live_oldest_q <= ~fill_slot;
      end

      if (grant_index) begin
        slot_valid_q[index_row[0]] <= 1'b0;
        slot_pending_q[index_row[0]] <= 1'b1;
        slot_row_q[index_row[0]] <= index_row;
        if ((live_count_q == 2'd0) | ((live_count_q == 2'd1) & fill)) begin
          live_oldest_q <= index_row[0];
        end
      end

      live_count_q <= live_count_q + {1'b0, grant_index} - {1'b0, fill};
    end
  end

  // Row data
  always_ff @(posedge clk) begin
    if (fill) begin
      slot_data_q[fill_slot] <= vrf_rd_resp_data;
    end
  end

  // Pick the pair's 16-byte chunk, then both indices within it (offset in 2-byte units)
  always_comb begin
    row = slot_data_q[want_slot];
    pair_offset = 5'({4'd0, index_elem[9:1]} << ieew_q);
    chunk = row[128*pair_offset[4:3] +: 128];
    index_value0 = '0;
    index_value1 = '0;
    case (ieew_q)
      2'd0: begin
        index_value0[7:0] = chunk[16*pair_offset[2:0] +: 8];
        index_value1[7:0] = chunk[16*pair_offset[2:0] + 8 +: 8];
      end
      2'd1: begin
        index_value0[15:0] = chunk[32*pair_offset[2:1] +: 16];
        index_value1[15:0] = chunk[32*pair_offset[2:1] + 16 +: 16];
      end
      2'd2: begin
        index_value0[31:0] = chunk[64*pair_offset[2] +: 32];
        index_value1[31:0] = chunk[64*pair_offset[2] + 32 +: 32];
      end
      default: begin
        index_value0 = chunk[63:0];
        index_value1 = chunk[127:64];
      end
    endcase
  end

endmodule
