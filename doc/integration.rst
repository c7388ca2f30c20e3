=====================================
Sablefish-WCB Integration Notes
=====================================

1. Block
========

``wcb_top`` is a hard block of 648.92 x 164.97 um that sits between the L2
slice to the north and the DRAM controller to the south of one memory channel.
It holds the spine, four placements of the hardened bank ``wcb_bank`` (the
west pair mirrored) and the thermal sensor ``u_tsense``. The L2 pins take the
middle third of the north edge, the controller pins the middle third of the
south edge, and the clock, reset, register port and scan pins the west edge.
The block uses M1 to M7 for signals and M8 and M9 for power. Its ports and
their behaviour are defined in *Sablefish-WCB Interface Specification*.

Figures in these notes name their run. The current bank is that of
runs/27, built from an empty build folder on the RTL after the repairs of
poison handling, deferred line writes and the register port's reset
crossing, and the current top is that of runs/28, laid out again on that
bank. Figures of earlier runs (runs/09 to runs/26) describe the layout
before those repairs and are kept only where no later run measured them
again.

2. Hand-off Views
=================

The views of the block are listed in the following table with the make target
that writes them. Timing that includes the bank's arrays rests on their
typical-only Liberty views and is an estimate at the SS and FF corners.

=====================  =============================================  ===========================
View                   Contents                                       Written by
=====================  =============================================  ===========================
GDS                    merged layout of ``wcb_top`` with the banks     ``make top-gds``
Netlist                Verilog of ``wcb_top``, banks as instances      ``make top-finish``
SPEF                   top level at the slow and fast corners, and    ``make top-finish``,
                       ``wcb_bank`` at slow, typical and fast         ``make bank``
SDC                    ``constraints/wcb_top.sdc``, modes ``func``    (source)
                       and ``scan_shift``
Sensor views           LEF and SS, TT and FF Liberty of               (source, ``views/``)
                       ``thermal_sensor``
Bank views             LEF abstract and Liberty of ``wcb_bank``       ``make bank``
Hand-off set           all of the above in ``build/handoff/``, with   ``make handoff``
                       the LEF abstract of ``wcb_top`` and its
                       Liberty models of both modes at SS, TT, FF
=====================  =============================================  ===========================

The GDS holds no layout for the sensor, which comes as a data sheet and an
abstract, nor for the bank's arrays, whose kit cells have none.
``make handoff-check`` holds the hand-off views to one another, to the layout
and to flat port timing within 8 ps (runs/23; on the current layout the
worst difference is 6.43 ps, runs/28). The models' setup and hold arcs
carry the 5% derates but not the clock uncertainty, and their delay arcs
carry no derate, so a timer that reads them must apply the boundary SDC's
22 ps and 8 ps uncertainty and 5% derate. In scan shift the models are wrong
for ``rst_n``, whose shift timing must come from flat timing (runs/23). The
views count as signed off only when the runs table records a passing
sign-off at both levels.

3. Pins
=======

The signal pins are counted by port group, edge, third of the edge and layer
in the following tables, which ``make top-pin-table`` writes from the final
top's DEF.

.. include:: top_pins.rst

The VDDA pins are the two M9 pads under the VDDA bumps (section 8). The VDD
and VSS pins are the ends of the M8 and M9 straps at the die edges.

4. Timing Budgets
=================

4.1 Top-level ports
-------------------

The delays that the block leaves to the logic outside its ports are listed in
the following table. They are counted from the mean clock arrival at the
block's registers, with inputs driven by ``BUFx4_ASAP7_75t_R`` and outputs
loaded with 5 fF. An input must reach its pin within its input delay after the
clock edge, and the logic that receives an output may take up to its output
delay before the next edge. Every input may change at the edge itself (minimum
delay 0).

==================  ===========  ============  ============  ===============
Ports               Clock        Input delay   Output delay  ``scan_shift``
==================  ===========  ============  ============  ===============
``l2_*``            ``clk``      296 ps        296 ps        4.0 ns
``mc_*``            ``clk``      333 ps        333 ps        4.0 ns
``reg_*``           ``reg_clk``  2.0 ns        2.0 ns        4.0 ns
==================  ===========  ============  ============  ===============

In the sign-off's slack check the final top meets setup by +11.1 ps at SS
and hold by +5.8 ps at FF. The sign-off's clocks check reads a port skew of
18.3 ps against 37.0 ps and a clock slew of 27.8 ps against 60 ps
(runs/28).

4.2 Bank ports
--------------

Every bank port is registered at the boundary, so a path between a bank and
its neighbour runs from a register in one partition, over one channel of about
8 um, to a register or array pin in the other. The sender gets 60% of the
cycle up to its output pin and the receiver 40% from its input pin, as derived
in *Sablefish-WCB Specification*, section 8.2. The bank's constraints express
the shares as the delays outside the bank listed in the following table. They
are counted from the mean arrival of ``clk`` at the bank's own registers, with
22 ps setup and 8 ps hold uncertainty and 5% OCV (10% on the arrays).

==========================  ==============  ===========  ==========================
Ports                       Delay outside   Minimum      Electrical
                            (``func``)      (hold)
==========================  ==============  ===========  ==========================
``rq_in_*``, ``up_in_*``    444.4 ps        30 ps        driven by ``BUFx4_ASAP7_75t_R``
``rq_out_*``, ``up_out_*``  296.3 ps        -30 ps       17 fF load
``scan_en``                 185.2 ps        30 ps        driven by ``BUFx4_ASAP7_75t_R``
``rst_n``                   740.7 ps max    not timed    asynchronous assertion
                            from the port
==========================  ==============  ===========  ==========================

In ``scan_shift`` every data port has 4.0 ns of the 10 ns period and
``rst_n`` a 4.0 ns bound. The bank's timing views leave out the input
drivers, because the top's own cells drive the bank pins.

4.3 Bank ports in the four placements
-------------------------------------

The flat timing of the final top (``make flat-timing``, the top's routed
netlist and SPEF with the bank's routed netlist and SPEF below each instance,
clocks propagated through both trees) gives the worst path across each bank
bus in ``func`` in the following table (ps). Setup is timed at SS (runs/14,
section 4) and hold at FF (runs/14, section 4, and again in runs/19 with the
same result). The outer banks' ``rq_out`` pins are left open, and their
``up_in`` pins are tied off in the top channel.

=======  ===============  =============  ============  ============  ============
Bank     Placement        ``rq_in``      ``up_out``    ``up_in``     ``rq_out``
                          setup / hold   setup / hold  setup / hold  setup / hold
=======  ===============  =============  ============  ============  ============
u_bank0  outer, west, MY  208.2 / 80.5   177.6 / 48.0  tied          open
u_bank1  inner, west, MY  135.5 / 22.6   16.9 / 26.9   177.6 / 48.0  208.2 / 80.5
u_bank2  inner, east, R0  128.1 / 37.0   48.4 / 15.9   163.4 / 50.7  214.1 / 71.1
u_bank3  outer, east, R0  214.1 / 71.1   163.4 / 50.7  tied          open
=======  ===============  =============  ============  ============  ============

Every crossing meets setup and hold in all four placements. The worst is the
inner bank's ``up_out_valid`` into the controller arbiter (+16.9 ps). The whole
flat design meets setup by +5.4 ps and hold by +6.1 ps. The reset
path from ``rst_n`` to the far east bank keeps +27.9 ps of its one-period
bound.

The flat timing of the final layout (runs/28) gives the worst crossing of
each bank by direction in ``func`` in the following table (ps, setup at SS
and hold at FF). A crossing that no clocked path takes is marked none.

=======  ====================  ====================  ====================
Bank     spine to bank         bank to spine         from the other bank
         setup / hold          setup / hold          setup / hold
=======  ====================  ====================  ====================
u_bank0  504.2 / none          none / none           190.3 / 72.3
u_bank1  113.9 / 49.2          72.7 / 12.0           161.7 / 58.2
u_bank2  129.3 / 40.8          74.4 / 8.2            170.6 / 63.2
u_bank3  19.2 / none           none / none           192.5 / 72.7
=======  ====================  ====================  ====================

The +19.2 ps at ``u_bank3`` is the bound on ``rst_n`` into the bank's reset
bypass. The whole flat design meets setup by +7.9 ps and hold by +6.3 ps in
``func``.

5. Clocks
=========

The clocks are listed in the following table. ``clk`` and ``reg_clk`` must
run during and after each reset.

==============  ==========================================  ===========  ==============
Clock           Source                                      ``func``     ``scan_shift``
==============  ==========================================  ===========  ==============
``clk``         port ``clk``                                740.7 ps     10 ns
``clk_sensor``  ``clk`` divided by 8 in ``u_sensor_if``     5925.6 ps    ``clk``
``reg_clk``     port ``reg_clk``, asynchronous to ``clk``   4.0 ns       10 ns
==============  ==========================================  ===========  ==============

``clk_sensor`` needs no pin. A three-bit counter on ``clk`` opens the clock
gate ``u_sensor_if.u_clock_gate`` for one ``clk`` cycle in eight, so the
sensor clock is one ``clk`` high phase wide and rises with every eighth
``clk`` edge. The SDC defines it on the gate output with edges 1, 2 and 17 of
``clk``, which gives 8 x 740.7 = 5925.6 ps (168.75 MHz). Paths between
``clk`` and ``clk_sensor`` are timed as synchronous paths. The gate is held
open while the core is in reset, so the sensor domain then runs on ``clk``.
In test mode the clock mux ``u_sensor_if.u_clock_mux`` selects ``clk``.

In the flat timing of section 4.3, the clock reaches the banks' clock pins
251.5 to 262.5 ps (early) and 288.4 to 299.2 ps (late) after the ``clk`` port
at SS, and 144.8 to 152.6 ps and 164.7 to 174.6 ps at FF. The sign-off's
clocks check reads a clock slew of 33.7 ps against 60 ps (runs/16).

6. Resets
=========

Both resets are active low, assert asynchronously and are released through
two-stage synchronizers inside the block, so they may be asynchronous to
both clocks. Their minimum lengths and their effect are listed in the
following table.

===============  ========================  ==================================================
Reset            Minimum length            Alone, with the other reset high
===============  ========================  ==================================================
``rst_n``        32 ``clk`` cycles         Resets the spine, the banks, the sensor interface
                 (23.7 ns)                 and all registers. Lines, tokens and held requests
                                           are lost. A register access that overlaps it ends
                                           with ``reg_rdata`` = 0 and is not performed.
``reg_rst_n``    4 ``reg_clk`` cycles      Resets the register port front end only. Lines,
                 (16 ns)                   traffic and registers are kept, and an access in
                                           flight is abandoned.
===============  ========================  ==================================================

The length of ``rst_n`` covers four ``clk_sensor`` periods and five
``reg_clk`` edges. ``l2_req_ready`` falls with ``rst_n`` without waiting for
a clock edge, and ``l2_rsp_valid`` and ``mc_req_valid`` fall at the first
``clk`` edge. The L2 slice and the controller share ``rst_n`` and must drop
their own state with it. The port states during each reset and the outcome of
a register access that overlaps a core reset are given in *Sablefish-WCB
Interface Specification*, section 9.

7. Scan
=======

The block has 40 scan chains, shifted with ``scan_en`` and ``test_mode`` both
at 1. The chains and their lengths on the final layouts, from the flow's scan
report and shifted by ``make bank-scan-shift`` and ``make top-scan-shift`` in
CI, are listed in the following table.

====================  ====================  ===========  ===========  =====================
Inputs                Outputs               Owner        Clock        Flops in each chain
====================  ====================  ===========  ===========  =====================
``scan_in[7:0]``      ``scan_out[7:0]``     ``u_bank0``  ``clk``      1,310
``scan_in[15:8]``     ``scan_out[15:8]``    ``u_bank1``  ``clk``      1,310
``scan_in[23:16]``    ``scan_out[23:16]``   ``u_bank2``  ``clk``      1,310
``scan_in[31:24]``    ``scan_out[31:24]``   ``u_bank3``  ``clk``      1,310
``scan_in[38:32]``    ``scan_out[38:32]``   spine        ``clk``      3,899 or 3,900
``scan_in[39]``       ``scan_out[39]``      spine        ``reg_clk``  48
====================  ====================  ===========  ===========  =====================

The chains shift at up to 100 MHz, so a full load of the spine's ``clk``
chains takes 39.0 us. In ``scan_shift`` every port has 4.0 ns of the 10 ns
period, the reset synchronizers are bypassed, and ``rst_n`` and ``reg_rst_n``
are timed as ordinary inputs. The synchronizer flops are on no chain. In
``func``, ``scan_en`` and ``test_mode`` must be 0, and the chain ports are not
timed.

In ``scan_shift`` the removal checks of ``rst_n`` at the banks' reset
synchronizers are exempt, because the bypass selects ``rst_n`` and the
synchronizers drive nothing while ``test_mode`` is 1 (runs/22). The flat
timing in ``scan_shift`` on the current layout meets setup at SS with
+851.7 ps and hold at FF with +8.9 ps (runs/28). Only shift is simulated,
not capture.

8. Power
========

VDD and VSS (0.7 V) come from bumps of 16 um in four rows 40 um apart, VDD and
VSS in alternate columns 20 um apart, so bumps of one rail stand 40 um apart in
both directions. The feed points are listed in the following table (bump
centres in um from the die's south-west corner).

======  =====  ====================================  ===================================
Rail    Bumps  Centres                               Feed points at sign-off
======  =====  ====================================  ===================================
VDD     64     x = 13.595 + 40 k, y = 22.485 + 40 j  576, nine on the M9 strap under each bump
VSS     64     x = 33.595 + 40 k, y = 22.485 + 40 j  576, nine on the M9 strap under each bump
VDDA    2      (303.595, 42.485), (323.595, 42.485)  18, nine under each bump
======  =====  ====================================  ===================================

Here *k* is 0 to 15 and *j* is 0 to 3. The VDD and VSS straps run on M9 under
every bump column and on M8 across the die, and M7 straps over the banks join
them to the banks' M6 pins. VDDA (0.7 V) feeds only the thermal sensor, which
draws 0.4 mA. Its two M9 feed straps are joined by an M8 bar, from which M7
risers drop to the sensor's own M6 straps. VDDA must be present whenever the
sensor is enabled, which it is from reset (``CONTROL.sensor_enable`` = 1).

The static IR drop budget is 3.0% on VDD, VSS and VDDA, divided between the
levels because their drops add. The drop in the package and in the chip grid
outside the block is not part of it. The shares and the drops read on the
final layout are listed in the following table.

=========  ================  =============  =============  =========  ===============
Level      Share             VDD            VSS            VDDA       Run
=========  ================  =============  =============  =========  ===============
bank       0.8% (5.6 mV)     0.33%          0.45%                     runs/27
top        2.2% (15.4 mV)    1.43%          1.19%          1.30%      runs/28
sum        3.0%              1.76%          1.64%          1.30%
=========  ================  =============  =============  =========  ===============

The bank's figures are the sign-off's ir check inside the bank, from its pins.
The top's figures are the project's own drop check (``make top-ir-check``),
which divides each bank's power evenly over the grid's V6 landings on the
bank's supply pins (312 or 286 a rail). They rest on the sign-off's power
figure of 601.11 mW (runs/28), which counts each bank at 141.34 mW from the
bank's own run at TT on the workload (runs/27). Of that, 115.0 mW a bank is
in the arrays by their typical-only Liberty views, so the drops are estimates
as far as the arrays go. The sensor counts with 0.28 mW (0.4 mA at 0.7 V)
from its Liberty view, which takes the data sheet's current. The sign-off's
own ir check at the top reads 6.63% (VDD) and 6.46% (VSS), on a model that
draws each bank's current at one point of each pin strip (section 10). At
the thermal sensor the top's check reads 0.38% on VSS and 1.30% on VDDA.

9. Thermal Sensor
=================

``u_tsense`` (``thermal_sensor``, 20 x 12 um) is placed in the spine at
(302.508, 5.940) um, orientation R0, 5.94 um above the die's south edge and
3.24 um above the spine region's. Its x places the first VDDA pin midway
between two core M7 straps, so that the VDDA risers leave the VSS straps
over the sensor in place. A 4 um halo around it, the keep-out
(298.508, 1.940) to (326.508, 21.940) um, holds no cell and no other net's
wiring on M1 to M4. Routing blockages on M1 to M4 cover the halo, and 15 M3
tracks across its north side stay open for the sensor's own signal nets. The
controller wires pass over the sensor on M5 to M7. The routed halo check and
the floorplan check pass on the final top (runs/28).

The sensor's interface meets its data sheet on the final top in ``func``, as
listed in the following table (ps, runs/28). ``START`` is checked against its
150 ps setup before the sensor clock's edge, and the code against its 1.6 ns
clock to output delay at the 12 registers that capture it. The FF column
takes the data sheet's figures in place of the FF view's estimates.

==============================  =========  =========
Check                           SS         FF
==============================  =========  =========
``START`` setup                 +5,616.5   +5,692.1
``START`` hold                  +74.6      +19.1
Code capture setup, worst bit   +4,108.7   +4,151.9
Code capture hold, worst bit    +1,546.7   +1,539.1
==============================  =========  =========

The hold figures rest on the views' estimated hold times. VDDA reads 1.30%
(9.1 mV) at the sensor at 0.4 mA (section 8).

10. Open Items
==============

The block is not signed off. The bank's whole run on the layout of runs/27
ends in SIGNOFF PASS, and the top's on the layout of runs/28 in SIGNOFF
OPEN with 27 checks passed, its levels check passing, and ir and drc open
only on their listed tool faults. The project's own checks pass on that
layout. The bank passes the release bars (runs/28). The top's were not run,
since they allow nothing open. The items that keep the top
open are listed in the following table with their row in
``signoff/pending``.

==============================  ===========================================================
Pending row                     Item
==============================  ===========================================================
``wcb_top:ir``                  The sign-off's ir check draws each bank's current at one
                                point of each of its 26 pin strips and reads 6.63% and
                                6.46% against 2.2% (listed as a tool fault). The project's
                                drop check reads 1.43% (VDD), 1.19% (VSS) and 1.30%
                                (VDDA) (runs/28).
``wcb_top:drc:rule/M4.W.3``     1,145 markers on the M4 landings of the bank grid's vias
                                over the arrays, which have no layout in the GDS, every
                                one on an array's supply pin (listed as a tool fault,
                                runs/28).
==============================  ===========================================================
