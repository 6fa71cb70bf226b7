# Clip guard ECO revision
include = ["signoff/rmf.limits.toml", "signoff/rmf_power.toml"]
design = "design_eco.json"
patience = 4

[vars]
stage = "6_final"

# The ECO database against the resynthesized patched RTL
[files]
synth = "build/flow/results/sky130hd/rmf/eco/1_2_yosys.v"
odb = "build/flow/results/sky130hd/rmf/eco/$stage.odb"
gds = "build/flow/results/sky130hd/rmf/eco/$stage.gds"

# The clip guard is a change on the signed-off base database
[frozen]
start = "build/flow/results/sky130hd/rmf/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_gather.s3_map_last*", "u_gather.gather_map_last*", "u_gather.clip_event*", "u_gather.gather_map_end*",
  "u_line_delay.map_lost*", "u_output.map_end*",
  "u_regs.clip_open*", "u_regs.clip_closed*", "u_regs.closed_waiting*", "u_regs.clip_next*",
  "u_regs.next_waiting*", "u_regs.clip$*",
]
reason = "A functional ECO on the routed base: macros, pins, outline, grid and the clock tree stay, and the new cells go into the ECO site and the register file beside it. The clock tree's cells and places are kept, and its sinks too except the new flops of the clip guard (the per-map clip flags and CLIP, the gather's clip event and map-end flops, the line delay's lost-map flag and the output's map-end flop), which the requirements hang on existing clk_core leaves. This table has no item for the macros or the grid alone (placement holds every start cell, and the ECO moves some), so make eco-frozen compares both with the start database"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rmf_func.sdc"]

# Shift and capture at 25 MHz, with scan_en and scan_mode free so that their edges are timed
[[mode]]
name = "shift"
sdc = ["constraints/rmf_shift.sdc"]

# Memories
# The run-time LEF copies carry ANTENNAGATEAREA on every input pin, which the kit's lack
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# Crossings between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request", "u_regs.core_ack", "u_regs.status[0]"]
reason = "Request and acknowledge levels of the four-phase register handshake, and the LATE status bit for reg_irq, each through a two-flop rmf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.core_we", "u_reg_if.core_addr", "u_reg_if.core_wdata"]
reason = "Access fields held in clk_reg from the request's rise until the acknowledge is back; the core uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "Read word held in clk_core while the acknowledge is high; clk_reg copies it only when the synchronized acknowledge rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "Each port reset is asserted asynchronously and released through rmf_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "The shift mode leaves scan_mode free. While it is high the reset synchronizers are bypassed, so each domain takes its reset straight from the port and shifting never resets it, and while it is low the reset is released through rmf_reset_sync as in func"

# Register port
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "The register port addresses bytes but every access is a whole 32-bit word, so the specification ignores address bits 1:0"

# Hand-off views, committed from run 30 and rebuilt by make views VARIANT=eco before the run
[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/flow/views/eco/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/flow/views/eco/*.lib"

[[rebuilt]]
committed = "views/eco/*.sdc"
built = "build/flow/views/eco/*.sdc"

[[rebuilt]]
committed = "views/eco/*.csv"
built = "build/flow/views/eco/*.csv"
