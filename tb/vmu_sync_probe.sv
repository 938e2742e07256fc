// Vicosa-VMU synchroniser reset probe

`timescale 1ns/1ps

module vmu_sync_probe (
  input logic clk,
  input logic rst_n,
  input logic reset_value,
  input logic first_stage,
  input logic q
);
  import vmu_agents_pkg::*;

  bit held = 0;

  // Both stages hold the reset value after every edge that samples the reset
  always @(posedge clk) begin
    if (held && (first_stage !== reset_value || q !== reset_value))
      fail($sformatf("synchroniser %m: stages %b%b after an edge in reset, reset value %b",
                     first_stage, q, reset_value));
    held = rst_n === 1'b0;
  end
endmodule

bind vmu_sync vmu_sync_probe u_sync_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .reset_value (RESET_VALUE),
  .first_stage (first_stage),
  .q           (q)
);
