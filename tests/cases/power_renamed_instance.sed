# a segment register under a name that no unit takes
s/^u_segment\.pair\[3\]/u_segmnt.pair[3]/
