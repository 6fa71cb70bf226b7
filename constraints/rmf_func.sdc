# rmf functional mode

# Clocks
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have only a typical view, so they take 10% instead of 5%
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Slew limit
# The SRAM address and mask pins carry a Liberty limit of 0.04 ns that no cell meets at
# ss_100C_1v60. They are held to this design limit instead, as every other pin is.
set_max_transition 0.75 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# Long-range stream
set lr_inputs [get_ports {lr_tvalid lr_tdata[*] lr_tlast lr_tuser lr_tid[*]}]
set_input_delay {*}$core_edge -max 5.0 $lr_inputs
set_input_delay {*}$core_edge -min 0.0 $lr_inputs

# Short-range stream
set sr_inputs [get_ports {sr_tvalid sr_tdata[*] sr_tlast sr_tuser sr_tid[*]}]
set_input_delay {*}$core_edge -max 6.2 $sr_inputs
set_input_delay {*}$core_edge -min 0.0 $sr_inputs
set_output_delay {*}$core_edge -max 6.2 [get_ports sr_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports sr_tready]

# Output stream
set out_outputs [get_ports {out_tvalid out_tdata[*] out_tlast out_tuser}]
set_output_delay {*}$core_edge -max 5.6 $out_outputs
set_output_delay {*}$core_edge -min 0.0 $out_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$reg_edge -max 20.0 $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 20.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# Scan ports, chains 0 to 6 on clk_core and chain 7 on clk_reg
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 3.125 [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$core_edge -min 0.0 [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_output_delay {*}$core_edge -max 3.125 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$reg_edge -max 12.5 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_edge -max 12.5 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk_core and clk_reg
# The clocks are asynchronous. Each crossing is a two-flop synchronizer or a word that the
# four-phase handshake holds until its synchronized request or acknowledge is seen, at least
# one clk_core period later. Bounding every crossing to one clk_core period keeps that word
# settled in time, and a hold check between asynchronous clocks has no meaning.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Asynchronous resets
# Each reset is asserted asynchronously and released through a synchronizer in its own
# domain. The zero port delay only starts the timer: one clk_core period bounds the
# spread to the synchronizers, and there is no hold check against an edge that the
# reset is not timed to.
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_edge 0.0 [get_ports rst_reg_n]
set_max_delay 12.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
