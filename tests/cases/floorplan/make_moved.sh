#!/bin/sh
# Copy of a DEF with one macro and one pin moved, for the floorplan
# comparison to fail on
set -eu
sed -e '/u_history_bank_0.u_macro fakeram/s/( \([0-9]*\) \([0-9]*\) )/( \1 9999 )/' \
    -e '/^    - scan_in\[3\] /,/PLACED/s/PLACED ( \([0-9]*\) /PLACED ( 1\1 /' \
    "$1" > "$2"
