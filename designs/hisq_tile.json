{
  "top": "hisq_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/hisq_tile_multiplier.sv",
    "rtl/hisq_normalizer.sv",
    "rtl/hisq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "rtl/hisq_banks.sv",
      "rtl/hisq_cluster.sv",
      "rtl/hisq_feeder.sv",
      "rtl/hisq_gather.sv",
      "rtl/hisq_halo_in.sv",
      "rtl/hisq_halo_out.sv",
      "rtl/hisq_link_buffer.sv",
      "rtl/hisq_reduction_port.sv",
      "rtl/hisq_register_cfg_side.sv",
      "rtl/hisq_register_core_side.sv",
      "rtl/hisq_register_port.sv",
      "rtl/hisq_request_enumerator.sv",
      "rtl/hisq_results.sv",
      "rtl/hisq_sequencer.sv",
      "rtl/hisq_tile_feed.sv",
      "rtl/hisq_vector_dot_sum.sv",
      "rtl/hisq_vector_dot_term.sv",
      "rtl/hisq_vector_lane.sv",
      "rtl/hisq_vector_multiplier.sv",
      "rtl/hisq_vector_p_fifo.sv",
      "rtl/hisq_vector_square_queue.sv",
      "rtl/hisq_vector_unit.sv",
      "rtl/sram_256x128.sv",
      "rtl/sync_cell.sv",
      "tb/hisq_tb_pkg.sv",
      "tb/hisq_register_host.sv",
      "tb/hisq_link_source.sv",
      "tb/hisq_halo_agent.sv",
      "tb/hisq_reduction_agent.sv",
      "tb/hisq_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/hisq_tile",
    "sdc": [
      "constraints/hisq_tile.sdc"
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
