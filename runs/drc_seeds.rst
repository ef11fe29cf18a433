DRC on a second draw of windows
===============================

The sign-off's DRC check runs the flow's KLayout deck on a sample of the
die's 10 um windows: 130 of 648 on this block. Each whole sign-off drew the
same sample. To see more of each layout we ran the check once more with
``--seed 2``, in a folder of its own, on both final layouts:

::

    signoff run signoff/dfs.toml --only drc --seed 2 -j 3 --out build/signoff/frozen_drc_seed2
    signoff run signoff/dfs_eco.toml --only drc --seed 2 -j 3 --out build/signoff/eco_drc_seed2

The frozen layout is the routed layout of commit 7d0461f (its ``final.def``
SHA-256 starts c86a1f57, rebuilt unchanged at 1f7c08a), and the ECO layout
that of 50346d1 (b0f15e82). Both runs passed: no marker lies outside the
rules that stock blocks break.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draw
     - Windows
     - Judged markers
     - Markers in stock-broken rules
     - Rules with markers
   * - frozen
     - whole sign-off (7d0461f)
     - 130 of 648
     - 0
     - 102,644
     - 15
   * - frozen
     - ``--seed 2``
     - 130 of 648
     - 0
     - 103,053
     - 17
   * - ECO
     - whole sign-off (50346d1)
     - 130 of 648
     - 0
     - 102,656
     - 15
   * - ECO
     - ``--seed 2``
     - 130 of 648
     - 0
     - 103,050
     - 17

The second draw found two rules that the first did not, V1.S.4 (4 markers)
and LIG.SDT.S.8 (2 markers), in both layouts. Both are on the command's list
of rules that stock blocks break, so they are counted and not judged. The
largest counts are the via enclosure rules V7.M8.AUX.2 (33,006 in the ECO's
second draw), V4.M5.AUX.2 and V6.M7.AUX.2, then M1.S.2 and LIG.S.4-5 in the
cells.

The command does not list which windows a seed draws, so the overlap of the
two samples is not known. Together they cover at most 260 of the 648
windows. The other windows were not checked.
