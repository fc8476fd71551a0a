#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="prepares a netlist simulation of the slice: cell models, probes and a file list")
parser.add_argument("--design", required=True, help="netlist, or rtl for the sources in design.json")
parser.add_argument("--bench", required=True, choices=["wrapper", "mbist", "four_state"])
parser.add_argument("--out", required=True)
parser.add_argument("--chains", default="", help="chain description (JSON); lengths are measured without it")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as new:
        new.write(text)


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
write_if_changed(os.path.join(out, "cells.v"), "\n".join(cells) + "\n")

# probes: wrapper instruction and flags (reset to 0), clock mux selects and clock gate enables
flags = ["instruction", "instruction_shift", "clock_select", "test_mode", "memory_test"]
pins = [("u_clk_mux.u_mux", "B2", 0), ("u_clk_mux.u_mux", "A2", 1), ("u_pclk_mux.u_mux", "B2", 0),
        ("u_pclk_mux.u_mux", "A2", 1), ("u_clk_gate.u_icg", "ENA", 1), ("u_pclk_gate.u_icg", "ENA", 1)]
probes = []
if args.design == "rtl":
    with open(os.path.join(root, "design.json")) as source:
        design = json.load(source)
    files = [os.path.join(root, path) for path in design["files"]]
    includes = [os.path.join(root, path) for path in design.get("inc") or []]
    for flag in flags:
        bits = 3 if flag.startswith("instruction") else 1
        for position in range(bits):
            name = f"u_wrapper_ctrl.{flag}" + (f"[{position}]" if bits > 1 else "")
            probes.append((name, f"dut.{name}", 0))
    for cell, pin, value in pins:
        probes.append((f"{cell}/{pin}", f"dut.{cell}.{pin}", value))
    trees = {"clk_tree": "dut.u_clk_gate.u_icg.GCLK", "pclk_tree": "dut.u_pclk_gate.u_icg.GCLK"}
else:
    netlist = os.path.abspath(args.design)
    files = [netlist]
    includes = []
    with open(netlist) as source:
        text = source.read()
    found = {}
    pattern = r"^\s*(\w+)\s+\\(u_wrapper_ctrl\.\w+(?:\[\d+\])?\S*|u_p?clk_(?:mux|gate)\.u_\w+)\s+\(([^;]*)\);"
    for master, instance, connections in re.findall(pattern, text, re.M):
        found[instance] = (master, re.findall(r"\.(\w+)\s*\(", connections))
    for flag in flags:
        matches = sorted(instance for instance in found
                         if re.fullmatch(rf"u_wrapper_ctrl\.{flag}(\[\d+\])?(\$\S*)?", instance))
        expected = 3 if flag.startswith("instruction") else 1
        if len(matches) != expected:
            sys.exit(f"{netlist}: {len(matches)} registers named u_wrapper_ctrl.{flag}, expected {expected}")
        for instance in matches:
            master, ports = found[instance]
            output = "QN" if "QN" in ports else "Q"
            if output not in ports:
                sys.exit(f"{netlist}: {instance} ({master}) has neither Q nor QN")
            probes.append((re.sub(r"\$.*", "", instance), f"dut.\\{instance} .{output}", 1 if output == "QN" else 0))
    for cell, pin, value in pins:
        if cell not in found or pin not in found[cell][1]:
            sys.exit(f"{netlist}: no pin {pin} on {cell}")
        probes.append((f"{cell}/{pin}", f"dut.\\{cell} .{pin}", value))
    trees = {}
    for name, cell in (("clk_tree", "u_clk_gate.u_icg"), ("pclk_tree", "u_pclk_gate.u_icg")):
        if cell not in found or "GCLK" not in found[cell][1]:
            sys.exit(f"{netlist}: no pin GCLK on {cell}")
        trees[name] = f"dut.\\{cell} .GCLK"

lines = [f"  localparam int PROBES = {len(probes)};",
         "  localparam string PROBE_NAMES [PROBES] = '{" + ", ".join(f'"{name}"' for name, _, _ in probes) + "};",
         "  localparam bit PROBE_VALUES [PROBES] = '{" + ", ".join(str(value) for _, _, value in probes) + "};",
         "  wire [PROBES-1:0] probe;"]
lines += [f"  assign probe[{index}] = {path} ;" for index, (_, path, _) in enumerate(probes)]
lines += [f"  wire {name} = {path} ;" for name, path in trees.items()]
write_if_changed(os.path.join(out, "probes.svh"), "\n".join(lines) + "\n")

# expected serial lengths from the chain description
plusargs = []
if args.chains and args.bench == "wrapper":
    with open(args.chains) as source:
        instructions = {entry["instruction"]: entry for entry in json.load(source)["instructions"]}
    for name, key in (("WS_EXTEST", "extest"), ("WS_INTEST_SCAN", "intest")):
        plusargs += [f"+{key}_length={instructions[name]['serial_length']}",
                     f"+{key}_inverted={int(instructions[name]['serial_inverted'])}"]

bench = os.path.join(root, "tests", "netlist", f"{args.bench}_tb.sv")
macros = sorted(glob.glob(os.path.join(root, "tb", "macros", "*.sv")))
listing = [f"+incdir+{out}", f"+incdir+{os.path.join(root, 'tests', 'netlist')}"]
listing += [f"+incdir+{path}" for path in includes]
listing += [os.path.join(out, "cells.v"), *files, *macros, bench, *plusargs]
write_if_changed(os.path.join(out, "sources.f"), "\n".join(listing) + "\n")
print(f"{args.bench}: {len(files)} design files, {len(probes)} probes, {len(plusargs) // 2} chain lengths, list in "
      f"{os.path.join(out, 'sources.f')}")
