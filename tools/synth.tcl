# Synthesis of one level

set settings [dict merge {blackboxes {} macro_libs {} macro_lefs {} threads 4} $argv]
foreach key {top out sdc files} {
    if {![dict exists $settings $key]} { error "synth.tcl: missing '$key' (words: top out sdc files blackboxes macro_libs macro_lefs)" }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out
puts "synth: $top into $out"

set_thread_count [dict get $settings threads]

# Read the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$top eq "ppmd_chip"} {
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
}
foreach lib [dict get $settings macro_libs] { read_liberty $lib }
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {$top eq "ppmd_chip"} {
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
}
foreach lef [dict get $settings macro_lefs] { read_lef $lef }

# Bar cells that synthesis must not pick
# Scan flops, latches and delay cells belong to later steps. The kit bars the
# clock gate, which is freed again for inferred gates.
set barred {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dl*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Bar the pads too, which would otherwise serve as buffers
if {$top eq "ppmd_chip"} {
    lappend barred sg13g2_IOPad*
}
set_dont_use $barred
unset_dont_use sg13g2_slgcp_1

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Infer clock gates
# Synthesis ties their test enable low. The layout's scan step joins it to
# scan_en, so that every flop is clocked while the chains shift.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep modules for the per-module counts
# The reset bypass keeps its borders, so that the raw reset reaches no clear
# past the synchronizer.
set_keep_hierarchy -all -across
set_keep_hierarchy ppmd_reset_mux

# Read the RTL
set rtl_options [list -top $top]
foreach module [dict get $settings blackboxes] { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}[dict get $settings files]

# Read the constraints with the synthesis branch of the resets
# The SDC keeps the raw reset under a delay bound for the timer. Synthesis
# does not follow the case analysis that cuts the reset bypass, so every clear
# would lie on that exception and no register behind it would get a clock
# gate. The SDC times the raw reset from its clock when synthesis is set.
set synthesis 1
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

puts "synth: synthesizing"
synthesize -effort medium -stages $out/stages

# Write the hints on gated registers for the equivalence check
write_hints $out/hints

# Write the netlist and reports
write_netlist -flat -paths $out/netlist.v
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv
puts "synth: wrote $out/netlist.v"
