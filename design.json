{
  "top": "colorsep",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32_1rw1r.sv",
    "rtl/pixel_input.sv",
    "rtl/config_regs.sv",
    "rtl/axis_locator.sv",
    "rtl/weight_gen.sv",
    "rtl/bank_addr_gen.sv",
    "rtl/table_bank.sv",
    "rtl/vertex_xbar.sv",
    "rtl/accum_tree.sv",
    "rtl/limit_divider.sv",
    "rtl/ink_limiter.sv",
    "rtl/pixel_output.sv",
    "rtl/ahb_slave.sv",
    "rtl/cfg_cdc.sv",
    "rtl/colorsep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "colorsep_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/colorsep_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/pixel_source.sv",
      "tb/pixel_sink.sv",
      "tb/colorsep_scoreboard.sv",
      "tb/stream_runs.sv",
      "tb/control_runs.sv",
      "tb/reset_runs.sv",
      "tb/colorsep_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=edges",
      "+test=cases",
      "+test=config",
      "+test=resets",
      "+test=reset_write",
      "+test=config +seed=2",
      "+test=config +seed=3",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=edges +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/colorsep_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/colorsep_func.sdc"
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
