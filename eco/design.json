{
  "top": "gaspeite_esc",
  "files": [
    "build/eco/src/rtl/gaspeite_esc.v",
    "build/eco/src/rtl/esc_core.v",
    "build/eco/src/rtl/esc_rx_port.v",
    "build/eco/src/rtl/esc_tx_port.v",
    "build/eco/src/rtl/esc_async_fifo.v",
    "build/eco/src/rtl/esc_sync.v",
    "build/eco/src/rtl/esc_reset_sync.v",
    "build/eco/src/rtl/esc_ingress.v",
    "build/eco/src/rtl/esc_return.v",
    "build/eco/src/rtl/esc_parser.v",
    "build/eco/src/rtl/esc_window_bank.v",
    "build/eco/src/rtl/esc_xbar.v",
    "build/eco/src/rtl/esc_bank.v",
    "build/eco/src/rtl/esc_sram.v",
    "build/eco/src/rtl/esc_clock_gate.v",
    "build/eco/src/rtl/esc_rewrite.v",
    "build/eco/src/rtl/esc_spi.v",
    "build/eco/src/rtl/esc_regs.v",
    "build/eco/src/rtl/esc_scan_mux.v",
    "build/eco/src/rtl/esc_test_mux.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "p0_rx_clk",
      "period_ns": 16,
      "target_ns": 16
    },
    {
      "port": "p1_rx_clk",
      "period_ns": 16,
      "target_ns": 16
    },
    {
      "port": "tx_ref_clk",
      "period_ns": 16,
      "target_ns": 16
    },
    {
      "port": "spi_sclk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "esc_tb",
    "files": [
      "build/eco/src/tb/esc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=throughput +cases=build/eco/src/tests/cases",
      "+test=random_a +cases=build/eco/src/tests/cases",
      "+test=random_b +cases=build/eco/src/tests/cases",
      "+test=windows +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=gaps +cases=build/eco/src/tests/cases",
      "+test=resets_rx +cases=build/eco/src/tests/cases",
      "+test=resets_tx +cases=build/eco/src/tests/cases",
      "+test=cuts +cases=build/eco/src/tests/cases",
      "+test=spi +cases=build/eco/src/tests/cases",
      "+test=commit +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/esc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gaspeite_esc.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
