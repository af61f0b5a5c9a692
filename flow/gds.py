import os
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

build = os.environ["FLOW_BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "rinca_ufd"

# technology with the lefs that the layout was made with
# klayout looks for lefs from the def's folder, so the paths are absolute
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
masters = ["fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64", "fakeram_256x128"]
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")
] + [os.path.join(lef_dir, f"{master}.lef") for master in masters]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in the def")

# cell views replace the lef abstracts; the srams have no layout and stay empty
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(layout.cell(design))

empty = []
for cell in stream.each_cell():
    if cell.cell_index() == stream_top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    sys.exit("cells without layout: " + " ".join(sorted(unexpected)[:20]))
print("black boxes without layout: " + " ".join(sorted(empty)))

stream.write(os.path.join(build, "final.gds"))
print("wrote " + os.path.join(build, "final.gds"))
