# the window opens one cycle before the measured one
s/^from_ns = 462\.463$/from_ns = 461.287/
