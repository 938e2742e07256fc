diff -ruN a/rtl/vmu.sv b/rtl/vmu.sv
--- a/rtl/vmu.sv
+++ b/rtl/vmu.sv
@@ -131,6 +131,10 @@
   logic               flush_valid;
   logic [4:0]         flush_iid;
   logic [4:0]         flush_end;
+  logic               kill_pending;
+  logic               flush_pending;
+  logic               end_pending;
+  logic               index_read_open;
   logic [4:0]         oldest_iid;
   logic [31:0]        desc_ff;
   logic [31:0][1:0]   desc_eew;
@@ -418,12 +422,16 @@
     .be_fault_va       (be_fault_va),
     .be_end_valid      (be_end_valid),
     .be_end_ready      (be_end_ready),
+    .end_pending       (end_pending),
+    .index_read_open   (index_read_open),
     .be_end_iid        (be_end_iid),
     .be_end_fault      (be_end_fault),
     .flush_valid       (flush_valid),
     .flush_iid         (flush_iid),
     .flush_end         (flush_end),
     .flush_done        (flush_done),
+    .kill_pending      (kill_pending),
+    .flush_pending     (flush_pending),
     .oldest_iid        (oldest_iid),
     .desc_ff           (desc_ff),
     .desc_eew          (desc_eew),
@@ -567,6 +575,9 @@
     .queue_mode        (queue_mode),
     .queue_vs2         (queue_vs2),
     .queue_vl          (queue_vl),
+    .queue_vstart      (queue_vstart),
+    .end_pending       (end_pending),
+    .index_read_open   (index_read_open),
     .index_value0      (index_value0),
     .index_value1      (index_value1)
   );
@@ -637,6 +648,7 @@
     .flush_valid    (flush_valid),
     .flush_iid      (flush_iid),
     .flush_end      (flush_end),
+    .flush_pending  (flush_pending),
     .end_taken      (be_end_taken),
     .end_iid        (be_end_iid),
     .ldb_end_iid    (ldb_end_iid),
@@ -844,6 +856,9 @@
     .be_fault_field (be_fault_field),
     .cm_end_count   (cm_end_count),
     .cm_end_fault   (cm_end_fault),
+    .kill_valid     (seq_kill_valid),
+    .kill_pending   (kill_pending),
+    .flush_pending  (flush_pending),
     .flush_valid    (flush_valid),
     .flush_iid      (flush_iid),
     .flush_end      (flush_end),
diff -ruN a/rtl/vmu_commit.sv b/rtl/vmu_commit.sv
--- a/rtl/vmu_commit.sv
+++ b/rtl/vmu_commit.sv
@@ -34,6 +34,7 @@
   input  logic                 flush_valid,
   input  logic [4:0]           flush_iid,
   input  logic [4:0]           flush_end,
+  input  logic                 flush_pending,
   input  logic                 end_taken,
   input  logic [4:0]           end_iid,
   input  logic [4:0]           ldb_end_iid,
@@ -210,7 +211,7 @@
   assign cm_end_fault = present[0] & window_fault[0] & ~hold_retire;
 
   // First position of each instruction, kept from its first record until
-  // it completes or is discarded
+  // its end is taken or it is discarded
   logic [31:0]          started;
   logic [31:0][PW-1:0]  start_pos;
   logic [31:0][6:0]     start_sb;
@@ -276,8 +277,15 @@
   assign fault_offset = fault_iid - flush_iid;
   assign flush_has_fault = fault_reported & (fault_offset < flush_span);
 
+  // Cut at the head when the instruction at the head belongs to the range.
+  // The named instruction may have ended with younger ones behind it, and
+  // one with more entries than the table may have wrapped its start position.
+  logic head_in_range;
+
+  assign head_in_range = ~fault_reported & (count != '0) & ((ldb_end_iid - flush_iid) < flush_span);
+
   always_comb begin
-    if (flush_has_fault) begin
+    if (flush_has_fault || head_in_range) begin
       pos_next = head;
       sb_next = sb_committed;
     end else if (!started[flush_iid]) begin
@@ -290,19 +298,25 @@
   end
 
   // Flush sequence
+  logic          flushing;
   logic          flush_quiet;
   logic [PW-1:0] truncated;
 
+  // Stay busy while the sequencer interface holds a flush back. The flush
+  // in progress ends a cycle before the held one starts, and nothing may
+  // retire or leave P7 in that cycle.
+  assign fl_busy = flushing | flush_pending;
+
   assign truncated = tail - fl_pos;
 
-  assign flush_quiet = fl_busy & ~fl_start & ld_idle & st_idle & ldb_idle & vrf_rd_idle;
+  assign flush_quiet = flushing & ~fl_start & ld_idle & st_idle & ldb_idle & vrf_rd_idle;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       head <= '0;
       tail <= '0;
       fl_start <= 1'b0;
-      fl_busy <= 1'b0;
+      flushing <= 1'b0;
       fl_pos <= '0;
       fl_sb <= '0;
       flush_done <= 1'b0;
@@ -314,11 +328,11 @@
       fl_start <= flush_valid;
       flush_done <= flush_quiet;
       if (flush_valid) begin
-        fl_busy <= 1'b1;
+        flushing <= 1'b1;
         fl_pos <= pos_next;
         fl_sb <= sb_next;
       end else if (flush_quiet) begin
-        fl_busy <= 1'b0;
+        flushing <= 1'b0;
       end
       if (fl_start) begin
         tail <= fl_pos;
diff -ruN a/rtl/vmu_csr.sv b/rtl/vmu_csr.sv
--- a/rtl/vmu_csr.sv
+++ b/rtl/vmu_csr.sv
@@ -153,7 +153,7 @@
   logic [15:0]       write_pmp_cfg;
   logic [15:0]       write_pmp_addr;
 
-  logic              count_changed;
+  logic              error_reported;
 
   // Decode the write in its data phase
   assign phase_word = request_address;
@@ -179,7 +179,7 @@
       if (write_ctrl) begin
         irq_enable <= csr_hwdata[0];
       end
-      if (count_changed) begin
+      if (error_reported) begin
         store_error <= 1'b1;
       end else if (write_status && csr_hwdata[0]) begin
         store_error <= 1'b0;
@@ -333,6 +333,7 @@
   // Status crossing, core to fabric
 
   logic [15:0] error_count;
+  logic        new_error;
   logic [39:0] error_address;
   logic [31:0] done_count;
   logic [31:0] request_count;
@@ -366,6 +367,7 @@
   logic        status_acknowledge;
   logic        status_acknowledge_core;
   logic [15:0] snapshot_error_count;
+  logic        snapshot_new_error;
   logic [39:0] snapshot_error_address;
   logic [31:0] snapshot_done_count;
   logic [31:0] snapshot_request_count;
@@ -391,11 +393,24 @@
     end
   end
 
+  // Flag each error for the next snapshot, because the count stops at its
+  // maximum and then no longer shows a new one
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      new_error <= 1'b0;
+    end else if (status_launch) begin
+      new_error <= sterr_valid;
+    end else if (sterr_valid) begin
+      new_error <= 1'b1;
+    end
+  end
+
   // Take a snapshot whenever the previous one has been acknowledged. The
   // snapshot has no reset, so a core reset never changes what the fabric loads.
   always_ff @(posedge clk) begin
     if (status_launch) begin
       snapshot_error_count <= error_count;
+      snapshot_new_error <= new_error;
       snapshot_error_address <= error_address;
       snapshot_done_count <= done_count;
       snapshot_request_count <= request_count;
@@ -420,22 +435,21 @@
 
   assign status_arrived = status_request_fabric != status_acknowledge;
 
-  // Copy the snapshot into the fabric domain. Only a rise of the count sets
-  // the store error, and not on the first copy after the link comes up,
-  // because a core reset restarts the count and the first copy only
-  // catches up.
+  // Copy the snapshot into the fabric domain. A snapshot with a new error sets
+  // the store error, except the first copy after the link comes up, which
+  // only catches up with errors counted while the link was down.
   always_ff @(posedge hclk) begin
     if (!fabric_link_up) begin
       status_acknowledge <= 1'b0;
       status_valid <= 1'b0;
-      count_changed <= 1'b0;
+      error_reported <= 1'b0;
       copy_error_count <= '0;
       copy_error_address <= '0;
       copy_done_count <= '0;
       copy_request_count <= '0;
     end else begin
       status_acknowledge <= status_request_fabric;
-      count_changed <= status_arrived & status_valid & (snapshot_error_count > copy_error_count);
+      error_reported <= status_arrived & status_valid & snapshot_new_error;
       if (status_arrived) begin
         status_valid <= 1'b1;
         copy_error_count <= snapshot_error_count;
@@ -458,6 +472,10 @@
   // AHB-Lite slave
 
   logic        error_second;
+  logic        reset_transfer;
+  logic        release_refused;
+  logic        response_ready;
+  logic        response_error;
   logic [31:0] read_value;
 
   // Registers of the map
@@ -491,6 +509,13 @@
     endcase
   end
 
+  // Refuse a transfer sampled at the last edge of the fabric reset with the
+  // error response, because a master released by hresetn can start one there
+  // while the registers are still held in reset.
+  assign release_refused = fabric_reset_n & reset_transfer;
+  assign csr_hreadyout = response_ready & ~release_refused;
+  assign csr_hresp = response_error | release_refused;
+
   // Every transfer takes one wait state. The address phase is checked as it
   // is sampled, so a refused transfer starts the two-cycle error response
   // at once. An accepted one is decoded from its registered address in the
@@ -504,34 +529,36 @@
     transfer = csr_hsel & csr_hready & csr_htrans[1];
     refused = (csr_hsize != 3'b010) | (csr_haddr[1:0] != 2'b00) | ~word_mapped(csr_haddr[11:2]) | (word_core(csr_haddr[11:2]) & ~(core_valid & fabric_link_up));
     if (!fabric_reset_n) begin
-      csr_hreadyout <= 1'b1;
-      csr_hresp <= 1'b0;
+      response_ready <= 1'b1;
+      response_error <= 1'b0;
       csr_hrdata <= '0;
       request_pending <= 1'b0;
       request_write <= 1'b0;
       request_address <= '0;
       error_second <= 1'b0;
+      reset_transfer <= transfer;
     end else begin
       request_pending <= transfer & ~refused;
       error_second <= transfer & refused;
+      reset_transfer <= 1'b0;
       csr_hrdata <= '0;
       if (transfer) begin
         request_write <= csr_hwrite;
         request_address <= csr_haddr[11:2];
       end
       if (transfer) begin
-        csr_hreadyout <= 1'b0;
-        csr_hresp <= refused;
+        response_ready <= 1'b0;
+        response_error <= refused;
       end else if (request_pending) begin
-        csr_hreadyout <= 1'b1;
-        csr_hresp <= 1'b0;
+        response_ready <= 1'b1;
+        response_error <= 1'b0;
         csr_hrdata <= request_write ? 32'd0 : read_value;
-      end else if (error_second) begin
-        csr_hreadyout <= 1'b1;
-        csr_hresp <= 1'b1;
+      end else if (error_second || release_refused) begin
+        response_ready <= 1'b1;
+        response_error <= 1'b1;
       end else begin
-        csr_hreadyout <= 1'b1;
-        csr_hresp <= 1'b0;
+        response_ready <= 1'b1;
+        response_error <= 1'b0;
       end
     end
   end
diff -ruN a/rtl/vmu_index.sv b/rtl/vmu_index.sv
--- a/rtl/vmu_index.sv
+++ b/rtl/vmu_index.sv
@@ -40,6 +40,12 @@
   input  logic [1:0]       queue_mode,
   input  logic [4:0]       queue_vs2,
   input  logic [9:0]       queue_vl,
+  input  logic [9:0]       queue_vstart,
+
+  // completion hold for index rows still on offer
+  input  logic             end_pending,
+  output logic             index_read_open,
+
   output logic [63:0]      index_value0,
   output logic [63:0]      index_value1
 );
@@ -80,6 +86,9 @@
   logic              ahead_q;
   logic [4:0]        ahead_vs2_q;
 
+  // the running instruction has asked for a row of its own
+  logic              wanted_q;
+
   logic              transfer;
   logic              load_port;
   logic [2:0]        outstanding;
@@ -109,6 +118,8 @@
   logic [511:0]      row;
   logic [127:0]      chunk;
   logic [4:0]        pair_offset;
+  read_tag_t         next_tag;
+  logic              next_keep;
 
   // Turn a read into a dropped one when its requester forgets it. A read
   // ahead that the starting instruction keeps becomes one of its own.
@@ -147,7 +158,7 @@
   always_comb begin
     load_port = ~vrf_rd_valid | vrf_rd_ready;
     load = ~next_valid_q & ((outstanding + {2'd0, vrf_rd_valid}) < 3'd4);
-    grant_mask = load & mask_rd_valid;
+    grant_mask = load & mask_rd_valid & ~mask_cancel;
     grant_index = load & ~mask_rd_valid & index_request & (~store_first_q | ~st_rd_valid);
     grant_store = load & ~mask_rd_valid & st_rd_valid & ~grant_index;
     grant_ahead = load & ~mask_rd_valid & ~index_request & ~st_rd_valid & ahead_request;
@@ -157,6 +168,15 @@
     vrf_rd_idle = ~vrf_rd_valid & ~next_valid_q & (outstanding == 3'd0);
   end
 
+  // An index row of the running instruction, or a dropped read, that is offered or waits for the
+  // port holds back every completion, because a read still offered after its instruction completes
+  // may meet a register that the sequencer has already rewritten. A prefetch can read a row without
+  // an active element, which the instruction does not wait for.
+  always_comb begin
+    index_read_open = (vrf_rd_valid & (((port_tag_q.source == SOURCE_INDEX) & ~port_tag_q.ahead) | (port_tag_q.source == SOURCE_DROP)))
+                    | (next_valid_q & (((next_tag_q.source == SOURCE_INDEX) & ~next_tag_q.ahead) | (next_tag_q.source == SOURCE_DROP)));
+  end
+
   // Select the granted register
   always_comb begin
     grant_reg = st_rd_reg;
@@ -178,20 +198,32 @@
   end
 
   // A flush or a new indexed instruction forgets the index rows, and a
-  // cancelled mask forgets v0. Their reads still waiting or outstanding,
-  // one granted in the same cycle included, are marked to be dropped.
+  // cancelled mask forgets v0. Their reads already offered or outstanding
+  // are marked to be dropped.
   assign index_drop = flush_valid | index_start;
 
+  // Withdraw the waiting read when it is dropped, or when it is an index row
+  // and no indexed instruction runs any more. It has not been offered yet,
+  // and its instruction may complete before the port frees, after which the
+  // sequencer may rewrite the register.
+  always_comb begin
+    next_tag = drop_read(next_tag_q, index_drop, ahead_keep, mask_cancel);
+    next_keep = (next_tag.source != SOURCE_DROP)
+              & ~((next_tag_q.source == SOURCE_INDEX) & ~next_tag_q.ahead & ~index_busy);
+  end
+
   // The queue head's first row is read into the even slot once the running
   // instruction no longer needs that slot: no indexed instruction runs, or
-  // the running one is on its last row and that row is odd. The head's
-  // index group has a row only when its vl is not zero. The sequencer
-  // writes no index register of an issued instruction, so the row stays
-  // true until that instruction starts and keeps it.
+  // the running one is on its last row and that row is odd. The head is
+  // read ahead only when its vstart lies below its vl, because an
+  // instruction with no element in that range may complete while the read
+  // is still on offer. The sequencer writes no index register of an issued
+  // instruction, so the row stays true until that instruction starts and
+  // keeps it.
   always_comb begin
     ahead_keep = index_start & ~flush_valid & ahead_q & (ahead_vs2_q == index_vs2);
     ahead_free = ~index_busy | (want_row[0] & (want_row >= last_row_q));
-    ahead_request = queue_valid & queue_mode[1] & (queue_vl != 10'd0) & ~flush_valid & ~index_start & ~ahead_q
+    ahead_request = queue_valid & queue_mode[1] & (queue_vl > queue_vstart) & ~flush_valid & ~index_start & ~ahead_q
                   & ~slot_pending_q[0] & ahead_free;
   end
 
@@ -212,9 +244,9 @@
       if (!load_port) begin
         port_tag_q <= drop_read(port_tag_q, index_drop, ahead_keep, mask_cancel);
       end else if (next_valid_q) begin
-        vrf_rd_valid <= 1'b1;
+        vrf_rd_valid <= next_keep;
         vrf_rd_reg <= next_reg_q;
-        port_tag_q <= drop_read(next_tag_q, index_drop, ahead_keep, mask_cancel);
+        port_tag_q <= next_tag;
       end else begin
         vrf_rd_valid <= grant;
         vrf_rd_reg <= grant_reg;
@@ -222,12 +254,12 @@
       end
 
       // waiting request
-      next_valid_q <= (next_valid_q | grant) & ~load_port;
+      next_valid_q <= ((next_valid_q & next_keep) | grant) & ~load_port;
       if (grant) begin
         next_reg_q <= grant_reg;
         next_tag_q <= drop_read(grant_tag, index_drop, ahead_keep, mask_cancel);
       end else begin
-        next_tag_q <= drop_read(next_tag_q, index_drop, ahead_keep, mask_cancel);
+        next_tag_q <= next_tag;
       end
 
       if (grant_index) begin
@@ -268,7 +300,11 @@
   end
 
   // Fetch the wanted row on demand, then prefetch the next one while the
-  // indexed instruction runs
+  // indexed instruction runs. The prefetch waits for the first row that the
+  // instruction asks for, because one with no active element never asks
+  // and may complete while a prefetched read is still on offer. It also
+  // waits while an ended instruction awaits its completion, which a read
+  // granted in that cycle could no longer hold back.
   always_comb begin
     index_request = 1'b0;
     index_row = want_row;
@@ -276,7 +312,8 @@
       index_request = 1'b0;
     end else if (index_want & ~want_held & ~slot_pending_q[want_slot]) begin
       index_request = 1'b1;
-    end else if (index_busy & want_held & ~next_held & ~slot_pending_q[next_slot] & (next_row <= last_row_q)) begin
+    end else if (index_busy & (wanted_q | index_want) & ~end_pending & want_held & ~next_held & ~slot_pending_q[next_slot]
+                 & (next_row <= last_row_q)) begin
       index_request = 1'b1;
       index_row = next_row;
     end
@@ -293,6 +330,7 @@
       last_row_q <= '0;
       ahead_q <= 1'b0;
       ahead_vs2_q <= '0;
+      wanted_q <= 1'b0;
     end else if (index_drop) begin
       // A kept row stays in the even slot, filled by a read ahead that answers now
       ahead_q <= 1'b0;
@@ -307,16 +345,23 @@
         slot_valid_q <= '0;
         slot_pending_q <= '0;
       end
+      wanted_q <= 1'b0;
       if (index_start) begin
         vs2_q <= index_vs2;
         ieew_q <= index_ieew;
         last_row_q <= 6'(({3'd0, index_vl - 10'd1} << index_ieew) >> 6);
       end
     end else begin
+      if (index_want) begin
+        wanted_q <= 1'b1;
+      end
       if (fill) begin
         slot_valid_q[response_tag.slot] <= 1'b1;
         slot_pending_q[response_tag.slot] <= 1'b0;
       end
+      if (next_valid_q && !next_keep && (next_tag_q.source == SOURCE_INDEX)) begin
+        slot_pending_q[next_tag_q.slot] <= 1'b0;
+      end
       if (grant_index) begin
         slot_valid_q[index_row[0]] <= 1'b0;
         slot_pending_q[index_row[0]] <= 1'b1;
diff -ruN a/rtl/vmu_ldb.sv b/rtl/vmu_ldb.sv
--- a/rtl/vmu_ldb.sv
+++ b/rtl/vmu_ldb.sv
@@ -47,7 +47,10 @@
   input  logic [3:0]           cm_end_count,
   input  logic                 cm_end_fault,
 
-  // flush
+  // kill and flush
+  input  logic                 kill_valid,
+  input  logic                 kill_pending,
+  input  logic                 flush_pending,
   input  logic                 flush_valid,
   input  logic [4:0]           flush_iid,
   input  logic [4:0]           flush_end,
@@ -327,6 +330,7 @@
   logic                   tail_cut;
   logic                   ended_cut;
   logic                   send_cut;
+  logic                   send_drop;
   logic [6:0]             new_alloc_row;
   logic                   s1_dropped;
   logic                   out_iid_dropped;
@@ -358,6 +362,7 @@
     new_tail = {head_ptr[QB] ^ (cut_slot < hq), cut_slot};
     ended_cut = (ended_ptr != head_ptr) & ~keep[ended_ptr[QB-1:0] - QB'(1)];
     send_cut = (send_ptr != head_ptr) & ~keep[sq - QB'(1)];
+    send_drop = queued[sq] & ~keep[sq];
   end
 
   // Rows freed by a cut are released in the next cycle, off the flush path
@@ -390,15 +395,21 @@
   logic        end_free;
   logic        s0_issue;
   logic        out_drop_now;
+  logic        send_hold;
 
   assign s1_dropped = (s1_iid - flush_iid) < flush_span;
   assign out_iid_dropped = (out_iid - flush_iid) < flush_span;
 
+  // Hold S0 and S1 from a kill until its flush, which may wait behind
+  // another one. The kill is not yet mapped onto an instruction, and a row
+  // moved to the port could not be withdrawn.
+  assign send_hold = kill_valid | kill_pending | flush_pending;
+
   assign end_free = ~be_end_valid | be_end_ready;
   assign out_drop_now = out_dropped | (flush_valid & out_iid_dropped);
   assign out_retire = (~out_row | vrf_wr_ready) & (~out_done | out_drop_now | end_free);
-  assign s1_move = s1_valid & (~(out_row | out_done) | out_retire);
-  assign s0_issue = send_ready & ~flush_valid & ~fault_moved & (~s1_valid | s1_move);
+  assign s1_move = s1_valid & ~send_hold & ~(flush_valid & s1_dropped) & (~(out_row | out_done) | out_retire);
+  assign s0_issue = send_ready & ~flush_valid & ~fault_moved & ~send_hold & (~s1_valid | s1_move);
   assign macro_rd_en = s0_issue & have_row;
 
   always_comb begin
@@ -572,7 +583,7 @@
       end
 
       // Issue one row or one end token a cycle
-      if (flush_valid && send_cut) begin
+      if (flush_valid && (send_cut || send_drop)) begin
         send_ptr <= new_tail;
         send_cursor <= '0;
       end else if (s0_issue) begin
@@ -606,13 +617,17 @@
         out_row <= load_row;
         out_done <= s1_done;
         out_fault <= s1_fault;
-        out_dropped <= flush_valid & s1_dropped;
+        out_dropped <= 1'b0;
         out_iid <= s1_iid;
         vrf_wr_reg <= s1_reg;
         vrf_wr_be <= s1_be;
       end else if (out_retire) begin
         out_row <= 1'b0;
         out_done <= 1'b0;
+      end else if (out_row && vrf_wr_ready) begin
+        // The row is written while its end token waits for the sequencer
+        // interface, so it must not be offered again
+        out_row <= 1'b0;
       end
       if (flush_valid && out_iid_dropped && !s1_move) begin
         out_dropped <= 1'b1;
@@ -678,6 +693,7 @@
       assert (!flush_valid || !tail_cut || (new_tail == (head_ptr + keep_count)));
       assert (!flush_valid || (ended_cut == ((ended_ptr - head_ptr) > keep_count)));
       assert (!flush_valid || (send_cut == ((send_ptr - head_ptr) > keep_count)));
+      assert (!flush_valid || !send_drop || send_cut || (new_tail == send_ptr));
     end
   end
 
diff -ruN a/rtl/vmu_order.sv b/rtl/vmu_order.sv
--- a/rtl/vmu_order.sv
+++ b/rtl/vmu_order.sv
@@ -93,10 +93,11 @@
 
   assign trunc_span = sb_tail - fl_sb;
 
-  // An entry read for the cache in the truncation cycle counts as sent
-  logic [6:0] send_next;
+  // An entry sent to the cache in the truncation cycle counts as sent. Both
+  // compares are made ahead of the send decision, which arrives late.
+  logic all_sent;
 
-  assign send_next = sb_send_ptr + {6'd0, sb_send_valid};
+  assign all_sent = sb_send_valid ? (fl_sb == sb_send_ptr + 7'd1) : (fl_sb == sb_send_ptr);
 
   // Slot update
   always_ff @(posedge clk) begin
@@ -127,7 +128,7 @@
             slot_hi[slot] <= store_hi;
           end
         end else if (fl_start && slot_valid[slot] && (last_offset < trunc_span)) begin
-          if (fl_sb == send_next) begin
+          if (all_sent) begin
             slot_valid[slot] <= 1'b0;
           end else begin
             slot_last[slot] <= fl_sb - 7'd1;
@@ -161,6 +162,17 @@
     end
   end
 
+  // A range whose newest entry goes to the cache in this cycle blocks no
+  // load from the next cycle, since that load's request follows the write.
+  // A store extending the range now is compared on its own below.
+  logic [RANGES-1:0] slot_sent;
+
+  always_comb begin
+    for (int slot = 0; slot < RANGES; slot++) begin
+      slot_sent[slot] = sb_send_valid & (slot_last[slot] == sb_send_idx);
+    end
+  end
+
   // Compare against the ranges and the store firing now
   logic [1:0] lane_hit;
 
@@ -168,7 +180,7 @@
     for (int lane = 0; lane < 2; lane++) begin
       lane_hit[lane] = 1'b0;
       for (int slot = 0; slot < RANGES; slot++) begin
-        if (slot_valid[slot] && (check_line[lane] >= slot_lo[slot]) && (check_line[lane] <= slot_hi[slot])) begin
+        if (slot_valid[slot] && !slot_sent[slot] && (check_line[lane] >= slot_lo[slot]) && (check_line[lane] <= slot_hi[slot])) begin
           lane_hit[lane] = 1'b1;
         end
       end
diff -ruN a/rtl/vmu_pmp.sv b/rtl/vmu_pmp.sv
--- a/rtl/vmu_pmp.sv
+++ b/rtl/vmu_pmp.sv
@@ -24,6 +24,7 @@
   logic [1:0][15:0]  below;
   logic [1:0][15:0]  match;
   logic [1:0][15:0]  match_q;
+  logic [15:0][1:0]  permit_q;
 
   // Decode entry modes and NAPOT ranges
   always_comb begin
@@ -54,11 +55,17 @@
     end
   end
 
+  // Register R and W with the match. An entry rewritten between P5 and P6
+  // would otherwise pair its old range with its new permissions.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       match_q <= '0;
+      permit_q <= '0;
     end else if (advance_back) begin
       match_q <= match;
+      for (int n = 0; n < 16; n++) begin
+        permit_q[n] <= pmp_cfg[n][1:0];
+      end
     end
   end
 
@@ -68,7 +75,7 @@
       pmp_deny[lane] = 1'b1;
       for (int n = 15; n >= 0; n--) begin
         if (match_q[lane][n]) begin
-          pmp_deny[lane] = pmp_store ? ~pmp_cfg[n][1] : ~pmp_cfg[n][0];
+          pmp_deny[lane] = pmp_store ? ~permit_q[n][1] : ~permit_q[n][0];
         end
       end
     end
diff -ruN a/rtl/vmu_sb.sv b/rtl/vmu_sb.sv
--- a/rtl/vmu_sb.sv
+++ b/rtl/vmu_sb.sv
@@ -56,16 +56,18 @@
   logic [63:0][39:3]  entry_addr0;
   logic [63:0][1:0]   entry_err;
 
-  // Pointers with wrap bit, in order free, answer, send, committed, tail
+  // Pointers with wrap bit, in order free, answer, request, send, committed,
+  // tail. Send counts the entries read for the cache, request those whose
+  // write has gone to the cache port.
   logic [6:0] tail_ptr;
   logic [6:0] committed_ptr;
   logic [6:0] send_ptr;
+  logic [6:0] request_ptr;
   logic [6:0] answer_ptr;
   logic [6:0] free_ptr;
 
   assign sb_tail = tail_ptr;
   assign sb_committed = committed_ptr;
-  assign sb_send_ptr = send_ptr;
 
   // Allocation
   logic allocate;
@@ -110,8 +112,12 @@
   assign read_idx = drain_go ? send_ptr[5:0] : free_ptr[5:0];
   assign read_pair = entry_pair[read_idx];
   assign read_addr0 = entry_addr0[read_idx];
-  assign sb_send_valid = drain_go;
-  assign sb_send_idx = send_ptr;
+
+  // Report a drain to the order unit when its write request goes out. Loads
+  // may take the port while the data waits at the macro outputs.
+  assign sb_send_valid = drain_take;
+  assign sb_send_idx = request_ptr;
+  assign sb_send_ptr = request_ptr;
 
   // Eight data macros and one byte-enable macro
   logic [7:0]        macro_wr_en;
@@ -258,6 +264,7 @@
       tail_ptr <= '0;
       committed_ptr <= '0;
       send_ptr <= '0;
+      request_ptr <= '0;
       answer_ptr <= '0;
       free_ptr <= '0;
       sb_release <= '0;
@@ -271,6 +278,9 @@
       if (drain_go) begin
         send_ptr <= send_ptr + 7'd1;
       end
+      if (drain_take) begin
+        request_ptr <= request_ptr + 7'd1;
+      end
       if (answer_valid) begin
         answer_ptr <= answer_ptr + 7'd1;
       end
@@ -306,6 +316,9 @@
       assert (!drain_go || (send_ptr != committed_ptr));
       assert (!answer_valid || (answer_idx == {1'b0, answer_ptr[5:0]}));
       assert (!answer_valid || (answer_ptr != send_ptr));
+      assert (!answer_valid || (answer_ptr != request_ptr));
+      assert (!sb_drain_valid || (request_ptr == send_ptr - 7'd1));
+      assert (sb_drain_valid || (request_ptr == send_ptr));
     end
   end
 
diff -ruN a/rtl/vmu_seq_if.sv b/rtl/vmu_seq_if.sv
--- a/rtl/vmu_seq_if.sv
+++ b/rtl/vmu_seq_if.sv
@@ -81,12 +81,16 @@
   output logic             be_end_ready,
   input  logic [4:0]       be_end_iid,
   input  logic             be_end_fault,
+  output logic             end_pending,
+  input  logic             index_read_open,
 
   // flush
   output logic             flush_valid,
   output logic [4:0]       flush_iid,
   output logic [4:0]       flush_end,
   input  logic             flush_done,
+  output logic             kill_pending,
+  output logic             flush_pending,
 
   // instruction descriptors
   output logic [4:0]       oldest_iid,
@@ -239,6 +243,10 @@
     oldest_iid = oldest_q;
   end
 
+  // A kill seen and not yet flushed, and a flush waiting for the one in progress
+  assign kill_pending = kill_q;
+  assign flush_pending = pending_q;
+
   // Accept an instruction into the queue and the table
   always_comb begin
     issue = seq_issue_valid & seq_issue_ready;
@@ -273,7 +281,8 @@
     end
   end
 
-  // Complete the oldest ended instruction, except in the cycle after a kill.
+  // Complete the oldest ended instruction, except in the cycle after a kill
+  // and while an index row read is still offered or waiting for the port.
   // A kill in the same cycle is applied only to the completion flop, so the
   // kill input stays a few gates from its flops. The completion is hidden
   // when the kill names it or the instruction whose completion is shown
@@ -281,12 +290,14 @@
   always_comb begin
     end_iid = end_queue_q[0][5:1];
     end_fault = end_queue_q[0][0];
-    end_take = (end_count_q != 2'd0) & ~kill_q;
+    end_take = (end_count_q != 2'd0) & ~kill_q & ~index_read_open;
     complete = end_take & desc_valid[end_iid];
     trim = end_fault & desc_ff[end_iid] & ~desc_store[end_iid] & (record_q.elem != 10'd0);
     kill_hits_done = seq_kill_valid & ((tag_q[end_iid] == seq_kill_tag) | (seq_done_valid & (seq_done_tag == seq_kill_tag)));
   end
 
+  assign end_pending = end_count_q != 2'd0;
+
   // Start a flush for a kill or for an instruction that ended on a fault
   always_comb begin
     flush_event = 1'b0;
diff -ruN a/rtl/vmu_st_align.sv b/rtl/vmu_st_align.sv
--- a/rtl/vmu_st_align.sv
+++ b/rtl/vmu_st_align.sv
@@ -66,8 +66,13 @@
   logic [QUEUE_DEPTH-1:0][1:0]      queue_size;
   logic [QUEUE_DEPTH-1:0][39:3]     queue_addr1;
   logic [QUEUE_DEPTH-1:0]           queue_dropped;
+  logic [QUEUE_DEPTH-1:0][1:0]      queue_plan;
+  logic [QUEUE_DEPTH-1:0]           queue_split;
+  logic [QUEUE_DEPTH-1:0][4:0]      queue_read_reg;
   logic [QUEUE_DEPTH-1:0][1:0]      queue_reads;
-  logic [QUEUE_DEPTH-1:0]           queue_from_prev;
+  logic [QUEUE_DEPTH-1:0]           queue_hold;
+  logic [QUEUE_DEPTH-1:0]           queue_low_slot;
+  logic [QUEUE_DEPTH-1:0]           queue_high_slot;
 
   logic [QB:0] tail_ptr;
   logic [QB:0] request_ptr;
@@ -83,6 +88,51 @@
 
   assign flush_age = fl_pos - cm_head;
 
+  // Plan the reads of a word pair as it is pushed. A pair takes over its
+  // lowest row from the event before it when both belong to one
+  // instruction and that event ended on the same row, because the register
+  // may change between instructions.
+  logic        pair_split;
+  logic [4:0]  pair_top_reg;
+  logic [4:0]  pair_bottom_reg;
+  logic        pair_reuse;
+  logic [1:0]  pair_reads;
+  logic [4:0]  pair_read_reg;
+  logic        previous_valid;
+  logic [4:0]  previous_iid;
+  logic [4:0]  previous_top_reg;
+
+  always_comb begin
+    pair_split = p7_acc[0] & p7_acc[1] & (p7_reg[0] != p7_reg[1]);
+    pair_top_reg = p7_acc[1] ? p7_reg[1] : p7_reg[0];
+    pair_bottom_reg = pair_split ? p7_reg[0] : pair_top_reg;
+    pair_reuse = previous_valid & (previous_iid == p7_iid) & (previous_top_reg == pair_bottom_reg);
+    if (pair_split) begin
+      pair_reads = pair_reuse ? 2'd1 : 2'd2;
+      pair_read_reg = pair_reuse ? p7_reg[1] : p7_reg[0];
+    end else begin
+      pair_reads = pair_reuse ? 2'd0 : 2'd1;
+      pair_read_reg = pair_top_reg;
+    end
+  end
+
+  // Forget the last row on a flush, after a line and whenever the queue is
+  // empty. An instruction id can only be reused once every event of its
+  // earlier owner has left the queue.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      previous_valid <= 1'b0;
+      previous_iid <= '0;
+      previous_top_reg <= '0;
+    end else if (push) begin
+      previous_valid <= ~p7_line;
+      previous_iid <= p7_iid;
+      previous_top_reg <= pair_top_reg;
+    end else if (fl_start || (tail_ptr == head_ptr)) begin
+      previous_valid <= 1'b0;
+    end
+  end
+
   // Read planning for the event at the request pointer
   logic [QB-1:0] rq;
   logic          rq_valid;
@@ -91,12 +141,11 @@
   logic [5:0]    rq_off;
   logic          need_low;
   logic          need_high;
-  logic          same_row;
   logic [4:0]    first_reg;
   logic [4:0]    second_reg;
   logic          reuse;
   logic [1:0]    reads;
-  logic          from_prev;
+  logic          split;
   logic [63:0]   low_mask;
   logic          rq_issued;
   logic          last_valid;
@@ -111,45 +160,55 @@
   assign low_mask = (64'd1 << rq_off) - 64'd1;
 
   // A line needs row k-1 for its bytes below the base offset and row k
-  // for the rest. A row is reused only within one instruction, because the
-  // register may change between instructions.
+  // for the rest. A line reuses the row read last only within one
+  // instruction, and always reads at least one row.
   always_comb begin
-    if (rq_line) begin
-      need_low = |(queue_be[rq] & low_mask);
-      need_high = |(queue_be[rq] & ~low_mask);
-      first_reg = queue_reg[rq][0] - 5'd1;
-      second_reg = queue_reg[rq][0];
-    end else begin
-      need_low = queue_lanes[rq][0];
-      need_high = queue_lanes[rq][1];
+    need_low = |(queue_be[rq] & low_mask);
+    need_high = |(queue_be[rq] & ~low_mask);
+    first_reg = queue_reg[rq][0] - 5'd1;
+    second_reg = queue_reg[rq][0];
+    reuse = last_valid & (last_iid == queue_iid[rq]) & (last_reg == first_reg);
+    if (!rq_line) begin
       first_reg = queue_reg[rq][0];
       second_reg = queue_reg[rq][1];
-    end
-    same_row = ~rq_line & (first_reg == second_reg);
-    reuse = last_valid & (last_iid == queue_iid[rq]) & (last_reg == first_reg);
-    if (need_low && need_high && !same_row) begin
+      reads = queue_plan[rq];
+      split = queue_split[rq];
+    end else if (need_low && need_high) begin
       reads = reuse ? 2'd1 : 2'd2;
-      from_prev = 1'b1;
+      split = 1'b1;
     end else begin
       reads = 2'd1;
-      from_prev = 1'b0;
+      split = 1'b0;
     end
   end
 
-  // Issue register-file reads
-  logic read_two;
-  logic read_second;
-  logic finish_request;
-
-  // The plan is fixed by the first read, because the row just read would
-  // look reusable after it.
+  // Issue register-file reads. Reads fill the two row registers in turn. A
+  // read is held back while a pair that takes over a row without a read of
+  // its own still waits for the register that the read will fill.
+  logic             pair_hold;
+  logic             read_two;
+  logic             read_second;
+  logic             finish_request;
+  logic             request_slot;
+  logic             response_slot;
+  logic             high_slot;
+  logic [1:0][QB:0] hold_count;
+  logic             slot_busy;
+
+  // The plan of a line is fixed by the first read, because the row just
+  // read would look reusable after it.
+  assign pair_hold = ~rq_line & (queue_plan[rq] == 2'd0);
   assign read_two = (reads == 2'd2);
   assign read_second = rq_issued | ~read_two;
-  assign st_rd_valid = rq_valid & ~rq_dropped;
+  assign slot_busy = (hold_count[request_slot] != '0);
+  assign st_rd_valid = rq_valid & ~rq_dropped & ~pair_hold & ~slot_busy;
+  assign high_slot = pair_hold ? ~request_slot : request_slot;
 
   always_comb begin
     if (rq_issued) begin
       st_rd_reg = second_reg;
+    end else if (!rq_line) begin
+      st_rd_reg = queue_read_reg[rq];
     end else if (!need_high || read_two) begin
       st_rd_reg = first_reg;
     end else begin
@@ -157,17 +216,17 @@
     end
   end
 
-  assign finish_request = rq_valid & (rq_dropped | (st_rd_ready & read_second));
+  assign finish_request = rq_valid & (rq_dropped | pair_hold | (st_rd_ready & read_second));
 
   // Data process at the head
   logic [QB-1:0] hd;
-  logic [1:0]    landed;
+  logic [2:0]    landed;
   logic          head_ready;
   logic          head_dropped;
   logic          head_write;
 
   assign hd = head_ptr[QB-1:0];
-  assign head_ready = (head_ptr != request_ptr) & (landed == queue_reads[hd]);
+  assign head_ready = (head_ptr != request_ptr) & (landed >= {1'b0, queue_reads[hd]});
   assign head_dropped = queue_dropped[hd];
   assign head_write = head_ready & ~head_dropped;
 
@@ -182,6 +241,9 @@
       last_valid <= 1'b0;
       last_iid <= '0;
       last_reg <= '0;
+      request_slot <= 1'b0;
+      response_slot <= 1'b0;
+      hold_count <= '0;
       queue_dropped <= '0;
       st_full <= 1'b0;
     end else begin
@@ -199,7 +261,7 @@
       end else if (st_rd_valid && st_rd_ready) begin
         rq_issued <= 1'b1;
       end
-      landed <= (head_ready ? 2'd0 : landed) + 2'(st_rd_resp);
+      landed <= landed - (head_ready ? {1'b0, queue_reads[hd]} : 3'd0) + 3'(st_rd_resp);
       if (fl_start) begin
         last_valid <= 1'b0;
       end else if (st_rd_valid && st_rd_ready) begin
@@ -207,6 +269,17 @@
         last_iid <= queue_iid[rq];
         last_reg <= st_rd_reg;
       end
+      if (st_rd_valid && st_rd_ready) begin
+        request_slot <= ~request_slot;
+      end
+      if (st_rd_resp) begin
+        response_slot <= ~response_slot;
+      end
+      for (int slot = 0; slot < 2; slot++) begin
+        hold_count[slot] <= hold_count[slot]
+                           + (QB+1)'(finish_request && !rq_dropped && pair_hold && (high_slot == 1'(slot)))
+                           - (QB+1)'(head_ready && queue_hold[hd] && (queue_high_slot[hd] == 1'(slot)));
+      end
       for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
         logic [PW-1:0] age;
         logic [QB-1:0] place;
@@ -235,28 +308,37 @@
       queue_word[tail_ptr[QB-1:0]] <= p7_word;
       queue_size[tail_ptr[QB-1:0]] <= p7_size;
       queue_addr1[tail_ptr[QB-1:0]] <= p7_addr1;
+      queue_plan[tail_ptr[QB-1:0]] <= pair_reads;
+      queue_split[tail_ptr[QB-1:0]] <= pair_split;
+      queue_read_reg[tail_ptr[QB-1:0]] <= pair_read_reg;
     end
     if (finish_request) begin
       queue_reads[rq] <= rq_dropped ? {1'b0, rq_issued} : (rq_issued ? 2'd2 : reads);
-      queue_from_prev[rq] <= rq_issued | from_prev;
+      queue_hold[rq] <= ~rq_dropped & pair_hold;
+      queue_high_slot[rq] <= high_slot;
+      queue_low_slot[rq] <= (rq_issued | split) ? ~high_slot : high_slot;
     end
   end
 
-  // Register-file rows, loaded on each response
-  logic [511:0] row_prev;
-  logic [511:0] row_cur;
-  logic         row_clk;
-
-  vmu_icg u_row_icg (
-    .clk         (clk),
-    .enable      (st_rd_resp),
-    .test_enable (scan_en),
-    .gated_clk   (row_clk)
-  );
-
-  always_ff @(posedge row_clk) begin
-    row_prev <= row_cur;
-    row_cur <= vrf_rd_resp_data;
+  // Register-file rows, loaded in turn by the responses
+  logic [1:0][511:0] row_q;
+
+  for (genvar slot = 0; slot < 2; slot++) begin : g_row
+    logic         row_clk;
+    logic [511:0] row;
+
+    vmu_icg u_row_icg (
+      .clk         (clk),
+      .enable      (st_rd_resp & (response_slot == 1'(slot))),
+      .test_enable (scan_en),
+      .gated_clk   (row_clk)
+    );
+
+    always_ff @(posedge row_clk) begin
+      row <= vrf_rd_resp_data;
+    end
+
+    assign row_q[slot] = row;
   end
 
   // Line from two rows: line byte j is byte j - off of the later row, or
@@ -264,17 +346,21 @@
   // merged by source byte first, so one rotation by off bytes serves both.
   logic [5:0]        line_off;
   logic [511:0]      low_row;
+  logic [511:0]      high_row;
   logic [63:0]       from_low;
   logic [511:0]      merged;
   logic [6:0][511:0] turn_stage;
   logic [511:0]      line_data;
 
   assign line_off = queue_byte[hd][0];
-  assign low_row = queue_from_prev[hd] ? row_prev : row_cur;
+  assign low_row = row_q[queue_low_slot[hd]];
+  assign high_row = row_q[queue_high_slot[hd]];
   assign from_low = ~((64'd1 << (7'd64 - {1'b0, line_off})) - 64'd1);
 
   for (genvar position = 0; position < 64; position++) begin : g_merge
-    assign merged[8*position +: 8] = from_low[position] ? low_row[8*position +: 8] : row_cur[8*position +: 8];
+    logic byte_slot;
+    assign byte_slot = from_low[position] ? queue_low_slot[hd] : queue_high_slot[hd];
+    assign merged[8*position +: 8] = row_q[byte_slot][8*position +: 8];
   end
 
   assign turn_stage[0] = merged;
@@ -306,7 +392,7 @@
     logic [2:0]   turn;
     logic [127:0] word_twice;
 
-    assign source = ((lane == 0) && queue_from_prev[hd]) ? row_prev : row_cur;
+    assign source = (lane == 0) ? low_row : high_row;
     assign word = source[{queue_byte[hd][lane][5:3], 6'd0} +: 64];
     assign turn = queue_byte[hd][lane][2:0] - queue_word[hd][lane];
     assign word_twice = {word, word};
@@ -327,4 +413,11 @@
   assign st_pend_pos = queue_pos[hd];
   assign st_idle = ~|queue_dropped;
 
+  // Check that at most three responses wait for the head
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (landed <= 3'd3);
+    end
+  end
+
 endmodule
