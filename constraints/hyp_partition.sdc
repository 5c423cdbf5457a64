# Hypothesis partition constraints

source /opt/signoff/sdc.tcl

# Mode settings
set test_mode_value [dict get {func 0 shift 1 capture 1 bist 0} $mode]
set core_period [expr {$mode eq "shift" ? 40.0 : 6.45}]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test_mode at its value for this mode, so that the reset bypass and the
# SRAM disable are timed only in the state that the mode uses.
set_case_analysis $test_mode_value [get_ports test_mode]

# Hold scan_en low in every mode but shift. Capture is launch on capture:
# scan_en changes only after the last shift pulse and after the second
# capture pulse, and the next pulse follows by one shift period or more, so
# it is timed only in the shift mode, as an input at the shift clock.
if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Output load of a top-level register input and its wire
set_load 0.02 [all_outputs]

# Port budgets
# Every port but clk, rst_n and clk_en meets a register on each side of the
# boundary. A top path of one period is split 55% at the top (clock to output,
# the spine wire and its buffers) and 45% here (port wire to the register, or
# register to port). clk_en goes from an ungated top register straight to the
# root gate, which samples it ahead of the partition's own tree, so its 45%
# also carries that tree's latency.
set outside_share 0.55
set outside [at_mean_arrival clk]
set data_inputs [get_ports {clk_en evt_valid evt_delta* evt_flags* evt_last evt_corrupt evt_restart cfg_* bist_start bist_inject test_mode scan_en scan_in*}]
set data_outputs [get_ports {evt_ready scr_* bist_done bist_fail scan_out*}]
set_input_delay {*}$outside -max [expr {$outside_share * $core_period}] $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $core_period}] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Bound the raw reset, which is asynchronous to clk. Only its release is
# synchronized inside, so it keeps a latency bound and no hold check.
# Synthesis does not cut the reset bypass by the case analysis, so it would
# find the bound on the clear of every register and infer no clock gate behind
# it. It times the raw reset from clk instead.
if {[info exists synthesis]} {
    set_input_delay -clock clk 0.0 [get_ports rst_n]
} else {
    set_max_delay -ignore_clock_latency 6.45 -from [get_ports rst_n]
}
set_false_path -hold -from [get_ports rst_n]

# Root clock gate
# Keep a gating margin on clk_en at the gate, on top of the cell's own setup.
set_clock_gating_check -setup 0.1 -hold 0.05
