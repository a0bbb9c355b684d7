#!/usr/bin/env bash
# Kit cell models for Icarus

set -euo pipefail

output="$1"
models="${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell"

# The kit ships RVT models only, so the LVT and SLVT cells take the RVT
# function under their own names. The kit's ifdef guards keep the shared
# primitives to one definition.
mkdir -p "$(dirname "$output")"
staging=$(mktemp "$output.XXXXXX")
trap 'rm -f "$staging"' EXIT
for flavour in R L SL; do
  for file in "$models"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_TT_*.v "$models/empty.v"; do
    if [ ! -f "$file" ]; then
      echo "cell_models: missing $file" >&2
      exit 1
    fi
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file"
  done
done > "$staging"
mv "$staging" "$output"
echo "cell_models: wrote $output"
