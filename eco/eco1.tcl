# ECO 1 settings

set eco_name eco1

# Pad hold at the new registers to the release's sign-off hold slack at the
# fast corner (+0.137 ns), with room for the final extraction
set eco_hold_target 0.2
set eco_hold_cell sg13g2_dlygate4sd3_1

# A new register takes its clock and reset from the nearest existing leaf
# net with room under the kit's Liberty fanout limit
set eco_max_fanout 8
set eco_fanout_cell sg13g2_buf_1
