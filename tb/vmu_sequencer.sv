// Vicosa-VMU sequencer agent and scoreboard

package vmu_sequencer_pkg;
  import vmu_model_pkg::*;
  import vmu_agents_pkg::*;

  typedef enum int {WAITING, IN_FLIGHT, COMPLETED, DISCARDED, KILLED} instance_state_t;

  // One issue of one instruction
  class issue_record;
    instruction_t          instruction;
    int              number;
    instance_state_t state;
    bit              reissue;
    bit              window;
    bit              keep_out;
    longint          issue_cycle;
    longint          done_cycle;
    longint          kill_cycle;
    bit              done_trap;
    bit [4:0]        done_cause;
    string           expected_by;
    int              expected_cause;
    string           expected_reason;
    bit [511:0]      write_data [32];
    bit [63:0]       write_be [32];
    bit              write_seen [32];
    issue_record         prior;
    int              preload_reg [$];
    bit [511:0]      preload_value [$];
    outcome          issue_result;
    int              overwrite_reg;
    bit [511:0]      overwrite_value;
    int              index_reads [32];
    int              index_allowed [32];
    bit              index_shared [32];

    function new(instruction_t value, int id);
      instruction = value;
      number = id;
      state = WAITING;
      reissue = 1;
      window = 0;
      keep_out = 0;
      issue_cycle = 0;
      done_cycle = -1;
      kill_cycle = -1;
      done_trap = 0;
      done_cause = '0;
      expected_by = "";
      expected_cause = -1;
      expected_reason = "";
      prior = null;
      issue_result = null;
      overwrite_reg = -1;
      overwrite_value = '0;
      for (int r = 0; r < 32; r++) begin
        index_reads[r] = 0;
        index_allowed[r] = 1;
        index_shared[r] = 0;
      end
      clear_writes();
    endfunction

    function void clear_writes();
      for (int r = 0; r < 32; r++) begin
        write_data[r] = '0;
        write_be[r] = '0;
        write_seen[r] = 0;
      end
    endfunction

    function string describe();
      return $sformatf("#%0d %s", number, mnemonic(instruction));
    endfunction

    // Clone for reissue
    function issue_record clone(int id);
      issue_record again;
      again = new(instruction, id);
      again.reissue = reissue;
      again.keep_out = keep_out;
      foreach (preload_reg[k]) begin
        again.preload_reg.push_back(preload_reg[k]);
        again.preload_value.push_back(preload_value[k]);
      end
      return again;
    endfunction

    function bit [31:0] preload_set();
      bit [31:0] set;
      set = '0;
      foreach (preload_reg[k])
        set[preload_reg[k]] = 1'b1;
      return set;
    endfunction

    function void preload(int number, bit [511:0] value);
      preload_reg.push_back(number);
      preload_value.push_back(value);
    endfunction

    // Allow every index row read so far to be read once more
    function void reopen_index_rows();
      for (int r = 0; r < 32; r++)
        if (index_reads[r] != 0)
          index_allowed[r] = index_reads[r] + 1;
    endfunction
  endclass

  class sequencer_agent;
    vmu_model   model;
    cache_agent cache;
    vrf_agent   vrf;

    issue_record    pending [$];
    issue_record    inflight [$];
    issue_record    killed [$];
    issue_record    owner [32];
    int         readers [32];
    bit [31:0]  tags_busy;
    issue_record    offer;
    int         next_number;

    int         gap_percent;
    bit         paused;
    bit         window_open;
    bit         window_closing;
    issue_record    kill_target;
    bit         invalidate_request;
    bit         stray_inputs;
    bit         offer_with_kill;

    // Kill sent in the cycle in which a row write is first offered
    issue_record    kill_on_row = null;

    // Kill sent a set number of cycles after the first of the chosen port events: a row write
    // newly offered, or a cache write request
    issue_record    kill_after_event = null;
    bit             kill_on_offer = 0;
    bit             kill_on_write = 0;
    int             kill_delay = 0;
    longint         kill_write_mark = 0;
    longint         kill_event_cycle = -1;

    // Last cycle in which the unit could take issue
    longint     ready_cycle = -1;

    // Completions as shown, logged while log_done is set
    bit         log_done = 0;
    longint     done_cycles [$];
    int         done_tags [$];

    longint     issued;
    longint     completions;
    longint     traps;
    longint     trims;
    longint     discards;
    longint     kills;
    longint     kill_cycle_issues;
    longint     hazard_cycles;
    bit         blocked;
    longint     elements;
    longint     last_progress;
    longint     last_done_cycle;

    // Instructions ended or discarded by a trap or trim, whose reads may still be sent until the
    // unit takes issue again
    issue_record    flushing [$];

    // Bytes of completed stores not yet seen in memory
    bit [7:0]   unperformed [bit [39:0]];
    longint     drained_checks;

    // Index row reads, counted where only index groups hold the register
    longint     index_reads;
    longint     index_reads_shared;
    longint     index_rows_checked;

    function new(vmu_model model_handle, cache_agent cache_handle);
      model = model_handle;
      cache = cache_handle;
      next_number = 0;
      gap_percent = 0;
      paused = 0;
      window_open = 0;
      window_closing = 0;
      kill_target = null;
      invalidate_request = 0;
      stray_inputs = 0;
      offer_with_kill = 0;
      vrf = null;
      issued = 0;
      completions = 0;
      traps = 0;
      trims = 0;
      discards = 0;
      kills = 0;
      kill_cycle_issues = 0;
      hazard_cycles = 0;
      blocked = 0;
      elements = 0;
      last_progress = 0;
      last_done_cycle = 0;
      drained_checks = 0;
      index_reads = 0;
      index_reads_shared = 0;
      index_rows_checked = 0;
      offer = null;
      reset();
    endfunction

    // Withdraw the offer
    function void retract_offer();
      if (offer != null) begin
        tags_busy[offer.instruction.tag] = 0;
        offer.state = WAITING;
        pending.push_front(offer);
        offer = null;
      end
    endfunction

    // Forget everything in flight
    function void reset();
      retract_offer();
      inflight.delete();
      killed.delete();
      for (int r = 0; r < 32; r++) begin
        owner[r] = null;
        readers[r] = 0;
      end
      tags_busy = '0;
      kill_target = null;
      kill_on_row = null;
      kill_after_event = null;
      invalidate_request = 0;
      unperformed.delete();
      flushing.delete();
    endfunction

    // Find an instruction that may still read a register
    function bit register_read_open(int number);
      bit [31:0] read;
      if (readers[number] != 0)
        return 1'b1;
      foreach (flushing[k]) begin
        read = read_registers(flushing[k].instruction);
        if (read[number])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Find the row of an instruction's index group that a register holds, or -1
    function int index_row_of(issue_record item, int number);
      int row;
      if (!item.instruction.mode[1] || item.instruction.vl == 0)
        return -1;
      row = (number - int'(item.instruction.vs2) + 32) % 32;
      return row < index_rows(item.instruction) ? row : -1;
    endfunction

    // Count a register read against the index rows of the instructions that may still read it.
    // The oldest instruction with a row read fewer times than allowed takes it. Where a store's
    // data group or a mask holds the register too, the read is only marked as seen.
    function void index_read(int number);
      issue_record candidates [$];
      int rows [$];
      bit other;
      bit [31:0] data;
      issue_record item;
      issue_record owners [$];
      int row;
      owners = {flushing, inflight, killed};
      other = 0;
      foreach (owners[k]) begin
        item = owners[k];
        row = index_row_of(item, number);
        if (row >= 0) begin
          candidates.push_back(item);
          rows.push_back(row);
        end
        data = item.instruction.store ? data_registers(item.instruction) : '0;
        if (data[number] || (item.instruction.masked && number == 0))
          other = 1;
      end
      if (candidates.size() == 0)
        return;

      // Mark a shared register
      if (other) begin
        foreach (candidates[k])
          candidates[k].index_shared[rows[k]] = 1;
        index_reads_shared++;
        return;
      end

      // Charge the oldest row with a read left
      foreach (candidates[k])
        if (candidates[k].index_reads[rows[k]] < candidates[k].index_allowed[rows[k]]) begin
          candidates[k].index_reads[rows[k]]++;
          index_reads++;
          return;
        end
      fail($sformatf("index row read of v%0d, row %0d of %s, which has read that row %0d times already",
                     number, rows[0], candidates[0].describe(), candidates[0].index_reads[rows[0]]));
    endfunction

    // Rows of the index group that hold an active element
    function bit [31:0] index_rows_needed(instruction_t instruction);
      bit [31:0] needed;
      int width;
      needed = '0;
      if (!instruction.mode[1])
        return needed;
      width = 1 << instruction.ieew;
      for (int i = int'(instruction.vstart); i < int'(instruction.vl); i++)
        if (!instruction.masked || model.vrf[0][i])
          needed[(i * width) / 64] = 1'b1;
      return needed;
    endfunction

    // Check that an indexed instruction read every row it needs
    function void check_index_reads(issue_record item);
      bit [31:0] needed;
      needed = index_rows_needed(item.instruction);
      for (int r = 0; r < 32; r++)
        if (needed[r]) begin
          index_rows_checked++;
          if (item.index_reads[r] == 0 && !item.index_shared[r])
            fail($sformatf("%s completed without reading row %0d of its index group (v%0d)",
                           item.describe(), r, (int'(item.instruction.vs2) + r) % 32));
        end
    endfunction

    function issue_record add(instruction_t instruction);
      issue_record item;
      item = new(instruction, next_number++);
      pending.push_back(item);
      return item;
    endfunction

    function bit idle();
      return pending.size() == 0 && inflight.size() == 0 && killed.size() == 0 && offer == null;
    endfunction

    function int in_flight();
      return inflight.size();
    endfunction

    // Check register hazards
    function bit clear_to_issue(issue_record item);
      instruction_t instruction;
      bit [31:0] written;
      bit [31:0] read;
      written = '0;
      read = '0;
      foreach (inflight[k]) begin
        written |= write_registers(inflight[k].instruction);
        read |= read_registers(inflight[k].instruction);
      end
      foreach (killed[k]) begin
        written |= write_registers(killed[k].instruction);
        read |= read_registers(killed[k].instruction);
      end
      instruction = item.instruction;
      return ((write_registers(instruction) | item.preload_set()) & (written | read)) == 0 &&
             (read_registers(instruction) & written) == 0;
    endfunction

    function bit registers_free(bit [31:0] set);
      bit [31:0] used;
      used = '0;
      foreach (inflight[k])
        used |= write_registers(inflight[k].instruction) | read_registers(inflight[k].instruction);
      foreach (killed[k])
        used |= write_registers(killed[k].instruction) | read_registers(killed[k].instruction);
      if (offer != null)
        used |= write_registers(offer.instruction) | read_registers(offer.instruction);
      return (used & set) == 0;
    endfunction

    function int free_tag();
      int start;
      if (tags_busy == '1)
        return -1;
      start = random_range(0, 31);
      for (int k = 0; k < 32; k++)
        if (!tags_busy[(start + k) % 32])
          return (start + k) % 32;
      return -1;
    endfunction

    // Keep a store's expected accesses from issue on
    function void record_issue(issue_record item);
      if (!item.instruction.store)
        return;
      item.issue_result = model.execute(item.instruction);
      cache.store_sources.push_back(item.issue_result);
      if (cache.store_sources.size() > 64)
        void'(cache.store_sources.pop_front());
    endfunction

    // Find a store not yet completed that may write a line
    function bit store_open_on(bit [33:0] line);
      foreach (inflight[k])
        if (inflight[k].issue_result != null && inflight[k].issue_result.touches_line(line))
          return 1'b1;
      foreach (killed[k])
        if (killed[k].issue_result != null && killed[k].issue_result.touches_line(line))
          return 1'b1;
      return 1'b0;
    endfunction

    // Check completed stores against memory while the unit reports them drained
    function void check_drained();
      bit [39:0] settled [$];
      int missing;
      missing = 0;
      drained_checks++;
      foreach (unperformed[address]) begin
        if (cache.mem.read_byte(address) == unperformed[address])
          settled.push_back(address);
        else if (!store_open_on(address[39:6])) begin
          missing++;
          if (missing <= 4)
            fail($sformatf("stores reported drained, but byte 0x%0h of a completed store holds 0x%02h, not 0x%02h",
                           address, cache.mem.read_byte(address), unperformed[address]));
          settled.push_back(address);
        end
      end
      foreach (settled[k])
        unperformed.delete(settled[k]);
      retire_window();
    endfunction

    function void take(issue_record item);
      bit [31:0] written;
      bit [31:0] read;
      written = write_registers(item.instruction);
      read = read_registers(item.instruction);
      for (int r = 0; r < 32; r++) begin
        if (written[r])
          owner[r] = item;
        if (read[r])
          readers[r]++;
      end
    endfunction

    function void release_registers(issue_record item);
      bit [31:0] written;
      bit [31:0] read;
      written = write_registers(item.instruction);
      read = read_registers(item.instruction);
      for (int r = 0; r < 32; r++) begin
        if (written[r] && owner[r] == item)
          owner[r] = null;
        if (read[r] && readers[r] > 0)
          readers[r]--;
      end
      tags_busy[item.instruction.tag] = 0;
    endfunction

    function void open_window();
      window_open = 1;
      window_closing = 0;
      foreach (inflight[k])
        inflight[k].window = 1;
      if (offer != null)
        offer.window = 1;
    endfunction

    function void close_window();
      window_open = 0;
      window_closing = 1;
      retire_window();
    endfunction

    // A completed store may still wait in the store buffer, so the old entries stay valid until its
    // bytes are seen in memory
    function void retire_window();
      if (!window_closing)
        return;
      if (unperformed.size() != 0)
        return;
      foreach (inflight[k])
        if (inflight[k].window)
          return;
      foreach (killed[k])
        if (killed[k].window)
          return;
      model.pmp_window.delete();
      window_closing = 0;
    endfunction

    // Log a row write
    function void register_write(bit [4:0] number, bit [511:0] data, bit [63:0] enables);
      issue_record item;
      item = owner[number];
      if (item == null) begin
        fail($sformatf("register file write to v%0d (enables 0x%0h) while no load in flight targets it",
                       number, enables));
        return;
      end
      if (item.write_seen[number]) begin
        fail($sformatf("row v%0d of %s written twice (enables 0x%0h, then 0x%0h)",
                       number, item.describe(), item.write_be[number], enables));
        return;
      end
      item.write_seen[number] = 1;
      item.write_be[number] = enables;
      item.write_data[number] = data;
    endfunction

    function string first_byte_difference(bit [511:0] expected, bit [511:0] seen, bit [63:0] enables);
      for (int b = 0; b < 64; b++)
        if (enables[b] && expected[8*b +: 8] != seen[8*b +: 8])
          return $sformatf("byte %0d expected 0x%02h seen 0x%02h", b, expected[8*b +: 8], seen[8*b +: 8]);
      return "no byte differs";
    endfunction

    function void check_rows(issue_record item, outcome result);
      for (int r = 0; r < 32; r++) begin
        bit [63:0] expected_be;
        expected_be = result.row_be[r];
        if (item.write_seen[r]) begin
          if (item.write_be[r] != expected_be)
            fail($sformatf("row v%0d of %s: enables expected 0x%016h seen 0x%016h",
                           r, item.describe(), expected_be, item.write_be[r]));
          else if (((item.write_data[r] ^ result.row_data[r]) & byte_mask(expected_be)) != 0)
            fail($sformatf("row v%0d of %s: %s", r, item.describe(),
                           first_byte_difference(result.row_data[r], item.write_data[r], expected_be)));
        end else if (expected_be != 0)
          fail($sformatf("row v%0d of %s not written before completion (enables 0x%016h expected)",
                         r, item.describe(), expected_be));
        if (item.prior != null && item.prior.write_seen[r]) begin
          if ((item.prior.write_be[r] & ~expected_be) != 0)
            fail($sformatf("row v%0d of killed %s: enables 0x%016h outside the elements 0x%016h",
                           r, item.prior.describe(), item.prior.write_be[r], expected_be));
          else if (((item.prior.write_data[r] ^ result.row_data[r]) & byte_mask(item.prior.write_be[r])) != 0)
            fail($sformatf("row v%0d of killed %s: %s", r, item.prior.describe(),
                           first_byte_difference(result.row_data[r], item.prior.write_data[r],
                                                 item.prior.write_be[r])));
        end
      end
    endfunction

    // Forbid a discarded store's lines
    function void keep_out_lines(issue_record item);
      outcome result;
      instruction_t whole;
      whole = item.instruction;
      result = model.execute(whole);
      foreach (result.store_address[k])
        cache.forbidden[result.store_address[k][39:6]] = 1'b1;
    endfunction

    function void complete(bit [4:0] tag, bit trap, bit [4:0] cause, bit [9:0] vstart,
                           bit [63:0] tval, bit trim, bit [9:0] vl);
      issue_record head;
      issue_record requeue [$];
      pmp_config saved_window [$];
      outcome result;
      if (inflight.size() == 0 || inflight[0].instruction.tag != tag) begin
        foreach (killed[k])
          if (killed[k].instruction.tag == tag) begin
            fail($sformatf("completion of tag %0d, killed %s", tag, killed[k].describe()));
            return;
          end
        foreach (inflight[k])
          if (inflight[k].instruction.tag == tag) begin
            fail($sformatf("completion of tag %0d (%s) before the older %s",
                           tag, inflight[k].describe(), inflight[0].describe()));
            return;
          end
        fail($sformatf("completion of tag %0d, which no instruction in flight holds", tag));
        return;
      end
      head = inflight.pop_front();

      // Hold the outcome that a directed case names, with no trap for cause 0
      if (head.expected_by != "" &&
          (trap != (head.expected_cause > 0) || (trap && int'(cause) != head.expected_cause)))
        fail($sformatf("%s: %s completed with trap %0d cause %0d %s", head.expected_by, head.describe(),
                       trap, cause, head.expected_reason));

      // Compute the expected result
      model.deny_segment = -1;
      if (head.window && trap && (cause == LOAD_ACCESS || cause == STORE_ACCESS)) begin
        model.deny_segment = int'(vstart);
        model.deny_address = tval;
        model.deny_any_field = 0;
      end else if (head.window && trim) begin
        model.deny_segment = int'(vl);
        model.deny_any_field = 1;
      end
      saved_window = model.pmp_window;
      if (!head.window)
        model.pmp_window.delete();
      result = model.execute(head.instruction);
      model.pmp_window = saved_window;
      model.deny_segment = -1;

      // Completion fields
      if (trap != result.trap || trim != result.trim)
        fail($sformatf("completion of %s: trap %0d trim %0d expected, trap %0d trim %0d seen (expected cause %0d vstart %0d vl %0d)",
                       head.describe(), result.trap, result.trim, trap, trim,
                       result.cause, result.vstart, result.vl));
      else if (cause != result.cause || int'(vstart) != result.vstart || tval != result.tval ||
               int'(vl) != result.vl)
        fail($sformatf("completion of %s: cause %0d vstart %0d tval 0x%0h vl %0d expected, cause %0d vstart %0d tval 0x%0h vl %0d seen",
                       head.describe(), result.cause, result.vstart, result.tval, result.vl,
                       cause, vstart, tval, vl));

      check_rows(head, result);
      if (!trap && !trim)
        check_index_reads(head);
      model.commit(head.instruction, result);
      foreach (result.store_address[k])
        if (!model.error_lines.exists(result.store_address[k][39:6]))
          unperformed[result.store_address[k]] = result.store_value[k];

      // Change a source register as a younger instruction may
      if (head.overwrite_reg >= 0) begin
        vrf.regs[head.overwrite_reg] = head.overwrite_value;
        model.vrf[head.overwrite_reg] = head.overwrite_value;
      end
      release_registers(head);
      head.state = COMPLETED;
      head.done_cycle = cycle;
      head.done_trap = trap;
      head.done_cause = cause;
      completions++;
      elements += result.performed;
      last_progress = cycle;
      last_done_cycle = cycle;
      if (trap)
        traps++;
      if (trim)
        trims++;

      // Discard younger instructions
      if (trap || trim) begin
        retract_offer();
        flushing.push_back(head);
        while (inflight.size() != 0) begin
          issue_record younger;
          younger = inflight.pop_front();
          younger.state = DISCARDED;
          release_registers(younger);
          flushing.push_back(younger);
          discards++;
          if (younger.keep_out && younger.instruction.store)
            keep_out_lines(younger);
          if (younger.reissue)
            requeue.push_back(younger);
        end
        for (int k = requeue.size() - 1; k >= 0; k--) begin
          issue_record again;
          again = requeue[k].clone(next_number++);
          pending.push_front(again);
        end
      end
      retire_window();
    endfunction

    function void request_kill(issue_record target);
      kill_target = target;
    endfunction

    function void request_kill_after(issue_record target, bit on_offer, bit on_write, int delay);
      kill_after_event = target;
      kill_on_offer = on_offer;
      kill_on_write = on_write;
      kill_delay = delay;
      kill_write_mark = cache.write_requests;
      kill_event_cycle = -1;
    endfunction

    // Drop killed instructions
    function void drop_killed();
      foreach (killed[k])
        release_registers(killed[k]);
      killed.delete();
      retire_window();
    endfunction

    // Requeue killed instructions
    function void requeue_killed();
      for (int k = killed.size() - 1; k >= 0; k--) begin
        issue_record again;
        release_registers(killed[k]);
        if (killed[k].reissue) begin
          again = killed[k].clone(next_number++);
          again.prior = killed[k];
          pending.push_front(again);
        end
      end
      killed.delete();
      retire_window();
    endfunction

    // Choose the next offer
    function void choose_offer();
      int tag;
      blocked = 0;
      if (pending.size() == 0 || chance(gap_percent))
        return;
      if (!clear_to_issue(pending[0])) begin
        blocked = 1;
        return;
      end
      tag = free_tag();
      if (tag < 0)
        return;
      offer = pending.pop_front();
      offer.instruction.tag = 5'(tag);
      tags_busy[tag] = 1;
      foreach (offer.preload_reg[k]) begin
        vrf.regs[offer.preload_reg[k]] = offer.preload_value[k];
        model.vrf[offer.preload_reg[k]] = offer.preload_value[k];
      end
    endfunction

    // Completion seen this cycle
    function void take_completion(bit in_reset, bit done_valid, bit [4:0] done_tag, bit done_trap,
                                  bit [4:0] done_cause, bit [9:0] done_vstart, bit [63:0] done_tval,
                                  bit done_trim, bit [9:0] done_vl);
      if (!in_reset && done_valid && log_done) begin
        done_cycles.push_back(cycle);
        done_tags.push_back(int'(done_tag));
      end
      if (!in_reset && done_valid)
        complete(done_tag, done_trap, done_cause, done_vstart, done_tval, done_trim, done_vl);
    endfunction

    // Drive kill or issue
    function void drive(bit in_reset, bit issue_ready, output bit issue_valid, output instruction_t payload,
                        output bit kill_valid, output bit [4:0] kill_tag, output bit invalidate);
      bit [31:0] noise;
      bit [191:0] junk;
      issue_valid = 0;
      payload = '0;
      kill_valid = 0;
      kill_tag = '0;
      invalidate = 0;
      if (!in_reset && issue_ready)
        flushing.delete();
      if (!in_reset && issue_ready)
        ready_cycle = cycle;
      if (in_reset) begin
        if (stray_inputs) begin
          noise = random32();
          junk = {random64(), random64(), random64()};
          issue_valid = 1;
          payload = pending.size() != 0 ? pending[0].instruction : junk[$bits(instruction_t)-1:0];
          kill_valid = noise[2:0] == 0;
          kill_tag = noise[7:3];
          invalidate = noise[10:8] == 0;
        end
        return;
      end

      if (invalidate_request) begin
        invalidate = 1;
        invalidate_request = 0;
      end

      // Kill as a row is first offered
      if (kill_on_row != null)
        if (vrf.row_offered) begin
          kill_target = kill_on_row;
          kill_on_row = null;
        end

      // Kill once the delay after the first chosen event has passed
      if (kill_after_event != null) begin
        if (kill_event_cycle < 0 && ((kill_on_offer && vrf.row_offered) ||
                                     (kill_on_write && cache.write_requests != kill_write_mark)))
          kill_event_cycle = cycle;
        if (kill_event_cycle >= 0 && cycle >= kill_event_cycle + longint'(kill_delay)) begin
          kill_target = kill_after_event;
          kill_after_event = null;
        end
      end

      // Send a pending kill
      if (kill_target != null) begin
        int position;
        bit completing;
        position = -1;
        foreach (inflight[k])
          if (inflight[k] == kill_target)
            position = k;
        completing = kill_target.state == COMPLETED && kill_target.done_cycle == cycle;
        if (position < 0 && !completing) begin
          note($sformatf("kill of %s dropped: it is no longer in flight", kill_target.describe()));
          kill_target = null;
        end else begin
          // Keep a completion shown now
          if (completing)
            position = 0;
          kill_valid = 1;
          kill_tag = kill_target.instruction.tag;
          kill_target.kill_cycle = cycle;
          kills++;
          while (inflight.size() > position) begin
            issue_record item;
            item = inflight[position];
            inflight.delete(position);
            item.state = KILLED;
            killed.push_back(item);
          end
          kill_target = null;

          // A flush drops the index rows that the unit holds
          foreach (inflight[k])
            inflight[k].reopen_index_rows();

          // Kill a same-cycle issue
          if (offer_with_kill && !paused) begin
            if (offer == null)
              choose_offer();
            if (offer != null) begin
              issue_valid = 1;
              payload = offer.instruction;
              if (issue_ready) begin
                offer.state = KILLED;
                offer.issue_cycle = cycle;
                record_issue(offer);
                take(offer);
                killed.push_back(offer);
                issued++;
                kill_cycle_issues++;
                offer = null;
              end
            end
          end else
            retract_offer();

          // Pause until settled
          paused = 1;
          return;
        end
      end

      // Hold issue while paused
      if (paused) begin
        retract_offer();
        return;
      end

      // Choose the offer in a function of its own. Verilator 5.046 dropped the null test on
      // the offer from a combined condition here, and offered a new instruction every cycle.
      if (offer == null) begin
        choose_offer();
        if (offer == null && blocked && issue_ready)
          hazard_cycles++;
      end
      if (offer == null)
        return;

      // Offer and count the transfer
      issue_valid = 1;
      payload = offer.instruction;
      if (issue_ready) begin
        offer.state = IN_FLIGHT;
        offer.issue_cycle = cycle;
        if (window_open)
          offer.window = 1;
        record_issue(offer);
        take(offer);
        inflight.push_back(offer);
        issued++;
        last_progress = cycle;
        if (inflight.size() > 24)
          fail($sformatf("%s accepted with 24 instructions already in flight", offer.describe()));
        offer = null;
      end
    endfunction
  endclass

endpackage
