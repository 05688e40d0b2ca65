#!/bin/bash
# Full-size synthesis, redone only when an input's content changes
set -euo pipefail
cd "$(dirname "$0")/.."

CONFIG=${CONFIG:-full}
OUT_DIR=${OUT_DIR:-build/synth}
TOP=${TOP:-focuser_top}
mkdir -p "$OUT_DIR"

# the reduced configuration also writes a gate-level netlist
export PARAMS=""
if [[ $CONFIG != full ]]; then
  PARAMS=$(python3 tests/top/params.py "$CONFIG" --yosys)
  export NETLIST=1
fi

hash=$(flow/synth_hash.sh "$CONFIG")
if [[ -f $OUT_DIR/$TOP.json && -f $OUT_DIR/inputs.sha && $(cat "$OUT_DIR/inputs.sha") == "$hash" ]]; then
  echo "synthesis up to date ($OUT_DIR/$TOP.json)"
  exit 0
fi

echo "synthesizing $TOP into $OUT_DIR"
rm -f "$OUT_DIR/inputs.sha"
TOP=$TOP OUT_DIR=$OUT_DIR yosys -q -l "$OUT_DIR/yosys.log" -c flow/synth.tcl

# open unused carry chain ends, then copy flops whose loads span units
flow/carry_ends.py --top "$TOP" "$OUT_DIR/$TOP.json"
flow/replicate.py --top "$TOP" --clock clk_proc "$OUT_DIR/$TOP.json"
echo "$hash" > "$OUT_DIR/inputs.sha"
echo "synthesis done"
