# ECO lock_result of the 1.4 GHz grade: release 1.5's change on the frozen design of release 1.4.
# The design and bench are the patched copy (make eco-source), the layout is the frozen layout with the
# metal-only change in eco/lock_result_1g4.txt, and the limits are the grade's locked ones.
include = "signoff/krakow_thp_1g4.limits.toml"
# Generated from design.json by scripts/grade_design.py, with core_clk at 714 ps and the sources of the patched copy.
design = "designs/krakow_thp_1g4_lock_result.json"

[files]
synth = "build/grade_1g4/synth_lock_result/krakow_thp.v"
def = "build/grade_1g4/flow/eco_metal/lock_result_1g4/krakow_thp.def"
gds = "build/grade_1g4/flow/eco_metal/lock_result_1g4/krakow_thp.gds"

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

# METAL-ONLY CHANGE
# The released layout is the frozen layout of release 1.4 with the change in eco/lock_result_1g4.txt, which rewires spares and existing
# nets. Every cell of release 1.4's layout, fill included, keeps its master, place and orientation.
[frozen]
start = "build/grade_1g4/flow/final/krakow_thp.def"
keep = ["base_layers", "pins", "outline"]
# The change routes on M1 to M4, and the masks above the ones that it changed stay as they were.
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change reroutes the nets that it touches and no other.
[[goal]]
figure = "nets_rerouted"
max = 18
