#!/bin/sh
# Copy of a netlist with three instances changed to banned cells of the
# same pins (the first of each cell type below), for the banned-cell scan
# to fail on
set -eu
[ $# -eq 2 ] || { echo "usage: $0 IN.v OUT.v" >&2; exit 2; }
awk '
    BEGIN {
        swap["AOI22x1_ASAP7_75t_R"] = "AOI22xp33_ASAP7_75t_R"
        swap["OAI21x1_ASAP7_75t_R"] = "OAI21xp33_ASAP7_75t_R"
        swap["INVx2_ASAP7_75t_R"] = "INVxp33_ASAP7_75t_R"
    }
    ($1 in swap) && !done[$1]++ { cell = $1; sub(cell, swap[cell]); print "planted " swap[cell] " at " $2 > "/dev/stderr" }
    { print }
    END { for (cell in swap) if (!done[cell]) { print "no " cell " in the netlist" > "/dev/stderr"; exit 1 } }
' "$1" > "$2" || { rm -f "$2"; exit 1; }
