# Kirtle-NPA

Kirtle-NPA is the target and noise-predictor adaptation engine of a two-dimensional magnetic recording
read channel: one flat block, `kirtle_npa`, in ASAP7 at 1.1 GHz, with about 42,500 placed cells and
nine SRAM macros, a drop-in speed grade of the same block at 1.2 GHz, a drop-in low-power build at
1.1 GHz, a derivative of that build in a 12% smaller outline, a derivative in release 1.0's slot whose
memories are all 128-word two-port register files, and the low-power build laid out again with far fewer cells
added for hold (release 1.7). It takes four samples per reader and the tentative bits of two tracks per cycle on a
forwarded-clock RX interface at the west edge, adapts the 2-D target and the noise predictors of 16 bit
conditions, and streams predictor sets and register responses on a forwarded-clock TX interface at the
east edge.

![kirtle_npa routed (run r19-rel)](doc/images/kirtle_npa_routed.png)

The picture (written by `make route-picture`) shows the routed release 1.0 of release 1.8, run r19-rel (signal
wires, without cells or the supply mesh): the eight covariance macros in the south band with their pin channels, the coefficient macro at the east edge, and the
RX lanes at the west edge. `doc/images/kirtle_npa_placed.png` shows the placed cells and fences of run route-3,
`doc/images/kirtle_npa_eco1.png` (written at commit 2446f61 by `make eco-picture`) the nets and spare cells of
the metal ECO 1 on the layout of run eco1-2, and `doc/images/kirtle_npa_1200.png` (written by `make grade-route-picture`) the routed
1.2 GHz grade of run grade-2, and `doc/images/kirtle_npa_lp.png` (`make lp-route-picture`) the routed low-power
build of run lp-g, and `doc/images/kirtle_npa_compact.png` (`make compact-route-picture`) the routed compact
outline of run cp11, with its congestion map at global route in `doc/images/kirtle_npa_compact_congestion.png`
(`make compact-congestion-picture`), and `doc/images/kirtle_npa_regfile.png` (`make regfile-route-picture`) the
routed register-file derivative of run rf5, with its congestion map at global route in
`doc/images/kirtle_npa_regfile_congestion.png` (`make regfile-congestion-picture`), and
`doc/images/kirtle_npa_lpr.png` (`make lpr-route-picture`) the routed release 1.7 of run lpr-1, with its
congestion map at global route in `doc/images/kirtle_npa_lpr_congestion.png` (`make lpr-congestion-picture`).

## Status

**Release 1.8** repairs four defects of the shared RTL in every build (Kirtle-NPA Specification, section 17):
a predictor set could be held on TX by register reads at the allowed rate and a solve's set lost, reads beside
a set were dropped where the reference model called them safe, a `COEF` read just after the first sample word
stalled the response queue for 128 cycles, and a set's header could wait up to 265 cycles behind register
responses where the interface gives 40. A set's idle word and header now go ahead of waiting responses, each
response owes the set one data word, and until the 128 default writes have ended the store answers register
reads with the default word beside them, without a macro cycle. Kirtle-NPA Interface, revision 1.4, gives the
no-drop read rate (one per eight `aclk` cycles), the span in which faster reads can be dropped (from 20 cycles
before a solve's last coefficient write to 4 cycles after its set's last data word) and the set's bounds (header
within 40 cycles of that write, last word within 1,608). Run Record: TX Framing and Default Writes, Release 1.8
(`runs/tx-1.rst`) and Run Record: Set Start under Read Load, Release 1.8 (`runs/tx-2.rst`) give the defects,
the cases that fail before the repair and pass after it, the model's rules and the layouts.

Releases 1.0 to 1.5 and 1.7 are **laid out** from the repaired RTL by their own flows (commit c2fe679).
Release 1.0 takes its released core and fence rows as settings, so that its abstract and pins stay those that
every drop-in build keeps, and every build places each TX pin's launch flop, inverter and port buffer in the row
of its pin. Release 1.1 is laid out from its own RTL by release 1.0's flow and settings, in release 1.0's slot,
where it was a metal ECO of release 1.0's layout: the ECO finds its nets in release 1.0's netlist by their logic
function, and the netlist of the repaired RTL has neither the STEP read select nor the read data inverter that it
joins. The ECO's make rules (`eco/metal_eco.mk`), its stage (`flow/eco1.tcl`), net finder
(`scripts/eco1_nets.py`) and connection faults (`tests/faults/eco_rewire.py`) stay in the tree, outside `make
signoff` and CI, and run at commit 2446f61. The register-file derivative's tree drives its leaves with BUFx6f.

Release run rel27 ran `make signoff` from a clean clone of commit 102dd8f placed beside the checkout, so that the
lock check applied, in 97 minutes (15:46 to 17:23, 31 GB of build folder); later commits change documents only.
All seven release runs ended in **SIGNOFF PASS** (31 checks passed each; planted faults 35 of 35 for release 1.0,
11 of 11 for release 1.1, 18 of 18, 27 of 27, 29 of 29, 35 of 35 and 29 of 29 for releases 1.2 to 1.5 and 1.7;
record 18 of 18 each), and all 155 own-check steps passed, so releases 1.0 to 1.5 and 1.7 are **signed off as
releases**. The seven routed DEFs are the table's, byte for byte.

The following table gives the layouts of release 1.8 (commit c2fe679). Setup and hold slack come from the
record runs rec19 (sign-off `--only` bench, size, placement, routing, power, slack, sdc, constrained and
exceptions, with `--record`), the standard cells' power from the release run's power checks, and the other figures
from the project's own checks of the same layouts. Every path through a macro rests on its typical-only view and
is an estimate.

| Build | Routed DEF | Setup, SS | Hold, FF | ACLK skew | RX over all lanes | TX spread | Standard cells, TT |
|---|---|---|---|---|---|---|---|
| Limit | - | +10 ps | 0 ps | 80 ps | 60 ps (30 ps from 1.4) | 50 ps | 1.4, 1.5, 1.7: no higher than 1.3 |
| 1.0 | 477b18f0 | +29.7 ps | +7.4 ps | 31.0 ps | 17.9 ps | 40.2 ps | - |
| 1.1 | 965a46a4 | +26.4 ps | +5.7 ps | 28.3 ps | 22.0 ps | 34.3 ps | - |
| 1.2 (1.2 GHz) | d0b954aa | +20.3 ps | +7.5 ps | 27.4 ps | 27.7 ps | 34.9 ps | - |
| 1.3 | d61058d6 | +20.7 ps | +6.9 ps | 34.0 ps | 24.8 ps | 15.1 ps | 20.830 mW |
| 1.4 (compact) | a29243ca | +17.3 ps | +5.3 ps | 59.1 ps | 10.0 ps | 12.0 ps | 20.607 mW |
| 1.5 (register files) | 02242180 | +21.6 ps | +5.1 ps | 61.7 ps | 8.0 ps | 10.1 ps | 20.708 mW |
| 1.7 | 89de29fd | +19.1 ps | +7.3 ps | 58.0 ps | 7.1 ps | 18.7 ps | 20.636 mW |

Release 1.7's cells added for hold are 605 (183 on macro inputs) against release 1.3's 1,604 (1,036), under the
ceilings of half and a third (802 and 345); its leakage is 1.2069 against 1.2119 mW and its cell area 6,302.1
against 6,376.3 um2. The hand-off models are within their tolerance (9 ps, the grade's 8.25 ps) of every routed
block. Release 1.0's abstract and pin file are unchanged, and the releases in its slot keep them; the compact
outline's abstract and pin file in `handoff/compact/` change, since its fences follow its cells. Every build's
timing models, mode and context SDCs and scan description are committed anew in `handoff/`.

### Closed in release 1.8

- Release runs of all seven layouts in SIGNOFF PASS (rel27), with all 155 own-check steps passed, release 1.0's
  and release 1.1's among them.
- A clean clone of f7b09d4 with an empty home folder passed CI, 35 of 35 steps, in 18.0 minutes beside the
  release run.
- Defects mended in every build's RTL, each with a case that fails before its repair and passes after it: a set is
  never held on TX and every solve's set arrives (case `read_load`), reads one per eight cycles are never dropped
  across set starts and swaps (case `swap_reads`), a `COEF` read after the first sample word no longer stalls the
  queue (case `first_coef`; these three fail on commit 996fdb5), and a later set's header leaves within 40 cycles of
  its solve's last coefficient write under reads at one per four cycles (case `header_load` under `make
  tx-framing`: 265 cycles on commit 99e5fd4, 25 now). The TX framing check fails any later set whose header or
  last word misses its bound in every lane's runs.
- The reference model's response, set start and set end rules are bounds of the RTL, with tests that pin them.
- The locked testbenches are the project's copies, the unit testbench of the register bank and framer among them,
  and all pass; `tb/pending` holds no row.
- Release 1.1 laid out from its own RTL in release 1.0's slot, with its hand-off views in `handoff/eco1/`.
- Interface corrections: the read-drop span and the set bounds (revision 1.4), lane reset words and the marker
  after a lane reset (31 words), the RX latency from capture to stream position (6 to 8 `aclk` edges), lane phases,
  realignment, `WINDOW_LEN` clamping, visibility cycles, the first window, the empty `LANE_RESET` write, the
  solver's floor, and region 0. `make rx-latency` (CI) measures the RX figures against their stated bounds.
- The design reviews of the repair and of the set start (Kirtle-NPA Design Review Record, sections 13 and 14).

### Open points of release 1.8

- The start guard's inverted flop (Kirtle-NPA Specification, section 9.2) can no longer lose a set, so no test can
  catch it: it is control mutant 91 of the sign-off's draw and survives in every build's run (rel27), beside
  the earlier survivors 0 and 99 of the low-power builds (and 22 of the derivative); release 1.0's draw catches 19
  of 20 control mutants and 30 of 30 over all modules.
- The model's response rule was measured against the RTL by simulations outside the project (a probe for release
  1.8's first framer, and the review's 624 runs of the register bank, store and framer for the current one); the
  project repeats the cases, the model's tests and the TX framing monitor. The model's header and end bounds lie
  up to three cycles beyond the interface's 40 and 1,608.
- The first usable marker after a lane reset reaches 31 words at one seed with late synchronizer settling, so
  rule 4's 31 words has no margin there.
- Release 1.1 is no longer a metal-only change of release 1.0: its cells are placed anew, so a chip top that made
  release 1.0's base layers cannot take release 1.1 by metal masks alone; the metal ECO's steps run at commit
  2446f61 only.
- Release 1.7's hold ceilings come from release 1.3's layout of each RTL and move with it (1,617 and 1,201 on the
  first framer of release 1.8, 1,604 and 1,036 now); release 1.7's count of 605 (183 on macro inputs) has varied
  from 589 to 887 over near-identical RTL.
- The derivative's tree leaves are driven by BUFx6f to keep its standard cells under release 1.3's (20.708 against
  20.830 mW in the record runs), and its ACLK skew rose from 35.8 ps to 61.7 ps (limit 80 ps). Hold at FF is +5.1
  to +7.5 ps in every build.

The paragraphs below describe releases 1.7 to 1.0 as they were signed off, on the RTL before release 1.8 and on
layouts that release 1.8 replaces. Their figures and DEFs are those of their own runs.

**Release 1.7** is release 1.3's netlist laid out again in release 1.0's slot with far fewer cells added for hold
(Kirtle-NPA Specification, section 16), and it replaces release 1.3 for new builds. Function, patched sources,
constraints, modes, clocks, port budgets, testbench, die, LEF, pins and their positions, core, fences, macro
places, power grid and spares are release 1.3's. It is built by `make lpr-NAME` (`lpr/lpr.mk`) in `build/lpr/`,
where synthesis of release 1.3's sources gives release 1.3's netlist and placed DEF byte for byte, and it differs
from the tree stage on: the RX lane trees are built first with matched input chains and the register files'
leaves hang one level up (release 1.4's levers), one or two BUFx2 go beside each macro input that still misses
the repair's margin (`lpr/macro_pin_buffers.tcl`), and the repair pads only the ends that miss (release 1.5's).
Every new setting defaults to the released value. The layout of commit ad2e00e (run lpr-1, routed DEF md5
0ba9d5bb) passed its whole sign-off in the record run lpr_full2 (SIGNOFF PASS, 30 passed, 26 of 26 faults outside
the release set), which wrote its rows of `runs/signoff.csv`. The layout is **signed off as a release**: `make signoff` from a clean clone of commit 0582bd7 placed
beside the project's checkout, so that the lock check applied (run rel23, 95 minutes), ended in SIGNOFF PASS for
all seven release runs, release 1.7 (31 passed, 29 of 29 planted faults, record 18 of 18) and releases 1.0 to 1.5,
and passed all 156 own-check steps, the four comparisons with release 1.3 among them. The six earlier layouts'
routed DEFs are byte-identical to their releases' (719ce8e0, f142ee2a, f7bc991a, 40841ed1, bec76d4c, a44d1a73),
and release 1.7's is lpr-1's. A first attempt, rel22, ran the machine out of memory with six sign-off runs at once
and was stopped, so the lanes now share four slots for their whole sign-off runs. Run Record: Hold Recovery, Release 1.7
(`runs/hold-1.rst`) gives the count, the tree breakdown, the layout and each repaired macro input.

Cells added for hold are now counted by their role on the net, not by the repair's name for them (`make
hold-cells`): every buffer that the routed netlist adds to the placed one, that carries no clock and that drives
one pin, by kind. The following table compares release 1.7 with release 1.3. Sign-off figures come from the release run rel23,
which measured release 1.3's layout again by the same checks; clock, layout and hold figures from the project's
own checks of the same layouts (`make lpr-clock-report lpr-layout-figures lpr-check-handoff lpr-hold-cells
lp-hold-cells`). Every path through a macro rests on its typical-only view and is an estimate.

| Target | Limit | Release 1.7 | Release 1.3 |
|---|---|---|---|
| Sign-off, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, release run (rel23) and record run (lpr_full2) | SIGNOFF PASS |
| Synthesized netlist, placed DEF | release 1.3's | byte-identical (`make lpr-synth-compare`) | - |
| Die, LEF and pin file; pin positions | release 1.0's | equal; all 116 equal | equal |
| Cells added for hold: all kinds | at most half of release 1.3's (751) | 580 | 1,502 |
| on macro inputs | at most a third (336) | 181 (129 beside the pins, 52 of the repair) | 1,009 |
| on RX inputs, scan paths, other | none | 296 (the matched chains), 84, 19 | 166, 111, 216 |
| Repaired macro inputs, median overshoot of the 10 ps margin at FF | reported | 65, +7.98 ps | 452, +25.13 ps |
| Setup slack, SS, func | +10 ps | +19.7 ps (estimate through the macros) | +19.5 ps |
| Hold slack, FF, both modes | 0 ps | +4.9 ps | +8.4 ps |
| Standard cells' power, sample phase, TT, same run | no higher than release 1.3 | 20.566 mW (-1.1%) | 20.798 mW |
| Sign-off groups: clock, sequential, combinational, leakage | leakage no higher | 3.661, 10.405, 6.500, 1.210 mW | 3.642, 10.403, 6.753, 1.213 mW |
| Cell area (layout figures), SLVT share | no higher; 35% SLVT | 6,291.4 um2, 6.0% | 6,369.6 um2, 6.2% |
| Wire length (sign-off) | none | 258,088 um | 259,189 um |
| ACLK insertion, skew | 350 ps, 80 ps | 212.4 ps, 61.2 ps | 213.2 ps, 40.7 ps |
| TCLK insertion | 420 ps | 352.6 ps | 362.7 ps |
| RCLK insertion, worst lane | 200 ps | 129.4 ps | 141.3 ps |
| RX lane skew, worst lane; over all lanes | 35 ps; 30 ps | 5.0 ps; 11.2 ps | 16.8 ps; 49.1 ps |
| TX pin spread against `tclk` | 50 ps | 16.0 ps | 19.3 ps |
| Static IR drop, worst rail | 2.5% | 1.62% (estimate) | 1.62% (estimate) |
| Spare cells on release 1.0's grid | 420 | 420 | 420 |
| Clock leaves; pins per leaf, median and largest | none | 258; 24, 50 | 339; 22, 35 |
| Planted faults caught | all | 29 of 29 (rel23) | 27 of 27 (rel23) |
| Scan shift through all eight chains | pass | pass (placed and routed netlists) | pass |
| Hand-off model against the routed block | 9 ps | within 4.1 ps | within 8.3 ps |
| Equivalence | equivalent | synthesized and placed netlists against the RTL: EQUIVALENT; routed: the sign-off's `equiv` and `rtl` | equivalent |

The congestion map at global route (`doc/images/kirtle_npa_lpr_congestion.png`) shows no overflow once the router's
third extra pass has ended. Its tightest spot is the band's top between the middle pairs (78.7 to 80.9 um by 31.9 to
34.2 um, 102% of what detailed routing can fill, over 0.0% of the die), as in releases 1.4 and 1.5. The 129 pin
buffers stand west of the coefficient macro, about 45 um from that spot.

### Closed in release 1.7

- The build's release run, SIGNOFF PASS in rel23 (`make signoff`, clean clone of 0582bd7 beside the checkout),
  beside releases 1.0 to 1.5, all with the lock check applied, with the comparisons against release 1.3 from the
  same run, and its record run lpr_full2. rel23 took 95 minutes (rel21: 91 minutes for six lanes) and 32 GB of build
  folder (rel20: 27 GB), and at most 34 GB of memory.
- Planted faults caught in rel23: 35 of 35 (release 1.0), 9 of 9 (ECO 1), 18 of 18 (the grade), 27 of 27 (release
  1.3), 29 of 29 (release 1.4), 35 of 35 (release 1.5) and 29 of 29 (release 1.7), 182 in all (151 in rel21).
- Every target of the hold recovery: cells added for hold 580 of a 751 ceiling, 181 on macro inputs of 336, the
  RX skew over all lanes at 11.2 ps against 30 ps, setup +19.7 ps and hold +4.9 ps, and the standard cells' power
  (20.566 against 20.798 mW), leakage (1.2103 against 1.2130 mW) and cell area (6,291.4 against 6,369.6 um2) below
  release 1.3's.
- The count by role (H1): 1,502 on release 1.3's layout, where the name count gave 1,497; it fails release 1.3's
  layout with the build's ceilings (`make lpr-hold-base`) and fails 156 buffers planted beside macro pins under a
  new name (fault `lpr_pin_side_buffers`).
- Release 1.6's open point on the repair's first buffer at the driver of a macro input, for release 1.7's layout:
  the 129 pin buffers go beside the pins before the repair, and the repair put a cell at the driver on one input
  (`wd_in[1]`); the layouts of releases 1.3 to 1.5 keep their buffers.
- `make macro-clock-pins` now checks the number of two-port macros against the layout's setting (8, or 9 for the
  derivative) and fails a DEF without covariance macro 7 (faults `macro_removed`, `regfile_macro_removed`,
  `lpr_macro_removed`).
- Release 1.6's note that the case `resets` fails at `+settle_late=512` is withdrawn: about 4,800 runs of it and
  of the other cases at rates from 0 to 4,095, through `make sim` and the sign-off's bench build, on release 1.0,
  ECO 1 and release 1.3, all passed (Run Record: Hold Recovery, Release 1.7, section 6).
- Rows H1 to H5 of the hold recovery review in the review record (section 12), with their tests.
- CI with release 1.7's early checks (`make lpr-signoff-early lpr-pin-positions`): a clean clone of d2fd0db with an
  empty home folder passed 34 of 34 steps in 17.0 minutes.

### Open points of release 1.7

- 38 of the 65 repaired macro inputs need more than the two pin buffers, which gain about 16 ps where they missed
  by up to 27.7 ps; the repair adds 52 cells to 37 inputs. Two inputs end under the repair's 10 ps margin at FF
  (`wd_in[54]` at 7.35 ps, `wd_in[55]` at 9.38 ps), both above 0 ps. The pin buffers are sized from the
  functional mode alone, since the shift-mode scenes are defined after the hook.
- Hold at FF is +4.9 ps against release 1.3's +8.4 ps, and the ACLK skew 61.2 ps against 40.7 ps (limit 80 ps),
  with fewer and larger clock leaves (up to 50 pins) around the lane trees.
- The RX inputs carry 296 chain cells, more than release 1.3's 166 repair buffers there; a shorter chain was not
  tried.
- The count takes a buffer that drives one pin as a hold cell and one that drives several as a load split: it
  misses release 1.3's one repair buffer that drives two macro pins and counts five buffers of slew and setup
  repair (one in release 1.7).
- One layout was made; no second attempt was needed, so the levers were not weighed one against another.
- `make signoff` runs at most four whole sign-off runs at a time (`SIGNOFF_SLOTS`), because seven lanes at once ran
  the machine's 47 GB out (rel22); with four, rel23 used at most 34 GB.
- The layouts were judged at the tree stage by the repair's own figures and the macro inputs' slacks, and at global
  route by its overflow and the pictures; no placed-paths breakdown by unit was run on release 1.7.
- The planted pin-side buffers of fault `lpr_pin_side_buffers` are added to the routed netlist that the count reads,
  not placed in the DEF.
- Release 1.3's flow and RTL come with it: the restitching stops with an error when a rerun of the tree stage finds
  its own output without the placed chain file beside it, and no proof shows that no register without reset behind
  a new gate is read before its next load (release 1.6's load monitor is a simulation). The leakage stays below
  release 1.3's by only 0.0027 mW.
- The routed netlist rests on the sign-off's `equiv` and `rtl` checks, and the hand-off's netlist, parasitics and
  GDS are built and checked but not committed, as for the earlier releases.

**Release 1.6** is release 1.5's six layouts with the test closure (Kirtle-NPA Specification, section 15): the
test gaps that the earlier records listed are closed by own checks and cases, each planted as a fault and seen
to fail on its bad input, with no RTL, model, constraint, flow setting or layout changed. The routed DEFs of
releases 1.0 to 1.5 are byte-identical (719ce8e0, f142ee2a, f7bc991a, 40841ed1, bec76d4c, a44d1a73), and so
are the locked bench, the limits and the design files' bench lists. `make signoff` from a clean clone of commit
8093eda placed beside the project's checkout, so that the lock check applied (run rel21, 91 minutes), ended in
SIGNOFF PASS for all six release runs and passed all 123 own-check steps. Run Record: Test Closure, Release 1.6
(`runs/closure-1.rst`) gives each check's failing and passing runs.

The following table gives each gap, its check and the result in rel21. Every new check runs in the lane of
`make signoff` of each layout that it applies to, and the planted faults of the six configurations went from
137 to 151.

| Gap (release) | Check | Seen to fail on | rel21 |
|---|---|---|---|
| Routed netlists never through the project's equivalence runs (1.0 to 1.5) | the sign-off's `equiv` (routed netlist against the synthesized one) and `rtl` (against the RTL) checks of each release run | ECO 1's rewiring faults (`equiv`) | all six pass: every register (8,045 or 8,046) and all 1,226 macro inputs proved against synthesis; 7,987 to 7,992 of 8,067 or 8,068 registers proved against the RTL, 80 product-array points over 64 random runs |
| Both clock pins of a two-port macro on one net, read by nothing (1.0 to 1.5) | `make macro-clock-pins` on each routed DEF | macro 6's `wclk` moved to the next clock net | 8 of 8, and 9 of 9 for the derivative, in all six lanes |
| Mutant 22, a covariance read enable stuck at 1 (1.5) | `make regfile-access-monitor`: every enable of the nine macros in every cycle against the schedule of Specification section 14.6 | that change (2,152 misses, the locked bench passes); a write enable held one cycle long (107 misses) | pass, eight cases |
| Registers without reset behind a clock gate read before a load (1.3 to 1.5) | `make load-monitor` (56 bank words, coefficient read register) | TX taking the read register in the cycle of its load | pass in the lanes of 1.3, 1.4 and 1.5 |
| R7's read-side hold, unit bench only (1.0) | case `lane_reset_words` (`make case-runs`) | R7's fault (66 errors) and the sticky lane reset | pass in all six lanes |
| S5's idle word before a header, unit bench only (1.0) | case `resp_before_header` with `make tx-framing` at the ports | S5's fault (a MISS at each of 6 headers; the locked bench passes) | pass in all six lanes |
| `HOLD` untried at t-2 and earlier, near lane resets, beside markers (ECO 1) | cases `hold_offsets`, `hold_lanes` (`make eco-hold-case-runs`) | `HOLD` acting one cycle early (83 and 20 errors) | pass |

### Closed in release 1.6

- Every gap in the table above, with its planted fault caught in rel21: 34 of 34 (release 1.0), 9 of 9 (ECO 1),
  18 of 18 (the grade), 27 of 27 (release 1.3), 29 of 29 (release 1.4) and 34 of 34 (release 1.5).
- The schedule of every macro access, per cycle and per pin, in Specification section 14.6.
- Rows V1 to V4 of the test closure review in the review record (section 11), with their tests.
- The new cases run as own simulations, so the bench, coverage and mutants checks run the same benches as
  before; CI's own simulations add about 26 seconds (CI in a clean clone of 8093eda: 32 of 32 steps in 14.6 minutes).

### Open points of release 1.6

- Three survivors of the mutants check stay listed as it reports them (rel21, as rel20): mutant 0, a redundant
  select of bank word 38, which has no own test and changes no value; mutant 22, now failed by the access
  monitor; and mutant 99, bit 2 of the pivot counter's next value, caught by the case `pivots` outside release
  runs.
- The access monitor runs on the derivative only (release 1.3's coefficient macro has other pins), takes the
  window close as its input and checks enables, not addresses or data. The load monitor is a simulation of eight
  cases, not a proof.
- S5 is caught by the own TX framing check, not by the design's bench, which flags a header without an idle word
  only where no idle word lies between two headers; the reference model refuses every stimulus that would make
  that happen.
- The model takes only IDLE words before an aligning marker, so `lane_reset_words` gives it IDLE words in place
  of the words it sends in each gap. Lane resets between t and t+4 with `HOLD` set are not tried, because the
  model refuses a lane reset from a close until its solve has ended.
- The case `resets` was listed as failing at `+settle_late=512` (seeds 1 to 8); release 1.7 withdrew this, since
  it passes at that rate and could not be made to fail.
- `make eco-equiv` still ends undecided on routed netlists, as listed for ECO 1.
- The hold repair's first buffer at the driver of a macro input stays, because moving it changes the layouts.
- The hand-off's netlist, parasitics and GDS are built and checked but not committed, as for earlier releases.

**Release 1.5** is the register-file derivative of the 1.1 GHz block (Kirtle-NPA Specification, section 14): release
1.3's function, every cycle at the ports and in the read-back, modes, clocks and port budgets, with all nine
memories mapped onto the 128-word by 64-bit two-port register file `fakeregfile_128x64`, as a drop-in for release
1.0's slot (its die, LEF abstract, pins and pin positions). One patch, `regfile/01_wrappers.patch`, applied after
release 1.3's, changes only the bodies of the two memory wrappers; a lockstep bench (`make regfile-lockstep`)
compares old and new wrappers cycle by cycle, and the equivalence checker proves the derivative's RTL against
release 1.3's with both wrappers boxed (`make regfile-equiv-rtl`). It is built by `make regfile-NAME`
(`regfile/regfile.mk`) in `build/regfile/`, with release 1.0's core and fence boxes given as settings, the
coefficient macro at 45.36 um under the TX fence, three west-facing macros two sites west for pin access,
release 1.4's trees with leaf clusters of at most 24 sinks, and a tree-stage repair that pads only the ends that
miss its margin. The layout of commit bf3f456 (run rf5, routed DEF md5 a44d1a73) passed its whole sign-off in
the record run rf_full2 (SIGNOFF PASS, 30 passed, 24 of 24 faults outside the release set), which wrote its rows
of `runs/signoff.csv`. The layout is **signed off as a release**: `make signoff` from a clean clone of commit aebb5ea placed beside the project's checkout, so that the lock check applied (run rel20, 102 minutes), ended in SIGNOFF PASS for all six release runs — the derivative (31 passed, 30 of 30 planted faults, record 18 of 18), release 1.0, ECO 1, the grade, release 1.3 and release 1.4 — and passed all 100 own-check steps (both power comparisons among them), with the five earlier layouts' routed DEFs byte-identical to their releases' (719ce8e0, f142ee2a, f7bc991a, 40841ed1, bec76d4c) and the derivative's standard cells at 20.691 mW against release 1.3's 20.798 mW measured in the same run. Run Record: Register-File Derivative at 1.1 GHz (`runs/regfile-1.rst`)
gives the stamp fault of release 1.4, each layout, rf1 to rf5, and the hold repair's cause.

The following table compares release 1.5 with release 1.3. Sign-off figures come from the record run rf_full2
and, for release 1.3, from rel19 (release 1.3's layout measured again in rel20 by the same power check, with the same figures); clock and layout figures from the project's own checks of the
same layouts (`make regfile-clock-report regfile-layout-figures regfile-check-handoff regfile-hold-buffers`). The
macros' power and drop, and every path through a macro, rest on their typical-only views and are estimates.

| Target | Limit | Release 1.5 | Release 1.3 |
|---|---|---|---|
| Sign-off, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, release run (rel20) and record run (rf_full2) | SIGNOFF PASS |
| Die area; LEF and pin file | 16,400 to 16,550 um2; release 1.0's | 16,476 um2; equal to release 1.0's | 16,476 um2; release 1.0's |
| Pin positions against release 1.0 (placed layout) | equal | all 116 equal | equal |
| Starting, routed utilization | 54% check | 54.9%, 57.7% | 53.0%, 56.2% |
| Setup slack, SS, func | +10 ps | +20.8 ps (estimate through the macros) | +19.5 ps |
| Hold slack, FF, both modes | 0 ps | +6.9 ps | +8.4 ps |
| Standard cells' power, sample phase, TT | no higher than release 1.3 | 20.691 mW (-0.5%) | 20.798 mW |
| Standard cells' power, whole workload run, TT | none | 19.613 mW | 19.693 mW |
| Sign-off groups: clock, sequential, combinational, leakage | none | 3.746, 10.383, 6.562, 1.216 mW | 3.642, 10.403, 6.753, 1.213 mW |
| Macro power, sample phase (estimate) | none | 68.05 mW (nine register files) | 64.56 mW |
| Cell area (layout figures), SLVT share | 35% SLVT | 6,306.1 um2, 7.5% | 6,369.6 um2, 6.2% |
| Wire length, wire capacitance | none | 259,289 um, 40.8 pF | 259,189 um, 44.7 pF |
| ACLK insertion, skew | 350 ps, 80 ps | 205.4 ps, 34.5 ps | 213.2 ps, 40.7 ps |
| TCLK insertion | 420 ps | 361.5 ps | 362.7 ps |
| RCLK insertion, worst lane | 200 ps | 138.6 ps | 141.3 ps |
| RX lane skew, worst lane; over all lanes | 35 ps; 30 ps (60 ps tightened) | 7.6 ps; 17.1 ps | 16.8 ps; 49.1 ps |
| TX pin spread against `tclk` | 50 ps | 24.4 ps | 19.3 ps |
| Static IR drop, worst rail, 1.5 mW in each macro | 2.5% | 1.50% (estimate) | 1.62% (estimate) |
| Hold buffers: all, macro inputs, scan paths | none | 466, 195, 79 (and 296 RX delay cells) | 1,497, 1,009, 107 |
| Planted faults caught | all | 30 of 30 (rel20) | 25 of 25 |
| Scan shift through all eight chains | pass | pass (placed and routed netlists) | pass |
| Hand-off model against the routed block | 9 ps | within 2.4 ps | within 8.3 ps |
| Equivalence | equivalent | RTL against release 1.3's (wrappers boxed), synthesized and placed netlists against its RTL: EQUIVALENT | equivalent |

The congestion map at global route (`doc/images/kirtle_npa_regfile_congestion.png`) shows no overflow; the
hottest area is the band's top over the middle pairs, where the accumulator's sums come back into the band, and
the last channel's mouth under the lowered coefficient macro is no busier than the rows above the band.

### Closed in release 1.5

- The derivative's release run: SIGNOFF PASS in rel20 (`make signoff`, clean clone of aebb5ea beside the checkout),
  beside releases 1.0 to 1.4, all with the lock check applied, and its record run rf_full2.
- Every target at 909 ps in release 1.0's slot: die, LEF and pin file equal to release 1.0's, every pin at its
  position, setup +20.8 ps and hold +6.9 ps, the RX skew over all lanes at 17.1 ps against the tightened 30 ps, and
  the standard cells' power below release 1.3's over the sample phase (20.691 against 20.798 mW) and over the whole
  run (19.613 against 19.693 mW).

- Release 1.4's stamp fault: the settings parser dropped every line after a section's first comment, so the
  grid, floorplan and routing-layer settings were outside their stamps. Fixed (`scripts/config_section.awk`,
  CI step `make config-sections`) and shown: a working folder of the compact outline set back to cp7's
  settings and forward again now gives bec76d4c, where the old parser gave a86872e6.
- The hold repair's overshoot on macro inputs, found on the derivative's first layout: the repair also pads
  inputs that already meet its margin (93 inputs), and puts its first buffer at the driver, where it gains
  2 to 6 ps, so a second and third follow. Both views (repair and sign-off) agree within 5 ps; corners,
  parasitics, the SDC and the Liberty were ruled out. The derivative repairs only missed ends.
- Every fixed count, master and derived place of the macros in the shared scripts is a setting whose default is
  the release's value (M3); releases 1.0 to 1.4 were rebuilt with the new scripts and kept their routed DEFs.
- The derivative's layout at release 1.0's slot, pins and pin positions, with every target met, and its
  sign-off configuration with 30 planted faults: release 1.3's, rebased, and the coefficient wrapper reading on a
  write access, the derate without the new macro, and the lane stack one row off release 1.0's box.
- Rows M1 to M4 of the derivative's review in the review record (section 10), with their tests.

### Open points of release 1.5

- The repair still puts its first buffer at the driver of a macro input that misses, so those inputs end near
  23 ps against the 10 ps aim (195 macro-input buffers). A buffer placed beside the pin before the repair was
  not tried.
- Mutant 22 of the sign-off's draw (the read enable of a covariance macro stuck at 1) survives: the accumulator
  registers its read word every cycle and uses it only after a real read, so no output changes. Release 1.6's
  access monitor (`make regfile-access-monitor`) fails the same change.
- The lockstep bench cannot see a remap of address bit 6 applied alike to both ports. Which net a macro's two
  clock pins share is read by release 1.6's `make macro-clock-pins`.
- The 1.5 mW that the drop analysis gives the coefficient macro is stricter than the requirements' 1.0 mW for a
  single-port macro, because the analysis sets power by macro type.
- The routed netlist is not run through the equivalence checker; each release run's equiv and rtl checks prove it
  (release 1.6).
- The hand-off's netlist, parasitics and GDS are built and checked but not committed, as for the earlier
  releases, and the register files are empty cells in the GDS.

**Release 1.4** is the compact outline of the 1.1 GHz block (Kirtle-NPA Specification, section 13): release 1.3's
function, RTL, constraints, cycles and every target at 909 ps, in an SoC slot of 131.976 um by 101.520 um of core
(2,444 sites by 376 rows) with 2.16 um margins, a die of 14,426 um2 against release 1.0's 16,476 um2. It is not a
drop-in: its size, pin positions and LEF are new, while every pin keeps release 1.0's edge, layer and order (`make
compact-pin-order`). It is built by `make compact-NAME` (`compact/compact.mk`) in `build/compact/` from a copy of
release 1.3's patched sources, with release 1.3's flow steps, the slot as a core size, the release's M8 straps and
seven M9 pairs across the narrower core, and a tree stage of its own (`compact/pre_tree.tcl`,
`compact/post_tree.tcl`): the three RX lane trees are built ahead of the aclk tree on their own options, each
capture flop and its port buffer sit in the row of their pin, every RX data input gets the same chain of four
BUFx2, and the register files' clock leaves hang one level up the aclk tree. The layout of commit 6ab43e4 (run
cp11, routed DEF md5 bec76d4c) is **signed off as a release**: `make signoff` from a clean clone of commit 90ee8b3
placed beside the project's checkout, so that the lock check applied (run rel19, 99 minutes), ended in SIGNOFF
PASS for all five release runs — the derivative (31 passed, 27 of 27 planted faults, record 18 of 18), release
1.0, ECO 1, the grade and release 1.3 — and passed all 77 own-check steps (the power comparison among them), with
the four earlier layouts' routed DEFs byte-identical to their releases' and the derivative's standard cells at
20.561 mW against release 1.3's 20.798 mW measured in the same run. The record run cp11_full in the project folder
(SIGNOFF PASS, 30 passed, 22 of 22 faults outside the release set) wrote the derivative's rows of
`runs/signoff.csv`. Run Record: Compact Outline at 1.1 GHz (`runs/compact-1.rst`) gives each layout, cp1 to cp11,
and what it changed; its first whole sign-off (cp7) failed its static drop at 2.86% and 3.00%, which the release's
M8 straps fixed.

The following table compares release 1.4 with release 1.3. Sign-off figures come from the release run rel19
(release 1.3's layout measured again in the same run by the same power check), clock and layout figures from
the project's own checks of the same layout (`make compact-clock-report compact-layout-figures
compact-check-handoff compact-hold-buffers`). The macros' power and drop, and every path through a macro, rest
on their typical-only views and are estimates.

| Target | Limit | Release 1.4 | Release 1.3 |
|---|---|---|---|
| Sign-off, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, release run (rel19) and record run (cp11_full) | SIGNOFF PASS |
| Die area | 14,400 to 14,550 um2 (slot) | 14,426 um2 | 16,476 um2 |
| Starting, routed utilization | slot | 60.8%, 63.8% | 53.0%, 56.2% |
| Setup slack, SS, func | +10 ps | +18.4 ps (estimate through the macros) | +19.5 ps |
| Hold slack, FF, both modes | 0 ps | +6.6 ps | +8.4 ps |
| Standard cells' power, sample phase, TT, same run | no higher than release 1.3 | 20.561 mW (-1.1%) | 20.798 mW |
| Sign-off groups: clock, sequential, combinational, leakage | none | 3.604, 10.408, 6.550, 1.210 mW | 3.642, 10.403, 6.753, 1.213 mW |
| Total power, sample phase (estimate) | none | 85.10 mW | 85.36 mW |
| Cell area (layout figures), SLVT share | 35% SLVT | 6,275.4 um2, 5.8% | 6,369.6 um2, 6.2% |
| Wire length, wire capacitance | none | 257,627 um, 40.3 pF | 259,189 um, 44.7 pF |
| ACLK insertion, skew | 350 ps, 80 ps | 207.3 ps, 57.5 ps | 213.2 ps, 40.7 ps |
| TCLK insertion | 420 ps | 347.6 ps | 362.7 ps |
| RCLK insertion, worst lane | 200 ps | 136.4 ps | 141.3 ps |
| RX lane skew, worst lane; over all lanes | 35 ps; 30 ps (60 ps tightened) | 4.2 ps; 8.2 ps | 16.8 ps; 49.1 ps |
| TX pin spread against `tclk` | 50 ps | 19.7 ps | 19.3 ps |
| Static IR drop, worst rail | 2.5% | 1.59% (estimate) | 1.62% (estimate) |
| Hold buffers: all, macro inputs, scan paths | none | 276, 48, 96 (and 296 RX delay cells) | 1,497, 1,009, 107 |
| Pin edge, order and layer against release 1.0 | equal | equal (new positions and LEF) | equal (same LEF) |
| Planted faults caught | all | 27 of 27 (rel19) | 25 of 25 |
| Scan shift through all eight chains | pass | pass (placed and routed netlists) | pass |
| Hand-off model against the routed block | 9 ps | within 4.7 ps (RX hold 2.8 ps) | within 8.3 ps |
| Netlists against release 1.3's RTL (equivalence checker) | equivalent | synthesized and placed scan netlists EQUIVALENT | equivalent |

The expected change from the shorter wires, stated before the first layout, was a fall of 0.05 mW to 0.18 mW. The
wire capacitance fell by 9.8% and the combinational group by 0.20 mW; with fewer hold buffers the standard cells
fell by 0.24 mW in all. The congestion map at global route (`doc/images/kirtle_npa_compact_congestion.png`) shows
no overflow; the tightest spot is the band's top between the two middle pairs, where the accumulator's return
path enters the band (105% of detailed-routing capacity over 0.1% of the die).

### Closed in release 1.4

- The derivative's release run: SIGNOFF PASS in rel19 (`make signoff`, clean clone of 90ee8b3 beside the
  checkout), beside releases 1.0 to 1.3, all with the lock check applied, and its record run cp11_full.
- Every target of the specification at 909 ps in the slot, with the RX skew over all lanes tightened to 30 ps
  (8.2 ps), and the standard cells' power no higher than release 1.3's measured in the same run.
- Release 1.3's causes, found on its own layout without changing it: the RX lane spread (tree options reaching
  the lanes, and the shift-mode hold repair setting each input's delay) and the macro-input hold need (leaves
  about 20 ps late). The other four event counters mutated by hand; the case `counts` catches the skip and set
  counters' mutants.
- 27 planted faults in `signoff/kirtle_npa_compact.toml`: release 1.3's layout, clock, own-check and 13
  gate-enable faults on the derivative, a channel narrower than its minimum and a swapped pin pair.
- Hand-off views in `handoff/compact/` (LEF, pin file, three timing models, mode and context SDCs, scan
  description), each pin's edge, order and layer equal to release 1.0's, boundary timing within 4.7 ps, and
  the new size and pin spans in the integration notes (section 15).
- Rows C1 to C5 of the compact outline review in the review record (section 9), with their tests.
- `make signoff` builds and signs off all five layouts within the disk (22 GB of build folder in rel19).

### Open points of release 1.4

- Why the hold repair leaves 20 ps to 50 ps on the macro inputs against its 10 ps target was not found. The
  coefficient macro stays on its leaf, since one level up it took the ACLK skew to 77.7 ps, and it holds most
  of the 48 macro-input buffers.
- A rebuild of the working folder from the grid stage on gave a different layout (DEF a86872e6) from a clean
  build (bec76d4c), so some stage reads an input that its stamp does not cover. It was not traced; clean builds
  agree, and the release run built from nothing.
- The tree-stage repair is sensitive to small changes: with four delay cells on cp7's grid it stopped at
  -52.1 ps from the same start that other layouts closed from (cp8). cp11 closed at +12.3 ps by the flow's
  timing and +18.4 ps at sign-off.
- The RX delay chains add 296 BUFx2 to fix the shift-mode hold of the RX inputs in one matched step; the
  hold need itself comes from the zero input delay of shift mode, which was not questioned.
- The routed netlist is not run through the equivalence checker, as in release 1.3; each release run's equiv and
  rtl checks prove it (release 1.6).
- The hand-off model's RX hold gap of release 1.3 (8.3 ps) was not traced; the derivative's is 2.8 ps.

**Release 1.3** is the low-power build of the 1.1 GHz block (Kirtle-NPA Specification, section 12), which
replaces release 1.1 for new builds: release 1.1's function, `HOLD` included, every cycle at the ports and in
the read-back, every target at 909 ps, and release 1.0's outline, LEF, pins and pin order. It is built by
`make lp-NAME` (`lp/lp.mk`) in `build/lp/` from ECO 1's patched sources and its own patch
`lp/01_clock_gates.patch`: 104 new clock gates on the register groups that hold their value through the
sample phase (solver bank words, hit counters, first-hit masks, overflow flags, taps, coefficient read
register, event counters, response queue entries), each enabled exactly by its registers' loads. Its layout
keeps release 1.0's floorplan, aims the tree's leaves at a 50 ps slew, restitches the scan chains by clock
net after the tree (`flow/scan_restitch.tcl`) and moves cells with setup slack one threshold voltage slower
after routing (`flow/power_recovery.tcl`). Release 1.1's layout was measured first (`make lp-power-base`,
runs lp_base_window and lp_base_run) and each change after routing (`runs/power-1.rst`). The layout of
commit b7986a6 is **signed off as a release**: `make signoff` from a clean clone of commit 3e0211a placed beside
the project's checkout, so that the lock check applied (run rel18, 81 minutes), ended in SIGNOFF PASS for all
four release runs — the low-power build (31 passed, 25 of 25 planted faults, record 18 of 18), release 1.0 (31
passed, 31 of 31), ECO 1 (32 passed, 7 of 7) and the grade (31 passed, 17 of 17) — and passed all 57 own-check
steps, with routed DEFs byte-identical to the earlier builds'. The record run lp_full3 in the project folder
(SIGNOFF PASS, 30 passed, 22 of 22 faults) wrote the build's rows of `runs/signoff.csv`. The earlier release runs
rel14, rel15 and rel17 failed on the D3 fault's build (fixed in 8c6992a), a full disk, and a thirteenth bench run
that the sign-off does not allow; Release 1.0 sign-off runs, section 5, records them all. The figures below come
from the layout of commit b7986a6, which 3e0211a rebuilds unchanged.

The following table compares release 1.3 with release 1.1. Its sign-off figures come from lp_full3 (the
release run rel18 measured the same figures on the same layout, and planted all 25 faults), its clock and layout figures from the project's own checks of the same layout
(`make lp-clock-report lp-layout-figures lp-check-handoff lp-hold-buffers`). The macros' power and drop, and
every path through a macro, rest on their typical-only views and are estimates.

| Target | Limit | Release 1.3 | Release 1.1 |
|---|---|---|---|
| Sign-off, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, release run (rel18) and record run (lp_full3) | SIGNOFF PASS |
| Standard cells' power, sample phase, TT | 10% below release 1.1 (21.90 mW) | 20.80 mW (-14.5%) | 24.33 mW |
| Standard cells' power, whole workload run, TT | none | 19.69 mW (-15.4%) | 23.29 mW |
| Total power, sample phase (estimate) | none | 85.36 mW | 88.85 mW |
| Leakage group, sample phase | no higher | 1.213 mW | 1.214 mW |
| Cell area | no larger | 6,369.6 um2 | 6,576.4 um2 |
| Setup slack, SS, func | +10 ps | +19.5 ps | +23.0 ps |
| Hold slack, FF, both modes | 0 ps | +8.4 ps | +7.7 ps |
| Die area, drop-in outline | 16,400 to 16,550 um2 | 16,476 um2 | 16,476 um2 |
| LEF and pin order against release 1.0 | equal | equal | equal |
| Vector shortfall; solve after a close | 0; 4,000 cycles | 0; 3,782 cycles | 0; 3,782 cycles |
| ACLK insertion, skew | 350 ps, 80 ps | 213.2 ps, 40.7 ps | 205.9 ps, 30.9 ps |
| TCLK insertion | 420 ps | 362.7 ps | 331.0 ps |
| RCLK insertion, worst lane | 200 ps | 141.3 ps | 127.2 ps |
| RX lane skew, worst lane; over all lanes | 35 ps; 60 ps | 16.8 ps; 49.1 ps | 18.2 ps; 24.4 ps |
| TX pin spread against `tclk` | 50 ps | 19.3 ps | 26.5 ps |
| SLVT share | 35% | 6.2% | 6.1% |
| Static IR drop, VDD and VSS | 2.5% | 1.52%, 1.62% (estimate) | 1.52%, 1.62% |
| Hold buffers (on scan paths) | none | 1,497 (107) | 2,068 (628) |
| Gate copies, all `ICGx4_ASAP7_75t_L` | - | 168 | 146 |
| Planted faults caught | all | 25 of 25 (rel18) | 7 of 7 (ECO), 31 of 31 (1.0) |
| Scan shift through all eight chains | pass | pass (placed and routed netlists) | pass |
| Hand-off model against the routed block | 9 ps | within 8.3 ps | within 5.8 ps |
| Netlists against the build's RTL (equivalence checker) | equivalent | synthesized and placed scan netlists EQUIVALENT | - |

The breakdown before and after, over the sample phase, is given in the following table (runs lp_base_window and
lp_full3; `make lp-power-base lp-power-spans` rebuild both spans, `build/power/`).

| Sample phase, TT | Release 1.1 | Release 1.3 |
|---|---|---|
| Registers | 12.59 mW (clock running 87.5% of cycles) | 10.40 mW (65.2%) |
| Clock buffers and gates | 4.81 mW | 3.62 mW |
| Logic | 6.35 mW | 6.30 mW |
| Hold buffers | 0.57 mW | 0.47 mW |
| Sign-off groups: clock, sequential, combinational | 4.83, 12.60, 6.91 mW | 3.64, 10.40, 6.75 mW |

### Closed in release 1.3

- The build's release run: SIGNOFF PASS in rel18 (`make signoff`, clean clone of 3e0211a beside the checkout),
  beside release 1.0, ECO 1 and the grade, all with the lock check applied.
- The breakdown of release 1.1's layout over the sample phase and the whole run, by the sign-off's groups, by
  unit and cell class and by register group with its activity (`scripts/power_breakdown.py`), before any change.
- The standard cells' power target, with leakage, cell area, setup, hold and every other target of release 1.1
  met, and the gated groups with each enable term's reason in the specification (section 12.4).
- 25 planted faults in `signoff/kirtle_npa_lp.toml`: release 1.0's layout, clock and own-check faults on the
  build, the D3 fault rebased onto both stitchings, and 13 faults that drop a term of a new gate's enable, all
  caught by the locked testbench (25 of 25 in rel18).
- The case `pivots` (pivot count read at 5 and 9) as a second bench of every sign-off configuration, which
  catches the pivot counter's surviving mutant outside release runs.
- Hand-off views in `handoff/lp/`, LEF and pin order equal to release 1.0's, boundary timing within 8.3 ps.
- Rows P1 to P5 of the power recovery review in the review record (section 8), with their tests.
- Specification section 5.1 now derives the TX setup margin once (154.5 ps, about 138 ps after the pin
  difference), and the grade's power is stated from its own sign-off report below.

### Open points of release 1.3

- The RX FIFO storage (592 flops, 0.85 mW, each entry written in one cycle of eight) is the largest group left
  ungated. Its gates would stand in the RCLK domains and move each lane's mean clock arrival away from the
  capture flops; the target was met without them.
- The RX skew over all lanes rose from 24.4 ps to 49.1 ps (limit 60 ps) and the hand-off model's RX hold lies
  8.3 ps from the routed block (tolerance 9 ps); both pass with less margin than in release 1.1. Cause, found on
  rel18's layout without changing it: the tree options `-max_skew 40 -max_slew 50` reach the lanes, since the
  tree builder takes each lane below its test clock mux as a branch of the aclk tree. Lane 1 got eleven small
  leaves, a root buffer 34 um from its mux and a shift-mode clock tapped from the aclk root, so the shift-mode
  hold repair gave its inputs shorter delay chains; its clock minus data moved by 26.3 ps. The tree stage run
  again with `-max_skew 40` alone gave 23.9 ps over all lanes (Run Record: Power Recovery at 1.1 GHz, section 6).
  The model's RX hold gap was not traced.
- The macro-input hold buffers move with the placement (756 to 1,227 in the build's layouts). Cause: the macros'
  leaves arrive 19 ps to 23 ps after the launching flops, so each buffered input is short of its 50 ps hold by
  about one BUFx2, but the hold repair puts 2 to 2.7 on it and leaves 20 ps to 50 ps of slack at FF; why it goes
  past its target was not found, and the leaf's parent does not explain the variation (same section). The
  leakage group is 0.0014 mW below release 1.1's.
- Registers without a reset behind a new gate (bank words, coefficient read register) take a data value while
  the reset holds their gate open. The sign-off's gate simulation from random and all-one starts passes. Release
  1.6's load monitor (`make lp-load-monitor`) shows in simulation that no such value is read before its first
  load; it is not a proof.
- One mutant of the new logic survives the locked bench: a redundant select of the multiply-add result into a
  bank word that only the multiply-add writes, which changes no value. A second survivor, bit 2 of the pivot
  counter's next value (first listed as the read-drop counter's), is caught by the case `pivots`, added for it
  and run as a second bench by every sign-off configuration; a release run leaves that bench out, so it still
  lists the survivor (Run Record: Power Recovery at 1.1 GHz, section 4). The same mutation made by hand on the
  other four event counters was caught on the drop and bad-packet counters and survived on the skip and set
  counters, which no case read above 2 and 3; the case `counts` (Kirtle-NPA test cases, section 9), a further
  extra bench of every configuration, catches both.
- The build's routed netlist is not run through the equivalence checker, which leaves routed netlists
  undecided; it rests on the sign-off's equivalence and RTL checks.
- The threshold swaps after routing follow the flow's timing; a path without a swapped cell may lose up to a
  picosecond through its neighbours' pins, which the script allows.

**Release 1.2** is the 1.2 GHz speed grade (Kirtle-NPA Specification, section 11): release 1.1's function,
`HOLD` included, with ACLK and the three RCLK copies at 833 ps and TCLK at 1,667 ps, as a drop-in for releases
1.0 and 1.1 (same outline, LEF, pins and pin order, cycle counts and every other target in picoseconds). It is
built by `make grade-NAME` (`grade1200/grade.mk`) in `build/grade1200/` from ECO 1's patched sources, with the
grade's own constraints (`grade1200/constraints/`), design file and layout settings on release 1.0's core and
fence heights. Synthesis and repair at the new period closed it at the first layout: no placement region,
useful skew or RTL patch was needed, so the grade has no patch of its own. The first layout (run grade-1)
moved the RX pins, because its lane fences grew with the lanes' cells; run grade-2 keeps release 1.0's fences,
and its LEF and pin order equal release 1.0's. The layout of run grade-2 is **signed off** with
`signoff/kirtle_npa_1200.toml` (the grade's locked limits): the whole run g1200_full2 with `--record`, in a
clean clone of commit 945b458, ended in SIGNOFF PASS (29 checks passed; lock, frozen, antenna, levels and record not applicable; 14 of 14 planted faults, the three release-only ones not planted) and wrote the record. `make signoff` from a clean clone of commit 8683ac9 (run rel12, 71 minutes) signed off
release 1.0 (SIGNOFF PASS, 30 passed, 31 of 31 faults, record 18 of 18) and ECO 1 (SIGNOFF PASS, 31 passed, 7
of 7 faults, record 18 of 18), with byte-identical routed DEFs of all three layouts, but the grade's release run failed nine of its 17 planted faults: called through make, the sign-off
inherited the inner make's `BUILD` in `MAKEFLAGS`, and each fault that runs `make grade-NAME` looked in
`build/grade1200/grade1200`. Every other check of that run passed (29, record 18 of 18). Commit dfe31b7 runs
the sign-off without the calling make's flags, and the clean-clone run rel13 of that commit repeats
`make signoff` in 70 minutes: release 1.0, ECO 1 and the grade each ended in SIGNOFF PASS as release runs (the grade 30 passed, 17 of 17 faults, record 18 of 18; release 1.0 31 of 31 faults; ECO 1 7 of 7), and every own check of the three layouts passed (41 of 41 steps). `runs/grade-1.rst` and `runs/release-1.rst` record the runs.

The following table compares the grade's targets with the measured figures of its layout (run grade-2) and
with release 1.1's. The grade's sign-off figures come from g1200_full2, its clock and layout figures from the
project's own checks of the same layout (`make grade-clock-report grade-layout-figures grade-check-handoff`).
Figures of paths that touch the SRAM macros, and the macros' power and drop, rest on their typical-only timing
views and are estimates (Kirtle-NPA Integration Notes, section 11).

| Target | Limit | Release 1.2 (833 ps) | Release 1.1 (909 ps) |
|---|---|---|---|
| Sign-off, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS (g1200_full2, rel13) | SIGNOFF PASS |
| Setup slack, worst mode and corner | 0 ps or more | +26.7 ps (func, SS) | +23.0 ps (func, SS) |
| Hold slack, worst mode and corner | 0 ps or more | +7.4 ps (func, FF) | +7.7 ps (FF) |
| TX port setup, func SS and FF | 0 ps or more | +63.1 ps, +71.7 ps | not recorded |
| Die area, drop-in outline | 16,400 to 16,550 um2 | 16,476 um2 | 16,476 um2 |
| LEF and pin order against release 1.0 | equal | equal | equal |
| Vector rate, shortfall | 0 | 0 | 0 |
| Solve after a window close | 4,000 cycles | 3,782 cycles | 3,782 cycles |
| ACLK insertion, skew | 350 ps, 80 ps | 204.1 ps, 30.1 ps | 205.9 ps, 30.9 ps |
| TCLK insertion to its pin; divider arrival | 420 ps; 260 ps | 332.2 ps; 178.5 ps | 331.0 ps; 176.4 ps |
| RCLK insertion, lanes 0, C, 1 | 200 ps | 128.1, 126.4, 126.0 ps | 126.3, 126.8, 127.2 ps |
| RX lane skew, lanes 0, C, 1 | 35 ps | 11.9, 7.6, 9.4 ps | 18.2, 7.4, 11.7 ps |
| RX skew over all lanes | 60 ps | 18.9 ps | 24.4 ps |
| TX pin spread against `tclk` | 50 ps | 21.2 ps | 26.5 ps |
| Power, TT workload | none | 95.8 mW (estimate) | 87.8 mW |
| Static IR drop, VDD and VSS | 2.5% | 1.66%, 1.77% (estimate) | 1.52%, 1.62% |
| SLVT share | 35% | 10.6% of 43,991 cells | 6.1% |
| Utilization after routing | none | 58.1% | 57.6% |
| Cells | about 50,000 | 39,002 synthesized, 44,411 placed (420 spares) | 42,539 placed |
| Planted faults caught | all | 17 of 17 (rel13) | 7 of 7 (ECO), 31 of 31 (1.0) |
| No unknown control output after reset | none | none (grade's RTL) | none |
| Scan shift through all eight chains | pass | pass (routed netlist) | pass |
| Hand-off model against the routed block | 8.25 ps (9 ps at 909 ps) | within 6.0 ps at SS and FF | within 5.8 ps |
| Netlists against the grade's RTL (equivalence checker) | equivalent | synthesized and placed scan netlists EQUIVALENT | - |

The grade's sign-off measured 95.85 mW at TT over the workload run (g1200_full2 and rel13 alike): internal
71.50 mW, switching 8.90 mW, leakage 1.23 mW, and by group clock 5.25 mW, sequential 13.30 mW, combinational
6.98 mW and macros 70.32 mW. The macro group holds the grade's macro figures of its locked limits (1.64 mW per
register file, 1.09 mW for the coefficient macro) on top of the macros' Liberty power, so it is an estimate.

### Closed in release 1.2

- The grade's clocks, budgets and exceptions (Kirtle-NPA Specification, section 11), each exception's reason
  given again at 833 ps, the shift reset bound at 833 ps, and TCLK's expected latency of 120 ps before the tree,
  so that synthesis and repair do not chase a false TX miss.
- Placed timing by unit at SS before routing (`make grade-placed-paths`), for both layouts, against release 1.0's
  placement at 909 ps and at 833 ps (721 endpoints of release 1.0 fail at 833 ps; one of the grade's own, by
  3.1 ps, before the tree).
- Seventeen planted faults of the grade (`signoff/kirtle_npa_1200.toml`): release 1.0's layout, clock and
  own-check faults on the grade's layout, and one for each constraint that the grade changes.
- Hand-off views in `handoff/grade1200/`, LEF and pin order compared with release 1.0's, boundary timing at
  833 ps with an 8.25 ps tolerance.
- Rows G1 to G4 of the speed-grade review in the review record (section 7), with their tests.
- Releases 1.0 and 1.1 rebuild byte-identical (synthesis, routed DEF and netlist of both) after every change of
  the shared flow scripts.

### Open points of release 1.2

- The pre-tree TCLK latency has no planted fault, because no check reads the constraints before the tree:
  sign-off and the hand-off check read them with the tree built, and a latency left after the tree is cleared
  when the clocks become propagated. Its effect shows only in the placed TX slack of the run record.
- The hand-off SDC check allowed a fixed 2 ps, which the grade exceeded (2.0 ps in func, 2.5 ps in shift) only
  because the reference register picked at TT is another than the one picked at SS. It now allows exactly the
  two registers' arrival gap and 0.5 ps; it was seen to fail on a copy with one scan input budget 3 ps off.
- The grade's routed netlist is not run through the equivalence checker, which leaves routed netlists undecided (as for
  release 1.0); it rests on the sign-off's equivalence with the grade's synthesis and its RTL check.
- The record run g1200_full2 ran in a clone outside the project folder, where the lock check is not
  applicable; `signoff lock` passes in the project.
- The grade's faults were tried on grade-1's layout by runs of the fault check alone and then in g1200_full2
  on grade-2's.
- The RX lane fences, held at release 1.0's heights, are filled to 51% instead of 50%.

**Release 1.1** is release 1.0 with ECO 1, the hold of the target adaptation (`STEP` bit 4, `HOLD`; Kirtle-NPA
Interface, revision 1.1, and Kirtle-NPA Specification, section 10). ECO 1 is a metal-only change on the routed
database of release 1.0, made from eight of its 420 spare cells by the scripted stage `make eco-layout`
(`flow/eco1.tcl`, with the nets found by `scripts/eco1_nets.py`): no cell was added, removed, moved or resized,
and only signal wires on M1 to M7 changed. The RTL, model, bench and case changes are patches in `eco/`,
applied by make to a copy, so the frozen sources of release 1.0 are unchanged. The ECO layout is **signed
off** with its own configuration `signoff/kirtle_npa_eco1.toml` (same locked limits, a frozen table from the
routed DEF of release 1.0): the whole run eco1_full2 with `--record` passed every check but two planted faults
whose set-up was wrong; both were fixed, and the repeat eco1_full3 on commit c3c5d21 ended in SIGNOFF PASS (31
checks passed; antenna, levels and record not applicable) and renewed the record. `make signoff` from a clean
clone of commit 99beae7 (run rel11, 63 minutes) rebuilt release 1.0 and the ECO from the committed files and
ran both configurations as release runs: release 1.0 SIGNOFF PASS (30 passed, 31 of 31 faults, record 18 of
18), ECO 1 SIGNOFF PASS (31 passed, 7 of 7 faults, record 18 of 18), and every own check of both layouts
passed. In a clone outside the project folder the lock check is not applicable. `runs/eco-1.rst` records the
ECO runs.

**Release 1.0** (layout of run route-3, flow of commit 11f4581) stays signed off: run full3 wrote its record,
release runs rel1 and rel3 passed, and `make signoff` still builds and signs it off first. `signoff/pending`
is empty, so it is not present.

The following table compares the specification's targets with the measured figures of the ECO layout.
Sign-off figures come from runs eco1_full2 and eco1_full3 (equal figures; the ECO stage of commit eb20941, the configuration of d19d0f2), repeated by rel11 at commit 99beae7, the own checks
from the same layout (`make eco-clock-report eco-layout-figures eco-four-state eco-scan-shift
eco-check-handoff`). Figures of paths that touch the SRAM macros, and the macros' power and drop, rest on their
typical-only timing views and are estimates (Kirtle-NPA Integration Notes, section 11).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, func and shift, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS | eco1_full3, rel11 |
| Cells added, removed, moved, resized (frozen goals) | 0, 0, 0, 0 | 0, 0, 0, 0 (24 nets rerouted) | eco1_full2 |
| Frozen ports, placement, base layers, pins, pin order, outline, M8 and M9 | unchanged | unchanged, 8 of 8 items | eco1_full2 |
| Setup slack, worst mode and corner | 0 ps or more | +23.0 ps (func, SS); shift +790 ps | eco1_full2 |
| Hold slack, worst mode and corner | 0 ps or more | +7.7 ps (func and shift, FF) | eco1_full2 |
| New paths: hold flop, update gate, read-back, chain link | 0 ps or more | setup +67.6 ps, hold +29.7 ps worst (flow parasitics) | `make eco-paths` |
| Die area, goal of the frozen outline | 16,400 to 16,550 um2 | 16,476 um2 | eco1_full2 |
| Vector rate, shortfall | 0 | 0 | eco1_full2, bench workload run |
| Solve after a window close | 4,000 cycles | 3,782 cycles | eco1_full2, bench workload run |
| ACLK insertion, skew (flops and macros) | 350 ps, 80 ps | 205.9 ps, 30.9 ps | clock report, SS with OCV |
| TCLK insertion to its pin; divider arrival | 420 ps; 260 ps | 331.0 ps; 176.4 ps | clock report |
| RCLK insertion, lanes 0, C, 1 | 200 ps | 126.3, 126.8, 127.2 ps | clock report |
| RX lane skew, lanes 0, C, 1 | 35 ps | 18.2, 7.4, 11.7 ps | clock report |
| RX skew over all lanes | 60 ps | 24.4 ps | clock report |
| TX pin spread against `tclk` | 50 ps | 26.5 ps | clock report |
| Static IR drop per rail | 2.5% | 1.62% VSS (estimate) | eco1_full2 |
| SLVT share | 35% | 6.1% of 42,119 functional cells | layout figures |
| Aspect ratio, starting utilization | 1.3:1, 54% | 1.30:1 core, 54% (57.6% after routing) | flow, layout figures |
| Cells | about 50,000 | 37,740 logic cells, 42,539 placed (420 of them spares, 8 in use) | eco1_full2, layout figures |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, grid to M9 | eco1_full2 routing check |
| RTL line and branch coverage | 90% | 99.0%, 98.8% (patched RTL) | eco1_full2 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (patched RTL) | eco1_full2 |
| Planted faults caught | all | 7 of 7 | eco1_faults, eco1_full3, rel11 |
| No unknown control output after reset | none | none (from X, all 0 and all 1, patched RTL) | four-state run |
| Scan shift through all eight chains | pass | pass, chains 0 to 5 of 1,006 flops, 6 and 7 of 1,005 | scan shift, ECO netlist |
| Hand-off model against the routed block | within 9 ps | within 5.8 ps at SS and FF | boundary timing |
| LEF and pin order against release 1.0 | equal | equal | eco1_full2 rebuilt check |

The power of the workload at TT is 87.8 mW (an estimate, as is the drop), of which the macros draw 64.5 mW: the sign-off adds the
specification's 1.5 mW per register file and 1.0 mW for the coefficient macro to the macros' own Liberty
power. With the macros at exactly the specification's figures the same drop analysis gives 1.23% and 1.41%.

### Closed in this release

- `HOLD` as specified for ECO 1: an at-once bit that skips every tap close update, with the correlators
  restarting as before, read back only under the `STEP` select and cleared by `rst_n` alone. Bench runs
  `hold`, `hold_positions` (writes at t-1 and t+1 to t+4 around closes) and `hold_resets` check it against the
  patched model, on the RTL and on both netlists (gate-level runs of the sign-off).
- The ECO as a scripted, repeatable stage: the same release database gave a byte-identical ECO DEF twice.
- A planted fault for every class of connection that the ECO makes, and rows E1 to E5 of the ECO review in the
  review record (section 6) with their runs and faults.
- Hand-off views of the ECO layout in `handoff/eco1/`, with LEF and pin order shown equal to release 1.0's.

### Open points

- R7's read-side hold and S5's idle word before a header were caught only by unit benches; release 1.6's
  cases `lane_reset_words` and `resp_before_header` with the TX framing check catch them at the top. R9's fault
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
- The equivalence checker leaves routed netlists undecided (INCONCLUSIVE, about 2,170 registers without partner), the
  release's own routed netlist as well as the ECO's; `make eco-equiv` fails so. The ECO netlist rests on the
  sign-off's equivalence (against the patched synthesis) and RTL checks; `tools/eqcheck/eco1_routed_excerpt.txt`
  keeps the verdicts.
- The mutant draw put only two of 50 mutants into the new logic (both caught). A restart wrongly gated by
  `HOLD` is caught by run `hold` alone, and only because its held window runs at step 4; a one-cycle-late
  `HOLD` load is caught by `hold_positions` alone. Writes at t-2 and earlier, lane resets near a close and a
  `HOLD` write beside a marker are tried by release 1.6's cases `hold_offsets` and `hold_lanes`.
- The ECO runs replace the second `align`, `resets` and `skips` runs of release 1.0, since a bench holds twelve
  runs; those now run at one lane phase each in the ECO configuration.
- The queue's old bit-4 inverter is left with its input only, as an unloaded cell.
- The four-state run covers the `HOLD` flop at the RTL only; the scan shift run covers its chain link on the
  ECO netlist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/kirtle_npa.f` lists them |
| `models/` | behavioural models of the three SRAM and register-file macros |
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
| `eco/` | release 1.1 (ECO 1): patches of RTL, model, cases and bench runs, its design file and make includes |
| `handoff/eco1/` | hand-off views of release 1.1 that differ from release 1.0's |
| `grade1200/` | 1.2 GHz grade: its constraints, design file, layout settings and make include |
| `handoff/grade1200/` | hand-off views of the grade that differ from release 1.0's |
| `lp/` | low-power build (release 1.3): its RTL patch, design file, layout settings and make include |
| `handoff/lp/` | hand-off views of the low-power build that differ from release 1.0's |
| `compact/` | compact outline (release 1.4): design file, layout settings, tree-stage hooks and make include |
| `handoff/compact/` | hand-off views of the compact outline, its LEF abstract and pin file among them |
| `regfile/` | register-file derivative (release 1.5): wrapper patch, design file, constraints, layout settings, lockstep bench and make includes |
| `handoff/regfile/` | hand-off views of the register-file derivative that differ from release 1.0's |
| `lpr/` | hold recovery of the low-power build (release 1.7): design file, layout settings, tree-stage hooks and make include |
| `handoff/lpr/` | hand-off views of release 1.7 that differ from release 1.0's |
| `tests/faults/` | planted faults that the sign-off's fault check applies |
| `tests/monitors/` | own simulations that hold the locked bench and watch the design (release 1.6) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model's tests, the check that the committed
cases are regenerated exactly, the sign-off command on the lock, design, bench, coverage and mutants, synthesis,
the flow through placement with its checks, the floorplan check, equivalence of the placed scan netlist
with the RTL, the scan shift and four-state simulations, the early sign-off run on the placed layout, a
picture, and for ECO 1 the patched model's tests, the patched cases check, the sign-off command's lock, design,
bench, coverage and mutants on the patched RTL, and its four-state run, and the early sign-off runs on the
placed layouts of the 1.2 GHz grade, of the low-power build and of the compact outline, and for the
register-file derivative its lockstep bench of the memory wrappers, the early sign-off run on its placed
layout, its floorplan check and the comparison of its pins' positions with release 1.0's, and release 1.6's own
simulations on RTL: the extra cases of release 1.0 and ECO 1 (`make case-runs eco-case-runs eco-hold-case-runs`),
the TX framing check (`make tx-framing`) and the derivative's and release 1.3's monitors (`make
regfile-access-monitor regfile-load-monitor lp-load-monitor`), and for release 1.7 the early sign-off run on its
placed layout and the comparison of its pins' positions with release 1.0's (`make lpr-signoff-early
lpr-pin-positions`), and the RX latency and lane reset simulation of release 1.8 (`make rx-latency`). The
extra cases include release 1.8's `read_load`, `swap_reads` and `first_coef`, and the TX framing check runs its
`header_load` and checks every later set's header and last word against their bounds. A first step (`make config-sections`) fails on a layout setting outside the sections that
the stage stamps read.

The project needs the machine's `signoff` command, which is its sign-off, and the tools listed with their
versions in `tools/README.rst`. Build results go to `build/`.

`make signoff` rebuilds the layout from the RTL to GDS, builds and checks the hand-off views, runs the
whole sign-off command as a release run (every check and planted fault, nothing open) and then the
project's own checks: the clock targets (`scripts/clock_report.tcl`), utilization and SLVT share, the
four-state run and the scan shift of the routed netlist. `SIGNOFF_FLAGS=--record` cannot go with a
release run; the record is renewed by a run of its own (`signoff run signoff/kirtle_npa.toml --record`).
Release 1.1 is built and signed off beside it, as a release run of `signoff/kirtle_npa_eco1.toml` with its
hand-off views, their checks, the own checks of its layout, its four-state run, its extra cases and the TX
framing check; `make eco-NAME` runs the project's layout targets NAME for it in `build/eco/`. The 1.2 GHz grade
is built and signed off beside them, as a release run of `signoff/kirtle_npa_1200.toml`, with its hand-off views, their
checks and the own checks of its layout; `make grade-NAME` runs any of the project's targets NAME for the grade
in `build/grade1200/`. The low-power build is the third lane beside them, as a release run of
`signoff/kirtle_npa_lp.toml` with its hand-off views, their checks, the own checks of its layout, its hold buffer
count and its power breakdown; `make lp-NAME` runs any of the project's targets NAME for it in `build/lp/`, and
`make lp-power-base lp-power-spans` measure release 1.1's layout and the build's over the sample phase and the
whole workload run. The compact outline is the fourth lane, as a release run of
`signoff/kirtle_npa_compact.toml` with its hand-off views, their checks, the comparison of its pins with release
1.0's (`make compact-pin-order`), the own checks of its layout, its hold buffer count, the equivalence of its
synthesized and placed netlists with release 1.3's RTL and its power breakdown; `make compact-NAME` runs any of
the project's targets NAME for it in `build/compact/`. The register-file derivative is the fifth lane, as a
release run of `signoff/kirtle_npa_regfile.toml` with its hand-off views, their checks, the comparison of its
pins' positions with release 1.0's (`make regfile-pin-positions`), its lockstep bench, the own checks of its
layout, the scan shift of its placed and routed netlists, its hold buffer count, the equivalence of its
synthesized and placed netlists with its RTL and of its RTL with release 1.3's (`make regfile-equiv-rtl`) and
its power breakdown; `make regfile-NAME` runs any of the project's targets NAME for it in `build/regfile/`.
Release 1.7 is the sixth lane, as a release run of `signoff/kirtle_npa_lpr.toml` with its hand-off views, their
checks, the comparison of its pins' positions with release 1.0's, the own checks of its layout, its count of the
cells added for hold with their ceilings (`make lpr-hold-cells`) and its clock leaves, the scan shift of its placed
and routed netlists, the equivalence of its synthesized and placed netlists with its RTL and its power breakdown;
`make lpr-NAME` runs any of the project's targets NAME for it in `build/lpr/`, and release 1.3's lane counts its
own cells added for hold and clock leaves (`make lp-hold-cells lp-tree-leaves`). Once every lane has ended, `make
compact-power-compare regfile-power-compare` compare the two derivatives' standard cells' power with release
1.3's from the release runs' power checks, and `make lpr-synth-compare lpr-hold-compare lpr-hold-base
lpr-power-compare` compare release 1.7's synthesized netlist and placed DEF, count of cells added for hold,
standard cells' power, leakage and cell area with release 1.3's, and show the count failing release 1.3's layout. Each lane also runs release 1.6's checks of its
layout and RTL: both clock pins of each two-port macro on one net of the routed DEF (`make macro-clock-pins`),
the extra cases (`make case-runs`, and `make eco-hold-case-runs` for ECO 1), the TX framing check (`make
tx-framing`), the load monitor of the gated registers without reset (release 1.3, the compact outline and the
derivative) and the derivative's access monitor.

`make handoff` builds the hand-off views into `build/handoff/`: GDS, LEF abstract, slow, typical and fast
timing models, routed netlist, SPEF, hand-off and context SDCs, pin order and scan chain description.
`make check-handoff` checks them and times the block's boundary with the model against the routed block
(`scripts/boundary_timing.tcl`), and `make handoff-commit` copies the committed views into `handoff/`.
`doc/integration.rst` tells a chip top how to use them.
