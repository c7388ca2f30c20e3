==============================================
Run 27: Three RTL Repairs and a New Layout
==============================================

Three defects of the RTL were repaired after the release layout, and both
levels were laid out again from the mended RTL and signed off. The repairs
are commits ee0aa42 (poison), bba5ef1 (register port reset), 56c7ef8
(deferred line writes) and cd8c268 (the bench runs that test them). The
layout and sign-off figures below come from commit 44bfd69 with the flow of
commits 284d47b and 0df6bbd, on a build folder that was empty at the start.

1. The Repairs
==============

1.1 Poison lost under a later single error
------------------------------------------

A poisoned word carried the check byte ``encode(data) XOR 8'hFF``. A store
that took a single injected error inverted data bit 0 after its check byte
was computed, so the next read gave the syndrome 8'hFF XOR 8'h83 = 8'h7C.
The decoder took every odd syndrome as a correctable single error, matched
no column, corrected nothing and dropped the poison, and the line went out
with ``mc_req_type`` 0. An odd syndrome whose low seven bits are above 71 is
now uncorrectable. With the mark 8'hFF, 16 of the 72 single flips of a
poisoned word (data bits 49 to 63 and check bit 6) still read as correctable
errors. The mark is now 8'h7F, which is odd and above 71, so one more flip
of any of the 72 bits gives an even syndrome and keeps the poison. Two more
flips keep it in 1,788 of the 2,556 pairs (2,548 with 8'hFF). The design's
own injections on a poisoned word give 8'hFC and 8'h79, both uncorrectable.

The bench run ``poison_sticky`` (inside ``+test=ecc``) arms the injections
in the orders of the defect report in every word and with three shapes of
the later store:

.. code-block:: text

   RTL before the repair   BENCH FAIL (99 errors)
     double, single, later stores to the whole word: line write not once with type 1 in words 0 1 2 3 4 5 6 7
     register POISON_COUNT after 8 lines of double, single reads 00000000, expected 00000008
   RTL after the repair    BENCH PASS

1.2 A write pending line starved by loads
-----------------------------------------

A full line that could not leave at once was written to the arrays as
write pending, and the deferred-write pass that sends it was requested
only while the bank's own up messages were drained and no release waited.
Every load to a line without pending stores makes a release, so a stream
of loads to other lines kept the line, and the flush that waited for it,
unsent until the stream ended. The pass now serves one write pending line
at a time in line index order, and a line still unsent 16 cycles after it
was taken reserves the bank's ``up`` port (*Sablefish-WCB Specification*,
section 4.4).

The bench run ``write_starve`` (inside ``+test=deadlock``) flushes, loads
or atomics two partial lines of a bank and then streams 1,500 loads to new
lines of that bank, in every bank and with fill latencies of 1 and 2
cycles, and requires an answer within 200 cycles while loads are taken:

.. code-block:: text

   RTL before the repair   BENCH FAIL (56 errors)
     bank 0, fill latency 1, flush, gap 1: flush of line B 015c578b00 not answered
     within 200 cycles while 118 loads were taken
   RTL after the repair    BENCH PASS, slowest answer 50 cycles

On the reported input (bank 0, fills answered in 1 or 2 cycles) the flush
of line B was answered 2,643 cycles after it was taken before the repair
and 75 cycles after it (87 at a merge width of 16). Only the outer banks
starved in the bench; the inner banks answered within 76 cycles before the
repair.

1.3 The core reset as data in the register port
-----------------------------------------------

The register port's front end read the core-alive synchronizer, which
``rst_n`` clears at once, straight into the logic of ``front_req``,
``reg_ack``, ``reg_rdata`` and the access registers. A flop without reset
now passes the synchronizer's output on at one ``reg_clk`` edge, and the
core's read data no longer loads while the core is in reset, so an access
that the front end completes at that edge returns its data
(*Sablefish-WCB Interface Specification*, section 9.4). ``make reset-data``
lists the ``reg_clk`` flops whose data pins a fall of ``rst_n`` reaches
through clear arcs and logic alone, on the synthesized top:

.. code-block:: text

   before (old reset unit, make reset-data-bad-case)
     reached_flops              48    (u_reg_port: access_addr[9:0], access_wdata[1:0],
                                       access_write, ack_q, front_req, reg_rdata[31:0];
                                       u_reset.u_sync_core_alive.sync_stage2)
     result                     FAIL
   after (make reset-data)
     reached                    u_reset.core_alive_q$_DFF_P_/D
     reached                    u_reset.u_sync_core_alive.sync_stage2$_DFF_PN0_/D
     result                     PASS

The sign-off checks the crossing into the new flop as a reset crossing of
three stages. The bench run ``reset_sweep`` (inside ``+test=reset_min``)
starts a core reset in each of the 12 ``reg_clk`` cycles of a register read
and of a write and checks each outcome against section 9.4. It cannot fail
on the defect itself in a zero-delay simulation and is kept as the record
that every cycle is covered.

The sign-off allows at most 12 bench runs, so the three new runs are held
inside existing ones. The scan chain of the register port now has 48 flops.

2. Layout
=========

2.1 Bank
--------

The mended bank synthesized to 33,331 cells. Its floorplan sizes the core
from the synthesized area at 62% utilization with a measured growth to
placement. With the growth of 1.23 from RTL freeze the bank placed at
61.3% and its die came to 16,967 um2, over the 16,800 um2 of the
specification, and its sign-off failed that goal. The placed content of
that run was 1.215 times the synthesized area plus the taps, and with that
figure (commit 0df6bbd) the core is 115.56 x 140.40 um, the die 16,782 um2
and the utilization at placement 61.9%.

2.2 Top
-------

The top's global-route stage missed setup by 90.5 ps on spine paths into
``u_steer.station_data`` and hold by 42.7 ps at 1,196 ends from the banks'
``up_out`` ports into the controller arbiter. On the global-route wires
the spine's registers were clocked about 30 ps later, and the banks' clock
pins about 25 ps earlier, than the clock stage had estimated. Setup repair
reached +11.9 ps but was taken back whole, because the hold miss stayed, and
the ECO then refused the layout at -64 ps. The route stage now mends hold
at the missing ends once before setup repair (727 delay cells), and the
setup repair stands (commit 284d47b).

The ECO's port margin was also tried at 28 and 23 ps to cover the flat
view's larger reference shift (section 4). Both left setup at the
controller inputs negative after the delay cells (-12.5 and -2.0 ps), and
the ECO refused them, so the margin stays at 20 ps.

The flow's results on extracted wires are listed in the following table
(ps).

==============  =========  ==========  =====  ========  ==========  ======
Level           Stage      Setup       Hold   Router    Cells       SLVT
==============  =========  ==========  =====  ========  ==========  ======
bank            final      +3.2        +9.1   0         44,104      12.7%
top             route      +15.5       +5.1   --        83,536      7.0%
top             final      +23.8       +6.3   0         83,636      7.0%
==============  =========  ==========  =====  ========  ==========  ======

3. Sign-off
===========

3.1 Bank
--------

``signoff run signoff/wcb_bank.toml --record`` on the routed bank ended in
SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels and
faults not applicable, record written):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 686 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  sdc          20 of 20 items passed, 1924 s
   figures: ... die_area_um2=16782 ... power_mw=141.34 period_ns=0.7407 setup_slack_ns=0.00386 hold_slack_ns=0.008153 ...
   SIGNOFF PASS wcb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +3.9 ps at SS, hold +8.2 ps at FF, port skew 32.0 ps of 37.0 ps,
clock slew 34.5 ps, static drop 0.45%, 141.34 mW, 65.2% utilization after
routing. The bank's scan shift passes with 8 chains of 1,310 flops.

The mutants check caught 28 of 30 (27 by the design's own bench, and
mutant 12 by the bank's reset release bench) and 16 of 20 in control,
against 26 and 14. The survivors are 0 and 15, and 95, 100, 108 and 109 in
control. Mutants 15, 100, 108 and 109 lie in the new deferred-write
pass. Read and simulated with copies of ``wcb_evict.sv``: 108 and 109 send
the lowest write pending line first, so under a stream of stores to a few
lines the other write pending lines wait over 600 and 2,000 cycles; 100
can pass over a line for several turns (300 to 1,000 cycles against 217 on
the RTL in the same test); 15 keeps a written target one cycle longer and
drops the target when another line's write leaves, which lengthens waits
by 1.3 to 1.5 times and loses or repeats no line write. A trial bench run
with five lines of one bank kept write pending and a wait limit of 320
cycles caught 100, 108 and 109. That limit rests on a measured 64 cycles
for each line ahead, which the specification does not state, so the run is
not in the bench, and the four remain survivors.

3.2 Top
-------

``signoff run signoff/wcb_top.toml --record`` on the routed top (6,767 s,
after the bank's run of the same layout) ended in SIGNOFF OPEN: 27 checks
passed, levels among them, and ir and drc failed only on the items that
``signoff/pending`` lists as tool faults. Setup +24.1 ps at SS, hold +6.0 ps
at FF, port skew 22.4 ps of 37.0 ps, clock slew 31.1 ps of 60 ps, 13
exceptions, 599.79 mW, 83,636 placed cells and 188,178 cells over both
levels. The crossings check covers the new reset crossing into the
register port's flop (9 of 9 items).

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 244 s
   PASS  slack        48 of 48 items passed, 503 s
   OPEN  ir           1 of 3 items passed, 1637 s
           fail drop/VDD: 6.6291 % (at most 2.2), 46.4 mV at u_bank0 (67.068, 80.817) [open: tool: ...]
           fail drop/VSS: 6.4519 % (at most 2.2), 45.2 mV at u_bank3 (582.012, 80.433) [open: tool: ...]
   OPEN  drc          3 of 4 items passed, 2678 s
           fail rule/M4.W.3: 1098 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  sdc          21 of 21 items passed, 6767 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=599.79 period_ns=0.7407 setup_slack_ns=0.024106 hold_slack_ns=0.005978 ...
   SIGNOFF OPEN wcb_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The mutants check caught 26 of 30 and 15 of 20 in control (limits 26 and
14). Its survivors are 0, 5, 7 and 24, and in control 90, 95, 101, 102 and
112. Survivors 0, 95, 102 and 112 lie in the deferred-write pass's target
order, like the bank's 100, 108 and 109. Survivor 5 is the decoder of word
6 of bank 1: ``poison_sticky`` wrote word *w* only into lines of bank *w*
mod 4. Since commit d1f28d6 each word meets each bank, and the top's
mutants check run alone on that commit (``--only mutants``, the same draw)
caught mutant 5, 27 of 30, with the other survivors unchanged.

4. The Project's Own Checks
===========================

After the sign-off, the project's checks of the routed top were run one by
one, as ``make signoff`` runs them. Each bad case was rejected, and two
checks failed on the layout:

============================  =================================================
Check                         Result
============================  =================================================
``top-halo-check``            the sensor halo is clear
``top-bump-check``            VDD 576, VSS 576, VDDA 18 feed points match the
                              sign-off configuration (written again for the
                              648.92 um die, commit 44bfd69)
``reset-data`` and case       2 flops reached, both expected; the old reset
                              unit is rejected with 48
``top-ir-check`` and case     **FAIL** on VSS: VDD 1.43% (10.0 mV), VSS 3.47%
                              (24.3 mV) at the sensor, VDDA 1.31% (9.2 mV)
                              against 2.2%; the case on the solver's own bank
                              model is rejected
``top-drc-pins`` and case     PASS: 1,098 of 1,098 M4.W.3 markers on the
                              arrays' supply pins (VDD 531, VSS 567); the case
                              with one marker moved off is rejected
``sensor-timing`` and case    START setup +5,595.9 ps (SS), +5,683.7 ps (FF,
                              data sheet figures); worst code capture
                              +4,108.4 ps (SS), +4,148.3 ps (FF); the late
                              code case is rejected
``flat-timing``               func setup +7.9 ps (SS), hold +5.1 ps (FF);
                              scan_shift setup +1,187.0 ps (SS); **scan_shift
                              hold -1.6 ps (FF), FAIL**
``top-scan-shift``            40 chains of 48 to 3,900 flops, 4,028 shift
                              cycles: every chain shifts its pattern
``bank-scan-shift``           8 chains of 1,310 flops: every chain shifts
``equiv``                     bank proved in 191 s, top in 356 s
``handoff-check`` and cases   every item passes, port delays within 8.0 ps of
                              flat timing (worst 2.34 ps, ``scan_in[24]``,
                              scan shift setup at FF); the five bad views are
                              rejected
============================  =================================================

The flat scan shift miss is at the controller's response inputs:

.. code-block:: text

   hold_worst_slack_ps                  -1.6
   hold_tns_ps                          -14.2
   hold_failing_endpoints               20
   u_mc_response.input_data[65]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  391.92  390.34   -1.59 (VIOLATED)

The flat view takes the port budgets from the register nearest the mean
clock arrival, which timed flat lies in a bank (``u_bank3``), whose clock
arrives earlier than the spine register that the flow and the sign-off
take. The ECO gives ends from input ports 20 ps of hold, which covered the
12.4 ps shift of runs/25. On this clock tree the shift at that end is at
least 21.6 ps. A port margin of 28 ps put delay cells on 563 ends and left
setup at ``u_mc_response.input_data[42]`` at -12.5 ps, and 23 ps put them
on 165 ends and left -2.0 ps; the ECO refused both, so the layout keeps the
20 ps margin and the miss stands in ``signoff/pending``. In func the same
inputs keep +5.1 ps flat.

The own drop check fails on VSS at the thermal sensor:

.. code-block:: text

   top_ir: PASS VDD  1.43 % (10.0 mV) at u_bank3_ir_VDD_11 (632.5400, 88.9170), limit 2.20 %
   top_ir: FAIL VSS  3.47 % (24.3 mV) at u_tsense (316.9440, 11.7960), limit 2.20 %
        cells    worst 1.24 % (8.7 mV) at clkbuf_11_2__f_clk (313.3620, 22.6800)
   top_ir: PASS VDDA 1.31 % (9.2 mV) at u_tsense (311.9520, 11.7960), limit 2.20 %

The sensor's M6 VSS strap runs from x = 305.88 to 322.14 um. In the final
DEF the core's M7 VSS straps near it stand at 297.54 and 327.54 um, and
those at 307.54 and 317.54 um are missing: the die grew by 1.73 um with the
banks, the sensor moved east by 0.864 um, and its two VDDA risers (M7 at
306.96 and 316.944 um) now stand on those strap positions, whose straps
their clearance removes. The floorplan comment says the risers stand between
the core straps, which held only for the old die. The sensor's VSS then
reaches the grid only through the spine's lower mesh. Placing the risers
between the core straps again needs a new top layout and sign-off, which
did not fit in this run, so the miss stands in ``signoff/pending``. The
sign-off's own ir check does not show it, because it reads the banks'
single-point model as its worst.

5. Not Run
==========

The release bars (``make release``) were not run on this layout, and the
whole ``make signoff`` was not run as one command: its steps were run one
at a time as listed above, the bank's sign-off beside the top's flow and
the top's sign-off after it. The flat timing sessions of a first attempt
were ended by the memory limit beside the top's sign-off (their processes
had the higher kill priority) and were run again two at a time. CI (``.ci/run``) was not run on this state before it was
submitted. The bench change of commit d1f28d6 was checked by the bench run
and by the top's mutants check alone (``--only mutants``), not by a whole
sign-off, and the bank's mutants check was not run again with it. The
trial bench run for the deferred-write order (section 3.1) was run on
copies outside the repository and is not part of it.
