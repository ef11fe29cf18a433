#!/bin/sh
# Bad copies of a good spare DEF: each must fail the spare check with its own item

if [ $# -lt 5 ]; then
    echo "usage: $0 GOOD.def GROUP.tsv BAN_LIST WORK LEF [LEF ...]" >&2
    exit 2
fi
GOOD=$1
GROUP=$2
BAN=$3
WORK=$4
shift 4
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
CHECK="$ROOT/eco/spare/check_spares.py"
MAKE_BAD="$HERE/make_bad_def.py"
JOBS=${JOBS:-4}
CASES="output_net tie_high_net input_moved foreign_on_tie spare_removed renamed far halo slvt banned overlap off_site unplaced truncated garbled"

for file in "$GOOD" "$GROUP" "$BAN" "$@"; do
    if [ ! -f "$file" ]; then
        echo "FAIL bad inputs: $file is missing"
        exit 1
    fi
done
mkdir -p "$WORK" || exit 1
rm -f "$WORK"/*.result

# run_case NAME: makes WORK/NAME.def, checks it, writes WORK/NAME.result
run_case() {
    name=$1
    shift
    bad="$WORK/$name.def"
    log="$WORK/$name.log"
    if [ "$name" = good ]; then
        expect="pass"
        bad=$GOOD
        : > "$WORK/$name.make"
    else
        # shellcheck disable=SC2086
        if ! python3 "$MAKE_BAD" "$name" "$GOOD" "$bad" --group "$GROUP" --ban-list "$BAN" --lef "$@" \
                > "$WORK/$name.make" 2>&1; then
            echo "FAIL case $name: the bad copy could not be made: $(tail -n 1 "$WORK/$name.make")" > "$WORK/$name.result"
            return
        fi
        expect=$(tail -n 1 "$WORK/$name.make")
    fi
    # shellcheck disable=SC2086
    python3 "$CHECK" --def "$bad" --group "$GROUP" --ban-list "$BAN" --lef "$@" $CHECK_ARGS > "$log" 2>&1
    status=$?
    [ "$name" != good ] && [ "${KEEP:-0}" != 1 ] && rm -f "$bad"
    made=$(head -n 1 "$WORK/$name.make")
    case "$expect" in
        pass)
            if [ $status -eq 0 ] && ! grep -q '^FAIL' "$log"; then
                echo "PASS case good: exit 0, $(grep -c '^PASS' "$log") items pass" > "$WORK/$name.result"
            else
                echo "FAIL case good: exit $status, $(grep '^FAIL' "$log" | head -n 3 | tr '\n' ' ')" > "$WORK/$name.result"
            fi ;;
        "exit 2")
            if [ $status -eq 2 ] && grep -q '^FAIL input: DEF' "$log"; then
                echo "PASS case $name: exit 2, $(grep '^FAIL input:' "$log" | cut -c1-170)" > "$WORK/$name.result"
            else
                echo "FAIL case $name: exit $status, expected 2 ($(tail -n 1 "$log" | cut -c1-150))" > "$WORK/$name.result"
            fi ;;
        *)
            line=$(grep "^FAIL $expect:" "$log" | head -n 1 | cut -c1-170)
            if [ $status -eq 1 ] && [ -n "$line" ]; then
                others=$(grep '^FAIL' "$log" | grep -v "^FAIL $expect:" | sed 's/^FAIL \([^:]*\):.*/\1/' | tr '\n' ',' | sed 's/,$//')
                echo "PASS case $name: exit 1, $line${others:+ [also: $others]}" > "$WORK/$name.result"
            else
                echo "FAIL case $name: exit $status, no 'FAIL $expect:' line ($made)" > "$WORK/$name.result"
            fi ;;
    esac
}

running=0
for name in good $CASES; do
    run_case "$name" "$@" &
    running=$((running + 1))
    if [ $running -ge "$JOBS" ]; then
        wait
        running=0
    fi
done
wait

failed=0
for name in good $CASES; do
    if [ -f "$WORK/$name.result" ]; then
        cat "$WORK/$name.result"
        grep -q '^PASS' "$WORK/$name.result" || failed=1
    else
        echo "FAIL case $name: no result"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    echo "FAIL bad inputs: a case misbehaved (logs in $WORK)"
    exit 1
fi
echo "PASS bad inputs: the good DEF passes and all $(echo $CASES | wc -w) bad copies are caught"
exit 0
