#!/bin/sh
# Runs a check on a bad input. Passes only when the check reports a miss
# (exit 1 and a FAIL verdict), not when it passes or cannot run.
name=$1
verdict=$2
shift 2

rm -f "$verdict"
"$@" --verdict "$verdict" > "${verdict%.txt}.log" 2>&1
status=$?
line=$(cat "$verdict" 2>/dev/null)
if [ "$status" -eq 1 ] && [ "${line#FAIL }" != "$line" ]; then
  echo "case $name: missed as expected: $line"
  exit 0
fi
echo "case $name: expected a miss, got exit $status: ${line:-no verdict}"
exit 1
