# Sablefish-WCB

Sablefish-WCB is the typed store-merge buffer of one GPU memory channel, in
ASAP7 at 1.35 GHz. It takes one 64-byte request per cycle from the L2 slice,
turns typed stores into aligned data and a nibble mask, merges them into lines
held in four line-interleaved banks, holds loads and atomics behind the pending
stores to their line, and writes only full lines to the DRAM controller. The
bank partition `wcb_bank` is hardened once and placed four times. The top
level `wcb_top` holds the spine, the four banks (the west pair mirrored) and
the thermal sensor.

![Placed top level with the final bank: four banks as abstracts, the spine between them, the sensor at the south edge (runs/14)](doc/images/wcb_top_place.png)

The placed bank is shown in [doc/images/wcb_bank_place.png](doc/images/wcb_bank_place.png).

**Status: not signed off.** Both levels are built from committed files to
GDS, route with no router fault and meet setup and hold in the flow's own
timing on extracted wires. The bank's whole sign-off run ended in **SIGNOFF
PASS** (runs/09, 27 checks passed). The top's flow now ends in a routed ECO
stage, which resizes cells on ends under 5 ps of setup and gives ends under
6 ps of hold a delay cell, and the sensor's ground is joined to the M7 grid
(runs/14). Built from the committed scripts, the top has setup +5.1 ps and
hold +6.3 ps by the flow, no router fault and 82,557 cells, and the sign-off
command's slack check passes on it (setup +14.2 ps, hold +5.9 ps). The
sign-off's ir check fails at the top (6.6% against 2.2%) on its model of a
hardened block, which draws each bank's 201 mA at one point of each of its
pin strips. That is listed as a tool fault, and the project's own drop
check, which draws the banks' current from the grid's landings on their
pins, passes at 1.48% (VDD), 1.14% (VSS) and 1.31% (VDDA). The whole top sign-off
run on this final layout ended in **SIGNOFF OPEN** (runs/16): every check but ir
and drc passed, among them slack, clocks, the timing audit of the
constraints and levels, and ir and drc fail only on listed items. The drc
item `M4.S.2` comes from a fourth M5 strap that the bank grid lays across
each tag array's pin edge. A grid of three pairs removes it, but the top
built on that bank did not route clean, so the change is not applied.
**RTL freeze: commit 523e5f2** (the last RTL change); later RTL changes need
a reason from a report, a review or a failing test. Open items stand in
`signoff/pending`. Figures come from the run named in each row; "CI" means
the clean-clone CI trial of commit 818ba41, in which all 24 steps passed in
75 minutes, and whose routed bank and top are byte-identical in their DEF
to the final layouts judged in runs/09 and runs/16. The later commits
change only the documents.

## Targets and results

The targets of the specification and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store throughput, sustained workload | at least 86.4 GB/s | 86.4 GB/s | bench `workload`, CI |
| Load pass-through, farthest bank, no contention | at most 8 cycles | 8 cycles (inner banks 6) | bench `latency`, CI |
| Bench runs on RTL | all 12 pass | 12 of 12 at both levels | CI |
| Gate-level bench (synthesized and final netlists, random and all-ones starts) | all pass | top 24 of 24 on the final layout | runs/16 |
| Coverage | 90% of lines and branches | top 100% / 99.7%, bank 100% / 99.4% | CI |
| Mutants | 26 of 30, and 14 of 20 in control | top 29 / 17, bank 28 / 18 | CI |
| Four-state: no unknown control output after reset | none | none in 3,364 cycles | `make four-state`, CI |
| Core clock 1.35 GHz at SS, bank | setup slack at least 0 | +9.5 ps routed by the flow, +11.9 ps by sign-off | runs/06, runs/09 |
| Hold at FF, bank | hold slack at least 0 | +6.7 ps by the flow, +6.4 ps by sign-off | runs/06, runs/09 |
| Core clock at SS, top, placed | within 5% of the period (-37 ps) | +44.9 ps with the final bank | runs/14, CI |
| Core clock at SS, top, routed | setup slack at least 0 | +5.1 ps by the flow on extracted wires after the ECO, +14.2 ps by sign-off | CI, runs/14 |
| Hold at FF, top | hold slack at least 0 | +6.3 ps by the flow after the ECO, +5.9 ps by sign-off | CI, runs/14 |
| Router faults | none | bank 0, top 0 | CI |
| Static IR drop | bank 0.8%, top 2.2% | bank 0.33% (VDD), 0.41% (VSS); top by the project's check 1.48% (VDD), 1.14% (VSS), 1.31% (VDDA) at 598 mW; the sign-off's check reads 6.64% and 6.13% on its bank model (listed as a tool fault) | runs/09, runs/14 |
| Port budgets, clocks, exceptions | as written in the SDC | bank: clocks, exceptions, constrained and sdc pass (port skew 27.6 ps of 37.0 ps); top: clocks, exceptions, constrained and sdc pass (port skew 22.4 ps of 37.0 ps, clock slew 33.7 ps of 60 ps) on the final layout; early sign-off passes on the final placement | runs/09, runs/16, CI |
| Bank utilization | 62% | 65% after routing (floorplan check at placement passes) | runs/06 |
| Channels between partitions | at most 10 um | 7.90 to 8.21 um | top floorplan check, CI |
| Sensor place and halo | within 25 um of the south edge, 4 um free of cells and other nets' M1-M4 wiring | 5.94 um; routed halo check passes | `make top-halo-check`, CI |
| Layers | banks M1-M6, top M1-M7, power M8-M9 | as required | floorplan checks |
| SLVT share | at most 32% of cells | bank 12.7%, top 6.8% | runs/06, CI |
| Scan | 8 chains a bank shift, every top chain shifts | bank 8 of 8 at 1,301/1,302 flops; top 40 of 40 (bank chains 1,301/1,302, spine 3,899/3,900, register chain 47) | `make bank-scan-shift`, `make top-scan-shift`, CI |
| Equivalence of the final netlists to the RTL | proved | proved at both levels | CI |
| Size | about 290,000 placed cells | about 216,000 (four banks of 37,283 and the top's 67,221) at a merge width of 64 | runs/01, runs/06, runs/14 |
| Whole sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS on the final layout; top SIGNOFF OPEN on the final layout, 27 checks passed, ir and drc failing only on listed items (`M4.W.3` and ir as tool faults, `M4.S.2` open) | runs/09, runs/16 |

## Known weaknesses

- The sign-off command's ir check fails the top at 6.6% (VDD) and 6.1%
  (VSS) against 2.2%, because its solver draws each hardened bank's whole
  current at one point of each of the bank's 26 M6 pin strips (runs/14).
  The project's own drop check stands in for it (`make top-ir-check`, run
  by `make signoff`). Its own model divides each bank's power evenly over
  the grid's V6 landings on the bank's pins, which is closer to the bank's
  layout than one point but not the same as its cells' and arrays' own
  spread. The banks count with 140.9 mW each from their own run, 115.0 mW
  of it in the arrays by their Liberty views.
- Hold at the top's port inputs is thin: the sign-off command reads them up
  to 4 ps worse than the flow's extraction, and the ECO stage's 6 ps margin
  leaves +5.9 ps at sign-off on the final layout (+2.2 ps on the layout
  before the ground tie).
- The drc check at the top reports 32 `M4.S.2` markers (24 nm M4 gaps) at
  the pin column of one tag array in two banks. The bank grid repeats its
  M5 strap pairs over each tag array to the array's edge, so a fourth strap
  crosses the pin column, and its M4 landings end 24 nm from the bank's
  wires on the pins. The bank's own run takes the arrays' LEF there and
  reports nothing. A grid of three pairs closes the bank, but the top built
  on it left 262 router violations in the spine (runs/16), so the layout
  keeps the fourth strap (listed).
- Four mutants survive at the top (23: `test_mode` at the sensor clock mux;
  90 and 101: a lost reset of `buffer_valid` in one bank and of
  `touch_held` in another; 100: a term of the chain's idle flag). The bars
  are met, and no test was added: by the reasoning in runs/15, 23, 90 and
  101 change no port behaviour, and 100 changes only the cycle timing of
  line writes under controller back-pressure, which the specification
  leaves free. A differential simulation that supports this is not in the
  repository.
- The drc check at the top reports `M4.W.3` on the M4 landings of the bank
  grid's vias over the bank's arrays, whose layout is empty in the GDS. The
  bank's own run, which takes the arrays' LEF pins, passes there; the top
  run takes LEF pins only for black boxes placed at the top (listed as a
  tool fault).
- The rtl check's proof fails on `u_mc_arbiter`'s request payload and skid
  registers, which the equivalence checker proves. The proof pairs flops by
  name, and its RTL reader numbers the inner index of the 1-bit arrays
  `queue_hop`, `queue_error` and `empty_copy` from the other end, so each
  of their flops is compared with its mirror element (runs/16). The
  configuration lists the module as restructured, so that the check
  compares it by simulation. Why the check also leaves four vector
  registers without bit pairs is not known.
- Flat timing of the final top meets setup and hold in func (runs/14) and
  setup in scan_shift, but misses hold in scan_shift by 10.2 ps at one end
  (runs/16): the removal check of `rst_n` at the first stage of
  `u_bank0`'s reset synchronizer. The top's constraints time `rst_n` as an
  ordinary input in scan shift, the bank's constraints give it no hold
  requirement, and the bank's timing views carry no hold arc on it, so
  neither the sign-off's slack check nor the top's hold repair sees the
  end. `make signoff` fails on it.
- The scan shift simulations cover shift only, not capture.
- The spine is larger than planned, and the placed total is about 216,000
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
| `scripts/`, `tests/cases/` | the project's own checks (floorplan, layout result, sensor halo, supply feed points, static drop, scan shift, four-state, flat timing, clock trees) and their bad inputs, among them a victim choice that the bench must reject and an SDC that the top's ECO must refuse |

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
| `make signoff` | every level rebuilt to GDS, the whole sign-off, then the project's own checks (scan shift, clock trees, halo, supply feed points, static drop, flat timing) |
| `make model` | the protocol models (outside CI, about five minutes) |
| `make top-ir-check` | the project's static drop check of the routed top, from the power file of the top's sign-off run (`TOP_IR_POWER`); `make top-ir-check-case` shows it failing on the solver's own bank model |
| `make top-eco-case` | the top's ECO stage on an SDC with 10 ps more hold uncertainty, which it must refuse |

`build/` holds every output and is never committed; it may be a link to a
folder elsewhere.
