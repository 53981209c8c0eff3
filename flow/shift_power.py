#!/usr/bin/env python3
"""The shift power of a hardened block, from its own shift-workload sign-off report, as the [power] entry that
the level above counts for each copy of the block in its shift workload."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the block's shift run")
    parser.add_argument("--block", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
        power = float(report["figures"]["power_mw"])
        status = report["checks"]["power"]["status"]
        total = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        print(f"shift_power: {args.report} gives no shift power ({error!r})", file=sys.stderr)
        return 1
    if status != "pass" or "mode shift" not in total:
        print(f"shift_power: {args.report} is no passed shift run ({status}: {total})", file=sys.stderr)
        return 1

    with open(args.output, "w") as stream:
        stream.write(f"# written by flow/shift_power.py from {args.report}\n")
        stream.write("[power]\n")
        stream.write(f"macro_mw.{args.block} = {power:.2f}\n")
    print(f"shift_power: {args.block} {power:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
