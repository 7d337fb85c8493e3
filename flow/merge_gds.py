# klayout -zz -rd def_file=F -rd gds_file=F -r flow/merge_gds.py, with PLATFORM_DIR set
import os
import pya

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ.get("TOP", "krakow_thp")

# The technology's LEF paths count from the DEF's folder, so every LEF is
# named here in full, or the vias of the DEF are lost with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "fakeram_256x64.lef")
]
options.lefdef_config.read_lef_with_def = False
# The keep-out's placement blockage has no layer in the kit's map, so it stays out of the GDS.
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()

# CELL VIEWS
# The cells of the DEF are emptied and filled from the kit's GDS, except the
# vias that the DEF itself defines.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("L", "SL", "R"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

# The SRAM is a fake macro with no drawn view; any other empty cell is an error.
missing = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != "fakeram_256x64"]
for name in missing:
    print("merge_gds: no view of cell %s" % name)
merged.write(gds_file)
print("merge_gds: wrote %s" % gds_file)
if missing:
    raise SystemExit(1)
