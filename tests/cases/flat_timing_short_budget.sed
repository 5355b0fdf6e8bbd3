# the partition's row_valid budget of the 850 MHz release, below the arrival that the top delivers
s/row_valid 750 /row_valid 700 /
