#!/bin/sh
# Runs one testbench run in Poppy, as tb/run.sh --with calls it:
#   tools/poppy_run.sh FILES.f TOP PLUSARGS...
# A run that asks Verilator for a random start gets Poppy's two-state random start.
set -u
files=$1
top=$2
shift 2
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

start=""
plusargs=""
for word in "$@"; do
  case "$word" in
    +verilator+seed+*) start="--two-state=random:${word#+verilator+seed+} --two-state-module dut" ;;
    +verilator+*) ;;
    *) plusargs="$plusargs $word" ;;
  esac
done

# shellcheck disable=SC2086
exec poppy sim -f "$files" -v "$cells" --top "$top" --seed 1 --timescale 1ns/1ps --threads 4 $start $plusargs
