# Hold repair in scan shift

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage cts_func
set ::clock_tree_built 1
read_constraints

# Leave scan_en free
# The kit's scan flip-flops have an unconditional hold check at D beside the ones qualified by SE. With
# scan_en held at 1 this session drops all of them, while sign-off times the unconditional one in shift.
unset_case_analysis [get_ports scan_en]
set_wire_models
set_dont_use_cells
estimate_parasitics -placement

# Repair hold in scan shift at SS and FF
# In shift every register runs on dclk through the clock multiplexers, so registers on different trees
# see other skews than in function, and sign-off times their D inputs in shift too.
repair_timing -hold -hold_margin $::env(CTS_SHIFT_HOLD_MARGIN) -max_utilization $::env(PLACE_MAX_UTILIZATION)

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
write_db $build/cts.odb
