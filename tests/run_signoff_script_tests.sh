#!/bin/bash
# Runs the own sign-off scripts on the small good and faulty inputs of tests/cases and expects each verdict
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
TECH_LEF=${TECH_LEF:-$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef}
SC_LEF=${SC_LEF:-$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef}
SLOW_LIB=${SLOW_LIB:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib}
VERILATOR=${VERILATOR:-verilator}
THREADS=${THREADS:-4}
OUT=${SIGNOFF_TESTS_DIR:-build/checks/signoff_tests}

failures=0
count=0

for name in PNR SRAM_LIB CELL_VIEWS; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL $name is not set (run make check-signoff-tests)"
    exit 1
  fi
done
for file in "$TECH_LEF" "$SC_LEF" "$SLOW_LIB" "$SRAM_LIB" "$CELL_VIEWS"; do
  if [ ! -s "$file" ]; then
    echo "FAIL no file at $file"
    exit 1
  fi
done

rm -rf "$OUT"
mkdir -p "$OUT"
if ! "$PYTHON" tests/cases/signoff_cases.py "$OUT/cases" > "$OUT/cases.log" 2>&1; then
  cat "$OUT/cases.log"
  echo "FAIL the cases could not be written"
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
    echo "BAD  $name should pass (exit $status):"
    grep -E 'FAIL|Error' "$log" | head -n 10
  elif [ "$status" -ne 0 ] && grep -qF -- "$expected" "$log"; then
    echo "ok   $name fails: $(grep -F -m1 -- "$expected" "$log" | cut -c1-150)"
    return
  else
    echo "BAD  $name should fail with '$expected' (exit $status):"
    grep -E 'FAIL|Error' "$log" | head -n 10
  fi
  failures=$((failures + 1))
}

# flat timing
timing=$OUT/cases/timing
cp "$timing/region.spef" "$timing/region_old.spef"
touch -d '1 hour ago' "$timing/region_old.spef"
touch "$timing/region.v" "$timing/weymouth.v"
touch "$timing"/region.spef "$timing"/region_unbuilt.spef "$timing"/weymouth*.spef "$timing"/clock_top.spef
while IFS='|' read -r name top_spef region_spef sdc expected; do
  log="$OUT/flat_$name.log"
  THREADS=$THREADS FLAT_CORNER=slow FLAT_OUT="$OUT/flat_$name" FLAT_CLOCKS=propagated FLAT_TOP_WIRES=extracted \
    FLAT_TOP_NETLIST="$timing/weymouth.v" FLAT_TOP_SPEF="$timing/$top_spef" FLAT_REGION_NETLIST="$timing/region.v" \
    FLAT_REGION_SPEF="$timing/$region_spef" FLAT_SDC="$timing/$sdc" FLAT_LIBS="$SLOW_LIB" \
    env $PNR -exit scripts/flat_timing.tcl > "$log" 2>&1
  status=$?
  cat "$OUT/flat_$name/summary_slow.rpt" >> "$log" 2>/dev/null
  verdict "flat_$name" $status "$log" "$expected"
done <<'EOF'
good|weymouth.spef|region.spef|top.sdc|PASS
setup|weymouth.spef|region.spef|top_tight.sdc|FAIL setup slack
hold|weymouth.spef|region.spef|top_hold.sdc|FAIL hold slack
unannotated|weymouth_short.spef|region.spef|top.sdc|driven nets have no parasitics
no_region_spef|weymouth.spef|region_none.spef|top.sdc|region_none.spef is missing or empty
old_region_spef|weymouth.spef|region_old.spef|top.sdc|region_old.spef is older than
EOF

# clock report
while IFS='|' read -r name level netlist spef sdc view expected; do
  log="$OUT/clock_$name.log"
  THREADS=$THREADS CLOCK_LEVEL=$level CLOCK_CORNER=slow CLOCK_OUT="$OUT/clock_$name" CLOCK_NETLIST="$timing/$netlist" \
    CLOCK_SPEF="$timing/$spef" CLOCK_SDC="$timing/$sdc" CLOCK_LIBS="$SLOW_LIB $SRAM_LIB" \
    CLOCK_REGION_VIEW="${view:+$timing/$view}" env $PNR -exit scripts/clock_report.tcl > "$log" 2>&1
  status=$?
  cat "$OUT/clock_$name/${level}_slow.rpt" >> "$log" 2>/dev/null
  verdict "clock_$name" $status "$log" "$expected"
done <<'EOF'
region|region|region.v|region.spef|region.sdc||PASS
region_unbuilt|region|region_unbuilt.v|region_unbuilt.spef|region.sdc||clock pins hang on the clk_core port's own net
top|weymouth|clock_top.v|clock_top.spef|clock_top.sdc|region_view.lib|PASS
top_late_region|weymouth|clock_top.v|clock_top.spef|clock_top.sdc|region_view_late.lib|the region's registers are +2.0
top_no_view|weymouth|clock_top.v|clock_top.spef|clock_top.sdc|region_none.lib|region_none.lib is missing or empty
EOF

# bus plan
layout=$OUT/cases/layout
while IFS='|' read -r name def slack stage expected; do
  log="$OUT/bus_$name.log"
  "$PYTHON" scripts/bus_plan_check.py --def "$layout/$def" --plan "$layout/plan.csv" \
    --lef "$TECH_LEF" "$SC_LEF" "$layout/region.lef" --rtl rtl/weymouth.sv --timing "$layout/$slack" \
    --stage "$stage" --report "$OUT/bus_$name.txt" > "$log" 2>&1
  verdict "bus_$name" $? "$log" "$expected"
done <<'EOF'
good|top.def|slack.txt|routed|PASS
missing_wire|top_missing_wire.def|slack.txt|routed|the wire from u_region0/nbr_b_out[1] does not reach
met5|top_met5.def|slack.txt|routed|nbr_0b_1a: wires on met5
negative_slack|top.def|slack_negative.txt|routed|stub_1: segment 2 setup slack -0.100 ns
placed|top_placed.def|slack.txt|placed|not routed: 4 of 4 nets
cut_def|top_cut.def|slack.txt|routed|top_cut.def: no
no_slack|top.def|slack_short.txt|routed|has no slack for net nbr0_1
EOF

# planned repeaters: the columns are read, and a bus whose planned repeaters are all gone fails
awk -F, 'NR == 1 {print $0 ",repeater_cell,repeater_um,repeaters"; next} {print $0 ",,,"}' \
  "$layout/plan.csv" > "$OUT/plan_repeater_columns.csv"
awk -F, 'NR == 1 {print $0 ",repeater_cell,repeater_um,repeaters"; next}
  $1 == "stub_1" {print $0 ",sky130_fd_sc_hd__buf_12,850,2"; next} {print $0 ",,,"}' \
  "$layout/plan.csv" > "$OUT/plan_repeaters_gone.csv"
while IFS='|' read -r name plan expected; do
  log="$OUT/bus_$name.log"
  "$PYTHON" scripts/bus_plan_check.py --def "$layout/top.def" --plan "$OUT/$plan" \
    --lef "$TECH_LEF" "$SC_LEF" "$layout/region.lef" --rtl rtl/weymouth.sv --timing "$layout/slack.txt" \
    --stage routed --report "$OUT/bus_$name.txt" > "$log" 2>&1
  verdict "bus_$name" $? "$log" "$expected"
done <<'EOF'
repeater_columns|plan_repeater_columns.csv|PASS
repeaters_gone|plan_repeaters_gone.csv|stub_1: no bit passes a planned repeater
EOF

# routed bus-plan table: written only when every bus of the plan is found and every segment has slack
table_cases=$OUT/bus_table
mkdir -p "$table_cases"
cp "$layout/plan.csv" "$table_cases/plan_missing_bus.csv"
echo 'hit_inner_1,2,port:hit_inner_data[3:2],u_region1:hit_inner_data[1:0],met2,,,south margin,20,' \
  >> "$table_cases/plan_missing_bus.csv"
sed 's/^\(u_stub_station1\.out_data\[[0-9]\]\) .*/\1 - -/' "$layout/slack.txt" > "$table_cases/slack_unconstrained.txt"
while IFS='|' read -r name plan slack expected; do
  log="$OUT/bus_table_$name.log"
  rm -f "$table_cases/$name.rst"
  "$PYTHON" scripts/bus_plan_check.py --def "$layout/top.def" --plan "$plan" \
    --lef "$TECH_LEF" "$SC_LEF" "$layout/region.lef" --rtl rtl/weymouth.sv --timing "$slack" \
    --stage routed --report "$table_cases/$name.txt" --table "$table_cases/$name.rst" > "$log" 2>&1
  status=$?
  if [ -s "$table_cases/$name.rst" ] && [ "$expected" != PASS ]; then
    echo "BAD  bus_table_$name wrote a table" >> "$log"
    status=2
  elif [ ! -s "$table_cases/$name.rst" ] && [ "$expected" = PASS ]; then
    echo "FAIL no table written" >> "$log"
    status=1
  fi
  verdict "bus_table_$name" $status "$log" "$expected"
done <<EOF
good|$layout/plan.csv|$layout/slack.txt|PASS
missing_bus|$table_cases/plan_missing_bus.csv|$layout/slack.txt|plan names port hit_inner_data[3], which the DEF lacks
no_slack|$layout/plan.csv|$table_cases/slack_unconstrained.txt|stub_1: segment 2 has no slack figure
EOF

# utilization and channels
while IFS='|' read -r name region top expected; do
  log="$OUT/utilisation_$name.log"
  "$PYTHON" scripts/utilisation.py --region-def "$layout/$region" --top-def "$layout/$top" \
    --lef "$TECH_LEF" "$SC_LEF" "$layout/region.lef" --settings flow/region/settings.tcl > "$log" 2>&1
  verdict "utilisation_$name" $? "$log" "$expected"
done <<'EOF'
good|region.def|top.def|PASS
full|region_full.def|top.def|FAIL region utilization 75.0%
wide_channel|region.def|top_wide_channel.def|FAIL channel u_region1 to u_region2: 40.00 um
pitch_channel|region.def|top_pitch_channel.def|FAIL channel u_region1 to u_region2: 30.36 um
dense|region_dense.def|top.def|FAIL region utilization 52.5%
sparse|region_sparse.def|top.def|FAIL region utilization 47.7%
cut_def|region_cut.def|top.def|the file is cut short
EOF

# scan chains in the layouts
while IFS='|' read -r name top expected; do
  log="$OUT/chains_$name.log"
  "$PYTHON" scripts/scan_chains.py --region-def "$layout/region.def" --top-def "$layout/$top" \
    --plusargs "$OUT/chains_$name.txt" > "$log" 2>&1
  verdict "chains_$name" $? "$log" "$expected"
done <<'EOF'
good|top.def|PASS
broken|top_broken_chain.def|the chain from scan_in[17] ends at net chain17_q0
forked|top_forked_chain.def|the chain from scan_in[18] forks
EOF

# scan shift bench on a stand-in top of 20 short chains
scan=$OUT/cases/scan
for netlist in weymouth weymouth_broken; do
  if ! $VERILATOR --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --top-module scan_shift_tb -Mdir "$OUT/scan_$netlist" "$CELL_VIEWS" tb/netlist_cells.sv rtl/weymouth_pkg.sv \
      "$scan/$netlist.v" tb/scan_shift_tb.sv > "$OUT/scan_$netlist.build.log" 2>&1; then
    grep -A4 '%Error' "$OUT/scan_$netlist.build.log" | head -n 20
    echo "FAIL the scan bench did not build on $netlist.v"
    exit 1
  fi
done
while IFS='|' read -r name netlist chains expected; do
  log="$OUT/scan_$name.log"
  # shellcheck disable=SC2046
  "$OUT/scan_$netlist/Vscan_shift_tb" $(cat "$scan/$chains") > "$log" 2>&1
  status=$?
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "SCAN PASS" ] || status=1
  verdict "scan_$name" $status "$log" "$expected"
done <<'EOF'
good|weymouth|chains.txt|PASS
broken|weymouth_broken|chains.txt|scan: chain 5 is broken
too_short|weymouth|chains_long.txt|scan: chain 7 is 2 flip-flops long, 3 expected (too short)
polarity|weymouth|chains_flipped.txt|scan: chain 9 has the wrong polarity
EOF

# figures of a workload run
while IFS='|' read -r name expected; do
  log="$OUT/figures_$name.log"
  "$PYTHON" scripts/bench_figures.py "$OUT/cases/figures/$name.log" > "$log" 2>&1
  verdict "figures_$name" $? "$log" "$expected"
done <<'EOF'
good|PASS
slow|FAIL hit_to_stub_cycles 17, at most 16
spread|FAIL latency_spread_cycles 1, at most 0
failed|did not end with BENCH PASS
no_figure|no FIGURE hit_to_stub_cycles
EOF

# hand-off read-back on a small block, good and with one broken view at a time
handoff=tests/cases/handoff
handoff_out=$OUT/handoff
if ! "$PYTHON" tests/cases/handoff_cases.py "$handoff_out/cases" > "$OUT/handoff_cases.log" 2>&1; then
  cat "$OUT/handoff_cases.log"
  echo "FAIL the hand-off cases could not be written"
  exit 1
fi
while IFS='|' read -r name check lef lib netlist sdc spef expected; do
  log="$OUT/handoff_$name.log"
  VIEW_CHECK=$check VIEW_CELL=handoff_case VIEW_REPORT="$handoff_out/readback/$name.txt" \
    TECH_LEF="$TECH_LEF" SC_LEF="$SC_LEF" VIEW_LIBS="$SLOW_LIB" VIEW_LEF="$handoff/$lef" VIEW_LIB="$handoff/$lib" \
    VIEW_NETLIST="$handoff/$netlist" VIEW_SDC="$handoff/$sdc" VIEW_SPEF="$handoff_out/cases/$spef" \
    env $PNR -exit flow/common/read_views.tcl > "$log" 2>&1
  status=$?
  tail -n 1 "$handoff_out/readback/$name.txt" 2>/dev/null | grep -q '^READ PASS ' || [ $status -ne 0 ] || status=1
  verdict "handoff_$name" $status "$log" "$expected"
done <<'CASES'
abstract|abstract|handoff_case.lef|handoff_case_slow.lib|-|-|-|PASS
cut_lef|abstract|handoff_case_cut.lef|handoff_case_slow.lib|-|-|-|handoff_case_cut.lef is discarded due to errors
no_end|abstract|handoff_case_no_end.lef|handoff_case_slow.lib|-|-|-|handoff_case_no_end.lef: 1 warnings
wrong_direction|abstract|handoff_case_wrong_direction.lef|handoff_case_slow.lib|-|-|-|pin q[1] is an input in the abstract and an output in
wrong_cell|abstract|handoff_case.lef|handoff_case_wrong_cell.lib|-|-|-|cells handoff_block, where handoff_case alone was expected
constraints|constraints|-|-|handoff_case.v|handoff_case.sdc|-|PASS
missing_port|constraints|-|-|handoff_case.v|handoff_case_missing_port.sdc|-|port 'd[2]' not found
parasitics|parasitics|-|-|handoff_case.v|-|handoff_case_slow.spef|PASS
short_spef|parasitics|-|-|handoff_case.v|-|handoff_case_short.spef|1 driven nets have none, first: unannotated q1_reg/Q
CASES
while IFS='|' read -r name gds expected; do
  log="$handoff_out/readback/gds_$name.txt"
  "$PYTHON" scripts/handoff_gds.py check --gds "$handoff_out/cases/$gds" --cell handoff_case \
    --lef "$handoff/handoff_case.lef" > "$log" 2>&1
  verdict "handoff_gds_$name" $? "$log" "$expected"
done <<'CASES'
good|handoff_case.gds|PASS
no_cell|handoff_case_no_cell.gds|handoff_case is missing, top cells handoff_block
narrow|handoff_case_narrow.gds|the abstract's SIZE gives (0,0;20.24,10.88)
CASES

# manifest of a hand-off folder of the small block, with the passed read-backs above
views=$handoff_out/views
passed=$handoff_out/passed
mkdir -p "$views/handoff_case" "$passed"
touch -d '1 hour ago' "$handoff_out/handoff_case.odb"
cp "$handoff/handoff_case.lef" "$handoff/handoff_case.v" "$handoff_out/cases/handoff_case.gds" "$views/handoff_case/"
cp "$handoff_out/readback/"{abstract,constraints,parasitics,gds_good}.txt "$passed/"
manifest() {
  "$PYTHON" scripts/handoff_manifest.py --dir "$views" --readback "$passed" \
    --database "handoff_case=$handoff_out/handoff_case.odb" --out "$handoff_out/MANIFEST.csv" \
    --sums "$handoff_out/MANIFEST.sha256" handoff_case/handoff_case.lef handoff_case/handoff_case.v \
    handoff_case/handoff_case.gds "$@"
}
manifest > "$OUT/handoff_manifest_good.log" 2>&1
verdict handoff_manifest_good $? "$OUT/handoff_manifest_good.log" PASS
cp "$handoff/handoff_case.sdc" "$views/handoff_case/handoff_case_func.sdc"
manifest handoff_case/handoff_case_func.sdc > "$OUT/handoff_manifest_unread.log" 2>&1
verdict handoff_manifest_unread $? "$OUT/handoff_manifest_unread.log" "handoff_case_func.sdc: no read-back report names this view"
cp "$handoff_out/readback/cut_lef.txt" "$passed/"
manifest > "$OUT/handoff_manifest_failed.log" 2>&1
verdict handoff_manifest_failed $? "$OUT/handoff_manifest_failed.log" "cut_lef.txt: the read-back did not pass"
rm "$passed/cut_lef.txt"
touch -d '30 minutes ago' "$handoff_out/handoff_case.odb"
touch -d '40 minutes ago' "$views/handoff_case/handoff_case.gds"
manifest > "$OUT/handoff_manifest_stale.log" 2>&1
verdict handoff_manifest_stale $? "$OUT/handoff_manifest_stale.log" "handoff_case.gds is older than"

if [ $failures -ne 0 ]; then
  echo "SIGNOFF SCRIPT TESTS FAIL: $failures of $count cases"
  echo "tests: $((count - failures)) passed, $failures failed"
  exit 1
fi
echo "SIGNOFF SCRIPT TESTS PASS: $count cases"
echo "tests: $count passed, 0 failed"
