#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser(
    description="runs the unknown-input capture simulation on a netlist, which must pass, and on a copy in which one "
                "clock gate's enable comes straight from a functional input pin, which must fail on the registers "
                "of that gate")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--gate", default="",
                    help="clock gate to rewire; by default the first by name whose SE is not tied low, so that the "
                         "shift still works")
parser.add_argument("--port", default="ing_valid", help="functional input pin that drives the gate's ENA")
parser.add_argument("--make", default="make")
parser.add_argument("--threads", default="4")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
build = os.path.abspath(args.build)
netlist = os.path.abspath(args.netlist)
chains = os.path.abspath(args.chains)
os.makedirs(build, exist_ok=True)
problems = []


def run_check(design, folder):
    command = [args.make, "--no-print-directory", "-C", root, "netsim-unknown-input", f"SIM_NETLIST={design}",
               f"SIM_CHAINS={chains}", f"SIM_BUILD={folder}", f"THREADS={args.threads}"]
    start = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(folder + ".log", "w") as log:
        log.write(result.stdout)
    return result.returncode, result.stdout, time.monotonic() - start


# unmodified netlist
unmodified = os.path.join(build, "unmodified")
status, output, seconds = run_check(netlist, unmodified)
for line in output.splitlines():
    if re.search(r"chain cells unloaded X|simulation (PASS|FAIL)", line):
        print(f"unmodified: {line}")
if status != 0 or not re.search(r"^unknown-input capture simulation PASS$", output, re.M):
    sys.exit(f"unmodified netlist: the check fails (exit {status}, {seconds:.0f} s), log in {unmodified}.log")
print(f"unmodified: the check passes in {seconds:.0f} s")

# the copy, with the gate's ENA on the pin ahead of its input buffer and boundary cell
with open(netlist) as source:
    text = source.read()
inputs = set()
for high, low, name in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
    inputs |= {name} if not high else {f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)}
if args.port not in inputs:
    sys.exit(f"{netlist}: no input pin {args.port}")
gates = {}
for match in re.finditer(r"^\s*ICG\w+\s+\\?(\S+)\s*\((.*?)\);", text, re.S | re.M):
    scan_enable = re.search(r"\.SE\(\s*(\S+?)\s*\)", match.group(2))
    gates[match.group(1)] = (match, scan_enable.group(1) if scan_enable else None)
tied = set(re.findall(r"^\s*TIELO\w*\s+\S+\s*\(\s*\.L\(\s*(\S+?)\s*\)\s*\)", text, re.M)) | {"1'b0"}
gate = args.gate or next((name for name in sorted(gates) if gates[name][1] not in tied), "")
if gate not in gates:
    sys.exit(f"{netlist}: no clock gate {gate or 'whose SE is not tied low'}")
match = gates[gate][0]
body, count = re.subn(r"\.ENA\(\s*[^)]*?\s*\)", f".ENA({args.port})", match.group(0))
if count != 1:
    sys.exit(f"{netlist}: {gate} has {count} ENA connections")
rewired = os.path.join(build, "rewired.v")
with open(rewired, "w") as target:
    target.write(text[:match.start()] + body + text[match.end():])
print(f"rewired: ENA of {gate} now on input pin {args.port}")

# the copy must fail
folder = os.path.join(build, "rewired")
status, output, seconds = run_check(rewired, folder)
for line in output.splitlines():
    if re.search(rf"clock gate {re.escape(gate)}\b|loads from the netlist reach|chain cells unloaded X|"
                 r"cells with X have|simulation (PASS|FAIL)|ERROR", line):
        print(f"rewired: {line}")
if status == 0:
    problems.append("the check passes")

# for the gate, and for nothing else: the preparation finds the pin at the gate's enable, the loads that it derives
# aim only at registers with the pin in their fan-in, and every error of the bench is a cell with that pin in its
# fan-in unloading X
if not re.search(rf"reach(es)? the enable of clock gate {re.escape(gate)},", output):
    problems.append(f"the preparation does not find {args.port} at the enable of {gate}")
try:
    with open(os.path.join(folder, "unknown_input", "cells.txt")) as source:
        rows = [line.split() for line in source]
    with open(os.path.join(folder, "unknown_input", "loads.txt")) as source:
        loads = [line.split() for line in source if line.strip()]
except OSError as error:
    sys.exit(f"rewired netlist: {error}")
for instruction in ("WP_INTEST", "WS_INTEST_SCAN"):
    targets = [int(index) for load in loads if load[0] == instruction for index in load[3:]]
    if not targets:
        problems.append(f"{instruction}: no load aims at a register below {gate}")
    stray = [rows[index][5] for index in targets if rows[index][2] == "1" or args.port not in rows[index][6].split(",")]
    if stray:
        problems.append(f"{instruction}: loads aim at {len(stray)} cells without {args.port} in their fan-in, "
                        f"such as {stray[0]}")
errors = re.findall(r"ERROR (.*)", output)
outside = [line for line in errors if re.search(r"chain cells outside the input boundary cells unloaded X$", line)]
for instruction in ("WP_INTEST", "WS_INTEST_SCAN"):
    if not any(line.startswith(instruction + " ") for line in outside):
        problems.append(f"{instruction}: no cell outside the input boundary cells unloaded X")
for line in errors:
    if line not in outside:
        problems.append(f"another error: {line}")
for count, pins in re.findall(r"(\d+) cells with X have input pins (\S+) in their fan-in", output):
    if args.port not in pins.split(","):
        problems.append(f"{count} cells with X lack {args.port} in their fan-in ({pins})")
if re.search(r"watchdog", output):
    problems.append("the simulation ran into its watchdog")

if problems:
    for problem in problems:
        print(f"rewired: {problem}")
    sys.exit(f"unknown-input negative test FAIL: the rewired netlist does not fail as required, log in {folder}.log")
print(f"rewired: the check fails as required in {seconds:.0f} s")
print("unknown-input negative test PASS")
