# Tarpon-SF top after the lane-mask ECO, functional mode, read after the base's file

# Lane mask into clk
# Each bit of MASK enters clk through a two-flop synchronizer. The clock-to-clock bound of the base already
# covers it; this names the mask's path so that it stays bound to one compute period if that bound changes.
set mask_flops [get_cells {u_control.u_ahb_slave.mask_q[*]$_DFFE_PN0P_}]
set mask_stages [get_cells {u_control.g_lane[*].u_mask_sync.sync_stage1_q$_DFF_PP0_}]
set_max_delay 8.3 -ignore_clock_latency -from $mask_flops -to $mask_stages
set_false_path -hold -from $mask_flops -to $mask_stages
