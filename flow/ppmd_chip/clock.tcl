# Chip clock tree

# Leaves of eight sinks at most, as the kit's fanout limit of 8 binds the
# tree too. A leaf may span 120 um. At 60 um most leaves held three or four
# sinks, and the tree took 1,148 buffers where 855 serve. The builder
# balances the top's own sinks against the clock tree latency that the
# partitions' timing views give at their clk pins. Skew is bounded to the
# top's share of the budget, so that the builder does not spend it on timing
# at the SRAM clock pins. No skew is built on purpose.
# Leaves are driven by sg13g2_buf_4. Left to pick them, the builder drove
# 255 leaves of four to eight registers with sg13g2_buf_16 in release 1.3.1,
# and the tree's idle power rose by 0.7 mW. With the leaf cell named, the
# tree took 184 more buffers but the repairs after it fewer, and the trunk
# still takes the larger cells.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 120 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -balance_levels \
  -max_skew $top_clock_skew \
  -useful_skew 0 \
  -may_skew 0

# Delay each partition's clock pin by a chain of buffers
# After routing the top's registers came about 0.2 ns after the partitions'
# at the slow corner (0.08 ns at the fast one), more than the tree builder
# foresaw from the partitions' timing views. One buffer moves the
# partitions' registers into the top's range. The chain is kept out of later
# repairs.
foreach partition [get_cells -filter "ref_name == $partition_master" *] {
  set pin [get_pins [get_full_name $partition]/clk]
  for {set count 0} {$count < $partition_clock_buffers} {incr count} {
    set buffer [insert_buffer -buffer_cell $partition_clock_buffer -load_pins $pin \
      -buffer_name clkbuf_partition_delay -net_name clknet_partition_delay]
    set_dont_touch $buffer
  }
}

# Delay the memory test engine's registers by buffers ahead of its clock gate
# The engine captures the top SRAMs' read data, whose access takes 5.50 ns of
# the 6.45 ns period at the slow corner. Where the tree clocks the SRAMs well
# after the engine's registers, the buffers move the engine towards them. Its
# paths to other registers and to the SRAMs keep over 3 ns of setup slack,
# and the hold repairs take the paths into it.
if {[info exists engine_clock_buffers]} {
  set pin [get_pins $engine_clock_gate/CLK]
  for {set count 0} {$count < $engine_clock_buffers} {incr count} {
    set buffer [insert_buffer -buffer_cell $engine_clock_buffer -load_pins $pin \
      -buffer_name clkbuf_engine_delay -net_name clknet_engine_delay]
    set_dont_touch $buffer
  }
}
