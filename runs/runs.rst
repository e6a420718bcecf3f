.. ============================================================================
.. runs.rst
.. Table of flow and sign-off runs
.. ============================================================================

======================
Kirtle-NPA Run Table
======================

1. Runs
=======

Each row is one run that decided something. Times are at SS in ``func``
with OCV and uncertainty. WNS and TNS are setup figures in ps. A dash means
that the stage did not give the figure.

+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| Run            | Commit  | Stage     | Cells           | WNS    | TNS    | Hold   | Overflow | DRC | Area um2  |
+================+=========+===========+=================+========+========+========+==========+=====+===========+
| synth-1        | b1dec75 | synthesis | 37,993          | -      | -      | -      | -        | -   | 7,700     |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| place-1        | b1dec75 | detailed  | 41,615          | -15.2  | -166.8 | -      | -        | -   | 8,539     |
|                |         | placement | (with taps and  |        |        |        |          |     |           |
|                |         |           | macros)         |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+

2. Records
==========

The records of the runs are the following files in this folder:
``synth-1.rst``, ``place-1.rst``.
