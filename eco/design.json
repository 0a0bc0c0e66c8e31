{
  "top": "albiorix_ifec",
  "files": [
    "build/r11/src/rtl/ifec_pkg.sv",
    "build/r11/src/rtl/albiorix_ifec.sv",
    "build/r11/src/rtl/bist_controller.sv",
    "build/r11/src/rtl/burst_window.sv",
    "build/r11/src/rtl/candidate_lookup.sv",
    "build/r11/src/rtl/candidate_metric.sv",
    "build/r11/src/rtl/candidate_select.sv",
    "build/r11/src/rtl/cap_ring.sv",
    "build/r11/src/rtl/chase_decoder.sv",
    "build/r11/src/rtl/clock_gate.sv",
    "build/r11/src/rtl/delay_column.sv",
    "build/r11/src/rtl/delay_lines.sv",
    "build/r11/src/rtl/delay_row.sv",
    "build/r11/src/rtl/event_counters.sv",
    "build/r11/src/rtl/hamming_encoder.sv",
    "build/r11/src/rtl/hard_syndrome.sv",
    "build/r11/src/rtl/injector.sv",
    "build/r11/src/rtl/input_register.sv",
    "build/r11/src/rtl/message_correction.sv",
    "build/r11/src/rtl/output_stage.sv",
    "build/r11/src/rtl/phase_lock.sv",
    "build/r11/src/rtl/ram_2port.sv",
    "build/r11/src/rtl/register_file.sv",
    "build/r11/src/rtl/reliability_merge.sv",
    "build/r11/src/rtl/reliability_search.sv",
    "build/r11/src/rtl/reliability_sort.sv",
    "build/r11/src/rtl/reset_sync.sv",
    "build/r11/src/rtl/row_tracker.sv",
    "build/r11/src/rtl/settings_receiver.sv",
    "build/r11/src/rtl/synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "albiorix_ifec_tb",
    "files": [
      "build/r11/src/tb/albiorix_ifec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r11/src/tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lane",
      "+test=burst_cap",
      "+test=apply",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=bist",
      "+test=bist_status +stuck_macro=5",
      "+test=markers",
      "+test=seed_zero",
      "+test=decoder"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r11/src/model/ifec_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
