#!/bin/bash
# Resynthesis of an extracted cone on the combinational spare types alone: eco_cone_synth.sh CONE.v TOP OUT.v
set -euo pipefail
cone=$1
top=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

pool=" NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L "

# Slow corner, regular and low threshold, combinational cells only
libs=()
for flavor in RVT LVT; do
  for kind in SIMPLE INVBUF AO OA; do
    file=$(ls "$lib_dir"/asap7sc7p5t_${kind}_${flavor}_SS_nldm_*.lib.gz 2>/dev/null | head -1)
    if [ -z "$file" ]; then
      echo "eco_cone_synth: FAIL no $kind $flavor SS Liberty in $lib_dir"
      exit 1
    fi
    libs+=(--lib "$file")
  done
done

# Every cell of those files but the pool's is barred, tie cells included
bars=()
for file in "${libs[@]}"; do
  [ "$file" = --lib ] && continue
  for cell in $(zcat "$file" | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p'); do
    case "$pool" in
      *" $cell "*) ;;
      *) bars+=(--dont-use "$cell") ;;
    esac
  done
done
if [ ${#bars[@]} -lt 100 ]; then
  echo "eco_cone_synth: FAIL only $(( ${#bars[@]} / 2 )) cells barred, the Liberty was not read"
  exit 1
fi

# No constraints, so the cone is built for area
mkdir -p "$(dirname "$out")"
log=${out%.v}.log
if ! gatesyn --top "$top" "${libs[@]}" "${bars[@]}" --threads 1 -o "$out" "$cone" >"$log" 2>&1; then
  tail -20 "$log"
  echo "eco_cone_synth: FAIL synthesis of $cone, see $log"
  exit 1
fi
grep -E "^(Note|Warning): \[FLOW-040\]" "$log" || true
python3 "$root/scripts/eco_cone.py" masters "$out"
