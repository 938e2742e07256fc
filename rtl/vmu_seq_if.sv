// Sequencer interface and instruction table

module vmu_seq_if (
  input  logic             clk,
  input  logic             rst_n,

  // sequencer issue
  input  logic             seq_issue_valid,
  output logic             seq_issue_ready,
  input  logic [4:0]       seq_issue_tag,
  input  logic             seq_issue_store,
  input  logic [1:0]       seq_issue_mode,
  input  logic             seq_issue_ff,
  input  logic             seq_issue_masked,
  input  logic [1:0]       seq_issue_eew,
  input  logic [1:0]       seq_issue_ieew,
  input  logic [2:0]       seq_issue_nf,
  input  logic [1:0]       seq_issue_emul,
  input  logic [4:0]       seq_issue_vd,
  input  logic [4:0]       seq_issue_vs2,
  input  logic [63:0]      seq_issue_base,
  input  logic [63:0]      seq_issue_stride,
  input  logic [9:0]       seq_issue_vl,
  input  logic [9:0]       seq_issue_vstart,
  input  logic             seq_issue_user,

  // sequencer completion
  output logic             seq_done_valid,
  output logic [4:0]       seq_done_tag,
  output logic             seq_done_trap,
  output logic [4:0]       seq_done_cause,
  output logic [9:0]       seq_done_vstart,
  output logic [63:0]      seq_done_tval,
  output logic             seq_done_trim,
  output logic [9:0]       seq_done_vl,

  // sequencer kill
  input  logic             seq_kill_valid,
  input  logic [4:0]       seq_kill_tag,

  // issue queue head to the address generator
  output logic             queue_valid,
  input  logic             queue_pop,
  output logic [4:0]       queue_iid,
  output logic             queue_store,
  output logic [1:0]       queue_mode,
  output logic             queue_masked,
  output logic [1:0]       queue_eew,
  output logic [1:0]       queue_ieew,
  output logic [2:0]       queue_nf,
  output logic [1:0]       queue_emul,
  output logic [4:0]       queue_vd,
  output logic [4:0]       queue_vs2,
  output logic [63:0]      queue_base,
  output logic [63:0]      queue_stride,
  output logic [9:0]       queue_vl,
  output logic [9:0]       queue_vstart,
  output logic             queue_user,

  // faults found by the page check
  input  logic             early_fault_valid,
  input  logic [4:0]       early_fault_iid,
  input  logic [9:0]       early_fault_elem,
  input  logic [2:0]       early_fault_field,
  input  logic [4:0]       early_fault_cause,
  input  logic [63:0]      early_fault_tval,
  input  logic             fault_valid,
  input  logic [4:0]       fault_iid,
  input  logic [9:0]       fault_elem,
  input  logic [2:0]       fault_field,
  input  logic [4:0]       fault_cause,
  input  logic [63:0]      fault_tval,

  // faults and ends reported by commit
  input  logic             be_fault_valid,
  input  logic [4:0]       be_fault_iid,
  input  logic [9:0]       be_fault_elem,
  input  logic [2:0]       be_fault_field,
  input  logic [38:0]      be_fault_va,
  input  logic             be_end_valid,
  output logic             be_end_ready,
  input  logic [4:0]       be_end_iid,
  input  logic             be_end_fault,

  // flush
  output logic             flush_valid,
  output logic [4:0]       flush_iid,
  output logic [4:0]       flush_end,
  input  logic             flush_done,

  // instruction descriptors
  output logic [4:0]       oldest_iid,
  output logic [31:0]      desc_ff,
  output logic [31:0][1:0] desc_eew,
  output logic [31:0][1:0] desc_emul,
  output logic [31:0][4:0] desc_vd
);

  localparam int          MAX_IN_FLIGHT = 24;
  localparam logic [4:0]  CAUSE_LOAD_ACCESS = 5'd5;

  typedef struct packed {
    logic [4:0]  iid;
    logic        store;
    logic [1:0]  mode;
    logic        masked;
    logic [1:0]  eew;
    logic [1:0]  ieew;
    logic [2:0]  nf;
    logic [1:0]  emul;
    logic [4:0]  vd;
    logic [4:0]  vs2;
    logic [63:0] base;
    logic [63:0] stride;
    logic [9:0]  vl;
    logic [9:0]  vstart;
    logic        user;
  } queue_entry_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  iid;
    logic [9:0]  elem;
    logic [2:0]  field;
    logic [4:0]  cause;
    logic [63:0] tval;
  } fault_record_t;

  // issue queue
  queue_entry_t [1:0] queue_q;
  logic [1:0]         queue_count_q;

  // instruction table
  logic [31:0][4:0]   tag_q;
  logic [31:0]        table_valid_q;
  logic               issued_q;
  logic [4:0]         issued_iid_q;
  logic [31:0]        desc_valid;
  logic [31:0]        desc_store;
  logic [4:0]         oldest_q;
  logic [4:0]         alloc_q;

  // kill, ends and the fault record
  logic               kill_q;
  logic [4:0]         kill_tag_q;
  logic               kill_done_q;
  logic [1:0][5:0]    end_queue_q;
  logic [1:0]         end_count_q;
  fault_record_t      record_q;

  // flush control
  logic               flush_busy;
  logic               pending_q;
  logic [4:0]         pending_iid_q;
  logic [4:0]         pending_end_q;

  queue_entry_t       issue_entry;
  logic               issue;
  logic [4:0]         alloc_plus_one;
  logic [4:0]         alloc_base;
  logic [4:0]         in_flight_base;
  logic [1:0]         queue_count_base;
  logic               ready_base;
  logic               kill_hits_done;
  logic [31:0]        valid_kept;
  logic               kill_found;
  logic [4:0]         kill_iid;
  logic [4:0]         end_iid;
  logic               end_fault;
  logic               end_take;
  logic               complete;
  logic               trim;
  logic               flush_event;
  logic [4:0]         event_iid;
  logic [4:0]         event_end;
  logic [4:0]         alloc_next;
  logic [4:0]         oldest_next;
  logic [31:0]        discard;
  logic [1:0]         queue_keep;
  logic [1:0]         queue_count_next;
  logic [1:0]         end_count_next;
  logic               end_push;
  logic               fault_end_seen;
  fault_record_t      record_next;
  fault_record_t      candidate;

  // Age of an iid counted from the oldest instruction
  function automatic logic [4:0] age(input logic [4:0] iid, input logic [4:0] oldest);
    return iid - oldest;
  endfunction

  // Membership of an iid in a flush range
  function automatic logic in_range(input logic [4:0] iid, input logic [4:0] first, input logic [4:0] last);
    return (iid - first) < (last - first);
  endfunction

  // Keep the lower of a fault record and a new report
  function automatic fault_record_t lower_fault(input fault_record_t record, input fault_record_t report, input logic [4:0] oldest);
    logic take;
    take = ~record.valid;
    if (age(report.iid, oldest) < age(record.iid, oldest)) begin
      take = 1'b1;
    end
    if ((report.iid == record.iid) & ({report.elem, report.field} < {record.elem, record.field})) begin
      take = 1'b1;
    end
    if (report.valid & take) begin
      return report;
    end
    return record;
  endfunction

  // Instructions in flight, the one issued in the last cycle included
  always_comb begin
    desc_valid = table_valid_q;
    if (issued_q) begin
      desc_valid[issued_iid_q] = 1'b1;
    end
  end

  // Issue queue head
  always_comb begin
    queue_valid = (queue_count_q != 2'd0) & ~flush_busy;
    queue_iid = queue_q[0].iid;
    queue_store = queue_q[0].store;
    queue_mode = queue_q[0].mode;
    queue_masked = queue_q[0].masked;
    queue_eew = queue_q[0].eew;
    queue_ieew = queue_q[0].ieew;
    queue_nf = queue_q[0].nf;
    queue_emul = queue_q[0].emul;
    queue_vd = queue_q[0].vd;
    queue_vs2 = queue_q[0].vs2;
    queue_base = queue_q[0].base;
    queue_stride = queue_q[0].stride;
    queue_vl = queue_q[0].vl;
    queue_vstart = queue_q[0].vstart;
    queue_user = queue_q[0].user;
    oldest_iid = oldest_q;
  end

  // Accept an instruction into the queue and the table
  always_comb begin
    issue = seq_issue_valid & seq_issue_ready;
    issue_entry.iid = alloc_q;
    issue_entry.store = seq_issue_store;
    issue_entry.mode = seq_issue_mode;
    issue_entry.masked = seq_issue_masked;
    issue_entry.eew = seq_issue_eew;
    issue_entry.ieew = seq_issue_ieew;
    issue_entry.nf = seq_issue_nf;
    issue_entry.emul = seq_issue_emul;
    issue_entry.vd = seq_issue_vd;
    issue_entry.vs2 = seq_issue_vs2;
    issue_entry.base = seq_issue_base;
    issue_entry.stride = seq_issue_stride;
    issue_entry.vl = seq_issue_vl;
    issue_entry.vstart = seq_issue_vstart;
    issue_entry.user = seq_issue_user;
  end

  // Map the kill tag onto an instruction in flight. A kill that names the
  // instruction completing in the same cycle leaves it completed and
  // discards only the younger ones, because the completion was already sent.
  always_comb begin
    kill_found = 1'b0;
    kill_iid = '0;
    for (int n = 0; n < 32; n++) begin
      if (desc_valid[n] & (tag_q[n] == kill_tag_q)) begin
        kill_found = 1'b1;
        kill_iid = kill_iid | 5'(n);
      end
    end
  end

  // Complete the oldest ended instruction, except in the cycle after a kill.
  // A kill in the same cycle is applied only to the completion flop, so the
  // kill input stays a few gates from its flops. The completion is hidden
  // when the kill names it or the instruction whose completion is shown
  // now, and the registered kill then discards everything younger.
  always_comb begin
    end_iid = end_queue_q[0][5:1];
    end_fault = end_queue_q[0][0];
    end_take = (end_count_q != 2'd0) & ~kill_q;
    complete = end_take & desc_valid[end_iid];
    trim = end_fault & desc_ff[end_iid] & ~desc_store[end_iid] & (record_q.elem != 10'd0);
    kill_hits_done = seq_kill_valid & ((tag_q[end_iid] == seq_kill_tag) | (seq_done_valid & (seq_done_tag == seq_kill_tag)));
  end

  // Start a flush for a kill or for an instruction that ended on a fault
  always_comb begin
    flush_event = 1'b0;
    event_iid = end_iid;
    event_end = alloc_q;
    alloc_plus_one = alloc_q + 5'd1;
    alloc_base = alloc_q;
    oldest_next = oldest_q;
    if (complete) begin
      oldest_next = end_iid + 5'd1;
    end
    if (kill_q & kill_done_q & (alloc_q != oldest_q)) begin
      flush_event = 1'b1;
      event_iid = oldest_q;
      alloc_base = oldest_q;
    end else if (kill_q & ~kill_done_q & kill_found) begin
      flush_event = 1'b1;
      event_iid = kill_iid;
      alloc_base = kill_iid;
    end else if (complete & end_fault) begin
      flush_event = 1'b1;
      alloc_base = end_iid + 5'd1;
    end
    alloc_next = issue ? alloc_plus_one : alloc_base;
    for (int n = 0; n < 32; n++) begin
      discard[n] = flush_event & in_range(5'(n), event_iid, event_end);
    end
  end

  // Drop queue entries that the flush discards
  always_comb begin
    queue_keep[0] = (queue_count_q > 2'd0) & ~(flush_event & discard[queue_q[0].iid]);
    queue_keep[1] = (queue_count_q > 2'd1) & ~(flush_event & discard[queue_q[1].iid]);
    if (queue_pop) begin
      queue_count_base = {1'b0, queue_keep[1]};
    end else begin
      queue_count_base = {1'b0, queue_keep[0]} + {1'b0, queue_keep[1]};
    end
    queue_count_next = queue_count_base;
    if (issue) begin
      queue_count_next = queue_count_base + 2'd1;
    end
  end

  // Queue completions from commit
  always_comb begin
    end_push = be_end_valid & be_end_ready;
    end_count_next = end_count_q + {1'b0, end_push} - {1'b0, end_take};
    fault_end_seen = (be_end_valid & be_end_fault) | ((end_count_q != 2'd0) & end_queue_q[0][0]) | ((end_count_q == 2'd2) & end_queue_q[1][0]);
  end

  // Prepare issue readiness without this cycle's issue, which then only
  // selects between two results
  always_comb begin
    valid_kept = desc_valid;
    if (complete) begin
      valid_kept[end_iid] = 1'b0;
    end
    if (flush_event) begin
      valid_kept = desc_valid & ~discard;
    end
    in_flight_base = alloc_base - oldest_next;
    ready_base = ~flush_event & ~flush_busy & ~pending_q & ~kill_q & ~fault_end_seen;
  end

  // Keep the lowest fault of the oldest faulting instruction
  always_comb begin
    record_next = record_q;
    if (!desc_valid[record_q.iid]) begin
      record_next.valid = 1'b0;
    end
    candidate.valid = early_fault_valid & desc_valid[early_fault_iid];
    candidate.iid = early_fault_iid;
    candidate.elem = early_fault_elem;
    candidate.field = early_fault_field;
    candidate.cause = early_fault_cause;
    candidate.tval = early_fault_tval;
    record_next = lower_fault(record_next, candidate, oldest_q);
    candidate.valid = fault_valid & desc_valid[fault_iid];
    candidate.iid = fault_iid;
    candidate.elem = fault_elem;
    candidate.field = fault_field;
    candidate.cause = fault_cause;
    candidate.tval = fault_tval;
    record_next = lower_fault(record_next, candidate, oldest_q);
    candidate.valid = be_fault_valid & desc_valid[be_fault_iid];
    candidate.iid = be_fault_iid;
    candidate.elem = be_fault_elem;
    candidate.field = be_fault_field;
    candidate.cause = CAUSE_LOAD_ACCESS;
    candidate.tval = {{25{be_fault_va[38]}}, be_fault_va};
    record_next = lower_fault(record_next, candidate, oldest_q);
    if (complete & end_fault) begin
      record_next.valid = 1'b0;
    end
  end

  // Issue queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_next;
    end
  end

  // The free queue entry and the free table entry at alloc_q follow the
  // issue port, so seq_issue_valid only moves the counts
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_q[0] <= queue_q[1];
    end
    if ((queue_count_q == 2'd0) | ((queue_count_q == 2'd1) & queue_pop)) begin
      queue_q[0] <= issue_entry;
    end else if ((queue_count_q == 2'd1) | queue_pop) begin
      queue_q[1] <= issue_entry;
    end
  end

  // Instruction table fields
  always_ff @(posedge clk) begin
    if (seq_issue_ready) begin
      tag_q[alloc_q] <= seq_issue_tag;
      desc_store[alloc_q] <= seq_issue_store;
      desc_ff[alloc_q] <= seq_issue_ff;
      desc_eew[alloc_q] <= seq_issue_eew;
      desc_emul[alloc_q] <= seq_issue_emul;
      desc_vd[alloc_q] <= seq_issue_vd;
    end
  end

  // Table state, completion and flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_issue_ready <= 1'b0;
      table_valid_q <= '0;
      issued_q <= 1'b0;
      issued_iid_q <= '0;
      oldest_q <= '0;
      alloc_q <= '0;
      kill_q <= 1'b0;
      kill_tag_q <= '0;
      kill_done_q <= 1'b0;
      end_queue_q <= '0;
      end_count_q <= '0;
      be_end_ready <= 1'b0;
      record_q <= '0;
      seq_done_valid <= 1'b0;
      seq_done_tag <= '0;
      seq_done_trap <= 1'b0;
      seq_done_cause <= '0;
      seq_done_vstart <= '0;
      seq_done_tval <= '0;
      seq_done_trim <= 1'b0;
      seq_done_vl <= '0;
      flush_valid <= 1'b0;
      flush_iid <= '0;
      flush_end <= '0;
      flush_busy <= 1'b0;
      pending_q <= 1'b0;
      pending_iid_q <= '0;
      pending_end_q <= '0;
    end else begin
      kill_q <= seq_kill_valid;
      kill_tag_q <= seq_kill_tag;
      kill_done_q <= (seq_done_valid & (seq_done_tag == seq_kill_tag)) | (complete & kill_hits_done);
      alloc_q <= alloc_next;
      oldest_q <= oldest_next;
      record_q <= record_next;

      // table valid bits. The issue is merged one cycle later, so that the
      // issue input only reaches a flop. Issue is never accepted in a cycle
      // that starts a flush (checked below).
      table_valid_q <= valid_kept;
      issued_q <= issue;
      issued_iid_q <= alloc_q;

      // end queue
      if (end_take) begin
        end_queue_q[0] <= end_queue_q[1];
      end
      if (end_push) begin
        if ((end_count_q == 2'd0) | ((end_count_q == 2'd1) & end_take)) begin
          end_queue_q[0] <= {be_end_iid, be_end_fault};
        end else begin
          end_queue_q[1] <= {be_end_iid, be_end_fault};
        end
      end
      end_count_q <= end_count_next;
      be_end_ready <= end_count_next < 2'd2;

      // completion
      seq_done_valid <= complete & ~kill_hits_done;
      if (complete) begin
        seq_done_tag <= tag_q[end_iid];
      end
      seq_done_trap <= end_fault & ~trim;
      seq_done_trim <= trim;
      seq_done_cause <= '0;
      seq_done_vstart <= '0;
      seq_done_tval <= '0;
      seq_done_vl <= '0;
      if (end_fault & ~trim) begin
        seq_done_cause <= record_q.cause;
        seq_done_vstart <= record_q.elem;
        seq_done_tval <= record_q.tval;
      end
      if (trim) begin
        seq_done_vl <= record_q.elem;
      end

      // flush requests, one at a time
      flush_valid <= 1'b0;
      if (!flush_busy) begin
        if (flush_event) begin
          flush_valid <= 1'b1;
          flush_busy <= 1'b1;
          flush_iid <= event_iid;
          flush_end <= event_end;
        end
      end else if (flush_done) begin
        if (flush_event | pending_q) begin
          flush_valid <= 1'b1;
          flush_iid <= flush_event ? event_iid : pending_iid_q;
          flush_end <= pending_q ? pending_end_q : event_end;
          pending_q <= 1'b0;
        end else begin
          flush_busy <= 1'b0;
        end
      end else if (flush_event) begin
        pending_iid_q <= event_iid;
        if (!pending_q) begin
          pending_end_q <= event_end;
        end
        pending_q <= 1'b1;
      end

      // Accept issue only when no kill or faulting end can land in the same cycle
      if (issue) begin
        seq_issue_ready <= ready_base & (queue_count_base == 2'd0) & (in_flight_base < 5'(MAX_IN_FLIGHT - 1)) & ~seq_kill_valid;
      end else begin
        seq_issue_ready <= ready_base & (queue_count_base != 2'd2) & (in_flight_base < 5'(MAX_IN_FLIGHT)) & ~seq_kill_valid;
      end
    end
  end

  // Commit ends an instruction on a fault only after one was reported for
  // it, and no issue meets the start of a flush
  always_ff @(posedge clk) begin
    if (rst_n & complete & end_fault) begin
      assert (record_q.valid & (record_q.iid == end_iid));
    end
    if (rst_n) begin
      assert (!(issue & flush_event));
    end
  end

endmodule
