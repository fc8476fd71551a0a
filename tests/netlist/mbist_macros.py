#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser(
    description="runs the memory-test simulation on the RTL once for each macro with a stuck bit in that macro, "
                "which the result register must name with its address, after a copy whose u_nh1 collar never "
                "compares has failed the u_nh1 run")
parser.add_argument("--build", required=True, help="scratch folder")
parser.add_argument("--make", default="make")
parser.add_argument("--threads", default="4")
parser.add_argument("--seconds", type=int, default=600, help="time limit of one make call")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
build = os.path.abspath(args.build)
started = time.monotonic()

# macros in the order of their numbers in the result register, each with its stuck word, bit and value
FAULTS = [("u_vni0", 2047, 38, 1), ("u_vni1", 0, 0, 0), ("u_ep0", 200, 127, 1), ("u_ep1", 37, 64, 0),
          ("u_attr", 255, 5, 1), ("u_bmap", 128, 255, 0), ("u_nh0", 1, 63, 1), ("u_nh1", 90, 31, 0),
          ("u_tmpl", 63, 128, 1)]
MUTANT = "u_nh1"

# words and bits of each macro from its wrapper's name
with open(os.path.join(root, "rtl", "vgw_slice.sv")) as source:
    slice_text = source.read()
wrappers = {instance: (module, int(words), int(bits)) for module, words, bits, instance
            in re.findall(r"^\s*(vgw_sram_(\d+)x(\d+))\s+(u_\w+)\s*\(", slice_text, re.M)}
if set(wrappers) != {macro for macro, *_ in FAULTS}:
    sys.exit(f"memory test macro runs FAIL: the slice has the macros {', '.join(sorted(wrappers))}")
for macro, word, bit, value in FAULTS:
    if not (word < wrappers[macro][1] and bit < wrappers[macro][2]):
        sys.exit(f"memory test macro runs FAIL: word {word} bit {bit} outside {macro}")


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError:
        return ""


# one make call of the memory-test simulation on a checkout: the run without a fault, then the one with it
def run(label, checkout, number, folder):
    macro, word, bit, value = FAULTS[number]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    fault = f"+stuck_macro={macro} +stuck_addr={word} +stuck_bit={bit} +stuck_value={value}"
    command = [args.make, "--no-print-directory", "-C", checkout, "netsim-mbist", "SIM_NETLIST=rtl",
               f"SIM_BUILD={folder}", f"SIM_FAULT={fault}", f"THREADS={args.threads}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.seconds)
        status, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired as error:
        status, output = None, error.stdout if isinstance(error.stdout, str) else (error.stdout or b"").decode()
    with open(os.path.join(folder, "make.log"), "w") as log:
        log.write(output)
    clean = read(os.path.join(folder, "mbist", "mbist.log"))
    faulty = read(os.path.join(folder, "mbist", "mbist_fault.log"))
    found = []
    if status is None:
        found.append(f"make timed out after {args.seconds} s")
    if not re.search(r"^memory test simulation PASS$", clean, re.M):
        found.append("the run without a fault does not pass")
    injected = re.findall(r"^(\S+): bit (\d+) of word (\d+) stuck at (\d)$", faulty, re.M)
    if not (len(injected) == 1 and injected[0][0].endswith(f".{macro}.u_ram")
            and tuple(map(int, injected[0][1:])) == (bit, word, value)):
        found.append(f"the macro models report the stuck bits {injected}")
    reported = re.findall(r"^result register \S+: done (\d) fail (\d) macro (\d+) address (\d+)$", faulty, re.M)
    result = tuple(map(int, reported[0])) if len(reported) == 1 else None
    passed = status == 0 and bool(re.search(r"^memory test simulation PASS$", faulty, re.M))
    shown = "no result" if result is None else "done {} fail {} macro {} address {}".format(*result)
    print(f"{label}: {macro} word {word} bit {bit} stuck at {value}: {shown}, "
          f"{'PASS' if passed else 'FAIL'} ({time.monotonic() - start:.0f} s)")
    return passed, result, found, folder


# a copy of the checkout whose RTL holds the u_nh1 collar's read_pending low, so that this collar never compares
mutant = os.path.join(build, "mutant")
shutil.rmtree(mutant, ignore_errors=True)
os.makedirs(mutant)
for name in os.listdir(root):
    if name not in ("rtl", "build", ".git"):
        os.symlink(os.path.join(root, name), os.path.join(mutant, name))
shutil.copytree(os.path.join(root, "rtl"), os.path.join(mutant, "rtl"))
wrapper = wrappers[MUTANT][0]
edits = [
    ("vgw_mbist_collar.sv", r"(parameter int BIST_ADDR_WIDTH = \d+)", r"\1,\n  parameter bit READ_STUCK = 1'b0"),
    ("vgw_mbist_collar.sv", r"read_pending <= mem_ce & ~mem_we;",
     "read_pending <= mem_ce & (READ_STUCK ? 1'b0 : ~mem_we);"),
    ("vgw_mbist_collar.sv", r"^endmodule",
     "  initial if (READ_STUCK) $display(\"%m: read_pending stuck at 0\");\n\nendmodule"),
    (f"{wrapper}.sv", rf"^module {wrapper} \(", f"module {wrapper} #(\n  parameter bit COLLAR_READ_STUCK = 1'b0\n) ("),
    (f"{wrapper}.sv", r"(vgw_mbist_collar #\()", r"\1\n    .READ_STUCK(COLLAR_READ_STUCK),"),
    ("vgw_slice.sv", rf"^(\s*{wrapper}) ({MUTANT} \()", r"\1 #(.COLLAR_READ_STUCK(1'b1)) \2"),
]
for name, pattern, replacement in edits:
    path = os.path.join(mutant, "rtl", name)
    text, count = re.subn(pattern, replacement, read(path), flags=re.M)
    if count != 1:
        sys.exit(f"memory test macro runs FAIL: {count} matches of {pattern!r} in {name}")
    with open(path, "w") as target:
        target.write(text)
print(f"mutant: {MUTANT}.u_collar: read_pending <= mem_ce & 1'b0")

# the copy must fail the run for that reason alone: the collar is the one mutated, and the run finishes without
# a failure
number = [macro for macro, *_ in FAULTS].index(MUTANT)
passed, result, found, folder = run("mutant", mutant, number, os.path.join(build, "mutant_run"))
marks = re.findall(r"^(\S+): read_pending stuck at 0$", read(os.path.join(folder, "mbist", "mbist.log")), re.M)
if len(marks) != 1 or not marks[0].endswith(f".{MUTANT}.u_collar"):
    found.append(f"the copy holds read_pending low in {marks}")
if passed:
    found.append("the run passes")
elif result is None or result[:2] != (1, 0):
    found.append("the run does not finish with fail 0")
if found:
    for problem in found:
        print(f"mutant: {problem}")
    sys.exit(f"memory test macro runs FAIL: the copy does not fail as required, logs in {folder}")
print(f"mutant: the {MUTANT} run fails as required: done without a failure, as the {MUTANT} collar never compares")

# the RTL itself: every run must name its macro and word
problems = []
for number, (macro, word, bit, value) in enumerate(FAULTS):
    passed, result, found, folder = run("rtl", root, number, os.path.join(build, "rtl", macro))
    if result != (1, 1, number, word):
        found.append(f"expected done 1 fail 1 macro {number} address {word}")
    if not passed:
        found.append("the bench does not pass")
    problems += [f"rtl: {macro}: {problem}, logs in {folder}" for problem in found]
for problem in problems:
    print(problem)
if problems:
    sys.exit(f"memory test macro runs FAIL: {len(problems)} problems ({time.monotonic() - started:.0f} s)")
print(f"memory test macro runs PASS: {len(FAULTS)} macros named with their words ({time.monotonic() - started:.0f} s)")
