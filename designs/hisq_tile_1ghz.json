{
  "top": "hisq_tile",
  "files": [
    "build/grade_1ghz/src/rtl/clock_gate.sv",
    "build/grade_1ghz/src/rtl/hisq_tile_multiplier.sv",
    "build/grade_1ghz/src/rtl/hisq_normalizer.sv",
    "build/grade_1ghz/src/rtl/hisq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "hisq_cluster_tb",
    "files": [
      "build/grade_1ghz/src/rtl/hisq_banks.sv",
      "build/grade_1ghz/src/rtl/hisq_cluster.sv",
      "build/grade_1ghz/src/rtl/hisq_feeder.sv",
      "build/grade_1ghz/src/rtl/hisq_gather.sv",
      "build/grade_1ghz/src/rtl/hisq_halo_in.sv",
      "build/grade_1ghz/src/rtl/hisq_halo_out.sv",
      "build/grade_1ghz/src/rtl/hisq_link_buffer.sv",
      "build/grade_1ghz/src/rtl/hisq_reduction_port.sv",
      "build/grade_1ghz/src/rtl/hisq_register_cfg_side.sv",
      "build/grade_1ghz/src/rtl/hisq_register_core_side.sv",
      "build/grade_1ghz/src/rtl/hisq_register_port.sv",
      "build/grade_1ghz/src/rtl/hisq_request_enumerator.sv",
      "build/grade_1ghz/src/rtl/hisq_results.sv",
      "build/grade_1ghz/src/rtl/hisq_sequencer.sv",
      "build/grade_1ghz/src/rtl/hisq_tile_feed.sv",
      "build/grade_1ghz/src/rtl/hisq_vector_dot_sum.sv",
      "build/grade_1ghz/src/rtl/hisq_vector_dot_term.sv",
      "build/grade_1ghz/src/rtl/hisq_vector_lane.sv",
      "build/grade_1ghz/src/rtl/hisq_vector_multiplier.sv",
      "build/grade_1ghz/src/rtl/hisq_vector_p_fifo.sv",
      "build/grade_1ghz/src/rtl/hisq_vector_square_queue.sv",
      "build/grade_1ghz/src/rtl/hisq_vector_unit.sv",
      "build/grade_1ghz/src/rtl/sram_256x128.sv",
      "build/grade_1ghz/src/rtl/sync_cell.sv",
      "build/grade_1ghz/src/tb/hisq_tb_pkg.sv",
      "build/grade_1ghz/src/tb/hisq_register_host.sv",
      "build/grade_1ghz/src/tb/hisq_link_source.sv",
      "build/grade_1ghz/src/tb/hisq_halo_agent.sv",
      "build/grade_1ghz/src/tb/hisq_reduction_agent.sv",
      "build/grade_1ghz/src/tb/hisq_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade_1ghz/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=light_mass",
      "+test=point_source",
      "+test=extremes",
      "+test=wide_exponents",
      "+test=normalizer_corners",
      "+test=stalls",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=tag_error",
      "+test=halo_ahead"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/hisq_tile",
    "sdc": [
      "grade_1ghz/constraints/hisq_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
