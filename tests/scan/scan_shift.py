#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="shifts through every scan chain of a stitched netlist in Verilator")
parser.add_argument("--netlist", required=True)
parser.add_argument("--description", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--threads", default="4")
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
build = os.path.abspath(args.build)
os.makedirs(build, exist_ok=True)


# files are rewritten only when they change, so that Verilator skips a build whose inputs are the same
def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as new:
        new.write(text)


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
write_if_changed(os.path.join(build, "expected.mem"), "".join(f"{value:08x}\n" for value in expected))

# cell models from the slow-corner Liberty; it leaves the clock gates out, so they are written here
with open(args.netlist) as source:
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", source.read(), re.MULTILINE))
libraries = []
for threshold in ("LVT", "RVT", "SLVT"):
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        libraries += glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))
cells = os.path.join(build, "cells.v")
subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(sorted(libraries))}; write_verilog -noattr {cells}.new"],
               check=True)
with open(cells + ".new") as source:
    text = source.read()
write_if_changed(cells, text)
modeled = set(re.findall(r"^module (\w+)", text, re.MULTILINE))
gates = ""
for master in sorted(masters - modeled):
    if master.startswith("ICG"):
        gates += f"""module {master} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        gates += f"module {master} ();\nendmodule\n"
    else:
        sys.exit(f"no model for {master}")
write_if_changed(os.path.join(build, "clock_gates.v"), gates)

# build and run
macros = sorted(glob.glob(os.path.join(root, "tb", "macros", "*.sv")))
obj = os.path.join(build, "obj")
subprocess.run(["verilator", "--binary", "--timing", "-j", args.threads, "--top-module", "scan_shift_tb", "-Mdir", obj,
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
                os.path.join(here, "scan_shift_tb.sv"), os.path.abspath(args.netlist), cells,
                os.path.join(build, "clock_gates.v"), *macros],
               check=True, stdout=subprocess.DEVNULL)
run = subprocess.run([os.path.join(obj, "Vscan_shift_tb"), f"+expected={os.path.join(build, 'expected.mem')}",
                      "+verilator+rand+reset+2", "+verilator+seed+1"], capture_output=True, text=True)
print(run.stdout, end="")
print(run.stderr, end="", file=sys.stderr)
sys.exit(0 if run.returncode == 0 and "scan shift PASS" in run.stdout else 1)
