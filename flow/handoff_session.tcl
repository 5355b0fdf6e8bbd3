# one level at every hand-off corner, in openroad or sta
set corners {SS TT FF}

proc at_corner {path corner} {
  string map [list _SS_ _${corner}_ _SS. _${corner}.] $path
}

# In openroad the LEF marks the register files and partitions as blocks, which sign-off leaves out of a clock's
# mean arrival. sta reads no LEF and counts them.
if {[info commands ord::get_db] ne ""} {
  foreach lef $env(HANDOFF_LEFS) { read_lef $lef }
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $env(HANDOFF_LIBS) { read_liberty -corner $corner [at_corner $lib $corner] }
}
read_verilog $env(HANDOFF_NETLIST)
link_design $env(HANDOFF_DESIGN)
foreach corner $corners {
  read_spef -corner $corner [at_corner $env(HANDOFF_SPEF) $corner]
}
