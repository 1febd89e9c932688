[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.forward", "u_cfg_port.answer_level", "u_cfg_port.core_in_reset"]
reason = "request, answer and core-reset levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_we", "u_cfg_port.held_addr", "u_cfg_port.held_wdata", "u_cfg_port.answer_err", "u_cfg_port.answer_rdata"]
reason = "request payload and answer, held stable and loaded only after the synchronized request or answer level"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed, so the reset pins reach the tree roots and port stages directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
to = ["u_core_reset_sync.*", "u_cfg_reset_sync.*"]
modes = ["func"]
reason = "the reset pins are asserted at any time and released through the two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
to = ["u_core_reset_tree.rst_root", "u_cfg_reset_tree.rst_root", "u_front.u_capture.beat_valid", "u_result_link.res_valid", "u_result_link.res_last", "u_cfg_port.*"]
modes = ["func"]
reason = "port stages and reset-tree roots take the synchronizer output, which is asserted asynchronously so that a port stage is in reset from the first edge after the pin falls, and released synchronously"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, their output gates and the test enables of inferred clock gates are added by the layout flow"

[[allow]]
what = "unread_input"
names = ["cap_tdata[12]", "cap_tdata[13]", "cap_tdata[14]", "cap_tdata[15]", "cap_tdata[28]", "cap_tdata[29]", "cap_tdata[30]", "cap_tdata[31]"]
reason = "bits 15:12 and 31:28 of a capture beat carry no part of the 12-bit I and Q samples, and are ignored"
