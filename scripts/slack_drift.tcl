# Endpoint slacks of one stage and corner

source flow/load.tcl
foreach name {STAGE CORNER DRIFT_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set stage $::env(STAGE)
set corner $::env(CORNER)
set drift_dir $::env(DRIFT_DIR)
if {![dict exists $corner_libs $corner]} {
  puts "FAIL  no libraries for corner $corner"
  exit 1
}

# Take the stage's parasitics of this corner
# The global route wrote its estimate once a corner, each the same, because
# the estimate takes the layers' own figures at every corner.
set database $build_dir/$stage.odb
set spef $build_dir/${stage}_$corner.spef
set name $stage
if {[info exists ::env(DRIFT_SPEF)]} {
  set spef $::env(DRIFT_SPEF)
  set name $::env(DRIFT_NAME)
}
foreach path [list $database $spef {*}$sdc_files] {
  if {![file exists $path]} {
    puts "FAIL  missing $path"
    exit 1
  }
}
puts "Slack drift: $stage at $corner from $database and $spef"

# Open the stage with this corner alone
# Sign-off times one corner a session. With two, a divided clock takes the
# slow corner's latency up to its divider at the fast corner too.
read_corner_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

# Count the timed drivers left without parasitics
with_output_to_variable annotation {report_parasitic_annotation}
puts [string trim $annotation]

# Name the cell behind a path's start or end
proc pin_cell {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Write the worst path to every endpoint, setup and hold
file mkdir $drift_dir
set dump $drift_dir/${name}_$corner.tsv
set out [open $dump w]
puts $out "# name $name stage $stage corner $corner database $database spef $spef"
puts $out "check\tendpoint\tend_cell\tend_clock\tstartpoint\tstart_cell\tstart_clock\tslack"
set total 0
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set count 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack in {"" INF -INF}} {
      continue
    }
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
    set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
    puts $out [join [list $check [get_full_name $end_pin] [pin_cell $end_pin] $end_clock \
      [get_full_name $start_pin] [pin_cell $start_pin] $start_clock [format %.4f $slack]] "\t"]
    incr count
  }
  puts "$check: $count endpoints"
  if {$count == 0} {
    close $out
    file delete $dump
    puts "FAIL  no $check endpoints at $stage $corner"
    exit 1
  }
  incr total $count
}
puts $out "# end $total endpoints"
close $out
puts "Wrote $dump"
