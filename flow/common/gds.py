"""GDS of a routed level: the DEF with its cells' layouts from the kit's GDS."""

import fnmatch
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, out_file = sys.argv[1], sys.argv[2]
vts = os.environ.get("FLOW_VTS", "L R").split()
extra_lefs = os.environ.get("FLOW_MACRO_LEFS", "").split()
extra_gds = os.environ.get("FLOW_MACRO_GDS", "").split()
empty_masters = os.environ.get("FLOW_GDS_EMPTY", "").split()

# layer map and reader settings of the platform's technology
# The technology's LEF paths are relative and would be read from the DEF's
# folder, so we give every LEF by its full path.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts
] + extra_lefs
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells from the kit's GDS, in place of their LEF shapes
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
replaced = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# hardened blocks from their own GDS
# A block's file is read into the layout itself, so that its cells keep their
# names and take the place of those of the same name (its abstract, and the
# kit's cells, which it holds the same). Copying its tree would rename them.
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in extra_gds:
    library = db.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    if top.name in names:
        sys.exit(f"gds: {path} holds a cell named like the top, {top.name}")
    layout.read(path, overwrite)
    replaced |= names

# every master must have found its layout
# (the reader makes a cell of each via, named VIA_...)
masters = {inst.cell.name for inst in top.each_inst() if not inst.cell.name.startswith("VIA_")}
# The kit's SRAMs have no layout and stay empty cells, which sign-off takes as
# black boxes, so their LEF shapes are dropped too.
empty = sorted(name for name in masters if name not in replaced
               and any(fnmatch.fnmatchcase(name, pattern) for pattern in empty_masters))
for name in empty:
    layout.cell(name).clear()
    print(f"gds: {name} left empty")
without = sorted(name for name in masters if name not in replaced and name not in empty)
if without:
    sys.exit(f"gds: no layout for {len(without)} masters: {' '.join(without[:10])}")

layout.cleanup()
layout.write(out_file)
print(f"gds: {out_file}, top cell {top.name}, {len(masters)} masters from {len(cell_gds)} files")
