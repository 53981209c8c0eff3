#!/usr/bin/env python3
"""Plan of a functional ECO: the registers whose next state the patched RTL changes, found by comparing
the fan-in cones of every register in the released and the patched synthesized netlists, and the gates
of those cones in the patched netlist, written for the ECO stage to build in the routed database."""

import argparse
import collections
import gzip
import hashlib
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")
END = re.compile(r"^\s*\);$")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
LIBERTY_FUNCTION = re.compile(r"^\s*function\s*:\s*\"(.*)\"\s*;")
PORT = re.compile(r"^\s*(?:input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*?);$")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
FUNCTION = re.compile(r"^([A-Z0-9]+?)x(p?\d+(p\d+)?f?)_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def read_directions(lefs):
    directions = collections.defaultdict(dict)
    macro = pin = None
    for path in lefs:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.drivers = {}
        self.ports = set()
        current = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                if current is None:
                    match = INSTANCE.match(line)
                    if match and not line.lstrip().startswith(("module", "input", "output", "wire", "inout")):
                        current = (match.group(1), plain(match.group(2)), {})
                    elif line.lstrip().startswith(("input", "output")):
                        declaration = PORT.match(line)
                        if not declaration:
                            raise Failure(f"{path}:{number}: unread port: {line.strip()}")
                        for word in declaration.group(3).split(","):
                            if declaration.group(1) is None:
                                self.ports.add(plain(word))
                                continue
                            high, low = int(declaration.group(1)), int(declaration.group(2))
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports.add(f"{plain(word)}[{bit}]")
                    continue
                match = CONNECTION.match(line)
                if match:
                    pin, value = match.group(1), match.group(2).strip()
                    if value.startswith("{"):
                        bits = [plain(bit) for bit in value.strip("{} ").split(",")]
                        for index, bit in enumerate(bits):
                            current[2][f"{pin}[{len(bits) - 1 - index}]"] = bit
                    else:
                        current[2][pin] = plain(value) if value else None
                elif END.match(line):
                    master, name, pins = current
                    if master not in directions:
                        raise Failure(f"{path}:{number}: cell {master} of {name} is in no LEF")
                    self.cells[name] = (master, pins)
                    current = None
                else:
                    raise Failure(f"{path}:{number}: unread line: {line.strip()}")
        if current is not None:
            raise Failure(f"{path}: the netlist ends inside instance {current[1]}")
        self.directions = directions
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is not None and directions[master].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def is_leaf(self, name):
        master = self.cells[name][0]
        return self.is_register(name) or not master.endswith(("_R", "_L", "_SL")) or master.startswith("TIE")

    def registers(self):
        return {register_name(name): name for name in self.cells if SEQUENTIAL.match(self.cells[name][0])
                and not self.cells[name][0].startswith("ICG")}

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, pins[pin]) for pin in sorted(pins) if self.directions[master].get(pin) == "INPUT"]


def read_functions(liberties):
    """Boolean function of every output pin of the kit's combinational cells, as a Python expression."""
    functions = collections.defaultdict(dict)
    cell = pin = None
    for path in liberties:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIBERTY_FUNCTION.match(line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"[\^']", text):
                        raise Failure(f"{path}: function of {cell}/{pin} uses an operator that is not read: {text}")
                    expression = re.sub(r"!\s*", "~", text).replace("*", "&").replace("+", "|")
                    functions[flavourless(cell)][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def flavourless(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def signatures(netlist, functions, width, seed):
    """Value of every net under the same random values of the leaves (registers, ports, macro pins), so that
    equal functions of the leaves get equal signatures whatever gates implement them."""
    mask = (1 << width) - 1
    values = {}

    def leaf_value(key):
        digest = hashlib.shake_256(f"{seed} {key}".encode()).digest(width // 8)
        return int.from_bytes(digest, "little")

    def leaf(net):
        if net is None:
            raise Failure("an open input")
        if net not in netlist.drivers:
            if net in netlist.ports:
                return leaf_value("port " + net)
            raise Failure(f"net {net} has no driver")
        name, pin = netlist.drivers[net]
        master = netlist.cells[name][0]
        if master.startswith("TIEHI"):
            return mask
        if master.startswith("TIELO"):
            return 0
        if netlist.is_leaf(name):
            return leaf_value(f"leaf {register_name(name)}/{pin}")
        return None

    for start in list(netlist.drivers):
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            name, pin = netlist.drivers[net]
            inputs = netlist.inputs(name)
            pending = [input_net for _, input_net in inputs if input_net not in values]
            if pending:
                if len(stack) > 400000:
                    raise Failure(f"a combinational loop through {name}")
                stack.extend(pending)
                continue
            master = flavourless(netlist.cells[name][0])
            if master not in functions or pin not in functions[master]:
                raise Failure(f"no function for {master}/{pin}")
            value = eval(functions[master][pin], {}, {input_pin: values[input_net] for input_pin, input_net in inputs})
            values[net] = value & mask
            stack.pop()
    return values


def register_signatures(netlist, values):
    result = {}
    for register, instance in netlist.registers().items():
        inputs = netlist.inputs(instance)
        clock = [net for pin, net in inputs if pin == "CLK"]
        clock_source = netlist.drivers.get(clock[0], (clock[0], "")) if clock else None
        result[register] = (flavourless(netlist.cells[instance][0]),
                            tuple((pin, values.get(net)) for pin, net in inputs if pin != "CLK"),
                            register_name(clock_source[0]) if clock_source else None)
    return result


def cone(netlist, roots, kept=()):
    """Gates of the combinational fan-in of the given nets, up to registers, ports, macros, ties and the
    nets that the released logic already carries."""
    gates = []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net is None or net not in netlist.drivers or net in kept:
            continue
        name, _ = netlist.drivers[net]
        if name in seen or netlist.is_leaf(name) and not netlist.cells[name][0].startswith("TIE"):
            continue
        seen.add(name)
        gates.append(name)
        stack.extend(net for _, net in netlist.inputs(name))
    return sorted(gates)


def tcl_reference(value):
    kind = next(iter(value))
    if kind == "register":
        return f"register {{{value['register']}}} {value['pin']}"
    if kind == "instance":
        return f"instance {{{value['instance']}}} {value['pin']}"
    return f"{kind} {{{value[kind]}}}"


def write_tcl(plan, stream):
    """The plan as Tcl lists, each name in braces, for the ECO stage to source."""
    stream.write("# written by flow/eco_cones.py\n")
    stream.write("set eco_registers_added {\n")
    for register in plan["added_registers"]:
        outputs = " ".join(f"{pin} {{{net}}}" for pin, net in register["outputs"].items())
        stream.write(f"  {{{{{register['name']}}} {register['master']} {{{outputs}}}}}\n")
    stream.write("}\nset eco_registers_changed {\n")
    for register in plan["changed_registers"]:
        stream.write(f"  {{{register['name']}}}\n")
    stream.write("}\nset eco_register_inputs {\n")
    for name, pins in plan["register_inputs"].items():
        for pin, value in pins.items():
            stream.write(f"  {{{{{name}}} {pin} {{{tcl_reference(value)}}}}}\n")
    stream.write("}\nset eco_gates {\n")
    for gate in plan["gates"]:
        inputs = " ".join(f"{pin} {{{tcl_reference(value)}}}" for pin, value in gate["inputs"].items())
        outputs = " ".join(f"{pin} {{{net}}}" for pin, net in gate["outputs"].items())
        stream.write(f"  {{{{{gate['name']}}} {gate['master']} {{{inputs}}} {{{outputs}}}}}\n")
    stream.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty, for the cells' functions")
    parser.add_argument("--width", type=int, default=4096, help="random patterns in a signature")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", required=True, help="plan for the ECO stage (JSON)")
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        released = Netlist(args.released, directions)
        patched = Netlist(args.patched, directions)
        functions = read_functions(args.liberty)
        released_values = signatures(released, functions, args.width, args.seed)
        patched_values = signatures(patched, functions, args.width, args.seed)
        released_registers = register_signatures(released, released_values)
        patched_registers = register_signatures(patched, patched_values)
    except (Failure, OSError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    removed = sorted(set(released_registers) - set(patched_registers))
    added = sorted(set(patched_registers) - set(released_registers))
    changed = sorted(register for register in set(patched_registers) & set(released_registers)
                     if patched_registers[register] != released_registers[register])
    if removed:
        print(f"eco_cones: the patch removes registers, which this ECO does not handle: {removed[:5]}",
              file=sys.stderr)
        return 1
    if not added and not changed:
        print("eco_cones: the patched netlist changes no register", file=sys.stderr)
        return 1

    # the cones of new and changed registers from the patched netlist, down to the signals that a gate of the
    # released netlist already gives: the same function of the same registers and ports, by their signatures
    mask = (1 << args.width) - 1
    carried = {}
    for net, value in sorted(released_values.items()):
        if net in released.drivers and not released.is_leaf(released.drivers[net][0]) and value not in (0, mask):
            carried.setdefault(value, net)
    kept = {net: carried[value] for net, value in patched_values.items()
            if value in carried and net in patched.drivers and not patched.is_leaf(patched.drivers[net][0])}
    registers = patched.registers()
    roots = {}
    for register in added + changed:
        instance = registers[register]
        roots[register] = {pin: net for pin, net in patched.inputs(instance) if pin != "CLK"}
    whole = cone(patched, [net for pins in roots.values() for net in pins.values()])
    gates = cone(patched, [net for pins in roots.values() for net in pins.values()], kept)

    def reference(net):
        if net is None:
            raise Failure("an open input in a cone")
        if net in patched.drivers:
            name, pin = patched.drivers[net]
            if name in gates:
                return {"new": net}
            if net in kept:
                return {"released": kept[net]}
            if patched.is_register(name):
                return {"register": register_name(name), "pin": pin}
            if patched.cells[name][0].startswith("TIE"):
                return {"tie": patched.cells[name][0]}
            return {"instance": name, "pin": pin}
        if net in patched.ports:
            return {"port": net}
        raise Failure(f"net {net} has no driver")

    try:
        plan = {
            "added_registers": [{"name": registers[r], "register": r, "master": patched.cells[registers[r]][0],
                                 "clock": patched.cells[registers[r]][1]["CLK"]} for r in added],
            "changed_registers": [{"name": registers[r], "register": r} for r in changed],
            "register_inputs": {registers[r]: {pin: reference(net) for pin, net in roots[r].items()}
                                for r in added + changed},
            "gates": [{"name": name, "master": patched.cells[name][0],
                       "inputs": {pin: reference(net) for pin, net in patched.inputs(name)},
                       "outputs": {pin: net for pin, net in patched.cells[name][1].items()
                                   if directions[patched.cells[name][0]].get(pin) == "OUTPUT" and net}}
                      for name in gates],
        }
        # a register's output that feeds a cone is taken from the database by the register's name
        for register in added:
            for pin, net in patched.cells[registers[register]][1].items():
                if directions[patched.cells[registers[register]][0]].get(pin) == "OUTPUT":
                    plan["added_registers"][added.index(register)].setdefault("outputs", {})[pin] = net
    except Failure as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    with open(args.plan, "w") as stream:
        if args.plan.endswith(".json"):
            json.dump(plan, stream, indent=1)
        else:
            write_tcl(plan, stream)
    with open(args.figures, "w") as stream:
        stream.write(f"registers_added {len(added)}\n")
        stream.write(f"registers_changed {len(changed)}\n")
        stream.write(f"cone_gates {len(gates)}\n")
        stream.write(f"cone_gates_without_reuse {len(whole)}\n")
        stream.write(f"released_nets_reused {len(set(value['released'] for gate in plan['gates'] for value in gate['inputs'].values() if 'released' in value) | set(value['released'] for pins in plan['register_inputs'].values() for value in pins.values() if 'released' in value))}\n")
        for register in added:
            stream.write(f"added {register}\n")
        for register in changed:
            stream.write(f"changed {register}\n")
    print(open(args.figures).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
