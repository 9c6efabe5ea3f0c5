{
  "top": "khanka_dve",
  "files": [
    "rtl/khanka_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/addr_gen.sv",
    "rtl/fold_stage.sv",
    "rtl/fold_unit.sv",
    "rtl/tap_gen.sv",
    "rtl/cache_ctrl.sv",
    "rtl/tile_ram.sv",
    "rtl/resampler.sv",
    "rtl/out_buf.sv",
    "rtl/khanka_dve.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "khanka_dve_tb",
    "files": [
      "tb/khanka_dve_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hit",
      "+test=keyer +seed=1",
      "+test=keyer +seed=2",
      "+test=fillready +seed=3",
      "+test=fillready +seed=4 +ready_high",
      "+test=program8",
      "+test=commit +seed=5",
      "+test=edges",
      "+test=resets +seed=6",
      "+test=resets +seed=8",
      "+test=cdc +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/khanka_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/khanka_dve_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
