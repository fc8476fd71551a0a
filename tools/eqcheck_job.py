import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--threads", default="8")
parser.add_argument("--libs", nargs="+", required=True)
args = parser.parse_args()

# eqcheck reads its inputs from a folder below its working folder, never through a link
folder = os.path.realpath(args.folder)
inputs = os.path.join(folder, "in")
os.makedirs(inputs, exist_ok=True)
for name in ("reference.v", "reference.v.boxes"):
    shutil.copy(os.path.join(args.synth, name), inputs)
shutil.copytree(os.path.join(args.synth, "stages"), os.path.join(inputs, "stages"), dirs_exist_ok=True)


# eqcheck refuses open input pins, so scan inputs not yet stitched are tied low in the copy;
# the job holds both scan enables low, which leaves these inputs unread
def tie_scan_input(match):
    instance = match.group(0)
    if ".SI(" in instance:
        return instance
    return instance.replace("(", "(.SI(1'b0),\n    ", 1)


# the scan outputs follow the last flop of a chain once stitched, so both sides lose them as ports
SCAN_OUTPUTS = ("wpo", "wso")


def remove_scan_outputs(text):
    header = re.search(r"module vgw_slice\s*\(([^;]*)\);", text)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port not in SCAN_OUTPUTS)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in SCAN_OUTPUTS:
        declaration = re.search(r"\n(\s*)output\s+(\[\d+:\d+\]\s*)?" + port + r"\s*;", text)
        wire = re.search(r"\n\s*wire\s+(\[\d+:\d+\]\s*)?" + port + r"\s*;", text)
        replacement = "" if wire else f"\n{declaration.group(1)}wire {declaration.group(2) or ''}{port};"
        text = text[:declaration.start()] + replacement + text[declaration.end():]
    return text


reference_path = os.path.join(inputs, "reference.v")
with open(reference_path) as source:
    reference = source.read()
with open(reference_path, "w") as copy:
    copy.write(remove_scan_outputs(reference))

with open(args.netlist) as source:
    netlist = source.read()
netlist = re.sub(r"SDFHx\d_ASAP7_75t_\w+ \\?\S+ +\([^;]*;", tie_scan_input, netlist)
with open(os.path.join(inputs, "netlist.v"), "w") as copy:
    copy.write(remove_scan_outputs(netlist))

libraries = ", ".join(f"'{os.path.realpath(path)}'" for path in args.libs)
with open(os.path.join(folder, "job.yaml"), "w") as job:
    job.write(f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'vgw_slice'
verilog_design2_top: 'vgw_slice'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk', 'wrck']
control_rule: off
constants: {{wpc_shift: 0, shiftwr: 0}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
""")
