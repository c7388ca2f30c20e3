# Sablefish-WCB

Sablefish-WCB is the typed store-merge buffer of one GPU memory channel, in
ASAP7 at 1.35 GHz. It takes one 64-byte request per cycle from the L2 slice,
turns typed stores into aligned data and a nibble mask, merges them into lines
held in four line-interleaved banks, holds loads and atomics behind the pending
stores to their line, and writes only full lines to the DRAM controller. The
bank partition `wcb_bank` is hardened once and placed four times. The top
level `wcb_top` holds the spine, the four banks (the west pair mirrored) and
the thermal sensor.


![Routed top level, from its merged GDS by make top-layout-picture, M4 to M7: the four banks with their own wiring, the spine between them (runs/28)](doc/images/wcb_top_routed.png)

The placed bank of runs/27 is shown in [doc/images/wcb_bank_place.png](doc/images/wcb_bank_place.png).

**Current state: not signed off.** The bank ends in **SIGNOFF PASS** (28
checks, runs/27) and passes the release bars (29 checks, runs/28). The top
ends in **SIGNOFF OPEN**: 27 checks pass, levels among them, and ir and drc
are open only on their two listed tool faults (`signoff/pending`), for which
the project's own checks stand in and pass (runs/28). **RTL freeze: commit
523e5f2**; the RTL changes since are recorded in runs/17 and runs/27.
Figures come from the run named in each row: those of runs/27 from commit
0df6bbd, those of runs/28 from commit 1bb8bfd. **Release 1.0 is commit
6bba86a** (runs/26); the current layout is not a release. The top's ECO is
its last flow stage (`flow/wcb_top/eco.tcl`).

The repository holds the RTL, constraints, flow and sign-off configuration of
both levels, the sensor's views, the bench and its reference model, the
project's checks and their bad cases, the hand-off views that `make
handoff` builds, the integration notes (`doc/integration.rst`) and the run
records.

## Targets and results

The targets of the specification and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store throughput, sustained workload | at least 86.4 GB/s | 86.4 GB/s | bench `workload` in the recorded sign-off of the top (runs/28) and of the bank (runs/27) |
| Load pass-through, farthest bank, no contention | at most 8 cycles | 8 cycles (inner banks 6) | bench `latency` in the recorded sign-off of the top (runs/28) and of the bank (runs/27) |
| Bench runs on RTL | all pass | 16 of 16 at the top (runs/28), 15 of 15 at the bank (and the bank's reset release bench, 2 of 2, outside the release, runs/27), `poison_sticky`, `write_starve` and `reset_sweep` among them | runs/27, runs/28 |
| Gate-level bench (synthesized and final netlists, random and all-ones starts) | all pass | top 24 of 24 (runs/28), bank 24 of 24 (runs/27) | runs/27, runs/28 |
| Coverage | 90% of lines and branches | top 100% / 99.7% (runs/28), bank 100% / 99.5% (runs/27) | runs/27, runs/28 |
| Mutants | 26 of 30, and 14 of 20 in control | top 27 of 30 and 15 of 20 (runs/28), bank 28 of 30 and 16 of 20 (27 of 30 by the design's own bench; the reset release bench catches mutant 12; runs/27); survivors in the deferred-write order and the older ones are listed under open items | runs/27, runs/28 |
| Four-state: no unknown control output after reset | none | none in 3,364 cycles | `make four-state`, CI |
| Core clock 1.35 GHz at SS, bank | setup slack at least 0 | +3.2 ps by the flow, +3.9 ps by sign-off | runs/27 |
| Hold at FF, bank | hold slack at least 0 | +9.1 ps by the flow, +8.2 ps by sign-off | runs/27 |
| Core clock at SS, top, placed | within 5% of the period (-37 ps) | +40.4 ps | runs/28 |
| Core clock at SS, top, routed | setup slack at least 0 | +6.9 ps by the flow on extracted wires, +11.1 ps by sign-off | runs/28 |
| Hold at FF, top | hold slack at least 0 | +6.3 ps by the flow, +5.8 ps by sign-off | runs/28 |
| Flat timing across both levels | setup and hold met in both modes | met: func setup +7.9 ps at SS and hold +6.3 ps at FF, scan_shift setup +851.7 ps at SS and hold +8.9 ps at FF | runs/28 |
| Router faults | none | bank 0 (runs/27), top 0 (runs/28) | runs/27, runs/28 |
| Static IR drop | bank 0.8%, top 2.2% | bank 0.45% (runs/27); top by the project's check 1.43% (VDD), 1.19% (VSS), 1.30% (VDDA); the sign-off's check reads 6.63% (VDD) and 6.46% (VSS) on its bank model (listed as a tool fault), at 601.11 mW | runs/27, runs/28 |
| Port budgets, clocks, exceptions | as written in the SDC | bank: clocks, exceptions, constrained and sdc pass (port skew 32.0 ps of 37.0 ps, clock slew 34.5 ps, runs/27); top: all four pass (port skew 18.3 ps of 37.0 ps, clock slew 27.8 ps of 60 ps, 13 exceptions, runs/28) | runs/27, runs/28 |
| Die area | bank at most 16,800 um2, top at most 110,100 um2 | bank 16,782.2 um2, top 107,052 um2 | runs/27 |
| Bank utilization | 62% | 61.9% at placement, 65.2% after routing | runs/27 |
| Channels between partitions | at most 10 um | 7.90 to 8.21 um | top floorplan check, runs/27, runs/28 |
| Sensor against its data sheet | 4 um halo clear, within 25 um of the south edge, VDDA within its share at 0.4 mA, START 150 ps setup and code captured 1.6 ns after the edge | 5.94 um; halo check passes; VDDA 1.30% and VSS 0.38% at the sensor; START setup +5,616.5 ps (SS), +5,692.1 ps (FF, data sheet figures); worst code capture +4,108.7 ps (SS), +4,151.9 ps (FF, data sheet figures); FF view and hold figures are estimates | runs/28 |
| Layers | banks M1-M6, top M1-M7, power M8-M9 | as required | floorplan checks |
| SLVT share | at most 32% of cells | bank 12.7% (runs/27), top 4.0% (runs/28) | runs/27, runs/28 |
| Scan | 8 chains a bank shift, every top chain shifts | bank 8 of 8 (runs/27), top 40 of 40 (bank chains 1,310, spine 3,899/3,900, register chain 48, runs/28) | `make signoff` steps, runs/27, runs/28 |
| Equivalence of the final netlists to the RTL | proved | proved at both levels by the sign-off's equiv and rtl checks and by the equivalence checker (`make equiv`: bank 191 s in runs/27, top 32 s in runs/28) | runs/27, runs/28 |
| Hand-off views | consistent with each other, the layout and flat timing | all items pass, port delays within 8 ps (worst 6.43 ps), five bad views rejected | runs/28 |
| Size | about 290,000 placed cells | about 260,000 (four banks of 44,104 and the top's 84,045 after routing) at a merge width of 64 | runs/01, runs/27, runs/28 |
| Whole sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS (28 checks, runs/27; release bars pass, 29 checks, runs/28); top SIGNOFF OPEN (27 checks passed, ir and drc open only on their listed tool faults, levels passes, runs/28) | runs/27, runs/28 |
| CI | about 30 minutes | 39 of 39 steps passed in 2,143 s on commit 1bb8bfd, the layout scripts of runs/28 (39 of 39 in 2,069 s on commit 9dad6b8) | runs/28 |

## Closed and open

Closed in this state of the repository:

- Poison is kept under a later single injected error: an odd syndrome above
  71 is uncorrectable and the poison mark is 8'h7F (*Sablefish-WCB
  Specification*, section 4.6). Bench run `poison_sticky` (runs/27).
- A write pending line is sent within a bound that loads to other lines
  cannot stretch: the deferred-write pass serves the write pending lines in
  turn and reserves the bank's `up` port for a line that waits 16 cycles.
  Bench run `write_starve`, slowest answer 50 cycles (runs/27).
- The register port front end takes the core reset only through a `reg_clk`
  flop of its own: `make reset-data` lists only the synchronizer's second
  stage and that flop; the sign-off checks the crossing, and the bench run
  `reset_sweep` starts a core reset in every `reg_clk` cycle of a register
  read and write (runs/27).
- Bank SIGNOFF PASS (28 checks, runs/27) and its release bars (`signoff run
  --release`, SIGNOFF PASS, 29 checks, runs/28).
- The thermal sensor's VDDA risers stand midway between two core M7 straps
  and its VSS reaches those straps; the floorplan stops if a riser takes a
  strap's place. The project's drop check reads 0.38% on VSS at the sensor
  and passes on every rail (runs/28).
- Flat timing is met in both modes (func and scan_shift, setup at SS and
  hold at FF): the ECO gives hold ends from input ports a margin of 30 ps
  and leaves a cell off where the smallest one would take setup below its
  margin (runs/28).
- The ECO sizes up drivers of pins within 5% of the slew limit, with the
  test controls freed so that nets held constant by case analysis count
  too, and fails if a pin stays over the limit (runs/28).
- Top SIGNOFF OPEN (27 checks) on the final layout, open only on its two
  listed tool faults, with levels passing, and every project check on that
  layout passes: scan shift, halo, supply feed points, static drop, drc
  markers on array pins, sensor timing, reset-data, equivalence, flat
  timing in both modes, and the hand-off views with their bad views
  rejected (runs/28).
- The masked write check of `make mutant-traces` accepts an unwritten word
  presented with its single-bit correction and rejects its bad cases; CI
  passed 39 of 39 steps with it (runs/28).

Open, with its row in `signoff/pending` where it has one:

- `wcb_top:ir` (tool fault): the sign-off's ir check draws each bank's
  whole current at one point of each of its 26 pin strips and reads 6.63%
  (VDD) and 6.46% (VSS) against 2.2%. The project's drop check stands in for
  it (`make top-ir-check`: 1.43%, 1.19% and 1.30% on VDD, VSS and VDDA,
  runs/28).
- `wcb_top:drc:rule/M4.W.3` (tool fault): 1,145 markers on the final layout,
  every one on an array's supply pin (`make top-drc-pins`), where the top's
  drc takes no layout for the arrays (runs/28).
- Mutant survivors: bank 15, 100, 108 and 109 and top 0, 95, 102 and 112
  lie in the target order of the deferred-write pass. Read and simulated,
  they lengthen the wait of some write pending lines (108 and 109 without
  limit under a stream of stores to a few lines) or keep a target one cycle
  longer; no line write is lost or repeated. A trial bench run that kept
  five lines of one bank write pending caught bank 100, 108 and 109 only
  with a wait limit of 320 cycles, which the specification does not state,
  so it is not in the bench. The other survivors, bank 0 and 95 and top 7,
  24, 90 and 101, lie outside the deferred-write pass and have no catching test
  (runs/27, runs/28).
- The top's release bars were not run: they allow nothing open, and its two
  tool rows are open. `make signoff` was not run as one command; its steps
  were run one by one.

## Known weaknesses

- The sign-off command's ir check models a hardened block by its whole
  current at one point of each pin strip. The project's own check divides
  each bank's power evenly over the grid's V6 landings on the bank's pins,
  which is closer to the bank's layout than one point but not the same as
  its cells' and arrays' own spread. Both rest on each bank's own run's
  141.3 mW, of which the arrays count about 115 mW (their Liberty views and
  the specification's 18.5 mW that the sign-off adds), so both drop figures
  are pessimistic on that account.
- The flat view and the sign-off's view take the port budgets from
  different reference registers. The shift follows the clock tree (12.4 ps
  in runs/25, 21.6 ps in runs/27), and the ECO's port margin of 30 ps
  covers only the largest shift measured so far. 97 port ends whose setup
  could not carry a delay cell keep less than 30 ps of hold at the top
  (the lowest 20.86 ps), and flat timing is the check that they hold.
- The round-robin order of the deferred-write pass and its 16-cycle
  patience were chosen from bench measurements; the bound on a write
  pending line's wait is measured, not proved, and grows with the number of
  lines pending ahead of it.
- The drc check at the top draws 221 of the die's 1,105 windows.
- The scan shift simulations cover shift only, not capture.
- The placed total is about 260,000 cells after routing against the
  planned 290,000.

## Contents

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/`, `views/` | bench models of the macros, the thermal sensor's LEF and Liberty views |
| `tb/` | self-checking top-level testbench and its reference model |
| `constraints/` | SDC of both levels, modes `func` and `scan_shift` |
| `flow/` | floorplan, power grid, placement, clock tree, routing and finish scripts of each level |
| `tools/` | the make include and scripts that name the synthesis, layout, simulation and equivalence tools; `tools/README.rst` names them, their versions and the step each runs |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table and the records of the runs that decided something |
| `scripts/`, `tests/cases/` | the project's own checks (floorplan, layout result, sensor halo, supply feed points, static drop, drc markers on pins, scan shift, four-state, flat timing, clock trees, sensor timing, hand-off views, ECO margins) and their bad inputs, the mutant proofs, among them a victim choice that the bench must reject and an SDC that the top's ECO must refuse |

## Use

The project needs the installed `signoff` command, which is its sign-off,
Verilator, OpenROAD (with `sta`), KLayout, Tcl, GNU make, Python 3 and the
four team tools listed in `tools/README.rst`, all with the ASAP7 platform of
the installed flow scripts (`$FLOW_HOME`). `make model` also needs the Debian
package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: its steps run in three lanes of 8, 3 and 4 threads (runs/21): the bank flow, then the top as soon as the bank's views exist, with early bank sign-off beside it; bench, coverage and mutants at both levels, the bench, four-state, mutant-proof and mutant-trace checks with their cases; scan shift of both levels with their bad cases, early top sign-off, the layout-result, floorplan, halo and supply feed point checks, equivalence of both final netlists, and the hand-off views with their check |
| `make bank` | bank synthesis, floorplan, scan, placement, clock tree, routing, GDS, timing views and floorplan check |
| `make top-finish top-gds` | top synthesis to routed, extracted layout and GDS |
| `make bench` | the bench on RTL at both levels |
| `make equiv` | equivalence of the final netlists to the RTL |
| `make signoff` | every level rebuilt to GDS, the whole sign-off, then the project's own checks (scan shift, clock trees, halo, supply feed points, reset-data, static drop, drc markers on the arrays' pins, sensor interface timing, flat timing) and the hand-off views with their check and bad cases; `make -j2 signoff` runs the top's flow beside the bank's sign-off (runs/26) |
| `make release` | the release bars at each level (`signoff run --release`) on the layouts that `make signoff` built, into `build/release/` |
| `make model` | the protocol models (outside CI, about five minutes) |
| `make top-ir-check` | the project's static drop check of the routed top, from the power file of the top's sign-off run (`TOP_IR_POWER`); `make top-ir-check-case` shows it failing on the solver's own bank model |
| `make handoff`, `make handoff-check` | the hand-off views of the final top in `build/handoff/` (GDS, LEF, timing models of both modes at SS, TT and FF, SPEF, netlists, boundary SDC, bank and sensor views), and their check against each other, the layout and flat port timing (8 ps); `make handoff-check-cases` shows it failing on five bad views |
| `make top-drc-pins` | places the arrays' LEF supply pins through both levels' DEF and counts the drc markers of one rule on and off them; `make top-drc-pins-case` shows it failing |
| `make eco-margin` | the final top's ends timed as the ECO stage times them, against the sign-off run's per-end table; `make eco-margin-cases` shows it failing |
| `make sensor-timing` | the sensor interface's timing on the routed top; `make sensor-timing-case` shows it failing on a late code |
| `make bench-test-mode`, `make mutant-proofs`, `make mutant-traces` | the bench's test mode phase with its reset bypass assertions, the formal proofs of the unobservable mutants, and the bench's port traces with a copy of each surviving mutant against the RTL's (runs/24), each with a bad case; `make mutant-proofs-slow` proves bank mutant 107 (outside CI, 8 to 12 minutes) |
| `make reset-data`, `make reset-data-bad-case` | the `reg_clk` flops whose data a fall of `rst_n` reaches through clear arcs and logic alone, on the synthesized top (only the core-alive synchronizer's second stage and the flop behind it may be listed), and the old reset unit as its bad case |
| `make bank-reset-bench`, `make bank-reset-bench-cases` | the bank's reset release bench at its own ports (two synchronizer stages in func, none in test mode), and its two bad cases |
| `make equiv-revision` | proof of the arbiter's RTL against its frozen text (523e5f2) in both directions; `make equiv-revision-bad-case` shows it failing |
| `make top-pin-table`, `make top-layout-picture` | the generated pin table of the integration notes, and the routed top's picture from its merged GDS |
| `make top-eco-case` | the top's ECO stage on an SDC with 10 ps more hold uncertainty, which it must refuse |

`build/` holds every output and is never committed; it may be a link to a
folder elsewhere.
