{
  "top": "rmf",
  "files": [
    "rtl/rmf_sync.sv",
    "rtl/rmf_reset_sync.sv",
    "rtl/rmf_clock_gate.sv",
    "rtl/rmf_sram_256x32.sv",
    "rtl/rmf_sram_512x32.sv",
    "rtl/rmf_slot_delay.sv",
    "rtl/rmf_lr_input.sv",
    "rtl/rmf_tile_fill.sv",
    "rtl/rmf_gather.sv",
    "rtl/rmf_resampler.sv",
    "rtl/rmf_combiner.sv",
    "rtl/rmf_line_delay.sv",
    "rtl/rmf_cfar.sv",
    "rtl/rmf_output.sv",
    "rtl/rmf_regs.sv",
    "rtl/rmf_reg_if.sv",
    "rtl/rmf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmf_tb",
    "files": [
      "tb/rmf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +reg_phase_ns=7.3",
      "+test=registers +reg_phase_ns=31.7",
      "+test=resets +reg_period_ns=50.3 +reg_phase_ns=3.1",
      "+test=replay +cases=maps_short,short_map_in_flush,short_maps_in_flush +reg_phase_ns=11.9",
      "+test=replay +cases=flush_gaps,range_wrap_busy +reg_phase_ns=44.2",
      "+test=replay +cases=flush_window_low,flush_window_high +reg_phase_ns=23.6",
      "+test=replay +cases=straddle,straddle_step1 +reg_phase_ns=17.1",
      "+test=replay +cases=late,late_step2,next_map_fill +reg_phase_ns=38.5",
      "+test=replay +cases=pairing +reg_phase_ns=5.4",
      "+test=replay +cases=pause,pause_map_start,pause_deep,flush_pause_lag,flush_pause_lags +reg_phase_ns=29.8",
      "+test=replay +cases=core_reset,range_wrap_late +reg_phase_ns=46.6",
      "+test=replay +cases=config_change,range_wrap +reg_phase_ns=13.3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rmf_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rmf_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
