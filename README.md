# Sablefish-WCB

Sablefish-WCB is the typed store-merge buffer of one GPU memory channel, in
ASAP7 at 1.35 GHz. It takes one 64-byte request per cycle from the L2 slice,
turns typed stores into aligned data and a nibble mask, merges them into lines
held in four line-interleaved banks, holds loads and atomics behind the pending
stores to their line, and writes only full lines to the DRAM controller. The
bank partition `wcb_bank` is hardened once and placed four times. The top
level `wcb_top` holds the spine, the four banks (the west pair mirrored) and
the thermal sensor.


![Routed top level from its merged GDS, M4 to M7: the four banks with their own wiring, the spine between them (runs/22)](doc/images/wcb_top_routed.png)

The placed bank is shown in [doc/images/wcb_bank_place.png](doc/images/wcb_bank_place.png).

**Status: not signed off.** Both levels are built from committed files to
GDS with no router fault, and meet setup and hold in the flow's own timing
on extracted wires. **RTL freeze: commit 523e5f2**; the one later RTL change
(commit 27e41d3) only declares three arrays of the controller arbiter in
packed form, for the reason in runs/17, and was proved equal to the frozen
text. The final layout is that of runs/22: the bank with three strap pairs
over each array (SIGNOFF PASS in its whole run) and the top laid out again
on it, with setup repair at global routing that sizes cells first and with
repeaters on `test_mode` added by the ECO stage. The bank's whole sign-off run ended in **SIGNOFF PASS**. The top's whole run was made on the top before its `test_mode` repeaters and ended in **SIGNOFF FAIL** (26 checks passed; drc, electrical and levels failed): its electrical check failed on that net, which the repeaters mend (the sign-off's electrical and slack checks pass on the final top), its drc failed only on the listed `M4.W.3` item and on the `M4.S.2` row, which it found nothing under and which is removed, and its levels, power and ir checks did not find the bank's own run, which was not in place when it started (levels failed, and power and ir counted the banks at 0 W), so power and ir were run again on the final top with the bank's run in place, where ir fails only on the listed tool fault. Flat timing misses hold at a few port inputs (below). Figures come
from the run named in each row; the figures of runs/22 were made with the
scripts of commit ffa8321 (the later commits change no layout script).

## Targets and results

The targets of the specification and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store throughput, sustained workload | at least 86.4 GB/s | 86.4 GB/s | bench `workload`, runs/22 |
| Load pass-through, farthest bank, no contention | at most 8 cycles | 8 cycles (inner banks 6) | bench `latency`, runs/22 |
| Bench runs on RTL | all pass | 16 of 16 at the top, 15 of 15 at the bank | runs/22 |
| Gate-level bench (synthesized and final netlists, random and all-ones starts) | all pass | top 24 of 24, bank 24 of 24 | runs/22 |
| Coverage | 90% of lines and branches | top 100% / 99.7%, bank 100% / 99.4% | runs/22 |
| Mutants | 26 of 30, and 14 of 20 in control | top 29 of 30 and 18 of 20, bank 28 of 30 and 18 of 20; top 23 and 101 proved unobservable | runs/18, runs/22 |
| Four-state: no unknown control output after reset | none | none in 3,364 cycles | `make four-state`, CI |
| Core clock 1.35 GHz at SS, bank | setup slack at least 0 | +6.2 ps by the flow, +8.4 ps by sign-off | runs/22 |
| Hold at FF, bank | hold slack at least 0 | +5.2 ps by the flow, +4.3 ps by sign-off | runs/22 |
| Core clock at SS, top, placed | within 5% of the period (-37 ps) | +31.1 ps | runs/22 |
| Core clock at SS, top, routed | setup slack at least 0 | +17.2 ps by the flow on extracted wires, +15.6 ps by sign-off | runs/22 |
| Hold at FF, top | hold slack at least 0 | +6.3 ps by the flow, +4.5 ps by sign-off | runs/22 |
| Flat timing across both levels | setup and hold met in both modes | setup met (+1.3 ps func, +1,159.9 ps scan_shift); hold at FF misses at port inputs by 2.0 ps (func) and 7.4 ps (scan_shift), where the flat view times the port budgets from a register inside a bank; the reset synchronizer miss of runs/16 is gone | runs/22 |
| Router faults | none | bank 0, top 0 | runs/22 |
| Static IR drop | bank 0.8%, top 2.2% | bank 0.35% (VDD), 0.45% (VSS); top by the project's check 1.48% (VDD), 1.15% (VSS), 1.31% (VDDA); the sign-off's check reads 6.67% (VDD) and 6.15% (VSS) on its bank model (listed as a tool fault), at 600 mW | runs/22 |
| Port budgets, clocks, exceptions | as written in the SDC | bank: clocks, exceptions, constrained and sdc pass (port skew 24.3 ps of 37.0 ps, clock slew 29.9 ps); top: clocks, exceptions, constrained and sdc pass on the top before its `test_mode` repeaters (port skew 16.3 ps of 37.0 ps, clock slew 25.2 ps of 60 ps, 13 exceptions over 936 ends) | runs/22 |
| Die area | bank at most 16,800 um2, top at most 110,100 um2 | bank 16,720.6 um2, top 106,767 um2 | runs/22 |
| Bank utilization | 62% | 64.8% after routing (floorplan check at placement passes) | runs/22 |
| Channels between partitions | at most 10 um | 7.90 to 8.21 um | top floorplan check, runs/22 |
| Sensor against its data sheet | 4 um halo clear, within 25 um of the south edge, VDDA within its share at 0.4 mA, START 150 ps setup and code captured 1.6 ns after the edge | 5.94 um; halo and floorplan checks pass; VDDA 1.31%; START setup +5,581.1 ps (SS), +5,676.8 ps (FF); worst code capture +4,100.5 ps (SS), +4,144.8 ps (FF); FF view and hold figures are estimates | runs/19 (layout of runs/16) |
| Layers | banks M1-M6, top M1-M7, power M8-M9 | as required | floorplan checks |
| SLVT share | at most 32% of cells | bank 13.6%, top 9.3% | runs/22 |
| Scan | 8 chains a bank shift, every top chain shifts | top 40 of 40 (bank chains 1,301/1,302, spine 3,899/3,900, register chain 47), on the top before its `test_mode` repeaters | `make top-scan-shift`, runs/22 |
| Equivalence of the final netlists to the RTL | proved | proved at both levels by the sign-off's equiv and rtl checks (every arbiter register by proof, runs/17) and by the equivalence checker in CI | runs/22 |
| Hand-off views | consistent with each other, the layout and flat timing | all items pass, port delays within 8 ps | runs/23 (layout of runs/16) |
| Size | about 290,000 placed cells | about 254,000 (four banks of 42,882 and the top's 82,444 after routing) at a merge width of 64 | runs/01, runs/22 |
| Whole sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS (28 checks); top SIGNOFF FAIL on the top before its `test_mode` repeaters, 26 checks passed, failing electrical (mended on the final top), drc (listed `M4.W.3`, and the removed `M4.S.2` row) and levels (the bank's run not found at its start); power and ir run again on the final top | runs/22 |
| CI | about 30 minutes | 33 of 33 steps passed in 4,385 s at the lowest priority on a loaded machine; the schedule's length on an idle machine is estimated at about 2,000 s before the hand-off steps, not measured | runs/21 |

## Closed and open

Closed in this state of the repository:

- The drc spacing item `M4.S.2` at the tag arrays' pin column: the bank grid
  lays exactly three strap pairs, and the top was routed clean on that bank
  once setup repair at global routing sizes cells before it buffers (the
  trial of runs/16 had left 262 router violations) (runs/22).
- The hold miss of `rst_n` at the banks' reset synchronizers in scan shift:
  both SDCs exempt the synchronizer stages in scan shift, where the bypass
  selects `rst_n`, and a bench assertion checks the bypass (runs/18, runs/22).
- The rtl check's exception over the controller arbiter: the check now proves
  every register (runs/17).
- The ECO margins are set from measured flow-against-sign-off differences
  (runs/20).
- Hand-off views, their check and the integration notes (runs/23,
  `doc/integration.rst`).

Open, with its row in `signoff/pending` where it has one:

- `wcb_top:ir` (tool fault): the sign-off's ir check draws each bank's
  whole current at one point of each of its 26 pin strips and reads 6.67%
  (VDD) and 6.15% (VSS) against 2.2% on the final top. The project's drop
  check stands in for it (`make top-ir-check`).
- `wcb_top:drc:rule/M4.W.3` (tool fault): 877 markers, every one on an
  array's supply pin inside a bank (`make top-drc-pins`), where the top's
  drc takes no layout for the arrays.
- The top's whole sign-off has not been run as one run on the final top.
  The whole run judged the top before its `test_mode` repeaters and failed
  its levels check, because the bank's own run was not in place when it
  started. The final top was judged again by the electrical, slack, power
  and ir checks only (runs/22).
- Flat timing misses hold at port inputs (`mc_rsp_data` into
  `u_mc_response`, one `l2_req` bit), by 2.0 ps in func and 7.4 ps in
  scan_shift at FF, because the flat view times the port budgets from a
  register inside a bank. The sign-off's slack check reads +4.95 ps at the worst of them.
  `make signoff` fails on it (runs/22).
- The drc windows of the whole run took in the tag arrays' pin edges of
  `u_bank0` and `u_bank3`, where runs/16 had found the `M4.S.2` markers,
  and found none. Those of `u_bank1` and `u_bank2` were not drawn, and no
  other seed was run.
- `make signoff` from an empty build folder and the release have not been
  run. The hand-off views and the sensor record were made on the layout of
  runs/16.

## Known weaknesses

- The sign-off command's ir check models a hardened block by its whole
  current at one point of each pin strip. The project's own check divides
  each bank's power evenly over the grid's V6 landings on the bank's pins,
  which is closer to the bank's layout than one point but not the same as
  its cells' and arrays' own spread. Both rest on each bank's 141.4 mW, of
  which the arrays count 115.0 mW (96.5 mW from their Liberty views and the
  specification's 18.5 mW that the sign-off adds), 6.2 times the
  specification's array figure, so both drop figures are pessimistic on
  that account.
- Hold at the top's port inputs is thin. The sign-off reads it up to
  4.76 ps worse than the flow's extraction (runs/20), and the final top has
  +4.5 ps by sign-off.
- Mutants 23, 90 and 100 survive at the top in the run of runs/22, and 0,
  12, 95 and 107 at the bank. Top 23 and 101 are proved to change no
  output, 95 changes only the victim choice, which the specification leaves
  free, and the rest are open (runs/18, runs/22).
- The drc check at the top draws 221 of the die's 1,105 windows.
- The scan shift simulations cover shift only, not capture.
- The placed total is about 216,000 cells before repair (254,000 after
  routing) against the planned 290,000.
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
| `make ci` | the test command, run by `.ci/run`: its steps run in three lanes of 8, 3 and 4 threads (runs/21): the bank flow, then the top as soon as the bank's views exist, with early bank sign-off beside it; bench, coverage and mutants at both levels, the bench, four-state and mutant-proof cases; scan shift of both levels with their bad cases, early top sign-off, the layout-result, floorplan, halo and supply feed point checks, equivalence of both final netlists, and the hand-off views with their check |
| `make bank` | bank synthesis, floorplan, scan, placement, clock tree, routing, GDS, timing views and floorplan check |
| `make top-finish top-gds` | top synthesis to routed, extracted layout and GDS |
| `make bench` | the bench on RTL at both levels |
| `make equiv` | equivalence of the final netlists to the RTL |
| `make signoff` | every level rebuilt to GDS, the whole sign-off, then the project's own checks (scan shift, clock trees, halo, supply feed points, static drop, drc markers on the arrays' pins, sensor interface timing, flat timing) |
| `make model` | the protocol models (outside CI, about five minutes) |
| `make top-ir-check` | the project's static drop check of the routed top, from the power file of the top's sign-off run (`TOP_IR_POWER`); `make top-ir-check-case` shows it failing on the solver's own bank model |
| `make handoff`, `make handoff-check` | the hand-off views of the final top in `build/handoff/` (GDS, LEF, timing models of both modes at SS, TT and FF, SPEF, netlists, boundary SDC, bank and sensor views), and their check against each other, the layout and flat port timing (8 ps); `make handoff-check-cases` shows it failing on five bad views |
| `make top-drc-pins` | places the arrays' LEF supply pins through both levels' DEF and counts the drc markers of one rule on and off them; `make top-drc-pins-case` shows it failing |
| `make eco-margin` | the final top's ends timed as the ECO stage times them, against the sign-off run's per-end table; `make eco-margin-cases` shows it failing |
| `make sensor-timing` | the sensor interface's timing on the routed top; `make sensor-timing-case` shows it failing on a late code |
| `make bench-test-mode`, `make mutant-proofs` | the bench's test mode phase with its reset bypass assertions, and the formal proofs of the unobservable mutants, each with a bad case |
| `make equiv-revision` | proof of the arbiter's RTL against its frozen text (523e5f2) in both directions; `make equiv-revision-bad-case` shows it failing |
| `make top-pin-table`, `make top-layout-picture` | the generated pin table of the integration notes, and the routed top's picture from its merged GDS |
| `make top-eco-case` | the top's ECO stage on an SDC with 10 ps more hold uncertainty, which it must refuse |

`build/` holds every output and is never committed; it may be a link to a
folder elsewhere.
