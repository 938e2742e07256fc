// Four-state reset testbench

`timescale 1ns/1ps

module vmu_reset_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_HCLK_CYCLES = 16;
  localparam int IDLE_CYCLES = 2000;

  // Ports
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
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
  logic         vrf_wr_ready = 1'b1;
  logic [4:0]   vrf_wr_reg;
  logic [511:0] vrf_wr_data;
  logic [63:0]  vrf_wr_be;
  logic         vrf_rd_valid;
  logic         vrf_rd_ready = 1'b1;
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
  logic         ptw_req_ready = 1'b1;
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

  // Clocks at their functional rates, the fabric clock out of phase
  initial begin
    #0.4;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end
  always #(CLK_PERIOD / 2) clk = ~clk;

  // Control outputs of each domain, which must never be unknown once the reset inputs rise.
  // Data outputs (tags, addresses, data, enables, completion fields, scan_out) are left out.
  localparam int CORE_CONTROLS = 7;
  localparam int FABRIC_CONTROLS = 3;
  localparam string CORE_NAMES [CORE_CONTROLS] = '{"seq_issue_ready", "seq_done_valid",
    "seq_stores_drained", "vrf_wr_valid", "vrf_rd_valid", "dc_req_valid", "ptw_req_valid"};
  localparam string FABRIC_NAMES [FABRIC_CONTROLS] = '{"csr_hreadyout", "csr_hresp", "csr_irq"};

  logic [CORE_CONTROLS-1:0] core_controls;
  logic [FABRIC_CONTROLS-1:0] fabric_controls;
  assign core_controls = {ptw_req_valid, dc_req_valid, vrf_rd_valid, vrf_wr_valid,
                          seq_stores_drained, seq_done_valid, seq_issue_ready};
  assign fabric_controls = {csr_irq, csr_hresp, csr_hreadyout};

  int unsigned core_samples;
  int unsigned fabric_samples;
  int unsigned core_unknown [CORE_CONTROLS];
  int unsigned fabric_unknown [FABRIC_CONTROLS];
  int          ready_cycle = -1;
  bit          checking = 1'b0;
  bit          started_unknown = 1'b0;

  // See that the run starts from X, before any reset can reach a flip-flop
  initial begin
    @(negedge clk);
    started_unknown = 1'b1;
    for (int bit_index = 0; bit_index < CORE_CONTROLS; bit_index++) begin
      if (!$isunknown(core_controls[bit_index])) started_unknown = 1'b0;
    end
  end

  // Sample each domain half a period after its rising edge
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      for (int bit_index = 0; bit_index < CORE_CONTROLS; bit_index++) begin
        if ($isunknown(core_controls[bit_index])) begin
          if (core_unknown[bit_index] == 0) begin
            $display("reset: %s is %b at %0.3f ns", CORE_NAMES[bit_index], core_controls[bit_index], $realtime);
          end
          core_unknown[bit_index]++;
        end
      end
      if (ready_cycle < 0 && seq_issue_ready === 1'b1) ready_cycle = core_samples;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      fabric_samples++;
      for (int bit_index = 0; bit_index < FABRIC_CONTROLS; bit_index++) begin
        if ($isunknown(fabric_controls[bit_index])) begin
          if (fabric_unknown[bit_index] == 0) begin
            $display("reset: %s is %b at %0.3f ns", FABRIC_NAMES[bit_index], fabric_controls[bit_index], $realtime);
          end
          fabric_unknown[bit_index]++;
        end
      end
    end
  end

  // Hold both resets from time zero, release them apart from any edge, then idle
  initial begin
    int unsigned failing;
    int unsigned data_unknown;
    $display("reset: both resets low for %0d fabric cycles", RESET_HCLK_CYCLES);
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #0.3;
    rst_n = 1'b1;
    #0.5;
    hresetn = 1'b1;
    checking = 1'b1;
    $display("reset: released at %0.3f ns, idling for %0d core cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    // One line for each control output, then the verdict
    failing = 0;
    for (int bit_index = 0; bit_index < CORE_CONTROLS; bit_index++) begin
      $display("reset: %s, %0d of %0d core samples unknown", CORE_NAMES[bit_index],
               core_unknown[bit_index], core_samples);
      if (core_unknown[bit_index]) failing++;
    end
    for (int bit_index = 0; bit_index < FABRIC_CONTROLS; bit_index++) begin
      $display("reset: %s, %0d of %0d fabric samples unknown", FABRIC_NAMES[bit_index],
               fabric_unknown[bit_index], fabric_samples);
      if (fabric_unknown[bit_index]) failing++;
    end

    // Count the unknown data bits for the record only
    data_unknown = $countbits({seq_done_tag, seq_done_trap, seq_done_cause, seq_done_vstart, seq_done_tval,
                               seq_done_trim, seq_done_vl, vrf_wr_reg, vrf_wr_data, vrf_wr_be, vrf_rd_reg,
                               dc_req_kind, dc_req_write, dc_req_addr0, dc_req_addr1, dc_req_data,
                               dc_req_be, dc_req_tag, ptw_req_vpn, csr_hrdata}, 1'bx, 1'bz);
    $display("reset: %0d data output bits unknown at the end", data_unknown);

    // A run that starts from known values shows nothing
    if (!started_unknown) begin
      $display("reset: control outputs were known before any reset could act, so the run did not start from X");
      failing++;
    end

    // The unit must also leave reset, or the check would see only its reset state
    if (ready_cycle < 0) begin
      $display("reset: seq_issue_ready never rose");
      failing++;
    end else begin
      $display("reset: seq_issue_ready rose %0d core cycles after the release", ready_cycle);
    end

    if (failing) begin
      $display("reset: FAIL, %0d %s", failing, failing == 1 ? "finding" : "findings");
      $fatal(1);
    end
    $display("reset: PASS, %0d control outputs known over %0d core and %0d fabric cycles",
             CORE_CONTROLS + FABRIC_CONTROLS, core_samples, fabric_samples);
    $finish;
  end

endmodule
