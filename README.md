# Sablefish-WCB

Sablefish-WCB is the typed store-merge buffer of one GPU memory channel, in
ASAP7 at 1.35 GHz. It takes one 64-byte request per cycle from the L2 slice,
turns typed stores into aligned data and a nibble mask, merges them into lines
held in four line-interleaved banks, holds loads and atomics behind the pending
stores to their line, and writes only full lines to the DRAM controller. The
bank partition `wcb_bank` is hardened once and placed four times. The top
level `wcb_top` holds the spine, the four banks (the west pair mirrored) and
the thermal sensor.

![Placed top level with the final bank: four banks as abstracts, the spine between them, the sensor at the south edge (runs/07)](doc/images/wcb_top_place.png)

The placed bank is shown in [doc/images/wcb_bank_place.png](doc/images/wcb_bank_place.png).

**Status: not signed off.** Both levels are built from committed files to
GDS. The bank routes clean and meets timing; the top, built with the final
bank, still misses setup and keeps router violations (listed). A whole
sign-off run on the final bank ended in **SIGNOFF PASS** (runs/09, 27
checks passed). The top's whole run was made on an earlier layout and ended
in SIGNOFF FAIL with 10 checks failed (runs/08). Every miss and its cause are
recorded there. **RTL freeze: commit
523e5f2** (the last RTL change); later RTL changes need a reason from a
report, a review or a failing test. Open items stand in `signoff/pending`.
Figures come from the run named in each row; "CI" means the clean-clone CI
run of commit 461a570, in which 18 of its 19 steps passed (59 minutes). The
one failure was a floorplan bad case whose expected message named the old
bank width; commit 1bfe058 fixes the message, and that step passes when run
again on the same build.

## Targets and results

The targets of the specification and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store throughput, sustained workload | at least 86.4 GB/s | 86.4 GB/s | bench `workload`, CI |
| Load pass-through, farthest bank, no contention | at most 8 cycles | 8 cycles (inner banks 6) | bench `latency`, CI |
| Bench runs on RTL | all 12 pass | 12 of 12 at both levels | CI |
| Gate-level bench (synthesized and final netlists, random and all-ones starts) | all pass | top 24 of 24 | runs/08 (earlier top layout) |
| Coverage | 90% of lines and branches | top 100% / 99.7%, bank 100% / 99.4% | CI |
| Mutants | 26 of 30, and 14 of 20 in control | top 29 / 17, bank 27 / 18 | CI |
| Four-state: no unknown control output after reset | none | none in 3,364 cycles | `make four-state`, CI |
| Core clock 1.35 GHz at SS, bank | setup slack at least 0 | +9.5 ps routed by the flow, +11.9 ps by sign-off | runs/06, runs/09 |
| Hold at FF, bank | hold slack at least 0 | +6.7 ps by the flow, +6.4 ps by sign-off | runs/06, runs/09 |
| Core clock at SS, top, placed | within 5% of the period (-37 ps) | +32.3 ps with the final bank (+29.3 ps in runs/04) | runs/07 |
| Core clock at SS, top, routed | setup slack at least 0 | -93.2 ps (TNS -3.47 ns), hold +8.6 ps, on global-route estimates because extraction refused the route's 61 shorts, with the final bank (listed); +19.3 ps / hold +1.3 ps with the bank of runs/04 | CI, runs/07 |
| Router faults | none | bank 0; top 159 with the final bank after 20 iterations (listed), 0 with the bank of runs/04 | CI, runs/07 |
| Static IR drop | bank 0.8%, top 2.2% | bank 0.33% (VDD), 0.41% (VSS); top 0.64% (VDD), 1.73% (VSS), 1.31% (VDDA) | runs/09, runs/08 |
| Port budgets, clocks, exceptions | as written in the SDC | bank: clocks, exceptions, constrained and sdc pass (port skew 27.6 ps of 37.0 ps); top: early sign-off passes, whole run in runs/08 | runs/09, CI |
| Bank utilization | 62% | 65% after routing (floorplan check at placement passes) | runs/06 |
| Channels between partitions | at most 10 um | 7.90 to 8.21 um | top floorplan check, CI |
| Sensor place and halo | within 25 um of the south edge, 4 um free of cells and other nets' M1-M4 wiring | 5.94 um; routed halo check passes | `make top-halo-check`, CI |
| Layers | banks M1-M6, top M1-M7, power M8-M9 | as required | floorplan checks |
| SLVT share | at most 32% of cells | bank 12.7%, top 6.0% | runs/06, runs/07 |
| Scan | 8 chains a bank shift, every top chain shifts | bank 8 of 8 at 1,301/1,302 flops; top 40 of 40 (bank chains 1,301/1,302, spine 3,899/3,900, register chain 47) on the routed top of the CI run | `make bank-scan-shift`, `make top-scan-shift` (both in CI) |
| Equivalence of the final netlists to the RTL | proved | proved at both levels | CI |
| Size | about 290,000 placed cells | about 217,000 (four banks of 37,283 and the top's 67,947) at a merge width of 64 | runs/01, runs/06, runs/07 |
| Whole sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS on the final layout; top SIGNOFF FAIL on an earlier layout | runs/09, runs/08 |

## Known weaknesses

- With the final bank, the top misses setup by 93.2 ps (on global-route
  estimates, since extraction refused the route's 61 shorts) on
  the controller response and L2 request input registers and the steer
  station, and its detailed routing does not converge (159 violations left
  after 20 iterations, from the spine's north corners). The same flow on the
  narrower bank of runs/04 routes clean at +19.3 ps. runs/10 records what
  the reports show (a spine clock tree 73 ps longer, 5% OCV on port paths
  without common-path credit, hold padding on those paths, overflow at the
  north ends of the channels beside the spine); no fix has been run yet.
- The repair on extracted wires is off at the top, because its cells join no
  placement region and were pushed out of the spine. Hold at the fast corner
  is +1.3 ps on the clean route.
- The top's whole sign-off run (runs/08) judged the first route of the top,
  with 9,809 router violations, not the top built with the final bank.
- Flat timing across both levels on the routed top of the CI run (runs/11)
  fails: func setup -103.3 ps and hold -3.2 ps, scan shift hold -6.3 ps, all
  on spine port paths and the bank reset. Every crossing of the four bank
  boundaries has positive slack (setup at least +35.3 ps, hold at least
  +25.5 ps). The top's wires were extracted by the flat-timing target itself,
  since the finish stage refused the route's shorts, and the scan-shift
  removal of `rst_n` at `u_bank0`'s reset synchronizer (-4.2 ps) is not seen
  by the bank's timing view.
- The scan shift simulations cover shift only, not capture.
- Bank mutant 17 (a victim-candidate test stuck at 0) is caught only by the
  random stream of one run; no directed case pins it.
- The spine is larger than planned, and the placed total is about 217,000
  cells against the planned 290,000.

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
| `scripts/`, `tests/cases/` | the project's own checks (floorplan, layout result, sensor halo, scan shift, four-state, flat timing, clock trees) and their bad inputs |

## Use

The project needs the installed `signoff` command, which is its sign-off,
Verilator, OpenROAD (with `sta`), KLayout, Tcl, GNU make, Python 3 and the
four team tools listed in `tools/README.rst`, all with the ASAP7 platform of
the installed flow scripts (`$FLOW_HOME`). `make model` also needs the Debian
package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: bench, coverage and mutants at both levels and the four-state check, beside the bank flow to GDS, the top flow through detailed routing and GDS, the scan shift simulation of both levels with its bad cases, the layout-result, floorplan and halo checks, early sign-off at both levels, and equivalence of both final netlists to the RTL |
| `make bank` | bank synthesis, floorplan, scan, placement, clock tree, routing, GDS, timing views and floorplan check |
| `make top-finish top-gds` | top synthesis to routed, extracted layout and GDS |
| `make bench` | the bench on RTL at both levels |
| `make equiv` | equivalence of the final netlists to the RTL |
| `make signoff` | every level rebuilt to GDS, the whole sign-off, then the project's own checks (scan shift, clock trees, halo, flat timing) |
| `make model` | the protocol models (outside CI, about five minutes) |

`build/` holds every output and is never committed; it may be a link to a
folder elsewhere.
