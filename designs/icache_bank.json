{
  "top": "icache_bank",
  "files": [
    "rtl/common/icache_cfg_crossing.sv",
    "rtl/common/icache_clock_gate.sv",
    "rtl/common/icache_reset_sync.sv",
    "rtl/common/icache_ring_link.sv",
    "rtl/common/icache_sram_data.sv",
    "rtl/common/icache_sram_fill.sv",
    "rtl/common/icache_sram_tag.sv",
    "rtl/common/icache_sync.sv",
    "rtl/bank/icache_bank.sv",
    "rtl/bank/icache_bank_fill.sv",
    "rtl/bank/icache_bank_lookup.sv",
    "rtl/bank/icache_bank_merge.sv",
    "rtl/bank/icache_bank_miss.sv",
    "rtl/bank/icache_bank_node.sv",
    "rtl/bank/icache_bank_return.sv",
    "rtl/bank/icache_bank_slots.sv",
    "rtl/bank/icache_bank_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "icache_tb",
    "files": [
      "rtl/top/icache_fetch_port.sv",
      "rtl/top/icache_fill_buffer.sv",
      "rtl/top/icache_fill_bus.sv",
      "rtl/top/icache_miss_unit.sv",
      "rtl/top/icache_reset_ctrl.sv",
      "rtl/top/icache_return_stage.sv",
      "rtl/top/icache_top.sv",
      "rtl/top/icache_top_node.sv",
      "tb/icache_tb_pkg.sv",
      "tb/fetch_cores.sv",
      "tb/icache_tb.sv",
      "tb/l2_model.sv",
      "tb/merge_model.sv",
      "tb/port_monitor.sv",
      "tb/return_checker.sv",
      "tb/ring_driver.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=contention,reserve_idle,full_rate",
      "+test=misses",
      "+test=misses +seed=2",
      "+test=long_miss",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=invalidate",
      "+test=inval_events",
      "+test=parity",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/merge_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/icache_bank/setup.tcl",
    "sdc": [
      "constraints/icache_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
