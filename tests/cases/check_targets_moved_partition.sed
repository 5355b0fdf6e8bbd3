# the first partition moves to the west edge, which opens a channel of about 36 um beside the second
s/^\( *- u_part0 cmb_part + \(FIXED\|PLACED\) (\) [0-9]* /\1 0 /
