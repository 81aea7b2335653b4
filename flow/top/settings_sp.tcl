# Tarpon-SF-SP layout settings

# Macros
# Each lane's FIFO is two single-port banks. The outline, the tiles, the histogram memories, the pins and the
# grid are those of the Tarpon-SF part, whose bands are measured with its own FIFO memory.
set top(fifo_memory) RM_IHPSG13_1P_256x64_c2_bm_bist
set top(outline_memory) RM_IHPSG13_2P_512x32_c2_bm_bist
set top(pins_from_lef) views/tarpon_sf.lef

# Banks
# Lanes 0 and 2 take the lower pair of rows and lanes 1 and 3 the upper pair. A bank's west edge is set so that
# a corridor of at least 74 um, as wide as the Tarpon-SF part's side channel, stays free of banks in all four
# rows for every lane: west of lane 0's banks, between the pairs' banks at about 1,030 and 2,305 um, and east of
# lane 3's banks.
set top(bank_rows) {{0 2} {1 3}}
set top(bank_x) {0 240.0 1 1110.0 2 1515.0 3 2385.0}
set top(bank_pair_gap) 7.56

# Gated trees
# Registers of a full channel spill beyond its banks, and a leaf shared across a bank is wired round it, which
# gave 203 ps at the typical corner at three clock pins in sign-off, against 150 ps.
set top(gated_bank_sides) 1

# Clock trunk
# The north taps stand in the channel of the lower pair, between lane 0's banks. The risers leave the channels
# between the tiles in the feed strip and climb the corridors beside lanes 1 and 2, since banks cover the
# channels above the tiles.
set top(fifo_below) {u_fifo0.g_bank[0].u_bank.u_macro}
set top(fifo_above) {u_fifo0.g_bank[1].u_bank.u_macro}
set top(riser_x) {1067.0 2342.0}

# Metal fill
set top(fill_options) {
  --keep-out tarpon_tile:Metal1,Metal2,Metal3,Metal4,Metal5:0.45
  --keep-out tarpon_tile:TopMetal1,TopMetal2:3.1
  --keep-out RM_IHPSG13_2P_*:Metal1,Metal2,Metal3,Metal4:0.45
  --keep-out RM_IHPSG13_1P_*:Metal1,Metal2,Metal3,Metal4:0.45
}

# Placement
# The bank rows leave wide stretches of free rows, and at the Tarpon-SF part's density the placer spreads the
# banks' logic over them, which takes more spare groups to reach every cell.
set top(place_density) 0.65

# Spare cells
# Twenty spare flops a gate keep the spare clock gates to the Tarpon-SF part's ten.
set top(spare_gate_size) 20

# Clock tree
# A lane's two banks meet in one read-data register behind the bank select, which synthesis maps to two or
# three cells behind a buffer, so the search for a bank's read flops passes that much logic, and both banks share one branch.
set top(read_select_depth) 4

# Upper north taps
# Lanes 1 and 3 have their logic in the upper pair's channel, about 290 um above the north taps. A second row
# of taps there, fed from the risers, keeps those registers within one tap's tree.
set top(upper_below) {u_fifo1.g_bank[0].u_bank.u_macro}
set top(upper_above) {u_fifo1.g_bank[1].u_bank.u_macro}

# Clock targets
# The derivative's clock report holds the skew over the domain to 0.45 ns.
set top(clock_skew_limit) 0.45

# Repair
# Hold repair with the fast corner alone in the repair stages was tried and is off: the session cannot see setup
# at the slow corner, and after the tree it took the derivative from +1.83 ns of setup to -2.09 ns at global
# routing (-3.71 ns routed, at lane 3's read address). The stages time both corners, as for Tarpon-SF, and the
# shift mode's routed hold is still repaired with the fast corner alone.
set top(hold_fast_alone) 0

# Routed repairs
# A repair buffer for a bank pin can only stand outside the full channel, and its wire round the bank can
# route far longer than the estimate that placed it, so the routed repair of slew and load runs up to four
# rounds, each on a new extraction.
set top(eco_design_rounds) 4
