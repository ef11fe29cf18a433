Metal-only ECO
==============

The change of the specification's *Metal-only ECO* section was built on the
spare build's layout (``make metal``). Setup at SS on the second count took
nine routes to close, and each was read path by path before the next. The
equivalence check was run on the final patch and passed. All figures below are the flow's own extraction at SS.

.. list-table::
   :header-rows: 1

   * - Try
     - What changed
     - Setup WNS (ps)
     - Worst path
   * - 1
     - low term an AOI21 of the three nets nearest the low bits, one BUFx4f
       for all 21 pins
     - -37.9
     - the second count's adder: the three nets lie on it with 11 ps of
       slack, and their new loads cost 49 ps
   * - 2
     - low term only from nets with 30 ps of slack, found over bits 2 to 0
       for the second count (a NOR of two nets)
     - -14.3
     - the new path: the BUFx4f took 75 ps into 17.8 fF and the OA331 of
       bit 2 80 ps behind it
   * - 3
     - two BUFx4f, one for each half of the last gates
     - -2.4
     - the adder again, through the decode of bits 2 to 5 that the patch
       loads
   * - 4
     - decode only from nets with 30 ps of slack
     - -101.1
     - twelve inputs made a deeper tree, and register QN nets took loads
   * - 5
     - tree joined by arrival, the NOR's inputs folded into it, an AOI21
       and a BUFx4f for each half
     - -5.8
     - a QN net with 35 ps of slack lost it to the new wire
   * - 6
     - cheapest cover, a QN net's load priced three times, inverters of QN
       nets joined in pairs by NOR2
     - -5.4
     - the threshold compare of the second count, through an inverter of
       bit 7's QN net
   * - 7
     - gates of the smallest drive priced as QN nets
     - -2.9
     - bit 7's QN net, 13.8 fF of which went 30 um west to the read-back
   * - 8
     - the read-back load of each second-count QN net with less than 60 ps
       of slack behind a spare BUFx2 beside its register (ten nets)
     - -0.2
     - the late inverse of the NOR term drove both halves' AOI21s over
       long wires
   * - 9
     - the AOI21s placed beside that inverse's driver
     - +0.9
     - met
   * - 10
     - an AND3 of the decode that joins two nets takes the earlier one on
       two inputs, not the group's high tie (below)
     - +1.2
     - met; the worst path is now the ``ID`` read, from an address register
       through the read decode and the change's OR3 to ``register_value[0]``

The final patch takes 30 spares from 12 groups and touches 76 nets. Hold is
6.2 ps at FF, router violations 0. The router routes an existing net whose
pins change again whole, on its own layers. ``make metal-layer-changes``
(``eco/metal/layer_changes.py``, which compares the wiring of each net of
the start and final DEFs layer by layer) counts 83 nets whose wiring
changed: the 30 new nets, 46 existing nets with a new or changed pin and 7
neighbours. By layer, 81 nets changed on M1, 83 on M2, 76 on M3, 53 on M4,
30 on M5 (29 of them nets with a changed pin), 21 on M6 and 11 on M7. M8,
M9, V7 and V8 did not change. Read against the start DEF, the patch's pin
moves (``metal_cells.tcl``) give 22 of the 46 existing nets new pins only,
13 lose pins only and 11 both. A router that kept a changed net's wires
would so also have to cut the branch to each pin that leaves one of 24
nets: the twelve groups' tie nets, the ten read-back nets, ``keep`` and
the ``ID`` read.

A partial sign-off of try 6 (frozen and slack) passed: frozen 10 of 10
items, the held layers included, and setup +7.3 ps, hold +4.2 ps, against
-5.4 ps in the flow.

Sign-off
--------

The recording sign-off of try 9 (``make signoff-metal
SIGNOFF_RECORD=--record`` in a clean clone of 1c69bb8, beside the
checkout) rebuilt the metal layout byte-identical to the checkout's (DEF
2ffa6749) and passed every own check of the build and 28 sign-off checks,
but failed its goals::

    FAIL  goals        10 of 11 items passed, 0 s
            fail cells_added: 1 (at most 0)
    SIGNOFF FAIL dfs_metal (not signed off): 28 passed; failed: goals

No instance was added: the instance lists of the start and final layouts,
with their masters and places, were the same. The one that counted was
``spare_g093_tie_high``. In the spare build every TIEHIx1 has no pin on any
net, and sign-off leaves such a cell out of its count, as it does fill
(this is why it counted 1,254 of the spare build's 1,368 cells). Try 9 used
that tie for the third input of an AND3 of the ``zero`` tree that joins only
two nets, which gave it its first pin. Such an AND3 now takes its earlier
net on two inputs. The spares taken and their places stay the same, the
router rewired that AND3's third pin and the nets around it, and the flow's
setup went from +0.9 to +1.2 ps. The
specification's spare plan now says that a fix should leave the TIEHIx1
open where one of its own nets can do.

The rebuilt layout (DEF aa4fddf6) passed all the build's own checks in the
checkout: the model's 82 self-checks, the four-state simulation,
``check-metal-routed``, ``metal-check-banned``, ``metal-check-frozen``,
``metal-check-targets`` (port-register skew 23.8 ps, clock-pin slew 53.8 ps
at SS), ``metal-scan-sim`` (16 chains), ``metal-equiv`` and ``metal-views``
(18 items). ``signoff run signoff/dfs_metal.toml -j 8 --record`` on it, in
the checkout at 857ad0c, took 2 h 32 min and passed::

    PASS  frozen       10 of 10 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        11 of 11 items passed
    SIGNOFF PASS dfs_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Try 9, clean clone of 1c69bb8
     - 857ad0c, checkout
   * - setup at SS, hold at FF
     - +17.0 ps, +4.3 ps
     - +17.2 ps, +4.3 ps
   * - cells added, removed, moved, resized
     - 1, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 86
     - 83
   * - IR drop VDD, VSS (estimate)
     - passed
     - 1.21%, 1.13%
   * - power at TT (estimate)
     - 275.2 mW
     - 275.2 mW
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - verdict
     - SIGNOFF FAIL (goals)
     - SIGNOFF PASS

The worst paths are in ``worst_paths``. The sign-off that an earlier
session started in a clean clone of 5ec5767 was stopped after its grid
check and counts for nothing.
