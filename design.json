{
  "top": "ivanhoe_tre",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_tree.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/word_split.sv",
    "rtl/capture.sv",
    "rtl/capture_buffer.sv",
    "rtl/sine_table.sv",
    "rtl/derotator.sv",
    "rtl/lane_feed.sv",
    "rtl/stall_tree.sv",
    "rtl/replica_store.sv",
    "rtl/lane.sv",
    "rtl/correlator.sv",
    "rtl/front.sv",
    "rtl/partial_round.sv",
    "rtl/partial_store.sv",
    "rtl/dft8.sv",
    "rtl/magnitude.sv",
    "rtl/score_accumulator.sv",
    "rtl/peak_search.sv",
    "rtl/combiner.sv",
    "rtl/serial_divider.sv",
    "rtl/track_discriminator.sv",
    "rtl/track_loop.sv",
    "rtl/tracker.sv",
    "rtl/cfg_port.sv",
    "rtl/reg_file.sv",
    "rtl/sequencer.sv",
    "rtl/result_link.sv",
    "rtl/ivanhoe_tre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "clk_cfg", "period_ns": 4.069, "target_ns": 4.069}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ivanhoe_tre_tb",
    "files": [
      "tb/ivanhoe_tb_pkg.sv",
      "tb/cfg_master.sv",
      "tb/capture_driver.sv",
      "tb/result_receiver.sv",
      "tb/ivanhoe_tre_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_pulse",
      "+test=refused",
      "+test=backpressure",
      "+test=w1000",
      "+test=fullscale",
      "+test=tracking",
      "+test=capture",
      "+test=lanes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ivanhoe_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ivanhoe_tre.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
