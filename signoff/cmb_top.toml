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
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers' flops take their scan inputs, and the tester holds both resets inactive"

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
