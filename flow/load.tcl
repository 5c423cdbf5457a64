# Stage setup

set level $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir/reports
# Further options of the setup repair after the tree, which a level may set
set cts_setup_options {}
source flow/$level/setup.tcl

set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Wire estimates for placement and the tree
set estimate_layer Metal3
# A level can give its clock wires a resistance and capacitance per micron of
# its own in clock_wire_rc, where extraction showed the layer's figure to be low.
proc set_wire_estimates {} {
  # Scale the layers' figures to extraction, where a level gives factors
  # The technology LEF leaves out coupling to neighbouring wires, so its
  # capacitance is well under what extraction finds on a routed layout.
  # A level that sets layer_rc_scale_from_groute keeps the layers' own
  # figures for placement and the tree, and scales them from the global
  # route on.
  set scale [info exists ::layer_rc_scale]
  if {$scale && [info exists ::layer_rc_scale_from_groute] && $::layer_rc_scale_from_groute
      && (![info exists ::previous_stage] || $::previous_stage in {floorplan place})} {
    set scale 0
  }
  if {$scale} {
    lassign $::layer_rc_scale resistance_scale capacitance_scale
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    foreach corner [sta::corners] {
      set corner_name [$corner name]
      set corner_scale [dict get $::corner_capacitance [estimate_corner $corner_name]]
      foreach name $::estimated_layers {
        set layer [$tech findLayer $name]
        set width [expr {double([$layer getWidth]) / $dbu}]
        set resistance [expr {[$layer getResistance] / $width / 1000.0 * $resistance_scale}]
        set capacitance [expr {([$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]) \
          * $capacitance_scale * $corner_scale}]
        set_layer_rc -corner $corner_name -layer $name -resistance $resistance -capacitance $capacitance
        if {$name eq $::estimate_layer} {
          set_wire_rc -corner $corner_name -signal -resistance $resistance -capacitance $capacitance
        }
      }
    }
  } else {
    set_wire_rc -signal -layer $::estimate_layer
  }
  if {[info exists ::clock_wire_rc]} {
    lassign $::clock_wire_rc resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  } else {
    set_wire_rc -clock -layer Metal4
  }
}

# Corner of the capacitance scale for a timing corner
# A session that read only the slow libraries has the default corner.
proc estimate_corner {name} {
  if {[dict exists $::corner_capacitance $name]} {
    return $name
  }
  return [lindex [dict keys $::corner_libs] 0]
}

# Read the constraints
# Once the tree is built, the port delays count from the registers' mean
# clock arrival, which the constraints look up only when clock_tree_built is set.
proc read_constraints {} {
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
}

# Read the cells of several corners, each library under its own corner
proc read_corner_libraries {corners} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the database of an earlier stage, at the slow corner or at the corners given
proc open_stage {previous {corners {}}} {
  if {[llength $corners] > 0} {
    read_corner_libraries $corners
  } else {
    read_libraries
  }
  set ::previous_stage $previous
  read_db $::build_dir/$previous.odb
  if {$previous ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_constraints
  set_wire_estimates
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Save a stage as database and DEF
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Source the tool's own settings for a stage, where there are any
proc stage_hook {stage} {
  set hook tools/layout_$stage.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# Scan twins of the kit's flops
set scan_twin [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

# Cell area in um2, each flop counted at its scan twin's size
proc scan_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::scan_twin [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $::scan_twin [$master getName]]]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Tracks on the cells' grid, from the kit's track table
proc make_kit_tracks {} {
  set table [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/tracks.info]
  set pitch [dict create]
  while {[gets $table line] >= 0} {
    lassign $line layer axis offset step
    if {$layer ne ""} {
      dict set pitch $layer $axis [list $offset $step]
    }
  }
  close $table
  dict for {layer axes} $pitch {
    lassign [dict get $axes X] x_offset x_pitch
    lassign [dict get $axes Y] y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
}

# Copy an extraction for one corner, its wire capacitance scaled
# The kit's rules hold the nominal model only. A level that gives
# corner_capacitance reads it at each corner as sign-off spreads it.
proc corner_spef {spef corner} {
  set scale 1.0
  if {[info exists ::corner_capacitance] && [dict exists $::corner_capacitance $corner]} {
    set scale [dict get $::corner_capacitance $corner]
  }
  set input [open $spef]
  set text [read $input]
  close $input
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
    error "$spef has no capacitance unit of 1 PF to scale"
  }
  set copy [file rootname $spef]_$corner.spef
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  puts "Wrote $copy, wire capacitance times $scale"
  return $copy
}
