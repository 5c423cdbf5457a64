# Spare cells

# The level's standard cells are split into spare_grid tiles over their own
# bounding box, and each tile gets one cluster at the centre of the box that
# its cells span. The count is therefore fixed by the grid, and a tile
# without cells stops the stage, because the plan's count would not hold.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master [[ord::get_db] findMaster $spare_tie]
set tie_pin [[lindex [$tie_master getMTerms] 0] getName]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}

proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]}]
}

proc spare_unit {name} {
  set name [string map {\\ {}} $name]
  foreach {pattern unit} $::spare_units {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# Find the box of the level's logic
# Global placement leaves a few cells in the blocked margins and channels,
# where legalization later moves them out, so those are not counted.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cells {}
foreach inst [$block getInsts] {
  if {![spare_logic_cell $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set free 1
  foreach area $blocked {
    lassign $area left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend cells [list $x $y [spare_unit [$inst getName]]]
  }
}
set x_min [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 0}]]
set x_max [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 0}]]
set y_min [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
set y_max [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 1}]]
puts [format "Logic box (%.1f, %.1f) to (%.1f, %.1f) um, %d cells" [expr {double($x_min) / $dbu}] \
  [expr {double($y_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}] [llength $cells]]

# A level may take the grid over its free rows instead, the rows less its
# blockages. Repairs after placement put cells beyond those that stand at
# placement, at the top between the east SRAMs, out of reach of the last
# column's clusters.
if {[info exists spare_grid_over_rows] && $spare_grid_over_rows} {
  set row_box {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach area $blocked {
      lassign $area left bottom right top
      if {$bottom >= [$box yMax] || $top <= [$box yMin]} {
        continue
      }
      set remaining {}
      foreach span $free {
        lassign $span low high
        if {$right <= $low || $left >= $high} {
          lappend remaining $span
          continue
        }
        if {$left > $low} {
          lappend remaining [list $low $left]
        }
        if {$right < $high} {
          lappend remaining [list $right $high]
        }
      }
      set free $remaining
    }
    foreach span $free {
      lassign $span low high
      if {$row_box eq {}} {
        set row_box [list $low [$box yMin] $high [$box yMax]]
      } else {
        lassign $row_box left bottom right top
        set row_box [list [expr {min($left, $low)}] [expr {min($bottom, [$box yMin])}] \
          [expr {max($right, $high)}] [expr {max($top, [$box yMax])}]]
      }
    }
  }
  lassign $row_box x_min y_min x_max y_max
  puts [format "Free rows (%.1f, %.1f) to (%.1f, %.1f) um" [expr {double($x_min) / $dbu}] \
    [expr {double($y_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]]
}
lassign $spare_grid columns rows
set tile_width [expr {double($x_max - $x_min + 1) / $columns}]
set tile_height [expr {double($y_max - $y_min + 1) / $rows}]

# Sum the cells of each tile, by unit
set tiles [dict create]
foreach cell $cells {
  lassign $cell cell_x cell_y cell_unit
  set tile [expr {int(($cell_x - $x_min) / $tile_width)}],[expr {int(($cell_y - $y_min) / $tile_height)}]
  if {![dict exists $tiles $tile]} {
    dict set tiles $tile [dict create left $cell_x right $cell_x bottom $cell_y top $cell_y count 0 \
      units [dict create]]
  }
  dict with tiles $tile {
    set left [expr {min($left, $cell_x)}]
    set right [expr {max($right, $cell_x)}]
    set bottom [expr {min($bottom, $cell_y)}]
    set top [expr {max($top, $cell_y)}]
    incr count
    if {$cell_unit ne ""} {
      dict incr units $cell_unit
    }
  }
}

# Keep targets off the macros and their halos
set halo 0
if {[info exists sram_halo]} {
  set halo [expr {round($sram_halo * $dbu)}]
}
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Add one cluster to each tile
# Every input is tied low through the kit's tie cells, eight pins to a tie,
# and every output is left open. The flops take their clock and reset from
# the ties as well, so that they never toggle. Spares other than flops are
# kept from repair, and the flops stay free, because the tree builder stops
# on a register that may not be touched.
set spare_count 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $tiles $column,$row]} {
      error "spare tile $column,$row holds no cell, so the planned count of [expr {$columns * $rows}] clusters cannot hold"
    }
    set count [dict get $tiles $column,$row count]
    set x [expr {([dict get $tiles $column,$row left] + [dict get $tiles $column,$row right]) / 2}]
    set y [expr {([dict get $tiles $column,$row bottom] + [dict get $tiles $column,$row top]) / 2}]
    set unit other
    set units [dict get $tiles $column,$row units]
    if {[dict size $units] > 0} {
      set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    }
    set prefix spare_${unit}_c${column}r${row}

    # Move a target that falls on a macro or its halo to the nearest edge outside
    foreach area $keep_out {
      lassign $area left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
          [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      }
    }

    set inputs {}
    set kept {}
    set kept_nets {}
    foreach {master_name number} $spare_cluster {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name for the spare cells"
      }
      set kind [regsub {^sg13g2_} $master_name {}]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![string match *dfr* $master_name]} {
          lappend kept $inst
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$inst findITerm [$mterm getName]]
          }
        }
        incr spare_count
      }
    }

    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend kept $tie
      set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
        $iterm connect $net
      }
      lappend kept_nets $net
      incr spare_count
      incr tie_index
    }
    foreach item [concat $kept $kept_nets] {
      $item setDoNotTouch 1
    }
    puts [format "%s at (%.1f, %.1f) um among %d cells" $prefix \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
  }
}
puts "Added $spare_count spare cells in [expr {$columns * $rows}] clusters"

# Join the spares to the supplies
global_connect
