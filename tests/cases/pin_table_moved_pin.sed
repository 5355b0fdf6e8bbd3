# sum_valid moves from the sideband at the west end of the south edge to its east end
/^ *- sum_valid /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) )/\1 ( 381000 \2 )/
