import argparse
import difflib
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(description="read a hand-off package as the chip integrator would, from its folder")
parser.add_argument("package", help="the hand-off folder")
parser.add_argument("--constraints", help="folder of the signed-off SDC files, compared with the packaged ones")
parser.add_argument("--database-def", help="DEF written from the packaged routed database in a session of its own")
parser.add_argument("--sessions", help="folder of the timer sessions that read each mode's SDC and its resolved copy")
arguments = parser.parse_args()

DESIGN = "vgw_slice"
CORNERS = ["ss", "tt", "ff"]

# timing models of the functional and the shift mode, each judged against its own mode's constraints. The
# parallel test port has arcs only in the shift mode.
MODELS = {"func": "", "shift": "shift_"}
TEST_PORT = ("wpi", "wpo", "wpc_shift")

CHUNK = 1 << 22
SHOWN = 8

rows = []
problems = defaultdict(list)


def package(name):
    return os.path.join(arguments.package, name)


def record(name, read, notes=()):
    rows.append((name, read, list(notes)))


def miss(name, text):
    problems[name].append(text)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        while block := file.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


def plain(name):
    return name.replace("\\", "")


def bits(names):
    """names of bus bits folded into one entry a bus, for messages"""
    buses = defaultdict(list)
    single = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            single.append(name)
    folded = [f"{bus}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{bus}[{indices[0]}]"
              for bus, indices in buses.items()]
    return sorted(single + folded)


# manifest
try:
    with open(package("manifest.json")) as file:
        manifest = json.load(file)
except (OSError, ValueError) as error:
    sys.exit(f"manifest.json: {error}")
listed = {entry["name"]: entry for entry in manifest.get("files", [])}
present = sorted(os.listdir(arguments.package))
sums = {}
for name, entry in listed.items():
    if name not in present:
        miss("manifest.json", f"{name} is listed but absent")
        continue
    sums[name] = checksum(package(name))
    if sums[name] != entry["sha256"]:
        miss("manifest.json", f"{name}: checksum {sums[name][:12]}, listed {entry['sha256'][:12]}")
for name in present:
    if name != "manifest.json" and name not in listed:
        miss("manifest.json", f"{name} is in the folder but not listed")
if "generated_by" not in manifest:
    miss("manifest.json", "does not say what generated it")
for error in manifest.get("errors", []):
    miss("manifest.json", f"the packing reported: {error}")
signoff = manifest.get("signoff", {})
record("manifest.json", f"{len(listed)} files and their checksums, commit {manifest.get('commit', '?')[:12]}",
       [f"tree {'clean' if manifest.get('tree_clean') else 'not clean'}",
        f"{signoff.get('verdict', 'no verdict')} in {signoff.get('report', 'no report')}"])
read_names = {"manifest.json"}


def expect(name):
    """a file that the package must hold; False where it does not"""
    read_names.add(name)
    if name not in present:
        miss(name, "absent from the package")
        record(name, "not read, absent")
        return False
    return True


def with_layout(name):
    """False, and the file counted as unread, where the DEF that it is read against is missing"""
    if layout is None:
        miss(name, "not read: the DEF could not be read")
        record(name, "not read")
        return False
    return True


# routed DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": None, "name": None}
    section = None
    pin = None
    port_shapes = []
    net = None
    connecting = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design["name"] = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = list(zip(values[0::2], values[1::2]))
                elif re.match(r"(COMPONENTS|PINS|NETS) \d+", text):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue

            if section == "COMPONENTS":
                if text.startswith("- "):
                    words = text.split()
                    design["components"][plain(words[1])] = words[2]

            elif section == "PINS":
                if text.startswith("- "):
                    words = text.split()
                    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    design["pins"][plain(words[1])] = pin
                    if "+ DIRECTION" in text:
                        pin["direction"] = re.search(r"\+ DIRECTION (\w+)", text).group(1)
                    if "+ USE" in text:
                        pin["use"] = re.search(r"\+ USE (\w+)", text).group(1)
                    port_shapes = []
                match = re.search(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    port_shapes.append((match.group(1), *map(int, match.groups()[1:])))
                match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
                    for layer, *box in port_shapes:
                        pin["shapes"].append((layer, *place(box, x, y, orientation)))
                    port_shapes = []

            elif section == "NETS":
                if text.startswith("- "):
                    net = plain(text.split()[1])
                    design["nets"][net] = []
                    connecting = True
                    text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
                if connecting:
                    head, plus, _ = text.partition("+")
                    for instance, terminal in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        design["nets"][net].append((plain(instance), plain(terminal)))
                    if plus or text.endswith(";"):
                        connecting = False
    return design


TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def place(box, x, y, orientation):
    a, b, c, d = TURNS[orientation]
    x0, y0, x1, y1 = box
    xs = (x + a * x0 + b * y0, x + a * x1 + b * y1)
    ys = (y + c * x0 + d * y0, y + c * x1 + d * y1)
    return min(xs), min(ys), max(xs), max(ys)


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def tiles(polygon, rectangles):
    """True where the rectangles cover the rectilinear polygon exactly once and nothing outside it"""
    xs = sorted({point[0] for point in polygon} | {r[0] for r in rectangles} | {r[2] for r in rectangles})
    ys = sorted({point[1] for point in polygon} | {r[1] for r in rectangles} | {r[3] for r in rectangles})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            covered = sum(1 for r in rectangles if r[0] <= x <= r[2] and r[1] <= y <= r[3])
            if covered != (1 if inside(polygon, x, y) else 0):
                return False
    return True


layout = None
if expect(f"{DESIGN}.def"):
    layout = read_def(package(f"{DESIGN}.def"))
    if layout["name"] != DESIGN or not layout["die"] or not layout["units"]:
        miss(f"{DESIGN}.def", f"not read: design {layout['name']}, units or die area missing")
        record(f"{DESIGN}.def", "not read")
        layout = None
if layout is not None:
    if len(layout["die"]) == 2:
        (x0, y0), (x1, y1) = layout["die"]
        layout["die"] = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    signal_pins = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    record(f"{DESIGN}.def", f"outline of {len(layout['die'])} corners, {len(layout['components'])} components, "
           f"{len(layout['pins'])} pins, {len(layout['nets'])} nets; the reference for the rest")

# routed database, as DEF from a session of its own
if expect(f"{DESIGN}.odb"):
    if not arguments.database_def:
        miss(f"{DESIGN}.odb", "not read: no DEF written from it was given (--database-def)")
        record(f"{DESIGN}.odb", "not read")
    elif not os.path.isfile(arguments.database_def):
        miss(f"{DESIGN}.odb", f"not read: {arguments.database_def} does not exist")
        record(f"{DESIGN}.odb", "not read")
    elif f"{DESIGN}.def" not in sums:
        miss(f"{DESIGN}.odb", "not read: the package has no DEF to compare its DEF with")
        record(f"{DESIGN}.odb", "not read")
    else:
        written = checksum(arguments.database_def)
        if written != sums[f"{DESIGN}.def"]:
            with open(arguments.database_def) as one, open(package(f"{DESIGN}.def")) as other:
                for number, (left, right) in enumerate(zip(one, other), 1):
                    if left != right:
                        miss(f"{DESIGN}.odb", f"its DEF differs from the packaged DEF from line {number}: "
                             f"{left.strip()[:60]!r} against {right.strip()[:60]!r}")
                        break
                else:
                    miss(f"{DESIGN}.odb", "its DEF and the packaged DEF differ in length")
        record(f"{DESIGN}.odb", "written out as DEF and compared with the packaged DEF byte for byte")

# abstract
def read_lef(path):
    abstract = {"pins": {}, "obs": defaultdict(list), "size": None, "units": None, "macro": None, "foreign": None}
    pin = None
    layer = None
    block = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                abstract["units"] = int(words[2])
            elif words[0] == "MACRO":
                abstract["macro"] = words[1]
            elif words[0] == "FOREIGN":
                abstract["foreign"] = words[1:4]
            elif words[0] == "SIZE":
                abstract["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                abstract["pins"][words[1]] = pin
                block = "pin"
            elif words[0] == "OBS":
                block = "obs"
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in abstract["pins"]:
                pin = None
                block = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * abstract["units"]) for value in words[1:5])
                if block == "pin":
                    pin["shapes"].append((layer, *box))
                elif block == "obs":
                    abstract["obs"][layer].append(box)
    return abstract


if expect(f"{DESIGN}.lef") and with_layout(f"{DESIGN}.lef"):
    name = f"{DESIGN}.lef"
    abstract = read_lef(package(name))
    if abstract["macro"] != DESIGN:
        miss(name, f"macro {abstract['macro']}, not {DESIGN}")
    if abstract["units"] != layout["units"]:
        miss(name, f"{abstract['units']} units a micron, the DEF {layout['units']}")
    die = layout["die"]
    width = max(x for x, _ in die) - min(x for x, _ in die)
    height = max(y for _, y in die) - min(y for _, y in die)
    size = tuple(round(value * layout["units"]) for value in abstract["size"] or (0, 0))
    if size != (width, height) or min(x for x, _ in die) or min(y for _, y in die):
        miss(name, f"size {abstract['size']} against the DEF's outline box {width / layout['units']} by "
             f"{height / layout['units']} from the origin")
    missing = sorted(set(layout["pins"]) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(layout["pins"]))
    if missing:
        miss(name, f"{len(missing)} pins of the DEF missing: {' '.join(bits(missing)[:SHOWN])}")
    if extra:
        miss(name, f"{len(extra)} pins not in the DEF: {' '.join(bits(extra)[:SHOWN])}")
    moved = []
    for pin_name in sorted(set(layout["pins"]) & set(abstract["pins"])):
        placed = layout["pins"][pin_name]
        drawn = abstract["pins"][pin_name]
        if drawn["direction"] != placed["direction"] or drawn["use"] != placed["use"]:
            miss(name, f"{pin_name}: {drawn['direction']} {drawn['use']}, "
                 f"the DEF {placed['direction']} {placed['use']}")
        if sorted(drawn["shapes"]) != sorted(placed["shapes"]):
            moved.append(pin_name)
    if moved:
        miss(name, f"{len(moved)} pins with other layers or rectangles than the DEF: {' '.join(bits(moved)[:SHOWN])}")
    overlap = abstract["obs"].get("OVERLAP", [])
    if not overlap:
        miss(name, "no OVERLAP obstruction")
    elif not tiles(die, overlap):
        miss(name, f"OVERLAP rectangles {overlap} do not cover exactly the DEF's outline")
    blocked = [layer for layer in abstract["obs"] if layer != "OVERLAP"]
    for layer in blocked:
        if not tiles(die, abstract["obs"][layer]):
            miss(name, f"the obstruction on {layer} is not the outline")
    record(name, f"{len(abstract['pins'])} pins with layers and rectangles, the outline on OVERLAP "
           f"({len(overlap)} rectangles) and the obstructions on {' '.join(blocked)}, against the DEF")

# netlist
def read_netlist(path):
    ports = {}
    instances = {}
    text = open(path).read()
    module = re.search(rf"\bmodule\s+{DESIGN}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        return None, None
    body = module.group(1)
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 body, re.M):
        for port in names.split(","):
            ports[port.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    for master, instance in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[instance.lstrip("\\")] = master
    return ports, instances


def expand(ports):
    found = {}
    for port, (direction, msb, lsb) in ports.items():
        if msb is None:
            found[port] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                found[f"{port}[{index}]"] = direction
    return found


ports = None
if expect(f"{DESIGN}.v"):
    name = f"{DESIGN}.v"
    ports, instances = read_netlist(package(name))
    if ports is None:
        miss(name, f"no module {DESIGN}")
        record(name, "not read, no module")
    else:
        port_bits = expand(ports)
        notes = []
        if layout is not None:
            placed = {pin: layout["pins"][pin]["direction"].lower() for pin in signal_pins}
            if set(port_bits) != set(placed):
                miss(name, f"ports {' '.join(bits(set(port_bits) ^ set(placed))[:SHOWN])} are not both ports and "
                     "DEF pins")
            wrong = [port for port in set(port_bits) & set(placed) if port_bits[port] != placed[port]]
            if wrong:
                miss(name, f"directions differ from the DEF: {' '.join(bits(wrong)[:SHOWN])}")
            absent = [instance for instance in instances if instance not in layout["components"]]
            changed = [instance for instance in instances
                       if instance in layout["components"] and layout["components"][instance] != instances[instance]]
            physical = Counter(re.sub(r"_ASAP7.*", "", master) for instance, master in layout["components"].items()
                               if instance not in instances)
            if absent:
                miss(name, f"{len(absent)} instances not in the DEF: {' '.join(sorted(absent)[:SHOWN])}")
            if changed:
                miss(name, f"{len(changed)} instances of another cell than in the DEF: "
                     f"{' '.join(sorted(changed)[:SHOWN])}")
            others = [master for master in physical if not re.match(r"(FILLER|DECAP)", master)]
            if others:
                miss(name, f"the DEF has cells that the netlist lacks: {' '.join(others[:SHOWN])}")
            notes.append(f"{sum(physical.values())} fill and decap cells of the DEF are left out, as expected")
        record(name, f"{len(ports)} ports ({len(port_bits)} bits) and {len(instances)} instances against the DEF's "
               "pins and components", notes)

# constraints of every mode
def sdc_commands(text):
    commands = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(line)
    return commands


def pattern(words):
    expressions = [re.escape(word).replace(r"\*", ".*") for word in words]
    return re.compile("|".join(f"(?:{expression})" for expression in expressions) + "$")


def port_list(argument, variables):
    """port patterns of '$name', '[get_ports {...}]' or '[get_ports name]'; None for anything else"""
    if argument.startswith("$"):
        value = variables.get(argument[1:])
        return value[1] if value and value[0] == "ports" else None
    match = (re.fullmatch(r"\[get_ports \{([^}]*)\}\]", argument)
             or re.fullmatch(r"\[get_ports ([^\s{}\[\]]+)\]", argument))
    return match.group(1).split() if match else None


def timing_intent(text):
    """clocks and their periods, each port's clock for input and output delays, the ports bounded by set_max_delay
    alone, and the clock pairs that an exception keeps apart"""
    variables = {}
    intent = {"clocks": {}, "periods": {}, "inputs": defaultdict(list), "outputs": defaultdict(list), "bounded": [],
              "hold_cut": [], "apart": set()}
    for command in sdc_commands(text):
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", command)
        if match:
            variables[match.group(1)] = ("clock", match.group(2))
            continue
        match = re.fullmatch(r"set (\w+) (\[get_ports .*\])", command)
        if match:
            variables[match.group(1)] = ("ports", port_list(match.group(2), variables))
            continue
        match = re.match(r"create_clock .*-name (\w+) .*\[get_ports (\w+)\]", command)
        if match:
            intent["clocks"][match.group(2)] = match.group(1)
            period = re.search(r"-period (\S+)", command)
            intent["periods"][match.group(1)] = float(period.group(1)) if period else None
            continue
        match = re.fullmatch(r"set_(input|output)_delay (.*?) -m(?:ax|in) \S+ (\S+(?: \S+)*)", command)
        if match:
            reference = match.group(2)
            clock = None
            if reference.startswith("{*}$"):
                value = variables.get(reference[4:])
                clock = value[1] if value and value[0] == "clock" else None
            else:
                found = re.search(r"-clock (\w+)", reference)
                clock = found.group(1) if found else None
            targets = port_list(match.group(3), variables)
            if clock is None or targets is None:
                raise ValueError(f"unread command: {command}")
            intent[f"{match.group(1)}s"][clock].extend(targets)
            continue
        match = re.fullmatch(r"set_max_delay \S+ .*-from (\$\w+|\[get_ports .*\])", command)
        if match and port_list(match.group(1), variables):
            intent["bounded"].extend(port_list(match.group(1), variables))
            continue
        match = re.fullmatch(r"set_false_path -hold -from (\$\w+|\[get_ports .*\])", command)
        if match and port_list(match.group(1), variables):
            intent["hold_cut"].extend(port_list(match.group(1), variables))
            continue
        match = re.search(r"-from \[get_clocks (\w+)\] .*-to \[get_clocks (\w+)\]", command)
        if match:
            intent["apart"].add(frozenset(match.groups()))
    return intent


def held_ports(text):
    """port patterns that set_case_analysis holds at a constant"""
    held = []
    for command in sdc_commands(text):
        match = re.fullmatch(r"set_case_analysis \S+ (\[get_ports .*\])", command)
        if match:
            found = port_list(match.group(1), {})
            if found is None:
                raise ValueError(f"unread command: {command}")
            held.extend(found)
    return held


signoff_report = None
if expect("signoff_report.json"):
    with open(package("signoff_report.json")) as file:
        signoff_report = json.load(file)
    verdict = f"SIGNOFF {signoff_report.get('verdict')}"
    if verdict != signoff.get("verdict"):
        miss("signoff_report.json", f"{verdict}, the manifest says {signoff.get('verdict')}")
    judged = signoff_report.get("inputs", {})
    for extension in (".def", ".gds"):
        paths = [path for path in judged if path.endswith(extension)]
        if len(paths) != 1:
            miss("signoff_report.json", f"{len(paths)} {extension} inputs, not one")
        elif judged[paths[0]] != sums.get(f"{DESIGN}{extension}"):
            miss("signoff_report.json", f"sign-off read {paths[0]} as {judged[paths[0]][:12]}, "
                 f"the package holds {str(sums.get(f'{DESIGN}{extension}'))[:12]}")
    record("signoff_report.json", f"{verdict}{' (release)' if signoff_report.get('release') else ''}, "
           "the checksums of the DEF, GDS and SDC files that it judged",
           [f"checks not run: {' '.join(signoff_report.get('not_run', [])) or 'none'}"])

modes = sorted(os.path.basename(path)[:-4] for path in (signoff_report or {}).get("inputs", {})
               if re.fullmatch(r"constraints/\w+\.sdc", path))
if not modes:
    miss("signoff_report.json", "names no constraints/*.sdc, so the modes are unknown")
intents = {}
held = defaultdict(list)
for mode in modes:
    name = f"{mode}.sdc"
    if not expect(name):
        continue
    text = open(package(name)).read()
    notes = []
    compared = []
    if sums.get(name) != signoff_report["inputs"][f"constraints/{name}"]:
        miss(name, "not the file that sign-off read")
    compared.append("the checksum that sign-off read")
    if arguments.constraints:
        reference = os.path.join(arguments.constraints, name)
        if not os.path.isfile(reference):
            miss(name, f"{reference} does not exist")
        else:
            with open(reference) as file:
                signed = file.read()
            difference = list(difflib.unified_diff(signed.splitlines(), text.splitlines(), reference, name,
                                                   lineterm="", n=0))
            if difference:
                changed = [line for line in difference[2:] if line[:1] in "+-"]
                miss(name, f"differs from {reference} in {len(changed)} lines: " + " | ".join(changed[:4]))
            else:
                notes.append(f"equal to {reference}")
            compared.append(reference)
    for source in re.findall(r"^\s*source\s+(\S+)", text, re.M):
        notes.append(f"sources {source}, outside the package")
    try:
        for port in held_ports(text):
            held[port].append(mode)
        if mode in MODELS:
            intents[mode] = timing_intent(text)
    except ValueError as error:
        miss(name, str(error))
    record(name, f"compared with {' and '.join(compared)}", notes)

# constraints resolved for a reader without sign-off's helper
def written_constraints(path, name):
    """port delays {port: [delay]} and the other commands of a file that write_sdc wrote"""
    delays = defaultdict(list)
    others = []
    with open(path) as file:
        text = file.read()
    for line in text.replace("\\\n", " ").splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        if not line or line.startswith("#"):
            continue
        if re.match(r"set_(input|output)_delay ", line):
            match = re.fullmatch(r"(set_\w+_delay) (\S+) (.*) \[get_ports \{([^{}]+)\}\]", line)
            if not match:
                miss(name, f"unread line of {path}: {line[:100]}")
                continue
            command, value, options, port = match.groups()
            delays[port].append((command, float(value), options))
        else:
            others.append(line)
    return delays, others


def session_error(log):
    """the first error of a timer session's log, for a session that wrote nothing"""
    if not os.path.isfile(log):
        return f"{log} does not exist"
    with open(log) as file:
        errors = [line.strip() for line in file if re.search(r"error", line, re.I)]
    return errors[0][:160] if errors else f"no error line in {log}"


for mode in modes:
    name = f"{DESIGN}_{mode}.resolved.sdc"
    if not expect(name):
        continue
    text = open(package(name)).read()
    needs = re.findall(r"^\s*source\s+\S+|at_mean_arrival|mean_clock_arrival", text, re.M)
    if needs:
        miss(name, f"still needs the helper: {' '.join(sorted(set(needs)))}")
    bound = sorted(set(re.findall(r"-library (\S+)", text)))
    if bound:
        miss(name, f"names the library {' '.join(bound)}, which a reader with another corner's libraries lacks")
    if not arguments.sessions:
        miss(name, "not read: no timer sessions were given (--sessions)")
        record(name, "not read")
        continue
    signed_path = os.path.join(arguments.sessions, f"{mode}.signed.sdc")
    resolved_path = os.path.join(arguments.sessions, f"{mode}.resolved.sdc")
    if not os.path.isfile(resolved_path):
        miss(name, f"did not load in a plain timer session: {session_error(resolved_path[:-4] + '.log')}")
    if not os.path.isfile(signed_path):
        miss(name, f"not compared: {mode}.sdc did not load with the helper: {session_error(signed_path[:-4] + '.log')}")
    if not os.path.isfile(resolved_path) or not os.path.isfile(signed_path):
        record(name, "not read")
        continue
    signed_delays, signed_others = written_constraints(signed_path, name)
    resolved_delays, resolved_others = written_constraints(resolved_path, name)
    unequal = sorted(port for port in set(signed_delays) | set(resolved_delays)
                     if sorted(signed_delays.get(port, [])) != sorted(resolved_delays.get(port, [])))
    if unequal:
        port = unequal[0]
        here = set(resolved_delays.get(port, []))
        there = set(signed_delays.get(port, []))
        shown = [" ".join(f"{command} {value:g} {options}" for command, value, options in sorted(delays)) or "none"
                 for delays in (here - there, there - here)]
        miss(name, f"{len(unequal)} port(s) with other delays than {mode}.sdc gives: {' '.join(bits(unequal)[:SHOWN])}; "
             f"{port} has {shown[0]}, where {mode}.sdc gives {shown[1]}")
    difference = [line for line in difflib.unified_diff(signed_others, resolved_others, lineterm="", n=0)
                  if line[:1] in "+-" and line[:3] not in ("---", "+++")]
    if difference:
        miss(name, f"{len(difference)} other lines differ from {mode}.sdc as read: {' | '.join(difference[:4])}")
    references = defaultdict(set)
    unreferenced = []
    for port, delays in signed_delays.items():
        for _, _, options in delays:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", options)
            pin = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", options)
            if pin:
                references[clock.group(1) if clock else "no clock"].add(pin.group(1))
            else:
                unreferenced.append(port)
    notes = [f"{len(resolved_delays)} ports with {sum(len(delays) for delays in resolved_delays.values())} delays, "
             f"and {len(resolved_others)} other commands"]
    notes += [f"{clock} against {' '.join(sorted(pins))}" for clock, pins in sorted(references.items())]
    if unreferenced:
        notes.append(f"without a reference pin: {' '.join(bits(set(unreferenced))[:SHOWN])}")
    record(name, f"read in a plain timer session, its port delays and the rest against {mode}.sdc read with the "
           "helper on the packaged netlist and parasitics", notes)

# timing models
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_groups(tokens):
    """nested groups as (kind, arguments, attributes, children)"""
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < count and tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if position + 1 < count and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            values = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = (token, values, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 2 if end + 1 < count and tokens[end + 1] == ";" else end + 1
            continue
        position += 1
    return root


port_bits = expand(ports) if ports is not None else None


def matching(patterns):
    if not patterns:
        return set()
    expression = pattern(patterns)
    return {port for port in port_bits if expression.match(port)}


judged_ports = set()
arced_ports = defaultdict(list)


def read_model(name, mode, skipped, skip_note):
    """one timing model against the netlist's ports and its mode's constraints; ports in skipped are not judged"""
    intent = intents.get(mode)
    if port_bits is None or intent is None:
        miss(name, f"not judged: the netlist's ports or {mode}.sdc could not be read")
        record(name, "not read")
        return
    library = liberty_groups(liberty_tokens(open(package(name)).read()))[3]
    library = library[0] if library else None
    cells = [group for group in library[3] if group[0] == "cell"] if library else []
    if len(cells) != 1 or cells[0][1] != [DESIGN]:
        miss(name, f"not one cell {DESIGN}")
        record(name, "not read")
        return
    types = {group[1][0]: group[2] for group in library[3] if group[0] == "type"}
    pins = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1][0]] = group
        elif group[0] == "bus":
            bus_type = types.get(group[2].get("bus_type"), {})
            width = int(bus_type.get("bit_width", 0))
            high, low = int(bus_type.get("bit_from", -1)), int(bus_type.get("bit_to", -1))
            declared = ports.get(group[1][0])
            if declared is None or declared[1] is None:
                miss(name, f"bus {group[1][0]} is no bus of the netlist")
            elif (width, high, low) != (abs(declared[1] - declared[2]) + 1, declared[1], declared[2]):
                miss(name, f"bus {group[1][0]} is [{high}:{low}] of {width} bits, "
                     f"the netlist's [{declared[1]}:{declared[2]}]")
            for member in group[3]:
                if member[0] == "pin":
                    pins[member[1][0]] = (member[0], member[1], {**group[2], **member[2]}, member[3])
    if set(pins) != set(port_bits):
        miss(name, f"pins {' '.join(bits(set(pins) ^ set(port_bits))[:SHOWN])} are not both pins and netlist ports")

    clock_ports = set(intent["clocks"])
    port_of = {clock: port for port, clock in intent["clocks"].items()}

    def alike(clock):
        """the ports of the clocks that the mode times as one with clock: same period, no exception between them"""
        period = intent["periods"].get(clock)
        return {port_of[other] for other in port_of if other == clock or (
            period is not None and intent["periods"].get(other) == period
            and frozenset((clock, other)) not in intent["apart"])}

    input_clock = {port: clock for clock, patterns in intent["inputs"].items() for port in matching(patterns)}
    output_clock = {port: clock for clock, patterns in intent["outputs"].items() for port in matching(patterns)}
    bounded_ports = matching(intent["bounded"])
    cut_ports = matching(intent["hold_cut"])
    no_check = []
    no_hold = []
    no_output = []
    other_clock = []
    for pin_name in sorted(set(pins) & set(port_bits)):
        _, _, attributes, children = pins[pin_name]
        if attributes.get("direction") != port_bits[pin_name]:
            miss(name, f"{pin_name} is {attributes.get('direction')}, the netlist's {port_bits[pin_name]}")
        arcs = {(group[2].get("related_pin"), group[2].get("timing_type"))
                for group in children if group[0] == "timing"}
        if arcs:
            arced_ports[pin_name].append(name)
        is_clock = attributes.get("clock") == "true"
        if is_clock != (pin_name in clock_ports):
            miss(name, f"{pin_name} {'is' if is_clock else 'is not'} a clock pin, {mode}.sdc "
                 f"{'makes it a clock' if pin_name in clock_ports else 'does not'}")
        if pin_name in clock_ports or pin_name in skipped:
            continue
        judged_ports.add(pin_name)
        if port_bits[pin_name] == "input":
            clock_name = input_clock.get(pin_name)
            if clock_name is not None:
                related = alike(clock_name)
                setup = {arc for arc in arcs if arc[0] in related and arc[1] in ("setup_rising", "setup_falling")}
                hold = {arc for arc in arcs if arc[0] in related and arc[1] in ("hold_rising", "hold_falling")}
                if not setup:
                    no_check.append(f"{pin_name}>{clock_name}")
                elif not hold and pin_name not in cut_ports:
                    no_hold.append(f"{pin_name}>{clock_name}")
                if setup and port_of.get(clock_name) not in {arc[0] for arc in setup}:
                    other_clock.append(f"{pin_name}>{' '.join(sorted({arc[0] for arc in setup}))}")
            elif pin_name in bounded_ports:
                if not {arc for arc in arcs if arc[1] in ("setup_rising", "setup_falling")}:
                    no_check.append(f"{pin_name}>any clock")
            else:
                miss(name, f"{pin_name} has neither an input delay nor a bound in {mode}.sdc")
        else:
            clock_name = output_clock.get(pin_name)
            if clock_name is None:
                miss(name, f"{pin_name} has no output delay in {mode}.sdc")
                continue
            launch = {arc for arc in arcs if arc[0] in alike(clock_name) and arc[1] in ("rising_edge", "falling_edge")}
            if not launch:
                no_output.append(f"{pin_name}>{clock_name}")
            elif port_of.get(clock_name) not in {arc[0] for arc in launch}:
                other_clock.append(f"{pin_name}>{' '.join(sorted({arc[0] for arc in launch}))}")

    def grouped(entries):
        by_clock = defaultdict(list)
        for entry in entries:
            pin_name, clock_name = entry.split(">")
            by_clock[clock_name].append(pin_name)
        return "; ".join(f"{' '.join(bits(names))} to {clock_name}" for clock_name, names in by_clock.items())

    if no_check:
        miss(name, f"inputs without a setup arc: {grouped(no_check)}")
    if no_hold:
        miss(name, f"inputs without a hold arc: {grouped(no_hold)}")
    if no_output:
        miss(name, f"outputs without a clock-to-output arc: {grouped(no_output)}")
    notes = [f"{library[1][0]}: {library[2].get('nom_voltage')} V, {library[2].get('nom_temperature')} C"]
    if cut_ports:
        notes.append(f"setup only, by the constraints' hold cut: {' '.join(bits(cut_ports))}")
    if other_clock:
        notes.append(f"arcs on a clock that {mode}.sdc times as one with the port's: {grouped(other_clock)}")
    if skipped:
        notes.append(f"{skip_note}: {' '.join(bits(skipped))}")
    record(name, f"{len(pins)} pins, directions, bus widths and arcs against the netlist and {mode}.sdc", notes)


test_port = {port for port in port_bits or {} if re.sub(r"\[\d+\]$", "", port) in TEST_PORT}
for mode, prefix in MODELS.items():
    if mode not in intents:
        continue
    if mode == "func":
        skipped, skip_note = test_port, "the parallel test port, read in the shift models"
    else:
        patterns = [port for port, held_modes in held.items() if mode in held_modes]
        skipped, skip_note = matching(patterns) if port_bits else set(), f"held by case analysis in {mode}.sdc"
    for corner in CORNERS:
        name = f"{DESIGN}_{prefix}{corner}.lib"
        if expect(name):
            read_model(name, mode, skipped, skip_note)

# ports that no model judges: by design where the modes hold them by case analysis and no model gives them an arc
if port_bits is not None and all(mode in intents for mode in MODELS):
    clock_ports = {port for intent in intents.values() for port in intent["clocks"]}
    unjudged = set(port_bits) - judged_ports - clock_ports
    held_bits = {port: sorted(held_modes) for pattern_, held_modes in held.items() for port in matching([pattern_])}
    by_design = sorted(port for port in unjudged if port in held_bits and port not in arced_ports)
    for port in sorted(unjudged - set(by_design)):
        reason = f"arcs in {' '.join(arced_ports[port])}" if port in arced_ports else "no arc in any model"
        miss("timing models", f"{port} is judged in no model ({reason})")
    for port in by_design:
        name = f"timing models: {port}"
        read_names.add(name)
        record(name, f"not read, by design: no model gives it an arc, because "
               f"{' and '.join(f'{mode}.sdc' for mode in held_bits[port])} hold it by case analysis and the "
               "functional mode keeps the parallel test port off")


# parasitics of every corner
spef_read = {}
for corner in CORNERS:
    name = f"{DESIGN}_{corner}.spef"
    if not expect(name):
        continue
    source = manifest.get("parasitics", {}).get(name, "source not given in the manifest")
    if sums.get(name) in spef_read:
        record(name, f"the same file as {spef_read[sums[name]]}, read there", [source])
        continue
    spef_read[sums.get(name)] = name
    names = {}
    spef_ports = {}
    nets = set()
    design_name = None
    section = None
    with open(package(name)) as file:
        for line in file:
            if line.startswith("*D_NET"):
                nets.add(plain(names.get(line.split()[1], line.split()[1])))
                continue
            if line.startswith("*DESIGN "):
                design_name = line.split()[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif not line.strip():
                continue
            elif section == "names" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "ports" and not line.startswith("*"):
                port, direction = line.split()[:2]
                spef_ports[plain(names.get(port, port))] = direction
            elif section == "ports":
                section = None
    if design_name != DESIGN:
        miss(name, f"design {design_name}")
    if port_bits is not None:
        directions = {"input": "I", "output": "O", "inout": "B"}
        if {port: directions[direction] for port, direction in port_bits.items()} != spef_ports:
            miss(name, "its ports or their directions are not the netlist's")
    if layout is not None:
        routed = {net for net, connections in layout["nets"].items() if len(connections) > 1}
        if nets != routed:
            miss(name, f"{len(routed - nets)} nets of the DEF without parasitics, {len(nets - routed)} not in the DEF")
    record(name, f"{len(spef_ports)} ports against the netlist, {len(nets)} nets against the DEF's", [source])

# chains and instructions
SCAN_INPUT = {"SDFH": "SI", "DLL": "D"}
SCAN_OUTPUT = {"SDFH": "QN", "DLL": "Q"}


def family(master):
    """a cell's family; the clock inverters, which repair may also put on data nets, count as inverters"""
    match = re.match(r"(SDFH|DLL|BUF|HB|INV|CKINV|ICG|AO22)", master)
    if not match:
        return None
    return "INV" if match.group(1) == "CKINV" else match.group(1)


if expect("chains.json") and with_layout("chains.json"):
    name = "chains.json"
    with open(package(name)) as file:
        description = json.load(file)
    components = layout["components"]
    terminals = defaultdict(dict)
    loads = defaultdict(list)
    drivers = {}
    for net, connections in layout["nets"].items():
        for instance, terminal in connections:
            if instance == "PIN":
                drivers.setdefault(net, ("PIN", terminal))
                continue
            terminals[instance][terminal] = net
            loads[net].append((instance, terminal))
            if terminal in ("Y", "Q", "QN", "GCLK"):
                drivers[net] = (instance, terminal)

    ends = {}
    for instance in components:
        match = re.fullmatch(r"gen_chain\[(\d+)\]\.u_(bnd|core)_end\.u_buf", instance)
        if match:
            ends[instance] = (int(match.group(1)), "boundary" if match.group(2) == "bnd" else "core")

    def origin(net):
        """the net behind a net's buffers, where hold repair may have put some"""
        while net in drivers and drivers[net][0] != "PIN" and family(components[drivers[net][0]]) in ("BUF", "HB"):
            net = terminals[drivers[net][0]].get("A")
        return net

    cells = {instance for instance, master in components.items() if family(master) in SCAN_INPUT}
    tied = {instance for instance in cells if family(components[instance]) == "SDFH"
            and origin(terminals[instance].get("SI")) == origin(terminals[instance].get("D"))}
    cells -= tied

    def forward(net):
        """chain cells and segment ends that a net reaches through buffers and inverters, with the inversions"""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, terminal in loads.get(current, []):
                kind = family(components.get(instance, ""))
                if instance in ends and terminal == "A":
                    found.append((instance, inversions))
                elif instance in cells and terminal == SCAN_INPUT[kind]:
                    found.append((instance, inversions))
                elif kind in ("BUF", "HB", "INV") and terminal == "A" and "Y" in terminals[instance]:
                    queue.append((terminals[instance]["Y"], inversions + (kind == "INV")))
        return found

    successor = {}
    predecessors = Counter()
    for instance in cells:
        output = terminals[instance].get(SCAN_OUTPUT[family(components[instance])])
        found = forward(output) if output else []
        if len(found) != 1:
            miss(name, f"{instance} leads to {len(found)} chain cells or segment ends, not one")
            continue
        successor[instance] = found[0]
        predecessors[found[0][0]] += 1

    def clock_roots(instance):
        """the clock ports behind a cell's clock pin, through the tree's buffers, gates and muxes"""
        roots = set()
        queue = [terminals[instance].get("CLK")]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = drivers.get(net)
            if source is None:
                continue
            if source[0] == "PIN":
                roots.add(source[1])
                continue
            kind = family(components[source[0]])
            if kind in ("BUF", "HB", "INV"):
                queue.append(terminals[source[0]].get("A"))
            elif kind == "ICG":
                queue.append(terminals[source[0]].get("CLK"))
            elif kind == "AO22":
                queue.extend(net for terminal, net in terminals[source[0]].items() if terminal != "Y")
        return roots

    segments = {}
    heads = sorted(cell for cell in cells if predecessors[cell] == 0)
    for head in heads:
        order = [head]
        inversions = 0
        while order[-1] in successor and successor[order[-1]][0] not in ends:
            after, flips = successor[order[-1]]
            inversions += flips + (family(components[order[-1]]) == "SDFH")
            if after in order:
                miss(name, f"a loop through {after}")
                break
            order.append(after)
        if order[-1] not in successor:
            miss(name, f"the segment from {head} ends nowhere")
            continue
        end, flips = successor[order[-1]]
        inversions += flips + (family(components[order[-1]]) == "SDFH")
        if ends[end] in segments:
            miss(name, f"two segments end at {end}")
        segments[ends[end]] = (order, inversions)
    missing = [ends_key for ends_key in sorted(set(ends.values())) if ends_key not in segments]
    if missing:
        miss(name, f"no segment ends at {' '.join(f'{chain}/{part}' for chain, part in missing)}")

    # a core segment follows its own chain's boundary segment
    for instance, (chain, part) in ends.items():
        if part != "boundary" or (chain, "core") not in segments:
            continue
        found = forward(terminals[instance].get("Y"))
        head = segments[(chain, "core")][0][0]
        if [cell for cell, _ in found] != [head]:
            miss(name, f"chain {chain}: the boundary end does not lead to the core segment's first cell alone")
        else:
            order, inversions = segments[(chain, "core")]
            segments[(chain, "core")] = (order, inversions + found[0][1])

    roots = {}
    for (chain, part), (order, _) in segments.items():
        for instance in order:
            found = clock_roots(instance) - {"wrck"}
            roots[instance] = found.pop() if len(found) == 1 else None
            if roots[instance] is None:
                miss(name, f"{instance}: functional clock not found")
    for chain in range(len(description.get("chains", []))):
        order = segments.get((chain, "boundary"), ([], 0))[0] + segments.get((chain, "core"), ([], 0))[0]
        previous = None
        for instance in order:
            if family(components[instance]) == "DLL":
                previous = None
                continue
            if previous is not None and roots[previous] != roots[instance]:
                miss(name, f"chain {chain}: {previous} ({roots[previous]}) to {instance} ({roots[instance]}) "
                     "without a lockup latch")
            previous = instance

    # the description against the trace
    described = description.get("chains", [])
    if len(described) != len({chain for chain, _ in ends.values()}):
        miss(name, f"{len(described)} chains described, {len({chain for chain, _ in ends.values()})} in the DEF")
    lengths = []
    for entry in described:
        chain = entry["chain"]
        total = 0
        parity = 0
        for part in ("boundary", "core"):
            order, inversions = segments.get((chain, part), ([], 0))
            listed_cells = entry[part]["cells"]
            names = [cell["name"] for cell in listed_cells]
            if names != order:
                first = next((index for index, (one, other) in enumerate(zip(names, order)) if one != other),
                             min(len(names), len(order)))
                miss(name, f"chain {chain} {part}: the cells differ from the DEF's from place {first}")
            kinds = ["lockup" if family(components.get(cell, "")) == "DLL" else "register" for cell in order]
            if [cell["kind"] for cell in listed_cells] != kinds[:len(listed_cells)] and names == order:
                miss(name, f"chain {chain} {part}: cell kinds differ from the DEF's")
            registers = kinds.count("register")
            lockups = kinds.count("lockup")
            if entry[part]["length"] != registers or entry[part]["lockups"] != lockups:
                miss(name, f"chain {chain} {part}: {entry[part]['length']} registers and {entry[part]['lockups']} "
                     f"lockups described, {registers} and {lockups} in the DEF")
            if entry[part]["inversions"] != inversions:
                miss(name, f"chain {chain} {part}: {entry[part]['inversions']} inversions described, "
                     f"{inversions} in the DEF")
            described_clocks = [cell["clock"] for cell in listed_cells]
            traced_clocks = [roots.get(cell) for cell in order]
            if names == order and described_clocks != traced_clocks:
                miss(name, f"chain {chain} {part}: the cells' clocks differ from the DEF's")
            total += registers
            parity += inversions
        if entry["length"] != total or entry["inverted"] != bool(parity % 2):
            miss(name, f"chain {chain}: length {entry['length']} and inverted {entry['inverted']} described, "
                 f"{total} and {bool(parity % 2)} in the DEF")
        lengths.append(total)
    placed_registers = len([cell for cell in cells if family(components[cell]) == "SDFH"])
    if sum(lengths) != placed_registers:
        miss(name, f"{sum(lengths)} registers in the chains, {placed_registers} scan registers in the DEF")

    instructions = {entry["instruction"]: entry for entry in description.get("instructions", [])}
    boundary_total = sum(entry["boundary"]["length"] for entry in described)
    for instruction, expected in (("WS_EXTEST", boundary_total), ("WS_INTEST_SCAN", sum(lengths))):
        if instructions.get(instruction, {}).get("serial_length") != expected:
            miss(name, f"{instruction}: serial length {instructions.get(instruction, {}).get('serial_length')}, "
                 f"the chains give {expected}")
    opcodes = [entry.get("opcode") for entry in instructions.values()]
    if len(set(opcodes)) != len(opcodes):
        miss(name, "two instructions share an opcode")
    listing = " ".join(f"{key} {entry.get('opcode')}" for key, entry in instructions.items())
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if lengths else 0
    lockup_total = sum(entry[part]["lockups"] for entry in described for part in ("boundary", "core"))
    record(name, f"{len(described)} chains traced through the DEF's scan connections: cells in order, lengths, "
           "inversions, lockups and clocks; serial lengths of the instructions",
           [f"lengths {min(lengths, default=0)} to {max(lengths, default=0)} ({spread:.2f}%), {lockup_total} lockups",
            f"outside the chains, with the scan input on their own data input: {' '.join(sorted(tied))}",
            f"instructions and opcodes: {listing}"])

# pin order
if expect("pin_order.csv") and with_layout("pin_order.csv"):
    name = "pin_order.csv"
    with open(package(name)) as file:
        lines = [line.rstrip("\n").split(",") for line in file]
    if lines[0] != ["order", "port", "direction", "edge", "layer", "position_um"]:
        miss(name, f"header {lines[0]}")
    die = layout["die"]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    outline = die if area < 0 else die[::-1]
    start = min(outline, key=lambda point: (point[1], point[0]))
    start = min((point for point in outline if point[1] == start[1]), key=lambda point: point[0])
    index = outline.index(start)
    outline = outline[index:] + outline[:index]
    bounds = {"west": min(x for x, _ in die), "east": max(x for x, _ in die),
              "south": min(y for _, y in die), "north": max(y for _, y in die)}
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        side = ("west" if y1 > y0 else "east") if x0 == x1 else ("north" if x1 > x0 else "south")
        level = x0 if x0 == x1 else y0
        edges.append((side if level == bounds[side] else f"notch {side}", x0, y0, x1, y1))
    names = [edge[0] for edge in edges]
    seen = Counter()
    last = (-1, -1)
    units = layout["units"]
    for number, row in enumerate(lines[1:], 1):
        if len(row) != 6:
            miss(name, f"line {number + 1} has {len(row)} fields")
            continue
        order, port, direction, edge, layer, position = row
        seen[port] += 1
        pin = layout["pins"].get(port)
        if pin is None or port not in signal_pins:
            miss(name, f"{port} is no signal pin of the DEF")
            continue
        if int(order) != number:
            miss(name, f"{port}: order {order} on line {number + 1}")
        if direction != pin["direction"].lower() or layer != pin["shapes"][0][0]:
            miss(name, f"{port}: {direction} on {layer}, the DEF {pin['direction'].lower()} on {pin['shapes'][0][0]}")
        if edge not in names:
            miss(name, f"{port}: no edge {edge}")
            continue
        _, left, bottom, right, top = pin["shapes"][0]
        side, x0, y0, x1, y1 = edges[names.index(edge)]
        if x0 == x1:
            touches = left <= x0 <= right and min(y0, y1) <= (bottom + top) / 2 <= max(y0, y1)
            centre, distance = (bottom + top) / 2, abs((bottom + top) / 2 - y0)
        else:
            touches = bottom <= y0 <= top and min(x0, x1) <= (left + right) / 2 <= max(x0, x1)
            centre, distance = (left + right) / 2, abs((left + right) / 2 - x0)
        if not touches:
            miss(name, f"{port} is not on the {edge} edge")
        if abs(float(position) - centre / units) > 0.0005:
            miss(name, f"{port}: position {position} um, the DEF {centre / units:.3f}")
        key = (names.index(edge), distance)
        if key < last:
            miss(name, f"{port} is out of order round the outline")
        last = key
    twice = [port for port, count in seen.items() if count > 1]
    absent = sorted(signal_pins - set(seen))
    if twice:
        miss(name, f"listed more than once: {' '.join(bits(twice)[:SHOWN])}")
    if absent:
        miss(name, f"{len(absent)} signal pins of the DEF not listed: {' '.join(bits(absent)[:SHOWN])}")
    record(name, f"{len(lines) - 1} pins: edge, layer, direction, position and order against the DEF",
           [f"{edge}: {count}" for edge, count in Counter(row[3] for row in lines[1:] if len(row) == 6).items()])

# GDS
if expect(f"{DESIGN}.gds") and with_layout(f"{DESIGN}.gds"):
    name = f"{DESIGN}.gds"
    try:
        import klayout.db as db
    except ImportError as error:
        miss(name, f"not read: {error}")
        record(name, "not read")
    else:
        stream = db.Layout()
        stream.read(package(name))
        tops = [cell.name for cell in stream.top_cells()]
        if tops != [DESIGN]:
            miss(name, f"top cells {tops}")
        top = stream.cell(DESIGN)
        placed = Counter()
        empty = set()
        if top is not None:
            box = top.bbox()
            die = layout["die"]
            scale = stream.dbu * layout["units"]
            xs = [x for x, _ in die]
            ys = [y for _, y in die]
            if (round(box.left * scale) < min(xs) or round(box.bottom * scale) < min(ys)
                    or round(box.right * scale) > max(xs) or round(box.top * scale) > max(ys)):
                miss(name, f"the top cell reaches beyond the outline: {box}")
            for instance in top.each_inst():
                cell = instance.cell
                placed[cell.name] += instance.size()
                if cell.is_empty():
                    empty.add(cell.name)
        wanted = Counter(layout["components"].values())
        differing = [master for master in wanted if placed.get(master, 0) != wanted[master]]
        if differing:
            miss(name, f"{len(differing)} cells placed other times than in the DEF: "
                 + " ".join(f"{master} {placed.get(master, 0)}/{wanted[master]}" for master in differing[:SHOWN]))
        hollow = sorted(master for master in empty if master in wanted and not master.startswith("fakeram"))
        if hollow:
            miss(name, f"cells without layout: {' '.join(hollow[:SHOWN])}")
        blank = sorted(master for master in empty if master in wanted)
        record(name, f"top cell, its extent and {sum(wanted.values())} placements of {len(wanted)} cells against "
               "the DEF", [f"without layout, as the kit ships them: {' '.join(blank)}"])

# anything else in the folder is unread
for name in present:
    if name not in read_names:
        miss(name, "not read: no reading is defined for it")
        record(name, "not read")

# report
width = max(len(row[0]) for row in rows)
print(f"{'file':<{width}}  {'result':<9}  read")
for file_name, read, notes in rows:
    count = len(problems.get(file_name, []))
    if read.startswith("not read, by design"):
        result = "by design"
    elif read.startswith("not read"):
        result = "unread"
    else:
        result = f"{count} miss" if count else "pass"
    print(f"{file_name:<{width}}  {result:<9}  {read}")
    for note in notes:
        print(f"{'':<{width}}             {note}")
for file_name, texts in problems.items():
    for text in texts[:SHOWN * 4]:
        print(f"MISS {file_name}: {text}")
    if len(texts) > SHOWN * 4:
        print(f"MISS {file_name}: {len(texts) - SHOWN * 4} more")
total = sum(len(texts) for texts in problems.values())
by_design = sum(1 for row in rows if row[1].startswith("not read, by design"))
print(f"hand-off read {'FAIL' if total else 'PASS'}: {len(rows) - by_design} files, {by_design} not read by design, "
      f"{total} misses")
sys.exit(1 if total else 0)
