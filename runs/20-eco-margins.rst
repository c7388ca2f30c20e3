==========================================
Run 20: Flow and Sign-Off Slack at the ECO
==========================================

1. Cause
========

The top's ECO stage mends every end under 5 ps of setup at the slow corner
and under 6 ps of hold at the fast corner, judged on the flow's own
extraction (runs/14). Sign-off extracts the layout again with its own
rules, and it had read the L2 port inputs up to 4 ps worse than the flow.
Both margins were set before that difference was measured over the whole
design.

2. Method
=========

The layout is the final top of runs/16, whose DEF is the one that the whole
sign-off run judged. ``make eco-margin`` times it in the flow's way, one
mode and one corner a session. Each session loads the final stage, reads
the SDC before and after the SPEF that the ECO stage wrote, and lists the
worst path of every end by check role, setup at the slow corner and hold at
the fast one. The sign-off command's timing step writes the worst slack of
every end for each mode and corner, and that table of the runs/16 run is
the other side. Each end under 20 ps in the flow or by sign-off is
compared. The difference is the sign-off's slack minus the flow's, so a
negative difference means that sign-off reads the end worse. The four
sessions took 38 s in all.

3. Results
==========

The differences are listed in the following table (ps).

==========  ======  ======  =====  =====  ======  ======  ======
Mode        Check   Ends    Min    P1     Median  P99     Max
==========  ======  ======  =====  =====  ======  ======  ======
func        hold    16,383  -4.76  -2.58  -0.43   +1.20   +9.79
scan_shift  hold    16,350  -4.76  -2.36  -0.43   +1.20   +9.79
func        setup   53      -2.44  -2.44  +13.42  +20.06  +20.06
scan_shift  setup   0       none   none   none    none    none
==========  ======  ======  =====  =====  ======  ======  ======

In ``scan_shift`` no end has under 20 ps of setup on either side (the
sign-off's worst is +4,385 ps). The spread of the hold differences is
listed in the following table, as the number of ends in each 1 ps bin.

==========  ====  ======  ======  ======  =====  =====  ====  ====
Mode        < -4  -4..-3  -3..-2  -2..-1  -1..0  0..1   1..2  >= 2
==========  ====  ======  ======  ======  =====  =====  ====  ====
func        11    64      400     2,786   9,301  3,521  256   44
scan_shift  7     45      323     2,823   9,329  3,522  257   44
==========  ====  ======  ======  ======  =====  =====  ====  ====

The worst ends in ``func`` are listed in the following table (ps). The two
worst hold ends are also the worst in ``scan_shift``.

=====  ========================================  ==============================  =====  ========  ==========
Check  End                                       Start                           Flow   Sign-off  Difference
=====  ========================================  ==============================  =====  ========  ==========
hold   ``u_mc_arbiter.queue_data[0][7][13]/SI``  ``u_steer.station_mask[202]``   23.56  18.80     -4.76
hold   ``u_l2_port.format_offset[18]/SI``        ``u_hold_buffer.held_data``     16.40  11.68     -4.72
                                                 ``[13][256]``
hold   ``u_l2_port.port_mask[1]/D``              ``l2_req_mask[1]``              17.39  12.75     -4.64
setup  ``u_mc_arbiter.data_entry[0][3][7]/D``    ``u_bank1/up_out_valid``        21.70  19.26     -2.44
=====  ========================================  ==============================  =====  ========  ==========

The sign-off's worst hold end (``mc_rsp_data[18]`` into
``u_mc_response.input_data[18]``) has +5.89 ps there and +7.23 ps in the
flow, and the flow's worst (``u_mc_arbiter.skid_data[434]/SI``) has
+6.27 ps in the flow and +6.28 ps by sign-off. The sign-off's worst setup
end (``u_steer.station_data[659]/D``) has +14.16 ps there and +5.10 ps in
the flow.

A session with both corners loaded, as the ECO stage has them, found the
same worst ends and differences, and no end under 20 ps read more than
0.25 ps apart from the sessions of one corner.

4. Where the difference comes from
==================================

With ``ECO_MARGIN_WIRES=signoff`` the flow's sessions read the sign-off
run's own SPEF. The difference left is then -1.36 to +9.34 ps in hold and
-0.12 to +4.68 ps in setup, so nearly all of the negative side comes from
the wires. The two SPEF files are compared in the following table (both
corners' files are the same on each side).

===========================  =========  =========
Figure                       Flow       Sign-off
===========================  =========  =========
Nets                         87,449     87,414
Resistors                    1,072,488  928,086
Ground capacitance           128.6 pF   79.8 pF
Coupling capacitance         54.1 pF    86.8 pF
Total capacitance            182.7 pF   166.6 pF
===========================  =========  =========

The clock root net ``clknet_0_clk`` has about the same resistance on both
sides (1,659 and 1,665 ohm, in 36 pieces against 7) and 16.8 fF against
18.0 fF, and the stage that it drives takes about 7 ps more at FF and
10 ps more at SS on the sign-off's wires.

At the worst hold end that extra trunk delay is common to both clocks and
is taken back by the reconvergence credit. The scan hop from
``u_steer.station_mask[202]``, whose net has 10.28 fF in the flow and
9.00 fF on the sign-off's wires, is 3.23 ps faster, its faster edge adds
0.82 ps of hold time, and the clock branches after the split lose 0.75 ps,
so slack falls by 4.80 ps in the flow's session on those wires. At the
worst setup end the clock reaches ``u_bank1/clk``, on a branch of its own,
13.58 ps later and the capturing flop 5.88 ps later, while the path through
the spine is 3.92 ps faster, so slack falls by 2.66 ps.

The rest, where sign-off reads up to 9.34 ps better, lies on 39 hold ends
in ``u_steer`` and ``u_mc_arbiter`` and 3 setup ends in ``u_steer`` (over
1 ps each) and was not traced.

5. Margins
==========

The difference grows on ends with more slack. A class of ends is set by
the end (a bank input pin) or else by the start (a port, a bank output or a
register), and a band by the smaller of the end's two slacks. The figures
come from ``make eco-margin`` with ``ECO_MARGIN_LIMIT=100`` and
``ECO_MARGIN_LISTING=200``. The worst difference of each class and band is
listed in the following table (ps, ``func``).

==============  ========  ========  ========  =========  =========  =========
Class           Hold      Hold      Hold      Setup      Setup      Setup
                < 20      20..50    50..100   < 20       20..50     50..100
==============  ========  ========  ========  =========  =========  =========
register        -4.76     -5.88     -7.05     +5.82      -1.34      -1.24
port            -4.64     -5.93     -7.38     none       +0.21      -4.80
bank output     +1.79     +1.22     -3.84     -2.44      -2.40      -3.11
bank input pin  -4.42     -7.67     -15.47    none       none       none
==============  ========  ========  ========  =========  =========  =========

In ``scan_shift`` the port ends read -3.78 and -5.08 ps in the first two
hold bands. Each margin is the worst difference under 20 ps with a guard of
1.2 ps, rounded up to 0.1 ps. The guard is the 1.17 ps by which the worst
register and port ends worsen from under 20 ps (-4.76) to 20 to 50 ps
(-5.93) of hold. Setup showed no such step, and takes the same guard. The
margins are listed in the following table (ps).

======  ======  ================  =====  ==========  ======
Check   Corner  Worst difference  Guard  New margin  Before
======  ======  ================  =====  ==========  ======
setup   SS      -2.44             1.2    3.7         5.0
hold    FF      -4.76             1.2    6.0         6.0
======  ======  ================  =====  ==========  ======

``TOP_ECO_SETUP_MARGIN`` is now 3.7 ps in eco.tcl and in the route make
file, whose default is the one that a build takes. The hold margin stays at
6.0 ps.

6. Not measured
===============

The differences come from one layout. A top whose ends near the margins
have longer paths can differ by more, which the guard covers only as far as
the step seen here. Ends in the higher bands of the table in section 5
differ by more than the margins (bank input pins by up to 15.47 ps of hold,
port inputs by up to 4.80 ps of setup), and would not be covered if they
came near a margin. Hold at SS, setup at FF and the typical corner were not
compared, nor paths inside the banks, which both sides time through the
bank's views. No layout was built with the new setup margin.
