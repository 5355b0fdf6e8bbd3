[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# resets
# The register port sees each reset through its synchronizers two to three reg_clk edges after the pin falls, so
# each pin itself also stops the start of a core register transfer.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
to = ["u_reg_port.request_toggle"]
reason = "each reset pin reaches only the register port's request toggle, and the request fields are taken without it, so an access that starts at an edge that meets its fall is either sent before the fall or held until the port sees the release, outcomes of the specification's sections Core reset and Register port reset; the extra testbench of the register port checks starts on both sides of each fall"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own domain only through a two-flop synchronizer (u_core_reset_sync, u_port_reset_sync)"

# Scan shift times scan_en rather than holding it, so the reset pins' paths into their synchronizers are there too.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
to = ["u_reg_port.request_toggle"]
modes = ["shift"]
reason = "in scan shift each reset pin still reaches only the register port's request toggle beyond its synchronizer, as in the functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift each reset pin still enters its own domain only through its two-flop synchronizer (u_core_reset_sync, u_port_reset_sync), reached through the first stage's functional input once scan_en is low"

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

# Supply bumps in an array of 43.2 um in both directions, VDD and VSS in alternate columns of the M9 straps, each
# fed at three points along its strap under a 16 um pad. Rows at 51 um left the south strip 16 um from the nearest
# bump and 2.8 % down at VDD once the partitions' own power was counted.
[power]
sources.VDD = [
  ["M9", 7.032, 5.0], ["M9", 7.032, 11.0], ["M9", 7.032, 17.0],
  ["M9", 7.032, 48.2], ["M9", 7.032, 54.2], ["M9", 7.032, 60.2],
  ["M9", 7.032, 91.4], ["M9", 7.032, 97.4], ["M9", 7.032, 103.4],
  ["M9", 7.032, 134.6], ["M9", 7.032, 140.6], ["M9", 7.032, 146.6],
  ["M9", 50.232, 5.0], ["M9", 50.232, 11.0], ["M9", 50.232, 17.0],
  ["M9", 50.232, 48.2], ["M9", 50.232, 54.2], ["M9", 50.232, 60.2],
  ["M9", 50.232, 91.4], ["M9", 50.232, 97.4], ["M9", 50.232, 103.4],
  ["M9", 50.232, 134.6], ["M9", 50.232, 140.6], ["M9", 50.232, 146.6],
  ["M9", 93.432, 5.0], ["M9", 93.432, 11.0], ["M9", 93.432, 17.0],
  ["M9", 93.432, 48.2], ["M9", 93.432, 54.2], ["M9", 93.432, 60.2],
  ["M9", 93.432, 91.4], ["M9", 93.432, 97.4], ["M9", 93.432, 103.4],
  ["M9", 93.432, 134.6], ["M9", 93.432, 140.6], ["M9", 93.432, 146.6],
  ["M9", 136.632, 5.0], ["M9", 136.632, 11.0], ["M9", 136.632, 17.0],
  ["M9", 136.632, 48.2], ["M9", 136.632, 54.2], ["M9", 136.632, 60.2],
  ["M9", 136.632, 91.4], ["M9", 136.632, 97.4], ["M9", 136.632, 103.4],
  ["M9", 136.632, 134.6], ["M9", 136.632, 140.6], ["M9", 136.632, 146.6],
  ["M9", 179.832, 5.0], ["M9", 179.832, 11.0], ["M9", 179.832, 17.0],
  ["M9", 179.832, 48.2], ["M9", 179.832, 54.2], ["M9", 179.832, 60.2],
  ["M9", 179.832, 91.4], ["M9", 179.832, 97.4], ["M9", 179.832, 103.4],
  ["M9", 179.832, 134.6], ["M9", 179.832, 140.6], ["M9", 179.832, 146.6],
  ["M9", 223.032, 5.0], ["M9", 223.032, 11.0], ["M9", 223.032, 17.0],
  ["M9", 223.032, 48.2], ["M9", 223.032, 54.2], ["M9", 223.032, 60.2],
  ["M9", 223.032, 91.4], ["M9", 223.032, 97.4], ["M9", 223.032, 103.4],
  ["M9", 223.032, 134.6], ["M9", 223.032, 140.6], ["M9", 223.032, 146.6],
  ["M9", 266.232, 5.0], ["M9", 266.232, 11.0], ["M9", 266.232, 17.0],
  ["M9", 266.232, 48.2], ["M9", 266.232, 54.2], ["M9", 266.232, 60.2],
  ["M9", 266.232, 91.4], ["M9", 266.232, 97.4], ["M9", 266.232, 103.4],
  ["M9", 266.232, 134.6], ["M9", 266.232, 140.6], ["M9", 266.232, 146.6],
  ["M9", 309.432, 5.0], ["M9", 309.432, 11.0], ["M9", 309.432, 17.0],
  ["M9", 309.432, 48.2], ["M9", 309.432, 54.2], ["M9", 309.432, 60.2],
  ["M9", 309.432, 91.4], ["M9", 309.432, 97.4], ["M9", 309.432, 103.4],
  ["M9", 309.432, 134.6], ["M9", 309.432, 140.6], ["M9", 309.432, 146.6],
  ["M9", 352.632, 5.0], ["M9", 352.632, 11.0], ["M9", 352.632, 17.0],
  ["M9", 352.632, 48.2], ["M9", 352.632, 54.2], ["M9", 352.632, 60.2],
  ["M9", 352.632, 91.4], ["M9", 352.632, 97.4], ["M9", 352.632, 103.4],
  ["M9", 352.632, 134.6], ["M9", 352.632, 140.6], ["M9", 352.632, 146.6],
]
sources.VSS = [
  ["M9", 26.032, 5.0], ["M9", 26.032, 11.0], ["M9", 26.032, 17.0],
  ["M9", 26.032, 48.2], ["M9", 26.032, 54.2], ["M9", 26.032, 60.2],
  ["M9", 26.032, 91.4], ["M9", 26.032, 97.4], ["M9", 26.032, 103.4],
  ["M9", 26.032, 134.6], ["M9", 26.032, 140.6], ["M9", 26.032, 146.6],
  ["M9", 69.232, 5.0], ["M9", 69.232, 11.0], ["M9", 69.232, 17.0],
  ["M9", 69.232, 48.2], ["M9", 69.232, 54.2], ["M9", 69.232, 60.2],
  ["M9", 69.232, 91.4], ["M9", 69.232, 97.4], ["M9", 69.232, 103.4],
  ["M9", 69.232, 134.6], ["M9", 69.232, 140.6], ["M9", 69.232, 146.6],
  ["M9", 112.432, 5.0], ["M9", 112.432, 11.0], ["M9", 112.432, 17.0],
  ["M9", 112.432, 48.2], ["M9", 112.432, 54.2], ["M9", 112.432, 60.2],
  ["M9", 112.432, 91.4], ["M9", 112.432, 97.4], ["M9", 112.432, 103.4],
  ["M9", 112.432, 134.6], ["M9", 112.432, 140.6], ["M9", 112.432, 146.6],
  ["M9", 155.632, 5.0], ["M9", 155.632, 11.0], ["M9", 155.632, 17.0],
  ["M9", 155.632, 48.2], ["M9", 155.632, 54.2], ["M9", 155.632, 60.2],
  ["M9", 155.632, 91.4], ["M9", 155.632, 97.4], ["M9", 155.632, 103.4],
  ["M9", 155.632, 134.6], ["M9", 155.632, 140.6], ["M9", 155.632, 146.6],
  ["M9", 198.832, 5.0], ["M9", 198.832, 11.0], ["M9", 198.832, 17.0],
  ["M9", 198.832, 48.2], ["M9", 198.832, 54.2], ["M9", 198.832, 60.2],
  ["M9", 198.832, 91.4], ["M9", 198.832, 97.4], ["M9", 198.832, 103.4],
  ["M9", 198.832, 134.6], ["M9", 198.832, 140.6], ["M9", 198.832, 146.6],
  ["M9", 242.032, 5.0], ["M9", 242.032, 11.0], ["M9", 242.032, 17.0],
  ["M9", 242.032, 48.2], ["M9", 242.032, 54.2], ["M9", 242.032, 60.2],
  ["M9", 242.032, 91.4], ["M9", 242.032, 97.4], ["M9", 242.032, 103.4],
  ["M9", 242.032, 134.6], ["M9", 242.032, 140.6], ["M9", 242.032, 146.6],
  ["M9", 285.232, 5.0], ["M9", 285.232, 11.0], ["M9", 285.232, 17.0],
  ["M9", 285.232, 48.2], ["M9", 285.232, 54.2], ["M9", 285.232, 60.2],
  ["M9", 285.232, 91.4], ["M9", 285.232, 97.4], ["M9", 285.232, 103.4],
  ["M9", 285.232, 134.6], ["M9", 285.232, 140.6], ["M9", 285.232, 146.6],
  ["M9", 328.432, 5.0], ["M9", 328.432, 11.0], ["M9", 328.432, 17.0],
  ["M9", 328.432, 48.2], ["M9", 328.432, 54.2], ["M9", 328.432, 60.2],
  ["M9", 328.432, 91.4], ["M9", 328.432, 97.4], ["M9", 328.432, 103.4],
  ["M9", 328.432, 134.6], ["M9", 328.432, 140.6], ["M9", 328.432, 146.6],
  ["M9", 371.632, 5.0], ["M9", 371.632, 11.0], ["M9", 371.632, 17.0],
  ["M9", 371.632, 48.2], ["M9", 371.632, 54.2], ["M9", 371.632, 60.2],
  ["M9", 371.632, 91.4], ["M9", 371.632, 97.4], ["M9", 371.632, 103.4],
  ["M9", 371.632, 134.6], ["M9", 371.632, 140.6], ["M9", 371.632, 146.6],
]
