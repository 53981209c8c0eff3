#!/usr/bin/env bash
# usage: equivalence.sh NETLIST FOLDER, with LEVEL, SOURCES, MACROS, BLACKBOXES, CLOCKS, HINTS, PLATFORM_DIR
# and THREADS in the environment
set -euo pipefail

netlist=$(realpath "$1")
mkdir -p "$2"

# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below
folder=$(realpath "$2")
inputs=$folder/inputs
rm -rf "$inputs"
mkdir -p "$inputs"

lib_dir=$(realpath "$PLATFORM_DIR/lib/NLDM")
libs=()
for vt in RVT LVT SLVT; do
  for group in SIMPLE AO OA INVBUF; do
    libs+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in $MACROS; do
  libs+=("$lib_dir/$macro.lib")
done

# reference from the RTL, without the scan outputs, which only the stitched netlist drives
options=(--top "$LEVEL" --remove-port scan_out --findings "$inputs/findings.txt" -o "$inputs/reference.v")
for lib in "${libs[@]}"; do
  options+=(--lib "$lib")
done
for box in $BLACKBOXES; do
  options+=(--blackbox "$box")
done
gatesyn ref "${options[@]}" $SOURCES

# the netlist, with its scan outputs turned into inner wires
python3 - "$netlist" "$inputs/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("scan_out is not an output of the netlist")
open(sys.argv[2], "w").write(text)
EOF

# hints from the synthesis run that wrote the level's netlist
cp -r "$HINTS" "$inputs/stages"

clocks=$(printf "'%s', " $CLOCKS)
libraries=$(printf "'%s', " "${libs[@]}")
control_rule=on
if [ "$(wc -w <<< "$CLOCKS")" -gt 1 ]; then
  # several clocks: glitches and crossings are left to the sign-off's crossing check
  control_rule=off
fi
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$LEVEL'
verilog_design2_top: '$LEVEL'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
control_rule: $control_rule
constants: {scan_en: 0, scan_mode: 0}
hints: ['inputs/stages']
ignored_cells: ['TAPCELL_ASAP7_75t_R']
budget_wall_s: 1200
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$folder"
eqcheck --config job.yaml
