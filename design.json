{
  "top": "bfc_slice",
  "files": [
    "rtl/bfc_pkg.sv",
    "rtl/bfc_allocator.sv",
    "rtl/bfc_bank.sv",
    "rtl/bfc_bank_init.sv",
    "rtl/bfc_bloom.sv",
    "rtl/bfc_clock_gate.sv",
    "rtl/bfc_crc32.sv",
    "rtl/bfc_key_transport.sv",
    "rtl/bfc_lane_front.sv",
    "rtl/bfc_regs.sv",
    "rtl/bfc_request_crossbar.sv",
    "rtl/bfc_request_queue.sv",
    "rtl/bfc_reset_sync.sv",
    "rtl/bfc_result_crossbar.sv",
    "rtl/bfc_sensor_if.sv",
    "rtl/bfc_slice.sv",
    "rtl/bfc_sram_256x128.sv",
    "rtl/bfc_sram_256x64.sv",
    "rtl/bfc_sync.sv",
    "rtl/bfc_table_engine.sv",
    "rtl/bfc_tile.sv",
    "rtl/thermal_sensor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.672,
      "target_ns": 0.672
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfc_slice_tb",
    "files": [
      "tb/bfc_sensor_env.sv",
      "tb/bfc_bench_pkg.sv",
      "tb/bfc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=conflict",
      "+test=hold_rule",
      "+test=install",
      "+test=core_reset,command_core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=sensor",
      "+test=ahb",
      "+test=first_tier",
      "+test=abandoned_command"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfc_model.py",
  "macros": [
    "bfc_tile",
    "thermal_sensor",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfc_slice/config.mk",
    "sdc": [
      "constraints/bfc_slice_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
