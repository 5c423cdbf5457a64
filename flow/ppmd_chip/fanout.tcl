# Reset and scan enable fan-out trees

# Build a balanced buffer tree on every net that clears many registers, and
# on scan_en, before repair. Left to repair, the synchronized core reset
# became a chain of 25 buffers and missed recovery at the spine branch
# registers, and scan_en became chains of up to 27 sg13g2_buf_1, 938 buffers
# for its 5,443 test-enable pins. Each level groups the loads by place into
# clusters of at most the tree's fanout, and one buffer at a cluster's centre
# drives it. Only the clears or the test enables enter the tree. The reset's
# logic loads (the clock gates' enables) stay on the root, since behind four
# tree levels they missed the reset bound with the gating setup.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Split located pins in halves along the wider side until each part is small
proc cluster_pins {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  # Keep the halves in whole clusters, so that no level leaves a small one
  set groups [expr {int(ceil(double([llength $items]) / $size))}]
  set split [expr {int(ceil($groups / 2.0)) * $size}]
  if {$split >= [llength $items]} {
    set split [expr {[llength $items] / 2}]
  }
  return [concat [cluster_pins [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [cluster_pins [lrange $sorted $split end] $size]]
}

proc load_pins {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

# Input pins of a net, less those named in kept
proc tree_loads {net kept} {
  set loads {}
  foreach pin [load_pins $net] {
    if {[get_full_name $pin] ni $kept} {
      lappend loads $pin
    }
  }
  return $loads
}

# Tree on the net's pins named in tree_pins, with buffers named after tree
proc build_fanout_tree {net_name tree_pins fanout leaf branch tree} {
  set net [get_nets $net_name]
  set levels 0
  set buffers 0
  set kept {}
  foreach pin [load_pins $net] {
    if {[get_property $pin lib_pin_name] ni $tree_pins} {
      lappend kept [get_full_name $pin]
    }
  }
  while {[llength [set loads [tree_loads $net $kept]]] > $fanout} {
    set cell [expr {$levels == 0 ? $leaf : $branch}]
    set items [lmap pin $loads {concat [list $pin] [pin_location $pin]}]
    foreach group [cluster_pins $items $fanout] {
      set pins [lmap item $group {lindex $item 0}]
      set x 0.0
      set y 0.0
      foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set location [list [ord::dbu_to_microns [expr {round($x / [llength $group])}]] \
        [ord::dbu_to_microns [expr {round($y / [llength $group])}]]]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name $tree -net_name $tree
      incr buffers
    }
    incr levels
  }
  puts "Tree $tree on $net_name: $levels levels, $buffers buffers, [llength $kept] other loads on the root"
}

# Find the nets that clear registers
# Timing-driven placement has already buffered them, so each clear is traced
# back through buffers to the net that the reset logic drives.
proc driving_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        return $inst
      }
      return NULL
    }
  }
  return NULL
}

set block [ord::get_db_block]
set clears [dict create]
set placed_buffers [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  while {[set buffer [driving_buffer $net]] ne "NULL"} {
    dict set placed_buffers [$buffer getName] [$net getName]
    set net [[$buffer findITerm A] getNet]
  }
  dict lappend clears [$net getName] $iterm
}

# Take the placer's buffers out of each reset net, then build its tree
dict for {root_name iterms} $clears {
  if {[llength $iterms] <= $reset_tree_min_loads} {
    continue
  }
  set root [$block findNet $root_name]
  foreach iterm $iterms {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  set removed 0
  set pass_removed 1
  while {$pass_removed > 0} {
    set pass_removed 0
    dict for {buffer_name net_name} $placed_buffers {
      set buffer [$block findInst $buffer_name]
      if {$buffer eq "NULL"} {
        continue
      }
      set output [[$buffer findITerm X] getNet]
      if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr pass_removed
      }
    }
    incr removed $pass_removed
  }
  puts "Reset net $root_name: [llength $iterms] clears, $removed placement buffers removed"
  build_fanout_tree $root_name RESET_B $reset_tree_fanout $reset_tree_leaf $reset_tree_branch reset_tree
}

# Scan enable tree, from the net after the delay cells (flow/scan_delay.tcl)
if {[info exists scan_enable_tree]} {
  lassign [split $scan_enable_pin /] pad_name pad_pin
  set net [[[$block findInst $pad_name] findITerm $pad_pin] getNet]
  if {[info exists scan_enable_delay] && [llength $scan_enable_delay] > 0} {
    set last [$block findInst scan_en_delay_cell_[expr {[llength $scan_enable_delay] - 1}]]
    set net [[$last findITerm X] getNet]
  }
  dict with scan_enable_tree {
    build_fanout_tree [$net getName] $pins $fanout $leaf $branch scan_tree
  }
}
