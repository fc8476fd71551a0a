import argparse
import datetime
import mmap
import os
import re
import struct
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
parser.add_argument("--date", type=int, required=True,
                    help="seconds since 1970 (UTC), written as the date of the library and of every structure")
arguments = parser.parse_args()
date = datetime.datetime.fromtimestamp(arguments.date, datetime.timezone.utc)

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

# the writer stamps the library and each structure with the time of writing, so a rebuild of the same layout would
# differ. Both dates of every BGNLIB and BGNSTR record are set to the given one instead.
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
fields = struct.pack(">6h", date.year, date.month, date.day, date.hour, date.minute, date.second) * 2
libraries = 0
structures = 0
with open(arguments.gds, "r+b") as stream, mmap.mmap(stream.fileno(), 0) as data:
    position = 0
    kind = None
    while position + 4 <= len(data) and kind != ENDLIB:
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"{arguments.gds}: bad record length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + len(fields):
                sys.exit(f"{arguments.gds}: date record of {length} bytes at byte {position}")
            data[position + 4:position + length] = fields
            libraries += kind == BGNLIB
            structures += kind == BGNSTR
        position += length
written = sum(not (cell.is_ghost_cell() and cell.is_empty()) for cell in layout.each_cell())
if kind != ENDLIB or libraries != 1 or structures != written:
    sys.exit(f"{arguments.gds}: {libraries} libraries and {structures} structures dated, for {written} cells written, "
             f"{'with' if kind == ENDLIB else 'without'} the end of the library")
print(f"dated the library and {structures} structures {date.strftime('%Y-%m-%d %H:%M:%S')} UTC")
print(f"wrote {arguments.gds}")
