#!/usr/bin/env python3
"""Clock insertion delay, skew and shift-phase windows of a level's clock-tree or routed database."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
CORNERS = ("slow", "fast")
CORE_CLOCK = re.compile(r"clk(_\w+)?$")
SHIFT_CLOCK = re.compile(r"shift_clk(\d)(_\w+)?$")
SHIFT_PERIOD = 10000.0

# tree leaves of the kit's tree builder hold a few tens of pins, so a net with more, or a clock port
# wired straight to registers, means that no tree has been built
LEAF_LIMIT = 64

LIMITS = {
    "pa_slice": {"insertion": 350.0, "level_skew": 80.0},
    "alioth_pa": {"insertion": 600.0, "level_skew": 80.0, "block_skew": 100.0, "shift_insertion": 710.0,
                  "phase_clearance": 2000.0},
}


class Failure(Exception):
    pass


def collect(options, mode, corner):
    """Run the timing session of one mode at one corner and read what it wrote."""
    output = options.work / f"{mode}_{corner}.txt"
    log = options.work / f"{mode}_{corner}.log"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, DATABASE=str(options.database), SDC=f"constraints/{options.level}.{mode}.sdc",
                       CORNERS=corner, OUTPUT=str(output), BLOCKS=" ".join(options.block_masters),
                       SPEF=options.spef or "")
    command = shlex.split(options.runner) + [str(HERE / "check_clocks.tcl")]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"the {mode} timing at the {corner} corner timed out, see {log}")
    if status != 0 or not output.is_file():
        errors = [line for line in log.read_text().splitlines() if "ERROR" in line]
        raise Failure(f"the {mode} timing at the {corner} corner failed with {status}"
                      f"{': ' + errors[0] if errors else ''}, see {log}")

    session = {"clocks": {}, "sinks": [], "nets": []}
    for number, line in enumerate(output.read_text().splitlines(), 1):
        words = line.split()
        if words[0] == "parasitics":
            session["parasitics"] = " ".join(words[1:])
        elif words[0] == "corner" and len(words) == 2:
            session["corner"] = words[1]
        elif words[0] == "clock" and len(words) == 3:
            session["clocks"][words[1]] = float(words[2])
        elif words[0] == "sink" and len(words) == 7:
            session["sinks"].append({"pin": words[1], "kind": words[2], "master": words[3], "clock": words[4],
                                     "early": float(words[5]), "late": float(words[6])})
        elif words[0] == "net" and len(words) == 4:
            session["nets"].append({"name": words[1], "sinks": int(words[2]), "driver": words[3]})
        else:
            raise Failure(f"{output}:{number}: unparsed line: {line}")
    if session.get("corner") != corner or not session["sinks"]:
        raise Failure(f"{output} holds no sinks at the {corner} corner")
    return session


def tree_problems(session):
    problems = []
    for net in session["nets"]:
        if net["driver"].startswith("port:"):
            problems.append(f"clock port {net['driver'][5:]} drives {net['sinks']} clock pins with no tree")
        elif net["sinks"] > LEAF_LIMIT:
            problems.append(f"net {net['name']} drives {net['sinks']} clock pins unbuffered")
    return problems


def insertion(sink, session):
    return sink["early"] - session["clocks"][sink["clock"]], sink["late"] - session["clocks"][sink["clock"]]


def spread(values):
    return (min(value[0] for value in values), max(value[1] for value in values)) if values else None


def judge(options, results, blocks):
    limits = LIMITS[options.level]
    failures = []
    lines = []
    summary = {}
    for corner in CORNERS:
        func = results[("func", corner)]
        problems = tree_problems(func)
        if problems:
            failures.append(f"{corner}: no clock tree: {problems[0]}"
                            + (f", and {len(problems) - 1} more such nets" if len(problems) > 1 else ""))

        # core clock: the level's own flops, latches and macros, and the hardened blocks behind their pins
        core = [sink for sink in func["sinks"] if CORE_CLOCK.match(sink["clock"])]
        own = [insertion(sink, func) for sink in core if sink["kind"] != "block"]
        registers = [insertion(sink, func) for sink in core if sink["kind"] in ("register", "latch")]
        if not own:
            raise Failure(f"{corner}: no register on the core clock")
        own_range = spread(own)
        register_range = spread(registers)
        summary[corner] = {"early": own_range[0], "late": own_range[1]}
        lines.append(f"{corner}: core clock at {len(own)} own sinks {own_range[0]:.0f} to {own_range[1]:.0f} ps, "
                     f"skew {own_range[1] - own_range[0]:.0f} ps ({register_range[1] - register_range[0]:.0f} ps "
                     f"over the {len(registers)} flops and latches alone), parasitics {func['parasitics']}")
        if own_range[1] - own_range[0] > limits["level_skew"]:
            failures.append(f"{corner}: skew within the level {own_range[1] - own_range[0]:.0f} ps over "
                            f"{limits['level_skew']:.0f}")

        whole = list(own)
        for sink in core:
            if sink["kind"] != "block":
                continue
            instance = sink["pin"].rsplit("/", 1)[0]
            if instance not in blocks:
                raise Failure(f"no clock figures given for the block {instance}")
            inside = blocks[instance][corner]
            pin_early, pin_late = insertion(sink, func)
            whole.append((pin_early + inside["early"], pin_late + inside["late"]))
            lines.append(f"{corner}: {instance} clock pin at {pin_late:.0f} ps, its sinks "
                         f"{pin_early + inside['early']:.0f} to {pin_late + inside['late']:.0f} ps")
        whole_range = spread(whole)
        if whole_range[1] > limits["insertion"]:
            failures.append(f"{corner}: core insertion {whole_range[1]:.0f} ps over {limits['insertion']:.0f}")
        if len(whole) > len(own):
            lines.append(f"{corner}: core clock over the block {whole_range[0]:.0f} to {whole_range[1]:.0f} ps, "
                         f"skew {whole_range[1] - whole_range[0]:.0f} ps")
            if whole_range[1] - whole_range[0] > limits["block_skew"]:
                failures.append(f"{corner}: skew across the block {whole_range[1] - whole_range[0]:.0f} ps over "
                                f"{limits['block_skew']:.0f}")

        # shift clocks: insertion from test_clk through the divider, and each phase's window of arrivals
        if ("shift", corner) not in results:
            continue
        shift = results[("shift", corner)]
        problems = tree_problems(shift)
        if problems:
            failures.append(f"{corner} shift: no clock tree: {problems[0]}")
        phases = {}
        for sink in shift["sinks"]:
            found = SHIFT_CLOCK.match(sink["clock"])
            if not found:
                continue
            early, late = insertion(sink, shift)
            if sink["kind"] == "block":
                instance = sink["pin"].rsplit("/", 1)[0]
                if instance not in blocks:
                    raise Failure(f"no clock figures given for the block {instance}")
                early += blocks[instance][corner]["early"]
                late += blocks[instance][corner]["late"]
            edge = shift["clocks"][sink["clock"]]
            phases.setdefault(int(found.group(1)), []).append((early, late, edge))
        if sorted(phases) != [0, 1, 2, 3]:
            raise Failure(f"{corner}: shift phases {sorted(phases)} reach registers, expected 0 to 3")
        worst = max(late for sinks in phases.values() for _, late, _ in sinks)
        lines.append(f"{corner}: shift clocks at most {worst:.0f} ps from test_clk")
        if worst > limits["shift_insertion"]:
            failures.append(f"{corner}: shift insertion {worst:.0f} ps over {limits['shift_insertion']:.0f}")
        windows = {phase: (min(edge + early for early, _, edge in sinks), max(edge + late for _, late, edge in sinks))
                   for phase, sinks in phases.items()}
        for phase in range(4):
            following = (phase + 1) % 4
            start = windows[following][0] + (SHIFT_PERIOD if following == 0 else 0.0)
            clearance = start - windows[phase][1]
            lines.append(f"{corner}: phase {phase} arrives {windows[phase][0]:.0f} to {windows[phase][1]:.0f} ps "
                         f"at {len(phases[phase])} sinks, {clearance:.0f} ps clear of phase {following}")
            if clearance < limits["phase_clearance"]:
                failures.append(f"{corner}: phase {phase} only {clearance:.0f} ps clear of phase {following}")
    return failures, lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LIMITS))
    parser.add_argument("--database", required=True, type=pathlib.Path)
    parser.add_argument("--spef", help="extracted parasitics; without them, estimated from placement")
    parser.add_argument("--block", nargs="*", default=[], help="INSTANCE=FIGURES of each hardened block")
    parser.add_argument("--block-masters", nargs="*", default=[])
    parser.add_argument("--runner", required=True, help="command that runs a Tcl script on a saved layout")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--figures", required=True, type=pathlib.Path, help="figures for the level above")
    parser.add_argument("--timeout", type=float, default=1800)
    options = parser.parse_args()

    print(f"clocks {options.level}: {options.database}")
    options.figures.unlink(missing_ok=True)
    try:
        if not options.database.is_file():
            raise Failure(f"{options.database} is missing")
        blocks = {}
        for item in options.block:
            instance, path = item.split("=")
            if not pathlib.Path(path).is_file():
                raise Failure(f"clock figures {path} of {instance} are missing")
            blocks[instance] = json.loads(pathlib.Path(path).read_text())
        options.work.mkdir(parents=True, exist_ok=True)
        modes = ["func", "shift"] if "shift_insertion" in LIMITS[options.level] else ["func"]
        results = {(mode, corner): collect(options, mode, corner) for mode in modes for corner in CORNERS}
        failures, lines, summary = judge(options, results, blocks)
    except Failure as failure:
        print(f"clocks {options.level}: FAIL: {failure}")
        sys.exit(1)
    for line in lines:
        print(f"  {line}")
    for failure in failures:
        print(f"  {failure}")
    options.figures.write_text(json.dumps(summary, indent=1) + "\n")
    if failures:
        print(f"clocks {options.level}: FAIL")
        sys.exit(1)
    print(f"clocks {options.level}: PASS")


if __name__ == "__main__":
    main()
