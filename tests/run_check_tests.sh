#!/bin/bash
# Runs the project's checks on the good and faulty inputs of tests/cases and expects each verdict
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TECH_LEF=${TECH_LEF:-$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef}
SC_LEF=${SC_LEF:-$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef}
OUT=${CHECK_TESTS_DIR:-build/checks/tests}
MAKE=${MAKE:-make}

failures=0
count=0

for lef in "$TECH_LEF" "$SC_LEF"; do
  if [ ! -s "$lef" ]; then
    echo "FAIL no LEF at $lef"
    exit 1
  fi
done

rm -rf "$OUT"
mkdir -p "$OUT"
if ! "$PYTHON" tests/cases/floorplan_cases.py "$OUT/floorplan" > "$OUT/cases.log" 2>&1; then
  cat "$OUT/cases.log"
  echo "FAIL the floorplan cases could not be written"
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
    grep -v '^PASS' "$log" | head -n 10
  elif [ "$status" -eq 1 ] && grep -qF -- "$expected" "$log"; then
    echo "ok   $name fails: $(grep -F -m1 -- "$expected" "$log")"
    return
  else
    echo "BAD  $name should fail with '$expected' (exit $status):"
    grep -v '^PASS' "$log" | head -n 10
  fi
  failures=$((failures + 1))
}

# floorplan cases
while IFS='|' read -r name level stage def lefs flow extra expected; do
  log="$OUT/floorplan/$name.log"
  # shellcheck disable=SC2086
  "$PYTHON" scripts/check_floorplan.py "$level" --stage "$stage" --def "$def" \
    --lef "$TECH_LEF" "$SC_LEF" $lefs --flow "$flow" $extra > "$log" 2>&1
  verdict "$name" $? "$log" "$expected"
done < "$OUT/floorplan/cases.txt"

# Reset check: the top RTL must pass, and with the output register's reset of l1_valid taken
# out of the L1 readout it must fail.
reset_dir="$OUT/reset_x_bad"
mkdir -p "$reset_dir"
if "$PYTHON" tests/cases/reset_x_case.py rtl/top_l1_readout.sv "$reset_dir/top_l1_readout.sv"; then
  rtl=$("$PYTHON" scripts/design_files.py | sed "s#^rtl/top_l1_readout.sv\$#$reset_dir/top_l1_readout.sv#" | tr '\n' ' ')
  $MAKE --no-print-directory -s check-reset-x RESET_X_DIR="$OUT/reset_x_good" > "$OUT/reset_x_good.log" 2>&1
  verdict reset_x_good $? "$OUT/reset_x_good.log" PASS
  $MAKE --no-print-directory -s check-reset-x RESET_X_DIR="$reset_dir" RESET_X_RTL="$rtl" > "$reset_dir.log" 2>&1
  status=$?
  [ $status -ne 0 ] && status=1
  verdict reset_x_no_l1_valid_reset $status "$reset_dir.log" "reset-x: l1_valid is X or Z"
else
  echo "BAD  reset_x_no_l1_valid_reset: the faulty copy could not be made"
  count=$((count + 1))
  failures=$((failures + 1))
fi

# Port budgets: the constraints must give every port a budget, and without the line that
# budgets zero_tot_count the region must fail.
"$PYTHON" scripts/port_budgets.py --out "$OUT/budgets.rst" > "$OUT/budgets_good.log" 2>&1
verdict budgets_good $? "$OUT/budgets_good.log" PASS
"$PYTHON" scripts/port_budgets.py --region-func tests/cases/budgets_no_zero_tot.sdc \
  --out "$OUT/budgets_no_zero_tot.rst" > "$OUT/budgets_no_zero_tot.log" 2>&1
verdict budgets_no_zero_tot $? "$OUT/budgets_no_zero_tot.log" "region func: zero_tot_count[0] has no budget"

# Spare cells: the equivalence copy drops them only while they are wired as spares.
"$PYTHON" scripts/drop_spares.py tests/cases/spares_good.v "$OUT/spares_good.v" > "$OUT/spares_good.log" 2>&1
verdict spares_good $? "$OUT/spares_good.log" PASS
"$PYTHON" scripts/drop_spares.py tests/cases/spares_wired.v "$OUT/spares_wired.v" > "$OUT/spares_wired.log" 2>&1
verdict spares_wired $? "$OUT/spares_wired.log" "spare_0_nand2_0: input A is on chain_q"

if [ $failures -ne 0 ]; then
  echo "CHECK TESTS FAIL: $failures of $count cases"
  exit 1
fi
echo "CHECK TESTS PASS: $count cases"
