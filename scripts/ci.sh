#!/usr/bin/env bash
# the checks of every landing, each in its own output folder
set -uo pipefail
cd "$(dirname "$0")/.."

groups="lock,design,bench,coverage,mutants"
logs=build/ci-logs
rm -rf "$logs"
mkdir -p "$logs"

# The function checks, the flow to global placement and the reset crossing check share no files, so they run side by side
# to keep a landing near 20 minutes. Each writes its own log, printed when both have ended.
run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo pass > "$logs/$name.status"
  else
    echo FAIL > "$logs/$name.status"
  fi
  echo $((SECONDS - start)) > "$logs/$name.seconds"
}

run function signoff run signoff/src_translator.toml --only "$groups" --out build/signoff/ci-function &
run placement make ci-place &
run crossings make check-reset-crossings check-reset-crossings-bad &
wait
run early make early

passed=0
failed=0
for name in function placement crossings early; do
  echo "== $name"
  cat "$logs/$name.log"
  status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
  echo "== $name: $status in $(cat "$logs/$name.seconds" 2>/dev/null || echo ?) s"
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
