Second channel: first netlist ECO runs
=======================================

These runs took the second operating channel (release 1.1) onto the kit
ECO's routed database, as the specification's *Netlist ECO* describes. They
were made in the checkout's build folder, each from the kit-ECO layout of
release 1.0. The first four are of commit 0fd3beb and the last of commit
f36c259, which is the layout that ``make mlo`` builds: it meets setup by
11.0 ps at SS and hold by 6.0 ps at FF in the flow. Its whole sign-off is
recorded separately.

What the patch is
-----------------

``eco/mlo/patch_netlist.py`` copies the fan-in cones of the confirmer's 28
new registers from their twins (291 gates and one clock gate), copies
``STATUS.confirmed``'s cone for ``STATUS.confirmed_2`` (5 gates), and joins
the register block's glue (111 cells, synthesized alone) to the database's
nets. The routed netlist of every run below was proved equal to the patched
RTL by ``make mlo-equiv`` in about 20 s, and the chains shift. For the last:

.. code-block:: text

   address bits 15 to 4 at 0: net _083791_ of _135984_
   cells added: 3 clock buffer, 2 clock gate, 296 copy, 105 glue, 36 input buffer, 49 register, 491 in all
   scan: 49 flops into 2 chains, clk chains 1869 to 1915 flops, at most 2.2% from the mean
   PASS equivalence mlo: build/mlo/layout/final.v equals the RTL (20 s)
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
   * - own repair, start cells kept
     - -100.2 ps
     - -66.1 ps
     - +6.3 ps
     - 518
   * - the register block's own address decode (last)
     - -196.5 ps
     - +11.0 ps
     - +6.0 ps
     - 495

The third row is 7.6 ps better than the fourth, but its repair sized and
moved cells of the start, which the frozen placement does not allow. The
last two rows keep every cell of the start in its place and size, apart from
three address flops sized up in place and threshold-voltage swaps.

The address decode
------------------

After the fourth row the worst paths were the register block's own, from
the bridge's address flops (SDFHx1) to ``u_hold_gate``, ``access_done`` and
``snapshot_valid``, at -66.1 ps where the kit ECO had +47 to +55 ps. The
glue tapped all sixteen address nets for the ``CHANNEL_2`` decode. Four of
its input buffers, on bits 11 to 14, were moved about 40 um by
legalization, because the routed rows near the bridge have no free site
clear of wires, and those nets went from 0.8 to 7.4 fF on the kit ECO to
10 to 16 fF.

The register block already decodes ``access_address[15:4] == 0``. The patch
script now finds that net by evaluating every net within eight cells of the
address flops whose cone reads the address alone, over all 65,536
addresses, and the glue takes it in place of bits 15 to 5. That leaves five
address taps instead of sixteen, and none on the bits near the full rows.
Repair then closed setup at +16.2 ps on the old wires and the last routing
left +11.0 ps.

Two faults found by sign-off
----------------------------

A first whole sign-off of ``signoff/dfs_mlo.toml`` from a clean clone
(commit efdbba9) stopped on two faults of the build, not of the design.

Its ``size`` check found a banned cell (AOI221x1) in the synthesized
netlist of the patched RTL. ``make mlo-equiv`` gave the check the patched
sources as target variables, and make passed them on to the prerequisites,
so in a clean build the layout's rules ran a second synthesis into
``build/mlo/synth`` on the original kit. The check now runs in a make of
its own (commit f29369b).

Its ``parasitics`` check found 143 loaded nets without parasitics, and
``slack`` a hold miss of 5.0 ps at FF on a new flop's scan output. The
database holds the netlist's register names with escaped brackets
(``count\[10\]``), and the patch had created its registers without, so
that DEF wrote ``count_2[5]`` and sign-off read the name back as a bus bit
of another. The patch now escapes them (commit 66b53eb). On the same layout
``signoff run --only parasitics,slack`` then passed, with setup +20.6 ps
and hold +4.4 ps.

Where it stands
---------------

.. code-block:: text

   routed, extracted
     setup WNS 11.0 ps, TNS 0.0 ps (slow)
     hold WNS 6.0 ps, TNS 0.0 ps (fast)
   cells 94729 (taps and fill aside), macros 29
   router violations 0
   PASS clk port-register skew at SS func: 16.4 ps over 140 registers (limit 30 ps)
   PASS clk clock-pin slew at SS func: 53.8 ps ... 0 of 28327 pins over (limit 60 ps)
   PASS SLVT share 7.9%: 7,456 SLVT, 11,792 LVT, 75,481 RVT of 94,729 cells (limit 35%)

The sign-off's frozen check holds ports, pins, pin order, outline,
placement and clock tree to the kit-ECO layout, with the 54 new clocked and
tree cells as exceptions, and measures 495 cells added, 0 removed or moved,
16 resized and 904 nets rerouted, all inside the configuration's goals.
``make mlo-check-targets`` passes, with tree-buffer input slew up to 76.9 ps
at SS (reported only, as on the frozen build), and ``make mlo-views`` writes
and checks the 18 hand-off views.
