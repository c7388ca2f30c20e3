=====================================
Run 11: Flat Timing of the Routed Top
=====================================

The routed top of the CI run of commit 461a570 (runs/07, 159 router
violations) was timed flat with the final bank: the top's routed netlist with
the bank's routed netlist linked into its four instances, the bank's SPEF
read below each instance and clocks propagated through both trees. The
finish stage had refused to extract that layout because of the router's
shorts, so the top's wires were extracted from its DEF by OpenROAD with the
kit's extraction rules, one file per corner, each net keeping its own metal.
Setup was timed at the slow corner and hold at the fast corner, in both
modes, and the same top was timed again with the bank's Liberty views in
place of its netlist. One clock net of the top (the sensor leaf,
``clknet_leaf_3__032334_``) has no parasitics, because the route leaves it open.

The worst slack of each run is listed in the following table (ps).

==========  =====  ==========  =========  =======  ==========  =======
Mode        Check  Flat WNS    Flat TNS   Failing  Views WNS   Failing
==========  =====  ==========  =========  =======  ==========  =======
func        setup  -103.3      -331.1     17       -83.3       38
func        hold   -3.2        -3.2       1        -1.9        1
scan_shift  setup  +1333.0     0          0        +1333.0     0
scan_shift  hold   -6.3        -13.4      4        -3.8        1
==========  =====  ==========  =========  =======  ==========  =======

The worst paths across each bank's boundary in func are listed in the
following table (ps, setup at the slow corner and hold at the fast corner,
bank to bank as the worse of the two directions).
The outer banks have no path to the spine in func, and their only input from
the spine is ``rst_n``, whose hold is not timed.

=======  =============  =============  ===========  ===========  ==========  ===========
Bank     Setup into     Setup out      Setup bank   Hold into    Hold out    Hold bank
         from spine     to spine       to bank      from spine   to spine    to bank
=======  =============  =============  ===========  ===========  ==========  ===========
u_bank0  572.6 (rst_n)  none           172.1        none         none        35.5
u_bank1  157.1          48.3           172.1        30.7         31.3        35.5
u_bank2  138.6          35.3           168.8        31.5         25.5        48.0
u_bank3  102.0 (rst_n)  none           168.8        none         none        48.0
=======  =============  =============  ===========  ===========  ==========  ===========

Every crossing in func agrees with the bank views within 2 ps for setup and
0.5 ps for hold, apart from the ``rst_n`` bound, which the flat view follows
into each bank's reset mux. The worst path out of a bank is the inner bank's
``up_out_valid`` into the controller arbiter::

    setup_u_bank1_bank_to_spine   48.3  u_bank1/u_chain.up_out_valid$_SDFF_PP0_/QN -> u_mc_arbiter.data_entry[0][6][3]$_SDFF_PP0_/D
    hold_u_bank1_spine_to_bank    30.7  u_steer.station_valid[1]$_SDFF_PP0_/QN -> u_bank1/u_tag2.u_array/ce_in

The failing setup and hold paths are spine port paths, not crossings. The
port budgets count from the register nearest the mean clock arrival, and in
the flat view that mean includes the banks' registers. At the slow corner the
reference moves to a register in ``u_bank1`` whose clock arrives 20.1 ps
earlier, and the worst output (``l2_rsp_data[468]``) loses exactly that:
required time 1149.03 ps flat against 1169.09 ps with the views, arrival
1252.37 ps in both.

The flat view finds one failure that the bank view does not show. In scan
shift the removal check of ``rst_n`` at the bank's reset synchronizer fails
by 4.2 ps at ``u_bank0``::

    hold_u_bank0_spine_to_bank    -4.2  rst_n -> u_bank0/u_sync_reset.sync_stage1$_DFF_PN0_/RESETN

The bank's view gives ``rst_n`` a setup arc only, and its worst hold into
``u_bank0`` in scan shift is ``scan_in[1]`` at +42.2 ps. The clock reaches
the banks' clock roots 316 to 338 ps after the clock port at the slow corner.

The top's own report from the finish stage, on global-route estimates with
the bank views, gave -93.2 ps for setup and +8.6 ps for hold. The
extraction used here gives 9.4% less capacitance than the layout tool's on
the same rules (186.96 against 206.28 pF over the top's nets). On the layout
tool's extraction of the top the func setup result is -119.7 ps (104
failing endpoints), and the worst crossings into ``u_bank1`` and ``u_bank2``
from the spine drop to 106.1 and 97.1 ps. Every crossing keeps positive slack.

The four flat sessions (``make -j4 flat-timing``) took 64 to 103 minutes side by side, most of it in
the 16 searches for the crossings, and the four with the bank views 5 to 10
minutes.
