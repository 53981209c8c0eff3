#!/usr/bin/env python3
"""Setup and hold of a level timed flat with its hardened blocks, in every mode at every corner."""

import argparse
import json
import os
import pathlib
import re
import shlex
import statistics
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typical", "fast")
KINDS = {"setup": "max", "hold": "min"}
WORST_PATHS = 5

GROUP = re.compile(r"(max|min)_delay/\S+ group .+$")
ENDPOINT = re.compile(r"(\S+) \((.+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
HEADING = re.compile(r"(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
TOTAL = re.compile(r"(worst slack|tns) (max|min) (-?[\d.]+)$")
UNANNOTATED = re.compile(r"Found (\d+) (partially )?unannotated drivers\.$")
WARNING = re.compile(r"\[WARNING \S+\] (.*)$")


class Failure(Exception):
    pass


class Report:
    """A miss listed in the pending file under flat/LEVEL/CHECK/MODE/CORNER stays open and does not fail
    the run; a listed check that passes, or a listed row that no check names, fails it."""

    def __init__(self, level, pending_path):
        self.failed = 0
        self.opened = 0
        self.prefix = f"flat/{level}/"
        self.pending = {}
        self.seen = set()
        self.lines = []
        with open(pending_path) as pending:
            for line in pending:
                words = line.split(maxsplit=1)
                if words and ":" not in words[0] and words[0].startswith(self.prefix):
                    self.pending[words[0]] = words[1].strip() if len(words) > 1 else ""

    def say(self, line):
        print(line)
        self.lines.append(line)

    def check(self, name, passed, detail):
        key = self.prefix + name
        self.seen.add(key)
        if key in self.pending and passed:
            self.say(f"FAIL {name}: {detail}; it passes, so its row {key} must leave the pending file")
            self.failed += 1
        elif key in self.pending:
            self.say(f"OPEN {name}: {detail}; listed as {key}")
            self.opened += 1
        else:
            self.say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
            if not passed:
                self.failed += 1

    def error(self, name, detail):
        """A check that could not run fails, whatever the pending file lists."""
        self.seen.add(self.prefix + name)
        self.say(f"FAIL {name}: {detail}")
        self.failed += 1

    def finish(self):
        for key in sorted(set(self.pending) - self.seen):
            self.say(f"FAIL pending row {key} names no check of this script")
            self.failed += 1
        self.say(f"{self.failed} failed, {self.opened} open")
        return self.failed


def run(options, name, script, settings):
    log = options.work / f"{name}.log"
    environment = dict(os.environ, **settings)
    command = shlex.split(options.runner) + [str(HERE / script)]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{name} timed out after {options.timeout:.0f} s, see {log}")
    if status != 0:
        errors = [line for line in log.read_text(errors="replace").splitlines() if "ERROR" in line]
        raise Failure(f"{name} failed with {status}{': ' + errors[0] if errors else ''}, see {log}")


def write_netlist(options, name, database, macros, sdc=None, estimate=None):
    """Gate netlist of a saved layout, and where asked its wires estimated from the placement."""
    netlist = options.work / f"{name}.v"
    netlist.unlink(missing_ok=True)
    if estimate:
        estimate.unlink(missing_ok=True)
    run(options, f"{name}_netlist", "flat_netlist.tcl",
        {"DATABASE": str(database), "NETLIST": str(netlist), "CORNERS": "typical", "MACROS": " ".join(macros),
         "BLOCK_LIBS": "", "SDC": str(sdc or ""), "ESTIMATE": str(estimate or "")})
    for path in (netlist, estimate):
        if path and not path.is_file():
            raise Failure(f"{name}: {path} was not written")
    return netlist


def read_ends(path, warnings):
    """Worst slack of each endpoint, in ps, from the timer's endpoint list."""
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or GROUP.match(line) or HEADING.match(line):
            continue
        if WARNING.match(line):
            warnings.append(line)
            continue
        found = ENDPOINT.match(line)
        if not found:
            raise Failure(f"{path}:{number}: unread line: {line}")
        slack = float(found.group(5))
        if (slack < 0) != (found.group(6) == "VIOLATED"):
            raise Failure(f"{path}:{number}: slack and verdict disagree: {line}")
        slacks[found.group(1)] = min(slack, slacks.get(found.group(1), slack))
    return slacks


def read_worst_paths(path):
    paths = []
    for check in json.loads(path.read_text())["checks"]:
        paths.append({"slack_ps": check["slack"] * 1e12, "start": check["startpoint"], "end": check["endpoint"],
                      "launch": check.get("source_clock") or "unclocked",
                      "capture": check.get("target_clock") or "unclocked",
                      "group": check["path_group"]})
    return sorted(paths, key=lambda item: item["slack_ps"])[:WORST_PATHS]


def read_unannotated(path, warnings):
    pins = []
    counted = 0
    for line in path.read_text().splitlines():
        found = UNANNOTATED.match(line.strip())
        if found:
            counted += int(found.group(1))
        elif WARNING.match(line.strip()):
            warnings.append(line.strip())
        elif line.strip():
            pins.append(line.strip())
    if counted != len(pins):
        raise Failure(f"{path}: {counted} unannotated drivers counted, {len(pins)} listed")
    return pins


def time_session(options, name, settings, corner):
    """One timing session at one corner, read back and held against the timer's own totals."""
    output = options.work / name
    suffixes = ["summary", "unannotated", "hold.input_ends"] + \
        [f"{kind}.{form}" for kind in KINDS for form in ("ends", "json")]
    for suffix in suffixes:
        pathlib.Path(f"{output}.{suffix}").unlink(missing_ok=True)
    run(options, name, "flat_timing.tcl", dict(settings, CORNERS=corner, OUTPUT=str(output)))
    for suffix in suffixes:
        if not pathlib.Path(f"{output}.{suffix}").is_file():
            raise Failure(f"{name}: {output}.{suffix} was not written")

    # the timer's warnings can land in any report, and are kept for the report of this check
    warnings = []
    totals = {}
    lines = pathlib.Path(f"{output}.summary").read_text().splitlines()
    if lines[:1] != [f"corner {corner}"] or lines[-1:] != ["complete"]:
        raise Failure(f"{output}.summary is not a whole {corner} session")
    for line in lines[1:-1]:
        found = TOTAL.match(line.strip())
        if found:
            totals[(found.group(1), found.group(2))] = float(found.group(3))
        elif WARNING.match(line.strip()):
            warnings.append(line.strip())
        elif line.strip():
            raise Failure(f"{output}.summary: unread line: {line}")
    if len(totals) != 4:
        raise Failure(f"{output}.summary lacks some of the timer's totals: {sorted(totals)}")

    session = {"unannotated": read_unannotated(pathlib.Path(f"{output}.unannotated"), warnings),
               "warnings": warnings}
    for kind, side in KINDS.items():
        slacks = read_ends(pathlib.Path(f"{output}.{kind}.ends"), warnings)
        if not slacks:
            raise Failure(f"{name}: no {kind} endpoint")
        worst = min(slacks.values())
        total = sum(min(0.0, slack) for slack in slacks.values())
        if abs(worst - totals[("worst slack", side)]) > 0.01:
            raise Failure(f"{name}: worst {kind} slack {worst} of the endpoint list against "
                          f"{totals[('worst slack', side)]} of the timer")
        if abs(total - totals[("tns", side)]) > 0.01 + 0.0005 * len(slacks):
            raise Failure(f"{name}: {kind} TNS {total:.3f} of the endpoint list against {totals[('tns', side)]} "
                          f"of the timer")
        session[kind] = {"slacks": slacks, "paths": read_worst_paths(pathlib.Path(f"{output}.{kind}.json"))}
    session["input_ends"] = set(read_ends(pathlib.Path(f"{output}.hold.input_ends"), warnings))
    return session


def figures(slacks):
    values = list(slacks.values())
    if not values:
        return {"ends": 0}
    failing = [value for value in values if value < 0]
    return {"wns_ps": round(min(values), 3), "tns_ps": round(sum(failing), 3), "failing_ends": len(failing),
            "ends": len(values), "worst_end": min(slacks, key=slacks.get)}


def split_by_instance(slacks, instances):
    inside = {instance: {} for instance in instances}
    top = {}
    for pin, slack in slacks.items():
        instance = pin.split("/", 1)[0]
        if "/" in pin and instance in inside:
            inside[instance][pin.split("/", 1)[1]] = slack
        else:
            top[pin] = slack
    return top, inside


def compare_alone(alone, inside, input_ends):
    """Hold of the block's own endpoints, alone and in the flat timing, matched by pin. Ends that a block
    input reaches are timed against the port budget alone and against the top's drivers flat, so the
    clock tree's effect shows on the others, which only the block's own registers and SRAMs reach."""
    common = [pin for pin in alone if pin in inside]
    internal = [pin for pin in common if pin not in input_ends]
    if not internal:
        raise Failure("no endpoint of the block alone is found in the flat timing")
    shifts = [inside[pin] - alone[pin] for pin in internal]
    worst_alone = min(internal, key=lambda pin: alone[pin])
    return {"flat_wns_ps": round(min(inside.values()), 3), "flat_worst_end": min(inside, key=inside.get),
            "common_ends": len(common),
            "internal_ends": len(internal), "internal_alone_wns_ps": round(alone[worst_alone], 3),
            "internal_flat_wns_ps": round(min(inside[pin] for pin in internal), 3),
            "worst_shift_ps": round(min(shifts), 3), "median_shift_ps": round(statistics.median(shifts), 3),
            "alone_worst_end": worst_alone, "alone_worst_end_flat_ps": round(inside[worst_alone], 3)}


def judge(options, report, mode, corner, flat, alone):
    result = {"warnings": flat["warnings"], "block_alone_warnings": alone["warnings"]}
    for warning in flat["warnings"]:
        report.say(f"  flat timing: {warning}")
    for warning in alone["warnings"]:
        report.say(f"  {options.block} alone: {warning}")
    for kind in KINDS:
        slacks = flat[kind]["slacks"]
        top, inside = split_by_instance(slacks, options.instances)
        entry = dict(figures(slacks), top=figures(top), worst_paths=flat[kind]["paths"],
                     blocks={instance: figures(ends) for instance, ends in inside.items()})
        result[kind] = entry
        detail = f"WNS {entry['wns_ps']:.1f} ps, TNS {entry['tns_ps']:.1f} ps, {entry['failing_ends']} of " \
                 f"{entry['ends']} ends failing"
        if kind == "hold":
            inner = min((figures(ends)["wns_ps"] for ends in inside.values() if ends), default=None)
            detail += f"; top {entry['top'].get('wns_ps', 0):.1f} ps" + \
                      (f", inside the blocks {inner:.1f} ps" if inner is not None else "")
        report.check(f"{kind}/{mode}/{corner}", entry["failing_ends"] == 0, detail)
        for path in entry["worst_paths"]:
            report.say(f"  {kind} {path['slack_ps']:8.1f} ps  {path['start']} ({path['launch']}) -> "
                       f"{path['end']} ({path['capture']})")

    # the block's endpoints alone against the same pins in each copy
    hold_alone = alone["hold"]["slacks"]
    _, inside = split_by_instance(flat["hold"]["slacks"], options.instances)
    result["block_alone"] = {"hold": figures(hold_alone), "setup": figures(alone["setup"]["slacks"]),
                             "instances": {}}
    report.say(f"  {options.block} alone: hold WNS {figures(hold_alone)['wns_ps']:.1f} ps over "
               f"{len(hold_alone)} ends")
    for instance in options.instances:
        comparison = compare_alone(hold_alone, inside[instance], alone["input_ends"])
        result["block_alone"]["instances"][instance] = comparison
        report.say(f"  {instance} flat: hold WNS {comparison['flat_wns_ps']:.1f} ps at "
                   f"{comparison['flat_worst_end']}; at the {comparison['internal_ends']} ends that no block input "
                   f"reaches {comparison['internal_flat_wns_ps']:.1f} ps flat against "
                   f"{comparison['internal_alone_wns_ps']:.1f} alone, each end moving by "
                   f"{comparison['worst_shift_ps']:.1f} ps at worst and {comparison['median_shift_ps']:.1f} ps at "
                   f"the median")

    # every copy's parasitics are read as fully as the block's alone
    alone_missing = set(alone["unannotated"])
    top_missing = 0
    for pin in flat["unannotated"]:
        instance, _, inner = pin.partition("/")
        if instance in options.instances and inner:
            if inner not in alone_missing:
                raise Failure(f"{mode} {corner}: {pin} has no parasitics flat but has them in the block alone")
        else:
            top_missing += 1
    result["top_unannotated_drivers"] = top_missing
    report.say(f"  {top_missing} drivers of the top without parasitics, {len(alone_missing)} in each block copy "
               f"as in the block alone")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True, type=pathlib.Path, help="the level's layout")
    parser.add_argument("--spef", type=pathlib.Path, help="the level's extracted parasitics; without them, "
                        "estimated from the placement")
    parser.add_argument("--macros", nargs="*", default=[], help="the level's own SRAMs")
    parser.add_argument("--block", required=True, help="module of the hardened block")
    parser.add_argument("--block-database", required=True, type=pathlib.Path)
    parser.add_argument("--block-spef", required=True, type=pathlib.Path)
    parser.add_argument("--block-macros", nargs="*", default=[])
    parser.add_argument("--instances", nargs="+", required=True, help="instances of the block")
    parser.add_argument("--constraints", default="constraints", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--runner", required=True, help="command that runs a Tcl script in a timing session")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--timeout", type=float, default=1800)
    options = parser.parse_args()

    print(f"flat {options.level}: {options.database} with {options.block} {options.block_database}")
    options.work.mkdir(parents=True, exist_ok=True)
    text = options.work / "report.txt"
    results = options.work / "figures.json"
    text.unlink(missing_ok=True)
    results.unlink(missing_ok=True)
    try:
        report = Report(options.level, options.pending)
    except OSError as error:
        print(f"FAIL pending file: {error}")
        sys.exit(1)
    summary = {"level": options.level, "block": options.block, "instances": options.instances,
               "database": str(options.database), "block_database": str(options.block_database),
               "block_spef": str(options.block_spef), "results": {}}

    try:
        inputs = [options.database, options.block_database, options.block_spef]
        inputs += [options.spef] if options.spef else []
        for mode in options.modes:
            inputs += [options.constraints / f"{level}.{mode}.sdc" for level in (options.level, options.block)]
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            raise Failure(f"missing {', '.join(missing)}")

        block_netlist = write_netlist(options, options.block, options.block_database, options.block_macros)
        if options.spef:
            spef = options.spef
            netlist = write_netlist(options, options.level, options.database, options.macros)
            summary["parasitics"] = f"extracted {spef}"
        else:
            spef = options.work / f"{options.level}_estimated.spef"
            netlist = write_netlist(options, options.level, options.database, options.macros,
                                    sdc=options.constraints / f"{options.level}.func.sdc", estimate=spef)
            summary["parasitics"] = "estimated from the placement"
    except Failure as failure:
        report.error("inputs", str(failure))
        summary["failed"] = report.finish()
        text.write_text("\n".join(report.lines) + "\n")
        results.write_text(json.dumps(summary, indent=1) + "\n")
        sys.exit(1)
    report.say(f"{options.level} parasitics {summary['parasitics']}; {options.block} {options.block_spef} "
               f"in {' '.join(options.instances)}")

    flat_settings = {"DESIGN": options.level, "NETLISTS": f"{block_netlist} {netlist}", "SPEF": str(spef),
                     "MACROS": " ".join(options.macros + options.block_macros), "BLOCK_LIBS": "",
                     "BLOCK_INSTANCES": " ".join(options.instances), "BLOCK_SPEF": str(options.block_spef),
                     "BLOCK_MACROS": " ".join(options.block_macros)}
    alone_settings = {"DESIGN": options.block, "NETLISTS": str(block_netlist), "SPEF": str(options.block_spef),
                      "MACROS": " ".join(options.block_macros), "BLOCK_LIBS": "", "BLOCK_INSTANCES": "",
                      "BLOCK_SPEF": "", "BLOCK_MACROS": ""}
    for mode in options.modes:
        for corner in options.corners:
            report.say(f"{mode} at the {corner} corner")
            try:
                flat = time_session(options, f"{mode}_{corner}", dict(
                    flat_settings, SDC=str(options.constraints / f"{options.level}.{mode}.sdc")), corner)
                alone = time_session(options, f"{options.block}_{mode}_{corner}", dict(
                    alone_settings, SDC=str(options.constraints / f"{options.block}.{mode}.sdc")), corner)
                summary["results"].setdefault(mode, {})[corner] = judge(options, report, mode, corner, flat, alone)
            except Failure as failure:
                for kind in KINDS:
                    report.error(f"{kind}/{mode}/{corner}", str(failure))

    failed = report.finish()
    summary["failed"] = failed
    summary["open"] = report.opened
    text.write_text("\n".join(report.lines) + "\n")
    results.write_text(json.dumps(summary, indent=1) + "\n")
    verdict = "FAIL" if failed else "PASS"
    if report.opened and not failed:
        verdict += f" with {report.opened} misses listed as pending"
    print(f"flat {options.level}: {verdict}, see {text}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
