s/leaf_next\[e\]\[TOKEN_W-1:0\] = popped_token\[e\];/leaf_next[e][TOKEN_W-1:0] = rows_token[e];/
