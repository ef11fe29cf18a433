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

The design is signed off on the original kit. `make signoff`, run in a
clean clone of commit 7d0461f, rebuilt it from synthesis to GDS, passed
every project check and gave SIGNOFF PASS in both modes at every corner
(run [signoff](runs/signoff.rst)). `signoff/pending` is empty. Figures at
or through the SRAM macros rest on their typical-only timing and on the
specification's macro power, so slack, power and IR drop are estimates
there. The mutant survivors and other known test weaknesses are listed in
[tb/README.rst](tb/README.rst). The later kit update, taken by ECO on the
frozen database, has not been started.

## RTL freeze

The RTL is frozen at commit d78381c. The outline is frozen with it: a die
of 353.484 x 178.200 um and a core of 351.324 x 176.040 um, which the
synthesized cells with their scan flops and the macros fill to 62%. The
macro places and orientations and the pin places are listed in
[doc/frozen_floorplan.rst](doc/frozen_floorplan.rst). From here on an RTL
change needs a reason from a report, a review or a failing test, and is
recorded in [runs/](runs/README.rst).

## Targets and measured results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Bin update interval | at most 2 cycles | 2.00 cycles | 7d0461f, sign-off `full` (bench `workload`) |
| Burst interval at the matcher | at most 5 cycles | 5.00 cycles | 7d0461f, sign-off `full` (bench `workload`) |
| Report latency | at most 4,200 cycles, constant | 2,140 cycles, spread 0 | 7d0461f, sign-off `full` (bench `workload`) |
| Synthesized cells | about 80,000 (ceiling 160,000) | 80,139 at SLOTS = 31 | 7d0461f, sign-off `full` |
| Routed cells, taps and fill aside | at most 105,000 | 94,234 | 7d0461f, `make check-targets` |
| Outline | 2:1, wide east to west, 62% starting utilization | core 351.324 x 176.040 um (1.996:1), 62.0% | 7d0461f, `make check-targets` |
| Clock period, setup at SS with 5% OCV | 694 ps | slack +32.1 ps | 7d0461f, sign-off `full` |
| Hold, SS and FF | met | slack +6.7 ps | 7d0461f, sign-off `full` |
| Port-register skew | within 30 ps | 23.0 ps worst (`clk`, SS, shift) | 7d0461f, `make check-targets` |
| Clock-pin slew at SS | within 60 ps | 57.8 ps | 7d0461f, `make check-targets` |
| Signal layers | M1 to M7, M8 and M9 power only | no signal or clock wire on M8 or M9 | 7d0461f, `make check-targets` |
| SLVT share | at most 35% of cells | 7.8% | 7d0461f, `make check-targets` |
| Static IR drop | at most 3% per rail | 1.20% VDD, 1.12% VSS (estimate) | 7d0461f, sign-off `full` |
| Power at the workload, TT | about 0.3 W planned | 274.5 mW (estimate) | 7d0461f, sign-off `full` |
| Scan chains | 16, each clock's within 10% | 15 of 1,869 to 1,870 flops, 1 of 92; all shift | 7d0461f, `make scan-sim` |
| Mutants caught | bar 85% | 28 of 30 | 7d0461f, sign-off `full` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | 7d0461f, sign-off `full` |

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
the RTL. `make signoff` rebuilds everything from the RTL to GDS and the
hand-off views (`make views`) and runs every project check and the whole
sign-off. Build products go to `build/`, which may be a link to a cache
folder. The hand-off views and what the chip needs to know are described in
[doc/integration.rst](doc/integration.rst).

## Tools

The project needs the sign-off command `signoff`, Verilator, OpenROAD,
KLayout, Python 3 and GNU make, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
gives their versions and which tool runs each step. Only `tools/` names them.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
