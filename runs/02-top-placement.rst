=============================
Run 02: Top-Level Placement
=============================

The top level was synthesized with the spine RTL and the bank's routed timing
views, floorplanned and placed on four threads, three times in a row as the
spine RTL changed. Timing is at the slow corner with 5% OCV, 22 ps setup
uncertainty and ideal clocks, from the flow's own report after setup repair.

The three placements are listed in the following table.

=====  ==============================================  ========  ===========  ======  ======
Step   Spine RTL                                       WNS (ps)  TNS (ns)     Hold    Cells
=====  ==============================================  ========  ===========  ======  ======
a      commit f445248 with the port names of 10b4e8f   -144      -111         +6      63,429
b      raw L2 request registered (commit 7a64e7e)      -62       -17.8        +6.9    63,386
c      up messages queued one edge, mc_req_ready       -78.1     -0.26        +6.7    66,387
       behind a skid entry (commit ea70ba1)
d      flush release held behind a full skid entry;    -81.7     -4.42        +9.6    67,042
       CI run of commit b5b43db, bank views of the
       same run
=====  ==============================================  ========  ===========  ======  ======

In step a, 600 endpoints failed on ``l2_req_type`` and ``l2_req_mask`` (inputs
296 ps after the clock) through the format shift that stood ahead of the port
register. The port register now takes the raw request, and the whole format
runs in the next cycle.

In step b, 200 endpoints failed from the bank's ``up_out`` pins through the
hold buffer lookup into ``mc_req`` (-62 ps). The bank's ``up_out`` arc is
375 ps from its clock pin, because its budget gives the sender 60% of the
cycle. A trial that moved the up bus to a 25/75 split put the bank's
``up_out`` registers behind a clock gate, and the bank then failed by 73 ps,
so the split was kept and every up message now waits one edge in its side's
queue. The farthest load pass-through became 8 cycles, the limit. Placement
then showed ``mc_req_ready`` (333 ps after the clock) choosing the next queue
head for every copy (-106 ps), so the queues now pop on a registered skid
state.

In step c, six endpoints fail: three ``l2_rsp_id`` outputs, one
``mc_req_data`` output, ``l2_req_ready`` and one register input, worst
-78.1 ps. The output paths end in long wires to pins that lie over the inner
banks, because the L2 and controller pin fields are 217 um wide and the spine
is 130 um. These pins need repeaters in the north and south channels. This is
open in the run table and in the list of open items.

Step d is the CI run of commit b5b43db on a clean clone, with the bank views
that the same run built. 192 endpoints fail, worst -81.7 ps. Most start at
the bank's ``up_out`` pins and end in the arbiter's next-head registers. In
this run's bank view the ``up_out_valid`` arc is 598 ps with a 312 ps output
slew, because the bank's port buffer was sized for the 5 fF load of its budget
and drives 13 fF at the top. The next step is a stronger port buffer or a
load budget at the bank outputs that matches the top, and repeaters for the
L2 pins in the north channel.

The early sign-off run of the CI on the placed DEF printed these lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 17 s
  PASS  exceptions   3 of 3 items passed, 367 s
  PASS  constrained  19 of 19 items passed, 368 s
  PASS  sdc          21 of 21 items passed, 370 s
  SIGNOFF PARTIAL wcb_top (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Not run: clock tree, routing and a sign-off run of the top level.
