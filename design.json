{
  "top": "gaspeite_esc",
  "files": [
    "rtl/gaspeite_esc.v",
    "rtl/esc_core.v",
    "rtl/esc_rx_port.v",
    "rtl/esc_tx_port.v",
    "rtl/esc_async_fifo.v",
    "rtl/esc_sync.v",
    "rtl/esc_reset_sync.v",
    "rtl/esc_ingress.v",
    "rtl/esc_return.v",
    "rtl/esc_parser.v",
    "rtl/esc_window_bank.v",
    "rtl/esc_xbar.v",
    "rtl/esc_bank.v",
    "rtl/esc_sram.v",
    "rtl/esc_clock_gate.v",
    "rtl/esc_rewrite.v",
    "rtl/esc_spi.v",
    "rtl/esc_regs.v",
    "rtl/esc_scan_mux.v",
    "rtl/esc_test_mux.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9,
      "target_ns": 9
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
      "tb/esc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=random_a",
      "+test=random_b",
      "+test=windows",
      "+test=errors",
      "+test=gaps",
      "+test=resets_rx",
      "+test=resets_tx",
      "+test=cuts",
      "+test=spi",
      "+test=commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/esc_model.py",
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
