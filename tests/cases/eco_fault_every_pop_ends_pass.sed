s/pass_end = pop_row \&\& pop_last;/pass_end = pop_row;/
