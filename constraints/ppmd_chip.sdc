# Demodulator chip constraints

source /opt/signoff/sdc.tcl

# Mode settings
set test_mode_value [dict get {func 0 shift 1 capture 1 bist 0} $mode]
set shift [expr {$mode eq "shift"}]

# Board drivers and loads
# The pads' own capacitance limits lie below the board load, so the outside
# pins are held to the range of their delay tables instead.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]
set_max_capacitance 10.0 [all_outputs]

# Core clock
set core_period [expr {$shift ? 40.0 : 6.45}]
create_clock -name clk -period $core_period [get_ports clk]

# Event-link clock
set link_period [expr {$shift ? 40.0 : 10.0}]
create_clock -name ev_clk -period $link_period [get_ports ev_clk]

# JTAG clock
set jtag_period [expr {$shift ? 40.0 : 100.0}]
create_clock -name tck -period $jtag_period [get_ports tck]

# Output-link clocks
# The divided clock is defined on the clock mux after the divider register,
# since the tree builder stops on a clock defined at a register output. With
# test_mode high the mux passes clk itself and no divided clock exists.
# The search is hierarchical, because synthesis reads the constraints on the
# design before it is flattened. The reset bypass muxes are left out by name.
set out_clock_mux {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *u_cell] {
    if {![string match *u_bypass* [get_full_name $cell]]} {
        lappend out_clock_mux $cell
    }
}
if {[llength $out_clock_mux] != 1} {
    error "expected one output-link clock mux, found [llength $out_clock_mux]"
}
set out_clock_pin [get_full_name $out_clock_mux]/X
if {!$test_mode_value} {
    create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 [get_pins $out_clock_pin]
}

# Under test the forwarded clock counts from the clk port. Defined from the
# mux output while the mux passes clk, it stopped the timer in the test modes.
if {$test_mode_value} {
    create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 [get_ports out_clk]
} else {
    create_generated_clock -name out_clk -source [get_pins $out_clock_pin] -divide_by 1 [get_ports out_clk]
}

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test_mode at its value for this mode, so that the clock mux, the reset
# bypass and the SRAM disable are timed only in the state that the mode uses.
set_case_analysis $test_mode_value [get_ports test_mode]

# Hold scan_en low in every mode but shift. Capture is launch on capture:
# scan_en changes only after the last shift pulse and after the second
# capture pulse, and the next pulse follows by one shift period or more, so
# it is timed only in the shift mode, as an input at the shift clock.
if {!$shift} {
    set_case_analysis 0 [get_ports scan_en]
}

# Event link
# The limits hold ev_* to 4.5 ns of the 10 ns ev_clk period at the pad. The
# same share is kept at the shift period.
set link_share 0.45
set link_inputs [get_ports {ev_valid ev_sow ev_data*}]
set_input_delay -clock ev_clk -max [expr {$link_share * $link_period}] $link_inputs
set_input_delay -clock ev_clk -min 0.0 $link_inputs

# Output link
# The limits hold out_* to 6.0 ns of the 12.9 ns out_clk period at the pad.
# In the test modes out_clk follows clk, and the same share is kept.
set out_share [expr {6.0 / 12.9}]
set out_period [expr {$test_mode_value ? $core_period : 2 * $core_period}]
set out_outputs [get_ports {out_valid out_sof out_data*}]
set_output_delay -clock out_clk -max [expr {$out_share * $out_period}] $out_outputs
set_output_delay -clock out_clk -min 0.0 $out_outputs

# JTAG
set jtag_share 0.4
set_input_delay -clock tck -max [expr {$jtag_share * $jtag_period}] [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max [expr {$jtag_share * $jtag_period}] [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# The TAP is not operated while the chains shift on tck, and chain 9 leaves
# on scan_out[9], so tdo is not strobed in the shift mode.
if {$shift} {
    set_false_path -to [get_ports tdo]
}

# Test controls and scan chains
# Chains 0 to 7 shift on clk, chain 8 on ev_clk and chain 9 on tck.
set test_share 0.4
set_input_delay -clock clk -max [expr {$test_share * $core_period}] [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk -min 0.0 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay -clock clk -max [expr {$test_share * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock ev_clk -max [expr {$test_share * $link_period}] [get_ports {scan_in[8]}]
set_input_delay -clock ev_clk -min 0.0 [get_ports {scan_in[8]}]
set_output_delay -clock ev_clk -max [expr {$test_share * $link_period}] [get_ports {scan_out[8]}]
set_output_delay -clock ev_clk -min 0.0 [get_ports {scan_out[8]}]
set_input_delay -clock tck -max [expr {$test_share * $jtag_period}] [get_ports {scan_in[9]}]
set_input_delay -clock tck -min 0.0 [get_ports {scan_in[9]}]
set_output_delay -clock tck -max [expr {$test_share * $jtag_period}] [get_ports {scan_out[9]}]
set_output_delay -clock tck -min 0.0 [get_ports {scan_out[9]}]

# Chains 8 and 9 also take scan_en
if {$shift} {
    # Bound scan_en to the ev_clk and tck flops by the same shift period, in
    # place of the crossing bound below, because its input delay is on clk.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_en] -to [get_clocks {ev_clk tck}]

    # Give its early edge against ev_clk and tck too, so that those flops keep
    # a hold check, which the crossing's hold exception would otherwise drop.
    set_input_delay -clock ev_clk -min 0.0 -add_delay [get_ports scan_en]
    set_input_delay -clock tck -min 0.0 -add_delay [get_ports scan_en]
}

# The tester strobes the scan outputs only while the chains shift, so in the
# other modes they carry nothing that is read at speed.
if {!$shift} {
    set_false_path -to [get_ports {scan_out*}]
}

# Resets
# Bound the three raw resets, which are asynchronous to every clock. Each is
# released through a synchronizer, so it keeps a latency bound and no hold check.
# The bound also keeps the link FIFO's reset level for the other domain, which
# the raw reset clears, within one core period of the pointers that the same
# reset clears, so the level reaches each reader no later than they do.
# Synthesis does not cut the reset bypasses by the case analysis, so it would
# find the bound on the clear of every register and infer no clock gate behind
# it. It times each raw reset from its own clock instead.
set reset_bound 6.45
if {[info exists synthesis]} {
    set_input_delay -clock clk 0.0 [get_ports rst_n]
    set_input_delay -clock ev_clk 0.0 [get_ports ev_rst_n]
    set_input_delay -clock tck 0.0 [get_ports trst_n]
} else {
    set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n ev_rst_n trst_n}]
}
set_false_path -hold -from [get_ports {rst_n ev_rst_n trst_n}]

# Clock-domain crossings
# Bound every path between clk and ev_clk or tck to one core period. Each such
# path ends on a ppmd_sync first stage, or on held data (a link FIFO entry or
# the TAP's copy of the BIST status) that is loaded only after a synchronized
# pointer or toggle has passed it. Only the latency matters, so hold is not
# checked.
set crossing_bound 6.45
foreach {launch capture} {clk ev_clk ev_clk clk clk tck tck clk} {
    # Bound this crossing, as above, and drop its hold check
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
