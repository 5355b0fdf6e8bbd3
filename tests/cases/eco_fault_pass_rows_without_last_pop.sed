s/rows_last <= rows_current + 1'b1;/rows_last <= rows_current;/
