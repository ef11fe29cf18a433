Setup repair at placement
=========================

Run ``placement_repair`` (commit 4fe9e73, ``make place`` into a build
folder of its own). Until this run the placement stage ended with
``repair_design`` and detailed placement, so every cell kept the size and
threshold flavour that synthesis gave it, and placed WNS stood at -209 to
-244 ps. The worst paths were single-stage adds and squares in the pulse
detector, the FFT butterflies of stages 5, 7 and 9, the confirmer's count and
the slots' time differences.

A first try of ``repair_timing -setup`` stopped almost at once. It took the
worst end to be ``reg_rdata[29]`` at -1,579 ps, reached from ``test_mode``
through the gating that holds the register outputs low in test mode, judged
the target out of reach and gave up. The flow's SDC left ``test_mode`` free
together with ``scan_en``. ``test_mode`` never changes during a test, so the
flow now holds it at 0 by case analysis and leaves only ``scan_en`` free for
the shift paths' hold repair.

With that, the repair resized about 10,000 cells (mostly to faster
threshold flavours), added about 2,900 buffers and took the placed design
within the target of -35 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS (ps)
     - -244.1
     - -22.0
   * - setup TNS at SS (ps)
     - -26,215
     - -24.4
   * - failing endpoints
     - 1,286
     - 2
   * - placement stage wall time (s)
     - 25
     - 32

The two ends left are in the pulse detector (``power_6`` at -22.0 ps and
``pulse_7`` at -2.4 ps). Hold, before the tree, is -1.5 ps and is left to
the tree's repair.
