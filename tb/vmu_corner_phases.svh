// Vicosa-VMU corner phases

    // Refill a full micro-TLB while lane 0 holds a resident page at P4. Every pair puts the same
    // page on lane 0 and a page not yet seen on lane 1, so the refills go round the entries and
    // pass the one that lane 0 reads.
    task automatic full_tlb_phase();
      bit [63:0] area;
      int pages;
      begin_phase();
      pages = 64;
      area = region(pages + 1);
      note($sformatf("tlb full: %0d pairs of one resident page and a new page", pages));
      sequencer.invalidate_request = 1;
      cycles(4);
      for (int round = 0; round < 2; round++) begin
        index_list.delete();
        for (int i = 0; i < 2 * pages; i++)
          if (i % 2 == 0)
            index_list.push_back(64'(4096 * round * pages + 8 * i));
          else
            index_list.push_back(64'(4096 * (1 + i / 2) + 64 * (i % 64)));
        void'(push_indexed(indexed(0, round, 0, 2, 1, 8 + 2 * round, 16, area, 2 * pages)));
        wait_idle();
      end
      note($sformatf("tlb full: %0d walks so far", walker.walks));
    endtask

    // Kill a lone store in each cycle from its issue to its completion. An element can still
    // retire in the cycle after the kill, so once a killed store's write is seen, the drain output
    // must have stayed low from the second cycle after the kill.
    task automatic kill_retire_phase();
      bit [63:0] area;
      issue_record store;
      longint latency;
      int drained_kills;
      area = region(2);
      note("drain: a lone store killed in each cycle up to its completion");
      for (int warm = 0; warm < 2; warm++) begin
        wait_quiet();
        store = push(access(1, UNIT, 3, 0, 10, area + 64'd512, 8));
        preload_data(store);
        wait_idle();
      end
      latency = store.done_cycle - store.issue_cycle;
      drained_kills = 0;
      for (int offset = 1; offset < latency; offset++) begin
        longint writes;
        longint high_cycle;
        longint write_cycle;
        int waited;
        wait_quiet();
        waited = 0;
        while (!seen_drained && waited < drain_limit * patience) begin
          clock_rise();
          waited++;
        end
        store = push(access(1, UNIT, 3, 0, 10, area + 64'(512 + 64 * (offset % 8)), 8));
        store.reissue = 0;
        preload_data(store);
        while (store.state == WAITING)
          clock_rise();
        cycles(offset - 1);
        sequencer.paused = 1;
        sequencer.request_kill(store);
        while (sequencer.kill_target != null)
          clock_rise();

        // Watch the drain output from the second cycle after the kill, and the first write
        writes = cache.write_requests;
        high_cycle = -1;
        write_cycle = -1;
        waited = 0;
        while (!(seen_drained && cache.idle() && waited > 8) && waited < drain_limit * patience) begin
          clock_rise();
          waited++;
          if (seen_drained && high_cycle < 0 && cycle >= store.kill_cycle + 2)
            high_cycle = cycle;
          if (cache.write_requests != writes && write_cycle < 0)
            write_cycle = cycle;
        end
        if (store.kill_cycle < 0)
          fail($sformatf("the kill of %s was not sent", store.describe()));
        if (write_cycle >= 0) begin
          drained_kills++;
          if (high_cycle >= 0 && high_cycle <= write_cycle)
            fail($sformatf("seq_stores_drained high in cycle %0d, after the kill of %s in cycle %0d and before its write in cycle %0d",
                           high_cycle, store.describe(), store.kill_cycle, write_cycle));
        end
        settle_killed();
        sequencer.paused = 0;
      end
      note($sformatf("drain: %0d of %0d kills came after a retirement", drained_kills, latency - 1));
    endtask

    // Change PMP entry 15 while the core is in reset, with the old value left in the crossing's
    // hold registers, and check the first access after the reset against the new value. The
    // fabric clock runs at a quarter of its rate here, so that the last entry of the reload
    // arrives long after the first access could be checked.
    task automatic reload_phase();
      bit [63:0] page;
      issue_record item;
      real nominal;
      int waited;
      begin_phase();
      note("reset_core: the first access after a core reset, against a PMP entry changed during it");
      page = region(1);
      pmp_write(15, 8'h1B, 28'hFFFFFFF);
      pmp_write(2, 8'h00, 28'h0);
      pmp_write(15, 8'h1B, 28'hFFFFFFF);
      pmp_sync();
      void'(push(access(0, UNIT, 0, 0, 9, page + 64'd64, 64)));
      wait_idle();

      // Slow the fabric clock and reset the core
      nominal = hclk_period;
      hclk_period = 4.0 * nominal;
      fabric_cycles(2);
      walker.latency_min = 1;
      walker.latency_max = 1;
      #(clk_period * 0.3) core_reset_line = 1'b0;
      fabric_cycles(6);
      pmp_write(15, 8'h00, 28'h0);
      model.pmp = fabric_pmp.copy();
      item = push(access(0, UNIT, 0, 0, 9, page + 64'd128, 64));
      cycles(4);
      #(clk_period * 0.37) core_reset_line = 1'b1;
      waited = 0;
      while (core_in_reset && waited < 4000) begin
        clock_rise();
        waited++;
      end
      if (core_in_reset)
        fail("the unit does not take issue after a core reset");
      wait_idle();
      if (item.state != COMPLETED)
        fail($sformatf("%s did not complete after the core reset", item.describe()));

      // Restore the fabric clock and the standard layout
      hclk_period = nominal;
      fabric_cycles(2);
      walker.default_settings();
      pmp_standard();
    endtask
