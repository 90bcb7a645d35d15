#!/usr/bin/env bash
# Runs the CI steps as make targets in four lanes side by side, and prints one line a step and a closing count.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
results=$log_dir/results.txt
: > "$results"

# THREADS
# The bench group spends most of its time in single-threaded builds of the bench, so it runs beside the flows
# on 8 of the 15 cores, the 7500 grade's bench takes 2, the 6400 grade's trial flow 3 and the 7500 grade's
# layout 3.
function_cores=${CI_FUNCTION_CORES:-8}
grade_cores=${CI_GRADE_CORES:-2}
flow_threads=${CI_FLOW_THREADS:-3}
power_threads=${CI_POWER_THREADS:-3}
echo "set thread_count $flow_threads" > "$log_dir/threads.tcl"
flow_settings=(PNR_TRIAL="$log_dir/threads.tcl" SYNTH_THREADS="$flow_threads" EQ_THREADS="$flow_threads"
  SIGNOFF_CORES="$flow_threads")

# Each line is written whole, so that the two lanes do not split each other's lines.
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name" >> "$results"
    printf 'PASS  %s (%d s)\n' "$name" $((SECONDS - start))
  else
    echo "FAIL $name" >> "$results"
    printf 'FAIL  %s (%d s), last lines of %s:\n%s\n' "$name" $((SECONDS - start)) "$log" \
      "$(tail -15 "$log" | sed 's/^/      /')"
  fi
}

# FUNCTION LANE
# The 6400 grade's bench group: lock, design, bench, coverage and mutants.
function_lane() {
  step function make function SIGNOFF_CORES="$function_cores"
}

# 7500 GRADE LANE
# The grade's bench and four-state check, then the mutant cases, and the defect cases, each of which puts one
# mended defect back into the RTL and must fail its directed test.
grade_lane() {
  step g7500lp-function make g7500lp-function SIGNOFF_CORES="$grade_cores"
  step g7500lp-xcheck make g7500lp-xcheck
  step mutant-cases make mutant-cases
  step defect-cases make defect-cases
}

# 7500 GRADE LAYOUT LANE
# The 3.2 layout with the trial thread count, the floorplan rules on its placement, its power alone from the
# sign-off command, the breakdown's bad case on that run, and the early sign-off of its placement. The layout
# leaves the grade's bench to the other lane, which patches it first, so that the two do not patch it at once.
power_lane() {
  printf 'source g7500lp/flow/settings.tcl\nset thread_count %d\n' "$power_threads" > "$log_dir/power_threads.tcl"
  step g7500lp-layout make g7500lp-pnr G7500LP_SETTINGS="$log_dir/power_threads.tcl" SYNTH_THREADS="$power_threads"
  step g7500lp-check-place make g7500lp-check-place G7500LP_SETTINGS="$log_dir/power_threads.tcl"
  step g7500lp-power signoff run signoff/macrame_msch_7500_lp.toml --only power -j "$power_threads" \
    --out build/signoff/g7500lp_ci
  step power-breakdown-case make power-breakdown-case POWER_CASE_RUN=build/signoff/g7500lp_ci POWER_CASE_LABEL=ci
  step g7500lp-early make g7500lp-early G7500LP_SETTINGS="$log_dir/power_threads.tcl" SIGNOFF_CORES="$power_threads"
}

# 6400 GRADE FLOW LANE
# Four-state check, then the trial flow through placement and the checks on its results.
flow_lane() {
  step xcheck make xcheck
  step xcheck-case make xcheck-case
  step synth make synth "${flow_settings[@]}"
  step slvt make slvt
  step place make place "${flow_settings[@]}"
  step check-floorplan make check-floorplan
  step equivalence make equivalence-place "${flow_settings[@]}"
  step early make early "${flow_settings[@]}"
  step scan-shift make scan-shift "${flow_settings[@]}"
  step scan-shift-case make scan-shift-case "${flow_settings[@]}"
}

start=$SECONDS
function_lane &
function_pid=$!
grade_lane &
grade_pid=$!
flow_lane &
flow_pid=$!
power_lane &
power_pid=$!
wait $function_pid $grade_pid $flow_pid $power_pid

# COUNT
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
expected=20
if [ $((passed + failed)) -ne $expected ]; then
  echo "FAIL  only $((passed + failed)) of $expected steps reported"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
