Narrow core
===========

This run shows the floorplan check failing on a bad input. The outline was
given an aspect of 1.4 in place of 2.0 through a trial settings file, which
``flow/settings.tcl`` reads last when ``FLOW_SETTINGS`` names it:

.. code-block:: shell

   printf 'set aspect 1.4\n' > build/flow_trial/narrow.tcl
   FLOW_SETTINGS=build/flow_trial/narrow.tcl make check-floorplan FLOW_DIR=build/flow_trial

It was run twice, first on the netlist of :doc:`port_budgets` and again on
that of SLOTS = 31. The second run exited with 1:

.. code-block:: text

   core 293.760 x 210.330 um, cells 13765.9 um2, scan swap 2046.7 um2, macros 22491.7 um2
   FAIL south row spans 0.5 to 313.5 um of a core 293.8 um wide
   PASS north row spans 0.5 to 293.5 um of a core 293.8 um wide
   FAIL band east   x 230.0 to 314.0 lies outside a core 293.8 um wide
   FAIL band edge   x 314.0 to 293.8 lies outside a core 293.8 um wide
   FAIL floorplan plan: 3 item(s)

The south row, with its gap for the register port pins, needs 313.5 um,
and the core is 293.8 um wide. The north row just fits. In the first run
the check gave the edge band a negative width and a density of 194%
without saying why; it now names a band that lies outside the core and
leaves it out of the density figures.

The same check on the nominal settings passed on both netlists.
