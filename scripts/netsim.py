#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import sys

import capture_loads

parser = argparse.ArgumentParser(description="prepares a netlist simulation of the slice: cell models, probes and a file list")
parser.add_argument("--design", required=True, help="netlist, or rtl for the sources in design.json")
parser.add_argument("--bench", required=True, choices=["wrapper", "mbist", "four_state", "unknown_input"])
parser.add_argument("--out", required=True)
parser.add_argument("--chains", default="",
                    help="chain description (JSON); the wrapper bench measures lengths without it, the unknown-input "
                         "bench needs it")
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

# the unknown-input capture reads every chain cell in scan order, and whether it is an input boundary cell, from
# the chain description and the netlist
cell_list = []
if args.bench == "unknown_input":
    if args.design == "rtl" or not args.chains:
        sys.exit("the unknown-input bench needs a stitched netlist and its chain description")

    # pin directions of the cells
    directions = {}
    for module in modules:
        master = re.match(r"module\s+(\w+)_ASAP7_75t_R\b", module).group(1)
        directions[master] = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", module, re.M):
            for pin in names.split(","):
                directions[master][pin.strip()] = kind

    # ports, bit by bit
    ports = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            ports[bit] = kind
    functional = re.compile(r"(ing|egr|rep|mtr|apb)_")
    functional_inputs = sorted(bit for bit, kind in ports.items() if kind == "input" and functional.match(bit))
    functional_outputs = {bit for bit, kind in ports.items() if kind == "output" and functional.match(bit)}

    # instances: registers, latches, clock gates and macros stop a cone
    def net_name(expression):
        return expression.strip().lstrip("\\")

    loads = {}
    drives = {}
    registers = {}
    sequential = re.compile(r"(SDFH|DFF|DHL|DLL|ICG)")
    for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master == "module":
            continue
        instance = net_name(instance)
        cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
        cell_pins = directions.get(cell)
        stop = cell_pins is None or sequential.match(cell)
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            nets = [net_name(part) for part in expression.strip("{}").split(",") if part.strip()]
            connections[pin] = nets
            if cell_pins is not None and cell_pins.get(pin) == "output":
                if not stop:
                    drives.setdefault(instance, []).extend(nets)
            else:
                for net in nets:
                    loads.setdefault(net, []).append((instance, pin))
        if stop:
            registers[instance] = (cell, connections)

    # what a net reaches through logic: register pins and output ports
    def cone(start):
        seen = {start}
        pending = [start]
        reached = set()
        outputs = set()
        while pending:
            net = pending.pop()
            if net in functional_outputs:
                outputs.add(net)
            for instance, pin in loads.get(net, ()):
                if instance in registers:
                    reached.add((instance, pin))
                    continue
                for driven in drives.get(instance, ()):
                    if driven not in seen:
                        seen.add(driven)
                        pending.append(driven)
        return reached, outputs

    # an input pin that reaches the enable of a clock gate reaches every register on its gated clock
    network = capture_loads.Network(text, modules)
    captured = {}
    clocked = {}
    gate_pins = {}
    elsewhere = {}
    for port in functional_inputs:
        for instance, pin in cone(port)[0]:
            if pin == "D" and registers[instance][0].startswith(("SDFH", "DFF")):
                captured.setdefault(instance, set()).add(port)
            elif instance in network.clock_gates and pin in ("ENA", "SE"):
                gate_pins.setdefault(instance, set()).add(port)
                for name in network.flops_below(instance):
                    clocked.setdefault(name, set()).add(port)
            else:
                elsewhere.setdefault(f"{instance}/{pin}", set()).add(port)

    # a boundary cell is an input cell when an input pin reaches its D and its output reaches no output pin; the
    # port that the chain description names must agree where it names one
    with open(args.chains) as source:
        description = json.load(source)
    rows = []
    offsets = []
    lengths = []
    inverted = []
    counts = {"input": 0, "output": 0}
    serial_parity = 0
    for chain in description["chains"]:
        offsets.append(len(rows))
        for part in ("boundary", "core"):
            for cell in chain[part]["cells"]:
                if cell["kind"] != "register":
                    continue
                name = cell["name"]
                if name not in registers or "QN" not in registers[name][1]:
                    sys.exit(f"chain {chain['chain']}: no register {name} with QN in {netlist}")
                pins = captured.get(name, set())
                allowed = False
                if part == "boundary":
                    drives_output = bool(cone(registers[name][1]["QN"][0])[1])
                    if not drives_output and not pins:
                        sys.exit(f"boundary cell {name} neither captures an input pin nor drives an output pin")
                    direction = "output" if drives_output else "input"
                    named = cell.get("port", "")
                    if named and ports.get(named, ports.get(re.sub(r"\[\d+\]$", "", named))) != direction:
                        sys.exit(f"boundary cell {name} is an {direction} cell, but the chain description names {named}")
                    counts[direction] += 1
                    allowed = direction == "input"
                parallel = int(cell["inverted"])
                rows.append((chain["chain"], len(rows) - offsets[-1], allowed, parallel, parallel ^ serial_parity,
                             name, sorted(pins | clocked.get(name, set()))))
        lengths.append(len(rows) - offsets[-1])
        if lengths[-1] != chain["length"]:
            sys.exit(f"chain {chain['chain']}: {lengths[-1]} registers, the description gives {chain['length']}")
        inverted.append(int(chain["inverted"]))
        serial_parity ^= inverted[-1]
    serial = {entry["instruction"]: entry for entry in description["instructions"]}["WS_INTEST_SCAN"]
    if serial["serial_length"] != len(rows):
        sys.exit(f"WS_INTEST_SCAN: {len(rows)} registers, the description gives {serial['serial_length']}")
    write_if_changed(os.path.join(out, "cells.txt"), "".join(
        f"{chain} {position} {int(allowed)} {parallel} {serial} {name} {','.join(pins) or '-'}\n"
        for chain, position, allowed, parallel, serial, name, pins in rows))

    # the macros are not scanned, so the bench sets their read data before a capture
    macros_found = sorted(instance for instance, (_, connections) in registers.items() if "rd_out" in connections)
    lines = [f"  localparam int CHAINS = {len(lengths)};",
             f"  localparam int CELLS = {len(rows)};",
             "  localparam int CHAIN_LENGTHS [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
             "  localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};",
             f"  localparam bit SERIAL_INVERTED = {int(serial['serial_inverted'])};",
             "",
             "  task automatic clear_macro_outputs();"]
    lines += [f"    dut.\\{instance} .rd_out = '0;" for instance in macros_found]
    lines += ["  endtask", "", "  logic stored [CELLS];", "", "  task automatic sample_stored();"]
    lines += [f"    stored[{index}] = dut.\\{row[5]} .QN;" for index, row in enumerate(rows)]
    lines.append("  endtask")
    write_if_changed(os.path.join(out, "chain_cells.svh"), "\n".join(lines) + "\n")

    # which input pins reach which other cells, as the structure allows
    reached = {}
    for _, _, allowed, _, _, name, pins in rows:
        for pin in [] if allowed else captured.get(name, ()):
            reached.setdefault(re.sub(r"\[\d+\]$", "", pin), set()).add(name)
    print(f"unknown_input: {len(rows)} chain cells, {counts['input']} input and {counts['output']} output boundary "
          f"cells, {len(macros_found)} macros")
    below = {gate: len(network.flops_below(gate)) for gate in network.clock_gates}
    nested = sum(1 for entry in network.clock_gates.values() if entry["above"])
    print(f"unknown_input: {len(below)} clock gates, {sum(len(names) for names in network.gated.values())} registers "
          f"on gated clocks, {nested} gates on another's clock")
    for pin, names in sorted(reached.items(), key=lambda item: -len(item[1])):
        listed = f" ({', '.join(sorted(names))})" if len(names) <= 3 else ""
        print(f"unknown_input: {pin} reaches the D of {len(names)} chain cells outside the input boundary cells{listed}")
    for gate, pins in sorted(gate_pins.items()):
        shown = ", ".join(sorted(pins)[:3]) + (" ..." if len(pins) > 3 else "")
        verb = "reaches" if len(pins) == 1 else "reach"
        print(f"unknown_input: {shown} {verb} the enable of clock gate {gate}, which clocks {below[gate]} registers")
    for place, pins in sorted(elsewhere.items()):
        print(f"unknown_input: {','.join(sorted(pins))} reaches {place}")

    # loads that let an unknown input reach the cells above, found by evaluating the netlist in three values on
    # random loads; an instruction with none gets one random load
    index_of = {row[5]: index for index, row in enumerate(rows)}
    structural = {name for _, _, allowed, _, _, name, pins in rows if pins and not allowed}
    opcodes = {entry["instruction"]: int(entry["opcode"], 2) for entry in description["instructions"]}
    generator = random.Random(1)
    load_lines = []
    for instruction, capture in (("WP_INTEST", {}), ("WS_INTEST_SCAN", {"capturewr": 1})):
        chosen, unknown_registers, gate_states = capture_loads.derive_loads(
            network, ports, functional_inputs, [(row[5], row[2]) for row in rows], opcodes[instruction], capture)
        states = {state: sorted(gate for gate in gate_states if gate_states[gate] == state)
                  for state in ("enabled", "set by the load", "disabled", "unknown")}
        unknown_gates = states["unknown"]
        listed = f" ({', '.join(unknown_gates[:3])}{' ...' if len(unknown_gates) > 3 else ''})" if unknown_gates else ""
        print(f"unknown_input: {instruction}: clock gates at the capture with known inputs, "
              + ", ".join(f"{len(names)} {state}" for state, names in states.items()) + listed)
        if unknown_registers:
            print(f"unknown_input: {instruction}: {len(unknown_registers)} unscanned registers unknown at the capture, "
                  f"{', '.join(unknown_registers[:3])}{' ...' if len(unknown_registers) > 3 else ''}")
        targets = sorted({name for _, names in chosen for name in names})
        for number, (values, names) in enumerate(chosen):
            shown = ", ".join(names[:3]) + (" ..." if len(names) > 3 else "")
            print(f"unknown_input: {instruction} load {number + 1} lets the inputs reach {len(names)} cells ({shown})")
        blocked = structural - set(targets)
        print(f"unknown_input: {instruction}: {len(chosen)} loads from the netlist reach {len(targets)} cells, "
              f"{len(blocked)} cells reached in structure stay known in every load tried")
        if not chosen:
            chosen = [("".join(str(generator.getrandbits(1)) for _ in rows), [])]
        for values, names in chosen:
            load_lines.append(" ".join([instruction, values, str(len(names))] + [str(index_of[name]) for name in names]))
    write_if_changed(os.path.join(out, "loads.txt"), "\n".join(load_lines) + "\n")
    cell_list = [f"+cells={os.path.join(out, 'cells.txt')}", f"+loads={os.path.join(out, 'loads.txt')}"]

bench = os.path.join(root, "tests", "netlist", f"{args.bench}_tb.sv")
macros = sorted(glob.glob(os.path.join(root, "tb", "macros", "*.sv")))
listing = [f"+incdir+{out}", f"+incdir+{os.path.join(root, 'tests', 'netlist')}"]
listing += [f"+incdir+{path}" for path in includes]
listing += [os.path.join(out, "cells.v"), *files, *macros, bench, *plusargs, *cell_list]
write_if_changed(os.path.join(out, "sources.f"), "\n".join(listing) + "\n")
print(f"{args.bench}: {len(files)} design files, {len(probes)} probes, {len(plusargs) // 2} chain lengths, list in "
      f"{os.path.join(out, 'sources.f')}")
