# Metal-only ECO

source flow/load.tcl
source $::env(ECO_SETTINGS)
read_corner_libraries $eco_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_log {message} {
  puts "$::eco_name: $message"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "$::eco_name: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$::eco_name: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$::eco_name: no pin $pin on $inst_name"
  }
  return $iterm
}

# Count cells and their places before the change
set start_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set start_cells [$inst getId] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# Open the global route for the change
global_route -start_incremental

# Create the new nets
set new_nets {}
foreach {spare pins} $eco_spares {
  foreach {pin net_name} $pins {
    if {[string match ${eco_name}_* $net_name] && [$block findNet $net_name] eq "NULL"} {
      odb::dbNet_create $block $net_name
      lappend new_nets $net_name
    }
  }
}
eco_log "[llength $new_nets] new nets"

# Move every pin of the change, and keep the nets that it touches
# A pin leaves its old net before it joins the new one, so the old net is
# rerouted as well.
set touched [dict create]
# The spares and their tie nets are marked against repair, so the marks are
# lifted for the edit and put back on the tie nets afterwards.
set held_nets {}
proc move_pin {iterm net_name} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch false
      lappend ::held_nets $old
    }
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set ::touched $net_name 1
}

# Wire in the spares
# A spare keeps its name, and the settings file is the list of used spares.
set used {}
foreach {spare pins} $eco_spares {
  if {![string match spare_* $spare]} {
    error "$eco_name: $spare is not a spare"
  }
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "$eco_name: no spare $spare, or it is in use already"
  }
  set master [$inst getMaster]

  # Take only a spare whose inputs all sit on ties, which no change has used
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $spare_tie} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      error "$eco_name: $spare pin [[$iterm getMTerm] getName] is not on a tie, so the spare is in use"
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {![dict exists $pins [$mterm getName]]} {
      error "$eco_name: $spare pin [$mterm getName] has no net in the settings"
    }
  }
  $inst setDoNotTouch false
  foreach {pin net_name} $pins {
    move_pin [find_iterm $spare $pin] $net_name
  }
  lappend used $spare
}
eco_log "[llength $used] spares wired in: [join $used {, }]"

# Move the design's pins
foreach {inst_name pin net_name} $eco_pins {
  move_pin [find_iterm $inst_name $pin] $net_name
}
eco_log "[expr {[llength $eco_pins] / 3}] design pins moved"
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch true
}

# Take every touched net's wires out, so that it is routed again
foreach net_name [dict keys $touched] {
  set net [find_net $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_log "[dict size $touched] nets to route: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
eco_log "$antenna_violations antenna violations"

# Stop on what the router left
source eco/route_check.tcl
lassign [route_problems $block $build_dir/reports/eco_drc.rpt] drc_violations unrouted
eco_log "$drc_violations router violations, [llength $unrouted] unrouted nets"
if {$drc_violations > 0 || [llength $unrouted] > 0} {
  error "$eco_name: the routes are not clean: $drc_violations violations, unrouted nets [lrange $unrouted 0 9]"
}

# Compare the cells with the start
# A metal-only change adds, removes and moves no cell, fill included.
set moved 0
set changed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  if {![dict exists $start_cells [$inst getId]]} {
    incr changed
  } elseif {[dict get $start_cells [$inst getId]] ne $now} {
    incr moved
  }
}
set cell_count [llength [$block getInsts]]
eco_log "cells [dict size $start_cells] before, $cell_count after, $changed new, $moved moved or resized"
if {$changed != 0 || $moved != 0 || $cell_count != [dict size $start_cells]} {
  error "$eco_name: the change touched the cells, which a metal-only change must not"
}
if {$antenna_violations > 0} {
  error "$eco_name: $antenna_violations antenna violations, which a metal-only change cannot mend with diodes"
}
global_connect
save_stage final

# Write each net's paths in connected order
puts [exec python3 scripts/order_def_wires.py --def $build_dir/final.def]
write_verilog $build_dir/final.v

# Extract for each corner and report
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
foreach corner $eco_corners {
  read_spef -corner $corner [corner_spef $build_dir/final.spef $corner]
}
set report $build_dir/reports/final.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
foreach corner $eco_corners {
  report_checks -path_delay max -corner $corner -group_path_count 3 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Time the paths through the used spares
set eco_report $build_dir/reports/eco_paths.rpt
file delete $eco_report
foreach spare $used {
  set output [lindex [dict get $eco_spares $spare] end]
  foreach corner $eco_corners {
    report_checks -path_delay max -corner $corner -through [get_nets $output] -format full_clock_expanded \
      -fields {capacitance slew fanout} >> $eco_report
    report_checks -path_delay min -corner $corner -through [get_nets $output] >> $eco_report
  }
}
eco_log "done"
