{
  "top": "tsg_source",
  "files": [
    "rtl/common/tsg_bit_sync.sv",
    "rtl/common/tsg_clock_gate.sv",
    "rtl/common/tsg_reset_sync.sv",
    "rtl/common/tsg_sram_bank.sv",
    "rtl/source/tsg_pulse_pkg.sv",
    "rtl/source/tsg_chip_memory.sv",
    "rtl/source/tsg_chip_window.sv",
    "rtl/source/tsg_drift_accumulator.sv",
    "rtl/source/tsg_interpolator.sv",
    "rtl/source/tsg_multipath.sv",
    "rtl/source/tsg_read_ahead.sv",
    "rtl/source/tsg_source.sv",
    "rtl/source/tsg_source_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb",
    "files": [
      "rtl/common/tsg_clock_gate.sv",
      "rtl/top/kohala_tsg.sv",
      "rtl/top/tsg_bridge_apb.sv",
      "rtl/top/tsg_bridge_main.sv",
      "rtl/top/tsg_cap_stage.sv",
      "rtl/top/tsg_final_sum.sv",
      "rtl/top/tsg_noise.sv",
      "rtl/top/tsg_noise_gen.sv",
      "rtl/top/tsg_output_reg.sv",
      "rtl/top/tsg_pair_sum.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "instance": "dut.u_src0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loops",
      "+test=drift",
      "+test=echo_sat+held_request",
      "+test=noise+soft_held",
      "+test=reset_main+reset_held",
      "+test=reset_apb+soft_reset",
      "+test=reset_cap+arming_held",
      "+test=regmap+soft_trigger",
      "+test=arm_trigger+soft_merge",
      "+test=bridge_r6+soft_states"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/source.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tsg_source.mk",
    "sdc": [
      "constraints/tsg_source_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
