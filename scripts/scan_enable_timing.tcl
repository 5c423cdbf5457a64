# Scan enable timing

# Open one level's final layout in one mode and corner
source flow/load.tcl
set mode_name $::env(MODE)
set corner $::env(CORNER)
puts "Scan enable timing: $level, $mode_name mode, $corner, from $build_dir"
read_corner_libraries [list $corner]
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode_name.sdc
if {$level eq "hyp_partition"} {
  read_sdc constraints/hyp_partition_drive.sdc
}
set_propagated_clock [all_clocks]
set spef $build_dir/final_$corner.spef
if {![file exists $spef]} {
  puts "FAIL  no parasitics $spef"
  exit 1
}
read_spef $spef

# Tell whether a pin's net is driven by a tie cell
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# List the test-enable pins
# These are the scan flops' and clock gates' SCE pins, and at the top each
# partition's scan_en pin, which its timing view checks against clk. Spare
# flops and gates have their SCE tied, so they are counted apart.
set enable_pins {}
set spare_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if {$level eq "ppmd_chip" && $master_name eq $partition_master} {
    lappend enable_pins $name/scan_en
  } elseif {[set iterm [$inst findITerm SCE]] ne "NULL"} {
    if {[tied $iterm]} {
      incr spare_pins
    } else {
      lappend enable_pins $name/SCE
    }
  }
}
puts "Test-enable pins: [llength $enable_pins], and $spare_pins tied spare pins"

# Find the worst path from scan_en to each endpoint
proc scan_enable_ends {delay} {
  set ends [dict create]
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}

# Judge each delay against the test-enable pins
# A mode that holds scan_en by case analysis times no path from it, and the
# bound is then checked in the mode that leaves it free.
set failed 0
set held [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
set delays {max min}
if {$held in {0 1}} {
  puts "scan_en held at $held by case analysis in $mode_name"
  set delays {}
  if {$mode_name eq "shift"} {
    puts "FAIL  the shift mode must time scan_en, and no other mode does"
    set failed 1
  }
}
foreach delay $delays {
  set ends [scan_enable_ends $delay]
  set worst ""
  set worst_pin ""
  set unbound 0
  set missed 0
  foreach pin $enable_pins {
    if {![dict exists $ends $pin]} {
      incr unbound
      continue
    }
    set slack [dict get $ends $pin]
    if {$slack < 0.0} {
      incr missed
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  set others [expr {[dict size $ends] - ([llength $enable_pins] - $unbound)}]
  set check [dict get {max setup min hold} $delay]
  puts [format "scan_en %s: %d of %d test-enable pins bound, %d other endpoints, worst slack %s ns at %s" \
    $check [expr {[llength $enable_pins] - $unbound}] [llength $enable_pins] $others \
    [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $worst_pin]
  if {[llength $enable_pins] == 0 || $unbound > 0} {
    puts "FAIL  $unbound of [llength $enable_pins] test-enable pins have no $check check from scan_en"
    set failed 1
  }
  if {$worst ne "" && $worst < 0.0} {
    puts [format "FAIL  scan_en misses %s by up to %.3f ns at %d pins, worst %s" $check [expr {-$worst}] $missed $worst_pin]
    set failed 1
  }
}

# Report the worst paths from scan_en
report_checks -from [get_ports scan_en] -path_delay max -fields {fanout slew}
report_checks -from [get_ports scan_en] -path_delay min -fields {fanout slew}

# Show the mode's other paths, with those from scan_en cut
# The sign-off command judges them on its own extraction, so they are
# printed for comparison only.
set_false_path -from [get_ports scan_en]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Other paths of %s at %s (not judged here): setup WNS %.3f ns, hold WNS %.3f ns" $mode_name $corner $setup $hold]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
if {$failed} {
  exit 1
}
if {$held in {0 1}} {
  puts "PASS  $mode_name at $corner, scan_en held"
} else {
  puts "PASS  scan_en bound to every test-enable pin in $mode_name at $corner"
}
