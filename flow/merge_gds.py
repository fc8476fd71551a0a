import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
THRESHOLDS = ["L", "R", "SL"]
MACROS = ["fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x256", "fakeram7_64x256"]

# the kit ships no layout for its fake memories: they stay empty cells, black boxes to the checks
EMPTY = re.compile(r"fakeram.*")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
arguments = parser.parse_args()

# the DEF through the technology's own reader settings, with every LEF given by its full path, since the .lyt
# names them relative to a folder that is not this one
technology = db.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in THRESHOLDS]
    + [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
)
lefdef.read_lef_with_def = False
macros = set()
for lef in lefdef.lef_files:
    with open(lef) as file:
        macros.update(re.findall(r"^MACRO\s+(\S+)", file.read(), re.MULTILINE))
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
print(f"read {arguments.def_file}: top {top.name}, {len(list(top.each_inst()))} instances")

# cell layouts of every threshold, each in place of the LEF view that the DEF reader made
library = db.Layout()
for vt in THRESHOLDS:
    library.read(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
if abs(library.dbu - layout.dbu) > 1e-9:
    sys.exit(f"database units differ: cells {library.dbu}, design {layout.dbu}")

replaced = 0
empty = []
missing = []
for cell_index in list(top.each_child_cell()):
    cell = layout.cell(cell_index)
    if cell.name not in macros:
        continue
    source = library.cell(cell.name)
    if source is None:
        (empty if EMPTY.fullmatch(cell.name) else missing).append(cell.name)
        cell.clear()
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

layout.write(arguments.gds)
print(f"cells from the libraries: {replaced}; empty, as allowed: {' '.join(sorted(empty))}")
print(f"wrote {arguments.gds}")
