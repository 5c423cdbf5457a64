# Final stage

source flow/load.tcl
set stage route
if {[info exists routed_stage]} {
  set stage $routed_stage
}
open_stage $stage
set_propagated_clock [all_clocks]
stage_hook final

# Fill the rows
# Plain fill only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Save before extraction, which drops the router's patches
save_stage final

# Write each net's paths in connected order
# A DEF reader joins a new path only where a point on the same layer has
# been read already. The router's order left a spare tie net of the top in
# two pieces for sign-off's extraction, though the layout connects it.
puts [exec python3 scripts/order_def_wires.py --def $build_dir/final.def]
write_verilog $build_dir/final.v

# Extract and report at the slow corner
# The corner files share one extraction, each with its own wire capacitance.
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $kit_rules
write_spef $build_dir/final.spef
set report_spef $build_dir/final.spef
if {[info exists corner_libs]} {
  foreach corner [dict keys $corner_libs] {
    corner_spef $build_dir/final.spef $corner
  }
  set report_spef $build_dir/final_[lindex [dict keys $corner_libs] 0].spef
}
read_spef $report_spef
set report $build_dir/reports/final.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
