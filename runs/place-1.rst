.. ============================================================================
.. place-1.rst
.. First placement of the full design
.. ============================================================================

============================
Run place-1: first placement
============================

1. What was run
===============

The CI flow at commit b1dec75 took the full RTL through synthesis, the
floorplan, the scan flop swap, global placement, chain stitching and
detailed placement (``make place-def``). The same figures came from an
earlier run of the same netlist, so the flow repeats exactly at its pinned
thread count.

2. Results
==========

The following table gives the figures of the run.

+-----------------------------------+-----------------------------+
| Figure                            | Value                       |
+===================================+=============================+
| Synthesized cells                 | 37,993 (8,092 registers)    |
+-----------------------------------+-----------------------------+
| SLVT share                        | 9.6% after synthesis        |
+-----------------------------------+-----------------------------+
| Die                               | 146.1 x 113.4 um (1.29:1)   |
+-----------------------------------+-----------------------------+
| Utilization after placement       | 55.6% (54% at the floorplan)|
+-----------------------------------+-----------------------------+
| WNS, TNS at SS                    | -15.2 ps, -166.8 ps         |
+-----------------------------------+-----------------------------+
| Scan                              | 8 chains, 1,005 to 1,006    |
|                                   | flops each                  |
+-----------------------------------+-----------------------------+
| Run time, floorplan to placement  | 35 s on 8 threads           |
+-----------------------------------+-----------------------------+

The worst path runs from the aligned tentative bits to the noise
generator's partial sums:

::

    Startpoint: u_rx_frontend.u_align.st_bits[0]$_DFFE_PP_
    Endpoint: u_noise_gen.partial_q[1][1][0][11]$_DFF_P_
    Path Group: aclk

Each bit feeds the partial sums of every tap of both readers, so the net
carries a large fan-out ahead of a full-adder chain. The miss is within
the 45 ps that placement is allowed before the clock tree, so it is left to
the repair after the tree.

3. Not checked
==============

Hold was not judged at this stage, since the clocks are ideal before the
tree. The ``shift`` mode was checked only by the early sign-off run, which
has no slack check.
