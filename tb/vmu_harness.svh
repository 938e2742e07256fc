// Vicosa-VMU testbench harness

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  assign rst_n = core_reset_line;
  assign hresetn = fabric_reset_line;

  // Scan held off
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Sequencer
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

  // Register file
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

  // Data cache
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

  // Page-table walker
  logic         ptw_req_valid;
  logic         ptw_req_ready = 1'b1;
  logic [26:0]  ptw_req_vpn;
  logic         ptw_resp_valid = 1'b0;
  logic [26:0]  ptw_resp_vpn = '0;
  logic [27:0]  ptw_resp_ppn = '0;
  logic [2:0]   ptw_resp_perm = '0;
  logic         ptw_resp_cacheable = 1'b0;
  logic         ptw_resp_fault = 1'b0;

  // AHB-Lite
  logic         csr_hsel;
  logic [11:0]  csr_haddr;
  logic [1:0]   csr_htrans;
  logic         csr_hwrite;
  logic [2:0]   csr_hsize;
  logic [31:0]  csr_hwdata;
  logic         csr_hready;
  logic         csr_hreadyout;
  logic [31:0]  csr_hrdata;
  logic         csr_hresp;
  logic         csr_irq;

  // Copy the master's variables a quarter period after each falling edge.
  // Continuous assignments from package variables are not re-evaluated by
  // the simulator once the design is a netlist, so module code drives them.
  initial begin
    csr_hsel = 1'b0;
    csr_haddr = '0;
    csr_htrans = 2'b00;
    csr_hwrite = 1'b0;
    csr_hsize = 3'd2;
    csr_hwdata = '0;
  end

  always @(negedge hclk) begin
    #(hclk_period * 0.25);
    csr_hsel = ahb_hsel;
    csr_haddr = ahb_haddr;
    csr_htrans = ahb_htrans;
    csr_hwrite = ahb_hwrite;
    csr_hsize = ahb_hsize;
    csr_hwdata = ahb_hwdata;
  end

  assign csr_hready = csr_hreadyout;

  vmu dut (
    .clk                (clk),
    .hclk               (hclk),
    .rst_n              (rst_n),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .seq_issue_valid    (seq_issue_valid),
    .seq_issue_ready    (seq_issue_ready),
    .seq_issue_tag      (seq_issue_tag),
    .seq_issue_store    (seq_issue_store),
    .seq_issue_mode     (seq_issue_mode),
    .seq_issue_ff       (seq_issue_ff),
    .seq_issue_masked   (seq_issue_masked),
    .seq_issue_eew      (seq_issue_eew),
    .seq_issue_ieew     (seq_issue_ieew),
    .seq_issue_nf       (seq_issue_nf),
    .seq_issue_emul     (seq_issue_emul),
    .seq_issue_vd       (seq_issue_vd),
    .seq_issue_vs2      (seq_issue_vs2),
    .seq_issue_base     (seq_issue_base),
    .seq_issue_stride   (seq_issue_stride),
    .seq_issue_vl       (seq_issue_vl),
    .seq_issue_vstart   (seq_issue_vstart),
    .seq_issue_user     (seq_issue_user),
    .seq_done_valid     (seq_done_valid),
    .seq_done_tag       (seq_done_tag),
    .seq_done_trap      (seq_done_trap),
    .seq_done_cause     (seq_done_cause),
    .seq_done_vstart    (seq_done_vstart),
    .seq_done_tval      (seq_done_tval),
    .seq_done_trim      (seq_done_trim),
    .seq_done_vl        (seq_done_vl),
    .seq_stores_drained (seq_stores_drained),
    .seq_kill_valid     (seq_kill_valid),
    .seq_kill_tag       (seq_kill_tag),
    .seq_tlb_inv        (seq_tlb_inv),
    .vrf_wr_valid       (vrf_wr_valid),
    .vrf_wr_ready       (vrf_wr_ready),
    .vrf_wr_reg         (vrf_wr_reg),
    .vrf_wr_data        (vrf_wr_data),
    .vrf_wr_be          (vrf_wr_be),
    .vrf_rd_valid       (vrf_rd_valid),
    .vrf_rd_ready       (vrf_rd_ready),
    .vrf_rd_reg         (vrf_rd_reg),
    .vrf_rd_resp_valid  (vrf_rd_resp_valid),
    .vrf_rd_resp_data   (vrf_rd_resp_data),
    .dc_req_valid       (dc_req_valid),
    .dc_req_kind        (dc_req_kind),
    .dc_req_write       (dc_req_write),
    .dc_req_addr0       (dc_req_addr0),
    .dc_req_addr1       (dc_req_addr1),
    .dc_req_data        (dc_req_data),
    .dc_req_be          (dc_req_be),
    .dc_req_tag         (dc_req_tag),
    .dc_credit          (dc_credit),
    .dc_resp_valid      (dc_resp_valid),
    .dc_resp_tag        (dc_resp_tag),
    .dc_resp_data       (dc_resp_data),
    .dc_resp_err        (dc_resp_err),
    .ptw_req_valid      (ptw_req_valid),
    .ptw_req_ready      (ptw_req_ready),
    .ptw_req_vpn        (ptw_req_vpn),
    .ptw_resp_valid     (ptw_resp_valid),
    .ptw_resp_vpn       (ptw_resp_vpn),
    .ptw_resp_ppn       (ptw_resp_ppn),
    .ptw_resp_perm      (ptw_resp_perm),
    .ptw_resp_cacheable (ptw_resp_cacheable),
    .ptw_resp_fault     (ptw_resp_fault),
    .csr_hsel           (csr_hsel),
    .csr_haddr          (csr_haddr),
    .csr_htrans         (csr_htrans),
    .csr_hwrite         (csr_hwrite),
    .csr_hsize          (csr_hsize),
    .csr_hwdata         (csr_hwdata),
    .csr_hready         (csr_hready),
    .csr_hreadyout      (csr_hreadyout),
    .csr_hrdata         (csr_hrdata),
    .csr_hresp          (csr_hresp),
    .csr_irq            (csr_irq)
  );

  // Bench objects
  vmu_model       model;
  cache_agent     cache;
  walker_agent    walker;
  vrf_agent       vrf;
  sequencer_agent sequencer;
  bit             bench_ready = 0;
  string          test_name = "workload";
  int             seed = 1;
  longint         cycle_limit = 60000;
  bit             trace = 0;
  int             core_reset_edges = 0;
  bit             fabric_in_reset = 1;
  int             fabric_reset_edges = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("patience=%d", patience));
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", clk_period))
      ;
    hclk_period = 2.0 * clk_period * 1.0063;
    seed_random(seed);
    run_name = $sformatf("%s seed %0d", test_name, seed);
    bench = new();
    model = bench.model;
    cache = bench.cache;
    walker = bench.walker;
    vrf = bench.vrf;
    sequencer = bench.sequencer;
    bench_ready = 1;
  end

  // Run hclk 0.63% off twice the core period and out of phase, so that the clocks drift
  initial begin
    #0.2;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.57;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    clk_rises++;

  always @(posedge hclk)
    hclk_rises++;

  // Core reset tracking
  always @(negedge rst_n) begin
    core_in_reset = 1;
    core_reset_edges = 0;
    hclk_since_core_fall = 0;
    if (bench_ready) begin
      cache.reset();
      walker.reset();
      vrf.reset();
      sequencer.reset();
    end
  end

  always @(posedge clk)
    if (core_in_reset && core_reset_edges < 1000)
      core_reset_edges++;

  // Fabric reset tracking
  always @(negedge hresetn) begin
    fabric_in_reset = 1;
    fabric_reset_edges = 0;
  end

  always @(posedge hclk) begin
    if (fabric_in_reset && fabric_reset_edges < 1000)
      fabric_reset_edges++;
    if (hclk_since_core_fall < 1000)
      hclk_since_core_fall++;
    if (!core_in_reset && hclk_since_core_ready < 1000)
      hclk_since_core_ready++;
  end

  // Outputs seen at the falling edge
  bit [7:0] outputs_seen = '0;

  function automatic bit [7:0] core_outputs();
    return {seq_issue_ready, seq_done_valid, vrf_wr_valid, vrf_rd_valid, dc_req_valid, ptw_req_valid,
            seq_done_trap, seq_stores_drained};
  endfunction

  // Check registered outputs
  always @(negedge clk) begin
    #(clk_period * 0.5 - 0.002);
    if (bench_ready && !core_in_reset && core_outputs() != outputs_seen)
      fail($sformatf("outputs changed within the cycle after the inputs changed (issue_ready, done, vrf_wr, vrf_rd, dc_req, ptw_req, trap, drained: %b then %b)",
                     outputs_seen, core_outputs()));
  end

  // Store drain checks. A store retires before it completes, so its completion is held to the
  // output from the cycle in which it is shown.
  int quiet_cycles = 0;
  bit drain_reported = 0;

  function automatic void check_drain_output();
    if (core_in_reset) begin
      quiet_cycles = 0;
      if (core_reset_edges >= 3 && seq_stores_drained)
        fail("seq_stores_drained high during a core reset or before the unit takes issue again");
      return;
    end
    if (seq_stores_drained) begin
      if (cache.writes_waiting != 0)
        fail($sformatf("seq_stores_drained high with %0d cache writes not yet answered", cache.writes_waiting));
      if (sequencer.unperformed.size() != 0)
        sequencer.check_drained();
    end

    // Rise within a bound once traffic stops
    if (sequencer.idle() && !cache.hold_credits)
      quiet_cycles++;
    else begin
      quiet_cycles = 0;
      drain_reported = 0;
    end
    if (quiet_cycles > drain_limit * patience && !seq_stores_drained && !drain_reported) begin
      fail($sformatf("seq_stores_drained still low %0d cycles after the last instruction completed, %0d cache writes unanswered",
                     drain_limit * patience, cache.writes_waiting));
      drain_reported = 1;
    end
  endfunction

  // A trap or trim holds issue until every cache read and register file read has returned. Look
  // before this cycle's responses are driven, so that one still to be taken counts as outstanding.
  bit flush_open = 0;

  function automatic void check_flush_end();
    int reads_due;
    if (core_in_reset) begin
      flush_open = 0;
      return;
    end
    if (seq_done_valid && (seq_done_trap || seq_done_trim))
      flush_open = 1;
    else if (flush_open && seq_issue_ready) begin
      flush_open = 0;
      reads_due = cache.response_due.size() - cache.writes_waiting;
      if (reads_due != 0 || vrf.outstanding != 0)
        fail($sformatf("the unit takes issue after a trap with %0d cache reads and %0d register reads outstanding",
                       reads_due, vrf.outstanding));
    end
  endfunction

  // A new register read must serve an instruction in flight, killed and not yet settled, or ended
  // by a trap or trim whose flush is still running. A request held over from an earlier cycle keeps
  // its register.
  bit read_request_open = 0;

  function automatic void check_read_request(bit read_ready);
    if (!core_in_reset && vrf_rd_valid && !read_request_open && !sequencer.register_read_open(vrf_rd_reg))
      fail($sformatf("register file read of v%0d, which no instruction in flight reads", vrf_rd_reg));
    read_request_open = !core_in_reset && vrf_rd_valid && !read_ready;
  endfunction

  // Step the core ports
  always @(negedge clk) begin
    bit         write_ready;
    bit         read_ready;
    bit         read_response;
    bit [511:0] read_data;
    bit         wrote;
    bit         credit;
    bit         response;
    bit [7:0]   response_tag;
    bit [511:0] response_data;
    bit [1:0]   response_error;
    bit         walk_ready;
    bit         walk_response;
    bit [26:0]  walk_vpn;
    bit [27:0]  walk_ppn;
    bit [2:0]   walk_perm;
    bit         walk_cacheable;
    bit         walk_fault;
    bit         walk_invalidate;
    bit         issue_valid;
    instruction_t     payload;
    bit         kill_valid;
    bit [4:0]   kill_tag;
    bit         invalidate;
    if (bench_ready) begin
      cycle++;
      outputs_seen = core_outputs();

      // Detect the end of reset
      if (core_in_reset && core_reset_edges >= 3) begin
        if (seq_issue_ready && rst_n) begin
          core_in_reset = 0;
          core_ready_cycle = cycle;
          hclk_since_core_ready = 0;
          completions_at_reset = sequencer.completions;
          requests_at_reset = cache.requests;
          note("core reset over, the unit takes issue");
        end else if (seq_issue_ready || vrf_wr_valid || vrf_rd_valid || dc_req_valid ||
                     ptw_req_valid || seq_done_valid)
          fail($sformatf("output active during core reset: issue_ready %0d vrf_wr %0d vrf_rd %0d dc_req %0d ptw_req %0d done %0d",
                         seq_issue_ready, vrf_wr_valid, vrf_rd_valid, dc_req_valid,
                         ptw_req_valid, seq_done_valid));
      end

      // Take completion, then check the drain output
      sequencer.take_completion(core_in_reset, seq_done_valid, seq_done_tag, seq_done_trap,
                          seq_done_cause, seq_done_vstart, seq_done_tval, seq_done_trim,
                          seq_done_vl);
      if (trace && seq_stores_drained != seen_drained)
        $display("cycle %0d: stores drained %0d", cycle, seq_stores_drained);
      seen_drained = seq_stores_drained;
      check_drain_output();
      check_flush_end();

      // Take rows and ports
      vrf.step(core_in_reset, vrf_wr_valid, vrf_wr_reg, vrf_wr_data, vrf_wr_be, vrf_rd_valid,
               vrf_rd_reg, write_ready, read_ready, read_response, read_data, wrote);
      check_read_request(read_ready);
      if (!core_in_reset && vrf_rd_valid && read_ready)
        sequencer.index_read(vrf_rd_reg);
      if (wrote)
        sequencer.register_write(vrf_wr_reg, vrf_wr_data, vrf_wr_be);
      cache.step(core_in_reset, dc_req_valid, dc_req_kind, dc_req_write, dc_req_addr0,
                 dc_req_addr1, dc_req_data, dc_req_be, dc_req_tag, credit, response,
                 response_tag, response_data, response_error);
      walker.step(core_in_reset, ptw_req_valid, ptw_req_vpn, walk_ready, walk_response, walk_vpn,
                  walk_ppn, walk_perm, walk_cacheable, walk_fault, walk_invalidate);
      sequencer.drive(core_in_reset, seq_issue_ready, issue_valid, payload, kill_valid, kill_tag,
                invalidate);
      if (issue_valid && seq_issue_ready && !core_in_reset && first_issue_cycle < 0)
        first_issue_cycle = cycle;

      seen_active = dc_req_valid || vrf_wr_valid || vrf_rd_valid || ptw_req_valid;

      // Port trace on request
      if (trace) begin
        if (issue_valid)
          $display("cycle %0d: issue %s ready %0d (issued %0d, pending %0d, in flight %0d)", cycle, mnemonic(payload), seq_issue_ready, sequencer.issued, sequencer.pending.size(), sequencer.inflight.size());
        if (seq_done_valid)
          $display("cycle %0d: done tag %0d trap %0d cause %0d vstart %0d tval 0x%0h trim %0d vl %0d",
                   cycle, seq_done_tag, seq_done_trap, seq_done_cause, seq_done_vstart, seq_done_tval,
                   seq_done_trim, seq_done_vl);
        if (kill_valid || invalidate | walk_invalidate)
          $display("cycle %0d: kill %0d tag %0d invalidate %0d", cycle, kill_valid, kill_tag,
                   invalidate | walk_invalidate);
        if (dc_req_valid)
          $display("cycle %0d: cache %s %s 0x%0h 0x%0h enables 0x%0h tag %0d", cycle,
                   kind_word(dc_req_kind), access_word(dc_req_write), dc_req_addr0,
                   dc_req_addr1, dc_req_be, dc_req_tag);
        if (response)
          $display("cycle %0d: cache response tag %0d error %b", cycle, response_tag, response_error);
        if (ptw_req_valid)
          $display("cycle %0d: walk request 0x%0h ready %0d", cycle, ptw_req_vpn, walk_ready);
        if (walk_response)
          $display("cycle %0d: walk response 0x%0h ppn 0x%0h perm %b cacheable %0d fault %0d", cycle,
                   walk_vpn, walk_ppn, walk_perm, walk_cacheable, walk_fault);
        if (vrf_wr_valid)
          $display("cycle %0d: row write v%0d enables 0x%0h ready %0d", cycle, vrf_wr_reg, vrf_wr_be,
                   write_ready);
        if (vrf_rd_valid)
          $display("cycle %0d: row read v%0d ready %0d", cycle, vrf_rd_reg, read_ready);
      end

      // Drive inputs
      vrf_wr_ready = write_ready;
      vrf_rd_ready = read_ready;
      vrf_rd_resp_valid = read_response;
      vrf_rd_resp_data = read_data;
      dc_credit = credit;
      dc_resp_valid = response;
      dc_resp_tag = response_tag;
      dc_resp_data = response_data;
      dc_resp_err = response_error;
      ptw_req_ready = walk_ready;
      ptw_resp_valid = walk_response;
      ptw_resp_vpn = walk_vpn;
      ptw_resp_ppn = walk_ppn;
      ptw_resp_perm = walk_perm;
      ptw_resp_cacheable = walk_cacheable;
      ptw_resp_fault = walk_fault;
      seq_issue_valid = issue_valid;
      seq_issue_tag = payload.tag;
      seq_issue_store = payload.store;
      seq_issue_mode = payload.mode;
      seq_issue_ff = payload.ff;
      seq_issue_masked = payload.masked;
      seq_issue_eew = payload.eew;
      seq_issue_ieew = payload.ieew;
      seq_issue_nf = payload.nf;
      seq_issue_emul = payload.emul;
      seq_issue_vd = payload.vd;
      seq_issue_vs2 = payload.vs2;
      seq_issue_base = payload.base;
      seq_issue_stride = payload.stride;
      seq_issue_vl = payload.vl;
      seq_issue_vstart = payload.vstart;
      seq_issue_user = payload.user;
      seq_kill_valid = kill_valid;
      seq_kill_tag = kill_tag;
      seq_tlb_inv = invalidate | walk_invalidate;
    end
  end

  // Check registered AHB outputs
  always @(negedge hclk) begin
    bit [34:0] fabric_outputs;
    fabric_outputs = {csr_hreadyout, csr_hresp, csr_irq, csr_hrdata};
    #(hclk_period * 0.5 - 0.002);
    if (bench_ready && fabric_outputs != {csr_hreadyout, csr_hresp, csr_irq, csr_hrdata})
      fail($sformatf("AHB slave outputs changed within the cycle after the inputs changed (hreadyout %0d hresp %0d irq %0d hrdata 0x%0h, then %0d %0d %0d 0x%0h)",
                     fabric_outputs[34], fabric_outputs[33], fabric_outputs[32], fabric_outputs[31:0],
                     csr_hreadyout, csr_hresp, csr_irq, csr_hrdata));
  end

  // Sample the AHB slave
  always @(negedge hclk) begin
    seen_hreadyout = csr_hreadyout;
    seen_hresp = csr_hresp;
    seen_hrdata = csr_hrdata;
    seen_irq = csr_irq;
    if (trace && (csr_hsel || !csr_hreadyout || csr_hresp))
      $display("hclk fall %0d: hsel %0d htrans %0d haddr 0x%03h hwrite %0d hwdata 0x%0h hreadyout %0d hresp %0d hrdata 0x%0h",
               hclk_falls, csr_hsel, csr_htrans, csr_haddr, csr_hwrite, csr_hwdata, csr_hreadyout, csr_hresp,
               csr_hrdata);
    hclk_falls++;
    if (fabric_in_reset && !hresetn && fabric_reset_edges >= 3)
      if (!csr_hreadyout || csr_hresp || csr_hrdata != 0 || csr_irq)
        fail($sformatf("AHB slave active during fabric reset: hreadyout %0d hresp %0d hrdata 0x%0h irq %0d",
                       csr_hreadyout, csr_hresp, csr_hrdata, csr_irq));
    if (fabric_in_reset && hresetn && fabric_reset_edges >= 3)
      fabric_in_reset = 0;
  end

  // Watchdog
  always @(posedge clk) begin
    if (bench_ready && cycle > cycle_limit + cycle_extension) begin
      fail($sformatf("cycle limit %0d reached", cycle_limit + cycle_extension));
      $display("BENCH FAIL");
      $finish;
    end
    if (bench_ready && !core_in_reset && !sequencer.idle() && cycle - sequencer.last_progress > 4000 * patience) begin
      fail($sformatf("no issue or completion for %0d cycles: %0d pending, %0d in flight, oldest %s", 4000 * patience,
                     sequencer.pending.size(), sequencer.inflight.size(),
                     sequencer.inflight.size() != 0 ? sequencer.inflight[0].describe() : "none"));
      $display("BENCH FAIL");
      $finish;
    end
  end
