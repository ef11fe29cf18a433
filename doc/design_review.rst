Design review
=============

The plan was reviewed before design work by readers who had no part in it,
each hunting one kind of fault: ordinary operation (O), limits, errors and
mode changes (L), and budgets (B). A second reading of the plan added the
cases R1 to R6, the project's own runs found P1 and P2, and the ECO onto the
updated kit found K1 to K4. The plan of the second operating channel
(release 1.1) was reviewed the same way, from the requirements and the plan
alone, before its RTL was written, and gave M1 to M11. The plan of the
metal-only change on the spare build (release 1.2) was read the same way,
from the requirements of the change and the plan alone, before its patch was
written, and gave S1 to S6. Both changes were made by ECO in the builds of
commit b023b74 and are now part of the RTL, so the findings on those ECOs
were covered at that commit. Every finding below has a failing case that was
worked through by hand, the change made, and the test or run that shows it
covered.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - O1
     - The FFT's stage-1 delay also holds the differences x[n] - x[n+1024].
       With 16-bit filter output a full-scale tone at bin 1 gives
       32767 - (-32767) = 65534, which wraps and corrupts the odd bins.
     - serious
     - The filter output is rounded and clipped to 15 bits, so every stage
       grows one bit and stage 1 fits 16 bits. The FFT output is 26 bits.
     - bench run ``tones`` (full-scale tones at bins 1 and 1,023, every
       bin's power checked against the model)
   * - O2
     - The FFT's flip-flop stages (about 11,000 flops) did not fit the
       narrow band between the state macros.
     - serious
     - The floorplan places the FFT's flop stages in the wide western bands.
     - ``make check-floorplan`` in CI: every band at most 60% from the
       synthesized area (west band 57.4%, commit 1e898cd)
   * - O3
     - Clearing an epoch's bit is a read-modify-write of all 1,024 words. At
       one hop per 5 cycles about 100 hops arrive during a 512-cycle clear.
     - moderate
     - The next epoch's bit is cleared ahead, during the current epoch, in
       free cycles, so hops never wait.
     - bench run ``confirmer`` (hops every 5 cycles across epoch
       boundaries, count checked)
   * - O4
     - In the quarters whose exponent steps by 2 or 3 a twiddle multiplier
       needs a new word every cycle, not every 2 cycles.
     - moderate
     - Each twiddle memory is read up to once per cycle. The W_2048 memory
       holds a quarter wave and the W_512 memory the whole circle.
     - bench run ``tones`` (single tones at several bins)
   * - O5
     - With log writes first, about 19% of matcher reads meet a write in the
       same bank, giving 5.19 cycles per burst against 5.0.
     - moderate
     - The matcher prefetches the next entry into a holding register.
     - bench run ``workload`` (``FIGURE burst_interval_cycles``)
   * - L1
     - With each bridge half reset only by its own pin, ``rst_n`` alone after
       an odd number of accesses leaves the request toggle at 1 and the
       acknowledge toggle at 0, so the next access repeats or is lost.
     - serious
     - Both halves are reset while either pin is low, each released through
       its own domain's synchronizer.
     - bench runs ``reset_core``, ``reset_port``, ``reset_both``
   * - L2
     - Gated registers get no clock edge during reset, so a confirmer count
       of 7 survives it and one hop fires ``radar_confirmed``.
     - serious
     - The ``clock_gate`` wrapper ORs the domain's reset into the enable.
     - four-state simulation after reset; bench run ``reset_both`` from a
       random start
   * - L3
     - Moving the channel's bin range leaves the count of the old range's
       bits, which are later cleared outside the new range and never
       subtracted, so the count is wrong.
     - serious
     - Settings are written only while ``run`` is 0, and setting ``run``
       clears the history and the count.
     - bench runs ``confirmer`` (restart) and ``registers`` (refused write)
   * - L4
     - Detection started by itself after reset, before software could load
       3,072 coefficient and twiddle words, and seeded floors from garbage.
     - serious
     - A ``run`` bit that resets to 0; tables are written only while it is 0.
     - bench run ``startup``
   * - L5
     - The draft limits named a throughput figure that no bench run prints,
       and bound ``test_mode`` only by the catch-all.
     - moderate
     - The figure was dropped and ``test_mode`` joined the scan entry. The
       cell ceiling stays at twice the plan, since synthesis settings alone
       move the count by half.
     - ``signoff validate`` on the limits (passed); the goals check once the
       workload prints its figures
   * - B1
     - The band between x 175 and 255 offered 2,640 um2 for 3,700 um2 of FFT
       flops plus the detector and correlator.
     - serious
     - Same as O2.
     - same as O2
   * - B2
     - The south macro row needed 345 to 372 um in a 334 um core.
     - serious
     - Macros in mirrored pairs with 7 to 8 um channels; the floorplan script
       checks both row lengths from the LEFs.
     - floorplan row-length check in CI (north row 0.5 to 293.5 um of a
       351.3 um core), seen to fail on a core that is too narrow (run
       ``narrow_core``)
   * - B3
     - A goal on a figure that no run prints.
     - serious
     - Same as L5.
     - same as L5
   * - B4
     - Hold into a fakeram needs 58 ps with uncertainty, and a scan flop at
       the band's edge gives 38 to 55 ps at FF. North-row clock pins were up
       to 86 um from the band.
     - moderate
     - North-row macros are MX or R180, so clock and control pins face the
       band, and one hold cell per macro input is budgeted.
     - sign-off slack check, hold at FF on the routed layout (+6.4 ps in
       the whole run on commit 1e898cd)
   * - B5
     - 80,000 cells plus hold cells, trees and repair come to 91,000 to
       110,000, against about 110,000 that one level fits.
     - moderate
     - If the first routed database holds more than 105,000 cells, SLOTS
       comes down.
     - routed runs ``first_route`` (94,508 cells) and ``power_grid``
       (95,934), taps and fill aside; SLOTS stays at 31
   * - R1
     - After a 12 dB gain step every bin's noise rises 16 times over a frozen
       floor, so nearly every bin declares a pulse, the floors stay frozen
       and the detector is blind until ``run`` is cycled.
     - serious
     - Every blanked stretch is followed by a new seed and new training of
       the floors, and a pulse as long as ``max_pulse_width`` lets the
       floor move again.
     - bench run ``blanking`` (gain step with the noise raised 16 times)
   * - R2
     - A hop and the clear read-modify-write one visit word a cycle apart;
       the later write restores the older copy, so a bit is lost or
       restored and the count drifts.
     - serious
     - A word is never under two read-modify-writes: a clear in flight is
       abandoned if a hop reads its word, and the count changes only at a
       write.
     - bench run ``confirmer``; the confirmer's unit test of the overlap
   * - R3
     - An asynchronously cleared synchronizer output falls inside the setup
       window of synchronous resets and clock-gate enables of a domain that
       is still running.
     - serious
     - Each reset synchronizer is two asynchronously cleared flops followed
       by two plain flops, and only the last drives the domain.
     - structure of ``reset_synchronizer``; the sign-off crossing check, which
       passes since commit d78381c (run ``reset_bypass``)
   * - R4
     - A core reset during a register access either hangs the requester or
       serves the access, depending on a reading of two conflicting rules.
     - serious
     - ``reg_req`` is held until ``reg_ack``; a request still held after the
       resets is served from the start and acknowledged once.
     - bench runs ``reset_core``, ``reset_port``, ``reset_both``
   * - R5
     - A 128-bit per-bin word read in four accesses while the detector
       rewrites it mixes two bursts.
     - moderate
     - Reading part 0 takes the whole word into a snapshot, and the other
       parts come from it.
     - bench run ``registers`` (snapshot reads)
   * - R6
     - A clock tree built to 60 ps slew at the typical corner exceeds it at
       the slow corner.
     - moderate
     - The tree is built and checked for 60 ps at the slow corner, right
       after clock tree synthesis and on the final layout.
     - ``flow/check_routed.py`` in CI fails above 60 ps at SS (worst
       52.4 ps, run ``power_grid``)
   * - P1
     - With the upper straps every 43.2 um, an M7 strap carried a 21.6 um
       stripe's current over 43.2 um, and no M9 pin stood in the last 40 um
       of the east edge. Static IR drop was 7.45%.
     - serious
     - M7, M8 and M9 straps every 10.8 um.
     - sign-off IR check, 1.20% (run ``power_grid``)
   * - P2
     - Synthesis built the reset synchronizers' test-mode bypass with the
       consensus term of the pin and the last stage, so a constant
       ``test_mode`` of 0 no longer blocked the raw pin, and the crossing
       check saw ``rst_n`` reach 885 places in functional mode.
     - moderate
     - The bypass is two kept nets, each gated by ``test_mode`` alone.
     - sign-off crossing check (run ``reset_bypass``)
   * - K1
     - On the updated kit the frozen layout gave the clock pin of the capture
       gate ``u_pulse_detector.g_capture[2]`` 60.7 ps of slew at SS, against
       60 ps. Its leaf net spreads 26 fF of wire over 90 um, and it had kept
       only 2.9 ps of margin on the original kit.
     - moderate
     - The ECO's repair resizes each tree buffer whose net brings a clock
       pin over 57 ps, here the one leaf buffer from BUFx12f to BUFx16f
       (53.8 ps after routing).
     - ``make eco-check-targets``, ECO sign-off clock check (run
       ``eco_kit_update``)
   * - K2
     - The release bans AOI and OAI cells of five or more inputs, but the kit
       holds inverting complex gates under other names, such as
       A2O1A1O1Ixp25 with five inputs. Read by name, the ban would let it
       through.
     - minor
     - Every inverting AND-OR or OR-AND cell of five or more Liberty inputs
       is banned, whatever its name.
     - ban list of ``eco/update_kit.py``, ``make check-banned`` on the ECO
       netlist
   * - K3
     - Eleven banned functions (A2O1A1Ixp33 and OAI321xp33 among them) have
       no allowed cell of the same or the complement function and pins, so
       the replacement stage has nothing to put in their place.
     - minor
     - None in the design: the frozen netlist uses none of them. An
       instance of one stops the stage, since decomposing it onto several
       cells is not written.
     - ``make check-replace-cases`` (the unmapped case)
   * - K4
     - With the kit's folder given by a relative path, the GDS merge read no
       LEF or cell layout (their paths count from the DEF's folder). The
       ECO's first GDS had every standard cell empty and less than half its
       instances, with only warnings.
     - serious
     - The kit's path is absolute, and the merge now fails when a standard
       cell has no layout.
     - GDS merge on a relative path fails (run ``eco_kit_update``), ECO
       sign-off LVS and DRC
   * - M1
     - The netlist patch only added gates that OR new read values into the
       old read data, so ``ID`` bit 0 could not fall at address 0 and
       ``dfs_mlo`` would still read 0x0DF5_0001 (or 0x0DF5_0003).
     - serious
     - The patch covers both revision bits: bit 0 is cleared and bit 1 set
       at address 0.
     - bench run ``registers`` (``ID``), ``make equiv`` and ``make
       eco-equiv``; at commit b023b74, ``make mlo-equiv`` (routed netlist
       against the patched RTL)
   * - M2
     - The kit-ECO database is filled, so with every other cell locked and
       none removed the new cells had no free site.
     - serious
     - Fill near the new cells is taken out before legalization and put back
       after routing, as in the kit ECO. Fill is not logic and is outside
       the cell bounds.
     - at commit b023b74, ``dfs_mlo`` sign-off placement and frozen checks
       (both passed, run ``mlo_signoff``)
   * - M3
     - With ``CHANNEL_2`` never written, a read of 0x000A gives 0x0000_03FF
       where release 1.0 reads 0, and a write there while ``run`` is 1 sets
       ``config_error``. No value with ``CHANNEL``'s fields is both empty
       and 0.
     - moderate
     - None in the design. The specification states the two differences as
       the exceptions to release 1.0's behaviour, beside ``ID``.
     - bench run ``registers`` (reset value and refusal of ``CHANNEL_2``)
   * - M4
     - "Each new flop takes the net that clocks its twin" would put the
       second count on the first count's gated clock. With disjoint ranges
       the first gate never opens and the second count stays 0.
     - moderate
     - The clock of each new cell is given one by one: the second count has
       its own gate, which takes the net at the first gate's clock pin.
     - the channels part of bench run ``matcher`` (disjoint ranges), on the
       netlists too in the sign-off's gate-level runs; at commit b023b74,
       ``make mlo-equiv`` (clock gates proved as enables)
   * - M5
     - If ``register_value`` holds through a multiplexer, a new read term
       ORed into its data input without the access strobe turns a held
       count of 1 into 3 when the count later becomes 2.
     - moderate
     - ``register_value`` does hold through a multiplexer, so every new read
       term and the new refusal are qualified by the access strobe.
     - ``make equiv`` and ``make eco-equiv``, since the read terms are now
       in the RTL; at commit b023b74, ``make mlo-equiv``
   * - M6
     - After ``run`` is cleared, a clear still under way uses the ranges as
       they then stand, so writing a range makes its count fall for bits
       set under the old one, down through 0 to 0x1FFFF. The plan said
       nothing is seen until the next start.
     - moderate
     - None in the design, since release 1.0's ``CHANNEL`` behaves the same
       way. The specification states it, and that each count is exact
       again from the next start.
     - case "counts held at 0" in bench run ``matcher``, which writes both
       ranges while a clear is under way and needs both counts at 0, where
       the design now holds them (*Window confirmer* in
       :doc:`specification`). On the second-channel RTL of commit b023b74
       both counts wrapped (0x1FFE7 and 0x1FFEB)
   * - M7
     - The plan clocked ``CHANNEL_2`` from the register block's leaf net
       but placed it beside the confirmer, 84 to 190 um away, or else ran
       its 20 range wires that far into ten comparators.
     - moderate
     - ``CHANNEL_2`` is placed beside the confirmer, and its gate beside
       ``CHANNEL``'s on that gate's net, with a tree buffer beside the new
       flops. The write decode then stays in the register block, and the
       gated clock crosses on a net of its own.
     - sign-off slack and clocks checks of both builds; at commit b023b74,
       those of ``dfs_mlo`` (both passed, run ``mlo_signoff``)
   * - M8
     - Routing only the touched nets cannot be promised for about 400 new
       cells under existing wiring: the kit ECO already moved neighbours for
       two nets.
     - moderate
     - The router may move neighbouring wires, and the rerouted nets are
       bounded as a goal from the ECO's own record.
     - at commit b023b74, ``dfs_mlo`` sign-off goal ``nets_rerouted`` (904,
       bound 1,500, run ``mlo_signoff``)
   * - M9
     - Clock-pin slew (60 ps at SS) and port-register skew (30 ps) were not
       measured again after new sinks joined the leaf nets, which the
       updated kit had already pushed near the limit.
     - moderate
     - Each new clock gate drives its flops through tree buffers, and both
       figures are measured on the routed ECO (53.8 ps at SS, run
       ``mlo_eco``).
     - ``make check-targets``, ``make eco-check-targets`` and the sign-off
       clocks check of both builds; at commit b023b74, ``make
       mlo-check-targets`` and the ``dfs_mlo`` sign-off clocks check
   * - M10
     - The interface said that ``radar_confirmed`` follows the one count,
       and the rule for a W1C that meets its own set was written nowhere.
     - minor
     - The interface gives both: either count pulses it, once if both reach
       the threshold together, and a set wins over its clear.
     - the channels part of bench run ``matcher`` (both counts in one
       cycle); a W1C in the cycle of its set is not tested
   * - M11
     - The plan did not say where its bounds stand, what layout the
       ``[frozen]`` table holds the ECO to, or how the edited netlist is
       proved equal to the patched RTL.
     - minor
     - ``signoff/dfs_mlo.toml`` holds the bounds as goals and the kit-ECO
       layout as its start, and ``make mlo-equiv`` proves the netlist.
     - at commit b023b74, ``dfs_mlo`` sign-off (SIGNOFF PASS, run
       ``mlo_signoff``)
   * - S1
     - The first plan took the sign of the new sum from its bit 7 and put
       an AND3 and a NOR2 driving 21 pins after it. Bit 7 comes late out of
       the adder, so every count bit would get a path 145 to 190 ps longer
       than its own, against 11 to 45 ps of slack at SS.
     - serious
     - The fall below 0 is taken from registers alone: a decode of count
       bits 16 to 2 at 0 and a low term from bits 2 to 0, the rise and the
       falls. The patch script takes only nets with setup slack to spare,
       measured on the start, and each half of the count's last gates gets
       its own AOI21 and BUFx4f. A first try with the nets nearest the low
       bits lost 49 ps on the second count's adder (run ``metal_eco``).
     - setup at SS on both routed layouts (``make check-routed``, ``make
       check-eco-routed``) and the sign-off slack checks; at commit b023b74,
       ``make check-metal-routed`` and the ``dfs_metal`` sign-off slack
       check
   * - S2
     - Rerouting every existing net that gains a load on M1 to M4 would
       drop any of its wires on M5 and up, which the held layers forbid, or
       leave the net unroutable.
     - moderate
     - The existing nets keep their wires, and the router only adds the new
       connections to them, in an incremental global route opened before
       the pins move. The new nets are routed on M2 to M4.
     - at commit b023b74, ``[frozen] layers`` in the ``dfs_metal``
       sign-off
   * - S3
     - Each group holds one AND3x1, and the change needs eight of them, so
       it reaches far: the tenth-nearest group is 25 to 35 um from the
       count registers on average.
     - moderate
     - None to the groups, whose contents follow a rule that does not
       depend on this change. The patch takes each spare nearest its
       inputs, and the groups used lie within 13 um of the count registers
       (run ``metal_eco``).
     - at commit b023b74, the metal patch report's distances
   * - S4
     - The interface still named ``dfs_mlo`` alone for ``CHANNEL_2``,
       ``CONFIRM_COUNT_2`` and ``STATUS`` bit 4, gave no ``ID`` for the new
       builds, and did not say that ``dfs_metal`` holds the counts at 0.
     - moderate
     - The register table and the specification name the builds of each
       behaviour.
     - :doc:`interface`, the register table, where every register now
       stands in both builds; bench run ``registers`` (``ID``)
   * - S5
     - The case that the requirements give can pass on the second-channel
       RTL: with no hops the clear walks the bins in order, about one a
       cycle, so a range of low bins is already cleared when the range is
       written, and nothing wraps.
     - moderate
     - The case sets bits in every bin of the new range in the epoch being
       cleared, writes the range at once, and reports how many bins the
       clear still owed at the write, failing if none.
     - case "counts held at 0" in bench run ``matcher``, seen to fail on the
       second-channel RTL of commit b023b74
   * - S6
     - The plan counted about 40 touched nets, against about 51 when the
       ``keep`` nets and one tie net for each group used are counted, so
       the bound on rerouted nets left less room for the router's
       neighbours than it claimed.
     - minor
     - The plan counts the touched nets from the patch and bounds the
       rerouted nets at 150.
     - at commit b023b74, ``dfs_metal`` sign-off goal ``nets_rerouted``
