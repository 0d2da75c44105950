#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/power_classes
out=build/power_classes_test
mkdir -p "$out"
bad=0

# GOOD CASE
python3 scripts/power_classes.py $cases/good --tsv "$out/good.tsv" > "$out/good.txt" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "good case: exit status $status, wanted 0"
  bad=1
fi
while IFS= read -r line; do
  if ! grep -qxF -- "$line" "$out/good.txt"; then
    echo "good case: no line '$line'"
    bad=1
  fi
done < $cases/expected.txt

# BAD CASES
expect_fail() {
  name=$1
  message=$2
  python3 scripts/power_classes.py $cases/$name > "$out/$name.txt" 2>&1
  status=$?
  if [ $status -ne 1 ]; then
    echo "$name: exit status $status, wanted 1"
    bad=1
  elif ! grep -q -- "$message" "$out/$name.txt"; then
    echo "$name: no line matching '$message'"
    bad=1
  fi
}
expect_fail bad_field 'FAIL: line 5 of .*instances.tsv has 5 fields'
expect_fail bad_sum 'FAIL: switching: classes 0.813 mW, sign-off 0.913 mW'

if [ $bad -ne 0 ]; then
  echo "power_classes_test: FAIL (outputs in $out)"
  exit 1
fi
echo "power_classes.py gives the good case and fails as it must on both bad inputs"
