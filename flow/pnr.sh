#!/bin/bash
# Place and route one seed of the full design
set -uo pipefail
cd "$(dirname "$0")/.."

SEED=${SEED:-4}
SYNTH_DIR=${SYNTH_DIR:-build/synth}
OUT_DIR=${OUT_DIR:-build/pnr/seed$SEED}
LPF=${LPF:-constraints/focuser.lpf}
mkdir -p "$OUT_DIR"

OUT_DIR=$SYNTH_DIR flow/synth.sh || exit 1

# Plan the motion unit's sites in the reserved block on the packed design.
# The floorplan then fills the rest of the block before packing and binds
# the unit before placement. FLOORPLAN=0 leaves it out for comparison runs
# only.
floorplan=()
if [[ ${FLOORPLAN:-1} == 1 ]]; then
  echo "planning the reserved block"
  FLOORPLAN_MODE=plan FLOORPLAN_PLAN=$OUT_DIR/floorplan_plan.json \
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$SYNTH_DIR/focuser_top.json" --lpf "$LPF" \
    --pre-pack flow/floorplan.py --pre-place flow/floorplan.py \
    --log "$OUT_DIR/floorplan_plan.log" > "$OUT_DIR/floorplan_plan.out" 2>&1 || exit 1
  grep "^floorplan" "$OUT_DIR/floorplan_plan.out"
  export FLOORPLAN_MODE=place FLOORPLAN_PLAN=$OUT_DIR/floorplan_plan.json
  floorplan=(--pre-pack flow/floorplan.py --pre-place flow/floorplan.py)

  # Place the same seed once, then give each multiplier and block RAM the
  # site nearest its logic. The static placer's own legalisation leaves
  # multipliers of a full row far from their logic.
  #
  # The static placer's strict legalisation of the logic cells can stop
  # progressing on some seeds: its search for a legal site has no exit when
  # none is found. A plan placement whose log has ended in that step for
  # PLAN_STALL_S seconds is stopped. Two plan seeds run side by side (SEED
  # and SEED + 100, then SEED + 200 and SEED + 300) and the first that
  # finishes gives the plan. The plan only chooses the multiplier and block
  # RAM sites; the placement below keeps SEED.
  #
  # PLAN_FROM names the plan of another seed of the same netlist to use
  # instead. When all four plan seeds stall, the seed takes the first plan
  # that another seed of this netlist has finished.
  echo "planning the multiplier and block RAM sites"
  plan_done=0
  if [[ -n ${PLAN_FROM:-} ]]; then
    [[ $PLAN_FROM -nt $SYNTH_DIR/focuser_top.json ]] || { echo "$PLAN_FROM is older than the netlist"; exit 1; }
    cp "$PLAN_FROM" "$OUT_DIR/hard_plan.json"
    echo "floorplan: plan taken from $PLAN_FROM" > "$OUT_DIR/hard_plan.out"
    echo "plan taken from $PLAN_FROM"
    plan_done=1
  fi
  for pair in "$SEED $((SEED + 100))" "$((SEED + 200)) $((SEED + 300))"; do
    (( plan_done )) && break
    declare -A plan_pid=()
    for plan_seed in $pair; do
      dir=$OUT_DIR/plan$plan_seed
      mkdir -p "$dir"
      rm -f "$dir/hard_plan.json"
      FLOORPLAN_HARD=plan FLOORPLAN_HARD_PLAN=$dir/hard_plan.json \
        nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
        --json "$SYNTH_DIR/focuser_top.json" --lpf "$LPF" \
        --placer static --seed "$plan_seed" "${floorplan[@]}" \
        --pre-place flow/place_capture.py --pre-route flow/floorplan.py \
        --log "$dir/hard_plan.log" > "$dir/hard_plan.out" 2>&1 &
      plan_pid[$plan_seed]=$!
    done

    # wait for the first plan, stopping stalled ones
    while (( ${#plan_pid[@]} > 0 && ! plan_done )); do
      sleep 10
      for plan_seed in "${!plan_pid[@]}"; do
        dir=$OUT_DIR/plan$plan_seed
        pid=${plan_pid[$plan_seed]}
        if kill -0 "$pid" 2>/dev/null; then
          if tail -n 1 "$dir/hard_plan.log" 2>/dev/null | grep -q "Strict legalising" &&
             (( $(date +%s) - $(stat -c %Y "$dir/hard_plan.log") > ${PLAN_STALL_S:-600} )); then
            kill "$pid" 2>/dev/null
            wait "$pid" 2>/dev/null
            echo "plan seed $plan_seed stalled in strict legalisation for ${PLAN_STALL_S:-600} s, stopped"
            unset "plan_pid[$plan_seed]"
          fi
          continue
        fi
        wait "$pid"
        plan_status=$?
        unset "plan_pid[$plan_seed]"
        if (( plan_status == 0 )) && [[ -f $dir/hard_plan.json ]]; then
          cp "$dir/hard_plan.json" "$dir/hard_plan.log" "$dir/hard_plan.out" "$OUT_DIR/"
          echo "plan made from plan seed $plan_seed"
          plan_done=1
          break
        fi
        echo "plan seed $plan_seed failed with status $plan_status"
      done
    done

    # stop the other plan of the pair
    for pid in "${plan_pid[@]}"; do
      kill "$pid" 2>/dev/null
      wait "$pid" 2>/dev/null
    done
    unset plan_pid
    (( plan_done )) && break
  done
  if (( ! plan_done )); then
    echo "no plan seed finished its placement, waiting for another seed's plan"
    for (( wait_s = 0; wait_s < ${PLAN_WAIT_S:-3600} && ! plan_done; wait_s += 30 )); do
      for other in build/pnr/seed*/hard_plan.json; do
        if [[ -f $other && $other != "$OUT_DIR/hard_plan.json" && $other -nt $SYNTH_DIR/focuser_top.json ]]; then
          cp "$other" "$OUT_DIR/hard_plan.json"
          echo "floorplan: plan taken from $other" > "$OUT_DIR/hard_plan.out"
          echo "plan taken from $other"
          plan_done=1
          break
        fi
      done
      (( plan_done )) || sleep 30
    done
  fi
  (( plan_done )) || { echo "no plan to place with"; exit 1; }
  grep "^floorplan" "$OUT_DIR/hard_plan.out" | tail -n 3
  [[ -f $OUT_DIR/hard_plan.json ]] || exit 1
  export FLOORPLAN_HARD=place FLOORPLAN_HARD_PLAN=$OUT_DIR/hard_plan.json
fi

# PNR_TIME_LIMIT (seconds) stops a run that is still placing or routing;
# the seed then has no result and fails every later check. The limit
# starts after the plan passes above.
limit=()
if [[ ${PNR_TIME_LIMIT:-0} != 0 ]]; then
  limit=(timeout "$PNR_TIME_LIMIT")
fi

echo "placing and routing seed $SEED into $OUT_DIR"
"${limit[@]}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$SYNTH_DIR/focuser_top.json" --lpf "$LPF" \
  --placer static --router "${ROUTER:-router1}" --seed "$SEED" "${floorplan[@]}" \
  --pre-place flow/place_capture.py --pre-route flow/route_capture.py \
  --report "$OUT_DIR/report.json" --detailed-timing-report \
  --textcfg "$OUT_DIR/focuser.config" \
  --write "$OUT_DIR/routed.json" \
  --log "$OUT_DIR/nextpnr.log" ${PNR_EXTRA:-}
status=$?
if [[ $status == 124 && ${#limit[@]} != 0 ]]; then
  echo "seed $SEED stopped at the time limit of $PNR_TIME_LIMIT s" | tee -a "$OUT_DIR/nextpnr.log"
fi

# A seed that misses a clock still routes, and its bitstream still packs.
if [[ -f $OUT_DIR/focuser.config ]]; then
  echo "packing the bitstream"
  ecppack --compress "$OUT_DIR/focuser.config" "$OUT_DIR/focuser.bit" || status=1
fi

if [[ ${FLOORPLAN:-1} == 1 && -f $OUT_DIR/routed.json ]]; then
  echo "checking the reserved block"
  FLOORPLAN_MODE=check FLOORPLAN_REPORT=$OUT_DIR/floorplan.txt FLOORPLAN_UNIT_LIST=$OUT_DIR/unit_cells.txt \
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$OUT_DIR/routed.json" --lpf "$LPF" \
    --run flow/floorplan.py > "$OUT_DIR/floorplan.log" 2>&1 || status=1
fi

echo "seed $SEED finished with status $status"
exit $status
