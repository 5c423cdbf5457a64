# Placement stage

source flow/load.tcl
open_stage floorplan
stage_hook place

# Place once to order the scan chains
# A level that sets place_keep_buffers to 0 keeps the placer's own repairs
# out of the netlist, and repairs once the cells stand.
set place_options {}
if {[info exists place_keep_buffers] && !$place_keep_buffers} {
  set place_options {-keep_resize_below_overflow 0}
}
global_placement -timing_driven {*}$place_options -density $place_density
source flow/scan_stitch.tcl

# Place again with the chains wired
global_placement -timing_driven {*}$place_options -density $place_density -skip_initial_place

# Add the spare clusters among the placed cells, off the scan chains
if {[info exists spare_grid]} {
  source flow/spares.tcl
}

# Buffer every port, so that no port meets logic directly
# A level with a pad ring keeps each port on its pad, so it sets
# buffer_ports to 0.
if {![info exists buffer_ports] || $buffer_ports} {
  buffer_ports
}

# Build the level's own buffer trees, ahead of repair
if {[file exists flow/$level/fanout.tcl]} {
  source flow/$level/fanout.tcl
}

# Repair slew, load and fanout
# The timer gives no slew on a net that case analysis holds constant, so the
# ports in static_ports are released for this repair alone and set again.
if {[info exists static_ports]} {
  dict for {port value} $static_ports {
    unset_case_analysis [get_ports $port]
  }
}
estimate_parasitics -placement
repair_design
if {[info exists static_ports]} {
  dict for {port value} $static_ports {
    set_case_analysis $value [get_ports $port]
  }
}
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report at the slow corner
estimate_parasitics -placement
set report $build_dir/reports/place.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
save_stage place

# Abstract for the level above
if {[info exists abstract_stage] && $abstract_stage eq "place"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
