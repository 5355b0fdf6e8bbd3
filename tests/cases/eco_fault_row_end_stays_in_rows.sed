s/state\[e\] != ROWS || (pop\[e\] \&\& head_end\[e\]) || retired\[e\]/state[e] != ROWS || retired[e]/
