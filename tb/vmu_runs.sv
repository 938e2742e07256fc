// Vicosa-VMU bench runs

package vmu_runs_pkg;
  import vmu_model_pkg::*;
  import vmu_agents_pkg::*;
  import vmu_sequencer_pkg::*;

  // Core-register read outcomes
  localparam int MUST_ERROR = 0;
  localparam int MUST_OK = 1;
  localparam int EITHER = 2;

  // Page kinds behind a region
  typedef enum int {
    GOOD, UNMAPPED, READ_ONLY, NO_ACCESS, USER_PAGE, UNCACHED, PMP_DENIED, PMP_READ_ONLY
  } page_kind_t;

  // Random access mix
  typedef struct {
    int store_percent;
    int strided_percent;
    int indexed_percent;
    int segment_percent;
    int ff_percent;
    int masked_percent;
    int vstart_percent;
    int misaligned_percent;
    int edge_percent;
    int user_percent;
    int fresh_data_percent;
    int max_emul;
  } mix_t;

  class bench_runs;
    vmu_model       model;
    cache_agent     cache;
    walker_agent    walker;
    vrf_agent       vrf;
    sequencer_agent sequencer;

    // Address space and registers
    pmp_config  fabric_pmp;
    bit [26:0]  next_vpn = 27'h100;
    bit         ppn_taken [bit [27:0]];
    int         denied_pages = 0;
    int         read_only_pages = 0;
    bit [63:0]  index_list [$];
    bit [63:0]  target_base [$];
    int         target_pages [$];

    function new();
      model = new();
      cache = new(model);
      walker = new(model);
      vrf = new();
      sequencer = new(model, cache);
      sequencer.vrf = vrf;
    endfunction

    // Count clock edges instead of waiting on named events. Verilator keeps an event triggered
    // until the next wait on it, so a wait on another event right after returns at once.
    task automatic clock_rise();
      longint mark;
      mark = clk_rises;
      wait (clk_rises != mark);
    endtask

    task automatic hclock_rise();
      longint mark;
      mark = hclk_rises;
      wait (hclk_rises != mark);
    endtask

    task automatic hclock_fall();
      longint mark;
      mark = hclk_falls;
      wait (hclk_falls != mark);
    endtask

    task automatic cycles(int count);
      repeat (count) clock_rise();
    endtask

    task automatic fabric_cycles(int count);
      repeat (count) hclock_rise();
    endtask

    task automatic wait_idle(int limit = 20000);
      int waited;
      waited = 0;
      limit *= patience;
      while (!sequencer.idle() && waited < limit) begin
        clock_rise();
        waited++;
      end
      if (!sequencer.idle())
        fail($sformatf("work not finished after %0d cycles: %0d pending, %0d in flight, %0d killed",
                       limit, sequencer.pending.size(), sequencer.inflight.size(), sequencer.killed.size()));
    endtask

    task automatic wait_quiet(int limit = 4000);
      wait_idle();
      wait_ports(limit);
    endtask

    task automatic wait_ports(int limit = 4000);
      int waited;
      waited = 0;
      limit *= patience;
      while (!(cache.idle() && vrf.idle() && !walker.busy) && waited < limit) begin
        clock_rise();
        waited++;
      end
      if (!(cache.idle() && vrf.idle() && !walker.busy))
        fail($sformatf("ports not quiet: %0d cache credits out, %0d responses due, %0d register reads, walk %0d",
                       cache.outstanding_credits(), cache.response_due.size(), vrf.outstanding, walker.busy));
    endtask

    // AHB-Lite master
    function automatic int core_register_expectation();
      if (core_in_reset)
        return hclk_since_core_fall >= 4 ? MUST_ERROR : EITHER;
      return hclk_since_core_ready >= 8 ? MUST_OK : EITHER;
    endfunction

    task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                                input bit [2:0] size, input bit select, input bit [1:0] trans,
                                output bit [31:0] read_data, output bit error, output int expectation);
      bit first_error;
      int waits;
      hclock_fall();
      waits = 0;
      while (!seen_hreadyout && waits < 100) begin
        hclock_fall();
        waits++;
      end
      ahb_hsel = select;
      ahb_haddr = address;
      ahb_htrans = trans;
      ahb_hwrite = write;
      ahb_hsize = size;
      expectation = core_register_expectation();
      hclock_fall();
      ahb_hsel = 1'b0;
      ahb_haddr = '0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      ahb_hwdata = data;
      first_error = 0;
      waits = 0;
      while (!seen_hreadyout && waits < 100) begin
        if (seen_hresp)
          first_error = 1;
        hclock_fall();
        waits++;
      end
      read_data = seen_hrdata;
      error = seen_hresp;
      // Check the single wait state
      if (select && trans == 2'b10 && fabric_reset_line && !(waits == 1 || (error && waits == 2)))
        fail($sformatf("AHB transfer at 0x%03h took %0d wait states, one expected", address, waits));
      if (!seen_hreadyout)
        fail($sformatf("AHB transfer at 0x%03h never completes", address));
      else if (error && !first_error)
        fail($sformatf("AHB error response at 0x%03h lasts one cycle", address));
      else if (!error && first_error)
        fail($sformatf("AHB error response at 0x%03h ends with hresp low", address));
    endtask

    task automatic csr_write(bit [11:0] address, bit [31:0] data);
      bit [31:0] unused;
      bit error;
      int expectation;
      ahb_transfer(1'b1, address, data, 3'd2, 1'b1, 2'b10, unused, error, expectation);
      if (error)
        fail($sformatf("AHB write of 0x%0h to 0x%03h answered with an error", data, address));
    endtask

    task automatic csr_read(bit [11:0] address, output bit [31:0] data);
      bit error;
      int expectation;
      ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b1, 2'b10, data, error, expectation);
      if (error)
        fail($sformatf("AHB read of 0x%03h answered with an error", address));
    endtask

    // Read a core-domain register
    task automatic csr_read_core(bit [11:0] address, output bit [31:0] data, output bit error);
      int expectation;
      ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b1, 2'b10, data, error, expectation);
      if (expectation == MUST_OK && error)
        fail($sformatf("AHB read of core register 0x%03h failed with the core out of reset", address));
      if (expectation == MUST_ERROR && !error)
        fail($sformatf("AHB read of core register 0x%03h answered 0x%0h while the core is in reset",
                       address, data));
    endtask

    task automatic csr_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] expected);
      bit [31:0] data;
      csr_read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("CSR 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       address, data, expected, mask));
    endtask

    task automatic csr_expect_error(bit write, bit [11:0] address, bit [2:0] size);
      bit [31:0] data;
      bit error;
      int expectation;
      ahb_transfer(write, address, 32'hffffffff, size, 1'b1, 2'b10, data, error, expectation);
      if (!error)
        fail($sformatf("AHB %s at 0x%03h size %0d not answered with an error",
                       access_word(write), address, size));
    endtask

    // Program a PMP entry
    task automatic pmp_write(int entry, bit [7:0] cfg, bit [27:0] address);
      csr_write(12'h140 + 12'(4 * entry), 32'(address));
      fabric_pmp.address[entry] = address;
      if (sequencer.window_open)
        model.pmp_window.push_back(fabric_pmp.copy());
      csr_write(12'h100 + 12'(4 * entry), 32'(cfg));
      fabric_pmp.cfg[entry] = cfg;
      if (sequencer.window_open)
        model.pmp_window.push_back(fabric_pmp.copy());
    endtask

    task automatic pmp_sync();
      bit [31:0] status;
      int polls;
      polls = 0;
      status = 32'h2;
      while (status[1] && polls < 100) begin
        csr_read(12'h004, status);
        polls++;
      end
      if (status[1])
        fail("SYNC_BUSY still set after 100 reads");
      model.pmp = fabric_pmp.copy();
    endtask

    // Program the standard PMP layout
    task automatic pmp_standard();
      pmp_write(0, 8'h18, 28'h00E007F);
      pmp_write(1, 8'h19, 28'h00E017F);
      pmp_write(2, 8'h1B, 28'hFFFFFFF);
      pmp_sync();
    endtask

    // Pages
    function automatic bit [27:0] fresh_ppn();
      bit [27:0] ppn;
      do
        ppn = 28'h10000 + 28'(random32() % 32'hB0000);
      while (ppn_taken.exists(ppn));
      ppn_taken[ppn] = 1'b1;
      return ppn;
    endfunction

    function automatic pte_t page_entry(page_kind_t kind);
      pte_t pte;
      pte.valid = 1'b1;
      pte.ppn = fresh_ppn();
      pte.perm = 3'b011;
      pte.cacheable = 1'b1;
      case (kind)
        READ_ONLY:     pte.perm = 3'b001;
        NO_ACCESS:     pte.perm = 3'b000;
        USER_PAGE:     pte.perm = 3'b111;
        UNCACHED:      pte.cacheable = 1'b0;
        PMP_DENIED:    pte.ppn = 28'hE0000 + 28'(denied_pages++);
        PMP_READ_ONLY: pte.ppn = 28'hE0100 + 28'(read_only_pages++);
        default: ;
      endcase
      return pte;
    endfunction

    function automatic void map_kind(bit [26:0] vpn, page_kind_t kind);
      if (kind != UNMAPPED)
        model.map_page(vpn, page_entry(kind));
    endfunction

    // Map a region with a tail page
    function automatic bit [63:0] region(int pages, page_kind_t tail = UNMAPPED);
      bit [63:0] base;
      base = {25'h0, next_vpn, 12'h0};
      for (int p = 0; p < pages; p++)
        map_kind(next_vpn + 27'(p), GOOD);
      map_kind(next_vpn + 27'(pages), tail);
      next_vpn += 27'(pages + 2);
      return base;
    endfunction

    function automatic void add_target(bit [63:0] base, int pages);
      target_base.push_back(base);
      target_pages.push_back(pages);
    endfunction

    // Set a register
    function automatic void set_register(int number, bit [511:0] value);
      vrf.regs[number] = value;
      model.vrf[number] = value;
    endfunction

    // Instruction builders
    function automatic instruction_t access(bit store, bit [1:0] mode, int eew, int emul, int vd,
                                      bit [63:0] base, int vl);
      instruction_t instruction;
      instruction = '0;
      instruction.store = store;
      instruction.mode = mode;
      instruction.eew = 2'(eew);
      instruction.emul = 2'(emul);
      instruction.vd = 5'(vd);
      instruction.base = base;
      instruction.vl = 10'(vl);
      return instruction;
    endfunction

    function automatic instruction_t strided(bit store, int eew, int emul, int vd, bit [63:0] base,
                                       longint stride, int vl);
      instruction_t instruction;
      instruction = access(store, STRIDED, eew, emul, vd, base, vl);
      instruction.stride = 64'(stride);
      return instruction;
    endfunction

    function automatic instruction_t indexed(bit store, bit ordered, int eew, int ieew, int emul, int vd,
                                       int vs2, bit [63:0] base, int vl);
      instruction_t instruction;
      instruction = access(store, ordered ? ORDERED : UNORDERED, eew, emul, vd, base, vl);
      instruction.ieew = 2'(ieew);
      instruction.vs2 = 5'(vs2);
      return instruction;
    endfunction

    // Index rows from index_list
    function automatic void preload_indices(issue_record item);
      bit [511:0] rows [8];
      int width;
      int rows_used;
      width = 1 << item.instruction.ieew;
      for (int r = 0; r < 8; r++)
        rows[r] = random_row();
      foreach (index_list[i])
        for (int b = 0; b < width; b++)
          rows[(i * width + b) / 64][8 * ((i * width + b) % 64) +: 8] = index_list[i][8*b +: 8];
      rows_used = index_rows(item.instruction);
      for (int r = 0; r < rows_used; r++)
        item.preload((int'(item.instruction.vs2) + r) % 32, rows[r]);
    endfunction

    // Write index rows directly
    function automatic void set_indices(int vs2, int ieew);
      bit [511:0] rows [8];
      int width;
      width = 1 << ieew;
      for (int r = 0; r < 8; r++)
        rows[r] = random_row();
      foreach (index_list[i])
        for (int b = 0; b < width; b++)
          rows[(i * width + b) / 64][8 * ((i * width + b) % 64) +: 8] = index_list[i][8*b +: 8];
      for (int r = 0; r < (index_list.size() * width + 63) / 64; r++)
        set_register((vs2 + r) % 32, rows[r]);
    endfunction

    function automatic void preload_mask(issue_record item, bit [511:0] mask);
      item.instruction.masked = 1'b1;
      item.preload(0, mask);
    endfunction

    function automatic void preload_data(issue_record item);
      bit [31:0] group;
      group = data_registers(item.instruction);
      for (int r = 0; r < 32; r++)
        if (group[r])
          item.preload(r, random_row());
    endfunction

    function automatic issue_record push(instruction_t instruction);
      return sequencer.add(instruction);
    endfunction

    function automatic issue_record push_indexed(instruction_t instruction);
      issue_record item;
      item = sequencer.add(instruction);
      preload_indices(item);
      return item;
    endfunction

    function automatic bit [511:0] random_mask();
      bit [511:0] mask;
      case (random_range(0, 4))
        0: mask = random_row();
        1: mask = random_row() & random_row();
        2: mask = random_row() | random_row();
        3: begin
          mask = '1;
          for (int block = 0; block < 8; block++)
            if (chance(40))
              mask[64*block +: 64] = '0;
        end
        default: begin
          mask = random_row();
          for (int block = 0; block < 8; block++)
            if (chance(30))
              mask[64*block +: 64] = '0;
        end
      endcase
      return mask;
    endfunction

    // Generate a random access
    function automatic issue_record random_access(mix_t mix);
      instruction_t instruction;
      issue_record item;
      int target;
      int size;
      int fields;
      int group;
      int emul_limit;
      int vlmax;
      int bytes;
      longint span;
      longint stride;
      longint offset;
      int choice;
      instruction = '0;
      target = random_range(0, target_base.size() - 1);
      bytes = target_pages[target] * 4096;
      instruction.store = chance(mix.store_percent);
      choice = random_range(0, 99);
      if (choice < mix.strided_percent)
        instruction.mode = STRIDED;
      else if (choice < mix.strided_percent + mix.indexed_percent)
        instruction.mode = chance(50) ? UNORDERED : ORDERED;
      else
        instruction.mode = UNIT;
      instruction.eew = 2'(random_range(0, 3));
      size = 1 << instruction.eew;
      instruction.nf = chance(mix.segment_percent) ? 3'(random_range(1, 7)) : 3'd0;
      fields = int'(instruction.nf) + 1;
      emul_limit = fields > 4 ? 0 : fields > 2 ? 1 : fields > 1 ? 2 : 3;
      if (emul_limit > mix.max_emul)
        emul_limit = mix.max_emul;
      instruction.emul = 2'(random_range(0, emul_limit));
      group = fields << instruction.emul;
      vlmax = (64 << instruction.emul) / size;
      if (instruction.mode[1]) begin
        instruction.ieew = 2'(random_range(0, 3));
        if (vlmax > 7 * 64 / (1 << instruction.ieew))
          vlmax = 7 * 64 / (1 << instruction.ieew);
      end

      // Choose stride and span
      stride = 0;
      if (instruction.mode == STRIDED) begin
        case (random_range(0, 7))
          0: stride = size * fields;
          1: stride = 0;
          2: stride = -(size * fields);
          3: stride = 64;
          4: stride = 72;
          5: stride = 1024;
          6: stride = size * fields * random_range(2, 9);
          default: stride = -(8 * random_range(1, 40));
        endcase
        if (stride != 0 && (stride < 0 ? -stride : stride) * (vlmax - 1) + size * fields > bytes)
          vlmax = int'((bytes - size * fields) / (stride < 0 ? -stride : stride)) + 1;
      end
      instruction.vl = 10'(chance(60) ? vlmax : random_range(0, vlmax));
      if (instruction.vl > 1 && chance(mix.vstart_percent))
        instruction.vstart = 10'(random_range(1, int'(instruction.vl) - 1));
      instruction.ff = !instruction.store && instruction.mode == UNIT && chance(mix.ff_percent);
      instruction.user = chance(mix.user_percent);
      instruction.vd = 5'(8 + (1 << instruction.emul) * random_range(0, (24 - group) / (1 << instruction.emul)));
      instruction.stride = 64'(stride);

      case (instruction.mode)
        UNIT:    span = longint'(instruction.vl) * fields * size;
        STRIDED: span = (stride < 0 ? -stride : stride) * (instruction.vl > 0 ? longint'(instruction.vl) - 1 : 0) + fields * size;
        default: span = bytes;
      endcase
      if (span > bytes)
        span = bytes;
      if (chance(mix.edge_percent))
        offset = bytes - span + longint'(random_range(0, int'(span / 2 + size)));
      else
        offset = longint'(random_range(0, int'(bytes - span)));
      offset = offset & ~longint'(size - 1);
      if (stride < 0)
        offset += (-stride) * (instruction.vl > 0 ? longint'(instruction.vl) - 1 : 0);
      if (instruction.mode[1])
        offset = 0;
      instruction.base = target_base[target] + 64'(offset);
      if (size > 1 && chance(mix.misaligned_percent))
        instruction.base += 64'(random_range(1, size - 1));

      // Registers
      if (instruction.mode[1]) begin
        int rows;
        rows = index_rows(instruction);
        if (rows < 1)
          rows = 1;
        instruction.vs2 = 5'(random_range(1, 8 - rows));
      end
      item = sequencer.add(instruction);
      if (instruction.mode[1]) begin
        index_list.delete();
        for (int i = 0; i < int'(instruction.vl); i++)
          index_list.push_back(64'(random_range(0, (bytes - fields * size) / size)) * size);
        preload_indices(item);
      end
      if (chance(mix.masked_percent))
        preload_mask(item, random_mask());
      if (instruction.store && chance(mix.fresh_data_percent))
        preload_data(item);
      return item;
    endfunction

    function automatic mix_t plain_mix();
      mix_t mix;
      mix.store_percent = 35;
      mix.strided_percent = 25;
      mix.indexed_percent = 20;
      mix.segment_percent = 10;
      mix.ff_percent = 10;
      mix.masked_percent = 20;
      mix.vstart_percent = 10;
      mix.misaligned_percent = 0;
      mix.edge_percent = 0;
      mix.user_percent = 0;
      mix.fresh_data_percent = 30;
      mix.max_emul = 3;
      return mix;
    endfunction

    // Power up and configure
    task automatic bring_up();
      int waited;
      fabric_pmp = new();
      note("power-up reset");
      core_reset_line = 1'b0;
      fabric_reset_line = 1'b0;
      fabric_cycles(6);
      #0.3 fabric_reset_line = 1'b1;
      cycles(4);
      #0.41 core_reset_line = 1'b1;
      waited = 0;
      while (core_in_reset && waited < 2000) begin
        clock_rise();
        waited++;
      end
      if (core_in_reset)
        fail("the unit never raises seq_issue_ready after power-up");
      for (int r = 0; r < 32; r++)
        set_register(r, random_row());
      note("programming PMP");
      pmp_standard();
    endtask

    // Start a directed phase from quiet ports at their default pace
    task automatic begin_phase();
      wait_quiet();
      cache.default_settings();
      walker.default_settings();
      vrf.default_settings();
    endtask

    // Compare memory and registers
    task automatic compare_images();
      int differences;
      differences = 0;
      foreach (model.mem.lines[line])
        if (model.mem.lines[line] != cache.mem.read_line(line)) begin
          differences++;
          if (differences <= 4)
            fail($sformatf("memory line 0x%0h: %s", {line, 6'h0},
                           sequencer.first_byte_difference(model.mem.lines[line], cache.mem.read_line(line), '1)));
        end
      foreach (cache.mem.lines[line])
        if (!model.mem.lines.exists(line) && cache.mem.lines[line] != model.mem.read_line(line)) begin
          differences++;
          if (differences <= 4)
            fail($sformatf("memory line 0x%0h written where no store should reach: %s", {line, 6'h0},
                           sequencer.first_byte_difference(model.mem.read_line(line), cache.mem.lines[line], '1)));
        end
      for (int r = 0; r < 32; r++)
        if (model.vrf[r] != vrf.regs[r])
          fail($sformatf("register v%0d at the end: %s", r,
                         sequencer.first_byte_difference(model.vrf[r], vrf.regs[r], '1)));
    endtask

    task automatic finish_run();
      note("draining");
      wait_quiet();
      cycles(32);
      if (seen_active)
        fail("the unit is still active with nothing in flight");
      if (!seen_drained)
        fail("seq_stores_drained low with nothing in flight and every cache write answered");
      compare_images();
      note($sformatf("%0d issued, %0d completed (%0d traps, %0d trims), %0d discarded, %0d killed, %0d elements",
                     sequencer.issued, sequencer.completions, sequencer.traps, sequencer.trims, sequencer.discards, sequencer.kills,
                     sequencer.elements));
      note($sformatf("%0d cache requests (%0d lines, %0d pairs, %0d writes), %0d walks, %0d row reads, %0d row writes",
                     cache.requests, cache.line_requests, cache.pair_requests, cache.write_requests,
                     walker.walks, vrf.reads, vrf.writes));
      note($sformatf("%0d write pairs on one word (%0d not traced to a store), %0d cycles with stores reported drained and checked",
                     cache.same_word_pairs, cache.same_word_unmatched, sequencer.drained_checks));
      note($sformatf("%0d index row reads counted, %0d on registers that a store or mask also reads, %0d needed rows checked",
                     sequencer.index_reads, sequencer.index_reads_shared, sequencer.index_rows_checked));
      if (page_check_probed) begin
        note($sformatf("%0d page checks on a micro-TLB hit, the longest %0d cycles", page_check_hits,
                       page_check_longest));
        if (page_check_refill_waits != 0)
          note($sformatf("%0d of them waited at P4 for a refill of another page, the longest %0d cycles with that wait",
                         page_check_refill_waits, page_check_longest_with_refill));
        $display("FIGURE page_check_hit_cycles %0d", page_check_longest);
      end
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d failures", failures);
      $finish;
    endtask


    // Count port traffic
    function automatic longint port_count(bit lines);
      return lines ? cache.line_requests : cache.elements;
    endfunction

    // Measure between 10% and 90% of a phase
    task automatic measure(bit lines, longint total, output longint units, output longint span);
      longint base;
      longint start_units;
      longint start_cycle;
      longint start_hazards;
      base = port_count(lines);
      while (port_count(lines) - base < total / 10 && !sequencer.idle())
        clock_rise();
      start_units = port_count(lines);
      start_cycle = cycle;
      start_hazards = sequencer.hazard_cycles;
      if (steady_start_ns == 0.0)
        steady_start_ns = $realtime;
      while (port_count(lines) - base < total * 9 / 10 && !sequencer.idle())
        clock_rise();
      units = port_count(lines) - start_units;
      span = cycle - start_cycle;
      note($sformatf("issue held by register hazards while the unit was ready in %0d of %0d cycles",
                     sequencer.hazard_cycles - start_hazards, span));
      steady_end_ns = $realtime;
      if (span <= 0)
        span = 1;
      if (port_count(lines) - base < total * 9 / 10)
        note($sformatf("only %0d of %0d expected lines or elements seen at the cache port",
                       port_count(lines) - base, total));
      wait_idle();
    endtask

    // Warm the micro-TLB
    task automatic warm_pages(bit [63:0] base, int pages);
      for (int p = 0; p < pages; p++)
        void'(push(access(0, UNIT, 3, 0, 1, base + 64'(p * 4096), 1)));
      wait_idle();
    endtask

    task automatic test_workload();
      bit [63:0] load_area;
      bit [63:0] store_area;
      longint units;
      longint span;
      longint line_units;
      longint line_span;
      longint strided_units;
      longint strided_span;
      longint indexed_units;
      longint indexed_span;
      longint line_rate;
      longint strided_rate;
      longint indexed_rate;
      longint total;
      int loads;
      int groups [3];
      longint strides [4];
      if (case_only("indexed_store_rate")) begin
        bring_up();
        indexed_store_rate();
        finish_run();
        return;
      end
      bring_up();
      cache.latency_min = 4;
      cache.latency_max = 4;
      cache.credit_delay_min = 2;
      cache.credit_delay_max = 2;
      load_area = region(16);
      store_area = region(16);
      groups = '{0, 8, 16};
      strides = '{8, 64, 72, 1024};

      // Unit-stride at LMUL 1
      note("workload: unit-stride loads and stores at LMUL 1");
      warm_pages(load_area, 16);
      warm_pages(store_area, 16);
      cache.count_bytes = 1;
      loads = 0;
      for (int k = 0; k < 192; k++) begin
        int eew;
        eew = k % 4;
        if (k % 3 == 2)
          void'(push(access(1, UNIT, eew, 0, 24 + (k % 8), store_area + 64'((k * 64) % 65536), 64 >> eew)));
        else begin
          void'(push(access(0, UNIT, eew, 0, 1 + (loads % 23), load_area + 64'((k * 64) % 65536), 64 >> eew)));
          loads++;
        end
      end
      measure(1, 192, line_units, line_span);
      note($sformatf("LMUL 1: %0d lines in %0d cycles", line_units, line_span));

      // Unit-stride at EMUL 8
      note("workload: unit-stride loads and stores at EMUL 8");
      // Issue two stores per load. A load group must complete before the next load into it,
      // and with one store per load the bench, not the unit, set the pace.
      for (int k = 0; k < 36; k++) begin
        if (k % 3 != 0)
          void'(push(access(1, UNIT, 0, 3, 24, store_area + 64'((k * 512) % 65536), 512)));
        else
          void'(push(access(0, UNIT, 0, 3, groups[(k / 3) % 3], load_area + 64'((k * 512) % 65536), 512)));
      end
      measure(1, 36 * 8, units, span);
      note($sformatf("EMUL 8: %0d lines in %0d cycles", units, span));
      line_units += units;
      line_span += span;

      // Strided
      note("workload: strided loads and stores at strides 8, 64, 72 and 1024");
      warm_pages(load_area, 16);
      warm_pages(store_area, 8);
      cache.count_bytes = 8;
      total = 0;
      loads = 0;
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 6; k++) begin
          if (k % 3 == 2) begin
            int vl;
            vl = strides[s] == 1024 ? 32 : 64;
            void'(push(strided(1, 3, 3, 24, store_area + 64'(k * 8), strides[s], vl)));
            total += vl;
          end else begin
            void'(push(strided(0, 3, 3, groups[loads % 3], load_area + 64'(k * 8), strides[s], 64)));
            loads++;
            total += 64;
          end
        end
      measure(0, total, strided_units, strided_span);
      note($sformatf("strided: %0d elements in %0d cycles", strided_units, strided_span));

      // Indexed with random offsets
      note("workload: indexed loads and stores with random indices");
      warm_pages(load_area, 4);
      warm_pages(store_area, 4);
      // Keep the index rows in v6 and v7 and let the stores read that group. The loads then rotate
      // through three groups and never wait for one.
      index_list.delete();
      for (int i = 0; i < 64; i++)
        index_list.push_back(64'(random_range(0, 2047)) * 8);
      set_indices(6, 1);
      total = 0;
      loads = 0;
      for (int k = 0; k < 16; k++) begin
        if (k % 4 == 3)
          void'(push(indexed(1, k % 2, 3, 1, 3, 0, 6, store_area, 64)));
        else begin
          void'(push(indexed(0, k % 2, 3, 1, 3, 8 * (loads % 3 + 1), 6, load_area, 64)));
          loads++;
        end
        total += 64;
      end
      measure(0, total, indexed_units, indexed_span);
      note($sformatf("indexed: %0d elements in %0d cycles", indexed_units, indexed_span));

      $display("FIGURE unit_stride_lines_per_100_cycles %0d", 100 * line_units / line_span);
      $display("FIGURE strided_elements_per_100_cycles %0d", 100 * strided_units / strided_span);
      $display("FIGURE indexed_elements_per_100_cycles %0d", 100 * indexed_units / indexed_span);
      $display("FIGURE steady_start_ns %0d", longint'(steady_start_ns));
      $display("FIGURE steady_end_ns %0d", longint'(steady_end_ns));

      // Check each figure against its required rate
      line_rate = 100 * line_units / line_span;
      strided_rate = 100 * strided_units / strided_span;
      indexed_rate = 100 * indexed_units / indexed_span;
      if (line_rate < 90)
        fail($sformatf("%0d unit-stride lines per 100 cycles, at least 90 required", line_rate));
      if (strided_rate < 180)
        fail($sformatf("%0d strided elements per 100 cycles, at least 180 required", strided_rate));
      if (indexed_rate < 180)
        fail($sformatf("%0d indexed elements per 100 cycles, at least 180 required", indexed_rate));
      if (line_rate >= 90 && strided_rate >= 180 && indexed_rate >= 180)
        note($sformatf("throughput at the required rates: %0d lines, %0d strided and %0d indexed elements per 100 cycles, against 90, 180 and 180",
                       line_rate, strided_rate, indexed_rate));
      indexed_store_rate();
      finish_run();
    endtask

    // Map faulting regions
    page_kind_t fault_kinds [7] = '{UNMAPPED, READ_ONLY, NO_ACCESS, USER_PAGE, UNCACHED, PMP_DENIED, PMP_READ_ONLY};
    bit [63:0]  fault_region [7];

    function automatic void fault_regions(int pages);
      for (int k = 0; k < 7; k++) begin
        fault_region[k] = region(pages, fault_kinds[k]);
        add_target(fault_region[k], pages);
      end
    endfunction

    function automatic bit [63:0] bad_page(int kind, int pages);
      return fault_region[kind] + 64'(pages * 4096);
    endfunction

    task automatic test_faults();
      int positions [4];
      int kind;
      issue_record item;
      int groups [3];
      mix_t mix;
      bit [63:0] top;
      if (case_only("index_read_after_done")) begin
        bring_up();
        index_read_after_done();
        finish_run();
        return;
      end
      bring_up();
      cache.latency_min = 3;
      cache.latency_max = 9;
      fault_regions(8);
      groups = '{8, 16, 24};
      kind = 0;

      // Fault unit-stride EEW 8
      note("faults: vle8 and vse8 at EMUL 8");
      positions = '{0, 37, 64, 511};
      for (int p = 0; p < 4; p++)
        for (int store = 0; store < 2; store++) begin
          void'(push(access(store, UNIT, 0, 3, groups[kind % 3], bad_page(kind % 7, 8) - 64'(positions[p]), 512)));
          kind++;
        end

      note("faults: vle64 and vse64 at EMUL 8");
      positions = '{0, 5, 8, 63};
      for (int p = 0; p < 4; p++)
        for (int store = 0; store < 2; store++) begin
          void'(push(access(store, UNIT, 3, 3, groups[kind % 3], bad_page(kind % 7, 8) - 64'(8 * positions[p]), 64)));
          kind++;
        end

      note("faults: vlse8 and vsse8 at stride 24");
      positions = '{0, 37, 64, 511};
      for (int p = 0; p < 4; p++)
        for (int store = 0; store < 2; store++) begin
          void'(push(strided(store, 0, 3, groups[kind % 3], bad_page(kind % 7, 8) - 64'(24 * positions[p]), 24, 512)));
          kind++;
        end

      note("faults: indexed at EEW 64");
      positions = '{0, 5, 8, 63};
      for (int p = 0; p < 4; p++)
        for (int store = 0; store < 2; store++) begin
          index_list.delete();
          for (int i = 0; i < 64; i++)
            index_list.push_back(i == positions[p] ? 64'(8 * 4096 + 8 * random_range(0, 511))
                                                   : 64'(8 * random_range(0, 4095)));
          void'(push_indexed(indexed(store, p % 2, 3, 1, 3, groups[kind % 3], 2, fault_region[kind % 7], 64)));
          kind++;
        end

      // Misaligned elements
      note("faults: misaligned elements");
      void'(push(access(0, UNIT, 3, 0, 8, fault_region[0] + 64'd4, 8)));
      void'(push(access(1, UNIT, 2, 0, 9, fault_region[0] + 64'd2, 16)));
      void'(push(strided(0, 3, 3, 16, fault_region[1], 68, 64)));
      void'(push(strided(1, 1, 0, 10, fault_region[1] + 64'd64, 3, 32)));
      index_list.delete();
      for (int i = 0; i < 64; i++)
        index_list.push_back(i == 37 ? 64'(8 * 37 + 4) : 64'(8 * i));
      void'(push_indexed(indexed(0, 0, 3, 1, 3, 24, 2, fault_region[2], 64)));

      // Start the first active element of a vle64 or vse64 at every byte offset of a line's last word,
      // once at element 0 and once from vstart 2
      for (int offset = 1; offset < 8; offset++) begin
        void'(push(access(offset % 2, UNIT, 3, 0, 8 + offset % 3, fault_region[0] + 64'(128 * offset + 56 + offset), 16)));
        item = push(access(offset % 2 == 0, UNIT, 3, 0, 11 + offset % 3, fault_region[0] + 64'(128 * offset + 2088 + offset), 16));
        item.instruction.vstart = 2;
      end

      // Leave the Sv39 space
      note("faults: non-canonical addresses");
      map_kind(27'h3FFFFFE, GOOD);
      map_kind(27'h3FFFFFF, GOOD);
      top = 64'h0000_0040_0000_0000;
      positions = '{0, 5, 8, 63};
      for (int p = 0; p < 4; p++)
        void'(push(strided(p % 2, 3, 3, groups[p % 3], top - 64'(64 * positions[p]), 64, 64)));
      void'(push(strided(0, 3, 0, 9, 64'hFFFF_FFC0_0000_0000 - 64'd16, 8, 8)));

      // Fault early behind a late fault. The younger misaligned element is found from its address
      // alone, while the older element still waits on its page check.
      note("faults: misaligned younger elements right behind older page and access faults");
      wait_idle();
      for (int round = 0; round < 12; round++) begin
        void'(push(access(round % 2, UNIT, 3, 0, 8, bad_page(1 + round % 6, 8) + 64'(8 * round), 1 + round % 3)));
        void'(push(access(round % 3 == 2, UNIT, 3, 0, 9, fault_region[0] + 64'(4 + 64 * round), 8)));
        wait_idle();
      end

      // Run off region ends
      note("faults: random accesses across faulting pages");
      mix = plain_mix();
      mix.edge_percent = 50;
      mix.misaligned_percent = 5;
      mix.user_percent = 3;
      for (int k = 0; k < 60; k++)
        void'(random_access(mix));

      // Faults on the second element of a store pair
      pair_fault_phase();

      // Refills of a full micro-TLB
      full_tlb_phase();
      index_read_after_done();
      finish_run();
    endtask

    task automatic test_fof();
      int positions [4];
      int kinds [4];
      bit [63:0] quiet_area;
      mix_t mix;
      issue_record item;
      bring_up();
      cache.latency_min = 3;
      cache.latency_max = 7;
      fault_regions(4);
      quiet_area = region(4);

      // Trim and trap at element 0
      note("fof: vle8ff at EMUL 8 and vle32ff at EMUL 2");
      positions = '{0, 37, 64, 511};
      kinds = '{0, 2, 3, 4};
      for (int p = 0; p < 4; p++) begin
        item = push(access(0, UNIT, 0, 3, 8, bad_page(kinds[p], 4) - 64'(positions[p]), 512));
        item.instruction.ff = 1;
        void'(push(access(1, UNIT, 0, 0, 20, fault_region[4] + 64'(p * 256), 64)));
        void'(push(access(0, UNIT, 0, 0, 21, fault_region[5] + 64'(p * 256), 64)));
      end
      positions = '{0, 5, 16, 31};
      for (int p = 0; p < 4; p++) begin
        item = push(access(0, UNIT, 2, 1, 16, bad_page(kinds[3 - p], 4) - 64'(4 * positions[p]), 32));
        item.instruction.ff = 1;
        void'(push(access(0, STRIDED, 1, 0, 22, fault_region[6], 32)));
      end

      // Trim at vstart and masks
      note("fof: trims with vstart and masks");
      item = push(access(0, UNIT, 0, 0, 9, bad_page(0, 4) - 64'd10, 64));
      item.instruction.ff = 1;
      item.instruction.vstart = 10;
      item = push(access(0, UNIT, 0, 0, 10, bad_page(0, 4) - 64'd3, 64));
      item.instruction.ff = 1;
      preload_mask(item, {{504{1'b1}}, 8'b1111_1000});
      item = push(access(0, UNIT, 0, 0, 11, bad_page(1, 4) - 64'd20, 64));
      item.instruction.ff = 1;
      preload_mask(item, random_mask());

      // Trim ahead of a store and load
      note("fof: trim with a younger store and load behind it");
      for (int round = 0; round < 3; round++) begin
        issue_record store;
        issue_record load;
        wait_idle();
        item = push(access(0, UNIT, 0, round == 2 ? 3 : 0, 8,
                           bad_page(kinds[round], 4) - 64'(round == 2 ? 200 : 37 + 26 * round),
                           round == 2 ? 512 : 64));
        item.instruction.ff = 1;
        store = push(access(1, UNIT, 0, 0, 24, quiet_area + 64'(round * 4096), 64));
        store.reissue = 0;
        store.keep_out = 1;
        preload_data(store);
        load = push(access(0, UNIT, 0, 0, 25, quiet_area + 64'(round * 4096), 64));
        load.reissue = 0;
        wait_idle();
      end

      // Set the flag on stores, which trim nothing and trap. Thirty-two traps in a row take every
      // instruction table slot, because each restarts allocation behind the trapped instruction.
      note("fof: stores with the fault-only-first flag set, faulting above element 0");
      wait_idle();
      for (int k = 0; k < 32; k++) begin
        item = push(access(1, UNIT, 0, 0, 24 + k % 4, bad_page(0, 4) - 64'(5 + k % 7), 64));
        item.instruction.ff = 1;
      end
      wait_idle();

      // Random fault-only-first traffic
      note("fof: random fault-only-first loads among loads and stores");
      mix = plain_mix();
      mix.ff_percent = 70;
      mix.strided_percent = 10;
      mix.indexed_percent = 10;
      mix.edge_percent = 50;
      mix.store_percent = 30;
      for (int k = 0; k < 60; k++)
        void'(random_access(mix));
      finish_run();
    endtask

    task automatic test_segments();
      issue_record item;
      instruction_t instruction;
      mix_t mix;
      bit [63:0] bad;
      bring_up();
      cache.latency_min = 3;
      cache.latency_max = 8;
      fault_regions(4);

      // Fault inside a segment
      note("segments: strided segments faulting at segment 3");
      bad = bad_page(0, 4);
      item = push(strided(0, 2, 0, 8, bad - 64'd768, 256, 16));
      item.instruction.nf = 2;
      item = push(strided(0, 2, 0, 12, bad - 64'd768 - 64'd4, 256, 16));
      item.instruction.nf = 2;
      item = push(strided(1, 2, 0, 16, bad - 64'd768, 256, 16));
      item.instruction.nf = 2;
      item = push(strided(1, 2, 0, 20, bad - 64'd768 - 64'd8, 256, 16));
      item.instruction.nf = 2;

      note("segments: unit-stride segments running into a faulting page");
      bad = bad_page(1, 4);
      item = push(access(0, UNIT, 1, 1, 8, bad - 64'd80, 64));
      item.instruction.nf = 3;
      item = push(access(1, UNIT, 1, 1, 16, bad - 64'd82, 64));
      item.instruction.nf = 3;
      bad = bad_page(5, 4);
      item = push(access(0, UNIT, 0, 0, 24, bad - 64'd200, 64));
      item.instruction.nf = 7;
      item = push(access(1, UNIT, 3, 0, 8, bad - 64'd40, 8));
      item.instruction.nf = 6;

      note("segments: indexed segments with one index in a faulting page");
      index_list.delete();
      for (int i = 0; i < 16; i++)
        index_list.push_back(i == 5 ? 64'(4 * 4096 + 64) : 64'(8 * random_range(0, 1000)));
      instruction = indexed(0, 0, 2, 1, 0, 8, 1, fault_region[2], 16);
      instruction.nf = 1;
      void'(push_indexed(instruction));
      instruction = indexed(1, 1, 2, 1, 0, 10, 1, fault_region[2], 16);
      instruction.nf = 1;
      void'(push_indexed(instruction));

      note("segments: fault-only-first segment loads");
      bad = bad_page(3, 4);
      item = push(access(0, UNIT, 0, 0, 12, bad - 64'd14, 64));
      item.instruction.nf = 1;
      item.instruction.ff = 1;
      item = push(access(0, UNIT, 0, 0, 14, bad - 64'd15, 64));
      item.instruction.nf = 1;
      item.instruction.ff = 1;

      // Random segment accesses
      note("segments: random segment loads and stores");
      mix = plain_mix();
      mix.segment_percent = 100;
      mix.strided_percent = 30;
      mix.indexed_percent = 25;
      mix.edge_percent = 35;
      mix.masked_percent = 25;
      mix.vstart_percent = 20;
      for (int k = 0; k < 50; k++)
        void'(random_access(mix));
      finish_run();
    endtask

    // Clear whole lines in a mask
    function automatic bit [511:0] line_mask(int offset, int lines [$]);
      bit [511:0] mask;
      mask = '1;
      foreach (lines[k])
        for (int i = 0; i < 512; i++)
          if ((i + offset) / 64 == lines[k])
            mask[i] = 1'b0;
      return mask;
    endfunction

    task automatic test_masks();
      bit [63:0] edge_page;
      bit [63:0] error_area;
      bit [63:0] area;
      issue_record item;
      mix_t mix;
      int cleared [$];
      bring_up();
      cache.latency_min = 3;
      cache.latency_max = 8;
      fault_regions(4);
      area = region(8);
      add_target(area, 8);
      error_area = region(2);

      // Run unaligned into an unmapped page
      note("masks: unaligned loads running into an unmapped page");
      edge_page = bad_page(0, 4);
      void'(push(access(0, UNIT, 0, 0, 8, edge_page - 64'd32, 64)));
      item = push(access(0, UNIT, 0, 0, 9, edge_page - 64'd32, 64));
      item.instruction.ff = 1;
      void'(push(access(0, UNIT, 3, 0, 10, edge_page - 64'd32, 8)));
      void'(push(access(0, UNIT, 0, 3, 16, edge_page - 64'd100, 512)));
      item = push(access(0, UNIT, 0, 3, 24, edge_page - 64'd300, 512));
      item.instruction.ff = 1;
      void'(push(access(1, UNIT, 0, 0, 11, edge_page - 64'd32, 64)));

      // Fail the second line
      note("masks: cache error on the second line");
      model.error_lines[{model.pages[error_area[38:12]].ppn, 6'd1}] = 1'b1;
      void'(push(access(0, UNIT, 0, 0, 12, error_area + 64'd17, 64)));
      void'(push(access(0, UNIT, 0, 1, 14, error_area + 64'd17, 128)));
      item = push(access(0, UNIT, 0, 1, 18, error_area + 64'd17, 128));
      item.instruction.ff = 1;
      wait_idle();

      // Mask whole lines
      note("masks: whole lines masked in unaligned EMUL 8 accesses");
      for (int pattern = 0; pattern < 6; pattern++) begin
        cleared.delete();
        case (pattern)
          0: cleared.push_back(0);
          1: cleared.push_back(3);
          2: cleared.push_back(8);
          3: begin cleared.push_back(0); cleared.push_back(1); cleared.push_back(8); end
          4: begin cleared.push_back(2); cleared.push_back(4); cleared.push_back(6); end
          default: for (int l = 1; l < 8; l++) cleared.push_back(l);
        endcase
        item = push(access(pattern % 2, UNIT, 0, 3, 8 + 8 * (pattern % 3), area + 64'(4096 * pattern + 17), 512));
        preload_mask(item, line_mask(17, cleared));
        if (item.instruction.store)
          preload_data(item);
        wait_idle();
      end

      // Mask lines before a fault
      item = push(access(0, UNIT, 0, 3, 8, bad_page(5, 4) - 64'd300 + 64'd17, 512));
      cleared.delete();
      cleared.push_back(0);
      cleared.push_back(2);
      preload_mask(item, line_mask(17, cleared));

      // vstart and masks together
      note("masks: random masks and vstart");
      mix = plain_mix();
      mix.masked_percent = 80;
      mix.vstart_percent = 40;
      mix.misaligned_percent = 5;
      mix.edge_percent = 25;
      for (int k = 0; k < 60; k++)
        void'(random_access(mix));
      finish_run();
    endtask

    task automatic test_tlb();
      bit [63:0] wide;
      bit [63:0] super_base;
      bit [26:0] super_vpn;
      bit [26:0] vpn;
      issue_record item;
      mix_t mix;
      bring_up();
      walker.latency_min = 3;
      walker.latency_max = 20;
      walker.ready_percent = 60;
      walker.stray_percent = 15;

      // Map more pages than entries
      wide = region(48);
      model.pages.delete(wide[38:12] + 27'd11);
      model.pages.delete(wide[38:12] + 27'd29);
      add_target(wide, 48);

      // Map a 2 MB superpage
      next_vpn = (next_vpn + 27'd511) & ~27'd511;
      super_vpn = next_vpn;
      for (int p = 0; p < 512; p++) begin
        pte_t pte;
        pte.valid = 1'b1;
        pte.ppn = 28'hC0000 + 28'(p);
        pte.perm = 3'b011;
        pte.cacheable = 1'b1;
        model.map_page(super_vpn + 27'(p), pte);
      end
      next_vpn += 27'd514;
      super_base = {25'h0, super_vpn, 12'h0};
      add_target(super_base + 64'(4096 * random_range(0, 500)), 8);

      note("tlb: random traffic over 48 pages and a superpage with stray walker responses");
      mix = plain_mix();
      mix.edge_percent = 10;
      for (int k = 0; k < 70; k++) begin
        void'(random_access(mix));
        if (chance(10))
          sequencer.invalidate_request = 1;
      end
      wait_idle();

      // Invalidate inside a walk
      note("tlb: page changed with an invalidate inside a walk");
      walker.latency_min = 8;
      walker.latency_max = 8;
      walker.ready_percent = 100;
      walker.stray_percent = 0;
      for (int offset = 1; offset <= 8; offset++) begin
        bit [63:0] page;
        page = region(1);
        vpn = page[38:12];
        walker.arm_change(vpn, page_entry(GOOD), offset);
        void'(push(access(offset == 4, UNIT, 3, 0, 8 + offset, page + 64'd64, 8)));
        wait_idle();
        if (!walker.change_done)
          fail($sformatf("no walk of page 0x%0h was seen for the change at offset %0d", vpn, offset));
      end
      walker.change_offset = -1;

      // Keep a walk across a trap
      note("tlb: a walk outstanding across a trap");
      walker.latency_min = 40;
      walker.latency_max = 40;
      for (int round = 0; round < 2; round++) begin
        bit [63:0] page;
        page = region(1);
        wait_quiet();
        void'(push(access(0, UNIT, 3, 0, 8, wide + 64'd4, 8)));
        void'(push(access(round, UNIT, 3, 0, 9, page + 64'd128, 8)));
        wait_quiet();
      end

      // Remap, then invalidate
      note("tlb: remapped pages after an invalidate");
      wait_quiet();
      for (int p = 0; p < 4; p++)
        model.map_page(wide[38:12] + 27'(p), page_entry(GOOD));
      sequencer.invalidate_request = 1;
      cycles(4);
      for (int p = 0; p < 4; p++) begin
        void'(push(access(0, UNIT, 3, 0, 8 + p, wide + 64'(4096 * p + 128), 8)));
        void'(push(access(1, UNIT, 3, 0, 12 + p, wide + 64'(4096 * p + 256), 8)));
      end

      note("tlb: random traffic with slow walks");
      walker.latency_min = 1;
      walker.latency_max = 30;
      walker.ready_percent = 40;
      walker.stray_percent = 10;
      mix.edge_percent = 30;
      for (int k = 0; k < 40; k++)
        void'(random_access(mix));
      finish_run();
    endtask

    task automatic check_store_error_log();
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] count;
      bit [39:0] logged;
      fabric_cycles(48);
      csr_read(12'h010, count);
      if (count[15:0] != 16'(cache.store_errors))
        fail($sformatf("STERR_COUNT reads %0d, %0d store errors were answered", count[15:0], cache.store_errors));
      csr_read(12'h008, low);
      csr_read(12'h00C, high);
      logged = {high[7:0], low};
      if (!((cache.error_words[0] && logged == cache.error_address[0]) ||
            (cache.error_words[1] && logged == cache.error_address[1])))
        fail($sformatf("STERR_ADDR reads 0x%0h, the last failed store went to 0x%0h (words %b)",
                       logged, cache.error_words[0] ? cache.error_address[0] : cache.error_address[1],
                       cache.error_words));
    endtask

    task automatic wait_irq(bit level, int limit);
      int waited;
      waited = 0;
      while (seen_irq !== level && waited < limit) begin
        hclock_fall();
        waited++;
      end
      if (seen_irq !== level)
        fail($sformatf("seen_irq not %0d after %0d hclk cycles", level, limit));
    endtask

    task automatic test_errors();
      int error_offsets [$];
      bit [63:0] area;
      bit [27:0] ppn;
      bit [31:0] status;
      issue_record item;
      mix_t mix;
      if (case_only("sterr_saturated")) begin
        bring_up();
        sterr_saturated();
        finish_run();
        return;
      end
      bring_up();
      cache.latency_min = 3;
      cache.latency_max = 10;
      area = region(8);
      add_target(area, 8);

      // Mark error lines
      for (int p = 1; p < 8; p += 2)
        for (int k = 0; k < 2; k++) begin
          int line;
          line = random_range(0, 63);
          ppn = model.pages[area[38:12] + 27'(p)].ppn;
          model.error_lines[{ppn, 6'(line)}] = 1'b1;
          error_offsets.push_back(p * 4096 + line * 64);
        end
      ppn = model.pages[area[38:12] + 27'd2].ppn;
      model.error_lines[{ppn, 6'd5}] = 1'b1;

      // Precise load errors
      note("errors: loads answered with errors");
      void'(push(access(0, UNIT, 0, 3, 8, area + 64'(2 * 4096 + 5 * 64 - 37), 512)));
      void'(push(access(0, UNIT, 3, 3, 16, area + 64'(2 * 4096 + 5 * 64 - 64), 64)));
      item = push(access(0, UNIT, 0, 3, 24, area + 64'(2 * 4096 + 5 * 64 - 100), 512));
      item.instruction.ff = 1;
      item = push(access(0, UNIT, 0, 0, 9, area + 64'(2 * 4096 + 5 * 64), 64));
      item.instruction.ff = 1;
      void'(push(strided(0, 3, 3, 8, area + 64'(2 * 4096 + 5 * 64 - 72 * 9), 72, 64)));
      index_list.delete();
      for (int i = 0; i < 64; i++)
        index_list.push_back(i == 20 ? 64'(2 * 4096 + 5 * 64 + 8) : 64'(8 * i));
      void'(push_indexed(indexed(0, 1, 3, 1, 3, 16, 2, area, 64)));
      item = push(access(0, UNIT, 2, 0, 10, area + 64'(2 * 4096 + 5 * 64 - 12), 16));
      item.instruction.nf = 2;

      // Fail one word of a pair
      note("errors: word pairs with an error on either word");
      begin
        bit [63:0] error_line;
        wait_quiet();
        error_line = area + 64'(4 * 4096 + 7 * 64);
        model.error_lines[{model.pages[error_line[38:12]].ppn, 6'd7}] = 1'b1;
        void'(push(strided(0, 3, 0, 11, error_line - 64'd8192, 8192, 2)));
        void'(push(strided(0, 3, 0, 12, error_line, 8192, 2)));
        wait_quiet();
        cache.latency_min = 20;
        cache.latency_max = 30;
        void'(push(strided(0, 3, 0, 13, error_line, 4096, 4)));
        void'(push(access(0, UNIT, 3, 0, 14, area + 64'(6 * 4096 + 512), 8)));
        void'(push(access(0, UNIT, 0, 0, 15, area + 64'(6 * 4096 + 1024), 64)));
        wait_quiet();
        cache.latency_min = 3;
        cache.latency_max = 10;
      end

      // Return an older load's error after a younger fault
      note("errors: load errors answered after a younger instruction's page fault");
      begin
        bit [63:0] hole;
        wait_quiet();
        hole = region(1) + 64'd4096;
        cache.latency_min = 24;
        cache.latency_max = 24;
        for (int round = 0; round < 4; round++) begin
          void'(push(access(0, UNIT, 3 * (round % 2), 0, 16 + round,
                            area + 64'(2 * 4096 + 5 * 64 - 8 * round), round % 2 == 1 ? 8 : 64)));
          void'(push(access(round >= 2, UNIT, 3, 0, 20 + round, hole + 64'(64 * round), 8)));
          wait_quiet();
        end
        cache.latency_min = 3;
        cache.latency_max = 10;
      end

      // Imprecise store errors, interrupt off
      note("errors: stores answered with errors, interrupt disabled");
      wait_quiet();
      csr_expect(12'h004, 32'h1, 32'h0);
      void'(push(access(1, UNIT, 0, 3, 8, area + 64'(2 * 4096 + 4 * 64), 512)));
      void'(push(strided(1, 3, 0, 12, area + 64'(2 * 4096 + 5 * 64 - 16), 8, 8)));
      wait_quiet();
      if (cache.store_errors == 0)
        fail("no store reached an error line");
      status = 0;
      for (int polls = 0; polls < 40 && !status[0]; polls++)
        csr_read(12'h004, status);
      if (!status[0])
        fail("STATUS.STERR not set after store errors");
      if (seen_irq !== 1'b0)
        fail("seen_irq set with IRQ_EN clear");
      check_store_error_log();

      // Exercise the interrupt
      note("errors: store error interrupt");
      csr_write(12'h000, 32'h1);
      wait_irq(1'b1, 8);
      csr_write(12'h004, 32'h1);
      wait_irq(1'b0, 8);
      csr_expect(12'h004, 32'h1, 32'h0);
      index_list.delete();
      for (int i = 0; i < 8; i++)
        index_list.push_back(64'(error_offsets[i % error_offsets.size()] + 8 * i));
      item = push_indexed(indexed(1, 0, 3, 1, 0, 13, 1, area, 8));
      wait_quiet();
      wait_irq(1'b1, 200);
      check_store_error_log();
      csr_write(12'h004, 32'h1);
      wait_irq(1'b0, 8);
      csr_write(12'h000, 32'h0);

      // Run random traffic
      note("errors: random traffic over error lines");
      mix = plain_mix();
      mix.store_percent = 25;
      for (int k = 0; k < 50; k++)
        void'(random_access(mix));
      sterr_saturated();
      finish_run();
    endtask

    // Check a killed load's rows
    function automatic void check_killed_rows(issue_record item);
      outcome result;
      result = model.execute(item.instruction);
      for (int r = 0; r < 32; r++)
        if (item.write_seen[r]) begin
          if ((item.write_be[r] & ~result.row_be[r]) != 0)
            fail($sformatf("row v%0d of killed %s: enables 0x%016h outside the elements 0x%016h",
                           r, item.describe(), item.write_be[r], result.row_be[r]));
          else if (((item.write_data[r] ^ result.row_data[r]) & byte_mask(item.write_be[r])) != 0)
            fail($sformatf("row v%0d of killed %s: %s", r, item.describe(),
                           sequencer.first_byte_difference(result.row_data[r], item.write_data[r],
                                                           item.write_be[r])));
          for (int b = 0; b < 64; b++)
            if (item.write_be[r][b])
              model.vrf[r][8*b +: 8] = item.write_data[r][8*b +: 8];
        end
    endfunction

    // Settle killed instructions
    task automatic settle_killed();
      foreach (sequencer.killed[k]) begin
        if (sequencer.killed[k].instruction.store)
          check_prefix(sequencer.killed[k]);
        else
          check_killed_rows(sequencer.killed[k]);
      end
      sequencer.drop_killed();
    endtask

    // Count kill outcomes
    int kills_early = 0;
    int kills_met = 0;
    int kills_late = 0;

    function automatic void count_kill(issue_record target);
      if (target.state == KILLED)
        kills_early++;
      else if (target.kill_cycle >= 0 && target.kill_cycle == target.done_cycle)
        kills_met++;
      else
        kills_late++;
    endfunction

    function automatic void report_kills(string what);
      note($sformatf("%s: %0d kills before the completion, %0d in its cycle, %0d after it",
                     what, kills_early, kills_met, kills_late));
      kills_early = 0;
      kills_met = 0;
      kills_late = 0;
    endfunction

    // Wait out a kill, until retired stores have drained. An element may retire in the cycle that
    // the kill arrives, and the registered drain output shows it a cycle later, so look from the
    // fourth cycle after the kill.
    task automatic after_kill();
      int waited;
      while (sequencer.kill_target != null)
        clock_rise();
      cycles(4);
      while (sequencer.inflight.size() != 0)
        clock_rise();
      waited = 0;
      while (!seen_drained && waited < drain_limit * patience) begin
        clock_rise();
        waited++;
      end
      if (!seen_drained)
        fail("seq_stores_drained not high after a kill with nothing in flight");
      wait_ports();
      cycles(8);
    endtask

    // Check a killed store's prefix
    task automatic check_prefix(issue_record store);
      outcome result;
      int size;
      int written;
      bit seen_old;
      bit [39:0] address;
      size = element_bytes(store.instruction);
      result = model.execute(store.instruction);
      written = 0;
      seen_old = 0;
      for (int e = 0; e < result.store_address.size() / size; e++) begin
        bit is_new;
        bit is_old;
        is_new = 1;
        is_old = 1;
        for (int b = 0; b < size; b++) begin
          address = result.store_address[e * size + b];
          if (cache.mem.read_byte(address) != result.store_value[e * size + b])
            is_new = 0;
          if (cache.mem.read_byte(address) != model.mem.read_byte(address))
            is_old = 0;
        end
        if (is_new && !is_old) begin
          if (seen_old)
            fail($sformatf("killed %s: element %0d reached memory after an earlier element did not",
                           store.describe(), e));
          written++;
        end else if (is_old && !is_new)
          seen_old = 1;
        else if (!is_old && !is_new)
          fail($sformatf("killed %s: element %0d at 0x%0h holds neither old nor new data",
                         store.describe(), e, address));
      end
      note($sformatf("killed store performed %0d of %0d elements", written, result.store_address.size() / size));
      foreach (result.store_address[k]) begin
        model.mem.write_byte(result.store_address[k], cache.mem.read_byte(result.store_address[k]));
        sequencer.unperformed.delete(result.store_address[k]);
      end
    endtask

    task automatic test_ordering();
      longint writes;
      bit [63:0] area;
      bit [63:0] dense_area;
      issue_record item;
      issue_record store;
      mix_t mix;
      if (case_only("load_passes_store")) begin
        bring_up();
        load_passes_store();
        finish_run();
        return;
      end
      bring_up();
      if (kill_case_named()) begin
        kill_case_alone();
        return;
      end
      if (control_case_named()) begin
        control_case_alone();
        return;
      end
      if (reissue_case_named()) begin
        reissue_case_alone();
        return;
      end
      if (flush_case_named()) begin
        flush_case_alone();
        return;
      end
      cache.latency_min = 2;
      cache.latency_max = 12;
      area = region(8);
      dense_area = region(2);

      // Kill the first instruction after reset
      note("ordering: the first instruction after reset killed while its lines are due");
      begin
        issue_record first;
        issue_record younger;
        cache.latency_min = 12;
        cache.latency_max = 12;
        first = push(access(0, UNIT, 0, 3, 8, dense_area + 64'd29, 512));
        first.reissue = 0;
        younger = push(access(0, UNIT, 3, 0, 16, dense_area + 64'd4096, 8));
        younger.reissue = 0;
        while (cache.requests == 0)
          clock_rise();
        cycles(3);
        sequencer.paused = 1;
        sequencer.request_kill(first);
        after_kill();
        settle_killed();
        sequencer.paused = 0;
        cache.latency_min = 2;
        cache.latency_max = 12;
      end

      // Load after store
      note("ordering: loads after stores to overlapping lines");
      item = push(access(1, UNIT, 0, 0, 24, area, 64));
      preload_data(item);
      void'(push(access(0, UNIT, 0, 0, 8, area, 64)));
      void'(push(access(0, UNIT, 0, 0, 9, area + 64'd32, 64)));
      item = push(access(1, UNIT, 3, 3, 24, area + 64'd4096, 64));
      preload_data(item);
      void'(push(strided(0, 3, 3, 8, area + 64'd4096, 72, 7)));
      void'(push(access(0, UNIT, 1, 1, 16, area + 64'd4096 + 64'd100, 64)));

      // Store after load
      note("ordering: stores after loads of the same bytes");
      void'(push(access(0, UNIT, 0, 0, 10, area + 64'd8192, 64)));
      item = push(access(1, UNIT, 0, 0, 25, area + 64'd8192, 64));
      preload_data(item);
      void'(push(access(0, UNIT, 0, 0, 11, area + 64'd8192, 64)));

      // Meet on one word
      note("ordering: elements that meet on one word");
      item = push(strided(1, 0, 0, 26, area + 64'd12288, 0, 64));
      preload_data(item);
      void'(push(access(0, UNIT, 0, 0, 12, area + 64'd12288, 64)));
      index_list.delete();
      for (int i = 0; i < 32; i++)
        index_list.push_back(64'((i % 8) * 8 + (i / 8) % 2));
      item = push_indexed(indexed(1, 0, 0, 0, 0, 27, 1, area + 64'd16384, 32));
      preload_data(item);
      item = push_indexed(indexed(1, 1, 0, 0, 0, 28, 2, area + 64'd16384 + 64'd64, 32));
      preload_data(item);
      index_list.delete();
      for (int i = 0; i < 16; i++)
        index_list.push_back(64'(8 * (i % 3)));
      item = push_indexed(indexed(1, 0, 3, 0, 1, 30, 3, area + 64'd16384 + 64'd128, 16));
      preload_data(item);
      void'(push_indexed(indexed(0, 0, 3, 0, 1, 14, 3, area + 64'd16384 + 64'd128, 16)));
      void'(push(access(0, UNIT, 0, 1, 16, area + 64'd16384, 128)));

      // Dense mix over two pages
      note("ordering: dense loads and stores over two pages");
      add_target(dense_area, 2);
      mix = plain_mix();
      mix.store_percent = 50;
      mix.fresh_data_percent = 60;
      for (int k = 0; k < 60; k++)
        void'(random_access(mix));
      wait_idle();

      // Kill a draining store
      note("ordering: a store killed while it drains");
      for (int round = 0; round < 2; round++) begin
        wait_quiet();
        store = push(strided(1, 0, 3, 8, area + 64'(20480 + round * 8), 16, 512));
        store.reissue = 0;
        preload_data(store);
        writes = cache.write_requests;
        while (cache.write_requests == writes)
          clock_rise();
        cycles(20 + 40 * round);
        sequencer.paused = 1;
        sequencer.request_kill(store);
        after_kill();
        if (sequencer.killed.size() != 1)
          fail($sformatf("%0d instructions killed, one expected", sequencer.killed.size()));
        settle_killed();
        sequencer.paused = 0;
      end

      // Kill around completions. Latencies are fixed so that the sweep lands on every cycle.
      note("ordering: kills around a trap completion and a normal completion");
      cache.latency_min = 6;
      cache.latency_max = 6;
      cache.credit_delay_min = 2;
      cache.credit_delay_max = 2;
      for (int kind = 0; kind < 3; kind++) begin
        bit [63:0] address;
        longint latency;
        issue_record probe;
        address = kind == 1 ? area + 64'(4096 * 6) : area + 64'd4;
        for (int warm = 0; warm < 2; warm++) begin
          wait_quiet();
          probe = push(access(0, UNIT, 3, 0, 8, address, 8));
          wait_idle();
        end
        latency = probe.done_cycle - probe.issue_cycle;
        for (int offset = kind == 2 ? 1 : latency - 8; offset <= latency + 1; offset++) begin
          issue_record target;
          issue_record younger;
          wait_quiet();
          target = push(access(0, UNIT, 3, 0, 8, address, 8));
          target.reissue = 0;
          younger = push(access(0, UNIT, 3, 0, 9, area + 64'(4096 * 6 + 512), 8));
          younger.reissue = 0;
          while (target.state == WAITING)
            clock_rise();
          cycles(offset > 1 ? offset - 1 : 0);
          sequencer.paused = 1;

          // Kill the younger one during the trap's flush
          if (kind == 2) begin
            if (younger.state == IN_FLIGHT)
              sequencer.request_kill(younger);
          end else
            sequencer.request_kill(target);
          after_kill();
          count_kill(kind == 2 ? younger : target);
          settle_killed();
          sequencer.paused = 0;
        end
        case (kind)
          0: report_kills("around a trap completion");
          1: report_kills("around a normal completion");
          default: report_kills("of a younger one around a trap");
        endcase
      end

      // Kill across a store pair
      note("ordering: kills that split a store pair, replayed into a page fault");
      begin
        bit [26:0] second;
        longint latency;
        second = area[38:12] + 27'd7;
        for (int warm = 0; warm < 2; warm++) begin
          wait_quiet();
          store = push(strided(1, 3, 0, 10, area + 64'(4096 * 5 + 256), 8192, 2));
          preload_data(store);
          wait_idle();
        end
        latency = store.done_cycle - store.issue_cycle;
        for (int offset = latency - 12; offset <= latency + 3; offset++) begin
          pte_t entry;
          wait_quiet();
          store = push(strided(1, 3, 0, 10, area + 64'(4096 * 5 + 256 + 16 * offset), 8192, 2));
          store.reissue = 0;
          preload_data(store);
          while (store.state == WAITING)
            clock_rise();
          cycles(offset > 1 ? offset - 1 : 0);
          sequencer.paused = 1;
          sequencer.request_kill(store);
          after_kill();
          count_kill(store);
          settle_killed();

          // Replay without the second page
          entry = model.pages[second];
          model.pages.delete(second);
          sequencer.invalidate_request = 1;
          cycles(4);
          sequencer.paused = 0;
          store = push(store.instruction);
          wait_quiet();
          model.map_page(second, entry);
          sequencer.invalidate_request = 1;
          cycles(4);
          void'(push(access(0, UNIT, 3, 0, 11, area + 64'(4096 * 5), 1)));
          void'(push(access(0, UNIT, 3, 0, 12, area + 64'(4096 * 7), 1)));
          wait_quiet();
        end
        report_kills("around a store pair");
      end

      // Kill loads and reissue
      note("ordering: loads killed and issued again, one taken in the kill cycle");
      cache.latency_min = 20;
      cache.latency_max = 30;
      for (int round = 0; round < 4; round++) begin
        issue_record target;
        issue_record item;
        wait_quiet();
        for (int k = 0; k < 6; k++) begin
          if (round < 2)
            item = push(access(0, UNIT, 0, 3, 8 * (k % 3 + 1), dense_area + 64'(512 * k), 512));
          else
            item = push(access(0, UNIT, 3, 0, 1 + k, dense_area + 64'(64 * k), 8));
          if (k == 2 + round % 2)
            target = item;
        end
        while (target.state != IN_FLIGHT)
          clock_rise();
        sequencer.offer_with_kill = round >= 2;
        sequencer.request_kill(target);
        after_kill();
        sequencer.offer_with_kill = 0;
        sequencer.requeue_killed();
        sequencer.paused = 0;
        wait_idle();
      end
      // Kill in every table slot. Three instructions a round and one kept move the slot of the
      // named instruction on by one or three, so 36 rounds name each slot at least once.
      note("ordering: kills naming an instruction in each table slot");
      cache.latency_min = 14;
      cache.latency_max = 18;
      for (int round = 0; round < 36; round++) begin
        issue_record older;
        issue_record target;
        issue_record younger;
        wait_quiet();
        older = push(access(0, UNIT, 3, 0, 1, dense_area + 64'(64 * (round % 8)), 8));
        target = push(access(0, UNIT, 3, 0, 2, dense_area + 64'(4096 + 64 * (round % 8)), 8));
        target.reissue = 0;
        younger = push(access(round % 3 == 0, UNIT, 3, 0, 3, dense_area + 64'(512 + 64 * (round % 8)), 8));
        younger.reissue = 0;
        while (younger.state == WAITING)
          clock_rise();
        cycles(round % 4);
        sequencer.paused = 1;
        sequencer.request_kill(target);
        after_kill();
        if (older.state != COMPLETED)
          fail($sformatf("%s older than the killed one did not complete", older.describe()));
        settle_killed();
        sequencer.paused = 0;
      end

      // Issue again at once after a kill. The killed load's line is still due, and the next load
      // may take its rows in the load buffer.
      note("ordering: a load issued right after a kill whose line is still due");
      cache.latency_min = 20;
      cache.latency_max = 20;
      for (int round = 0; round < 8; round++) begin
        issue_record target;
        issue_record follower;
        wait_quiet();
        sequencer.paused = 0;
        target = push(access(0, UNIT, 0, 0, 2, dense_area + 64'(128 * round + 8), 16 + 4 * round));
        target.reissue = 0;
        while (target.state == WAITING)
          clock_rise();
        sequencer.paused = 1;
        follower = push(access(0, UNIT, 0, 0, 3, dense_area + 64'(4096 + 64 * round), 8));
        cycles(9 + 2 * round);
        if (target.state == IN_FLIGHT) begin
          sequencer.request_kill(target);
          while (sequencer.kill_target != null)
            clock_rise();
        end
        sequencer.paused = 0;
        after_kill();
        settle_killed();
      end
      sequencer.paused = 0;

      // Kill far behind the oldest entry. A store waiting on slow row reads holds 40 entries,
      // and a load behind it waits on the store's first line with half a row in hand.
      note("ordering: kills 41 entries behind the oldest, with a load's row half gathered");
      vrf.read_latency_min = 80;
      vrf.read_latency_max = 80;
      for (int round = 0; round < 3; round++) begin
        issue_record target;
        issue_record load;
        bit [63:0] address;
        wait_quiet();
        address = dense_area + 64'(4096 + 1024 * round);
        store = push(strided(1, 3, 3, 24, address, 8, 40));
        preload_data(store);
        load = push(access(0, UNIT, 0, 0, 8, address - 64'(27 + 8 * round), 64));
        target = push(access(0, UNIT, 3, 0, 12, area + 64'(4096 * 3 + 64 * round), 8));
        target.reissue = 0;
        while (target.state == WAITING)
          clock_rise();
        cycles(20 + 15 * round);
        sequencer.paused = 1;
        if (target.state == IN_FLIGHT)
          sequencer.request_kill(target);
        after_kill();
        settle_killed();
        sequencer.paused = 0;
      end
      vrf.read_latency_min = 1;
      vrf.read_latency_max = 2;

      // Kill a younger load at every cycle of an older unaligned load
      note("ordering: kills of a younger load across an older unaligned load's responses");
      cache.latency_min = 6;
      cache.latency_max = 6;
      cache.credit_delay_min = 1;
      cache.credit_delay_max = 1;
      for (int offset = 0; offset < 24; offset++) begin
        issue_record older;
        issue_record target;
        wait_quiet();
        older = push(access(0, UNIT, 0, 1, 8, dense_area + 64'(37 + 8 * offset), 128));
        target = push(access(0, UNIT, offset % 2, 0, 12, dense_area + 64'(4096 + 21 + 2 * offset), 64 >> (offset % 2)));
        target.reissue = 0;
        void'(push(access(0, UNIT, 3, 0, 13, dense_area + 64'(1000 + 8 * offset), 8)));
        while (older.state == WAITING)
          clock_rise();
        cycles(offset);
        sequencer.paused = 1;
        if (target.state == IN_FLIGHT)
          sequencer.request_kill(target);
        after_kill();
        settle_killed();
        sequencer.paused = 0;
        wait_idle();
      end
      cache.latency_min = 2;
      cache.latency_max = 12;
      cache.credit_delay_min = 2;
      cache.credit_delay_max = 2;
      note($sformatf("%0d instructions taken in a kill cycle and discarded with it", sequencer.kill_cycle_issues));

      // Kills while a trap waits behind an older completion
      kill_behind_trap_phase();

      // Ordered stores to one word within a pair
      same_word_phase();

      // A lone store killed around its retirement
      kill_retire_phase();
      load_passes_store();

      // Kills against rows being sent, a running flush and ended instructions
      kill_cases();
      kill_reused_id();
      reissue_cases();
      flush_cases();
      finish_run();
    endtask

    // A load completes, a misaligned load behind it traps, and a younger load is killed at every
    // cycle around the two completions. Issue must stay low from the trap until its flush has ended,
    // and must rise again after it.
    task automatic kill_behind_trap_phase();
      bit [63:0] area;
      longint latency;
      issue_record older;
      issue_record trap;
      issue_record younger;
      begin_phase();
      cache.latency_min = 6;
      cache.latency_max = 6;
      cache.credit_delay_min = 2;
      cache.credit_delay_max = 2;
      area = region(2);
      warm_pages(area, 2);
      note("kill_behind_trap: kills of a younger load around an older completion and a trap");
      for (int warm = 0; warm < 2; warm++) begin
        wait_quiet();
        older = push(access(0, UNIT, 3, 0, 1, area + 64'd256, 8));
        trap = push(access(0, UNIT, 3, 0, 2, area + 64'd4, 8));
        wait_idle();
      end
      latency = trap.done_cycle - trap.issue_cycle;
      for (int offset = 0; offset <= latency + 2; offset++) begin
        wait_quiet();
        older = push(access(0, UNIT, 3, 0, 1, area + 64'(256 + 64 * (offset % 4)), 8));
        trap = push(access(0, UNIT, 3, 0, 2, area + 64'(4 + 64 * (offset % 4)), 8));
        younger = push(access(0, UNIT, 3, 0, 3, area + 64'(4096 + 64 * (offset % 4)), 8));
        younger.reissue = 0;
        while (younger.state == WAITING)
          clock_rise();
        cycles(offset);
        sequencer.paused = 1;
        if (younger.state == IN_FLIGHT)
          sequencer.request_kill(younger);
        after_kill();
        settle_killed();
        sequencer.paused = 0;
        wait_idle();
        if (older.state != COMPLETED || trap.state != COMPLETED)
          fail($sformatf("kill at offset %0d: the older load or the trap did not complete", offset));
      end
      cache.latency_min = 2;
      cache.latency_max = 12;
    endtask

    task automatic test_credits();
      bit [63:0] area;
      mix_t mix;
      int waited;
      bring_up();
      if (!seen_drained)
        fail("seq_stores_drained low after power-up with nothing buffered");
      area = region(8);
      add_target(area, 8);

      // Hold every credit
      note("credits: requests stop when the 16 credits are used");
      cache.latency_min = 3;
      cache.latency_max = 6;
      for (int k = 0; k < 8; k++)
        void'(push(access(k % 3 == 2, UNIT, 0, 3, 8 * (k % 3 + 1), area + 64'(512 * k), 512)));
      cycles(5);
      cache.hold_credits = 1;
      waited = 0;
      while (cache.outstanding_credits() < 16 && waited < 400) begin
        clock_rise();
        waited++;
      end
      if (cache.outstanding_credits() != 16)
        fail($sformatf("only %0d of 16 credits used while credits were held", cache.outstanding_credits()));
      cycles(100);
      cache.hold_credits = 0;
      wait_idle();

      // Slow credits and responses
      note("credits: slow credit return and slow responses");
      cache.credit_delay_min = 10;
      cache.credit_delay_max = 40;
      cache.latency_min = 5;
      cache.latency_max = 30;
      mix = plain_mix();
      for (int k = 0; k < 40; k++)
        void'(random_access(mix));
      wait_idle();

      // Register file and walker back-pressure
      note("credits: register file and walker back-pressure");
      cache.credit_delay_min = 1;
      cache.credit_delay_max = 6;
      cache.latency_min = 2;
      cache.latency_max = 8;
      vrf.write_ready_percent = 35;
      vrf.read_ready_percent = 40;
      vrf.read_latency_min = 1;
      vrf.read_latency_max = 12;
      walker.ready_percent = 25;
      walker.latency_min = 2;
      walker.latency_max = 25;
      sequencer.invalidate_request = 1;
      for (int k = 0; k < 50; k++)
        void'(random_access(mix));
      wait_idle();

      note("credits: every credit returned at once, responses 30 cycles later");
      cache.credit_delay_min = 1;
      cache.credit_delay_max = 1;
      cache.latency_min = 25;
      cache.latency_max = 35;
      vrf.write_ready_percent = 100;
      vrf.read_ready_percent = 100;
      vrf.read_latency_min = 1;
      vrf.read_latency_max = 2;
      walker.ready_percent = 100;
      for (int k = 0; k < 30; k++)
        void'(random_access(mix));
      wait_idle();
      cache.credit_delay_min = 1;
      cache.credit_delay_max = 6;
      cache.latency_min = 2;
      cache.latency_max = 8;

      note("credits: holds in bursts during traffic");
      for (int k = 0; k < 30; k++)
        void'(random_access(mix));
      for (int burst = 0; burst < 6; burst++) begin
        cycles(random_range(10, 60));
        cache.hold_credits = 1;
        cycles(random_range(10, 60));
        cache.hold_credits = 0;
      end

      // Store sources behind withheld credits, then the drain output. The drain phase ends with a
      // core reset, so it comes last.
      store_source_phase();
      drained_phase();
      finish_run();
    endtask

    // Map contiguous physical pages
    bit [27:0] pmp_base;

    function automatic bit [63:0] pmp_region();
      bit [63:0] base;
      pmp_base = 28'h0A0000 + 28'(16 * random_range(0, 255));
      base = {25'h0, next_vpn, 12'h0};
      for (int p = 0; p < 16; p++) begin
        pte_t pte;
        pte.valid = 1'b1;
        pte.ppn = pmp_base + 28'(p);
        pte.perm = 3'b011;
        pte.cacheable = 1'b1;
        ppn_taken[pte.ppn] = 1'b1;
        model.map_page(next_vpn + 27'(p), pte);
      end
      next_vpn += 27'd18;
      return base;
    endfunction

    task automatic pmp_clear();
      for (int n = 0; n < 16; n++)
        if (fabric_pmp.cfg[n] != 0 || fabric_pmp.address[n] != 0)
          pmp_write(n, 8'h0, 28'h0);
    endtask

    task automatic pmp_traffic(int count);
      mix_t mix;
      mix = plain_mix();
      mix.store_percent = 45;
      for (int k = 0; k < count; k++)
        void'(random_access(mix));
      wait_idle();
    endtask

    // Map one page onto a physical page
    function automatic bit [63:0] page_at(bit [27:0] ppn);
      pte_t pte;
      bit [63:0] base;
      pte.valid = 1'b1;
      pte.ppn = ppn;
      pte.perm = 3'b011;
      pte.cacheable = 1'b1;
      ppn_taken[ppn] = 1'b1;
      model.map_page(next_vpn, pte);
      base = {25'h0, next_vpn, 12'h0};
      next_vpn += 27'd2;
      return base;
    endfunction

    // Probe the edges of one NAPOT range. The range of 2^(ones+1) pages sits in the lower half
    // of a block twice its size, so the page above it differs in the first address bit outside
    // the range and a mask one bit too wide lets it through.
    task automatic napot_probe(int entry, int ones);
      bit [27:0] size;
      bit [27:0] low;
      bit [27:0] pages [$];
      bit [7:0]  cfg;
      size = 28'd2 << ones;
      low = (28'(random32()) & ~((size << 1) - 28'd1)) | 28'h8000000;
      if (ones >= 26)
        low = 28'h0;
      cfg = entry % 2 == 0 ? 8'h19 : 8'h1B;
      note($sformatf("csr: NAPOT entry %0d over %0d pages at page 0x%07h", entry, size, low));
      pmp_write(entry, cfg, low | (size / 2 - 28'd1));
      pmp_sync();
      pages.push_back(low);
      pages.push_back(low + size - 28'd1);
      pages.push_back(low + size);
      pages.push_back(low + (size >> 1));
      if (low != 0)
        pages.push_back(low - 28'd1);
      foreach (pages[k]) begin
        bit [63:0] base;
        base = page_at(pages[k]);
        void'(push(access(k == 1, UNIT, 3, 0, 8 + k, base + 64'(8 * random_range(0, 511)), 1)));
      end
      wait_idle();
      pmp_write(entry, 8'h00, 28'h0);
    endtask

    task automatic test_csr();
      bit [31:0] data;
      bit [31:0] sterr_count;
      bit [63:0] area;
      bit error;
      bit [31:0] status;
      longint done_count;
      longint request_count;
      if (case_only("pmp_torn_entry")) begin
        bring_up();
        pmp_torn_entry();
        finish_run();
        return;
      end
      fabric_pmp = new();

      // Reset values before any programming
      note("csr: reset values");
      core_reset_line = 1'b0;
      fabric_reset_line = 1'b0;
      fabric_cycles(6);
      #0.3 fabric_reset_line = 1'b1;
      fabric_cycles(3);
      csr_read_core(12'h014, data, error);
      cycles(4);
      #0.41 core_reset_line = 1'b1;
      while (core_in_reset)
        clock_rise();
      for (int r = 0; r < 32; r++)
        set_register(r, random_row());
      fabric_cycles(40);
      csr_expect(12'h000, 32'h1, 32'h0);
      csr_expect(12'h004, 32'h1, 32'h0);
      for (int a = 12'h008; a <= 12'h018; a += 4)
        csr_expect(12'(a), 32'hffffffff, 32'h0);
      for (int n = 0; n < 16; n++) begin
        csr_expect(12'h100 + 12'(4 * n), 32'h1B, 32'h0);
        csr_expect(12'h140 + 12'(4 * n), 32'h0FFFFFFF, 32'h0);
      end

      // Error responses
      note("csr: error responses");
      csr_expect_error(1'b0, 12'h000, 3'd0);
      csr_expect_error(1'b1, 12'h000, 3'd1);
      csr_expect_error(1'b0, 12'h004, 3'd3);
      csr_expect_error(1'b0, 12'h01C, 3'd2);
      csr_expect_error(1'b1, 12'h020, 3'd2);
      csr_expect_error(1'b0, 12'h0FC, 3'd2);
      csr_expect_error(1'b0, 12'h180, 3'd2);
      csr_expect_error(1'b1, 12'hFFC, 3'd2);
      csr_expect_error(1'b0, 12'h002, 3'd2);
      csr_expect(12'h000, 32'h1, 32'h0);

      // Check control and read-only
      note("csr: control and read-only registers");
      csr_write(12'h000, 32'hffffffff);
      csr_expect(12'h000, 32'h1, 32'h1);
      csr_write(12'h000, 32'h0);
      csr_expect(12'h000, 32'h1, 32'h0);
      csr_write(12'h010, 32'hffff);
      csr_write(12'h014, 32'h1234);
      csr_expect(12'h010, 32'hffff, 32'h0);
      begin
        bit [31:0] unused;
        int expectation;
        ahb_transfer(1'b1, 12'h000, 32'h1, 3'd2, 1'b0, 2'b10, unused, error, expectation);
        ahb_transfer(1'b1, 12'h000, 32'h1, 3'd2, 1'b1, 2'b00, unused, error, expectation);
        if (error)
          fail("idle AHB transfer answered with an error");
      end
      csr_expect(12'h000, 32'h1, 32'h0);

      // PMP programming and SYNC_BUSY
      note("csr: PMP programming and SYNC_BUSY");
      csr_write(12'h140, 32'h00E007F);
      csr_read(12'h004, status);
      if (!status[1])
        fail("SYNC_BUSY reads 0 right after a PMPADDR write");

      // Read back every PMP register
      for (int n = 0; n < 16; n++)
        pmp_write(n, 8'(((n % 4) << 3) | (n % 4)), 28'(n * 28'h0111111 + 28'h00ABCDE));
      for (int n = 0; n < 16; n++) begin
        csr_expect(12'h100 + 12'(4 * n), 32'h1B, 32'(((n % 4) << 3) | (n % 4)));
        csr_expect(12'h140 + 12'(4 * n), 32'h0FFFFFFF, 32'(n * 28'h0111111 + 28'h00ABCDE));
      end
      pmp_clear();
      pmp_write(0, 8'h18, 28'h00E007F);
      pmp_write(1, 8'h19, 28'h00E017F);
      pmp_write(2, 8'h1B, 28'hFFFFFFF);
      pmp_sync();
      csr_expect(12'h100, 32'h1B, 32'h18);
      csr_expect(12'h104, 32'h1B, 32'h19);
      csr_expect(12'h148, 32'h0FFFFFFF, 32'h0FFFFFFF);

      // Try PMP layouts
      area = pmp_region();
      add_target(area, 16);
      for (int layout = 0; layout < 5; layout++) begin
        wait_quiet();
        note($sformatf("csr: PMP layout %0d", layout));
        pmp_clear();
        case (layout)
          0: begin
            pmp_write(3, 8'h08, pmp_base + 28'd2);
            pmp_write(4, 8'h09, pmp_base + 28'd5);
            pmp_write(5, 8'h18, pmp_base + 28'd9);
            pmp_write(6, 8'h1B, 28'hFFFFFFF);
          end
          1: begin
            pmp_write(0, 8'h13, pmp_base);
            pmp_write(1, 8'h1A, pmp_base + 28'd3);
            pmp_write(2, 8'h19, pmp_base + 28'd7);
            pmp_write(15, 8'h1B, 28'hFFFFFFF);
          end
          2: begin
            pmp_write(0, 8'h0B, pmp_base + 28'd4);
            pmp_write(1, 8'h19, pmp_base + 28'd11);
            pmp_write(2, 8'h1B, pmp_base + 28'd7);
          end
          3: begin
            pmp_write(0, 8'h1A, pmp_base + 28'd3);
            pmp_write(7, 8'h09, pmp_base + 28'd12);
            pmp_write(8, 8'h0B, pmp_base + 28'd16);
          end
          default: pmp_standard();
        endcase
        pmp_sync();
        pmp_traffic(14);
      end

      // Try NAPOT in every entry
      wait_quiet();
      pmp_clear();
      for (int pass = 0; pass < 2; pass++)
        for (int n = 0; n < 16; n++)
          napot_probe(n, pass == 0 ? n : 26 - n);
      pmp_clear();
      pmp_standard();

      // Change PMP in flight
      note("csr: PMP changes while accesses are in flight");
      for (int round = 0; round < 3; round++) begin
        mix_t mix;
        mix = plain_mix();
        mix.store_percent = 40;
        for (int k = 0; k < 20; k++)
          void'(random_access(mix));
        cycles(30);
        sequencer.open_window();
        model.pmp_window.push_back(model.pmp.copy());
        if (round == 1)
          pmp_write(5, 8'h19, pmp_base + 28'd9);
        else
          pmp_write(0, round == 0 ? 8'h08 : 8'h18, pmp_base + 28'd8);
        pmp_sync();
        sequencer.close_window();
        wait_idle();
        pmp_clear();
        pmp_standard();
      end

      // Check the counters
      note("csr: counters");
      wait_quiet();
      fabric_cycles(48);
      done_count = sequencer.completions - completions_at_reset;
      request_count = cache.requests - requests_at_reset;
      csr_read(12'h014, data);
      if (data != 32'(done_count))
        fail($sformatf("PERF_DONE reads %0d, %0d instructions completed", data, done_count));
      csr_read(12'h018, data);
      if (data != 32'(request_count))
        fail($sformatf("PERF_REQ reads %0d, %0d cache requests sent", data, request_count));
      csr_read(12'h010, sterr_count);
      if (sterr_count != 0)
        fail($sformatf("STERR_COUNT reads %0d with no store error", sterr_count));
      pmp_torn_entry();
      finish_run();
    endtask

    // Start overlapping traffic
    task automatic busy_traffic(bit [63:0] area, bit [63:0] fresh);
      for (int k = 0; k < 2; k++)
        void'(push(access(1, UNIT, 0, 0, 1 + k, area + 64'(8192 + 64 * k), 64)));
      for (int k = 0; k < 3; k++)
        void'(push(access(0, UNIT, 0, 3, 8 * (k + 1), area + 64'(512 * k), 512)));
      for (int k = 0; k < 4; k++)
        void'(push(access(0, UNIT, 3, 0, 3 + k, area + 64'(1536 + 64 * k), 8)));
      void'(push(access(0, UNIT, 3, 0, 7, fresh, 8)));
    endtask

    task automatic test_reset_core();
      bit [63:0] area;
      bit [63:0] fresh;
      bit [31:0] data;
      bit error;
      int waited;
      longint issued_before;
      bring_up();
      area = region(8);
      for (int round = 0; round < 3; round++) begin
        note($sformatf("reset_core: round %0d after %0d PMP writes", round, round));
        warm_pages(area, 8);
        for (int w = 0; w < round; w++)
          pmp_write(9 + w, 8'h00, 28'(random32()));
        pmp_sync();

        // Slow every port
        cache.latency_min = 40;
        cache.latency_max = 50;
        walker.latency_min = 60;
        walker.latency_max = 60;
        vrf.read_latency_min = 100;
        vrf.read_latency_max = 110;
        fresh = region(1);
        busy_traffic(area, fresh);
        waited = 0;
        while (!(cache.response_due.size() >= 12 && walker.busy && vrf.outstanding > 0) && waited < 400) begin
          clock_rise();
          waited++;
        end
        if (waited >= 400)
          fail("no cycle with cache reads, a walk and a register read all outstanding");
        note($sformatf("reset_core: %0d cache responses due, walk %0d, %0d register reads out at the reset",
                       cache.response_due.size(), walker.busy, vrf.outstanding));

        // Reset the core mid-traffic
        fork
          begin
            int expectation;
            fabric_cycles(random_range(0, 2));
            ahb_transfer(1'b0, 12'h014, 32'h0, 3'd2, 1'b1, 2'b10, data, error, expectation);
          end
          begin
            #(clk_period * (0.1 + 0.8 * real'(random_range(0, 100)) / 100.0));
            core_reset_line = 1'b0;
          end
        join
        sequencer.pending.delete();
        cache.stray_inputs = 1;
        walker.stray_inputs = 1;
        vrf.stray_inputs = 1;
        sequencer.stray_inputs = 1;
        cache.latency_min = 4;
        cache.latency_max = 8;
        walker.latency_min = 6;
        walker.latency_max = 10;
        vrf.read_latency_min = 1;
        vrf.read_latency_max = 3;
        fabric_cycles(4);
        csr_read_core(12'h010, data, error);
        model.mem.copy_from(cache.mem);
        for (int r = 0; r < 32; r++)
          model.vrf[r] = vrf.regs[r];

        // Queue the first access
        fresh = region(1);
        void'(push(access(0, UNIT, 0, 0, 9, fresh + 64'd192, 64)));
        issued_before = sequencer.issued;
        first_issue_cycle = -1;
        cycles(random_range(4, 9));
        #(clk_period * 0.37) core_reset_line = 1'b1;
        cache.stray_inputs = 0;
        walker.stray_inputs = 0;
        vrf.stray_inputs = 0;
        sequencer.stray_inputs = 0;
        waited = 0;
        while (core_in_reset && waited < 2000) begin
          clock_rise();
          waited++;
        end
        if (core_in_reset)
          fail("the unit does not take issue after a core reset");
        clock_rise();
        if (first_issue_cycle != core_ready_cycle)
          fail($sformatf("first access after reset taken at cycle %0d, the unit was ready at %0d",
                         first_issue_cycle, core_ready_cycle));
        fabric_cycles(10);
        csr_read_core(12'h014, data, error);
        wait_idle();

        // Credits restored to 16
        cache.hold_credits = 1;
        for (int k = 0; k < 3; k++)
          void'(push(access(0, UNIT, 0, 3, 8 * (k + 1), area + 64'(512 * k + 4096), 512)));
        waited = 0;
        while (cache.outstanding_credits() < 16 && waited < 400) begin
          clock_rise();
          waited++;
        end
        if (cache.outstanding_credits() != 16)
          fail($sformatf("%0d credits used after the core reset, 16 expected", cache.outstanding_credits()));
        cache.hold_credits = 0;
        wait_quiet();
      end

      // A PMP entry changed during a core reset
      reload_phase();
      finish_run();
    endtask

    task automatic test_reset_fabric();
      bit [63:0] area;
      bit [31:0] data;
      mix_t mix;
      if (case_only("ahb_after_reset")) begin
        bring_up();
        ahb_after_reset();
        finish_run();
        return;
      end
      bring_up();
      area = region(8);
      add_target(area, 8);
      csr_write(12'h000, 32'h1);
      pmp_write(7, 8'h00, 28'h1234);
      pmp_sync();

      // Reset the fabric mid-traffic
      note("reset_fabric: fabric reset in mid-traffic");
      mix = plain_mix();
      for (int k = 0; k < 60; k++)
        void'(random_access(mix));
      cycles(80);
      #(hclk_period * 0.29) fabric_reset_line = 1'b0;
      fabric_cycles(4);
      begin
        bit [31:0] read_data;
        bit error;
        int expectation;
        ahb_transfer(1'b1, 12'h000, 32'h1, 3'd2, 1'b1, 2'b10, read_data, error, expectation);
        ahb_transfer(1'b0, 12'h000, 32'h0, 3'd2, 1'b1, 2'b10, read_data, error, expectation);
        if (error || read_data != 0)
          fail($sformatf("AHB read during fabric reset: error %0d data 0x%0h", error, read_data));
      end
      cycles(60);

      // Release and access at once
      sequencer.paused = 1;
      sequencer.open_window();
      model.pmp_window.push_back(model.pmp.copy());
      fabric_pmp = new();
      model.pmp = fabric_pmp.copy();
      #(hclk_period * 0.61) fabric_reset_line = 1'b1;
      fabric_cycles(2);
      csr_read(12'h000, data);
      if (data[0] != 1'b0)
        fail($sformatf("CTRL reads 0x%0h in the first access after the fabric reset", data));
      csr_expect(12'h15C, 32'h0FFFFFFF, 32'h0);
      csr_expect(12'h004, 32'h1, 32'h0);
      pmp_standard();
      sequencer.close_window();
      sequencer.paused = 0;
      note("reset_fabric: traffic after the fabric reset");
      for (int k = 0; k < 40; k++)
        void'(random_access(mix));

      // Fabric resets across PMP transfers
      pmp_reset_phase();
      ahb_after_reset();
      finish_run();
    endtask

    // Compare memory with the bytes a store had at issue, the last access to a byte winning
    task automatic expect_stored(issue_record item, string what);
      bit [7:0] expected [bit [39:0]];
      int wrong;
      wrong = 0;
      foreach (item.issue_result.store_address[k])
        expected[item.issue_result.store_address[k]] = item.issue_result.store_value[k];
      foreach (expected[address])
        if (cache.mem.read_byte(address) != expected[address]) begin
          wrong++;
          if (wrong <= 2)
            fail($sformatf("%s: byte 0x%0h holds 0x%02h, 0x%02h expected from the source at issue",
                           what, address, cache.mem.read_byte(address), expected[address]));
        end
      if (wrong == 0)
        note($sformatf("%s: %0d bytes in memory as expected", what, expected.size()));
    endtask

    // Store whose source changes right after its completion
    task automatic store_source_phase();
      bit [63:0] area;
      issue_record store;
      instruction_t instruction;
      int waited;
      bit held;
      begin_phase();
      cache.latency_min = 3;
      cache.latency_max = 6;
      area = region(8);
      warm_pages(area, 8);
      for (int round = 0; round < 5; round++) begin
        int source;
        wait_quiet();
        source = 8 + round;
        held = round != 2;

        // Fill the store buffer behind withheld credits
        if (held) begin
          note($sformatf("store_source: round %0d, credits withheld behind 80 store lines", round));
          cache.hold_credits = 1;
          for (int k = 0; k < 10; k++)
            void'(push(access(1, UNIT, 0, 3, 16, area + 64'(512 * k), 512)));
        end else begin
          note($sformatf("store_source: round %0d, register reads held off with credits free", round));
          vrf.read_ready_percent = 4;
        end

        // Store the source register
        case (round)
          0, 2: instruction = access(1, UNIT, 3, 0, source, area + 64'(6 * 4096 + 64 * round), 8);
          1: instruction = strided(1, 3, 0, source, area + 64'(6 * 4096 + 1024), 72, 8);
          3: begin
            index_list.delete();
            for (int i = 0; i < 8; i++)
              index_list.push_back(64'(6 * 4096 + 2048 + 8 * ((5 * i) % 8)));
            instruction = indexed(1, 1, 3, 3, 0, source, 2, area, 8);
          end
          default: begin
            instruction = strided(1, 3, 0, source, area + 64'(7 * 4096), 16, 4);
            instruction.nf = 1;
          end
        endcase
        set_register(source, random_row());
        store = instruction.mode[1] ? push_indexed(instruction) : push(instruction);
        store.overwrite_reg = source;
        store.overwrite_value = random_row();

        // Wait for the completion with credits still held
        waited = 0;
        while (store.state != COMPLETED && waited < 400) begin
          clock_rise();
          waited++;
        end
        if (store.state == COMPLETED)
          note($sformatf("store_source: %s completed with %0d credits out, v%0d changed at once",
                         mnemonic(store.instruction), cache.outstanding_credits(), source));
        else
          note($sformatf("store_source: %s waits for credits or its row, %0d credits out",
                         mnemonic(store.instruction), cache.outstanding_credits()));
        if (held && cache.outstanding_credits() != 16)
          fail($sformatf("only %0d of 16 credits used while the store buffer was being filled",
                         cache.outstanding_credits()));
        cache.hold_credits = 0;
        vrf.read_ready_percent = 100;
        wait_quiet();
        expect_stored(store, $sformatf("store of v%0d", source));
      end
    endtask

    // Issue a store that traps, check its drained prefix, then map the page and restart it
    task automatic trap_and_restart(instruction_t instruction, int fault_element, bit [26:0] fault_vpn,
                                    string what);
      issue_record store;
      issue_record again;
      wait_quiet();
      preload_data_now(instruction);
      store = instruction.mode[1] ? push_indexed(instruction) : push(instruction);
      wait_idle();
      if (store.state != COMPLETED)
        fail($sformatf("%s did not complete", what));
      wait_quiet();
      cycles(16);
      note($sformatf("pair_fault: %s trapped, checking the elements below %0d", what, fault_element));
      expect_stored(store, what);

      // Restart after the handler maps the page
      model.map_page(fault_vpn, page_entry(GOOD));
      sequencer.invalidate_request = 1;
      cycles(4);
      instruction.vstart = 10'(fault_element);
      again = instruction.mode[1] ? push_indexed(instruction) : push(instruction);
      wait_quiet();
      expect_stored(again, {what, " restarted"});
    endtask

    function automatic void preload_data_now(instruction_t instruction);
      bit [31:0] group;
      group = data_registers(instruction);
      for (int r = 0; r < 32; r++)
        if (group[r])
          set_register(r, random_row());
    endfunction

    // Map a region with one page left out. The restart reaches the pages above the hole, so they
    // are mapped before the first walk and no cached fault of theirs needs an invalidate.
    function automatic bit [63:0] region_with_hole(int pages, int hole);
      bit [63:0] base;
      base = region(pages);
      model.pages.delete(base[38:12] + 27'(hole));
      return base;
    endfunction

    task automatic pair_fault_phase();
      bit [63:0] base;
      instruction_t instruction;
      begin_phase();
      cache.latency_min = 3;
      cache.latency_max = 8;

      // Drop walker faults of the run's earlier traffic, whose pages this phase may map again
      sequencer.invalidate_request = 1;
      cycles(4);

      // Page fault on the second element of a pair
      note("pair_fault: vsse64 at stride 4096, element 5 page-faults");
      base = region_with_hole(8, 5);
      trap_and_restart(strided(1, 3, 0, 8, base + 64'd256, 4096, 8), 5, base[38:12] + 27'd5,
                       "vsse64 faulting at element 5");

      note("pair_fault: vsse64 at stride 4096, element 3 page-faults");
      base = region_with_hole(8, 3);
      trap_and_restart(strided(1, 3, 0, 9, base + 64'd512, 4096, 8), 3, base[38:12] + 27'd3,
                       "vsse64 faulting at element 3");

      note("pair_fault: vsse32 from vstart 1, element 2 page-faults");
      base = region_with_hole(8, 2);
      instruction = strided(1, 2, 0, 10, base + 64'd100, 4096, 8);
      instruction.vstart = 1;
      trap_and_restart(instruction, 2, base[38:12] + 27'd2, "vsse32 faulting at element 2");

      // Segments across a page boundary
      note("pair_fault: vssseg2e64, field 1 of segment 2 page-faults");
      base = region_with_hole(8, 5);
      instruction = strided(1, 3, 0, 12, base + 64'd4088, 8192, 4);
      instruction.nf = 1;
      trap_and_restart(instruction, 2, base[38:12] + 27'd5, "vssseg2e64 faulting at segment 2 field 1");

      note("pair_fault: vssseg3e64, field 0 of segment 1 page-faults");
      base = region_with_hole(6, 2);
      instruction = strided(1, 3, 0, 16, base + 64'd4088, 8192, 3);
      instruction.nf = 2;
      trap_and_restart(instruction, 1, base[38:12] + 27'd2, "vssseg3e64 faulting at segment 1 field 0");

      // Indexed stores
      for (int ordered = 0; ordered < 2; ordered++) begin
        note($sformatf("pair_fault: %s, element 5 page-faults", ordered ? "vsoxei64" : "vsuxei64"));
        base = region_with_hole(8, 5);
        index_list.delete();
        for (int i = 0; i < 8; i++)
          index_list.push_back(64'(4096 * i + 8 * i));
        trap_and_restart(indexed(1, ordered, 3, 3, 0, 20 + ordered, 2, base, 8), 5, base[38:12] + 27'd5,
                         ordered ? "vsoxei64 faulting at element 5" : "vsuxei64 faulting at element 5");
      end
    endtask

    // Wait for the drain output to rise
    task automatic expect_drained_within(int limit, string what);
      int waited;
      waited = 0;
      while (!seen_drained && waited < limit) begin
        clock_rise();
        waited++;
      end
      if (!seen_drained)
        fail($sformatf("seq_stores_drained not high %0d cycles after %s", limit, what));
      else
        note($sformatf("seq_stores_drained high %0d cycles after %s", waited, what));
    endtask

    task automatic drained_phase();
      bit [63:0] area;
      issue_record store;
      mix_t mix;
      int waited;
      longint writes;
      begin_phase();
      area = region(8);
      add_target(area, 8);
      warm_pages(area, 8);
      cycles(20);
      if (!seen_drained)
        fail("seq_stores_drained low with nothing buffered");

      // One store answered late
      note("drained: one store answered 60 cycles after its request");
      cache.latency_min = 60;
      cache.latency_max = 60;
      store = push(access(1, UNIT, 3, 0, 8, area + 64'd128, 8));
      writes = cache.write_requests;
      while (cache.write_requests == writes)
        clock_rise();
      cycles(2);
      if (seen_drained)
        fail("seq_stores_drained high while a store's write waits for its response");
      while (cache.writes_waiting != 0)
        clock_rise();
      expect_drained_within(2, "the last write's response");

      // Stores held in the buffer
      note("drained: stores held in the buffer behind withheld credits");
      cache.latency_min = 3;
      cache.latency_max = 6;
      cache.hold_credits = 1;
      for (int k = 0; k < 4; k++)
        void'(push(access(1, UNIT, 0, 3, 16, area + 64'(4096 + 512 * k), 512)));
      wait_idle();
      waited = 0;
      while (waited < 100) begin
        if (seen_drained)
          fail("seq_stores_drained high with completed stores waiting for credits");
        clock_rise();
        waited++;
      end
      cache.hold_credits = 0;
      expect_drained_within(400, "credits were returned");

      // Loads only
      note("drained: loads alone leave it high");
      cache.latency_min = 20;
      cache.latency_max = 20;
      for (int k = 0; k < 4; k++)
        void'(push(access(0, UNIT, 0, 0, 1 + k, area + 64'(2 * 4096 + 64 * k), 64)));
      waited = 0;
      while (!sequencer.idle() && waited < 400) begin
        if (!seen_drained)
          fail("seq_stores_drained low with only loads in flight");
        clock_rise();
        waited++;
      end

      // Random traffic with slow answers and credit holds
      note("drained: random traffic with slow answers and credit holds");
      cache.latency_min = 2;
      cache.latency_max = 40;
      cache.credit_delay_min = 1;
      cache.credit_delay_max = 20;
      mix = plain_mix();
      mix.store_percent = 60;
      for (int k = 0; k < 40; k++)
        void'(random_access(mix));
      for (int burst = 0; burst < 4; burst++) begin
        cycles(random_range(20, 80));
        cache.hold_credits = 1;
        cycles(random_range(20, 80));
        cache.hold_credits = 0;
      end
      wait_idle();
      expect_drained_within(600, "the last completion of the random traffic");

      // Core reset with stores buffered
      note("drained: core reset with stores buffered");
      cache.latency_min = 3;
      cache.latency_max = 6;
      cache.credit_delay_min = 2;
      cache.credit_delay_max = 2;
      wait_quiet();
      cache.hold_credits = 1;
      for (int k = 0; k < 4; k++)
        void'(push(access(1, UNIT, 0, 3, 16, area + 64'(3 * 4096 + 512 * k), 512)));
      wait_idle();
      cycles(10);
      #(clk_period * 0.3) core_reset_line = 1'b0;
      cycles(12);
      cache.hold_credits = 0;
      model.mem.copy_from(cache.mem);
      for (int r = 0; r < 32; r++)
        model.vrf[r] = vrf.regs[r];
      #(clk_period * 0.4) core_reset_line = 1'b1;
      waited = 0;
      while (core_in_reset && waited < 2000) begin
        clock_rise();
        waited++;
      end
      if (core_in_reset)
        fail("the unit does not take issue after a core reset");
      expect_drained_within(4, "the end of the core reset");
      void'(push(access(1, UNIT, 3, 0, 8, area + 64'(4 * 4096), 8)));
    endtask

    // Indexed store with the given indices
    task automatic same_word_store(bit ordered, int eew, int nf, int vd, bit [63:0] base, int offsets [$],
                                   string what);
      instruction_t instruction;
      issue_record store;
      wait_quiet();
      index_list.delete();
      foreach (offsets[i])
        index_list.push_back(64'(offsets[i]));
      instruction = indexed(1, ordered, eew, 3, 0, vd, 2, base, offsets.size());
      instruction.nf = 3'(nf);
      preload_data_now(instruction);
      store = push_indexed(instruction);
      wait_quiet();
      expect_stored(store, what);
    endtask

    task automatic same_word_phase();
      bit [63:0] area;
      issue_record store;
      int offsets [$];
      longint pairs_before;
      begin_phase();
      pairs_before = cache.same_word_pairs;
      cache.latency_min = 3;
      cache.latency_max = 8;
      area = region(4);
      add_target(area, 4);
      warm_pages(area, 4);

      // Elements 0 and 1 on one word
      note("same_word: vsoxei64 and vsuxei64 with elements 0 and 1 on one word");
      offsets = '{64, 64};
      same_word_store(1, 3, 0, 8, area, offsets, "vsoxei64 elements 0 and 1 on one word");
      same_word_store(0, 3, 0, 9, area + 64'd4096, offsets, "vsuxei64 elements 0 and 1 on one word");
      offsets = '{0, 0, 8, 8, 8, 16, 0, 16};
      same_word_store(1, 3, 0, 10, area, offsets, "vsoxei64 with repeated words");
      same_word_store(0, 3, 0, 11, area + 64'd4096, offsets, "vsuxei64 with repeated words");

      // Narrow elements
      note("same_word: narrow elements on one word");
      offsets = '{32, 32, 36, 32, 36, 36};
      same_word_store(1, 2, 0, 12, area + 64'd8192, offsets, "vsoxei32 on one word");
      offsets.delete();
      for (int i = 0; i < 16; i++)
        offsets.push_back(i < 8 ? 200 : 200 + (i % 3));
      same_word_store(1, 0, 0, 13, area + 64'd8192, offsets, "vsoxei8 on one word");

      // Segments whose fields meet
      note("same_word: vsoxseg2ei64 with segments 0 and 1 on one address");
      offsets = '{512, 512, 520, 504};
      same_word_store(1, 3, 1, 14, area + 64'd12288, offsets, "vsoxseg2ei64 with fields on one word");

      // Stride 0
      note("same_word: vsse64 and vsse16 at stride 0");
      wait_quiet();
      preload_data_now(strided(1, 3, 0, 16, area + 64'd1024, 0, 8));
      store = push(strided(1, 3, 0, 16, area + 64'd1024, 0, 8));
      wait_quiet();
      expect_stored(store, "vsse64 at stride 0");
      preload_data_now(strided(1, 1, 0, 17, area + 64'd1030, 0, 32));
      store = push(strided(1, 1, 0, 17, area + 64'd1030, 0, 32));
      wait_quiet();
      expect_stored(store, "vsse16 at stride 0");
      if (cache.same_word_pairs == pairs_before)
        fail("no word pair with both words on one address was seen");
    endtask

    // Map pages onto consecutive physical pages
    function automatic bit [63:0] physical_run(bit [27:0] first, int pages);
      bit [63:0] base;
      base = {25'h0, next_vpn, 12'h0};
      for (int p = 0; p < pages; p++) begin
        pte_t pte;
        pte.valid = 1'b1;
        pte.ppn = first + 28'(p);
        pte.perm = 3'b011;
        pte.cacheable = 1'b1;
        ppn_taken[pte.ppn] = 1'b1;
        model.map_page(next_vpn + 27'(p), pte);
      end
      next_vpn += 27'(pages + 2);
      return base;
    endfunction

    // One page per PMP entry: entries 0 to 14 each allow two pages, entry 15 one page for reads
    bit [27:0] probe_ppn;

    task automatic pmp_probe_layout();
      for (int n = 0; n < 15; n++)
        pmp_write(n, 8'h1B, probe_ppn + 28'(2 * n));
      pmp_write(15, 8'h09, probe_ppn + 28'd31);
      pmp_sync();
    endtask

    task automatic pmp_probes(bit [63:0] base);
      for (int n = 0; n < 15; n++)
        void'(push(access(n % 4 == 3, UNIT, 3, 0, 1 + n, base + 64'(4096 * (2 * n + n % 2) + 8 * n), 1)));
      void'(push(access(0, UNIT, 3, 0, 16, base + 64'(4096 * 30 + 64), 1)));
      void'(push(access(1, UNIT, 3, 0, 17, base + 64'(4096 * 30 + 128), 1)));
      wait_idle();
    endtask

    task automatic pmp_reset_phase();
      bit [63:0] base;
      real fall_ns;
      int entry;
      longint traps_before;
      begin_phase();
      cache.latency_min = 3;
      cache.latency_max = 6;
      probe_ppn = 28'h0B0000 + 28'(64 * random_range(0, 255));
      base = physical_run(probe_ppn, 32);
      pmp_clear();
      pmp_probe_layout();
      warm_pages(base, 31);

      for (int round = 0; round < 12; round++) begin
        wait_quiet();
        fabric_cycles(random_range(0, 30));
        entry = (7 * round) % 16;

        // Rewrite one entry with its value and drop the fabric reset across the transfer
        fork
          if (entry < 15)
            pmp_write(entry, 8'h1B, probe_ppn + 28'(2 * entry));
          else
            pmp_write(15, 8'h09, probe_ppn + 28'd31);
          begin
            #(hclk_period * (0.4 + 0.4 * real'(round)));
            fabric_reset_line = 1'b0;
            fall_ns = $realtime;
          end
        join
        note($sformatf("pmp_reset: round %0d, entry %0d, reset falls %.2f ns into the clk period and %.2f ns into the hclk period",
                       round, entry, fall_ns - 0.2 - clk_period * $floor((fall_ns - 0.2) / clk_period),
                       fall_ns - 0.57 - hclk_period * $floor((fall_ns - 0.57) / hclk_period)));

        // Probe the core's configuration while the fabric is in reset
        fabric_cycles(4);
        pmp_probes(base);

        // Leave reset and let the reset configuration land
        sequencer.paused = 1;
        fabric_pmp = new();
        #(hclk_period * 0.43) fabric_reset_line = 1'b1;
        fabric_cycles(120);
        pmp_sync();
        sequencer.paused = 0;
        traps_before = sequencer.traps;
        pmp_probes(base);
        if (sequencer.traps - traps_before != 17)
          fail($sformatf("%0d of 17 probes trapped after the fabric reset configuration landed",
                         sequencer.traps - traps_before));

        // Program the layout again
        pmp_probe_layout();
      end
    endtask

`include "vmu_corner_phases.svh"
`include "vmu_kill_cases.svh"
`include "vmu_port_cases.svh"
`include "vmu_survivor_control.svh"
`include "vmu_reissue_cases.svh"
`include "vmu_flush_cases.svh"
  endclass

endpackage
