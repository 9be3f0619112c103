#!/bin/bash
# Proves a layout netlist ($1) equal to the RTL in two jobs: the RTL against the synthesized netlist,
# guided by the stages of synthesis, and that netlist against the layout netlist, register by
# register. scan_en is held low, and scan_out comes off every side, since scan stitching rewires it.
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
set -e
layout=$(realpath "$1")
mkdir -p "$EQUIV_DIR"
run=$(realpath "$EQUIV_DIR")
rm -rf "${run:?}"/*
mkdir -p "$run/in"

libs=""
for lib in $LIBS_SS $MACRO_LIBS; do
  libs="$libs --lib $lib"
done
gatesyn ref --top "$DESIGN" $libs --remove-port scan_out --findings "$run/findings.txt" -o "$run/in/reference.v" $RTL_FILES \
  > "$run/reference.log" 2>&1 || { tail -20 "$run/reference.log"; exit 1; }
cp -r "$SYNTH_DIR/stages" "$run/in/stages"
python3 tools/drop_ports.py scan_out < "$SYNTH_DIR/$DESIGN.v" > "$run/in/synth.v"
python3 tools/drop_ports.py scan_out < "$layout" > "$run/in/layout.v"

cd "$run"
for job in eqcheck eqcheck_layout; do
  {
    cat "$OLDPWD/tools/$job.yaml"
    echo "liberty_files: [$(printf "'%s', " $LIBS_SS $MACRO_LIBS | sed 's/, $//')]"
    echo "threads: $THREADS"
  } > $job.yaml
  status=0
  eqcheck --config $job.yaml > $job.log 2>&1 || status=$?
  tail -3 $job.log
  if [ $status -ne 0 ]; then
    exit $status
  fi
done
