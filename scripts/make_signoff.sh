#!/usr/bin/env bash
# Whole sign-off of both levels

set -u
cd "$(dirname "$0")/.."

OUT=build/make_signoff
LOGS=$OUT/logs
SUMMARY=$OUT/summary.txt
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
TILE_JOBS=${TILE_JOBS:-6}
TOP_JOBS=${TOP_JOBS:-8}
TILE_DRC_JOBS=${TILE_DRC_JOBS:-2}
TOP_DRC_JOBS=${TOP_DRC_JOBS:-6}
rm -rf "$OUT"
mkdir -p "$LOGS"
START=$SECONDS

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit (with uncommitted changes)"
fi

# Print a progress line with the time since the start
progress() {
  local elapsed=$((SECONDS - START))
  printf '[%3d:%02d] %s\n' $((elapsed / 60)) $((elapsed % 60)) "$*"
}

# Record one verdict line: name, PASS or FAIL, detail
verdict() {
  printf '%-26s %s  %s\n' "$1" "$2" "$3" >> "$OUT/verdicts.txt"
  progress "$1: $2 $3"
}

# Run one make target as a script of the project, with its own log
run_target() {
  local name=$1
  shift
  local log=$LOGS/$name.log
  local begin=$SECONDS
  progress "$name: started, log $log"
  if make --no-print-directory "$@" > "$log" 2>&1 < /dev/null; then
    verdict "$name" PASS "($((SECONDS - begin)) s)"
  else
    verdict "$name" FAIL "($((SECONDS - begin)) s, last lines: $(tail -n 3 "$log" | tr '\n' ' ' | cut -c1-160))"
  fi
}

# Run the sign-off command on one configuration; only SIGNOFF PASS passes
run_signoff() {
  local name=$1 config=$2 out=$3
  shift 3
  local log=$LOGS/$name.log
  local begin=$SECONDS
  progress "$name: signoff run $config $*, log $log"
  signoff run "$config" --out "$out" "$@" > "$log" 2>&1 < /dev/null
  local status=$?
  local line
  line=$(grep -o "SIGNOFF [A-Z]*.*" "$log" | tail -n 1)
  if [ $status -eq 0 ] && [[ "$line" == "SIGNOFF PASS"* ]]; then
    verdict "$name" PASS "($((SECONDS - begin)) s) $line"
  else
    verdict "$name" FAIL "($((SECONDS - begin)) s, exit $status) ${line:-no verdict line}"
  fi
}

# Tell whether a step has passed
passed_step() {
  awk -v name="$1" '$1 == name && $2 == "PASS" { found = 1 } END { exit !found }' "$OUT/verdicts.txt"
}

# Run the drc check alone on a configuration; its verdict is PARTIAL, so the check's own line decides
run_drc() {
  local name=$1 config=$2 out=$3
  shift 3
  local log=$LOGS/$name.log
  local begin=$SECONDS
  progress "$name: signoff run $config --only drc $*, log $log"
  signoff run "$config" --out "$out" --only drc "$@" > "$log" 2>&1 < /dev/null
  local status=$?
  local line
  line=$(grep -E "^[A-Z]+ +drc " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [[ "$line" == PASS* ]] && grep -q "^SIGNOFF PARTIAL" "$log"; then
    verdict "$name" PASS "($((SECONDS - begin)) s) $(echo "$line" | tr -s ' ')"
  else
    verdict "$name" FAIL "($((SECONDS - begin)) s, exit $status) ${line:-no drc line}"
  fi
}

# Copy a configuration with the kit's extra DRC rules on, for a drc-only run
extra_rules_config() {
  local config=$1 copy=$2
  sed 's/^extra_rules = false$/extra_rules = true/' "$config" > "$copy"
  grep -q '^extra_rules = true$' "$copy"
}

progress "make signoff at $commit, logs in $LOGS"
: > "$OUT/verdicts.txt"

# Build the tile with its views and timing, then the top with its parasitics
run_target build-tile gds-tile abstract-tile timing-tile
if passed_step build-tile; then
  run_target build-top gds-top extract-top
else
  verdict build-top FAIL "(not run: the tile did not build)"
fi
built=no
passed_step build-top && built=yes

if [ $built = yes ]; then
  # Sign off the tile, then the top, whose levels check reads the tile's run
  (
    run_signoff signoff-hmg_tile signoff/hmg_tile.toml build/signoff/hmg_tile -j "$TILE_JOBS" $SIGNOFF_FLAGS
    run_signoff signoff-hmg_top signoff/hmg_top.toml build/signoff/hmg_top -j "$TOP_JOBS" $SIGNOFF_FLAGS
  ) &
  levels=$!

  # Check both final layouts with the kit's extra DRC rules, which the configurations leave out
  extra=()
  for level in hmg_tile hmg_top; do
    jobs=$TILE_DRC_JOBS
    [ $level = hmg_top ] && jobs=$TOP_DRC_JOBS
    copy=$OUT/extra_rules_$level.toml
    if extra_rules_config signoff/$level.toml "$copy"; then
      run_drc extra-drc-$level "$copy" build/signoff/extra_rules_$level -j "$jobs" &
      extra+=($!)
    else
      verdict extra-drc-$level FAIL "(no extra_rules line to turn on in signoff/$level.toml)"
    fi
  done

  # Simulate the netlists: scan shift, power-up shift, four-state and range switch
  (
    run_target scan-tile scan-tile
    for level in rtl mixed gate; do
      run_target powerup-scan-$level powerup-scan-$level
      run_target four-state-$level four-state-$level
      run_target mode-switch-$level mode-switch-$level
    done
  ) &
  benches=$!

  # Run the stricter antenna deck on both final layouts
  (
    run_target antenna-strict-tile antenna-strict-tile
    run_target antenna-strict-top antenna-strict-top
  ) &
  antennas=$!

  # Time the flat hierarchy and judge the clock trees and the floorplan
  run_target flat-timing flat-timing-top
  run_target clock-report clock-report-top
  run_target clock-trees clock-trees
  run_target utilization-tile utilization-tile
  run_target channels-top channels-top
  run_target cut-tracks cut-tracks
  run_target check-floorplan check-floorplan

  wait $benches
  wait $antennas
  wait "${extra[@]}"
  wait $levels
else
  for name in signoff-hmg_tile signoff-hmg_top extra-drc-hmg_tile extra-drc-hmg_top scan-tile \
    powerup-scan-rtl four-state-rtl mode-switch-rtl powerup-scan-mixed four-state-mixed mode-switch-mixed \
    powerup-scan-gate four-state-gate mode-switch-gate antenna-strict-tile antenna-strict-top flat-timing clock-report clock-trees utilization-tile \
    channels-top cut-tracks check-floorplan; do
    verdict "$name" FAIL "(not run: the layouts did not build)"
  done
fi

# Summarize
passed=$(awk '$2 == "PASS"' "$OUT/verdicts.txt" | wc -l)
failed=$(awk '$2 != "PASS"' "$OUT/verdicts.txt" | wc -l)
elapsed=$((SECONDS - START))
{
  echo "make signoff at $commit, $(date -u '+%Y-%m-%d %H:%M UTC'), $((elapsed / 60)) min"
  sort -k1,1 "$OUT/verdicts.txt"
  if [ "$failed" -eq 0 ]; then
    echo "MAKE SIGNOFF PASS: $passed of $passed passed"
  else
    echo "MAKE SIGNOFF FAIL: $failed of $((passed + failed)) failed"
  fi
} > "$SUMMARY"
echo
cat "$SUMMARY"
[ "$failed" -eq 0 ]
