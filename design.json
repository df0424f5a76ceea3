{
  "top": "lra_tile",
  "files": [
    "rtl/lra_reset_sync.sv",
    "rtl/lra_clock_gate.sv",
    "rtl/lra_sram_256x64.sv",
    "rtl/lra_sram_256x128.sv",
    "rtl/lra_port_slice.sv",
    "rtl/lra_wbus_slice.sv",
    "rtl/lra_axi_slave.sv",
    "rtl/lra_cfg_regs.sv",
    "rtl/lra_oldest_pick.sv",
    "rtl/lra_act_intake.sv",
    "rtl/lra_token_queue.sv",
    "rtl/lra_cache_ctrl.sv",
    "rtl/lra_fill_engine.sv",
    "rtl/lra_miss_req.sv",
    "rtl/lra_group_alloc.sv",
    "rtl/lra_rv_file.sv",
    "rtl/lra_fp_lzc.sv",
    "rtl/lra_fp_product.sv",
    "rtl/lra_fp_align_control.sv",
    "rtl/lra_fp_align.sv",
    "rtl/lra_fp_round.sv",
    "rtl/lra_shrink_lane.sv",
    "rtl/lra_shrink_array.sv",
    "rtl/lra_shrink_ctrl.sv",
    "rtl/lra_ring_if.sv",
    "rtl/lra_return_ctrl.sv",
    "rtl/lra_scale_unit.sv",
    "rtl/lra_expand_lane.sv",
    "rtl/lra_expand_array.sv",
    "rtl/lra_expand_ctrl.sv",
    "rtl/lra_base_arb.sv",
    "rtl/lra_out_stream.sv",
    "rtl/lra_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.874,
      "target_ns": 1.874
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "lra_tile_tb",
    "files": [
      "tb/lra_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=late_tile",
      "+test=mid_fill",
      "+test=fill_errors",
      "+test=busy_pair",
      "+test=stalls",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=axi_regs",
      "+test=arith",
      "+test=retries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lra_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lra_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_token",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
