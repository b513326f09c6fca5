# Worst paths of one mode on the final database

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_constraints
read_spef -corner ss $::env(BUILD_DIR)/final.spef
read_spef -corner ff $::env(BUILD_DIR)/final.spef
set mode $::env(WORST_PATHS_MODE)
set report $::env(BUILD_DIR)/worst_paths_$mode.rpt
puts "worst paths: $mode on $::env(BUILD_DIR)/final.odb"

# Write the ten worst setup paths at SS in function and the ten worst hold paths at FF
sta::redirect_file_begin $report
puts "# Worst paths in $mode, final database and parasitics, written by scripts/worst_paths.tcl"
if {$mode eq "func"} {
  puts "\n## Setup at SS"
  report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -digits 1
}
puts "\n## Hold at FF"
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -digits 1
sta::redirect_file_end
puts "worst paths: wrote $report"
