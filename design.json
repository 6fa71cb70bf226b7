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
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_reg", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rmf_tb",
    "files": ["tb/rmf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay +cases=maps_short",
      "+test=registers",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rmf_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rmf_func.sdc", "constraints/rmf_shift.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
