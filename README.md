# Kirtle-NPA

Kirtle-NPA is the target and noise-predictor adaptation engine of a two-dimensional magnetic recording
read channel: one flat block, `kirtle_npa`, in ASAP7 at 1.1 GHz, with about 50,000 cells and nine SRAM
macros. It takes four samples per reader and the tentative bits of two tracks per cycle on a
forwarded-clock RX interface at the west edge, adapts the 2-D target and the noise predictors of 16 bit
conditions, and streams predictor sets and register responses on a forwarded-clock TX interface at the
east edge.

The specification is in `doc/` (Kirtle-NPA Specification, Interface, Solver, Integration Notes and the
Design Review Record). The tools and their versions are listed in `tools/README.rst`.
