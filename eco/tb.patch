--- a/tb/vmu_agents.sv
+++ b/tb/vmu_agents.sv
@@ -53,8 +53,8 @@
   bit      page_check_probed = 0;
   int      page_check_longest = 0;
   longint  page_check_hits = 0;
-  longint  page_check_refill_waits = 0;
-  int      page_check_longest_with_refill = 0;
+  longint  page_check_refill_hits = 0;
+  int      page_check_longest_after_refill = 0;
 
   function automatic void fail(string text);
     failures++;
@@ -164,6 +164,11 @@
     bit         limit_pages;
     bit         allowed_pages [bit [27:0]];
 
+    // First read of a watched line, with the falling edge that saw it
+    bit         watch_armed;
+    bit [33:0]  watch_line;
+    longint     watch_cycle;
+
     longint requests;
     longint line_requests;
     longint pair_requests;
@@ -189,6 +194,9 @@
       error_words = '0;
       same_word_pairs = 0;
       same_word_unmatched = 0;
+      watch_armed = 0;
+      watch_line = '0;
+      watch_cycle = -1;
       reset();
     endfunction
 
@@ -203,6 +211,13 @@
       limit_pages = 0;
     endfunction
 
+    // Watch for the first read of a line
+    function void watch(bit [33:0] line);
+      watch_armed = 1;
+      watch_line = line;
+      watch_cycle = -1;
+    endfunction
+
     function void reset();
       credits = 16;
       response_due.delete();
@@ -333,6 +348,10 @@
       requests++;
       if (write)
         write_requests++;
+      if (watch_armed && !write && address0[39:6] == watch_line) begin
+        watch_armed = 0;
+        watch_cycle = cycle;
+      end
       reply = random_row();
       error = '0;
       if (kind == 1'b0) begin
--- a/tb/vmu_page_probe.sv
+++ b/tb/vmu_page_probe.sv
@@ -3,21 +3,23 @@
 `timescale 1ns/1ps
 
 module vmu_page_probe (
-  input logic       clk,
-  input logic       rst_n,
-  input logic       enter,
-  input logic [4:0] enter_iid,
-  input logic       advance_front,
-  input logic       advance_back,
-  input logic       tlb_hold,
-  input logic [1:0] lookup,
-  input logic [1:0] found,
-  input logic       entry_fresh,
-  input logic       flush_valid,
-  input logic [4:0] flush_iid,
-  input logic [4:0] flush_end,
-  input logic       commit_take,
-  input logic [4:0] commit_iid
+  input logic             clk,
+  input logic             rst_n,
+  input logic             enter,
+  input logic [4:0]       enter_iid,
+  input logic             advance_front,
+  input logic             advance_back,
+  input logic             tlb_hold,
+  input logic [1:0]       lookup,
+  input logic [1:0][26:0] lookup_page,
+  input logic [1:0]       found,
+  input logic             refill,
+  input logic [26:0]      refill_page,
+  input logic             flush_valid,
+  input logic [4:0]       flush_iid,
+  input logic [4:0]       flush_end,
+  input logic             commit_take,
+  input logic [4:0]       commit_iid
 );
   import vmu_agents_pkg::*;
 
@@ -28,25 +30,34 @@
     int     stage;
     longint entered;
     int     waited;
-    int     refill_waited;
     bit     looked_up;
     bit     hit;
+    bit     met_refill;
   } step_t;
 
-  step_t  steps [$];
-  longint edges = 0;
-  bit     lost = 0;
+  step_t     steps [$];
+  longint    edges = 0;
+  bit        lost = 0;
+  bit        refill_before = 0;
+  bit [26:0] refill_page_before = '0;
 
   function automatic bit in_flush(int iid);
     return 5'(iid - flush_iid) < 5'(flush_end - flush_iid);
   endfunction
 
+  function automatic bit took_refill();
+    for (int lane = 0; lane < 2; lane++)
+      if (lookup[lane] && lookup_page[lane] == refill_page_before)
+        return refill_before;
+    return 0;
+  endfunction
+
   initial begin
     page_check_probed = 1;
     page_check_longest = 0;
     page_check_hits = 0;
-    page_check_refill_waits = 0;
-    page_check_longest_with_refill = 0;
+    page_check_refill_hits = 0;
+    page_check_longest_after_refill = 0;
   end
 
   always @(posedge clk) begin
@@ -63,24 +74,26 @@
           if (in_flush(steps[k].iid))
             steps.delete(k);
 
-      // Classify the step at P4 in its first cycle there
+      // Classify the step at P4 in its first cycle there. A lane that picked up the refill of
+      // its own page on the way in missed at the tag compare, so its step is no hit.
       position = -1;
       foreach (steps[k])
         if (steps[k].stage == 4 && position < 0)
           position = k;
       if (position >= 0 && !steps[position].looked_up) begin
         steps[position].looked_up = 1;
-        steps[position].hit = lookup != 2'b00 && (lookup & ~found) == 2'b00;
+        steps[position].hit = lookup != 2'b00 && (lookup & ~found) == 2'b00 && !took_refill();
       end
 
-      // Charge waits outside the step's own check: P7 held by the data paths, P1 to P3 held
-      // behind an older step's lookup, and a hit at P4 reading again after another page's
-      // refill wrote the entry macros
+      // Mark a step at P4 in the cycle after a refill
+      if (position >= 0 && refill_before)
+        steps[position].met_refill = 1;
+
+      // Charge the waits that lie outside the check: P7 held by the data paths, and P1 to P3
+      // held behind an older step's lookup
       foreach (steps[k])
         if (!advance_back || (tlb_hold && steps[k].stage < 4))
           steps[k].waited++;
-        else if (tlb_hold && steps[k].stage == 4 && steps[k].hit && !entry_fresh)
-          steps[k].refill_waited++;
 
       // Take the commit status
       if (commit_take) begin
@@ -91,19 +104,20 @@
           lost = 1;
         end else begin
           step = steps.pop_front();
-          latency = int'(edges - step.entered) - step.waited - step.refill_waited;
+          latency = int'(edges - step.entered) - step.waited;
           if (step.hit) begin
             page_check_hits++;
             if (latency > page_check_longest)
               page_check_longest = latency;
-            if (step.refill_waited != 0) begin
-              page_check_refill_waits++;
-              if (latency + step.refill_waited > page_check_longest_with_refill)
-                page_check_longest_with_refill = latency + step.refill_waited;
+            if (step.met_refill) begin
+              page_check_refill_hits++;
+              if (latency > page_check_longest_after_refill)
+                page_check_longest_after_refill = latency;
             end
             if (latency > LIMIT)
-              fail($sformatf("page check on a micro-TLB hit took %0d cycles (instruction %0d, address in %0d cycles ago, %0d of them waiting outside the check), at most %0d allowed",
-                             latency, step.iid, edges - step.entered, step.waited + step.refill_waited, LIMIT));
+              fail($sformatf("page check on a micro-TLB hit took %0d cycles (instruction %0d, address in %0d cycles ago, %0d of them waiting outside the check%s), at most %0d allowed",
+                             latency, step.iid, edges - step.entered, step.waited,
+                             step.met_refill ? ", at P4 after a refill" : "", LIMIT));
           end
         end
       end
@@ -122,30 +136,35 @@
         step.stage = 1;
         step.entered = edges;
         step.waited = 0;
-        step.refill_waited = 0;
         step.looked_up = 0;
         step.hit = 0;
+        step.met_refill = 0;
         steps.push_back(step);
       end
     end
+    refill_before = refill;
+    refill_page_before = refill_page;
   end
 endmodule
 
-// Probe the page check pipeline of every design instance
-bind vmu vmu_page_probe u_page_probe (
+// Bind into the address generator rather than the top, so that a netlist bench, in which
+// synthesis has flattened the units, builds without the probe
+bind vmu_agu vmu_page_probe u_page_probe (
   .clk           (clk),
-  .rst_n         (core_rst_n),
-  .enter         (u_agu.emit),
-  .enter_iid     (u_agu.step_gen.iid),
-  .advance_front (u_agu.advance_front),
-  .advance_back  (u_agu.advance_back),
+  .rst_n         (rst_n),
+  .enter         (emit),
+  .enter_iid     (step_gen.iid),
+  .advance_front (advance_front),
+  .advance_back  (advance_back),
   .tlb_hold      (tlb_hold),
   .lookup        (p4_need),
+  .lookup_page   (p4_vpn),
   .found         (u_utlb.hit4_q | u_utlb.fault4_q),
-  .entry_fresh   (u_utlb.fresh_q),
+  .refill        (u_utlb.refill_write),
+  .refill_page   (u_utlb.response_vpn_q),
   .flush_valid   (flush_valid),
   .flush_iid     (flush_iid),
   .flush_end     (flush_end),
-  .commit_take   (p7_fire),
+  .commit_take   (vmu.p7_fire),
   .commit_iid    (p7_iid)
 );
--- a/tb/vmu_runs.sv
+++ b/tb/vmu_runs.sv
@@ -10,6 +10,9 @@
   localparam int MUST_OK = 1;
   localparam int EITHER = 2;
 
+  // Page check on a micro-TLB hit, in cycles
+  localparam int PAGE_CHECK_LIMIT = 7;
+
   // Page kinds behind a region
   typedef enum int {
     GOOD, UNMAPPED, READ_ONLY, NO_ACCESS, USER_PAGE, UNCACHED, PMP_DENIED, PMP_READ_ONLY
@@ -48,6 +51,10 @@
     bit [63:0]  target_base [$];
     int         target_pages [$];
 
+    // Page checks of lone loads timed at the ports
+    longint     port_timed_loads = 0;
+    int         port_longest = 0;
+
     function new();
       model = new();
       cache = new(model);
@@ -614,11 +621,15 @@
       if (page_check_probed) begin
         note($sformatf("%0d page checks on a micro-TLB hit, the longest %0d cycles", page_check_hits,
                        page_check_longest));
-        if (page_check_refill_waits != 0)
-          note($sformatf("%0d of them waited at P4 for a refill of another page, the longest %0d cycles with that wait",
-                         page_check_refill_waits, page_check_longest_with_refill));
-        $display("FIGURE page_check_hit_cycles %0d", page_check_longest);
+        note($sformatf("%0d of them at P4 in the cycle after another page's refill, the longest %0d cycles",
+                       page_check_refill_hits, page_check_longest_after_refill));
       end
+      if (port_timed_loads != 0)
+        note($sformatf("%0d lone loads timed at the ports, the longest page check %0d cycles",
+                       port_timed_loads, port_longest));
+      if (page_check_probed || port_timed_loads != 0)
+        $display("FIGURE page_check_hit_cycles %0d",
+                 page_check_longest > port_longest ? page_check_longest : port_longest);
       $display("FIGURE cycles %0d", cycle);
       if (failures == 0)
         $display("BENCH PASS");
@@ -1253,6 +1264,185 @@
       mix.edge_percent = 30;
       for (int k = 0; k < 40; k++)
         void'(random_access(mix));
+      wait_quiet();
+
+      // Kill a load while its walk is outstanding, then answer the walk while hits on two
+      // resident pages pass P3 and P4. The walker's own latency is set out of reach, and the test
+      // sets the answer's cycle. The micro-TLB is emptied whenever the cold pages run out, so
+      // that no refill evicts a resident page.
+      note("tlb: hits at P4 when the walk of a killed load refills another page");
+      begin
+        bit [63:0] resident;
+        bit [63:0] cold;
+        bit [26:0] cold_vpn;
+        longint hits;
+        longint met;
+        longint requests;
+        int waited;
+        issue_record missing;
+        resident = region(2);
+        cold = region(24);
+        hits = page_check_hits;
+        met = page_check_refill_hits;
+        walker.ready_percent = 100;
+        walker.stray_percent = 0;
+        for (int round = 0; round < 240; round++) begin
+          // Empty the micro-TLB and warm the resident pages
+          if (round % 24 == 0) begin
+            wait_quiet();
+            walker.latency_min = 6;
+            walker.latency_max = 12;
+            sequencer.invalidate_request = 1;
+            cycles(4);
+            warm_pages(resident, 2);
+            walker.latency_min = 100000;
+            walker.latency_max = 100000;
+          end
+
+          // Start a walk and kill its load
+          cold_vpn = cold[38:12] + 27'(round % 24);
+          missing = push(access(0, UNIT, 3, 0, 9, {25'h0, cold_vpn, 12'h0} + 64'd64, 8));
+          missing.reissue = 0;
+          waited = 0;
+          while (!(walker.busy && walker.vpn == cold_vpn) && waited < 200) begin
+            clock_rise();
+            waited++;
+          end
+          if (!(walker.busy && walker.vpn == cold_vpn))
+            fail($sformatf("no walk of page 0x%0h seen", cold_vpn));
+          sequencer.paused = 1;
+          sequencer.request_kill(missing);
+          while (sequencer.kill_target != null || sequencer.inflight.size() != 0)
+            clock_rise();
+          cycles(4);
+          settle_killed();
+          sequencer.paused = 0;
+
+          // Answer the walk a few cycles after the first hit reaches the cache
+          requests = cache.requests;
+          void'(push(access(0, UNIT, 0, 3, 16, resident, 512)));
+          void'(push(access(0, UNIT, 0, 3, 24, resident + 64'd4096, 512)));
+          waited = 0;
+          while (cache.requests == requests && waited < 200) begin
+            clock_rise();
+            waited++;
+          end
+          walker.due = cycle + longint'(random_range(0, 6));
+          wait_idle();
+        end
+        if (page_check_probed)
+          note($sformatf("tlb: %0d hits, %0d of them at P4 in the cycle after another page's refill",
+                         page_check_hits - hits, page_check_refill_hits - met));
+      end
+
+      // Time lone hits at the ports while the walk of a killed load refills another page. A load
+      // alone in an idle pipe, with a cache credit free and no store draining, registers its
+      // request nine edges after the edge that accepts it when its page check takes seven
+      // cycles. The walk is answered 0 to 14 edges after acceptance, which spans the load from
+      // P1 to P7, both for a line on lane 0 and for a strided pair on both lanes.
+      note("tlb: lone hits timed at the ports while another page is refilled");
+      begin
+        bit [63:0] resident;
+        bit [63:0] cold;
+        bit [26:0] cold_vpn;
+        bit [63:0] address;
+        longint met;
+        longint accept_edge;
+        longint request_edge;
+        int offset;
+        int answered;
+        int took;
+        int waited;
+        bit during_load;
+        issue_record missing;
+        issue_record load;
+        instruction_t instruction;
+        resident = region(2);
+        cold = region(24);
+        met = page_check_refill_hits;
+        walker.ready_percent = 100;
+        walker.stray_percent = 0;
+        for (int round = 0; round < 90; round++) begin
+          offset = (round / 2) % 15;
+
+          // Empty the micro-TLB and warm the resident pages
+          if (round % 24 == 0) begin
+            wait_quiet();
+            walker.latency_min = 6;
+            walker.latency_max = 12;
+            sequencer.invalidate_request = 1;
+            cycles(4);
+            warm_pages(resident, 2);
+            walker.latency_min = 100000;
+            walker.latency_max = 100000;
+          end
+
+          // Start a walk from an empty pipe and kill its load
+          wait_quiet();
+          cold_vpn = cold[38:12] + 27'(round % 24);
+          missing = push(access(0, UNIT, 3, 0, 9, {25'h0, cold_vpn, 12'h0} + 64'd64, 8));
+          missing.reissue = 0;
+          waited = 0;
+          while (!(walker.busy && walker.vpn == cold_vpn) && waited < 200) begin
+            clock_rise();
+            waited++;
+          end
+          if (!(walker.busy && walker.vpn == cold_vpn))
+            fail($sformatf("no walk of page 0x%0h seen", cold_vpn));
+          sequencer.paused = 1;
+          sequencer.request_kill(missing);
+          while (sequencer.kill_target != null || sequencer.inflight.size() != 0)
+            clock_rise();
+          cycles(4);
+          settle_killed();
+          cycles(4);
+
+          // Offer the load at the next falling edge and set the walk's answer from there. The
+          // agent answers at the falling edge of cycle due, so the unit takes the response at
+          // the rising edge that follows, as it takes an instruction.
+          if (round % 2 == 0)
+            instruction = access(0, UNIT, 3, 0, 16, resident + 64'(64 * random_range(0, 63)), 8);
+          else
+            instruction = strided(0, 3, 0, 17, resident + 64'(8 * random_range(0, 511)), 4096, 2);
+          address = instruction.base;
+          cache.watch({model.pages[address[38:12]].ppn, address[11:6]});
+          load = push(instruction);
+          walker.due = cycle + 1 + longint'(offset);
+          sequencer.paused = 0;
+          wait_idle();
+
+          // Number each rising edge by the falling edge before it. The request seen at a
+          // falling edge was registered at the rising edge before that one.
+          if (cache.watch_cycle < 0) begin
+            cache.watch_armed = 0;
+            fail($sformatf("%s on a resident page sent no cache request", load.describe()));
+            continue;
+          end
+          accept_edge = load.issue_cycle;
+          request_edge = cache.watch_cycle - 1;
+          answered = int'(walker.due - accept_edge);
+          took = int'(request_edge - accept_edge) - 2;
+          during_load = answered >= 0 && answered <= int'(request_edge - accept_edge);
+          port_timed_loads++;
+          if (took > port_longest)
+            port_longest = took;
+          if (!during_load && took != PAGE_CHECK_LIMIT)
+            fail($sformatf("page check timed at the ports took %0d cycles with no walk answered during the load, exactly %0d expected (request %0d edges after acceptance): %s accepted in cycle %0d",
+                           took, PAGE_CHECK_LIMIT, request_edge - accept_edge, load.describe(), accept_edge));
+          else if (took > PAGE_CHECK_LIMIT)
+            fail($sformatf("page check timed at the ports took %0d cycles, at most %0d allowed (request %0d edges after acceptance, walk of another page answered %0d edges after it): %s accepted in cycle %0d",
+                           took, PAGE_CHECK_LIMIT, request_edge - accept_edge, answered, load.describe(), accept_edge));
+        end
+
+        // Show that the sweep puts hits at P4 in the cycle after the refill
+        if (page_check_probed) begin
+          note($sformatf("tlb: %0d lone loads timed at the ports, %0d of them at P4 in the cycle after another page's refill",
+                         port_timed_loads, page_check_refill_hits - met));
+          if (page_check_refill_hits - met < 4)
+            fail($sformatf("only %0d lone loads reached P4 in the cycle after another page's refill, at least 4 expected",
+                           page_check_refill_hits - met));
+        end
+      end
       finish_run();
     endtask
 
