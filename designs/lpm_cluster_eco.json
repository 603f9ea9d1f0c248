{
  "top": "lpm_cluster",
  "files": [
    "build/eco/src/rtl/lpm_pkg.sv",
    "build/eco/src/rtl/lpm_bank.sv",
    "build/eco/src/rtl/lpm_clock_gate.sv",
    "build/eco/src/rtl/lpm_cluster.sv",
    "build/eco/src/rtl/lpm_config_unit.sv",
    "build/eco/src/rtl/lpm_crossbar_lane.sv",
    "build/eco/src/rtl/lpm_ecc_log.sv",
    "build/eco/src/rtl/lpm_frame_table.sv",
    "build/eco/src/rtl/lpm_hub.sv",
    "build/eco/src/rtl/lpm_key_edge.sv",
    "build/eco/src/rtl/lpm_key_intake.sv",
    "build/eco/src/rtl/lpm_key_join.sv",
    "build/eco/src/rtl/lpm_key_queue.sv",
    "build/eco/src/rtl/lpm_lane.sv",
    "build/eco/src/rtl/lpm_placement.sv",
    "build/eco/src/rtl/lpm_popcount.sv",
    "build/eco/src/rtl/lpm_reset_pipe.sv",
    "build/eco/src/rtl/lpm_response_queue.sv",
    "build/eco/src/rtl/lpm_result_edge.sv",
    "build/eco/src/rtl/lpm_result_merge.sv",
    "build/eco/src/rtl/lpm_secded_correct.sv",
    "build/eco/src/rtl/lpm_secded_syndrome.sv",
    "build/eco/src/rtl/lpm_tile.sv",
    "build/eco/src/rtl/lpm_tile_config.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lpm_cluster_tb",
    "files": [
      "build/eco/src/tb/lpm_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=all_tables +cases=build/eco/src/tests/cases",
      "+test=one_lane +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=ecc +cases=build/eco/src/tests/cases",
      "+test=reset +cases=build/eco/src/tests/cases",
      "+test=wake +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=3 +cases=build/eco/src/tests/cases",
      "+test=schedule +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=7 +case=config +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=11 +case=ecc +cases=build/eco/src/tests/cases",
      "+test=banks +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/lpm_model.py",
  "macros": [
    "fakeram_256x64",
    "lpm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_cluster/settings.tcl",
    "sdc": [
      "constraints/lpm_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
