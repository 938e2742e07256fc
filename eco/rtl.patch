--- a/rtl/vmu_utlb.sv
+++ b/rtl/vmu_utlb.sv
@@ -98,6 +98,8 @@
   logic [1:0]        hit4_next;
   logic [1:0][4:0]   index4_next;
   logic [1:0]        fault4_next;
+  logic [1:0]        need4_next;
+  logic [1:0]        refill4_next;
   logic [31:0]       valid_next;
 
   // P2: compare both lanes against every tag
@@ -225,6 +227,10 @@
         fault4_next[lane] = fault4_q[lane];
       end
 
+      // Mark a lane that takes the refill at P4, since its read went to another entry
+      need4_next[lane] = advance_front ? p3_need[lane] : p4_need[lane];
+      refill4_next[lane] = refill_write & need4_next[lane] & (vpn4_next[lane] == response_vpn_q);
+
       if (refill_write) begin
         if (vpn3_next[lane] == response_vpn_q) begin
           hit3_next[lane] = 32'd1 << victim;
@@ -293,7 +299,7 @@
       hit4_q <= hit4_next;
       index4_q <= index4_next;
       fault4_q <= fault4_next;
-      fresh_q <= ~refill_write;
+      fresh_q <= ~|refill4_next;
 
       if (invalidate_q) begin
         fault_valid_q <= 1'b0;
