# the hand-off SDC leaves its clock ideal, so every path is timed without the tree
/^set_propagated_clock /d
