#!/usr/bin/env bash
# ============================================================================
# steps.sh : continuous integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== ci step: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci step: $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci step: $name FAILED in $((SECONDS - started)) s"
  fi
}

verdict() {
  local report=$1
  python3 - "$report" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
verdict = str(report.get("verdict", "")).upper().replace("SIGNOFF ", "")
print("verdict:", verdict)
sys.exit(0 if verdict in ("PASS", "PARTIAL", "OPEN") else 1)
PY
}

signoff_only() {
  local out=$1
  shift
  signoff run signoff/fba_slice.toml --out "$out" "$@" | tail -40
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && verdict "$out/report.json"
}

documents() {
  local file
  for file in doc/*.rst runs/*.rst; do
    python3 -m docutils --halt=warning "$file" /dev/null || return 1
  done
}

# The function checks and the flow share no files, so they run side by side
# and the function step's lines are printed once it is done.
step "documents" documents
mkdir -p build/signoff
( signoff_only build/signoff/ci_function --only lock,design,bench,mutants,coverage > build/signoff/ci_function.log 2>&1 ) &
function_job=$!
function_started=$SECONDS
step "flow through global placement" make ci-place GP_MODE=quick
step "early sign-off" signoff_only build/signoff/ci_early --early build/flow/results/asap7/fba_slice/base/3_3_place_gp.odb

function_step() {
  wait "$function_job"
  local status=$?
  cat build/signoff/ci_function.log
  echo "function checks started at $function_started s"
  return "$status"
}
step "function" function_step

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
