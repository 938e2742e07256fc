// Vicosa-VMU configuration crossing probe

`timescale 1ns/1ps

module vmu_config_probe (
  input logic              clk,
  input logic              core_reset_n,
  input logic              request,
  input logic [3:0]        sent_index,
  input logic [3:0]        sent_cfg,
  input logic [27:0]       sent_addr,
  input logic [15:0][4:0]  copy_cfg,
  input logic [15:0][27:0] copy_addr
);
  import vmu_agents_pkg::*;

  // State as the core flip-flops sampled it at the previous edge
  bit                started = 0;
  real               period = 0.0;
  real               edge_time;
  real               sent_time;
  bit                edge_reset;
  logic              edge_request;
  logic [3:0]        edge_index;
  logic [4:0]        edge_cfg;
  logic [27:0]       edge_addr;
  logic [15:0][4:0]  edge_copy_cfg;
  logic [15:0][27:0] edge_copy_addr;

  // A change of the core copy seen now was loaded at the previous edge. It must be the whole
  // entry on offer there, and the core must have seen that entry or its request toggle first
  // two core periods or more before.
  always @(posedge clk) begin
    if (started && !edge_reset) begin
      for (int entry = 0; entry < 16; entry++)
        if (copy_cfg[entry] !== edge_copy_cfg[entry] || copy_addr[entry] !== edge_copy_addr[entry]) begin
          if (entry != int'(edge_index) || copy_cfg[entry] !== edge_cfg || copy_addr[entry] !== edge_addr)
            fail($sformatf("core copy of PMP entry %0d loaded cfg 0x%0h addr 0x%0h, while the fabric offered entry %0d (cfg 0x%0h addr 0x%0h)",
                           entry, copy_cfg[entry], copy_addr[entry], edge_index, edge_cfg, edge_addr));
          else if (edge_time - sent_time < 2.0 * period - 0.001)
            fail($sformatf("core copy of PMP entry %0d loaded %.3f ns after the core clock first saw it, two core periods (%.3f ns) at the earliest",
                           entry, edge_time - sent_time, 2.0 * period));
        end
    end
    if (started)
      period = $realtime - edge_time;
    if (!started || request !== edge_request || sent_index !== edge_index ||
        {sent_cfg[3:2], 1'b0, sent_cfg[1:0]} !== edge_cfg || sent_addr !== edge_addr)
      sent_time = $realtime;
    started = 1;
    edge_time = $realtime;
    edge_reset = core_reset_n !== 1'b1;
    edge_request = request;
    edge_index = sent_index;
    edge_cfg = {sent_cfg[3:2], 1'b0, sent_cfg[1:0]};
    edge_addr = sent_addr;
    edge_copy_cfg = copy_cfg;
    edge_copy_addr = copy_addr;
  end
endmodule

bind vmu_csr vmu_config_probe u_config_probe (
  .clk          (clk),
  .core_reset_n (core_reset_n),
  .request      (config_request),
  .sent_index   (config_index),
  .sent_cfg     (config_cfg),
  .sent_addr    (config_addr),
  .copy_cfg     (pmp_cfg),
  .copy_addr    (pmp_addr)
);
