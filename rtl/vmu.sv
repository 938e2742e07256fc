// Vicosa-VMU top

module vmu #(
  parameter int COMMIT_ELEMS = 256
) (
  // clocks, resets, scan
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // sequencer issue
  input  logic         seq_issue_valid,
  output logic         seq_issue_ready,
  input  logic [4:0]   seq_issue_tag,
  input  logic         seq_issue_store,
  input  logic [1:0]   seq_issue_mode,
  input  logic         seq_issue_ff,
  input  logic         seq_issue_masked,
  input  logic [1:0]   seq_issue_eew,
  input  logic [1:0]   seq_issue_ieew,
  input  logic [2:0]   seq_issue_nf,
  input  logic [1:0]   seq_issue_emul,
  input  logic [4:0]   seq_issue_vd,
  input  logic [4:0]   seq_issue_vs2,
  input  logic [63:0]  seq_issue_base,
  input  logic [63:0]  seq_issue_stride,
  input  logic [9:0]   seq_issue_vl,
  input  logic [9:0]   seq_issue_vstart,
  input  logic         seq_issue_user,

  // sequencer completion
  output logic         seq_done_valid,
  output logic [4:0]   seq_done_tag,
  output logic         seq_done_trap,
  output logic [4:0]   seq_done_cause,
  output logic [9:0]   seq_done_vstart,
  output logic [63:0]  seq_done_tval,
  output logic         seq_done_trim,
  output logic [9:0]   seq_done_vl,

  // sequencer kill and TLB invalidate
  input  logic         seq_kill_valid,
  input  logic [4:0]   seq_kill_tag,
  input  logic         seq_tlb_inv,

  // register file
  output logic         vrf_wr_valid,
  input  logic         vrf_wr_ready,
  output logic [4:0]   vrf_wr_reg,
  output logic [511:0] vrf_wr_data,
  output logic [63:0]  vrf_wr_be,
  output logic         vrf_rd_valid,
  input  logic         vrf_rd_ready,
  output logic [4:0]   vrf_rd_reg,
  input  logic         vrf_rd_resp_valid,
  input  logic [511:0] vrf_rd_resp_data,

  // data cache
  output logic         dc_req_valid,
  output logic         dc_req_kind,
  output logic         dc_req_write,
  output logic [39:0]  dc_req_addr0,
  output logic [39:0]  dc_req_addr1,
  output logic [511:0] dc_req_data,
  output logic [63:0]  dc_req_be,
  output logic [7:0]   dc_req_tag,
  input  logic         dc_credit,
  input  logic         dc_resp_valid,
  input  logic [7:0]   dc_resp_tag,
  input  logic [511:0] dc_resp_data,
  input  logic [1:0]   dc_resp_err,

  // page-table walker
  output logic         ptw_req_valid,
  input  logic         ptw_req_ready,
  output logic [26:0]  ptw_req_vpn,
  input  logic         ptw_resp_valid,
  input  logic [26:0]  ptw_resp_vpn,
  input  logic [27:0]  ptw_resp_ppn,
  input  logic [2:0]   ptw_resp_perm,
  input  logic         ptw_resp_cacheable,
  input  logic         ptw_resp_fault,

  // AHB-Lite slave on hclk
  input  logic         csr_hsel,
  input  logic [11:0]  csr_haddr,
  input  logic [1:0]   csr_htrans,
  input  logic         csr_hwrite,
  input  logic [2:0]   csr_hsize,
  input  logic [31:0]  csr_hwdata,
  input  logic         csr_hready,
  output logic         csr_hreadyout,
  output logic [31:0]  csr_hrdata,
  output logic         csr_hresp,
  output logic         csr_irq
);

endmodule
