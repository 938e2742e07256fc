// Vicosa-VMU micro-TLB parity injection testbench

`timescale 1ns/1ps

package vmu_inject_pkg;
  import vmu_model_pkg::*;
  import vmu_agents_pkg::*;
  import vmu_sequencer_pkg::*;
  import vmu_runs_pkg::*;
  import vmu_tlb_probe_pkg::*;

  // Micro-TLB data upset, one request bit for each of the two macros. A row number of 0 or more
  // flips that row instead of the rows that hold the physical page.
  int        upset_probes = 0;
  bit [1:0]  upset_pending = '0;
  bit [27:0] upset_ppn = '0;
  int        upset_row = -1;
  int        upset_bit = 0;
  int        upset_rows = 0;
  bit [27:0] row_ppn [32];

  class inject_runs extends bench_runs;
    // Fill the micro-TLB and return the last page looked up
    task automatic fill_tlb(bit [63:0] area, int first, output bit [63:0] last);
      for (int p = 0; p < 32; p++) begin
        last = area + 64'(4096 * (first + p));
        void'(push(access(0, UNIT, 3, 0, 1 + p % 6, last + 64'(64 * (p % 16)), 1)));
      end
      wait_idle();
    endtask

    task automatic test_tlb_parity();
      bit [63:0] area;
      bit [63:0] page;
      bit [26:0] vpn;
      bit [27:0] ppn;
      int bits [8];
      int walks_before;
      int walks_seen;
      bit [1:0] macros [8];
      issue_record item;
      bring_up();
      walker.latency_min = 6;
      walker.latency_max = 12;
      cache.latency_min = 3;
      cache.latency_max = 6;
      area = region(40);
      bits = '{0, 13, 27, 29, 31, 32, 5, 20};
      macros = '{2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b01, 2'b10};
      for (int round = 0; round < 8; round++) begin
        wait_quiet();
        fill_tlb(area, (round * 3) % 9, page);
        vpn = page[38:12];
        ppn = model.pages[vpn].ppn;
        note($sformatf("tlb_parity: round %0d, page 0x%0h at physical page 0x%0h", round, vpn, ppn));

        // Upset the entry data
        upset_ppn = ppn;
        upset_bit = bits[round];
        upset_rows = 0;
        upset_pending = macros[round];
        cycles(2);
        if (upset_rows == 0) begin
          fail($sformatf("physical page 0x%0h not found in the micro-TLB data", ppn));
          continue;
        end

        // Look the page up on both lanes, reaching only its own physical page
        walks_before = walker.walks_of.exists(vpn) ? walker.walks_of[vpn] : 0;
        cache.allowed_pages.delete();
        cache.allowed_pages[ppn] = 1'b1;
        cache.limit_pages = 1;
        void'(push(access(0, UNIT, 3, 0, 9, page + 64'd512, 8)));
        void'(push(strided(round % 2, 3, 1, 10, page + 64'd1024, 8, 16)));
        wait_idle(2000);
        walks_seen = walker.walks_of[vpn] - walks_before;
        if (walks_seen == 0)
          fail($sformatf("page 0x%0h not walked again after its entry data was upset", vpn));
        else if (walks_seen > 2)
          fail($sformatf("page 0x%0h walked %0d times after one upset", vpn, walks_seen));

        // Look it up again, now from the refilled entry
        walks_before = walker.walks_of[vpn];
        item = push(strided(1 - round % 2, 3, 1, 12, page + 64'd2048, 16, 16));
        void'(push(access(0, UNIT, 0, 0, 14, page + 64'd3000, 40)));
        wait_idle(2000);
        if (walker.walks_of[vpn] != walks_before)
          fail($sformatf("page 0x%0h walked again after its entry was refilled", vpn));
        cache.limit_pages = 0;
        note($sformatf("tlb_parity: page walked %0d times after the upset", walks_seen));
      end
      finish_run();
    endtask

    // Page of the area held in a micro-TLB row, or -1
    function automatic int page_in_row(bit [63:0] area, int first, int row);
      for (int p = 0; p < 33; p++)
        if (model.pages[27'(area[38:12] + 27'(first + p))].ppn == row_ppn[row])
          return first + p;
      return -1;
    endfunction

    // A parity error clears one entry of a full micro-TLB, which leaves it the only free entry at
    // the refill. The other lane holds the round-robin pointer's entry at P4, so the refill may
    // neither take that entry nor wait for it.
    task automatic test_tlb_sole_free();
      bit [63:0] area;
      bit [63:0] page;
      bit [63:0] bad_page;
      bit [63:0] held_page;
      int rows [4];
      int first;
      int bad;
      int held;
      int seen_before;
      issue_record item;
      bring_up();
      walker.latency_min = 6;
      walker.latency_max = 12;
      area = region(48);
      rows = '{25, 0, 31, 25};
      for (int round = 0; round < 4; round++) begin
        wait_quiet();
        sequencer.invalidate_request = 1;
        cycles(4);
        first = round * 4;
        fill_tlb(area, first, page);

        // Move the pointer off the row to clear with one more refill, which evicts the pointer's entry
        if (replace_pointer == rows[round]) begin
          void'(push(access(0, UNIT, 3, 0, 7, area + 64'(4096 * (first + 32)), 1)));
          wait_idle();
        end

        // Read the rows, then upset the chosen one
        upset_row = -2;
        upset_pending = 2'b11;
        cycles(2);
        bad = page_in_row(area, first, rows[round]);
        held = page_in_row(area, first, replace_pointer);
        if (bad < 0 || held < 0) begin
          fail($sformatf("tlb_sole_free: rows %0d and %0d do not hold pages of the fill", rows[round], replace_pointer));
          continue;
        end
        upset_row = rows[round];
        upset_bit = 5 + round;
        upset_pending = 2'b11;
        cycles(2);
        note($sformatf("tlb_sole_free: round %0d, row %0d upset (page %0d), pointer at row %0d (page %0d)",
                       round, rows[round], bad, replace_pointer, held));

        // One pair: the upset page on one lane, the pointer's page on the other
        bad_page = area + 64'(4096 * bad);
        held_page = area + 64'(4096 * held);
        seen_before = sole_free_pointer_used[rows[round]];
        if (round % 2 == 0)
          item = push(strided(0, 3, 0, 12, bad_page + 64'd256, longint'(held_page) - longint'(bad_page), 2));
        else
          item = push(strided(0, 3, 0, 12, held_page + 64'd512, longint'(bad_page) - longint'(held_page), 2));
        wait_idle(2000);
        if (sole_free_pointer_used[rows[round]] == seen_before)
          fail($sformatf("tlb_sole_free: row %0d was never the only free entry at a refill with the pointer's entry in use",
                         rows[round]));
        upset_row = -1;
      end
      note($sformatf("tlb_sole_free: %0d refills and %0d waits checked by the replacement probe", replace_refills, replace_waits));
      finish_run();
    endtask
  endclass

endpackage

// Entry data upset in one micro-TLB macro
module tlb_upset;
  import vmu_agents_pkg::*;
  import vmu_inject_pkg::*;

  int number;

  initial number = upset_probes++;

  // Flip one bit of every row that holds the page, or of one row. A row number of -2 only reads
  // the rows' physical pages.
  always @(negedge fakeregfile_32x46.rclk)
    if (upset_pending[number]) begin
      upset_pending[number] = 1'b0;
      for (int row = 0; row < 32; row++)
        row_ppn[row] = fakeregfile_32x46.memory[row][27:0];
      for (int row = 0; row < 32; row++)
        if (upset_row == -1 ? fakeregfile_32x46.memory[row][27:0] == upset_ppn : row == upset_row) begin
          fakeregfile_32x46.memory[row][upset_bit] = ~fakeregfile_32x46.memory[row][upset_bit];
          upset_rows++;
          note($sformatf("micro-TLB data macro %0d row %0d bit %0d flipped (page 0x%0h)", number, row,
                         upset_bit, row_ppn[row]));
        end
    end
endmodule

module vmu_inject_tb;
  import vmu_model_pkg::*;
  import vmu_agents_pkg::*;
  import vmu_sequencer_pkg::*;
  import vmu_runs_pkg::*;
  import vmu_inject_pkg::*;
  import vmu_tlb_probe_pkg::*;

  inject_runs bench;

  `include "vmu_harness.svh"

  // Reach the micro-TLB data macros by their module, so that a netlist keeps the probe
  bind fakeregfile_32x46 tlb_upset u_upset ();

  // Run selection
  initial begin
    wait (bench_ready);
    note($sformatf("starting, core clock %.3f ns, fabric clock %.4f ns", clk_period, hclk_period));
    case (test_name)
      "tlb_parity": bench.test_tlb_parity();
      "tlb_sole_free": bench.test_tlb_sole_free();
      default: begin
        fail($sformatf("no run named %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end
endmodule
