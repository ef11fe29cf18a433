North macros
============

The first placed check of the complete RTL failed on the macros. All 14 of
the north row stood 0.018 um above the core:

.. code-block:: text

   FAIL placed_macros: illegal macros: 14 (u_channelizer.u_polyphase_filter.u_history_0.u_macro leaves the core; ...)

   [INFO MPL-0035] Macro u_channelizer.u_polyphase_filter.u_history_0.u_macro placed.
       Bounding box (1.620um, 140.808um), (18.340um, 182.808um). Orientation R180

Cause
-----

``place_macro`` moves a macro by a fraction of the M4 pitch so that its pins
land on the tracks. It moved every macro up: the south row from y 1.080 to
1.104, which is harmless, and the north row from its planned y (the core's
top edge less the macro height) by 0.018 um, out of the core.

Fix
---

``flow/floorplan.tcl`` now checks each macro after placing it. A macro
that leaves the core is placed again one M4 pitch (0.048 um) lower, where
the snap keeps it inside. The placed check allows a site width (0.054 um)
between the plan and the macro's place for this snap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - illegal macros
     - 14
     - 0
   * - top of the north row (um)
     - 182.808
     - 182.760
   * - top of the core (um)
     - 182.790
     - 182.790
   * - placed WNS (ps)
     - -270.0
     - -302.7

The WNS moved because the placement started from slightly different macro
places. Nothing else changed between the two runs.
