{
  "top": "basilisk_prs",
  "files": [
    "rtl/prs_sram_256x128.sv",
    "rtl/prs_sram_256x32.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_sync.sv",
    "rtl/prs_reset_sync.sv",
    "rtl/prs_tile_buf.sv",
    "rtl/prs_bank_arb.sv",
    "rtl/prs_comp.sv",
    "rtl/prs_pack.sv",
    "rtl/prs_unpack.sv",
    "rtl/prs_decomp.sv",
    "rtl/prs_axi_mgr.sv",
    "rtl/prs_apb_regs.sv",
    "rtl/prs_seq.sv",
    "rtl/basilisk_prs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "basilisk_prs_tb",
    "files": [
      "tb/prs_tb_pkg.sv",
      "tb/prs_l2_model.sv",
      "tb/basilisk_prs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=blend +verilator+rand+reset+1",
      "+test=axi",
      "+test=ordering",
      "+test=apb",
      "+test=reset",
      "+test=reset_sweep",
      "+test=sequencer",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/basilisk_prs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spill_2to1_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
