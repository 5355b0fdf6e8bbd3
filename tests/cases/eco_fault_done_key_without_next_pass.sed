s/leaf_next\[e\]\[NEXT_PASS\] = state\[e\] == DONE;/leaf_next[e][NEXT_PASS] = 1'b0;/
