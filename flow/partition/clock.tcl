# CLOCK TREE
# The port field is at the north-west corner. The tree starts at the centre of the registers, and
# its root wire from the port is buffered every 100 um. Leaves take at most eight sinks, because
# the library's fanout limit of 8 binds clock nets too.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -repair_clock_nets
