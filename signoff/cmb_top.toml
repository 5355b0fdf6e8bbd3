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

# Supply bumps at about 43 um per rail, VDD and VSS in alternate columns of the M9 straps, each fed at three
# points along its strap under a 16 um pad.
[power]
sources.VDD = [
  ["M9", 7.032, 19.5], ["M9", 7.032, 25.5], ["M9", 7.032, 31.5],
  ["M9", 7.032, 70.5], ["M9", 7.032, 76.5], ["M9", 7.032, 82.5],
  ["M9", 7.032, 121.5], ["M9", 7.032, 127.5], ["M9", 7.032, 133.5],
  ["M9", 50.232, 19.5], ["M9", 50.232, 25.5], ["M9", 50.232, 31.5],
  ["M9", 50.232, 70.5], ["M9", 50.232, 76.5], ["M9", 50.232, 82.5],
  ["M9", 50.232, 121.5], ["M9", 50.232, 127.5], ["M9", 50.232, 133.5],
  ["M9", 93.432, 19.5], ["M9", 93.432, 25.5], ["M9", 93.432, 31.5],
  ["M9", 93.432, 70.5], ["M9", 93.432, 76.5], ["M9", 93.432, 82.5],
  ["M9", 93.432, 121.5], ["M9", 93.432, 127.5], ["M9", 93.432, 133.5],
  ["M9", 136.632, 19.5], ["M9", 136.632, 25.5], ["M9", 136.632, 31.5],
  ["M9", 136.632, 70.5], ["M9", 136.632, 76.5], ["M9", 136.632, 82.5],
  ["M9", 136.632, 121.5], ["M9", 136.632, 127.5], ["M9", 136.632, 133.5],
  ["M9", 179.832, 19.5], ["M9", 179.832, 25.5], ["M9", 179.832, 31.5],
  ["M9", 179.832, 70.5], ["M9", 179.832, 76.5], ["M9", 179.832, 82.5],
  ["M9", 179.832, 121.5], ["M9", 179.832, 127.5], ["M9", 179.832, 133.5],
  ["M9", 223.032, 19.5], ["M9", 223.032, 25.5], ["M9", 223.032, 31.5],
  ["M9", 223.032, 70.5], ["M9", 223.032, 76.5], ["M9", 223.032, 82.5],
  ["M9", 223.032, 121.5], ["M9", 223.032, 127.5], ["M9", 223.032, 133.5],
  ["M9", 266.232, 19.5], ["M9", 266.232, 25.5], ["M9", 266.232, 31.5],
  ["M9", 266.232, 70.5], ["M9", 266.232, 76.5], ["M9", 266.232, 82.5],
  ["M9", 266.232, 121.5], ["M9", 266.232, 127.5], ["M9", 266.232, 133.5],
  ["M9", 309.432, 19.5], ["M9", 309.432, 25.5], ["M9", 309.432, 31.5],
  ["M9", 309.432, 70.5], ["M9", 309.432, 76.5], ["M9", 309.432, 82.5],
  ["M9", 309.432, 121.5], ["M9", 309.432, 127.5], ["M9", 309.432, 133.5],
  ["M9", 352.632, 19.5], ["M9", 352.632, 25.5], ["M9", 352.632, 31.5],
  ["M9", 352.632, 70.5], ["M9", 352.632, 76.5], ["M9", 352.632, 82.5],
  ["M9", 352.632, 121.5], ["M9", 352.632, 127.5], ["M9", 352.632, 133.5],
]
sources.VSS = [
  ["M9", 26.032, 19.5], ["M9", 26.032, 25.5], ["M9", 26.032, 31.5],
  ["M9", 26.032, 70.5], ["M9", 26.032, 76.5], ["M9", 26.032, 82.5],
  ["M9", 26.032, 121.5], ["M9", 26.032, 127.5], ["M9", 26.032, 133.5],
  ["M9", 69.232, 19.5], ["M9", 69.232, 25.5], ["M9", 69.232, 31.5],
  ["M9", 69.232, 70.5], ["M9", 69.232, 76.5], ["M9", 69.232, 82.5],
  ["M9", 69.232, 121.5], ["M9", 69.232, 127.5], ["M9", 69.232, 133.5],
  ["M9", 112.432, 19.5], ["M9", 112.432, 25.5], ["M9", 112.432, 31.5],
  ["M9", 112.432, 70.5], ["M9", 112.432, 76.5], ["M9", 112.432, 82.5],
  ["M9", 112.432, 121.5], ["M9", 112.432, 127.5], ["M9", 112.432, 133.5],
  ["M9", 155.632, 19.5], ["M9", 155.632, 25.5], ["M9", 155.632, 31.5],
  ["M9", 155.632, 70.5], ["M9", 155.632, 76.5], ["M9", 155.632, 82.5],
  ["M9", 155.632, 121.5], ["M9", 155.632, 127.5], ["M9", 155.632, 133.5],
  ["M9", 198.832, 19.5], ["M9", 198.832, 25.5], ["M9", 198.832, 31.5],
  ["M9", 198.832, 70.5], ["M9", 198.832, 76.5], ["M9", 198.832, 82.5],
  ["M9", 198.832, 121.5], ["M9", 198.832, 127.5], ["M9", 198.832, 133.5],
  ["M9", 242.032, 19.5], ["M9", 242.032, 25.5], ["M9", 242.032, 31.5],
  ["M9", 242.032, 70.5], ["M9", 242.032, 76.5], ["M9", 242.032, 82.5],
  ["M9", 242.032, 121.5], ["M9", 242.032, 127.5], ["M9", 242.032, 133.5],
  ["M9", 285.232, 19.5], ["M9", 285.232, 25.5], ["M9", 285.232, 31.5],
  ["M9", 285.232, 70.5], ["M9", 285.232, 76.5], ["M9", 285.232, 82.5],
  ["M9", 285.232, 121.5], ["M9", 285.232, 127.5], ["M9", 285.232, 133.5],
  ["M9", 328.432, 19.5], ["M9", 328.432, 25.5], ["M9", 328.432, 31.5],
  ["M9", 328.432, 70.5], ["M9", 328.432, 76.5], ["M9", 328.432, 82.5],
  ["M9", 328.432, 121.5], ["M9", 328.432, 127.5], ["M9", 328.432, 133.5],
  ["M9", 371.632, 19.5], ["M9", 371.632, 25.5], ["M9", 371.632, 31.5],
  ["M9", 371.632, 70.5], ["M9", 371.632, 76.5], ["M9", 371.632, 82.5],
  ["M9", 371.632, 121.5], ["M9", 371.632, 127.5], ["M9", 371.632, 133.5],
]
