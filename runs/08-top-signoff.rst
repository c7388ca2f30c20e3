==============================
Run 08: First Top Sign-Off Run
==============================

The sign-off command was run in full on the top's first routed layout, the
placement of runs/04 taken through the first versions of the clock, route and
finish stages (9,809 router violations, extraction refused), with the bank
views, LEF and GDS of runs/04 (bank RTL before commit 3ea4289) and the
configuration of commit 89651b2 with the bump feed points. The spine netlist
was synthesized from the RTL of commit b8b1bc9. The run was made with
``--record``, which wrote runs/signoff.csv. Its verdict was SIGNOFF FAIL (19
checks passed, 10 failed), and its checks are listed in the following table.

===========  ========  ==========================================================
Check        Verdict   Items and cause
===========  ========  ==========================================================
lock         PASS      limits equal the locked ones
size         PASS      2 of 2
design       PASS      14 of 14
placement    PASS      4 of 4
structure    FAIL      35 unread inputs (``mc_rsp_id[8:4]``, ``reg_wdata[31:2]``);
                       now allowed with their reasons
bench        PASS      16 of 16
coverage     PASS      3 of 3
grid         PASS      9 of 9
equiv        PASS      6 of 6
crossings    FAIL      the register port's handshake, held data and read data,
                       the scan inputs, and ``rst_n`` at the bank pins had no
                       entry; now listed
parasitics   FAIL      2 of 96,577 nets without parasitics (opens of the route)
electrical   FAIL      1,441 pins over the slew limit at SS, from the repair
                       after routing that did not run and from the unbuffered
                       ``test_mode`` and ``scan_en`` nets
slack        FAIL      setup -18.0 ps at SS (8 endpoints, ``l2_req_data`` into
                       the L2 port register); hold in ``scan_shift`` -310 ps on
                       166 endpoints, all on the ``reg_clk`` to ``clk`` crossing
corners      PASS      11 of 11
macros       PASS      11 of 11
gatesim      PASS      24 of 24, synthesized and final netlists, random and
                       all-ones starts
lvs          FAIL      105 shorts and 2 opens of the route
rtl          FAIL      9 outputs and 1,284 registers differ; the layout's spine
                       and bank predate the RTL of commits 3ea4289 and 523e5f2
power        PASS      4 of 4
ir           PASS      VDD 0.64%, VSS 1.73%, VDDA 1.31%, fed at the 576 bump
                       points of each rail and the 18 of VDDA
routing      FAIL      2 opens and the spacing faults of the route
mutants      PASS      2 of 2
drc          FAIL      M4 and M5 spacing and width at the spine corners
exceptions   PASS      3 of 3
clocks       PASS      16 of 16
constrained  PASS      19 of 19
sdc          PASS      21 of 21
levels       FAIL      the bank GDS used here (runs/04) has had no whole run of its
                       own
goals        PASS      2 of 2
record       N/A       15 figures written to runs/signoff.csv
===========  ========  ==========================================================

Every failure but ``rtl`` and ``levels`` has a fix in a later commit or comes from the
route, which runs/07 made clean on the same bank views. The structure and
crossings entries were checked again on the same layout (8 of 8 crossings,
7 of 7 structure items). The ``scan_shift`` hold misses came from timing the
register port crossing as synchronous in shift, and the crossing now has the
same bound in both modes (commit 48c78b0). ``test_mode`` and ``scan_en`` get
buffers at their pins (commit 1ea7dcb).

The run took 177 minutes on a shared machine, most of it in the timing audit
of the constraints (exceptions, clocks, constrained and sdc ended together).
