{
  "top": "senna_spm",
  "files": [
    "rtl/senna_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/zone_decode.sv",
    "rtl/bucket_hash.sv",
    "rtl/duplicate_compare.sv",
    "rtl/bucket_store.sv",
    "rtl/point_lane.sv",
    "rtl/window_compare.sv",
    "rtl/track_window.sv",
    "rtl/event_counters.sv",
    "rtl/core_settings.sv",
    "rtl/ring_node.sv",
    "rtl/output_stage.sv",
    "rtl/senna_spm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "senna_spm_tb",
    "files": [
      "tb/senna_model.sv",
      "tb/senna_check.sv",
      "tb/senna_traffic.sv",
      "tb/senna_spm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=points",
      "+test=window",
      "+test=late",
      "+test=ring +ring_phase_ns=3.1 +crossing=1",
      "+test=ring +ring_phase_ns=31.7",
      "+test=resets +ring_phase_ns=1.3",
      "+test=resets +ring_phase_ns=19.9",
      "+test=apply",
      "+test=random +seed=1",
      "+test=random +seed=2 +ring_phase_ns=11.4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/senna_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_point_rate_mps",
    "claimed": 300.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Non-cooperative DS-SS receiver, final report, section 1.1 (PN sequences)"
    ]
  }
}
