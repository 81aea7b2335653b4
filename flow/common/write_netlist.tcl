# Netlist of a saved stage
#
# Run with FLOW_BUILD and NETLIST_STAGE in the environment; writes the stage's Verilog beside its database.

source flow/common/kit.tcl
source flow/common/stage.tcl

read_kit_libraries
read_db $build/$::env(NETLIST_STAGE).odb
write_verilog $build/$::env(NETLIST_STAGE).v
progress "netlist: wrote $build/$::env(NETLIST_STAGE).v"
