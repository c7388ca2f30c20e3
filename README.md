# Sablefish-WCB

Sablefish-WCB is the typed store-merge buffer of one GPU memory channel, in
ASAP7 at 1.35 GHz. It takes one 64-byte request per cycle from the L2 slice,
turns typed stores into aligned data and a nibble mask, merges them into lines
held in four line-interleaved banks, holds loads and atomics behind the pending
stores to their line, and writes only full lines to the DRAM controller. The
bank partition `wcb_bank` is hardened once and placed four times. The top
level `wcb_top` holds the spine, the four banks (the west pair mirrored) and
the thermal sensor.


![Routed top level of the release, from its merged GDS by make top-layout-picture, M4 to M7: the four banks with their own wiring, the spine between them (runs/26)](doc/images/wcb_top_routed.png)

The placed bank is shown in [doc/images/wcb_bank_place.png](doc/images/wcb_bank_place.png).

**Release 1.0: commit 6bba86a. Status: not signed off.** The release was
built from a clean clone with an empty build folder by one `make -j2 signoff`
(both levels to GDS, the whole sign-off of each, the project's own checks
and the hand-off views), and then judged by the release bars at each level
(the command lines of `make release`, the top's with `-j 3`), all on
commit 6bba86a (runs/26). The rebuilt layout is
byte for byte the final layout of runs/25. The bank ends in **SIGNOFF PASS**
(29 checks) and passes the release bars. The top ends in **SIGNOFF OPEN**:
28 checks pass, and ir and drc are open only on their two listed tool
faults (`signoff/pending`), for which the project's own checks stand in and
pass. Under the release bars an item open on the pending list fails, so
the top's release run cannot pass while those two stand; it failed the ir
check on them and was stopped before its verdict. **RTL freeze: commit 523e5f2**; the one later RTL change
(commit 27e41d3) only declares three arrays of the controller arbiter in
packed form, for the reason in runs/17, and was proved equal to the frozen
text. Figures come from the run named in each row; runs/26 is the release
run of commit 6bba86a. Later commits add the bank's reset release bench
(a test only) and the records, and change no design, constraint or layout
script.

The release holds the RTL, constraints, flow and sign-off configuration of
both levels, the sensor's views, the bench and its reference model, the
project's checks and their bad cases, the hand-off views that `make
handoff` builds, the integration notes (`doc/integration.rst`) and the run
records.

## Targets and results

The targets of the specification and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store throughput, sustained workload | at least 86.4 GB/s | 86.4 GB/s | bench `workload`, runs/22 |
| Load pass-through, farthest bank, no contention | at most 8 cycles | 8 cycles (inner banks 6) | bench `latency`, runs/22 |
| Bench runs on RTL | all pass | 16 of 16 at the top, 15 of 15 at the bank (and the bank's reset release bench, 2 of 2, outside the release) | runs/26 |
| Gate-level bench (synthesized and final netlists, random and all-ones starts) | all pass | top 24 of 24, bank 24 of 24 | runs/26 |
| Coverage | 90% of lines and branches | top 100% / 99.7%, bank 100% / 99.4% | runs/22, runs/26 |
| Mutants | 26 of 30, and 14 of 20 in control | top 29 of 30 and 17 of 20, bank 28 of 30 and 18 of 20 by the sign-off bench (29 of 30 with the bank's reset release bench, which catches bank mutant 12); top 23 and 101 and bank 107 proved to change nothing that is used; the other survivors leave the bench's port traces unchanged | runs/18, runs/24, runs/26 |
| Four-state: no unknown control output after reset | none | none in 3,364 cycles | `make four-state`, CI |
| Core clock 1.35 GHz at SS, bank | setup slack at least 0 | +6.2 ps by the flow, +8.4 ps by sign-off | runs/22, runs/26 |
| Hold at FF, bank | hold slack at least 0 | +5.2 ps by the flow, +4.3 ps by sign-off | runs/22, runs/26 |
| Core clock at SS, top, placed | within 5% of the period (-37 ps) | +31.1 ps | runs/22 |
| Core clock at SS, top, routed | setup slack at least 0 | +11.7 ps by the flow on extracted wires, +14.9 ps by sign-off | runs/25, runs/26 |
| Hold at FF, top | hold slack at least 0 | +6.3 ps by the flow, +5.6 ps by sign-off; every port input +22.0 ps or more by the flow | runs/25, runs/26 |
| Flat timing across both levels | setup and hold met in both modes | met: setup +1.3 ps (func), +1,159.9 ps (scan_shift) at SS; hold +5.5 ps (func), +5.4 ps (scan_shift) at FF | runs/26 |
| Router faults | none | bank 0, top 0 | runs/22, runs/25 |
| Static IR drop | bank 0.8%, top 2.2% | bank 0.35% (VDD), 0.45% (VSS); top by the project's check 1.48% (VDD), 1.15% (VSS), 1.31% (VDDA); the sign-off's check reads 6.67% (VDD) and 6.15% (VSS) on its bank model (listed as a tool fault), at 600.15 mW | runs/22, runs/26 |
| Port budgets, clocks, exceptions | as written in the SDC | bank: clocks, exceptions, constrained and sdc pass (port skew 24.3 ps of 37.0 ps, clock slew 29.9 ps); top: all four pass (port skew 16.3 ps of 37.0 ps, clock slew 25.2 ps of 60 ps, 13 exceptions) | runs/22, runs/26 |
| Die area | bank at most 16,800 um2, top at most 110,100 um2 | bank 16,720.6 um2, top 106,767 um2 | runs/22 |
| Bank utilization | 62% | 64.8% after routing (floorplan check at placement passes) | runs/22 |
| Channels between partitions | at most 10 um | 7.90 to 8.21 um | top floorplan check, runs/22 |
| Sensor against its data sheet | 4 um halo clear, within 25 um of the south edge, VDDA within its share at 0.4 mA, START 150 ps setup and code captured 1.6 ns after the edge | 5.94 um; halo check passes; VDDA 1.31%; START setup +5,572.6 ps (SS), +5,671.5 ps (FF, data sheet figures); worst code capture +4,124.7 ps (SS), +4,157.0 ps (FF, data sheet figures); FF view and hold figures are estimates | runs/25, runs/26 |
| Layers | banks M1-M6, top M1-M7, power M8-M9 | as required | floorplan checks |
| SLVT share | at most 32% of cells | bank 13.6%, top 9.3% | runs/22 |
| Scan | 8 chains a bank shift, every top chain shifts | bank 8 of 8, top 40 of 40 (bank chains 1,301/1,302, spine 3,899/3,900, register chain 47) | `make signoff`, runs/26 |
| Equivalence of the final netlists to the RTL | proved | proved at both levels by the sign-off's equiv and rtl checks (every arbiter register by proof, runs/17) and by the equivalence checker in CI | runs/26 |
| Hand-off views | consistent with each other, the layout and flat timing | all items pass, port delays within 8 ps (worst 6.21 ps) | runs/26 |
| Size | about 290,000 placed cells | about 254,000 (four banks of 42,882 and the top's 82,508 after routing) at a merge width of 64 | runs/01, runs/25 |
| Whole sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS (29 checks); top SIGNOFF OPEN (28 checks passed, ir and drc open only on their listed tool faults, levels passes), both on commit 6bba86a from an empty build folder | runs/26 |
| CI | about 30 minutes | 35 of 35 steps passed in 1,851 s at the lowest priority beside the closing run (commit 6bba86a); two steps added since were run alone | runs/26 |

## Closed and open

Closed in this state of the repository:

- The closing run: one `make -j2 signoff` on commit 6bba86a from an empty
  build folder rebuilt both levels byte for byte as the final layout, the
  bank signed off (SIGNOFF PASS, 29 checks), the top ended SIGNOFF OPEN on
  its two tool faults alone with its levels check passing, and every project
  check, the flat timing and the hand-off views with their check passed
  (runs/26).
- The bank passes the release bars (`make release-bank`, SIGNOFF PASS,
  runs/26).
- Bank mutant 12 (one synchronizer stage) is caught by the bank's reset
  release bench, which tests the release at the bank's own ports (runs/26).
- The drc spacing item `M4.S.2` at the tag arrays' pin column: the bank grid
  lays exactly three strap pairs, and the top routes clean on that bank
  (runs/22). Windows of the whole run and of the seeds 1 and 3 take in the pin columns of tag arrays in every bank instance and found no `M4.S.2` marker (runs/25).
- Flat timing across both levels meets setup and hold in both modes at both
  corners. The port inputs had missed hold flat because the flat view takes
  the port budgets' reference register inside a bank; the ECO stage now
  gives ends from input ports a margin that covers that shift (runs/25).
- The hold miss of `rst_n` at the banks' reset synchronizers in scan shift:
  both SDCs exempt the synchronizer stages in scan shift, where the bypass
  selects `rst_n`, and a bench assertion checks the bypass (runs/18, runs/22).
- The rtl check's exception over the controller arbiter: the check now proves
  every register (runs/17).
- The ECO margins are set from measured flow-against-sign-off differences
  (runs/20) and, at port inputs, from the measured flat reference shift
  (runs/25).
- Hand-off views, their check, the sensor record and the integration notes,
  on the final layout (runs/25, `doc/integration.rst`).

Open, with its row in `signoff/pending` where it has one:

- `wcb_top:ir` (tool fault): the sign-off's ir check draws each bank's
  whole current at one point of each of its 26 pin strips and reads 6.67%
  (VDD) and 6.15% (VSS) against 2.2% on the release layout. The project's
  drop check stands in for it (`make top-ir-check`, 1.48%, 1.15% and 1.31%,
  runs/26).
- `wcb_top:drc:rule/M4.W.3` (tool fault): 877 markers, every one on an
  array's supply pin inside a bank (`make top-drc-pins`, runs/26), where
  the top's drc takes no layout for the arrays.
- The top's release run: the release bars allow no open item, so the top
  cannot pass them while the two tool faults stand. Its run
  (`make release-top`) failed the ir check on the two items of that row and
  was stopped when this work ended, before its drc and timing audit had
  finished, so it has no verdict (runs/26).
- Mutant survivors top 90 and bank 0 and 95 have no proof and no test that
  catches them; their port traces in the bench equal the RTL's (runs/24).
  Top 100 changes only order and eviction that the specification leaves
  free (runs/24).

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
- The flat view and the sign-off's view take the port budgets from
  different reference registers, 6.5 to 12.4 ps apart. The port margin of
  the ECO is set from that measured shift, and the flat run leaves +5.4 ps
  at the port inputs. A change of the clock tree changes the shift, and the
  margin would have to be measured again.
- Setup at the controller inputs now carries the port margin's delay cells
  and is the top's worst setup end (+14.9 ps by sign-off).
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
| `make ci` | the test command, run by `.ci/run`: its steps run in three lanes of 8, 3 and 4 threads (runs/21): the bank flow, then the top as soon as the bank's views exist, with early bank sign-off beside it; bench, coverage and mutants at both levels, the bench, four-state, mutant-proof and mutant-trace checks with their cases; scan shift of both levels with their bad cases, early top sign-off, the layout-result, floorplan, halo and supply feed point checks, equivalence of both final netlists, and the hand-off views with their check |
| `make bank` | bank synthesis, floorplan, scan, placement, clock tree, routing, GDS, timing views and floorplan check |
| `make top-finish top-gds` | top synthesis to routed, extracted layout and GDS |
| `make bench` | the bench on RTL at both levels |
| `make equiv` | equivalence of the final netlists to the RTL |
| `make signoff` | every level rebuilt to GDS, the whole sign-off, then the project's own checks (scan shift, clock trees, halo, supply feed points, static drop, drc markers on the arrays' pins, sensor interface timing, flat timing) and the hand-off views with their check and bad cases; `make -j2 signoff` runs the top's flow beside the bank's sign-off (runs/26) |
| `make release` | the release bars at each level (`signoff run --release`) on the layouts that `make signoff` built, into `build/release/` |
| `make model` | the protocol models (outside CI, about five minutes) |
| `make top-ir-check` | the project's static drop check of the routed top, from the power file of the top's sign-off run (`TOP_IR_POWER`); `make top-ir-check-case` shows it failing on the solver's own bank model |
| `make handoff`, `make handoff-check` | the hand-off views of the final top in `build/handoff/` (GDS, LEF, timing models of both modes at SS, TT and FF, SPEF, netlists, boundary SDC, bank and sensor views), and their check against each other, the layout and flat port timing (8 ps); `make handoff-check-cases` shows it failing on five bad views |
| `make top-drc-pins` | places the arrays' LEF supply pins through both levels' DEF and counts the drc markers of one rule on and off them; `make top-drc-pins-case` shows it failing |
| `make eco-margin` | the final top's ends timed as the ECO stage times them, against the sign-off run's per-end table; `make eco-margin-cases` shows it failing |
| `make sensor-timing` | the sensor interface's timing on the routed top; `make sensor-timing-case` shows it failing on a late code |
| `make bench-test-mode`, `make mutant-proofs`, `make mutant-traces` | the bench's test mode phase with its reset bypass assertions, the formal proofs of the unobservable mutants, and the bench's port traces with a copy of each surviving mutant against the RTL's (runs/24), each with a bad case; `make mutant-proofs-slow` proves bank mutant 107 (outside CI, 8 to 12 minutes) |
| `make bank-reset-bench`, `make bank-reset-bench-cases` | the bank's reset release bench at its own ports (two synchronizer stages in func, none in test mode), and its two bad cases |
| `make equiv-revision` | proof of the arbiter's RTL against its frozen text (523e5f2) in both directions; `make equiv-revision-bad-case` shows it failing |
| `make top-pin-table`, `make top-layout-picture` | the generated pin table of the integration notes, and the routed top's picture from its merged GDS |
| `make top-eco-case` | the top's ECO stage on an SDC with 10 ps more hold uncertainty, which it must refuse |

`build/` holds every output and is never committed; it may be a link to a
folder elsewhere.
