#!/usr/bin/env bash
# Runs the CI steps as make targets in two lanes side by side, and prints one line a step and a closing count.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
results=$log_dir/results.txt
: > "$results"

# THREADS
# The bench group spends most of its time in single-threaded builds of the bench,
# so it runs beside the flows on 8 of the 15 cores, the benches of releases 1.1
# to 3.0 take 2, the trial flows 3 and the 3.0 layout for the power breakdown 3.
function_cores=${CI_FUNCTION_CORES:-8}
eco_cores=${CI_ECO_CORES:-2}
flow_threads=${CI_FLOW_THREADS:-3}
power_threads=${CI_POWER_THREADS:-3}
echo "set thread_count $flow_threads" > "$log_dir/threads.tcl"
flow_settings=(PNR_TRIAL="$log_dir/threads.tcl" SYNTH_THREADS="$flow_threads" EQ_THREADS="$flow_threads"
  SIGNOFF_CORES="$flow_threads")

# The grade's own settings change only its ECO stage, which CI does not reach, so its trial flow takes the
# thread count of the other flow instead.
g7500_settings=(G7500_SETTINGS=)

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
function_lane() {
  step function make function SIGNOFF_CORES="$function_cores"
}

# RELEASE 1.1 TO 3.0 LANE
# The ECO's bench on the patched RTL and the mutant cases that its runs must catch, then the 7500 grade's bench
# at its own period and the lockstep run of the grade's RTL against the patched 1.1 RTL, with its bad case.
# Release 2.2's bench with its reset mutant, and the proof that its RTL differs from 2.0 only in the 45 reset
# bits, with both bad cases. Release 3.0's bench, its proof and lockstep run against 2.2, each with its bad
# case, and the lockstep run on the mutant that the bench leaves.
eco_lane() {
  step eco-function make eco-function SIGNOFF_CORES="$eco_cores"
  step mutant-cases make mutant-cases
  step g7500-function make g7500-function SIGNOFF_CORES="$eco_cores"
  step g7500-lockstep make g7500-lockstep
  step g7500-lockstep-case make g7500-lockstep-case
  step g7500m-function make g7500m-function SIGNOFF_CORES="$eco_cores"
  step g7500m-mutant-reset make g7500m-mutant-reset
  step g7500m-rtl-proof make g7500m-rtl-proof
  step g7500m-rtl-proof-write-case make g7500m-rtl-proof-write-case
  step g7500m-rtl-proof-ctrl-case make g7500m-rtl-proof-ctrl-case
  step g7500lp-function make g7500lp-function SIGNOFF_CORES="$eco_cores"
  step g7500lp-rtl-equivalence make g7500lp-rtl-equivalence G7500LP_PROOF_THREADS="$eco_cores"
  step g7500lp-rtl-equivalence-case make g7500lp-rtl-equivalence-case G7500LP_PROOF_THREADS="$eco_cores"
  step g7500lp-lockstep make g7500lp-lockstep
  step g7500lp-lockstep-case make g7500lp-lockstep-case
  step g7500lp-mutant-select make g7500lp-mutant-select
}

# RELEASE 3.0 POWER LANE
# The 3.0 layout with the trial thread count, its power alone from the sign-off command, and the breakdown's
# bad case on that run.
power_lane() {
  printf 'source g7500lp/flow/settings.tcl\nset thread_count %d\n' "$power_threads" > "$log_dir/power_threads.tcl"
  step g7500lp-layout make g7500lp-all G7500LP_SETTINGS="$log_dir/power_threads.tcl" SYNTH_THREADS="$power_threads"
  step g7500lp-power signoff run signoff/macrame_msch_7500_lp.toml --only power -j "$power_threads" \
    --out build/signoff/g7500lp_ci
  step power-breakdown-case make power-breakdown-case POWER_CASE_RUN=build/signoff/g7500lp_ci POWER_CASE_LABEL=ci
}

# FLOW LANE
# Four-state check, then the trial flows through placement and the checks on their results. Release
# 2.1's placement carries its spares, and the reach report and its bad case judge them.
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
  step g7500-place make g7500-place "${flow_settings[@]}" "${g7500_settings[@]}"
  step g7500-check-place make g7500-check-place "${g7500_settings[@]}"
  step g7500-equivalence make g7500-equivalence-place "${flow_settings[@]}" "${g7500_settings[@]}"
  step g7500-early make g7500-early "${flow_settings[@]}" "${g7500_settings[@]}"
  step g7500s-timing-bits make g7500s-timing-bits
  step g7500s-timing-bits-case make g7500s-timing-bits-case
  step g7500s-place make g7500s-place "${flow_settings[@]}" "${g7500_settings[@]}"
  step g7500s-check-place make g7500s-check-place "${g7500_settings[@]}"
  step g7500s-early make g7500s-early "${flow_settings[@]}" "${g7500_settings[@]}"
  step g7500s-reach-place make g7500s-reach-place "${flow_settings[@]}" "${g7500_settings[@]}"
  step g7500s-reach-place-case make g7500s-reach-place-case "${flow_settings[@]}" "${g7500_settings[@]}"
}

start=$SECONDS
function_lane &
function_pid=$!
eco_lane &
eco_pid=$!
flow_lane &
flow_pid=$!
power_lane &
power_pid=$!
wait $function_pid $eco_pid $flow_pid $power_pid

# COUNT
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
expected=41
if [ $((passed + failed)) -ne $expected ]; then
  echo "FAIL  only $((passed + failed)) of $expected steps reported"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
