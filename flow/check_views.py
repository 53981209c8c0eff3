#!/usr/bin/env python3
"""The hand-off views of a level read back in fresh timing sessions, one for each mode and corner."""

import argparse
import hashlib
import os
import pathlib
import re
import shlex
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typical", "fast")
COMPARE_CORNERS = ("slow", "fast")
COMPARE_SHARE = 0.05

MESSAGE = re.compile(r"\[(WARNING|ERROR) (\S+)\] (.*)$")
STEP = re.compile(r"check step (\w+)$")
NO_LIBERTY = re.compile(r"LEF master (\S+) has no liberty cell\.$")
UNANNOTATED = re.compile(r"Found (\d+) (partially )?unannotated drivers\.$")
CLOCK = re.compile(r"create_clock -name (\S+) -period ([\d.]+) .*\[get_ports \{(\S+)\}\]$")
GENERATED = re.compile(r"create_generated_clock -name (\S+) .*-source \[get_(ports|pins) \{(\S+)\}\]")
MASTER = re.compile(r"-master_clock \[get_clocks \{(\S+)\}\]")
PORT_DELAY = re.compile(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$")
KEPT = re.compile(r"set_(case_analysis|load) ")

# warnings that name no fault of a view: a pin with no timing arc, which a constant output has, and two
# pins of a timing model that one net joins
NOTED = {"STA-9716", "STA-3792"}


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def notes(self, notes):
        unique = list(dict.fromkeys(notes))
        for note in unique[:4]:
            self.say(f"  note: {note}")
        if len(unique) > 4:
            self.say(f"  and {len(unique) - 4} more notes")

    def check(self, name, problems, passed_detail):
        if problems:
            self.failed += 1
            self.say(f"FAIL {name}: {problems[0]}")
            for problem in problems[1:8]:
                self.say(f"  {problem}")
            if len(problems) > 8:
                self.say(f"  and {len(problems) - 8} more")
        else:
            self.say(f"PASS {name}: {passed_detail}")


def timing_view(views, level, mode, corner):
    """The functional timing view carries no mode in its name, as the level above reads it."""
    return views / (f"{level}_{corner}.lib" if mode == "func" else f"{level}_{mode}_{corner}.lib")


def expected_files(level, view_modes):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    names += [timing_view(pathlib.Path(), level, mode, corner).name for mode in view_modes for corner in CORNERS]
    return list(dict.fromkeys(names))


def check_manifest(views, level, view_modes):
    """Every view is present and matches the checksum that the manifest gives it."""
    manifest = views / "MANIFEST"
    if not manifest.is_file():
        return [f"{manifest} is missing"], ""
    listed = {}
    commit = ""
    for line in manifest.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]):
            listed[words[1]] = words[0]
        elif words[:1] == ["commit"]:
            commit = " ".join(words[1:])
    problems = [f"{name} is not in the manifest" for name in expected_files(level, view_modes)
                if name not in listed]
    for name, digest in sorted(listed.items()):
        path = views / name
        if not path.is_file():
            problems.append(f"{name} is listed but missing")
            continue
        with open(path, "rb") as stream:
            actual = hashlib.file_digest(stream, "sha256").hexdigest()
        if actual != digest:
            problems.append(f"{name} does not match its checksum in the manifest")
    if not commit:
        problems.append("the manifest names no commit")
    return problems, f"{len(listed)} files match their checksums; built from {commit}"


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Whether each net of the parasitics file is whole, and every pin that its connections name."""
    problems = []
    names = {}
    pins = set()
    opened = closed = 0
    section = ""
    with open(path, errors="replace") as stream:
        first = stream.readline()
        if not first.startswith("*SPEF"):
            problems.append(f"{path.name} does not begin with a *SPEF header")
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*D_NET", "*END"):
                section = words[0]
            if words[0] == "*D_NET":
                opened += 1
            elif words[0] == "*END":
                closed += 1
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                pin = words[1]
                if pin.startswith("*"):
                    mapped, _, inner = pin.partition(":")
                    pin = names.get(mapped, mapped) + ("/" + inner if inner else "")
                pins.add(unescape(pin))
            last = words
    if opened == 0:
        problems.append(f"{path.name} holds no net")
    if opened != closed or last != ["*END"]:
        problems.append(f"{path.name} ends inside a net: {opened} nets opened and {closed} closed")
    return problems, pins, opened


def run_session(options, name, settings):
    log = options.work / f"{name}.log"
    environment = dict(os.environ, **settings)
    command = shlex.split(options.runner) + [str(HERE / "check_views.tcl")]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"timed out after {options.timeout:.0f} s, see {log}")
    return status, log


def judge_setup(output, notes):
    """check_setup's findings, less the endpoints and inputs that a path delay bounds and the inputs that
    reach nothing timed, which are kept as notes."""
    verdicts = {}
    for line in pathlib.Path(f"{output}.qualified").read_text().splitlines():
        words = line.split(" ", 2)
        if len(words) == 3:
            verdicts[(words[0], words[1])] = words[2]
    problems = []
    kind = None
    for line in pathlib.Path(f"{output}.setup").read_text().splitlines():
        if not line.strip():
            continue
        if line.startswith("Warning"):
            kind = "port" if "missing set_input_delay" in line else \
                "endpoint" if "unconstrained endpoints" in line else None
            if kind is None:
                problems.append(f"check_setup: {line}")
            continue
        name = line.strip()
        verdict = verdicts.get((kind, name)) if kind else None
        if verdict in ("bounded", "untimed"):
            notes.append(f"{kind} {name} {'is bounded by a path delay' if verdict == 'bounded' else 'reaches nothing timed'}")
        elif kind == "port":
            problems.append(f"check_setup: input {name} has no input delay and {verdict or 'was not traced'}")
        elif kind == "endpoint":
            problems.append(f"check_setup: endpoint {name} is unconstrained")
        else:
            problems.append(f"check_setup: {line}")
    return problems


def judge_session(options, name, settings, view_masters, spef_pins):
    """Problems of one session: a file that was not read whole, a warning once the views are read, an
    unconstrained endpoint or another finding of check_setup, and a driver whose parasitics were left out."""
    output = options.work / name
    for suffix in ("setup", "unannotated", "summary", "ports"):
        pathlib.Path(f"{output}.{suffix}").unlink(missing_ok=True)
    status, log = run_session(options, name, dict(settings, OUTPUT=str(output)))
    problems = []
    notes = []
    kit_cells = set()
    step = ""
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("Error"):
            problems.append(f"{step or 'start'}: {line}")
        found = STEP.search(line)
        if found:
            step = found.group(1)
            continue
        found = MESSAGE.search(line)
        if not found or not step:
            continue
        kind, code, text = found.groups()
        missing = NO_LIBERTY.match(text)
        if kind == "WARNING" and missing and missing.group(1) not in view_masters:
            kit_cells.add(missing.group(1))
        elif kind == "WARNING" and code in NOTED:
            notes.append(f"{code} {text}")
        else:
            problems.append(f"{step}: {kind} {code} {text}")
    if kit_cells:
        notes.append(f"{len(kit_cells)} kit cells without timing, such as {sorted(kit_cells)[0]}")
    if status != 0 or step != "complete":
        problems.insert(0, f"the session stopped at step {step or 'start'} with status {status}, see {log}")
        return problems, "", notes
    problems += judge_setup(output, notes)
    listed = []
    counted = None
    for line in pathlib.Path(f"{output}.unannotated").read_text().splitlines():
        found = UNANNOTATED.match(line.strip())
        if found:
            counted = (counted or 0) + int(found.group(1))
        elif line.strip() and not MESSAGE.search(line):
            listed.append(line.strip())
    if counted is None or counted != len(listed):
        problems.append(f"the unannotated drivers could not be read from {output}.unannotated")
    for pin in listed:
        if unescape(pin) in spef_pins:
            problems.append(f"{pin} has parasitics in the file but none were read")
    summary = " ".join(pathlib.Path(f"{output}.summary").read_text().split())
    return problems, f"{summary}; {len(listed)} drivers without wires", notes


def lefs(options, level_macros, block_lef=None):
    kit = pathlib.Path(options.kit_lefs[0]).parent
    paths = list(options.kit_lefs) + [str(kit / f"{macro}.lef") for macro in level_macros]
    return paths + ([str(block_lef)] if block_lef else [])


def check_level(options, report):
    level = options.level
    views = options.views
    problems, detail = check_manifest(views, level, options.view_modes)
    report.check(f"{level} manifest", problems, detail)

    spefs = {}
    for corner in CORNERS:
        path = views / f"{level}_{corner}.spef"
        if not path.is_file():
            report.check(f"{level} parasitics {corner}", [f"{path} is missing"], "")
            continue
        problems, pins, nets = read_spef(path)
        spefs[corner] = pins
        report.check(f"{level} parasitics {corner}", problems, f"{nets} whole nets")

    block_spefs = {}
    view_masters = {level}
    if options.block:
        view_masters.add(options.block)
        for corner in CORNERS:
            path = options.block_views / f"{options.block}_{corner}.spef"
            block_spefs[corner] = read_spef(path)[1] if path.is_file() else set()

    for mode in options.modes:
        for corner in options.corners:
            name = f"{level}_{mode}_{corner}"
            settings = {
                "CORNERS": corner, "MACROS": " ".join(options.macros), "BLOCK_LIBS": "",
                "LEFS": " ".join(lefs(options, options.macros,
                                      options.block_views / f"{options.block}.lef" if options.block else None)),
                "VIEW_LIBS": str(options.block_views / f"{options.block}_{corner}.lib") if options.block else "",
                "NETLISTS": str(views / f"{level}.v"), "DESIGN": level, "BLOCK_SPEFS": "",
                "SPEF": str(views / f"{level}_{corner}.spef"), "SDC": str(views / f"{level}.{mode}.sdc"),
                "PORT_SLACKS": "0"}
            try:
                problems, detail, notes = judge_session(options, name, settings, view_masters,
                                                        spefs.get(corner, set()))
            except Failure as failure:
                problems, detail, notes = [str(failure)], "", []
            report.check(f"{level} {mode} {corner}", problems, detail)
            report.notes(notes)


def clock_roots(sdc_path):
    """Each port budget's clock of a written constraints file traced to its clock port, with that port's
    period, and the generated clocks that stem from those ports, which flat timing needs to clock the
    registers behind a divider."""
    ports = {}
    parents = {}
    delays = {}
    kept = []
    generated = {}
    for line in sdc_path.read_text().splitlines():
        found = CLOCK.match(line)
        if found:
            ports[found.group(1)] = (found.group(3), float(found.group(2)))
            continue
        found = GENERATED.match(line)
        if found:
            master = MASTER.search(line)
            parents[found.group(1)] = ("clock", master.group(1)) if master else (found.group(2), found.group(3))
            generated[found.group(1)] = line
            continue
        found = PORT_DELAY.match(line)
        if found:
            delays.setdefault(found.group(3), (found.group(1), found.group(2)))
            continue
        if KEPT.match(line):
            kept.append(line)

    def root(clock):
        for _ in range(8):
            if clock in ports:
                return ports[clock]
            kind, name = parents.get(clock, ("", ""))
            if kind == "ports":
                return next((value for value in ports.values() if value[0] == name), None)
            if kind != "clock":
                return None
            clock = name
        return None

    budgets = {port: (direction, root(clock)) for port, (direction, clock) in delays.items()}
    roots = {value[1] for value in budgets.values() if value[1]}
    clocks = [line for name, line in generated.items() if root(name) in roots]
    return budgets, kept, clocks


def comparison_constraints(options, path, roots, kept, generated, derates):
    """Constraints that both the flat netlist and the level's timing view can read: clocks on their ports,
    and every port at no delay against the clock port behind its budget. The flat side adds the generated
    clocks on the level's own pins."""
    lines = []
    clocks = sorted({value[1] for value in roots.values() if value[1]})
    for port, period in clocks:
        lines.append(f"create_clock -name {port} -period {period} [get_ports {{{port}}}]")
    lines += generated
    lines += kept
    for port, (direction, clock) in sorted(roots.items()):
        if clock:
            lines.append(f"set_{direction}_delay 0 -clock [get_clocks {{{clock[0]}}}] [get_ports {{{port}}}]")
    lines += derates
    path.write_text("\n".join(lines) + "\n")


def read_port_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4:
            slacks[words[0]] = {"setup": None if words[2] == "none" else float(words[2]),
                                "hold": None if words[3] == "none" else float(words[3])}
    return slacks


def write_wrapper(netlist, level, path):
    """A module with the level's ports that holds the level as one cell."""
    text = netlist.read_text()
    header = re.search(rf"module {level} \((.*?)\);", text, re.S)
    if not header:
        raise Failure(f"no module {level} in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = []
    for line in text[header.end():].splitlines():
        if line.split()[:1] and line.split()[0] not in ("input", "output", "inout"):
            break
        if line.strip():
            declarations.append(line.strip())
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    path.write_text(f"module {level}_wrapper ({', '.join(ports)});\n" + "\n".join(declarations) +
                    f"\n{level} u_{level} (\n    {connections});\nendmodule\n")


def differences(view, flat, periods):
    """Each port check that both sides time, or either side alone, with the view's slack less the flat one."""
    found = []
    for port, period in sorted(periods.items()):
        for kind in ("setup", "hold"):
            view_slack = view.get(port, {}).get(kind)
            flat_slack = flat.get(port, {}).get(kind)
            if view_slack is None and flat_slack is None:
                continue
            difference = None if view_slack is None or flat_slack is None else view_slack - flat_slack
            found.append((period, port, kind, view_slack, flat_slack, difference))
    return found


def worst(found):
    timed = [item for item in found if item[5] is not None]
    return max(timed, key=lambda item: abs(item[5])) if timed else None


def over_share(found):
    return [item for item in found if item[5] is None or abs(item[5]) > COMPARE_SHARE * item[0]]


def compare(options, report, mode, wrapper):
    """The level's timing view of one mode at its ports against flat timing of the same views."""
    level = options.level
    views = options.views
    sdc = views / f"{level}.{mode}.sdc"
    roots, kept, generated = clock_roots(sdc)
    derates = [line for path in (sdc, options.block_views / f"{options.block}.{mode}.sdc")
               for line in path.read_text().splitlines() if line.startswith("set_timing_derate")]

    # the timing model holds the level's derate in its setup and hold checks but leaves it out of its
    # clock-to-output arcs, so the view takes the derate of cell and net delays that the level above
    # applies to it, as the top applies its own to the slice's view; a bare session shows what is lost
    # without it
    level_derates = [line for line in sdc.read_text().splitlines()
                     if line.startswith("set_timing_derate") and "[" not in line]
    constraints = {side: options.work / f"compare_{mode}_{side}.sdc" for side in ("view", "bare", "flat")}
    comparison_constraints(options, constraints["view"], roots, kept, [], level_derates)
    comparison_constraints(options, constraints["bare"], roots, kept, [], [])
    comparison_constraints(options, constraints["flat"], roots, kept, generated, derates)
    periods = {port: clock[1] for port, (direction, clock) in roots.items() if clock}
    clocks = sorted({f"{clock[0]} {clock[1]:.0f} ps" for direction, clock in roots.values() if clock})
    report.say(f"{level} timing view against flat timing, {mode} mode: {len(periods)} ports with a budget, every "
               f"one at no delay against its clock port ({', '.join(clocks)}); the view takes the level's derate "
               f"of cell and net delays, the flat side both levels' derates")
    divided = [line.split()[2] for line in generated if "-edges" in line or "-divide_by" in line]
    if divided:
        report.say(f"  the view carries no divided clock, so both sides time the ports behind {', '.join(divided)} "
                   f"against the clock port, with launch and capture one of its periods apart, and not against "
                   f"their own budgets")
    if not periods:
        report.check(f"{level} {mode} view against flat", [f"no port of {sdc} has a budget to compare"], "")
        return

    for corner in COMPARE_CORNERS:
        block_spef = options.block_views / f"{options.block}_{corner}.spef"
        model = {"CORNERS": corner, "MACROS": "", "BLOCK_LIBS": "",
                 "LEFS": " ".join(list(options.kit_lefs) + [str(views / f"{level}.lef")]),
                 "VIEW_LIBS": str(timing_view(views, level, mode, corner)), "NETLISTS": str(wrapper),
                 "DESIGN": f"{level}_wrapper", "BLOCK_SPEFS": "", "SPEF": "", "PORT_SLACKS": "1"}
        flat = {"CORNERS": corner, "MACROS": " ".join(options.macros + options.block_macros), "BLOCK_LIBS": "",
                "LEFS": " ".join(lefs(options, options.macros + options.block_macros)), "VIEW_LIBS": "",
                "NETLISTS": f"{options.block_views / (options.block + '.v')} {views / (level + '.v')}",
                "DESIGN": level, "BLOCK_SPEFS": " ".join(f"{instance} {block_spef}" for instance in options.instances),
                "SPEF": str(views / f"{level}_{corner}.spef"), "PORT_SLACKS": "1"}
        sides = {}
        problems = []
        for side, settings in (("view", model), ("bare", model), ("flat", flat)):
            name = f"compare_{mode}_{side}_{corner}"
            try:
                found, detail, _ = judge_session(options, name, dict(settings, SDC=str(constraints[side])),
                                                 {level, f"{level}_wrapper"}, set())
            except Failure as failure:
                found, detail = [str(failure)], ""
            # the comparison's own constraints leave some endpoints unconstrained, which is no fault of the views
            found = [f"{side}: {problem}" for problem in found if not problem.startswith("check_setup")]
            problems += found
            if not found:
                sides[side] = read_port_slacks(options.work / f"{name}.ports")
        name = f"{level} {mode} view against flat {corner}"
        if problems:
            report.check(name, problems, "")
            continue

        found = differences(sides["view"], sides["flat"], periods)
        differing = over_share(found)
        differing.sort(key=lambda item: -abs(item[5]) if item[5] is not None else -1e9)
        (options.work / f"differences_{mode}_{corner}.txt").write_text("".join(
            f"{port} {kind} view {view_slack} flat {flat_slack} period {period}\n"
            for period, port, kind, view_slack, flat_slack, difference in differing))
        shown = lambda value: "none" if value is None else f"{value:.1f}"
        largest = worst(found)
        if not found:
            problems = ["neither side times any port with a budget"]
        elif differing:
            problems = [f"{len(differing)} of {len(found)} port checks differ by more than {COMPARE_SHARE:.0%} of "
                        f"their period, listed in {options.work}/differences_{mode}_{corner}.txt"]
            problems += [f"{port} {kind}: view {shown(view_slack)} ps, flat {shown(flat_slack)} ps, "
                         f"period {period:.0f}" for period, port, kind, view_slack, flat_slack, _ in differing]
        detail = f"{len(found)} port checks, none differs by more than {COMPARE_SHARE:.0%} of its period"
        if largest:
            detail += (f"; the largest difference is {largest[5]:+.1f} ps, {largest[2]} at {largest[1]}, "
                       f"the view less the flat timing")
        report.check(name, problems, detail)

        bare = differences(sides["bare"], sides["flat"], periods)
        largest = worst(bare)
        if largest:
            report.say(f"  without a derate on the view, {len(over_share(bare))} port checks differ by more than "
                       f"{COMPARE_SHARE:.0%}; the largest difference is {largest[5]:+.1f} ps, {largest[2]} at "
                       f"{largest[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, type=pathlib.Path, help="the level's hand-off folder")
    parser.add_argument("--macros", nargs="*", default=[], help="the level's own SRAMs")
    parser.add_argument("--block", help="hardened block that the level instantiates")
    parser.add_argument("--block-views", type=pathlib.Path, help="the block's hand-off folder")
    parser.add_argument("--block-macros", nargs="*", default=[])
    parser.add_argument("--instances", nargs="*", default=[], help="instances of the block")
    parser.add_argument("--kit-lefs", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--view-modes", nargs="+", default=["func"], choices=MODES,
                        help="modes with a timing view of their own")
    parser.add_argument("--compare", action="store_true", help="time the level's views against flat timing")
    parser.add_argument("--runner", required=True, help="command that runs a Tcl script in a timing session")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=float, default=1800)
    options = parser.parse_args()

    options.work.mkdir(parents=True, exist_ok=True)
    text = options.work / "report.txt"
    text.unlink(missing_ok=True)
    report = Report()
    report.say(f"views of {options.level} in {options.views}")
    if options.block and not options.block_views:
        parser.error("--block needs --block-views")

    check_level(options, report)
    if options.compare:
        wrapper = options.work / f"{options.level}_wrapper.v"
        for mode in [mode for mode in MODES if mode in options.view_modes]:
            try:
                write_wrapper(options.views / f"{options.level}.v", options.level, wrapper)
                compare(options, report, mode, wrapper)
            except (Failure, OSError) as failure:
                report.check(f"{options.level} {mode} view against flat", [str(failure)], "")

    report.say(f"{options.level} views: {'FAIL' if report.failed else 'PASS'}, {report.failed} failed")
    text.write_text("\n".join(report.lines) + "\n")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
