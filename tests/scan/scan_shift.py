#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="prepares the shift simulation through every scan chain of a stitched netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--description", required=True)
parser.add_argument("--build", required=True)
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
build = os.path.abspath(args.build)
netlist = os.path.abspath(args.netlist)
os.makedirs(build, exist_ok=True)

# expected lengths and inversions, in the order the testbench reads them
with open(args.description) as source:
    description = json.load(source)
chains = description["chains"]
instructions = {entry["instruction"]: entry for entry in description["instructions"]}
expected = [chain["boundary"]["length"] for chain in chains]
expected += [chain["boundary"]["inversions"] % 2 for chain in chains]
expected += [chain["length"] for chain in chains]
expected += [int(chain["inverted"]) for chain in chains]
for name in ("WS_EXTEST", "WS_INTEST_SCAN"):
    expected += [instructions[name]["serial_length"], int(instructions[name]["serial_inverted"])]
with open(os.path.join(build, "expected.mem"), "w") as target:
    target.write("".join(f"{value:08x}\n" for value in expected))

# chain cells in scan order, each with the position and inversion of the bit it shows after a shift; a lockup
# latch shows the register before it
with open(netlist) as source:
    instances = set(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+\\?(\S+)\s", source.read(), re.MULTILINE))
order = []
for chain in chains:
    position = -1
    for cell in chain["boundary"]["cells"] + chain["core"]["cells"]:
        if cell["name"] not in instances:
            sys.exit(f"chain {chain['chain']}: no cell {cell['name']} in {netlist}")
        if cell["kind"] == "register":
            position += 1
            inverted = int(cell["inverted"])
        elif position < 0:
            sys.exit(f"chain {chain['chain']} starts with lockup {cell['name']}")
        order.append((chain["chain"], position, inverted, cell["name"], "QN" if cell["kind"] == "register" else "Q"))
with open(os.path.join(build, "order.txt"), "w") as target:
    target.write("".join(f"{chain} {position} {inverted} {name}\n" for chain, position, inverted, name, _ in order))
lines = [f"localparam int CELLS = {len(order)};", "wire [CELLS-1:0] stored;"]
lines += [f"assign stored[{index}] = dut.\\{name} .{pin};" for index, (*_, name, pin) in enumerate(order)]
with open(os.path.join(build, "order.svh"), "w") as target:
    target.write("\n".join(lines) + "\n")

# the kit's behavioral models exist for RVT only; the LVT and SLVT cells get copies under their own names, and
# primitives that several files define are kept once
models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
primitives = {}
modules = []
for path in sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(models, "empty.v")]:
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    modules += [match.group(0) for match in re.finditer(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)]
if not modules:
    sys.exit(f"no cell models in {models}")
cells = ["`timescale 1ns / 10ps", *primitives.values(), "`celldefine"]
for threshold in ("R", "L", "SL"):
    cells += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", module, count=1) for module in modules]
cells.append("`endcelldefine")
with open(os.path.join(build, "cells.v"), "w") as target:
    target.write("\n".join(cells) + "\n")

# file list for the simulator
macros = sorted(glob.glob(os.path.join(root, "tb", "macros", "*.sv")))
listing = [f"+incdir+{build}", os.path.join(build, "cells.v"), netlist, *macros, os.path.join(here, "scan_shift_tb.sv"),
           f"+expected={os.path.join(build, 'expected.mem')}", f"+order={os.path.join(build, 'order.txt')}"]
with open(os.path.join(build, "sources.f"), "w") as target:
    target.write("\n".join(listing) + "\n")
print(f"scan shift: {len(chains)} chains, {len(order)} cells, list in {os.path.join(build, 'sources.f')}")
