# IHP SG13G2 kit views

set kit(cells) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(site) CoreSite
set kit(row_height) 3.78
set kit(site_width) 0.48
set kit(tree_cells) {sg13g2_buf_* sg13g2_inv_*}

# Cells that no step may pick
# The clock gates and the bus keeper are for instantiation only. sg13g2_dfrbp_2 is barred as in the kit's own
# platform settings.
set kit(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Scan twin of each flop
set kit(scan_twins) {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Read the physical views
proc read_kit_lefs {} {
  global kit
  read_lef $kit(cells)/lef/sg13g2_tech.lef
  read_lef $kit(cells)/lef/sg13g2_stdcell.lef
}

# Read the timing views of one corner
proc read_kit_libraries {{corner slow_1p08V_125C}} {
  global kit
  read_liberty $kit(cells)/lib/sg13g2_stdcell_$corner.lib
  set_dont_use $kit(dont_use)
}

# Set the wire values of the estimates
proc set_kit_wire_values {} {
  global kit
  source $kit(platform)/setRC.tcl
}

# Read the timing views of several corners, one scene each
# The first corner is the one that reports and estimates default to.
proc read_kit_corners {corners} {
  global kit
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit(cells)/lib/sg13g2_stdcell_$corner.lib
  }
  set_dont_use $kit(dont_use)
}
