# Partition timing ECO

source flow/load.tcl
open_stage route $eco_corners
set_propagated_clock [all_clocks]
stage_hook eco

proc report_corners {title report} {
  set file [open $report a]
  puts $file "== $title"
  close $file
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns -max >> $report
  report_tns -min >> $report
  foreach corner $::eco_corners {
    puts "$title, $corner"
    report_checks -path_delay max -corner $corner -format end >> $report
    report_checks -path_delay min -corner $corner -format end >> $report
  }
}

# Extract the routed layout and read it at each corner
proc extract_for_corners {spef} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  foreach corner $::eco_corners {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}
set report $build_dir/reports/eco.rpt
file delete $report
extract_for_corners $build_dir/route.spef
report_corners "Routed" $report
report_checks -path_delay min -corner fast_1p32V_m40C -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Repair slew and load, setup, then hold at both corners
# Only new and resized cells should move, so the rest stay locked meanwhile.
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Repair antennas with a margin
# The router's own check passed a Metal2 ratio of 243 on an SRAM input that
# sign-off failed against 200, so repair aims 30% under the limit.
repair_antennas -ratio_margin 30

# Route the changes
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/eco_antenna.rpt

# Time the result on its own extraction
extract_for_corners $build_dir/eco.spef
report_corners "After the ECO" $report
report_checks -path_delay max -corner slow_1p08V_125C -group_path_count 5 >> $report
report_checks -path_delay min -corner fast_1p32V_m40C -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
save_stage eco
