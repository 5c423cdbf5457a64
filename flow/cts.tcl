# Clock tree stage

source flow/load.tcl
open_stage place
stage_hook cts

source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port delays follow the new tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair setup, then hold at the slow corner
estimate_parasitics -placement
repair_timing -setup {*}$cts_setup_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set report $build_dir/reports/cts.rpt
report_clock_skew > $report
report_clock_latency >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 >> $report

# Write the netlist and estimated parasitics for flat timing
estimate_parasitics -placement -spef_file $build_dir/cts.spef
write_verilog $build_dir/cts.v
save_stage cts
