{
  "top": "ivanhoe_tre",
  "files": [
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/sync_2ff.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/reset_tree.sv",
    "build/lp/src/rtl/sram_256x32.sv",
    "build/lp/src/rtl/sram_256x64.sv",
    "build/lp/src/rtl/word_split.sv",
    "build/lp/src/rtl/capture.sv",
    "build/lp/src/rtl/capture_buffer.sv",
    "build/lp/src/rtl/sine_table.sv",
    "build/lp/src/rtl/derotator.sv",
    "build/lp/src/rtl/lane_feed.sv",
    "build/lp/src/rtl/stall_tree.sv",
    "build/lp/src/rtl/replica_store.sv",
    "build/lp/src/rtl/lane.sv",
    "build/lp/src/rtl/correlator.sv",
    "build/lp/src/rtl/front.sv",
    "build/lp/src/rtl/partial_round.sv",
    "build/lp/src/rtl/partial_store.sv",
    "build/lp/src/rtl/dft8.sv",
    "build/lp/src/rtl/magnitude.sv",
    "build/lp/src/rtl/score_accumulator.sv",
    "build/lp/src/rtl/peak_search.sv",
    "build/lp/src/rtl/combiner.sv",
    "build/lp/src/rtl/serial_divider.sv",
    "build/lp/src/rtl/track_discriminator.sv",
    "build/lp/src/rtl/track_loop.sv",
    "build/lp/src/rtl/tracker.sv",
    "build/lp/src/rtl/cfg_port.sv",
    "build/lp/src/rtl/reg_file.sv",
    "build/lp/src/rtl/sequencer.sv",
    "build/lp/src/rtl/result_link.sv",
    "build/lp/src/rtl/ivanhoe_tre.sv"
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
      "build/lp/src/tb/ivanhoe_tb_pkg.sv",
      "build/lp/src/tb/cfg_master.sv",
      "build/lp/src/tb/capture_driver.sv",
      "build/lp/src/tb/result_receiver.sv",
      "build/lp/src/tb/ivanhoe_tre_tb.sv"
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
  "flow": {"config": "flow/config_compact.mk", "sdc": ["constraints/ivanhoe_tre.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
