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
  input  logic             mask_cancel,

  // index lookups
  input  logic             flush_valid,
  input  logic             index_start,
  input  logic [4:0]       index_vs2,
  input  logic [1:0]       index_ieew,
  input  logic [9:0]       index_vl,
  input  logic [9:0]       index_elem,
  input  logic             index_want,
  output logic             index_hit,
  input  logic             index_busy,

  // issue queue head, whose first index row is fetched ahead
  input  logic             queue_valid,
  input  logic [1:0]       queue_mode,
  input  logic [4:0]       queue_vs2,
  input  logic [9:0]       queue_vl,
  output logic [63:0]      index_value0,
  output logic [63:0]      index_value1
);

  localparam logic [1:0] SOURCE_MASK  = 2'd0;
  localparam logic [1:0] SOURCE_INDEX = 2'd1;
  localparam logic [1:0] SOURCE_STORE = 2'd2;
  localparam logic [1:0] SOURCE_DROP  = 2'd3;

  // A read is tagged with its requester and, for an index row, its slot
  // A read ahead is for the queue head's first index row.
  typedef struct packed {
    logic       ahead;
    logic       slot;
    logic [1:0] source;
  } read_tag_t;

  // port request, waiting request and outstanding reads
  read_tag_t         port_tag_q;
  logic              next_valid_q;
  logic [4:0]        next_reg_q;
  read_tag_t         next_tag_q;
  read_tag_t [3:0]   queue_q;
  logic [2:0]        queue_read_q;
  logic [2:0]        queue_write_q;
  logic              store_first_q;

  // index rows, one slot for even rows and one for odd
  logic [1:0][511:0] slot_data_q;
  logic [1:0]        slot_valid_q;
  logic [1:0]        slot_pending_q;
  logic [1:0][5:0]   slot_row_q;
  logic [4:0]        vs2_q;
  logic [1:0]        ieew_q;
  logic [5:0]        last_row_q;

  // even slot holding or fetching the queue head's first row, and its register
  logic              ahead_q;
  logic [4:0]        ahead_vs2_q;

  logic              transfer;
  logic              load_port;
  logic [2:0]        outstanding;
  logic              response_pop;
  read_tag_t         response_tag;
  logic              load;
  logic              grant;
  logic [4:0]        grant_reg;
  read_tag_t         grant_tag;
  logic              index_request;
  logic [5:0]        index_row;
  logic              grant_mask;
  logic              grant_index;
  logic              grant_store;
  logic              index_drop;
  logic              ahead_keep;
  logic              ahead_free;
  logic              ahead_request;
  logic              grant_ahead;
  logic              fill;
  logic [5:0]        want_row;
  logic [5:0]        next_row;
  logic              want_slot;
  logic              next_slot;
  logic              want_held;
  logic              next_held;
  logic [511:0]      row;
  logic [127:0]      chunk;
  logic [4:0]        pair_offset;

  // Turn a read into a dropped one when its requester forgets it. A read
  // ahead that the starting instruction keeps becomes one of its own.
  function automatic read_tag_t drop_read(input read_tag_t tag, input logic drop_index, input logic keep_ahead,
                                          input logic drop_mask);
    read_tag_t result;
    result = tag;
    if (drop_index & (tag.source == SOURCE_INDEX)) begin
      if (tag.ahead & keep_ahead) begin
        result.ahead = 1'b0;
      end else begin
        result.source = SOURCE_DROP;
      end
    end
    if (drop_mask & (tag.source == SOURCE_MASK)) begin
      result.source = SOURCE_DROP;
    end
    return result;
  endfunction

  // Route each response to the requester at the head of the queue
  always_comb begin
    transfer = vrf_rd_valid & vrf_rd_ready;
    outstanding = queue_write_q - queue_read_q;
    response_pop = vrf_rd_resp_valid & (outstanding != 3'd0);
    response_tag = queue_q[queue_read_q[1:0]];
    mask_rd_resp = response_pop & (response_tag.source == SOURCE_MASK);
    fill = response_pop & (response_tag.source == SOURCE_INDEX);
    st_rd_resp = response_pop & (response_tag.source == SOURCE_STORE);
  end

  // Grant a requester from flops alone, so that the port's ready reaches
  // only the load of the two request registers. A grant goes to the port
  // register when it frees in this cycle and to the waiting register
  // otherwise. Both count as outstanding, which keeps four reads at most.
  always_comb begin
    load_port = ~vrf_rd_valid | vrf_rd_ready;
    load = ~next_valid_q & ((outstanding + {2'd0, vrf_rd_valid}) < 3'd4);
    grant_mask = load & mask_rd_valid;
    grant_index = load & ~mask_rd_valid & index_request & (~store_first_q | ~st_rd_valid);
    grant_store = load & ~mask_rd_valid & st_rd_valid & ~grant_index;
    grant_ahead = load & ~mask_rd_valid & ~index_request & ~st_rd_valid & ahead_request;
    grant = grant_mask | grant_index | grant_store | grant_ahead;
    mask_rd_ready = grant_mask;
    st_rd_ready = grant_store;
    vrf_rd_idle = ~vrf_rd_valid & ~next_valid_q & (outstanding == 3'd0);
  end

  // Select the granted register
  always_comb begin
    grant_reg = st_rd_reg;
    grant_tag.ahead = 1'b0;
    grant_tag.slot = index_row[0];
    grant_tag.source = SOURCE_STORE;
    if (grant_mask) begin
      grant_reg = 5'd0;
      grant_tag.source = SOURCE_MASK;
    end else if (grant_index) begin
      grant_reg = vs2_q + index_row[4:0];
      grant_tag.source = SOURCE_INDEX;
    end else if (grant_ahead) begin
      grant_reg = queue_vs2;
      grant_tag.ahead = 1'b1;
      grant_tag.slot = 1'b0;
      grant_tag.source = SOURCE_INDEX;
    end
  end

  // A flush or a new indexed instruction forgets the index rows, and a
  // cancelled mask forgets v0. Their reads still waiting or outstanding,
  // one granted in the same cycle included, are marked to be dropped.
  assign index_drop = flush_valid | index_start;

  // The queue head's first row is read into the even slot once the running
  // instruction no longer needs that slot: no indexed instruction runs, or
  // the running one is on its last row and that row is odd. The head's
  // index group has a row only when its vl is not zero. The sequencer
  // writes no index register of an issued instruction, so the row stays
  // true until that instruction starts and keeps it.
  always_comb begin
    ahead_keep = index_start & ~flush_valid & ahead_q & (ahead_vs2_q == index_vs2);
    ahead_free = ~index_busy | (want_row[0] & (want_row >= last_row_q));
    ahead_request = queue_valid & queue_mode[1] & (queue_vl != 10'd0) & ~flush_valid & ~index_start & ~ahead_q
                  & ~slot_pending_q[0] & ahead_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrf_rd_valid <= 1'b0;
      vrf_rd_reg <= '0;
      port_tag_q <= '0;
      next_valid_q <= 1'b0;
      next_reg_q <= '0;
      next_tag_q <= '0;
      queue_q <= '0;
      queue_read_q <= '0;
      queue_write_q <= '0;
      store_first_q <= 1'b0;
    end else begin
      // port register, from the waiting request first
      if (!load_port) begin
        port_tag_q <= drop_read(port_tag_q, index_drop, ahead_keep, mask_cancel);
      end else if (next_valid_q) begin
        vrf_rd_valid <= 1'b1;
        vrf_rd_reg <= next_reg_q;
        port_tag_q <= drop_read(next_tag_q, index_drop, ahead_keep, mask_cancel);
      end else begin
        vrf_rd_valid <= grant;
        vrf_rd_reg <= grant_reg;
        port_tag_q <= drop_read(grant_tag, index_drop, ahead_keep, mask_cancel);
      end

      // waiting request
      next_valid_q <= (next_valid_q | grant) & ~load_port;
      if (grant) begin
        next_reg_q <= grant_reg;
        next_tag_q <= drop_read(grant_tag, index_drop, ahead_keep, mask_cancel);
      end else begin
        next_tag_q <= drop_read(next_tag_q, index_drop, ahead_keep, mask_cancel);
      end

      if (grant_index) begin
        store_first_q <= 1'b1;
      end else if (grant_store) begin
        store_first_q <= 1'b0;
      end

      // outstanding reads
      for (int n = 0; n < 4; n++) begin
        queue_q[n] <= drop_read(queue_q[n], index_drop, ahead_keep, mask_cancel);
      end
      // The free entry at the write pointer follows the port register, so
      // the transfer only moves the pointer
      if (outstanding != 3'd4) begin
        queue_q[queue_write_q[1:0]] <= drop_read(port_tag_q, index_drop, ahead_keep, mask_cancel);
      end
      if (transfer) begin
        queue_write_q <= queue_write_q + 3'd1;
      end
      if (response_pop) begin
        queue_read_q <= queue_read_q + 3'd1;
      end
    end
  end

  // Find the wanted row and the one after it
  always_comb begin
    want_row = 6'(({3'd0, index_elem} << ieew_q) >> 6);
    next_row = want_row + 6'd1;
    want_slot = want_row[0];
    next_slot = ~want_row[0];
    want_held = (slot_valid_q[want_slot] | slot_pending_q[want_slot]) & (slot_row_q[want_slot] == want_row)
              & ~(ahead_q & ~want_slot);
    next_held = (slot_valid_q[next_slot] | slot_pending_q[next_slot]) & (slot_row_q[next_slot] == next_row)
              & ~(ahead_q & ~next_slot);
    index_hit = slot_valid_q[want_slot] & (slot_row_q[want_slot] == want_row) & ~(ahead_q & ~want_slot);
  end

  // Fetch the wanted row on demand, then prefetch the next one while the
  // indexed instruction runs
  always_comb begin
    index_request = 1'b0;
    index_row = want_row;
    if (flush_valid | index_start) begin
      index_request = 1'b0;
    end else if (index_want & ~want_held & ~slot_pending_q[want_slot]) begin
      index_request = 1'b1;
    end else if (index_busy & want_held & ~next_held & ~slot_pending_q[next_slot] & (next_row <= last_row_q)) begin
      index_request = 1'b1;
      index_row = next_row;
    end
  end

  // Index row slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_pending_q <= '0;
      slot_row_q <= '0;
      vs2_q <= '0;
      ieew_q <= '0;
      last_row_q <= '0;
      ahead_q <= 1'b0;
      ahead_vs2_q <= '0;
    end else if (index_drop) begin
      // A kept row stays in the even slot, filled by a read ahead that answers now
      ahead_q <= 1'b0;
      if (ahead_keep) begin
        slot_valid_q[1] <= 1'b0;
        slot_pending_q[1] <= 1'b0;
        if (fill & response_tag.ahead) begin
          slot_valid_q[0] <= 1'b1;
          slot_pending_q[0] <= 1'b0;
        end
      end else begin
        slot_valid_q <= '0;
        slot_pending_q <= '0;
      end
      if (index_start) begin
        vs2_q <= index_vs2;
        ieew_q <= index_ieew;
        last_row_q <= 6'(({3'd0, index_vl - 10'd1} << index_ieew) >> 6);
      end
    end else begin
      if (fill) begin
        slot_valid_q[response_tag.slot] <= 1'b1;
        slot_pending_q[response_tag.slot] <= 1'b0;
      end
      if (grant_index) begin
        slot_valid_q[index_row[0]] <= 1'b0;
        slot_pending_q[index_row[0]] <= 1'b1;
        slot_row_q[index_row[0]] <= index_row;
        if (!index_row[0]) begin
          ahead_q <= 1'b0;
        end
      end
      if (grant_ahead) begin
        slot_valid_q[0] <= 1'b0;
        slot_pending_q[0] <= 1'b1;
        slot_row_q[0] <= '0;
        ahead_q <= 1'b1;
        ahead_vs2_q <= queue_vs2;
      end
    end
  end

  // Row data
  always_ff @(posedge clk) begin
    if (fill) begin
      slot_data_q[response_tag.slot] <= vrf_rd_resp_data;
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
