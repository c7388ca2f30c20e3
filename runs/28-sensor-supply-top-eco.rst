=====================================================
Run 28: Sensor Supply, Port Hold and Slew at the Top
=====================================================

The top was laid out again to mend two misses of run 27 on the project's
own checks: the static drop on VSS at the thermal sensor and flat hold in
scan shift at the controller's response inputs. The first whole sign-off
of the new layout then failed the electrical check on one pin, which a
further ECO change mended. The bank is unchanged from run 27 (commit
0df6bbd) and its sign-off there stands. The layout and sign-off figures
below come from commit 1bb8bfd, the top laid out from the floorplan on.

1. CI
=====

The CI run of the closing state of run 27 (commit 4639b92) failed two of
its 39 steps, ``mutant_traces`` and ``mutant_traces_case``. The masked
write check of the trace runs compares the data written outside the write
mask with the array's contents, and since ``poison_sticky`` leaves single
injected errors in words that later stores to lower words of the line do
not write, it met a word presented with its single-bit correction, which
the mask keeps out of the array (*Sablefish-WCB Specification*, section
4.6):

.. code-block:: text

   ERROR: tb/wcb_tb_trace.sv:90: masked write of wcb_tb.dut.u_bank0.u_masked_write: word 7 at 31 differs outside the mask (0000000000000001) with valid nibbles ffff

The check now accepts an unwritten word that differs in exactly the data
bit that its held check byte names as a single error, by a syndrome written
from section 4.6 (commit 9dad6b8). ``make mutant-traces`` counts 46,064
writes with 4 such words, and its bad cases are still rejected. CI on a
clean clone of commit 9dad6b8 passed 39 of 39 steps in 2,069 s, and on a
clean clone of commit 1bb8bfd, with the layout scripts of this run, 39 of
39 in 2,143 s.

2. Sensor Supply
================

On the die of run 27 the sensor's two VDDA risers (M7, centres 306.96 and
316.944 um) stood on the places of the core M7 VSS straps at 307.54 and
317.54 um, and the risers' clearance took those straps out from the die's
south edge up to y = 46.54 um. The sensor's M6 VSS strap then reached the
grid only through the spine's lower mesh, and the project's drop check read
3.47% on VSS at the sensor.

The floorplan now places the sensor where its first VDDA pin lies midway
between two core M7 straps, near the middle of its feed bumps: x = 302.508
um (304.452 before). The risers' centres are 305.016 and 315.000 um, the
VSS straps at 307.54 and 317.54 um run down to y = 6.54 um over the
sensor, and the floorplan stops with an error when a riser's clearance
reaches a strap's place. With the sensor at its old place it stopped as
intended:

.. code-block:: text

   Error: floorplan.tcl, 443 floorplan: the VDDA riser at x 306.188 to 307.732 um takes the core M7 strap at 307.540 um

3. Port Hold and Slew
=====================

3.1 Port hold margin
--------------------

The ECO gives a hold end that starts at an input port a wider margin,
because timed flat the port budgets count from a bank register whose clock
arrives earlier than the spine register that the flow and the sign-off
take. Run 27 measured that shift at 21.6 ps against a margin of 20 ps. The
margin is now 30 ps (the plain 6 ps, the shift and a guard of 2.4 ps).

The smallest delay cell (HB1xp67) took far more setup once routed than the
ECO's estimate with the new wires unrouted: at
``u_mc_response.input_data[66]`` setup fell from +51.3 to -7.15 ps when a
cell added 23.4 ps of hold. The setup room that an end needs before it
gets a cell is now 65 ps, and an end whose setup the smallest cell takes
under the setup margin keeps no cell.

============================  =========  =========  ===========  ===========
Port margin, setup room (ps)  Mended     Left       Final setup  Final hold
============================  =========  =========  ===========  ===========
20, 40 (run 27 settings)      64         0          +13.6        +6.3
30, 40                        632        31         -7.15        +6.3
30, 65                        566        97         +9.3         +6.3
============================  =========  =========  ===========  ===========

Mended counts every end that got a delay cell, most of them from input
ports (61, 629 and 563). The second row was refused by the ECO and not
kept. In the third, the
lowest hold left at a port end is +20.86 ps (``u_mc_arbiter.line_write_sent``,
from ``mc_req_ready``). Flat timing in scan shift at FF on that layout read
hold +8.8 ps.

3.2 Slew
--------

The first whole sign-off of that layout failed the electrical check on one
pin, a branch of ``scan_en`` that a BUFx2 drives:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 593 s
           fail slew/func/SS: 1 pins over; worst rebuffer844/A 0.3217 ns (at most 0.32)
           fail slew/scan_shift/SS: 1 pins over; worst rebuffer844/A 0.3217 ns (at most 0.32)

The run was stopped there. The flow's timing gives no slew to a net that
case analysis holds constant, so in ``func`` the flow read 115.7 ps at that
pin; with ``test_mode`` and ``scan_en`` freed it read 331.8 ps on its own
extraction. The ECO now frees the test controls while it reads slews, sizes
up each buffer or inverter that drives a pin within 5% of the limit at the
slow corner, and fails when a pin stays over its limit. The repair command
was tried first for this and buffered or resized 2,599 cells, since it also
treats long wires and nets beside the banks, so it is not used. Three
drivers were sized up (``rebuffer843`` and ``rebuffer2977`` BUFx2 to BUFx3,
``rebuffer2882`` BUFx10 to BUFx12). ``signoff run --only electrical,slack``
then passed (13 of 13 and 48 of 48, 423 s).

4. Layout
=========

The flow's own reports of the top, at SS for setup and FF for hold (ps):

==========  ===========  ======  ======  ===========  =========  ======
Stage       Layout       Setup   Hold    Router DRC   Cells      SLVT
==========  ===========  ======  ======  ===========  =========  ======
place       28a          +40.4   +5.3    --           67,283     10.8%
route       28a          +9.2    +5.1    --           83,474     4.0%
final       28b (20 ps)  +13.6   +6.3    0            83,543     4.0%
final       28d (30 ps)  +9.3    +6.3    0            84,045     4.0%
final       28f (slew)   +6.9    +6.3    0            84,045     4.0%
==========  ===========  ======  ======  ===========  =========  ======

The layout up to the detail stage is the same for 28b, 28d and 28f, which
differ only in the ECO. The picture in ``doc/images/wcb_top_routed.png`` is
that of 28f.

5. Sign-off
===========

``signoff run signoff/wcb_top.toml --record`` on 28f (6,957 s, with the
bank's run of runs/27 for the levels check) ended in SIGNOFF OPEN: 27
checks passed, levels among them, and ir and drc failed only on the items
that ``signoff/pending`` lists as tool faults. Setup +11.1 ps at SS
(``mc_rsp_data[11]`` into ``u_mc_response.input_data[11]``), hold +5.8 ps at
FF, port skew 18.3 ps of 37.0 ps, clock slew 27.8 ps of 60 ps, 13
exceptions, 601.11 mW.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 513 s
   PASS  slack        48 of 48 items passed, 535 s
   OPEN  ir           1 of 3 items passed, 2010 s
           fail drop/VDD: 6.6293 % (at most 2.2), 46.4 mV at u_bank0 (67.068, 80.817) [open: tool: ...]
           fail drop/VSS: 6.4551 % (at most 2.2), 45.2 mV at u_bank3 (582.012, 80.433) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2868 s
   OPEN  drc          3 of 4 items passed, 3077 s
           fail rule/M4.W.3: 1145 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  sdc          21 of 21 items passed, 6926 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=601.11 period_ns=0.7407 setup_slack_ns=0.01107 hold_slack_ns=0.005759 ...
   SIGNOFF OPEN wcb_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The mutants check caught 27 of 30 and 15 of 20 in control, with the
survivors of runs/27 after commit d1f28d6 (0, 7 and 24, and in control 90,
95, 101, 102 and 112). The two tool rows were tried again in this run and
read as before: the ir check's single-point bank model 6.63% and 6.46%, and
1,145 M4.W.3 markers over the 221 windows that the drc drew, all of them on
the arrays' supply pins.

6. The Project's Own Checks
===========================

The project's checks of 28f were run one by one after the layout, as
``make signoff`` runs them. Each passed and each bad case was rejected:

============================  =================================================
Check                         Result
============================  =================================================
``top-halo-check`` and cases  the sensor halo is clear
``top-bump-check``            VDD 576, VSS 576, VDDA 18 feed points match
``reset-data`` and case       2 flops reached, both expected; the old reset
                              unit is rejected (synthesized netlist, which the
                              layout does not change)
``top-ir-check`` and case     VDD 1.43% (10.0 mV), VSS 1.19% (8.3 mV), VDDA
                              1.30% (9.1 mV) against 2.2%; VSS at the sensor
                              0.38% (2.7 mV); the case on the solver's own
                              bank model is rejected
``top-drc-pins`` and case     1,145 of 1,145 M4.W.3 markers on the arrays'
                              supply pins (VDD 555, VSS 590); the case with
                              one marker moved off is rejected
``sensor-timing`` and case    START setup +5,616.5 ps (SS), +5,692.1 ps (FF,
                              data sheet figures); worst code capture
                              +4,108.7 ps (SS), +4,151.9 ps (FF); the late
                              code case is rejected
``flat-timing``               func setup +7.9 ps (SS), hold +6.3 ps (FF);
                              scan_shift setup +851.7 ps (SS), hold +8.9 ps
                              (FF)
``top-scan-shift``            40 chains of 48 to 3,900 flops, 4,028 shift
                              cycles: every chain shifts its pattern
``equiv-top``                 proved in 32 s
``handoff-check`` and cases   every item passes, port delays within 8.0 ps of
                              flat timing (worst 6.43 ps, ``scan_in[24]``,
                              scan shift setup at FF); the five bad views are
                              rejected
============================  =================================================

The top's drop check of the same layout before the slew sizing, with the
power of the stopped sign-off, read the same three figures. Flat timing
takes the port budgets from a bank register in every session (for example
``u_bank2/u_merge.g_line.read_data[55]`` in scan shift at FF), and the
controller's response inputs that missed by 1.6 ps in runs/27 now keep
their hold.

7. Bank Release Bars
====================

The bank was not laid out again, since nothing of it changed. Its release
run (``signoff run signoff/wcb_bank.toml --release``, 2,160 s, on the layout
of runs/27) ended in SIGNOFF PASS with 29 checks, the record check among
them, at the figures of runs/27 (setup +3.9 ps, hold +8.2 ps, 141.34 mW):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

8. Not Run
==========

The top's release bars were not run, since they allow nothing open and its
two tool rows are open. The whole ``make signoff`` was not run as one
command. The flat timing session ``func_fast`` was started a
second time by an unintended ``make flat-timing``, which empties the run
folders, and was run again alone; its figures above come from that second
session.
