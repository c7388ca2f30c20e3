=================================================
Run 25: Port Input Hold and the Final Top Judged
=================================================

1. Port input hold in the flat view
===================================

1.1 Cause
---------

The flat timing of runs/22 missed hold at FF at port inputs only, by
2.0 ps in func and 7.4 ps in scan shift, while the sign-off's slack check
read +4.51 and +4.95 ps at the worst of them
(``u_mc_response.input_data[459]`` from ``mc_rsp_data[459]``). The port
budgets count from the register nearest the mean clock arrival. In the
sign-off's view and in the flow the banks are timed by their views, so
that register is a spine register. Timed flat, the banks' registers count
in the mean, and the register chosen lies inside a bank, whose clock
arrives earlier. Every port input then reads less hold flat than in the
sign-off's view, by 6.5 ps in func and 12.4 ps in scan shift at that end,
and by 7.8 ps at ``u_l2_port.port_data[2]`` in func. The input registers
had been mended to the ECO's plain margin of 6.0 ps, which leaves no room
for that shift.

1.2 Fix
-------

The ECO stage now gives every hold end that starts at an input port a
margin of 20.0 ps (``TOP_ECO_PORT_HOLD_MARGIN``), the plain margin of
6.0 ps, the larger shift of 12.4 ps and a guard of 1.6 ps. The delay cells
do not touch the clock tree, so the shift stays as measured. Every other
end keeps the plain margin. The ECO was run again on the routed top of
runs/22 (commit 36d2545), and only that stage and the GDS were made again.
The ECO put in 70 delay cells (HB1xp67), 64 of them at port inputs (56 at
``u_mc_response.input_data``, 6 at ``u_l2_port.port_data``, one at
``u_l2_port.port_mask`` and one at ``u_mc_arbiter.poison_sent``), and
detailed routing after it left no violation. The results are compared in
the following table (ps, flow timing on extracted wires).

========================  ===========  ===========
Figure                    runs/22      This run
========================  ===========  ===========
Cells                     82,444       82,508
Delay cells of the ECO    6            70
Setup at SS, worst        +17.2        +11.7
Hold at FF, worst         +6.3         +6.3
Port input ends mended    0            64, each to +22.0 or more
Router violations         0            0
========================  ===========  ===========

The worst setup end is now ``u_mc_response.input_data[25]`` from
``mc_rsp_data[25]``, whose input already held two delay cells and now
holds a third (+11.68 ps at SS). The ECO only adds a delay cell where the
end has 40 ps of setup before it, and only keeps a larger cell where setup
stays above 3.7 ps.

2. Flat timing of the final top
===============================

``make flat-timing`` was run on the new top with the final bank (four
sessions, each mode and corner in a session of its own). Both slow
sessions were first stopped by the machine's memory limit while the top's
whole run was going on, and were made again on their own. Every session
passed, as in the following table (ps).

==========  ======  =====  =========  =============  =========================================
Mode        Corner  Check  Worst      Failing ends   Reference register of the port budgets
==========  ======  =====  =========  =============  =========================================
func        SS      setup  +1.3       0              ``u_bank3/u_merge.g_line.bypass_data[373]``
func        FF      hold   +5.5       0              ``u_bank3/u_queue.queue_data[3][298]``
scan_shift  SS      setup  +1,159.9   0              ``u_bank3/u_tracker.held_before[3][1]``
scan_shift  FF      hold   +5.4       0              ``u_bank3/u_merge.g_line.read_data[157]``
==========  ======  =====  =========  =============  =========================================

The worst port input in scan shift is now ``u_mc_response.input_data[399]``
at +5.39 ps, an end that the flow read above the port margin and left
alone, and in func the worst hold end is the bank's own scan input
``u_chain.up_out_data[184]`` at +5.48 ps in every bank. The func setup
figure is the bound on ``rst_n``'s arrival at ``u_bank3``'s reset bypass,
as in runs/22. The flat run still takes its port budgets from a register
inside a bank, which the sign-off's view does not, and the port margin of
the ECO covers that difference. No other end seen flat and not by the
sign-off's slack check misses. The sessions took 2,173 to 3,099 s.

3. Whole top sign-off
=====================

The sign-off command was run in full (``--record``, eight cores) on the
new top from a clean clone of commit 36d2545, with the final bank and a
copy of the bank's finished whole run of runs/22 beside it. It took 8,050 s
and ended as in the following lines.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 860 s
   PASS  slack        48 of 48 items passed, 879 s
   PASS  bench        16 of 16 items passed, 1015 s
   PASS  lvs          7 of 7 items passed, 1479 s
   PASS  rtl          6 of 6 items passed, 1548 s
   PASS  routing      6 of 6 items passed, 2040 s
   PASS  power        4 of 4 items passed, 2944 s
           note: each wcb_bank counts with the 141.4 mW of its own run
   PASS  gatesim      24 of 24 items passed, 2993 s
   OPEN  ir           1 of 3 items passed, 3222 s
           fail drop/VDD: 6.6657 % (at most 2.2), 46.7 mV at u_bank0 (66.852, 80.817) [open: tool: ...]
           fail drop/VSS: 6.1543 % (at most 2.2), 43.1 mV at u_bank3 (580.5, 80.433) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 5536 s
   OPEN  drc          3 of 4 items passed, 5574 s
           fail rule/M4.W.3: 877 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]
           note: the deck ran on 221 of the die's 1105 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 8045 s
   PASS  clocks       16 of 16 items passed, 8047 s
   PASS  constrained  19 of 19 items passed, 8048 s
   PASS  sdc          21 of 21 items passed, 8050 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail wcb_bank: build/signoff_bank_final/report.json says PASS, but changed since: rtl/wcb_mc_arbiter.sv
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL wcb_top (not signed off): 26 passed; failed: levels; open: ir, drc

Every check that judges the layout passed or failed only on its listed
tool fault. Setup is +14.9 ps (``mc_rsp_data[380]`` into
``u_mc_response``) and hold +5.6 ps (a scan input inside
``u_mc_arbiter``) in both modes, port skew 16.3 ps of 37.0 ps at SS and the
clock slew 25.2 ps of 60 ps, with 13 exceptions over 936 ends. Power is
600.15 mW with each bank at its own run's 141.4 mW. ``make top-drc-pins``
put all 877 ``M4.W.3`` markers on the arrays' supply pins (u_bank0 227,
u_bank1 152, u_bank2 259, u_bank3 239; 414 on VDD and 463 on VSS).

The levels check failed because the bank's own run of runs/22 was made on
commit 7c407b0, before the packed arbiter arrays of runs/17 (commit
27e41d3). The bank's design files include the arbiter's source, because
the bank is tested where it stands, by the top's bench, so that run no
longer matches the RTL. The bank's layout and its own sources are
unchanged.

4. Sensor and supply drop on the final top
==========================================

The routed halo check (``make top-halo-check``) passes on the new top,
with no cell and no other net's wire or via on M1 to M4 in the keep-out
(299.588, 1.940) to (327.588, 21.940) um. ``make top-ir-check`` read as in
the following lines, from the power file of the whole run of section 3 and
the bank's run of runs/22, the same figures as in runs/22.

.. code-block:: text

   top_ir: 600.2 mW over 227947 instances, 4 banks at 141.44 mW each
   top_ir: PASS VDD  1.48 % (10.4 mV) at u_bank3_ir_VDD_11 (632.5400, 88.9170), limit 2.20 %
   top_ir: PASS VSS  1.15 % (8.0 mV) at u_bank0_ir_VSS_272 (17.5400, 83.1330), limit 2.20 %
   top_ir: PASS VDDA 1.31 % (9.2 mV) at u_tsense (311.0880, 11.7960), limit 2.20 %

``make sensor-timing`` was run on the new top in its three sessions, as in
runs/19. Every session passed, as listed in the following table (ps). The
FF view's figures and all hold figures rest on estimated view figures.

============================  ===========  ==============  =================
Check                         SS, SS view  FF, FF view     FF, SS view
                                           (estimate)      (data sheet)
============================  ===========  ==============  =================
``START`` setup               +5,572.6     +5,706.5        +5,671.5
``START`` hold                +117.5       +42.9           +38.9
Code capture setup, worst     +4,124.7     +4,533.0        +4,157.0
Code capture hold, worst      +1,535.0     +1,192.1        +1,532.6
``DONE`` to its 14 ends,      +4,022.9     +4,488.8        +4,111.8
setup
Capture registers             12           12              12
============================  ===========  ==============  =================

5. Hand-off views of the final top
==================================

``make handoff`` and ``make handoff-check`` were run on the new top and
the final bank. Every item of the check passed, and every port delay of
the six models lies within 8 ps of flat port timing, as in the following
lines.

.. code-block:: text

   PASS  size: LEF 647.19 x 164.97 um equals the die
   PASS  lef pins: 2477 signal and 3 supply pins match the layout in name, direction, layer and side
   PASS  gds cells: one top cell wcb_top with four merged copies of wcb_bank, within the die
   PASS  gds labels: 2480 label names match the layout's pins, signal labels in layer and side
   PASS  bank views: 2504 bank pins agree in LEF, netlist and Liberty, and every SPEF names wcb_bank
   PASS  delays func {slow,typical,fast}: 4712 figures within 8.0 ps; 42 listed ports not compared
   PASS  delays scan_shift {slow,typical,fast}: 4874 figures within 8.0 ps; 2 listed ports not compared
   check_handoff: PASS

The largest difference, model minus flat, is +6.21 ps in the setup of
``scan_in[24]`` in scan shift at FF, and +1.73 ps in func (the delay of
``l2_rsp_id[6]`` at SS). ``make handoff-check-cases`` rejected each of its
five bad copies of the new views (a moved and a renamed LEF pin, a late
output and a renamed pin in a model, a missing model). ``make
top-scan-shift`` on the new top shifted its pattern through every one of
the 40 chains (47 to 3,900 flops, 4,028 shift cycles).

6. Bank sign-off on the current RTL
===================================

The bank's whole sign-off run was made again, from the same clean clone of
commit 36d2545 on the final bank, so that its run and the top's judge the
same RTL. It ended in SIGNOFF PASS with 28 checks in 3,290 s, with the
figures of runs/22 (setup +8.4 ps, hold +4.3 ps, drop 0.35% and 0.45%,
141.4 mW, port skew 24.3 ps, clock slew 29.9 ps, 28 of 30 and 18 of 20
mutants). The top's levels check, run alone on the top with that run in
place, then passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1359 s
   PASS  ir           2 of 2 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 1679 s
   PASS  sdc          20 of 20 items passed, 3290 s
   SIGNOFF PASS wcb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  levels       1 of 1 items passed, 19 s           (top, --only levels)

7. DRC windows over every bank's tag arrays
===========================================

The drc check draws 221 of the die's 1,105 windows, and ``--seed`` draws
others. The windows of each run were located from their GDS files and held
against the signal pin column of every tag array (``u_tag0`` to ``u_tag3``)
in each bank instance, placed through the bank's and the top's DEF. The
runs and the tag arrays whose pin column their windows take in are listed
in the following table.

=============  =========================  ======================================  ==========================
Run            Windows over pin columns   Result                                  ``M4.W.3``, all on pins
=============  =========================  ======================================  ==========================
whole run      218 (``u_bank0.u_tag0``),  open on ``M4.W.3`` only                 877
(section 3)    210 (``u_bank3.u_tag0``)
``--seed 1``   214 (``u_bank1.u_tag0``),  open on ``M4.W.3`` only, 3,812 s        628
               219 (``u_bank3.u_tag0``)
``--seed 2``   none                       stopped once its windows were known     --
``--seed 3``   218 (``u_bank2.u_tag0``    open on ``M4.W.3`` only, 6,122 s        495
               and ``u_tag1``)
=============  =========================  ======================================  ==========================

No ``M4.S.2`` marker and no other judged rule was found in any of them.
``make top-drc-pins`` put every ``M4.W.3`` marker of the seed runs on the
arrays' supply pins.

8. State of the closure items
=============================

The items of the closure are listed in the following table with their
state before this run and after it.

======================================  ==================================  ============================================
Item                                    Before (runs/22)                    After
======================================  ==================================  ============================================
Flat hold at port inputs                -2.0 ps (func), -7.4 ps (scan       +5.5 ps and +5.4 ps; setup +1.3 ps and
                                        shift) at FF                        +1,159.9 ps; all four sessions pass
Whole top run on the final top          made on the top before its          made on the final top: 26 passed, ir and
                                        repeaters: FAIL on electrical,      drc open on their tool rows, levels failed
                                        drc, levels                         on the bank's earlier run
Bank run on the current RTL             commit 7c407b0                      SIGNOFF PASS on commit 36d2545; the top's
                                                                            levels check passes with it
``M4.S.2`` windows                      ``u_bank0`` and ``u_bank3`` only    every bank instance (section 7)
Hand-off views and sensor record        layout of runs/16                   final layout, all pass
Mutants                                 top 90, 100; bank 0, 12, 95, 107    bank 107 proved (runs/24); the others
                                        open                                leave the bench's port traces unchanged,
                                                                            100 excepted, no proof
``tool:`` rows                          ir, ``M4.W.3``                      both stand with the same figures
Closing run and release                 not run                             not run
======================================  ==================================  ============================================

9. Not run
==========

``make signoff`` from an empty build folder, the closing run of the
closure, was not run, nor ``signoff run --release`` at either level. A
build from an empty folder with both whole runs takes longer than the time
that was left.
