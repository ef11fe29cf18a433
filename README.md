# CarmineBeeEater-DFS: DFS radar detector

The block watches the 5 GHz band for radar on behalf of a Wi-Fi 7 access
point's zero-wait scan radio. It takes the scan ADC's real 12-bit samples at
1.44 GS/s, splits each frame of 2,048 samples into 1,024 bins of 703 kHz with
a polyphase filter and an FFT, finds pulses bin by bin against a per-bin
noise floor, gathers them into bursts, follows hopping bursts as trains in 31
track slots, and raises `radar_confirmed` when enough hops land in the
operating channel. It is one flat level, `dfs`, in the ASAP7 kit at 694 ps,
with 29 SRAM macros and about 80,000 cells.

![Routed layout](runs/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
design review's findings with their covers are in
[doc/design_review.rst](doc/design_review.rst). The runs of the layout flow
are recorded in [runs/](runs/README.rst).

## Status

**Release 1.2 is commit b023b74.** It holds five builds of the block, each
with its own sign-off configuration, and the hand-off views of each; their
use is in [doc/integration.rst](doc/integration.rst). Which build a chip
takes:

- a chip on the original kit: the frozen build;
- a chip on the updated kit: the ECO build, or the second-channel build if
  it runs two links on DFS channels;
- a new multi-link tape-out on the updated kit: the spare build, and, as
  its metal revision, the metal build.

The builds:

- **Frozen build, original kit** (`signoff/dfs.toml`): the routed layout of
  commit 7d0461f, rebuilt unchanged.
- **ECO build, updated kit** (`signoff/dfs_eco.toml`): a late kit release
  bans 140 cells and raises M1 to M7 wire capacitance by 12%. The update
  script [eco/update_kit.py](eco/update_kit.py) writes the updated kit, and
  the ECO stages in [eco/](eco/) take the frozen routed database onto it.
  One clock-tree buffer was resized, and the outline, macros, pins and power
  grid are the frozen layout's (run [eco_kit_update](runs/eco_kit_update.rst)).
- **Second-channel build, updated kit** (`signoff/dfs_mlo.toml`): a
  functional ECO on the ECO build that adds a second operating channel to
  the confirmer, for chips that run two links on DFS channels ("Second
  operating channel" in the specification). The RTL, model and bench changes
  are patches in [eco/mlo/](eco/mlo/) that make applies to a copy. The plan
  was reviewed (findings M1 to M11 in the design review). The ECO adds 495
  cells to the routed kit-ECO layout, moves none, and is proved equal to the
  patched RTL (run [mlo_eco](runs/mlo_eco.rst)).
- **Spare build, updated kit** (`signoff/dfs_spare.toml`): the
  second-channel build with 114 groups of ten RVT spare cells and their two
  tie cells in free sites ("Spare cells" in the specification). Every cell
  lies within 20.8 um of a group, and no cell of the second-channel layout
  moved or changed (run [spare_build](runs/spare_build.rst)).
- **Metal build, updated kit** (`signoff/dfs_metal.toml`): the spare
  build's metal revision. Both confirm counts stay at 0 where a fall would
  take them below 0 (review finding M6), and `ID` reads 0x0DF5_0003
  ("Metal-only ECO" in the specification). Thirty spares are rewired and no
  cell is added, removed, moved or resized. The plan was reviewed (findings
  S1 to S6). M1 to M7 and V1 to V6 change, and the base layers, the fill,
  M8, M9, V7 and V8 are held (run [metal_eco](runs/metal_eco.rst)).

`make signoff SIGNOFF_RELEASE=1 SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_BUILDS="spare
metal"`, run in a clean clone of b023b74 beside the checkout with an empty
home folder, rebuilt the five builds from the RTL to GDS and their views,
passed every project check on each, rebuilt the frozen, ECO and
second-channel layouts byte-identical to release 1.1's (final DEF, GDS and
netlist, by the hashes in `runs/release_1_1.sha256`), and gave SIGNOFF PASS
with the release bars on `signoff/dfs_spare.toml` and
`signoff/dfs_metal.toml` (run [release_1_2](runs/release_1_2.rst)). The
frozen, ECO and second-channel builds were not signed off again in that
run: their verdict is release 1.1's (commit bcbcb14, run
[release_1_1](runs/release_1_1.rst)), which signed off the same layouts
with the release bars. The spare and metal builds' figures are those of
their recording sign-offs (runs [spare_build](runs/spare_build.rst) and
[metal_eco](runs/metal_eco.rst)), whose layouts the release run rebuilt
byte-identical. The commits after b023b74 add a report of the layers that
the metal change touched (`make metal-layer-changes`) and bring the
documents up to date. Release 1.1 is commit bcbcb14 and release 1.0 is
commit fd3e2a4 (run [release](runs/release.rst)).

Closed are the five builds' sign-offs with the release bars (the spare and
metal builds' in release 1.2, the other three in release 1.1, rebuilt
unchanged in release 1.2), the banned-cell scans of the four updated-kit
netlists, the comparison of their outline, macros, pins and power grid
with the frozen layout, the spare count and reach, the scan shift and
equivalence checks of every build, and the hand-off views of the five
builds. `signoff/pending` is empty. Open is nothing that the release asks
for; the weaknesses below stand.

Known weaknesses:

- The DRC deck runs on a sample of 130 of the 648 windows. A second draw
  also passed on the frozen and ECO layouts (run
  [drc_seeds](runs/drc_seeds.rst)), but the overlap of the two draws is not
  known. Markers in the rules that stock blocks break are not judged, and
  the kit has no antenna rules.
- The SRAM macros have typical-only timing and the specification's power,
  so slack through them, power and IR drop are estimates.
- The sign-off's mutant runs caught 28 of 30 mutants over all modules and
  18 of 20 in control logic on every build. The four survivors and the scan
  check's limits are listed in [tb/README.rst](tb/README.rst).
- The second channel's bench leaves out the cases whose cycle it cannot aim
  at from the ports: a write of 1 to `STATUS.confirmed_2` in the cycle in
  which the second count reaches the threshold, and a read of
  `CONFIRM_COUNT_2` while hops and clears change it. The metal build's bench
  adds a read of it while hops raise it, and a range written while a clear
  is still under way after `run` is cleared (review finding M6), on which
  the second-channel RTL's counts wrap.
- The sign-off allows twelve bench runs, so the second channel's checks run
  inside the matcher run. Its twelve runs took 26 s on a quiet machine and
  52 s in the release 1.1 run; the metal build's took 47 s in the release
  1.2 run. Over 40 s, the bench check notes, makes gate-level and mutant
  runs slow.
- The sign-off's RTL-to-netlist check rests 3 of its compare points (86,937
  in the frozen and ECO builds, 87,084 in the second channel's) on random
  cycles. The project's own equivalence proof covers them.
- The replacement stage has no mapping for eleven banned functions, which
  the design does not use.
- The constraints set no slew limit on clock paths. The specification's
  60 ps is judged at clock pins, and tree-buffer inputs reach 75 ps at SS in
  the ECO build and 76.9 ps in the second channel's, which is reported only.
- The second channel's repair stage repeats about twelve reporting lines of
  the kit ECO's repair stage, which stays as release 1.0 built it.
- The metal change holds only M8, M9, V7 and V8 besides the base layers.
  The router in this flow routes each existing net whose pins change again
  as a whole, on its own layers: 30 nets change on M5, 21 on M6 and 11 on
  M7, all but one of them existing nets whose pins the change alters
  (`make metal-layer-changes`), so M1 to M7 change. A router that keeps a
  changed net's wires, adds only the new branch and cuts the branch to a
  pin that leaves the net (24 of the 46 nets lose one) would hold M5 to M7
  as well.
- The metal change meets setup at SS by 1.2 ps in the flow's own extraction
  and by 17.2 ps at sign-off (run [metal_eco](runs/metal_eco.rst)), both on
  the `ID` read through the change's OR3. The second count's adder had 11 ps to
  spare before the change, and the patch moves ten far read-back loads
  behind spare buffers to keep it.
- Each spare group holds one AND3, so the nine that the metal change takes
  come from nine groups (review finding S3).
- The metal build's bench does not aim a write of 1 to `STATUS.confirmed_2`
  at the cycle in which the second count reaches the threshold, checks a
  read of `CONFIRM_COUNT_2` while clears lower it only loosely, and gives
  five bins of its new range no pulse (they are listed in
  [tb/README.rst](tb/README.rst)).

## RTL freeze

The RTL is frozen at commit d78381c. The outline is frozen with it: a die
of 353.484 x 178.200 um and a core of 351.324 x 176.040 um, which the
synthesized cells with their scan flops and the macros fill to 62%. The
macro places and orientations and the pin places are listed in
[doc/frozen_floorplan.rst](doc/frozen_floorplan.rst). From here on an RTL
change needs a reason from a report, a review or a failing test, and is
recorded in [runs/](runs/README.rst).

## Targets and measured results

The frozen figures are from commit 7d0461f (sign-off `full` in a clean
clone, or the check named), the ECO figures from the ECO layout of commit
50346d1 (sign-off `eco_full`, or the check named). The clean-clone
`make signoff` of commit 1f7c08a and the release run of commit fd3e2a4
rebuilt both layouts unchanged and gave the same sign-off figures. Figures marked
(estimate) rest on the SRAMs' typical-only model or power.

The second channel's figures are from the sign-off of its layout in a clean
clone of commit 66b53eb (run [mlo_signoff](runs/mlo_signoff.rst)), or the
check named, run on the same layout. The release 1.1 run of commit bcbcb14
rebuilt the three layouts and gave the same sign-off figures, which its
record check compared (run [release_1_1](runs/release_1_1.rst)). The spare
build's figures are from its recording sign-off in a clean clone of 1e4f732
(run [spare_build](runs/spare_build.rst)). The metal build's are from its
recording sign-off and own checks at commit 857ad0c, in the checkout (run
[metal_eco](runs/metal_eco.rst)). The release 1.2 run of commit b023b74
rebuilt all five layouts, the spare and metal ones byte-identical to those
recorded, and its record check compared the two new builds' sign-off
figures with `runs/signoff.csv` (run [release_1_2](runs/release_1_2.rst)).

| Target | Specification | Frozen, original kit | ECO, updated kit | Second channel, updated kit | Spare, updated kit | Metal revision, updated kit |
|---|---|---|---|---|---|---|
| Bin update interval | at most 2 cycles | 2.00 cycles (bench `workload`) | 2.00 cycles (bench `workload`) | 2.00 cycles (bench `workload`) | 2.00 cycles (bench `workload`) | 2.00 cycles (bench `workload`, CI) |
| Burst interval at the matcher | at most 5 cycles | 5.00 cycles | 5.00 cycles | 5.00 cycles | 5.00 cycles | 5.00 cycles (CI) |
| Report latency | at most 4,200 cycles, constant | 2,140 cycles, spread 0 | 2,140 cycles, spread 0 | 2,140 cycles, spread 0 | 2,140 cycles, spread 0 | 2,140 cycles, spread 0 (CI) |
| Synthesized cells | about 80,000 (ceiling 160,000) | 80,139 at SLOTS = 31 | 80,139 (same netlist) | 80,419 for the patched RTL (the ECO adds cells instead) | 80,419 (the second channel's netlist) | 80,444 for the metal RTL (sign-off) |
| Routed cells, taps and fill aside | at most 105,000 | 94,234 (`make check-targets`) | 94,234 (`make eco-check-targets`) | 94,729 (`make mlo-check-targets`) | 96,097 with 1,368 spares and ties (`make spare-check-targets`) | 96,097, none added (`make metal-check-targets`) |
| Outline | 2:1, 62% starting utilization; die 62,990 to 62,991 um2 at freeze | core 351.324 x 176.040 um, 62.0%; die 62,990.8 um2 | identical (`make check-frozen`) | identical (`make mlo-check-frozen`) | identical (`make spare-check-frozen`) | identical (`make metal-check-frozen`) |
| Banned cells | none in the ECO netlist | not applicable | 0 of 140 (`make check-banned`) | 0 of 140 (`make mlo-check-banned`) | 0 of 140 (`make spare-check-banned`) | 0 of 140 (`make metal-check-banned`) |
| Clock period, setup with 5% OCV | 694 ps | slack +32.1 ps | slack +26.5 ps | slack +20.6 ps | slack +20.6 ps | slack +17.2 ps |
| Hold, every corner | met | slack +6.7 ps | slack +8.0 ps | slack +4.4 ps | slack +4.4 ps | slack +4.3 ps |
| Port-register skew | within 30 ps | 23.0 ps worst (`clk`, SS, shift) | 25.0 ps worst (`clk`, SS, shift) | 23.8 ps worst (`clk`, SS, shift) | 23.8 ps worst (`clk`, SS, shift) | 23.8 ps worst (`clk`, SS, shift) |
| Clock-pin slew at SS | within 60 ps | 57.8 ps | 53.8 ps | 53.8 ps | 53.8 ps | 53.8 ps |
| Signal layers | M1 to M7, M8 and M9 power only | no signal wire on M8 or M9 | no signal wire on M8 or M9 | no signal wire on M8 or M9 | no signal wire on M8 or M9 | no signal wire on M8 or M9 |
| SLVT share | at most 35% of cells | 7.8% | 7.8% | 7.9% | 7.8% | 7.8% |
| Static IR drop | at most 3% per rail | 1.20% VDD, 1.12% VSS (estimate) | 1.20% VDD, 1.13% VSS (estimate) | 1.20% worst rail (estimate) | 1.21% VDD, 1.13% VSS (estimate) | 1.21% VDD, 1.13% VSS (estimate) |
| Power at the workload, TT | about 0.3 W planned | 274.5 mW (estimate) | 275.1 mW (estimate) | 275.2 mW (estimate) | 275.2 mW (estimate) | 275.2 mW (estimate) |
| Scan chains | 16, each clock's within 10% | 15 of 1,869 to 1,870 flops, 1 of 92; all shift (`make scan-sim`) | the same chains, all shift (`make eco-scan-sim`) | the same chains with the 49 new flops in two of them, 1,869 to 1,915 flops each; all shift (`make mlo-scan-sim`) | the second channel's chains, all shift (`make spare-scan-sim`) | the same chains, all shift (`make metal-scan-sim`) |
| Mutants caught | bar 85% | 28 of 30 | 28 of 30 | 28 of 30 | 28 of 30 | 28 of 30 |
| ECO changes | plan's bounds | not applicable | 1 resized, 1 moved, 0 added or removed, 7 nets rerouted | 495 added, 16 resized, 0 moved or removed, 904 nets rerouted (sign-off frozen check) | 1,254 added as sign-off counts them (1,368 spares and ties), 0 removed, moved or resized, 126 nets rerouted | 0 added, removed, moved or resized; 30 spares rewired, 76 nets touched, 83 rerouted |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, releases 1.0 (fd3e2a4) and 1.1 (bcbcb14); rebuilt unchanged in release 1.2 (b023b74) | SIGNOFF PASS, releases 1.0 (fd3e2a4) and 1.1 (bcbcb14); rebuilt unchanged in release 1.2 (b023b74) | SIGNOFF PASS, release 1.1 (bcbcb14); rebuilt unchanged in release 1.2 (b023b74) | SIGNOFF PASS, recording run of 1e4f732 and release 1.2 (b023b74) | SIGNOFF PASS, recording run of 857ad0c and release 1.2 (b023b74) |

The runs named here are recorded in [runs/](runs/README.rst).

## Building and testing

The tests that CI runs are started with

    make ci

which checks the reference model, runs the four-state simulation, the
sign-off tool's lock, design, bench, mutant and coverage checks, then
synthesizes, places on the floorplan, checks the floorplan and the placed
design against the plan, runs the sign-off tool's early checks on the
placed design, routes, checks the routed layout, simulates a scan shift
through every chain of the routed netlist and proves that netlist equal to
the RTL. It then writes the updated kit, runs the ECO stages on CI's routed
database, checks the ECO layout, scans it for banned cells, compares it
with the frozen layout, runs the update script, the scan, the comparison
and the replacement stage on bad inputs, and proves the ECO netlist equal
to the RTL. Last it applies the second channel's patches, checks its model,
runs the four-state simulation of the patched RTL and the sign-off tool's
lock, design and bench checks on `signoff/dfs_mlo.toml`, synthesizes the
patched RTL, runs the second channel's ECO stages on CI's kit-ECO layout, checks that layout, scans it
for banned cells, compares it with the frozen layout, shifts its chains and
proves it equal to the patched RTL. It then builds the spare groups on that
layout, checks the routed spare layout, counts the spares and measures their
reach (and sees that check fail on 15 bad copies), scans for banned cells,
compares with the frozen layout, shifts the chains and proves equivalence,
and does the same for the metal revision after checking its model, its
four-state simulation and its synthesis. CI leaves out the target checks
and views of the ECO builds, the scan shift of the kit ECO, the mutants of
the second-channel builds, and every whole sign-off. The benches of the
three second-channel builds (the sign-off tool's lock, design and bench
checks on `signoff/dfs_mlo.toml`, `signoff/dfs_spare.toml` and
`signoff/dfs_metal.toml`) need only the kit and the patched sources, so CI
starts them in the background right after the kit step, in two lanes (the
second channel's then the spare build's, and the metal build's), and
collects each in its place. Each bench spends about 20 minutes compiling its
simulation model. A clean-clone CI run of commit ef96f52, the first with the
two lanes, passed 51 steps, 0 failed, in 56 minutes beside a whole sign-off
on the same machine. The benches were done before CI reached their steps,
so the flow's steps set its length. The landing CI of commit 1c69bb8, with the
benches one after the other, took 59 minutes. Either way CI is over its
30-minute aim.

`make signoff` rebuilds the five builds from the RTL to GDS and their
hand-off views (`make views`, `make eco-views`, `make mlo-views`, `make
spare-views`, `make metal-views`), runs every project check on each (the
reference model's, the floorplan and placement checks among them), compares
the three release 1.1 builds with that release's hashes
(`make check-release-1-1`, whose GDS hash leaves out the write dates), and
runs the whole sign-off of `signoff/dfs.toml` (frozen build, original kit),
`signoff/dfs_eco.toml` (ECO build, updated kit), `signoff/dfs_mlo.toml`
(second channel), `signoff/dfs_spare.toml` (spare build) and
`signoff/dfs_metal.toml` (metal revision). `SIGNOFF_BUILDS` names the
builds whose sign-off runs (all five by default). They run one after the
other, or two at a time with `SIGNOFF_SIDE_BY_SIDE=1`. Each sign-off takes
about 13 GB, so three together do not fit a 47 GB machine. `make
signoff-eco`, `make signoff-mlo`, `make signoff-spare` and `make
signoff-metal` do one build alone with its own checks, and
`SIGNOFF_RELEASE=1` adds the release bars. The ECO's stages are `make kit`
and `make eco-layout`, and they are described in the "Kit update" section
of [doc/specification.rst](doc/specification.rst). Build products go to
`build/`, which may be a link to a cache folder. The hand-off views and
which build to integrate on which kit are described in
[doc/integration.rst](doc/integration.rst).

## Tools

The project needs the sign-off command `signoff`, Verilator, OpenROAD,
KLayout, Python 3 and GNU make, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
gives their versions and which tool runs each step. Only `tools/` names them.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
