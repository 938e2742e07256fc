{
  "top": "vmu",
  "files": [
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/macros/fakeregfile_32x46.v",
    "rtl/vmu_sync.sv",
    "rtl/vmu_icg.sv",
    "rtl/vmu_ram_64x64.sv",
    "rtl/vmu_ram_32x46.sv",
    "rtl/vmu_csr.sv",
    "rtl/vmu_seq_if.sv",
    "rtl/vmu_agu.sv",
    "rtl/vmu_index.sv",
    "rtl/vmu_utlb.sv",
    "rtl/vmu_pmp.sv",
    "rtl/vmu_dc_req.sv",
    "rtl/vmu_order.sv",
    "rtl/vmu_ld_align.sv",
    "rtl/vmu_ldb.sv",
    "rtl/vmu_st_align.sv",
    "rtl/vmu_sb.sv",
    "rtl/vmu_commit.sv",
    "rtl/vmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vmu_tb",
    "files": [
      "tb/vmu_model.sv",
      "tb/vmu_agents.sv",
      "tb/vmu_sequencer.sv",
      "tb/vmu_runs.sv",
      "tb/vmu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=faults +seed=2",
      "+test=fof +seed=3",
      "+test=segments +seed=4",
      "+test=masks +seed=5",
      "+test=tlb +seed=6",
      "+test=errors +seed=7",
      "+test=ordering +seed=8",
      "+test=credits +seed=9",
      "+test=csr +seed=10",
      "+test=reset_core +seed=11",
      "+test=reset_fabric +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vmu_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/vmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unit_stride_lines_per_100_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Re: Vector Memory Ordering"
    ]
  }
}
