// Vicosa-VMU micro-TLB replacement probe

`timescale 1ns/1ps

package vmu_tlb_probe_pkg;
  // Round-robin pointer as the replacement rule moves it, and what the probe has seen
  int     replace_pointer = 0;
  longint replace_refills = 0;
  longint replace_waits = 0;
  int     sole_free_pointer_used [32];
endpackage

module vmu_tlb_probe (
  input logic             clk,
  input logic             rst_n,
  input logic             pending,
  input logic             invalidate,
  input logic [31:0]      valid,
  input logic [1:0]       p3_need,
  input logic [1:0][31:0] p3_hits,
  input logic [1:0]       p4_need,
  input logic [1:0]       p4_hit,
  input logic [1:0][4:0]  p4_index,
  input logic             write,
  input logic [4:0]       write_entry
);
  import vmu_agents_pkg::*;
  import vmu_tlb_probe_pkg::*;

  // A pending refill takes the lowest-numbered invalid entry that no lane in P3 or P4 uses, else
  // the pointer's entry if no lane uses it, else waits. The pointer moves on in every such cycle.
  always @(posedge clk) begin
    bit [31:0] used;
    bit [31:0] free;
    int        expected;
    if (rst_n !== 1'b1) begin
      replace_pointer = 0;
    end else if (pending === 1'b1 && invalidate === 1'b0) begin
      used = '0;
      for (int lane = 0; lane < 2; lane++) begin
        if (p3_need[lane])
          used |= p3_hits[lane];
        if (p4_need[lane] && p4_hit[lane])
          used[p4_index[lane]] = 1'b1;
      end
      free = ~valid & ~used;
      expected = -1;
      for (int n = 31; n >= 0; n--)
        if (free[n])
          expected = n;
      if (expected < 0 && !used[replace_pointer])
        expected = replace_pointer;
      if ($countones(free) == 1 && used[replace_pointer])
        sole_free_pointer_used[expected]++;

      if (expected < 0 && write !== 1'b0)
        fail($sformatf("micro-TLB refill wrote entry %0d while every entry is valid or in use and the pointer's entry %0d is in use",
                       write_entry, replace_pointer));
      else if (expected >= 0 && (write !== 1'b1 || int'(write_entry) != expected))
        fail($sformatf("micro-TLB refill %s, expected entry %0d (free entries %h, in use %h, pointer %0d)",
                       write === 1'b1 ? $sformatf("wrote entry %0d", write_entry) : "waited", expected, free, used,
                       replace_pointer));
      if (expected < 0)
        replace_waits++;
      else
        replace_refills++;
      replace_pointer = (replace_pointer + 1) % 32;
    end else if (write !== 1'b0) begin
      fail($sformatf("micro-TLB entry %0d written with no refill pending", write_entry));
    end
  end
endmodule

bind vmu_utlb vmu_tlb_probe u_tlb_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .pending     (refill_pending_q),
  .invalidate  (invalidate_q),
  .valid       (valid_q),
  .p3_need     (p3_need),
  .p3_hits     (hit3_q),
  .p4_need     (p4_need),
  .p4_hit      (hit4_q),
  .p4_index    (index4_q),
  .write       (ram_wr_en[0]),
  .write_entry (ram_wr_addr[0])
);
