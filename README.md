# Sablefish-WCB

Sablefish-WCB is the typed store-merge buffer of one GPU memory channel, in
ASAP7 at 1.35 GHz. It takes one 64-byte request per cycle from the L2 slice,
turns typed stores into aligned data and a nibble mask, merges them into lines
held in four line-interleaved banks, holds loads and atomics behind the pending
stores to their line, and writes only full lines to the DRAM controller. The
bank partition `wcb_bank` is hardened once and placed four times. The top
level `wcb_top` holds the spine, the four banks (the west pair mirrored) and
the thermal sensor.

![Placed top level: four banks as abstracts, the spine between them, the sensor at the south edge](doc/images/wcb_top_place.png)

The placed bank is shown in [doc/images/wcb_bank_place.png](doc/images/wcb_bank_place.png).

**Status: not signed off.** The bank is routed to GDS and the top level is
placed, both at full size from committed files. The top's clock tree and
routing and a whole sign-off run at either level are open. RTL is not frozen.
Open items stand in `signoff/pending`. The figures below come from commit
b5b43db (CI run on a clean clone, 13 steps passed; the CI run of ce54c3f gave the same figures) unless a run record is named.

## Targets and results

The targets of the specification and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store throughput, sustained workload | at least 86.4 GB/s | 86.4 GB/s | bench `workload`, CI run of b5b43db |
| Load pass-through, farthest bank, no contention | at most 8 cycles | 8 cycles (inner banks 6) | bench `latency`, CI run of b5b43db |
| Bench runs on RTL | all 12 pass | 10 of 12; `order` and `fill_race` fail on model cases MF-1 and MF-2 (listed) | CI run of b5b43db |
| Mutants | 26 of 30, and 14 of 20 in control | not judged while two runs fail | CI run of b5b43db |
| Core clock 1.35 GHz at SS, bank | setup slack at least 0 | +6.1 ps routed and extracted by the flow (+17.5 ps placed) | run 03 |
| Hold at FF, bank | hold slack at least 0 | +6.0 ps routed, by the flow | run 03 |
| Core clock at SS, top | placed within 5% of the period (-37 ps) | -81.7 ps placed, TNS -4.42 ns (listed) | run 02d |
| Router faults, bank | none | 0 | run 03 |
| Port budgets (L2 296 ps, controller 333 ps, register 2.0 ns, scan 4.0 ns), clocks and exceptions | as written in the SDC | early sign-off `sdc`, `constrained`, `exceptions` pass at both levels | CI run of b5b43db |
| Bank utilization | 62% | 61.7% | run 03 |
| Channels between partitions | at most 10 um | 7.90 to 8.21 um | top floorplan check, CI run of b5b43db |
| Sensor place and halo | within 25 um of the south edge, 4 um free of cells and other nets' M1-M4 | 5.94 um; no cell and routing blockages on M1-M4 in the halo; routed wiring not yet checked | top floorplan check, CI run of b5b43db |
| Layers | banks M1-M6, top M1-M7, power M8-M9 | bank routed on M2-M6; top pins on M1-M7 and straps on M8-M9 (top not routed) | floorplan checks |
| SLVT share | at most 32% of cells | bank 15.9% routed, top 7.9% placed | runs 03 and 02d |
| Equivalence of the placed netlists to the RTL | proved | proved at both levels | CI run of b5b43db |
| Static IR drop | 3% in all (bank 0.8%, top 2.2%) | not run | open |
| Size | about 290,000 placed cells | 211,668 placed (four banks of 35,977 and the top's 67,760) at a merge width of 64 | run 01 |
| Whole sign-off (timing with extraction, clocks, power, DRC, LVS) | SIGNOFF PASS at both levels | not run | open |

## Known weaknesses

- Two protocol model cases are not met by the bank RTL, with the memory image
  still right: a full-line store followed at once by a load of its line sends
  an unneeded fill read (MF-1), and a full line can be written before a store
  right behind it, which then takes a second fill and line write (MF-2).
- The clock gates that synthesis infers have their scan enable tied low, so
  flops behind a closed gate would not shift. The scan shift simulation that
  would show it is not written yet.
- The bank's IR drop is only estimated by the flow: 2.7% with the arrays'
  Liberty power, about 0.5% at the specification's 1.5 mW per array.
- The spine is larger than planned (54,488 synthesized cells, 27,354
  registers), and the placed total is about 212,000 cells against the planned
  290,000 at every merge width.

## Contents

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/`, `views/` | bench models of the macros, the thermal sensor's LEF and Liberty views |
| `tb/` | self-checking top-level testbench and its reference model |
| `constraints/` | SDC of both levels, modes `func` and `scan_shift` |
| `flow/` | floorplan, power grid, placement, clock tree and routing scripts of each level |
| `tools/` | the make include and scripts that name the synthesis, layout, simulation and equivalence tools; `tools/README.rst` names them, their versions and the step each runs |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table and the records of the runs that decided something |
| `scripts/`, `tests/cases/` | the project's own floorplan and layout-result checks and their bad inputs |

## Use

The project needs the installed `signoff` command, which is its sign-off,
Verilator, OpenROAD, GNU make, Python 3 and the four team tools listed in
`tools/README.rst`, all with the ASAP7 platform of the installed flow scripts
(`$FLOW_HOME`). `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: bench and mutants at the top, bench at the bank, the bank flow through routing and GDS, the top flow through placement, early sign-off and floorplan checks at both levels, equivalence of both placed netlists to the RTL |
| `make bank` | bank synthesis, floorplan, scan, placement, clock tree, routing, GDS, timing views and floorplan check |
| `make top` | top synthesis, floorplan, scan and placement |
| `make bench` | the bench on RTL at both levels |
| `make equiv` | equivalence of the placed netlists to the RTL |
| `make signoff` | the whole sign-off, bank first |
| `make model` | the protocol models (outside CI, about five minutes) |

`build/` holds every output and is never committed; it may be a link to a
folder elsewhere.
