# CarmineBeeEater-DFS: DFS radar detector

The block watches the 5 GHz band for radar on behalf of a Wi-Fi 7 access
point's zero-wait scan radio. It takes the scan ADC's real 12-bit samples at
1.44 GS/s, splits each frame of 2,048 samples into 1,024 bins of 703 kHz with
a polyphase filter and an FFT, finds pulses bin by bin against a per-bin
noise floor, gathers them into bursts, follows hopping bursts as trains in 31
track slots, and raises `radar_confirmed` when enough hops land in either
of its two operating channels. It is one flat level, `dfs`, in the ASAP7 kit at 694 ps,
with 29 SRAM macros and about 80,000 cells.

![Routed layout](runs/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
design review's findings with their covers are in
[doc/design_review.rst](doc/design_review.rst). The runs of the layout flow
are recorded in [runs/](runs/README.rst).

## Status

The block has one RTL and two builds of it, laid out anew in run
[new_layout](runs/new_layout.rst) (commit f224255), with the scan chain
ends' clock balanced after routing in run
[chain_end_balance](runs/chain_end_balance.rst) (commit 9ae83e8):

- **`dfs`, original kit** (`signoff/dfs.toml`): the RTL laid out by the flow
  in `flow/`, with the frozen outline, macro places and pins.
- **`dfs_eco`, updated kit** (`signoff/dfs_eco.toml`): that layout taken onto
  the updated kit by the ECO stages in `eco/` (the "Kit update" section of
  the specification). The update script writes the updated kit, and the ECO
  swaps the four banned AOI221x1 cells and sizes one buffer down; only the
  swapped cells' corners move.

Both builds have the second operating channel, the confirm counts held at 0
(review finding M6), and the two mends of this layout: noise floors that
follow a quiet band (the power keeps 8 more low bits, and the floor has 4
fractional bits with a rounded average), and a register bridge that passes
on no access while one that `reg_rst_n` cut off is still outstanding. `ID`
reads 0x0DF5_0004. A chip on the original kit takes `dfs`, and a chip on the
updated kit takes `dfs_eco`, with one link or two ([doc/integration.rst](doc/integration.rst)).

Both builds were signed off in the checkout at commit a09d2d4, side by side
at 7 jobs each and with `--record`, on the layouts of 9ae83e8: **SIGNOFF
PASS dfs** (28 passed) and **SIGNOFF PASS dfs_eco** (29 passed). Setup at SS
is +20.9 ps and +16.2 ps, hold at FF +7.4 ps and +7.2 ps, and the ECO's
frozen check passed 7 of 7 with its bounds. Every project check of both
builds passes, `check-placed` with the open row below. This is not a
release run: the builds were not rebuilt and signed off from a clean clone
with the release bars.

Release 1.2 is commit b023b74, release 1.1 is commit bcbcb14 and release 1.0
is commit fd3e2a4 (runs [release_1_2](runs/release_1_2.rst),
[release_1_1](runs/release_1_1.rst) and [release](runs/release.rst)). Their
five builds (frozen, kit ECO, second channel, spare and metal revision) lack
both mends. The scripts, patches and sign-off configurations of the
second-channel, spare and metal builds (`eco/mlo`, `eco/spare`, `eco/metal`,
`signoff/dfs_mlo.toml`, `signoff/dfs_spare.toml`, `signoff/dfs_metal.toml`)
stay in the tree but are not part of the build or CI; they run at commit
b023b74. The new builds hold no spare cells.

Open in `signoff/pending`, with its figure and cause:

- `placed_setup_slack`: -28.2 ps at placement, which the tree's and the
  routes' repair close.

Known weaknesses:

- The placement stage's repair converges or gives up by its own estimate
  of reach, so the placed slack moves by tens of picoseconds with small
  changes of the netlist or constraints (run
  [new_layout](runs/new_layout.rst)), and the routed repair stage mends what
  detailed routing takes from hold.
- The routed repair's hold pass inserts over 150 hold buffers for the one
  endpoint that it finds below its 2 ps margin; one of them on
  `s_axis_tvalid`'s input takes 30 ps from the start-beat path, now the
  worst setup path of `dfs` (run [chain_end_balance](runs/chain_end_balance.rst)).
- The DRC deck runs on a sample of 130 of the 648 windows, markers in the
  rules that stock blocks break are not judged, and the kit has no antenna
  rules.
- The SRAM macros have typical-only timing and the specification's power,
  so slack through them, power and IR drop are estimates.
- At the reset settings noise alone crosses the threshold in about 1.5e-4
  of bins and frames, 3.5 times e^-10, because a floor averaged at alpha 4
  still follows the last frames' noise (the specification's Pulse detector
  section). Below 0.35 LSB rms some floors stay at 0.
- The model's cases check the per-bin floors only where they were seeded
  and held still; the bench's quiet-band pass checks averaged floors by
  their statistics, not bit by bit.
- The sign-off allows twelve bench runs, so the channels checks run inside
  the matcher run and the quiet-band and radar cases inside the spectrum
  run. The twelve runs took 44 and 45 s in the last sign-offs, over the 40 s
  that the bench check notes as slowing gate-level and mutant runs.
- The bench cannot aim some cases at a cycle from the ports: a write of 1 to
  `STATUS.confirmed_2` in the cycle in which the second count reaches the
  threshold, and a read of `CONFIRM_COUNT_2` while clears lower it. They are
  listed with the surviving mutants in [tb/README.rst](tb/README.rst).
- The replacement stage has no mapping for eleven banned functions, which
  the design does not use.
- The constraints set no slew limit on clock paths. The specification's
  60 ps is judged at clock pins by `make check-targets`.
- The sign-off's RTL-to-netlist check rests 6 of its 87,639 compare points,
  in the pulse detector's partial squares, on random cycles; the project's
  own equivalence proof covers them.
- Four mutants survive on every build, listed with their reasons in
  [tb/README.rst](tb/README.rst).

## RTL freeze

The RTL was frozen at commit d78381c, and the outline with it: a die of
353.484 x 178.200 um and a core of 351.324 x 176.040 um. The macro places
and orientations and the pin places are listed in
[doc/frozen_floorplan.rst](doc/frozen_floorplan.rst). The later RTL (the
second channel, the counts held at 0 and the two mends) keeps that
floorplan: the flow takes the frozen core, which its cells and macros now
fill to 62.3%, and places every pin from `flow/frozen_pins.tcl`. An RTL
change needs a reason from a report, a review or a failing test, and is
recorded in [runs/](runs/README.rst).

## Targets and measured results

The figures are from the sign-offs of `signoff/dfs.toml` and
`signoff/dfs_eco.toml` at commit a09d2d4, or the check named, on the layouts
of run [chain_end_balance](runs/chain_end_balance.rst) (commit 9ae83e8). Figures marked (estimate) rest on the
SRAMs' typical-only model or power.

| Target | Specification | `dfs`, original kit | `dfs_eco`, updated kit |
|---|---|---|---|
| Bin update interval | at most 2 cycles | 2.00 cycles (bench `workload`) | 2.00 cycles (bench `workload`) |
| Burst interval at the matcher | at most 5 cycles | 5.00 cycles | 5.00 cycles |
| Report latency | at most 4,200 cycles, constant | 2,140 cycles, spread 0 | 2,140 cycles, spread 0 |
| Synthesized cells | about 80,000 (ceiling 160,000) | 81,499 at SLOTS = 31 | 81,482 (the RTL on the updated kit) |
| Routed cells, taps and fill aside | at most 105,000 | 96,870 (`make check-targets`) | 96,874 (`make eco-check-targets`) |
| Outline | 2:1, 62% starting utilization; die 62,990 to 62,991 um2 at freeze | die 353.484 x 178.200 um, 62,990.8 um2; core 351.324 x 176.040 um, 62.3% | identical (`make check-frozen`) |
| Macros and pins | as frozen at d78381c | identical to the frozen floorplan (`floorplan_record.py compare`) | identical (`make check-frozen`) |
| Banned cells | none in the ECO netlist | 4 AOI221x1, allowed on the original kit | 0 of 140 (`make check-banned`) |
| Clock period, setup with 5% OCV | 694 ps | slack +20.9 ps | slack +16.2 ps |
| Hold, every corner | met | slack +7.4 ps, flop to flop (hold into the macros is an estimate) | slack +7.2 ps, the same path |
| Port-register skew | within 30 ps | 28.5 ps (`clk`, SS, func), 22.5 ps in shift (`make check-targets`) | 28.0 ps in func, 25.0 ps in shift (`make eco-check-targets`) |
| Clock-pin slew at SS | within 60 ps | 52.9 ps | 54.5 ps |
| Signal layers | M1 to M7, M8 and M9 power only | no signal wire on M8 or M9 | no signal wire on M8 or M9 |
| SLVT share | at most 35% of cells | 8.1% | 8.1% |
| Static IR drop | at most 3% per rail | 1.20% worst rail (estimate) | 1.20% worst rail (estimate) |
| Power at the workload, TT | about 0.3 W planned | 276.5 mW (estimate) | 277.1 mW (estimate) |
| Scan chains | 16, each clock's within 10% | 15 of 1,885 to 1,886 flops, 1 of 92; all shift (`make scan-sim`) | the same chains, all shift (`make eco-scan-sim`) |
| Mutants caught | bars 85% and 70% | 28 of 30, 18 of 20 in control logic | 28 of 30, 18 of 20 |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | 99.6% and 99.0% |
| ECO changes | the start record's bounds | not applicable | 4 added, 5 resized, 3 moved, 0 removed, 29 nets rerouted |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed (a09d2d4, checkout) | SIGNOFF PASS, 29 passed (a09d2d4, checkout) |

The runs named here are recorded in [runs/](runs/README.rst).

## Building and testing

The tests that CI runs are started with

    make ci

which checks the reference model, runs the four-state simulation, the
sign-off tool's lock, design, bench, mutant and coverage checks, then
synthesizes, places on the floorplan, checks the floorplan and the placed
design against the plan, runs the sign-off tool's early checks on the
placed design, routes, repairs the routed database, checks the routed
layout, simulates a scan shift through every chain of the routed netlist
and proves that netlist equal to the RTL. It then writes the updated kit,
runs the ECO stages on CI's routed database, checks the ECO layout, scans it
for banned cells, runs the update script and the scan on bad inputs,
compares the ECO layout with the frozen one (and sees that comparison fail
on moved copies), runs the replacement stage on planted banned cells and
proves the ECO netlist equal to the RTL. CI leaves out the target checks,
the views and the whole sign-offs. It has 21 steps. On a clean clone of
commit f9e66a3 it passed in 63 minutes, 52 of them in the bench's mutant
step, and rebuilt both layouts with the same `final.def` as the signed-off
ones.

`make signoff` rebuilds both builds from the RTL to GDS and their hand-off
views (`make views`, `make eco-views`), runs every project check on each,
and runs the whole sign-off of `signoff/dfs.toml` and `signoff/dfs_eco.toml`.
`SIGNOFF_BUILDS` names the builds whose sign-off runs (both by default);
they run one after the other, or side by side with `SIGNOFF_SIDE_BY_SIDE=1`.
Each sign-off takes about 13 GB. `make signoff-eco` does the ECO build alone
with its own checks, `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`
and `SIGNOFF_RELEASE=1` adds the release bars. The ECO's stages are `make
kit` and `make eco-layout`. Build products go to `build/`, which may be a
link to a cache folder.

## Tools

The project needs the sign-off command `signoff`, Verilator, OpenROAD,
KLayout, Python 3 and GNU make, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
gives their versions and which tool runs each step. Only `tools/` names them.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
