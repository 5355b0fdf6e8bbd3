# one row_data pin moves from the south edge to the west edge
/^ *- row_data\[5\] /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 48 20000 )/
