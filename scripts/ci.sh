#!/usr/bin/env bash
# the checks of every landing, each in its own output folder
set -uo pipefail
cd "$(dirname "$0")/.."

groups="lock,design,bench,coverage,mutants"

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    echo "== $name: FAIL"
  fi
}

step function signoff run signoff/src_translator.toml --only "$groups" --out build/signoff/ci-function
step placement make ci-place
step early make early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
