s/pass_end = pop_row \&\& pop_last;/pass_end = go \&\& !top_key[MARK] \&\& pop_last;/
