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

The hand-off views are the GDS, the LEF abstract, Liberty timing models with
clock latencies, the netlist, SPEF and the SDC of each mode, built by
``make handoff`` into ``build/handoff/``.
