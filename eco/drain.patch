diff -ruN a/rtl/vmu.sv b/rtl/vmu.sv
--- a/rtl/vmu.sv
+++ b/rtl/vmu.sv
@@ -136,6 +136,7 @@
   logic               end_pending;
   logic               index_read_open;
   logic [4:0]         oldest_iid;
+  logic [31:0]        iid_in_flight;
   logic [31:0]        desc_ff;
   logic [31:0][1:0]   desc_eew;
   logic [31:0][1:0]   desc_emul;
@@ -237,6 +238,9 @@
   logic               fl_busy;
   logic [PW-1:0]      fl_pos;
   logic [6:0]         fl_sb;
+  logic               drain_block;
+  logic               completion_valid;
+  logic [4:0]         completion_iid;
 
   // vmu_dc_req outputs
   logic               p7_stall;
@@ -264,6 +268,8 @@
 
   // vmu_order outputs
   logic               ord_block;
+  logic               store_held;
+  logic [4:0]         store_wait_iid;
 
   // vmu_ld_align outputs
   logic               be_fault_valid;
@@ -316,6 +322,7 @@
   logic [6:0]         sb_release;
   logic [6:0]         sb_tail;
   logic [6:0]         sb_committed;
+  logic [6:0]         sb_sent;
   logic               sb_drain_cand;
   logic               sb_drain_valid;
   logic               sb_drain_kind;
@@ -433,6 +440,7 @@
     .kill_pending      (kill_pending),
     .flush_pending     (flush_pending),
     .oldest_iid        (oldest_iid),
+    .iid_in_flight     (iid_in_flight),
     .desc_ff           (desc_ff),
     .desc_eew          (desc_eew),
     .desc_emul         (desc_emul),
@@ -645,10 +653,13 @@
     .ld_fault_pos   (ld_fault_pos),
     .sb_tail        (sb_tail),
     .sb_committed   (sb_committed),
+    .sb_sent        (sb_sent),
     .flush_valid    (flush_valid),
     .flush_iid      (flush_iid),
     .flush_end      (flush_end),
     .flush_pending  (flush_pending),
+    .kill_pending   (kill_pending),
+    .oldest_iid     (oldest_iid),
     .end_taken      (be_end_taken),
     .end_iid        (be_end_iid),
     .ldb_end_iid    (ldb_end_iid),
@@ -666,6 +677,9 @@
     .fl_busy        (fl_busy),
     .fl_pos         (fl_pos),
     .fl_sb          (fl_sb),
+    .drain_block    (drain_block),
+    .completion_valid (completion_valid),
+    .completion_iid (completion_iid),
     .flush_done     (flush_done)
   );
 
@@ -767,7 +781,14 @@
     .sb_send_ptr   (sb_send_ptr),
     .fl_start      (fl_start),
     .fl_sb         (fl_sb),
-    .ord_block     (ord_block)
+    .iid_in_flight (iid_in_flight),
+    .flush_pending (flush_pending),
+    .flush_valid   (flush_valid),
+    .flush_iid     (flush_iid),
+    .flush_end     (flush_end),
+    .ord_block     (ord_block),
+    .store_held    (store_held),
+    .store_wait_iid (store_wait_iid)
   );
 
   // Load aligner
@@ -934,6 +955,12 @@
     .sb_wr_data     (sb_wr_data),
     .sb_wr_be       (sb_wr_be),
     .sb_wr_addr1    (sb_wr_addr1),
+    .store_held     (store_held),
+    .store_wait_iid (store_wait_iid),
+    .completion_valid (completion_valid),
+    .completion_iid (completion_iid),
+    .drain_block    (drain_block),
+    .sb_sent        (sb_sent),
     .drain_go       (drain_go),
     .drain_take     (drain_take),
     .sb_drain_cand  (sb_drain_cand),
diff -ruN a/rtl/vmu_commit.sv b/rtl/vmu_commit.sv
--- a/rtl/vmu_commit.sv
+++ b/rtl/vmu_commit.sv
@@ -29,12 +29,15 @@
   // store buffer pointers
   input  logic [6:0]           sb_tail,
   input  logic [6:0]           sb_committed,
+  input  logic [6:0]           sb_sent,
 
   // flush
   input  logic                 flush_valid,
   input  logic [4:0]           flush_iid,
   input  logic [4:0]           flush_end,
   input  logic                 flush_pending,
+  input  logic                 kill_pending,
+  input  logic [4:0]           oldest_iid,
   input  logic                 end_taken,
   input  logic [4:0]           end_iid,
   input  logic [4:0]           ldb_end_iid,
@@ -54,6 +57,9 @@
   output logic                 fl_busy,
   output logic [PW-1:0]        fl_pos,
   output logic [6:0]           fl_sb,
+  output logic                 drain_block,
+  output logic                 completion_valid,
+  output logic [4:0]           completion_iid,
   output logic                 flush_done
 );
 
@@ -252,6 +258,47 @@
     end
   end
 
+  // Instructions with records, kept until they complete or are discarded,
+  // and those with 64 store buffer entries or more, whose start position
+  // may have wrapped. The oldest iid moves on by one at each completion.
+  logic [31:0] has_records;
+  logic [31:0] many_entries;
+  logic [4:0]  oldest_before;
+  logic        oldest_moved;
+  logic [6:0]  p7_sb_count;
+
+  assign oldest_moved = oldest_iid != oldest_before;
+  assign completion_valid = oldest_moved;
+  assign completion_iid = oldest_before;
+  assign p7_sb_count = sb_tail - start_sb[p7_iid];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      has_records <= '0;
+      many_entries <= '0;
+      oldest_before <= '0;
+    end else begin
+      oldest_before <= oldest_iid;
+      for (int iid = 0; iid < 32; iid++) begin
+        logic [4:0] offset;
+        offset = 5'(iid) - flush_iid;
+        if ((start_valid && (start_iid == 5'(iid))) || (flush_valid && (offset < flush_span)) || (oldest_moved && (oldest_before == 5'(iid)))) begin
+          has_records[iid] <= 1'b0;
+          many_entries[iid] <= 1'b0;
+        end else if (p7_fire && (p7_iid == 5'(iid)) && !completed[iid]) begin
+          has_records[iid] <= 1'b1;
+          if (started[iid] && p7_sb_count[6]) begin
+            many_entries[iid] <= 1'b1;
+          end
+        end
+      end
+    end
+  end
+
+  // Hold drains from a kill until its flush has cut the store buffer, so
+  // that the cut point stays valid
+  assign drain_block = kill_pending | flush_pending | flush_valid | fl_start;
+
   // Truncation points of a flush
   logic [PW-1:0] kill_pos;
   logic [PW-1:0] kill_age;
@@ -264,8 +311,8 @@
   assign kill_pos = start_pos[flush_iid];
   assign kill_age = kill_pos - head;
   assign kill_sb = start_sb[flush_iid];
-  assign kill_sb_age = kill_sb - sb_committed;
-  assign sb_span = sb_tail - sb_committed;
+  assign kill_sb_age = sb_tail - kill_sb;
+  assign sb_span = sb_tail - sb_sent;
 
   // Entries of the flushed instruction that already retired stay. An
   // instruction that ended at a fault may have completed before its flush,
@@ -287,13 +334,24 @@
   always_comb begin
     if (flush_has_fault || head_in_range) begin
       pos_next = head;
-      sb_next = sb_committed;
     end else if (!started[flush_iid]) begin
       pos_next = tail;
-      sb_next = sb_tail;
     end else begin
       pos_next = (kill_age > count) ? head : kill_pos;
-      sb_next = (kill_sb_age > sb_span) ? sb_committed : kill_sb;
+    end
+  end
+
+  // A trap keeps every retired store entry. A kill discards every entry of
+  // the killed instructions that has not been sent to the cache.
+  always_comb begin
+    if (flush_has_fault) begin
+      sb_next = sb_committed;
+    end else if (!has_records[flush_iid]) begin
+      sb_next = sb_tail;
+    end else if (many_entries[flush_iid] || (kill_sb_age > sb_span)) begin
+      sb_next = sb_sent;
+    end else begin
+      sb_next = kill_sb;
     end
   end
 
diff -ruN a/rtl/vmu_order.sv b/rtl/vmu_order.sv
--- a/rtl/vmu_order.sv
+++ b/rtl/vmu_order.sv
@@ -1,7 +1,8 @@
 // Load and store ordering
 
 module vmu_order #(
-  parameter int RANGES = 4
+  parameter int RANGES = 4,
+  parameter int LOAD_PAGES = 16
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
@@ -30,7 +31,16 @@
   input  logic                 fl_start,
   input  logic [6:0]           fl_sb,
 
-  output logic                 ord_block
+  // instructions in flight and flush range
+  input  logic [31:0]          iid_in_flight,
+  input  logic                 flush_pending,
+  input  logic                 flush_valid,
+  input  logic [4:0]           flush_iid,
+  input  logic [4:0]           flush_end,
+
+  output logic                 ord_block,
+  output logic                 store_held,
+  output logic [4:0]           store_wait_iid
 );
 
   localparam int SLOT_BITS = (RANGES > 1) ? $clog2(RANGES) : 1;
@@ -201,4 +211,181 @@
     end
   end
 
+  // Pages of loads that have not completed, and one catch-all for loads
+  // whose pages find no free slot. A store entry on the page of an older
+  // load waits in the store buffer until that load completes, because a
+  // kill may still send the load again.
+  localparam int WILD = LOAD_PAGES;
+
+  logic [LOAD_PAGES-1:0]        page_valid;
+  logic [LOAD_PAGES-1:0][39:12] page_number;
+  logic [LOAD_PAGES:0][4:0]     page_last;
+  logic                         wild_valid;
+
+  // Pages of the record at P7 against the slots
+  logic [1:0][LOAD_PAGES-1:0] lane_match;
+  logic                       lanes_same_page;
+
+  always_comb begin
+    for (int lane = 0; lane < 2; lane++) begin
+      for (int slot = 0; slot < LOAD_PAGES; slot++) begin
+        lane_match[lane][slot] = page_valid[slot] & (p7_pa[lane][39:12] == page_number[slot]);
+      end
+    end
+  end
+
+  assign lanes_same_page = p7_pa[1][39:12] == p7_pa[0][39:12];
+
+  // Free slots for up to two new pages, lowest and highest
+  logic                          low_found;
+  logic                          high_found;
+  logic [LOAD_PAGES-1:0]         low_free;
+  logic [LOAD_PAGES-1:0]         high_free;
+
+  always_comb begin
+    low_found = 1'b0;
+    high_found = 1'b0;
+    low_free = '0;
+    high_free = '0;
+    for (int slot = LOAD_PAGES - 1; slot >= 0; slot--) begin
+      if (!page_valid[slot]) begin
+        low_found = 1'b1;
+        low_free = '0;
+        low_free[slot] = 1'b1;
+      end
+    end
+    for (int slot = 0; slot < LOAD_PAGES; slot++) begin
+      if (!page_valid[slot]) begin
+        high_found = 1'b1;
+        high_free = '0;
+        high_free[slot] = 1'b1;
+      end
+    end
+  end
+
+  // Slots taken or renewed by the load firing now
+  logic                  load_fire;
+  logic                  lane0_new;
+  logic                  lane1_new;
+  logic [LOAD_PAGES:0]   load_written;
+  logic [LOAD_PAGES-1:0] page_taken;
+
+  assign load_fire = p7_fire & ~p7_store & (|p7_acc);
+  assign lane0_new = p7_acc[0] & ~(|lane_match[0]);
+  assign lane1_new = p7_acc[1] & ~(|lane_match[1]) & ~(lane0_new & lanes_same_page);
+
+  always_comb begin
+    page_taken = '0;
+    load_written = '0;
+    if (load_fire) begin
+      for (int lane = 0; lane < 2; lane++) begin
+        if (p7_acc[lane]) begin
+          load_written[LOAD_PAGES-1:0] = load_written[LOAD_PAGES-1:0] | lane_match[lane];
+        end
+      end
+      if (lane0_new) begin
+        if (low_found) begin
+          page_taken = low_free;
+        end else begin
+          load_written[WILD] = 1'b1;
+        end
+      end
+      if (lane1_new) begin
+        if (high_found && (!lane0_new || (high_free != low_free))) begin
+          page_taken = page_taken | high_free;
+        end else begin
+          load_written[WILD] = 1'b1;
+        end
+      end
+      load_written[LOAD_PAGES-1:0] = load_written[LOAD_PAGES-1:0] | page_taken;
+    end
+  end
+
+  // A slot ends when its youngest load has left the instruction table. A
+  // flush takes the discarded instructions out of the table before its
+  // ties land, so no slot ends while a flush waits or starts.
+  logic [LOAD_PAGES:0] slot_valid_all;
+  logic [LOAD_PAGES:0] load_done;
+  logic                flush_near;
+
+  assign slot_valid_all = {wild_valid, page_valid};
+  assign flush_near = flush_pending | flush_valid;
+
+  always_comb begin
+    for (int slot = 0; slot <= LOAD_PAGES; slot++) begin
+      load_done[slot] = slot_valid_all[slot] & ~iid_in_flight[page_last[slot]] & ~load_written[slot] & ~flush_near;
+    end
+  end
+
+  // Slot update. A flush that discards the youngest load of a slot ties the
+  // slot to the youngest instruction kept, because older loads on it may
+  // remain. That instruction has sent all its records, so it completes
+  // without waiting for a store to drain.
+  logic [4:0] flush_span;
+
+  assign flush_span = flush_end - flush_iid;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      page_valid <= '0;
+      page_number <= '0;
+      page_last <= '0;
+      wild_valid <= 1'b0;
+    end else begin
+      for (int slot = 0; slot <= LOAD_PAGES; slot++) begin
+        logic [4:0] last_offset;
+        last_offset = page_last[slot] - flush_iid;
+        if (load_written[slot]) begin
+          page_last[slot] <= p7_iid;
+        end else if (flush_valid && (last_offset < flush_span)) begin
+          page_last[slot] <= flush_iid - 5'd1;
+        end
+      end
+      for (int slot = 0; slot < LOAD_PAGES; slot++) begin
+        if (page_taken[slot]) begin
+          page_valid[slot] <= 1'b1;
+          page_number[slot] <= (high_free[slot] && lane1_new && !(lane0_new && low_free[slot])) ? p7_pa[1][39:12] : p7_pa[0][39:12];
+        end else if (load_done[slot]) begin
+          page_valid[slot] <= 1'b0;
+        end
+      end
+      if (load_written[WILD]) begin
+        wild_valid <= 1'b1;
+      end else if (load_done[WILD]) begin
+        wild_valid <= 1'b0;
+      end
+    end
+  end
+
+  // A store on a page of an older load waits for the youngest load that has
+  // fired, which is older than the store and completes after every older
+  // one. A flush that discards that load ties the wait to the youngest
+  // instruction kept, so that a reused iid never makes a store wait for a
+  // younger instruction.
+  logic [LOAD_PAGES:0] slot_hit;
+  logic [4:0]          latest_load;
+  logic [4:0]          latest_offset;
+
+  assign latest_offset = latest_load - flush_iid;
+
+  always_comb begin
+    for (int slot = 0; slot < LOAD_PAGES; slot++) begin
+      slot_hit[slot] = (p7_acc[0] & lane_match[0][slot]) | (p7_acc[1] & lane_match[1][slot]);
+    end
+    slot_hit[WILD] = wild_valid;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      latest_load <= '0;
+    end else if (load_fire) begin
+      latest_load <= p7_iid;
+    end else if (flush_valid && (latest_offset < flush_span)) begin
+      latest_load <= flush_iid - 5'd1;
+    end
+  end
+
+  assign store_held = |(slot_hit & ~load_done) & iid_in_flight[latest_load];
+  assign store_wait_iid = latest_load;
+
 endmodule
diff -ruN a/rtl/vmu_sb.sv b/rtl/vmu_sb.sv
--- a/rtl/vmu_sb.sv
+++ b/rtl/vmu_sb.sv
@@ -22,7 +22,13 @@
   input  logic [63:0]          sb_wr_be,
   input  logic [39:3]          sb_wr_addr1,
 
-  // drain
+  // drain, held back for older loads and during a kill
+  input  logic                 store_held,
+  input  logic [4:0]           store_wait_iid,
+  input  logic                 completion_valid,
+  input  logic [4:0]           completion_iid,
+  input  logic                 drain_block,
+  output logic [6:0]           sb_sent,
   input  logic                 drain_go,
   input  logic                 drain_take,
   output logic                 sb_drain_cand,
@@ -68,6 +74,7 @@
 
   assign sb_tail = tail_ptr;
   assign sb_committed = committed_ptr;
+  assign sb_sent = send_ptr;
 
   // Allocation
   logic allocate;
@@ -81,6 +88,30 @@
     end
   end
 
+  // Entries that wait for a load to complete, and the load
+  logic [63:0]      entry_held;
+  logic [63:0][4:0] entry_wait_iid;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      entry_held <= '0;
+    end else begin
+      for (int entry = 0; entry < 64; entry++) begin
+        if (allocate && (tail_ptr[5:0] == 6'(entry))) begin
+          entry_held[entry] <= store_held;
+        end else if (completion_valid && (entry_wait_iid[entry] == completion_iid)) begin
+          entry_held[entry] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (allocate) begin
+      entry_wait_iid[tail_ptr[5:0]] <= store_wait_iid;
+    end
+  end
+
   // Error log sequence
   typedef enum logic [1:0] {
     LOG_IDLE,
@@ -97,12 +128,21 @@
   assign free_error = |entry_err[free_ptr[5:0]];
 
   // Offer a drain for the next cycle when an entry below the committed
-  // pointer lies beyond the one being read now. An error log needs the
-  // address read port, so it holds drains off.
+  // pointer lies beyond the one being read now and waits for no load. An
+  // error log needs the address read port, so it holds drains off, and so
+  // does a kill until its flush has cut the tail.
   logic [6:0] send_next;
+  logic [5:0] send_after;
+  logic       held_now;
+  logic       held_after;
+  logic       send_held;
 
   assign send_next = send_ptr + {6'd0, drain_go};
-  assign sb_drain_cand = (send_next != committed_ptr) & (log_state == LOG_IDLE) & ~(free_answered & free_error);
+  assign send_after = send_ptr[5:0] + 6'd1;
+  assign held_now = entry_held[send_ptr[5:0]];
+  assign held_after = entry_held[send_after];
+  assign send_held = drain_go ? held_after : held_now;
+  assign sb_drain_cand = (send_next != committed_ptr) & ~send_held & ~drain_block & (log_state == LOG_IDLE) & ~(free_answered & free_error);
 
   // Address read port, shared by drains and the error log
   logic [5:0]  read_idx;
@@ -254,10 +294,12 @@
     end
   end
 
-  // Pointer update
+  // Pointer update. A kill may discard retired entries not yet sent.
   logic [6:0] trunc_count;
+  logic       trunc_retired;
 
   assign trunc_count = tail_ptr - fl_sb;
+  assign trunc_retired = trunc_count > (tail_ptr - committed_ptr);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -274,7 +316,11 @@
       end else if (allocate) begin
         tail_ptr <= tail_ptr + 7'd1;
       end
-      committed_ptr <= committed_ptr + {3'd0, cm_sb_commit};
+      if (fl_start && trunc_retired) begin
+        committed_ptr <= fl_sb;
+      end else begin
+        committed_ptr <= committed_ptr + {3'd0, cm_sb_commit};
+      end
       if (drain_go) begin
         send_ptr <= send_ptr + 7'd1;
       end
@@ -313,6 +359,8 @@
       assert (!(drain_go && sb_drain_valid && !drain_take));
       assert (!((log_state == LOG_READ) && sb_drain_valid));
       assert (!(allocate && fl_start));
+      assert (!(fl_start && (cm_sb_commit != 4'd0)));
+      assert (!(fl_start && drain_go));
       assert (!drain_go || (send_ptr != committed_ptr));
       assert (!answer_valid || (answer_idx == {1'b0, answer_ptr[5:0]}));
       assert (!answer_valid || (answer_ptr != send_ptr));
@@ -340,7 +388,8 @@
   end
 
   // Check that an entry retires only with its data and byte enables, that
-  // a flush never discards a retired entry, and that the pointers keep order
+  // a flush never discards an entry read for the cache, that no entry is
+  // read while it waits for a load, and that the pointers keep order
   logic [6:0] answered_span;
   logic [6:0] sent_span;
   logic [6:0] committed_span;
@@ -357,8 +406,10 @@
         assert ((4'(k) >= cm_sb_commit) || entry_written[committed_ptr[5:0] + 6'(k)])
           else $error("store buffer entry %0d retired before its data was written", committed_ptr[5:0] + 6'(k));
       end
-      assert (!fl_start || ((tail_ptr - fl_sb) <= (tail_ptr - committed_ptr)))
-        else $error("flush discards a retired store buffer entry");
+      assert (!fl_start || ((tail_ptr - fl_sb) <= (tail_ptr - send_ptr)))
+        else $error("flush discards a store buffer entry read for the cache");
+      assert (!drain_go || !entry_held[send_ptr[5:0]])
+        else $error("store buffer entry %0d read while it waits for a load", send_ptr[5:0]);
       assert ((answered_span <= sent_span) && (sent_span <= committed_span) && (committed_span <= held_span) && (held_span <= 7'd64))
         else $error("store buffer pointers out of order");
     end
diff -ruN a/rtl/vmu_seq_if.sv b/rtl/vmu_seq_if.sv
--- a/rtl/vmu_seq_if.sv
+++ b/rtl/vmu_seq_if.sv
@@ -94,6 +94,7 @@
 
   // instruction descriptors
   output logic [4:0]       oldest_iid,
+  output logic [31:0]      iid_in_flight,
   output logic [31:0]      desc_ff,
   output logic [31:0][1:0] desc_eew,
   output logic [31:0][1:0] desc_emul,
@@ -241,6 +242,7 @@
     queue_vstart = queue_q[0].vstart;
     queue_user = queue_q[0].user;
     oldest_iid = oldest_q;
+    iid_in_flight = desc_valid;
   end
 
   // A kill seen and not yet flushed, and a flush waiting for the one in progress
