Second channel: sign-off
========================

``make signoff-mlo SIGNOFF_RECORD=--record`` ran once in a clean clone of
commit 66b53eb, placed beside the checkout, with an empty home folder. It
built the frozen layout, the kit ECO and the second-channel ECO from the RTL,
ran the second channel's own checks (model, routed-layout check, banned
cells, frozen comparison, targets, scan shift, equivalence with the patched
RTL, views) and then the whole sign-off of ``signoff/dfs_mlo.toml``. The
second channel's final DEF was byte-identical to the one of the checkout's
build. The run took about two hours, of which the sign-off took 100 minutes
beside a CI run.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 54 changes
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        11 of 11 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfs_mlo: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS make signoff-mlo

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit ECO (release 1.0)
     - Second channel
   * - setup slack, SS func
     - +26.5 ps
     - +20.6 ps
   * - hold slack, FF
     - +8.0 ps
     - +4.4 ps
   * - synthesized cells (files.synth)
     - 80,139
     - 80,419
   * - placed cells, taps and fill aside
     - 94,234
     - 94,729
   * - cells added, removed, moved, resized
     - 0, 0, 1, 1
     - 495, 0, 0, 16
   * - nets rerouted
     - 7
     - 904
   * - power at the workload (estimate)
     - 275.1 mW
     - 275.2 mW
   * - static IR drop, worst rail (estimate)
     - 1.20%
     - 1.20%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The bench of this run was that of commit 66b53eb, in which the second
channel's checks were a run of their own and not yet in the twelve that the
design file lists. Commit 955c467 runs them inside the matcher run. Its
bench passed in a clean-clone CI run (``make mlo-bench``), and its mutants
in ``signoff run --only lock,design,bench,mutants`` in the checkout, with
the same figures. Coverage and gate-level runs on that bench came with the
release 1.1 run of the three builds (run record "Release 1.1"), where both
passed and the figures above came out the same.

The same notes as on the other builds stand: DRC ran on 130 of the 648
windows and does not judge 103,402 markers in rules that stock blocks break,
the kit has no antenna rules, and 3 of 87,084 compare points of the RTL
check rest on random cycles. The worst setup path at SS runs from the second
range into a bank's fall register (``channel_high_2[5]`` to
``count_decrement_2[0]``, +20.6 ps), and the worst hold path at FF is the
scan input of a new flop (``tolerance_amp[2]`` to ``channel_high_2[0]``,
+4.4 ps).
