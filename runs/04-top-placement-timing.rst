==================================
Run 04: Top-Level Placement Timing
==================================

The top level was placed again after three changes, on commit b8b1bc9 with no
change to the spine RTL. Timing is at the slow corner with 5% OCV, 22 ps setup
uncertainty and ideal clocks, from the flow's own report after setup repair.

The placements are listed in the following table.

====  =================================================  ========  ========  =======  ====  ======
Step  Change                                             WNS (ps)  TNS (ns)  Failing  Hold  Cells
====  =================================================  ========  ========  =======  ====  ======
a     none (bank views built with a 5 fF output load)    -81.7     -4.42     192      +9.6  67,042
b     bank output load 17 fF, placement counts the pins  -69.7     -1.01     31       +5.9  70,900
c     port buffers added after global placement          -52.3     -0.07     2        +5.9  69,336
c'    step c with a trial arbiter register (withdrawn)   +33.1     0         0        +5.9  70,715
d     step c, spine kept eight rows off north and south  +29.3     0         0        +5.4  67,510
====  =================================================  ========  ========  =======  ====  ======

Step b ran with a working copy of the bank RTL that differs from commit
b8b1bc9 only inside the merge pipeline. Step c' carried a register at the
arbiter's up_data input, which step d shows is not needed.

In step a the worst paths ran from the inner banks' up_out pins into the
arbiter's next-head registers and from the L2 response registers to their
pins. The bank's port buffers were sized for 5 fF, while each inner bank
up_out pin drives 10 to 23 fF of spine pins and wire (median 12.3 fF), so the
up_out_valid arc was 598 ps. The bank now takes 17 fF as its output load, and
at 13 fF the up_out_valid arc is 478 ps (572 ps before). The bank meets its
own timing with that load (final WNS +8.1 ps, worst output +26.3 ps).

Both global placements ran with the pins ignored, and the placer spread the
port buffers into empty rows, up to 250 um from their pins (the buffer of
l2_rsp_id[1] stood in the south channel). The placements now count the
pins, and the port buffers are added after them, at the pins. With the
spine filled to its edges the buffers of the middle pins still moved 80 um
to the channels beside the spine corners, so the spine region now stops
eight rows short of the north and south edges. Port buffers now stand a
median 3 um from their pins (28 um before).

In step d no endpoint fails. The worst paths are data_entry to mc_req_data
(+29.3 ps), the L2 port's ready register (+29.4 ps) and the format fields
into the steer station (+46.2 ps). The bank pins now have 57 ps (up_out_valid)
and 140 ps (up_out_data) to spare. A second run from a clean folder gave the
same netlist and placement. A global route trial with 30% layer derating
finds 1,154 gcell edges over capacity at the spine corners (19,818 in
step a), and the equivalence check passes at both levels.

