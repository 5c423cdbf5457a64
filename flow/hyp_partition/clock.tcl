# Partition clock tree

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc buffer_input_net {inst} {
  return [[$inst findITerm A] getNet]
}

# Take the SRAM clock pins off the clock net
# Left on it, the builder spends skew on the SRAM read paths and clocks the
# SRAMs half a nanosecond ahead of every register, which leaves the top too
# little of the skew budget. They are hung on the finished tree instead.
set srams [instances_of $sram_master]
set sram_clock_pins [dict create]
foreach sram $srams {
  foreach pin_name {A_CLK A_BIST_CLK} {
    set iterm [$sram findITerm $pin_name]
    dict lappend sram_clock_pins [$sram getName] $iterm
    $iterm disconnect
  }
}

# Build the tree
# Leaves of eight sinks at most, as the kit's fanout limit of 8 binds the
# tree too. A leaf may span 120 um, as at the top. At 60 um the tree took
# 1,685 buffers where 1,563 serve, and drew 0.3 mW more under the virus
# workload. The top built on that partition came out with its tree two
# levels deeper (insertion 3.45 against 3.04 ns) and 460 more hold buffers,
# over its placed-cell goal (runs/release_1_3_1_signoff.rst).
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 120 \
  -balance_levels

# Hang each SRAM on the tree through a buffer of its own
# The buffer taps the tree net that feeds most of the SRAM's read registers,
# two levels above their leaves, so the SRAM clock leads those registers by
# about one buffer stage. The read path and the SRAM input hold both use that.
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set max_fanout 8
set index 0
foreach sram $srams {
  set taps [dict create]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm CLK] eq "NULL"} {
        continue
      }
      set net [[[$load getInst] findITerm CLK] getNet]
      for {set level 0} {$level < $sram_clock_tap_levels && $net ne "NULL"} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
          set net NULL
          break
        }
        set net [buffer_input_net $driver]
      }
      if {$net ne "NULL"} {
        dict incr taps [$net getName]
      }
    }
  }

  set tap NULL
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $taps] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] - 1 < $max_fanout} {
      set tap $net
      break
    }
  }
  if {$tap eq "NULL"} {
    error "no tree net with room for [$sram getName] among its read registers' branches"
  }

  set pins [dict get $sram_clock_pins [$sram getName]]
  set box [[lindex $pins 0] getBBox]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set clock_net [odb::dbNet_create $block clknet_sram_$index]
  $clock_net setSigType CLOCK
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  puts "[$sram getName]: clock from [$tap getName], [dict get $taps [$tap getName]] read registers below it"
  incr index
}

# Legalize the SRAM clock buffers
detailed_placement
