# a partition that takes scan_en at 40 % of the shift period, as its other ports, leaves no room for the top's tree
s/^set scan_enable_budget 5000$/set scan_enable_budget 4000/
