.. ============================================================================
.. integration.rst
.. Notes for the equalizer, detector and chip owners
.. ============================================================================

=================================
Kirtle-NPA Integration Notes
=================================

1. Block
========

``kirtle_npa`` is a hardened block of 145.638 um by 113.130 um in ASAP7. It
takes the equalizer's samples and bits on three forwarded-clock RX lanes at
the west edge and sends predictor sets and register responses to the
detector on a forwarded-clock TX interface at the east edge. ``aclk`` runs
at 1.1 GHz (909 ps) and every RCLK at the same frequency from the same PLL.

These notes cover release 1.0, release 1.1, which is release 1.0 with
ECO 1 (section 12), and release 1.2, the speed grade at 1.2 GHz (section 13). The hand-off views are listed in the following table.
``make handoff`` writes them into ``build/handoff/`` from the routed layout. The views in the
first group are committed in ``handoff/``, and the sign-off compares them
with freshly built ones. GDS, netlist and SPEF are products of
``make handoff`` only.

=============================  ==================================================  ==================
File                           Content                                             Corner
=============================  ==================================================  ==================
``kirtle_npa.lef``             LEF abstract (``CLASS BLOCK``)                      all
``kirtle_npa_slow.lib``        Liberty timing model with clock latencies           SS, 0.63 V, 100 C
``kirtle_npa_typical.lib``     Liberty timing model with clock latencies           TT, 0.70 V, 25 C
``kirtle_npa_fast.lib``        Liberty timing model with clock latencies           FF, 0.77 V, 0 C
``kirtle_npa_context.sdc``     Constraints of the instance in a chip top           all
``kirtle_npa_func.sdc``        Functional mode constraints of the routed block     all
``kirtle_npa_shift.sdc``       Scan shift mode constraints of the routed block     all
``kirtle_npa_pins.txt``        Pin order with edge, layer and position (um)        all
``kirtle_npa_scan.txt``        Scan chains: ports, lengths and flop order          all
``kirtle_npa.gds``             Layout of the block, cells merged                   all
``kirtle_npa.v``               Routed netlist, scan chains stitched                all
``kirtle_npa.spef``            Extracted parasitics of the routed block            all
=============================  ==================================================  ==================

The mode SDCs are written by the timer from the routed block after the clock
tree and repairs, with propagated clocks and every port budget resolved to a
figure. They read no other file and need no variable. The timer drops the
comments of the source constraints, so the reasons for each exception stand
in ``constraints/`` of the block. The fakeregfile and fakeram macros are
empty cells in the GDS, and the chip GDS must take their layouts from the
memory provider.

2. Clocks
=========

Four clocks enter the block and one leaves it. ``tclk`` is ``aclk`` divided
by two, driven from a divider flop through a buffer next to its pin, and the
TX data is launched by ``aclk`` flops on the ``aclk`` edge on which ``tclk``
falls, so it is centred on the ``tclk`` rise.

The clock latencies of the timing models are given in the following table,
in ps, as the first entry of each clock tree table (no input slew, rising
edge). They come from the layout of run route-3.

==========  =============  =============  =============
Clock       SS min / max   TT min / max   FF min / max
==========  =============  =============  =============
``aclk``    136 / 174      102 / 129      83 / 103
``rclk0``   93 / 107       69 / 80        56 / 66
``rclkc``   95 / 105       70 / 78        57 / 63
``rclk1``   94 / 107       70 / 81        56 / 66
==========  =============  =============  =============

The block's ``aclk`` insertion is at most 350 ps, so the equalizer, the block
and the detector can be balanced to the same PLL tap. The SRAM macros have a
typical view only, which the block's SDC derates by 10%, so the SS and FF
models are estimates for every path that touches a macro. No path between
a block pin and a macro exists, so the boundary figures do not depend on it.

3. Equalizer
============

The equalizer forwards one RCLK per lane, centre-aligned with its data. Data
must change 410 ps to 500 ps after the RCLK edge of its lane at the block
pins. Its words must keep the following rules, because the block relies on
them.

1. A marker (``rxc_valid`` and ``rxc_pkt`` high, both reader lanes carrying
   ``32'h5AC3_3CA5``) is sent after reset, after a lane reset, and at the
   start of every gap between sectors, ahead of any packet.
2. The last idle word before a sector carries the four samples and bits that
   precede the sector's first sample (the lead-in word).
3. Register reads are sent at most once per four ``aclk`` cycles, with at most
   four responses outstanding. Reads closer than eight cycles apart can be
   dropped from 20 cycles before a solve's last coefficient write, or from
   108 cycles after the first sample word after reset, until 4 cycles after
   the predictor set's last data word, so reads that must all be answered
   are sent at most once per eight cycles.
4. After a write to ``LANE_RESET``, a marker must follow once the 16-cycle pulse
   and its 8-cycle hold have passed, at least 31 words after the write.
5. Markers are at least 16 words apart.
6. ``DEFAULT_VAR`` is written, if at all, in the gap after the first marker
   after reset and before the first sector, because the default sets are
   written when the first sample word arrives.

4. Detector
===========

The detector samples ``tx_data``, ``tx_valid`` and ``tx_resp`` on the rising
edge of ``tclk`` and needs 700 ps of setup and 500 ps of hold at the pins. A set
starts with the first valid word with ``tx_resp`` low after a ``tclk`` rise with
``tx_valid`` low, and holds a header and 256 words. Response words, with
``tx_resp`` high, can appear inside a set and are not counted in it. A set that
ends early, because of a block reset, must be discarded.

5. Closing the interfaces at the top
====================================

5.1 Context constraints
-----------------------

A top that instantiates the block by its Liberty model reads
``kirtle_npa_context.sdc`` after its own clocks. The file constrains the
instance as the following table shows, each exception with its reason in
the file.

==============================  ================================================================
Item                            Constraint
==============================  ================================================================
Mode                            ``scan_mode`` and ``scan_en`` held at 0
TX clock                        ``tclk`` generated on the instance pin, ``aclk`` divided by 2
RX lanes 0, C and 1             data 410 ps to 500 ps after the lane's RCLK at the instance pins
TX outputs                      700 ps setup and 500 ps hold against ``tclk`` at its pin
TX hold                         multicycle of one ``aclk`` cycle through the TX pins
``rst_n``                       at most one ``aclk`` period, no hold check
Derates                         1.0 on the instance, whose model already carries them
==============================  ================================================================

The following commands read the model and the context constraints. The
instance name is required, and the clock names only where the top's differ
from the block's.

.. code-block:: tcl

   read_liberty kirtle_npa_slow.lib
   # the top's netlist, link_design and clocks
   set kirtle_npa_instance u_npa
   set kirtle_npa_clocks {aclk top_aclk rclk0 eq_rclk0 rclkc eq_rclkc rclk1 eq_rclk1 tclk npa_tclk}
   read_sdc kirtle_npa_context.sdc

The RX windows make the timer skip the model's own checks at those pins,
which the window covers. Each block input should be driven by a buffer of
drive 4 or more: a drive-1 flop on the lumped pin load of the model read
27 ps away from the routed wire. The top must not derate the instance.

5.2 Model accuracy
------------------

``make check-handoff`` times a small top at SS and FF in ``func``: the block,
kit flops as the equalizer's launch registers on each lane's RCLK and as the
detector's capture registers on ``tclk``, and every clock from one source. It
runs once with the model and the context constraints and once with the
routed netlist, its SPEF and the mode SDC, and fails where a slack is
negative or where the model is optimistic by more than 9 ps. The results on
the layout of run route-3 are given in the following table, in ps.

===================  ==========  ==========  ==========  ==========
Interface            SS model    SS routed   FF model    FF routed
===================  ==========  ==========  ==========  ==========
RX lane 0 setup      362.8       368.1       418.7       421.5
RX lane 0 hold       384.5       383.7       397.4       397.8
RX lane C setup      379.6       385.4       425.6       428.3
RX lane C hold       393.1       388.7       396.9       396.3
RX lane 1 setup      366.8       371.4       421.0       423.3
RX lane 1 hold       386.8       385.0       398.6       397.3
TX setup             831.8       829.9       844.5       844.4
TX hold              811.8       811.0       860.1       858.1
``aclk`` latency     150.9       150.0       234.0       234.2
===================  ==========  ==========  ==========  ==========

The ``aclk`` latency row is the slack against the 350 ps insertion target.
The model stays within 5.8 ps of the routed block on every row. The error
comes from the lumped pin loads of the model and its table interpolation.
The tolerance of 9 ps is half of 2% of the ``aclk`` period (18.2 ps), the
amount by which sign-off lets a repeated run's slack move, so a passing
model can hide no more than half that bar at the top.

6. Reset
========

``rst_n`` is asynchronous and active low. It must be held low for at least
16 ``aclk`` cycles with ``aclk`` and all three RCLKs running. Both assertion
and release are synchronized in every clock domain, so the top needs no
reset synchronizer of its own for the block. A set on TX that a reset cuts
short must be discarded by the detector (section 4).

7. Test
=======

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1, every lane is switched
to ``aclk`` inside the block, and every flop shifts on the rising edge of
``aclk`` at up to 200 MHz. ``scan_mode`` is static: it is 0 in functional
operation and must not change while the clocks run. The chains are listed
in the following table. Each flop passes its bit on inverted, so a bit
leaves ``scan_out`` inverted once per flop of its chain, and
``kirtle_npa_scan.txt`` gives the order of every flop.

=======  ===============  ================  ===========
Chain    Input            Output            Length
=======  ===============  ================  ===========
0 to 4   ``scan_in[n]``   ``scan_out[n]``   1,006
5 to 7   ``scan_in[n]``   ``scan_out[n]``   1,005
=======  ===============  ================  ===========

In release 1.1 chain 5 holds 1,006 flops (section 12).

The scan outputs are driven from ``aclk`` flops in every mode.

8. Power
========

``VDD`` (0.7 V) and ``VSS`` are pins on the M8 and M9 straps of the block's
mesh. The requirement allows a static drop of 2.5% per rail over the whole
supply path. The block's own drop, from its M9 pins to the cells, is given
in the following table for run full3, fed over all 21 pin shapes of each
rail.

==========  ================  ==================
Rail        Block drop        Left for the top
==========  ================  ==================
``VDD``     1.52%, 10.7 mV    0.98%, 6.8 mV
``VSS``     1.62%, 11.4 mV    0.88%, 6.1 mV
==========  ================  ==================

The analysis loads each register file with its Liberty power plus the
requirement's 1.5 mW, so the block figures are conservative. With the
macros at exactly the requirement's figures, the drop is 1.23% and 1.41%.

9. Abstract and pins
====================

The abstract blocks every layer from M1 to M9 over the whole block, so no
top-level wiring may cross it. The 116 signal pins are placed as given in
the following table, all on the block's edge and reached from outside the
block on their own layer.

=======  =====  ===========================================================
Edge     Layer  Ports
=======  =====  ===========================================================
West     M4     ``rclk0``, ``rclkc``, ``rclk1`` and their lane data (77)
East     M4     ``tclk``, ``tx_data``, ``tx_valid``, ``tx_resp`` (19)
North    M5     ``aclk``, ``rst_n``, ``scan_mode``, ``scan_en``, scan ports (20)
=======  =====  ===========================================================

In the pin order file the west and east edges run from south to north and
the north edge from west to east. Each position is the centre of the pin
shape. Each lane's RCLK pin sits in the middle of its data pins.

10. Spare cells
===============

The block holds 420 spare cells for metal-only ECOs, in 30 groups on a 6 by
5 grid over the logic area (Kirtle-NPA Specification, section 7.1). Each
group has a TIELO, two INVx1, two NAND2x1, two NOR2x1, AOI21x1, OAI21x1,
AOI22x1, OAI22x1, two BUFx2 and one SDFHx1. Their inputs are tied low
through the group's TIELO and their outputs are open. They are named
``spare_<column>_<row>_<cell>``. Every build leaves them all free.

11. Estimates
=============

The following figures rest on the macros' typical-only views and are
estimates: every SS and FF path that touches a register file or the
coefficient macro, the SS and FF timing models for such paths, and the power
and drop of the macros, which are taken from their Liberty power and the
requirement's figures.

12. Release 1.1
===============

Release 1.1 adds ``HOLD``, bit 4 of ``STEP``, which keeps the twelve target
taps fixed while it is 1 (Kirtle-NPA Interface, revision 1.1). A host that
loads a target writes ``HOLD`` first and then the taps. With ``HOLD`` at 0 the
block behaves cycle for cycle as release 1.0, so no equalizer or detector
change is needed.

Release 1.1 is laid out from its own RTL by release 1.0's flow and
settings. The outline, pins, abstract and pin order are those of release
1.0, and ``kirtle_npa.lef`` and ``kirtle_npa_pins.txt`` serve both releases
unchanged. The sign-off of release 1.1 rebuilds both from its layout and
compares them with the committed files. Its own views are committed in
``handoff/eco1/``, and ``make eco-handoff`` writes the full set into
``build/eco/handoff/``. They are listed in the following table.

==================================  ============================================
File                                Change for a chip top
==================================  ============================================
``kirtle_npa_slow.lib``,            Timing models of the layout, one
``kirtle_npa_typical.lib``,         session a corner, as for release 1.0.
``kirtle_npa_fast.lib``
``kirtle_npa_func.sdc``,            Written from the layout, with release
``kirtle_npa_shift.sdc``,           1.0's exceptions.
``kirtle_npa_context.sdc``
``kirtle_npa_scan.txt``             8,051 flops in chains of 1,006 and 1,007;
                                    the ``HOLD`` flop is flop 907 of chain 3.
``kirtle_npa.gds``, ``.v``,         The layout, netlist and parasitics.
``.spef``
==================================  ============================================

Scan patterns are made from the build's own scan description, since its
flop order is its own. The boundary timing of its models against its routed
layout lies within the tolerance of section 5.2 at SS and FF.

13. Speed grade at 1.2 GHz
==========================

Release 1.2 runs the block at 1.2 GHz (833 ps). Its function is that of
release 1.1, ``HOLD`` included, and every latency in cycles is unchanged
(Kirtle-NPA Specification, section 11). A chip top that uses the grade
changes its clocks and the budgets at the block's pins as the following
table shows. Each clock entry gives the period and the setup uncertainty.

================================  ==========================  ==========================
Item                              Release 1.0 and 1.1         Release 1.2
================================  ==========================  ==========================
``aclk`` and the three RCLKs      909 ps, 27.3 ps             833 ps, 25.0 ps
``tclk``                          1,818 ps, 54.5 ps           1,667 ps, 50.0 ps
Hold uncertainty                  10 ps                       10 ps
RX data after the lane's RCLK     410 ps to 500 ps            371 ps to 462 ps
TX outputs against ``tclk``       700 ps setup, 500 ps hold   700 ps setup, 500 ps hold
``rst_n``                         at most 909 ps              at most 833 ps
================================  ==========================  ==========================

The grade's context constraints carry its RX windows, TX budgets and
``rst_n`` bound, and a top reads them as in section 5.1 with its own clocks
at 833 ps and 1,667 ps. ``make grade-handoff`` writes the grade's views into
``build/grade1200/handoff/`` from its routed layout. The views that differ
from release 1.1 are listed in the following table. All of them but the
layout, netlist and parasitics are committed in ``handoff/grade1200/``.

==================================  ============================================
File                                Change for a chip top
==================================  ============================================
``kirtle_npa_slow.lib``,            Timing models of the grade's layout at SS,
``kirtle_npa_typical.lib``,         TT and FF, with its own clock latencies.
``kirtle_npa_fast.lib``
``kirtle_npa_func.sdc``,            Mode constraints of the grade's routed
``kirtle_npa_shift.sdc``            block, ``func`` at 833 ps and ``shift`` at
                                    5 ns.
``kirtle_npa_context.sdc``          Constraints of the instance at the grade's
                                    clocks and budgets.
``kirtle_npa_scan.txt``             Scan chains of the grade's layout, with its
                                    own flop order.
``kirtle_npa.gds``, ``.v``,         The grade's layout, netlist and parasitics.
``.spef``
==================================  ============================================

The boundary timing of section 5.2 runs at 833 ps for the grade, and its
tolerance scales with the period to 9 ps x 833/909 = 8.25 ps.

The outline, the LEF abstract, the pins and their order are those of
release 1.0, so ``kirtle_npa.lef`` and ``kirtle_npa_pins.txt`` in
``handoff/`` serve all three releases, and the GDS has the same outline. The
supply pins and the grid of section 8 are unchanged. The block's own drop for
the grade, with the macros at 1.64 mW and 1.09 mW, is given in Kirtle-NPA
Specification, section 11.7, and the top keeps the rest of the 2.5% per rail.

The eight scan chains keep their ports and shift at up to 200 MHz, as in
section 7. Their flop order follows the grade's own placement, so scan
patterns are made from the grade's scan description. The reset of section 6
and the registers and function of release 1.1 are unchanged. The equalizer
and the detector run at the grade's clock and keep the rules of sections 3
and 4.

14. Low-power build
===================

Release 1.3 is a lower-power build of release 1.1 at 909 ps and replaces it
for new builds (Kirtle-NPA Specification, section 12). Its function, every
latency in cycles, the clocks, the budgets at the pins and the ``rst_n``
bound are those of release 1.1, so a chip top keeps its constraints and
exchanges only the views. ``make lp-handoff`` writes them into
``build/lp/handoff/`` from the build's routed layout. The views that differ
from release 1.1 are listed in the following table. All of them but the
layout, netlist and parasitics are committed in ``handoff/lp/``.

==================================  ============================================
File                                Change for a chip top
==================================  ============================================
``kirtle_npa_slow.lib``,            Timing models of the build's layout at SS,
``kirtle_npa_typical.lib``,         TT and FF, with its own clock latencies.
``kirtle_npa_fast.lib``
``kirtle_npa_func.sdc``,            Mode constraints of the build's routed
``kirtle_npa_shift.sdc``            block.
``kirtle_npa_context.sdc``          Constraints of the instance, written from
                                    the build's layout.
``kirtle_npa_scan.txt``             Scan chains of the build's layout, ordered
                                    by clock leaf within each chain.
``kirtle_npa.gds``, ``.v``,         The build's layout, netlist and parasitics.
``.spef``
==================================  ============================================

The outline, the LEF abstract, the pins and their order are those of
release 1.0, and ``kirtle_npa.lef`` and ``kirtle_npa_pins.txt`` in
``handoff/`` serve this build too. The boundary timing of section 5.2 runs
at 909 ps with the 9 ps tolerance. The eight chains keep their ports, their
lengths within one flop and the shift rate of section 7. Their flop order is
new, so scan patterns are made from the build's scan description. The block
draws less at the same workload (Kirtle-NPA Specification, section 12.7),
and its drop stays within the block's share of section 8.

15. Compact outline
===================

Release 1.4 is release 1.3 in a smaller slot (Kirtle-NPA Specification,
section 13). Its function, every latency in cycles, the clocks, the budgets
at the pins and the ``rst_n`` bound are those of release 1.3, so a chip top
keeps its constraints. It is not a drop-in: the die is 136.296 um by
105.840 um (14,426 um2, against release 1.0's 145.638 um by 113.130 um), and
the pins stand in new places. Every pin keeps release 1.0's edge, layer and
order along its edge. ``make compact-handoff`` writes the views into
``build/compact/handoff/`` from the derivative's routed layout, and all of
them but the layout, netlist and parasitics are committed in
``handoff/compact/``, the LEF abstract and the pin file among them.

The following table gives each interface's pin span against release 1.0's,
as pin centres in um along the edge (y on the west and east edges, x on the
north edge). ``make compact-pin-order`` compares the pin file with release
1.0's pin by pin and prints the same spans.

=========================  =======  ====================  ====================
Interface                  Edge     Release 1.0           Release 1.4
=========================  =======  ====================  ====================
RX lane 0                  west     73.932 to 88.620      70.140 to 84.828
RX lane C                  west     68.556 to 73.452      64.764 to 69.708
RX lane 1                  west     53.436 to 68.076      49.644 to 64.284
TX                         east     81.804 to 101.532     77.244 to 96.636
Clock, reset and scan      north    10.476 to 135.132     9.900 to 126.396
=========================  =======  ====================  ====================

Each RX lane's span keeps its length and its pin spacing, and the three
lanes move 3.79 um south together. The supply pins are the M9 mesh straps,
seven pairs at an 18.856 um pitch, centred on the core. The boundary timing
of section 5.2 runs at 909 ps with the 9 ps tolerance, and the derivative's
model lies within 4.7 ps of its routed block. The eight chains keep their
ports, their lengths within one flop and the shift rate of section 7. Their
flop order is the derivative's own, so scan patterns are made from its scan
description. Its drop stays within the block's share of section 8.

16. Register-file derivative
============================

Release 1.5 is release 1.3 with every memory a ``fakeregfile_128x64``
(Kirtle-NPA Specification, section 14). Nothing changes at the pins. Its
function, every latency in cycles, the clocks, the budgets at the pins and
the ``rst_n`` bound are those of release 1.3, and it is a drop-in for
release 1.0's slot: the die, the LEF abstract, the pins and their positions
are release 1.0's, and ``kirtle_npa.lef`` and ``kirtle_npa_pins.txt`` in
``handoff/`` serve it too (the sign-off compares the derivative's with
them). ``make regfile-handoff`` writes the views into
``build/regfile/handoff/`` from the derivative's routed layout, and all of
them but the layout, netlist and parasitics are committed in
``handoff/regfile/``. The following table lists what a chip top changes.

==================================  ============================================
Item                                Change for a chip top
==================================  ============================================
Macro list                          Nine ``fakeregfile_128x64``, the
                                    ``u_cov_accum.g_macro[0..7].u_regfile``
                                    and ``u_coef_store.u_ram`` instances; no
                                    ``fakeregfile_64x64`` or
                                    ``fakeram7_128x64``.
GDS                                 The register files are empty cells in the
                                    GDS, so the chip GDS takes
                                    ``fakeregfile_128x64``'s layout from the
                                    memory library.
Power                               The drop analysis loads each macro with
                                    its Liberty power and 1.5 mW, the
                                    coefficient macro included (13.5 mW for
                                    the nine).
Timing models, mode and context     The derivative's own, in
SDCs, scan description              ``handoff/regfile/``.
==================================  ============================================

The boundary timing of section 5.2 runs at 909 ps with the 9 ps tolerance.
The eight chains keep their ports, their lengths within one flop and the
shift rate of section 7. Their flop order is the derivative's own, so scan
patterns are made from its scan description.

17. Hold recovery of the low-power build
========================================

Release 1.7 is release 1.3's netlist laid out again in release 1.0's slot,
with fewer cells added for hold (Kirtle-NPA Specification, section 16). It
replaces release 1.3 for new builds. Its function, every latency in cycles,
the macros, the clocks, the budgets at the pins and the ``rst_n`` bound are
those of release 1.3, and the die, the LEF abstract, the pins and their
positions are release 1.0's, so ``kirtle_npa.lef`` and
``kirtle_npa_pins.txt`` in ``handoff/`` serve it too. A chip top keeps its
constraints and exchanges the timing models, the mode and context SDCs and
the scan description for those in ``handoff/lpr/``, which ``make
lpr-handoff`` writes from the build's routed layout with its GDS, netlist
and parasitics. The boundary timing of section 5.2 runs at 909 ps with the
9 ps tolerance. The eight chains keep their ports, their lengths within one
flop and the shift rate of section 7, and their flop order is the build's
own, so scan patterns are made from its scan description.

18. Release 1.8
===============

Release 1.8 repairs the TX framer, the default writes after reset and the
coefficient store's read return in every build (Kirtle-NPA Specification,
section 17). Registers, packets, TX frames and every latency in cycles are
those of the earlier releases, except that register responses give way to a
predictor set's idle word and header and to one data word between two
responses, and that reads beside a set can be dropped, as Kirtle-NPA
Interface, sections 3 and 5, state. An equalizer keeps rules 3 and 4 of
section 3 as they now stand: reads that must all be answered are sent at
most once per eight ``aclk`` cycles, and the marker after a lane reset at
least 31 words after the write. A detector takes a set's header up to 40
cycles after the solve's last coefficient write and its last word up to
1,608 cycles after it.

Releases 1.0, 1.1, 1.2, 1.3, 1.5 and 1.7 are laid out again from the
repaired RTL in release 1.0's slot, with release 1.0's die, abstract, pins
and pin positions, so ``kirtle_npa.lef`` and ``kirtle_npa_pins.txt`` in
``handoff/`` still serve them. Release 1.4 is laid out again in its own
slot, and its abstract and pin file in ``handoff/compact/`` change with it.
A chip top exchanges the timing models, the mode and context SDCs and the
scan description of each build for those of release 1.8 in its folder of
``handoff/``. Release 1.1 is laid out from its own RTL (section 12).
