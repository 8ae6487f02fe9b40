{
  "top": "xsenc",
  "files": [
    "rtl/xsenc_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/pix_in.sv",
    "rtl/line_window.sv",
    "rtl/star_tetrix.sv",
    "rtl/dwt53.sv",
    "rtl/cg_gather.sv",
    "rtl/precinct_buffer.sv",
    "rtl/band_histogram.sv",
    "rtl/rate_alloc.sv",
    "rtl/bp_coder.sv",
    "rtl/packer.sv",
    "rtl/out_fifo.sv",
    "rtl/link_tx.sv",
    "rtl/axil_regs.sv",
    "rtl/xsenc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0808, "target_ns": 8.0808},
    {"port": "axil_clk", "period_ns": 16.1616, "target_ns": 16.1616},
    {"port": "link_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": false},
    {"port": "link_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "xsenc_tb",
    "files": ["tb/xsenc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers +axil_skew_ns=0.8 +link_ns=7.96 +seed=2",
      "+test=reset_core +link_ns=8.05 +seed=3",
      "+test=reset_axil +axil_skew_ns=0.8 +link_ns=7.97 +seed=4",
      "+test=reset_link +link_ns=8.03 +link_wobble_ns=0.05 +seed=5",
      "+test=reset_all +axil_skew_ns=0.8 +link_ns=7.99 +seed=6",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7 +link_ns=8.02 +link_wobble_ns=0.04 +seed=7",
      "+test=backpressure +axil_skew_ns=0.8 +link_ns=8.04 +seed=8",
      "+test=frame_size +link_ns=7.95 +seed=9",
      "+test=budget +axil_skew_ns=0.8 +link_ns=8.06 +seed=10",
      "+test=borders +link_ns=7.98 +seed=11",
      "+test=fifo_drift +axil_skew_ns=0.8 +link_ns=8.0768 +link_wobble_ns=0.03 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xsenc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["flow/xsenc_func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
