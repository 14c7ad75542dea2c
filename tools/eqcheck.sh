#!/bin/bash
set -euo pipefail
work=$(realpath -m "$1")
netlist=$2
hints=$3
threads=$4
shift 4

rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in LVT RVT SLVT; do
    libs+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*)
done
libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib")

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top csi_engine $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@"

# netlist copy with scan_out turned into a wire
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+csi_engine\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("scan_out is not declared once as an output")
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$hints" "$work/in/hints"

# Both clocks come from the chip's clock generator in a fixed phase, so crossings between them are
# synchronous paths and the pulse rule is off. scan_en is held low, as in functional mode.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'csi_engine'
verilog_design2_top: 'csi_engine'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axil_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
