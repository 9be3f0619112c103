#!/bin/sh
set -u

work=${CHECKS_DIR:-build/checks}/gate_rules

fail() {
  echo "FAIL gate_rules: $*"
  exit 1
}

mkdir -p "$work"

# FILES
# The sign-off bench may not reach inside the design, so the bound checks join its files here.
files=$(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))') \
  || fail "design.json gives no file list"
printf '%s\n' +incdir+tb tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  $files tb/ipr_gate_checks.sv > "$work/files.f"

# RUNS
failed=""
for test in smoke reset idle; do
  log=$work/$test.log
  make --no-print-directory -s -f tools/tools.mk \
    --eval "gate-rules: ; \$(call run_simulation,$work/files.f,huanuco_ipr_tb,1) +test=$test +period_ns=1" gate-rules > "$log" 2>&1
  status=$?
  grep 'BENCH FAIL' "$log"
  if [ $status = 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "gate_rules: $test passes"
  else
    failed="$failed $test"
  fi
done

[ -z "$failed" ] || fail "runs$failed, see $work"
echo "PASS gate_rules: macro enables and idle clock gates in runs smoke, reset and idle"
