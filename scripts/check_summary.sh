#!/usr/bin/env bash
# usage: check_summary.sh FOLDER NAME...
# A check without a result did not run, which counts as a failure.
set -uo pipefail

folder=$1
shift
passed=0
failed=0
echo
echo "checks:"
for name in "$@"; do
  if [ -f "$folder/$name.pass" ]; then
    result="passed ($(cat "$folder/$name.pass"))"
    passed=$((passed + 1))
  elif [ -f "$folder/$name.fail" ]; then
    result="failed ($(cat "$folder/$name.fail"))"
    failed=$((failed + 1))
  else
    result="failed (not run: a check it needs failed)"
    failed=$((failed + 1))
  fi
  printf '  %-22s %s\n' "$name" "$result"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
