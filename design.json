{
  "top": "kalimba_lod",
  "files": [
    "rtl/kl_pkg.sv",
    "rtl/kl_dec_plan_pkg.sv",
    "rtl/kalimba_lod.sv",
    "rtl/kl_cache.sv",
    "rtl/kl_cache_bank.sv",
    "rtl/kl_clock_gate.sv",
    "rtl/kl_dec_context.sv",
    "rtl/kl_dec_gather.sv",
    "rtl/kl_dec_pack.sv",
    "rtl/kl_dec_pre.sv",
    "rtl/kl_dec_vertex.sv",
    "rtl/kl_decoder.sv",
    "rtl/kl_edge_agree.sv",
    "rtl/kl_footprint.sv",
    "rtl/kl_fp_add.sv",
    "rtl/kl_fp_less_equal.sv",
    "rtl/kl_fp_mul.sv",
    "rtl/kl_hit_port.sv",
    "rtl/kl_l1_port.sv",
    "rtl/kl_lane.sv",
    "rtl/kl_miss_queue.sv",
    "rtl/kl_node_pipe.sv",
    "rtl/kl_packer.sv",
    "rtl/kl_regs.sv",
    "rtl/kl_reset_sync.sv",
    "rtl/kl_sram_256x128.sv",
    "rtl/kl_sram_256x64.sv",
    "rtl/kl_staging.sv",
    "rtl/kl_sync.sv",
    "rtl/kl_tags.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.857,
      "target_ns": 2.857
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
    "top": "kalimba_lod_tb",
    "files": [
      "tb/kalimba_lod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=resets",
      "+test=regs",
      "+test=freeze",
      "+test=passthrough",
      "+test=edges",
      "+test=depths",
      "+test=directed",
      "+test=protocol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kalimba_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kalimba_lod.func.sdc"
    ]
  },
  "goal": {
    "figure": "miss_vertices_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
