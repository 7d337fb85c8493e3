-f rtl/files.f
tb/fakeram_256x64.sv
tb/cells/icg_cell.sv
model/thp_model_pkg.sv
tb/thp_bench_pkg.sv
tb/krakow_thp_tb.sv
