# a pass end that keeps the streams' classes, so the next-pass bit of a finished stream stays set
/end else if (pass_end) begin/{
n
s/leaf_next\[e\]\[NEXT_PASS\] = 1'b0;/leaf_next[e][NEXT_PASS] = state[e] != ROWS;/
}
