# Global routing stage

source flow/load.tcl
set corners {}
if {[info exists repair_corners]} {
  set corners $repair_corners
}
open_stage cts $corners
set_propagated_clock [all_clocks]
stage_hook groute

# Keep lower layers loose, where the pins crowd them
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# Repair on global-route parasitics
# A level whose routed paths come out slower than this estimate repairs
# setup to the margin groute_setup_margin.
set setup_margin 0.0
if {[info exists groute_setup_margin]} {
  set setup_margin $groute_setup_margin
}
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

set report $build_dir/reports/groute.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 >> $report

# Write the netlist and estimated parasitics for flat timing
estimate_parasitics -global_routing -spef_file $build_dir/groute.spef
write_verilog $build_dir/groute.v
save_stage groute
