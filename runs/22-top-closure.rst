==========================================================
Run 22: Three-Pair Bank Grid, Top Route Repair, Scan Reset
==========================================================

1. Bank grid over the tag arrays
================================

The bank grid now lays exactly three M5 strap pairs over each array
(``-number_of_straps 3`` in flow/wcb_bank/floorplan.tcl), so no strap
crosses a tag array's pin column and no M4 landing ends 24 nm from the
wires on its pins (``M4.S.2`` in runs/15 and runs/16). The bank was built
again from its sources, and its figures repeat those of the trial in
runs/16 exactly, as shown in the following table (ps).

==============================  ======  =====  =====  =============
Bank                            Cells   Setup  Hold   Router faults
==============================  ======  =====  =====  =============
four pairs (runs/09)            43,200  +9.5   +6.7   0
three pairs (this run)          42,882  +6.2   +5.2   0
==============================  ======  =====  =====  =============

2. Top routing on the new bank
==============================

2.1 Cause
---------

The top built on the trial bank of runs/16 left 262 router violations,
237 of them in the spine at x 300 to 334 um and y 95 to 112 um. The two
tops' repair logs at global routing differ in one step. Sizing left 2
ends at -7.0 ps on the old top and 15 ends at -22.9 ps on the new one,
and the buffering step that followed inserted 1,274 and 3,807 buffers
for them. Those ends are the ``u_steer`` station registers behind the
format registers of ``u_l2_port``, the paths of the sign-off's worst
setup end in runs/16, which cross no bank port. The banks' timing views
differ by -97 to +59 ps in the clock-to-output of single ``rq_out_data``
pins and by -55 to +81 ps in the setup of ``rq_in_data`` pins (smallest
table entries), so the top's timing-driven placement changes with the
bank, and with it how far the spine's own paths miss at global routing.
In the window, the trial top placed 3,493 cells, 548 of them setup
buffers, where the old top placed 3,105 with 348. The congestion map at
global routing was no worse (2 and 3 gcell edges over capacity), so the
router met the crowding only in detailed routing.

2.2 Fix
-------

Setup repair at global routing now sizes cells first (the layout tool's
size-only sequence) and then mends the ends that are left a few cells at
a time, each timed (flow/wcb_top/route.tcl). A second trial widened the
spine from 130 to 148 um, which the top's die goal leaves room for
(109,747 um2 against at most 110,100 um2). Its placement was 2 ps better,
but 21 ends missed at global routing and repair left -20.7 ps, so it was
stopped there and the spine keeps its width.

The tops are compared in the following table (ps). Window cells are those
placed at x 300 to 334 um and y 95 to 112 um after global routing.

=============================  =====  ===========  =======  ======  =====  =====  ======  ======  ======
Top                            Place  GR ends      Buffers  Routed  Final  Final  Cells   Window  Router
                               setup  missed       at GR    setup   setup  hold                   faults
=============================  =====  ===========  =======  ======  =====  =====  ======  ======  ======
old bank (runs/14)             +44.9  444, -82.6   1,274    -2.1    +5.1   +6.3   82,557  3,105   0
new bank, one pass (runs/16)   +35.6  317, -98.2   3,839    +7.8    +6.4   +5.5   86,757  3,493   262
new bank, sizing first         +35.6  317, -98.2   0        +5.3    +10.4  +6.3   82,917  3,202   0
spine 148 um, sizing first     +37.9  21, -17.1    0        -20.7   --     --     83,700  --      --
final, packed arbiter arrays   +31.1  26, -25.4    0        +1.1    +17.2  +6.3   82,439  2,923   0
=============================  =====  ===========  =======  ======  =====  =====  ======  ======  ======

The last row is the top laid out again from the RTL of runs/17, whose
packed arbiter arrays give the whole top's synthesis 54,823 cells in
place of 54,394. It is the final layout: the ECO stage found no setup end
under its 3.7 ps margin and gave 6 hold ends a delay cell (runs/20).

3. Reset release in scan shift
==============================

In scan shift the flat timing of runs/16 missed hold by 10.2 ps at the
removal check of ``rst_n`` at ``u_bank0``'s reset synchronizer. While
``test_mode`` is 1 each bank's reset bypass selects ``rst_n``, so the
synchronizer's output is not used. Both SDCs now exempt only the
synchronizer stages from the hold check of ``rst_n`` in scan shift, and
the bank's blanket hold exception on ``rst_n`` applies in func only. The
bench's test mode phase asserts that every bypass output equals its reset
pin while ``test_mode`` is 1, and fails when the bypass select is held on
the synchronizer (``make bench-test-mode`` and its bad case, runs/18).

4. Whole bank sign-off
======================

The sign-off command was run in full (``--record``, six cores) on the bank
of section 1, from a clean clone of commit 7c407b0, beside the top's
layout runs. It took 8,519 s and ended in SIGNOFF PASS with 28 checks
passed, among them drc, lvs, ir and goals, as in the following lines.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 2758 s
   PASS  ir           2 of 2 items passed, 2912 s
   PASS  clocks       10 of 10 items passed, 8516 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS wcb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures against those of the bank of runs/09 are listed in the
following table.

===========================  ==============  ==============
Figure                       runs/09         this run
===========================  ==============  ==============
setup at SS, sign-off        +11.9 ps        +8.4 ps
hold at FF, sign-off         +6.4 ps         +4.3 ps
static drop VDD / VSS        0.33% / 0.41%   0.35% / 0.45%
power                        140.9 mW        141.4 mW
port skew                    27.6 ps         24.3 ps
clock slew                   --              29.9 ps
die area                     16,720.6 um2    16,720.6 um2
placed cells                 43,200          42,882
===========================  ==============  ==============

The mutants check left survivors 0, 12, 95 and 107 (17 was caught in this
run, by chance, as runs/18 explains).

5. Slew on the test mode net
============================

The whole top run of section 6 failed its electrical check on 13 pins of
one net, as in the following line.

.. code-block:: text

   fail slew/func/SS: 13 pins over; worst u_bank3/test_mode 2.138 ns (at most 0.3194), u_bank2/test_mode 2.087 ns (at most 0.3194)

``test_mode`` is held by case analysis in both modes, and the layout tool's
wire estimates leave such constant nets out, so neither electrical repair
nor timing repair saw the net's length, from the west edge to all four
banks and the spine's reset and clock muxes. Loaded in the layout tool with
its case analysis lifted, the placed net read 3.0 ns of slew at
``u_bank3``. The tops of runs/14 and runs/16 had the net buffered only
because setup repair's buffering step had rebuffered it, and the new
route-stage repair of section 2 no longer does. The top's ECO stage now
lays five repeaters on the net (BUFx4), one beside each bank's pin from
east to west and one for the spine's muxes, and routes them with the other
ECO changes. The result is the final top: 82,444 cells, setup +17.2 ps and
hold +6.3 ps by the flow, and no router violation. The sign-off command's
electrical and slack checks on it passed, as in the following lines.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1266 s
   PASS  slack        48 of 48 items passed, 1273 s
   figures: period_ns=0.7407 setup_slack_ns=0.015581 hold_slack_ns=0.004508

6. Flat timing of the final layout
==================================

``make flat-timing`` was run on the final top with the final bank, the
hold sessions at the fast corner first. Their summaries read as in the
following lines.

.. code-block:: text

   func fast        clk_reference_pin  u_bank2/u_chain.rq_data[451]$_DFFE_PP_/CLK
                    hold_worst_slack_ps -2.0   hold_failing_endpoints 2
   scan_shift fast  clk_reference_pin  u_bank3/u_merge.g_line.read_data[157]$_DFF_P_/CLK
                    hold_worst_slack_ps -7.4   hold_failing_endpoints 8

The reset synchronizer's end of runs/16 is no longer timed, and the
removal checks of the spine's own synchronizers pass. Every failing end is
a port input, most of them ``mc_rsp_data`` into ``u_mc_response``'s input
register, for example::

   u_mc_response.input_data[459]$_DFF_P_/D    -7.43 (scan_shift, fast)
   u_mc_response.input_data[459]$_DFF_P_/D    -1.98 (func, fast)
   u_l2_port.port_data[2]$_DFFE_PP_/D         -0.24 (func, fast)

The sign-off command's slack check, which times the banks by their views,
reads +4.95 ps of hold at ``u_mc_response.input_data[459]`` in scan shift
(section 7). The port budgets count from the register nearest the mean
clock arrival. Timed flat, the banks' registers count in that mean and the
register chosen lies inside a bank (``u_bank2`` in func, ``u_bank3`` in
scan shift), so every port input is timed against another clock arrival
than in the sign-off's view, up to 12.4 ps worse at this end. These are
the ends that the flat run sees and the sign-off's slack check does not.
They are not mended in this layout: the ECO stage judges hold in the
sign-off's view, and a margin for the flat reference's shift at the port
inputs was not derived.

The setup sessions at the slow corner passed: +1.3 ps in func, at the
bound on ``rst_n``'s arrival at ``u_bank3``'s reset bypass (the worst end
timed against the clock is +16.5 ps, into ``u_check``'s array in every
bank), and +1,159.9 ps in scan_shift, each with no failing end.

7. Whole top sign-off
=====================

The sign-off command was run in full (``--record``, eight cores) on the
top of the last row of section 2, before its ``test_mode`` repeaters, from
a clean clone of commit 1441c01 with the bank of section 1 beside it. The
bank's own whole run (section 4) was still running when it started, and
the top's power check did not find it: it counted each bank at 0 W (``the
power of wcb_bank, thermal_sensor is only what Liberty and power.macro_mw
state``), where runs/16 counted each with its own run's power, so this
run's power and ir figures (0.67% and 0.60%) do not hold. The verdicts
that bear on the layout are listed in the following lines.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1420 s
   PASS  slack        48 of 48 items passed, 1465 s
   PASS  rtl          6 of 6 items passed, 4207 s
   PASS  lvs          7 of 7 items passed, 4367 s
   PASS  routing      6 of 6 items passed, 5222 s
   PASS  gatesim      24 of 24 items passed, 6204 s
   PASS  mutants      2 of 2 items passed, 9154 s
   FAIL  drc          3 of 5 items passed, 9258 s
           fail pending/rule/M4.S.2: nothing fails under the pending row wcb_top:drc:rule/M4.S.2: remove the row
           fail rule/M4.W.3: 877 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 221 of the die's 1105 windows; --seed draws others

The electrical failure is the ``test_mode`` net of section 5, mended in the
final top. No ``M4.S.2`` marker was found, and the row was removed from
signoff/pending. The drawn windows took in the pin edges of ``u_tag0`` in
``u_bank0`` (window 218) and ``u_bank3`` (window 210), where runs/16 had
found its 32 markers, as the 126 ``M4.W.3`` markers on each of those two
arrays' supply pins show. The tag arrays of ``u_bank1`` and ``u_bank2``
were not in the drawn windows, and no run with another seed was made.
``make top-drc-pins`` placed all 877 ``M4.W.3`` markers on the arrays'
supply pins (u_bank0 227, u_bank1 152, u_bank2 259, u_bank3 239; 414 on VDD
and 463 on VSS) and none elsewhere. The top mutants left survivors 23, 90
and 100; 101 was caught in this run.

The run ended as in the following lines. Its levels check failed for the
same cause as its power check: the bank's own run was not in place when it
started.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 12657 s
   PASS  clocks       16 of 16 items passed, 12660 s
   PASS  constrained  19 of 19 items passed, 12661 s
   PASS  sdc          21 of 21 items passed, 12664 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail wcb_bank: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL wcb_top (not signed off): 26 passed; failed: drc, electrical, levels

Its slack was setup +15.5 ps and hold +4.4 ps, its port skew 16.3 ps of
37.0 ps and its clock slew 25.2 ps of 60 ps, with 13 exceptions over 936
ends. The record of this run in runs/signoff.csv was not taken over,
because its power figure (34.4 mW) leaves out the banks.

Power and ir were run again with ``--only power,ir`` on the final top,
with the bank's finished run in place. Each bank then counted with its own
run's 141.4 mW, and ir failed only on the listed tool fault, as in the
following lines.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1372 s
           note: each wcb_bank counts with the 141.4 mW of its own run
   OPEN  ir           1 of 3 items passed, 1864 s
           fail drop/VDD: 6.6657 % (at most 2.2), 46.7 mV at u_bank0 (66.852, 80.817) [open: tool: ...]
           fail drop/VSS: 6.1543 % (at most 2.2), 43.1 mV at u_bank3 (580.5, 80.433) [open: tool: ...]
   figures: power_mw=600.15

The project's drop check (``make top-ir-check``) on the final top, from the
power file of that run, read as in the following lines.

.. code-block:: text

   top_ir: 600.2 mW over 227897 instances, 4 banks at 141.44 mW each
   top_ir: PASS VDD  1.48 % (10.4 mV) at u_bank3_ir_VDD_11 (632.5400, 88.9170), limit 2.20 %
   top_ir: PASS VSS  1.15 % (8.0 mV) at u_bank0_ir_VSS_272 (17.5400, 83.1330), limit 2.20 %
   top_ir: PASS VDDA 1.31 % (9.2 mV) at u_tsense (311.0880, 11.7960), limit 2.20 %

8. State of the closure items
=============================

The items of the closure are listed in the following table with their
state before these runs and after them.

======================================  ==================================  ============================================
Item                                    Before                              After
======================================  ==================================  ============================================
``M4.S.2`` at the tag arrays' pins      32 markers, row open                none in the windows over ``u_tag0`` of
                                                                            ``u_bank0`` and ``u_bank3``; row removed;
                                                                            other banks' windows not drawn
Top route on the three-pair bank        262 router violations               0; 82,444 cells; setup +17.2 ps, hold
                                                                            +6.3 ps by the flow
Scan shift hold at the bank             -10.2 ps at ``u_bank0``'s           end exempt in scan shift, bypass asserted;
synchronizer                            synchronizer                        flat hold now misses at port inputs
                                                                            (-7.4 ps, section 6)
rtl check over the arbiter              module compared by simulation       every register proved (runs/17)
Surviving mutants                       top 23, 90, 100, 101; bank 0, 12,   top 23 and 101 proved; 95 changes only the
                                        17, 95, 107                         victim choice; others open (runs/18)
``tool:`` rows                          ir and ``M4.W.3``                   both stand, with the final figures; all 877
                                                                            markers on the arrays' pins
ECO margins                             6 ps hold, 5 ps setup, set before   6.0 ps and 3.7 ps from measured differences
                                        measuring                           (runs/20)
CI time                                 75 minutes, two chains              three lanes; 33 of 33 steps in 4,385 s at
                                                                            the lowest priority on a loaded machine
                                                                            (runs/21)
Closing run (``make signoff``)          not run                             not run
======================================  ==================================  ============================================

9. Not run
==========

No whole top sign-off was run as one run on the final top. No drc run with another seed was made, so the tag
arrays' pin edges of ``u_bank1`` and ``u_bank2`` were not judged at the top.
``make signoff`` from an empty build folder was not run.
