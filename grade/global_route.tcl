# Global route of the grade

# Refresh the estimate ahead of each buffer that the clock gate balancing inserts
# Once the balancing has moved a gate's clock pin upstream in the database, insert_buffer stops with EST-0104
# (inconsistent parasitics state), as in run g12-2, where a skip came before the first added buffer.
rename insert_buffer flow_insert_buffer
proc insert_buffer {args} {
  estimate_parasitics -global_routing
  flow_insert_buffer {*}$args
}

source $::env(FLOW_DIR)/global_route.tcl
