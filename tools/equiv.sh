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
liberty=$(printf "'%s', " $libraries)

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

# Registers under other instance names
# A register that an ECO placed in a spare flop keeps the spare's name, so
# the ladder of the synthesis hints names an instance that the netlist
# lacks and the register finds no partner. REGISTER_NAMES is a file of
# lines "SOURCE INSTANCE" that point the ladder at the netlist's instance.
if [ -n "${REGISTER_NAMES:-}" ]; then
    python3 - "$REGISTER_NAMES" "$work/in/stages/ladder.txt" <<'PY'
import sys
names = {}
for line in open(sys.argv[1]):
    words = line.split("#")[0].split()
    if words:
        names[words[0]] = words[1]
lines = open(sys.argv[2]).read().split("\n")
for index, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) > 2 and fields[0] in names:
        fields[2] = names.pop(fields[0])
        lines[index] = "\t".join(fields)
        print(f"equiv: ladder names {fields[2]} for {fields[0]}")
if names:
    sys.exit("equiv: not in the ladder: " + " ".join(names))
open(sys.argv[2], "w").write("\n".join(lines))
PY
fi

# Copies of clock gates
# The tree builder copies a clock gate (a cell with a GCLK pin) towards its
# registers and names each copy clone_N_ and the original's name. eqcheck
# pairs neither the copies' latches nor the original's with the RTL's gate,
# so every register behind them loses its partner. With CLONED_GATES=allow
# the copies are folded into their originals, the RTL is proved against the
# folded netlist, and the routed netlist against the folded one register by
# register.
cloned_gates=${CLONED_GATES:-refuse}
candidate=in/netlist.v
copies=0
if [ "$cloned_gates" = allow ]; then
    copies=$(python3 - "$work/in/netlist.v" "$work/in/single.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
instance = re.compile(r"^[ \t]*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
clock_pin = re.compile(r"\.GCLK\s*\(\s*(\\\S+|[^()\s]+)\s*\)")

originals = {}
clones = []
for match in instance.finditer(text):
    name, pins = match.group(2), match.group(3)
    output = clock_pin.search(pins)
    if not output:
        continue
    if re.match(r"clone_\d+_", name):
        clones.append((match.span(), name, output.group(1)))
    else:
        key = re.sub(r"\W", "_", name.lstrip("\\"))
        if key in originals:
            sys.exit(f"equiv: two clock gates read as {key}")
        originals[key] = output.group(1)

folded = {}
spans = []
for span, name, net in clones:
    key = re.sub(r"^clone_\d+_", "", name)
    if key not in originals:
        print(f"equiv: {name} has no original and stays", file=sys.stderr)
        continue
    folded[net] = originals[key]
    spans.append(span)

pieces = []
last = 0
for start, end in spans:
    pieces.append(text[last:start])
    last = end
text = "".join(pieces) + text[last:]
text = re.sub(r"^[ \t]*wire\s+(\S+)\s*;[ \t]*\n",
              lambda m: "" if m.group(1) in folded else m.group(0), text, flags=re.M)

def connect(match):
    net = folded.get(match.group(1).strip())
    if net is None:
        return match.group(0)
    return "(" + net + (" )" if net.startswith("\\") else ")")

text = re.sub(r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", connect, text)
open(sys.argv[2], "w").write(text)
print(len(spans))
PY
)
fi

# The netlist must agree whatever an x of the reference holds (golden_x free),
# so an x that reaches an output or a macro pin fails the check. Findings of
# unknowns are printed, since each one has to be shown harmless by the proof.
unknowns=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/reference.found" || true)
if [ -n "$unknowns" ]; then
    echo "equiv: the reference holds unknowns, proved with golden_x: free"
    sed 's/^/equiv:   /' <<< "$unknowns"
fi

# Only exit 0 is a pass. A proof left undecided (exit 2) fails like a
# difference.
# prove JOB_DIR NAME
prove() {
    local status=0
    (cd "$1" && eqcheck --config job.yaml) || status=$?
    case $status in
        0) echo "equiv: $2 passed" ;;
        1) echo "equiv: FAIL $2, the netlists differ, see $1/report.json"; exit 1 ;;
        2) echo "equiv: FAIL $2, the proof is undecided, see $1/report.json"; exit 1 ;;
        *) echo "equiv: FAIL $2, the check did not run (exit $status)"; exit 1 ;;
    esac
}

# Routed netlist against the folded one
# Both hold the same registers under the same names, so they are paired one
# to one. The scan enable is left free, as both netlists hold the chains.
if [ "$copies" -gt 0 ]; then
    echo "equiv: $copies clock gate copies folded into their originals"
    candidate=in/single.v
    rm -rf "$work/copies"
    mkdir -p "$work/copies/in"
    cp "$work/in/single.v" "$work/in/netlist.v" "$work/in/reference.v.boxes" "$work/copies/in/"
    cat > "$work/copies/job.yaml" <<YAML
input_paths:
  - ['in/single.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
registers: paired
cloned_gates: allow
clock: ['clk']
ignored_cells: ['TAPCELL*']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
    prove "$work/copies" "routed netlist against the folded one"
fi

# RTL against the netlist, or the folded netlist
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['$candidate', 'in/reference.v.boxes']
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
cloned_gates: refuse
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
prove "$work" "RTL against $candidate"
