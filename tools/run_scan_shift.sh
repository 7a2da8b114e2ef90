#!/bin/sh
# Four-state netlist run of the scan shift bench: run_scan_shift.sh FILELIST LOG
set -e
exec poppy sim -nospecify --threads 2 -f "$1" --top scan_shift_tb --seed 1 >"$2" 2>&1
