#!/bin/sh
set -u

idle_limit_pct=15
partial_limit_pct=50
netlist=${FINAL_NETLIST:-build/final/huanuco_ipr.v}
macro_models=${MACRO_MODELS:-tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv}
work=${CHECKS_DIR:-build/checks}/power

fail() {
  echo "FAIL power_loads: $*"
  exit 1
}

[ -f "$netlist" ] || fail "$netlist does not exist"
mkdir -p "$work"

# SIMULATION BUILD
# The testbench runs as it is, inside a top of our own that dumps its design. The cells' inner
# nets are left out of the dump, where they would only make it larger.
scripts/cell_models.sh "$work/cells.v" || fail "no cell models"
cat > "$work/cells.vlt" <<'CONFIG'
`verilator_config
tracing_off -scope "*.int_*"
tracing_off -scope "*.delayed_*"
tracing_off -scope "*.adacond*"
tracing_off -scope "*.notifier"
tracing_off -scope "*.xcr_*"
tracing_off -scope "*__bar"
CONFIG
python3 - > "$work/bench.f" <<'LIST' || fail "design.json names no readable bench"
import json
bench = json.load(open("design.json"))["bench"]
for directory in bench.get("inc", []):
    print(f"+incdir+{directory}")
for define in bench.get("defines", []):
    print(f"+define+{define}")
for file in bench["files"]:
    print(file)
LIST
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "design.json gives no clock period"

verilator --binary --timing --trace --trace-underscore -Wno-fatal --build-jobs 4 \
  --top-module power_dump -Mdir "$work/obj" "$work/cells.vlt" -f "$work/bench.f" \
  scripts/power_dump.sv "$netlist" "$work/cells.v" $macro_models > "$work/build.log" 2>&1 \
  || fail "the simulation did not build, see $work/build.log"

# RUNS
# The three runs go side by side. Each prints the edges of its measured window as a pair of
# figures, NAME_from_ns and NAME_to_ns.
loads="workload idle partial"
for load in $loads; do
  "$work/obj/Vpower_dump" +test=$load +period_ns=$period_ns +vcd="$work/$load.full.vcd" > "$work/$load.log" 2>&1 &
  eval "${load}_run=$!"
done
crashed=""
for load in $loads; do
  eval "wait \$${load}_run" || crashed="$crashed $load"
done
[ -z "$crashed" ] || fail "runs crashed:$crashed, see their logs in $work"

# POWER
for load in $loads; do
  log=$work/$load.log
  grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" || fail "run $load did not pass, see $log"
  from_ns=$(sed -n 's/^FIGURE [a-z0-9_]*_from_ns \([0-9.]*\)$/\1/p' "$log")
  to_ns=$(sed -n 's/^FIGURE [a-z0-9_]*_to_ns \([0-9.]*\)$/\1/p' "$log")
  [ "$(echo "$from_ns" | wc -w)" = 1 ] && [ "$(echo "$to_ns" | wc -w)" = 1 ] \
    || fail "run $load prints no single window (FIGURE *_from_ns and *_to_ns)"
  python3 scripts/vcd_window.py "$work/$load.full.vcd" "$from_ns" "$to_ns" "$work/$load.vcd" > "$work/$load.window.log" \
    || fail "$(cat "$work/$load.window.log")"
  rm -f "$work/$load.full.vcd"

  POWER_LOAD=$load POWER_VCD=$work/$load.vcd openroad -exit -no_init -no_splash -threads 4 scripts/power.tcl \
    > "$work/$load.power.log" 2>&1
  result=$(grep -E '^(POWER|FAIL) ' "$work/$load.power.log")
  echo "$result" | grep -q '^POWER ' || fail "no power for $load: ${result:-see $work/$load.power.log}"
  echo "power_loads: $result, window $from_ns to $to_ns ns"
  eval "${load}_mw=$(echo "$result" | awk '{print $3}')"
done

# RATIOS
basis=extracted
[ "${POWER_PARASITICS:-}" = placement ] && basis="placement estimate"
awk -v basis="$basis" -v full="$workload_mw" -v idle="$idle_mw" -v partial="$partial_mw" \
    -v idle_limit=$idle_limit_pct -v partial_limit=$partial_limit_pct 'BEGIN {
  if (full <= 0) { print "FAIL power_loads: full load power is zero"; exit 1 }
  idle_pct = 100 * idle / full
  partial_pct = 100 * partial / full
  verdict = (idle_pct <= idle_limit && partial_pct <= partial_limit) ? "PASS" : "FAIL"
  printf "%s power_loads: full %.3f mW, idle %.3f mW (%.1f%% of full, limit %d%%), partial %.3f mW (%.1f%% of full, limit %d%%), %s\n",
    verdict, full, idle, idle_pct, idle_limit, partial, partial_pct, partial_limit, basis
  exit verdict == "PASS" ? 0 : 1
}'
