#!/usr/bin/env python3
"""Shift simulation of a stitched netlist through every scan chain."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
CHAINS = 4


class Failure(Exception):
    pass


def read_order(path):
    """Chains as lists of ('flop', name, block), ('lockup', name, clock) and ('block', instance, chain).

    A flop of the level names the block whose clock it shares, if any, and shifts on that block's phase."""
    if not path.is_file():
        raise Failure(f"chain order {path} is missing")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "chain" and len(words) == 4:
            current = int(words[1])
            if current in chains:
                raise Failure(f"{path}:{number}: chain {current} appears twice")
            chains[current] = []
        elif current is None:
            raise Failure(f"{path}:{number}: entry before the first chain: {line}")
        elif kind == "flop" and len(words) in (3, 4):
            chains[current].append(("flop", words[1], words[3] if len(words) == 4 else None))
        elif kind == "lockup" and len(words) == 4:
            chains[current].append(("lockup", words[1], words[3]))
        elif kind == "block" and len(words) == 4:
            chains[current].append(("block", words[1], int(words[3])))
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def read_modules(path):
    """Module name to (ports, scan flop instances, other instances) of a written netlist."""
    if not path.is_file():
        raise Failure(f"netlist {path} is missing")
    modules = {}
    text = path.read_text()
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        ports = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body,
                                       re.MULTILINE):
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
            for port in declaration.group(5).split(","):
                ports[port.strip()] = (declaration.group(1), width)
        flops = set()
        instances = set()
        for instance in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.MULTILINE):
            cell, inst = instance.group(1), instance.group(2).lstrip("\\")
            if cell in ("input", "output", "inout", "wire", "assign"):
                continue
            (flops if cell.startswith("SDFH") else instances).add(inst)
        modules[name] = (ports, flops, instances)
    if not modules:
        raise Failure(f"netlist {path} holds no module")
    return modules


def escaped(path):
    return ".".join(f"\\{part} " for part in path)


def expand(level_order, blocks, phases):
    """Each chain as a list of (hierarchical path, phase) of its flops, scan_in first."""
    expanded = []
    for chain in range(CHAINS):
        flops = []
        for entry in level_order[chain]:
            if entry[0] == "flop" and entry[2] is None:
                flops.append(((entry[1],), 0))
            elif entry[0] == "flop":
                if entry[2] not in phases:
                    raise Failure(f"no shift phase given for {entry[2]}, whose clock {entry[1]} shares")
                flops.append(((entry[1],), phases[entry[2]]))
            elif entry[0] == "block":
                instance, block_chain = entry[1], entry[2]
                if instance not in blocks:
                    raise Failure(f"chain {chain} passes {instance}, whose chain order was not given")
                if instance not in phases:
                    raise Failure(f"no shift phase given for {instance}")
                for inner in blocks[instance][block_chain]:
                    if inner[0] != "flop":
                        raise Failure(f"{instance} chain {block_chain} holds a {inner[0]}, which a block cannot")
                    flops.append(((instance, inner[1]), phases[instance]))
        expanded.append(flops)
    return expanded


def check_netlist(modules, top, level_order, block_modules):
    """Every scan flop of each module is on exactly one chain, and every latch on a chain exists."""
    problems = []
    ports, flops, instances = modules[top]
    listed = [entry[1] for chain in level_order.values() for entry in chain if entry[0] == "flop"]
    if len(listed) != len(set(listed)):
        problems.append(f"{top}: {len(listed) - len(set(listed))} flops are listed twice")
    if set(listed) != flops:
        missing = sorted(flops - set(listed))
        extra = sorted(set(listed) - flops)
        problems.append(f"{top}: {len(missing)} scan flops on no chain {missing[:3]}, "
                        f"{len(extra)} listed flops not in the netlist {extra[:3]}")
    for chain in level_order.values():
        for entry in chain:
            if entry[0] in ("lockup", "block") and entry[1] not in instances:
                problems.append(f"{top}: {entry[0]} {entry[1]} is not in the netlist")
    for module, order in block_modules.items():
        problems += check_netlist(modules, module, order, {})
    return problems


def write_bench(work, top, ports, chains, options):
    flops = [flop for chain in chains for flop in chain]
    starts = []
    start = 0
    for chain in chains:
        starts.append(start)
        start += len(chain)
    lengths = [len(chain) for chain in chains]
    holds = dict(item.split("=") for item in options.hold)

    connections = []
    for port, (direction, width) in ports.items():
        if port == options.clock:
            signal = "test_clock"
        elif port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
            signal = port
        elif direction == "input":
            signal = f"{width}'d{holds.get(port, 0)}"
        else:
            signal = ""
        connections.append(f"    .{port}({signal})")
    for needed in (options.clock, "scan_in", "scan_out", "scan_en", "scan_mode"):
        if needed not in ports:
            raise Failure(f"{top} has no port {needed}")

    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int PHASES = {options.phases};",
        f"  localparam real PERIOD_NS = {options.period};",
        f"  localparam int CLEAR_CYCLES = {options.clear_cycles};",
        f"  localparam int FLOPS = {len(flops)};",
        f"  localparam int MAX_LENGTH = {max(lengths)};",
        f"  localparam int CHAIN_START [CHAINS] = '{{{', '.join(map(str, starts))}}};",
        f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"  localparam int FLOP_PHASE [FLOPS] = '{{{', '.join(str(phase) for _, phase in flops)}}};",
        "",
        "  logic test_clock;",
        "  logic scan_mode;",
        "  logic scan_en;",
        "  logic [3:0] scan_in;",
        "  wire [3:0] scan_out;",
        "  wire [FLOPS-1:0] flop_clock;",
        "  wire [FLOPS-1:0] flop_data;",
        "  wire [FLOPS-1:0] flop_state;",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
    ]
    for index, (path, _) in enumerate(flops):
        name = "dut." + escaped(path)
        lines.append(f"  assign flop_clock[{index}] = {name}.CLK;")
        lines.append(f"  assign flop_data[{index}] = {name}.D;")
        lines.append(f"  assign flop_state[{index}] = {name}.QN;")
    lines += ["", '  `include "scan_sequence.svh"', "endmodule", ""]
    bench = work / "scan_tb.sv"
    bench.write_text("\n".join(lines))

    file_list = work / "files.f"
    sources = [options.cells, *options.model, *options.netlist, bench]
    for source in sources:
        if not pathlib.Path(source).is_file():
            raise Failure(f"{source} is missing")
    file_list.write_text("\n".join([f"+incdir+{HERE}", *map(str, sources)]) + "\n")
    (work / "flops.txt").write_text("".join(".".join(path) + "\n" for path, _ in flops))
    return file_list, [".".join(path) for path, _ in flops]


def run(command, log, timeout):
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.monotonic() - started


def judge(log, names, lengths, status):
    text = log.read_text()
    failures = []
    chains = {int(m[0]): tuple(map(int, m[1:])) for m in re.findall(
        r"^CHAIN (\d+) length (\d+) measured (-?\d+) load_errors (\d+) order_errors (\d+) unload_errors (\d+)$",
        text, re.MULTILINE)}
    phases = {int(m[0]): int(m[1]) for m in re.findall(r"^PHASE (\d+) clocked (\d+)$", text, re.MULTILINE)}
    capture = re.search(r"^CAPTURE flops (\d+) clocked (\d+) changed (\d+) held (\d+) unknown_clock (\d+) "
                        r"double_clocked (\d+) capture_errors (\d+) held_errors (\d+) phase_errors (\d+)$",
                        text, re.MULTILINE)
    done = re.search(r"^SHIFT_DONE time_ns (\S+)$", text, re.MULTILINE)
    if status != 0:
        failures.append("the simulation timed out" if status is None else f"the simulator exited with {status}")
    if not done or not capture or sorted(chains) != list(range(CHAINS)):
        failures.append("the simulation log lacks its figures")
        return failures, []

    figures = []
    for chain, (length, measured, load, order, unload) in sorted(chains.items()):
        figures.append(f"chain {chain}: {length} flops, first known bit after {measured} shifts, "
                       f"{load} load, {order} order and {unload} unload mismatches")
        if length != lengths[chain] or measured != length:
            failures.append(f"chain {chain} shifts through {measured} flops, its order lists {lengths[chain]}")
        if load or order or unload:
            failures.append(f"chain {chain} has {load} load, {order} order and {unload} unload mismatches")
    flops, clocked, changed, held, unknown, double, wrong, held_wrong, phase_wrong = map(int, capture.groups())
    figures.append(f"capture: {clocked} of {flops} flops clocked "
                   f"({', '.join(f'phase {p} {n}' for p, n in sorted(phases.items()))}), {held} held by their "
                   f"clock gates, {unknown} with an unknown clock, {changed} changed")
    if clocked == 0 or changed == 0:
        failures.append("the capture pulse clocked or changed no flop")
    if unknown or double:
        failures.append(f"{unknown} flops saw an unknown clock and {double} more than one edge in capture")
    if wrong or held_wrong or phase_wrong:
        failures.append(f"capture: {wrong} flops missed their D, {held_wrong} unclocked flops changed, "
                        f"{phase_wrong} clocked on the wrong phase")
    for index in sorted({int(m) for m in re.findall(r"flop (\d+)", text)})[:10]:
        figures.append(f"mismatch at flop {index}: {names[index]}")
    figures.append(f"simulated {float(done.group(1)):.0f} ns")
    return failures, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level under test")
    parser.add_argument("--netlist", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--order", required=True, type=pathlib.Path, help="the level's scan_order.txt")
    parser.add_argument("--block", nargs="*", default=[],
                        help="INSTANCE=MODULE:ORDER:PHASE for each hardened block on the chains")
    parser.add_argument("--clock", required=True, help="port that the tester clocks")
    parser.add_argument("--phases", required=True, type=int, help="shift phases from that clock")
    parser.add_argument("--period", required=True, type=float, help="tester clock period in ns")
    parser.add_argument("--clear-cycles", type=int, default=0, help="tester clock cycles before scan_mode rises")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE for inputs that are not held at 0")
    parser.add_argument("--cells", required=True, type=pathlib.Path)
    parser.add_argument("--model", nargs="*", default=[], type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--simulate", required=True, help="simulator command, given files and top")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=float, default=1800)
    options = parser.parse_args()

    print(f"scan shift {options.top}: {' '.join(map(str, options.netlist))}")
    try:
        options.work.mkdir(parents=True, exist_ok=True)
        modules = {}
        for netlist in options.netlist:
            modules.update(read_modules(netlist))
        if options.top not in modules:
            raise Failure(f"no module {options.top} in the netlists")
        order = read_order(options.order)
        blocks = {}
        phases = {}
        block_orders = {}
        for item in options.block:
            instance, spec = item.split("=")
            module, block_order, phase = spec.split(":")
            if module not in modules:
                raise Failure(f"no module {module} in the netlists for {instance}")
            blocks[instance] = block_orders.setdefault(module, read_order(pathlib.Path(block_order)))
            phases[instance] = int(phase)
        problems = check_netlist(modules, options.top, order, block_orders)
        if problems:
            raise Failure("; ".join(problems))
        chains = expand(order, blocks, phases)
        lengths = [len(chain) for chain in chains]
        file_list, names = write_bench(options.work, options.top, modules[options.top][0], chains, options)
        command = shlex.split(options.simulate) + ["-f", str(file_list), "--top", "scan_tb", "--seed", options.seed]
        log = options.work / "scan.log"
        status, seconds = run(command, log, options.timeout)
        failures, figures = judge(log, names, lengths, status)
    except Failure as failure:
        print(f"scan shift {options.top}: FAIL: {failure}")
        sys.exit(1)
    for figure in figures:
        print(f"  {figure}")
    print(f"  run time {seconds:.0f} s, log {log}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"scan shift {options.top}: FAIL")
        sys.exit(1)
    print(f"scan shift {options.top}: PASS, {len(chains)} chains of {', '.join(map(str, lengths))} flops")


if __name__ == "__main__":
    main()
