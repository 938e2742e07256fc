// Vicosa-VMU bench agents

package vmu_agents_pkg;
  import vmu_model_pkg::*;

  // Bench context
  string   run_name = "";
  longint  cycle = 0;
  int      failures = 0;
  bit [63:0] random_state = 64'h9e3779b97f4a7c15;
  int      patience = 1;
  real     clk_period = 1.25;
  real     hclk_period = 2.5;

  // Cycles that a long directed case adds to the run's limit
  longint  cycle_extension = 0;

  // Clock edges for the runs
  longint  clk_rises = 0;
  longint  hclk_rises = 0;
  longint  hclk_falls = 0;

  // Reset lines and state
  bit      core_reset_line = 1'b0;
  bit      fabric_reset_line = 1'b0;
  bit      core_in_reset = 1'b1;
  longint  core_ready_cycle = 0;
  int      hclk_since_core_fall = 0;
  int      hclk_since_core_ready = 0;
  longint  first_issue_cycle = -1;
  longint  completions_at_reset = 0;
  longint  requests_at_reset = 0;

  // AHB master lines and samples
  bit        ahb_hsel = 1'b0;
  bit [11:0] ahb_haddr = '0;
  bit [1:0]  ahb_htrans = '0;
  bit        ahb_hwrite = 1'b0;
  bit [2:0]  ahb_hsize = 3'd2;
  bit [31:0] ahb_hwdata = '0;
  bit        seen_hreadyout = 1'b1;
  bit        seen_hresp = 1'b0;
  bit [31:0] seen_hrdata = '0;
  bit        seen_irq = 1'b0;
  bit        seen_active = 1'b0;

  // Store drain output as sampled, and its quiet-time limit
  bit      seen_drained = 1'b0;
  int      drain_limit = 1000;

  // Workload power window
  real     steady_start_ns = 0.0;
  real     steady_end_ns = 0.0;

  // Page check latency on micro-TLB hits, kept by a probe where one is bound
  bit      page_check_probed = 0;
  int      page_check_longest = 0;
  longint  page_check_hits = 0;
  longint  page_check_refill_waits = 0;
  int      page_check_longest_with_refill = 0;

  function automatic void fail(string text);
    failures++;
    $error("%s cycle %0d: %s", run_name, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("%s cycle %0d: %s", run_name, cycle, text);
  endfunction

  // Use an own generator, because gate-level runs reseed $urandom and a run must repeat
  function automatic void seed_random(int seed);
    random_state = mix64(64'(seed) ^ 64'h2545f4914f6cdd1d);
    if (random_state == 0)
      random_state = 64'h1;
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic bit [511:0] random_row();
    bit [511:0] row;
    for (int w = 0; w < 16; w++)
      row[32*w +: 32] = random32();
    return row;
  endfunction

  // Pick message words with if, because a conditional pads the shorter literal
  function automatic string access_word(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string kind_word(bit pair);
    if (pair)
      return "pair";
    return "line";
  endfunction

  function automatic bit [511:0] byte_mask(bit [63:0] enables);
    bit [511:0] mask;
    for (int b = 0; b < 64; b++)
      mask[8*b +: 8] = {8{enables[b]}};
    return mask;
  endfunction

  // Port events that a directed case inspects
  typedef struct {
    longint    cycle;
    bit        kind;
    bit        write;
    bit [39:0] address0;
    bit [39:0] address1;
    bit [63:0] enables;
  } request_event_t;

  typedef struct {
    longint   cycle;
    bit [4:0] number;
    bit       taken;
  } read_event_t;

  // Data cache port
  class cache_agent;
    vmu_model    model;
    memory_image mem;

    int  latency_min;
    int  latency_max;
    int  credit_delay_min;
    int  credit_delay_max;
    bit  hold_credits;
    bit  stray_inputs;
    int  count_bytes;

    int         credits;
    longint     response_due [$];
    bit [7:0]   response_tag [$];
    bit [511:0] response_data [$];
    bit [1:0]   response_error [$];
    longint     credit_due [$];
    longint     last_response_due;
    longint     last_credit_due;
    bit         forbidden [bit [33:0]];

    // Requests waiting to be performed, in order, ahead of their responses
    longint     perform_due [$];
    bit         held_kind [$];
    bit         held_write [$];
    bit [39:0]  held_address0 [$];
    bit [39:0]  held_address1 [$];
    bit [511:0] held_data [$];
    bit [63:0]  held_enables [$];
    int         performed;
    longint     last_perform_due;
    int         writes_waiting;

    // Requests logged while a directed case asks for them
    bit             keep_log = 0;
    request_event_t request_log [$];

    // Store outcomes that a pair on one word is traced back to
    outcome     store_sources [$];
    longint     same_word_pairs;
    longint     same_word_unmatched;

    // Physical pages a directed probe may reach, when limited
    bit         limit_pages;
    bit         allowed_pages [bit [27:0]];

    longint requests;
    longint line_requests;
    longint pair_requests;
    longint write_requests;
    longint elements;
    longint store_errors;
    bit [39:0] error_address [2];
    bit [1:0]  error_words;

    function new(vmu_model model_handle);
      model = model_handle;
      mem = new();
      default_settings();
      count_bytes = 1;
      requests = 0;
      line_requests = 0;
      pair_requests = 0;
      write_requests = 0;
      elements = 0;
      store_errors = 0;
      error_address[0] = '0;
      error_address[1] = '0;
      error_words = '0;
      same_word_pairs = 0;
      same_word_unmatched = 0;
      reset();
    endfunction

    // Pace and checks as after construction
    function void default_settings();
      latency_min = 4;
      latency_max = 4;
      credit_delay_min = 2;
      credit_delay_max = 2;
      hold_credits = 0;
      stray_inputs = 0;
      limit_pages = 0;
    endfunction

    function void reset();
      credits = 16;
      response_due.delete();
      response_tag.delete();
      response_data.delete();
      response_error.delete();
      credit_due.delete();
      last_response_due = 0;
      last_credit_due = 0;
      perform_due.delete();
      held_kind.delete();
      held_write.delete();
      held_address0.delete();
      held_address1.delete();
      held_data.delete();
      held_enables.delete();
      performed = 0;
      last_perform_due = 0;
      writes_waiting = 0;
    endfunction

    function int outstanding_credits();
      return 16 - credits;
    endfunction

    function bit idle();
      return response_due.size() == 0 && credits == 16;
    endfunction

    function void write_word(bit [39:0] address, bit [63:0] data, bit [7:0] enables);
      bit [511:0] line_data;
      bit [63:0] line_enables;
      line_data = '0;
      line_enables = '0;
      line_data[64*address[5:3] +: 64] = data;
      line_enables[8*address[5:3] +: 8] = enables;
      mem.write_line(address[39:6], line_data, line_enables);
    endfunction

    function void check_page(bit [39:0] address, bit write, string what);
      if (!model.page_reachable(address[39:12], write))
        fail($sformatf("%s %s to physical 0x%0h, a page that no access may reach",
                       access_word(write), what, address));
      if (write && forbidden.exists(address[39:6]))
        fail($sformatf("write %s to physical 0x%0h, a line that only a discarded or killed store targets",
                       what, address));
      if (limit_pages && !allowed_pages.exists(address[39:12]))
        fail($sformatf("%s %s to physical 0x%0h, outside the pages that the probe translates to",
                       access_word(write), what, address));
    endfunction

    // Trace both words of a pair on one word to two accesses of one store. The lower-numbered
    // access must be in the first word, so that the second write leaves the model's result.
    function void check_same_word(bit [39:0] address, bit [511:0] data, bit [63:0] enables);
      bit forward;
      bit reverse;
      bit [511:0] mask;
      forward = 0;
      reverse = 0;
      same_word_pairs++;
      for (int k = store_sources.size() - 1; k >= 0 && !forward; k--) begin
        int numbers [$];
        int first [$];
        int second [$];
        if (!store_sources[k].word_accesses.exists(address[39:3]))
          continue;
        numbers = store_sources[k].word_accesses[address[39:3]];
        first.delete();
        second.delete();
        foreach (numbers[n]) begin
          int number;
          bit [7:0] access_enables;
          bit [63:0] access_data;
          number = numbers[n];
          store_sources[k].access_word(number, access_enables, access_data);
          mask = byte_mask(64'(access_enables));
          if (access_enables == enables[7:0] && ((access_data ^ data[63:0]) & mask[63:0]) == 0)
            first.push_back(number);
          if (access_enables == enables[15:8] && ((access_data ^ data[127:64]) & mask[63:0]) == 0)
            second.push_back(number);
        end
        foreach (first[a])
          foreach (second[b])
            if (first[a] < second[b])
              forward = 1;
            else if (first[a] > second[b])
              reverse = 1;
      end
      if (!forward && reverse)
        fail($sformatf("word pair on 0x%0h carries a higher-numbered element in the first word (enables 0x%04h)",
                       address, enables[15:0]));
      else if (!forward)
        same_word_unmatched++;
    endfunction

    // Perform one held request
    function void perform(int position);
      bit [1:0] error;
      error = response_error[position];
      if (held_kind[position] == 1'b0) begin
        if (held_write[position]) begin
          if (!error[0])
            mem.write_line(held_address0[position][39:6], held_data[position], held_enables[position]);
        end else
          response_data[position] = mem.read_line(held_address0[position][39:6]);
      end else begin
        // Write the second word after the first
        if (held_write[position]) begin
          if (held_enables[position][7:0] != 0 && !error[0])
            write_word(held_address0[position], held_data[position][63:0], held_enables[position][7:0]);
          if (held_enables[position][15:8] != 0 && !error[1])
            write_word(held_address1[position], held_data[position][127:64], held_enables[position][15:8]);
        end else begin
          response_data[position][63:0] = mem.read_word(held_address0[position]);
          response_data[position][127:64] = mem.read_word(held_address1[position]);
        end
      end
    endfunction

    function void request(bit kind, bit write, bit [39:0] address0, bit [39:0] address1,
                          bit [511:0] data, bit [63:0] enables, bit [7:0] tag);
      bit [511:0] reply;
      bit [1:0] error;
      longint due;
      if (credits <= 0)
        fail($sformatf("cache request with no credit held (tag %0d, address 0x%0h)", tag, address0));
      credits--;
      requests++;
      if (write)
        write_requests++;
      reply = random_row();
      error = '0;
      if (kind == 1'b0) begin
        line_requests++;
        if (address0[5:0] != 0)
          fail($sformatf("line request address 0x%0h is not 64-byte aligned", address0));
        check_page(address0, write, "line");
        error[0] = model.error_lines.exists(address0[39:6]);
        elements += $countones(enables) / count_bytes;
      end else begin
        pair_requests++;
        if (address0[2:0] != 0 || address1[2:0] != 0)
          fail($sformatf("word pair addresses 0x%0h and 0x%0h are not 8-byte aligned", address0, address1));
        if (enables[63:16] != 0)
          fail($sformatf("word pair request with enables 0x%0h outside bytes 0 to 15", enables));
        if (enables[7:0] == 0 && enables[15:8] != 0)
          fail($sformatf("word pair request with the second word enabled and the first empty (0x%0h)", address1));
        if (enables[7:0] != 0) begin
          check_page(address0, write, "word 0");
          error[0] = model.error_lines.exists(address0[39:6]);
          elements++;
        end
        if (enables[15:8] != 0) begin
          check_page(address1, write, "word 1");
          error[1] = model.error_lines.exists(address1[39:6]);
          elements++;
        end
        if (write && enables[7:0] != 0 && enables[15:8] != 0 && address0[39:3] == address1[39:3])
          check_same_word(address0, data, enables);
      end
      if (write && error != 0) begin
        store_errors++;
        error_address[0] = address0;
        error_address[1] = address1;
        error_words = error;
      end
      due = cycle + random_range(latency_min, latency_max);
      last_response_due = (due > last_response_due + 1) ? due : last_response_due + 1;
      response_due.push_back(last_response_due);
      response_tag.push_back(tag);
      response_data.push_back(reply);
      response_error.push_back(error);

      // Perform in request order, by the response at the latest
      due = cycle + random_range(1, int'(last_response_due - cycle));
      if (due > last_response_due)
        due = last_response_due;
      last_perform_due = (due > last_perform_due) ? due : last_perform_due;
      perform_due.push_back(last_perform_due);
      held_kind.push_back(kind);
      held_write.push_back(write);
      held_address0.push_back(address0);
      held_address1.push_back(address1);
      held_data.push_back(data);
      held_enables.push_back(enables);
      if (write)
        writes_waiting++;
      due = cycle + random_range(credit_delay_min, credit_delay_max);
      last_credit_due = (due > last_credit_due + 1) ? due : last_credit_due + 1;
      credit_due.push_back(last_credit_due);
      if (keep_log)
        request_log.push_back('{cycle, kind, write, address0, address1, enables});
    endfunction

    // Take one request, then drive
    function void step(bit in_reset, bit request_valid, bit kind, bit write,
                       bit [39:0] address0, bit [39:0] address1, bit [511:0] data,
                       bit [63:0] enables, bit [7:0] tag,
                       output bit credit, output bit response_valid, output bit [7:0] response_tag_out,
                       output bit [511:0] response_data_out, output bit [1:0] response_error_out);
      bit [31:0] noise;
      credit = 0;
      response_valid = 0;
      noise = random32();
      response_tag_out = noise[7:0];
      response_data_out = {16{random32()}};
      response_error_out = noise[9:8];
      if (in_reset) begin
        if (stray_inputs) begin
          credit = chance(50);
          response_valid = chance(50);
        end
        return;
      end
      if (request_valid)
        request(kind, write, address0, address1, data, enables, tag);
      while (performed < perform_due.size() && perform_due[performed] <= cycle) begin
        perform(performed);
        performed++;
      end
      if (response_due.size() != 0 && response_due[0] <= cycle) begin
        void'(response_due.pop_front());
        void'(perform_due.pop_front());
        void'(held_kind.pop_front());
        void'(held_address0.pop_front());
        void'(held_address1.pop_front());
        void'(held_data.pop_front());
        void'(held_enables.pop_front());
        if (held_write.pop_front())
          writes_waiting--;
        performed--;
        response_valid = 1;
        response_tag_out = response_tag.pop_front();
        response_data_out = response_data.pop_front();
        response_error_out = response_error.pop_front();
      end
      if (!hold_credits && credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit = 1;
        credits++;
      end
    endfunction
  endclass

  // Page-table walker
  class walker_agent;
    vmu_model model;

    int latency_min;
    int latency_max;
    int ready_percent;
    int stray_percent;
    bit stray_inputs;

    bit        busy;
    bit [26:0] vpn;
    pte_t      snapshot;
    longint    due;
    longint    walks;
    int        walks_of [bit [26:0]];
    longint    accept_cycle;
    longint    last_walk_cycle;

    // Page change inside a walk
    int        change_offset;
    bit [26:0] change_vpn;
    pte_t      change_pte;
    longint    change_cycle;
    bit        change_done;

    function new(vmu_model model_handle);
      model = model_handle;
      default_settings();
      walks = 0;
      accept_cycle = 0;
      last_walk_cycle = 0;
      change_offset = -1;
      change_vpn = '0;
      change_pte = '0;
      change_cycle = -1;
      change_done = 0;
      reset();
    endfunction

    function void default_settings();
      latency_min = 6;
      latency_max = 12;
      ready_percent = 100;
      stray_percent = 0;
      stray_inputs = 0;
    endfunction

    function void reset();
      busy = 0;
      vpn = '0;
      snapshot = '0;
      due = 0;
      change_cycle = -1;
    endfunction

    function void arm_change(bit [26:0] page, pte_t pte, int offset);
      change_vpn = page;
      change_pte = pte;
      change_offset = offset;
      change_cycle = -1;
      change_done = 0;
    endfunction

    function void step(bit in_reset, bit request_valid, bit [26:0] request_vpn,
                       output bit ready, output bit response_valid, output bit [26:0] response_vpn,
                       output bit [27:0] response_ppn, output bit [2:0] response_perm,
                       output bit response_cacheable, output bit response_fault, output bit invalidate);
      bit [31:0] noise;
      ready = in_reset ? 1'b1 : chance(ready_percent);
      noise = random32();
      response_valid = 0;
      response_vpn = noise[26:0];
      response_ppn = {noise[3:0], noise[31:8]};
      response_perm = noise[30:28];
      response_cacheable = noise[27];
      response_fault = noise[31];
      invalidate = 0;
      if (in_reset) begin
        if (stray_inputs)
          response_valid = chance(30);
        return;
      end

      // Take a request
      if (request_valid && ready) begin
        if (busy)
          fail($sformatf("walk request for page 0x%0h while the walk of 0x%0h is outstanding",
                         request_vpn, vpn));
        busy = 1;
        vpn = request_vpn;
        snapshot = model.pages.exists(request_vpn) ? model.pages[request_vpn] : '0;
        due = cycle + random_range(latency_min, latency_max);
        walks++;
        if (walks_of.exists(request_vpn))
          walks_of[request_vpn]++;
        else
          walks_of[request_vpn] = 1;
        accept_cycle = cycle;
        last_walk_cycle = cycle;
        if (change_offset >= 0 && !change_done && request_vpn == change_vpn)
          change_cycle = cycle + change_offset;
      end

      // Change page and invalidate
      if (change_cycle >= 0 && cycle == change_cycle) begin
        model.map_page(change_vpn, change_pte);
        invalidate = 1;
        change_done = 1;
        change_cycle = -1;
      end

      // Answer
      if (busy && cycle >= due) begin
        busy = 0;
        response_valid = 1;
        response_vpn = vpn;
        response_ppn = snapshot.ppn;
        response_perm = snapshot.perm;
        response_cacheable = snapshot.cacheable;
        response_fault = !snapshot.valid;
      end else if (busy && chance(stray_percent)) begin
        bit [26:0] other;
        other = vpn ^ 27'(random_range(1, 7));
        response_valid = 1;
        response_vpn = other;
        response_ppn = model.pages.exists(other) ? model.pages[other].ppn ^ 28'h5a5 : noise[27:0];
        response_perm = 3'b011;
        response_cacheable = 1;
        response_fault = 0;
      end
    endfunction
  endclass

  // Vector register file ports
  class vrf_agent;
    bit [511:0] regs [32];

    int write_ready_percent;
    int read_ready_percent;
    int read_latency_min;
    int read_latency_max;
    bit stray_inputs;

    longint     read_due [$];
    bit [511:0] read_data [$];
    longint     last_read_due;
    int         outstanding;
    longint     reads;
    longint     writes;

    // Read offers logged while a directed case asks for them
    bit          keep_reads = 0;
    read_event_t read_log [$];

    // Row writes newly offered and taken, logged while log_rows is set. An offer held from the
    // cycle before, not yet taken, is not a new offer.
    bit         log_rows = 0;
    bit         write_held = 0;
    bit         row_offered = 0;
    longint     offer_cycles [$];
    int         offer_regs [$];
    longint     write_cycles [$];
    int         write_regs [$];

    function new();
      for (int r = 0; r < 32; r++)
        regs[r] = '0;
      default_settings();
      reads = 0;
      writes = 0;
      reset();
    endfunction

    function void default_settings();
      write_ready_percent = 100;
      read_ready_percent = 100;
      read_latency_min = 1;
      read_latency_max = 2;
      stray_inputs = 0;
    endfunction

    function void reset();
      read_due.delete();
      read_data.delete();
      last_read_due = 0;
      outstanding = 0;
      write_held = 0;
      row_offered = 0;
    endfunction

    function bit idle();
      return outstanding == 0;
    endfunction

    function void step(bit in_reset, bit write_valid, bit [4:0] write_reg, bit [511:0] write_data,
                       bit [63:0] write_enables, bit read_valid, bit [4:0] read_reg,
                       output bit write_ready, output bit read_ready,
                       output bit response_valid, output bit [511:0] response_data,
                       output bit wrote);
      write_ready = in_reset ? 1'b1 : chance(write_ready_percent);
      read_ready = in_reset ? 1'b1 : chance(read_ready_percent);
      response_valid = 0;
      response_data = {16{random32()}};
      wrote = 0;
      if (in_reset) begin
        if (stray_inputs)
          response_valid = chance(40);
        return;
      end

      // Log a read offer
      if (keep_reads && read_valid)
        read_log.push_back('{cycle, read_reg, read_ready});

      // Log new offers
      row_offered = write_valid && !write_held;
      write_held = write_valid && !write_ready;
      if (log_rows && row_offered) begin
        offer_cycles.push_back(cycle);
        offer_regs.push_back(int'(write_reg));
      end

      // Row write
      if (write_valid && write_ready) begin
        wrote = 1;
        writes++;
        if (log_rows) begin
          write_cycles.push_back(cycle);
          write_regs.push_back(int'(write_reg));
        end
        regs[write_reg] = (regs[write_reg] & ~byte_mask(write_enables)) | (write_data & byte_mask(write_enables));
      end

      // Row read request
      if (read_valid && read_ready) begin
        longint due;
        if (outstanding >= 4)
          fail($sformatf("register file read of v%0d with four reads already outstanding", read_reg));
        outstanding++;
        reads++;
        due = cycle + random_range(read_latency_min, read_latency_max);
        last_read_due = (due > last_read_due + 1) ? due : last_read_due + 1;
        read_due.push_back(last_read_due);
        read_data.push_back(regs[read_reg]);
      end

      // Read response
      if (read_due.size() != 0 && read_due[0] <= cycle) begin
        void'(read_due.pop_front());
        response_valid = 1;
        response_data = read_data.pop_front();
        outstanding--;
      end
    endfunction
  endclass

endpackage
