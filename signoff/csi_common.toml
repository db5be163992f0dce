# Modes, ports, SRAMs, crossings and scan of csi_top, shared by the sign-off of every revision and speed grade

# Modes are set by each configuration, the functional mode first: the power check takes the
# workload's period from it. The shift mode is the same at both speed grades.

# Port drivers and loads, and the budgets of the modes that the specification leaves open
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# SRAMs of the kit, with our behavioural models (the 64x256 ships none)
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Register bridge crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_level*"]
reason = "request level of the register port, synchronized into clk_core by u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_we*", "u_cfg_bridge.held_addr*", "u_cfg_bridge.held_wdata*"]
reason = "held fields, loaded only with a new request and read in clk_core after the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level*"]
reason = "acknowledge level of the core, synchronized into clk_cfg by u_cfg_bridge.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data*"]
reason = "read data, held while the acknowledge is up and captured in clk_cfg as the synchronized acknowledge is delivered"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through its own reset synchronizers, rst_core_n also in clk_cfg"
# Shift mode holds both resets inactive by case analysis, so it has no reset crossing to list

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
