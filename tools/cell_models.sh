#!/bin/sh
# usage: tools/cell_models.sh OUT.v LIBERTY...
# Verilog models of the cells of Liberty files, from their functions and ff
# and latch groups, written by Yosys. Cells without a function (clock gates,
# fill, taps) are left out, and the caller models them.
set -eu

out=$1
shift
script=
for lib in "$@"; do
  script="$script read_liberty -ignore_miss_func $lib;"
done
mkdir -p "$(dirname "$out")"
exec yosys -q -p "$script write_verilog -noattr $out"
