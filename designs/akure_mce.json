{
  "top": "akure_mce",
  "files": [
    "rtl/mce_sync.sv",
    "rtl/mce_clk_gate.sv",
    "rtl/mce_clk_mux.sv",
    "rtl/mce_delay_line.sv",
    "rtl/mce_clk_rst.sv",
    "rtl/mce_sram_256x128.sv",
    "rtl/mce_sram_256x64.sv",
    "rtl/mce_seq_sb.sv",
    "rtl/mce_intake.sv",
    "rtl/mce_staging.sv",
    "rtl/mce_desc_ring.sv",
    "rtl/mce_owt.sv",
    "rtl/mce_retire.sv",
    "rtl/mce_tx.sv",
    "rtl/mce_rx.sv",
    "rtl/mce_mlog.sv",
    "rtl/mce_replay.sv",
    "rtl/mce_csr.sv",
    "rtl/mce_passthru.sv",
    "rtl/akure_mce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "aclk",
      "period_ns": 1.702,
      "target_ns": 1.702
    },
    {
      "port": "scan_clk",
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
      "port": "por_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "akure_mce_tb",
    "files": [
      "tb/akure_mce_tb_pkg.sv",
      "tb/akure_mce_tb_env.sv",
      "tb/akure_mce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=scan_shift",
      "+test=ordering",
      "+test=errors",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=replay",
      "+test=peer_reset",
      "+test=backpressure",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intake_beats_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
