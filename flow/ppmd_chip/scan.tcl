# Chip scan chains

# Group the flops by clock
set clock_flops [dict create]
foreach flop [scan_flops] {
  dict set clock_flops [$flop getName] core
}
foreach {clock_name group} {ev_clk link tck jtag} {
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $clock_flops $name]} {
      dict set clock_flops $name $group
    }
  }
}
set groups [dict create core {} link {} jtag {}]
dict for {name group} $clock_flops {
  dict lappend groups $group [$block findInst $name]
}

# Find the flops that make a generated clock, with the flops that it clocks
# The output-link divider drives the clock mux. Stitched just ahead of a flop
# on the divided clock, it drove that flop's scan input and, through the mux,
# its clock pin from the same edge: a hold race that repair could not mend,
# because both branches share their buffers.
set clock_makers [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set sinks {}
  foreach cell [all_registers -clock $clock -cells] {
    lappend sinks [sta::sta_to_db_inst $cell]
  }
  foreach cell [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells -flat] {
    dict lappend clock_makers [sta::sta_to_db_inst $cell] {*}$sinks
  }
}

# Swap a clock maker back in the chain until the next flop is not on its clock
proc separate_clock_makers {order} {
  dict for {maker sinks} $::clock_makers {
    set index [lsearch -exact $order $maker]
    if {$index < 0 || [lindex $order [expr {$index + 1}]] ni $sinks} {
      continue
    }
    set order [lreplace $order $index $index]
    set place [expr {$index - 1}]
    while {$place >= 0 && [lindex $order $place] in $sinks} {
      incr place -1
    }
    if {$place < 0} {
      set place [llength $order]
    }
    set order [linsert $order $place $maker]
    set follower [lindex $order [expr {$place + 1}]]
    if {$follower eq ""} {
      puts "Moved [$maker getName] to the end of its chain"
    } else {
      puts "Moved [$maker getName] ahead of [$follower getName]"
    }
  }
  return $order
}

# Find the loads of a net through any buffers that placement added
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [net_of_pin $inst X]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pad_input_net {index} {
  return [[[[ord::get_db_block] findInst "u_pad_scan_in_$index"] findITerm p2c] getNet]
}

proc pad_output_term {index} {
  return [[[ord::get_db_block] findInst "u_pad_scan_out_$index"] findITerm c2p]
}

# Connect a chain's last net to a scan output pad
proc finish_chain {net index} {
  set iterm [pad_output_term $index]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  remove_dead_ties $old
}

# Chains 0 to 7: one partition chain, then a top segment
# The partition chain is entered straight from its scan input pad, as the RTL
# wires it, so every partition input stays the same from the RTL to the
# final netlist. Each segment takes a slice of the core flops by x, in the
# order of the partition pins that it starts at, so that no segment crosses
# the die.
set partitions [instances_of $partition_master]
set targets {}
for {set chain 0} {$chain < 8} {incr chain} {
  set partition ""
  foreach load [buffered_loads [pad_input_net $chain]] {
    if {[[$load getMTerm] getName] eq "scan_in\[[expr {$chain % 2}]\]" && [$load getInst] in $partitions} {
      set partition [$load getInst]
    }
  }
  if {$partition eq ""} {
    error "scan chain $chain: no partition chain starts at its scan input pad"
  }
  set pin [$partition findITerm "scan_out\[[expr {$chain % 2}]\]"]
  lassign [$pin getAvgXY] found x y
  lappend targets [list $x $chain $partition [expr {$chain % 2}]]
}
set targets [lsort -integer -index 0 $targets]

set core_by_x {}
foreach flop [dict get $groups core] {
  lappend core_by_x [list [lindex [instance_centre $flop] 0] $flop]
}
set core_by_x [lsort -integer -index 0 $core_by_x]
set per_segment [expr {int(ceil(double([llength $core_by_x]) / 8))}]
set strip [ord::microns_to_dbu $scan_strip_height]

foreach target $targets slice {0 1 2 3 4 5 6 7} {
  lassign $target pin_x chain partition partition_chain
  set members {}
  foreach item [lrange $core_by_x [expr {$slice * $per_segment}] [expr {($slice + 1) * $per_segment - 1}]] {
    lappend members [lindex $item 1]
  }
  set order [separate_clock_makers [move_off_end [snake_order $members $strip 1] $sync_first_stage]]

  # Follow the partition chain with the top segment
  # The segment starts from the net that reaches the pad, because placement
  # may have buffered the partition's long net to its pad.
  set previous [[pad_output_term $chain] getNet]
  foreach flop $order {
    set iterm [$flop findITerm SCD]
    $iterm disconnect
    $iterm connect $previous
    set previous [net_of_pin $flop Q]
  }
  finish_chain $previous $chain
  puts "Chain $chain: [$partition getName] chain $partition_chain, then [llength $order] top flops"
}

# Chains 8 and 9: the event-link and JTAG flops
foreach {chain group} {8 link 9 jtag} {
  set order [separate_clock_makers [move_off_end [snake_order [dict get $groups $group] $strip 1] $sync_first_stage]]
  set previous [pad_input_net $chain]
  foreach flop $order {
    set iterm [$flop findITerm SCD]
    $iterm disconnect
    $iterm connect $previous
    set previous [net_of_pin $flop Q]
  }
  finish_chain $previous $chain
  puts "Chain $chain: [llength $order] $group flops"
}
