#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

parser = argparse.ArgumentParser(
    description="runs the testbench's workload and memory-test runs on the RTL with a checker bound into every clock "
                "gate, first on a copy in which one gate's test enable is inverted, which must fail, then on the "
                "RTL itself, which must pass")
parser.add_argument("--build", required=True, help="scratch folder")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--mutant-file", default="rtl/vgw_lookup.sv", help="RTL file of the gate to invert")
parser.add_argument("--mutant-gate", default="u_lookup.u_edge4_gate", help="that gate below the design's top")
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
build = os.path.abspath(args.build)
checker = os.path.join(here, "clock_gate_check.sv")
os.makedirs(build, exist_ok=True)
started = time.monotonic()

with open(os.path.join(root, "design.json")) as source:
    design = json.load(source)
with open(os.path.join(root, "signoff", "vgw_slice.toml"), "rb") as source:
    config = tomllib.load(source)
bench = design["bench"]
macros = [os.path.join(root, path) for macro in config.get("macro", []) for path in macro.get("model", [])]
period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")

# the bench's runs as sign-off gives them
runs = {}
for name in ("workload", "mbist"):
    found = [entry.split() for entry in bench["plusargs"] if entry.split()[0] == f"+test={name}"]
    if len(found) != 1:
        sys.exit(f"design.json: {len(found)} bench runs +test={name}")
    runs[name] = found[0]

# kit cells that the RTL instantiates, with the primitives that they use
models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
used = set()
for path in design["files"]:
    with open(os.path.join(root, path)) as source:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", source.read(), re.M))
modules = {}
primitives = {}
for name in sorted(os.listdir(models)) if os.path.isdir(models) else []:
    if re.fullmatch(r"asap7sc7p5t_\w+_RVT_\w+\.v", name):
        with open(os.path.join(models, name)) as source:
            text = source.read()
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
if not used <= set(modules):
    sys.exit(f"no kit model in {models} for {', '.join(sorted(used - set(modules)))}")
cell_text = [modules[cell] for cell in sorted(used)]
needed = [primitives[name] for name in sorted(primitives) if any(re.search(rf"\b{name}\b", text) for text in cell_text)]
cells = os.path.join(build, "cells.v")
with open(cells, "w") as target:
    target.write("\n\n".join(["`timescale 1ns/1ps", *needed, *cell_text]) + "\n")


# the bench with the checker bound in, on the RTL in rtl_folder
def build_bench(rtl_folder, folder):
    shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    os.makedirs(folder, exist_ok=True)
    sources = [cells, *macros, *[os.path.join(rtl_folder, os.path.relpath(path, "rtl")) for path in design["files"]],
               *[os.path.join(root, path) for path in bench["files"]], checker]
    includes = [f"-I{path}" for path in [os.path.join(root, "tb"), rtl_folder, root]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--Mdir", os.path.join(folder, "obj"), "--top-module", bench["top"], "-o", "bench", *includes,
               *sources]
    log = os.path.join(folder, "build.log")
    with open(log, "w") as output:
        output.write(shlex.join(command) + "\n")
        output.flush()
        result = subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        sys.exit(f"clock gate test FAIL: the bench does not build, see {log}")
    return binary


# one run, with the bench's verdict and each gate's counts by its path below the design's top
def run_bench(binary, name, folder):
    log = os.path.join(folder, f"{name}.log")
    command = [binary, "+verilator+seed+1", *runs[name], f"+period_ns={period}"]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=bench["seconds"])
    except subprocess.TimeoutExpired:
        sys.exit(f"clock gate test FAIL: the {name} run timed out after {bench['seconds']} s, see {log}")
    with open(log) as source:
        text = source.read()
    armed = re.findall(r"^CLOCK GATE ARMED (\S+)\.u_clock_gate_arm (\S+)$", text, re.M)
    if len(armed) != 1:
        sys.exit(f"clock gate test FAIL: the {name} run armed the checks {len(armed)} times, see {log}")
    top = armed[0][0]
    gates = {}
    for path, *counts in re.findall(r"^CLOCK GATE (\S+) clk (\d+) passed (\d+) enabled (\d+) shift (\d+) test (\d+) "
                                    r"errors (\d+)$", text, re.M):
        if not path.startswith(top + ".") or not path.endswith(".u_clock_gate_check"):
            sys.exit(f"clock gate test FAIL: checker outside the design: {path}")
        gate = path[len(top) + 1:-len(".u_clock_gate_check")]
        gates[gate] = dict(zip(("clk", "passed", "enabled", "shift", "test", "errors"), map(int, counts)))
    errors = {}
    for path, moment, message in re.findall(r"^CLOCK GATE ERROR (\S+) (\S+) (.*)$", text, re.M):
        errors.setdefault(path[len(top) + 1:-len(".u_clock_gate_check")], []).append(f"{moment} ns: {message}")
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    passed = result.returncode == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    if not gates:
        sys.exit(f"clock gate test FAIL: the {name} run reports no clock gate, see {log}")
    return {"bench": passed, "gates": gates, "errors": errors, "log": log}


# A gate in the design's top is a root, with test_enable tied low. Its clk is switched between clk or pclk and wrck
# at the same wrck edge that changes its enable, so its latched enable is a race in this simulation, and its errors
# are shown but not judged.
def problems(name, run):
    found = [] if run["bench"] else [f"the bench fails, see {run['log']}"]
    for gate, counts in sorted(run["gates"].items()):
        root_gate = "." not in gate
        if counts["clk"] == 0:
            found.append(f"{gate}: no clk edge")
        if counts["errors"] and not root_gate:
            found.append(f"{gate}: {counts['errors']} errors, first {run['errors'][gate][0]}")
        if root_gate and counts["test"]:
            found.append(f"{gate}: test_enable high at {counts['test']} shift edges of a root gate")
        if not root_gate and name == "mbist" and (counts["shift"] == 0 or counts["test"] != counts["shift"]):
            found.append(f"{gate}: test_enable high at {counts['test']} of {counts['shift']} shift edges")
    return found


def notes(name, run):
    return [f"{name}: root gate {gate}: {message}" for gate, messages in sorted(run["errors"].items())
            if "." not in gate for message in messages]


def table(name, run):
    gates = run["gates"]
    lines = [f"{name}: {'gate':<44} {'clk':>7} {'passed':>7} {'enabled':>7} {'shift':>6} {'errors':>6}"]
    for gate, counts in sorted(gates.items()):
        lines.append(f"{name}: {gate:<44} {counts['clk']:>7} {counts['passed']:>7} {counts['enabled']:>7} "
                     f"{counts['shift']:>6} {counts['errors']:>6}")
    below = {gate: counts for gate, counts in gates.items() if "." in gate}
    fewer = sum(counts["passed"] < counts["clk"] for counts in below.values())
    clk = sum(counts["clk"] for counts in below.values())
    passed = sum(counts["passed"] for counts in below.values())
    enabled = sum(counts["enabled"] for counts in below.values())
    errors = sum(counts["errors"] for counts in below.values())
    lines.append(f"{name}: {len(gates)} gates, {len(below)} below the roots, {fewer} of them pass fewer edges than "
                 f"their clk, {passed} of {clk} clk edges passed ({100.0 * passed / max(clk, 1):.1f}%) in "
                 f"{enabled} enabled cycles, {errors} errors")
    return lines


# the copy with the inverted test enable must fail at that gate
mutant_rtl = os.path.join(build, "mutant", "rtl")
shutil.rmtree(os.path.dirname(mutant_rtl), ignore_errors=True)
shutil.copytree(os.path.join(root, "rtl"), mutant_rtl)
instance = args.mutant_gate.rsplit(".", 1)[-1]
path = os.path.join(mutant_rtl, os.path.relpath(args.mutant_file, "rtl"))
with open(path) as source:
    text = source.read()
match = re.search(rf"^\s*vgw_clock_gate\s+{re.escape(instance)}\s*\((.*?)\);", text, re.S | re.M)
if not match:
    sys.exit(f"clock gate test FAIL: no clock gate {instance} in {args.mutant_file}")
body, count = re.subn(r"\.test_enable\(\s*([^()]*?)\s*\)", r".test_enable(!(\1))", match.group(0))
if count != 1:
    sys.exit(f"clock gate test FAIL: {instance} has {count} test_enable connections")
with open(path, "w") as target:
    target.write(text[:match.start()] + body + text[match.end():])
print(f"mutant: {args.mutant_gate} {re.search(r'[.]test_enable[(].*?[)]{2}', body).group(0)}")

binary = build_bench(mutant_rtl, os.path.join(build, "mutant"))
for name in runs:
    run = run_bench(binary, name, os.path.join(build, "mutant"))
    failing = sorted(gate for gate in run["errors"] if "." in gate)
    print(f"mutant {name}: bench {'PASS' if run['bench'] else 'FAIL'}, checker errors below the roots at "
          f"{', '.join(failing) or 'none'}")
    for message in run["errors"].get(args.mutant_gate, []):
        print(f"mutant {name}: {args.mutant_gate} {message}")
    if not run["gates"].get(args.mutant_gate, {}).get("errors"):
        sys.exit(f"clock gate test FAIL: the {name} run does not fail at {args.mutant_gate} with its test enable "
                 f"inverted, see {run['log']}")
print(f"mutant: fails as required ({time.monotonic() - started:.0f} s)")

# the RTL itself must pass
binary = build_bench(os.path.join(root, "rtl"), os.path.join(build, "rtl"))
found = []
gate_sets = []
for name in runs:
    run = run_bench(binary, name, os.path.join(build, "rtl"))
    gate_sets.append(run["gates"])
    lines = table(name, run)
    with open(os.path.join(build, "rtl", f"{name}.txt"), "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines + notes(name, run)))
    found += [f"{name}: {problem}" for problem in problems(name, run)]
if len(set(map(frozenset, gate_sets))) != 1:
    found.append("the runs report different clock gates")
for problem in found:
    print(problem)
if found:
    sys.exit(f"clock gate test FAIL: {len(found)} problems on the RTL ({time.monotonic() - started:.0f} s)")
print(f"clock gate test PASS ({time.monotonic() - started:.0f} s)")
