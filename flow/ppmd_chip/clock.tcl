# Chip clock tree

# Leaves of eight sinks at most, as the kit's fanout limit of 8 binds the
# tree too. A leaf may span 120 um. At 60 um most leaves held three or four
# sinks, and the tree took 1,148 buffers where 855 serve. The builder
# balances the top's own sinks against the clock tree latency that the
# partitions' timing views give at their clk pins. Skew is bounded to the
# top's share of the budget, so that the builder does not spend it on timing
# at the SRAM clock pins. No skew is built on purpose.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 120 \
  -balance_levels \
  -max_skew $top_clock_skew \
  -useful_skew 0 \
  -may_skew 0
