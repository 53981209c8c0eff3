#!/usr/bin/env python3
"""Runs the spare cell check on spares.def and on variants of it with one fault each, which this script
writes into a work folder, and fails unless the good case passes and every variant fails with its fault line."""

import argparse
import os
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "flow" / "check_spares.py"
PASSED = "spares spare_rows: PASS"

# edits are (old, new) pairs on the case's DEF, chain order or settings; each old text must occur exactly once
# unless the edit is marked to replace every occurrence
CASES = [
    {"name": "good", "expect": PASSED},
    {"name": "clock root on an instance", "root": "inst:u_clkbuf", "expect": PASSED},
    {"name": "gate input off the tie", "expect": "FAIL input: spare_g000_2 pin B is not tied, net n_inv is driven by u_inv Y",
     "def": [(" ( spare_g000_2 B )", ""), ("( u_inv Y ) ( u_nand A )", "( u_inv Y ) ( u_nand A ) ( spare_g000_2 B )")]},
    {"name": "flop data off the tie", "expect": "FAIL input: spare_g001_0 pin D is not tied, net n_nand",
     "def": [(" ( spare_g001_0 D )", ""), ("( u_nand Y )", "( u_nand Y ) ( spare_g001_0 D )")]},
    {"name": "scan enable tied", "expect": "FAIL input: spare_g000_0 pin SE is not on the scan enable tree",
     "def": [(" ( spare_g000_0 SE )", ""), ("( spare_g000_tie L )", "( spare_g000_tie L ) ( spare_g000_0 SE )")]},
    {"name": "clock from logic", "expect": "FAIL input: spare_g001_0 pin CLK is not on the core clock tree below net clk",
     "def": [(" ( spare_g001_0 CLK )", ""), ("( u_inv Y )", "( u_inv Y ) ( spare_g001_0 CLK )")]},
    {"name": "clock above the instance root", "root": "inst:u_clkbuf",
     "expect": "FAIL input: spare_g001_0 pin CLK is not on the core clock tree below net clk_buf, net clk is driven by port clk",
     "def": [(" ( spare_g001_0 CLK )", ""), ("( u_clkbuf A )", "( u_clkbuf A ) ( spare_g001_0 CLK )")]},
    {"name": "scan input past the chain", "expect": "FAIL input: spare_g001_0 pin SI is driven by u_pipe.data[0]$_DFF_P_ QN, "
                                                    "the chain order puts spare_g000_0 QN ahead of it",
     "def": [(" ( spare_g001_0 SI )", ""), ("( spare_g000_0 SI )", "( spare_g000_0 SI ) ( spare_g001_0 SI )")]},
    {"name": "gate output loaded", "expect": "FAIL output: spare_g000_3 pin Y drives u_nand B",
     "def": [(" ( u_nand B )", ""), ("( spare_g000_3 Y )", "( spare_g000_3 Y ) ( u_nand B )")]},
    {"name": "flop output loaded", "expect": "FAIL output: spare_g000_0 pin QN drives u_inv A, which is no scan input",
     "def": [(" ( u_inv A )", ""), ("( spare_g000_0 QN )", "( spare_g000_0 QN ) ( u_inv A )")]},
    {"name": "flop output loaded through a buffer", "expect": "FAIL output: spare_g001_0 pin QN drives port out_y",
     "def": [(" ( u_out A )", ""), ("( u_hold Y )", "( u_hold Y ) ( u_out A )")]},
    {"name": "flop off the chains", "expect": "FAIL chain: spare_g001_0 is on no chain of",
     "order": [("flop spare_g001_0 SDFHx1_ASAP7_75t_R\n", "")]},
    {"name": "group short of a cell", "expect": "FAIL mix: group g001 holds 1 NAND2x1_ASAP7_75t_R, the mix asks for 2",
     "def": [("spare_g001_2 NAND2x1_ASAP7_75t_R", "spare_g001_2 NOR2x1_ASAP7_75t_R")]},
    {"name": "logic out of reach", "expect": "FAIL reach: u_out BUFx2_ASAP7_75t_R at (29.619, 1.215) is 9.59 um",
     "def": [("PLACED ( 27000 1080 )", "PLACED ( 29484 1080 )")]},
    {"name": "revision tie without its partner", "expect": "FAIL revision: u_revision_bit_0.g_tie.u_tie has no revision_alternate_0",
     "def": [("revision_alternate_0 TIELOx1", "spare_alternate_0 TIELOx1")]},
    {"name": "revision partner of the same value", "expect": "FAIL revision: revision_alternate_0 is a TIEHIx1_ASAP7_75t_R",
     "def": [("revision_alternate_0 TIELOx1_ASAP7_75t_R", "revision_alternate_0 TIEHIx1_ASAP7_75t_R")]},
    {"name": "revision partner apart", "expect": "FAIL revision: revision_alternate_0 at (14.364, 0.000) does not abut",
     "def": [("FIXED ( 14202 0 )", "FIXED ( 14364 0 )")]},
    {"name": "revision partner loaded", "expect": "FAIL revision: revision_alternate_0 drives a load",
     "def": [("( u_revision_bit_0.g_tie.u_tie H ) ( u_nand B )", "( revision_alternate_0 L ) ( u_nand B )")]},
    {"name": "revision tie folded away", "expect": "FAIL revision: u_revision_bit_0.g_tie.u_tie drives no load",
     "def": [(" ( u_nand B )", "")]},
    {"name": "no spares", "expect": "FAIL none: no spare cell in",
     "def": [("spare_g", "unused_g", "every")], "order": [("spare_g", "unused_g", "every")]},
    {"name": "missing DEF", "missing": True, "expect": "FAIL read: ", "contains": "cannot be read"},
    {"name": "unparsed placement", "expect": "FAIL read: ", "contains": "unparsed placement of spare_g000_1",
     "def": [("PLACED ( 4860 270 ) FS", "PLACED ( 4860 ) FS")]},
    {"name": "unparsed net", "expect": "FAIL read: ", "contains": "unparsed net: - spare_g000_tie_lo",
     "def": [("( spare_g000_1 A )", "( spare_g000_1 )")]},
    {"name": "unparsed chain order", "expect": "FAIL read: ", "contains": "unparsed line: flop spare_g001_0",
     "order": [("flop spare_g001_0 SDFHx1_ASAP7_75t_R", "flop spare_g001_0")]},
    {"name": "settings without reach", "expect": "FAIL read: ", "contains": "sets no SPARE_REACH",
     "settings": [("export SPARE_REACH = 8\n", "")]},
]


def edited(path, edits):
    text = path.read_text()
    for old, new, *every in edits:
        count = text.count(old)
        if count == 0 or (count > 1 and not every):
            raise ValueError(f"{path.name}: '{old.strip()}' occurs {count} times")
        text = text.replace(old, new)
    return text


def run_case(case, folder, lef):
    folder.mkdir(parents=True, exist_ok=True)
    inputs = {}
    for key, source in (("def", HERE / "spares.def"), ("order", HERE / "scan_order.txt"), ("settings", HERE / "spares.mk")):
        inputs[key] = folder / source.name
        inputs[key].write_text(edited(source, case.get(key, [])))
    if case.get("missing"):
        inputs["def"].unlink()
    report = folder / "spares.txt"
    command = [sys.executable, str(CHECK), "spare_rows", "--def", str(inputs["def"]), "--lef", str(lef),
               "--settings", str(inputs["settings"]), "--order", str(inputs["order"]),
               "--clock-root", case.get("root", "port:clk"), "--report", str(report)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    found = [line for line in lines if line.startswith(case["expect"]) and case.get("contains", "") in line]

    # a pass must also leave the list of every spare, and a failure none
    if case["expect"] == PASSED:
        listed = [line for line in report.read_text().splitlines() if not line.startswith("#")] if report.exists() else []
        good = result.returncode == 0 and found and len(listed) == 10
    else:
        good = result.returncode == 1 and found and not report.exists()
    return good, found[0] if found else None, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the ASAP7 platform folder")
    parser.add_argument("--work", type=pathlib.Path, help="folder for the variants, a temporary one by default")
    options = parser.parse_args()
    if not options.platform:
        parser.error("give --platform or set PLATFORM_DIR")
    lef = pathlib.Path(options.platform) / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"
    if not lef.is_file():
        print(f"spare cases: FAIL: {lef} is missing")
        sys.exit(1)

    with tempfile.TemporaryDirectory() as scratch:
        work = options.work or pathlib.Path(scratch)
        failed = 0
        for number, case in enumerate(CASES):
            good, line, result = run_case(case, work / f"case{number:02d}", lef)
            if good:
                print(f"PASS {case['name']}: {line}")
                continue
            failed += 1
            print(f"FAIL {case['name']}: exit {result.returncode}, expected a line starting '{case['expect']}'")
            for output in (result.stdout + result.stderr).splitlines():
                print(f"    {output}")
    print(f"spare cases: {len(CASES) - failed} of {len(CASES)} as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
