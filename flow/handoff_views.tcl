# Hand-off views from the final layout

source flow/load.tcl
set work_dir $::env(HANDOFF_WORK)
file mkdir $work_dir

# Add the top's typical libraries, which its own flow never reads
if {$level eq "ppmd_chip" && ![dict exists $corner_libs typ_1p20V_25C]} {
  dict set corner_libs typ_1p20V_25C [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib \
    $partition_build/${partition_master}_typ_1p20V_25C.lib]
}

# Open the final layout with the parasitics of each corner given
set spefs $::env(SPEFS)
read_corner_libraries [dict keys $spefs]
read_db $build_dir/final.odb
set ::clock_tree_built 1
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}

# Write one mode's constraints as the timer resolves them on this layout
# The port budgets of the partition count from the register nearest the mean
# clock arrival, which only the routed tree can name.
if {[info exists ::env(MODE)]} {
  set mode_name $::env(MODE)
  read_sdc constraints/${level}_$mode_name.sdc
  set_propagated_clock [all_clocks]
  write_sdc $work_dir/${level}_$mode_name.sdc
  puts "Wrote the $mode_name constraints of $level"
  exit
}

# Write the timing view of the one corner in this session
set corner [lindex [dict keys $spefs] 0]
if {[dict size $spefs] != 1} {
  error "a timing view needs a session of its own for each corner, got [dict keys $spefs]"
}
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner $work_dir/${level}_$corner.lib
puts "Wrote the $corner view of $level"

# Write the abstract once, with the slow view
# For the padded top it is the die with the pins at its pads.
if {$corner eq [lindex [dict keys $corner_libs] 0]} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$level.lef
  puts "Wrote the abstract of $level"
}
