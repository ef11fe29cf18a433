#!/bin/sh
# Four-state simulation of tb/four_state_tb.sv; exits non-zero on any failure.
# DFS_RTL overrides the design's file list (used to try the check on a
# broken design).
set -eu

cd "$(dirname "$0")/.."
work=build/bench/four_state
mkdir -p "$work"

# The simulator's command comes from the tool include
sim_run=$(printf 'include tools/tools.mk\nprint:\n\t@echo $(SIM_RUN) $(SIM_FOUR_STATE_OPTIONS)\n' | make -s -f - print)
if [ -z "$sim_run" ]; then
  echo "four-state check: no simulator command in tools/tools.mk" >&2
  exit 1
fi

# Design files: design.json's order, then the rest of rtl/
if [ -n "${DFS_RTL:-}" ]; then
  rtl=$DFS_RTL
else
  listed=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  rtl=$listed
  for file in rtl/*.sv; do
    case " $listed " in
      *" $file "*) ;;
      *) rtl="$rtl $file" ;;
    esac
  done
fi

# Run-time copies of the kit's memories, whose write ORs into the old word
for macro in fakeram_256x64 fakeram_256x128; do
  sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$work/$macro.v"
  if grep -q 'mem\[addr_in\]) *;' "$work/$macro.v"; then
    echo "four-state check: could not correct the write of $macro" >&2
    exit 1
  fi
done

# Clock gate: enable latched while the clock is low
cat > "$work/icg.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
EOF

echo $rtl tb/macros/fakeram7_128x64.sv "$work/fakeram_256x64.v" "$work/fakeram_256x128.v" \
  "$work/icg.sv" tb/four_state_tb.sv | tr ' ' '\n' > "$work/files.f"

status=0
$sim_run -f "$work/files.f" --top four_state_tb \
  > "$work/sim.log" 2>&1 || status=$?
tail -n 20 "$work/sim.log"
if [ "$status" -ne 0 ]; then
  echo "four-state check: FAIL (simulator exit $status)"
  exit 1
fi
if ! grep -q '^FOUR STATE PASS' "$work/sim.log"; then
  echo "four-state check: FAIL (no pass line)"
  exit 1
fi
echo "four-state check: PASS"
