=========
Run Table
=========

Each run that decided something is listed below with the stage it reached.
Times are in ps at the slow corner (SS, 0.63 V, 100 C) for setup and the
fast corner for hold, with 5% OCV and 22 ps setup uncertainty, as the flow's
own reports give them after repair, or the sign-off command's for the rows
at the stages signed and checked. Placement figures use ideal clocks. The records are
01-merge-width.rst, 02-top-placement.rst, 03-bank-route.rst,
04-top-placement-timing.rst, 05-bank-signoff.rst, 06-bank-port-timing.rst,
07-top-route.rst, 08-top-signoff.rst, 09-bank-signoff.rst, 10-top-timing-cause.rst,
11-top-flat-timing.rst, 12-top-signoff.rst, 13-top-closure.rst,
14-top-eco-supply.rst, 15-top-whole-signoff.rst, 16-top-final-signoff.rst,
17-arbiter-arrays.rst, 18-mutant-tests.rst, 19-sensor-datasheet.rst,
20-eco-margins.rst, 21-ci-time.rst, 22-top-closure.rst,
23-handoff-views.rst, 24-mutant-tests.rst, 25-port-hold-final-top.rst,
26-closing-run-release.rst, 27-rtl-repairs-new-layout.rst and
28-sensor-supply-top-eco.rst.
Runs 17, 18, 21 and 24 change no layout and have no row.

===  =====  =============================  =========  =====  ========  =====  ========  =====  ==========
Run  Level  What changed                   Stage      WNS    TNS       Hold   Overflow  DRC    Area (um2)
===  =====  =============================  =========  =====  ========  =====  ========  =====  ==========
01   bank   merge width 64                 placement  +29.8  0         -0.0   --        --     6,367
01   bank   merge width 32                 placement  +5.2   0         -4.1   --        --     6,940
01   bank   merge width 16                 placement  +9.6   0         -0.4   --        --     6,745
02a  top    format ahead of port register  placement  -144   -111 ns   +6     --        --     --
02b  top    raw L2 request registered      placement  -62    -17.8 ns  +6.9   --        --     13,585
02c  top    up queue stage, skid entry     placement  -78.1  -0.26 ns  +6.7   --        --     14,082
02d  top    CI run, commit b5b43db         placement  -81.7  -4.42 ns  +9.6   --        --     14,119
03   bank   CI run, commit b5b43db         placement  +17.5  0         +1.6   --        --     6,367
03   bank   CI run, commit b5b43db         routed     +6.1   0         +6.0   --        0      6,912
04a  top    bank views at 5 fF (b8b1bc9)   placement  -81.7  -4.42 ns  +9.6   --        --     --
04d  top    17 fF, buffers at pins, strip  placement  +29.3  0         +5.4   --        --     14,120
05   bank   first whole run (b5b43db)      signed     +6.5   0         +4.1   --        0      6,912
06   bank   port paths, grid (e160348)     routed     +9.5   0         +6.7   --        0      6,995
07a  top    routed, bank of run 04         routed     +19.3  0         +1.3   54        0      --
07b  top    final bank (1ea7dcb)           global rt  -84.5  -5.0 ns   +1.5   140       --     16,094
07c  top    final bank, CI of 461a570      routed     -93.2  -3.47 ns  +8.6   --        159    16,094
08   top    first whole run, 1st route     signed     -18.0  -70 ps    --     983       9809   16,421
09   bank   final bank, whole sign-off     signed     +11.9  0         +6.4   --        0      6,995
10   top    scan chains in leaf order      global rt  -80.3  -7.67 ns  +4.0   4,778     --     15,578
11   top    flat timing, routed top        flat       -103   -0.33 ns  -3.2   --        --     --
12   top    whole run, layout of 07c       stopped    -70.2  -0.81 ns  -4.3   --        --     16,094
13a  top    placement buffers bound        routed     -51.3  -1.67 ns  +8.4   2         0      --
13b  top    hold first, missing ends only  routed     +11.9  0         +0.7   1         0      16,070
13c  top    M9 3.8 um, CI of c9fcdae       routed     +11.1  0         +0.5   1         0      16,070
14a  top    hold ECO after routing         routed     +11.1  0         +6.1   1         0      16,071
14b  top    sensor ground tie, sizing ECO  routed     +5.1   0         +6.3   2         0      15,541
14c  top    sign-off slack, power, ir      checks     +14.2  0         +5.9   --        --     15,541
15   top    whole run after the hold ECO   signed     +11.2  0         +2.2   --        1,187  16,071
16a  top    whole run on the final layout  signed     +14.2  0         +5.9   --        1,187  15,541
16b  bank   array grid of three pairs      routed     +6.2   0         +5.2   --        0      7,012
16c  top    on the bank of 16b             routed     +6.4   0         +5.5   --        262    16,053
16d  top    flat timing, scan shift        flat       +1221  0         -10.2  --        --     --
19   top    sensor data sheet, flat hold   checks     --     --        +6.1   --        --     --
20   top    ECO margins, sign-off diff     checks     +14.2  0         +5.9   --        --     15,541
22a  bank   three-pair grid, rebuilt       routed     +6.2   0         +5.2   --        0      7,012
22b  top    on 22a, sizing first at GR     routed     +10.4  0         +6.3   2         0      15,885
22c  top    spine 148 um                   global rt  -20.7  -20.7 ps  +4.9   --        --     15,593
22d  top    packed arbiter arrays          routed     +17.2  0         +6.3   8         0      15,507
22e  top    test_mode repeaters, final     routed     +17.2  0         +6.3   8         0      15,507
22f  bank   whole sign-off, final bank     signed     +8.4   0         +4.3   --        0      7,012
22g  top    whole run, before repeaters    signed     +15.5  0         +4.4   --        877    15,507
22h  top    final top, --only runs         checks     +15.6  0         +4.5   --        --     15,507
23   top    hand-off views, model check    flat       +5.1   0         +5.8   --        --     --
25a  top    port hold margin ECO           routed     +11.7  0         +6.3   8         0      15,511
25b  top    flat timing, final layout      flat       +1.3   0         +5.4   --        --     --
25c  top    whole run, final layout        signed     +14.9  0         +5.6   --        877    15,511
25d  bank   whole run, current RTL         signed     +8.4   0         +4.3   --        0      7,012
26a  bank   closing run, from empty        signed     +8.4   0         +4.3   --        0      7,012
26b  top    closing run, from empty        signed     +14.9  0         +5.6   --        877    15,511
26c  bank   release bars                   signed     +8.4   0         +4.3   --        0      7,012
27a  bank   mended RTL, growth 1.23        routed     +2.7   0         +6.3   --        0      7,123
27b  bank   growth 1.215, die 16,782 um2   routed     +3.2   0         +9.1   --        0      7,122
27c  bank   whole sign-off of 27b          signed     +3.9   0         +8.2   --        0      7,122
27d  top    mended RTL, first route stage  global rt  -88.8  -4.30 ns  +5.1   --        --     15,308
27e  top    hold repair before setup       routed     +23.8  0         +6.3   --        0      15,731
27f  top    flat timing of 27e             flat       +7.9   0         -1.6   --        --     --
27g  top    whole sign-off of 27e          signed     +24.1  0         +6.0   --        1,098  15,731
28a  top    sensor between M7 straps       placement  +40.4  0         +5.3   --        --     14,227
28b  top    as 28a, port margin 20         routed     +13.6  0         +6.3   --        0      15,998
28c  top    port margin 30, room 40        routed     -7.1   -11.5 ps  +6.3   --        0      16,032
28d  top    port margin 30, room 65        routed     +9.3   0         +6.3   --        0      16,028
28e  top    flat timing of 28d, shift      flat       --     --        +8.8   --        --     --
28f  top    slew sizing in the ECO         routed     +6.9   0         +6.3   --        0      16,028
28g  top    whole sign-off of 28f          signed     +11.1  0         +5.8   --        1,145  16,028
28h  top    flat timing of 28f             flat       +7.9   0         +6.3   --        --     --
28i  bank   release bars, layout of 27b    signed     +3.9   0         +8.2   --        0      7,122
===  =====  =============================  =========  =====  ========  =====  ========  =====  ==========
