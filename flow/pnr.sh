#!/bin/bash
# Place and route one seed of the full design
set -uo pipefail
cd "$(dirname "$0")/.."

SEED=${SEED:-2}
SYNTH_DIR=${SYNTH_DIR:-build/synth}
OUT_DIR=${OUT_DIR:-build/pnr/seed$SEED}
LPF=${LPF:-constraints/focuser.lpf}
mkdir -p "$OUT_DIR"

OUT_DIR=$SYNTH_DIR flow/synth.sh || exit 1

# The floorplan fills the reserved block before packing, so it runs as a
# pre-pack script. FLOORPLAN=0 leaves it out for comparison runs only.
floorplan=()
[[ ${FLOORPLAN:-1} == 1 ]] && floorplan=(--pre-pack flow/floorplan.py)

echo "placing and routing seed $SEED into $OUT_DIR"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$SYNTH_DIR/focuser_top.json" --lpf "$LPF" \
  --placer static --router "${ROUTER:-router1}" --seed "$SEED" "${floorplan[@]}" \
  --pre-place flow/place_capture.py --pre-route flow/route_capture.py \
  --report "$OUT_DIR/report.json" --detailed-timing-report \
  --textcfg "$OUT_DIR/focuser.config" \
  --write "$OUT_DIR/routed.json" \
  --log "$OUT_DIR/nextpnr.log" ${PNR_EXTRA:-}
status=$?

# A seed that misses a clock still routes, and its bitstream still packs.
if [[ -f $OUT_DIR/focuser.config ]]; then
  echo "packing the bitstream"
  ecppack --compress "$OUT_DIR/focuser.config" "$OUT_DIR/focuser.bit" || status=1
fi

if [[ ${FLOORPLAN:-1} == 1 && -f $OUT_DIR/routed.json ]]; then
  echo "checking the reserved block"
  FLOORPLAN_MODE=check FLOORPLAN_REPORT=$OUT_DIR/floorplan.txt \
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$OUT_DIR/routed.json" --lpf "$LPF" \
    --run flow/floorplan.py > "$OUT_DIR/floorplan.log" 2>&1 || status=1
fi

echo "seed $SEED finished with status $status"
exit $status
