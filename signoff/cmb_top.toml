include = "signoff/cmb_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cmb_top/synth/cmb_top.v"
def = "build/cmb_top/final/cmb_top.def"
gds = "build/cmb_top/final/cmb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmb_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "cmb_part"
lef = "build/cmb_part/views/cmb_part.lef"
gds = "build/cmb_part/final/cmb_part.gds"
lib = { slow = "build/cmb_part/views/cmb_part_SS.lib", typical = "build/cmb_part/views/cmb_part_TT.lib", fast = "build/cmb_part/views/cmb_part_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own domain only through a two-flop synchronizer (u_core_reset_sync, u_port_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_core_reset_to_port.stage1"]
reason = "the synchronized core reset is seen by the register port through u_core_reset_to_port"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_reset_sync.stage2"]
to = ["u_port_reset_to_core.stage1"]
reason = "the synchronized register port reset is seen by the core through u_port_reset_to_core"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle"]
to = ["u_core_regs.u_request_sync.stage1"]
gated_by = ["u_core_reset_sync.stage2", "u_port_reset_to_core.stage2"]
reason = "request toggle into the core; the synchronizer is cleared while either side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge_toggle"]
to = ["u_reg_port.u_acknowledge_sync.stage1"]
gated_by = ["u_port_reset_sync.stage2", "u_core_reset_to_port.stage2"]
reason = "acknowledge toggle into the register port; the synchronizer is cleared while either side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_index", "u_reg_port.request_wdata"]
reason = "request fields are loaded with the toggle and held until the acknowledge, and the core reads them only once u_request_sync shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data"]
reason = "read data is loaded before the acknowledge toggle and held until the next access, and the port takes it only once u_acknowledge_sync shows the toggle"

# Supply bumps at about 45 um per rail, VDD and VSS in alternate columns of the M9 straps, each fed at three
# points along its strap under a 16 um pad.
[power]
sources.VDD = [
  ["M9", 4.432, 18.0], ["M9", 4.432, 24.0], ["M9", 4.432, 30.0],
  ["M9", 4.432, 65.5], ["M9", 4.432, 71.5], ["M9", 4.432, 77.5],
  ["M9", 4.432, 113.0], ["M9", 4.432, 119.0], ["M9", 4.432, 125.0],
  ["M9", 47.632, 18.0], ["M9", 47.632, 24.0], ["M9", 47.632, 30.0],
  ["M9", 47.632, 65.5], ["M9", 47.632, 71.5], ["M9", 47.632, 77.5],
  ["M9", 47.632, 113.0], ["M9", 47.632, 119.0], ["M9", 47.632, 125.0],
  ["M9", 90.832, 18.0], ["M9", 90.832, 24.0], ["M9", 90.832, 30.0],
  ["M9", 90.832, 65.5], ["M9", 90.832, 71.5], ["M9", 90.832, 77.5],
  ["M9", 90.832, 113.0], ["M9", 90.832, 119.0], ["M9", 90.832, 125.0],
  ["M9", 134.032, 18.0], ["M9", 134.032, 24.0], ["M9", 134.032, 30.0],
  ["M9", 134.032, 65.5], ["M9", 134.032, 71.5], ["M9", 134.032, 77.5],
  ["M9", 134.032, 113.0], ["M9", 134.032, 119.0], ["M9", 134.032, 125.0],
  ["M9", 177.232, 18.0], ["M9", 177.232, 24.0], ["M9", 177.232, 30.0],
  ["M9", 177.232, 65.5], ["M9", 177.232, 71.5], ["M9", 177.232, 77.5],
  ["M9", 177.232, 113.0], ["M9", 177.232, 119.0], ["M9", 177.232, 125.0],
  ["M9", 220.432, 18.0], ["M9", 220.432, 24.0], ["M9", 220.432, 30.0],
  ["M9", 220.432, 65.5], ["M9", 220.432, 71.5], ["M9", 220.432, 77.5],
  ["M9", 220.432, 113.0], ["M9", 220.432, 119.0], ["M9", 220.432, 125.0],
  ["M9", 263.632, 18.0], ["M9", 263.632, 24.0], ["M9", 263.632, 30.0],
  ["M9", 263.632, 65.5], ["M9", 263.632, 71.5], ["M9", 263.632, 77.5],
  ["M9", 263.632, 113.0], ["M9", 263.632, 119.0], ["M9", 263.632, 125.0],
  ["M9", 306.832, 18.0], ["M9", 306.832, 24.0], ["M9", 306.832, 30.0],
  ["M9", 306.832, 65.5], ["M9", 306.832, 71.5], ["M9", 306.832, 77.5],
  ["M9", 306.832, 113.0], ["M9", 306.832, 119.0], ["M9", 306.832, 125.0],
  ["M9", 350.032, 18.0], ["M9", 350.032, 24.0], ["M9", 350.032, 30.0],
  ["M9", 350.032, 65.5], ["M9", 350.032, 71.5], ["M9", 350.032, 77.5],
  ["M9", 350.032, 113.0], ["M9", 350.032, 119.0], ["M9", 350.032, 125.0],
  ["M9", 393.232, 18.0], ["M9", 393.232, 24.0], ["M9", 393.232, 30.0],
  ["M9", 393.232, 65.5], ["M9", 393.232, 71.5], ["M9", 393.232, 77.5],
  ["M9", 393.232, 113.0], ["M9", 393.232, 119.0], ["M9", 393.232, 125.0],
]
sources.VSS = [
  ["M9", 28.632, 18.0], ["M9", 28.632, 24.0], ["M9", 28.632, 30.0],
  ["M9", 28.632, 65.5], ["M9", 28.632, 71.5], ["M9", 28.632, 77.5],
  ["M9", 28.632, 113.0], ["M9", 28.632, 119.0], ["M9", 28.632, 125.0],
  ["M9", 71.832, 18.0], ["M9", 71.832, 24.0], ["M9", 71.832, 30.0],
  ["M9", 71.832, 65.5], ["M9", 71.832, 71.5], ["M9", 71.832, 77.5],
  ["M9", 71.832, 113.0], ["M9", 71.832, 119.0], ["M9", 71.832, 125.0],
  ["M9", 115.032, 18.0], ["M9", 115.032, 24.0], ["M9", 115.032, 30.0],
  ["M9", 115.032, 65.5], ["M9", 115.032, 71.5], ["M9", 115.032, 77.5],
  ["M9", 115.032, 113.0], ["M9", 115.032, 119.0], ["M9", 115.032, 125.0],
  ["M9", 158.232, 18.0], ["M9", 158.232, 24.0], ["M9", 158.232, 30.0],
  ["M9", 158.232, 65.5], ["M9", 158.232, 71.5], ["M9", 158.232, 77.5],
  ["M9", 158.232, 113.0], ["M9", 158.232, 119.0], ["M9", 158.232, 125.0],
  ["M9", 201.432, 18.0], ["M9", 201.432, 24.0], ["M9", 201.432, 30.0],
  ["M9", 201.432, 65.5], ["M9", 201.432, 71.5], ["M9", 201.432, 77.5],
  ["M9", 201.432, 113.0], ["M9", 201.432, 119.0], ["M9", 201.432, 125.0],
  ["M9", 244.632, 18.0], ["M9", 244.632, 24.0], ["M9", 244.632, 30.0],
  ["M9", 244.632, 65.5], ["M9", 244.632, 71.5], ["M9", 244.632, 77.5],
  ["M9", 244.632, 113.0], ["M9", 244.632, 119.0], ["M9", 244.632, 125.0],
  ["M9", 287.832, 18.0], ["M9", 287.832, 24.0], ["M9", 287.832, 30.0],
  ["M9", 287.832, 65.5], ["M9", 287.832, 71.5], ["M9", 287.832, 77.5],
  ["M9", 287.832, 113.0], ["M9", 287.832, 119.0], ["M9", 287.832, 125.0],
  ["M9", 331.032, 18.0], ["M9", 331.032, 24.0], ["M9", 331.032, 30.0],
  ["M9", 331.032, 65.5], ["M9", 331.032, 71.5], ["M9", 331.032, 77.5],
  ["M9", 331.032, 113.0], ["M9", 331.032, 119.0], ["M9", 331.032, 125.0],
  ["M9", 374.232, 18.0], ["M9", 374.232, 24.0], ["M9", 374.232, 30.0],
  ["M9", 374.232, 65.5], ["M9", 374.232, 71.5], ["M9", 374.232, 77.5],
  ["M9", 374.232, 113.0], ["M9", 374.232, 119.0], ["M9", 374.232, 125.0],
]
