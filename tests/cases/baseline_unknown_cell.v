// Netlist excerpt with a cell that no kit LEF holds

module vmu (clk,
    scan_en,
    seq_issue_valid,
    seq_issue_ready);
  input clk;
  input scan_en;
  input seq_issue_valid;
  output seq_issue_ready;

  wire net1;
  wire net2;
  wire net3;

  BUFx2_ASAP7_75t_L input1 (.A(seq_issue_valid),
    .Y(net1));
  SDFHx1_ASAP7_75t_L \u_seq.issue_q$_DFF_P_  (.CLK(clk),
    .QN(net2),
    .D(net1),
    .SE(scan_en),
    .SI(net1));
  BUFx2_ASAP7_75t_XL output2 (.A(net2),
    .Y(net3));
  INVx1_ASAP7_75t_L _000001_ (.A(net3),
    .Y(seq_issue_ready));
endmodule
