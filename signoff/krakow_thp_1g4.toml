include = "signoff/krakow_thp_1g4.limits.toml"
# Generated from design.json by scripts/grade_design.py, with core_clk at 714 ps.
design = "designs/krakow_thp_1g4.json"

[files]
synth = "build/grade_1g4/synth/krakow_thp.v"
def = "build/grade_1g4/flow/final/krakow_thp.def"
gds = "build/grade_1g4/flow/final/krakow_thp.gds"

# MODES
# CORE_CLK_PERIOD gives the constraints the grade's core_clk period in ps.
[[mode]]
name = "func"
sdc = ["constraints/krakow_thp_func.sdc"]
vars = { CORE_CLK_PERIOD = "714" }

[[mode]]
name = "shift"
sdc = ["constraints/krakow_thp_shift.sdc"]
vars = { CORE_CLK_PERIOD = "714" }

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
# The spares enter the routed layout of release 1.3, which the spare stage writes out before it changes anything.
[frozen]
start = "build/grade_1g4/flow/base/krakow_thp.def"
keep = ["placement", "pins", "outline"]
