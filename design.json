{
  "top": "pipit_chip",
  "files": [
    "rtl/pipit_pkg.sv",
    "rtl/pipit_accumulator.sv",
    "rtl/pipit_bank.sv",
    "rtl/pipit_bist.sv",
    "rtl/pipit_chip.sv",
    "rtl/pipit_clock_buffer.sv",
    "rtl/pipit_clock_gate.sv",
    "rtl/pipit_clock_mux.sv",
    "rtl/pipit_clocks.sv",
    "rtl/pipit_core.sv",
    "rtl/pipit_correlator.sv",
    "rtl/pipit_decision.sv",
    "rtl/pipit_gray_fifo.sv",
    "rtl/pipit_input.sv",
    "rtl/pipit_lane.sv",
    "rtl/pipit_output.sv",
    "rtl/pipit_regs.sv",
    "rtl/pipit_reset_mux.sv",
    "rtl/pipit_reset_sync.sv",
    "rtl/pipit_spi.sv",
    "rtl/pipit_sram_512x32.sv",
    "rtl/pipit_sram_512x64.sv",
    "rtl/pipit_sync.sv",
    "rtl/pipit_window.sv",
    "rtl/pipit_writeback.sv"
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
      "build/src/tb/pipit_tb_pkg.sv",
      "build/src/tb/pipit_tb.sv"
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
      "+test=sensor_stop+refused_beats",
      "+test=bist_fault +sram_fault=u_lane1.u_bank_odd.u_sram_hi +sram_fault_bit=37 +bist_fault_index=10",
      "+test=min_count+min_count_full+min_count_live",
      "+test=min_count_power"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pipit_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
