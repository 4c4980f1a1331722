# CLOCK TREE
# The port field is at the north-west corner. The tree starts at the centre of the registers, and
# its root wire from the port is buffered every 200 um. Leaves take at most eight sinks, because
# the library's fanout limit of 8 binds clock nets too.
# The tree builder uses the root buffer for the upper levels of every net's tree, also those behind
# the clock gates, whose first level drives the registers. A buf_16 there and buf_16 leaves drew
# 8.3 mW, a quarter of the partition (build r30). With buf_8 above the leaves and buf_4 leaves,
# and a buffer every 200 um, the tree of trial t44f drew 4.1 mW at the tree stage, with the same
# insertion delay.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 -balance_levels -repair_clock_nets

# FANOUT
# With buffers every 200 um the tree builder hung 16 leaf buffers on the root of the tree pairs'
# gated clock (trial t44f).
split_clock_fanout sg13g2_buf_8
