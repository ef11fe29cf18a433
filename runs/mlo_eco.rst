Second channel: first netlist ECO runs
=======================================

These runs took the second operating channel (release 1.1) onto the kit
ECO's routed database, as the specification's *Netlist ECO* describes. They
were made in the checkout's build folder on the commit that adds the ECO
stages, each from the kit-ECO layout of release 1.0. The last one is the
layout that ``make mlo`` builds. It is not signed off: setup misses by
66.1 ps at SS.

What the patch is
-----------------

``eco/mlo/patch_netlist.py`` copies the fan-in cones of the confirmer's 28
new registers from their twins (291 gates and one clock gate), copies
``STATUS.confirmed``'s cone for ``STATUS.confirmed_2`` (5 gates), and joins
the register block's glue (111 cells, synthesized alone) to the database's
nets. The routed netlist of every run below was proved equal to the patched
RTL by ``make mlo-equiv`` in about 20 s, and the chains shift.

.. code-block:: text

   cells added: 3 clock buffer, 2 clock gate, 296 copy, 111 glue, 46 input buffer, 49 register, 507 in all
   nets added: 514, existing pins moved to new nets: 67
   scan: 49 flops into 2 chains, clk chains 1869 to 1915 flops, at most 2.2% from the mean
   PASS equivalence mlo: build/mlo/layout/final.v equals the RTL (24 s)
   SCAN SHIFT PASS: 16 of 16 chains, 28186 of 28186 scan flops on traced chains

Faults found and fixed
----------------------

The first patch took the core reset from the synchronizer's functional arm
alone. The equivalence check found a difference at ``radar_confirmed`` in
test mode, where the reset comes from the pin. The glue now reads the
netlist's NOR of both arms.

The two new clock gates drove their 17 and 20 flops straight, which gave
210 ps of clock-pin slew at SS. Each gate now drives its flops through tree
buffers, two levels for the second count as the first count has, and the
worst clock-pin slew is 53.8 ps again.

Repair before routing saw the new nets without wires. Its hold repair, set
off by one endpoint 0.5 ps under the 2 ps margin, padded 283 paths across
the block. The patch is now routed first, and repair runs on the routed and
extracted layout.

The kit ECO's repair stage sizes cells of the start, and a larger cell moves
where the rows are full. On the first routed patch it moved twelve register
block gates, whose nets then grew, and setup went from -197.5 ps before
repair to -146.3 ps after the second routing instead of closing. The second
channel's own repair stage leaves the kit ECO's cells as they are and lets
them change only their threshold voltage, which keeps their footprint.

The glue first stood at the middle of all its pins, halfway to the
confirmer, and loaded the bridge's address nets with long wires, whose slew
reached 250 ps. It now stands beside its drivers, reads every existing net
through a buffer of its own, and its last gate before an existing flop stands
beside that flop. Its constraints make the old data inputs late, so the new
terms join them in the last gate. ``CHANNEL_2``'s clock gate stands beside
``CHANNEL``'s, so that the write decode stays in the register block. New
cells take the free sites nearest to their places before legalization.

.. list-table::
   :header-rows: 1

   * - Patch
     - Setup at SS, routed once
     - Setup at SS, after repair and routing again
     - Hold at FF
     - Cells added
   * - first, with repair before routing
     - -196.1 ps
     - \-
     - -0.5 ps
     - 451
   * - kit ECO's repair on the routed patch
     - -197.5 ps
     - -146.3 ps
     - +12.5 ps
     - 746
   * - glue beside its drivers, gate beside ``CHANNEL``'s
     - -90.1 ps
     - -58.5 ps
     - +8.2 ps
     - 520
   * - own repair, start cells kept (last)
     - -100.2 ps
     - -66.1 ps
     - +6.3 ps
     - 518

The third row is 7.6 ps better than the last, but its repair sized and moved
cells of the start, which the frozen placement does not allow. The last row
keeps every cell of the start in its place and size, apart from three
address flops sized up in place and threshold-voltage swaps.

Where it stands
---------------

The last layout has no router violation, hold of +6.3 ps at FF, 53.8 ps of
clock-pin slew and the frozen outline, macros, pins and grid. Its worst
setup paths are of two kinds:

.. code-block:: text

   u_register_bridge.access_address[12] -> u_control_registers.u_hold_gate.u_icg   -66.1
   u_window_confirmer.count_2[6]        -> u_window_confirmer.count_2[15]          -62.3
   u_control_registers.channel_high_2[3] -> u_window_confirmer.count_decrement_2[2] -59.0

The register block's own paths start at the bridge's address flops
(SDFHx1), whose nets had 0.8 to 7.4 fF on the kit ECO. Four of the input
buffers that tap them were moved about 40 um by legalization, because the
routed rows near the bridge have no free site clear of wires, and those nets
now carry 10 to 16 fF. Only three of the sixteen flops have a free site
beside them to be sized up in place. The copied second count is structurally
its twin's, but its cells stand on the free sites nearest to their twins
rather than beside them, and its flops spread over the confirmer, so the
same 15 gates run about 110 ps slower.

Not run yet: the whole sign-off of ``signoff/dfs_mlo.toml``, the target
checks and the hand-off views of this build, and the mutants of the patched
RTL beside the second-channel bench run.
