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
  ["M9", 7.032, 18.0], ["M9", 7.032, 24.0], ["M9", 7.032, 30.0],
  ["M9", 7.032, 65.5], ["M9", 7.032, 71.5], ["M9", 7.032, 77.5],
  ["M9", 7.032, 113.0], ["M9", 7.032, 119.0], ["M9", 7.032, 125.0],
  ["M9", 50.232, 18.0], ["M9", 50.232, 24.0], ["M9", 50.232, 30.0],
  ["M9", 50.232, 65.5], ["M9", 50.232, 71.5], ["M9", 50.232, 77.5],
  ["M9", 50.232, 113.0], ["M9", 50.232, 119.0], ["M9", 50.232, 125.0],
  ["M9", 93.432, 18.0], ["M9", 93.432, 24.0], ["M9", 93.432, 30.0],
  ["M9", 93.432, 65.5], ["M9", 93.432, 71.5], ["M9", 93.432, 77.5],
  ["M9", 93.432, 113.0], ["M9", 93.432, 119.0], ["M9", 93.432, 125.0],
  ["M9", 136.632, 18.0], ["M9", 136.632, 24.0], ["M9", 136.632, 30.0],
  ["M9", 136.632, 65.5], ["M9", 136.632, 71.5], ["M9", 136.632, 77.5],
  ["M9", 136.632, 113.0], ["M9", 136.632, 119.0], ["M9", 136.632, 125.0],
  ["M9", 179.832, 18.0], ["M9", 179.832, 24.0], ["M9", 179.832, 30.0],
  ["M9", 179.832, 65.5], ["M9", 179.832, 71.5], ["M9", 179.832, 77.5],
  ["M9", 179.832, 113.0], ["M9", 179.832, 119.0], ["M9", 179.832, 125.0],
  ["M9", 223.032, 18.0], ["M9", 223.032, 24.0], ["M9", 223.032, 30.0],
  ["M9", 223.032, 65.5], ["M9", 223.032, 71.5], ["M9", 223.032, 77.5],
  ["M9", 223.032, 113.0], ["M9", 223.032, 119.0], ["M9", 223.032, 125.0],
  ["M9", 266.232, 18.0], ["M9", 266.232, 24.0], ["M9", 266.232, 30.0],
  ["M9", 266.232, 65.5], ["M9", 266.232, 71.5], ["M9", 266.232, 77.5],
  ["M9", 266.232, 113.0], ["M9", 266.232, 119.0], ["M9", 266.232, 125.0],
  ["M9", 309.432, 18.0], ["M9", 309.432, 24.0], ["M9", 309.432, 30.0],
  ["M9", 309.432, 65.5], ["M9", 309.432, 71.5], ["M9", 309.432, 77.5],
  ["M9", 309.432, 113.0], ["M9", 309.432, 119.0], ["M9", 309.432, 125.0],
  ["M9", 352.632, 18.0], ["M9", 352.632, 24.0], ["M9", 352.632, 30.0],
  ["M9", 352.632, 65.5], ["M9", 352.632, 71.5], ["M9", 352.632, 77.5],
  ["M9", 352.632, 113.0], ["M9", 352.632, 119.0], ["M9", 352.632, 125.0],
  ["M9", 395.832, 18.0], ["M9", 395.832, 24.0], ["M9", 395.832, 30.0],
  ["M9", 395.832, 65.5], ["M9", 395.832, 71.5], ["M9", 395.832, 77.5],
  ["M9", 395.832, 113.0], ["M9", 395.832, 119.0], ["M9", 395.832, 125.0],
]
sources.VSS = [
  ["M9", 26.032, 18.0], ["M9", 26.032, 24.0], ["M9", 26.032, 30.0],
  ["M9", 26.032, 65.5], ["M9", 26.032, 71.5], ["M9", 26.032, 77.5],
  ["M9", 26.032, 113.0], ["M9", 26.032, 119.0], ["M9", 26.032, 125.0],
  ["M9", 69.232, 18.0], ["M9", 69.232, 24.0], ["M9", 69.232, 30.0],
  ["M9", 69.232, 65.5], ["M9", 69.232, 71.5], ["M9", 69.232, 77.5],
  ["M9", 69.232, 113.0], ["M9", 69.232, 119.0], ["M9", 69.232, 125.0],
  ["M9", 112.432, 18.0], ["M9", 112.432, 24.0], ["M9", 112.432, 30.0],
  ["M9", 112.432, 65.5], ["M9", 112.432, 71.5], ["M9", 112.432, 77.5],
  ["M9", 112.432, 113.0], ["M9", 112.432, 119.0], ["M9", 112.432, 125.0],
  ["M9", 155.632, 18.0], ["M9", 155.632, 24.0], ["M9", 155.632, 30.0],
  ["M9", 155.632, 65.5], ["M9", 155.632, 71.5], ["M9", 155.632, 77.5],
  ["M9", 155.632, 113.0], ["M9", 155.632, 119.0], ["M9", 155.632, 125.0],
  ["M9", 198.832, 18.0], ["M9", 198.832, 24.0], ["M9", 198.832, 30.0],
  ["M9", 198.832, 65.5], ["M9", 198.832, 71.5], ["M9", 198.832, 77.5],
  ["M9", 198.832, 113.0], ["M9", 198.832, 119.0], ["M9", 198.832, 125.0],
  ["M9", 242.032, 18.0], ["M9", 242.032, 24.0], ["M9", 242.032, 30.0],
  ["M9", 242.032, 65.5], ["M9", 242.032, 71.5], ["M9", 242.032, 77.5],
  ["M9", 242.032, 113.0], ["M9", 242.032, 119.0], ["M9", 242.032, 125.0],
  ["M9", 285.232, 18.0], ["M9", 285.232, 24.0], ["M9", 285.232, 30.0],
  ["M9", 285.232, 65.5], ["M9", 285.232, 71.5], ["M9", 285.232, 77.5],
  ["M9", 285.232, 113.0], ["M9", 285.232, 119.0], ["M9", 285.232, 125.0],
  ["M9", 328.432, 18.0], ["M9", 328.432, 24.0], ["M9", 328.432, 30.0],
  ["M9", 328.432, 65.5], ["M9", 328.432, 71.5], ["M9", 328.432, 77.5],
  ["M9", 328.432, 113.0], ["M9", 328.432, 119.0], ["M9", 328.432, 125.0],
  ["M9", 371.632, 18.0], ["M9", 371.632, 24.0], ["M9", 371.632, 30.0],
  ["M9", 371.632, 65.5], ["M9", 371.632, 71.5], ["M9", 371.632, 77.5],
  ["M9", 371.632, 113.0], ["M9", 371.632, 119.0], ["M9", 371.632, 125.0],
]
