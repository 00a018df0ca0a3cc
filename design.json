{
  "top": "retime_engine",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/stream_reset_synchronizer.sv",
    "rtl/held_reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_test_override.sv",
    "rtl/stream_fifo.sv",
    "rtl/input_port.sv",
    "rtl/output_port.sv",
    "rtl/done_pulse.sv",
    "rtl/ring_node.sv",
    "rtl/window_memory.sv",
    "rtl/trajectory_memory.sv",
    "rtl/sample_unpacker.sv",
    "rtl/coefficient_table.sv",
    "rtl/polyphase_interpolator.sv",
    "rtl/timing_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/phase_accumulator.sv",
    "rtl/phase_loop.sv",
    "rtl/trajectory_splice.sv",
    "rtl/output_stage.sv",
    "rtl/output_packer.sv",
    "rtl/window_sequencer.sv",
    "rtl/retime_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ch",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_ref",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_bm",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bm_reset_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "retime_engine_tb",
    "files": [
      "tb/stream_monitor.sv",
      "tb/ring_monitor.sv",
      "tb/retime_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=background",
      "+test=lengths",
      "+test=offset",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_bm",
      "+test=reset_cfg",
      "+test=switch",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/retime_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fast_retry.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
