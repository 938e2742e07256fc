// Vicosa-VMU top

module vmu #(
  parameter int COMMIT_ELEMS = 128
) (
  // clocks, resets, scan
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  // The chains are stitched in synthesis, so nothing reads scan_in here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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
  output logic         seq_stores_drained,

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

  localparam int PW = $clog2(COMMIT_ELEMS) + 1;

  // vmu_csr outputs
  logic               core_rst_n;
  logic [15:0][4:0]   pmp_cfg;
  logic [15:0][27:0]  pmp_addr;

  // vmu_seq_if outputs
  logic               queue_valid;
  logic [4:0]         queue_iid;
  logic               queue_store;
  logic [1:0]         queue_mode;
  logic               queue_masked;
  logic [1:0]         queue_eew;
  logic [1:0]         queue_ieew;
  logic [2:0]         queue_nf;
  logic [1:0]         queue_emul;
  logic [4:0]         queue_vd;
  logic [4:0]         queue_vs2;
  logic [63:0]        queue_base;
  logic [63:0]        queue_stride;
  logic [9:0]         queue_vl;
  logic [9:0]         queue_vstart;
  logic               queue_user;
  logic               be_end_ready;
  logic               flush_valid;
  logic [4:0]         flush_iid;
  logic [4:0]         flush_end;
  logic [4:0]         oldest_iid;
  logic [31:0]        desc_ff;
  logic [31:0][1:0]   desc_eew;
  logic [31:0][1:0]   desc_emul;
  logic [31:0][4:0]   desc_vd;

  // vmu_agu outputs
  logic               queue_pop;
  logic               early_fault_valid;
  logic [4:0]         early_fault_iid;
  logic [9:0]         early_fault_elem;
  logic [2:0]         early_fault_field;
  logic [4:0]         early_fault_cause;
  logic [63:0]        early_fault_tval;
  logic               fault_valid;
  logic [4:0]         fault_iid;
  logic [9:0]         fault_elem;
  logic [2:0]         fault_field;
  logic [4:0]         fault_cause;
  logic [63:0]        fault_tval;
  logic               start_valid;
  logic [4:0]         start_iid;
  logic [6:0]         start_rows;
  logic [9:0]         start_vstart;
  logic [9:0]         start_vl;
  logic               start_masked;
  logic [1:0]         start_eew;
  logic [1:0]         start_emul;
  logic [511:0]       mask_v0;
  logic               mask_rd_valid;
  logic               mask_cancel;
  logic               index_start;
  logic [4:0]         index_vs2;
  logic [1:0]         index_ieew;
  logic [9:0]         index_vl;
  logic [9:0]         index_elem;
  logic               index_want;
  logic               index_busy;
  logic               advance_front;
  logic [1:0]         p2_need;
  logic [1:0][26:0]   p2_vpn;
  logic [1:0]         p3_need;
  logic [1:0][26:0]   p3_vpn;
  logic [1:0]         p4_need;
  logic [1:0][26:0]   p4_vpn;
  logic               advance_back;
  logic [1:0][27:0]   pmp_ppn;
  logic               pmp_store;
  logic [1:0]         p6_valid;
  logic               p6_store;
  logic [1:0][39:6]   p6_pa;
  logic [1:0]         p7_valid;
  logic [4:0]         p7_iid;
  logic               p7_store;
  logic               p7_line;
  logic               p7_last;
  logic [1:0]         p7_noacc;
  logic [1:0]         p7_fault;
  logic [1:0][39:0]   p7_pa;
  logic [1:0][38:0]   p7_va;
  logic [1:0]         p7_size;
  logic [1:0][9:0]    p7_elem;
  logic [2:0]         p7_field;
  logic [3:0]         p7_line_idx;
  logic [63:0]        p7_be;
  logic [1:0][4:0]    p7_reg;
  logic [1:0][5:0]    p7_byte;
  logic [1:0][2:0]    p7_word;
  logic [39:3]        p7_addr1;

  // vmu_index outputs
  logic               mask_rd_ready;
  logic               mask_rd_resp;
  logic               index_hit;
  logic [63:0]        index_value0;
  logic [63:0]        index_value1;
  logic               vrf_rd_idle;
  logic               st_rd_ready;
  logic               st_rd_resp;

  // vmu_utlb outputs
  logic               tlb_hold;
  logic [1:0][27:0]   tlb_ppn;
  logic [1:0][2:0]    tlb_perm;
  logic [1:0]         tlb_cacheable;
  logic [1:0]         tlb_fault;

  // vmu_pmp outputs
  logic [1:0]         pmp_deny;

  // vmu_commit outputs
  logic               flush_done;
  logic [9:0]         commit_release;
  logic [PW-1:0]      cm_head;
  logic [PW-1:0]      cm_tail;
  logic [3:0]         cm_sb_commit;
  logic [3:0]         cm_end_count;
  logic               cm_end_fault;
  logic               fl_start;
  logic               fl_busy;
  logic [PW-1:0]      fl_pos;
  logic [6:0]         fl_sb;

  // vmu_dc_req outputs
  logic               p7_stall;
  logic               p7_fire;
  logic [1:0]         p7_acc;
  logic               side_valid;
  logic               side_resp;
  logic               side_line;
  logic               side_last;
  logic [4:0]         side_iid;
  logic [1:0]         side_lanes;
  logic [PW-1:0]      side_pos;
  logic [5:0]         side_off;
  logic [3:0]         side_idx;
  logic [63:0]        side_be;
  logic [1:0][5:0]    side_row;
  logic [1:0][5:0]    side_byte;
  logic [1:0][2:0]    side_word;
  logic [1:0]         side_size;
  logic [1:0][9:0]    side_elem;
  logic [2:0]         side_field;
  logic [1:0][38:0]   side_va;
  logic               drain_go;
  logic               drain_take;

  // vmu_order outputs
  logic               ord_block;

  // vmu_ld_align outputs
  logic               be_fault_valid;
  logic [4:0]         be_fault_iid;
  logic [9:0]         be_fault_elem;
  logic [2:0]         be_fault_field;
  logic [38:0]        be_fault_va;
  logic               ld_pend_valid;
  logic [PW-1:0]      ld_pend_pos;
  logic               ld_fault_valid;
  logic [PW-1:0]      ld_fault_pos;
  logic               ld_idle;
  logic               side_pop;
  logic [7:0]         ldb_wr_en;
  logic [7:0][5:0]    ldb_wr_row;
  logic [511:0]       ldb_wr_data;
  logic [63:0]        ldb_wr_be;

  // vmu_ldb outputs
  logic               be_end_valid;
  logic [4:0]         be_end_iid;
  logic               be_end_fault;
  logic [6:0]         ldb_release;
  logic               ldb_idle;
  logic [4:0]         ldb_end_iid;
  logic [31:0][5:0]   ldb_base;

  // instruction end taken by the instruction table
  logic               be_end_taken;

  assign be_end_taken = be_end_valid & be_end_ready;

  // vmu_st_align outputs
  logic               st_rd_valid;
  logic [4:0]         st_rd_reg;
  logic               st_pend_valid;
  logic [PW-1:0]      st_pend_pos;
  logic               st_idle;
  logic               st_full;
  logic               sb_wr_en;
  logic [5:0]         sb_wr_idx;
  logic               sb_wr_line;
  logic [511:0]       sb_wr_data;
  logic [63:0]        sb_wr_be;
  logic [39:3]        sb_wr_addr1;

  // vmu_sb outputs
  logic               sterr_valid;
  logic [39:0]        sterr_addr;
  logic [6:0]         sb_release;
  logic [6:0]         sb_tail;
  logic [6:0]         sb_committed;
  logic               sb_drain_cand;
  logic               sb_drain_valid;
  logic               sb_drain_kind;
  logic [39:0]        sb_drain_addr0;
  logic [39:0]        sb_drain_addr1;
  logic [511:0]       sb_drain_data;
  logic [63:0]        sb_drain_be;
  logic [5:0]         sb_drain_idx;
  logic               sb_send_valid;
  logic [6:0]         sb_send_idx;
  logic [6:0]         sb_send_ptr;

  // Registers and crossings
  vmu_csr u_csr (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .core_rst_n    (core_rst_n),
    .pmp_cfg       (pmp_cfg),
    .pmp_addr      (pmp_addr),
    .sterr_valid   (sterr_valid),
    .sterr_addr    (sterr_addr),
    .done_valid    (seq_done_valid),
    .req_valid     (dc_req_valid),
    .csr_hsel      (csr_hsel),
    .csr_haddr     (csr_haddr),
    .csr_htrans    (csr_htrans),
    .csr_hwrite    (csr_hwrite),
    .csr_hsize     (csr_hsize),
    .csr_hwdata    (csr_hwdata),
    .csr_hready    (csr_hready),
    .csr_hreadyout (csr_hreadyout),
    .csr_hrdata    (csr_hrdata),
    .csr_hresp     (csr_hresp),
    .csr_irq       (csr_irq)
  );

  // Sequencer interface and instruction table
  vmu_seq_if u_seq_if (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .seq_issue_valid   (seq_issue_valid),
    .seq_issue_ready   (seq_issue_ready),
    .seq_issue_tag     (seq_issue_tag),
    .seq_issue_store   (seq_issue_store),
    .seq_issue_mode    (seq_issue_mode),
    .seq_issue_ff      (seq_issue_ff),
    .seq_issue_masked  (seq_issue_masked),
    .seq_issue_eew     (seq_issue_eew),
    .seq_issue_ieew    (seq_issue_ieew),
    .seq_issue_nf      (seq_issue_nf),
    .seq_issue_emul    (seq_issue_emul),
    .seq_issue_vd      (seq_issue_vd),
    .seq_issue_vs2     (seq_issue_vs2),
    .seq_issue_base    (seq_issue_base),
    .seq_issue_stride  (seq_issue_stride),
    .seq_issue_vl      (seq_issue_vl),
    .seq_issue_vstart  (seq_issue_vstart),
    .seq_issue_user    (seq_issue_user),
    .seq_done_valid    (seq_done_valid),
    .seq_done_tag      (seq_done_tag),
    .seq_done_trap     (seq_done_trap),
    .seq_done_cause    (seq_done_cause),
    .seq_done_vstart   (seq_done_vstart),
    .seq_done_tval     (seq_done_tval),
    .seq_done_trim     (seq_done_trim),
    .seq_done_vl       (seq_done_vl),
    .seq_kill_valid    (seq_kill_valid),
    .seq_kill_tag      (seq_kill_tag),
    .queue_valid       (queue_valid),
    .queue_pop         (queue_pop),
    .queue_iid         (queue_iid),
    .queue_store       (queue_store),
    .queue_mode        (queue_mode),
    .queue_masked      (queue_masked),
    .queue_eew         (queue_eew),
    .queue_ieew        (queue_ieew),
    .queue_nf          (queue_nf),
    .queue_emul        (queue_emul),
    .queue_vd          (queue_vd),
    .queue_vs2         (queue_vs2),
    .queue_base        (queue_base),
    .queue_stride      (queue_stride),
    .queue_vl          (queue_vl),
    .queue_vstart      (queue_vstart),
    .queue_user        (queue_user),
    .early_fault_valid (early_fault_valid),
    .early_fault_iid   (early_fault_iid),
    .early_fault_elem  (early_fault_elem),
    .early_fault_field (early_fault_field),
    .early_fault_cause (early_fault_cause),
    .early_fault_tval  (early_fault_tval),
    .fault_valid       (fault_valid),
    .fault_iid         (fault_iid),
    .fault_elem        (fault_elem),
    .fault_field       (fault_field),
    .fault_cause       (fault_cause),
    .fault_tval        (fault_tval),
    .be_fault_valid    (be_fault_valid),
    .be_fault_iid      (be_fault_iid),
    .be_fault_elem     (be_fault_elem),
    .be_fault_field    (be_fault_field),
    .be_fault_va       (be_fault_va),
    .be_end_valid      (be_end_valid),
    .be_end_ready      (be_end_ready),
    .be_end_iid        (be_end_iid),
    .be_end_fault      (be_end_fault),
    .flush_valid       (flush_valid),
    .flush_iid         (flush_iid),
    .flush_end         (flush_end),
    .flush_done        (flush_done),
    .oldest_iid        (oldest_iid),
    .desc_ff           (desc_ff),
    .desc_eew          (desc_eew),
    .desc_emul         (desc_emul),
    .desc_vd           (desc_vd)
  );

  // Address generation and page check pipeline
  vmu_agu #(
    .COMMIT_ELEMS (COMMIT_ELEMS)
  ) u_agu (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .queue_valid       (queue_valid),
    .queue_pop         (queue_pop),
    .queue_iid         (queue_iid),
    .queue_store       (queue_store),
    .queue_mode        (queue_mode),
    .queue_masked      (queue_masked),
    .queue_eew         (queue_eew),
    .queue_ieew        (queue_ieew),
    .queue_nf          (queue_nf),
    .queue_emul        (queue_emul),
    .queue_vd          (queue_vd),
    .queue_vs2         (queue_vs2),
    .queue_base        (queue_base),
    .queue_stride      (queue_stride),
    .queue_vl          (queue_vl),
    .queue_vstart      (queue_vstart),
    .queue_user        (queue_user),
    .flush_valid       (flush_valid),
    .flush_iid         (flush_iid),
    .flush_end         (flush_end),
    .start_valid       (start_valid),
    .start_iid         (start_iid),
    .start_rows        (start_rows),
    .start_vstart      (start_vstart),
    .start_vl          (start_vl),
    .start_masked      (start_masked),
    .start_eew         (start_eew),
    .start_emul        (start_emul),
    .commit_release    (commit_release),
    .sb_release        (sb_release),
    .ldb_release       (ldb_release),
    .mask_rd_valid     (mask_rd_valid),
    .mask_rd_ready     (mask_rd_ready),
    .mask_rd_resp      (mask_rd_resp),
    .mask_cancel       (mask_cancel),
    .vrf_rd_resp_data  (vrf_rd_resp_data),
    .mask_v0           (mask_v0),
    .index_start       (index_start),
    .index_vs2         (index_vs2),
    .index_ieew        (index_ieew),
    .index_vl          (index_vl),
    .index_elem        (index_elem),
    .index_want        (index_want),
    .index_busy        (index_busy),
    .index_hit         (index_hit),
    .index_value0      (index_value0),
    .index_value1      (index_value1),
    .advance_front     (advance_front),
    .p2_need           (p2_need),
    .p2_vpn            (p2_vpn),
    .p3_need           (p3_need),
    .p3_vpn            (p3_vpn),
    .p4_need           (p4_need),
    .p4_vpn            (p4_vpn),
    .tlb_hold          (tlb_hold),
    .tlb_ppn           (tlb_ppn),
    .tlb_perm          (tlb_perm),
    .tlb_cacheable     (tlb_cacheable),
    .tlb_fault         (tlb_fault),
    .advance_back      (advance_back),
    .pmp_ppn           (pmp_ppn),
    .pmp_store         (pmp_store),
    .pmp_deny          (pmp_deny),
    .p6_valid          (p6_valid),
    .p6_store          (p6_store),
    .p6_pa             (p6_pa),
    .p7_valid          (p7_valid),
    .p7_iid            (p7_iid),
    .p7_store          (p7_store),
    .p7_line           (p7_line),
    .p7_last           (p7_last),
    .p7_noacc          (p7_noacc),
    .p7_fault          (p7_fault),
    .p7_pa             (p7_pa),
    .p7_va             (p7_va),
    .p7_size           (p7_size),
    .p7_elem           (p7_elem),
    .p7_field          (p7_field),
    .p7_line_idx       (p7_line_idx),
    .p7_be             (p7_be),
    .p7_reg            (p7_reg),
    .p7_byte           (p7_byte),
    .p7_word           (p7_word),
    .p7_addr1          (p7_addr1),
    .p7_stall          (p7_stall),
    .early_fault_valid (early_fault_valid),
    .early_fault_iid   (early_fault_iid),
    .early_fault_elem  (early_fault_elem),
    .early_fault_field (early_fault_field),
    .early_fault_cause (early_fault_cause),
    .early_fault_tval  (early_fault_tval),
    .fault_valid       (fault_valid),
    .fault_iid         (fault_iid),
    .fault_elem        (fault_elem),
    .fault_field       (fault_field),
    .fault_cause       (fault_cause),
    .fault_tval        (fault_tval)
  );

  // Register-file reads and index rows
  vmu_index u_index (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .vrf_rd_valid      (vrf_rd_valid),
    .vrf_rd_ready      (vrf_rd_ready),
    .vrf_rd_reg        (vrf_rd_reg),
    .vrf_rd_resp_valid (vrf_rd_resp_valid),
    .vrf_rd_resp_data  (vrf_rd_resp_data),
    .vrf_rd_idle       (vrf_rd_idle),
    .st_rd_valid       (st_rd_valid),
    .st_rd_reg         (st_rd_reg),
    .st_rd_ready       (st_rd_ready),
    .st_rd_resp        (st_rd_resp),
    .mask_rd_valid     (mask_rd_valid),
    .mask_rd_ready     (mask_rd_ready),
    .mask_rd_resp      (mask_rd_resp),
    .mask_cancel       (mask_cancel),
    .flush_valid       (flush_valid),
    .index_start       (index_start),
    .index_vs2         (index_vs2),
    .index_ieew        (index_ieew),
    .index_vl          (index_vl),
    .index_elem        (index_elem),
    .index_want        (index_want),
    .index_hit         (index_hit),
    .index_busy        (index_busy),
    .queue_valid       (queue_valid),
    .queue_mode        (queue_mode),
    .queue_vs2         (queue_vs2),
    .queue_vl          (queue_vl),
    .index_value0      (index_value0),
    .index_value1      (index_value1)
  );

  // Micro-TLB and walker port
  vmu_utlb u_utlb (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .seq_tlb_inv        (seq_tlb_inv),
    .ptw_req_valid      (ptw_req_valid),
    .ptw_req_ready      (ptw_req_ready),
    .ptw_req_vpn        (ptw_req_vpn),
    .ptw_resp_valid     (ptw_resp_valid),
    .ptw_resp_vpn       (ptw_resp_vpn),
    .ptw_resp_ppn       (ptw_resp_ppn),
    .ptw_resp_perm      (ptw_resp_perm),
    .ptw_resp_cacheable (ptw_resp_cacheable),
    .ptw_resp_fault     (ptw_resp_fault),
    .advance_front      (advance_front),
    .p2_need            (p2_need),
    .p2_vpn             (p2_vpn),
    .p3_need            (p3_need),
    .p3_vpn             (p3_vpn),
    .p4_need            (p4_need),
    .p4_vpn             (p4_vpn),
    .tlb_hold           (tlb_hold),
    .tlb_ppn            (tlb_ppn),
    .tlb_perm           (tlb_perm),
    .tlb_cacheable      (tlb_cacheable),
    .tlb_fault          (tlb_fault)
  );

  // Physical memory protection
  vmu_pmp u_pmp (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pmp_cfg      (pmp_cfg),
    .pmp_addr     (pmp_addr),
    .pmp_ppn      (pmp_ppn),
    .advance_back (advance_back),
    .pmp_store    (pmp_store),
    .pmp_deny     (pmp_deny)
  );

  // Commit table
  vmu_commit #(
    .COMMIT_ELEMS (COMMIT_ELEMS)
  ) u_commit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .p7_fire        (p7_fire),
    .p7_valid       (p7_valid),
    .p7_iid         (p7_iid),
    .p7_store       (p7_store),
    .p7_fault       (p7_fault),
    .p7_last        (p7_last),
    .p7_acc         (p7_acc),
    .start_valid    (start_valid),
    .start_iid      (start_iid),
    .ld_pend_valid  (ld_pend_valid),
    .ld_pend_pos    (ld_pend_pos),
    .st_pend_valid  (st_pend_valid),
    .st_pend_pos    (st_pend_pos),
    .ld_fault_valid (ld_fault_valid),
    .ld_fault_pos   (ld_fault_pos),
    .sb_tail        (sb_tail),
    .sb_committed   (sb_committed),
    .flush_valid    (flush_valid),
    .flush_iid      (flush_iid),
    .flush_end      (flush_end),
    .end_taken      (be_end_taken),
    .end_iid        (be_end_iid),
    .ldb_end_iid    (ldb_end_iid),
    .ld_idle        (ld_idle),
    .st_idle        (st_idle),
    .ldb_idle       (ldb_idle),
    .vrf_rd_idle    (vrf_rd_idle),
    .cm_head        (cm_head),
    .cm_tail        (cm_tail),
    .commit_release (commit_release),
    .cm_sb_commit   (cm_sb_commit),
    .cm_end_count   (cm_end_count),
    .cm_end_fault   (cm_end_fault),
    .fl_start       (fl_start),
    .fl_busy        (fl_busy),
    .fl_pos         (fl_pos),
    .fl_sb          (fl_sb),
    .flush_done     (flush_done)
  );

  // Cache requests
  vmu_dc_req #(
    .COMMIT_ELEMS (COMMIT_ELEMS)
  ) u_dc_req (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .p7_valid       (p7_valid),
    .p7_iid         (p7_iid),
    .p7_store       (p7_store),
    .p7_line        (p7_line),
    .p7_last        (p7_last),
    .p7_noacc       (p7_noacc),
    .p7_fault       (p7_fault),
    .p7_pa          (p7_pa),
    .p7_va          (p7_va),
    .p7_size        (p7_size),
    .p7_elem        (p7_elem),
    .p7_field       (p7_field),
    .p7_line_idx    (p7_line_idx),
    .p7_be          (p7_be),
    .p7_reg         (p7_reg),
    .p7_byte        (p7_byte),
    .p7_stall       (p7_stall),
    .p7_fire        (p7_fire),
    .p7_acc         (p7_acc),
    .ord_block      (ord_block),
    .st_full        (st_full),
    .flush_valid    (flush_valid),
    .fl_busy        (fl_busy),
    .fl_start       (fl_start),
    .fl_pos         (fl_pos),
    .cm_head        (cm_head),
    .cm_tail        (cm_tail),
    .ldb_base       (ldb_base),
    .desc_vd        (desc_vd),
    .side_valid     (side_valid),
    .side_resp      (side_resp),
    .side_line      (side_line),
    .side_last      (side_last),
    .side_iid       (side_iid),
    .side_lanes     (side_lanes),
    .side_pos       (side_pos),
    .side_off       (side_off),
    .side_idx       (side_idx),
    .side_be        (side_be),
    .side_row       (side_row),
    .side_byte      (side_byte),
    .side_word      (side_word),
    .side_size      (side_size),
    .side_elem      (side_elem),
    .side_field     (side_field),
    .side_va        (side_va),
    .side_pop       (side_pop),
    .ld_idle        (ld_idle),
    .drain_go       (drain_go),
    .drain_take     (drain_take),
    .sb_drain_cand  (sb_drain_cand),
    .sb_drain_valid (sb_drain_valid),
    .sb_drain_kind  (sb_drain_kind),
    .sb_drain_addr0 (sb_drain_addr0),
    .sb_drain_addr1 (sb_drain_addr1),
    .sb_drain_data  (sb_drain_data),
    .sb_drain_be    (sb_drain_be),
    .sb_drain_idx   (sb_drain_idx),
    .dc_req_valid   (dc_req_valid),
    .dc_req_kind    (dc_req_kind),
    .dc_req_write   (dc_req_write),
    .dc_req_addr0   (dc_req_addr0),
    .dc_req_addr1   (dc_req_addr1),
    .dc_req_data    (dc_req_data),
    .dc_req_be      (dc_req_be),
    .dc_req_tag     (dc_req_tag),
    .dc_credit      (dc_credit)
  );

  // Load and store ordering
  vmu_order u_order (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .p6_valid      (p6_valid),
    .p6_store      (p6_store),
    .p6_pa         (p6_pa),
    .p7_valid      (p7_valid),
    .p7_store      (p7_store),
    .p7_noacc      (p7_noacc),
    .p7_fault      (p7_fault),
    .p7_pa         (p7_pa),
    .p7_stall      (p7_stall),
    .p7_fire       (p7_fire),
    .p7_acc        (p7_acc),
    .p7_iid        (p7_iid),
    .sb_tail       (sb_tail),
    .sb_send_valid (sb_send_valid),
    .sb_send_idx   (sb_send_idx),
    .sb_send_ptr   (sb_send_ptr),
    .fl_start      (fl_start),
    .fl_sb         (fl_sb),
    .ord_block     (ord_block)
  );

  // Load aligner
  vmu_ld_align #(
    .COMMIT_ELEMS (COMMIT_ELEMS)
  ) u_ld_align (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .dc_resp_valid  (dc_resp_valid),
    .dc_resp_tag    (dc_resp_tag),
    .dc_resp_data   (dc_resp_data),
    .dc_resp_err    (dc_resp_err),
    .side_valid     (side_valid),
    .side_resp      (side_resp),
    .side_line      (side_line),
    .side_last      (side_last),
    .side_iid       (side_iid),
    .side_lanes     (side_lanes),
    .side_pos       (side_pos),
    .side_off       (side_off),
    .side_idx       (side_idx),
    .side_be        (side_be),
    .side_row       (side_row),
    .side_byte      (side_byte),
    .side_word      (side_word),
    .side_size      (side_size),
    .side_elem      (side_elem),
    .side_field     (side_field),
    .side_va        (side_va),
    .side_pop       (side_pop),
    .ldb_wr_en      (ldb_wr_en),
    .ldb_wr_row     (ldb_wr_row),
    .ldb_wr_data    (ldb_wr_data),
    .ldb_wr_be      (ldb_wr_be),
    .ld_pend_valid  (ld_pend_valid),
    .ld_pend_pos    (ld_pend_pos),
    .ld_fault_valid (ld_fault_valid),
    .ld_fault_pos   (ld_fault_pos),
    .be_fault_valid (be_fault_valid),
    .be_fault_iid   (be_fault_iid),
    .be_fault_elem  (be_fault_elem),
    .be_fault_field (be_fault_field),
    .be_fault_va    (be_fault_va),
    .ld_idle        (ld_idle),
    .fl_busy        (fl_busy),
    .fl_start       (fl_start),
    .fl_pos         (fl_pos),
    .cm_head        (cm_head)
  );

  // Load buffer
  vmu_ldb u_ldb (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start_valid    (start_valid),
    .start_iid      (start_iid),
    .start_rows     (start_rows),
    .start_vstart   (start_vstart),
    .start_vl       (start_vl),
    .start_masked   (start_masked),
    .start_eew      (start_eew),
    .start_emul     (start_emul),
    .mask_v0        (mask_v0),
    .desc_vd        (desc_vd),
    .desc_ff        (desc_ff),
    .desc_eew       (desc_eew),
    .desc_emul      (desc_emul),
    .oldest_iid     (oldest_iid),
    .ldb_base       (ldb_base),
    .ldb_release    (ldb_release),
    .ldb_wr_en      (ldb_wr_en),
    .ldb_wr_row     (ldb_wr_row),
    .ldb_wr_data    (ldb_wr_data),
    .ldb_wr_be      (ldb_wr_be),
    .p7_fire        (p7_fire),
    .p7_iid         (p7_iid),
    .p7_valid       (p7_valid),
    .p7_fault       (p7_fault),
    .p7_elem        (p7_elem),
    .p7_field       (p7_field),
    .be_fault_valid (be_fault_valid),
    .be_fault_iid   (be_fault_iid),
    .be_fault_elem  (be_fault_elem),
    .be_fault_field (be_fault_field),
    .cm_end_count   (cm_end_count),
    .cm_end_fault   (cm_end_fault),
    .flush_valid    (flush_valid),
    .flush_iid      (flush_iid),
    .flush_end      (flush_end),
    .flush_done     (flush_done),
    .ldb_idle       (ldb_idle),
    .ldb_end_iid    (ldb_end_iid),
    .vrf_wr_valid   (vrf_wr_valid),
    .vrf_wr_ready   (vrf_wr_ready),
    .vrf_wr_reg     (vrf_wr_reg),
    .vrf_wr_data    (vrf_wr_data),
    .vrf_wr_be      (vrf_wr_be),
    .be_end_valid   (be_end_valid),
    .be_end_ready   (be_end_ready),
    .be_end_iid     (be_end_iid),
    .be_end_fault   (be_end_fault)
  );

  // Store aligner
  vmu_st_align #(
    .COMMIT_ELEMS (COMMIT_ELEMS)
  ) u_st_align (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .p7_fire          (p7_fire),
    .p7_store         (p7_store),
    .p7_line          (p7_line),
    .p7_iid           (p7_iid),
    .p7_acc           (p7_acc),
    .p7_word          (p7_word),
    .p7_addr1         (p7_addr1),
    .p7_size          (p7_size),
    .p7_be            (p7_be),
    .p7_reg           (p7_reg),
    .p7_byte          (p7_byte),
    .cm_tail          (cm_tail),
    .sb_tail          (sb_tail[5:0]),
    .st_full          (st_full),
    .st_rd_valid      (st_rd_valid),
    .st_rd_reg        (st_rd_reg),
    .st_rd_ready      (st_rd_ready),
    .st_rd_resp       (st_rd_resp),
    .vrf_rd_resp_data (vrf_rd_resp_data),
    .sb_wr_en         (sb_wr_en),
    .sb_wr_idx        (sb_wr_idx),
    .sb_wr_line       (sb_wr_line),
    .sb_wr_data       (sb_wr_data),
    .sb_wr_be         (sb_wr_be),
    .sb_wr_addr1      (sb_wr_addr1),
    .st_pend_valid    (st_pend_valid),
    .st_pend_pos      (st_pend_pos),
    .st_idle          (st_idle),
    .fl_start         (fl_start),
    .fl_pos           (fl_pos),
    .cm_head          (cm_head)
  );

  // Store buffer
  vmu_sb u_sb (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .p7_fire        (p7_fire),
    .p7_store       (p7_store),
    .p7_line        (p7_line),
    .p7_acc         (p7_acc),
    .p7_addr0       (p7_pa[0][39:3]),
    .sb_tail        (sb_tail),
    .sb_committed   (sb_committed),
    .cm_sb_commit   (cm_sb_commit),
    .sb_wr_en       (sb_wr_en),
    .sb_wr_idx      (sb_wr_idx),
    .sb_wr_line     (sb_wr_line),
    .sb_wr_data     (sb_wr_data),
    .sb_wr_be       (sb_wr_be),
    .sb_wr_addr1    (sb_wr_addr1),
    .drain_go       (drain_go),
    .drain_take     (drain_take),
    .sb_drain_cand  (sb_drain_cand),
    .sb_drain_valid (sb_drain_valid),
    .sb_drain_kind  (sb_drain_kind),
    .sb_drain_addr0 (sb_drain_addr0),
    .sb_drain_addr1 (sb_drain_addr1),
    .sb_drain_data  (sb_drain_data),
    .sb_drain_be    (sb_drain_be),
    .sb_drain_idx   (sb_drain_idx),
    .sb_send_valid  (sb_send_valid),
    .sb_send_idx    (sb_send_idx),
    .sb_send_ptr    (sb_send_ptr),
    .dc_resp_valid  (dc_resp_valid),
    .dc_resp_tag    (dc_resp_tag),
    .dc_resp_err    (dc_resp_err),
    .sterr_valid    (sterr_valid),
    .sterr_addr     (sterr_addr),
    .sb_release     (sb_release),
    .sb_drained     (seq_stores_drained),
    .fl_start       (fl_start),
    .fl_sb          (fl_sb)
  );

  // Tie off the scan outputs until scan insertion
  assign scan_out = '0;

endmodule
