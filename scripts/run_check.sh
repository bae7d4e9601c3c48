#!/usr/bin/env bash
# usage: run_check.sh FOLDER NAME COMMAND...
# Runs one counted check with its output in FOLDER/NAME.log, and leaves
# FOLDER/NAME.pass or FOLDER/NAME.fail behind.
set -uo pipefail

folder=$1
name=$2
shift 2
mkdir -p "$folder"
rm -f "$folder/$name.pass" "$folder/$name.fail"
log=$folder/$name.log

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ]; then
  echo "$seconds s" > "$folder/$name.pass"
  echo "PASS $name ($seconds s)"
else
  echo "exit $status after $seconds s" > "$folder/$name.fail"
  echo "FAIL $name ($seconds s, exit $status), last lines of $log:"
  tail -n 25 "$log" | sed 's/^/    /'
fi
exit $status
