// Vicosa-VMU testbench

`timescale 1ns/1ps

module vmu_tb;
  import vmu_model_pkg::*;
  import vmu_agents_pkg::*;
  import vmu_sequencer_pkg::*;
  import vmu_runs_pkg::*;

  bench_runs bench;

  `include "vmu_harness.svh"

  // Run selection
  initial begin
    wait (bench_ready);
    note($sformatf("starting, core clock %.3f ns, fabric clock %.4f ns", clk_period, hclk_period));
    case (test_name)
      "workload":     bench.test_workload();
      "faults":       bench.test_faults();
      "fof":          bench.test_fof();
      "segments":     bench.test_segments();
      "masks":        bench.test_masks();
      "tlb":          bench.test_tlb();
      "errors":       bench.test_errors();
      "ordering":     bench.test_ordering();
      "credits":      bench.test_credits();
      "csr":          bench.test_csr();
      "reset_core":   bench.test_reset_core();
      "reset_fabric": bench.test_reset_fabric();
      default: begin
        fail($sformatf("no run named %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end
endmodule
