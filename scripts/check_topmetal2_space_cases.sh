#!/bin/bash
# scripts/check_topmetal2_space.py on the cases of tests/drc/topmetal2_cases.py:
# each fail_* case has to fail with TM2.bR markers and each pass_* case pass.
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/topmetal2_cases}
rm -rf "$out"
cases=$(python3 tests/drc/topmetal2_cases.py "$out") || { echo "FAIL the cases were not written"; exit 1; }
[ -n "$cases" ] || { echo "FAIL no cases"; exit 1; }
wrong=0
while read -r name gds; do
  python3 scripts/check_topmetal2_space.py "$gds" >"$out/$name.txt" 2>&1
  status=$?
  case $name in
    fail_*) expected=1 ;;
    pass_*) expected=0 ;;
    *) echo "FAIL case $name says neither fail nor pass"; exit 1 ;;
  esac
  if [ $status -eq $expected ]; then
    echo "as expected: $name ($(grep -m1 "markers$" "$out/$name.txt" | sed 's/.*: //'))"
  else
    echo "WRONG $name: exit $status, expected $expected"
    sed 's/^/    /' "$out/$name.txt"
    wrong=$((wrong + 1))
  fi
done <<<"$cases"
[ $wrong -eq 0 ] && echo "PASS every case as expected" || echo "FAIL $wrong cases not as expected"
[ $wrong -eq 0 ]
