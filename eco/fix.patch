diff -ruN a/rtl/vmu.sv b/rtl/vmu.sv
--- a/rtl/vmu.sv
+++ b/rtl/vmu.sv
@@ -131,6 +131,8 @@
   logic               flush_valid;
   logic [4:0]         flush_iid;
   logic [4:0]         flush_end;
+  logic               kill_pending;
+  logic               flush_pending;
   logic [4:0]         oldest_iid;
   logic [31:0]        desc_ff;
   logic [31:0][1:0]   desc_eew;
@@ -424,6 +426,8 @@
     .flush_iid         (flush_iid),
     .flush_end         (flush_end),
     .flush_done        (flush_done),
+    .kill_pending      (kill_pending),
+    .flush_pending     (flush_pending),
     .oldest_iid        (oldest_iid),
     .desc_ff           (desc_ff),
     .desc_eew          (desc_eew),
@@ -637,6 +641,7 @@
     .flush_valid    (flush_valid),
     .flush_iid      (flush_iid),
     .flush_end      (flush_end),
+    .flush_pending  (flush_pending),
     .end_taken      (be_end_taken),
     .end_iid        (be_end_iid),
     .ldb_end_iid    (ldb_end_iid),
@@ -844,6 +849,9 @@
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
@@ -606,7 +617,7 @@
         out_row <= load_row;
         out_done <= s1_done;
         out_fault <= s1_fault;
-        out_dropped <= flush_valid & s1_dropped;
+        out_dropped <= 1'b0;
         out_iid <= s1_iid;
         vrf_wr_reg <= s1_reg;
         vrf_wr_be <= s1_be;
@@ -678,6 +689,7 @@
       assert (!flush_valid || !tail_cut || (new_tail == (head_ptr + keep_count)));
       assert (!flush_valid || (ended_cut == ((ended_ptr - head_ptr) > keep_count)));
       assert (!flush_valid || (send_cut == ((send_ptr - head_ptr) > keep_count)));
+      assert (!flush_valid || !send_drop || send_cut || (new_tail == send_ptr));
     end
   end
 
diff -ruN a/rtl/vmu_seq_if.sv b/rtl/vmu_seq_if.sv
--- a/rtl/vmu_seq_if.sv
+++ b/rtl/vmu_seq_if.sv
@@ -87,6 +87,8 @@
   output logic [4:0]       flush_iid,
   output logic [4:0]       flush_end,
   input  logic             flush_done,
+  output logic             kill_pending,
+  output logic             flush_pending,
 
   // instruction descriptors
   output logic [4:0]       oldest_iid,
@@ -239,6 +241,10 @@
     oldest_iid = oldest_q;
   end
 
+  // A kill seen and not yet flushed, and a flush waiting for the one in progress
+  assign kill_pending = kill_q;
+  assign flush_pending = pending_q;
+
   // Accept an instruction into the queue and the table
   always_comb begin
     issue = seq_issue_valid & seq_issue_ready;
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
