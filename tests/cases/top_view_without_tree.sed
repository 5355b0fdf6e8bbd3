s/timing_type : max_clock_tree_path;/timing_type : min_clock_tree_path;/
