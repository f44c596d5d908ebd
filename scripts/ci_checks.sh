#!/bin/sh
# MDET checks run by make ci

set -u
passed=0
failed=0

# run one named check and report it
check() {
  name=$1
  shift
  echo "== $name: $*"
  start=$(date +%s)
  if "$@"; then
    echo "PASS: $name ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "FAIL: $name ($(( $(date +%s) - start )) s)"
    failed=$((failed + 1))
  fi
}

# expect a command to fail and print a given text
check_fails() {
  text=$1
  shift
  output=$("$@" 2>&1)
  code=$?
  echo "$output" | tail -n 20
  [ "$code" -ne 0 ] && echo "$output" | grep -q -- "$text"
}

check signoff-function signoff run signoff/mdet.toml --only lock,design,bench,mutants --out build/ci/function
check flow-global-place make global_place
check signoff-early signoff run signoff/mdet.toml --early build/mdet/3_place_global.odb --out build/ci/early
check floorplan-targets make check_floorplan
check floorplan-check-fails-on-bad-input check_fails "FAIL" make check_floorplan_bad

echo "CI: $passed passed, $failed failed"
echo "CI EXIT $failed"
[ "$failed" -eq 0 ]
