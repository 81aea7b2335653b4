# Tarpon tile, functional mode

# Clock clk
create_clock -name clk -period 8.3167 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Timing model switch
# A session that writes the tile's timing model sets ::timing_model to 1. The model then carries no derate
# and no driving cell, because the top applies its own derates to the model's arcs and a driving cell on the
# clock port would count into every arc.
set tile_model [expr {[info exists ::timing_model] && $::timing_model}]

# On-chip variation
if {!$tile_model} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -late 1.05 -net_delay
}

# Port drivers and loads
if {!$tile_model} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Candidate feed
set_input_delay {*}$outside -max 2.5 [get_ports {cand_data[*] cand_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$outside -max 2.5 [get_ports cand_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cand_ready]

# Configuration
set_input_delay {*}$outside -max 2.5 [get_ports cfg_*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_*]

# Segments and histogram bins
set_output_delay {*}$outside -max 2.5 [get_ports {seg_data[*] seg_valid hist_bin[*] hist_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {seg_data[*] seg_valid hist_bin[*] hist_valid}]

# Scan ports
set_input_delay {*}$outside -max 2.5 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2.5 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# Reset rst_n
# The top releases rst_n through its reset synchronizer on clk, so recovery and removal are timed here.
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Cut the clock through one clock gate, which leaves its registers unclocked
set_disable_timing -from CLK -to GCLK [get_cells {g_stage[1].u_gate.u_cell}]
