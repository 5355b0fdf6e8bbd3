# the register ready renamed as a second u_merge.rebuild, which the connection generator must refuse to choose from
s/\\u_merge\.ready\$_SDFF_PP0_ /\\u_merge.rebuild$_SDFF_PP0_ /
