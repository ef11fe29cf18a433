#!/bin/sh
# Layout hash check on a small layout and on copies changed on purpose: the
# good one must pass, a GDS written again at another date too, and every
# changed or cut file must fail
work=${1:-build/layout_hash_cases}
rm -rf "$work" && mkdir -p "$work/good" || exit 1
here=$(dirname "$0")

python3 "$here/make_layout.py" "$work/good" 2026 || exit 1
python3 flow/layout_hash.py "$work/record" good="$work/good" --write > /dev/null || exit 1
python3 flow/layout_hash.py "$work/record" good="$work/good" > "$work/good.log" \
  || { echo "FAIL layout hash cases: the good layout fails"; cat "$work/good.log"; exit 1; }

cp -R "$work/good" "$work/redated"
python3 "$here/make_layout.py" "$work/redated" 2031 || exit 1
python3 flow/layout_hash.py "$work/record" good="$work/redated" > "$work/redated.log" \
  || { echo "FAIL layout hash cases: a GDS written at another date fails"; exit 1; }

failed=0
for case in def netlist gds cut missing; do
  rm -rf "$work/$case" && cp -R "$work/good" "$work/$case"
  case $case in
    def) echo "# changed" >> "$work/$case/final.def" ;;
    netlist) sed -i 's/INVx1/INVx2/' "$work/$case/final.v" ;;
    gds) python3 "$here/make_layout.py" "$work/$case" 2026 --moved ;;
    cut) head -c 100 "$work/good/final.gds" > "$work/$case/final.gds" ;;
    missing) rm "$work/$case/final.v" ;;
  esac
  if python3 flow/layout_hash.py "$work/record" good="$work/$case" > "$work/$case.log" 2>&1; then
    echo "FAIL layout hash cases: $case passed"
    failed=1
  else
    echo "PASS layout hash case $case: $(grep -m1 FAIL "$work/$case.log")"
  fi
done
[ $failed = 0 ] && echo "PASS layout hash cases: the good layout passes and every changed one fails"
exit $failed
