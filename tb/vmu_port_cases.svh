// Vicosa-VMU port cases

    // Tell whether +case names this case, which then runs alone
    function automatic bit case_only(string name);
      string asked;
      asked = "";
      void'($value$plusargs("case=%s", asked));
      if (asked != name)
        return 1'b0;
      note($sformatf("%s: run alone", name));
      return 1'b1;
    endfunction

    // Find the first read or write of a line in the cache request log
    function automatic int first_request(bit [33:0] line, bit write);
      foreach (cache.request_log[k])
        if (cache.request_log[k].write == write &&
            (cache.request_log[k].address0[39:6] == line ||
             (cache.request_log[k].kind && cache.request_log[k].enables[15:8] != 0 &&
              cache.request_log[k].address1[39:6] == line)))
          return k;
      return -1;
    endfunction

    // Report a read of a line that the cache port shows ahead of an older store's write to it
    function automatic bit read_ahead_of_write(issue_record store, issue_record load, bit [39:0] line_address);
      int write;
      int read;
      write = first_request(line_address[39:6], 1'b1);
      read = first_request(line_address[39:6], 1'b0);
      if (read < 0 || (write >= 0 && write < read))
        return 1'b0;
      fail($sformatf("load_passes_store: %s read line 0x%0h in cycle %0d, before the older %s wrote it",
                     load.describe(), line_address, cache.request_log[read].cycle, store.describe()));
      return 1'b1;
    endfunction

    // Compare the row of a one-line load with the bytes that an older store put in that line
    function automatic void check_stored_bytes(issue_record store, issue_record load);
      bit [39:0] address;
      int load_register;
      load_register = int'(load.instruction.vd);
      if (!load.write_seen[load_register])
        return;
      foreach (store.issue_result.store_address[k]) begin
        address = store.issue_result.store_address[k];
        if (load.write_data[load_register][8*address[5:0] +: 8] != store.issue_result.store_value[k]) begin
          fail($sformatf("load_passes_store: %s got 0x%02h at byte 0x%0h, which the older %s had set to 0x%02h",
                         load.describe(), load.write_data[load_register][8*address[5:0] +: 8], address,
                         store.describe(), store.issue_result.store_value[k]));
          return;
        end
      end
    endfunction

    // A store of a whole line X and a word pair on line Y, then loads of both lines through a
    // second virtual page of the same physical page. The credits come back late, or all at once
    // after a hold, so that the drains and the loads meet at the cache port.
    task automatic load_passes_store();
      bit [63:0] page;
      bit [63:0] alias_page;
      bit [63:0] filler;
      bit [27:0] ppn;
      begin_phase();
      page = region(1);
      ppn = model.pages[page[38:12]].ppn;
      alias_page = page_at(ppn);
      filler = region(2);
      warm_pages(page, 1);
      warm_pages(alias_page, 1);
      warm_pages(filler, 2);
      cache.keep_log = 1;
      for (int round = 0; round < 24; round++) begin
        issue_record line_store;
        issue_record pair_store;
        issue_record line_load;
        issue_record pair_load;
        int x;
        int y;
        int filler_lines;
        int waited;
        bit held;
        bit line_reported;
        bit pair_reported;
        wait_quiet();
        cache.request_log.delete();
        x = (5 * round) % 64;
        y = (x + 1 + round % 3) % 64;
        held = round % 2 == 0;
        filler_lines = 8 + (round / 2) % 9;
        if (held) begin
          cache.credit_delay_min = 2;
          cache.credit_delay_max = 2;
          cache.hold_credits = 1;
        end else begin
          cache.credit_delay_min = 12 + round;
          cache.credit_delay_max = 12 + round;
        end
        cache.latency_min = 3;
        cache.latency_max = 3 + round % 4;

        // Take the credits with loads of other lines
        void'(push(access(0, UNIT, 0, 3, 8, filler, 512)));
        if (filler_lines > 8)
          void'(push(access(0, UNIT, 0, 3, 16, filler + 64'd4096, 64 * (filler_lines - 8))));

        // Stores, then loads through the alias page
        line_store = push(access(1, UNIT, 3, 0, 24, page + 64'(64 * x), 8));
        preload_data(line_store);
        pair_store = push(strided(1, 3, 0, 25, page + 64'(64 * y + 8 * (round % 7)), 8, 2));
        preload_data(pair_store);
        line_load = push(access(0, UNIT, 3, 0, 26, alias_page + 64'(64 * x), 8));
        pair_load = push(access(0, UNIT, 3, 0, 27, alias_page + 64'(64 * y), 8));

        // Watch the order at the cache port as the requests go out
        line_reported = 0;
        pair_reported = 0;
        waited = 0;
        while (!sequencer.idle() && waited < 4000) begin
          clock_rise();
          waited++;
          if (held && waited == 30 + round)
            cache.hold_credits = 0;
          if (!line_reported)
            line_reported = read_ahead_of_write(line_store, line_load, {ppn, 6'(x), 6'h0});
          if (!pair_reported)
            pair_reported = read_ahead_of_write(pair_store, pair_load, {ppn, 6'(y), 6'h0});
        end
        cache.hold_credits = 0;
        wait_idle();
        wait_drained("load_passes_store");
        if (!line_reported)
          void'(read_ahead_of_write(line_store, line_load, {ppn, 6'(x), 6'h0}));
        if (!pair_reported)
          void'(read_ahead_of_write(pair_store, pair_load, {ppn, 6'(y), 6'h0}));
        check_stored_bytes(line_store, line_load);
        check_stored_bytes(pair_store, pair_load);
      end
      cache.keep_log = 0;
      cache.request_log.delete();
      cache.default_settings();
      note("load_passes_store: 24 rounds of loads behind stores to the same lines");
    endtask

    // Rewrite PMPCFG7 back to back between two values that agree on pages P to P + 7, while
    // one-element accesses go to four of those pages. Every access must have the outcome that
    // both values give.
    bit torn_stop;

    task automatic torn_rewrites(bit [7:0] first_cfg, bit [7:0] second_cfg, output int rewrites);
      bit [7:0] cfg;
      rewrites = 0;
      while (!torn_stop) begin
        cfg = rewrites % 2 == 0 ? second_cfg : first_cfg;
        csr_write(12'h11C, 32'(cfg));
        fabric_pmp.cfg[7] = cfg;
        rewrites++;
      end
    endtask

    // Name the outcome that both values of PMPCFG7 give an access
    function automatic void expect_outcome(issue_record item, int cause, bit [7:0] first_cfg, bit [7:0] second_cfg,
                                           string verdict);
      item.expected_by = "pmp_torn_entry";
      item.expected_cause = cause;
      item.expected_reason = $sformatf("while PMPCFG7 changed between 0x%02h and 0x%02h, which both %s it",
                                       first_cfg, second_cfg, verdict);
    endfunction

    task automatic torn_pair(bit [63:0] base, bit [27:0] first_page, bit [7:0] first_cfg, bit [7:0] second_cfg,
                             bit allow);
      pmp_config other;
      issue_record items [$];
      issue_record item;
      int rewrites;
      int completed;
      int traps;
      bit [63:0] address;
      wait_quiet();
      pmp_clear();
      pmp_write(6, 8'h00, first_page);
      pmp_write(7, first_cfg, first_page + 28'd8);
      if (allow)
        pmp_write(15, 8'h1B, 28'hFFFFFFF);
      pmp_sync();
      if (allow)
        note($sformatf("pmp_torn_entry: PMPCFG7 rewritten between 0x%02h and 0x%02h, entry 15 allowing every page",
                       first_cfg, second_cfg));
      else
        note($sformatf("pmp_torn_entry: PMPCFG7 rewritten between 0x%02h and 0x%02h, entry 15 off",
                       first_cfg, second_cfg));

      // Accept either value while the rewrites run
      sequencer.open_window();
      model.pmp_window.push_back(model.pmp.copy());
      other = model.pmp.copy();
      other.cfg[7] = second_cfg;
      model.pmp_window.push_back(other);
      cache.keep_log = 1;
      cache.request_log.delete();
      torn_stop = 0;
      fork
        torn_rewrites(first_cfg, second_cfg, rewrites);
        begin
          if (allow) begin
            // Keep the pipe full, because nothing traps
            for (int k = 0; k < 160; k++) begin
              address = base + 64'(4096 * (k % 4) + 8 * random_range(0, 511));
              if (k % 5 == 4)
                item = push(strided(1, 3, 1, 24, base + 64'(8 * random_range(0, 511)), 4104, 4));
              else if (k % 2 == 1)
                item = push(access(1, UNIT, 3, 0, 26 + (k % 6), address, 1));
              else
                item = push(access(0, UNIT, 3, 0, 1 + (k % 14), address, 1));
              item.reissue = 0;
              expect_outcome(item, 0, first_cfg, second_cfg, "allow");
              items.push_back(item);
            end
            wait_idle();
          end else begin
            // Issue one at a time, because each access traps and discards the younger ones
            for (int k = 0; k < 120; k++) begin
              address = base + 64'(4096 * (k % 4) + 8 * random_range(0, 511));
              item = push(access(k % 2, UNIT, 3, 0, k % 2 == 1 ? 24 : 1 + (k % 14), address, 1));
              item.reissue = 0;
              expect_outcome(item, k % 2 == 1 ? STORE_ACCESS : LOAD_ACCESS, first_cfg, second_cfg, "deny");
              items.push_back(item);
              wait_idle(400);
            end
          end
          torn_stop = 1;
        end
      join
      pmp_sync();
      sequencer.close_window();

      // Check every completion and the writes at the cache port
      completed = 0;
      traps = 0;
      foreach (items[k])
        if (items[k].state == COMPLETED) begin
          completed++;
          if (items[k].done_trap)
            traps++;
        end
      if (!allow)
        foreach (cache.request_log[k])
          if (cache.request_log[k].write && cache.request_log[k].address0[39:12] - first_page < 28'd8)
            fail($sformatf("pmp_torn_entry: write to 0x%0h in cycle %0d, a page that both values of PMPCFG7 deny",
                           cache.request_log[k].address0, cache.request_log[k].cycle));
      if (completed == 0)
        fail("pmp_torn_entry: no access completed");
      note($sformatf("pmp_torn_entry: %0d rewrites, %0d of %0d accesses completed, %0d with a trap",
                     rewrites, completed, items.size(), traps));
      cache.keep_log = 0;
      cache.request_log.delete();
    endtask

    task automatic pmp_torn_entry();
      bit [63:0] base;
      bit [27:0] first_page;
      begin_phase();
      first_page = 28'h0D0000 + 28'(16 * random_range(0, 255));
      base = physical_run(first_page, 8);
      warm_pages(base, 4);
      torn_pair(base, first_page, 8'h0B, 8'h01, 1);
      torn_pair(base, first_page, 8'h08, 8'h03, 0);

      // Restore the standard layout
      wait_quiet();
      pmp_clear();
      pmp_standard();
    endtask

    // Watch the read port for a request offered after an instruction completed, up to the issue
    // of a next instruction, whose own reads may follow
    int  read_cursor;
    bit  late_read_reported;

    task automatic watch_reads(issue_record empty, int count, int hold, issue_record next = null);
      repeat (count) begin
        clock_rise();
        while (read_cursor < vrf.read_log.size()) begin
          if (empty.state == COMPLETED && vrf.read_log[read_cursor].cycle > empty.done_cycle &&
              (next == null || next.state == WAITING || vrf.read_log[read_cursor].cycle <= next.issue_cycle) &&
              !late_read_reported) begin
            fail($sformatf("index_read_after_done: read of v%0d offered in cycle %0d, after %s completed in cycle %0d, with the register file holding reads for %0d cycles from its issue",
                           vrf.read_log[read_cursor].number, vrf.read_log[read_cursor].cycle, empty.describe(),
                           empty.done_cycle, hold));
            late_read_reported = 1;
          end
          read_cursor++;
        end
      end
    endtask

    // Count the reads of each row from a cycle to the end of an instruction
    function automatic void check_reads_once(issue_record next, longint first_cycle);
      int reads [32];
      foreach (reads[r])
        reads[r] = 0;
      foreach (vrf.read_log[k])
        if (vrf.read_log[k].taken && vrf.read_log[k].cycle >= first_cycle &&
            vrf.read_log[k].cycle <= next.done_cycle) begin
          reads[vrf.read_log[k].number]++;
          if (reads[vrf.read_log[k].number] == 2)
            fail($sformatf("index_read_after_done: v%0d read twice during %s, again in cycle %0d",
                           vrf.read_log[k].number, next.describe(), vrf.read_log[k].cycle));
        end
    endfunction

    // An indexed load with no active element waits behind a long load while the register file
    // holds its reads. Once it has completed, its index rows are rewritten and the next indexed
    // load reads them. No read may be offered between the two, and the next one reads each row
    // once.
    task automatic index_read_after_done();
      bit [63:0] area;
      int holds [4];
      begin_phase();
      area = region(4);
      warm_pages(area, 4);
      holds = '{20, 60, 120, 200};
      vrf.keep_reads = 1;
      foreach (holds[round]) begin
        issue_record stream;
        issue_record empty;
        issue_record next;
        int waited;
        wait_quiet();
        vrf.read_log.delete();
        read_cursor = 0;
        late_read_reported = 0;
        index_list.delete();
        for (int i = 0; i < 27; i++)
          index_list.push_back(64'(8 * random_range(0, 2047)));
        set_indices(4, 3);

        // Hold the reads from the issue of the empty load
        stream = push(access(0, UNIT, 0, 3, 8, area + 64'(4096 * (round % 2)), 512));
        empty = push(indexed(0, round % 2, 3, 3, 2, 16, 4, area, 27));
        empty.instruction.vstart = 162;
        waited = 0;
        while (stream.state == WAITING && waited < 200) begin
          clock_rise();
          waited++;
        end
        vrf.read_ready_percent = 0;
        while (empty.state == WAITING && waited < 400) begin
          clock_rise();
          waited++;
        end
        watch_reads(empty, holds[round], holds[round]);
        vrf.read_ready_percent = 100;
        waited = 0;
        while (!sequencer.idle() && waited < 4000) begin
          watch_reads(empty, 1, holds[round]);
          waited++;
        end
        if (empty.state != COMPLETED) begin
          fail($sformatf("index_read_after_done: %s did not complete", empty.describe()));
          continue;
        end

        // Rewrite the index rows, then issue a load that reads all four
        watch_reads(empty, 40, holds[round]);
        index_list.delete();
        for (int i = 0; i < 27; i++)
          index_list.push_back(64'(8 * random_range(0, 2047)));
        set_indices(4, 3);
        next = push(indexed(0, 1 - round % 2, 3, 3, 2, 20, 4, area, 27));
        while (next.state == WAITING && waited < 4000) begin
          watch_reads(empty, 1, holds[round]);
          waited++;
        end
        wait_idle();
        if (next.state != COMPLETED) begin
          fail($sformatf("index_read_after_done: %s did not complete", next.describe()));
          continue;
        end

        check_reads_once(next, next.issue_cycle);
      end
      note("index_read_after_done: 4 rounds with reads held for 20 to 200 cycles");
      masked_index_read_after_done();
      vrf.keep_reads = 0;
      vrf.read_log.delete();
    endtask

    // Tell whether a read of a register was taken from a cycle on
    function automatic bit read_taken(int number, longint first_cycle);
      foreach (vrf.read_log[k])
        if (vrf.read_log[k].taken && vrf.read_log[k].number == number && vrf.read_log[k].cycle >= first_cycle)
          return 1'b1;
      return 1'b0;
    endfunction

    // Fill index_list with offsets into a four-page area, aligned to the element
    function automatic void area_indices(int vl, int eew, int ieew);
      index_list.delete();
      for (int i = 0; i < vl; i++)
        index_list.push_back(ieew == 0 ? 64'(random_range(0, 255 >> eew) << eew)
                                       : 64'(random_range(0, (16384 >> eew) - 1) << eew));
    endfunction

    // Masked indexed loads and stores whose later index rows hold no active element, while the
    // unit prefetches the next row. The register file holds its reads from the take of the last
    // row with an active element, from the take of the row after it, or from a few cycles after
    // the issue. An unmasked indexed load on the same registers follows with the rows rewritten,
    // issued at the completion or 40 cycles after it.
    task automatic masked_index_read_after_done();
      bit [63:0] area;
      int holds [4];
      int rounds;
      int held_at_done;
      begin_phase();
      area = region(4);
      warm_pages(area, 4);
      holds = '{20, 60, 120, 200};
      rounds = 32;
      held_at_done = 0;
      for (int round = 0; round < rounds; round++) begin
        issue_record masked;
        issue_record next;
        bit [511:0] mask;
        int ieew;
        int per_row;
        int rows;
        int active_rows;
        int vl;
        int eew;
        int emul;
        int moment;
        int hold;
        int trigger;
        bit store;
        bit behind;
        int waited;
        int limit;
        string source;
        string kind;
        wait_quiet();
        vrf.read_log.delete();
        read_cursor = 0;
        late_read_reported = 0;

        // Size the index group and the data group
        ieew = round % 4;
        per_row = 64 >> ieew;
        rows = 2 + (3 * round + round / 4) % 7;
        active_rows = 1 + (round / 4) % (rows - 1);
        vl = (rows - 1) * per_row + random_range(1, per_row);
        eew = 0;
        while (eew < 3 && (vl << (eew + 1)) <= 512)
          eew++;
        eew = random_range(0, eew);
        emul = 0;
        while ((64 << emul) < (vl << eew))
          emul++;
        moment = (round + round / 4) % 3;
        hold = holds[(round / 4) % 4];
        store = chance(50);
        behind = chance(50);

        // Activate elements in the first rows only
        mask = random_row();
        for (int i = 0; i < 512; i++)
          if (i < vl && i / per_row >= active_rows)
            mask[i] = 1'b0;
        case (random_range(0, 2))
          0: for (int i = 0; i < active_rows * per_row; i++)
               mask[i] = 1'b1;
          1: for (int i = 0; i < (active_rows - 1) * per_row; i++)
               mask[i] = 1'b0;
          default: ;
        endcase
        mask[active_rows * per_row - 1] = 1'b1;

        area_indices(vl, eew, ieew);
        set_indices(8, ieew);
        case (moment)
          0: source = "the take of the last row with an active element";
          1: source = "the take of the row after it";
          default: source = $sformatf("%0d cycles after the issue", 2 + 5 * (round % 5));
        endcase
        kind = "load";
        if (store)
          kind = "store";
        if (behind)
          source = {source, ", the next load at the completion"};
        note($sformatf("index_read_after_done: masked %s at EEW %0d, index EEW %0d, vl %0d, %0d of %0d rows active, reads held %0d cycles from %s",
                       kind, 8 << eew, 8 << ieew, vl, active_rows, rows, hold, source));

        masked = push(indexed(store, chance(50), eew, ieew, emul, 16, 8, area, vl));
        preload_mask(masked, mask);
        if (store)
          preload_data(masked);

        // Rewrite the index rows as the next load issues, which waits for the completion
        next = null;
        if (behind) begin
          area_indices(vl, eew, ieew);
          next = push_indexed(indexed(0, round % 3 == 0, eew, ieew, emul, 24, 8, area, vl));
        end

        // Hold the reads at the chosen moment
        waited = 0;
        while (masked.state == WAITING && waited < 400) begin
          clock_rise();
          waited++;
        end
        trigger = moment == 0 ? 8 + active_rows - 1 : 8 + active_rows;
        limit = waited + 200;
        if (moment == 2)
          repeat (2 + 5 * (round % 5))
            clock_rise();
        else
          while (!read_taken(trigger, masked.issue_cycle) && masked.state != COMPLETED && waited < limit) begin
            clock_rise();
            waited++;
          end
        vrf.read_ready_percent = 0;
        watch_reads(masked, hold, hold, next);
        if (masked.state == COMPLETED)
          held_at_done++;
        vrf.read_ready_percent = 100;
        waited = 0;
        while (masked.state != COMPLETED && waited < 4000) begin
          watch_reads(masked, 1, hold, next);
          waited++;
        end
        if (masked.state != COMPLETED) begin
          fail($sformatf("index_read_after_done: %s did not complete", masked.describe()));
          continue;
        end

        // Rewrite the index rows, then issue a load that reads all of them
        if (!behind) begin
          watch_reads(masked, 40, hold);
          area_indices(vl, eew, ieew);
          set_indices(8, ieew);
          next = push(indexed(0, round % 3 == 0, eew, ieew, emul, 24, 8, area, vl));
        end
        waited = 0;
        while (next.state == WAITING && waited < 4000) begin
          watch_reads(masked, 1, hold, next);
          waited++;
        end
        watch_reads(masked, 1, hold, next);
        wait_idle();
        if (next.state != COMPLETED) begin
          fail($sformatf("index_read_after_done: %s did not complete", next.describe()));
          continue;
        end

        check_reads_once(next, next.issue_cycle);
      end
      note($sformatf("index_read_after_done: %0d masked rounds, %0d of them completed while the reads were held",
                     rounds, held_at_done));
    endtask

    // Wait until every retired store has left the store buffer and been answered
    task automatic wait_drained(string name);
      int waited;
      waited = 0;
      cycles(4);
      while (!seen_drained && waited < 20000) begin
        clock_rise();
        waited++;
      end
      if (!seen_drained)
        fail($sformatf("%s: seq_stores_drained still low 20000 cycles after the last store completed", name));
      wait_quiet();
    endtask

    // Answer every write with an error until STERR_COUNT saturates. Each failed write request counts
    // once, so the count needs 65,535 of them, sent as the lines of unit-stride stores at EMUL 8.
    task automatic sterr_saturated();
      bit [63:0] area;
      bit [31:0] count;
      bit [31:0] status;
      bit [31:0] low;
      bit [31:0] high;
      bit [39:0] last_address;
      longint needed;
      longint stores;
      longint errors_before;
      int waited;
      begin_phase();
      wait_drained("sterr_saturated");
      area = region(2);
      warm_pages(area, 2);
      for (int p = 0; p < 2; p++)
        for (int line = 0; line < 64; line++)
          model.error_lines[{model.pages[area[38:12] + 27'(p)].ppn, 6'(line)}] = 1'b1;
      csr_write(12'h000, 32'h1);
      fabric_cycles(20);
      csr_read(12'h010, count);
      needed = 64'hFFFF - 64'(count[15:0]);
      stores = (needed + 7) / 8;
      cycle_extension += 8 * needed + 10000;
      note($sformatf("sterr_saturated: STERR_COUNT reads %0d, %0d stores of eight failing lines to go",
                     count[15:0], stores));

      // Fill the count, keeping a short queue
      errors_before = cache.store_errors;
      for (longint k = 0; k < stores; k++) begin
        while (sequencer.pending.size() >= 32)
          clock_rise();
        void'(push(access(1, UNIT, 0, 3, 24, area + 64'(512 * (k % 8)), 512)));
      end
      wait_idle();
      wait_drained("sterr_saturated");
      fabric_cycles(20);
      csr_read(12'h010, count);
      if (count[15:0] != 16'hFFFF)
        fail($sformatf("sterr_saturated: STERR_COUNT reads %0d after %0d more failed writes, 65535 expected",
                       count[15:0], cache.store_errors - errors_before));

      // Clear STERR with the count saturated
      csr_write(12'h004, 32'h1);
      csr_read(12'h004, status);
      if (status[0])
        fail("sterr_saturated: STERR still set after a write of 1 to clear it");
      waited = 0;
      while (seen_irq && waited < 16) begin
        hclock_fall();
        waited++;
      end
      if (seen_irq)
        fail("sterr_saturated: csr_irq still high after STERR was cleared");

      // Fail one more store
      void'(push(access(1, UNIT, 3, 0, 24, area + 64'(4096 + 64 * 37 + 8), 1)));
      wait_idle();
      wait_drained("sterr_saturated");
      last_address = cache.error_address[0];
      status = 0;
      for (int polls = 0; polls < 20 && !status[0]; polls++)
        csr_read(12'h004, status);
      if (!status[0])
        fail($sformatf("sterr_saturated: STERR still 0 after the failed store to 0x%0h with STERR_COUNT at 65535",
                       last_address));
      waited = 0;
      while (!seen_irq && waited < 16) begin
        hclock_fall();
        waited++;
      end
      if (!seen_irq)
        fail("sterr_saturated: csr_irq low after a failed store with IRQ_EN set and STERR_COUNT at 65535");
      csr_read(12'h008, low);
      csr_read(12'h00C, high);
      if ({high[7:0], low} != last_address)
        fail($sformatf("sterr_saturated: STERR_ADDR reads 0x%0h, the last failed store went to 0x%0h",
                       {high[7:0], low}, last_address));
      csr_read(12'h010, count);
      if (count[15:0] != 16'hFFFF)
        fail($sformatf("sterr_saturated: STERR_COUNT reads %0d after saturating", count[15:0]));
      note($sformatf("sterr_saturated: %0d failed writes, STERR_COUNT 65535, STATUS 0x%0h",
                     cache.store_errors - errors_before, status));

      // Leave the interrupt off
      csr_write(12'h004, 32'h1);
      csr_write(12'h000, 32'h0);
    endtask

    // Indexed stores of 64 elements at EEW 64 with 64-bit indices over twelve pages, at the
    // pace that the throughput figures assume
    task automatic indexed_store_rate();
      bit [63:0] area;
      longint total;
      longint units;
      longint span;
      longint rate;
      begin_phase();
      cache.latency_min = 4;
      cache.latency_max = 4;
      cache.credit_delay_min = 4;
      cache.credit_delay_max = 4;
      vrf.read_latency_min = 1;
      vrf.read_latency_max = 1;
      area = region(12);
      warm_pages(area, 12);

      // Two index groups, v8 and v24
      for (int group = 0; group < 2; group++) begin
        index_list.delete();
        for (int i = 0; i < 64; i++)
          index_list.push_back(64'(random_range(0, 12 * 512 - 1)) * 8);
        set_indices(group == 0 ? 8 : 24, 3);
      end
      note("indexed_store_rate: vsoxei64 and vsuxei64 of 64 elements at EEW 64");
      total = 0;
      for (int k = 0; k < 24; k++) begin
        void'(push(indexed(1, k % 2, 3, 3, 3, 16, (k / 2) % 2 == 0 ? 8 : 24, area, 64)));
        total += 64;
      end
      measure(0, total, units, span);
      rate = 100 * units / span;
      note($sformatf("indexed_store_rate: %0d elements in %0d cycles", units, span));
      $display("FIGURE indexed_store_elements_per_100_cycles %0d", rate);
      if (rate < 180)
        fail($sformatf("indexed_store_rate: %0d elements per 100 cycles, at least 180 required", rate));
      vrf.default_settings();
      cache.default_settings();
    endtask

    // AHB transfer whose address phase the next rising hclk edge samples, taking any number of
    // wait states. It returns after the edge that ends it.
    task automatic ahb_single(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error, output int waits,
                              output bit two_cycle);
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_hsize = 3'd2;
      hclock_rise();
      ahb_hsel = 1'b0;
      ahb_haddr = '0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
      waits = 0;
      two_cycle = 0;
      hclock_fall();
      while (!seen_hreadyout && waits < 64) begin
        if (seen_hresp)
          two_cycle = 1;
        hclock_fall();
        waits++;
      end
      read_data = seen_hrdata;
      error = seen_hresp;
      hclock_rise();
    endtask

    // Release the fabric reset between two hclk edges and start a transfer after the first of
    // them, so that its address phase is sampled at the second edge after hresetn rises
    task automatic ahb_after_reset();
      bit [11:0] address;
      bit [31:0] value;
      bit [31:0] mask;
      bit [31:0] data;
      bit [31:0] expected;
      bit [31:0] settled;
      bit error;
      bit two_cycle;
      bit performed;
      int waits;
      int write_waits;
      string what;
      begin_phase();
      warm_pages(region(1), 1);
      sequencer.paused = 1;
      for (int round = 0; round < 9; round++) begin
        case (round % 3)
          0: begin
            address = 12'h000;
            value = 32'h1;
            mask = 32'h1;
            what = "CTRL";
          end
          1: begin
            address = 12'h14C;
            value = 32'(random32() | 32'h1) & 32'h0FFFFFFF;
            mask = 32'h0FFFFFFF;
            what = "PMPADDR3";
          end
          default: begin
            address = 12'h014;
            value = 32'(sequencer.completions - completions_at_reset);
            mask = 32'hFFFFFFFF;
            what = "PERF_DONE";
          end
        endcase

        // Reset the fabric
        fabric_cycles(4);
        #(hclk_period * 0.3) fabric_reset_line = 1'b0;
        fabric_pmp = new();
        model.pmp = fabric_pmp.copy();
        fabric_cycles(6);
        hclock_rise();
        #(hclk_period * (0.1 + 0.1 * real'(round))) fabric_reset_line = 1'b1;
        hclock_rise();

        // Write or read at once, then read back at once
        if (round % 3 != 2) begin
          ahb_single(1'b1, address, value, data, error, write_waits, two_cycle);
          performed = !error;
          if (error && !two_cycle)
            fail($sformatf("ahb_after_reset: write of %s at the second edge after hresetn rose ended with a one-cycle error response",
                           what));
          expected = performed ? value : 32'h0;
          ahb_single(1'b0, address, 32'h0, data, error, waits, two_cycle);
          if (error && !two_cycle)
            fail($sformatf("ahb_after_reset: read of %s right after ended with a one-cycle error response", what));
          else if (!error && (data & mask) != (expected & mask))
            fail($sformatf("ahb_after_reset: read of %s right after the write reads 0x%0h, 0x%0h expected",
                           what, data & mask, expected & mask));

          // Read back once the slave has settled
          fabric_cycles(20);
          csr_read(address, settled);
          if (performed && (settled & mask) != (value & mask))
            fail($sformatf("ahb_after_reset: write of 0x%0h to %s at the second edge after hresetn rose ended OKAY after %0d wait states, and %s reads 0x%0h",
                           value, what, write_waits, what, settled & mask));
          else if (!performed && (settled & mask) != 0)
            fail($sformatf("ahb_after_reset: write of 0x%0h to %s at the second edge after hresetn rose was refused, and %s reads 0x%0h",
                           value, what, what, settled & mask));
          if (performed && round % 3 == 1)
            fabric_pmp.address[3] = 28'(value);
          if (round % 3 == 0)
            csr_write(12'h000, 32'h0);
        end else begin
          ahb_single(1'b0, address, 32'h0, data, error, waits, two_cycle);
          if (error && !two_cycle)
            fail($sformatf("ahb_after_reset: read of %s at the second edge after hresetn rose ended with a one-cycle error response",
                           what));
          else if (!error && data != value)
            fail($sformatf("ahb_after_reset: read of %s at the second edge after hresetn rose ended OKAY with 0x%0h, %0d instructions completed",
                           what, data, value));
          fabric_cycles(20);
        end
        pmp_sync();
      end

      // Restore the standard layout
      pmp_clear();
      pmp_standard();
      sequencer.paused = 0;
      note("ahb_after_reset: 9 transfers at the second edge after the fabric reset");
    endtask
