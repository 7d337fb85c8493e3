include = "signoff/krakow_thp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/krakow_thp.v"
def = "build/flow/final/krakow_thp.def"
gds = "build/flow/final/krakow_thp.gds"

[[mode]]
name = "func"
sdc = ["constraints/krakow_thp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/krakow_thp_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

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

# The SRAMs count macro_mw from the locked limits.
[power]
mode = "func"
