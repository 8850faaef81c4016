{
  "top": "cleat_tile",
  "files": [
    "rtl/cleat_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/tile_hit_input.sv",
    "rtl/cluster_buffer.sv",
    "rtl/bin_range.sv",
    "rtl/hough_accumulator.sv",
    "rtl/road_finder.sv",
    "rtl/hit_capture.sv",
    "rtl/fit_sequencer.sv",
    "rtl/fit_mac.sv",
    "rtl/fit_output.sv",
    "rtl/cleat_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cleat_tf_tb",
    "files": [
      "rtl/cleat_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_stage.sv",
      "rtl/sram_256x64.sv",
      "rtl/feeder_ready.sv",
      "rtl/cluster_feeder.sv",
      "rtl/constant_store.sv",
      "rtl/track_merge.sv",
      "rtl/ahb_slave.sv",
      "rtl/cdc_request.sv",
      "rtl/control_regs.sv",
      "rtl/constant_loader.sv",
      "rtl/cleat_tf.sv",
      "tb/cleat_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sorted",
      "+test=edges",
      "+test=extreme",
      "+test=quarters",
      "+test=stalls +seed=1",
      "+test=ahb +seed=2",
      "+test=reset_compute +seed=3",
      "+test=reset_fabric +seed=4",
      "+test=reset_both +seed=5",
      "+test=first_access +seed=6",
      "+test=dense"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/cleat_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cleat_tile/config.mk",
    "sdc": [
      "constraints/cleat_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
