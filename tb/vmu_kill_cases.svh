// Vicosa-VMU kill and flush cases

    string kill_run_name = "";

    // Open a case. Its name leads every message while it runs, the bench's own checks included,
    // so that a log shows which case failed.
    task automatic kill_case_open(string name, string what);
      begin_phase();
      kill_run_name = run_name;
      run_name = {name, ": ", run_name};
      note(what);
      vrf.offer_cycles.delete();
      vrf.offer_regs.delete();
      vrf.write_cycles.delete();
      vrf.write_regs.delete();
      vrf.log_rows = 1;
      sequencer.done_cycles.delete();
      sequencer.done_tags.delete();
      sequencer.log_done = 1;
    endtask

    task automatic kill_case_close();
      sequencer.paused = 0;
      wait_quiet();
      vrf.default_settings();
      vrf.log_rows = 0;
      sequencer.log_done = 0;
      run_name = kill_run_name;
    endtask

    // Wait for an instruction to leave a state
    task automatic kill_wait_state(issue_record item, instance_state_t state, int limit);
      int waited;
      waited = 0;
      while (item.state == state && waited < limit * patience) begin
        clock_rise();
        waited++;
      end
      if (item.state == state)
        fail($sformatf("%s still %s after %0d cycles", item.describe(), state.name(), limit));
    endtask

    // Wait for a requested kill to go out
    task automatic kill_wait_sent(int limit);
      int waited;
      waited = 0;
      while ((sequencer.kill_target != null || sequencer.kill_on_row != null) && waited < limit * patience) begin
        clock_rise();
        waited++;
      end
      if (sequencer.kill_target != null || sequencer.kill_on_row != null) begin
        fail($sformatf("no kill sent within %0d cycles", limit));
        sequencer.kill_target = null;
        sequencer.kill_on_row = null;
      end
    endtask

    // Wait until nothing is in flight. On a timeout the scoreboard forgets what is left, so that
    // the run goes on to report more.
    task automatic kill_wait_done(int limit);
      int waited;
      waited = 0;
      while (sequencer.inflight.size() + sequencer.pending.size() != 0 && waited < limit * patience) begin
        clock_rise();
        waited++;
      end
      if (sequencer.inflight.size() + sequencer.pending.size() != 0) begin
        fail($sformatf("%0d instructions still in flight and %0d pending after %0d cycles, the oldest %s",
                       sequencer.inflight.size(), sequencer.pending.size(), limit,
                       sequencer.inflight.size() != 0 ? sequencer.inflight[0].describe() : "none"));
        sequencer.paused = 1;
        cycles(2);
        foreach (sequencer.inflight[k])
          sequencer.release_registers(sequencer.inflight[k]);
        sequencer.inflight.delete();
        sequencer.pending.delete();
        sequencer.paused = 0;
      end
    endtask

    // Check that completions came in issue order
    function automatic void kill_check_order(issue_record older, issue_record younger);
      int older_at;
      int younger_at;
      older_at = -1;
      younger_at = -1;
      foreach (sequencer.done_cycles[k]) begin
        if (older_at < 0 && sequencer.done_cycles[k] > older.issue_cycle &&
            sequencer.done_tags[k] == int'(older.instruction.tag))
          older_at = k;
        if (younger_at < 0 && sequencer.done_cycles[k] > younger.issue_cycle &&
            sequencer.done_tags[k] == int'(younger.instruction.tag))
          younger_at = k;
      end
      if (younger_at >= 0 && (older_at < 0 || younger_at < older_at))
        fail($sformatf("%s completed in cycle %0d, before the older %s",
                       younger.describe(), sequencer.done_cycles[younger_at], older.describe()));
    endfunction

    // Check that a load wrote each of its rows once, from memory as it was at issue, between its
    // issue and its completion
    function automatic void kill_check_rows(issue_record load);
      outcome result;
      int seen;
      result = model.execute(load.instruction);
      for (int r = 0; r < 32; r++) begin
        if (result.row_be[r] == 0)
          continue;
        seen = 0;
        foreach (vrf.write_cycles[k])
          if (vrf.write_regs[k] == r && vrf.write_cycles[k] >= load.issue_cycle &&
              vrf.write_cycles[k] < load.done_cycle)
            seen++;
        if (seen != 1)
          fail($sformatf("row v%0d of %s written %0d times between its issue in cycle %0d and its completion in cycle %0d",
                         r, load.describe(), seen, load.issue_cycle, load.done_cycle));
        else if (((load.write_data[r] ^ result.row_data[r]) & byte_mask(result.row_be[r])) != 0)
          fail($sformatf("row v%0d of %s does not hold the memory at its issue: %s", r, load.describe(),
                         sequencer.first_byte_difference(result.row_data[r], load.write_data[r], result.row_be[r])));
      end
    endfunction

    // Check that no row of a killed load was newly offered after the kill cycle
    function automatic void kill_check_offers(issue_record load, longint kill_cycle, longint last_cycle);
      bit [31:0] group;
      group = write_registers(load.instruction);
      foreach (vrf.offer_cycles[k])
        if (group[vrf.offer_regs[k]] && vrf.offer_cycles[k] > kill_cycle && vrf.offer_cycles[k] <= last_cycle)
          fail($sformatf("row v%0d of killed %s offered in cycle %0d, %0d cycles after the kill",
                         vrf.offer_regs[k], load.describe(), vrf.offer_cycles[k], vrf.offer_cycles[k] - kill_cycle));
    endfunction

    // Issue an instruction again after its kill and wait for it
    task automatic kill_reissue(instruction_t instruction, output issue_record again);
      again = push(instruction);
      kill_wait_state(again, WAITING, 200);
      kill_wait_state(again, IN_FLIGHT, 600);
    endtask

    // Kill a load as its rows are sent, then issue it again. First the register file holds back the
    // first row offered and takes it 1 to 20 cycles after the kill. Then it is always ready and the
    // kill falls in the cycles just before the first row.
    task automatic kill_reissue_rows();
      bit [63:0] area;
      instruction_t segment;
      instruction_t group;
      issue_record load;
      issue_record again;
      int lead;
      kill_case_open("kill_reissue_rows", "a load killed in the cycle its first row is offered, then issued again");
      area = region(1);
      warm_pages(area, 1);
      segment = access(0, UNIT, 2, 0, 24, area + 64'd256, 8);
      segment.nf = 4;

      // Kill on the first row, taken late
      for (int round = 0; round < 3; round++) begin
        int delay;
        vrf.write_ready_percent = 0;
        load = push(segment);
        sequencer.kill_on_row = load;
        kill_wait_sent(400);
        delay = random_range(1, 20);
        cycles(delay);
        vrf.write_ready_percent = 100;
        after_kill();
        note($sformatf("killed in cycle %0d, the held row taken after %0d cycles", load.kill_cycle, delay));
        settle_killed();
        sequencer.paused = 0;
        kill_reissue(segment, again);
        kill_check_rows(again);
      end

      // Time the first row of a four-row load
      group = access(0, UNIT, 2, 2, 24, area + 64'd1024, 64);
      load = push(group);
      kill_wait_state(load, WAITING, 200);
      kill_wait_state(load, IN_FLIGHT, 600);
      lead = -1;
      foreach (vrf.offer_cycles[k])
        if (lead < 0 && vrf.offer_cycles[k] >= load.issue_cycle)
          lead = int'(vrf.offer_cycles[k] - load.issue_cycle);
      note($sformatf("four-row load: first row offered %0d cycles after issue", lead));

      // Kill just before the first row
      for (int offset = lead - 4; offset <= lead; offset++) begin
        wait_quiet();
        load = push(group);
        kill_wait_state(load, WAITING, 200);
        cycles(offset > 1 ? offset - 1 : 0);
        sequencer.paused = 1;
        sequencer.request_kill(load);
        kill_wait_sent(10);
        after_kill();
        settle_killed();
        sequencer.paused = 0;
        kill_reissue(group, again);
        kill_check_rows(again);
      end
      kill_case_close();
    endtask

    // Kill a four-row load in each cycle around the end of its data. No row of it may be newly
    // offered after the kill cycle, and the load issued again must write every row.
    task automatic kill_rows_offered();
      bit [63:0] area;
      instruction_t shape;
      issue_record load;
      issue_record again;
      int first;
      int last;
      kill_case_open("kill_rows_offered", "a load killed in each cycle around the end of its data");
      area = region(1);
      warm_pages(area, 1);
      shape = access(0, UNIT, 2, 2, 8, area + 64'd512, 64);

      // Time the rows
      load = push(shape);
      kill_wait_state(load, WAITING, 200);
      kill_wait_state(load, IN_FLIGHT, 600);
      first = -1;
      last = -1;
      foreach (vrf.offer_cycles[k])
        if (vrf.offer_cycles[k] >= load.issue_cycle) begin
          if (first < 0)
            first = int'(vrf.offer_cycles[k] - load.issue_cycle);
          last = int'(vrf.offer_cycles[k] - load.issue_cycle);
        end
      note($sformatf("rows offered from %0d to %0d cycles after issue, completion after %0d",
                     first, last, load.done_cycle - load.issue_cycle));

      // Sweep the kill
      for (int offset = first - 6; offset <= last; offset++) begin
        wait_quiet();
        load = push(shape);
        kill_wait_state(load, WAITING, 200);
        cycles(offset > 1 ? offset - 1 : 0);
        sequencer.paused = 1;
        sequencer.request_kill(load);
        kill_wait_sent(10);
        after_kill();
        if (load.state == KILLED)
          kill_check_offers(load, load.kill_cycle, cycle);
        settle_killed();
        sequencer.paused = 0;
        kill_reissue(shape, again);
        kill_check_rows(again);
      end
      kill_case_close();
    endtask

    // Kill a younger load, then the indexed store ahead of it two cycles later, while the first
    // flush still runs. Once seq_stores_drained is high from the second cycle after the store's
    // kill, no write of the killed store may follow.
    task automatic kill_pending_retire();
      bit [63:0] store_area;
      bit [63:0] load_area;
      instruction_t shape;
      issue_record store;
      issue_record load;
      int late_kills;
      kill_case_open("kill_pending_retire", "a store killed while the flush of a younger load's kill runs");
      store_area = region(1);
      load_area = region(1);
      warm_pages(store_area, 1);
      warm_pages(load_area, 1);
      vrf.read_latency_min = 1;
      vrf.read_latency_max = 20;

      // Keep the words apart, so that a killed store's prefix can be read back from memory
      index_list.delete();
      while (index_list.size() < 12) begin
        bit [63:0] index;
        bit taken;
        index = 64'(8 * random_range(0, 511));
        taken = 0;
        foreach (index_list[k])
          if (index_list[k] == index)
            taken = 1;
        if (!taken)
          index_list.push_back(index);
      end
      shape = indexed(1, 0, 2, 2, 0, 16, 4, store_area, 12);
      shape.nf = 1;
      late_kills = 0;
      for (int offset = 4; offset < 28; offset++) begin
        longint writes;
        longint high_cycle;
        longint quiet_since;
        int waited;
        wait_quiet();
        waited = 0;
        while (!seen_drained && waited < drain_limit * patience) begin
          clock_rise();
          waited++;
        end
        store = push_indexed(shape);
        preload_data(store);
        load = push(access(0, UNIT, 3, 0, 12, load_area + 64'(64 * (offset % 8)), 8));
        kill_wait_state(load, WAITING, 400);
        cycles(offset);
        sequencer.paused = 1;
        if (load.state != IN_FLIGHT || store.state != IN_FLIGHT) begin
          sequencer.paused = 0;
          wait_idle();
          continue;
        end
        sequencer.request_kill(load);
        kill_wait_sent(10);

        // Kill the store two cycles after the load
        clock_rise();
        sequencer.request_kill(store);
        kill_wait_sent(10);
        if (store.state != KILLED) begin
          after_kill();
          settle_killed();
          sequencer.paused = 0;
          continue;
        end
        late_kills++;

        // Watch writes from the drain output's rise until the ports have been quiet a while
        writes = cache.write_requests;
        high_cycle = -1;
        quiet_since = cycle;
        waited = 0;
        while (!(seen_drained && cache.idle() && cycle - quiet_since > 48) && waited < drain_limit * patience) begin
          clock_rise();
          waited++;
          if (!cache.idle())
            quiet_since = cycle;
          if (seen_drained && high_cycle < 0 && cycle >= store.kill_cycle + 2)
            high_cycle = cycle;
          if (cache.write_requests != writes) begin
            if (high_cycle >= 0)
              fail($sformatf("write of killed %s in cycle %0d, after seq_stores_drained rose in cycle %0d (kill in cycle %0d)",
                             store.describe(), cycle, high_cycle, store.kill_cycle));
            writes = cache.write_requests;
          end
        end
        if (!seen_drained)
          fail($sformatf("seq_stores_drained not high %0d cycles after the kill of %s", waited, store.describe()));
        after_kill();
        settle_killed();
        sequencer.paused = 0;
      end
      note($sformatf("%0d of 24 rounds killed the store behind the load's kill", late_kills));
      if (late_kills == 0)
        fail("no round killed the store while the load's flush ran");
      kill_case_close();
    endtask

    // Kill a unit-stride store a few cycles after its first line reaches the cache, with a
    // strided store behind it. Both have retired elements and neither has completed. Once the
    // drain output is high both are issued again, and must complete in issue order.
    task automatic kill_ended_stores();
      bit [63:0] area;
      issue_record older;
      issue_record younger;
      issue_record older_again;
      issue_record younger_again;
      int both_killed;
      kill_case_open("kill_ended_stores", "two stores killed after their first writes, then issued again");
      area = region(2);
      warm_pages(area, 2);
      both_killed = 0;
      for (int offset = 0; offset < 8; offset++) begin
        longint writes;
        int waited;
        wait_quiet();
        older = push(access(1, UNIT, 2, 2, 16, area + 64'(256 * offset), 64));
        preload_data(older);
        younger = push(strided(1, 2, 0, 20, area + 64'(4096 + 4 * offset), 64, 16));
        preload_data(younger);
        writes = cache.write_requests;
        waited = 0;
        while (cache.write_requests == writes && waited < 400 * patience) begin
          clock_rise();
          waited++;
        end
        cycles(offset);
        sequencer.paused = 1;
        if (older.state != IN_FLIGHT) begin
          sequencer.paused = 0;
          wait_idle();
          continue;
        end
        sequencer.request_kill(older);
        kill_wait_sent(10);
        if (younger.state == KILLED)
          both_killed++;
        after_kill();
        settle_killed();
        sequencer.paused = 0;

        // Issue both again
        older_again = push(older.instruction);
        younger_again = push(younger.instruction);
        kill_wait_done(600);
        kill_check_order(older_again, younger_again);
      end
      note($sformatf("%0d of 8 kills discarded both stores", both_killed));
      if (both_killed == 0)
        fail("no kill discarded both stores");
      kill_case_close();
    endtask

    // Kill a load with no active element after its end has been reached and before its
    // completion, which an older indexed store holds back, and a strided load behind it. Memory
    // under the strided load changes before both are issued again, so they must read the cache
    // again, write their rows and complete in issue order.
    task automatic kill_ended_loads();
      bit [63:0] store_area;
      bit [63:0] load_area;
      instruction_t empty;
      instruction_t stride_shape;
      instruction_t store_shape;
      issue_record store;
      issue_record first;
      issue_record second;
      issue_record first_again;
      issue_record second_again;
      int latency;
      int ended_kills;
      kill_case_open("kill_ended_loads", "a load with no active element killed before its completion, then issued again");
      store_area = region(1);
      load_area = region(1);
      warm_pages(store_area, 1);
      warm_pages(load_area, 1);
      index_list.delete();
      for (int i = 0; i < 8; i++)
        index_list.push_back(64'(8 * random_range(0, 511)));
      store_shape = indexed(1, 0, 3, 3, 0, 20, 4, store_area, 8);
      stride_shape = strided(0, 3, 0, 12, load_area + 64'd1024, 64, 5);

      // Time the store's completion from the empty load's issue
      store = push_indexed(store_shape);
      preload_data(store);
      first = push(access(0, UNIT, 2, 0, 8, load_area, 0));
      second = push(stride_shape);
      kill_wait_state(first, WAITING, 400);
      kill_wait_done(600);
      latency = int'(store.done_cycle - first.issue_cycle);
      note($sformatf("the store completes %0d cycles after the empty load's issue", latency));

      // Kill in the cycles before the store's completion
      ended_kills = 0;
      for (int masked = 1; masked >= 0; masked--)
        for (int offset = latency - 8; offset <= latency; offset++) begin
          bit [511:0] mask;
          int waited;
          wait_quiet();
          store = push_indexed(store_shape);
          preload_data(store);
          empty = access(0, UNIT, 2, 0, 8, load_area, masked ? 8 : 0);
          first = push(empty);
          if (masked) begin
            mask = random_row();
            mask[7:0] = 8'h00;
            preload_mask(first, mask);
          end
          second = push(stride_shape);
          kill_wait_state(first, WAITING, 400);
          cycles(offset - 1);
          sequencer.paused = 1;
          if (first.state != IN_FLIGHT || store.state != IN_FLIGHT) begin
            sequencer.paused = 0;
            wait_idle();
            continue;
          end
          ended_kills++;
          sequencer.request_kill(first);
          kill_wait_sent(10);

          // Wait for the flush to end
          waited = 0;
          while (sequencer.ready_cycle <= first.kill_cycle + 1 && waited < 400 * patience) begin
            clock_rise();
            waited++;
          end
          if (sequencer.ready_cycle <= first.kill_cycle + 1)
            fail($sformatf("seq_issue_ready still low %0d cycles after the kill of %s", waited, first.describe()));
          kill_check_offers(first, first.kill_cycle, cycle);
          kill_check_offers(second, first.kill_cycle, cycle);
          settle_killed();

          // Change the strided load's lines as another agent may
          for (int i = 0; i < 5; i++) begin
            bit [63:0] address;
            bit [33:0] line;
            bit [511:0] value;
            address = stride_shape.base + 64'(64 * i);
            line = {model.pages[address[38:12]].ppn, address[11:6]};
            value = random_row();
            cache.mem.lines[line] = value;
            model.mem.lines[line] = value;
          end

          // Issue both again
          first_again = push(first.instruction);
          second_again = push(second.instruction);
          sequencer.paused = 0;
          kill_wait_done(600);
          kill_check_order(first_again, second_again);
          if (second_again.state == COMPLETED)
            kill_check_rows(second_again);
        end
      note($sformatf("%0d of 18 kills named the load before its completion", ended_kills));
      if (ended_kills == 0)
        fail("no kill named the load before its completion");
      kill_case_close();
    endtask

    // Run a kill case by name
    task automatic kill_case(string name);
      case (name)
        "kill_reissue_rows":   kill_reissue_rows();
        "kill_rows_offered":   kill_rows_offered();
        "kill_pending_retire": kill_pending_retire();
        "kill_ended_stores":   kill_ended_stores();
        "kill_ended_loads":    kill_ended_loads();
        default: ;
      endcase
    endtask

    // With +case naming a kill case, run it alone and finish
    function automatic bit kill_case_named();
      string name;
      if (!$value$plusargs("case=%s", name))
        return 0;
      return name inside {"kill_reissue_rows", "kill_rows_offered", "kill_pending_retire", "kill_ended_stores",
                          "kill_ended_loads"};
    endfunction

    task automatic kill_case_alone();
      string name;
      void'($value$plusargs("case=%s", name));
      kill_case(name);
      finish_run();
    endtask

    // Every kill case in turn
    task automatic kill_cases();
      kill_reissue_rows();
      kill_rows_offered();
      kill_pending_retire();
      kill_ended_stores();
      kill_ended_loads();
    endtask
