# Stream the routed DEF to GDS with the kit's cell, pad, bond pad and SRAM layouts
#
#   klayout -zz -r flow/gds.py -rd def_file=F -rd out_file=F -rd top=NAME
#     -rd lef_files=A,B,... -rd gds_files=A,B,... -rd lyt=F -rd map_file=F
import sys
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell views from LEF are emptied and replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_") and not cell.name.startswith("sg13g2_fill"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
result.write(out_file, options)
print(f"wrote {out_file}: {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
