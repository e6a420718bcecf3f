.. ============================================================================
.. integration.rst
.. Notes for the equalizer, detector and chip owners
.. ============================================================================

=================================
Kirtle-NPA Integration Notes
=================================

1. Equalizer
============

The equalizer forwards one RCLK per lane, centre-aligned with its data, at the
``aclk`` frequency and from the same PLL. Its words must keep the following
rules, because the block relies on them.

1. A marker (``rxc_valid`` and ``rxc_pkt`` high, both reader lanes carrying
   ``32'h5AC3_3CA5``) is sent after reset, after a lane reset, and at the
   start of every gap between sectors, ahead of any packet.
2. The last idle word before a sector carries the four samples and bits that
   precede the sector's first sample (the lead-in word).
3. Register reads are sent at most once per four ``aclk`` cycles, with at most
   four responses outstanding.
4. After a write to ``LANE_RESET``, a marker must follow once the 16-cycle pulse
   and its 8-cycle hold have passed, that is at least 24 ``aclk`` cycles later.
5. Markers are at least 16 words apart.
6. ``DEFAULT_VAR`` is written, if at all, in the gap after the first marker
   after reset and before the first sector, because the default sets are
   written when the first sample word arrives.

2. Detector
===========

The detector samples ``tx_data``, ``tx_valid`` and ``tx_resp`` on the rising
edge of ``tclk`` and needs 700 ps of setup and 500 ps of hold at the pins. A set
starts with the first valid word with ``tx_resp`` low after a ``tclk`` rise with
``tx_valid`` low, and holds a header and 256 words. Response words, with
``tx_resp`` high, can appear inside a set and are not counted in it. A set that
ends early, because of a block reset, must be discarded.

3. Chip
=======

``rst_n`` must be held low for at least 16 ``aclk`` cycles with all four clocks
running. ``scan_mode`` is static and 0 in functional operation. The equalizer,
the block and the detector are balanced to the same PLL tap: the block's
``aclk`` insertion is at most 350 ps.

3.1 Hand-off views
------------------

The views are made from the routed layout by ``make handoff`` into
``build/handoff/`` and are listed in the following table. Each is rebuilt when
the routed results or its constraints change, and ``make check-handoff`` checks
them against the RTL and the routed DEF.

==========================  ===============================================  ==================
File                        Content                                          Corner
==========================  ===============================================  ==================
``kirtle_npa.gds``          Layout of the block, cells merged                all
``kirtle_npa.lef``          LEF abstract (``CLASS BLOCK``)                   all
``kirtle_npa_slow.lib``     Liberty timing model with clock latencies        SS, 0.63 V, 100 C
``kirtle_npa_typical.lib``  Liberty timing model with clock latencies        TT, 0.70 V, 25 C
``kirtle_npa_fast.lib``     Liberty timing model with clock latencies        FF, 0.77 V, 0 C
``kirtle_npa.v``            Routed netlist, scan chains stitched             all
``kirtle_npa.spef``         Extracted parasitics of the routed block         all
``kirtle_npa_func.sdc``     Functional mode constraints                      all
``kirtle_npa_shift.sdc``    Scan shift mode constraints                      all
``kirtle_npa_pins.txt``     Pin order with edge, layer and position (um)     all
==========================  ===============================================  ==================

The fakeregfile and fakeram macros are empty cells in the GDS, and the chip
GDS must take their layouts from the memory provider.

3.2 Abstract and pins
---------------------

The block is 145.638 um by 113.130 um. The abstract blocks every layer from M1
to M9 over the whole block, so no top-level wiring may cross it. Its 116 signal
pins are placed as given in the following table.

=======  =====  ==========================================================
Edge     Layer  Ports
=======  =====  ==========================================================
West     M4     ``rclk0``, ``rclkc``, ``rclk1`` and their lane data
East     M4     ``tclk``, ``tx_data``, ``tx_valid``, ``tx_resp``
North    M5     ``aclk``, ``rst_n``, ``scan_mode``, ``scan_en``, scan ports
=======  =====  ==========================================================

``VDD`` and ``VSS`` are pins on the M8 and M9 straps. In the pin order file,
the west and east edges run from south to north and the north and south edges
from west to east. Each position is the centre of the pin shape.

3.3 Timing models
-----------------

Each model is written in a session with only its own corner loaded, because
with several corners loaded the fast model takes the slow clock-to-output. The
models are written from a copy of ``kirtle_npa_func.sdc`` without its
``set_driving_cell`` line, so that every arc starts at the port and the top
adds the delay of its own driver. ``scan_mode`` and ``scan_en`` are held at 0.
The SRAM macros have a typical view only and carry the SDC's 10% derate at
every corner.

The clock latencies of the models are given in the following table, as the
first entry of each clock tree table (no input slew), in ps.

==========  ===========  ===========  ===========
Clock       Slow         Typical      Fast
            min / max    min / max    min / max
==========  ===========  ===========  ===========
``aclk``    138 / 175    103 / 130    83 / 104
``rclk0``   94 / 107     70 / 80      56 / 66
``rclkc``   93 / 103     69 / 76      56 / 61
``rclk1``   96 / 109     72 / 82      58 / 66
==========  ===========  ===========  ===========

The largest clock-to-output of an output is 341 ps at the slow corner, 236 ps
at the typical and 176 ps at the fast, with no input slew and the smallest
load.

Path exceptions with ``-through`` or ``-to`` are left out of the models. The
top must therefore apply the TX hold multicycle of ``kirtle_npa_func.sdc`` to
the TX ports itself, or the hold check at the detector is one ``aclk`` cycle
too strict.

The mode SDCs are the block's own. They source sign-off's helper for the port
budgets, and they time the clocks as propagated only when ``::clock_tree_built``
is set to 1 before they are read, which the routed block needs.
