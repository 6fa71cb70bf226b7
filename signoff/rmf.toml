include = "signoff/rmf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/rmf/base/1_2_yosys.v"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rmf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmf_shift.sdc"]

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[timing.macro_pin]]
name = [
  "u_gather.bank*.macro/addr0*", "u_gather.bank*.macro/addr1*", "u_gather.bank*.macro/wmask0*",
  "u_line_delay.macro*.delay.macro/addr0*", "u_line_delay.macro*.delay.macro/addr1*",
  "u_line_delay.macro*.delay.macro/wmask0*",
  "u_combiner.gain_table.macro/addr0*", "u_combiner.gain_table.macro/addr1*",
  "u_combiner.gain_table.macro/wmask0*",
]
reason = "The SRAM Liberty sets a 0.04 ns transition limit on address and mask pins that no sky130hd cell meets at ss_100C_1v60; the SDC limit applies instead and a strong driver sits at the halo edge."

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan chains are stitched by location after global placement; the RTL leaves scan_in unread and scan_out low."
