==============================
Run 06: Bank Port Path Closure
==============================

The bank RTL of commit 3ea4289 and the 17 fF output load of commit 42a96e9 had left the routed bank
at -39.9 ps after global routing and -19.2 ps after extraction. Every failing path was a port path
outside the changed logic. The bank was then built with the revised flow from commit 8622479 by
``make bank`` (build/h8/r6), and signed off for slack and corners.

The causes and the flow changes are listed in the following table.

====================================  ==================================================  =========================================
Path class                            Cause                                               Change
====================================  ==================================================  =========================================
``rq_in_line`` to tag array address   hold repair put an HB1xp67 delay cell (100 ps at    setup repair runs after hold repair with
                                      the slow corner on 5.5 fF) where 57 ps of fast      the delay cells barred, then hold repair
                                      path were enough                                    again where needed
``up_in_*`` to ``up_out_*`` registers the input delay counts from the reference           registers that still miss setup from an
                                      register's late arrival to the capture register's   input after setup repair, clocked at most
                                      early one, which costs about 30 ps of derate        8 ps after the mean, get one SLVT BUFx2
                                                                                          on their clock tap
``rq_out_data`` outputs               BUFx2 output buffer on 17 fF took 96 ps             outputs buffered with BUFx6f
route stage report                    port budgets counted from a reference pin picked    SDC read again before the stage report
                                      before repair and rerouting
====================================  ==================================================  =========================================

The stages are listed in the following table (slow corner for setup, fast corner for hold, 5% OCV,
22 ps setup uncertainty, 10% derate on the arrays).

=======================  =======  =========  =========  ======  ======
Stage                    Cells    Setup WNS  Setup TNS  Hold    SLVT
=======================  =======  =========  =========  ======  ======
placement                37,365   +23.8 ps   0          +0.8    9.7%
clock tree               41,168   +0.2 ps    0          -3.5    10.0%
global route             42,258   +0.9 ps    0          +6.9    16.7%
routed, extracted        43,319   +12.8 ps   0          +4.7    16.3%
=======================  =======  =========  =========  ======  ======

The detailed router left no violation, and utilization is 65% of the core. Four registers
(``up_out_op[0]``, ``up_out_op[1]``, ``up_out_token[0]`` and ``up_out_token[3]``) are clocked
through the extra buffer. Every register lies within -10.6 and +24.6 ps of the mean clock arrival
at the slow corner, and within -7.1 and +18.2 ps at the fast one.

The sign-off's timing on this layout printed these lines::

  PASS  corners      11 of 11 items passed, 346 s
  PASS  slack        42 of 42 items passed, 346 s
  figures: period_ns=0.7407 setup_slack_ns=0.011824 hold_slack_ns=0.006143

Not run: the sign-off's clocks check, and the flat timing of the top with these views.

This layout was built on the floorplan of commit 8622479. On the power grid of
commit 347db8e (runs/05), whose denser M5 straps take routing tracks, the same
flow ends at -5.6 ps setup (TNS -13.5 ps) and +6.3 ps hold on three endpoints,
``up_out_data[275]`` (on a gated leaf, not tapped) and ``up_out_op[1]`` and
``up_out_op[0]`` (already tapped), all from ``up_in``.

Two of those paths ended at registers clocked 7 ps before the mean, which one
SLVT tap left well inside the window, and the third lost 35 ps to a delay cell
that the repair after routing put at its input. Between the tree and global
routing the ``up_in`` paths lost about 20 ps: the reference register's clock
moved 13 ps later, the port net grew from 14.5 to 19 fF, and the wire into the
register from 5.8 to 11 fF, which raised the register's setup time by 11 ps. A
tap whose registers are all clocked 5 ps or more before the mean now takes the
LVT BUFx2, every tapped register takes the SLVT flop, clock gates are never
tapped, and the route stage may tap a register again after its first repair.
The bank then closes at the clock tree, as the following table shows.

=======================  =======  =========  =========  ======  ======
Stage (new grid)         Cells    Setup WNS  Setup TNS  Hold    SLVT
=======================  =======  =========  =========  ======  ======
placement                37,283   +19.4 ps   0          -0.2    11.0%
clock tree               41,991   +0.1 ps    0          -1.8    10.3%
global route             43,200   -1.4 ps    -1.5 ps    +7.4    12.7%
routed, extracted        43,200   +9.5 ps    0          +6.7    12.7%
=======================  =======  =========  =========  ======  ======

The router left no violation, and the repair after routing added no cell. The
sign-off's slack and corners checks pass on this layout (setup +11.9 ps at SS,
hold +6.4 ps at FF). The 15 tapped registers lie 24.5 to 28.6 ps after the
mean at the slow corner, 1.4 ps inside the 30 ps window, and every register
lies within -19.4 and +28.6 ps (an own measurement on the extracted layout).
The sign-off's clocks check was not run on this layout.
