{
  "top": "lpm_tile",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_tile.sv",
    "rtl/lpm_tile_config.sv",
    "rtl/lpm_lane.sv",
    "rtl/lpm_bank.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_secded_syndrome.sv",
    "rtl/lpm_secded_correct.sv",
    "rtl/lpm_popcount.sv",
    "rtl/lpm_ecc_log.sv"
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
      "rtl/lpm_cluster.sv",
      "rtl/lpm_config_unit.sv",
      "rtl/lpm_crossbar_lane.sv",
      "rtl/lpm_frame_table.sv",
      "rtl/lpm_hub.sv",
      "rtl/lpm_key_edge.sv",
      "rtl/lpm_key_intake.sv",
      "rtl/lpm_key_join.sv",
      "rtl/lpm_key_queue.sv",
      "rtl/lpm_placement.sv",
      "rtl/lpm_reset_pipe.sv",
      "rtl/lpm_response_queue.sv",
      "rtl/lpm_result_edge.sv",
      "rtl/lpm_result_merge.sv",
      "tb/lpm_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=all_tables",
      "+test=one_lane",
      "+test=config",
      "+test=ecc",
      "+test=reset",
      "+test=wake",
      "+test=stalls +seed=3",
      "+test=schedule",
      "+test=stalls +seed=7 +case=config",
      "+test=stalls +seed=11 +case=ecc",
      "+test=banks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_tile/settings.tcl",
    "sdc": [
      "constraints/lpm_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
