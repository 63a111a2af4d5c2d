#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# generated cases are current
cases_current() {
  python3 model/make_cases.py && git diff --exit-code --stat -- tests/cases
}

# function
step cases cases_current
step function signoff run signoff/sucrose_mfnr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8
step four-state scripts/four_state.sh

# flow through global placement
step flow make ci-flow

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
