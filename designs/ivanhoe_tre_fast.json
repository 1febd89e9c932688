{
  "top": "ivanhoe_tre",
  "files": [
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/sync_2ff.sv",
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/reset_tree.sv",
    "build/fast/src/rtl/sram_256x32.sv",
    "build/fast/src/rtl/sram_256x64.sv",
    "build/fast/src/rtl/word_split.sv",
    "build/fast/src/rtl/capture.sv",
    "build/fast/src/rtl/capture_buffer.sv",
    "build/fast/src/rtl/sine_table.sv",
    "build/fast/src/rtl/derotator.sv",
    "build/fast/src/rtl/lane_feed.sv",
    "build/fast/src/rtl/stall_tree.sv",
    "build/fast/src/rtl/replica_store.sv",
    "build/fast/src/rtl/lane.sv",
    "build/fast/src/rtl/correlator.sv",
    "build/fast/src/rtl/front.sv",
    "build/fast/src/rtl/partial_round.sv",
    "build/fast/src/rtl/partial_store.sv",
    "build/fast/src/rtl/dft8.sv",
    "build/fast/src/rtl/magnitude.sv",
    "build/fast/src/rtl/score_accumulator.sv",
    "build/fast/src/rtl/peak_search.sv",
    "build/fast/src/rtl/combiner.sv",
    "build/fast/src/rtl/serial_divider.sv",
    "build/fast/src/rtl/track_discriminator.sv",
    "build/fast/src/rtl/track_loop.sv",
    "build/fast/src/rtl/tracker.sv",
    "build/fast/src/rtl/cfg_port.sv",
    "build/fast/src/rtl/reg_file.sv",
    "build/fast/src/rtl/sequencer.sv",
    "build/fast/src/rtl/result_link.sv",
    "build/fast/src/rtl/ivanhoe_tre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.651,
      "target_ns": 0.651
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ivanhoe_tre_tb",
    "files": [
      "build/fast/src/tb/ivanhoe_tb_pkg.sv",
      "build/fast/src/tb/cfg_master.sv",
      "build/fast/src/tb/capture_driver.sv",
      "build/fast/src/tb/result_receiver.sv",
      "build/fast/src/tb/ivanhoe_tre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_fast.mk",
    "sdc": [
      "constraints/ivanhoe_tre_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
