#!/bin/bash
# scripts/top_ir.sh DB OUT [GRID_TCL]
# The top's own static drop with each partition's current spread over its supply pins, at the
# power of the last whole sign-off runs of both levels and at the bumps of signoff/wtb_top.toml.
set -euo pipefail
cd "$(dirname "$0")/.."
export IR_DB=$1 IR_OUT=$2 IR_GRID_TCL=${3:-}
export IR_POWER=${IR_POWER:-build/signoff/wtb_top/power/instances.tsv}
export IR_CONFIG=${IR_CONFIG:-signoff/wtb_top.toml}
export IR_LIMITS=${IR_LIMITS:-signoff/wtb_top.limits.toml}
if [ -z "${IR_BLOCK_MW:-}" ]; then
  IR_BLOCK_MW=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
    build/signoff/wtb_chan/report.json) || { echo "TOP IR FAIL: no partition power"; exit 1; }
  export IR_BLOCK_MW
fi
mkdir -p "$IR_OUT"
for stage in split solve; do
  IR_STAGE=$stage timeout 3600 openroad -no_splash -threads 1 -exit scripts/top_ir.tcl \
    > "$IR_OUT/$stage.log" 2>&1 || { grep -h "worst drop\|TOP IR\|Error\|ERROR" "$IR_OUT/$stage.log" | tail -5; echo "TOP IR FAIL: $stage stage"; exit 1; }
done
grep -h "FLW-096\|worst drop\|TOP IR" "$IR_OUT/split.log" "$IR_OUT/solve.log"
grep -q "^TOP IR PASS" "$IR_OUT/solve.log"
