# Sablefish-WCB

Sablefish-WCB is the typed store-merge buffer of one GPU memory channel, in
ASAP7 at 1.35 GHz. It takes one 64-byte request per cycle from the L2 slice,
turns typed stores into aligned data and a nibble mask, merges them into lines
held in four line-interleaved banks, holds loads and atomics behind the pending
stores to their line, and writes only full lines to the DRAM controller. The
bank partition `wcb_bank` is hardened once and placed four times. The top
level `wcb_top` holds the spine, the four banks (the west pair mirrored) and
the thermal sensor.

![Placed top level with the final bank: four banks as abstracts, the spine between them, the sensor at the south edge (runs/13)](doc/images/wcb_top_place.png)

The placed bank is shown in [doc/images/wcb_bank_place.png](doc/images/wcb_bank_place.png).

**Status: not signed off.** Both levels are built from committed files to
GDS, route with no router fault and meet setup in the flow's own timing on
extracted wires. The bank's whole sign-off run ended in **SIGNOFF PASS**
(runs/09, 27 checks passed). The top built with the final bank was closed in
runs/13: setup +11.1 ps and hold +0.5 ps by the flow, no router fault, 88,307
cells. The sign-off command was run on that layout for every check but the
function checks (run by CI), gatesim and the checks that wait on the timing
audit of the constraints (exceptions, constrained, sdc, clocks). It fails
static IR drop (6.6% against 2.2%, at the 598 mW that the banks' own runs
give) and hold at FF, which it reads 1.8 ps short on two L2 mask inputs
(runs/12, both listed). Its drc check had not finished when these figures
were written, so the narrower M9 straps and the clean route are not yet
judged by it. A whole top run on the earlier layout
of runs/07 was ended by the machine's memory limit after 21 checks, so no
whole top run on the closed layout has completed. **RTL freeze: commit
523e5f2** (the last RTL change); later RTL changes need a reason from a
report, a review or a failing test. Open items stand in `signoff/pending`.
Figures come from the run named in each row; "CI" means the clean-clone CI
run of commit c9fcdae, in which all 24 steps passed in 88 minutes. The later
commits change the sign-off configuration's list of restructured registers
(read only by the sign-off command), the open items and the documents.

## Targets and results

The targets of the specification and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store throughput, sustained workload | at least 86.4 GB/s | 86.4 GB/s | bench `workload`, CI |
| Load pass-through, farthest bank, no contention | at most 8 cycles | 8 cycles (inner banks 6) | bench `latency`, CI |
| Bench runs on RTL | all 12 pass | 12 of 12 at both levels | CI |
| Gate-level bench (synthesized and final netlists, random and all-ones starts) | all pass | top 24 of 24 on the layout of runs/07 | runs/12 |
| Coverage | 90% of lines and branches | top 100% / 99.7%, bank 100% / 99.4% | CI |
| Mutants | 26 of 30, and 14 of 20 in control | top 29 / 17, bank 28 / 18 | CI |
| Four-state: no unknown control output after reset | none | none in 3,364 cycles | `make four-state`, CI |
| Core clock 1.35 GHz at SS, bank | setup slack at least 0 | +9.5 ps routed by the flow, +11.9 ps by sign-off | runs/06, runs/09 |
| Hold at FF, bank | hold slack at least 0 | +6.7 ps by the flow, +6.4 ps by sign-off | runs/06, runs/09 |
| Core clock at SS, top, placed | within 5% of the period (-37 ps) | +43.9 ps with the final bank | runs/13, CI |
| Core clock at SS, top, routed | setup slack at least 0 | +11.1 ps by the flow on extracted wires, setup met by sign-off in both modes | CI, runs/12, runs/13 |
| Hold at FF, top | hold slack at least 0 | +0.5 ps by the flow; -1.8 ps by sign-off on 2 ends (listed) | CI, runs/12 |
| Router faults | none | bank 0, top 0 | CI |
| Static IR drop | bank 0.8%, top 2.2% | bank 0.33% (VDD), 0.41% (VSS); top 6.64% (VDD), 6.13% (VSS) at 598 mW (listed) | runs/09, runs/12 |
| Port budgets, clocks, exceptions | as written in the SDC | bank: clocks, exceptions, constrained and sdc pass (port skew 27.6 ps of 37.0 ps); top: early sign-off passes; exceptions, constrained and sdc last judged in runs/08 | runs/09, CI, runs/08 |
| Bank utilization | 62% | 65% after routing (floorplan check at placement passes) | runs/06 |
| Channels between partitions | at most 10 um | 7.90 to 8.21 um | top floorplan check, CI |
| Sensor place and halo | within 25 um of the south edge, 4 um free of cells and other nets' M1-M4 wiring | 5.94 um; routed halo check passes | `make top-halo-check`, CI |
| Layers | banks M1-M6, top M1-M7, power M8-M9 | as required | floorplan checks |
| SLVT share | at most 32% of cells | bank 12.7%, top 10.1% | runs/06, CI |
| Scan | 8 chains a bank shift, every top chain shifts | bank 8 of 8 at 1,301/1,302 flops; top 40 of 40 (bank chains 1,301/1,302, spine 3,899/3,900, register chain 47) | `make bank-scan-shift`, `make top-scan-shift`, CI |
| Equivalence of the final netlists to the RTL | proved | proved at both levels | CI |
| Size | about 290,000 placed cells | about 217,000 (four banks of 37,283 and the top's 67,762) at a merge width of 64 | runs/01, runs/06, runs/13 |
| Whole sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS on the final layout; top: no whole run completed on the closed layout (a run on the layout of runs/07 was ended by the memory limit, runs/08 failed on the first route) | runs/09, runs/12, runs/08 |

## Known weaknesses

- The top's static IR drop is 6.6% (VDD) and 6.1% (VSS) against 2.2%, worst
  at the bank centres. The banks count with 140.9 mW each from their own
  run, 115.0 mW of it in the arrays by their Liberty views, which is about
  twice the power density that the grid was planned for.
- The top's hold at FF is thin: the flow reads +0.5 ps and the sign-off
  command -1.8 ps (func) and -1.5 ps (scan shift) on two L2 mask inputs
  (`l2_req_mask[11]` into `u_l2_port.port_mask[11]`). The route stage now
  repairs hold only on ends that miss, since on all ends under its margin it
  padded the port inputs again and lost setup, and the repair on extracted
  wires is off at the top.
- No whole top sign-off run has completed on the closed layout. The timing
  audit of the constraints (exceptions, constrained, sdc) and the levels,
  goals and record checks were last made in runs/08; the top figures of
  runs/signoff.csv are still those of runs/08.
- The drc check at the top reports `M4.W.3` on the M4 landings of the bank
  grid's vias over the bank's arrays, whose layout is empty in the GDS. The
  bank's own run, which takes the arrays' LEF pins, passes there; the top
  run takes LEF pins only for black boxes placed at the top (listed as a
  tool fault).
- The rtl check's proof fails on `u_mc_arbiter`'s request payload and skid
  registers, which the equivalence checker proves; the configuration lists
  the module as restructured, so that the check compares it by simulation.
  The cause of the disagreement has not been found.
- Flat timing across both levels (runs/11) was made on the layout of runs/07,
  not on the closed top; a run on the closed top was stopped for memory. In
  that run the scan-shift removal of `rst_n` at `u_bank0`'s reset
  synchronizer (-4.2 ps) was not seen by the bank's timing view.
- The scan shift simulations cover shift only, not capture.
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
| `scripts/`, `tests/cases/` | the project's own checks (floorplan, layout result, sensor halo, supply feed points, scan shift, four-state, flat timing, clock trees) and their bad inputs, among them a victim choice that the bench must reject |

## Use

The project needs the installed `signoff` command, which is its sign-off,
Verilator, OpenROAD (with `sta`), KLayout, Tcl, GNU make, Python 3 and the
four team tools listed in `tools/README.rst`, all with the ASAP7 platform of
the installed flow scripts (`$FLOW_HOME`). `make model` also needs the Debian
package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: bench, coverage and mutants at both levels, the four-state check and the bench's bad case, beside the bank flow to GDS, the top flow through detailed routing and GDS, the scan shift simulation of both levels with its bad cases, the layout-result, floorplan, halo and supply feed point checks, early sign-off at both levels, and equivalence of both final netlists to the RTL |
| `make bank` | bank synthesis, floorplan, scan, placement, clock tree, routing, GDS, timing views and floorplan check |
| `make top-finish top-gds` | top synthesis to routed, extracted layout and GDS |
| `make bench` | the bench on RTL at both levels |
| `make equiv` | equivalence of the final netlists to the RTL |
| `make signoff` | every level rebuilt to GDS, the whole sign-off, then the project's own checks (scan shift, clock trees, halo, flat timing) |
| `make model` | the protocol models (outside CI, about five minutes) |

`build/` holds every output and is never committed; it may be a link to a
folder elsewhere.
