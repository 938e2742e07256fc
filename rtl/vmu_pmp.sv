// Physical memory protection check

module vmu_pmp (
  input  logic              clk,
  input  logic              rst_n,

  // core copy of the entries
  input  logic [15:0][4:0]  pmp_cfg,
  input  logic [15:0][27:0] pmp_addr,

  // P5 pages, P6 result
  input  logic [1:0][27:0]  pmp_ppn,
  input  logic              advance_back,
  input  logic              pmp_store,
  output logic [1:0]        pmp_deny
);

  localparam logic [1:0] MODE_TOR   = 2'd1;
  localparam logic [1:0] MODE_NAPOT = 2'd3;

  logic [15:0][27:0] napot_mask;
  logic [15:0]       entry_tor;
  logic [15:0]       entry_napot;
  logic [1:0][15:0]  below;
  logic [1:0][15:0]  match;
  logic [1:0][15:0]  match_q;

  // Decode entry modes and NAPOT ranges
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      entry_tor[n] = pmp_cfg[n][4:3] == MODE_TOR;
      entry_napot[n] = pmp_cfg[n][4:3] == MODE_NAPOT;
      napot_mask[n][0] = 1'b1;
      for (int i = 1; i < 28; i++) begin
        napot_mask[n][i] = napot_mask[n][i-1] & pmp_addr[n][i-1];
      end
    end
  end

  // P5: compare both pages against every entry
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < 16; n++) begin
        below[lane][n] = pmp_ppn[lane] < pmp_addr[n];
      end
      for (int n = 0; n < 16; n++) begin
        match[lane][n] = entry_napot[n] & (((pmp_ppn[lane] ^ pmp_addr[n]) & ~napot_mask[n]) == 28'd0);
        if (n == 0) begin
          match[lane][n] = match[lane][n] | (entry_tor[n] & below[lane][n]);
        end else begin
          match[lane][n] = match[lane][n] | (entry_tor[n] & below[lane][n] & ~below[lane][n-1]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
    end else if (advance_back) begin
      match_q <= match;
    end
  end

  // P6: the lowest matching entry decides, no match denies
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      pmp_deny[lane] = 1'b1;
      for (int n = 15; n >= 0; n--) begin
        if (match_q[lane][n]) begin
          pmp_deny[lane] = pmp_store ? ~pmp_cfg[n][1] : ~pmp_cfg[n][0];
        end
      end
    end
  end

endmodule
