{
  "top": "mci_top",
  "files": [
    "rtl/common/mci_sync2.sv",
    "rtl/common/mci_reset_sync.sv",
    "rtl/common/mci_hs_flop.sv",
    "rtl/common/mci_clock_gate.sv",
    "rtl/common/mci_sram_128x64.sv",
    "rtl/common/mci_sram_256x64.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mci_tb",
    "files": [
      "tb/mci_tb_apb_master.sv",
      "tb/mci_tb_node_source.sv",
      "tb/mci_tb_fill_memory.sv",
      "tb/mci_tb_write_memory.sv",
      "tb/mci_tb_fabric_link.sv",
      "tb/mci_tb_port_checks.sv",
      "tb/mci_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=apb_access",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=fill_ooo",
      "+test=bands",
      "+test=largest_vectors",
      "+test=edge_pan",
      "+test=write_holdoff",
      "+test=stop_idle",
      "+test=passthrough"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mci_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "mci_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mci_top/config.mk",
    "sdc": [
      "constraints/mci_top_eco_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
