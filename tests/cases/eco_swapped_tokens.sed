s/^\(output\ttoken_d\[0\]\t\)u_merge\.leaf\[0\]\$/\1u_merge.leaf[1]$/
t
s/^\(output\ttoken_d\[1\]\t\)u_merge\.leaf\[1\]\$/\1u_merge.leaf[0]$/
