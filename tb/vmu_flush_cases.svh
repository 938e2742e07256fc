// Vicosa-VMU flush cases

    // Tell whether +case names a flush case, which then runs alone
    function automatic bit flush_case_named();
      string name;
      if (!$value$plusargs("case=%s", name))
        return 0;
      return name inside {"kill_load_store_fault", "kill_store_fault"};
    endfunction

    task automatic flush_case_alone();
      string name;
      void'($value$plusargs("case=%s", name));
      case (name)
        "kill_load_store_fault": kill_load_store_fault();
        "kill_store_fault":      kill_store_fault();
        default: ;
      endcase
      finish_run();
    endtask

    // Name the element of a store that a write request reaches, from the lines of its elements
    function automatic string flush_write_target(request_event_t request, bit [33:0] lines [2]);
      for (int e = 0; e < 2; e++)
        if (request.address0[39:6] == lines[e] ||
            (request.kind && request.enables[15:8] != 0 && request.address1[39:6] == lines[e]))
          return $sformatf("element %0d", e);
      return "a line of no element";
    endfunction

    // Issue a load of one line on page P and a younger strided store of three doublewords one page
    // apart, whose element 2 lies on the unmapped page P + 2. The register file refuses every row
    // until the kill, so the load cannot complete and the store's elements 0 and 1 retire and wait
    // behind it. Once the load's row has been offered and the walk of P + 2 has been answered with
    // a fault, and after some quiet cycles, kill the load or the store. From the kill until the
    // killed instructions are issued again no write of the store may reach the cache, and
    // seq_stores_drained must rise within 64 cycles of the kill. Issued again, the store must trap
    // at element 2 with its elements 0 and 1 in memory, and the load must hold memory's line.
    task automatic flush_fault_round(bit kill_store);
      instruction_t load_shape;
      instruction_t store_shape;
      outcome expected;
      outcome stored;
      issue_record load;
      issue_record store;
      issue_record target;
      issue_record load_done;
      issue_record store_again;
      request_event_t request;
      bit [63:0] area;
      bit [26:0] fault_vpn;
      bit [33:0] load_line;
      bit [33:0] element_lines [2];
      longint start;
      longint writes;
      longint read_cycle;
      longint answer_cycle;
      longint offer_cycle;
      longint fault_cycle;
      longint last_event;
      longint kill_cycle;
      longint rise_cycle;
      longint quiet_since;
      int checked;
      int killed_writes;
      int waited;
      bit walking;
      bit rise_missed;
      string kill_word;
      string kill_text;

      // Map P and P + 1, leave P + 2 unmapped, and take memory before the store
      area = region(2);
      fault_vpn = area[38:12] + 27'd2;
      load_shape = access(0, UNIT, 2, 0, 8, area + 64'd320, 16);
      store_shape = strided(1, 3, 0, 16, area + 64'd1288, 4096, 3);
      load_line = {model.pages[area[38:12]].ppn, 6'd5};
      expected = reissue_memory_rows(load_shape);

      // Elements 0 and 1 take bytes 0 to 15 of v16, as the first two doublewords of a unit-stride
      // store would, so the unit-stride fill gives them data that differs from memory
      stored = reissue_store_data(store_shape);
      if (stored.store_address.size() != 16 || !stored.trap || stored.vstart != 2)
        fail($sformatf("the model gives %s %0d stored bytes and trap %0d at element %0d, 16 bytes and a trap at element 2 expected",
                       mnemonic(store_shape), stored.store_address.size(), stored.trap, stored.vstart));
      element_lines[0] = stored.store_address[0][39:6];
      element_lines[1] = stored.store_address[8][39:6];

      // Start with no store element held
      waited = 0;
      while (!seen_drained && waited < drain_limit * patience) begin
        clock_rise();
        waited++;
      end
      if (!seen_drained)
        fail("seq_stores_drained low before the load and store are issued");

      // Issue both with every row refused
      cache.latency_min = 8;
      cache.latency_max = 8;
      cache.keep_log = 1;
      cache.request_log.delete();
      vrf.write_ready_percent = 0;
      start = cycle;
      writes = cache.write_requests;
      load = push(load_shape);
      store = push(store_shape);

      // Wait for the load's row offer and the answered fault walk, then 32 quiet cycles
      read_cycle = -1;
      answer_cycle = -1;
      offer_cycle = -1;
      fault_cycle = -1;
      last_event = -1;
      walking = 0;
      waited = 0;
      while (waited < 600 * patience) begin
        clock_rise();
        waited++;
        if (read_cycle < 0)
          foreach (cache.request_log[k])
            if (!cache.request_log[k].write && cache.request_log[k].address0[39:6] == load_line)
              read_cycle = cache.request_log[k].cycle;
        if (read_cycle >= 0 && answer_cycle < 0 && cache.response_due.size() == 0)
          answer_cycle = cycle;
        if (offer_cycle < 0)
          foreach (vrf.offer_cycles[k])
            if (vrf.offer_regs[k] == 8 && vrf.offer_cycles[k] >= start)
              offer_cycle = vrf.offer_cycles[k];
        if (walker.busy && walker.vpn == fault_vpn)
          walking = 1;
        else if (walking && fault_cycle < 0)
          fault_cycle = cycle;
        if (load.state inside {COMPLETED, DISCARDED, KILLED} || store.state inside {COMPLETED, DISCARDED, KILLED})
          break;
        if (answer_cycle >= 0 && offer_cycle >= 0 && fault_cycle >= 0) begin
          if (last_event < 0)
            last_event = cycle;
          if (cycle >= last_event + 32)
            break;
        end
      end
      note($sformatf("load read in cycle %0d, answered in cycle %0d, row offered in cycle %0d, walk of page 0x%0h answered with a fault in cycle %0d",
                     read_cycle, answer_cycle, offer_cycle, fault_vpn, fault_cycle));
      if (load.state != IN_FLIGHT || store.state != IN_FLIGHT)
        fail($sformatf("%s and %s must both be in flight at the kill, %s and %s seen", load.describe(),
                       store.describe(), load.state.name(), store.state.name()));
      else if (answer_cycle < 0 || offer_cycle < 0 || fault_cycle < 0)
        fail($sformatf("within %0d cycles of issue the load's read was not answered, its row not offered or the walk of page 0x%0h not answered",
                       waited, fault_vpn));
      else if (seen_drained)
        fail($sformatf("seq_stores_drained high before the kill, so elements 0 and 1 of %s have not retired",
                       store.describe()));
      if (cache.write_requests != writes)
        fail($sformatf("%0d writes of %s sent before the older %s completed", cache.write_requests - writes,
                       store.describe(), load.describe()));

      // Kill, and take rows from the cycle after
      target = kill_store ? store : load;
      sequencer.paused = 1;
      if (target.state == IN_FLIGHT) begin
        sequencer.request_kill(target);
        kill_wait_sent(10);
      end
      vrf.write_ready_percent = 100;
      kill_cycle = target.kill_cycle;
      kill_word = "its kill";
      if (!kill_store)
        kill_word = {"the kill of ", load.describe()};
      if (target.state != KILLED) begin
        fail($sformatf("%s not killed", target.describe()));
        kill_wait_done(600);
        cache.keep_log = 0;
        cache.request_log.delete();
        return;
      end

      // Watch the cache port and the drain output until the ports have been quiet a while
      rise_cycle = -1;
      rise_missed = 0;
      checked = 0;
      killed_writes = 0;
      quiet_since = cycle;
      waited = 0;
      while (waited < 400 * patience) begin
        clock_rise();
        waited++;
        for (; checked < cache.request_log.size(); checked++) begin
          request = cache.request_log[checked];
          if (!request.write)
            continue;
          killed_writes++;
          if (request.cycle <= kill_cycle)
            continue;
          fail($sformatf("write of %s of killed %s to 0x%0h in cycle %0d, %0d cycles after %s, and none before it",
                         flush_write_target(request, element_lines), store.describe(), request.address0,
                         request.cycle, request.cycle - kill_cycle, kill_word));
        end
        if (!cache.idle())
          quiet_since = cycle;
        if (rise_cycle < 0 && seen_drained && cycle >= kill_cycle + 2)
          rise_cycle = cycle;
        if (rise_cycle < 0 && !rise_missed && cycle >= kill_cycle + 64 * patience) begin
          fail($sformatf("seq_stores_drained still low %0d cycles after the kill of %s in cycle %0d, with %0d cache writes unanswered",
                         cycle - kill_cycle, target.describe(), kill_cycle, cache.writes_waiting));
          rise_missed = 1;
        end
        if ((rise_cycle >= 0 || rise_missed) && sequencer.inflight.size() == 0 && cycle - quiet_since > 48)
          break;
      end
      if (sequencer.inflight.size() != 0)
        fail($sformatf("%s still in flight %0d cycles after the kill", sequencer.inflight[0].describe(), waited));
      kill_text = $sformatf("kill of %s in cycle %0d, seq_stores_drained high from cycle %0d, %0d writes of the store",
                            target.describe(), kill_cycle, rise_cycle, killed_writes);
      note(kill_text);
      cache.keep_log = 0;
      cache.request_log.delete();

      // Issue the killed instructions again
      sequencer.requeue_killed();
      load_done = kill_store ? load : null;
      store_again = null;
      foreach (sequencer.pending[k]) begin
        if (sequencer.pending[k].prior == load)
          load_done = sequencer.pending[k];
        if (sequencer.pending[k].prior == store)
          store_again = sequencer.pending[k];
      end
      sequencer.paused = 0;
      kill_wait_done(600);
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

      // Check the trap, the stored elements and the load's register
      if (store_again == null || store_again.state != COMPLETED || !store_again.done_trap ||
          store_again.done_cause != STORE_PAGE)
        fail($sformatf("%s issued again must complete with a store page fault (%s)", store.describe(), kill_text));
      foreach (stored.store_address[k])
        if (cache.mem.read_byte(stored.store_address[k]) != stored.store_value[k]) begin
          fail($sformatf("element %0d of %s: memory byte 0x%0h holds 0x%02h at the end, 0x%02h expected (%s)",
                         k / 8, store.describe(), stored.store_address[k], cache.mem.read_byte(stored.store_address[k]),
                         stored.store_value[k], kill_text));
          break;
        end
      if (load_done == null || load_done.state != COMPLETED)
        fail($sformatf("%s did not complete (%s)", load.describe(), kill_text));
      else if (((vrf.regs[8] ^ expected.row_data[8]) & byte_mask(expected.row_be[8])) != 0)
        fail($sformatf("v8 of %s at the end: %s (%s)", load_done.describe(),
                       sequencer.first_byte_difference(expected.row_data[8], vrf.regs[8], expected.row_be[8]),
                       kill_text));
    endtask

    // The kill names the load, and the store is discarded with it
    task automatic kill_load_store_fault();
      kill_case_open("kill_load_store_fault", "a load killed while a younger store with a reported fault waits behind it");
      flush_fault_round(0);
      reissue_case_close();
    endtask

    // The kill names the store, and the load completes
    task automatic kill_store_fault();
      kill_case_open("kill_store_fault", "a store with a reported fault killed while it waits behind an older load");
      flush_fault_round(1);
      reissue_case_close();
    endtask

    // Every flush case in turn
    task automatic flush_cases();
      kill_store_fault();
      kill_load_store_fault();
    endtask
