#!/bin/bash
set -euo pipefail

top=$1
netlist=$2
filelist=$3
stages=$4
work=$(realpath -m "$5")
clocks=$6
resets=$7
shift 7

# the checker refuses links and inputs in its own folder, so it runs in the real folder with inputs below it
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $EQUIV_LIBS; do
    libs+=(--lib "$lib")
done
boxes=()
for box in "$@"; do
    boxes+=(--blackbox "$box")
done

gatesyn ref --top "$top" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" -f "$filelist"

# scan outputs are rewired by the layout, so the copy of the netlist keeps them as plain wires
python3 - "$netlist" "$work/in/net.v" "$top" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(target, "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"

clock_list=$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
reset_map=$(for reset in $resets; do printf '%s: 0, ' "$reset"; done | sed 's/, $//')

# an x of the rtl (an index past the end of an array) may take any value in the netlist
golden_x=free
if grep -q '^x ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi
lib_list=$(echo $EQUIV_LIBS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$lib_list]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$clock_list]"
    echo "constants: {scan_en: 0}"
    echo "reset: {$reset_map}"
    echo "reset_cycles: 8"
    echo "hints: ['in/stages']"
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-900}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    # with two clocks the pulse rule cannot hold, and the crossings are judged by sign-off instead
    if [ $(echo $clocks | wc -w) -gt 1 ]; then
        echo "control_rule: off"
    fi
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
