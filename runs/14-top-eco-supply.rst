===============================================
Run 14: Hold ECO and Supply Drop of the Top
===============================================

1. Hold ECO on the routed top
=============================

The closed top of runs/13 met hold by +0.5 ps in the flow's extraction, but
the sign-off command read -1.8 ps (func) and -1.5 ps (scan_shift) at FF on
two L2 mask inputs (runs/12). Both capture flops (``u_l2_port.port_mask[0]``
and ``[11]``) sit on a gated branch whose clock arrives 52 ps after the
reference register of the port budget, and the sign-off's extraction reads
these ends up to 4 ps worse than the flow's.

The top flow now ends in two stages. The detail stage (finish.tcl) routes
and fills the design, and the ECO stage (eco.tcl) extracts it, gives every
end under 6 ps of hold at the fast corner a delay cell at its D pin where
its setup slack at the slow corner has 40 ps to spare, legalizes the new
cells with every other cell locked, reroutes the touched nets
incrementally, fills again and writes the final stage. It stops with an
error if setup or hold still misses after a change. On the layout of
runs/13 (commit d89b47c, build of the committed scripts from that layout's
route stage) it mended the ends listed in the following table, each with
one ``HB1xp67`` (ps, flow extraction).

=========================================  ===========  ==========  ============  ===========
End                                        Hold before  Hold after  Setup before  Setup after
=========================================  ===========  ==========  ============  ===========
``u_l2_port.port_mask[0]/D``               +0.46        +18.71      +142.13       +105.28
``u_l2_port.port_mask[11]/D``              +0.85        +19.05      +138.96       +103.89
``u_mc_arbiter.queue_data[1][6][349]/D``   +5.16        +17.78      +485.39       +449.38
``u_l2_port.port_mask[5]/D``               +5.22        +24.76      +138.26       +99.71
``u_mc_arbiter.queue_data[1][6][341]/D``   +5.51        +18.48      +482.29       +445.55
``u_mc_response.l2_rsp_data[482]/SI``      +5.51        +20.81      +554.70       +519.73
``u_hold_buffer.held_data[5][306]/SI``     +5.90        +20.18      +592.70       +558.20
=========================================  ===========  ==========  ============  ===========

The incremental route left 3 violations after its first iteration and none
after the second. The detail stage's route is the one of runs/13 (its DEF
is identical), and the final stage has 88,314 cells (+7), setup +11.1 ps
and hold +6.1 ps in the flow. A run with the stage's margin at 0 changed
nothing, and its DEF equals that of runs/13. A run with 2 ps of extra hold
uncertainty in the SDC left ``port_mask[11]`` unmended (its setup room is
under 40 ps) and stopped with ``eco: setup 11.11 ps, hold -1.15 ps after 1
delay cells``, without a final database.

The sign-off command's slack check (``--only slack``) on the ECO's layout
gave the worst slack in the following table (ps).

==========  ========  =======  ========  =======  ========  =======
Mode        SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
==========  ========  =======  ========  =======  ========  =======
func        +11.2     +5.9     +127.9    +7.8     +180.4    +2.2
scan_shift  +1231     +4.8     +1476     +5.2     +1608     +2.5
==========  ========  =======  ========  =======  ========  =======

The worst hold end is now ``l2_req_mask[9]`` into ``port_mask[9]`` (+2.2 ps
by sign-off, +6.24 ps by the flow). The two ends that failed before no longer
rank among the worst.

.. code-block:: text

   pass setup/func/SS: 0.011213 ns (at least 0), mc_rsp_data[67] to u_mc_response.input_data[67]$_DFF_P_/D
   pass hold/func/FF: 0.002228 ns (at least 0), l2_req_mask[9] to u_l2_port.port_mask[9]$_DFFE_PP_/D
   pass hold/scan_shift/FF: 0.002502 ns (at least 0), l2_req_mask[9] to u_l2_port.port_mask[9]$_DFFE_PP_/D
   fail pending/*: nothing fails under the pending row wcb_top:slack: remove the row

The last line is the open item of the earlier hold miss, which was then
taken out of the open items.

2. Static drop at the top
=========================

The sign-off command's ir check read 6.64% on VDD and 6.13% on VSS at
598 mW against the top's 2.2% (runs/12). Its worst node is each bank
instance's own node, at the bank's centre, while the worst standard-cell
node reads 1.24%. The solver's currents show why. It draws each bank's
whole current (about 201 mA, from the bank's own sign-off run) at one point
of each of the bank's 26 M6 supply pin strips, the point nearest the
instance centre. The M6 pieces from the nearest V6 landing to that point
carry about 5 mA each, and landings away from the centre carry almost
nothing. The drop is thus set by 4.3 um of a 0.288 um pin strip and one
6-cut V6 array next to the centre, not by the top's grid. In the bank's
layout its current is drawn over its whole area, and its own whole run reads
0.33% (VDD) and 0.41% (VSS) inside it (runs/09).

The project's own check (``make top-ir-check``, scripts/top_ir.tcl) solves
VDD, VSS and VDDA of the routed top with the same power file, the kit's
resistances and the bump feed points of the floorplan, but divides each
bank's power evenly over sinks at every V6 landing of the top's grid on the
bank's supply pins (312 for VDD and 286 for VSS at ``u_bank0``). With the
division switched off it reproduces the sign-off's figures, which shows that
the rest of its model is the same. Its results on the layout of runs/13
are listed in the following table.

=========================  ====================  ====================  =========
Run                        VDD                   VSS                   VDDA
=========================  ====================  ====================  =========
sign-off command           6.64%, bank centre    6.13%, bank centre    1.31%
own check, not divided     6.63%, 46.4 mV        6.12%, 42.9 mV        1.31%
own check, divided         1.48%, 10.3 mV        3.36%, 23.5 mV        1.31%
=========================  ====================  ====================  =========

With the banks' current divided, the worst VDD node is a V6 landing on
``u_bank3`` and the standard cells read 1.21% (VDD) and 1.18% (VSS). VSS
fails at the thermal sensor alone, which already read 3.35% in the
sign-off's run, hidden behind the banks. Its one VSS M6 strap has no V6 to
any M7 strap. The M7 blockages that keep the core grid clear of the VDDA
risers (1 um around each) overlap the two core VSS straps beside them, at
x 307.54 and 317.54, and pdngen then leaves out both straps over the whole
die height. The sensor's 0.8 mA leaves through two 0.12 um M5 straps
instead. In the analysis alone, carrying that M6 strap out to the nearest
M7 VSS straps brought VSS to 1.14%.

The check must fail on the solver's own model of the banks (its bad case,
``make top-ir-check-case``), and it does, at 6.63% on VDD.

3. Sensor ground tie and setup ECO
==================================

The floorplan now keeps the M7 blockages 0.5 um from the VDDA risers, so
both core VSS straps beside them stand over the whole die height again, and
the sensor's grid joins its M6 straps to the M7 straps with V6 arrays
(14 cuts at each of x 307.54 and 317.54 on the sensor's VSS strap). The
changed grid moved the placement (67,221 cells against 67,762), and after
detailed routing two spine paths missed setup at SS by 3.68 ps and 1.14 ps
(``u_l2_port.format_type[31]`` into ``u_steer.station_data[642]``, and
``[38]`` into ``[654]``). The hold ECO stopped on them, as it must.

The ECO stage now repairs setup first, by sizing alone: every end under
5 ps at SS on the extracted wires goes through ``repair_timing -setup`` with
buffering, cloning and pin swaps switched off, the delay cells held as they
are and the clock trees left alone. The changed cells are legalized with
every other cell locked and their nets are routed again, before the hold
round. On this layout the following ends were mended by resizing nine cells
(seven up, two down), and six scan-in ends then took a delay cell each
(ps, flow extraction).

==================================  ============  ===========
End                                 Setup before  Setup after
==================================  ============  ===========
``u_steer.station_data[642]/D``     -3.68         +9.69
``u_steer.station_data[654]/D``     -1.14         +11.73
``u_steer.station_data[640]/D``     +1.25         +10.67
``u_steer.station_data[651]/D``     +3.32         +7.23
``u_steer.station_data[657]/D``     +4.07         +6.70
``u_steer.station_data[655]/D``     +4.80         +9.96
==================================  ============  ===========

The reroute of the resized cells' nets left 177 violations after its first
iteration and none after the second. The final stage has 82,557 cells, a
cell area of 15,541 um2 and 6.8% SLVT cells, with setup +5.1 ps and hold
+6.3 ps in the flow and no router violation. The layout-result, halo,
floorplan and supply feed point checks pass on it, and so does early
sign-off on its placement.

The sign-off command's slack, power and ir checks (``--only
slack,power,ir``) on this layout, and the project's drop check with that
run's power file, gave the results in the following tables (ps and %).

==========  ========  =======  ========  =======  ========  =======
Mode        SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
==========  ========  =======  ========  =======  ========  =======
func        +14.2     +17.6    +142.3    +13.2    +195.6    +5.9
scan_shift  +1240.3   +17.6    +1482.6   +13.2    +1613.7   +5.9
==========  ========  =======  ========  =======  ========  =======

========================  ===================  ===================  =========
Run                       VDD                  VSS                  VDDA
========================  ===================  ===================  =========
sign-off command          6.64%, bank centre   6.13%, bank centre   passes
own check, divided        1.48%                1.14%                1.31%
========================  ===================  ===================  =========

The sensor's ground node now reads 0.41% in the project's check, against
3.36% before. Power is 598.05 mW. The sign-off command's ir check still
fails on its own model of the banks, which is listed as a tool fault with
the project's check standing in for it.

.. code-block:: text

   pass setup/func/SS: 0.01416 ns (at least 0), u_l2_port.format_type[43]$_DFFE_PP_/QN to u_steer.station_data[659]$_DFFE_PP_/D
   pass hold/func/FF: 0.00589 ns (at least 0), mc_rsp_data[18] to u_mc_response.input_data[18]$_DFF_P_/D
   fail drop/VDD: 6.6384 % (at most 2.2), 46.5 mV at u_bank0 (66.852, 80.817)
   fail drop/VSS: 6.1291 % (at most 2.2), 42.9 mV at u_bank3 (580.5, 80.433)
   top_ir: PASS VDD  1.48 % (10.3 mV) at u_bank3_ir_VDD_11 (632.5400, 88.9170), limit 2.20 %
   top_ir: PASS VSS  1.14 % (8.0 mV) at u_bank0_ir_VSS_272 (17.5400, 83.1330), limit 2.20 %
   top_ir: PASS VDDA 1.31 % (9.2 mV) at u_tsense (311.0880, 11.7960), limit 2.20 %

4. Flat timing of the final top
===============================

The final top (section 3) was timed flat with ``make flat-timing``: its
routed netlist and SPEF with the bank's routed netlist linked into the four
instances and the bank's SPEF read below each, clocks propagated through
both trees. The func runs at the fast and slow corners were made; the
scan_shift runs were left out for the machine's memory, beside the whole
sign-off run. The results are listed in the following table (ps).

==========  =====  ========  ========  =======
Mode        Check  Flat WNS  Flat TNS  Failing
==========  =====  ========  ========  =======
func        hold   +6.1      0         0
func        setup  +5.4      0         0
==========  =====  ========  ========  =======

The worst hold paths across each bank's boundary at the fast corner are
listed in the following table (ps). The outer banks have no path to or from
the spine in func apart from ``rst_n``, whose hold is not timed.

=======  ===========  ==========  ===========  ============
Bank     Spine to     Bank to     Bank to      Bank to
         bank         spine       bank, in     bank, out
=======  ===========  ==========  ===========  ============
u_bank0  none         none        80.5         48.0
u_bank1  22.6         26.9        48.0         80.5
u_bank2  37.0         15.9        50.7         71.1
u_bank3  none         none        71.1         50.7
=======  ===========  ==========  ===========  ============

The worst setup paths across each bank's boundary at the slow corner are
listed in the following table (ps). Only ``rst_n`` enters the outer banks
from the spine.

=======  ===========  ==========  ===========  ============
Bank     Spine to     Bank to     Bank to      Bank to
         bank         spine       bank, in     bank, out
=======  ===========  ==========  ===========  ============
u_bank0  592.4        none        208.2        177.6
u_bank1  135.5        16.9        177.6        208.2
u_bank2  128.1        48.4        163.4        214.1
u_bank3  27.9         none        214.1        163.4
=======  ===========  ==========  ===========  ============

The clock reaches the banks' clock pins at 144.8 to 152.6 ps (early) and
164.7 to 174.6 ps (late) at the fast corner, and at 251.5 to 262.5 ps and
288.4 to 299.2 ps at the slow corner. Flat hold (+6.1 ps) agrees with the
flow's +6.3 ps and the sign-off's +5.9 ps through the bank's views, and flat
setup (+5.4 ps) with the flow's +5.1 ps; the sign-off's +14.2 ps through
the views leaves out the paths inside the banks. The worst path across a
boundary is ``u_bank1``'s ``up_out_valid`` into the controller arbiter
(+16.9 ps). The func sessions took 42 and 61 minutes.
