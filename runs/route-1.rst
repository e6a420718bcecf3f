.. ============================================================================
.. route-1.rst
.. Clock tree, routing and the first whole sign-off
.. ============================================================================

==============================================
Run route-1: clock tree, routing and sign-off
==============================================

1. What was run
===============

The placed design of run place-1 was taken through the clock tree, timing
repair, global and detailed routing, fill and the GDS merge, and the whole
sign-off command was run on the result (sign-off run full1, on a saved copy
of the layout). Four clock-tree runs and two routing runs decided the
settings. Each stage took under half a minute on eight threads, the tree
stage at most 2.7 GB.

2. Clock tree
=============

The stock tree hung each macro clock pin on the nearest leaf and left
ACLK skew at 216.6 ps, with 3,481 hold buffers. The tree builder would not
clone the clock gates, so the flow copies each gate for groups of at most 24
nearby flops before the tree. Two register files then sat under a weak leaf
and were clocked at 253 ps (skew 100.3 ps). Choosing each macro leaf's parent
by its arrival, within 8 ps of the median, with a fixed BUFx12f buffer,
brought the skew to 64.9 ps with the gates counted and 1,871 hold buffers.

The following table gives the clock figures of the final layout at SS with
extracted parasitics (``make clock-report``).

+----------------------------------+----------------------+----------+
| Figure                           | Value (ps)           | Limit    |
+==================================+======================+==========+
| ACLK insertion                   | 206.8                | 350      |
+----------------------------------+----------------------+----------+
| ACLK skew, flops and macros      | 29.2                 | 80       |
+----------------------------------+----------------------+----------+
| TCLK insertion to its pin        | 337.8                | 420      |
+----------------------------------+----------------------+----------+
| Divider ACLK arrival             | 182.2                | 260      |
+----------------------------------+----------------------+----------+
| RCLK insertion, lanes 0, C, 1    | 127.1, 124.6, 128.9  | 200      |
+----------------------------------+----------------------+----------+
| RX lane skew, lanes 0, C, 1      | 20.6, 11.6, 16.6     | 35       |
+----------------------------------+----------------------+----------+
| RX skew over all lanes           | 25.3                 | 60       |
+----------------------------------+----------------------+----------+
| TX spread against ``tclk``       | 16.4                 | 50       |
+----------------------------------+----------------------+----------+

3. Routing
==========

Global routing with the stock layer adjustments left one overflowed M2 edge
at the mouth of the shared pin channel of the third and fourth register
files. Adjustments of 0.30, 0.20, 0.15 and 0.10 on M2, M3, M4 and M5 to M7
removed it, with 19.6% of the tracks used, and detailed routing converged
with no violation in five iterations.

4. Whole sign-off
=================

Sign-off run full1 passed 25 checks and failed four:

::

    FAIL  crossings    7 of 8 items passed
      fail qualified/u_rx_frontend.u_lane_0.storage: scan_out[0] takes
      u_rx_frontend.u_lane_1.storage with no select, enable or clock gate ...
    FAIL  slack        33 of 36 items passed
      fail hold/shift/SS: -0.024169 ns (at least 0), rx1_data[2] to
      u_rx_frontend.u_lane_1.capture_q[2]$_DFF_P_/D; 70 of 25109 endpoints miss
    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 3.9983 % (at most 2.5), 28 mV at u_cov_accum.g_macro[2]...
      fail drop/VSS: 3.713 % (at most 2.5), 26 mV at u_cov_accum.g_macro[7]...
    ERROR record       runs/signoff.csv has no row for kirtle_npa

The shift-mode hold misses were on RX inputs. In ``shift`` the capture flops
take ``aclk`` through the lane clock muxes, about 20 ps after the mean arrival
that the port budget counts from, and the repair saw only ``func``. The flow
now repairs both modes after the tree. In a sign-off run of the repaired
layout setup was +23.9 ps and hold +6.75 ps in every mode and corner.

The crossing miss comes from the scan chain order: chains 0 and 1 ended on
an RX lane flop, so the ``scan_out`` port, timed on ``aclk``, was fed from an
RCLK flop in ``func``. The drop miss is at the register files in the band.

The following table gives the main figures of run full1.

+--------------------------+-------------------------+
| Figure                   | Value                   |
+==========================+=========================+
| Setup slack, func SS     | +24.9 ps                |
+--------------------------+-------------------------+
| Hold slack, func FF      | +6.2 ps                 |
+--------------------------+-------------------------+
| Power, workload at TT    | 87.9 mW, of which the   |
|                          | macros 64.5 mW          |
+--------------------------+-------------------------+
| Placed cells             | 41,979                  |
+--------------------------+-------------------------+
| Router violations, DRC   | 0, 0                    |
+--------------------------+-------------------------+
| Coverage, lines/branches | 99.1%, 99.2%            |
+--------------------------+-------------------------+
| Mutants caught           | 30 of 30, 18 of 20      |
+--------------------------+-------------------------+
