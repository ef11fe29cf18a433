Cells by unit
=============

This run counts the synthesized cells of each unit on the complete RTL, to
size the floorplan's bands and to set SLOTS. Synthesis is flat, so only the
registers, clock gates and macros keep their unit in their names. Every
other cell is given to a unit by connectivity (``assign_units`` in
``flow/common.tcl``). A gate belongs to the unit of the nearest register or
macro input that its output reaches, so the logic between two registers
goes with the one that captures it. Gates that reach none, such as those in
front of the output ports, take the unit of their driver.

Synthesis of commit a721e2b with the flow files on top gave 95,968 cells,
95,912 of them without buffers, and 31,658 registers. The report is
``build/synth/cells.rpt``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
     - Without buffers
     - Area without macros (um2)
   * - ``u_channelizer`` (input capture)
     - 320
     - 839
     - 838
     - 136
   * - ``u_channelizer/u_polyphase_filter``
     - 2,169
     - 7,217
     - 7,216
     - 1,162
   * - ``u_channelizer/u_fft``
     - 16,669
     - 39,744
     - 39,721
     - 7,408
   * - ``u_pulse_detector``
     - 2,674
     - 8,198
     - 8,195
     - 1,349
   * - ``u_burst_log``
     - 703
     - 2,213
     - 2,208
     - 359
   * - ``u_track_matcher``, outside the slots
     - 769
     - 5,181
     - 5,181
     - 719
   * - ``u_track_matcher``, 64 slots
     - 6,336
     - 25,824
     - 25,806
     - 4,096
   * - ``u_window_confirmer``
     - 869
     - 3,740
     - 3,737
     - 521
   * - register path (``u_register_port``, ``u_register_bridge``,
       ``u_control_registers``)
     - 605
     - 1,861
     - 1,859
     - 309
   * - ``u_output_pipeline``
     - 528
     - 1,121
     - 1,121
     - 182
   * - reset synchronizers (4)
     - 16
     - 30
     - 30
     - 6

A track slot holds 99 flops and 388 to 458 cells, 403.5 on average, about
64 um2. Each slot added or removed therefore moves about 400 cells and
64 um2 before the scan swap, and the 64 slots are 27% of the cells.

At SLOTS = 31 (commit 0afea67) synthesis gave 79,954 cells, 79,906 without
buffers, and 28,083 registers. The slots then hold 12,638 cells (391 to 458
each, 407.7 on average) and the rest of the matcher 2,699. The other units
are unchanged within 1%.

Check of the assignment
-----------------------

A second synthesis of the same RTL (the tree of 07:35, before the
channelizer commit) kept every module with ``set_keep_hierarchy -all
-across``, which optimizes across the borders and then groups the cells by
module. It gave the same 95,834 cells and 31,366 registers as the flat
synthesis of that tree, so the two can be compared cell for cell.

.. list-table::
   :header-rows: 1

   * - Unit
     - By connectivity
     - By hierarchy
   * - ``u_channelizer`` (all)
     - 47,276
     - 47,221
   * - ``u_pulse_detector``
     - 8,216
     - 8,213
   * - ``u_burst_log``
     - 2,220
     - 2,138
   * - ``u_track_matcher``
     - 31,392
     - 31,376
   * - one track slot (mean, range)
     - 410.2 (393 to 461)
     - 403.5 (392 to 416)
   * - ``u_window_confirmer``
     - 3,737
     - 3,734
   * - register path
     - 1,841
     - 1,709
   * - ``u_output_pipeline``
     - 1,122
     - 992
   * - top level
     - 0
     - 2,204

The units agree within 2%, apart from the register path and the output
pipeline, which take most of the 2,204 cells that the hierarchical run
leaves at the top level (port buffers and the inverters in front of the
output ports). Connectivity spreads the slots' shared compare logic a
little unevenly (up to 461 cells in one slot), but the matcher's total is
the same. The connectivity count is therefore used by the floorplan check
and the cell report, and no second synthesis is needed in the flow.
