"""Proofs by temporal induction (Yosys's SAT solver) that back the mutant analysis of the top's bench.

Each proof names a model in this folder, the signal that must stay 0, and its control: the same model
with CONTROL = 1, whose claim is false, so that its proof must end with a counterexample. A proof
passes only when the solver prints its success line and no failure; the control passes only when the
solver prints a failed proof. A time-out, a crash or a log without either line fails.
"""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

PROOFS = [
    {
        "name": "slice idle flag: no slot allocator idle while read_batch_end",
        "model": "tests/proofs/slice_batch_end.sv",
        "top": "slice_batch_end",
        "rtl": ["rtl/slice/pa_slot_allocator.sv", "rtl/slice/pa_index_front_end.sv"],
        "signal": "bad",
    },
]

MAX_STEPS = 12
SECONDS = 600
SUCCESS = "Induction step proven: SUCCESS!"
FAILED = "FAIL!"


def script(proof, control):
    files = " ".join(str(ROOT / path) for path in [proof["model"]] + proof["rtl"])
    return "\n".join([
        "read_slang %s --top %s -G CONTROL=%d" % (files, proof["top"], control),
        "proc",
        "flatten",
        "opt -fast",
        "sat -tempinduct -prove %s 0 -set-init-zero -maxsteps %d" % (proof["signal"], MAX_STEPS),
        "",
    ])


def run(proof, control, work):
    tag = "%s_%s" % (proof["top"], "control" if control else "proof")
    ys = work / (tag + ".ys")
    log = work / (tag + ".log")
    ys.write_text(script(proof, control))
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(ys)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=SECONDS)
    except subprocess.TimeoutExpired:
        return "time-out after %d s" % SECONDS, None
    text = log.read_text() if log.exists() else ""
    proven = SUCCESS in text
    failed = FAILED in text
    lengths = [line.split()[5] for line in text.splitlines() if line.startswith("Base case for induction length")]
    if control:
        if failed and not proven:
            return None, "counterexample found, as it must be"
        return "the control was not refuted (exit %d)" % result.returncode, None
    if result.returncode == 0 and proven and not failed:
        return None, "proven by induction of length %s" % (lengths[-1] if lengths else "?")
    return "not proven (exit %d): see %s" % (result.returncode, log), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the scripts and logs")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = 0
    for proof in PROOFS:
        for control in (0, 1):
            error, detail = run(proof, control, work)
            label = "%s%s" % (proof["name"], " (control)" if control else "")
            if error:
                failures += 1
                print("FAIL %s: %s" % (label, error))
            else:
                print("PASS %s: %s" % (label, detail))
    print("%d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
