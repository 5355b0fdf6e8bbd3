# the delayed rows of the input pipeline are gone
/^row_late\[/d
