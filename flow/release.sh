#!/bin/bash
# Every result of a release from one checkout, in four lanes side by side:
#   lane 1: the CI suites, then the netlist smoke test, quality and the Murphi models
#   lane 2: synthesis, four seeds, then sign-off and the flight images
#   lane 3: full-length run at full size
#   lane 4: line coverage
# Each piece writes build/release/<piece>.log. The run ends with one table of
# every piece, and fails if any piece failed, did not run or left no log.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/release
rm -rf "$OUT"
mkdir -p "$OUT"
MAKE=${MAKE:-make}

commit=$(git rev-parse HEAD 2>/dev/null || echo unknown)
changed=$(git status --porcelain --untracked-files=no 2>/dev/null | wc -l)
{
  echo "commit $commit"
  echo "tracked files changed against it: $changed"
  echo "started $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
} > "$OUT/summary.txt"
cat "$OUT/summary.txt"

# run one piece: its log, exit code and seconds
piece() {
  local name=$1
  shift
  local start=$SECONDS
  echo "[$name] started $(date -u +%H:%M:%S)"
  "$@" > "$OUT/$name.log" 2>&1
  local code=$?
  echo "$code $((SECONDS - start))" > "$OUT/$name.status"
  echo "[$name] exit $code after $((SECONDS - start)) s"
  return $code
}

# The CI suites share the machine with the other lanes.
lane1() {
  piece test env TEST_CORES=${TEST_CORES:-6} "$MAKE" test
  piece netlist "$MAKE" netlist
  piece quality "$MAKE" quality
  piece model "$MAKE" model
}
lane2() {
  piece seeds "$MAKE" seeds
  piece signoff "$MAKE" signoff
  piece flight "$MAKE" flight
}

lane1 & lane2 & piece full "$MAKE" full & piece coverage "$MAKE" coverage &
wait

# one table of every piece
status=0
printf '\n%-9s %-6s %8s  %s\n' piece result seconds "closing line" | tee -a "$OUT/summary.txt"
for name in netlist test quality model seeds signoff flight full coverage; do
  if [[ ! -f $OUT/$name.status || ! -f $OUT/$name.log ]]; then
    printf '%-9s %-6s %8s  %s\n' "$name" FAIL - "did not run" | tee -a "$OUT/summary.txt"
    status=1
    continue
  fi
  read -r code seconds < "$OUT/$name.status"
  last=$(grep -E '[0-9]+ passed, [0-9]+ failed' "$OUT/$name.log" | tail -n 1)
  [[ -n $last ]] || last=$(grep -v -e '^\s*$' -e '^make\[[0-9]*\]: ' "$OUT/$name.log" | tail -n 1)
  last=${last:0:100}
  result=PASS
  if [[ $code != 0 ]]; then
    result=FAIL
    status=1
  fi
  printf '%-9s %-6s %8s  %s\n' "$name" "$result" "$seconds" "${last:-no closing line}" | tee -a "$OUT/summary.txt"
done
echo "ended $(date -u '+%Y-%m-%d %H:%M:%S UTC'), status $status" | tee -a "$OUT/summary.txt"
exit $status
