#!/bin/bash
# -----------------------------------------------------------------------------
# equiv.sh
# Equivalence of a layout netlist with the RTL
# -----------------------------------------------------------------------------
# tools/equiv.sh WORK_DIR NETLIST STAGES_DIR THREADS RTL_FILES..
set -euo pipefail

work=$1
netlist=$2
stages=$3
threads=$4
shift 4
rtl=("$@")
top=brickwork_l1d

libraries=$(tclsh <<'TCL'
source flow/settings.tcl
puts [join [concat $corner_libs(slow) $macro_libs] " "]
TCL
)
lib_flags=()
for lib in $libraries; do lib_flags+=(--lib "$lib"); done

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$work/in"
work=$(realpath "$work")

# Reference without the scan outputs, which the RTL ties low.
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
    --threads "$threads" -o "$work/in/reference.v" --findings "$work/in/reference.found" "${rtl[@]}"

# Candidate: the scan outputs become plain wires.
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*)\);",
              lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != "scan_out") + ");",
              text, count=1, flags=re.S)
text = re.sub(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PY

rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# The netlist must agree whatever an x of the reference holds (golden_x free),
# so an x that reaches an output or a macro pin fails the check. Findings of
# unknowns are printed, since each one has to be shown harmless by the proof.
unknowns=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/reference.found" || true)
if [ -n "$unknowns" ]; then
    echo "equiv: the reference holds unknowns, proved with golden_x: free"
    sed 's/^/equiv:   /' <<< "$unknowns"
fi

# A routed netlist's clock gates are copied towards their registers by the
# tree builder, so its registers may take copies of the RTL's gates. The
# caller allows that only for a netlist past the clock tree.
cloned_gates=${CLONED_GATES:-refuse}

liberty=$(printf "'%s', " $libraries)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 3
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*']
cloned_gates: $cloned_gates
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

# Only exit 0 is a pass. A proof left undecided (exit 2) fails like a
# difference.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) ;;
    1) echo "equiv: FAIL the netlist differs from the RTL"; exit 1 ;;
    2) echo "equiv: FAIL the proof is undecided, see report.json"; exit 1 ;;
    *) echo "equiv: FAIL the check did not run (exit $status)"; exit 1 ;;
esac
