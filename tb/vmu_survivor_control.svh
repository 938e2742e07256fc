// Vicosa-VMU control cases

    // Tell whether +case names a control case, which then runs alone
    function automatic bit control_case_named();
      string name;
      if (!$value$plusargs("case=%s", name))
        return 0;
      return name inside {"kill_reused_id"};
    endfunction

    task automatic control_case_alone();
      string name;
      void'($value$plusargs("case=%s", name));
      case (name)
        "kill_reused_id": kill_reused_id();
        default: ;
      endcase
      finish_run();
    endtask

    // Kill the older of two one-line loads around their ends, so that the next issue reuses the
    // instruction ids of a pair whose ends the unit may already have shown internally. Then kill
    // the younger of the reissued pair once its line is requested, while the older one still waits
    // for its own line. The older one and a load issued after the kill must complete in order with
    // their data, and the killed load must never complete.
    task automatic kill_reused_id();
      bit [63:0] area;
      longint latency;
      issue_record older;
      issue_record younger;
      issue_record after;
      longint requests;
      int waited;
      int discarded;
      kill_case_open("kill_reused_id", "kills around two ends, then a kill of a reissued load behind a waiting one");
      area = region(2);
      warm_pages(area, 2);

      // Time the pair with a fixed cache latency
      cache.latency_min = 6;
      cache.latency_max = 6;
      cache.credit_delay_min = 2;
      cache.credit_delay_max = 2;
      for (int warm = 0; warm < 2; warm++) begin
        wait_quiet();
        older = push(access(0, UNIT, 3, 0, 8, area + 64'd128, 8));
        younger = push(access(0, UNIT, 3, 0, 9, area + 64'd4096, 8));
        wait_idle();
      end
      latency = younger.done_cycle - older.issue_cycle;
      discarded = 0;

      for (int offset = int'(latency) - 8; offset <= int'(latency) + 1; offset++) begin
        // Kill the older load of a pair around the two ends
        wait_quiet();
        cache.latency_min = 6;
        cache.latency_max = 6;
        older = push(access(0, UNIT, 3, 0, 8, area + 64'(128 + 64 * (offset % 4)), 8));
        older.reissue = 0;
        younger = push(access(0, UNIT, 3, 0, 9, area + 64'(4096 + 64 * (offset % 4)), 8));
        younger.reissue = 0;
        kill_wait_state(older, WAITING, 200);
        cycles(offset > 1 ? offset - 1 : 0);
        sequencer.paused = 1;
        if (older.state == IN_FLIGHT)
          sequencer.request_kill(older);
        after_kill();
        if (older.state == KILLED)
          discarded++;
        settle_killed();

        // Issue the pair again with slow lines and kill the younger one once its line is asked for
        cache.latency_min = 40;
        cache.latency_max = 40;
        requests = cache.requests;
        older = push(access(0, UNIT, 3, 0, 8, area + 64'(256 + 64 * (offset % 4)), 8));
        younger = push(access(0, UNIT, 3, 0, 9, area + 64'(4096 + 512 + 64 * (offset % 4)), 8));
        younger.reissue = 0;
        sequencer.paused = 0;
        waited = 0;
        while (cache.requests < requests + 2 && waited < 200) begin
          clock_rise();
          waited++;
        end
        sequencer.paused = 1;
        if (younger.state != IN_FLIGHT || older.state != IN_FLIGHT)
          fail($sformatf("kill at offset %0d: %s and %s not both in flight once their lines were asked for",
                         offset, older.describe(), younger.describe()));
        else
          sequencer.request_kill(younger);
        after_kill();
        settle_killed();
        if (older.state != COMPLETED)
          fail($sformatf("kill at offset %0d: %s older than the killed load did not complete", offset, older.describe()));

        // Issue a load after the kill and see it complete with its own data
        cache.latency_min = 6;
        cache.latency_max = 6;
        after = push(access(0, UNIT, 3, 0, 10, area + 64'(1024 + 64 * (offset % 4)), 8));
        sequencer.paused = 0;
        waited = 0;
        while (after.state != COMPLETED && waited < 400 * patience) begin
          clock_rise();
          waited++;
        end
        if (after.state != COMPLETED)
          fail($sformatf("kill at offset %0d: %s issued after the kill did not complete within 400 cycles",
                         offset, after.describe()));
        kill_wait_done(400);
      end
      note($sformatf("%0d of 10 first kills discarded the older load", discarded));
      if (discarded == 0)
        fail("no first kill discarded the older load");
      cache.default_settings();
      kill_case_close();
    endtask
