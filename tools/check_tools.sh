#!/bin/bash
# Tools that the checks of every landing call; stops at the first that is missing
missing=0
for tool in signoff gatesyn laypnr openroad poppy eqcheck verilator yosys python3 make; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "missing: FLOW_HOME with the asap7 platform"
  missing=1
fi
if ! python3 -c "import klayout.db" >/dev/null 2>&1; then
  echo "missing: the klayout module of python3"
  missing=1
fi
exit $missing
