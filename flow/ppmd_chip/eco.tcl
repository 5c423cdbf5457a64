# Chip timing ECO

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

# Repair setup, then hold at both corners
# Only new and resized cells should move, so the rest stay locked meanwhile.
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
global_route -start_incremental

# Drive the scan enable tree from a buffer beside the last delay cell
# The route from that cell to the tree's first branches crosses half the die,
# and its extracted load was over the cell's limit.
if {[info exists scan_enable_root]} {
  set last [[ord::get_db_block] findInst scan_en_delay_cell_[expr {[llength $scan_enable_delay] - 1}]]
  set output [$last findITerm X]
  lassign [$output getAvgXY] found x y
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::db_to_sta_pin $iterm]
    }
  }
  insert_buffer -buffer_cell $scan_enable_root -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_tree_root -net_name scan_tree_root
}

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Pad the ends of one corner that remain below a higher hold margin
# Each buffer sits at its end's pin and feeds that pin alone.
if {[info exists eco_hold_pad]} {
  dict with eco_hold_pad {
    set padded 0
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path_end pin]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_pad -net_name hold_pad
      incr padded
    }
    puts "Hold pads at $corner below $margin ns: $padded"
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Route the changes
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

# Repair antennas on the routes, then route the repairs
# The first routes left one partition input over the Metal4 ratio.
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/eco_antenna.rpt

# Time the result on its own extraction
extract_for_corners $build_dir/eco.spef
report_corners "After the ECO" $report
report_checks -path_delay max -corner slow_1p08V_125C -group_path_count 5 >> $report
report_checks -path_delay min -corner fast_1p32V_m40C -group_path_count 5 >> $report
save_stage eco
