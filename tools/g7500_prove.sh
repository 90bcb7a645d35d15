#!/usr/bin/env bash
set -u

top=$1
work=$2
label=${3:-$1}
start=$SECONDS

# SOURCES
release_files=()
grade_files=()
for source in $PROOF_SOURCES; do
  release_files+=("$PROOF_RELEASE_DIR/$source")
  grade_files+=("$PROOF_GRADE_DIR/$source")
done
# A module compares its own file, a whole design every file.
compared=$top.sv
[ "$label" = "$top" ] || compared=$PROOF_SOURCES
source_state=identical
for source in $compared; do
  cmp -s "$PROOF_RELEASE_DIR/$source" "$PROOF_GRADE_DIR/$source" || source_state=changed
done

rm -rf "$work"
mkdir -p "$work/in"
cd "$work" || exit 1

libs=()
for lib in "$PROOF_LIB_DIR"/*.lib; do
  libs+=(--lib "$lib")
done
liberty=$(printf "'%s', " "$PROOF_LIB_DIR"/*.lib | sed 's/, $//')

boxes=()
for module in $PROOF_BOXES; do
  [ "$module" = "$top" ] || boxes+=(--blackbox "$module")
done

finish() {
  printf '%s\t%s\t%d\t%s\t%s\n' "$label" "$1" $((SECONDS - start)) "$source_state" "$2" > result.txt
  exit 0
}

# REFERENCES AND THE GRADE'S NETLIST
gatesyn ref --top "$top" "${libs[@]}" "${boxes[@]}" --boxes-by-parameters --findings in/release.findings \
  -o in/release.v "${release_files[@]}" > release_ref.log 2>&1 || finish UNPROVEN "release reference refused, see release_ref.log"
gatesyn ref --top "$top" "${libs[@]}" "${boxes[@]}" --boxes-by-parameters --findings in/grade.findings \
  -o in/grade.v "${grade_files[@]}" > grade_ref.log 2>&1 || finish UNPROVEN "grade reference refused, see grade_ref.log"

# Every register of the text is kept under its own name, so that the proof of this netlist against its own
# RTL pairs them, and the proof against release 1.1 finds kept registers by name.
gatesyn --top "$top" "${libs[@]}" "${boxes[@]}" --boxes-by-parameters --registers keep --same-polarity \
  --effort 1 --period 1066 --threads "$PROOF_THREADS" --stages in/stages -o in/netlist.v "${grade_files[@]}" \
  > synth.log 2>&1 || finish UNPROVEN "synthesis of the grade's module failed, see synth.log"

# CLOCKS AND RESETS OF THE UNIT
header=$(grep -m1 "^module $top(" in/grade.v)
clocks=""
for clock in clk cfg_clk; do
  grep -qw "$clock" <<< "$header" && clocks="$clocks, '$clock'"
done
clocks=${clocks#, }
resets=""
for reset in $(grep -oE '\b[a-z_]*rst_n[a-z_]*\b' <<< "$header" | sort -u); do
  resets="$resets, $reset: 0"
done
resets=${resets#, }

# Inputs of PROOF_HELD_LOW that the unit has are held at 0 in the proof against the older release.
held=""
held_names=""
for input in ${PROOF_HELD_LOW:-}; do
  grep -qw "$input" <<< "$header" || continue
  held="$held, $input: 0"
  held_names="$held_names $input"
done
release_job=()
[ -n "$held" ] && release_job=("constants: {${held#, }}")

# $1 job name, $2 golden; later words are added to the job.
check() {
  local name=$1 golden=$2
  shift 2
  {
    echo "input_paths:"
    echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
    echo "  - ['in/netlist.v', 'in/$golden.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$liberty]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    [[ $clocks == *,* ]] && echo "control_rule: off"
    echo "hints: ['in/stages']"
    echo "threads: $PROOF_THREADS"
    echo "budget_wall_s: $PROOF_WALL"
    echo "report_json: '$name.json'"
    echo "log_file: '$name.log'"
    printf '%s\n' "$@"
  } > "$name.yaml"
  eqcheck --config "$name.yaml" > "$name.out" 2>&1
}

# Registers are free, and the checker pairs those that keep their name or behaviour. A register that a
# change adds or recodes can hold a power-up value that no state of the golden matches, so a failed
# proof from power-up is tried again from the unit's reset, held for each count of PROOF_RESET_CYCLES.
# $1 job name, $2 golden; later words are added to every job. Sets status, claim and job.
prove() {
  local base=$1 golden=$2
  shift 2
  job=$base
  check "$job" "$golden" "$@"
  status=$?
  claim="from any power-up state"
  for cycles in $PROOF_RESET_CYCLES; do
    [ $status -ge 1 ] && [ $status -le 2 ] && [ -n "$resets" ] || break
    job=${base}_reset$cycles
    check "$job" "$golden" "$@" "reset: {$resets}" "reset_cycles: $cycles"
    status=$?
    claim="from reset ($resets for $cycles clock cycles)"
  done
}

verdict() {
  grep -h 'Verdict:' "$1.out" | tail -1 | sed 's/.*Verdict: //' | cut -c1-160
}

# GRADE NETLIST AGAINST THE GRADE'S RTL
prove own grade
own_status=$status
own_job=$job

# GRADE NETLIST AGAINST THE OLDER RELEASE
release_name=${PROOF_RELEASE_NAME:-release 1.1}
prove release release "${release_job[@]}"
[ -n "$held" ] && claim="${held_names# } held at 0, $claim"

if [ $status -eq 1 ]; then
  point=$(grep -h -m1 -o 'Found difference for .*' "$job.out" | sed 's/Found difference for \(PO: \)*//; s/ (index [0-9]*)//')
  finish "NOT EQUIVALENT" "differs at ${point:-an output}, $claim, see $job.log"
elif [ $status -ne 0 ]; then
  finish UNPROVEN "against $release_name: $(verdict $job), exit $status, see $job.log"
elif [ $own_status -ne 0 ]; then
  finish UNPROVEN "netlist against the grade's RTL: $(verdict $own_job), exit $own_status, see $own_job.log"
fi
finish EQUIVALENT "registers free, $claim"
