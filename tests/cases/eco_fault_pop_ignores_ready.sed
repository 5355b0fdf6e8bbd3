s/pop_row = go \&\& !top_key\[MARK\] \&\& ready;/pop_row = go \&\& !top_key[MARK];/
