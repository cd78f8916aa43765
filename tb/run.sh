#!/bin/sh
# Testbench runs: build once, run each, one line per run and a closing count

usage() {
  echo "usage: tb/run.sh [--with HOOK] [RUN...]"
  echo "  RUN        names of runs to do (default: all), such as rules or load"
  echo "  --with     run each through HOOK instead of the Verilator build, called"
  echo "             from the project root as: HOOK tb/files.f rtu_tb PLUSARGS..."
  echo "             (tools/README.rst names the hook of the project's simulator)"
  echo "  TB_BUILD   environment variable naming the build folder (default build/tb)"
}

set -u
cd "$(dirname "$0")/.."

PERIOD_NS=1.176
BUILD=${TB_BUILD:-build/tb}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Bench runs, one per line: the plusargs of each
RUNS='+test=workload
+test=octant
+test=rules
+test=limit
+test=load
+test=parent_stall
+test=core_reset
+test=axi_reset
+test=both_resets +verilator+rand+reset+2 +verilator+seed+7
+test=axi_phase +axi_phase=1
+test=latency
+test=stress'

hook=""
only=""
while [ $# -gt 0 ]; do
  case "$1" in
    --with) hook=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) only="$only $1"; shift ;;
  esac
done

mkdir -p "$BUILD/logs"

if [ -z "$hook" ]; then
  echo "building into $BUILD/verilator"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
      --top-module rtu_tb -f tb/files.f -v "$KIT_CELLS" \
      -Mdir "$BUILD/verilator" -o rtu_tb > "$BUILD/build.log" 2>&1; then
    tail -20 "$BUILD/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# A run passes when it exits 0, its last line (simulator trailers aside) is
# BENCH PASS, and it printed no BENCH FAIL, BENCH ERROR or simulator error.
passed=0
failed=0
list=$(mktemp)
echo "$RUNS" > "$list"
while read -r plusargs; do
  name=$(echo "$plusargs" | cut -d' ' -f1 | sed 's/^+test=//')
  if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then
    continue
  fi
  log=$BUILD/logs/$name.log
  start=$(date +%s.%N)
  if [ -z "$hook" ]; then
    # shellcheck disable=SC2086
    "$BUILD/verilator/rtu_tb" $plusargs "+period_ns=$PERIOD_NS" > "$log" 2>&1 < /dev/null
  else
    # shellcheck disable=SC2086
    $hook tb/files.f rtu_tb $plusargs "+period_ns=$PERIOD_NS" > "$log" 2>&1 < /dev/null
  fi
  status=$?
  seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|Assertion failed|^Error' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $name  ${seconds}s  $figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 -E 'BENCH ERROR|BENCH FAIL|%Error|Assertion failed|^Error' "$log")
    echo "FAIL  $name  ${seconds}s  $figures ${reason:-exit $status, last line: $last}"
  fi
done < "$list"
rm -f "$list"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
