==============================================
Run 16: Whole Top Sign-Off on the Final Layout
==============================================

1. Whole sign-off run
=====================

The sign-off command was run in full (``--record``, eight cores) on the
final top of runs/14, section 3: the layout with the hold and setup ECO and
the sensor's ground tie, whose DEF is identical to that of the CI run of
commit c2f7f0b. The run was made from a clean clone of commit 75caf1c, with
the final bank of runs/09 and that bank's whole run beside it, and nothing
else ran in its clone. It took 190 minutes and ended in
SIGNOFF OPEN: 27 checks passed, and ir and drc failed only on listed
items.

The verdict of each check is listed in the following table.

===========  ========  ==========================================================
Check        Verdict   Items and figures
===========  ========  ==========================================================
lock         PASS      limits equal the locked ones
size         PASS      2 of 2
placement    PASS      4 of 4
structure    PASS      7 of 7
design       PASS      14 of 14
coverage     PASS      3 of 3
grid         PASS      9 of 9
crossings    PASS      8 of 8
bench        PASS      16 of 16
equiv        PASS      6 of 6, with ``scan_en`` and ``test_mode`` at 0
parasitics   PASS      3 of 3
electrical   PASS      13 of 13
slack        PASS      48 of 48, setup +14.2 ps at SS, hold +5.9 ps at FF
corners      PASS      11 of 11
macros       PASS      11 of 11
lvs          PASS      7 of 7
rtl          PASS      6 of 6, ``u_mc_arbiter`` compared by simulation
power        PASS      4 of 4, 598 mW with each bank at its own run's 140.9 mW
ir           OPEN      1 of 3, VDD 6.64% and VSS 6.13% at the bank centres
                       (listed as a tool fault)
routing      PASS      6 of 6
gatesim      PASS      24 of 24
mutants      PASS      2 of 2, survivors 23 (all) and 90, 100, 101 (control)
drc          OPEN      3 of 5, ``M4.W.3`` (1,155 markers, listed as a tool
                       fault) and ``M4.S.2`` (32 markers, listed)
exceptions   PASS      3 of 3, 13 exceptions over 936 ends
clocks       PASS      16 of 16, port skew 22.4 ps of 37.0 ps at SS, clock
                       slew 33.7 ps of 60 ps, skew 34.3 ps
constrained  PASS      19 of 19
sdc          PASS      21 of 21
levels       PASS      the bank's own run says PASS
goals        PASS      2 of 2, 86.4 GB/s and 8 cycles
record       N/A       15 figures written to runs/signoff.csv
===========  ========  ==========================================================

The following report lines are taken from the run.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1133 s
           pass setup/func/SS: 0.01416 ns (at least 0), u_l2_port.format_type[43]$_DFFE_PP_/QN to u_steer.station_data[659]$_DFFE_PP_/D
           pass hold/func/FF: 0.00589 ns (at least 0), mc_rsp_data[18] to u_mc_response.input_data[18]$_DFF_P_/D
   OPEN  ir           1 of 3 items passed, 3763 s
           fail drop/VDD: 6.6384 % (at most 2.2), 46.5 mV at u_bank0 (66.852, 80.817) [open: tool: ...]
           fail drop/VSS: 6.1291 % (at most 2.2), 42.9 mV at u_bank3 (580.5, 80.433) [open: tool: ...]
   OPEN  drc          3 of 5 items passed, 7625 s
           fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (544.02, 104.86) in wcb_top, ... [open: ...]
           fail rule/M4.W.3: 1155 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (186.86, 16.33) in wcb_top, ... [open: tool: ...]
           note: the deck ran on 221 of the die's 1105 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 11374 s
   SIGNOFF OPEN wcb_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The ir check was judged again and reads the same drop as in runs/14, on
its model of the hardened banks, and ``M4.W.3`` fails as in runs/12 and
runs/15. Both stay listed as tool faults, with the project's drop check
standing in for ir. The surviving mutants are those of runs/15.

2. Spacing markers at the tag arrays
====================================

The 32 ``M4.S.2`` markers of runs/15 return unchanged. Each tag array
(fakeram_32x46, 6.08 um wide) is placed mirrored in the bank, so its pin
column lies on its east edge, and its M4 supply strips end 24 nm short of
the pins, as its LEF draws them. The bank grid centres three pairs of
0.408 um M5 straps on the array at a pitch of 1.6 um, but the grid
generator repeats the pattern to the array's edge and adds a fourth strap
at 5.736 to 6.144 um from the array's west side, across the pin column.
Its M4-M5 via arrays are cut to five columns to stay on the strips, and
their M4 landings end at the strips' ends, 24 nm from the bank's M4 wires
on the pins, where the rule asks for 40 nm. The bank's GDS in
``u_bank0`` shows the landings at x 21.840 to 22.136 um and the pin wires
from x 22.160 um. Every one of the 16 tag arrays has such a strap, and the
top run's sampled windows (221 of 1,105) found those of two.

The bank's own whole run (runs/09) judged a window over the pin edges of
``u_tag1`` and ``u_tag2`` and reported no marker there, because it takes
the arrays' LEF in place of their missing layout. The register files
(8.36 um wide, pitch 2.4 um) get no fourth strap.

A trial with the array grid limited to three pairs (``-number_of_straps
3``) removed the strap and 55 M4-M5 vias of each bank, and the bank closed
as shown in the following table (ps).

==========================  ======  =====  =====  =============
Bank                        Cells   Setup  Hold   Router faults
==========================  ======  =====  =====  =============
final (runs/09)             43,200  +9.5   +6.7   0
three pairs, trial          42,882  +6.2   +5.2   0
==========================  ======  =====  =====  =============

The top built from that bank with the committed scripts reached +35.6 ps at
placement and +7.8 ps at global route, and ended with setup +6.4 ps and
hold +5.5 ps but 262 router violations (mostly end-of-line rules on M2 and
M4, and 41 shorts), 237 of them in the spine at x 300 to 334 um and y 95
to 112 um, with
86,757 cells against 82,557. The change is therefore not applied in this
layout, and the item stays open with its cause.

3. Flat timing in scan shift
============================

The scan_shift sessions of ``make flat-timing`` were run on the final
layout, at the slow corner for setup and the fast corner for hold. The
results of all four sessions on this layout (func from runs/14) are listed
in the following table (ps).

==========  =====  ========  ========  =======
Mode        Check  Flat WNS  Flat TNS  Failing
==========  =====  ========  ========  =======
func        hold   +6.1      0         0
func        setup  +5.4      0         0
scan_shift  hold   -10.2     -10.2     1
scan_shift  setup  +1220.9   0         0
==========  =====  ========  ========  =======

The one failing end is the removal check of ``rst_n`` at the first stage of
``u_bank0``'s reset synchronizer::

    hold_u_bank0_spine_to_bank    -10.2  rst_n -> u_bank0/u_sync_reset.sync_stage1$_DFF_PN0_/RESETN  (into u_bank0/rst_n)

The top's constraints time ``rst_n`` in scan shift as an ordinary input,
whose input delay counts from the clock at the register nearest the mean
arrival. In the flat view that register lies in ``u_bank2`` (309.6 ps),
and the synchronizer's clock arrives at 344.2 ps, so the removal time
(22.1 ps) and the uncertainty (8 ps) are not covered by the 54.4 ps of the
reset path. The bank's constraints give ``rst_n`` no hold requirement,
because the synchronizer absorbs the release, and its timing views carry no
hold arc on that pin, so neither the sign-off's slack check nor the top's
hold repair sees the end. In scan shift the synchronizer's output is
bypassed by the reset mux. The same end read -4.2 ps on the layout of
runs/11. The miss stays open: either the top's scan-shift constraints take
the bank's view of ``rst_n`` at the synchronizers, or the path gets delay.

The worst paths across each bank's boundary in scan shift are listed in the
following table (ps, hold at the fast corner, setup at the slow corner).

=======  ===========  ==========  ===========  ============  ===========  ==========
Bank     Hold spine   Hold bank   Hold bank    Hold bank     Setup spine  Setup bank
         to bank      to spine    to bank in   to bank out   to bank      to spine
=======  ===========  ==========  ===========  ============  ===========  ==========
u_bank0  -10.2        188.1       81.4         70.8          5345.8       5508.7
u_bank1  24.8         74.8        70.8         81.4          5162.6       5193.5
u_bank2  47.6         83.4        73.6         72.1          4966.3       5210.5
u_bank3  230.0        395.5       72.1         73.6          4774.3       5063.3
=======  ===========  ==========  ===========  ============  ===========  ==========

The two sessions took 53 and 86 minutes side by side.

4. The rtl check on the controller arbiter
==========================================

The rtl check was run once more with ``--only rtl`` and without the
configuration's entry for ``u_mc_arbiter``, on the same layout (22
minutes). It failed as in runs/12: 9 of 1,188 outputs (``mc_req_id[3:0]``,
``mc_req_id[9]`` and ``mc_req_type``) and 1,274 of 27,727 registers differ,
namely the payload and skid registers, ``queue_hop``, ``queue_error``,
``first_hop``, ``first_error``, ``line_write_sent`` and ``poison_sent``.

The proof pairs flops by name. Its RTL reader stores the arrays of 1-bit
elements ``queue_hop`` and ``queue_error`` (2 x 8) and ``empty_copy`` (2 x
10) as one memory word per side, with element 0 in the word's top bit, so
its flop named ``queue_hop[0][0]`` is element ``[0][7]`` of the RTL. The
netlist names the flops by element. The flop named ``queue_hop[0][0]``
loads when ``write_pointer[0]`` is 7 on the RTL side and when it is 0 in the
netlist (``clockgate$_521``). In the same way, slice k of the payload reads
the copy named ``empty_copy[s][9-k]`` on the RTL side and ``[s][k]`` in the
netlist. Arrays with multi-bit elements get one index more in the netlist
and are paired correctly.

A state with ``mc_req_valid`` and ``skid_valid`` low, the queue data set,
and ``empty_copy[0][9]`` alone set among side 0's copies gives next values 0 (RTL)
and 1 (netlist) for ``mc_req_data[0]`` and ``skid_data[0]``. With all copies
equal, as in every reachable state, both give 1. A random comparison of
2,125 of the module's 10,629 registers (48 to 400 patterns each, by scratch
scripts that are not in the repository) found no difference when flops were
paired in element order, and the same groups as the check when they were
paired by name. The check also leaves ``mc_req_type``, ``mc_req_id``,
``skid_type`` and ``skid_id`` as whole vectors without bit pairs, which
accounts for the nine outputs and the two event registers; why it does so is
not known.

The configuration's entry for ``u_mc_arbiter`` now gives this reason.
Declaring those inner dimensions packed would avoid the mismatch, but needs
new synthesis and layout and was not tried.
