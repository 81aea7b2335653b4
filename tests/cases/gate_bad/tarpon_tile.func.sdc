# Deliberately bad tile constraints for the placement gate check
source constraints/tarpon_tile.func.sdc

# Name a port that the tile does not have
set_input_delay 1.0 -clock clk [get_ports cand_parity]
