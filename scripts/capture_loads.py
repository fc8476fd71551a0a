import random
import re
import sys

GATES = ("and", "or", "nand", "nor", "xor", "xnor", "not", "buf")


def net_name(expression):
    return expression.strip().lstrip("\\").strip()


# the primitives of each cell model, with flops, latches and clock gates kept apart
def read_models(modules):
    models = {}
    for module in modules:
        header = re.match(r"module\s+(\w+)_ASAP7_75t_R\b", module)
        body = module.split("// Timing")[0]
        inputs = []
        outputs = []
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            target = inputs if kind == "input" else outputs
            target += [name.strip() for name in names.split(",")]
        gates = []
        state = None
        for kind, arguments in re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", body, re.M):
            terms = [term.strip() for term in arguments.split(",")]
            if kind in GATES:
                gates.append((kind, terms[0], terms[1:]))
            elif kind == "altos_dff":
                state = ("flop", terms[0], terms[3], None, None)
            elif kind == "altos_dff_sr_0":
                state = ("flop", terms[0], terms[3], terms[4], terms[5])
            elif kind == "altos_latch":
                state = ("latch", terms[0], terms[3], None, None)
            elif kind not in ("altos_dff_err", "altos_dff_sr_err", "module"):
                sys.exit(f"cell {header.group(1)}: primitive {kind} has no three-valued model here")
        if state is not None and "CLK" not in inputs:
            sys.exit(f"cell {header.group(1)}: a register or latch without a CLK pin")
        if state is not None and state[0] == "latch" and "GCLK" in outputs:
            state = ("gate",) + state[1:]
        models[header.group(1)] = {"inputs": inputs, "outputs": outputs, "gates": gates, "state": state}
    return models


# the gates of a flat netlist, evaluated on many chain loads at once. Each net holds two masks over the loads,
# one where it is 1 and one where it is 0, and a load in neither holds X, as in the simulator.
class Network:
    def __init__(self, text, modules):
        models = read_models(modules)
        self.ids = {}
        self.flops = {}
        self.clock_gates = {}
        self.unknown = []
        self.macro_outputs = []
        gates = []
        loads = {}
        buffers = {}
        clock_pins = {}
        for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            if master == "module":
                continue
            instance = net_name(instance)
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                connections[pin] = [net_name(part) for part in expression.strip("{}").split(",") if part.strip()]
            model = models.get(re.sub(r"_ASAP7_75t_\w+$", "", master))
            if model is None:
                for pin, nets in connections.items():
                    if pin == "rd_out":
                        self.macro_outputs += [self.net(net) for net in nets]
                    else:
                        for net in nets:
                            loads.setdefault(self.net(net), []).append((instance, pin))
                clock_pins[instance] = "clk"
                continue
            for pin in model["inputs"]:
                for net in connections.get(pin, ()):
                    loads.setdefault(self.net(net), []).append((instance, pin))

            def local(name):
                name = re.sub(r"^delayed_", "", name)
                if name in ("1'b0", "1'b1"):
                    return self.net(name)
                if name in model["inputs"] or name in model["outputs"]:
                    nets = connections.get(name)
                    return self.net(nets[0]) if nets else self.net(f"{instance}/{name}")
                return self.net(f"{instance}/{name}")

            for kind, output, inputs in model["gates"]:
                gates.append((kind, local(output), [local(name) for name in inputs]))
            state = model["state"]
            if state is None:
                if len(model["inputs"]) == 1 and len(model["outputs"]) == 1:
                    buffers[instance] = local(model["outputs"][0])
                continue
            clock_pins[instance] = "CLK"
            kind, stored, data, set_pin, reset_pin = state
            outputs = [local(name) for name in model["outputs"]]
            if kind in ("latch", "gate"):
                self.unknown += outputs
                if kind == "gate":
                    self.clock_gates[instance] = {"enable": local(data), "output": local("GCLK"), "above": None}
                continue
            self.flops[instance] = {"stored": local(stored), "data": local(data),
                                    "set": local(set_pin) if set_pin else None,
                                    "reset": local(reset_pin) if reset_pin else None, "gates": []}
        self.order = self.levelize(gates)
        self.trace_gated_clocks(loads, buffers, clock_pins)

    # each flop on a gated clock gets the latch input (ENA | SE) of every clock gate above it, nearest first. A gated
    # clock is followed through buffers and inverters to clock pins, and any other load stops the analysis.
    def trace_gated_clocks(self, loads, buffers, clock_pins):
        below = {}
        for gate, entry in self.clock_gates.items():
            below[gate] = []
            pending = [entry["output"]]
            seen = set(pending)
            while pending:
                net = pending.pop()
                for instance, pin in loads.get(net, ()):
                    if instance in buffers:
                        if buffers[instance] not in seen:
                            seen.add(buffers[instance])
                            pending.append(buffers[instance])
                    elif clock_pins.get(instance) == pin:
                        below[gate].append(instance)
                    else:
                        sys.exit(f"the gated clock of {gate} reaches {instance}/{pin}, which is no clock pin")
        for gate, instances in below.items():
            for instance in instances:
                if instance in self.clock_gates:
                    above = self.clock_gates[instance]["above"]
                    if above is not None:
                        sys.exit(f"clock gate {instance} is below both {gate} and {above}")
                    self.clock_gates[instance]["above"] = gate
        for gate, instances in below.items():
            for instance in instances:
                if instance not in self.flops:
                    continue
                if self.flops[instance]["gates"]:
                    sys.exit(f"flop {instance} is on the gated clocks of two clock gates")
                above = gate
                while above is not None:
                    self.flops[instance]["gates"].append(self.clock_gates[above]["enable"])
                    above = self.clock_gates[above]["above"]
        self.gated = {gate: [instance for instance in instances if instance in self.flops]
                      for gate, instances in below.items()}

    # the flops that a clock gate clocks, also through the gates below it
    def flops_below(self, gate):
        names = list(self.gated[gate])
        for other, entry in self.clock_gates.items():
            if entry["above"] == gate:
                names += self.flops_below(other)
        return names

    def net(self, name):
        if name not in self.ids:
            self.ids[name] = len(self.ids)
        return self.ids[name]

    @staticmethod
    def levelize(gates):
        driver = {}
        for index, (_, output, _) in enumerate(gates):
            if output in driver:
                sys.exit(f"net {output} of the gate network has two drivers")
            driver[output] = index
        waiting = [0] * len(gates)
        users = {}
        for index, (_, _, inputs) in enumerate(gates):
            for net in inputs:
                if net in driver:
                    waiting[index] += 1
                    users.setdefault(driver[net], []).append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(gates[index])
            for user in users.get(index, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(gates):
            sys.exit(f"{len(gates) - len(order)} gates of the netlist lie on a loop without a register")
        return order

    # the nets that the given nets reach through gates
    def fanout(self, nets):
        reached = set(nets)
        for _, output, inputs in self.order:
            if any(net in reached for net in inputs):
                reached.add(output)
        return reached

    # the gates that the given nets depend on, in order
    def cone(self, nets):
        driver = {output: index for index, (_, output, _) in enumerate(self.order)}
        needed = set()
        pending = [driver[net] for net in nets if net in driver]
        while pending:
            index = pending.pop()
            if index in needed:
                continue
            needed.add(index)
            pending += [driver[net] for net in self.order[index][2] if net in driver]
        return [self.order[index] for index in sorted(needed)]

    def evaluate(self, sources, width, gates):
        full = (1 << width) - 1
        one = [0] * len(self.ids)
        zero = [0] * len(self.ids)
        for name, value in (("1'b0", 0), ("1'b1", 1)):
            if name in self.ids:
                one[self.ids[name]] = full if value else 0
                zero[self.ids[name]] = 0 if value else full
        for net, (high, low) in sources.items():
            one[net] = high
            zero[net] = low
        for net in self.unknown:
            one[net] = 0
            zero[net] = 0
        for kind, output, inputs in gates:
            if kind == "not":
                high, low = zero[inputs[0]], one[inputs[0]]
            elif kind == "buf":
                high, low = one[inputs[0]], zero[inputs[0]]
            elif kind in ("and", "nand"):
                high, low = full, 0
                for net in inputs:
                    high &= one[net]
                    low |= zero[net]
            elif kind in ("or", "nor"):
                high, low = 0, full
                for net in inputs:
                    high |= one[net]
                    low &= zero[net]
            else:
                high, low = one[inputs[0]], zero[inputs[0]]
                for net in inputs[1:]:
                    high, low = (high & zero[net]) | (low & one[net]), (high & one[net]) | (low & zero[net])
            if kind in ("nand", "nor", "xnor"):
                high, low = low, high
            one[output] = high
            zero[output] = low
        return one, zero

    # the state a flop stores at the next edge, with its clock gates and its asynchronous set and reset. A gate
    # whose latch holds X gives an edge from 0 to X, on which the flop keeps its state only where the data equals it.
    # The simulator also turns the flop to X where its data changes while the gated clock stays X, so it can show
    # more X than this, never less.
    def next_state(self, flop, one, zero):
        data_one = one[flop["data"]]
        data_zero = zero[flop["data"]]
        if flop["gates"]:
            enable_one = one[flop["gates"][0]]
            enable_zero = 0
            for net in flop["gates"]:
                enable_one &= one[net]
                enable_zero |= zero[net]
            stored_one = one[flop["stored"]]
            stored_zero = zero[flop["stored"]]
            data_one, data_zero = ((enable_one & data_one) | (enable_zero & stored_one) | (data_one & stored_one),
                                   (enable_one & data_zero) | (enable_zero & stored_zero) | (data_zero & stored_zero))
        if flop["set"] is None:
            return data_one, data_zero
        set_one, set_zero = one[flop["set"]], zero[flop["set"]]
        reset_one, reset_zero = one[flop["reset"]], zero[flop["reset"]]
        quiet = set_zero & reset_zero
        return (quiet & data_one) | (set_one & reset_zero), (quiet & data_zero) | reset_one


# chain loads under which an unknown input pin reaches a cell outside the input boundary cells at the capture,
# each as the QN of every chain cell with the cells that it reaches, the unscanned registers left unknown, and how
# each clock gate is enabled at the capture with known inputs
def derive_loads(network, ports, functional_inputs, chain_cells, code, capture, lanes=2048, rounds=4, seed=1):
    chain_names = [name for name, _ in chain_cells]
    chain_set = set(chain_names)
    for name in chain_names:
        if name not in network.flops:
            sys.exit(f"chain cell {name} is no flop of the netlist")
    unscanned = [name for name in network.flops if name not in chain_set]

    def port(name):
        return network.ids.get(name)

    def drive(sources, values, full):
        for name, value in values.items():
            net = port(name)
            if net is not None and value is not None:
                sources[net] = (full if value else 0, 0 if value else full)

    def state_nets(names):
        nets = [network.flops[name][pin] for name in names for pin in ("data", "set", "reset")
                if network.flops[name][pin] is not None]
        return nets + [net for name in names for net in network.flops[name]["gates"]]

    # reset and instruction load as the bench applies them, one edge a step on every unscanned register, with the
    # chain cells unknown
    quiet = {"selectwir": 0, "shiftwr": 0, "capturewr": 0, "updatewr": 0, "wsi": 0, "wpc_shift": 0}
    quiet.update({name: 0 for name in ports if name.startswith("wpi")})
    running = dict(quiet, rst_n=1, presetn=1, wrstn=1)
    at_capture = dict(running, **capture)
    steps = [dict(quiet, rst_n=0, presetn=0, wrstn=0)] * 2 + [running] * 4
    steps += [dict(running, selectwir=1, shiftwr=1, wsi=(code >> bit) & 1) for bit in range(3)]
    steps += [dict(running, selectwir=1, updatewr=1)] + [at_capture] * 4
    stored = {name: (0, 0) for name in unscanned}
    gates = network.cone(state_nets(unscanned))
    for values in steps:
        sources = {network.flops[name]["stored"]: stored[name] for name in unscanned}
        drive(sources, values, 1)
        one, zero = network.evaluate(sources, 1, gates)
        stored = {name: network.next_state(network.flops[name], one, zero) for name in unscanned}
    unknown_registers = sorted(name for name in unscanned if stored[name] == (0, 0))

    # random loads, with the inputs unknown and again with random known inputs; a cell outside the input boundary
    # cells is reached when it captures X in the first and a known value in the second
    generator = random.Random(seed)
    full = (1 << lanes) - 1
    reached_nets = network.fanout([port(name) for name in functional_inputs if port(name) is not None])
    candidates = [name for name, allowed in chain_cells
                  if not allowed and any(net in reached_nets for net in state_nets([name]))]
    enables = {gate: entry["enable"] for gate, entry in network.clock_gates.items()}
    gates = network.cone(state_nets(candidates) + list(enables.values()))
    gate_states = {}
    reached = {}
    chosen = []
    for attempt in range(rounds):
        loads = {name: generator.getrandbits(lanes) for name in chain_names}
        common = {network.flops[name]["stored"]: (stored[name][0] * full, stored[name][1] * full)
                  for name in unscanned}
        for name in chain_names:
            common[network.flops[name]["stored"]] = (loads[name], full & ~loads[name])
        for net in network.macro_outputs:
            common[net] = (0, full)
        drive(common, at_capture, full)
        unknown = dict(common)
        for name in functional_inputs:
            if port(name) is not None:
                unknown[port(name)] = (0, 0)
        known = dict(common)
        for name in functional_inputs:
            if port(name) is not None:
                value = generator.getrandbits(lanes)
                known[port(name)] = (value, full & ~value)
        one_x, zero_x = network.evaluate(unknown, lanes, gates)
        one_k, zero_k = network.evaluate(known, lanes, gates)
        for gate, net in enables.items():
            if one_k[net] | zero_k[net] != full:
                gate_states[gate] = "unknown"
            elif gate_states.get(gate) != "unknown":
                state = "enabled" if one_k[net] == full else "disabled" if zero_k[net] == full else "set by the load"
                gate_states[gate] = state if gate_states.get(gate, state) == state else "set by the load"
        found = 0
        for name in candidates:
            data_x = network.next_state(network.flops[name], one_x, zero_x)
            data_k = network.next_state(network.flops[name], one_k, zero_k)
            lanes_reached = full & ~(data_x[0] | data_x[1]) & (data_k[0] | data_k[1])
            if lanes_reached and name not in reached:
                reached[name] = (attempt, lanes_reached)
                found += 1

        # loads chosen greedily until every cell found in this round is reached
        pending = {name: mask for name, (when, mask) in reached.items() if when == attempt}
        while pending:
            counts = [0] * lanes
            for mask in pending.values():
                for lane, bit in enumerate(reversed(bin(mask)[2:])):
                    if bit == "1":
                        counts[lane] += 1
            lane = counts.index(max(counts))
            values = "".join("1" if loads[name] >> lane & 1 else "0" for name in chain_names)
            targets = sorted(name for name, mask in pending.items() if mask >> lane & 1)
            chosen.append((values, targets))
            pending = {name: mask for name, mask in pending.items() if not mask >> lane & 1}
        if found == 0:
            break
    return chosen, unknown_registers, gate_states
