"""Proofs by temporal induction (Yosys's SAT solver) that back the reading of the top bench's surviving
mutants.

Each proof names a model in this folder, the RTL it takes, the signal that must stay 0 and the result
it must give, and may set the start of some registers (the rest start at zero). A model may take a
changed copy of an RTL module, which this script writes from the RTL file by one text replacement and a
new module name, so that no copy of the RTL is kept. Every claim has a control that must be refuted:
the opposite claim, or a change that does alter what the block sends. A proof passes only when the
solver prints its success line and no failure, and a control only when the solver finds a
counterexample. A time-out, a crash, a replacement that does not match the RTL exactly once, or a log
with neither line fails.
"""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

MAX_STEPS = 40
SECONDS = 900
SUCCESS = "Induction step proven: SUCCESS!"
FAILED = "FAIL!"

# the byte placement of the primitive stream, where the mutants of line 72 sit
PRIMITIVE_LOAD = """          held_load[i] = take;
          held_next[i] = record_byte[k];
        end
"""


SLICE_MODEL = {"model": "slice_batch_end.sv", "top": "slice_batch_end",
               "rtl": ["rtl/slice/pa_slot_allocator.sv", "rtl/slice/pa_index_front_end.sv"]}
STREAM_MODEL = {"model": "prim_stream_pair.sv", "top": "prim_stream_pair", "rtl": ["rtl/top/pa_stream_primitive.sv"]}

# frame control with its FRAME_CYCLES count. The base case starts three cycles before the count saturates,
# in a frame that is running, which is a reachable state.
FRAME_CONTROL = "rtl/top/pa_frame_control.sv"
FRAME_MODEL = {"model": "frame_cycles_bound.sv", "top": "frame_cycles_bound", "rtl": [FRAME_CONTROL],
               "init": {"control.u_frame_control.cycle_count": "32'hFFFFFFFD",
                        "control.u_frame_control.byte_full": "4'b1110",
                        "control.u_frame_control.busy": "1'b1",
                        "control.u_frame_control.busy_before": "1'b1",
                        "control.u_frame_control.core_reset_n": "1'b1"}}


def stream_change(replacement):
    return dict(STREAM_MODEL, change={"rtl": "rtl/top/pa_stream_primitive.sv", "module": "pa_stream_primitive",
                                      "old": PRIMITIVE_LOAD, "new": replacement})


def byte_not_loaded(byte, k):
    return stream_change(PRIMITIVE_LOAD.replace("held_load[i] = take;",
                                                "held_load[i] = (i == %d && k == %d) ? 1'b0 : take;" % (byte, k)))


PROOFS = [
    dict(SLICE_MODEL, parameters={"CONTROL": 0}, expect="proof",
         name="slice idle flag: the slot allocator is never idle while read_batch_end (mutant 20)"),
    dict(SLICE_MODEL, parameters={"CONTROL": 1}, expect="refuted", name="control: the opposite claim"),
    dict(stream_change(PRIMITIVE_LOAD + """        if (i == 14 && k == 2) begin
          held_load[i] = take;
        end
"""), expect="proof",
         name="primitive stream: byte 14 loaded by every record changes no strobed byte (mutant 19)"),
    dict(byte_not_loaded(13, 0), expect="proof",
         name="primitive stream: byte 13 not loaded at offset 13 changes no strobed byte (mutant 96)"),
    dict(byte_not_loaded(5, 0), expect="refuted", name="control: byte 5 not loaded at offset 5"),
    dict(FRAME_MODEL, expect="proof",
         name="frame cycles: the count saturates at all ones and otherwise only counts up by one while busy"),
    dict(FRAME_MODEL, parameters={"CHANGED": 1}, expect="refuted",
         change={"rtl": FRAME_CONTROL, "module": "pa_frame_control",
                 "old": "busy && !first_busy && byte_full != 4'b1111;", "new": "busy && !first_busy;"},
         name="control: frame cycles without the saturation test"),
]


def changed_copy(change, path):
    text = (ROOT / change["rtl"]).read_text()
    header = "module %s (" % change["module"]
    if text.count(change["old"]) != 1 or text.count(header) != 1:
        return "the change does not match %s exactly once" % change["rtl"]
    text = text.replace(change["old"], change["new"]).replace(header, "module %s_mutant (" % change["module"])
    path.write_text(text)
    return None


def run(number, proof, work):
    files = [Path(__file__).resolve().parent / proof["model"]] + [ROOT / path for path in proof["rtl"]]
    if "change" in proof:
        copy = work / ("proof%d_changed.sv" % number)
        error = changed_copy(proof["change"], copy)
        if error:
            return error, None
        files.append(copy)
    parameters = " ".join("-G %s=%d" % item for item in proof.get("parameters", {}).items())
    starts = "".join("-set-init %s %s " % item for item in proof.get("init", {}).items())
    ys = work / ("proof%d.ys" % number)
    log = work / ("proof%d.log" % number)
    ys.write_text("\n".join([
        "read_slang %s --top %s %s" % (" ".join(str(path) for path in files), proof["top"], parameters),
        "proc",
        "flatten",
        "memory",
        "opt -fast",
        "sat -tempinduct -prove bad 0 -set-init-zero %s-maxsteps %d" % (starts, MAX_STEPS),
        "",
    ]))
    if log.exists():
        log.unlink()
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(ys)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=SECONDS)
    except subprocess.TimeoutExpired:
        return "time-out after %d s" % SECONDS, None
    except OSError as error:
        return "yosys did not run: %s" % error, None
    text = log.read_text() if log.exists() else ""
    proven = SUCCESS in text
    failed = FAILED in text
    lengths = [line.split()[5] for line in text.splitlines() if line.startswith("Base case for induction length")]
    if proof["expect"] == "refuted":
        if failed and not proven:
            return None, "refuted, as it must be"
        return "not refuted (exit %d): see %s" % (result.returncode, log), None
    if result.returncode == 0 and proven and not failed:
        return None, "proven by induction of length %s" % (lengths[-1] if lengths else "?")
    return "not proven (exit %d): see %s" % (result.returncode, log), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the scripts, changed copies and logs")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = 0
    for number, proof in enumerate(PROOFS):
        error, detail = run(number, proof, work)
        if error:
            failures += 1
            print("FAIL %s: %s" % (proof["name"], error), flush=True)
        else:
            print("PASS %s: %s" % (proof["name"], detail), flush=True)
    print("%d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
