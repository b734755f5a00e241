#!/bin/bash
# Runs the layout flow's checks on faulty inputs and expects each to stop the flow
set -uo pipefail
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
OUT=${FLOW_GUARD_TESTS_DIR:-build/ci/flow_guards}
GOOD_DB=build/region/3_place.odb
GOOD_NETLIST=build/region/3_place.v

failures=0
count=0

# A good case must pass. A faulty one must fail and print the expected line.
verdict() {
  local name=$1 status=$2 log=$3 expected=$4
  count=$((count + 1))
  if [ "$expected" = PASS ]; then
    if [ "$status" -eq 0 ]; then
      echo "ok   $name passes"
      return
    fi
    echo "BAD  $name should pass (exit $status):"
    tail -n 10 "$log"
  elif [ "$status" -ne 0 ] && grep -qF -- "$expected" "$log"; then
    echo "ok   $name fails: $(grep -F -m1 -- "$expected" "$log" | cut -c1-160)"
    return
  else
    echo "BAD  $name should fail with '$expected' (exit $status):"
    tail -n 10 "$log"
  fi
  failures=$((failures + 1))
}

rm -rf "$OUT"
mkdir -p "$OUT"

# the region's own placement, which the faulty copies start from
if ! $MAKE --no-print-directory -s place-region > "$OUT/place.log" 2>&1; then
  tail -n 20 "$OUT/place.log"
  echo "FLOW GUARD TESTS FAIL: the region could not be placed"
  exit 1
fi
for file in "$GOOD_DB" "$GOOD_NETLIST"; do
  if [ ! -s "$file" ]; then
    echo "FLOW GUARD TESTS FAIL: no $file after placement"
    exit 1
  fi
done

# the placement flow with an SDC that names a missing port
$MAKE --no-print-directory -s place-region BUILD="$OUT/missing_port" REGION_NETLIST=build/synth/region/synth.v \
  REGION_SDC=tests/cases/region_missing_port.sdc > "$OUT/missing_port.log" 2>&1
verdict missing_port $? "$OUT/missing_port.log" "port 'stub_out_spare' not found"

# checks after placement, on the good database and on one faulty copy per check
$MAKE --no-print-directory -s region-script REGION_DIR="$OUT/cases" REGION_SCRIPT=tests/cases/region_guard_cases.tcl \
  REGION_STAGE_DB="$GOOD_DB" GUARD_CASES_DIR="$OUT/cases" > "$OUT/cases.log" 2>&1
verdict faulty_copies $? "$OUT/cases.log" PASS

run_checks() {
  local name=$1 database=$2 expected=$3
  $MAKE --no-print-directory -s check-place-region REGION_DIR="$OUT/$name" REGION_CHECK_DB="$database" \
    > "$OUT/$name.log" 2>&1
  verdict "$name" $? "$OUT/$name.log" "$expected"
}
run_checks placed "$GOOD_DB" PASS
run_checks off_row "$OUT/cases/off_row.odb" "placement is not legal"
run_checks loose_supply "$OUT/cases/loose_supply.odb" "supply pins are not on VDD or VSS, first"
run_checks open_output "$OUT/cases/open_output.odb" "the constraints leave endpoints untimed"
run_checks floating_strap "$OUT/cases/floating_strap.odb" "the VDD grid is not connected"

# equivalence of the placed netlist with one gate changed
mkdir -p "$OUT/changed_gate"
sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' "$GOOD_NETLIST" > "$OUT/changed_gate/3_place.v"
if cmp -s "$GOOD_NETLIST" "$OUT/changed_gate/3_place.v"; then
  echo "BAD  changed_gate: the netlist has no nand2_1 to change"
  count=$((count + 1))
  failures=$((failures + 1))
else
  $MAKE --no-print-directory -s equiv-place-region PLACE_EQUIV_NETLIST="$OUT/changed_gate/3_place.v" \
    PLACE_EQUIV_DIR="$OUT/changed_gate/equiv" > "$OUT/changed_gate.log" 2>&1
  verdict changed_gate $? "$OUT/changed_gate.log" "Verdict: NOT-EQUIVALENT (exit 1)"
fi

# the top's scan mode: scan_en must end a checked path at every scan enable pin, which the
# functional constraints, holding it, leave unchecked
if ! $MAKE --no-print-directory -s cts-top > "$OUT/top_cts.log" 2>&1; then
  tail -n 20 "$OUT/top_cts.log"
  echo "FLOW GUARD TESTS FAIL: the top's clock tree could not be built"
  exit 1
fi
while IFS='|' read -r name sdc expected; do
  REACH_SDC=$sdc $MAKE --no-print-directory -s top-script TOP_SCRIPT=tests/cases/top_scan_reach.tcl \
    > "$OUT/$name.log" 2>&1
  verdict "$name" $? "$OUT/$name.log" "$expected"
done <<'CASES'
scan_mode_reach|constraints/weymouth_scan.sdc|PASS
func_mode_reach|constraints/weymouth_func.sdc|scan_en reaches 0 of
CASES

if [ $failures -ne 0 ]; then
  echo "FLOW GUARD TESTS FAIL: $failures of $count cases"
  exit 1
fi
echo "FLOW GUARD TESTS PASS: $count cases"
