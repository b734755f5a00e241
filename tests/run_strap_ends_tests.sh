#!/bin/bash
# Runs the strap-end source list on the small good and faulty layouts of tests/cases and expects each verdict
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
OUT=${STRAP_TESTS_DIR:-build/checks/strap_ends_tests}

failures=0
count=0

rm -rf "$OUT"
mkdir -p "$OUT"
if ! "$PYTHON" tests/cases/strap_ends_cases.py "$OUT/cases" > "$OUT/cases.log" 2>&1; then
  cat "$OUT/cases.log"
  echo "FAIL the strap-end cases could not be written"
  exit 1
fi

# A good case must pass. A faulty one must fail and print the expected line.
verdict() {
  local name=$1 status=$2 log=$3 expected=$4
  count=$((count + 1))
  if [ "$expected" = PASS ]; then
    if [ "$status" -eq 0 ]; then
      echo "ok   $name passes"
      return
    fi
    echo "BAD  $name should pass:"
    head -n 10 "$log"
  elif [ "$status" -eq 1 ] && grep -qF -- "$expected" "$log"; then
    echo "ok   $name fails: $(grep -F -m1 -- "$expected" "$log" | cut -c1-150)"
    return
  else
    echo "BAD  $name should fail with '$expected' (exit $status):"
    head -n 10 "$log"
  fi
  failures=$((failures + 1))
}

# The committed list is written from the good layout, and every case is checked against it.
# Each case is copied to the same path first, since the list names the layout it came from.
cases=$OUT/cases
layout=$OUT/layout.def
committed=$OUT/good_feed.toml
cp "$cases/good.def" "$layout"
if ! "$PYTHON" scripts/strap_ends.py --def "$layout" --out "$committed" > "$OUT/good_write.log" 2>&1; then
  cat "$OUT/good_write.log"
  echo "FAIL the good layout gives no source list"
  exit 1
fi
if ! grep -qF '["met5", 0.0, 80.0],' "$committed" || ! grep -qF '["met5", 200.5, 80.0],' "$committed" \
    || [ "$(grep -c '"met5"' "$committed")" -ne 8 ]; then
  cat "$committed"
  echo "FAIL the good layout's source list does not hold the eight strap ends"
  exit 1
fi

while IFS='|' read -r name source list expected; do
  log="$OUT/$name.log"
  rm -f "$layout"
  if [ -f "$cases/$source" ]; then cp "$cases/$source" "$layout"; fi
  "$PYTHON" scripts/strap_ends.py --def "$layout" --check "$OUT/$list" > "$log" 2>&1
  verdict "$name" $? "$log" "$expected"
done <<'CASES'
good|good.def|good_feed.toml|PASS
moved|moved.def|good_feed.toml|differs from the straps of
short|short.def|good_feed.toml|differs from the straps of
extra|extra.def|good_feed.toml|differs from the straps of
truncated|truncated.def|good_feed.toml|no complete SPECIALNETS section
jog|jog.def|good_feed.toml|is not one straight strap
rect|rect.def|good_feed.toml|unparsed met5 wiring of VDD
no_straps|no_straps.def|good_feed.toml|net VSS has no met5 strap
no_die|no_die.def|good_feed.toml|no DESIGN, UNITS or rectangular DIEAREA line
missing_layout|absent.def|good_feed.toml|No such file
missing_list|good.def|absent.toml|No such file
CASES

# one end only
"$PYTHON" scripts/strap_ends.py --def "$cases/good.def" --ends west --out "$OUT/west.toml" > "$OUT/west.log" 2>&1
status=$?
count=$((count + 1))
if [ $status -eq 0 ] && [ "$(grep -c '"met5", 0.0,' "$OUT/west.toml")" -eq 3 ] \
    && [ "$(grep -c '"met5"' "$OUT/west.toml")" -eq 4 ]; then
  echo "ok   west ends give one point a strap"
else
  echo "BAD  west ends should give one point a strap (exit $status)"
  failures=$((failures + 1))
fi
"$PYTHON" scripts/strap_ends.py --def "$cases/good.def" --ends north > "$OUT/north.log" 2>&1
verdict north_of_horizontal $? "$OUT/north.log" "has no north end"

echo "$((count - failures)) of $count cases as expected"
[ $failures -eq 0 ]
