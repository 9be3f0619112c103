#!/bin/sh
set -u

netlist=${FINAL_NETLIST:-build/final/huanuco_ipr.v}
macro_models=${MACRO_MODELS:-tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv}
work=${CHECKS_DIR:-build/checks}/reset_xcheck

fail() {
  echo "FAIL reset_xcheck: $*"
  exit 1
}

[ -f "$netlist" ] || fail "$netlist does not exist"
mkdir -p "$work"
scripts/cell_models.sh "$work/cells.v" || fail "no cell models"

# FILE LISTS
python3 - > "$work/rtl.f" <<'LIST' || fail "design.json names no readable RTL"
import json
design = json.load(open("design.json"))
for directory in design.get("inc", []):
    print(f"+incdir+{directory}")
for define in design.get("defines", []):
    print(f"+define+{define}")
for file in design["files"]:
    print(file)
LIST
printf '%s\n' "$work/cells.v" $macro_models scripts/reset_xcheck_tb.sv >> "$work/rtl.f"
printf '%s\n' "$work/cells.v" $macro_models "$netlist" scripts/reset_xcheck_tb.sv > "$work/netlist.f"

# SIMULATIONS
# A failed assertion or any other error of the simulation fails the check too.
failed=0
for view in rtl netlist; do
  log=$work/$view.log
  make --no-print-directory -s -f tools/tools.mk \
    --eval "reset-xcheck: ; \$(call run_simulation,$work/$view.f,reset_xcheck_tb,1)" reset-xcheck > "$log" 2>&1
  status=$?
  grep 'reset_xcheck: after' "$log"
  result=$(grep -o '\(PASS\|FAIL\) reset_xcheck: .*' "$log")
  error=$(grep -m 1 -i 'error' "$log")
  if [ $status = 0 ] && [ "${result%% *}" = PASS ]; then
    echo "reset_xcheck $view: ${result#* reset_xcheck: }"
  elif [ "${result%% *}" = FAIL ]; then
    echo "reset_xcheck $view: ${result#* reset_xcheck: }, see $log"
    failed=1
  else
    echo "reset_xcheck $view: ${result:+${result#* reset_xcheck: }, but }the simulation failed (exit $status${error:+, first error: $error}), see $log"
    failed=1
  fi
done
[ $failed = 0 ] || fail "a control output is unknown, or a simulation failed"
echo "PASS reset_xcheck: no control output unknown after reset, in the RTL and in $netlist"
