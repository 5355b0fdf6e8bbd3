s/leaf_next\[e\]\[MARK\] = head_end\[e\] \&\& !pass_end;/leaf_next[e][MARK] = 1'b0;/
