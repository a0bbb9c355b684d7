{
  "top": "gaillac_rtr",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_secded_encode.sv",
    "rtl/rtr_secded_correct.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_sram_128x64_2p.sv",
    "rtl/rtr_rx_port.sv",
    "rtl/rtr_switch_allocator.sv",
    "rtl/rtr_crossbar.sv",
    "rtl/rtr_tx_port.sv",
    "rtl/rtr_vault_port.sv",
    "rtl/rtr_counters.sv",
    "rtl/rtr_axi_regs.sv",
    "rtl/gaillac_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "gaillac_rtr_tb",
    "files": ["tb/rtr_fault_pkg.sv", "tb/rtr_ref_pkg.sv", "tb/gaillac_rtr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency+idle",
      "+test=lengths",
      "+test=ecc",
      "+test=axi+dateline+axi_channels",
      "+test=core_reset+axi_reset+transfer_reset",
      "+test=class_block+vault_stall",
      "+test=credit_limit",
      "+test=credit_delay+reserve+gaps",
      "+test=late_neighbour+neighbour_reset",
      "+test=credit_starve",
      "+test=vault_head_ecc+meets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rtr_ref_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/gaillac_rtr.sdc"]},
  "goal": {"figure": "saturated_tx_load_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
