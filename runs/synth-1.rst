.. ============================================================================
.. synth-1.rst
.. First synthesis of the full design
.. ============================================================================

===============================
Run synth-1: first synthesis
===============================

1. What was run
===============

The full RTL was synthesized flat at SS with LVT, RVT and SLVT cells and a
909 ps clock (``make synth``), and once more with every module kept as a
group to count cells by unit (``make synth-units``). The product array has
21 columns (``PA_COLS`` = 21), the widest that the plan allows and the only
width that gives one vector per cycle. The block came out below the 50,000
cell estimate at that width, so no narrower array was tried, and nothing
was added to reach the estimate.

2. Results
==========

The following table gives the cells by unit from the grouped run. The top's
cells are those that the optimizer moved across unit borders.

+--------------------------+--------+--------------+
| Unit                     | Cells  | Plan         |
+==========================+========+==============+
| Covariance accumulator   | 12,891 | 20,000       |
+--------------------------+--------+--------------+
| Solver                   | 11,055 | 10,000       |
+--------------------------+--------+--------------+
| Target adaptation        | 5,676  | 4,000        |
+--------------------------+--------+--------------+
| RX front end             | 2,603  | 4,000        |
+--------------------------+--------+--------------+
| Noise generator          | 2,237  | 4,000        |
+--------------------------+--------+--------------+
| Configuration            | 1,575  | 2,500        |
+--------------------------+--------+--------------+
| TX                       | 1,269  | 1,500        |
+--------------------------+--------+--------------+
| Top                      | 1,051  |              |
+--------------------------+--------+--------------+
| Coefficient store        | 280    | 1,500        |
+--------------------------+--------+--------------+
| Window control           | 202    |              |
+--------------------------+--------+--------------+
| Reset synchronizer       | 4      | 300          |
+--------------------------+--------+--------------+
| Total                    | 38,843 | 50,000       |
+--------------------------+--------+--------------+

The flat run gave 37,993 cells, 8,092 of them registers, 7,700 um2 of cell
and macro area, and 9.6% SLVT cells. The netlist was proved equal to the RTL.
With ideal clocks and no wires the worst setup slack was +68 ps on ACLK and
+62 ps on TCLK, and the worst hold slack +24 ps.

3. Notes
========

The synthesis estimate reported TCLK missed by 95 ps, because it does not
count the insertion of TCLK's own divider and pin buffer. Static timing of
the same netlist shows +62 ps on that path.
