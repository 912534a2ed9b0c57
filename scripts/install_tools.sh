#!/usr/bin/env bash
# tools that the project needs; the image of this machine kind carries them
set -u

missing=0
for tool in signoff yosys verilator iverilog openroad klayout python3 make; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done

if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
  echo "missing ASAP7 platform under FLOW_HOME"
  missing=1
fi

exit $missing
