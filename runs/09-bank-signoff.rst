=================================
Run 09: Final Bank Sign-Off Run
=================================

The sign-off command was run in full on the routed bank of the CI run of
commit 461a570, whose bank files are those of the current head (RTL of
commit 523e5f2, power grid of run 06). It was made with ``--record`` and six
cores, and took 72 minutes, most of it in the timing audit of the
constraints. The verdict was SIGNOFF PASS, with 27 checks passed and none
open. The checks are listed in the following table.

===========  ========  ==========================================================
Check        Verdict   Items and figures
===========  ========  ==========================================================
lock         PASS      limits equal the locked ones
placement    PASS      4 of 4
size         PASS      32,482 logic cells (limit 180,000), 10,414 registers
grid         PASS      7 of 7
structure    PASS      7 of 7
design       PASS      14 of 14
lvs          PASS      7 of 7 (metal and vias traced to the cells' pins)
equiv        PASS      6 of 6, with ``scan_en`` and ``test_mode`` at 0
parasitics   PASS      3 of 3
electrical   PASS      13 of 13
slack        PASS      setup +11.9 ps (func, SS), hold +6.4 ps (FF), scan
                       shift setup +3.54 ns
corners      PASS      11 of 11
crossings    PASS      3 of 3
macros       PASS      11 of 11
rtl          PASS      7 of 7 (111 of 34,306 compare points by 20,000 random
                       cycles, on the check array's write data)
routing      PASS      6 of 6
coverage     PASS      lines 100% (490), branches 99.4% (179 of 180)
bench        PASS      15 of 15, through the top bench
power        PASS      140.9 mW at TT on the workload, 115.0 mW of it in the
                       arrays by their Liberty views
drc          PASS      3 of 3, on 36 of 180 windows
ir           PASS      VDD 0.33%, VSS 0.41% (limit 0.8%)
gatesim      PASS      24 of 24
mutants      PASS      27 of 30 caught, control 18 of 20
exceptions   PASS      3 of 3
clocks       PASS      port skew 27.6 ps (limit 37.0 ps), clock slew 28.1 ps
constrained  PASS      19 of 19
sdc          PASS      20 of 20
===========  ========  ==========================================================

The exceptions check passed. In run 05 the same reset bound was said to
match no path; that row is taken off the open items. The mutants that
survived are 0, 12, 17, 95 and 107 (an array write mask bit, the reset
synchronizer's first stage, a victim candidate, the reset of the LRU state
and the array read select). The following report lines are taken from the
run.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 274 s
   PASS  ir           2 of 2 items passed, 2512 s
   PASS  mutants      2 of 2 items passed, 2697 s
   PASS  exceptions   3 of 3 items passed, 3679 s
           note: nothing fails under the pending row wcb_bank:exceptions:paths in signoff 1.6d: remove the row if its fault is mended
   PASS  clocks       10 of 10 items passed, 3680 s
   SIGNOFF PASS wcb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
