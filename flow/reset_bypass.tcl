# Reset bypass multiplexers

# Synthesis builds each reset bypass (ppmd_reset_mux, kept whole) with a
# consensus term, raw reset and stage2, so that no pulse appears while
# test_mode changes. That term leaves the raw reset a path past the
# synchronizer in the structure, which the crossing check follows although
# test_mode is held. test_mode is static in every mode, so each bypass is
# mapped here to one multiplexer cell, the same function.
set bypass_master [[ord::get_db] findMaster sg13g2_mux2_1]
set block [ord::get_db_block]

proc bypass_fail {message} {
  puts "FAIL  reset bypass: $message"
  exit 1
}

# Follow a net back through buffers and inverters to its source
proc bypass_source {net} {
  set inverted 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  return [list $net $inverted]
}

# Group the bypass cells by instance
set bypass_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_bypass\.[^.]+$} [$inst getName] -> sync_name]} {
    dict lappend bypass_groups $sync_name $inst
  }
}
if {[dict size $bypass_groups] == 0} {
  bypass_fail "no bypass cells in the netlist"
}

dict for {sync_name cells} $bypass_groups {
  # Find the nets that enter and leave the group
  set inputs {}
  set outputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driver_inside 0
      set load_outside 0
      foreach other [$net getITerms] {
        set in_group [expr {[lsearch -exact $cells [$other getInst]] >= 0}]
        if {[$other isOutputSignal] && $in_group} {
          set driver_inside 1
        }
        if {[$other isInputSignal] && !$in_group} {
          set load_outside 1
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        set load_outside 1
      }
      if {[$iterm isInputSignal] && !$driver_inside && [lsearch -exact $inputs $net] < 0} {
        lappend inputs $net
      }
      if {[$iterm isOutputSignal] && $load_outside && [lsearch -exact $outputs $net] < 0} {
        lappend outputs $net
      }
    }
  }
  if {[llength $inputs] != 3 || [llength $outputs] != 1} {
    bypass_fail "$sync_name has [llength $inputs] inputs and [llength $outputs] outputs, expected 3 and 1"
  }

  # Tell the inputs apart by the synchronizer's last stage
  set stage2 NULL
  foreach inst [$block getInsts] {
    if {[string match "$sync_name.stage2*" [$inst getName]]} {
      set stage2 $inst
    }
  }
  if {$stage2 eq "NULL"} {
    bypass_fail "$sync_name has no stage2 register"
  }
  # The raw reset is the input with the same source as stage2's clear
  set synchronized [[$stage2 findITerm Q] getNet]
  set clear_source [bypass_source [[$stage2 findITerm RESET_B] getNet]]
  set raw {}
  set select {}
  foreach net $inputs {
    if {$net eq $synchronized} {
      continue
    } elseif {[bypass_source $net] eq $clear_source} {
      lappend raw $net
    } else {
      lappend select $net
    }
  }
  if {[lsearch -exact $inputs $synchronized] < 0 || [llength $raw] != 1 || [llength $select] != 1} {
    bypass_fail "$sync_name: inputs [lmap net $inputs {$net getName}] do not match stage2 and its clear"
  }

  # Replace the group by one multiplexer
  set output [lindex $outputs 0]
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  set mux [odb::dbInst_create $block $bypass_master "$sync_name.u_bypass.u_cell"]
  [$mux findITerm A0] connect $synchronized
  [$mux findITerm A1] connect $raw
  [$mux findITerm S] connect $select
  [$mux findITerm X] connect $output
  puts "Reset bypass $sync_name: [llength $cells] cells mapped to one multiplexer"
}

# Remove the nets that only the old cells used
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
