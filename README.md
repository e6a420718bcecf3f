# Kirtle-NPA

Kirtle-NPA is the target and noise-predictor adaptation engine of a two-dimensional magnetic recording
read channel: one flat block, `kirtle_npa`, in ASAP7 at 1.1 GHz, with about 42,000 placed cells and
nine SRAM macros. It takes four samples per reader and the tentative bits of two tracks per cycle on a
forwarded-clock RX interface at the west edge, adapts the 2-D target and the noise predictors of 16 bit
conditions, and streams predictor sets and register responses on a forwarded-clock TX interface at the
east edge.

![kirtle_npa routed (run route-2)](doc/images/kirtle_npa_routed.png)

The picture shows the routed block of run route-2 (signal wires, without cells or the supply mesh): the eight
covariance macros in the south band with their pin channels, the coefficient macro at the east edge, and the
RX lanes at the west edge. `doc/images/kirtle_npa_placed.png` shows the placed cells and fences of run place-1.

## Status

The layout of commit 1dddf20 (run route-2) is **signed off**: the whole sign-off run full2 ended in
SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable), and the
project's own checks of the targets that the command does not measure passed on the same layout. The RTL is
frozen at commit 645e734. `signoff/pending` is empty, so it is not present. `make signoff` from a clean
clone of commit e3e114f rebuilt the layout from the RTL and gave SIGNOFF PASS again, with the run's figures
within the recorded ones and the same clock figures, in about 20 minutes.

The following table compares the specification's targets with the measured figures. Sign-off figures come
from run full2 and the own checks from the same routed layout (`make clock-report layout-figures four-state
scan-shift-routed`), all at commit 1dddf20, whose RTL is that of 645e734.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS | full2 |
| Setup slack, worst mode and corner | 0 ps or more | +32.4 ps (func, SS); shift +788 ps | full2 |
| Hold slack, worst mode and corner | 0 ps or more | +6.5 ps (func and shift, FF) | full2 |
| Vector rate, shortfall | 0 | 0 | full2, bench workload run |
| Solve after a window close | 4,000 cycles | 3,782 cycles | full2, bench workload run |
| ACLK insertion, skew (flops and macros) | 350 ps, 80 ps | 205.3 ps, 29.9 ps | clock report, SS with OCV |
| TCLK insertion to its pin; divider arrival | 420 ps; 260 ps | 332.7 ps; 177.0 ps | clock report |
| RCLK insertion, lanes 0, C, 1 | 200 ps | 126.4, 128.0, 126.2 ps | clock report |
| RX lane skew, lanes 0, C, 1 | 35 ps | 22.0, 13.0, 15.6 ps | clock report |
| RX skew over all lanes | 60 ps | 27.8 ps | clock report |
| TX pin spread against `tclk` | 50 ps | 26.6 ps | clock report |
| Static IR drop per rail | 2.5% | 1.52% VDD, 1.62% VSS | full2 |
| SLVT share | 35% | 8.0% of 42,146 cells | layout figures |
| Aspect ratio, starting utilization | 1.3:1, 54% | 1.30:1 core, 54% (57.3% after routing) | flow, layout figures |
| Cells | about 50,000 | 37,132 logic cells, 42,146 placed | full2 |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, grid to M9 | full2 routing check |
| RTL line and branch coverage | 90% | 99.1%, 99.2% | full2 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | full2 |
| No unknown control output after reset | none | none | four-state run |
| Scan shift through all eight chains | pass | pass, 1,005 to 1,006 flops a chain | scan shift, routed netlist |

The power of the workload at TT is 87.9 mW, of which the macros draw 64.5 mW: the sign-off adds the
specification's 1.5 mW per register file and 1.0 mW for the coefficient macro to the macros' own Liberty
power. With the macros at exactly the specification's figures the same drop analysis gives 1.23% and 1.41%.

### Open points

- Two control-logic mutants survive: an inverted `stream_owed` in the coefficient store, which changes no
  output in any case the specification defines, and bit 11 of the bad-packet counter, which needs 2,048 bad
  packets. The bars are met with them.
- The spare ACLK cycle of the aligner adds margin against synchronizer settling, which no simulation without
  delays can show; its run shows only that alignment still works with it.
- The RTL steal assertions can fire at time zero from a random start state before reset, because the reset
  is then a random known value; the sign-off's netlist runs hold no assertions, and every RTL run starts with
  reset.
- The timing models leave out the TX hold multicycle (an exception with `-through`), so a top must apply it.
  The hand-off SDCs source the sign-off helper and need `::clock_tree_built` set.
- The sign-off DRC samples 36 of 180 windows; two draws were clean.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/kirtle_npa.f` lists them |
| `models/` | behavioural models of the two SRAM macros |
| `model/` | bit-exact reference model, solver reference and case generator |
| `tests/cases/` | bench inputs and expected outputs, generated by `model/gen_cases.py` |
| `tb/` | top-level self-checking testbench, four-state and scan shift benches; `tb/unit/` unit benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, pins, fences, power grid, scan and placement scripts and settings |
| `scripts/` | own checks: floorplan, clock targets, layout figures, CI steps |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, solver, integration notes, review record |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model's tests, the check that the committed
cases are regenerated exactly, the sign-off command on the lock, design, bench, coverage and mutants, synthesis,
the flow through placement with its checks, the floorplan check, equivalence of the placed scan netlist
with the RTL, the scan shift and four-state simulations, the early sign-off run on the placed layout, and a
picture. It takes about seven minutes on eight threads.

The project needs the machine's `signoff` command, which is its sign-off, and the tools listed with their
versions in `tools/README.rst`. Build results go to `build/`.

`make signoff` rebuilds the layout from the RTL to GDS, runs the whole sign-off command and then the
project's own checks: the clock targets (`scripts/clock_report.tcl`), utilization and SLVT share, the
four-state run and the scan shift of the routed netlist. `make handoff` builds the GDS, LEF abstract,
slow, typical and fast timing models, netlist, SPEF, SDCs and pin order into `build/handoff/`, and
`make check-handoff` checks them.
