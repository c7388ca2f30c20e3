=========================================
Run 26: The Closing Run and Release 1.0
=========================================

This run builds both levels from a clean clone with an empty build folder,
signs them off whole, runs the project's own checks and the hand-off views
(``make signoff``), and then applies the release bars at each level
(``make release``, that is ``signoff run --release``). All of it was made on
commit 6bba86a in one clone, with ``make -j2 signoff``, which lets the top's
flow run beside the bank's sign-off. Later commits add a bench and records
and change no design, constraint or layout script.

1. Layout From an Empty Build Folder
====================================

The bank's flow (synthesis to GDS and the three timing views) took three
and a half minutes (02:39 to 02:43 by its logs), and the top's, synthesis to
GDS, 21 minutes beside the bank's sign-off (02:43 to 03:04). The
DEF files that the clean build wrote are byte for byte those of the final
layout of runs/25, which had been made stage by stage over several commits:

.. code-block:: text

   27581d24d218ef3436a4fcb656354daf  build/top/final.def    (closing run)
   27581d24d218ef3436a4fcb656354daf  final top of runs/25
   20c3a8cbb78758fc8fe6793bf8e92294  build/bank/final.def   (closing run)
   20c3a8cbb78758fc8fe6793bf8e92294  final bank of runs/22 and runs/25

The layout figures of runs/22 and runs/25 therefore hold for the release
layout, and the flow's thread counts, which are pinned, make it repeat.

2. Bank
=======

The bank's whole sign-off (``build/signoff/wcb_bank``) ended in SIGNOFF PASS
with 29 checks passed (frozen, antenna, rebuilt, levels and faults not
applicable). Its figures equal those of runs/25: setup +8.39 ps at SS, hold
+4.27 ps at FF, 141.44 mW, die 16,721 um2, cell area 7,012.1 um2, 32,494
synthesized cells. The bank's scan shift (8 chains of 1,301 to 1,302 flops,
1,430 shift cycles) passed, and its clock tree report reads 54.45 ps of
skew to the arrays' clock pins.

.. code-block:: text

   figures: ... die_area_um2=16721 ... power_mw=141.44 period_ns=0.7407 setup_slack_ns=0.00839 hold_slack_ns=0.004265 ...
   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan: 8 chains of 1301 to 1302 flops, 1430 shift cycles
   scan: every one of the 8 chains shifts its pattern

3. Top
======

The top's whole sign-off (``build/signoff/wcb_top``, 8,641 s, beside the
bank's release run and later the top's) ended in SIGNOFF OPEN: 28 checks
passed, and ir and drc failed only on the items that ``signoff/pending``
lists as tool faults. The levels check passed with the bank's run of the
same commit in place, which no earlier whole top run had. The figures equal
those of runs/25: setup +14.9 ps at SS, hold +5.6 ps at FF, port skew
16.3 ps of 37 ps, clock slew 25.2 ps, 600.15 mW, 82,508 placed cells,
184,736 cells over both levels; mutants 29 of 30 and 17 of 20 with
survivors 23, 90, 100 and 101.

.. code-block:: text

   OPEN  ir           1 of 3 items passed, 2990 s
           fail drop/VDD: 6.6657 % (at most 2.2), 46.7 mV at u_bank0 (66.852, 80.817) [open: tool: ...]
           fail drop/VSS: 6.1543 % (at most 2.2), 43.1 mV at u_bank3 (580.5, 80.433) [open: tool: ...]
   OPEN  drc          3 of 4 items passed, 3911 s
           fail rule/M4.W.3: 877 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  sdc          21 of 21 items passed, 8641 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... die_area_um2=1.0677e+05 ... power_mw=600.15 period_ns=0.7407 setup_slack_ns=0.014932 hold_slack_ns=0.005558 ...
   SIGNOFF OPEN wcb_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults

4. The Project's Own Checks
===========================

After the top's sign-off, ``make signoff`` ran the project's checks of the
routed top in this order. Each passed, and each bad case was rejected:

============================  =================================================
Check                         Result
============================  =================================================
``top-halo-check``            the sensor halo is clear
``top-bump-check``            VDD 576, VSS 576, VDDA 18 feed points match the
                              sign-off configuration
``top-ir-check`` and case     PASS: VDD 1.48% (10.4 mV), VSS 1.15% (8.0 mV),
                              VDDA 1.31% (9.2 mV) against 2.2%
``top-drc-pins`` and case     PASS: 877 of 877 M4.W.3 markers on the arrays'
                              supply pins; the case with one marker moved off
                              is rejected
``sensor-timing`` and case    START setup +5,572.6 ps (SS), +5,671.5 ps (FF,
                              data sheet figures); worst code capture
                              +4,124.7 ps (SS), +4,157.0 ps (FF); the late
                              code case is rejected
``flat-timing``               func setup +1.3 ps (SS), hold +5.5 ps (FF);
                              scan_shift setup +1,159.9 ps, hold +5.4 ps; the
                              four sessions took 1,961 to 3,464 s
``top-scan-shift``            40 chains of 47 to 3,900 flops, 4,028 shift
                              cycles: every chain shifts its pattern
``handoff-check`` and cases   every item passes: LEF size equals the die; pins
                              agree in LEF, netlist, Liberty (both modes, three
                              corners) and GDS labels; one top cell with four
                              bank copies; port delays within 8.0 ps of flat
                              timing (worst 6.21 ps, ``scan_in[24]``, scan
                              shift setup at FF); the five bad views are
                              rejected
============================  =================================================

The figures equal those of runs/25 on the same layout.

5. Release Bars
===============

``make -j2 signoff`` exited 0 after 17,810 s (4 h 57 min), its top
sign-off beside the release runs. The release bars were then applied by the
command lines of ``make release``: the bank's beside the top's sign-off,
and the top's with ``-j 3`` once the bank's run of the same commit was in
place, so that memory would hold both top runs and the flat timing. A first
start of the top's release run at full width was ended after 223 s by the
machine's memory limit (its processes had been given the higher kill
priority, so the closing run was not touched).

The bank's release run (``build/release/wcb_bank``, 3,740 s) ended in
SIGNOFF PASS with the same 29 checks and figures as its plain run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 700 s
   PASS  sdc          20 of 20 items passed, 3729 s
   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an item that ``signoff/pending`` lists still fails.
The top's release run (``build/release/wcb_top``) passed every check that
had ended when this work stopped, and failed ir on the two items of its
tool row, with the same figures as the plain run:

.. code-block:: text

   FAIL  ir           1 of 3 items passed, 4516 s
           fail drop/VDD: 6.6657 % (at most 2.2), 46.7 mV at u_bank0 (66.852, 80.817) [open: tool: ...]
           fail drop/VSS: 6.1543 % (at most 2.2), 43.1 mV at u_bank3 (580.5, 80.433) [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 6049 s

When it was stopped (2 h 54 min in), its drc had read 140 of its 221 windows
(three at a time), and its mutants check and timing audit were still
running, so it has no verdict. Its drc reads the same layout and windows
as the plain run, which failed rule/M4.W.3, so it is expected to fail there
too; that was not seen. The top's release therefore stays
open on the two tool faults, as ``signoff/pending`` lists them.

6. Bank Reset Release Bench (Commit ed36b31)
============================================

The top's bench cannot see a bank whose reset synchronizer has lost a
stage (bank mutant 12): the bank leaves reset one edge early, while the
spine and the other banks are still in reset, so nothing reaches it. The
*Sablefish-WCB Specification*, section 3.3, states that each bank releases
``rst_n`` through its own two-stage synchronizer and that test mode bypasses
it. ``tb/wcb_bank_reset_tb.sv`` tests this at the bank's own ports: with the
inputs idle it pulses ``rst_n`` 24 times, reads the relayed request
operation and far up credit in reset, drives different values, and releases
``rst_n`` between clock edges. In func the outputs must keep their reset
values at the first and second rising edges and follow the inputs at the
third, the first edge at which the registers see the bank out of reset; in
test mode they must follow at the first edge. The bench is the bank
configuration's extra bench, which the sign-off counts for coverage and
mutants but not at a release.

``make bank-reset-bench`` runs it with three seeds, and
``make bank-reset-bench-cases`` runs it on a bank with a one-stage
synchronizer (mutant 12's copy) and on a reset mux that never selects the
bypass (the test-mode bench's bad case). Both are CI steps of the check
lane.

.. code-block:: text

   wcb_bank_reset_tb: 24 releases checked, 6 in test mode, 0 errors
   ERROR: ... release 0: rq_out_op 010 and far credit 1 at edge 2 after the release,
          expected the reset values 000 and 0 (two-stage synchronizer)
   ERROR: ... release 3, test mode: rq_out_op 000 and far credit 0 at the first edge,
          expected 110 and 1 (bypassed synchronizer)
   bank-reset-bench-cases: rejected as expected

The bank's mutants check with the extra bench (``--only mutants -j 2``,
369 s) now catches mutant 12; the design's own bench alone still gives
28 of 30, which is the figure that binds at a release:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 369 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 0 (all): rtl/wcb_sram_1r1w.sv:17: u_merge.g_line.final_written[3] stuck at 1 ...
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 95 (control): rtl/wcb_tag.sv:125: u_reset_mux.reset_n stuck at 1 in 'lru[set] <= '0' ...
           note: survivor 107 (control): rtl/wcb_merge.sv:138: u_merge.lookup_read stuck at 1 ...

Its bench and coverage checks (``--only bench,coverage``) pass, with the
extra bench's two seeds run under coverage.

Bank mutant 95 (pseudo-LRU bits not reset) was looked at again by reading
the RTL, not by a run. A victim is chosen only in a set with no free way,
so four allocations of that set have come since reset. Each allocation
touches its way, and a touch writes bit 0 and the bit of its pair, but is
applied one cycle late. With two allocations of the same set in
consecutive cycles at the end, only two touches may have been applied when
the victim is chosen, and if both were in one pair the other pair's bit
still holds its value from before reset. So the mutant can change which
partial line is filled and evicted, which the *Sablefish-WCB Interface
Specification*, section 6, leaves free ("Which line is evicted is free, and
the memory image is the same"). No run that shows such a difference has been
made; the survivor stays open.

7. CI
=====

The CI of the previous head failed after 369 s: the machine's disk ran out
of space during the top's placement (``No space left on device``), held by
earlier build folders outside the repository, and every later step had no
verdict. Those folders were removed. ``.ci/run`` was then run on a clean
clone of 6bba86a, with ``CI=true``, an empty home folder and at the lowest
priority beside the closing run: 35 of 35 steps passed in 1,851 s. The two
steps added by commit ed36b31 were run on a clean clone of commit 57c1ae1
as the check lane's chain from its first step (``make
ci-bank_reset_bench_cases``): all eight steps of that chain passed.

8. Not Run
==========

- The top's release run was stopped before its verdict (section 5).
- The closing run was not recorded with ``--record``: its figures equal
  those of ``runs/signoff.csv``, which runs/25 wrote on the same layout.
- No proof or catching test was made for top mutant 90 or bank mutants 0
  and 95; bank 95 was only read (section 6).
- The full CI schedule was not run on the head that adds the reset bench;
  only the check lane's chain up to its two new steps was (section 7).
