# The compact derivative: the block's function laid out again in an outline of its own at the 1.125 GHz
# grade's period, with the limits of krakow_thp and a smaller die area goal.
include = "signoff/krakow_thp_compact.limits.toml"
design = "design.json"

[files]
synth = "build/compact/synth/krakow_thp.v"
def = "build/compact/flow/final/krakow_thp.def"
gds = "build/compact/flow/final/krakow_thp.gds"

# MODES
# CORE_CLK_PERIOD gives the constraints the grade's core_clk period in ps.
[[mode]]
name = "func"
sdc = ["constraints/krakow_thp_func.sdc"]
vars = { CORE_CLK_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/krakow_thp_shift.sdc"]
vars = { CORE_CLK_PERIOD = "889" }

# PORT BUDGETS
# The functional ports keep their budgets in shift, and the scan ports keep their quarter period in func.
[[timing.port]]
name = "ffe_*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["mgmt_in_*", "mgmt_out_*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_inbound_fifo.write_gray_q", "u_inbound_fifo.read_gray_q", "u_outbound_fifo.write_gray_q", "u_outbound_fifo.read_gray_q"]
reason = "Gray pointers of the inbound and outbound FIFOs, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_request_sync.stage2_q", "u_mgmt_reset.u_request_sync.stage2_q"]
reason = "each domain's reset request, sent to the other domain as a notice"

[[crossing]]
scheme = "qualified"
from = ["u_inbound_fifo.storage_q", "u_outbound_fifo.storage_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

# POWER
# Each SRAM counts with the macro_mw of the locked limits.
[power]
mode = "func"

# SPARE CELLS
# The spares enter the derivative's routed layout, which the spare stage writes out before it changes anything.
[frozen]
start = "build/compact/flow/base/krakow_thp.def"
keep = ["placement", "pins", "outline"]
