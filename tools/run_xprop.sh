#!/bin/sh
# Four-state run of the column's reset harness: run_xprop.sh FILELIST LOG [netlist] [+plusargs]
set -e
list=$1
log=$2
shift 2
options=""
if [ "$1" = "netlist" ]; then
  # cell models without their timing, from X
  options="-nospecify"
  shift
fi
exec poppy sim $options -f "$list" tb/mac_column_xprop_tb.sv --top mac_column_xprop_tb --seed 1 "$@" >"$log" 2>&1
