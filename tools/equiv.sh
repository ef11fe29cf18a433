#!/bin/sh
# Equivalence of a netlist with the RTL, by eqcheck. Usage: equiv.sh NETLIST NAME
set -u

netlist=${1:-}
name=${2:-}
tools=$(dirname "$0")

fail() {
  echo "FAIL equivalence ${name:-?}: $*"
  exit 1
}

# Inputs
[ -n "$netlist" ] && [ -n "$name" ] || fail "usage: equiv.sh NETLIST NAME"
for variable in EQUIV_TOP EQUIV_SOURCES EQUIV_MACROS EQUIV_STAGES EQUIV_DIR EQUIV_THREADS \
    EQUIV_BUDGET_S EQUIV_CLOCKS EQUIV_CONSTANTS EQUIV_RUN EQUIV_REF_RUN PLATFORM_DIR; do
  eval "value=\${$variable:-}"
  [ -n "$value" ] || fail "$variable is not set"
done
# The checker reads a budget of 0 as none at all
[ "$EQUIV_BUDGET_S" -gt 0 ] 2> /dev/null || fail "EQUIV_BUDGET_S must be a number of seconds above 0"
for command in ${EQUIV_RUN%% *} ${EQUIV_REF_RUN%% *} python3 timeout; do
  command -v "$command" > /dev/null || fail "$command is not installed"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$EQUIV_STAGES/hints.lec" ] || fail "no synthesis stages in $EQUIV_STAGES"

# The folder must be a real path, and the checker reads its inputs one level below it
if [ -n "${EQUIV_FAULT:-}" ]; then
  name=${name}_fault
fi
mkdir -p "$EQUIV_DIR/$name" || fail "cannot make $EQUIV_DIR/$name"
work=$(cd -P "$EQUIV_DIR/$name" && pwd) && [ -n "$work" ] || fail "cannot enter $EQUIV_DIR/$name"
rm -rf "$work/in" "$work/ref.log" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir "$work/in"
start=$(date +%s)

# Libraries, as synthesis reads them
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=
for flavour in RVT LVT SLVT; do
  for group in INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz \
      OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib; do
    libs="$libs $lib_dir/asap7sc7p5t_$(printf "$group" "$flavour")"
  done
done
for macro in $EQUIV_MACROS; do
  libs="$libs $lib_dir/$macro.lib"
done
lib_options=
lib_list=
for lib in $libs; do
  [ -s "$lib" ] || fail "no library $lib"
  lib_options="$lib_options --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Reference
port_options=
for port in ${EQUIV_REMOVED_PORTS:-}; do
  port_options="$port_options --remove-port $port"
done
$EQUIV_REF_RUN --top "$EQUIV_TOP" $lib_options $port_options --threads "$EQUIV_THREADS" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_SOURCES > "$work/ref.log" 2>&1 \
  || fail "no reference written (see $work/ref.log)"
[ -s "$work/in/ref.v" ] || fail "empty reference"

# Netlist copy and synthesis stages
python3 "$tools/equiv_netlist.py" "$netlist" "$work/in/net.v" --top "$EQUIV_TOP" $port_options \
  ${EQUIV_FAULT:+--fault "$EQUIV_FAULT"} || fail "no netlist copy"
cp -R "$EQUIV_STAGES" "$work/in/stages" || fail "cannot copy $EQUIV_STAGES"

# Job
clock_list=
for clock in $EQUIV_CLOCKS; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done
constant_map=
for constant in $EQUIV_CONSTANTS; do
  constant_map="$constant_map${constant_map:+, }${constant%%=*}: ${constant#*=}"
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
control_rule: off
constants: {$constant_map}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Check
# Only exit 0 is a proof. A fault can also end as 2 (no answer) when the
# search runs out, so every other code fails.
cd "$work"
status=0
timeout $((EQUIV_BUDGET_S + 120)) $EQUIV_RUN job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(($(date +%s) - start))
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -n 1)
echo "    ${verdict:-no verdict line}"
case $status in
  0) ;;
  124) fail "no verdict within $((EQUIV_BUDGET_S + 120)) s" ;;
  *) fail "$netlist, checker exit $status after $seconds s (see $work/eqcheck.out)" ;;
esac
case $verdict in
  "Verdict: EQUIVALENT (exit 0)"*) ;;
  *) fail "exit 0 without an EQUIVALENT verdict (see $work/eqcheck.out)" ;;
esac
echo "PASS equivalence $name: $netlist equals the RTL ($seconds s)"
