#!/bin/sh
set -eu

output=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

# The kit has four-state models of its RVT cells only. LVT and SLVT cells behave the same, so
# copies are made under their names.
mkdir -p "$(dirname "$output")"
for flavor in R L SL; do
  for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file"
  done
done > "$output.part"
mv "$output.part" "$output"
