# The tree builder spends skew on timing unless -max_skew bounds it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $max_skew \
  -distance_between_buffers $buffer_distance -max_slew $max_slew
