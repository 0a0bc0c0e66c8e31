{
  "top": "albiorix_ifec",
  "files": [
    "rtl/ifec_pkg.sv",
    "rtl/albiorix_ifec.sv",
    "rtl/bist_controller.sv",
    "rtl/burst_window.sv",
    "rtl/candidate_lookup.sv",
    "rtl/candidate_metric.sv",
    "rtl/candidate_select.sv",
    "rtl/cap_ring.sv",
    "rtl/chase_decoder.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_column.sv",
    "rtl/delay_lines.sv",
    "rtl/delay_row.sv",
    "rtl/event_counters.sv",
    "rtl/hamming_encoder.sv",
    "rtl/hard_syndrome.sv",
    "rtl/injector.sv",
    "rtl/input_register.sv",
    "rtl/message_correction.sv",
    "rtl/output_stage.sv",
    "rtl/phase_lock.sv",
    "rtl/ram_2port.sv",
    "rtl/register_file.sv",
    "rtl/reliability_merge.sv",
    "rtl/reliability_search.sv",
    "rtl/reliability_sort.sv",
    "rtl/reset_sync.sv",
    "rtl/row_tracker.sv",
    "rtl/settings_receiver.sv",
    "rtl/synchronizer.sv"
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
      "tb/albiorix_ifec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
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
  "model": "model/ifec_model.py",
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