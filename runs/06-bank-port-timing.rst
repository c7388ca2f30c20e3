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
