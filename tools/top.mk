# Tool layer of the top level
#
# flow/top.mk calls the commands below. Top runs use four threads.

TOP_THREADS := 4
TOP_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Synthesis of the top with the tile as a black box: $(call top_synthesize,OUT_DIR,SDC,RESETS,SOURCES)
# It follows tools/synth.tcl, and adds the memories' Liberty and the black box, which that script has no
# place for. Each word after -e is one command of the synthesis tool.
top_synthesize = env THREADS=$(TOP_THREADS) gatesyn -e \
  'set kit $$::env(FLOW_HOME)/platforms/ihp-sg13g2' \
  'file mkdir $(1)' \
  'read_liberty $$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib' \
  'read_liberty $(TOP_SRAM_LIB)/$(TOP_FIFO_MEMORY)_slow_1p08V_125C.lib' \
  'read_liberty $(TOP_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib' \
  'read_lef $$kit/lef/sg13g2_tech.lef $$kit/lef/sg13g2_stdcell.lef' \
  'set_thread_count $(TOP_THREADS)' \
  'set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}' \
  'set_register_policy keep' \
  'set_keep_registers' \
  'set_design_rules -same_polarity' \
  'set_reset_inputs {$(3)}' \
  'read_rtl -top tarpon_sf -blackbox tarpon_tile $(4)' \
  'link_design tarpon_sf' \
  'read_sdc -read_dir /opt/signoff $(2)' \
  'set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]' \
  'puts "-- synthesis: [llength $$gates] clock gates kept"' \
  'if {[llength $$gates]} { set_dont_touch $$gates }' \
  'file delete -force $(1)/stages' \
  'synthesize -stages $(1)/stages' \
  'write_netlist $(1)/synth.v' \
  'report_results > $(1)/results.rpt' \
  'report_cell_usage > $(1)/cell_usage.rpt' \
  'report_checks -path_count 10 > $(1)/paths.rpt' \
  'report_estimate -path_count 4 > $(1)/estimate.rpt' \
  'set cells [get_cells -quiet -filter "is_macro == false" *]' \
  'set buffers [get_cells -quiet -filter "is_buffer == true" *]' \
  'set registers [get_cells -quiet -filter "is_macro == false" [all_registers -cells]]' \
  'puts "-- synthesis: [llength $$cells] cells, [llength $$buffers] buffers, [llength $$registers] registers, macros aside"'
TOP_SYNTHESIZE_FILES := tools/top.mk

# Layout: SCRIPT, with FLOW_BUILD and TILE_VIEWS in the environment
TOP_LAYOUT = env FLOW_HOOKS=tools/hooks laypnr -exit -no_splash -threads $(TOP_THREADS)

# Pictures: SCRIPT, with the open OpenROAD
TOP_PICTURE = env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(TOP_THREADS)
