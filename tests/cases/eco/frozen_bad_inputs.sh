#!/bin/sh
# Copies of a routed DEF with one macro, one pin or one power strap moved;
# the comparison with the frozen layout must fail on each, and pass on the
# copy as given.
#   frozen_bad_inputs.sh FROZEN.def ECO.def [SCRATCH]
set -u
frozen=$1
eco=$2
scratch=${3:-build/frozen_cases}
mkdir -p "$scratch"
status=0

# Cases
sed -e '/u_history_bank_0.u_macro fakeram/s/( \([0-9]*\) \([0-9]*\) )/( \1 9999 )/' "$eco" > "$scratch/macro.def"
sed -e '/^    - scan_in\[3\] /,/\(PLACED\|FIXED\) (/s/\(PLACED\|FIXED\) ( \([0-9]*\) /\1 ( 1\2 /' "$eco" > "$scratch/pin.def"
awk '/^SPECIALNETS/ { grid = 1 }
     grid && !done && /NEW M7 .*STRIPE/ { sub(/\( [0-9]+ /, "( 1234 "); done = 1 }
     { print }' "$eco" > "$scratch/grid.def"

check() {
  name=$1
  expect=$2
  label=$3
  output=$(python3 flow/floorplan_record.py compare "$frozen" "$scratch/$name.def" 2>&1)
  result=$?
  line=$(echo "$output" | grep -E "^FAIL $label:" | head -1)
  if [ "$expect" = fail ] && [ $result -ne 0 ] && [ -n "$line" ]; then
    echo "PASS bad input $name failed as it should: $line"
  elif [ "$expect" = pass ] && [ $result -eq 0 ]; then
    echo "PASS good input $name passed as it should"
  else
    echo "FAIL input $name: expected $expect on '$label', got exit $result"
    echo "$output" | sed 's/^/    /'
    status=1
  fi
}

cp "$eco" "$scratch/as_given.def"
check as_given pass floorplan
check macro fail macros
check pin fail pins
check grid fail "power grid"
[ $status -eq 0 ] && echo "PASS frozen comparison bad inputs: every case behaved"
exit $status
