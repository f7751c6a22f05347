#!/bin/sh
# Run-time copies of the SRAM's Liberty and LEF for the layout
# The Liberty loses its 0.04 ns transition limit on the address and mask pins,
# which no cell of the library can meet and which stops repair at the slow
# corner. The limit is set in the constraints instead. The LEF gets a gate
# area on every input pin, so that antenna repair sees the nets into the macro.
set -e
kit_lib=$1
kit_lef=$2
out_lib=$3
out_lef=$4

mkdir -p "$(dirname "$out_lib")" "$(dirname "$out_lef")"
sed '/^[[:space:]]*max_transition[[:space:]]*:[[:space:]]*0\.04[[:space:]]*;/d' "$kit_lib" > "$out_lib"
sed 's/^\([[:space:]]*\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' "$kit_lef" > "$out_lef"

test "$(grep -c 'max_transition[[:space:]]*:[[:space:]]*0\.04' "$out_lib")" -eq 0
test "$(grep -c 'ANTENNAGATEAREA' "$out_lef")" -eq "$(grep -c 'DIRECTION INPUT' "$kit_lef")"
