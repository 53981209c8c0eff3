#!/usr/bin/env python3
"""Cell models for gate-level simulation in every threshold flavour."""

import argparse
import pathlib
import re
import sys

KIT_FILES = (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)
FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    texts = []
    for name in KIT_FILES:
        path = args.kit / name
        if not path.is_file():
            sys.exit(f"cell models: {path} is missing")
        texts.append(path.read_text())
    source = "\n".join(texts)
    cells = MODULE.findall(source)
    if len(cells) < 200:
        sys.exit(f"cell models: only {len(cells)} cells found in {args.kit}")

    # the kit models its RVT cells alone, and the LVT and SLVT cells of the same name do the same, so each
    # flavour gets a renamed copy; the primitives are guarded by ifdef, so the copies may repeat them
    copies = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source) for flavour in FLAVOURS]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(copies))
    print(f"cell models: {len(cells)} cells in {len(FLAVOURS)} flavours written to {args.output}")


if __name__ == "__main__":
    main()
