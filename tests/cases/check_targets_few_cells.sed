# a partition that places far fewer cells than planned: every synthesized gate numbered from 10000 up is removed
/^ *- _1[0-9]\{4\}_ /d
