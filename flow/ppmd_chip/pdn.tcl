# Chip power grid

# Join the scan flops to the supplies
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh
# TopMetal1 runs upright and TopMetal2 across, and the partitions' own
# obstructions keep TopMetal1 off them, so there only TopMetal2 passes.
# Each rail pair repeats every 50 um. One TopMetal1 pair lands in the centre
# channel, and a TopMetal2 VDD strap lies on the band's centre line, so that
# the R0 and MX partitions see the same crossings from their pin edges.
set strap_pitch 50.0
set strap_width 10.0
set channel_centre [expr {$west + $partition_width + $partition_channel / 2.0}]
set vertical_offset [expr {fmod($channel_centre - $strap_width - 2.5 - $core_offset, $strap_pitch)}]

# TopMetal2 carries no signal, so its straps are as wide as the layer's 70%
# density limit allows with margin. Their centres stay 25 um apart, where the
# partitions' supply sources were taken.
set cross_width 15.0
set cross_spacing [expr {$strap_pitch / 2.0 - $cross_width}]
set band_centre [expr {($band_south + $band_north) / 2.0}]
set horizontal_offset [expr {fmod($band_centre - $cross_width / 2.0 - $core_offset, $strap_pitch)}]
puts [format "TopMetal1 straps from %.2f um, TopMetal2 straps from %.2f um inside the core" \
  $vertical_offset $horizontal_offset]

define_pdn_grid -name core
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing 5.0 -pitch $strap_pitch \
  -offset $vertical_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $cross_width -spacing $cross_spacing -pitch $strap_pitch \
  -offset $horizontal_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions, joined from TopMetal2 onto their TopMetal1 pins
define_pdn_grid -name partition -macro -cells $partition_master
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Metal5 straps across the band SRAMs' Metal4 supply pins
# Over an SRAM the band's traffic has only Metal5 across and TopMetal1 up.
# A strap every 9.45 um cut Metal5 into lanes too narrow for wires to change
# places, and a strap on the pin edge blocked the turn into the band, so the
# router left shorts there. One strap every 18.9 um, none within 8 um of an
# edge, still lands on the VDD pins (bottom third) and the VDDARRAY pins in R0
# and MX.
define_pdn_grid -name sram -macro -cells $sram_master
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Remove rail stacks that end in a single TopVia1 cut
# Where a Metal1 rail ends a short way into a TopMetal1 strap, only one cut
# fits the TopMetal1 enclosure, and the router reports it (Minimum Cut, Cut
# Spacing). The rail still reaches the grid through its other straps.
set single_cut_stacks 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set boxes [$swire getWires]
    set narrow {}
    foreach box $boxes {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set params [[$box getBlockVia] getViaParams]
        if {[[$params getCutLayer] getName] eq "TopVia1" \
            && [$params getNumCutRows] * [$params getNumCutCols] == 1} {
          lappend narrow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set doomed {}
    foreach stack $narrow {
      lassign $stack x_min y_min x_max y_max
      foreach box $boxes {
        if {[$box isVia] && [$box xMin] < $x_max && [$box xMax] > $x_min \
            && [$box yMin] < $y_max && [$box yMax] > $y_min} {
          lappend doomed $box
        }
      }
      incr single_cut_stacks
    }
    foreach box [lsort -unique $doomed] {
      odb::dbSBox_destroy $box
    }
  }
}
puts "Removed $single_cut_stacks rail stacks with a single TopVia1 cut"

# Link every core supply pad straight to its own ring
# The ring's pad connections reach the pad bus only on the east and west
# sides, and not at the supply pads themselves, so the north and south pads
# fed the core through the pad bus around the corners. Each supply pad gets a
# strap over the width of its core-side pin to its ring. It runs on
# TopMetal2, except where the VSS strap of a north or south pad must pass
# under the outer VDD ring on TopMetal1, and it steps 5 um clear of straps
# of the other net.
set link_clearance [ord::microns_to_dbu 5.0]
set link_margin [ord::microns_to_dbu 5.0]
set tech [ord::get_db_tech]
set top_via_masters {}
foreach via [$block getVias] {
  set params [$via getViaParams]
  if {[$params getCutLayer] ne "NULL" && [[$params getCutLayer] getName] eq "TopVia2"} {
    lappend top_via_masters $via
  }
}

proc pad_side {inst} {
  return [dict get {R0 south MX north R90 east MXR90 west} [$inst getOrient]]
}

# Rectangles of a pad pin on one layer, in the die's coordinates
proc pad_pin_boxes {inst pin_name layer_name} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# Boxes of a net's special wires on one layer that meet a rectangle
proc net_boxes {net layer_name area {shape_type ""}} {
  lassign $area x1 y1 x2 y2
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$shape_type ne "" && [$box getWireShapeType] ne $shape_type} {
        continue
      }
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# Intervals of [low, high] left after cutting out the given intervals
proc cut_intervals {low high cuts} {
  set pieces [list [list $low $high]]
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set kept {}
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$cut_high <= $piece_low || $cut_low >= $piece_high} {
        lappend kept $piece
        continue
      }
      if {$cut_low > $piece_low} {
        lappend kept [list $piece_low $cut_low]
      }
      if {$cut_high < $piece_high} {
        lappend kept [list $cut_high $piece_high]
      }
    }
    set pieces $kept
  }
  return $pieces
}

# Fill the overlap of two shapes with TopVia2 arrays, clear of existing ones
# Cuts of two arrays that overlap or nearly touch break the cut rules, so
# the overlap is split around the arrays that pdngen already put there.
proc add_link_vias {swire area} {
  lassign $area x1 y1 x2 y2
  if {$x2 <= $x1 || $y2 <= $y1} {
    return 0
  }
  set gap [ord::microns_to_dbu 2.0]
  set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
  set cuts {}
  foreach box [top_vias_near $x1 $y1 $x2 $y2 $gap] {
    lassign $box bx1 by1 bx2 by2
    if {$along_x} {
      lappend cuts [list [expr {$bx1 - $gap}] [expr {$bx2 + $gap}]]
    } else {
      lappend cuts [list [expr {$by1 - $gap}] [expr {$by2 + $gap}]]
    }
  }
  set count 0
  foreach piece [cut_intervals [expr {$along_x ? $x1 : $y1}] [expr {$along_x ? $x2 : $y2}] $cuts] {
    lassign $piece low high
    set free [expr {$along_x ? [list $low $y1 $high $y2] : [list $x1 $low $x2 $high]}]
    incr count [tile_vias $swire $free $gap]
  }
  return $count
}

# Tile a rectangle with the largest TopVia2 array that fits it
proc tile_vias {swire area gap} {
  lassign $area x1 y1 x2 y2
  set best NULL
  set best_area 0
  foreach via $::top_via_masters {
    set box [$via getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$width <= $x2 - $x1 && $height <= $y2 - $y1 && $width * $height > $best_area} {
      set best $via
      set best_area [expr {$width * $height}]
    }
  }
  if {$best eq "NULL"} {
    return 0
  }
  set box [$best getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set columns [expr {($x2 - $x1 + $gap) / ($width + $gap)}]
  set rows [expr {($y2 - $y1 + $gap) / ($height + $gap)}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x1 + $column * ($width + $gap) - [$box xMin]}]
      set y [expr {$y1 + $row * ($height + $gap) - [$box yMin]}]
      odb::dbSBox_create $swire $best $x $y STRIPE
    }
  }
  return [expr {$columns * $rows}]
}

# TopVia2 arrays of either net within gap of a rectangle
proc top_vias_near {x1 y1 x2 y2 gap} {
  set found {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
          continue
        }
        set cut [[[$box getBlockVia] getViaParams] getCutLayer]
        if {$cut eq "NULL" || [$cut getName] ne "TopVia2"} {
          continue
        }
        if {[$box xMin] < $x2 + $gap && [$box xMax] > $x1 - $gap \
            && [$box yMin] < $y2 + $gap && [$box yMax] > $y1 - $gap} {
          lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}

# Split intervals into straps of at most 26 um, 5 um apart
# A wider TopMetal2 strap needs slits (Slt.c.TM2, 30 um), which the kit's
# deck found on five of the first links. The TopMetal1 links stay whole,
# because their pieces came out 0.9 um from the VSS ring's own shapes.
proc split_wide {pieces} {
  set widest [ord::microns_to_dbu 26.0]
  set gap [ord::microns_to_dbu 5.0]
  set straps {}
  foreach piece $pieces {
    lassign $piece low high
    set count [expr {int(ceil(double($high - $low + $gap) / ($widest + $gap)))}]
    set width [expr {($high - $low - ($count - 1) * $gap) / $count / 10 * 10}]
    for {set index 0} {$index < $count} {incr index} {
      set start [expr {$low + $index * ($width + $gap)}]
      lappend straps [list $start [expr {$start + $width}]]
    }
  }
  return $straps
}

foreach {master net_name pin_name other_name} {
  sg13g2_IOPadVdd VDD vdd VSS
  sg13g2_IOPadVss VSS vss VDD
} {
  set net [$block findNet $net_name]
  set other [$block findNet $other_name]
  foreach pad [instances_of $master] {
    set side [pad_side $pad]
    set across_y [expr {$side in {north south}}]

    # Take TopMetal1 under the outer VDD ring where that ring is TopMetal2
    set link_layer TopMetal2
    if {$across_y && $net_name eq "VSS"} {
      set link_layer TopMetal1
    }
    set ring_layer [expr {$across_y ? "TopMetal2" : "TopMetal1"}]
    # Take the pin shapes on the core side of the pad
    set pad_box [$pad getBBox]
    set centre_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set centre_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set half [ord::microns_to_dbu 40.0]
    set core_side {}
    foreach pin_layer [list $link_layer TopMetal1] {
      foreach pin [pad_pin_boxes $pad $pin_name $pin_layer] {
        lassign $pin x1 y1 x2 y2
        set inward [dict get [list south [expr {($y1 + $y2) / 2 - $centre_y}] \
          north [expr {$centre_y - ($y1 + $y2) / 2}] west [expr {($x1 + $x2) / 2 - $centre_x}] \
          east [expr {$centre_x - ($x1 + $x2) / 2}]] $side]
        set along [expr {$across_y ? $x2 - $x1 : $y2 - $y1}]
        if {$inward > $half && $along > $half} {
          lappend core_side $pin
        }
      }
      if {[llength $core_side] > 0} {
        break
      }
    }
    set index [dict get {south 3 north 1 west 2 east 0} $side]
    set order [expr {$side in {south west} ? "-decreasing" : "-increasing"}]
    set pin [lindex [lsort -integer -index $index $order $core_side] 0]
    lassign $pin pin_x1 pin_y1 pin_x2 pin_y2

    # Find the ring side that faces the pad
    set search [expr {[ord::microns_to_dbu 120.0]}]
    switch $side {
      south { set area [list $pin_x1 $pin_y1 $pin_x2 [expr {$pin_y2 + $search}]] }
      north { set area [list $pin_x1 [expr {$pin_y1 - $search}] $pin_x2 $pin_y2] }
      west { set area [list $pin_x1 $pin_y1 [expr {$pin_x2 + $search}] $pin_y2] }
      east { set area [list [expr {$pin_x1 - $search}] $pin_y1 $pin_x2 $pin_y2] }
    }
    set rings [net_boxes $net $ring_layer $area RING]
    if {[llength $rings] == 0} {
      error "no $net_name ring on $ring_layer faces [$pad getName]"
    }
    lassign [lindex $rings 0] ring_x1 ring_y1 ring_x2 ring_y2

    # Span the pin's width less a margin, and reach across to the ring's far edge
    if {$across_y} {
      set low [expr {$pin_x1 + $link_margin}]
      set high [expr {$pin_x2 - $link_margin}]
      set across [expr {$side eq "south" ? [list $pin_y1 $ring_y2] : [list $ring_y1 $pin_y2]}]
    } else {
      set low [expr {$pin_y1 + $link_margin}]
      set high [expr {$pin_y2 - $link_margin}]
      set across [expr {$side eq "west" ? [list $pin_x1 $ring_x2] : [list $ring_x1 $pin_x2]}]
    }
    lassign $across near far
    set link_area [expr {$across_y ? [list $low $near $high $far] : [list $near $low $far $high]}]

    # Step clear of the other net on the link's layer
    set cuts {}
    lassign $link_area x1 y1 x2 y2
    set wide [list [expr {$x1 - $link_clearance}] [expr {$y1 - $link_clearance}] \
      [expr {$x2 + $link_clearance}] [expr {$y2 + $link_clearance}]]
    foreach box [net_boxes $other $link_layer $wide] {
      lassign $box bx1 by1 bx2 by2
      if {$across_y} {
        lappend cuts [list [expr {$bx1 - $link_clearance}] [expr {$bx2 + $link_clearance}]]
      } else {
        lappend cuts [list [expr {$by1 - $link_clearance}] [expr {$by2 + $link_clearance}]]
      }
    }

    set swire [odb::dbSWire_create $net ROUTED]
    set straps 0
    set vias 0
    # On TopMetal2, also step 5 um clear of the net's own pad connections,
    # so that no link and connection merge into a shape over 30 um wide
    if {$link_layer eq "TopMetal2"} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $link_layer || [$box getWireShapeType] eq "RING"} {
            continue
          }
          if {[$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1} {
            continue
          }
          if {$across_y} {
            lappend cuts [list [expr {[$box xMin] - $link_clearance}] [expr {[$box xMax] + $link_clearance}]]
          } else {
            lappend cuts [list [expr {[$box yMin] - $link_clearance}] [expr {[$box yMax] + $link_clearance}]]
          }
        }
      }
    }
    set pieces [cut_intervals $low $high $cuts]
    if {$link_layer eq "TopMetal2"} {
      set pieces [split_wide $pieces]
    }
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$piece_high - $piece_low < [ord::microns_to_dbu 5.0]} {
        continue
      }
      if {$across_y} {
        set strap [list $piece_low $near $piece_high $far]
      } else {
        set strap [list $near $piece_low $far $piece_high]
      }
      odb::dbSBox_create $swire [$tech findLayer $link_layer] {*}$strap STRIPE
      incr straps

      # Join the strap to a pin or ring on the other top layer
      lassign $strap sx1 sy1 sx2 sy2
      set ends {}
      if {$ring_layer ne $link_layer} {
        lappend ends [list $ring_x1 $ring_y1 $ring_x2 $ring_y2]
      }
      if {$pin_layer ne $link_layer} {
        lappend ends $pin
      }
      foreach end $ends {
        lassign $end ex1 ey1 ex2 ey2
        set overlap [list [expr {max($sx1, $ex1)}] [expr {max($sy1, $ey1)}] \
          [expr {min($sx2, $ex2)}] [expr {min($sy2, $ey2)}]]
        incr vias [add_link_vias $swire $overlap]
      }
    }
    puts [format "%s: %d straps on %s to the %s ring, %d via arrays" \
      [$pad getName] $straps $link_layer $net_name $vias]
  }
}
