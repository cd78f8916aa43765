#!/bin/sh
# Runs one bench of the project's own checks in Poppy, in four states:
#   tools/poppy_check.sh FILES.f TOP
# Specify blocks are off, so cell models run without their timing checks.
set -u
exec poppy sim -f "$1" --top "$2" --timescale 1ns/1ps -nospecify --seed 1 --threads 4
