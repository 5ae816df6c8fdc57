"""Stream the final DEF to GDS: klayout -zz -rd def_file=DEF -rd out_file=GDS -r flow/gds.py"""
import os
import re
import sys

import pya

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
lefs += [f"{platform}/lef/fakeram7_256x32.lef"]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in ("L", "R", "SL")]

# Layer map and LEF/DEF options from the platform's technology, with absolute LEF paths
# because the technology file's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell("mealhada_spmv")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Every cell must have a layout, except the SRAM, which the kit ships without one
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell("mealhada_spmv").copy_tree(top)
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and not re.match(r"fakeram", cell.name)]
if empty:
    print(f"GDS-ERROR: cells without layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)
output.write(out_file)
print(f"wrote {out_file}")
