// Micro-TLB

module vmu_utlb (
  input  logic             clk,
  input  logic             rst_n,

  // invalidate from the sequencer
  input  logic             seq_tlb_inv,

  // page-table walker
  output logic             ptw_req_valid,
  input  logic             ptw_req_ready,
  output logic [26:0]      ptw_req_vpn,
  input  logic             ptw_resp_valid,
  input  logic [26:0]      ptw_resp_vpn,
  input  logic [27:0]      ptw_resp_ppn,
  input  logic [2:0]       ptw_resp_perm,
  input  logic             ptw_resp_cacheable,
  input  logic             ptw_resp_fault,

  // lookup lanes P2 to P4
  input  logic             advance_front,
  input  logic [1:0]       p2_need,
  input  logic [1:0][26:0] p2_vpn,
  input  logic [1:0]       p3_need,
  input  logic [1:0][26:0] p3_vpn,
  input  logic [1:0]       p4_need,
  input  logic [1:0][26:0] p4_vpn,
  output logic             tlb_hold,
  output logic [1:0][27:0] tlb_ppn,
  output logic [1:0][2:0]  tlb_perm,
  output logic [1:0]       tlb_cacheable,
  output logic [1:0]       tlb_fault
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_REQUEST,
    WALK_WAIT
  } walk_state_t;

  // entry tags and walker fault register
  logic [31:0][26:0] tag_q;
  logic [31:0]       valid_q;
  logic              fault_valid_q;
  logic [26:0]       fault_vpn_q;
  logic              invalidate_q;

  // P3 and P4 lane state
  logic [1:0][31:0]  hit3_q;
  logic [1:0]        fault3_q;
  logic [1:0]        hit4_q;
  logic [1:0][4:0]   index4_q;
  logic [1:0]        fault4_q;
  logic              fresh_q;

  // walker
  walk_state_t       walk_state_q;
  logic [26:0]       walk_vpn_q;
  logic              stale_q;
  logic              response_valid_q;
  logic [26:0]       response_vpn_q;
  logic [27:0]       response_ppn_q;
  logic [2:0]        response_perm_q;
  logic              response_cacheable_q;
  logic              response_fault_q;
  logic              refill_pending_q;
  logic [4:0]        round_robin_q;

  // macro ports
  logic [1:0]        ram_rd_en;
  logic [1:0][4:0]   ram_rd_addr;
  logic [1:0][45:0]  ram_rd_data;
  logic [1:0]        ram_wr_en;
  logic [1:0][4:0]   ram_wr_addr;
  logic [1:0][45:0]  ram_wr_data;
  logic [1:0][45:0]  ram_wr_mask;

  logic [1:0][31:0]  match2;
  logic [1:0]        fault_match2;
  logic [1:0][4:0]   index3;
  logic [1:0]        parity_good;
  logic [1:0]        lane_ready;
  logic [1:0]        lane_miss;
  logic [1:0]        lane_bad;
  logic              response_taken;
  logic              response_stale;
  logic              refill_write;
  logic              fault_write;
  logic [31:0]       excluded;
  logic [31:0]       free_entries;
  logic              victim_found;
  logic [4:0]        victim;
  logic [1:0][26:0]  vpn3_next;
  logic [1:0][26:0]  vpn4_next;
  logic [1:0][31:0]  hit3_next;
  logic [1:0]        fault3_next;
  logic [1:0]        hit4_next;
  logic [1:0][4:0]   index4_next;
  logic [1:0]        fault4_next;
  logic [31:0]       valid_next;

  // P2: compare both lanes against every tag
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < 32; n++) begin
        match2[lane][n] = valid_q[n] & ~invalidate_q & (tag_q[n] == p2_vpn[lane]);
      end
      fault_match2[lane] = fault_valid_q & ~invalidate_q & (fault_vpn_q == p2_vpn[lane]);
    end
  end

  // P3: encode the hit onto the read address
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      index3[lane] = '0;
      for (int n = 0; n < 32; n++) begin
        if (hit3_q[lane][n]) begin
          index3[lane] = index3[lane] | 5'(n);
        end
      end
    end
  end

  // Read again at P4 while it waits, so its data stays in place
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (advance_front) begin
        ram_rd_en[lane] = p3_need[lane];
        ram_rd_addr[lane] = index3[lane];
      end else begin
        ram_rd_en[lane] = p4_need[lane];
        ram_rd_addr[lane] = index4_q[lane];
      end
    end
  end

  vmu_ram_32x46 u_ram [1:0] (
    .clk     (clk),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .wr_mask (ram_wr_mask)
  );

  // P4: entry data, parity and misses
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      tlb_ppn[lane] = ram_rd_data[lane][27:0];
      tlb_perm[lane] = ram_rd_data[lane][30:28];
      tlb_cacheable[lane] = ram_rd_data[lane][31];
      tlb_fault[lane] = fault4_q[lane];
      parity_good[lane] = ~^ram_rd_data[lane][32:0];
      lane_ready[lane] = ~p4_need[lane] | fault4_q[lane] | (hit4_q[lane] & fresh_q & parity_good[lane]);
      lane_miss[lane] = p4_need[lane] & ~fault4_q[lane] & ~hit4_q[lane];
      lane_bad[lane] = p4_need[lane] & ~fault4_q[lane] & hit4_q[lane] & fresh_q & ~parity_good[lane];
    end
    tlb_hold = ~&lane_ready;
  end

  // Decide what the walker response does
  always_comb begin
    response_taken = (walk_state_q == WALK_WAIT) & response_valid_q & (response_vpn_q == walk_vpn_q);
    response_stale = stale_q | invalidate_q;
    fault_write = response_taken & ~response_stale & response_fault_q;
  end

  // Choose a victim that no lane in P3 or P4 is using
  always_comb begin
    excluded = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (p3_need[lane]) begin
        excluded = excluded | hit3_q[lane];
      end
      if (p4_need[lane] & hit4_q[lane]) begin
        excluded[index4_q[lane]] = 1'b1;
      end
    end
    free_entries = ~valid_q & ~excluded;
    victim_found = 1'b0;
    victim = round_robin_q;
    for (int n = 31; n >= 0; n--) begin
      if (free_entries[n]) begin
        victim_found = 1'b1;
        victim = 5'(n);
      end
    end
    if (!victim_found) begin
      victim_found = ~excluded[round_robin_q];
    end
    refill_write = refill_pending_q & ~invalidate_q & victim_found;
  end

  // Write both data macros together
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      ram_wr_en[lane] = refill_write;
      ram_wr_addr[lane] = victim;
      ram_wr_data[lane] = {13'd0, ^{response_cacheable_q, response_perm_q, response_ppn_q}, response_cacheable_q, response_perm_q, response_ppn_q};
      ram_wr_mask[lane] = {13'd0, {33{1'b1}}};
    end
  end

  // Next P3 and P4 state, with the refill or fault folded in
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (advance_front) begin
        vpn3_next[lane] = p2_vpn[lane];
        vpn4_next[lane] = p3_vpn[lane];
        hit3_next[lane] = p2_need[lane] ? match2[lane] : 32'd0;
        fault3_next[lane] = p2_need[lane] & fault_match2[lane];
        hit4_next[lane] = p3_need[lane] & (|hit3_q[lane]);
        index4_next[lane] = index3[lane];
        fault4_next[lane] = p3_need[lane] & fault3_q[lane];
      end else begin
        vpn3_next[lane] = p3_vpn[lane];
        vpn4_next[lane] = p4_vpn[lane];
        hit3_next[lane] = hit3_q[lane];
        fault3_next[lane] = fault3_q[lane];
        hit4_next[lane] = hit4_q[lane] & ~lane_bad[lane];
        index4_next[lane] = index4_q[lane];
        fault4_next[lane] = fault4_q[lane];
      end

      if (refill_write) begin
        if (vpn3_next[lane] == response_vpn_q) begin
          hit3_next[lane] = 32'd1 << victim;
        end else begin
          hit3_next[lane][victim] = 1'b0;
        end
        if (vpn4_next[lane] == response_vpn_q) begin
          hit4_next[lane] = 1'b1;
          index4_next[lane] = victim;
        end
      end

      if (fault_write) begin
        if (vpn3_next[lane] == response_vpn_q) begin
          fault3_next[lane] = 1'b1;
        end
        if (vpn4_next[lane] == response_vpn_q) begin
          fault4_next[lane] = 1'b1;
        end
      end
    end
  end

  // Next valid bits
  always_comb begin
    valid_next = valid_q;
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_bad[lane]) begin
        valid_next[index4_q[lane]] = 1'b0;
      end
    end
    if (refill_write) begin
      valid_next[victim] = 1'b1;
    end
    if (invalidate_q) begin
      valid_next = '0;
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    if (refill_write) begin
      tag_q[victim] <= response_vpn_q;
    end
  end

  // Entry state and lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      invalidate_q <= 1'b0;
      fault_valid_q <= 1'b0;
      fault_vpn_q <= '0;
      hit3_q <= '0;
      fault3_q <= '0;
      hit4_q <= '0;
      index4_q <= '0;
      fault4_q <= '0;
      fresh_q <= 1'b0;
      round_robin_q <= '0;
    end else begin
      valid_q <= valid_next;
      invalidate_q <= seq_tlb_inv;
      hit3_q <= hit3_next;
      fault3_q <= fault3_next;
      hit4_q <= hit4_next;
      index4_q <= index4_next;
      fault4_q <= fault4_next;
      fresh_q <= ~refill_write;

      if (invalidate_q) begin
        fault_valid_q <= 1'b0;
      end else if (fault_write) begin
        fault_valid_q <= 1'b1;
        fault_vpn_q <= response_vpn_q;
      end

      if (refill_pending_q & ~invalidate_q & (refill_write | ~victim_found)) begin
        round_robin_q <= round_robin_q + 5'd1;
      end
    end
  end

  // Walker request and response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state_q <= WALK_IDLE;
      walk_vpn_q <= '0;
      stale_q <= 1'b0;
      ptw_req_valid <= 1'b0;
      response_valid_q <= 1'b0;
      refill_pending_q <= 1'b0;
    end else begin
      response_valid_q <= ptw_resp_valid;

      if (walk_state_q == WALK_IDLE) begin
        if (|lane_miss & ~refill_pending_q) begin
          walk_state_q <= WALK_REQUEST;
          walk_vpn_q <= lane_miss[0] ? p4_vpn[0] : p4_vpn[1];
          stale_q <= 1'b0;
          ptw_req_valid <= 1'b1;
        end
      end else if (walk_state_q == WALK_REQUEST) begin
        if (ptw_req_ready) begin
          walk_state_q <= WALK_WAIT;
          ptw_req_valid <= 1'b0;
        end
      end else if (response_taken) begin
        walk_state_q <= WALK_IDLE;
      end

      if (invalidate_q & (walk_state_q != WALK_IDLE)) begin
        stale_q <= 1'b1;
      end

      if (response_taken & ~response_stale & ~response_fault_q) begin
        refill_pending_q <= 1'b1;
      end else if (refill_write | invalidate_q) begin
        refill_pending_q <= 1'b0;
      end
    end
  end

  // Response fields, held from the response until its refill
  always_ff @(posedge clk) begin
    if (ptw_resp_valid & ~refill_pending_q & ~response_taken) begin
      response_vpn_q <= ptw_resp_vpn;
      response_ppn_q <= ptw_resp_ppn;
      response_perm_q <= ptw_resp_perm;
      response_cacheable_q <= ptw_resp_cacheable;
      response_fault_q <= ptw_resp_fault;
    end
  end

  assign ptw_req_vpn = walk_vpn_q;

`ifndef SYNTHESIS
  // Check that a page sits in at most one valid entry
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (p2_need[lane]) begin
          assert ($onehot0(match2[lane]))
            else $error("micro-TLB lane %0d: page %h matches entries %h", lane, p2_vpn[lane], match2[lane]);
        end
      end
      if (refill_write) begin
        for (int n = 0; n < 32; n++) begin
          assert (!(valid_next[n] && 5'(n) != victim && tag_q[n] == response_vpn_q))
            else $error("micro-TLB: page %h entered in entry %0d while entry %0d holds it", response_vpn_q, victim, n);
        end
      end
    end
  end
`endif

endmodule
