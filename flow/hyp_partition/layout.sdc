# Hypothesis partition, layout constraints

# Time the modes together in the flow: the capture clock with test_mode and
# scan_en both left free, so that shift paths get hold repair with the rest.
# Sign-off holds both ports by case analysis in each mode.
set mode capture
source constraints/hyp_partition.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Keep data edges under 0.6 ns at the slow corner
# The libraries allow 2.5 ns. Weak cells on long wires then kept 1 to 1.6 ns
# edges, which estimated wires priced too low, and the routed layout missed
# setup by 0.9 ns at the BIST compare and the clock gate enables.
set_max_transition 0.6 [current_design]
