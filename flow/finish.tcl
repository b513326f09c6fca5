# Fill and final reports

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report.tcl
# The ECO's database holds its threshold-voltage swaps and hold buffers
load_stage eco
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_wire_models

# Fill the empty sites
# Fill cells only, because decap cells placed after routing can break spacing to the wires. The placer
# fills a gap beside an SLVT cell with SLVT fill (DPL-0050 without it).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Save the database and its DEF before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def

# Report with parasitics extracted from the routed wires
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
set violations [lindex [regexp -inline {router violations: (\d+)} [read_file $build/eco_report.rpt]] 1]
set scan_enable_slew [scan_enable_report final_scan_en_slew.rpt]
stage_report final [list "router violations: $violations" [format "scan_en: worst slew %.1f ps at SS" $scan_enable_slew]]

# Save a picture of the routed layout
save_image -resolution 0.17 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png
