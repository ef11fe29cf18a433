Runs
====

Each run of the layout flow that decided something is listed here, with a
short record of its own. Timing is at SS in func mode, with ideal clocks and
wires estimated from the placement (``flow/timing.tcl``). Overflow is global
placement's final overflow. Area is the placed design area, and cells are
the synthesized cells. A commit with a ``+`` is that commit with the flow
files of the run not yet committed on top. A dash marks a figure that the
run did not reach or did not keep. Routed runs give setup at SS and hold at
FF on extracted parasitics in the flow constraints, global routing's
overflow in gcell edges, the router's violations, the routed design area
and the cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - standin
     - 49ee0c1+
     - placement
     - -397.6
     - -196,153
     - -5.8
     - 0.0995
     - \-
     - 41,819
     - 103,086
   * - :doc:`cells_by_unit`
     - a721e2b+
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 95,968
   * - :doc:`band_plan`
     - 9c05f5e+, 0afea67+
     - floorplan plan
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 103,086; 79,954
   * - :doc:`north_macros`
     - 9c05f5e+
     - placement
     - -302.7
     - -154,668
     - -5.0
     - \-
     - \-
     - 41,766
     - 105,209
   * - :doc:`port_budgets`
     - 5806908+
     - placement
     - -275.3
     - -168,429
     - -5.1
     - \-
     - \-
     - 41,798
     - 105,209
   * - :doc:`narrow_core`
     - 5806908+
     - floorplan plan (fails)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`spoiled_placement`
     - 5806908+
     - placed check (fails)
     - -275.3
     - -168,429
     - \-
     - \-
     - \-
     - \-
     - 105,209
   * - :doc:`placed_timing`
     - a721e2b+
     - placement
     - -190.8
     - -45,918
     - 0.3
     - 0.0988
     - \-
     - 41,927
     - 95,968
   * - :doc:`placed_timing` at SLOTS = 31
     - 0afea67+
     - placement
     - -209.1
     - -29,813
     - -2.1
     - 0.0984
     - \-
     - 39,018
     - 79,954
   * - :doc:`placement_repair`
     - 4fe9e73
     - placement
     - -22.0
     - -24
     - -1.5
     - 0.1000
     - \-
     - 39,008
     - 79,954
   * - :doc:`first_route`
     - 92d3d06+
     - routed, GDS
     - 9.5
     - 0
     - 9.7
     - 0
     - 0
     - 39,692
     - 94,508
   * - :doc:`power_grid`
     - 1e898cd
     - routed, GDS
     - 22.0
     - 0
     - 9.7
     - 0
     - 0
     - 39,895
     - 95,934
   * - :doc:`reset_bypass`
     - d78381c
     - routed
     - 26.1
     - 0
     - 7.3
     - 0
     - 0
     - 39,728
     - 94,234
   * - :doc:`signoff`
     - 7d0461f
     - sign-off, SIGNOFF PASS
     - 32.1
     - 0
     - 6.7
     - 0
     - 0
     - 39,728
     - 94,234
   * - :doc:`capacitance_update`
     - dd65d41+
     - extraction, original and updated rules
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`eco_kit_update`
     - 50346d1
     - ECO on the updated kit, routed, GDS
     - 20.5
     - 0
     - 7.7
     - \-
     - 0
     - 39,728
     - 94,234
   * - :doc:`eco_kit_update` (sign-off)
     - 50346d1
     - ECO sign-off, SIGNOFF PASS
     - 26.5
     - 0
     - 8.0
     - \-
     - 0
     - 39,728
     - 94,234
   * - :doc:`signoff` (both builds)
     - 1f7c08a
     - clean clone, both sign-offs, SIGNOFF PASS
     - 32.1; 26.5
     - 0; 0
     - 6.7; 8.0
     - 0; \-
     - 0; 0
     - 39,728; 39,728
     - 94,234; 94,234
   * - :doc:`release`
     - fd3e2a4
     - release 1.0, clean clone, both sign-offs with the release bars,
       SIGNOFF PASS
     - 32.1; 26.5
     - 0; 0
     - 6.7; 8.0
     - 0; \-
     - 0; 0
     - 39,728; 39,728
     - 94,234; 94,234

   * - :doc:`mlo_eco`
     - f36c259
     - second-channel ECO on the kit-ECO layout, routed
     - 11.0
     - 0
     - 6.0
     - \-
     - 0
     - 39,790
     - 94,729

   * - :doc:`mlo_signoff`
     - 66b53eb
     - second channel, clean clone, sign-off, SIGNOFF PASS
     - 20.6
     - 0
     - 4.4
     - \-
     - 0
     - 39,790
     - 94,729

   * - :doc:`release_1_1`
     - bcbcb14
     - release 1.1, clean clone, the three sign-offs with the release bars,
       SIGNOFF PASS
     - 32.1; 26.5; 20.6
     - 0; 0; 0
     - 6.7; 8.0; 4.4
     - 0; \-; \-
     - 0; 0; 0
     - 39,728; 39,728; 39,790
     - 94,234; 94,234; 94,729

   * - :doc:`spare_build`
     - 1e4f732
     - spare groups on the second channel's layout, routed
     - 11.0
     - 0
     - 6.0
     - \-
     - 0
     - 39,908
     - 96,097

   * - :doc:`spare_build` (sign-off)
     - 1e4f732
     - spare build, clean clone, sign-off, SIGNOFF PASS
     - 20.6
     - 0
     - 4.4
     - \-
     - 0
     - 39,908
     - 96,097

   * - :doc:`metal_eco`
     - 3dad71e
     - metal-only change on the spare layout, routed
     - 0.9
     - 0
     - 6.4
     - \-
     - 0
     - 39,908
     - 96,097

   * - :doc:`metal_eco` (sign-off)
     - 1c69bb8
     - metal build, clean clone, sign-off, SIGNOFF FAIL (goals: one tie
       cell counted as added)
     - 17.0
     - 0
     - 4.3
     - \-
     - 0
     - 39,908
     - 96,097

   * - :doc:`metal_eco`
     - 857ad0c
     - metal change with every high tie open, routed
     - 1.2
     - 0
     - 6.2
     - \-
     - 0
     - 39,908
     - 96,097

   * - :doc:`metal_eco` (sign-off)
     - 857ad0c
     - metal build, checkout, sign-off, SIGNOFF PASS
     - 17.2
     - 0
     - 4.3
     - \-
     - 0
     - 39,908
     - 96,097

   * - :doc:`release_1_2`
     - b023b74
     - release 1.2, clean clone, five builds rebuilt, spare and metal
       sign-offs with the release bars, SIGNOFF PASS
     - 20.6; 17.2
     - 0; 0
     - 4.4; 4.3
     - \-; \-
     - 0; 0
     - 39,908; 39,908
     - 96,097; 96,097
   * - :doc:`new_layout`
     - f224255
     - one RTL with both mends, frozen outline and pins, routed and
       repaired, GDS
     - 9.5
     - 0
     - 11.4
     - 0
     - 0
     - 40,043
     - 96,886
   * - :doc:`new_layout` (ECO)
     - f224255
     - ECO on the updated kit, routed, GDS
     - 6.8
     - 0
     - 11.5
     - \-
     - 0
     - 40,043
     - 96,890
   * - :doc:`new_layout` (sign-off)
     - f224255, 41f9841
     - sign-offs of both builds in the checkout, SIGNOFF PASS
     - 24.6; 15.0
     - 0; 0
     - 7.4; 7.2
     - \-; \-
     - 0; 0
     - 40,043; 40,043
     - 96,886; 96,890
   * - :doc:`chain_end_balance`
     - 9ae83e8
     - run 13 with the scan chain ends' clock balanced in the routed repair,
       GDS
     - 8.8
     - 0
     - 10.8
     - 0
     - 0
     - 40,041
     - 96,870
   * - :doc:`chain_end_balance` (ECO)
     - 9ae83e8
     - ECO on the updated kit, routed, GDS
     - 7.4
     - 0
     - 11.6
     - \-
     - 0
     - 40,041
     - 96,874
   * - :doc:`chain_end_balance` (sign-off)
     - a09d2d4
     - sign-offs of both builds in the checkout, SIGNOFF PASS
     - 20.9; 16.2
     - 0; 0
     - 7.4; 7.2
     - \-; \-
     - 0; 0
     - 40,041; 40,041
     - 96,870; 96,874

The record :doc:`drc_seeds` gives the DRC check on a second draw of
windows for both final layouts, and :doc:`worst_paths` the worst setup and
hold paths of each build at sign-off.

The ECO's overflow is not given because incremental global routing prints
no congestion table.

The run ``standin`` was made before the window confirmer was written, with
a stand-in module in its place, and is kept only as the starting point.
The picture ``placed.png`` is written by ``flow/picture.tcl`` (``make
picture``) from the placed DEF of the last run. It shows the macros, their keep-outs and the
placement density. ``routed.png`` (``make picture-routed``) shows the
signal wiring of the routed layout on M2 to M7.

.. toctree::
   :hidden:

   cells_by_unit
   band_plan
   north_macros
   port_budgets
   narrow_core
   spoiled_placement
   placed_timing
   placement_repair
   first_route
   power_grid
   targets
   reset_bypass
   signoff
   capacitance_update
   eco_kit_update
   drc_seeds
   release
   worst_paths
   mlo_eco
   mlo_signoff
   release_1_1
   spare_build
   metal_eco
   release_1_2
   new_layout
   chain_end_balance
