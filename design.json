{
  "top": "syrma_dpd",
  "files": [
    "rtl/syrma_sync.sv",
    "rtl/syrma_reset_sync.sv",
    "rtl/syrma_clock_gate.sv",
    "rtl/syrma_clock_divider.sv",
    "rtl/syrma_data_delay.sv",
    "rtl/syrma_sram.sv",
    "rtl/syrma_field_poly.sv",
    "rtl/syrma_field_grid.sv",
    "rtl/syrma_subfield.sv",
    "rtl/syrma_step_in.sv",
    "rtl/syrma_fir.sv",
    "rtl/syrma_adapt.sv",
    "rtl/syrma_mem_access.sv",
    "rtl/syrma_axi_regs.sv",
    "rtl/syrma_dac_lane.sv",
    "rtl/syrma_adc_lane.sv",
    "rtl/syrma_error_fifo.sv",
    "rtl/syrma_shot_pipe.sv",
    "rtl/syrma_dpd.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "adc0_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "adc1_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    },
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "syrma_dpd_tb",
    "files": [
      "tb/syrma_model_pkg.sv",
      "tb/syrma_dpd_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle_delay",
      "+test=two_sets",
      "+test=converge",
      "+test=adc_phase",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=interface",
      "+test=register_edge",
      "+test=adc_clock",
      "+test=adc_boundary"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/syrma_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_interval_cycles",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}