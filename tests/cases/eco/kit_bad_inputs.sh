#!/bin/sh
# Bad inputs for the kit update (eco/update_kit.py) and the banned-cell scan
# (eco/check_banned.py): each must exit 1 with its own FAIL line, and the
# ECO layout must pass the scan. The kit cases are copies of the installed
# platform (links, with one file replaced) and run in parallel.
# Usage: sh tests/cases/eco/kit_bad_inputs.sh [SCRATCH]   (default build/kit_cases)
set -u

: "${FLOW_HOME:?give the flow's folder, the installed platform is \$FLOW_HOME/platforms/asap7}"
scratch=${1:-build/kit_cases}
platform=$FLOW_HOME/platforms/asap7
ban_list=${BAN_LIST:-build/kit/banned_cells.txt}
netlist=${LAYOUT_NETLIST:-build/eco/layout/final.v}
layout_def=${LAYOUT_DEF:-build/eco/layout/final.def}
here=tests/cases/eco
mkdir -p "$scratch"

# copy NAME: $scratch/NAME, a platform folder of links to the installed one
copy() {
    rm -rf "$scratch/$1"
    mkdir -p "$scratch/$1/lib/NLDM"
    for entry in "$platform"/*; do
        [ "${entry##*/}" = lib ] || ln -s "$entry" "$scratch/$1/"
    done
    for entry in "$platform"/lib/NLDM/*; do ln -s "$entry" "$scratch/$1/lib/NLDM/"; done
}

# kit NAME N: the kit update on the copy NAME; its output and exit in $scratch
kit() {
    timeout 300 python3 eco/update_kit.py --platform "$scratch/$1" --out "$scratch/out_$2" > "$scratch/$1.log" 2>&1
    echo $? > "$scratch/$1.rc"
}

# scan NAME ARGUMENTS...: the banned-cell scan, its output and exit in $scratch
scan() {
    name=$1
    shift
    timeout 300 python3 eco/check_banned.py "$@" > "$scratch/$name.log" 2>&1
    echo $? > "$scratch/$name.rc"
}

# (a) one Liberty file of the five groups missing
( copy liberty_missing
  rm "$scratch/liberty_missing/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz"
  kit liberty_missing 1 ) &

# (b) extraction rules without any Metal 5 table
( copy rules_no_m5
  rm "$scratch/rules_no_m5/rcx_patterns.rules"
  awk '/^Metal /{ skip = ($2 == 5) } /^END DensityModel/{ skip = 0 } !skip' \
      "$platform/rcx_patterns.rules" > "$scratch/rules_no_m5/rcx_patterns.rules"
  kit rules_no_m5 2 ) &

# (c) layer RC without the clock wires' line
( copy rc_no_clock
  rm "$scratch/rc_no_clock/setRC.tcl"
  grep -v '^ *set_wire_rc -clock' "$platform/setRC.tcl" > "$scratch/rc_no_clock/setRC.tcl"
  kit rc_no_clock 3 ) &

# (d) the RVT Liberty with its xp33 cells renamed, so that no RVT cell has xp33
( copy rvt_no_xp33
  for file in "$platform"/lib/NLDM/asap7sc7p5t_*_RVT_*.lib.gz; do
      if zgrep -q 'xp33_ASAP7_75t_R' "$file"; then
          target=$scratch/rvt_no_xp33/lib/NLDM/${file##*/}
          rm "$target"
          zcat "$file" | sed 's/xp33_ASAP7_75t_R/xq33_ASAP7_75t_R/g' | gzip -1 > "$target"
      fi
  done
  kit rvt_no_xp33 4 ) &

# (e) the scan on a copy of the netlist with three banned cells planted; and
# (f) on the ECO's netlist and DEF, which must pass
( sh $here/make_banned_netlist.sh "$netlist" "$scratch/planted.v" 2> "$scratch/planted.make.log" \
      && scan planted --ban-list "$ban_list" "$scratch/planted.v" ) &
( scan eco --ban-list "$ban_list" "$netlist" "$layout_def" ) &

# The scan's unreadable inputs
printf '# no cell\n' > "$scratch/ban_list_empty.txt"
printf '# a cell without reason\nINVxp33_ASAP7_75t_R\n' > "$scratch/ban_list_unparsed.txt"
printf 'module dfs (clk);\n input clk;\nendmodule\n' > "$scratch/no_instances.v"
scan ban_list_missing --ban-list "$scratch/none.txt" "$netlist"
scan ban_list_empty --ban-list "$scratch/ban_list_empty.txt" "$netlist"
scan ban_list_unparsed --ban-list "$scratch/ban_list_unparsed.txt" "$netlist"
scan netlist_missing --ban-list "$ban_list" "$scratch/none.v"
scan netlist_no_instances --ban-list "$ban_list" "$scratch/no_instances.v"
wait

# verdict NAME PATTERN: NAME must have exited 1 with a line 'FAIL PATTERN',
# or with PATTERN 'PASS ...', exited 0 with that line
bad=0
verdict() {
    status=$(cat "$scratch/$1.rc" 2> /dev/null || echo none)
    line=$(grep -m1 -E '^(PASS|FAIL) ' "$scratch/$1.log" 2> /dev/null | grep -E "^$2")
    case "$2:$status" in
        PASS*:0) [ -n "$line" ] && { echo "PASS good input $1 passed as it should: $line"; return; } ;;
        FAIL*:1) [ -n "$line" ] && { echo "PASS bad input $1 failed as it should: $line"; return; } ;;
        FAIL*:0) echo "FAIL bad input $1 passed"; bad=$((bad + 1)); return ;;
    esac
    bad=$((bad + 1))
    echo "FAIL input $1: exit $status, no line '$2' in $scratch/$1.log"
    tail -3 "$scratch/$1.log" 2> /dev/null | sed 's/^/    /'
}
verdict liberty_missing "FAIL update_kit: missing file .*/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz"
verdict rules_no_m5 "FAIL update_kit: .*rcx_patterns.rules: no capacitance table for M5$"
verdict rc_no_clock "FAIL update_kit: .*setRC.tcl: expected one line each for -clock$"
verdict rvt_no_xp33 "FAIL update_kit: RVT: no cell matched the rule 'xp33 in the name'"
verdict planted "FAIL banned cells: 3 instances of 3 banned cells$"
verdict eco "PASS banned cells: none of [0-9]+ banned cells"
verdict ban_list_missing "FAIL banned cells: ban list .* is missing"
verdict ban_list_empty "FAIL banned cells: ban list .* names no cell"
verdict ban_list_unparsed "FAIL banned cells: ban list .* line 2 not understood"
verdict netlist_missing "FAIL banned cells: netlist .* is missing"
verdict netlist_no_instances "FAIL banned cells: no instance read from"

[ $bad -eq 0 ] && echo "PASS kit bad inputs: every case behaved" || echo "FAIL kit bad inputs: $bad cases did not behave"
[ $bad -eq 0 ]
