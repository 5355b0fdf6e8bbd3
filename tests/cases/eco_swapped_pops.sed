# a connection table with the pops of experts 0 and 1 swapped, which the proof must find different
s/^\(input\tpop\[0\]\t\)u_merge\._4477_\tY$/\1u_merge._4469_\tY/
t
s/^\(input\tpop\[1\]\t\)u_merge\._4469_\tY$/\1u_merge._4477_\tY/
