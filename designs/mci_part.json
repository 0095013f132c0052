{
  "top": "mci_part",
  "files": [
    "rtl/common/mci_clock_gate.sv",
    "rtl/common/mci_sram_128x64.sv",
    "rtl/part/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mci_tb",
    "files": [
      "rtl/common/mci_sync2.sv",
      "rtl/common/mci_reset_sync.sv",
      "rtl/common/mci_hs_flop.sv",
      "rtl/common/mci_sram_256x64.sv",
      "rtl/top/*.sv",
      "tb/mci_tb_apb_master.sv",
      "tb/mci_tb_node_source.sv",
      "tb/mci_tb_fill_memory.sv",
      "tb/mci_tb_write_memory.sv",
      "tb/mci_tb_fabric_link.sv",
      "tb/mci_tb_port_checks.sv",
      "tb/mci_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=smoke",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mci_part/config.mk",
    "sdc": [
      "constraints/mci_part_func.sdc"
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
