# Tarpon-SF top, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
# Hold test mode high, so that it bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Compute clock ports
set clk_inputs [get_ports {cand_data[*] cand_valid[*]}]
set clk_outputs [get_ports {cand_ready[*] seg_data[*] seg_valid[*]}]
for {set chain 0} {$chain < 23} {incr chain} {
    lappend clk_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# Fabric clock ports
set hclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[23]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[23]}]
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -max 10.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 10.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# Scan enable
# The scan enable has the shift port budget on clk, so that its tree is timed to the flops and clock gates of
# both clocks at the 40 ns of the shift mode.
set_input_delay {*}$clk_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]

# Compute reset
# With the synchronizers bypassed, rst_n drives every compute flop's reset directly and still
# changes asynchronously, so bound it to one compute period and leave out hold.
set_max_delay 8.3 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Each chain holds flops of one clock, so only the functional handshake paths cross, through
# synchronizers and holding registers. Bound them as in functional mode and leave out hold. The bound
# into hclk and its hold exception start at clk's registers, so that scan_en keeps its own budget to the
# hclk flops.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 8.3 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk]
