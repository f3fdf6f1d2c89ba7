{
  "top": "akialoa_tsu",
  "files": [
    "rtl/tsu_sync.sv",
    "rtl/tsu_clock_mux.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_clock_hub.sv",
    "rtl/tsu_clock_gen.sv",
    "rtl/tsu_window_ram.sv",
    "rtl/tsu_replica_ram.sv",
    "rtl/tsu_profile_ram.sv",
    "rtl/tsu_ingress.sv",
    "rtl/tsu_config.sv",
    "rtl/tsu_window_writer.sv",
    "rtl/tsu_corr_lane.sv",
    "rtl/tsu_correlator.sv",
    "rtl/tsu_peak_squarer.sv",
    "rtl/tsu_peak_search.sv",
    "rtl/tsu_track_buffer.sv",
    "rtl/tsu_farrow.sv",
    "rtl/tsu_track_correlator.sv",
    "rtl/tsu_track_squarer.sv",
    "rtl/tsu_tracker.sv",
    "rtl/tsu_range_tagger.sv",
    "rtl/tsu_egress.sv",
    "rtl/akialoa_tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "akialoa_tsu_tb",
    "files": [
      "tb/akialoa_tsu_bench_pkg.sv",
      "tb/akialoa_tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase0",
      "+test=phase1",
      "+test=phase2",
      "+test=phase3",
      "+test=div_sync_traffic",
      "+test=resets",
      "+test=config",
      "+test=search_edges",
      "+test=tracking",
      "+test=beam_switch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
