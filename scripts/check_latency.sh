#!/usr/bin/env bash
# usage: check_latency.sh LOG CYCLES
set -euo pipefail
log=$1
cycles=$2

grep -q '^BENCH PASS$' "$log" || { echo "latency: the workload did not pass"; exit 1; }
latency=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" { print $3 }' "$log")
spread=$(awk '$1 == "FIGURE" && $2 == "latency_spread_cycles" { print $3 }' "$log")
[ -n "$latency" ] && [ -n "$spread" ] || { echo "latency: no latency figures in $log"; exit 1; }
echo "gate-level latency: $latency cycles, spread $spread"
[ "$latency" -eq "$cycles" ] && [ "$spread" -eq 0 ] || { echo "latency: expected $cycles cycles with no spread"; exit 1; }
echo "latency check: passed"
