# a connection table with the two patched bits of the register port's read data swapped, which the proof must find different
s/^\(output\tread_data_d\)\[0\]\(\t.*\)$/\1[X]\2/
s/^\(output\tread_data_d\)\[1\]\(\t.*\)$/\1[0]\2/
s/^\(output\tread_data_d\)\[X\]\(\t.*\)$/\1[1]\2/
