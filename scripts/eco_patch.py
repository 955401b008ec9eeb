#!/usr/bin/env python3
"""Functional patch from the base's routed netlist to the synthesis of the patched RTL.

Both netlists are simulated on the same random values of every register output, port and
macro output. A register of the new netlist whose next state differs from the base's, or
that the base lacks, takes its fan-in cone from the new netlist, cut wherever a net of the
base computes the same function, so only logic that the base lacks is copied. The patch is
then applied to a model of the base netlist and simulated again, and every register, port
and macro input must match the new netlist. The result is a Tcl file of cells and
connections that the ECO stage builds on the routed database.
"""
import argparse
import collections
import hashlib
import re
import sys

import numpy

WORDS = 64
OUTPUTS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "HI", "LO", "GCLK"}
BIASES = [0.5, 0.1, 0.9, 0.02, 0.98, 0.3, 0.7, 0.5]
ALL_ONES = numpy.uint64(0xFFFFFFFFFFFFFFFF)


# Netlists
def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.group(1), match.group(2), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", body):
            pin, expression = pin_match.group(1), pin_match.group(2)
            if expression.startswith("{"):
                bits = re.findall(r"\\\S+|[^\s,{}]+", expression)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            elif expression:
                pins[pin] = plain(expression)
        cells[plain(name)] = (master, pins)
    return ports, cells


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Cell functions from Liberty
def read_functions(path):
    text = open(path).read()
    functions = {}
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        outputs = {}
        pin_starts = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        for pin_index, pin_match in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
            pin_body = body[pin_match.end():pin_end]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
            if direction and direction.group(1) == "output" and function:
                if re.search(r"\bI?Q", function.group(1)) or "IQ" in function.group(1):
                    SEQUENTIAL.add(match.group(1))
                    continue
                outputs[pin_match.group(1)] = compile(python_expression(function.group(1)), "liberty", "eval")
        if "clock_gating_integrated_cell" in body or re.search(r"\b(ff|latch)\s*\(", body):
            SEQUENTIAL.add(match.group(1))
            outputs = {}
        functions[match.group(1)] = outputs
    return functions


def python_expression(expression):
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONE", expression)
    return re.sub(r"\b0\b", "ZERO", expression)


SEQUENTIAL = set()


def sequential(master):
    return master.startswith("sky130_sram") or master in SEQUENTIAL


# Simulation
HINTS = []


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    biases = numpy.array([BIASES[word % len(BIASES)] for word in range(WORDS)])
    bits = (generator.random((WORDS, 64)) < biases[:, None]).astype(numpy.uint64)
    words = (bits << numpy.arange(64, dtype=numpy.uint64)).sum(axis=1, dtype=numpy.uint64)
    for hint in HINTS:
        if hint(key, None) is None:
            continue
        for word in range(WORDS):
            fixed = hint(key, word)
            if fixed is not None:
                words[word] = ALL_ONES if fixed else numpy.uint64(0)
    return words


class Design:
    def __init__(self, ports, cells, functions):
        self.ports = ports
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            outputs = self.output_pins(master)
            for pin, net in pins.items():
                if pin in outputs or (sequential(master) and pin.split("[")[0] in ("Q", "Q_N", "GCLK", "dout0", "dout1")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_pins(self, master):
        if master.startswith("sky130_sram"):
            return set()
        return set(self.functions.get(master, {})) | ({"HI", "LO"} if "conb" in master else set())

    def simulate(self):
        values = {}
        zero = numpy.zeros(WORDS, dtype=numpy.uint64)
        ones = numpy.full(WORDS, ALL_ONES)
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = source_value("port:" + port)
        pending = []
        for name, (master, pins) in self.cells.items():
            if "conb" in master:
                if "HI" in pins:
                    values[pins["HI"]] = ones
                if "LO" in pins:
                    values[pins["LO"]] = zero
            elif sequential(master):
                for pin, net in pins.items():
                    if net in self.driver and self.driver[net][0] == name:
                        values[net] = source_value(f"{name}/{pin}")
            elif self.functions.get(master):
                pending.append(name)
        # Cells in topological order
        waiting_on = {}
        users = collections.defaultdict(list)
        ready = []
        for name in pending:
            master, pins = self.cells[name]
            function = self.functions[master]
            count = 0
            for pin, net in pins.items():
                if pin not in function and net not in values and net in self.driver:
                    count += 1
                    users[net].append(name)
            waiting_on[name] = count
            if count == 0:
                ready.append(name)
        self.order = []
        while ready:
            name = ready.pop()
            master, pins = self.cells[name]
            function = self.functions[master]
            scope = {"ONE": ones, "ZERO": zero}
            for pin, net in pins.items():
                if pin not in function:
                    scope[pin] = values.get(net, zero)
            for pin, code in function.items():
                if pin in pins:
                    net = pins[pin]
                    values[net] = eval(code, {}, scope)
                    for user in users.pop(net, []):
                        waiting_on[user] -= 1
                        if waiting_on[user] == 0:
                            ready.append(user)
            self.order.append(name)
        if len(self.order) != len(pending):
            stuck = [name for name in pending if waiting_on[name] > 0]
            raise SystemExit(f"eco patch: {len(stuck)} cells are in a loop, for example {stuck[:3]}")
        self.values = values
        return values


def signature(value):
    return value.tobytes()


# Registers and the pins whose function must agree
def checked_pins(design):
    pins = {}
    for name, (master, connections) in design.cells.items():
        if not sequential(master):
            continue
        for pin, net in connections.items():
            base_pin = pin.split("[")[0]
            if base_pin in ("Q", "Q_N", "GCLK", "dout0", "dout1", "CLK", "clk0", "clk1", "SCD", "SCE"):
                continue
            pins[(name, pin)] = net
    for port, direction in design.ports.items():
        # The scan chains exist only in the layout, so their outputs are not compared.
        if direction == "output" and not port.startswith("scan_out"):
            pins[("port", port)] = port
    return pins


class Rules:
    """What a rules file sees: base nets by register or by function, and cells to add."""

    def __init__(self, base, new, base_values, by_function, new_registers, patch_cells, rewires, handled):
        self.base = base
        self.new = new
        self.values = base_values
        self.by_function = by_function
        self.new_registers = new_registers
        self.patch_cells = patch_cells
        self.rewires = rewires
        self.handled = handled
        self.cells = []
        self.ones = numpy.full(WORDS, ALL_ONES)
        self.registers = [name for name, (master, _) in base.cells.items() if sequential(master)]

    def register(self, pattern):
        names = [name for name in self.registers if re.fullmatch(pattern, name)]
        names += [name for name in self.new_registers if re.fullmatch(pattern, name)]
        if len(names) != 1:
            raise SystemExit(f"eco patch rules: {pattern} matches {len(names)} registers")
        return names[0]

    def q(self, pattern):
        name = self.register(pattern)
        if name in self.new_registers:
            return ("register", f"{name}/Q")
        return ("base", self.base.cells[name][1]["Q"])

    def value(self, pattern):
        return self.values[self.q(pattern)[1]]

    def pin_net(self, register, pin):
        return self.base.cells[register][1][pin]

    def function(self, value):
        """The base net that computes this value, found by simulation."""
        key = signature(value)
        if key not in self.by_function:
            raise SystemExit("eco patch rules: no base net computes the function asked for")
        return ("base", self.by_function[key])

    def cell(self, master, name, **pins):
        outputs = {pin: f"{name}_{pin.lower()}" for pin in ("X", "Y") if pin in pins and pins[pin] is None}
        inputs = {pin: ref for pin, ref in pins.items() if ref is not None}
        self.patch_cells[name] = (master, inputs, outputs)
        self.cells.append(name)
        return ("patch", next(iter(outputs.values())))

    def rewire(self, register, pin, ref):
        self.rewires.append((register, pin, ref))
        self.handled.add((register, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--rules", help="Python file whose patch(api) builds some changed inputs by hand")
    arguments = parser.parse_args()

    rules = {}
    if arguments.rules:
        exec(compile(open(arguments.rules).read(), arguments.rules, "exec"), rules)
        if "hint" in rules:
            HINTS.append(rules["hint"])
    functions = read_functions(arguments.liberty)
    base = Design(*read_netlist(arguments.base), functions)
    new = Design(*read_netlist(arguments.new), functions)
    base_values = base.simulate()
    new_values = new.simulate()
    print(f"eco patch: base {len(base.cells)} cells, new {len(new.cells)} cells, {WORDS * 64} random states")

    # Base nets by function, the plainer name first
    def rank(net):
        return (net.startswith("spare_"), re.match(r"(net|rebuffer|split|max_length|place|wire|hold)\d*", net) is not None, len(net))

    by_function = {}
    for net in sorted(base_values, key=rank):
        by_function.setdefault(signature(base_values[net]), net)
    # Every base net of each function, so the stage can take the copy nearest its loads
    copies = collections.defaultdict(list)
    for net, value in base_values.items():
        key = signature(value)
        if key in by_function and not net.startswith("spare_") and net not in base.ports:
            copies[by_function[key]].append(net)

    # Registers and outputs whose function changed
    base_pins = checked_pins(base)
    new_pins = checked_pins(new)
    changed = []
    new_registers = []
    for key, net in sorted(new_pins.items()):
        name, pin = key
        if name != "port" and name not in base.cells:
            if name not in new_registers:
                new_registers.append(name)
            continue
        if key not in base_pins:
            raise SystemExit(f"eco patch: the base has no pin {name}/{pin}")
        if signature(base_values[base_pins[key]]) != signature(new_values[net]):
            changed.append(key)
    unchanged = len(new_pins) - len(changed) - sum(1 for key in new_pins if key[0] in new_registers)
    groups = collections.Counter(re.sub(r"\[\d+\]", "[]", f"{name}/{pin}") for name, pin in changed)
    for group, count in sorted(groups.items()):
        print(f"eco patch: changed {count:4d} x {group}")
    print(f"eco patch: {len(changed)} register and port inputs changed, {len(new_registers)} new registers, "
          f"{unchanged} inputs unchanged")
    missing = [key for key in base_pins if key[0] != "port" and key[0] not in new.cells
               and not key[0].startswith("spare_") and "sdlclkp" not in base.cells[key[0]][0]]
    if missing:
        raise SystemExit(f"eco patch: registers of the base missing from the new netlist: {missing[:5]}")

    # Support on the new registers
    # Every functional difference comes in through the new registers, so a net that reads
    # one of them is never taken for a base net, however alike their values are.
    reads_new = {}

    def reads_new_register(net):
        if net in reads_new:
            return reads_new[net]
        reads_new[net] = False
        result = False
        if net in new.driver:
            cell, pin = new.driver[net]
            master, pins = new.cells[cell]
            if cell in new_registers:
                result = True
            elif not sequential(master):
                result = any(reads_new_register(input_net) for input_pin, input_net in pins.items()
                             if input_pin not in functions.get(master, {}))
        reads_new[net] = result
        return result

    sys.setrecursionlimit(100000)
    for key, net in sorted(new_pins.items()):
        if key[0] in new_registers or key in changed:
            continue
        if reads_new_register(net):
            changed.append(key)
    print(f"eco patch: {len(changed)} register and port inputs read a new register or changed their function")

    # Cone copy with cuts at base nets
    patch_cells = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        value = new_values.get(net)
        # A value that never changes in the simulation may only be a state that no
        # random value reached, so such a net is cut only where the new netlist ties it.
        constant = value is not None and (not value.any() or (value == ALL_ONES).all())
        tied = net in new.driver and "conb" in new.cells[new.driver[net][0]][0]
        if value is not None and signature(value) in by_function and not reads_new_register(net) \
                and (tied or not constant):
            found = ("base", by_function[signature(value)])
        elif net in new.driver and new.driver[net][0] in new_registers:
            register, pin = new.driver[net]
            found = ("register", f"{register}/{pin}")
        elif net in new.driver:
            cell, pin = new.driver[net]
            master, pins = new.cells[cell]
            if sequential(master):
                raise SystemExit(f"eco patch: {net} comes from register {cell}, which the base lacks")
            references[net] = ("patch", net)
            inputs = {}
            for input_pin, input_net in pins.items():
                if input_pin not in functions[master]:
                    inputs[input_pin] = reference(input_net)
            patch_cells[cell] = (master, inputs, {pin: net for pin, net in pins.items() if pin in functions[master]})
            found = ("patch", net)
        else:
            raise SystemExit(f"eco patch: no driver and no base net for {net}")
        references[net] = found
        return found

    sys.setrecursionlimit(100000)
    rewires = []
    handled = set()
    if arguments.rules:
        api = Rules(base, new, base_values, by_function, new_registers, patch_cells, rewires, handled)
        rules["patch"](api)
        print(f"eco patch: {len(handled)} changed inputs built by the rules, {len(api.cells)} cells")
    for name, pin in changed:
        if (name, pin) in handled:
            continue
        if name == "port":
            raise SystemExit(f"eco patch: output {pin} changed, which the patch does not cover")
        rewires.append((name, pin, reference(new_pins[(name, pin)])))
    registers = []
    for name in new_registers:
        master, pins = new.cells[name]
        inputs = {}
        for pin, net in pins.items():
            if pin.split("[")[0] in ("Q", "Q_N", "CLK"):
                continue
            inputs[pin] = reference(net)
        registers.append((name, master, inputs))

    # Check: the patched base computes what the new netlist computes
    patched_cells = dict(base.cells)
    for cell, (master, inputs, outputs) in patch_cells.items():
        pins = {pin: f"patch:{ref[1]}" if ref[0] == "patch" else ref[1] for pin, ref in inputs.items()}
        pins.update({pin: f"patch:{net}" for pin, net in outputs.items()})
        patched_cells[f"patch:{cell}"] = (master, pins)
    for name, pin, ref in rewires:
        master, pins = patched_cells[name]
        pins = dict(pins)
        pins[pin] = f"patch:{ref[1]}" if ref[0] == "patch" else ref[1]
        patched_cells[name] = (master, pins)
    for name, master, inputs in registers:
        pins = {pin: f"patch:{ref[1]}" if ref[0] == "patch" else ref[1] for pin, ref in inputs.items()}
        for pin, net in new.cells[name][1].items():
            if pin.split("[")[0] in ("Q", "Q_N"):
                pins[pin] = f"{name}/{pin}"
        patched_cells[name] = (master, pins)
    patched = Design(base.ports, patched_cells, functions)
    patched_values = patched.simulate()
    faults = []
    for key, net in new_pins.items():
        name, pin = key
        patched_net = patched_cells[name][1][pin] if name != "port" else net
        if signature(patched_values[patched_net]) != signature(new_values[net]):
            faults.append(f"{name}/{pin}")
    if faults:
        raise SystemExit(f"eco patch: the patched base differs from the new netlist at {len(faults)} pins: {faults[:5]}")
    kinds = collections.Counter(master.replace("sky130_fd_sc_hd__", "") for master, _, _ in patch_cells.values())
    print(f"eco patch: {len(patch_cells)} cells copied ({', '.join(f'{k} {n}' for k, n in kinds.most_common())}), "
          f"{len(rewires)} register inputs rewired, {len(registers)} registers added; "
          f"the patched base matches the new netlist at all {len(new_pins)} pins")

    # Tcl
    def tcl_reference(ref):
        return "{" + f"{ref[0]} {{{ref[1]}}}" + "}"

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {arguments.base} and {arguments.new}\n")
        out.write("set patch_cells {\n")
        for cell, (master, inputs, outputs) in sorted(patch_cells.items()):
            pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in sorted(inputs.items()))
            outs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(outputs.items()))
            out.write(f"  {{{{{cell}}} {master} {{{pins}}} {{{outs}}}}}\n")
        out.write("}\n")
        out.write("set patch_registers {\n")
        for name, master, inputs in registers:
            pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in sorted(inputs.items()))
            out.write(f"  {{{{{name}}} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set patch_rewires {\n")
        for name, pin, ref in rewires:
            out.write(f"  {{{{{name}}} {pin} {tcl_reference(ref)}}}\n")
        out.write("}\n")
        used = set()
        for master, inputs, outputs in patch_cells.values():
            used.update(ref[1] for ref in inputs.values() if ref[0] == "base")
        for name, master, inputs in registers:
            used.update(ref[1] for ref in inputs.values() if ref[0] == "base")
        used.update(ref[1] for name, pin, ref in rewires if ref[0] == "base")
        out.write("# Base nets of the same function as each net that the patch reads\n")
        out.write("set patch_copies {\n")
        for net in sorted(used):
            others = [other for other in copies.get(net, [net]) if other != net]
            out.write(f"  {{{net}}} {{{' '.join('{' + other + '}' for other in others)}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
