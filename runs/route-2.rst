.. ============================================================================
.. route-2.rst
.. Power grid over the macros and scan chain ends
.. ============================================================================

=======================================================
Run route-2: grid over the macros and scan chain ends
=======================================================

1. Causes
=========

Sign-off run full1 failed the static drop on both rails at the register
files. The drop was located by rerunning the sign-off's own drop analysis
with one group of layers at almost no resistance at a time.

+--------------------------------+------------+
| Layers made ideal              | VDD drop   |
+================================+============+
| none (as built)                | 4.00%      |
+--------------------------------+------------+
| M5 and V4                      | 1.57%      |
+--------------------------------+------------+
| M6 and V5                      | 2.70%      |
+--------------------------------+------------+
| M7 and V6                      | 2.94%      |
+--------------------------------+------------+
| M8, V7, V8 and M9              | 3.24%      |
+--------------------------------+------------+
| M4, the macros' own stripes    | 3.35%      |
+--------------------------------+------------+

The core straps, 5.4 um apart, gave each 8.36 um wide register file only
one or two M5 straps and less than one M7 strap, and on one macro the second
M5 strap only grazed the stripe ends and got no vias. The block pins were
not the cause, because the drop analysis already feeds each rail over all
21 M9 pin shapes.

The crossing miss came from chains 0 and 1, which ended on RX lane flops,
so that ``scan_out[0]`` and ``scan_out[1]`` were fed from RCLK flops in
``func``.

2. Fixes
========

The macros now have a grid of their own, with M5 straps of 0.216 um at a
1.08 um pitch, M6 of 0.288 um at 2.7 um and M7 of 0.544 um at 4.18 um,
joined from M4 to M8 with the cut pitches that the kit's rules need. The
stitching sorts ACLK flops last in each chain, keeping the location order
within each clock domain, so every chain ends on an ACLK flop that is not a
synchronizer's first stage.

3. Before and after
===================

The following table compares the sign-off figures of the two layouts.

+-----------------------------+------------------------+------------------------+
| Figure                      | full1                  | route-2 (fix1, full2)  |
+=============================+========================+========================+
| Drop, VDD                   | 4.00% (28.0 mV)        | 1.52% (10.7 mV)        |
+-----------------------------+------------------------+------------------------+
| Drop, VSS                   | 3.71% (26.0 mV)        | 1.62% (11.4 mV)        |
+-----------------------------+------------------------+------------------------+
| Setup, func SS              | +24.9 ps               | +32.4 ps               |
+-----------------------------+------------------------+------------------------+
| Hold, func FF               | +6.2 ps                | +6.5 ps                |
+-----------------------------+------------------------+------------------------+
| Hold, shift SS              | -24.2 ps               | +24.8 ps               |
+-----------------------------+------------------------+------------------------+
| Overflow, router violations | 0, 0                   | 0, 0                   |
+-----------------------------+------------------------+------------------------+
| Crossings                   | 7 of 8                 | 8 of 8                 |
+-----------------------------+------------------------+------------------------+
| Utilization                 | 57.3%                  | 57.3%                  |
+-----------------------------+------------------------+------------------------+

4. Repeat from a clean checkout
===============================

``make signoff`` in a clean clone of commit e3e114f rebuilt the layout from the
RTL in about two minutes and ran the whole sign-off command (1,014 s on four
cores), which ended in SIGNOFF PASS with its figures within 2% of
``runs/signoff.csv``. The clock report, layout figures, four-state run and
scan shift of the routed netlist passed with the same figures as above.

5. Notes
========

The sign-off adds the specification's macro power (1.5 mW per register
file and 1.0 mW for the coefficient RAM) to the macros' own Liberty power,
about 6 mW per register file, so each register file draws about 7.5 mW in
its analysis. With the macros at exactly the specification's figures, the
same analysis gives 1.23% on VDD and 1.41% on VSS, worst at the clock
buffers in the band's channel.

The shift-mode hold miss of full1 was mended by repairing both modes after
the tree. The sign-off command chooses the clock pin that the RX budgets
count from, and in this run it chose another flop than in full1, so the
margin of those inputs should be watched when the tree changes.

The sign-off DRC check samples 36 of 180 windows. A second draw was also
clean, but no window lay over a macro's interior.
