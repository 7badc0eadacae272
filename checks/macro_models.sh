#!/bin/bash
set -euo pipefail

# The kit's models OR a written word into the old one, and Icarus rejects their specify blocks.
mkdir -p "$1"
for macro in fakeram_256x128 fakeram7_256x32; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' \
    "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$1/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$1/$macro.v"
done
