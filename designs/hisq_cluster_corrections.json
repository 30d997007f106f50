{
  "top": "hisq_cluster",
  "files": [
    "build/eco/corrections/src/rtl/clock_gate.sv",
    "build/eco/corrections/src/rtl/hisq_banks.sv",
    "build/eco/corrections/src/rtl/hisq_cluster.sv",
    "build/eco/corrections/src/rtl/hisq_feeder.sv",
    "build/eco/corrections/src/rtl/hisq_gather.sv",
    "build/eco/corrections/src/rtl/hisq_halo_in.sv",
    "build/eco/corrections/src/rtl/hisq_halo_out.sv",
    "build/eco/corrections/src/rtl/hisq_link_buffer.sv",
    "build/eco/corrections/src/rtl/hisq_normalizer.sv",
    "build/eco/corrections/src/rtl/hisq_reduction_port.sv",
    "build/eco/corrections/src/rtl/hisq_register_cfg_side.sv",
    "build/eco/corrections/src/rtl/hisq_register_core_side.sv",
    "build/eco/corrections/src/rtl/hisq_register_port.sv",
    "build/eco/corrections/src/rtl/hisq_request_enumerator.sv",
    "build/eco/corrections/src/rtl/hisq_results.sv",
    "build/eco/corrections/src/rtl/hisq_sequencer.sv",
    "build/eco/corrections/src/rtl/hisq_tile.sv",
    "build/eco/corrections/src/rtl/hisq_tile_feed.sv",
    "build/eco/corrections/src/rtl/hisq_tile_multiplier.sv",
    "build/eco/corrections/src/rtl/hisq_vector_dot_sum.sv",
    "build/eco/corrections/src/rtl/hisq_vector_dot_term.sv",
    "build/eco/corrections/src/rtl/hisq_vector_lane.sv",
    "build/eco/corrections/src/rtl/hisq_vector_multiplier.sv",
    "build/eco/corrections/src/rtl/hisq_vector_p_fifo.sv",
    "build/eco/corrections/src/rtl/hisq_vector_square_queue.sv",
    "build/eco/corrections/src/rtl/hisq_vector_unit.sv",
    "build/eco/corrections/src/rtl/sram_256x128.sv",
    "build/eco/corrections/src/rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hisq_cluster_tb",
    "files": [
      "build/eco/corrections/src/tb/hisq_tb_pkg.sv",
      "build/eco/corrections/src/tb/hisq_register_host.sv",
      "build/eco/corrections/src/tb/hisq_link_source.sv",
      "build/eco/corrections/src/tb/hisq_halo_agent.sv",
      "build/eco/corrections/src/tb/hisq_reduction_agent.sv",
      "build/eco/corrections/src/tb/hisq_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/corrections/src/tests/cases"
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "hisq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/hisq_cluster",
    "sdc": [
      "build/eco/corrections/src/constraints/hisq_cluster.sdc"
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
