#!/bin/sh
set -u

netlist=${FINAL_NETLIST:-build/final/huanuco_ipr.v}
macro_models=${MACRO_MODELS:-tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv}
work=${CHECKS_DIR:-build/checks}/scan_shift

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

[ -f "$netlist" ] || fail "$netlist does not exist"
mkdir -p "$work"

# CHAINS
lefs=$(make --no-print-directory -s -f flow/config.mk --eval 'kit-lefs: ; @echo $(CELL_LEFS) $(MACRO_LEFS)' kit-lefs) \
  || fail "flow/config.mk gives no LEFs"
python3 scripts/scan_chains.py "$netlist" "$work/scan_chains_pkg.sv" $lefs > "$work/chains.log"
status=$?
cat "$work/chains.log"
[ $status = 0 ] || fail "the chains could not be traced"

# SIMULATION
# A failed assertion or any other error of the simulation fails the check too.
scripts/cell_models.sh "$work/cells.v" || fail "no cell models"
printf '%s\n' "$work/cells.v" $macro_models "$netlist" "$work/scan_chains_pkg.sv" scripts/scan_shift_tb.sv > "$work/files.f"
log=$work/sim.log
make --no-print-directory -s -f tools/tools.mk \
  --eval "scan-shift: ; \$(call run_simulation,$work/files.f,scan_shift_tb,1)" scan-shift > "$log" 2>&1
status=$?
grep 'scan_shift: chain' "$log"
result=$(grep -o '\(PASS\|FAIL\) scan_shift: .*' "$log")
error=$(grep -m 1 -i 'error' "$log")
if [ $status = 0 ] && [ "${result%% *}" = PASS ]; then
  echo "$result"
elif [ -n "$result" ]; then
  fail "${result#* scan_shift: } (exit $status), see $log"
else
  fail "no result (exit $status${error:+, first error: $error}), see $log"
fi
