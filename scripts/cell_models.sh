#!/bin/sh
set -eu

output=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The kit's own Verilog models update their flops through primitives in the active region, so a
# flop behind a clock buffer or gate saw the new value of the flop ahead of it, and a placed netlist
# failed the bench. Models written from the Liberty functions update flops by nonblocking
# assignment, as RTL does.
libs=$(make --no-print-directory -s -f flow/config.mk --eval 'kit-libs: ; @echo $(LIBS_TT)' kit-libs)
[ -n "$libs" ] || { echo "flow/config.mk gives no Liberty files"; exit 1; }
script=$work/models.ys
for lib in $libs; do
  name=$work/$(basename "$lib" .gz)
  case $lib in
    *.gz) gzip -dc "$lib" > "$name" ;;
    *) cp "$lib" "$name" ;;
  esac
  echo "read_liberty -ignore_miss_func $name" >> "$script"
done
echo "write_verilog -noattr $work/functions.v" >> "$script"
yosys -q -s "$script" > "$work/yosys.log" 2>&1 || { cat "$work/yosys.log"; exit 1; }

# CLOCK GATES
# Liberty describes an integrated clock gate by its timing alone, so its function is written here:
# a latch open while the clock is low, and the clock ANDed with it.
gates=$(for lib in $libs; do gzip -dcf "$lib"; done | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u)
[ -n "$gates" ] || { echo "no clock gate in the Liberty files"; exit 1; }
# PHYSICAL CELLS
# Taps, fillers and decaps have no function, and the kit's empty modules serve each flavor.
empty=$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
[ -f "$empty" ] || { echo "$empty does not exist"; exit 1; }
{
  cat "$work/functions.v"
  for flavor in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$empty"
  done
  for gate in $gates; do
    cat <<MODEL
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL
  done
} > "$output.part"
mv "$output.part" "$output"
