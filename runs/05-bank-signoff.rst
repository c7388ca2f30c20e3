===============================
Run 05: First Bank Sign-Off Run
===============================

The sign-off command was run in full on a copy of the routed bank of the CI
run of commit b5b43db (bank RTL before the fix of MF-1 and MF-2, output load
5 fF, power grid of run 03), with the configuration of commit b8b1bc9. It
took 105 minutes on a shared machine, most of it in the timing audit of the
constraints (100 minutes) and the gate-level simulation (63 minutes), which
ran side by side. The verdict was SIGNOFF FAIL. The checks are listed in the
following table.

===========  ========  ==========================================================
Check        Verdict   Items and cause
===========  ========  ==========================================================
lock         PASS      limits equal the locked ones
placement    PASS      4 of 4
size         PASS      2 of 2
grid         PASS      7 of 7
structure    FAIL      ``up_in_hop`` and ``up_in_req_credit[1]`` unread; now
                       allowed, since only an outer bank drives ``up_in``
design       PASS      14 of 14
macros       PASS      11 of 11
coverage     ERROR     not judged while ``order`` failed (MF-1)
bench        OPEN      ``order`` (MF-1) and ``fill_race`` (MF-2) failed, as listed
crossings    PASS      3 of 3
equiv        PASS      6 of 6
mutants      ERROR     not judged while ``order`` failed
lvs          PASS      7 of 7
electrical   PASS      13 of 13
parasitics   PASS      3 of 3
slack        PASS      42 of 42, setup +6.5 ps, hold +4.1 ps
corners      PASS      11 of 11
rtl          PASS      7 of 7 (110 of 34,303 compare points by 20,000 random
                       cycles, on the check array's write data)
routing      PASS      6 of 6
drc          PASS      3 of 3
gatesim      FAIL      ``order`` and ``fill_race`` on both netlists (MF-1, MF-2)
power        PASS      140.2 mW, of which the arrays take 96.5 mW by their
                       Liberty views (7.4 mW for each register file)
ir           FAIL      VDD 1.77%, VSS 1.73% (limit 0.8%) at ``u_tag1.u_array``
exceptions   FAIL      the reset's ``set_max_delay`` and ``set_false_path -hold``
                       are said to match no path in any mode
clocks       PASS      10 of 10
constrained  PASS      19 of 19
sdc          PASS      20 of 20
record       ERROR     no row in runs/signoff.csv (the run was made without
                       ``--record``)
===========  ========  ==========================================================

The bench, coverage, mutant and gate-level failures all came from MF-1 and
MF-2, which commit 3ea4289 fixed. The unread inputs are allowed in the bank's
configuration since then.

The drop came from the arrays. Each array was joined to the grid by one M5
strap pair of 0.12 um, and ``u_tag1`` drew its 6.1 mA through three two-cut
V5 vias. Of the 12.4 mV at ``u_tag1``, M5 took 6.0 mV, M4 3.6 mV, V4 3.0 mV
and V5 2.1 mV (an own static analysis in OpenROAD with the sign-off's
resistances and powers, which reproduced the 12.39 mV). A second spot lay at
row ends beside the arrays, where the first core strap stood up to 4.7 um from
the row end. The grid now gives each array three pairs of 0.408 um M5 straps
joined to M4 and M6, core straps every 4.5 um and a strap pair at each row end
beside an array. The supply pins are unchanged, and only the bank's ``clk`` pin
moved, by 0.48 um along the north edge. The following table compares the two
grids on the same synthesized netlist, with the sign-off's grid, power, ir,
routing and slack checks.

========================  ===============  ===============
Figure                    Old grid         New grid
========================  ===============  ===============
IR drop VDD               1.77%            0.36%
IR drop VSS               1.73%            0.44%
Sign-off setup slack      +6.5 ps          +12.8 ps
Sign-off hold slack       +4.1 ps          +6.3 ps
Router violations         0                0
Overflow before repair    749              1,482
Final cells               41,860           41,598
========================  ===============  ===============

A first version with core straps every 3.6 um dropped 0.33% and 0.41% but
missed setup by 6.3 ps on one input-budget path to a clock gate.

The exceptions item stands as an open item for the tool. The same run's
timing tables list the recovery check of ``rst_n`` at the reset
synchronizer's first stage under the ``set_max_delay`` (slack 0.64 ns at SS in
``func``), and the check ``constrained`` requires exactly that bound on an
asynchronous input.
