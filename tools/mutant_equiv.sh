#!/bin/bash
# -----------------------------------------------------------------------------
# mutant_equiv.sh
# Equivalence of a mutated RTL copy with the RTL
# -----------------------------------------------------------------------------
# tools/mutant_equiv.sh WORK_DIR GOLDEN_RTL_DIR MUTANT_RTL_DIR THREADS WALL_S
#
# None of the runs below proved a mutant equal to the design. The script is
# kept so that each result of doc/testplan.rst, section 7, can be repeated.
set -euo pipefail

work=$1
golden=$2
mutant=$3
threads=$4
wall=$5
top=brickwork_l1d
units="clock_gate sram_256x64 sram_128x64 sram_256x34 request_control tag_array data_array
       read_crossbar miss_tracker l2_port notice_unit region_table acquire_walk register_port
       brickwork_l1d"

libraries=$(tclsh <<'TCL'
source flow/settings.tcl
puts [join [concat $corner_libs(slow) $macro_libs] " "]
TCL
)
lib_flags=()
for lib in $libraries; do lib_flags+=(--lib "$lib"); done

golden_files=()
mutant_files=()
for unit in $units; do
    golden_files+=("$golden/$unit.v")
    mutant_files+=("$mutant/$unit.v")
done

# eqcheck refuses a path through a link and inputs in its own folder.
mkdir -p "$work/in" "$work/syn"
work=$(realpath "$work")

# Golden side: the RTL as a word-level reference
gatesyn ref --top "$top" "${lib_flags[@]}" --threads "$threads" \
    -o "$work/in/golden.v" --findings "$work/in/golden.found" "${golden_files[@]}"

# Candidate side: the mutant synthesized as the flow does it. eqcheck
# refuses word-level cells with parameters in a candidate, so the mutant's
# own reference cannot stand there.
gatesyn tools/synth.tcl "$work/syn" constraints/func.sdc "$threads" "${mutant_files[@]}"
cp "$work/syn/$top.v" "$work/in/mutant.v"
rm -rf "$work/in/stages"
cp -r "$work/syn/stages" "$work/in/stages"

liberty=$(printf "'%s', " $libraries)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: reset
golden_x: free
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 3
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
YAML

cd "$work"
eqcheck --config job.yaml

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# Each mutant was applied by hand to a copy of rtl/ at commit dd48b59, on the
# line that the mutants report names, and run from the project's root:
#
#   mutant  line                          change
#   19      rtl/miss_tracker.v:113        match = ((entry == 13) ? 1'b1 : valid_q) & primary_q & (line_q == lookup_line)
#   95      rtl/region_table.v:181        ... | (compare2_valid & (1'b0 ^ epoch_parity))
#   102     rtl/request_control.v:532     jobs_waiting = place_now ? 1'b0 : job_available
#
#   tools/mutant_equiv.sh build/mutant_equiv/m95  RTL_COPY MUTANT_COPY_95  4 900
#   tools/mutant_equiv.sh build/mutant_equiv/m102 RTL_COPY MUTANT_COPY_102 4 900
#   tools/mutant_equiv.sh build/mutant_equiv/m19  RTL_COPY MUTANT_COPY_19  4 900
#
#   mutant  exit  verdict         where and when                                   wall
#   95      1     NOT-EQUIVALENT  u_region_table.region_copy[0].memory.macro.we_in  739 s
#                                 in frame 29
#   102     1     NOT-EQUIVALENT  req_ready in frame 20                             122 s
#   19      1     NOT-EQUIVALENT  u_tag_array.way[1].memory.macro.we_in in          824 s
#                                 frame 260
#
# eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e, gatesyn 0.19.0
# source=058d8684d804. The pass line of a run under mode reset, reset,
# reset_cycles and constants would name them, because each lets something
# off. No run passed.
