# Functional ECO on a released routed layout

source flow/load.tcl
source $::env(ECO_SETTINGS)
set start_db $::env(ECO_START)
source $::env(ECO_CONES)

# Open the released layout at the ECO's corners
read_corner_libraries $eco_corners
read_db $start_db
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set report $build_dir/reports/$eco_name.rpt
file delete $report
set log [open $build_dir/reports/${eco_name}_changes.txt w]
puts "$eco_name: from $start_db"

# Take the fill out, and note what is already dead
# The router records every change from here on for its incremental pass.
remove_fillers
global_route -start_incremental
proc is_logic {master} {
  return [expr {![regexp {^sg13g2_(s?df|dl|slgcp|lgcp|fill|decap|antenna|tie|IOPad)|^RM_|^hyp_partition} \
    [$master getName]]}]
}
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}
set dead_before {}
foreach inst [$block getInsts] {
  if {[is_logic [$inst getMaster]] && [drives_nothing $inst]} {
    dict set dead_before [$inst getName] 1
  }
}

# Instances and ports by their names without escapes
set instance_by_name [dict create]
foreach inst [$block getInsts] {
  dict set instance_by_name [string map {\\ {}} [$inst getName]] $inst
}
proc find_instance {name} {
  if {![dict exists $::instance_by_name $name]} {
    error "$::eco_name: the layout has no instance $name"
  }
  return [dict get $::instance_by_name $name]
}
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Objects of the ECO: new registers and cells, and changed registers
# Each gets a place from the existing instances it connects to, and new
# cells between them take the mean of their neighbours.
set objects {}
foreach entry $eco_registers {
  lappend objects [dict get $entry name] [dict merge $entry [dict create kind register]]
}
foreach entry $eco_cells {
  lappend objects [dict get $entry name] [dict merge $entry [dict create kind cell new 1]]
}
set net_members [dict create]
set anchors [dict create]
dict for {name entry} $objects {
  set points {}
  if {![dict get $entry new]} {
    lappend points [instance_centre [find_instance $name]]
  }
  dict for {pin ref} [dict get $entry pins] {
    set kind [lindex $ref 0]
    if {$kind eq "new"} {
      dict lappend net_members [lindex $ref 1] $name
    } elseif {$kind eq "driver"} {
      lappend points [instance_centre [find_instance [lindex $ref 1 0]]]
    }
  }
  dict set anchors $name $points
}
set place [dict create]
dict for {name points} $anchors {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  if {[llength $points] > 0} {
    dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  dict for {name entry} $objects {
    if {![dict get $entry new]} {
      continue
    }
    set points [dict get $anchors $name]
    dict for {pin ref} [dict get $entry pins] {
      if {[lindex $ref 0] eq "new"} {
        foreach other [dict get $net_members [lindex $ref 1]] {
          if {$other ne $name && [dict exists $place $other]} {
            lappend points [dict get $place $other]
          }
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Nets of the database for each reference
set created_nets [dict create]
set touched_nets [dict create]
proc nearest_net {candidates point pin_of} {
  set best ""
  set best_distance {}
  foreach candidate $candidates {
    lassign $candidate name pin
    set inst [find_instance $name]
    set net [[$inst findITerm [$pin_of $pin]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $::eco_max_fanout} {
      continue
    }
    lassign [instance_centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq "" || $best eq "NULL"} {
    error "$::eco_name: no net among [llength $candidates] candidates"
  }
  return $best
}
proc same_pin {pin} {
  return $pin
}
proc database_net {ref point} {
  set kind [lindex $ref 0]
  set value [lindex $ref 1]
  switch $kind {
    new {
      if {![dict exists $::created_nets $value]} {
        set net [odb::dbNet_create $::block "${::eco_name}_net_[dict size $::created_nets]"]
        dict set ::created_nets $value $net
        puts $::log "net [$net getName] for $value"
      }
      return [dict get $::created_nets $value]
    }
    driver {
      lassign $value name pin
      set net [[[find_instance $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$::eco_name: $name/$pin has no net"
      }
      return $net
    }
    port {
      set port [$::block findBTerm $value]
      if {$port eq "NULL"} {
        set port [$::block findBTerm [string map {[ \\[ ] \\]} $value]]
      }
      if {$port eq "NULL"} {
        error "$::eco_name: no port $value"
      }
      return [$port getNet]
    }
    loads {
      return [nearest_net $value $point same_pin]
    }
    scan_enable {
      set gates {}
      foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![dict exists $::new_instances [$inst getName]]} {
          lappend gates [list [string map {\\ {}} [$inst getName]] SCE]
        }
      }
      return [nearest_net $gates $point same_pin]
    }
  }
  error "$::eco_name: unknown reference $ref"
}

# Create the new instances, then connect every pin of the ECO
set new_instances [dict create]
set counts [dict create added 0 reconnected 0 removed 0]
dict for {name entry} $objects {
  if {![dict get $entry new]} {
    continue
  }
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL"} {
    error "$eco_name: no master [dict get $entry master]"
  }
  if {[dict get $entry kind] eq "register"} {
    set inst_name [string map {[ \\[ ] \\]} $name]
  } else {
    set inst_name "${eco_name}_[regsub -all {[^A-Za-z0-9_]} $name _]"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    error "$eco_name: cannot create $inst_name"
  }
  lassign [dict get $place $name] x y
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict set new_instances $inst_name 1
  dict set instance_by_name $name $inst
  dict incr counts added
  puts $log "added $inst_name [$master getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
dict for {name entry} $objects {
  set inst [find_instance $name]
  set point [dict get $place $name]
  dict for {pin ref} [dict get $entry pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$eco_name: [$inst getName] has no pin $pin"
    }
    set net [database_net $ref $point]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {$old eq $net} {
        continue
      }
      dict set touched_nets [$old getName] $old
      $iterm disconnect
      dict incr counts reconnected
      puts $log "moved [$inst getName]/$pin from [$old getName] to [$net getName]"
    }
    $iterm connect $net
    dict set touched_nets [$net getName] $net
  }
}

# Buffer the released nets that the new loads take over the fanout limit
# The ECO's loads go behind one buffer, with the nearest released loads that
# it must take too. A whole-design repair of slew and fanout would change
# nets far from the change.
set ours [dict create]
dict for {name entry} $objects {
  dict set ours [[find_instance $name] getName] 1
}
set fanout_buffers 0
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set new_loads {}
  set old_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $ours [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      lappend old_loads $iterm
    }
  }
  set excess [expr {[llength $new_loads] + [llength $old_loads] - $eco_max_fanout}]
  if {$excess <= 0 || [llength $new_loads] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $new_loads {
    lassign [instance_centre [$iterm getInst]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set x [expr {$x / [llength $new_loads]}]
  set y [expr {$y / [llength $new_loads]}]
  set ranked {}
  foreach iterm $old_loads {
    lassign [instance_centre [$iterm getInst]] ix iy
    lappend ranked [list [expr {abs($ix - $x) + abs($iy - $y)}] $iterm]
  }
  set taken [expr {max(0, $excess + 1 - [llength $new_loads])}]
  set pins {}
  foreach iterm [concat $new_loads [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$taken - 1}]] {lindex $item 1}]] {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set cell [insert_buffer -buffer_cell $eco_fanout_cell -load_pins $pins \
    -buffer_name ${eco_name}_fanout -net_name ${eco_name}_fanout_net]
  dict set new_instances [$cell getName] 1
  incr fanout_buffers
  puts $log "added [$cell getName] $eco_fanout_cell on $name for [llength $new_loads] new and $taken released loads"
  foreach iterm [$cell getITerms] {
    set buffered [$iterm getNet]
    if {$buffered ne "NULL" && ![$buffered isSpecial]} {
      dict set touched_nets [$buffered getName] $buffered
    }
  }
}
puts "$eco_name: $fanout_buffers fanout buffers added"

# Remove the gates that no longer drive anything, until none is left
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $dead_before $name] || [dict exists $new_instances $name]} {
      continue
    }
    if {![is_logic [$inst getMaster]] || ![drives_nothing $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] $net
      }
    }
    puts $log "removed $name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    dict incr counts removed
    set removed 1
  }
}
puts "$eco_name: [dict get $counts added] cells added, [dict get $counts reconnected] pins moved, [dict get $counts removed] cells removed"

# Drop nets that lost every pin
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}
global_connect

# Legalize the new cells alone
proc lock_placed {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_instances [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set locked [lock_placed]
detailed_placement
unlock $locked
check_placement

# Route the changed nets again
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/${eco_name}_drc.rpt -verbose 1

# Time the result at both corners on its own extraction
proc extract_for_corners {spef} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  foreach corner $::eco_corners {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}
proc report_corners {title} {
  set file [open $::report a]
  puts $file "== $title"
  close $file
  report_worst_slack -max >> $::report
  report_worst_slack -min >> $::report
  report_tns -max >> $::report
  report_tns -min >> $::report
}
extract_for_corners $build_dir/$eco_name.spef
report_corners "After the change"
report_checks -path_delay min -corner fast_1p32V_m40C -format end -group_path_count 20 >> $report
report_checks -path_delay min -corner fast_1p32V_m40C -group_path_count 2 >> $report
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "%s: worst setup %.3f ns, hold %.3f ns after the change" $eco_name $setup $hold]

# Pad hold at the ECO's own registers alone
# A whole-design hold repair would also pad every end that meets hold
# narrowly, hundreds of cells away from the change. Each register of the ECO
# whose hold slack at the fast corner is under the target gets delay cells
# ahead of its data pin instead.
if {$setup < 0.0} {
  error "$eco_name: the change breaks setup ($setup ns), which this stage does not repair"
}
proc hold_slack {pin} {
  return [get_property $pin slack_min]
}
set eco_pins {}
foreach entry $eco_registers {
  set inst [find_instance [dict get $entry name]]
  lappend eco_pins [get_pins "[$inst getName]/D"]
}
set padded 0
global_route -start_incremental
for {set round 0} {$round < 3} {incr round} {
  set inserted 0
  foreach pin $eco_pins {
    set slack [hold_slack $pin]
    if {$slack >= $eco_hold_target} {
      continue
    }
    set cell [insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] \
      -buffer_name ${eco_name}_hold -net_name ${eco_name}_hold_net]
    dict set new_instances [$cell getName] 1
    puts $log [format "added %s %s before %s, hold slack %.3f ns" [$cell getName] $eco_hold_cell [get_full_name $pin] $slack]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] $net
      }
    }
    incr inserted
  }
  incr padded $inserted
  if {$inserted == 0} {
    break
  }
}
global_connect
set locked [lock_placed]
detailed_placement
unlock $locked
dict for {name net} $touched_nets {
  if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "$eco_name: $padded hold cells added"
if {$padded > 0} {
  detailed_route -output_drc $build_dir/reports/${eco_name}_drc.rpt -verbose 1
  extract_for_corners $build_dir/$eco_name.spef
  report_corners "After hold padding"
}
foreach pin $eco_pins {
  puts [format "%s: hold %.3f ns at %s" $eco_name [hold_slack $pin] [get_full_name $pin]]
}

# Repair antennas on the new routes
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $build_dir/reports/${eco_name}_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/${eco_name}_antenna.rpt
close $log

# Fill, and save as the final stage of this build
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
save_stage final
write_verilog $build_dir/final.v

# Extract the final layout for each corner
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
foreach corner [dict keys $corner_libs] {
  corner_spef $build_dir/final.spef $corner
}
read_spef -corner slow_1p08V_125C $build_dir/final_slow_1p08V_125C.spef
read_spef -corner fast_1p32V_m40C $build_dir/final_fast_1p32V_m40C.spef
report_corners "Final"
report_checks -path_delay max -corner slow_1p08V_125C -group_path_count 5 >> $report
report_checks -path_delay min -corner fast_1p32V_m40C -group_path_count 5 >> $report
puts [format "%s: final setup %.3f ns, hold %.3f ns" $eco_name [sta::worst_slack -max] [sta::worst_slack -min]]
