#!/bin/sh
# Spoiled inputs for the target checks: each must end in a FAIL line and a non-zero exit
set -u

: "${LAYOUT_RUN:?give the layout tool's command line, as tools/tools.mk has it}"
layout_db=${LAYOUT_DB:-build/layout/final.odb}
targets_dir=${TARGETS_DIR:-build/targets}
bad_dir=$targets_dir/bad
here=tests/cases/targets
mkdir -p "$bad_dir"
results=$bad_dir/results.txt
: > "$results"
caught=0
missed=0

# expect CASE PATTERN SCRIPT [VARIABLE=VALUE ...]
expect() {
    name=$1 pattern=$2 script=$3
    shift 3
    log=$bad_dir/$name.log
    mkdir -p "$bad_dir/$name"
    env TARGETS_DIR="$bad_dir/$name" "$@" timeout 300 $LAYOUT_RUN "$script" > "$log" 2>&1
    status=$?
    lines=$(grep -E "^FAIL $pattern" "$log")
    if [ $status -ne 0 ] && [ -n "$lines" ]; then
        caught=$((caught + 1))
        echo "caught $name (exit $status)" | tee -a "$results"
        echo "$lines" | sed 's/^/    /' | tee -a "$results"
    else
        missed=$((missed + 1))
        echo "MISSED $name (exit $status), no line 'FAIL $pattern' in $log" | tee -a "$results"
    fi
}

# spoil CASE: a copy of the database with that fault
spoil() {
    BAD_CASE=$1 BAD_DB=$bad_dir/$1.odb LAYOUT_DB=$layout_db \
        timeout 300 $LAYOUT_RUN $here/make_bad_inputs.tcl > "$bad_dir/make_$1.log" 2>&1 \
        || { echo "could not make case $1, see $bad_dir/make_$1.log"; exit 1; }
}

# Layout checks, without the clock reports
for entry in "slvt:SLVT share" "metal:signal and clock nets on M8 or M9" "supply_pin:supply pin shapes" \
             "core:(starting utilization|core outline)" "cells:routed cells"; do
    name=${entry%%:*}
    spoil "$name"
    expect "$name" "${entry#*:}" flow/check_targets.tcl LAYOUT_DB="$bad_dir/$name.odb" CLOCK_SCENES=
    rm -f "$bad_dir/$name.odb"
done

# Clock trees, at SS in func mode
for entry in "slew:reg_clk clock-pin slew" "skew:clk port-register skew"; do
    name=${entry%%:*}
    spoil "$name"
    expect "$name" "${entry#*:}" flow/clock_report.tcl LAYOUT_DB="$bad_dir/$name.odb" CORNER=slow MODE=func
    rm -f "$bad_dir/$name.odb"
done

# A clock-path slew limit in the constraints holds every pin of the network,
# the tree buffers' inputs too
limited_sdc=$bad_dir/dfs_func_limited.sdc
{ echo "source constraints/dfs_func.sdc"; echo "set_max_transition -clock_path 60 [all_clocks]"; } > "$limited_sdc"
expect clock_path_limit "clk clock-network slew at SS func" flow/clock_report.tcl \
    LAYOUT_DB="$layout_db" CORNER=slow MODE=func MODE_SDC="$limited_sdc"

# Inputs that cannot be read
expect no_netlist "starting utilization: cannot measure" flow/check_targets.tcl \
    LAYOUT_DB="$layout_db" NETLIST="$bad_dir/none.v" CLOCK_SCENES=
expect no_clock_reports "clock report at slow func: missing" flow/check_targets.tcl LAYOUT_DB="$layout_db"

# Clock summaries of another database, and one cut short
stamp="layout $(cd "$(dirname "$layout_db")" && pwd -P)/$(basename "$layout_db") $(stat -c '%s %Y' "$layout_db")"
mkdir -p "$bad_dir/stale_clock_reports" "$bad_dir/cut_clock_report"
for corner in slow typical fast; do
    for mode in func shift; do
        label=$(echo $corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/')
        printf 'layout /elsewhere/final.odb 1 1\nPASS clock trees at %s %s\n' $label $mode \
            > "$bad_dir/stale_clock_reports/clock_${corner}_$mode.sum"
        printf '%s\nPASS clock trees at %s %s\n' "$stamp" $label $mode > "$bad_dir/cut_clock_report/clock_${corner}_$mode.sum"
    done
done
sed -i '$d' "$bad_dir/cut_clock_report/clock_fast_shift.sum"
expect stale_clock_reports "clock report at slow func: made for another database" flow/check_targets.tcl LAYOUT_DB="$layout_db"
expect cut_clock_report "clock report at fast shift: incomplete" flow/check_targets.tcl LAYOUT_DB="$layout_db"
expect no_layout "targets: cannot run" flow/check_targets.tcl LAYOUT_DB="$bad_dir/none.odb"
expect no_clock_layout "clock trees at SS func: cannot run" flow/clock_report.tcl \
    LAYOUT_DB="$bad_dir/none.odb" CORNER=slow MODE=func
expect unknown_corner "clock trees at slow-ish func: cannot run" flow/clock_report.tcl \
    LAYOUT_DB="$layout_db" CORNER=slow-ish MODE=func

echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
