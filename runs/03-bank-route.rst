==========================
Run 03: Bank to Routed GDS
==========================

The bank was built from a clean clone of commit b5b43db by the CI step
``make bank`` on four threads: synthesis, floorplan, scan flops, placement,
scan stitching, clock tree, global and detailed routing, repair on extracted
wires, fill, GDS and the timing views of three corners. It took 3.5 minutes.

The stages are listed in the following table (slow corner for setup, 5% OCV,
22 ps uncertainty, 10% derate on the arrays).

===========================  =======  ==========  =========  ======  ======
Stage                        Cells    Setup WNS   Setup TNS  Hold    SLVT
===========================  =======  ==========  =========  ======  ======
synthesis                    30,936   --          --         --      0%
placement                    35,862   +17.5 ps    0          +1.6    8.0%
routed, extracted            41,860   +6.1 ps     0          +6.0    15.9%
===========================  =======  ==========  =========  ======  ======

The detailed router left no violation, and utilization at placement is 61.7%
of the core (cells, taps and arrays), against the 62% target. The floorplan
check passes: five array pairs face each other across 10 um channels, the
1,242 west and east pin twins at equal heights on M4 and M6, layers M1 to M6
and eight scan chains of 1,301 or 1,302 flops. The early sign-off run on the
placed DEF passes lock, placement, exceptions, constrained and sdc.

Earlier runs of the same flow on older RTL failed by up to 718 ps on a
128-way find-first and on the check encode right after the mask array read.
Both were moved a stage earlier in the RTL.

The early sign-off run of the CI on the placed DEF printed these lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 7 s
  PASS  exceptions   3 of 3 items passed, 146 s
  PASS  constrained  19 of 19 items passed, 147 s
  PASS  sdc          20 of 20 items passed, 149 s
  SIGNOFF PARTIAL wcb_bank (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Not run: the whole sign-off (timing with its own extraction, clocks, power,
IR drop, DRC and LVS).
