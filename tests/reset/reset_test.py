#!/usr/bin/env python3
"""Four-state simulation from an all-X start, in which no control output is unknown after reset."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="what is simulated, for the report")
    parser.add_argument("--bench", required=True, help="bench module in tests/reset")
    parser.add_argument("--sources", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--simulate", required=True, help="simulator command, given files and top")
    parser.add_argument("--timeout", type=float, default=1200)
    options = parser.parse_args()

    bench = HERE / f"{options.bench}.sv"
    missing = [str(path) for path in [*options.sources, bench] if not path.is_file()]
    if missing:
        print(f"reset {options.name}: FAIL: missing {' '.join(missing)}")
        sys.exit(1)
    options.work.mkdir(parents=True, exist_ok=True)
    file_list = options.work / "files.f"
    file_list.write_text("\n".join([f"+incdir+{HERE}", *map(str, options.sources), str(bench)]) + "\n")
    log = options.work / "reset.log"

    command = shlex.split(options.simulate) + ["-f", str(file_list), "--top", options.bench]
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - started

    text = log.read_text()
    controls = re.findall(r"^CONTROL (\S+) known_after_release_ns (\S+) unknown_samples (\d+)$", text, re.MULTILINE)
    qualified = re.findall(r"^QUALIFIED (.+) unknown_samples (\d+)$", text, re.MULTILINE)
    access = re.search(r"^ACCESS (.+)$", text, re.MULTILINE)
    done = re.search(r"^RESET_DONE released_ns (\S+) checked_from_ns (\S+) end_ns (\S+)$", text, re.MULTILINE)

    failures = []
    if status != 0:
        failures.append("the simulation timed out" if status is None else f"the simulator exited with {status}")
    if not done or not controls or not access:
        failures.append("the simulation log lacks its figures")
    print(f"reset {options.name}: {' '.join(map(str, options.sources))}")
    if done:
        print(f"  resets released at {done.group(1)} ns, outputs checked from {done.group(2)} to {done.group(3)} ns")
    for name, known, unknown in controls:
        print(f"  {name:12} known {float(known):5.1f} ns after release, {unknown} unknown samples")
        if int(unknown):
            failures.append(f"{name} is unknown after reset")
    for name, unknown in qualified:
        print(f"  {name}: {unknown} unknown samples while valid")
        if int(unknown):
            failures.append(f"{name} is unknown while valid")
    if access:
        print(f"  register read after reset: {access.group(1)}")
        if access.group(1) not in ("none", "acknowledged"):
            failures.append(f"the register read after reset {access.group(1)}")
    print(f"  run time {seconds:.1f} s, log {log}")
    for failure in failures:
        print(f"  {failure}")
    print(f"reset {options.name}: {'FAIL' if failures else 'PASS'}, {len(controls)} control outputs checked")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
