# Kirtle-NPA

Kirtle-NPA is the target and noise-predictor adaptation engine of a two-dimensional magnetic recording
read channel: one flat block, `kirtle_npa`, in ASAP7 at 1.1 GHz, with about 42,500 placed cells and
nine SRAM macros. It takes four samples per reader and the tentative bits of two tracks per cycle on a
forwarded-clock RX interface at the west edge, adapts the 2-D target and the noise predictors of 16 bit
conditions, and streams predictor sets and register responses on a forwarded-clock TX interface at the
east edge.

![kirtle_npa routed (run route-3)](doc/images/kirtle_npa_routed.png)

The picture shows the routed block of run route-3 (signal wires, without cells or the supply mesh): the eight
covariance macros in the south band with their pin channels, the coefficient macro at the east edge, and the
RX lanes at the west edge. `doc/images/kirtle_npa_placed.png` shows the placed cells and fences of run route-3.

## Status

**Release 1.0.** The layout built by the flow of commit 11f4581 (run route-3, with 420 spare cells) is
**signed off**: the whole sign-off run full3 on that commit ended in SIGNOFF PASS (30 checks passed; frozen,
antenna, levels and record not applicable) and wrote `runs/signoff.csv`. The release run rel1 (`make signoff`,
which runs the sign-off command with `--release`) on commit 78b0141 ended in SIGNOFF PASS with 31 checks passed,
all 31 planted faults caught and every figure equal to the record, and the own checks passed. `make signoff`
from a clean clone of commit bbae371 (run rel3, 40 minutes) rebuilt the same layout from the RTL and repeated
the release with the same figures; an earlier clean-clone run (rel2) had failed four faults for want of the
placed DEF and netlist, which `make signoff` now builds. `runs/release-1.rst` records the three runs. The RTL is frozen;
since commit 645e734 only simulation-only code (the synchronizer settling model and the assertions' reset
guard) changed, and the synthesized netlist is byte-identical. `signoff/pending` is empty, so it is not present.
The run records are in `runs/` (`runs/runs.rst`, run route-3 in `runs/route-3.rst`).

The following table compares the specification's targets with the measured figures. Sign-off figures come
from run full3 and the own checks from the same routed layout (`make clock-report layout-figures four-state
scan-shift-routed check-handoff`), all at commit 11f4581.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS | full3 |
| Setup slack, worst mode and corner | 0 ps or more | +23.0 ps (func, SS); shift +790 ps | full3 |
| Hold slack, worst mode and corner | 0 ps or more | +7.7 ps (func and shift, FF) | full3 |
| Die area, goal of the frozen outline | 16,400 to 16,550 um2 | 16,476 um2 | full3 |
| Vector rate, shortfall | 0 | 0 | full3, bench workload run |
| Solve after a window close | 4,000 cycles | 3,782 cycles | full3, bench workload run |
| ACLK insertion, skew (flops and macros) | 350 ps, 80 ps | 205.9 ps, 30.9 ps | clock report, SS with OCV |
| TCLK insertion to its pin; divider arrival | 420 ps; 260 ps | 331.0 ps; 176.4 ps | clock report |
| RCLK insertion, lanes 0, C, 1 | 200 ps | 126.3, 126.8, 127.2 ps | clock report |
| RX lane skew, lanes 0, C, 1 | 35 ps | 18.2, 7.4, 11.7 ps | clock report |
| RX skew over all lanes | 60 ps | 24.4 ps | clock report |
| TX pin spread against `tclk` | 50 ps | 26.5 ps | clock report |
| Static IR drop per rail | 2.5% | 1.52% VDD, 1.62% VSS | full3 |
| SLVT share | 35% | 6.1% of 42,119 functional cells | layout figures |
| Aspect ratio, starting utilization | 1.3:1, 54% | 1.30:1 core, 54% (57.6% after routing) | flow, layout figures |
| Cells | about 50,000 | 37,132 logic cells, 42,539 placed (420 of them spares) | full3 |
| Spare cells | about 1% or less | 420 in 30 groups on a 6 x 5 grid (1.0%) | flow, layout figures |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, grid to M9 | full3 routing check |
| RTL line and branch coverage | 90% | 99.3%, 99.3% | full3 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | full3 |
| Planted faults caught | all | 31 of 31 (28 in full3, 3 more in a release) | rel1, rel3 |
| No unknown control output after reset | none | none (from X, all 0 and all 1) | four-state run |
| Scan shift through all eight chains | pass | pass, 1,005 to 1,006 flops a chain | scan shift, routed netlist |
| Hand-off model against the routed block | within 9 ps | within 5.8 ps at SS and FF | boundary timing |

The power of the workload at TT is 87.8 mW, of which the macros draw 64.5 mW: the sign-off adds the
specification's 1.5 mW per register file and 1.0 mW for the coefficient macro to the macros' own Liberty
power. With the macros at exactly the specification's figures the same drop analysis gives 1.23% and 1.41%.

### Closed in this release

- The outline goal of the frozen netlist (die area) is met, with the spares added after the floorplan.
- Every review row that a check can see has a planted fault, and so has each of the project's own checks;
  the review record (section 5) lists them. R10 changed nothing and has none.
- The aligner's spare cycle is shown by a synchronizer settling model in the bench; runs `align` and
  `resets` fail without it.
- Both control mutants that survived full2 are caught (run `bad_packets`, and a directed phase of run `reads`).
- The steal assertions no longer fire from a random start state before reset.
- Hand-off views that a top can close against are committed in `handoff/` and compared at every sign-off.

### Open points

- R7's read-side hold and S5's idle word before a header are caught only by unit benches, because no bench
  case sends words between a lane reset and its marker or a response just before a header. R9's fault
  covers only the pin half of the fix, and the timing and clock-report covers of R2, the slow-corner timing
  of R8, the four-state cover of R1 and the crossings cover of S4 have no fault of their own.
- The clock report judges lane placement only through timing: a lane flop moved after the tree, with its
  clock wire grown as much as its data wire, passes.
- The settling model only delays a change by a cycle; it never shows a wrong intermediate Gray value. The
  random-start assertion runs were made in the simulator only, since the netlist runs carry no assertions.
- The directed `reads` phase takes the read-to-solve latency (3,783 cycles) from the RTL, and checks only the
  number of sets. A set that starts one word time late, which the specification allows, is not checked.
  On the final netlist the `reads` run now takes about 39 s a start in the sign-off's gate-level runs.
- The hand-off mode SDCs, written by the timer, carry no comment per exception; the reasons stand in
  `constraints/`. The boundary script's RX window rows test the context figures against a stand-in
  equalizer, and the scan description is checked flop by flop but its connections only by the scan shift
  run.
- The sign-off DRC samples 36 of 180 windows; 80 compare points of the product array in the RTL check rest
  on random cycles rather than a proof.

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
| `handoff/` | committed hand-off views: LEF abstract, timing models, hand-off and context SDCs, pin order, scan chains |
| `tests/faults/` | planted faults that the sign-off's fault check applies |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model's tests, the check that the committed
cases are regenerated exactly, the sign-off command on the lock, design, bench, coverage and mutants, synthesis,
the flow through placement with its checks, the floorplan check, equivalence of the placed scan netlist
with the RTL, the scan shift and four-state simulations, the early sign-off run on the placed layout, and a
picture. It took about five minutes on eight threads in a clean clone.

The project needs the machine's `signoff` command, which is its sign-off, and the tools listed with their
versions in `tools/README.rst`. Build results go to `build/`.

`make signoff` rebuilds the layout from the RTL to GDS, builds and checks the hand-off views, runs the
whole sign-off command as a release run (every check and planted fault, nothing open) and then the
project's own checks: the clock targets (`scripts/clock_report.tcl`), utilization and SLVT share, the
four-state run and the scan shift of the routed netlist. `SIGNOFF_FLAGS=--record` cannot go with a
release run; the record is renewed by a run of its own (`signoff run signoff/kirtle_npa.toml --record`).

`make handoff` builds the hand-off views into `build/handoff/`: GDS, LEF abstract, slow, typical and fast
timing models, routed netlist, SPEF, hand-off and context SDCs, pin order and scan chain description.
`make check-handoff` checks them and times the block's boundary with the model against the routed block
(`scripts/boundary_timing.tcl`), and `make handoff-commit` copies the committed views into `handoff/`.
`doc/integration.rst` tells a chip top how to use them.
