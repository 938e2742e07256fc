// Scan shift testbench

`timescale 1ns/1ps

module vmu_scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 16384;
  localparam real PERIOD = 10.0;

  // Ports
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  logic         seq_issue_valid = 1'b0;
  logic         seq_issue_ready;
  logic [4:0]   seq_issue_tag = '0;
  logic         seq_issue_store = 1'b0;
  logic [1:0]   seq_issue_mode = '0;
  logic         seq_issue_ff = 1'b0;
  logic         seq_issue_masked = 1'b0;
  logic [1:0]   seq_issue_eew = '0;
  logic [1:0]   seq_issue_ieew = '0;
  logic [2:0]   seq_issue_nf = '0;
  logic [1:0]   seq_issue_emul = '0;
  logic [4:0]   seq_issue_vd = '0;
  logic [4:0]   seq_issue_vs2 = '0;
  logic [63:0]  seq_issue_base = '0;
  logic [63:0]  seq_issue_stride = '0;
  logic [9:0]   seq_issue_vl = '0;
  logic [9:0]   seq_issue_vstart = '0;
  logic         seq_issue_user = 1'b0;
  logic         seq_done_valid;
  logic [4:0]   seq_done_tag;
  logic         seq_done_trap;
  logic [4:0]   seq_done_cause;
  logic [9:0]   seq_done_vstart;
  logic [63:0]  seq_done_tval;
  logic         seq_done_trim;
  logic [9:0]   seq_done_vl;
  logic         seq_stores_drained;
  logic         seq_kill_valid = 1'b0;
  logic [4:0]   seq_kill_tag = '0;
  logic         seq_tlb_inv = 1'b0;

  logic         vrf_wr_valid;
  logic         vrf_wr_ready = 1'b0;
  logic [4:0]   vrf_wr_reg;
  logic [511:0] vrf_wr_data;
  logic [63:0]  vrf_wr_be;
  logic         vrf_rd_valid;
  logic         vrf_rd_ready = 1'b0;
  logic [4:0]   vrf_rd_reg;
  logic         vrf_rd_resp_valid = 1'b0;
  logic [511:0] vrf_rd_resp_data = '0;

  logic         dc_req_valid;
  logic         dc_req_kind;
  logic         dc_req_write;
  logic [39:0]  dc_req_addr0;
  logic [39:0]  dc_req_addr1;
  logic [511:0] dc_req_data;
  logic [63:0]  dc_req_be;
  logic [7:0]   dc_req_tag;
  logic         dc_credit = 1'b0;
  logic         dc_resp_valid = 1'b0;
  logic [7:0]   dc_resp_tag = '0;
  logic [511:0] dc_resp_data = '0;
  logic [1:0]   dc_resp_err = '0;

  logic         ptw_req_valid;
  logic         ptw_req_ready = 1'b0;
  logic [26:0]  ptw_req_vpn;
  logic         ptw_resp_valid = 1'b0;
  logic [26:0]  ptw_resp_vpn = '0;
  logic [27:0]  ptw_resp_ppn = '0;
  logic [2:0]   ptw_resp_perm = '0;
  logic         ptw_resp_cacheable = 1'b0;
  logic         ptw_resp_fault = 1'b0;

  logic         csr_hsel = 1'b0;
  logic [11:0]  csr_haddr = '0;
  logic [1:0]   csr_htrans = '0;
  logic         csr_hwrite = 1'b0;
  logic [2:0]   csr_hsize = '0;
  logic [31:0]  csr_hwdata = '0;
  logic         csr_hready = 1'b1;
  logic         csr_hreadyout;
  logic [31:0]  csr_hrdata;
  logic         csr_hresp;
  logic         csr_irq;

  vmu dut (.*);

  // Both clocks at the shift rate, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  // Chain lengths and polarities from the netlist, patterns and results
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          sent [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int          first_known [CHAINS];
  int unsigned matched [CHAINS];
  int unsigned wrong [CHAINS];

  initial begin
    int unsigned longest;
    int unsigned failing;
    int unsigned seed;

    // Read the chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), invert[chain])) begin
        $display("scan: FAIL, no length or polarity given for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] == 0 || length[chain] > MAX_LENGTH) begin
        $display("scan: FAIL, chain %0d has an impossible length %0d", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
      first_known[chain] = -1;
      matched[chain] = 0;
      wrong[chain] = 0;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan: shifting %0d bits through %0d chains", longest + PATTERN_BITS, CHAINS);

    // Sample every output before the next bit goes in, half a period after the shift edge
    for (int unsigned cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic out;
        out = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(out)) first_known[chain] = cycle;
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          if (out === (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            matched[chain]++;
          end else begin
            if (wrong[chain] < 4) begin
              $display("scan: chain %0d, shift %0d: out %b, expected %b", chain, cycle, out,
                       sent[chain][cycle - length[chain]] ^ invert[chain]);
            end
            wrong[chain]++;
          end
        end
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 1000 == 999) $display("scan: %0d shifts, %0.1f us", cycle + 1, $realtime / 1000.0);
    end

    // Every chain starts from X, so its first known bit must come out after exactly its length
    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = first_known[chain] == int'(length[chain]) && wrong[chain] == 0 && matched[chain] == PATTERN_BITS;
      $display("scan: chain %0d, length %0d, %s, first known bit after %0d shifts, %0d of %0d bits right: %s",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting",
               first_known[chain], matched[chain], PATTERN_BITS, good ? "pass" : "FAIL");
      if (!good) failing++;
    end
    if (failing) begin
      $display("scan: FAIL, %0d of %0d chains", failing, CHAINS);
      $fatal(1);
    end
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
