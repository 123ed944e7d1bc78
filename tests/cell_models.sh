#!/bin/bash
# ----------------------------------------------------------------------------
# cell_models.sh
# Zero-delay cell models from the slow-corner Liberty
# ----------------------------------------------------------------------------
# Usage: tests/cell_models.sh OUT_FILE
# The kit has Verilog models for RVT alone, so the LVT and SLVT cells of the
# netlist are modelled from their Liberty functions. Yosys leaves out the
# clock gates, which Liberty describes by a state table, so they get a latch
# model here. Physical cells (decaps, fillers, taps) become empty modules.
set -euo pipefail

out=$1
platform=${PLATFORM:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$(dirname "$out")"

# Logic and registers
libraries=()
for flavour in LVT SLVT; do
    for group in AO OA INVBUF SIMPLE SEQ; do
        libraries+=($platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)
    done
done
script=""
for library in "${libraries[@]}"; do
    script+="read_liberty -ignore_miss_func $library; "
done
TMPDIR=/tmp yosys -q -p "$script write_verilog -noattr $out.liberty.v" > "$out.log" 2>&1

# Clock gates
gates=$(grep -ho 'cell (ICG[A-Za-z0-9]*_ASAP7_75t_S\?L)' "${libraries[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u)
{
    cat "$out.liberty.v"
    for gate in $gates; do
        cat <<GATE
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
GATE
    done

    # Physical cells
    for lef in $platform/lef/asap7sc7p5t_28_L_1x_*.lef $platform/lef/asap7sc7p5t_28_SL_1x_*.lef; do
        sed -n 's/^MACRO \(\(DECAP\|FILLER\|TAPCELL\)[A-Za-z0-9_]*\)\s*$/module \1 ();\nendmodule/p' "$lef"
    done
} > "$out.new"
rm -f "$out.liberty.v"
mv "$out.new" "$out"
echo "cell models: $(grep -c '^module' "$out") modules in $out"
