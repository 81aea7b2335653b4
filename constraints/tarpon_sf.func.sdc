# Tarpon-SF top, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 8.3167 [get_ports clk]
create_clock -name hclk -period 13.333 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold scan enable and test mode low, because the shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Compute clock ports
set clk_outside [at_mean_arrival clk]

# Candidate lanes
set cand_inputs [get_ports {cand_data[*] cand_valid[*]}]
set_input_delay {*}$clk_outside -max 3.3 $cand_inputs
set_input_delay {*}$clk_outside -min 0.0 $cand_inputs
set_output_delay {*}$clk_outside -max 3.3 [get_ports {cand_ready[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {cand_ready[*]}]

# Segment outputs
set seg_outputs [get_ports {seg_data[*] seg_valid[*]}]
set_output_delay {*}$clk_outside -max 4.2 $seg_outputs
set_output_delay {*}$clk_outside -min 0.0 $seg_outputs

# Scan chains 0 to 22
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 2.0 [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max 2.0 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_out]

# Fabric clock ports
set hclk_outside [at_mean_arrival hclk]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$hclk_outside -max 6.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 6.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Fabric reset, released synchronously to hclk by the fabric
set_input_delay {*}$hclk_outside -max 6.0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# Scan chain 23
set_input_delay {*}$hclk_outside -max 2.0 [get_ports {scan_in[23]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$hclk_outside -max 2.0 [get_ports {scan_out[23]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[23]}]

# Compute reset
# rst_n is asserted asynchronously and reaches only the reset synchronizer's flops, so bound its delay
# there to one compute period and leave out hold, which an asynchronous edge does not have.
set_max_delay 8.3 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Configuration requests, histogram read requests and their data enter clk through synchronizers and
# holding registers, so bound each path to one compute period, without the clock latencies of the two
# unrelated trees, and leave out hold, which has no meaning between asynchronous clocks.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Acknowledges, pull requests and histogram read data enter hclk through synchronizers and holding
# registers in the same way, so they get the same bound for the same reason.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
