// Control and status registers

module vmu_csr (
  // clocks and raw resets
  input  logic              clk,
  input  logic              hclk,
  input  logic              rst_n,
  input  logic              hresetn,
  output logic              core_rst_n,

  // core copy of the protection entries
  output logic [15:0][4:0]  pmp_cfg,
  output logic [15:0][27:0] pmp_addr,

  // core status events
  input  logic              sterr_valid,
  input  logic [39:0]       sterr_addr,
  input  logic              done_valid,
  input  logic              req_valid,

  // AHB-Lite slave
  input  logic              csr_hsel,
  input  logic [11:0]       csr_haddr,
  // SEQ and NONSEQ are served alike, and no register is wider than 28 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        csr_htrans,
  input  logic              csr_hwrite,
  input  logic [2:0]        csr_hsize,
  input  logic [31:0]       csr_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              csr_hready,
  output logic              csr_hreadyout,
  output logic [31:0]       csr_hrdata,
  output logic              csr_hresp,
  output logic              csr_irq
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_STERR_ADDR_LO = 10'h002;
  localparam logic [9:0] WORD_STERR_ADDR_HI = 10'h003;
  localparam logic [9:0] WORD_STERR_COUNT = 10'h004;
  localparam logic [9:0] WORD_PERF_DONE = 10'h005;
  localparam logic [9:0] WORD_PERF_REQ = 10'h006;
  localparam logic [5:0] BLOCK_PMPCFG = 6'h04;
  localparam logic [5:0] BLOCK_PMPADDR = 6'h05;

  // Resets and link state

  logic core_reset_n;
  logic fabric_reset_n;

  // Synchronise each reset in its own domain. The raw resets enter these
  // synchronisers as data, and the synchronisers have no reset of their own.
  vmu_sync u_core_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_reset_n)
  );

  vmu_sync u_fabric_reset (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (fabric_reset_n)
  );

  // A reset of either domain reaches the other only as a level that is held
  // until the other domain has seen it (down, then seen, then both released).
  // A short reset then cannot slip between two samples of one side alone and
  // leave the toggles out of phase.
  logic core_down;
  logic core_seen;
  logic fabric_down;
  logic fabric_seen;
  logic core_down_fabric;
  logic core_seen_fabric;
  logic fabric_down_core;
  logic fabric_seen_core;

  vmu_sync #(.RESET_VALUE(1'b1)) u_fabric_down_core (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (fabric_down),
    .q     (fabric_down_core)
  );

  vmu_sync #(.RESET_VALUE(1'b0)) u_fabric_seen_core (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (fabric_seen),
    .q     (fabric_seen_core)
  );

  vmu_sync #(.RESET_VALUE(1'b1)) u_core_down_fabric (
    .clk   (hclk),
    .rst_n (fabric_reset_n),
    .d     (core_down),
    .q     (core_down_fabric)
  );

  vmu_sync #(.RESET_VALUE(1'b0)) u_core_seen_fabric (
    .clk   (hclk),
    .rst_n (fabric_reset_n),
    .d     (core_seen),
    .q     (core_seen_fabric)
  );

  // Hold the core's reset state until the fabric has seen it
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_down <= 1'b1;
      core_seen <= 1'b0;
    end else begin
      core_down <= core_down & ~fabric_seen_core;
      core_seen <= fabric_down_core;
    end
  end

  // Hold the fabric's reset state until the core has seen it
  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      fabric_down <= 1'b1;
      fabric_seen <= 1'b0;
    end else begin
      fabric_down <= fabric_down & ~core_seen_fabric;
      fabric_seen <= core_down_fabric;
    end
  end

  // Release each end of the handshakes only while both sides are up
  logic core_link_up;
  logic fabric_link_up;

  assign core_link_up = core_reset_n & ~core_down & ~core_seen & ~fabric_down_core & ~fabric_seen_core;
  assign fabric_link_up = fabric_reset_n & ~fabric_down & ~fabric_seen & ~core_down_fabric & ~core_seen_fabric;

  // Fabric registers

  logic              irq_enable;
  logic              store_error;
  logic [15:0][3:0]  fabric_pmp_cfg;
  logic [15:0][27:0] fabric_pmp_addr;

  logic              request_pending;
  logic              request_write;
  logic [11:2]       request_address;
  logic [9:0]        phase_word;
  logic              write_pending;
  logic              write_ctrl;
  logic              write_status;
  logic [15:0]       write_pmp_cfg;
  logic [15:0]       write_pmp_addr;

  logic              count_changed;

  // Decode the write in its data phase
  assign phase_word = request_address;
  assign write_pending = request_pending & request_write;

  always_comb begin
    write_ctrl = write_pending & (phase_word == WORD_CTRL);
    write_status = write_pending & (phase_word == WORD_STATUS);
    for (int entry = 0; entry < 16; entry++) begin
      write_pmp_cfg[entry] = write_pending & (phase_word == {BLOCK_PMPCFG, entry[3:0]});
      write_pmp_addr[entry] = write_pending & (phase_word == {BLOCK_PMPADDR, entry[3:0]});
    end
  end

  // Update control, status and protection registers
  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      irq_enable <= 1'b0;
      store_error <= 1'b0;
      fabric_pmp_cfg <= '0;
      fabric_pmp_addr <= '0;
    end else begin
      if (write_ctrl) begin
        irq_enable <= csr_hwdata[0];
      end
      if (count_changed) begin
        store_error <= 1'b1;
      end else if (write_status && csr_hwdata[0]) begin
        store_error <= 1'b0;
      end
      for (int entry = 0; entry < 16; entry++) begin
        if (write_pmp_cfg[entry]) begin
          fabric_pmp_cfg[entry] <= {csr_hwdata[4:3], csr_hwdata[1:0]};
        end
        if (write_pmp_addr[entry]) begin
          fabric_pmp_addr[entry] <= csr_hwdata[27:0];
        end
      end
    end
  end

  // Raise the interrupt from a flop
  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      csr_irq <= 1'b0;
    end else begin
      csr_irq <= irq_enable & store_error;
    end
  end

  // Configuration crossing, fabric to core

  logic [15:0] push_pending;
  logic        config_request;
  logic        config_acknowledge;
  logic        config_acknowledge_fabric;
  logic [3:0]  config_index;
  logic [3:0]  config_cfg;
  logic [27:0] config_addr;
  logic        config_realign;
  logic        config_idle;
  logic        config_launch;
  logic [3:0]  launch_index;
  logic [15:0] launch_select;
  logic        sync_busy;

  vmu_sync #(.RESET_VALUE(1'b0)) u_config_acknowledge (
    .clk   (hclk),
    .rst_n (fabric_link_up),
    .d     (config_acknowledge),
    .q     (config_acknowledge_fabric)
  );

  // Pick the lowest entry waiting to be sent
  always_comb begin
    launch_index = '0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (push_pending[entry]) begin
        launch_index = entry[3:0];
      end
    end
  end

  // Return the request toggle to its reset value only while the core end is
  // held in reset, and held until the change has crossed. After a fabric reset
  // the core end can still be up until it reports that it has seen the reset,
  // so the toggle keeps its value until then.
  assign config_realign = fabric_reset_n & ~fabric_link_up & (~fabric_down | core_seen_fabric);

  assign config_idle = (config_request == config_acknowledge_fabric);
  assign config_launch = fabric_link_up & config_idle & (|push_pending);
  assign launch_select = config_launch ? (16'd1 << launch_index) : 16'd0;
  assign sync_busy = (|push_pending) | ~config_idle;

  // Queue every entry while the link is down, so a reset of either side ends
  // in a full push
  always_ff @(posedge hclk) begin
    if (!fabric_link_up) begin
      push_pending <= '1;
    end else begin
      push_pending <= (push_pending & ~launch_select) | write_pmp_cfg | write_pmp_addr;
    end
  end

  // Toggle the request once for each entry sent
  always_ff @(posedge hclk) begin
    if (config_realign) begin
      config_request <= 1'b0;
    end else if (config_launch) begin
      config_request <= ~config_request;
    end
  end

  // Hold the entry being sent. These registers have no reset and change only
  // on a launch, which waits for the core to acknowledge the previous entry
  // unless the core end is held in reset, so that a reset of either side
  // never changes what the core loads.
  always_ff @(posedge hclk) begin
    if (config_launch) begin
      config_index <= launch_index;
      config_cfg <= fabric_pmp_cfg[launch_index];
      config_addr <= fabric_pmp_addr[launch_index];
    end
  end

  logic              config_request_core;
  logic              config_arrived;
  logic [15:0]       entry_loaded;
  logic              core_ready;
  logic [15:0][3:0]  core_pmp_cfg;

  vmu_sync #(.RESET_VALUE(1'b0)) u_config_request (
    .clk   (clk),
    .rst_n (core_link_up),
    .d     (config_request),
    .q     (config_request_core)
  );

  assign config_arrived = core_link_up & (config_request_core != config_acknowledge);

  // Acknowledge each entry after it is taken
  always_ff @(posedge clk) begin
    if (!core_link_up) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_core;
    end
  end

  // Take the entry into the core copy
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_pmp_cfg <= '0;
      pmp_addr <= '0;
      entry_loaded <= '0;
      core_ready <= 1'b0;
    end else begin
      if (config_arrived) begin
        core_pmp_cfg[config_index] <= config_cfg;
        pmp_addr[config_index] <= config_addr;
        entry_loaded[config_index] <= 1'b1;
      end
      core_ready <= &entry_loaded;
    end
  end

  // Restore the register layout of the entries
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      pmp_cfg[entry] = {core_pmp_cfg[entry][3:2], 1'b0, core_pmp_cfg[entry][1:0]};
    end
  end

  // Keep the core units in reset until their configuration has landed
  assign core_rst_n = core_reset_n & core_ready;

  // Status crossing, core to fabric

  logic [15:0] error_count;
  logic [39:0] error_address;
  logic [31:0] done_count;
  logic [31:0] request_count;

  // Count events since the core reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      error_count <= '0;
      error_address <= '0;
      done_count <= '0;
      request_count <= '0;
    end else begin
      if (sterr_valid) begin
        error_address <= sterr_addr;
        if (error_count != 16'hffff) begin
          error_count <= error_count + 16'd1;
        end
      end
      if (done_valid) begin
        done_count <= done_count + 32'd1;
      end
      if (req_valid) begin
        request_count <= request_count + 32'd1;
      end
    end
  end

  logic        status_request;
  logic        status_realign;
  logic        status_launch;
  logic        status_acknowledge;
  logic        status_acknowledge_core;
  logic [15:0] snapshot_error_count;
  logic [39:0] snapshot_error_address;
  logic [31:0] snapshot_done_count;
  logic [31:0] snapshot_request_count;

  vmu_sync #(.RESET_VALUE(1'b0)) u_status_acknowledge (
    .clk   (clk),
    .rst_n (core_link_up),
    .d     (status_acknowledge),
    .q     (status_acknowledge_core)
  );

  // Return the status toggle to its reset value only while the fabric end is
  // held in reset, as for the configuration toggle
  assign status_realign = core_reset_n & ~core_link_up & (~core_down | fabric_seen_core);
  assign status_launch = core_link_up & (status_request == status_acknowledge_core);

  // Toggle the request once for each snapshot
  always_ff @(posedge clk) begin
    if (status_realign) begin
      status_request <= 1'b0;
    end else if (status_launch) begin
      status_request <= ~status_request;
    end
  end

  // Take a snapshot whenever the previous one has been acknowledged. The
  // snapshot has no reset, so a core reset never changes what the fabric loads.
  always_ff @(posedge clk) begin
    if (status_launch) begin
      snapshot_error_count <= error_count;
      snapshot_error_address <= error_address;
      snapshot_done_count <= done_count;
      snapshot_request_count <= request_count;
    end
  end

  logic        status_request_fabric;
  logic        status_arrived;
  logic        status_valid;
  logic        core_valid;
  logic [15:0] copy_error_count;
  logic [39:0] copy_error_address;
  logic [31:0] copy_done_count;
  logic [31:0] copy_request_count;

  vmu_sync #(.RESET_VALUE(1'b0)) u_status_request (
    .clk   (hclk),
    .rst_n (fabric_link_up),
    .d     (status_request),
    .q     (status_request_fabric)
  );

  assign status_arrived = status_request_fabric != status_acknowledge;

  // Copy the snapshot into the fabric domain. Only a rise of the count sets
  // the store error, and not on the first copy after the link comes up,
  // because a core reset restarts the count and the first copy only
  // catches up.
  always_ff @(posedge hclk) begin
    if (!fabric_link_up) begin
      status_acknowledge <= 1'b0;
      status_valid <= 1'b0;
      count_changed <= 1'b0;
      copy_error_count <= '0;
      copy_error_address <= '0;
      copy_done_count <= '0;
      copy_request_count <= '0;
    end else begin
      status_acknowledge <= status_request_fabric;
      count_changed <= status_arrived & status_valid & (snapshot_error_count > copy_error_count);
      if (status_arrived) begin
        status_valid <= 1'b1;
        copy_error_count <= snapshot_error_count;
        copy_error_address <= snapshot_error_address;
        copy_done_count <= snapshot_done_count;
        copy_request_count <= snapshot_request_count;
      end
    end
  end

  // Open the core registers once the full push and a status copy are in
  always_ff @(posedge hclk) begin
    if (!fabric_link_up) begin
      core_valid <= 1'b0;
    end else if (status_valid && !sync_busy) begin
      core_valid <= 1'b1;
    end
  end

  // AHB-Lite slave

  logic        error_second;
  logic [31:0] read_value;

  // Registers of the map
  function automatic logic word_mapped(input logic [9:0] word);
    return (word <= WORD_PERF_REQ) | (word[9:4] == BLOCK_PMPCFG) | (word[9:4] == BLOCK_PMPADDR);
  endfunction

  // Registers held in the core domain
  function automatic logic word_core(input logic [9:0] word);
    return (word >= WORD_STERR_ADDR_LO) & (word <= WORD_PERF_REQ);
  endfunction

  // Select the read data
  always_comb begin
    read_value = '0;
    case (phase_word)
      WORD_CTRL:          read_value[0] = irq_enable;
      WORD_STATUS:        read_value[1:0] = {sync_busy, store_error};
      WORD_STERR_ADDR_LO: read_value = copy_error_address[31:0];
      WORD_STERR_ADDR_HI: read_value[7:0] = copy_error_address[39:32];
      WORD_STERR_COUNT:   read_value[15:0] = copy_error_count;
      WORD_PERF_DONE:     read_value = copy_done_count;
      WORD_PERF_REQ:      read_value = copy_request_count;
      default: begin
        if (phase_word[9:4] == BLOCK_PMPCFG) begin
          read_value[4:0] = {fabric_pmp_cfg[phase_word[3:0]][3:2], 1'b0, fabric_pmp_cfg[phase_word[3:0]][1:0]};
        end else if (phase_word[9:4] == BLOCK_PMPADDR) begin
          read_value[27:0] = fabric_pmp_addr[phase_word[3:0]];
        end
      end
    endcase
  end

  // Every transfer takes one wait state. The address phase is checked as it
  // is sampled, so a refused transfer starts the two-cycle error response
  // at once. An accepted one is decoded from its registered address in the
  // wait state, in which writes are performed because HWDATA is valid, and
  // completes with its read data. The bus inputs are read only inside this
  // process, never through continuous logic, so that a simulator that
  // drives them from a testbench task still sees them settled at the edge.
  always_ff @(posedge hclk) begin
    logic transfer;
    logic refused;
    transfer = csr_hsel & csr_hready & csr_htrans[1];
    refused = (csr_hsize != 3'b010) | (csr_haddr[1:0] != 2'b00) | ~word_mapped(csr_haddr[11:2]) | (word_core(csr_haddr[11:2]) & ~(core_valid & fabric_link_up));
    if (!fabric_reset_n) begin
      csr_hreadyout <= 1'b1;
      csr_hresp <= 1'b0;
      csr_hrdata <= '0;
      request_pending <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      error_second <= 1'b0;
    end else begin
      request_pending <= transfer & ~refused;
      error_second <= transfer & refused;
      csr_hrdata <= '0;
      if (transfer) begin
        request_write <= csr_hwrite;
        request_address <= csr_haddr[11:2];
      end
      if (transfer) begin
        csr_hreadyout <= 1'b0;
        csr_hresp <= refused;
      end else if (request_pending) begin
        csr_hreadyout <= 1'b1;
        csr_hresp <= 1'b0;
        csr_hrdata <= request_write ? 32'd0 : read_value;
      end else if (error_second) begin
        csr_hreadyout <= 1'b1;
        csr_hresp <= 1'b1;
      end else begin
        csr_hreadyout <= 1'b1;
        csr_hresp <= 1'b0;
      end
    end
  end

endmodule
