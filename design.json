{
  "top": "mru",
  "files": [
    "rtl/mru_sync.sv",
    "rtl/mru_reset_sync.sv",
    "rtl/mru_clock_gate.sv",
    "rtl/mru_sram_node.sv",
    "rtl/mru_sram_sort.sv",
    "rtl/mru_sram_hist.sv",
    "rtl/mru_bank_port.sv",
    "rtl/mru_find_thread.sv",
    "rtl/mru_sequencer.sv",
    "rtl/mru_union.sv",
    "rtl/mru_union_find.sv",
    "rtl/mru_loader.sv",
    "rtl/mru_sorter.sv",
    "rtl/mru_resolve.sv",
    "rtl/mru_output.sv",
    "rtl/mru_passthru.sv",
    "rtl/mru_regs.sv",
    "rtl/mru_ctrl.sv",
    "rtl/mru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_px",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_cfg",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_px_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mru_tb",
    "files": [
      "tb/mru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=flat",
      "+test=directed",
      "+test=random",
      "+test=stalls",
      "+test=registers",
      "+test=passthru",
      "+test=reset_px",
      "+test=reset_cfg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mru_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
