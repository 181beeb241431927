{
  "top": "rocroi_ffd",
  "files": [
    "rtl/ffd_pkg.sv",
    "rtl/ffd_sync.sv",
    "rtl/ffd_icg.sv",
    "rtl/ffd_sram_sp256.sv",
    "rtl/ffd_sram_sp128.sv",
    "rtl/ffd_rf_2p128.sv",
    "rtl/ffd_clk_mux.sv",
    "rtl/ffd_clk_ctrl.sv",
    "rtl/ffd_reset_sync.sv",
    "rtl/ffd_unpack.sv",
    "rtl/ffd_stream_acc.sv",
    "rtl/ffd_tile_state.sv",
    "rtl/ffd_rx_path.sv",
    "rtl/ffd_tile_fifo.sv",
    "rtl/ffd_col_buffer.sv",
    "rtl/ffd_history.sv",
    "rtl/ffd_bin_feed.sv",
    "rtl/ffd_proj_build.sv",
    "rtl/ffd_correlator.sv",
    "rtl/ffd_event_queue.sv",
    "rtl/ffd_decision.sv",
    "rtl/ffd_core_path.sv",
    "rtl/ffd_cfg_cross.sv",
    "rtl/ffd_status_cross.sv",
    "rtl/ffd_apb.sv",
    "rtl/rocroi_ffd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "rx_clk",   "period_ns": 1.666, "target_ns": 1.666},
    {"port": "pclk",     "period_ns": 10,    "target_ns": 10},
    {"port": "scan_clk", "period_ns": 10,    "target_ns": 10}
  ],
  "reset": {"port": "rx_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "core_rst_n", "active": "low", "sync": false},
    {"port": "presetn",    "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rocroi_ffd_tb",
    "files": ["tb/ffd_tb_pkg.sv", "tb/rocroi_ffd_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stuck",
      "+test=scenes",
      "+test=config",
      "+test=malformed",
      "+test=resets",
      "+test=reset_phase",
      "+test=reset_cut",
      "+test=error_incomplete",
      "+test=apb_reset_read",
      "+test=error_rx_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ffd_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
