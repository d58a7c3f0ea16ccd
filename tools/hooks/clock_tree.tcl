# Registers with a scheduled offset ask it of the tree builder as a latency at their clock pins, which the
# builder turns into skew and then removes.
request_offset_latencies
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_buffer $clock_leaf_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -latency_as_skew
