# Constraints of one mode, resolved to plain SDC

source $::env(FLOW_DIR)/setup.tcl

# Read the final database with its parasitics at both corners
# The parasitics come first, because the port budgets take their reference register from the timing.
load_stage final
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef

# Read the mode's constraints with the tree built
# Every port budget then counts from the register nearest the mean arrival at both corners, which write_sdc
# names by -reference_pin, so the written file needs none of the helpers that chose it.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_SDC)
puts "views: wrote $::env(VIEWS_SDC) from $::env(SDC_FILE)"
