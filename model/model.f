model/thp_model_pkg.sv
model/model_selftest.sv
