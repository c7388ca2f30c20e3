=====================================
Sablefish-WCB Integration Notes
=====================================

1. Block
========

``wcb_top`` is a hard block of about 650 x 162.5 um that sits between the L2
slice to the north and the DRAM controller to the south of one memory channel.
The L2 pins take the middle third of the north edge, the controller pins the
middle third of the south edge, and the clock, reset, register port and scan
pins the west edge. The block uses M1 to M7 for signals and M8 and M9 for
power. Its ports and their behaviour are defined in *Sablefish-WCB Interface
Specification*.

2. Hand-off Views
=================

The views handed to chip integration are listed in the following table. They
are built by the Makefile from the final routed database. Timing views that
include the SRAM macros rest on their typical-only models and are estimates at
the SS and FF corners.

=====================  =======================================================
View                   Contents
=====================  =======================================================
GDS                    merged layout of ``wcb_top`` with the banks and the sensor
LEF                    abstract of ``wcb_top``, pins and blockages on M1 to M9, VDD, VSS and VDDA pins
Liberty                timing model of ``wcb_top`` per corner (SS 0.63 V 100 C, TT, FF)
Netlist                Verilog netlist of ``wcb_top``, banks as instances of ``wcb_bank``
SPEF                   extracted parasitics of the top level and of ``wcb_bank``
SDC                    constraints of ``wcb_top`` for ``func`` and ``scan_shift``
Sensor views           LEF and SS, TT and FF Liberty of ``thermal_sensor``
=====================  =======================================================

The views count as signed off only when the runs table records a passing
sign-off at both levels.

3. Port Budgets
===============

The delays that the block leaves to the logic outside its ports are listed in
the following table. They are counted from the mean clock arrival, with inputs
driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF. An input must
reach its pin within its input delay after the clock edge, and the logic that
receives an output may take up to its output delay before the next edge.

==================  ===========  ============  ============  ===============
Ports               Clock        Input delay   Output delay  ``scan_shift``
==================  ===========  ============  ============  ===============
``l2_*``            ``clk``      296 ps        296 ps        4.0 ns
``mc_*``            ``clk``      333 ps        333 ps        4.0 ns
``reg_*``           ``reg_clk``  2.0 ns        2.0 ns        4.0 ns
==================  ===========  ============  ============  ===============

Inside the block, the bank ports are budgeted so that a sending partition has
60% of the cycle up to its output pin and a receiving partition 40% from its
input pin. The derivation and the placements it covers are given in
*Sablefish-WCB Specification*, section 8.

4. Supplies
===========

VDD and VSS are taken from bumps with 40 um between bumps of one rail. The
block's grid is strapped on M8 and M9 under the bumps, and the sign-off sources
are points on those straps under each bump pad. The static IR drop budget is
3% on VDD and VDDA, of which the block's top level holds 2.2% and each bank
0.8%. The drop in the package and the chip grid outside the block is not part
of this budget.

VDDA (0.7 V) supplies only the thermal sensor, which draws 0.4 mA. It is fed
from two bump feed points and reaches the sensor on its own straps. VDDA must
be present whenever the sensor is enabled, which it is from reset
(``CONTROL.sensor_enable`` = 1).

5. Clocks and Resets
====================

The clock and reset requirements are listed in the following table.

===============  ============================================================
Signal           Requirement
===============  ============================================================
``clk``          1.35 GHz (740.7 ps), running during and after each reset
``reg_clk``      250 MHz (4.0 ns), asynchronous to ``clk``, running during and after each reset
``rst_n``        at least 32 ``clk`` cycles low, shared with the L2 slice and the controller
``reg_rst_n``    at least 4 ``reg_clk`` cycles low, shared with the register host
===============  ============================================================

Both resets may assert and release asynchronously, because the block
synchronizes their release. The sensor clock is made inside the block from
``clk`` and needs no pin.

6. Scan
=======

The block has 40 scan chains. Chains 8\ *b* to 8\ *b* + 7 of ``scan_in`` and
``scan_out`` belong to bank *b* (*b* = 0 to 3), and chains 32 to 39 to the
spine. In functional operation ``scan_en`` and ``test_mode`` must be 0. For
shifting both are held at 1, and the chains shift at up to 100 MHz on ``clk``.
In test mode the reset synchronizers are bypassed and the sensor domain runs on
``clk``. The chain lengths are recorded in the runs table.
