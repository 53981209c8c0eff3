#!/usr/bin/env python3
"""Scan chain lengths of one level against the level's mean, from the chain order of the stitching."""

import argparse
import pathlib
import sys

CHAINS = 4
BALANCE = 0.10


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--order", required=True, type=pathlib.Path, help="the level's scan_order.txt")
    options = parser.parse_args()

    # a hardened block's flops belong to its own level, so only the level's own flops count here
    lengths = {}
    current = None
    failure = None
    if not options.order.is_file():
        failure = f"{options.order} is missing"
    else:
        for number, line in enumerate(options.order.read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4:
                current = int(words[1])
                lengths[current] = 0
            elif current is not None and words[0] == "flop" and len(words) in (3, 4):
                lengths[current] += 1
            elif current is not None and words[0] in ("lockup", "block") and len(words) == 4:
                continue
            else:
                failure = f"{options.order}:{number}: unparsed line: {line}"
                break
    if failure is None and sorted(lengths) != list(range(CHAINS)):
        failure = f"chains {sorted(lengths)} in {options.order}, expected 0 to {CHAINS - 1}"
    if failure is None and not any(lengths.values()):
        failure = f"no flop on any chain in {options.order}"
    if failure:
        print(f"chain balance {options.level}: FAIL: {failure}")
        sys.exit(1)

    mean = sum(lengths.values()) / CHAINS
    print(f"chain balance {options.level}: {options.order}")
    worst = 0.0
    for chain, length in sorted(lengths.items()):
        deviation = (length - mean) / mean
        worst = max(worst, abs(deviation))
        print(f"  chain {chain}: {length} flops, {100 * deviation:+.1f}% from the mean of {mean:.1f}")
    verdict = "PASS" if worst <= BALANCE else "FAIL"
    print(f"chain balance {options.level}: {verdict}, worst {100 * worst:.1f}% against {100 * BALANCE:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
