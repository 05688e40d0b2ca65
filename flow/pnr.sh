#!/bin/bash
# Place and route one seed of the full design
set -euo pipefail
cd "$(dirname "$0")/.."

SEED=${SEED:-1}
SYNTH_DIR=${SYNTH_DIR:-build/synth}
OUT_DIR=${OUT_DIR:-build/pnr/seed$SEED}
mkdir -p "$OUT_DIR"

OUT_DIR=$SYNTH_DIR flow/synth.sh

# The static placer's strict legalisation does not finish with the floorplan's
# regions, so the regions are applied only when FLOORPLAN=1.
floorplan=()
[[ ${FLOORPLAN:-0} == 1 ]] && floorplan=(--pre-place flow/floorplan.py)

echo "placing and routing seed $SEED into $OUT_DIR"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$SYNTH_DIR/focuser_top.json" --lpf constraints/focuser.lpf \
  --placer static --router router2 --seed "$SEED" "${floorplan[@]}" \
  --report "$OUT_DIR/report.json" --detailed-timing-report \
  --textcfg "$OUT_DIR/focuser.config" --placed-svg "$OUT_DIR/placement.svg" \
  --write "$OUT_DIR/routed.json" \
  --log "$OUT_DIR/nextpnr.log" ${PNR_EXTRA:-}

echo "packing the bitstream"
ecppack --compress "$OUT_DIR/focuser.config" "$OUT_DIR/focuser.bit"
echo "seed $SEED routed and packed"
