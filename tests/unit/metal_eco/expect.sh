# Refusal cases of the metal-only stage
# The caller sets build, passed and failed, and eco_start to the make
# arguments that name the start of every case: the parent change on the
# standard base, or the outline of another base.

# Make one bad change on the start. It must fail with the given message
# and must not have started routing, so that a stage that could not run at
# all does not count. A refusal of the parent comes before the stage, which
# must then not have started.
expect_stop() {
  local label=$1
  local change=$2
  local message=$3
  shift 3
  local log=$build/$label/logs/metal_eco.log
  local make_log=$build/$label.make.log
  echo "metal_eco: $label"
  make --no-print-directory eco-layout ECO=$label "${eco_start[@]}" ECO_BASE_BUILD=0 \
    ECO_BUILD=$build/$label ECO_CHANGE=$change "$@" > "$make_log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "metal_eco: $label passed, and it must fail"
    failed=$((failed + 1))
  elif ! grep -q -- "$message" "$make_log"; then
    tail -n 5 "$make_log" | sed 's/^/  /'
    echo "metal_eco: $label failed without its message, see $make_log"
    failed=$((failed + 1))
  elif [ "$label" = parent_sums ] && [ -e "$log" ]; then
    echo "metal_eco: $label started the stage on a refused parent, see $log"
    failed=$((failed + 1))
  elif [ "$label" != parent_sums ] && [ ! -f "$log" ]; then
    echo "metal_eco: $label stopped before the stage, see $make_log"
    failed=$((failed + 1))
  elif [ -f "$log" ] && grep -q '^eco: routing' "$log" || [ -e "$build/$label/final/ceiba_tnr.def" ]; then
    echo "metal_eco: $label stopped only after routing had started, see $log"
    failed=$((failed + 1))
  else
    grep -m 1 '^eco: FAIL' "$make_log" | sed 's/^/  /'
    echo "metal_eco: $label failed before routing as it should"
    passed=$((passed + 1))
  fi
}

# Make one change on the start that routes but leaves slack below zero. It
# must fail with the given message after extraction and write no final
# views.
expect_slack_stop() {
  local label=$1
  local change=$2
  local message=$3
  shift 3
  local log=$build/$label/logs/metal_eco.log
  local make_log=$build/$label.make.log
  echo "metal_eco: $label"
  make --no-print-directory eco-layout ECO=$label "${eco_start[@]}" ECO_BASE_BUILD=0 \
    ECO_BUILD=$build/$label ECO_CHANGE=$change "$@" > "$make_log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "metal_eco: $label passed, and it must fail"
    failed=$((failed + 1))
  elif ! grep -q -- "$message" "$make_log"; then
    tail -n 5 "$make_log" | sed 's/^/  /'
    echo "metal_eco: $label failed without its message, see $make_log"
    failed=$((failed + 1))
  elif ! grep -q '^eco: every cell keeps its master and place' "$log" || [ -e "$build/$label/final/ceiba_tnr.def" ]; then
    echo "metal_eco: $label did not stop at the timing of the routed change, see $log"
    failed=$((failed + 1))
  else
    grep -E '^eco: (slow|fast) (setup|hold):' "$log" | head -n 3 | sed 's/^/  /'
    grep -m 1 '^eco: FAIL' "$make_log" | sed 's/^/  /'
    echo "metal_eco: $label failed after extraction as it should"
    passed=$((passed + 1))
  fi
}
