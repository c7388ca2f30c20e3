================================================
Run 19: Thermal Sensor Against Its Data Sheet
================================================

The thermal sensor of the final layout was checked against its data sheet:
its halo, its place, the static drop of VDDA and its interface timing at SS
and FF. The layout is the top of runs/16 (DEF SHA-256 042cdded8c864334) with
the bank of runs/09. The same top was timed flat in ``func`` for the bank
port figures of *Sablefish-WCB Integration Notes*, section 4.3 (section 5).
No session used more than two threads.

1. Data sheet and views
=======================

The data sheet gives the figures of the second column of the following
table. The project writes the sensor's abstract and Liberty views
(``views/``) and its bench model (``models/thermal_sensor.sv``) from them,
and the third column shows what each takes and what it estimates.

=================  ==============================  ==========================================================
Item               Data sheet                      Views and bench model
=================  ==============================  ==========================================================
Size               20 x 12 um                      LEF 20 x 12 um, M1 to M4 obstructed up to the pins
Signal pins        M2 and M3 along the north side  LEF on M2 and M3 at the north edge, 0.864 um apart
                                                   (order and pitch estimated)
Supply             VDDA 0.7 V, 0.4 mA, two bump    Liberty 0.28 mW of VDDA leakage at every corner;
                   feed points                     LEF VDDA and VSS on two M5 straps each (estimated)
Clock              core clock divided by 8         the SDC's ``clk_sensor``
``START``          due 150 ps before the edge      SS Liberty and bench model 150 ps; TT 130 ps and FF
                                                   115 ps (estimated); hold 20, 18 and 16 ps (estimated)
``CODE[11:0]``     valid 1.6 ns after the edge     SS Liberty 1,601.6 ps at 0.72 fF to 1,701.4 ps at
                                                   46.08 fF (load slope estimated); TT 1,401.2 ps and FF
                                                   1,250.9 ps at 0.72 fF (estimated); bench model 1,600 ps
``DONE``           not given                       timed and modelled as ``CODE``; a conversion ends four
                                                   edges after ``START`` (estimated)
Halo               4 um, free of cells and of      floorplan halo and M1 to M4 blockages
                   other nets' M1 to M4 wiring
Pin loads, slews   not given                       0.60 fF (``CLK``), 0.45 fF (``START``), output slews
                                                   and transition limits estimated
=================  ==============================  ==========================================================

Figures below that rest on the TT or FF views, on a hold time or on the load
slope of the clock to output delay are estimates. The sensor has no layout in
the project, and nothing here was measured on a sensor.

2. Place and halo
=================

The floorplan check (``scripts/check_top_floorplan.tcl``) and the routed halo
check (``scripts/check_sensor_halo.tcl``, the recipe of ``make
top-halo-check``) were run on the final top's DEF. Both pass. The sensor
lies at (303.588, 5.940) um, orientation R0, 5.94 um above the die's south
edge and 3.24 um above the south edge of the spine region (y = 2.70 um),
within the 25 um asked for. The following lines are taken from the two
reports.

.. code-block:: text

   ok    die size 647.2 x 165.0 um (-0.4%, +1.5%)
   ok    channels 8.21, 7.99, 7.90, 7.90, 7.99, 8.05 um
   ok    north and south channels 11.07 and 11.34 um
   ok    u_tsense in the spine, 5.94 um from the south edge
   ok    no cell within 4.0 um of u_tsense
   ok    routing blockages on M1, M2, M3, M4 over the halo, open on 15 pin tracks
   ok    no other net's supply wiring on M1 to M4 in the sensor halo
   ok    no wire or via of other nets on M1, M2, M3, M4 in the sensor keep-out (299.588 1.940 327.588 21.940) (2041816 shapes, 15 sensor signal nets allowed)
   check_sensor_halo: .../final.def keeps the sensor halo clear

The floorplan check was made for the placed top, and every other line of it
passes on the routed DEF as well, among them 2,477 signal pins on their
planned edges and spine chains of 3,899, 3,900 and 47 flops. The die and
channel lines give the widths of *Sablefish-WCB Specification*, section 7.1.

3. VDDA
=======

``make top-ir-check`` was run on the final top with the power file of the
whole top sign-off run of runs/16 and the bank's report of runs/09. The
sensor counts with 0.28 mW from its Liberty view, 0.4 mA at 0.7 V. VDDA is
fed at 18 points under its two bumps, at (303.595, 42.485) and (323.595,
42.485) um. The worst VDDA node is the sensor's pin at 1.31% (9.2 mV), within
the top's share of 2.2% (15.4 mV). The path from the bumps thus has about
9.2 mV / 0.4 mA = 23 Ohm against the 38 Ohm that the share allows. The
sensor's ground reads 0.41% (2.9 mV). These are the figures of runs/14,
section 3, on the same layout and power.

.. code-block:: text

   top_ir: 598.1 mW over 223691 instances, 4 banks at 140.86 mW each, 0 instances not in .../signoff_top_whole/power/instances.tsv
   top_ir: VDDA fed at 6 strap pieces from 18 bump points
   top_ir: PASS VDD  1.48 % (10.3 mV) at u_bank3_ir_VDD_11 (632.5400, 88.9170), limit 2.20 %
   top_ir: PASS VSS  1.14 % (8.0 mV) at u_bank0_ir_VSS_272 (17.5400, 83.1330), limit 2.20 %
   top_ir: PASS VDDA 1.31 % (9.2 mV) at u_tsense (311.0880, 11.7960), limit 2.20 %

The drop rests on the sensor's Liberty current, which is the data sheet's,
and on the check's model of the banks (section 8 of *Sablefish-WCB
Integration Notes*). The sign-off command's own ir check reads VDDA as
passing and is listed as a tool fault for VDD and VSS (runs/14).

4. Interface timing
===================

The sensor's interface was timed with ``make sensor-timing``
(``scripts/sensor_timing.tcl``) on the final top: its routed netlist and
SPEF, the bank's Liberty views in the four bank instances, the top's SDC in
``func`` and clocks propagated. ``clk_sensor`` is the SDC's generated clock on
the divider's clock gate, at 8 x 740.7 = 5925.6 ps, which the script checks.
``START`` is timed against the setup of the sensor's Liberty view, and the
code against the view's clock to output delay and the setup of each capture
register, with 22 ps of setup and 8 ps of hold uncertainty and 5% OCV on the
sensor as on the cells. The script fails unless every code bit reaches
exactly one register, clocked by ``clk_sensor``, and every slack is
positive. Three sessions were made, at SS with the SS view, at FF with the FF
view, and at FF with the SS view, whose figures are the data sheet's (150 ps
setup, code 1.6 ns after the edge). The worst slacks are listed in the
following table (ps).

============================  ===========  ==============  =================
Check                         SS, SS view  FF, FF view     FF, SS view
                                           (estimate)      (data sheet)
============================  ===========  ==============  =================
``START`` setup               +5,581.1     +5,711.8        +5,676.8
``START`` hold                +97.8        +32.9           +28.9
Code capture setup, worst     +4,100.5     +4,521.7        +4,144.8
Code capture hold, worst      +1,551.4     +1,200.9        +1,542.2
``DONE`` to its 14 ends,      +3,997.3     +4,477.2        +4,096.6
setup
Capture registers             12           12              12
============================  ===========  ==============  =================

The setup slack of each register that captures the code, ``u_sensor_if.
temperature_code[i]``, is listed in the following table (ps).

====  ===========  ===========  ===========
Bit   SS, SS view  FF, FF view  FF, SS view
====  ===========  ===========  ===========
0     +4,107.7     +4,529.6     +4,149.8
1     +4,114.5     +4,532.1     +4,154.9
2     +4,109.7     +4,530.0     +4,150.7
3     +4,110.9     +4,530.7     +4,151.3
4     +4,109.3     +4,529.8     +4,151.7
5     +4,102.3     +4,527.0     +4,146.8
6     +4,110.5     +4,530.8     +4,153.0
7     +4,105.1     +4,529.0     +4,148.7
8     +4,102.2     +4,524.8     +4,146.4
9     +4,100.5     +4,521.7     +4,144.8
10    +4,108.2     +4,529.7     +4,151.1
11    +4,109.0     +4,530.3     +4,151.5
====  ===========  ===========  ===========

Every code capture register holds at least 1,542 ps of hold slack in the
SS-view sessions and 1,200.9 ps with the FF view. The specification's
estimate of 5925.6 - 1600 - 22 = 4,303 ps for the code falls to 4,100.5 ps
at SS. The view's delay with its load and 5% OCV is 1,699.8 ps instead of
1,600 ps, the capture mux and the register's setup take 55.2 ps and 32.9 ps,
and the sensor's clock pin is reached 15.2 ps later than the capture
register's after the pessimism removal. ``START`` reaches the sensor 889.5
ps after the edge at SS, against a required time of 6,470.6 ps. The
following lines are taken from the SS session's path report.

.. code-block:: text

   1699.78 2425.97 ^ u_tsense/CODE[9] (thermal_sensor)
    -32.89 6581.66   library setup time
           4100.53   slack (MET)
      1.29  889.50 ^ u_tsense/START (thermal_sensor)
   -150.00 6470.57   library setup time
           5581.06   slack (MET)

The figures at FF with the FF view and all hold figures rest on estimated
view figures (section 1) and are estimates. ``make sensor-timing-case``
gives the check a copy of the SS view whose code comes 4.4 ns later, 6 ns
after the edge, and the check fails on it as it must::

    FAIL                         u_tsense/CODE[0] setup slack -512.2 ps
    sensor-timing-case: rejected as expected

Each session took 248 to 273 s on two threads.

5. Flat timing at the bank ports
================================

The flat timing of the final top was made again with ``make flat-timing``
(``FLAT_RUNS`` set to the two ``func`` sessions, one thread each) for the bank
port table of *Sablefish-WCB Integration Notes*, section 4.3. The hold
session at FF passed in 2,733 s, and its summary equals line for line that of
the session recorded in runs/14, section 4: hold +6.1 ps, no failing end,
and the crossings listed there. The setup session at SS was ended by the
kernel's out-of-memory killer after 3,900 s, while other sessions filled the
machine, and left no summary, so the run check failed on it as it must::

    func_slow: exit 137 after 3900 s
    .../func_slow: FAIL session killed by signal 9; no summary.txt; missing setup_worst_slack_ps; ...
    .../func_fast: PASS

A second start of the SS session on two threads was stopped after about 40
minutes, before its crossings, and was not made again. The setup figures of the integration notes are
therefore those of runs/14, section 4, on the same layout and scripts: setup
+5.4 ps, and the crossings of that record.

6. Not run
==========

The sensor's interface was not timed in ``scan_shift``, where the sensor
domain runs on ``clk``, nor at TT. The flat timing was run in ``func`` only,
and its ``scan_shift`` figures are those of runs/16.
