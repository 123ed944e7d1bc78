#!/bin/bash
# ----------------------------------------------------------------------------
# netlist_latency.sh
# Testbench runs and latency bounds on a netlist
# ----------------------------------------------------------------------------
# Usage: tests/netlist_latency.sh NETLIST WORK_DIR [JOBS]
# Builds the project's testbench in Verilator around the netlist and runs
# every entry of runs.txt at the functional period. BENCH_DIR names another
# copy of the testbench, such as a patched one (default tb). PERIOD_NS and
# BANDWIDTH_GBPS give the grade: 0.833 ns and 76.5 GB/s at 1.2 GHz, the
# layout's own grade, and 0.909 ns and 70.0 GB/s at 1.1 GHz.
set -uo pipefail

netlist=$1
work=$2
jobs=${3:-4}
period=${PERIOD_NS:-0.833}
bandwidth_goal=${BANDWIDTH_GBPS:-76.5}
run_seconds=${RUN_SECONDS:-900}
bench=${BENCH_DIR:-tb}

fail() {
    echo "netlist-latency: FAIL $*"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"
# A copied or interrupted build folder can hold stale objects.
rm -rf "$work/logs" "$work/obj"
mkdir -p "$work/logs"

# Build
tests/cell_models.sh "$work/cells.v" > /dev/null || fail "cell models not built"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" --Mdir "$work/obj" \
        --top-module brickwork_l1d_tb --timescale 1ns/1ps -I"$bench" \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
        "$bench/reference_model.sv" "$bench/l2_model.sv" "$bench/brickwork_l1d_tb.sv" \
        tb/models/*.v "$work/cells.v" "$netlist" > "$work/logs/build.log" 2>&1; then
    tail -20 "$work/logs/build.log"
    fail "testbench does not build on $netlist"
fi
echo "build $(( $(date +%s) - start )) s" > "$work/times.txt"

# Runs, at most JOBS at once
mapfile -t runs < <(grep . "$bench/runs.txt")
index=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
    (
        begin=$(date +%s)
        timeout "$run_seconds" "$work/obj/Vbrickwork_l1d_tb" $run +verilator+rand+reset+2 \
            +verilator+seed+$(( index + 1 )) +period_ns=$period > "$work/logs/$name.log" 2>&1
        echo $? > "$work/logs/$name.rc"
        echo "$name $(( $(date +%s) - begin )) s" >> "$work/times.txt"
    ) &
    index=$(( index + 1 ))
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
done
wait

# Verdict by run
failed=()
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
    log=$work/logs/$name.log
    if [ "$(cat "$work/logs/$name.rc")" != 0 ] || [ "$(grep -v '^- ' "$log" | grep . | tail -1)" != "BENCH PASS" ] \
            || grep -q "BENCH FAIL\|%Error" "$log"; then
        failed+=("$name")
    fi
done

# Figures over all runs, "-" where no run printed one
figures=$(cat "$work"/logs/*.log | awk '
    $1 == "FIGURE" {
        if (!($2 in high) || $3 > high[$2]) high[$2] = $3
        if (!($2 in low)  || $3 < low[$2])  low[$2]  = $3
    }
    function show(table, name) { return name in table ? table[name] : "-" }
    END {
        print show(high, "hit_latency_cycles"), show(high, "notice_visible_cycles"),
              show(low, "notice_forward_cycles"), show(high, "notice_forward_cycles"),
              show(high, "acquire_cycles"), show(low, "load_hit_gbps")
    }')
read -r hit visible forward_low forward_high acquire bandwidth <<< "$figures"
if [ "$forward_low" = "$forward_high" ]; then forward=$forward_low; else forward="$forward_low to $forward_high"; fi
summary="hit $hit, visible $visible, forward $forward, acquire $acquire, load_hit_gbps $bandwidth"

# within VALUE CONDITION: the condition is an awk test of v, and a missing
# figure fails it.
within() {
    [ "$1" != "-" ] && awk -v v="$1" "BEGIN { exit !($2) }"
}

misses=()
within "$hit" "v <= 8"                || misses+=("hit latency")
within "$visible" "v <= 6"            || misses+=("notice visibility")
within "$forward_low" "v == 3" && within "$forward_high" "v == 3" || misses+=("notice forward")
within "$acquire" "v <= 140"          || misses+=("acquire")
within "$bandwidth" "v >= $bandwidth_goal" || misses+=("bandwidth")

if [ ${#failed[@]} -gt 0 ] || [ ${#misses[@]} -gt 0 ]; then
    fail "${#failed[@]} of ${#runs[@]} runs failed (${failed[*]}), bounds missed: ${misses[*]:-none}; $summary"
fi
echo "netlist-latency: PASS ${#runs[@]} runs on $netlist at $period ns; $summary"
