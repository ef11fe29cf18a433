Capacitance of the updated kit
==============================

The kit update raises the wire capacitance per unit length of M1 to M7 by
12% and leaves resistance, vias, M8 and M9 as they were. ``eco/update_kit.py``
puts this into ``build/kit/rcx_patterns.rules`` by scaling the coupling and
fringe columns of every M1 to M7 table by 1.12. This run checks what the
extraction makes of the scaled rules, on the routed block and on plain test
wires. Every routed net came out at 1.12, and the test wires at 1.12 on M1
to M7 and 1.00 on M8 and M9.

How it was measured
-------------------

``eco/measure_capacitance.tcl`` loads one net set, runs ``extract_parasitics``
on the original rules (``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``) and
writes a SPEF, then does the same on the updated rules in the same session.
``eco/capacitance_ratio.py`` then takes each net's total capacitance from the
``*D_NET`` lines of both SPEFs (ground and coupling together) and divides
updated by original. A net is counted under a layer when that layer carries
at least 90% of its routed wire length, as read from the NETS section of the
DEF. Nets with no such layer are listed as mixed.

There are two net sets, chosen by ``CAPACITANCE_SET``:

* ``design`` is the frozen routed layout, ``build/layout/final.odb`` (sha256
  ``a993397c0133...``) with the slow Liberty. Wire lengths come from
  ``build/layout/final.def``, which was written with it. The database is only
  read.
* ``lines`` is a scratch block on the technology LEF, 100 um square, written
  as ``build/capacitance/lines.def`` and read back. Every layer from M1 to
  M9 has a 32 um square of its own, so that no layer sees another. In it
  are one lone wire and a pair at minimum pitch, 10 um away, all 20 um long
  at minimum width in the preferred direction. Each wire has a pin at one
  end, because the extraction skips a net without one.

The figures come from commit dd65d41 with the two scripts not yet committed
on top (``dd65d41+``), the original rules (sha256 ``32a117e5e866...``) and the
updated kit in ``build/kit`` (rules sha256 ``171c158b52e2...``).

Routed layout
-------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Median ratio
     - Range
   * - M1
     - 0
     - \-
     - \-
   * - M2
     - 7,941
     - 1.12000
     - 1.11999 to 1.12001
   * - M3
     - 11,418
     - 1.12000
     - 1.11999 to 1.12001
   * - M4
     - 916
     - 1.12000
     - 1.11999 to 1.12001
   * - M5
     - 503
     - 1.12000
     - 1.11999 to 1.12001
   * - M6
     - 125
     - 1.12000
     - 1.11999 to 1.12001
   * - M7
     - 38
     - 1.12000
     - 1.12000 to 1.12000
   * - M8
     - 0
     - \-
     - \-
   * - M9
     - 0
     - \-
     - \-
   * - mixed
     - 80,799
     - 1.12000
     - 1.11999 to 1.12001
   * - unrouted
     - 4
     - 1.12000
     - 1.12000 to 1.12000

Signal routing is on M2 to M7, so M1, M8 and M9 carry no net of their own.
Most nets change layer on the way, which is why four in five are mixed. The
four unrouted nets are unused input ports (``s_axis_tdata[12]`` to
``[15]``), extracted from their pin shapes alone. A further 301 nets of the
DEF have no wiring at all (unused macro outputs) and are in neither SPEF.
The report ends::

    all nets: 101744, total 117150.5 fF original, 131208.6 fF updated, ratio 1.12000
    DEF nets without wiring and not extracted: 301
    PASS capacitance ratio: 101744 nets in both extractions, measured on M2, M3, M4, M5, M6, M7

The spread of 0.00001 is the rounding of the six digits in the rules and in
the SPEF. The M8 and M9 straps of the power grid do not dilute the factor.
That is as expected, because a wire's coupling to the layers above it is
priced from its own layer's UNDER tables, which are scaled, and the supply
nets are not extracted. The extraction kept 548,471 couplings on the updated
rules against 506,955 on the original ones, since more of them now pass the
coupling threshold. Couplings under the threshold are added to ground, so
the totals are not affected.

Test wires
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Median ratio
     - Range
   * - M1
     - 3
     - 1.12000
     - 1.12000 to 1.12000
   * - M2
     - 3
     - 1.12000
     - 1.11999 to 1.12000
   * - M3
     - 3
     - 1.12000
     - 1.12000 to 1.12000
   * - M4
     - 3
     - 1.12000
     - 1.12000 to 1.12000
   * - M5
     - 3
     - 1.12000
     - 1.12000 to 1.12000
   * - M6
     - 3
     - 1.12000
     - 1.12000 to 1.12000
   * - M7
     - 3
     - 1.12000
     - 1.12000 to 1.12000
   * - M8
     - 3
     - 1.00000
     - 1.00000 to 1.00000
   * - M9
     - 3
     - 1.00000
     - 1.00000 to 1.00000

As an example, the lone M2 wire went from 1.25474 fF to 1.40530 fF and each
wire of the M2 pair from 2.73065 fF to 3.05832 fF. All the per-net figures
are in ``build/capacitance/lines_nets.tsv`` and ``design_nets.tsv``.

Extracting twice in one session
-------------------------------

Each SPEF of the one-session run is byte for byte the same as a SPEF written
by a session of its own that reads the database, the slow Liberty and one
rules file. Without the Liberty the extraction cuts the metal into other
pieces (1,116,194 against 1,116,328), so the script reads it first. We also
summed each net's resistors in both design SPEFs once by hand. They agree to
within 0.01% on every net, and 123 nets were split into different nodes.

Checks on bad inputs
--------------------

Both scripts stop with a non-zero exit and a line starting ``FAIL``. Each
case below was run once on inputs in ``build/capacitance/bad``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - one net left out of the updated SPEF
     - ``FAIL capacitance ratio: 1 nets only in the original extraction, such as M1_pair_b``
   * - no updated SPEF
     - ``FAIL capacitance ratio: SPEF absent.spef is missing or empty: the extraction wrote none``
   * - the M9 wires left out of the test block
     - ``FAIL capacitance ratio: no net on M9, so its ratio cannot be computed``
   * - a net of zero capacitance in the original SPEF
     - ``FAIL capacitance ratio: net M1_single has no capacitance in the original extraction``
   * - a DEF point with four numbers
     - ``FAIL capacitance ratio: DEF point.def: point not understood in ...``
   * - the original rules given as the updated ones
     - ``FAIL capacitance: ... are the same rules``
   * - no updated rules file
     - ``FAIL capacitance: no rules file build/capacitance/bad/absent.rules``
   * - rules file cut off after 3,000 bytes
     - ``FAIL capacitance: extraction on build/capacitance/bad/cut.rules: RCX-0575``
   * - an unknown net set
     - ``FAIL capacitance: CAPACITANCE_SET is design or lines, not shapes``

Commands
--------

``LAYOUT_RUN`` is the layout command of ``tools/tools.mk``, here with
``THREADS`` at 4. The updated kit must be built first (``make kit``). The
design run takes about 20 seconds and the test wires under one::

    CAPACITANCE_SET=lines $LAYOUT_RUN -log build/capacitance/lines.log eco/measure_capacitance.tcl
    CAPACITANCE_SET=design $LAYOUT_RUN -log build/capacitance/design.log eco/measure_capacitance.tcl

Each run writes ``<set>_original.spef``, ``<set>_updated.spef``, the table
``<set>.rpt`` and ``<set>_nets.tsv`` under ``build/capacitance``.
``OLD_RULES``, ``NEW_RULES`` and ``CAPACITANCE_DIR`` can point elsewhere.
``make measure-capacitance`` runs both sets and prints both tables.

What was not measured
---------------------

* Timing, slew and power on the updated kit. The ECO flow reads those from
  the same rules.
* The layer values of ``build/kit/setRC.tcl`` that placement and global
  routing estimate with. This run does not load them.
* Ground and coupling capacitance apart. Only each net's total was compared.
* Wires wider than minimum on the test block. The clock trunk's 0.16 um
  wires on M6 and M7 are counted only among the routed nets.
* M8 and M9 in the routed layout, which hold only the power grid. The supply
  nets are not extracted, so those two layers were measured on the test
  wires alone.
* Any process model but the first. The rules file has one.
