{
  "top": "pipit_chip",
  "files": [
    "build/metal/src/rtl/pipit_pkg.sv",
    "build/metal/src/rtl/pipit_accumulator.sv",
    "build/metal/src/rtl/pipit_bank.sv",
    "build/metal/src/rtl/pipit_bist.sv",
    "build/metal/src/rtl/pipit_chip.sv",
    "build/metal/src/rtl/pipit_clock_buffer.sv",
    "build/metal/src/rtl/pipit_clock_gate.sv",
    "build/metal/src/rtl/pipit_clock_mux.sv",
    "build/metal/src/rtl/pipit_clocks.sv",
    "build/metal/src/rtl/pipit_core.sv",
    "build/metal/src/rtl/pipit_correlator.sv",
    "build/metal/src/rtl/pipit_decision.sv",
    "build/metal/src/rtl/pipit_gray_fifo.sv",
    "build/metal/src/rtl/pipit_input.sv",
    "build/metal/src/rtl/pipit_lane.sv",
    "build/metal/src/rtl/pipit_output.sv",
    "build/metal/src/rtl/pipit_regs.sv",
    "build/metal/src/rtl/pipit_reset_mux.sv",
    "build/metal/src/rtl/pipit_reset_sync.sv",
    "build/metal/src/rtl/pipit_spi.sv",
    "build/metal/src/rtl/pipit_sram_512x32.sv",
    "build/metal/src/rtl/pipit_sram_512x64.sv",
    "build/metal/src/rtl/pipit_sync.sv",
    "build/metal/src/rtl/pipit_window.sv",
    "build/metal/src/rtl/pipit_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "sensor_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pipit_tb",
    "files": [
      "build/metal/src/tb/pipit_tb_pkg.sv",
      "build/metal/src/tb/pipit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sustained",
      "+test=idle+detect",
      "+test=merge_split",
      "+test=frames+bist",
      "+test=hold_overflow",
      "+test=registers_spi",
      "+test=resets",
      "+test=sensor_stop",
      "+test=bist_fault +sram_fault=u_lane1.u_bank_odd.u_sram_hi +sram_fault_bit=37 +bist_fault_index=10",
      "+test=min_count+min_count_full+min_count_live",
      "+test=min_count_power"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/model/pipit_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/metal/src/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
