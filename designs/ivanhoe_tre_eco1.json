{
  "top": "ivanhoe_tre",
  "files": [
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/reset_tree.sv",
    "build/eco1/src/rtl/sram_256x32.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/word_split.sv",
    "build/eco1/src/rtl/capture.sv",
    "build/eco1/src/rtl/capture_buffer.sv",
    "build/eco1/src/rtl/sine_table.sv",
    "build/eco1/src/rtl/derotator.sv",
    "build/eco1/src/rtl/lane_feed.sv",
    "build/eco1/src/rtl/stall_tree.sv",
    "build/eco1/src/rtl/replica_store.sv",
    "build/eco1/src/rtl/lane.sv",
    "build/eco1/src/rtl/correlator.sv",
    "build/eco1/src/rtl/front.sv",
    "build/eco1/src/rtl/partial_round.sv",
    "build/eco1/src/rtl/partial_store.sv",
    "build/eco1/src/rtl/dft8.sv",
    "build/eco1/src/rtl/magnitude.sv",
    "build/eco1/src/rtl/score_accumulator.sv",
    "build/eco1/src/rtl/peak_search.sv",
    "build/eco1/src/rtl/combiner.sv",
    "build/eco1/src/rtl/serial_divider.sv",
    "build/eco1/src/rtl/track_discriminator.sv",
    "build/eco1/src/rtl/track_loop.sv",
    "build/eco1/src/rtl/tracker.sv",
    "build/eco1/src/rtl/cfg_port.sv",
    "build/eco1/src/rtl/reg_file.sv",
    "build/eco1/src/rtl/sequencer.sv",
    "build/eco1/src/rtl/result_link.sv",
    "build/eco1/src/rtl/ivanhoe_tre.sv"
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
      "build/eco1/src/tb/ivanhoe_tb_pkg.sv",
      "build/eco1/src/tb/cfg_master.sv",
      "build/eco1/src/tb/capture_driver.sv",
      "build/eco1/src/tb/result_receiver.sv",
      "build/eco1/src/tb/ivanhoe_tre_tb.sv"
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
