.. ============================================================================
.. eco-1.rst
.. ECO 1, hold of the target adaptation, from spare cells
.. ============================================================================

=====================================================
Runs eco1-1 and eco1-2: ECO 1 from spare cells
=====================================================

1. Change
=========

ECO 1 adds ``HOLD`` (``STEP`` bit 4) to release 1.0 as a metal-only change
on the routed database of run route-3. The net finder
(``scripts/eco1_nets.py``) found every net that the change needs in the
released netlist by its logic function: the ``STEP`` write and its inverse
and the inverted ``STEP`` read select were each found over every input value
(2^18 and 2^12 patterns), the read data bit 4 ahead of the response queue
on five sample addresses, and the close and its 19 tap update pins by the
registers that each pin reaches. No spare had to build a missing net.

The ECO stage (``flow/eco1.tcl``) then took eight spares, each from the
group nearest to the pins that it joins, as the following table gives.

==============  =====================  ==========  ===============  ============================================
Function        Spare                  Cell        Place (um)       Nets
==============  =====================  ==========  ===============  ============================================
Hold flop       ``spare_3_4_flop``     SDFHx1      (77.1, 103.0)    D hold_next, CLK ``clknet_leaf_92_aclk``,
                                                                    SE ``net1528``, SI from chain 5, QN hold_n
Load mux        ``spare_2_4_aoi22``    AOI22x1     (57.4, 103.0)    STEP write, data bit 4, inverted write, hold
Reset term      ``spare_2_4_nor1``     NOR2x1      (58.9, 103.0)    mux output, ACLK reset (``net1895``)
Hold inverter   ``spare_2_4_inv1``     INVx1       (62.5, 103.3)    hold_n to hold
Update gate     ``spare_2_4_nor0``     NOR2x1      (63.2, 103.3)    inverted close (``_00850_``), hold
Update buffer   ``spare_1_4_buf1``     BUFx2       (34.6, 103.0)    west half of the tap row, 9 pins
Update buffer   ``spare_2_4_buf0``     BUFx2       (65.1, 103.3)    east half of the tap row, 10 pins
Read-back       ``spare_4_3_oai21``    OAI21x1     (111.2, 86.8)    hold_n, read select (``_11606_``),
                                                                    inverted read bit 4, 4 queue loads
==============  =====================  ==========  ===============  ============================================

The hold flop joins chain 5 between its flops 34 and 35, so chains 0 to 5
hold 1,006 flops and chains 6 and 7 hold 1,005. The inverter that drove the
queue's bit 4 keeps its input and has no load. The stage removed the
wires of 23 nets (six new nets, the nets whose pins moved, the two tie nets
and the clock leaf, scan enable and scan link), routed them with the global
router's incremental mode and the detailed router, which cleared five
violations in three passes, and found no antenna violation. The stage takes
under a minute; the final report and GDS merge that follow take 16 s.

2. First layout and its fix
===========================

In run eco1-1 the update gate, a NOR2x1 in group 1_3, drove all 19 update
pins. The whole sign-off run of that layout (``build/eco/signoff/e1``) failed
one check:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 19 pins over; worst _44739_/C 0.3216 ns (at most 0.32)

The fix splits the load: the gate drives two BUFx2 spares, each nearest to
its half of the tap row, and the gate moved to group 2_4 beside the hold
logic. Run eco1-2 is that layout.

3. Sign-off
===========

The whole sign-off run eco1_full2 of the ECO configuration
(``signoff/kirtle_npa_eco1.toml``, 1,498 s on four cores, with
``--record``) judged layout eco1-2. Every check passed but one: two planted
faults were not caught (section 5). The recorded figures are in
``runs/signoff.csv`` under ``kirtle_npa_eco1``. The figures against run full3
of release 1.0 are given in the following table.

=====================================  ==============  ==============
Figure                                 full3 (1.0)     eco1_full2
=====================================  ==============  ==============
Setup slack, func SS                   +23.0 ps        +23.0 ps
Setup slack, shift SS                  +790 ps         +790 ps
Hold slack, func and shift FF          +7.7 ps         +7.7 ps
Power, workload                        87.80 mW        87.80 mW
Static drop, VSS                       1.62%           1.62%
Wire length                            263,196 um      263,458 um
Timed endpoints                        42,082          42,087
Cells added, removed, moved, resized   -               0, 0, 0, 0
Nets rerouted (frozen check)           -               24
Frozen items                           -               8 of 8 pass
=====================================  ==============  ==============

The frozen table keeps ports, placement, base layers (the same cells in the
same places, fill too), pins, pin order, outline, and the wires and vias of
M8 and M9. It does not keep the netlist, the logic or the clock tree,
because the spares take new connections, the tap update and read data
loads move to the new gates, one chain link passes through the new flop and
the flop is a new sink of an ACLK leaf. Equivalence (``equiv``) proved the
ECO netlist against the synthesis of the patched RTL, and ``rtl`` matched
it to the patched RTL (76 product-array points on random cycles, as in
release 1.0).

4. Paths of the change
======================

``make eco-paths`` timed the endpoints that the ECO touches on both
layouts, with the flow's own parasitics, one corner a session. Its setup
figures for the tap registers are 5 ps below sign-off's, whose extraction
differs. The worst slacks in ps are given in the following table.

=======================  ======  ======  ======  ======  ======  ======  ======  ======
Endpoints                func SS setup   func SS hold    func FF setup   func FF hold
-----------------------  --------------  --------------  --------------  --------------
                         1.0     ECO     1.0     ECO     1.0     ECO     1.0     ECO
=======================  ======  ======  ======  ======  ======  ======  ======  ======
Tap registers (120)      17.5    17.6    99.7    99.7    405.1   405.2   44.3    44.3
Read queue bit 4 (4)     127.4   67.6    90.6    90.7    499.7   472.8   39.0    39.0
Hold flop D              -       199.8   -       154.1   -       548.1   -       74.0
Through update gate      -       250.9   -       280.0   -       578.1   -       128.3
Through read-back        -       67.6    -       161.9   -       472.8   -       69.3
Chain link after flop    -       696.7   -       65.3    -       789.0   -       29.7
=======================  ======  ======  ======  ======  ======  ======  ======  ======

The read queue's bit 4 lost 60 ps of setup to the long hold_n wire to the
read-back gate and still has 67 ps. In shift mode the same link holds
+29.7 ps at FF.

5. What failed or went unchecked
================================

- Two of seven planted faults failed in eco1_full2, both faults of the test
  set-up. ``eco_readback_no_select`` named the run ``test=hold,seed=13``, but
  the sign-off names the run after all its plusargs
  (``test=hold,seed=13,case_dir=cases``); the bench itself failed with 64
  errors. ``eco_scan_link`` damaged the netlist, but the inner make of
  ``eco-scan-shift`` rebuilt it in the copy, so the shift passed. Both were
  corrected, and a run of the fault check alone (eco1_faults, 259 s) caught
  all seven.
- The equivalence checker did not decide the ECO netlist: against the patched RTL, with the
  synthesis stages of either synthesis as guide, and against the patched
  synthesis, it ended INCONCLUSIVE (no relation between registers found),
  after 12 to 13 minutes each. The same check of the routed netlist of
  release 1.0 against its own RTL ended the same way (2,169 registers
  without partner), so the checker does not pair routed netlists, with or
  without the ECO. ``tools/eqcheck/eco1_routed_excerpt.txt`` keeps the
  verdicts. ``make eco-equiv`` stays, and fails. The ECO netlist rests on
  the sign-off's ``equiv`` and ``rtl`` checks.
- A slip while setting up ``make eco-equiv`` rebuilt the release layout
  from the patched synthesis; it was rebuilt from the release synthesis at
  once, its components came out identical to those of the ECO's start, and
  the ECO stage then gave a byte-identical DEF.
- The mutants drew only two mutants in the new logic (both caught), and the
  new runs replaced the second align, resets and skips runs of release 1.0.
- The four-state run covers the hold flop at the RTL only.

6. Repeat and release runs
==========================

With the two fault set-ups fixed (commit d19d0f2), the whole run eco1_full3
of the ECO configuration (commit c3c5d21, 1,392 s, ``--record``) ended in
SIGNOFF PASS with 31 checks passed (antenna, levels and record not
applicable), seven faults of seven caught, and every figure equal to that of
eco1_full2.

``make signoff`` from a clean clone of commit 99beae7 (run rel11, 3,768 s on
this machine) rebuilt release 1.0 from the RTL and ECO 1 from its patches and
the released database, and ran both configurations as release runs. The
lines of its step list and the two verdicts follow.

::

   signoff-full         PASS  1802 s
   eco-signoff-full     PASS  1242 s
   eco-check-floorplan  PASS     9 s
   eco-clock-report     PASS    50 s
   eco-scan-shift       PASS     2 s
   SIGNOFF PASS kirtle_npa: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS kirtle_npa_eco1: 31 passed; not applicable: lock, antenna, levels

Release 1.0 caught 31 of 31 faults and the ECO 7 of 7, and both records
matched 18 of 18 figures. The lock check is not applicable in a clone
outside the project folder; it passed in eco1_full3. Every other step of the
list passed, the own checks of both layouts included.

