======================================
Run 23: Hand-off Views and Their Check
======================================

1. Views
========

``make handoff`` writes the views of the top into build/handoff/ from the
final databases, and ``make handoff-check`` holds them to one another, to
the layout and to flat port timing. The run below was made on the layout
of runs/16 (top of runs/14, bank of runs/09), before the layouts of
runs/22 existed. A rebuild from an empty folder gave byte-identical views
in about 13 minutes on three threads.

The views and their sizes are listed in the following table.

==================================================  ==============================================
View                                                Size and content
==================================================  ==============================================
``wcb_top.gds``                                     212 MB, one top cell with four ``wcb_bank`` copies merged; the sensor and the arrays are empty cells
``wcb_top.lef``                                     647.19 x 164.97 um, 2,477 signal pins, VDD, VSS and VDDA on M8 and M9, M1 to M7 blocked over the die, M8 and M9 over the grid's straps
``wcb_top_{func,scan_shift}_{slow,typical,fast}``   six Liberty models, 6.3 to 6.5 MB, one mode a model
``wcb_top.v``, ``wcb_bank.v``                       routed netlists
``wcb_top_*.spef``, ``wcb_bank_*.spef``             one per corner
``wcb_top_func.sdc``, ``wcb_top_scan_shift.sdc``    the constraints of each mode at the boundary
bank and sensor views                               LEF, Liberty per corner, bench model
==================================================  ==============================================

2. Check
========

The check passed on every item, as in the following lines.

.. code-block:: text

   PASS  size: LEF 647.19 x 164.97 um equals the die
   PASS  lef pins: 2477 signal and 3 supply pins match the layout in name, direction, layer and side
   PASS  gds labels: 2480 label names match the layout's pins, signal labels in layer and side
   PASS  delays func {slow,typical,fast}: 4712 figures within 8.0 ps; 42 listed ports not compared
   PASS  delays scan_shift {slow,typical,fast}: 4874 figures within 8.0 ps; 2 listed ports not compared
   check_handoff: PASS

Its bad cases (``make handoff-check-cases``) were all rejected: a pin moved
to another edge in the LEF, a pin renamed in the LEF and in a Liberty
model, an output made 22 ps late in a model, and a missing model.

The model's port delays were compared with flat timing of the same layout
in the layout tool (model minus flat, ps), as shown in the following
table. Every figure counts from the clock edge at the clock port.

==========  ======  ===========  ==========  ===========  ===========
Mode        Corner  Setup worst  Hold worst  Late worst   Early worst
==========  ======  ===========  ==========  ===========  ===========
func        SS      +0.01        +0.01       +1.26        -0.87
func        FF      +0.01        +0.01       +0.70        -0.45
scan_shift  SS      +0.85        +0.39       +2.94        -1.25
scan_shift  FF      +6.26        +0.23       +1.56        -0.60
==========  ======  ===========  ==========  ===========  ===========

The tolerance of 8 ps covers the bank's timing view against its netlist on
the bank scan chains (up to 6.3 ps at FF) and equals the constraints' hold
uncertainty.

3. Not checked
==============

The resets are listed and not compared. In scan shift the model is wrong
for ``rst_n``, because the bank's views carry no hold arc on it. Figures at
other slews and loads than 5 fF, and the bank's views against the bank's
own DEF, were not checked. The views of the final layout of runs/22 were
not made in this run.
