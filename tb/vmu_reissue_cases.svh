// Vicosa-VMU reissue cases

    // Tell whether +case names a reissue case, which then runs alone
    function automatic bit reissue_case_named();
      string name;
      if (!$value$plusargs("case=%s", name))
        return 0;
      return name inside {"reissue_store_write", "reissue_held_row", "reissue_strided_rows", "reissue_older_kill",
                          "reissue_store_load", "reissue_page_kept"};
    endfunction

    task automatic reissue_case_alone();
      string name;
      void'($value$plusargs("case=%s", name));
      case (name)
        "reissue_store_write":  reissue_store_write();
        "reissue_held_row":     reissue_held_row();
        "reissue_strided_rows": reissue_strided_rows();
        "reissue_older_kill":   reissue_older_kill();
        "reissue_store_load":   reissue_store_load();
        "reissue_page_kept":    reissue_page_kept();
        default: ;
      endcase
      finish_run();
    endtask

    // Rows that a load would read from the memory that the cache holds now
    function automatic outcome reissue_memory_rows(instruction_t load);
      memory_image kept;
      outcome result;
      kept = model.mem;
      model.mem = cache.mem;
      result = model.execute(load);
      model.mem = kept;
      return result;
    endfunction

    // Fill the data group of a unit-stride store so that every byte it stores differs from memory.
    // Byte k of such a store lies in register vd + k / 64 at byte k % 64.
    function automatic outcome reissue_store_data(instruction_t store);
      outcome result;
      bit [31:0] group;
      group = data_registers(store);
      for (int r = 0; r < 32; r++)
        if (group[r])
          set_register(r, random_row());
      result = model.execute(store);
      foreach (result.store_address[k]) begin
        int number;
        bit [7:0] value;
        number = int'(store.vd) + k / 64;
        value = cache.mem.read_byte(result.store_address[k]) ^ (8'(random32()) | 8'h01);
        vrf.regs[number][8 * (k % 64) +: 8] = value;
        model.vrf[number][8 * (k % 64) +: 8] = value;
      end
      return model.execute(store);
    endfunction

    // Issue an optional older load, a load and a younger store to bytes that the load reads, and
    // kill the older load or the load a set number of cycles after the first chosen port event.
    // With hold above 0 the register file takes the first row offered only that many cycles after
    // the offer. Killed instructions are issued again in order. The load's registers must then hold
    // the memory from before the store, and memory the store's bytes. The expected rows are read
    // from memory as the round starts, so the check holds whatever the scoreboard makes of the
    // killed store's written bytes.
    task automatic reissue_round(bit with_older, instruction_t older_shape, instruction_t load_shape,
                                 instruction_t store_shape, bit kill_older, bit on_offer, bit on_write,
                                 int delay, int hold, output bit landed, output bit after_write);
      outcome expected;
      outcome stored;
      issue_record older;
      issue_record load;
      issue_record store;
      issue_record target;
      longint start;
      longint writes;
      longint write_cycle;
      longint offer_cycle;
      bit released;
      int waited;
      string kill_text;

      // Take memory before the store, and store data that differs from it
      wait_quiet();
      expected = reissue_memory_rows(load_shape);
      stored = reissue_store_data(store_shape);

      // Issue and arm the kill
      if (hold > 0)
        vrf.write_ready_percent = 0;
      start = cycle;
      writes = cache.write_requests;
      older = null;
      if (with_older)
        older = push(older_shape);
      load = push(load_shape);
      store = push(store_shape);
      target = kill_older ? older : load;
      sequencer.request_kill_after(target, on_offer, on_write, delay);

      // Release the held row, and wait for the kill or the completion
      write_cycle = -1;
      offer_cycle = -1;
      released = hold == 0;
      waited = 0;
      while (waited < 2000 * patience) begin
        clock_rise();
        waited++;
        if (write_cycle < 0 && cache.write_requests != writes)
          write_cycle = cycle;
        if (offer_cycle < 0 && vrf.offer_cycles.size() != 0 && vrf.offer_cycles[$] >= start)
          offer_cycle = vrf.offer_cycles[$];
        if (!released && offer_cycle >= 0 && cycle >= offer_cycle + hold) begin
          vrf.write_ready_percent = 100;
          released = 1;
        end
        if (released && (target.state == KILLED || target.state == COMPLETED))
          break;
      end
      sequencer.kill_after_event = null;
      vrf.write_ready_percent = 100;
      if (target.state != KILLED && target.state != COMPLETED)
        fail($sformatf("%s neither killed nor completed within 2000 cycles", target.describe()));

      // Describe the kill
      landed = target.kill_cycle >= 0 && (target.state == KILLED || target.kill_cycle == target.done_cycle);
      after_write = landed && write_cycle >= 0 && target.kill_cycle >= write_cycle;
      if (landed) begin
        kill_text = $sformatf("kill of %s in cycle %0d, %0d after the first ", target.describe(), target.kill_cycle, delay);
        if (sequencer.kill_event_cycle == write_cycle)
          kill_text = {kill_text, "cache write"};
        else
          kill_text = {kill_text, "row offer"};
        if (target.state == COMPLETED)
          kill_text = {kill_text, " and in the cycle of its completion"};
      end else
        kill_text = $sformatf("%s completed in cycle %0d, no kill", target.describe(), target.done_cycle);
      if (write_cycle >= 0)
        kill_text = {kill_text, $sformatf(", store write in cycle %0d", write_cycle)};
      note(kill_text);

      // Issue the killed instructions again in order
      if (landed) begin
        after_kill();
        sequencer.requeue_killed();
        sequencer.paused = 0;
      end
      kill_wait_done(600);

      // Wait for the store to drain
      cycles(4);
      waited = 0;
      while (!seen_drained && waited < drain_limit * patience) begin
        clock_rise();
        waited++;
      end
      if (!seen_drained)
        fail($sformatf("seq_stores_drained still low %0d cycles after %s completed", waited, store.describe()));
      wait_quiet();

      // Check the load's registers and the stored bytes
      for (int r = 0; r < 32; r++)
        if (expected.row_be[r] != 0 && ((vrf.regs[r] ^ expected.row_data[r]) & byte_mask(expected.row_be[r])) != 0)
          fail($sformatf("v%0d of %s at the end: %s, from memory before the younger %s (%s)", r, load.describe(),
                         sequencer.first_byte_difference(expected.row_data[r], vrf.regs[r], expected.row_be[r]),
                         store.describe(), kill_text));
      foreach (stored.store_address[k])
        if (cache.mem.read_byte(stored.store_address[k]) != stored.store_value[k]) begin
          fail($sformatf("memory byte 0x%0h holds 0x%02h at the end, 0x%02h of %s expected (%s)",
                         stored.store_address[k], cache.mem.read_byte(stored.store_address[k]),
                         stored.store_value[k], store.describe(), kill_text));
          break;
        end
    endtask

    // Sweep the kill from the first row offer or store write on, until a round ends with the
    // target completed. The store writes word 3 of the load's line, or four rows over lines 5 to 8
    // of a strided load's 16 lines.
    task automatic reissue_sweep(bit with_older, instruction_t older_shape, bit [63:0] area, bit strided_load,
                                 int hold);
      instruction_t load_shape;
      instruction_t store_shape;
      bit [63:0] line;
      bit landed;
      bit after_write;
      int delay;
      int kills;
      int late_kills;
      delay = 0;
      kills = 0;
      late_kills = 0;
      landed = 1;
      while (landed && delay < 40) begin
        line = area + 64'(64 * (delay % 48));
        if (strided_load) begin
          load_shape = strided(0, 2, 0, 8, line + 64'd4, 64, 16);
          store_shape = access(1, UNIT, 2, 2, 16, line + 64'd320, 64);
        end else begin
          load_shape = access(0, UNIT, 2, 0, 8, line, 16);
          store_shape = access(1, UNIT, 2, 0, 16, line + 64'd12, 1);
        end
        reissue_round(with_older, older_shape, load_shape, store_shape, with_older, 1, 1, delay, hold, landed,
                      after_write);
        kills += int'(landed);
        late_kills += int'(after_write);
        delay++;
      end
      note($sformatf("%0d kills up to the completion, %0d of them at or after the store's first write",
                     kills, late_kills));
      if (landed)
        fail($sformatf("kills still landed %0d cycles after the first event", delay - 1));
      if (kills == 0)
        fail("no kill came before the completion");
    endtask

    task automatic reissue_case_close();
      cache.default_settings();
      kill_case_close();
    endtask

    // The load of one line behind a walk and a younger store of one word in it, with the load
    // killed in the cycle of the store's write request
    task automatic reissue_store_write();
      bit [63:0] line;
      bit landed;
      bit after_write;
      kill_case_open("reissue_store_write", "a load killed in the cycle of a younger store's write to its line, then both issued again");
      cache.latency_min = 7;
      cache.latency_max = 7;
      line = region(1) + 64'd640;
      reissue_round(0, '0, access(0, UNIT, 2, 0, 8, line, 16), access(1, UNIT, 2, 0, 16, line + 64'd12, 1),
                    0, 0, 1, 0, 0, landed, after_write);
      reissue_case_close();
    endtask

    // The same pair with the register file holding the load's row for 12 cycles, and a kill in
    // each cycle from the first row offer or store write until the load completes
    task automatic reissue_held_row();
      bit [63:0] area;
      kill_case_open("reissue_held_row", "a load killed in each cycle up to its completion while its row is held");
      area = region(1);
      warm_pages(area, 1);
      cache.latency_min = 7;
      cache.latency_max = 7;
      reissue_sweep(0, '0, area, 0, 12);
      reissue_case_close();
    endtask

    // A strided load of one word in each of 16 lines, and a younger unit-stride store of four rows
    // over lines 5 to 8 of them
    task automatic reissue_strided_rows();
      bit [63:0] area;
      kill_case_open("reissue_strided_rows", "a strided load killed up to its completion, with a four-row store to its lines");
      area = region(1);
      warm_pages(area, 1);
      cache.latency_min = 7;
      cache.latency_max = 7;
      reissue_sweep(0, '0, area, 1, 0);
      reissue_case_close();
    endtask

    // A load of another line ahead of the pair, whose row is held for 8 cycles, killed in each
    // cycle until it completes
    task automatic reissue_older_kill();
      bit [63:0] area;
      kill_case_open("reissue_older_kill", "an older load killed up to its completion, with the pair behind it");
      area = region(2);
      warm_pages(area, 2);
      cache.latency_min = 7;
      cache.latency_max = 7;
      reissue_sweep(1, access(0, UNIT, 2, 0, 12, area + 64'd4096, 16), area, 0, 8);
      reissue_case_close();
    endtask

    // Issue a load of a line on the next page, a store of word 3 of a line and a younger load of
    // that line, with the register file holding the first row for hold cycles from its offer. Kill
    // the store delay cycles after seq_stores_drained falls at its retirement, and issue the killed
    // pair again at once. The hold keeps the older load in flight until the store issued again has
    // passed P7, so that a wait tied to the discarded load meets the load issued again under its
    // id. Every instruction must then complete within 600 cycles, the older load must hold its line
    // from before the store, the younger load the line with the stored word, and memory that word.
    task automatic reissue_store_load_round(bit [63:0] line, int delay, int hold, output bit landed,
                                           output bit late, output bit failed);
      instruction_t older_shape;
      instruction_t store_shape;
      instruction_t younger_shape;
      outcome older_expected;
      outcome younger_expected;
      outcome stored;
      issue_record older;
      issue_record store;
      issue_record younger;
      longint start;
      longint requests;
      longint writes;
      longint offer_cycle;
      longint retire_cycle;
      longint write_cycle;
      longint read_cycle;
      int failures_before;
      int waited;
      string kill_text;

      // Take memory before the store, and store a word that differs from it
      wait_quiet();
      failures_before = failures;
      older_shape = access(0, UNIT, 2, 0, 8, line + 64'd4096, 16);
      store_shape = access(1, UNIT, 2, 0, 16, line + 64'd12, 1);
      younger_shape = access(0, UNIT, 2, 0, 12, line, 16);
      older_expected = reissue_memory_rows(older_shape);
      stored = reissue_store_data(store_shape);

      // Issue the three with the first row held
      vrf.write_ready_percent = 0;
      start = cycle;
      writes = cache.write_requests;
      older = push(older_shape);
      store = push(store_shape);
      younger = push(younger_shape);

      // Kill the store, issue the pair again at once, and release the row
      offer_cycle = -1;
      retire_cycle = -1;
      write_cycle = -1;
      read_cycle = -1;
      requests = -1;
      waited = 0;
      while (waited < 1000 * patience) begin
        clock_rise();
        waited++;
        if (offer_cycle < 0 && vrf.offer_cycles.size() != 0 && vrf.offer_cycles[$] >= start)
          offer_cycle = vrf.offer_cycles[$];
        if (retire_cycle < 0 && !seen_drained && store.state != WAITING)
          retire_cycle = cycle;
        if (retire_cycle >= 0 && cycle == retire_cycle + delay && store.state == IN_FLIGHT)
          sequencer.request_kill(store);
        if (store.state == KILLED && sequencer.killed.size() != 0) begin
          sequencer.requeue_killed();
          sequencer.paused = 0;
        end
        if (write_cycle < 0 && cache.write_requests != writes) begin
          write_cycle = cycle;
          requests = cache.requests;
        end
        if (read_cycle < 0 && requests >= 0 && cache.requests > requests)
          read_cycle = cycle;
        if (offer_cycle >= 0 && cycle >= offer_cycle + hold)
          vrf.write_ready_percent = 100;
        if (vrf.write_ready_percent == 100 && (store.state == KILLED || store.state == COMPLETED))
          break;
      end
      vrf.write_ready_percent = 100;
      if (store.state != KILLED && store.state != COMPLETED)
        fail($sformatf("%s neither killed nor completed within 1000 cycles of its issue", store.describe()));

      // Describe the kill
      landed = store.state == KILLED;
      late = landed && read_cycle >= 0 && store.kill_cycle > read_cycle + 2;
      if (landed)
        kill_text = $sformatf("kill of %s in cycle %0d, %0d after its retirement", store.describe(),
                              store.kill_cycle, delay);
      else
        kill_text = $sformatf("%s completed in cycle %0d, no kill", store.describe(), store.done_cycle);
      if (write_cycle >= 0)
        kill_text = {kill_text, $sformatf(", store write in cycle %0d", write_cycle)};
      if (read_cycle >= 0)
        kill_text = {kill_text, $sformatf(", younger read in cycle %0d", read_cycle)};
      note(kill_text);

      // Bound the completion of everything issued
      kill_wait_done(600);
      failed = failures != failures_before;
      if (failed)
        return;
      cycles(4);
      waited = 0;
      while (!seen_drained && waited < drain_limit * patience) begin
        clock_rise();
        waited++;
      end
      if (!seen_drained)
        fail($sformatf("seq_stores_drained still low %0d cycles after every instruction completed (%s)", waited,
                       kill_text));
      wait_quiet();

      // Check both loads' registers and the stored word
      younger_expected = reissue_memory_rows(younger_shape);
      foreach (stored.store_address[k])
        if (cache.mem.read_byte(stored.store_address[k]) != stored.store_value[k]) begin
          fail($sformatf("memory byte 0x%0h holds 0x%02h at the end, 0x%02h of %s expected (%s)",
                         stored.store_address[k], cache.mem.read_byte(stored.store_address[k]),
                         stored.store_value[k], store.describe(), kill_text));
          younger_expected = null;
          break;
        end
      for (int r = 0; r < 32; r++) begin
        if (older_expected.row_be[r] != 0 &&
            ((vrf.regs[r] ^ older_expected.row_data[r]) & byte_mask(older_expected.row_be[r])) != 0)
          fail($sformatf("v%0d of %s at the end: %s, from memory before %s (%s)", r, older.describe(),
                         sequencer.first_byte_difference(older_expected.row_data[r], vrf.regs[r],
                                                         older_expected.row_be[r]),
                         store.describe(), kill_text));
        if (younger_expected != null && younger_expected.row_be[r] != 0 &&
            ((vrf.regs[r] ^ younger_expected.row_data[r]) & byte_mask(younger_expected.row_be[r])) != 0)
          fail($sformatf("v%0d of %s at the end: %s, with the word of %s (%s)", r, younger.describe(),
                         sequencer.first_byte_difference(younger_expected.row_data[r], vrf.regs[r],
                                                         younger_expected.row_be[r]),
                         store.describe(), kill_text));
      end
      failed = failures != failures_before;
    endtask

    // A load held incomplete by the register file, a store of one word and a younger load of the
    // stored line, with the store killed in each cycle from its retirement until the younger load
    // has left P7. The older load lies on the next page, because one on the store's page would
    // hold the store until it completes, and the younger load would never leave P7 first.
    task automatic reissue_store_load();
      bit [63:0] area;
      bit landed;
      bit late;
      bit failed;
      int delay;
      int kills;
      kill_case_open("reissue_store_load", "a store killed with a younger load of its line, while an older load is held");
      area = region(2);
      warm_pages(area, 2);
      cache.latency_min = 7;
      cache.latency_max = 7;
      delay = 0;
      kills = 0;
      landed = 1;
      late = 0;
      failed = 0;
      while (landed && !late && !failed && delay < 24) begin
        reissue_store_load_round(area + 64'(64 * (delay % 32)), delay, 40, landed, late, failed);
        kills += int'(landed);
        delay++;
      end
      note($sformatf("%0d kills of the store", kills));
      if (!failed && !late)
        fail($sformatf("no kill came more than two cycles after the younger load's read in %0d rounds", delay));
      reissue_case_close();
    endtask

    // Issue two loads of one page with their rows held, and kill the younger delay cycles after its
    // line is read, so that it has left P7. Then issue a store of word 3 of the older load's line,
    // and kill the older load in the cycle in which the store's write is seen at the cache, or 24
    // cycles after seq_stores_drained falls at the store's retirement. Both are issued again once
    // the held row has gone. Every instruction must then complete within 600 cycles, the older load
    // must hold its line from before the store, and memory the stored word.
    task automatic reissue_page_kept_round(bit [63:0] line, int delay, output bit failed);
      instruction_t older_shape;
      instruction_t younger_shape;
      instruction_t store_shape;
      outcome expected;
      outcome stored;
      issue_record older;
      issue_record younger;
      issue_record store;
      bit [33:0] younger_line;
      longint writes;
      longint read_cycle;
      longint retire_cycle;
      longint write_cycle;
      int failures_before;
      int waited;
      string kill_text;

      // Take memory before the store, and store a word that differs from it
      wait_quiet();
      failures_before = failures;
      older_shape = access(0, UNIT, 2, 0, 8, line, 16);
      younger_shape = access(0, UNIT, 2, 0, 12, line + 64'd2048, 16);
      store_shape = access(1, UNIT, 2, 0, 16, line + 64'd12, 1);
      expected = reissue_memory_rows(older_shape);
      stored = reissue_store_data(store_shape);
      younger_line = stored.store_address[0][39:6] + 34'd32;

      // Issue both loads with their rows held
      vrf.write_ready_percent = 0;
      cache.request_log.delete();
      older = push(older_shape);
      younger = push(younger_shape);
      younger.reissue = 0;

      // Kill the younger load after its read
      read_cycle = -1;
      waited = 0;
      while (younger.state != KILLED && waited < 400 * patience) begin
        clock_rise();
        waited++;
        if (read_cycle < 0)
          foreach (cache.request_log[k])
            if (!cache.request_log[k].write && cache.request_log[k].address0[39:6] == younger_line)
              read_cycle = cache.request_log[k].cycle;
        if (read_cycle >= 0 && cycle >= read_cycle + delay && sequencer.kill_target == null &&
            younger.state == IN_FLIGHT)
          sequencer.request_kill(younger);
      end
      if (younger.state != KILLED) begin
        fail($sformatf("%s not killed within 400 cycles of its issue (read in cycle %0d)", younger.describe(),
                       read_cycle));
        vrf.write_ready_percent = 100;
        kill_wait_done(600);
        failed = 1;
        return;
      end
      sequencer.paused = 0;

      // Issue the store, and kill the older load at its write or some time after its retirement
      writes = cache.write_requests;
      store = push(store_shape);
      retire_cycle = -1;
      write_cycle = -1;
      waited = 0;
      while (older.state == IN_FLIGHT && waited < 400 * patience) begin
        clock_rise();
        waited++;
        if (write_cycle < 0 && cache.write_requests != writes)
          write_cycle = cycle;
        if (retire_cycle < 0 && !seen_drained && store.state == IN_FLIGHT)
          retire_cycle = cycle;
        if (older.state == IN_FLIGHT && sequencer.kill_target == null &&
            (write_cycle >= 0 || (retire_cycle >= 0 && cycle >= retire_cycle + 24)))
          sequencer.request_kill(older);
      end
      vrf.write_ready_percent = 100;
      if (older.state != KILLED) begin
        fail($sformatf("%s not killed within 400 cycles of the store's issue (retirement in cycle %0d)",
                       older.describe(), retire_cycle));
        kill_wait_done(600);
        failed = 1;
        return;
      end

      // Describe the kills
      kill_text = $sformatf("kill of %s in cycle %0d, %0d after its read, kill of %s in cycle %0d", younger.describe(),
                            younger.kill_cycle, delay, older.describe(), older.kill_cycle);
      if (write_cycle >= 0)
        kill_text = {kill_text, $sformatf(", store write in cycle %0d", write_cycle)};
      else
        kill_text = {kill_text, $sformatf(", store retired in cycle %0d and not sent", retire_cycle)};
      note(kill_text);

      // Issue the older load and the store again once the held row has gone, and bound their
      // completion
      after_kill();
      sequencer.requeue_killed();
      sequencer.paused = 0;
      kill_wait_done(600);
      failed = failures != failures_before;
      if (failed)
        return;
      cycles(4);
      waited = 0;
      while (!seen_drained && waited < drain_limit * patience) begin
        clock_rise();
        waited++;
      end
      if (!seen_drained)
        fail($sformatf("seq_stores_drained still low %0d cycles after every instruction completed (%s)", waited,
                       kill_text));
      wait_quiet();

      // Check the older load's row and the stored word
      for (int r = 0; r < 32; r++)
        if (expected.row_be[r] != 0 && ((vrf.regs[r] ^ expected.row_data[r]) & byte_mask(expected.row_be[r])) != 0)
          fail($sformatf("v%0d of %s at the end: %s, from memory before %s (%s)", r, older.describe(),
                         sequencer.first_byte_difference(expected.row_data[r], vrf.regs[r], expected.row_be[r]),
                         store.describe(), kill_text));
      foreach (stored.store_address[k])
        if (cache.mem.read_byte(stored.store_address[k]) != stored.store_value[k]) begin
          fail($sformatf("memory byte 0x%0h holds 0x%02h at the end, 0x%02h of %s expected (%s)",
                         stored.store_address[k], cache.mem.read_byte(stored.store_address[k]),
                         stored.store_value[k], store.describe(), kill_text));
          break;
        end
      failed = failures != failures_before;
    endtask

    // An older load whose row is held keeps its page through the kill of a younger load on the
    // same page, so that a store to its line issued after the kill waits for it
    task automatic reissue_page_kept();
      bit [63:0] area;
      bit failed;
      int delay;
      kill_case_open("reissue_page_kept", "a held load killed behind a store to its line, after the kill of a younger load on its page");
      area = region(1);
      warm_pages(area, 1);
      cache.latency_min = 7;
      cache.latency_max = 7;
      cache.keep_log = 1;
      failed = 0;
      delay = 0;
      while (!failed && delay < 4) begin
        reissue_page_kept_round(area + 64'(64 * delay), delay, failed);
        delay++;
      end
      cache.keep_log = 0;
      cache.request_log.delete();
      reissue_case_close();
    endtask

    // Every reissue case in turn
    task automatic reissue_cases();
      reissue_store_write();
      reissue_held_row();
      reissue_strided_rows();
      reissue_older_kill();
      reissue_store_load();
      reissue_page_kept();
    endtask
