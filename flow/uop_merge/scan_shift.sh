#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh -- scan shift simulation of the top netlist
# ============================================================================
# Usage: scan_shift.sh TOP_NETLIST PARTITION_NETLIST TOP_CHAIN_REPORT PARTITION_CHAIN_REPORT WORK_DIR

set -euo pipefail

if [[ $# -ne 5 ]]; then
    echo "usage: $0 TOP_NETLIST PARTITION_NETLIST TOP_CHAIN_REPORT PARTITION_CHAIN_REPORT WORK_DIR" >&2
    exit 2
fi
top_netlist=$1
queue_netlist=$2
top_report=$3
queue_report=$4
work=$5
flow_dir=$(cd "$(dirname "$0")/.." && pwd)
root_dir=$(dirname "$flow_dir")
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for netlist in "$top_netlist" "$queue_netlist"; do
    if [[ ! -s $netlist ]]; then
        echo "FAIL scan shift: no netlist $netlist"
        exit 1
    fi
done

# Chain lengths and polarities
# Chains 0 to 7 run through the partitions and share the partition's report,
# chain 8 is the top's own. A chain without both lines is left out of the
# plusargs, so the testbench fails it.
chain_args=()
for chain in 0 1 2 3 4 5 6 7 8; do
    report=$queue_report
    if [[ $chain -eq 8 ]]; then
        report=$top_report
    fi
    if [[ ! -f $report ]]; then
        echo "chain $chain: no report $report"
        continue
    fi
    length=$(awk '$1 == "flops" {print $2}' "$report")
    inverted=$(awk '$1 == "inverted" {print ($2 == "yes") ? 1 : ($2 == "no") ? 0 : ""}' "$report")
    if [[ ! $length =~ ^[0-9]+$ || -z $inverted ]]; then
        echo "chain $chain: no flops or inverted line in $report"
        continue
    fi
    chain_args+=("+length$chain=$length" "+inverted$chain=$inverted")
done

rm -rf "$work"
mkdir -p "$work"

# Netlists and cell models
# Prepared as for the partition's own shift test. The kit models only the RVT
# cells, which share their function with the LVT and SLVT ones, so the copies
# name RVT cells. The flop models get 50 ps from clock to output, because
# without it a bit races through a flop whose clock passed fewer tree cells.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$top_netlist" > "$work/uop_merge.v"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$queue_netlist" > "$work/uop_queue.v"
for model in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' "$model" > "$work/$(basename "$model")"
done

# Simulation
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$flow_dir/uop_merge/scan_shift_tb.sv" "$work/uop_merge.v" "$work/uop_queue.v" \
    "$root_dir/models/fakeregfile_64x64.v" "$work"/asap7sc7p5t_*.v \
    2> >(grep -v "Timing checks are not supported\|ifnone with an edge-sensitive path" >&2)
vvp -n "$work/scan_shift.vvp" "${chain_args[@]}" | tee "$work/scan_shift.log"
grep -q "^PASS scan shift$" "$work/scan_shift.log"
