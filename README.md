# CarmineBeeEater-DFS: DFS radar detector

The block watches the 5 GHz band for radar on behalf of a Wi-Fi 7 access
point's zero-wait scan radio. It takes the scan ADC's real 12-bit samples at
1.44 GS/s, splits each frame of 2,048 samples into 1,024 bins of 703 kHz with
a polyphase filter and an FFT, finds pulses bin by bin against a per-bin
noise floor, gathers them into bursts, follows hopping bursts as trains in 31
track slots, and raises `radar_confirmed` when enough hops land in the
operating channel. It is one flat level, `dfs`, in the ASAP7 kit at 694 ps,
with 29 SRAM macros and about 80,000 cells.

![Placed layout](runs/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
design review's findings with their covers are in
[doc/design_review.rst](doc/design_review.rst). The runs of the layout flow
are recorded in [runs/](runs/README.rst).

## Status

The RTL, the reference model and the self-checking testbench are complete at
full size, and the design is routed to GDS with no router violation. A whole
sign-off run has been made on the routed layout; it is not signed off,
because the static IR drop (7.5%) is over its limit and a few entries were
added after that run. The mutant score meets its bar (28 of 30); the
survivors are listed in [tb/README.rst](tb/README.rst). What is not met
yet stands in `signoff/pending`.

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
| Bin update interval | at most 2 cycles | 2.00 cycles | f4e697d, bench `workload` |
| Burst interval at the matcher | at most 5 cycles | 5.00 cycles | f4e697d, bench `workload` |
| Report latency | at most 4,200 cycles, constant | 2,140 cycles, spread 0 | f4e697d, bench `workload` |
| Synthesized cells | about 80,000 (ceiling 160,000) | 79,954 at SLOTS = 31 | 230e1e1, synthesis |
| Outline | 2:1 at 62% starting utilization | 351.3 x 176.0 um core, 61.9% | 4fe9e73, `placement_repair` |
| Setup at SS, placed, ideal clocks | WNS no worse than -35 ps at placement | -22.0 ps | 4fe9e73, `placement_repair` |
| Clock period | 694 ps at SS with OCV | setup slack +16.6 ps at sign-off | 5c8a4f5, sign-off run `full` |
| Hold at FF | met | +9.5 ps at sign-off | 5c8a4f5, sign-off run `full` |
| SLVT share | at most 35% of cells | 7.9% of placed cells | 4fe9e73, `placement_repair` |
| Static IR drop | at most 3% per rail | 7.45% VDD, 7.25% VSS (missed) | 5c8a4f5, sign-off run `full` |
| Sign-off | SIGNOFF PASS | not passed | 5c8a4f5, sign-off run `full` |

## Building and testing

The tests that CI runs are started with

    make ci

which checks the reference model, runs the sign-off tool's lock, design and
bench checks, synthesizes, places on the floorplan, checks the floorplan and
the placed design against the plan, and runs the sign-off tool's early
checks on the placed design. `make flow` runs the layout flow alone, and
`make bench` the testbench alone. Build products go to `build/`, which may
be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff`, Verilator, OpenROAD,
KLayout, Python 3 and GNU make, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
gives their versions and which tool runs each step. Only `tools/` names them.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
