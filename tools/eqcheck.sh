#!/usr/bin/env bash
# eqcheck of a layout netlist against the RTL of design.json (or of $DESIGN_JSON)
# tools/eqcheck.sh [--broken] NETLIST HINTS_DIR WORK_DIR
set -uo pipefail

broken=0
if [ "${1:-}" = --broken ]; then
  broken=1
  shift
fi
if [ $# -ne 3 ]; then
  echo "usage: tools/eqcheck.sh [--broken] NETLIST HINTS_DIR WORK_DIR" >&2
  exit 1
fi
netlist=$1
hints=$2
design_json=${DESIGN_JSON:-design.json}

fail() {
  echo "equivalence: FAIL: $*" >&2
  exit 1
}

# Inputs
for file in "$netlist" "$hints/hints.lec" "$design_json" flow/settings.tcl; do
  [ -e "$file" ] || fail "missing $file"
done
read -r top sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"], " ".join(design["files"]))' "$design_json")
libraries=$(tclsh <<'EOF'
source flow/settings.tcl
puts [join [concat [list $slow_cell_lib] $slow_macro_libs]]
EOF
) || fail "cannot read the libraries from flow/settings.tcl"

# The tool refuses paths through a symbolic link (build/ is one) and inputs
# in its own folder, so it runs in the resolved folder with inputs below it.
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/inputs"

# Reference without the scan outputs
threads=4
library_options=()
for library in $libraries; do
  library_options+=(--lib "$library")
done
echo "gatesyn ref --top $top --lib .. --remove-port scan_out --threads $threads -o $work/inputs/ref.v RTL"
gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" $sources > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "the reference was not written"; }

# Netlist copy without the scan outputs. The chains are not stitched yet,
# so each open SCD pin is tied low; the tool refuses an open input that it
# compares, and with scan_en held at 0 no flop reads SCD.
# A metal-only revision's new registers are spare flops: REGISTER_MAP lists
# each spare's name and the register's name as synthesis gives it, which the
# copy takes so that the hints match.
register_map=${REGISTER_MAP:-}
if [ -n "$register_map" ] && [ ! -s "$register_map" ]; then
  fail "missing or empty $register_map"
fi
python3 - "$netlist" "$work/inputs/$top.v" "$register_map" <<'EOF' || fail "cannot prepare the netlist copy"
import re
import sys

text = open(sys.argv[1]).read()
if sys.argv[3]:
    for line in open(sys.argv[3]):
        if not line.strip():
            continue
        spare, register = line.split()
        text, count = re.subn(r"(\bsg13g2_sdf\w* )" + re.escape(spare) + r" \(", lambda m: m.group(1) + "\\" + register + " (", text)
        if count != 1:
            sys.exit(f"spare flop {spare} is not in the netlist once")
        print(f"netlist copy: {spare} named {register}")
header, close, body = text.partition(");")
opening = header.index("(") + 1
ports = [port.strip() for port in header[opening:].split(",")]
ports = [port for port in ports if port != "scan_out"]
header = header[:opening] + ",\n    ".join(ports)
body, count = re.subn(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("no scan_out output in the netlist")

tied = 0
def tie_scan_data(match):
    global tied
    instance = match.group(0)
    if ".SCD(" in instance:
        return instance
    tied += 1
    return instance[:-2] + ",\n    .SCD(1'b0));"
body = re.sub(r"\bsg13g2_sdf\w* [^;]*?\);", tie_scan_data, body)
open(sys.argv[2], "w").write(header + close + body)
print(f"netlist copy: scan_out removed, {tied} open SCD pins tied low")
EOF

# Broken variant: the buffer that drives out_valid becomes an inverter. A gate
# deep in the logic, such as the netlist's first AND, can need more cycles to
# show than the search reaches (release 1.4: an AND of the flagger's frame
# counter, no answer in 1,026 s); the port's driver shows in every state.
if [ $broken -eq 1 ]; then
  python3 - "$work/inputs/$top.v" <<'BROKEN' || fail "no buffer drives out_valid"
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"\bsg13g2_buf_(\d+) (\S+) \(\.A\(([^()]*)\),\s*\.X\(out_valid\)\);"
text, count = re.subn(pattern, lambda m: f"sg13g2_inv_{m.group(1)} {m.group(2)} (.A({m.group(3)}),\n    .Y(out_valid));", text)
if count != 1:
    sys.exit(1)
open(sys.argv[1], "w").write(text)
BROKEN
  echo "broken netlist: the buffer that drives out_valid is now an inverter"
fi

cp -r "$hints" "$work/inputs/hints"

# Job
# Both clocks are asynchronous, so control_rule is off. The hints ask for
# clock_gates: as_enables, since synthesis inferred gates from enables.
budget_seconds=3600
liberty_list=$(printf "'%s', " $libraries)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/$top.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0, test_mode: 0}
hints: ['inputs/hints']
threads: $threads
budget_wall_s: $budget_seconds
report_json: report.json
log_file: eqcheck.log
EOF

# Run
echo "cd $work && eqcheck --config job.yaml"
start=$(date +%s)
(cd "$work" && timeout $((budget_seconds + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1)
echo "equivalence: exit $status after $seconds s"
echo "equivalence: ${verdict:-no verdict}"
echo "exit $status, $seconds s, ${verdict:-no verdict}" > "$work/verdict.txt"

# Only exit 0 is a pass; 2 means no answer and a time-out ends as 124.
if [ $broken -eq 1 ]; then
  [ $status -eq 1 ] || { tail -5 "$work/eqcheck.out"; fail "the broken netlist was not rejected"; }
  echo "equivalence: PASS: the broken netlist is rejected"
else
  [ $status -eq 0 ] || { tail -5 "$work/eqcheck.out"; fail "the netlist is not proved equal to the RTL"; }
  echo "equivalence: PASS: $netlist equals the RTL"
fi
