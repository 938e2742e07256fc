diff -ruN a/rtl/vmu.sv b/rtl/vmu.sv
--- a/rtl/vmu.sv
+++ b/rtl/vmu.sv
@@ -131,6 +131,7 @@
   logic               flush_valid;
   logic [4:0]         flush_iid;
   logic [4:0]         flush_end;
+  logic               flush_kill;
   logic               kill_pending;
   logic               flush_pending;
   logic               end_pending;
@@ -436,6 +437,7 @@
     .flush_valid       (flush_valid),
     .flush_iid         (flush_iid),
     .flush_end         (flush_end),
+    .flush_kill        (flush_kill),
     .flush_done        (flush_done),
     .kill_pending      (kill_pending),
     .flush_pending     (flush_pending),
@@ -657,6 +659,7 @@
     .flush_valid    (flush_valid),
     .flush_iid      (flush_iid),
     .flush_end      (flush_end),
+    .flush_kill     (flush_kill),
     .flush_pending  (flush_pending),
     .kill_pending   (kill_pending),
     .oldest_iid     (oldest_iid),
diff -ruN a/rtl/vmu_commit.sv b/rtl/vmu_commit.sv
--- a/rtl/vmu_commit.sv
+++ b/rtl/vmu_commit.sv
@@ -35,6 +35,7 @@
   input  logic                 flush_valid,
   input  logic [4:0]           flush_iid,
   input  logic [4:0]           flush_end,
+  input  logic                 flush_kill,
   input  logic                 flush_pending,
   input  logic                 kill_pending,
   input  logic [4:0]           oldest_iid,
@@ -320,9 +321,11 @@
   logic [4:0] fault_iid;
   logic [4:0] fault_offset;
   logic       flush_has_fault;
+  logic       trap_cut;
 
   assign fault_offset = fault_iid - flush_iid;
   assign flush_has_fault = fault_reported & (fault_offset < flush_span);
+  assign trap_cut = flush_has_fault & ~flush_kill;
 
   // Cut at the head when the instruction at the head belongs to the range.
   // The named instruction may have ended with younger ones behind it, and
@@ -342,9 +345,10 @@
   end
 
   // A trap keeps every retired store entry. A kill discards every entry of
-  // the killed instructions that has not been sent to the cache.
+  // the killed instructions that has not been sent to the cache, whatever
+  // fault has been reported inside its range.
   always_comb begin
-    if (flush_has_fault) begin
+    if (trap_cut) begin
       sb_next = sb_committed;
     end else if (!has_records[flush_iid]) begin
       sb_next = sb_tail;
diff -ruN a/rtl/vmu_seq_if.sv b/rtl/vmu_seq_if.sv
--- a/rtl/vmu_seq_if.sv
+++ b/rtl/vmu_seq_if.sv
@@ -88,6 +88,7 @@
   output logic             flush_valid,
   output logic [4:0]       flush_iid,
   output logic [4:0]       flush_end,
+  output logic             flush_kill,
   input  logic             flush_done,
   output logic             kill_pending,
   output logic             flush_pending,
@@ -158,6 +159,7 @@
   logic               pending_q;
   logic [4:0]         pending_iid_q;
   logic [4:0]         pending_end_q;
+  logic               pending_kill_q;
 
   queue_entry_t       issue_entry;
   logic               issue;
@@ -178,6 +180,7 @@
   logic               flush_event;
   logic [4:0]         event_iid;
   logic [4:0]         event_end;
+  logic               event_kill;
   logic [4:0]         alloc_next;
   logic [4:0]         oldest_next;
   logic [31:0]        discard;
@@ -303,6 +306,7 @@
   // Start a flush for a kill or for an instruction that ended on a fault
   always_comb begin
     flush_event = 1'b0;
+    event_kill = 1'b0;
     event_iid = end_iid;
     event_end = alloc_q;
     alloc_plus_one = alloc_q + 5'd1;
@@ -313,10 +317,12 @@
     end
     if (kill_q & kill_done_q & (alloc_q != oldest_q)) begin
       flush_event = 1'b1;
+      event_kill = 1'b1;
       event_iid = oldest_q;
       alloc_base = oldest_q;
     end else if (kill_q & ~kill_done_q & kill_found) begin
       flush_event = 1'b1;
+      event_kill = 1'b1;
       event_iid = kill_iid;
       alloc_base = kill_iid;
     end else if (complete & end_fault) begin
@@ -458,10 +464,12 @@
       flush_valid <= 1'b0;
       flush_iid <= '0;
       flush_end <= '0;
+      flush_kill <= 1'b0;
       flush_busy <= 1'b0;
       pending_q <= 1'b0;
       pending_iid_q <= '0;
       pending_end_q <= '0;
+      pending_kill_q <= 1'b0;
     end else begin
       kill_q <= seq_kill_valid;
       kill_tag_q <= seq_kill_tag;
@@ -519,11 +527,13 @@
           flush_busy <= 1'b1;
           flush_iid <= event_iid;
           flush_end <= event_end;
+          flush_kill <= event_kill;
         end
       end else if (flush_done) begin
         if (flush_event | pending_q) begin
           flush_valid <= 1'b1;
           flush_iid <= flush_event ? event_iid : pending_iid_q;
+          flush_kill <= flush_event ? event_kill : pending_kill_q;
           flush_end <= pending_q ? pending_end_q : event_end;
           pending_q <= 1'b0;
         end else begin
@@ -531,6 +541,7 @@
         end
       end else if (flush_event) begin
         pending_iid_q <= event_iid;
+        pending_kill_q <= event_kill;
         if (!pending_q) begin
           pending_end_q <= event_end;
         end
