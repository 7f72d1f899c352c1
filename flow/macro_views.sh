#!/bin/sh
# SRAM views for the layout
set -eu

sram=sky130_sram_1kbyte_1rw1r_32x256_8
macro_dir=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros
out_dir=$1
mkdir -p "$out_dir"

# Drop the 0.04 ns pin slew limit, which no cell can meet and which stops
# slew repair at the slow corner. The SDC sets the limit for these pins.
sed '/^ *max_transition *: *0\.04 *;/d' "$macro_dir/lib/${sram}_TT_1p8V_25C.lib" \
    > "$out_dir/${sram}_TT_1p8V_25C.lib"

# Give every input pin a gate area, so that antenna repair protects it.
sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' "$macro_dir/lef/$sram.lef" \
    > "$out_dir/$sram.lef"

# Check both copies
test "$(grep -c 'max_transition *: *0\.04' "$out_dir/${sram}_TT_1p8V_25C.lib")" -eq 0
inputs=$(grep -c 'DIRECTION INPUT ;' "$out_dir/$sram.lef")
areas=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$out_dir/$sram.lef")
test "$inputs" -gt 0 && test "$inputs" -eq "$areas"
echo "macro views: $inputs input pins protected in $out_dir"
