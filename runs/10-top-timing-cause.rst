=======================================================
Run 10: Top Timing with the Final Bank, Scan Leaf Order
=======================================================

The top built with the final bank misses setup at global routing by 84.5 ps
and does not route clean, while the same flow met timing on the bank views of
runs/04 (runs/07). The reports of the CI run of commit 461a570 were read
against those of runs/07, and one change was tried from the clock stage on:
the spine's seven ``clk`` chains stitched again after the clock tree, in the
order of their leaf buffers (``TOP_SCAN_ORDER=leaf``, flow/wcb_top/scan_order.tcl).
The placement of the CI run was used as it was.

1. Findings
===========

The final bank's clock pins must be reached earlier, because its own tree is
longer. The clock stage's tree report gives the following figures at SS.

================================  ===============  ===============
Figure                            Bank of runs/04  Final bank
================================  ===============  ===============
Bank clock pins before the mean   290.9-296.3 ps   342.9-356.5 ps
Register mean arrival             657.6 ps         730.3 ps
Hold buffers after global route   16,491           19,396
================================  ===============  ===============

The port budgets count from a register near the mean arrival, and a port path
gets no credit for a common clock path, so 5% OCV on each side costs it about
a tenth of the mean arrival. In the routed top, 13,582 scan inputs and 1,278
data inputs are fed through hold buffers. The worst port
path (``mc_rsp_data[56]`` into ``u_mc_response.input_data[56]``) carries two
HB3 cells worth 187 ps at SS after the clock stage, while its hold slack
there is +61.0 ps at FF and +145.1 ps at SS; why the repair put them there
was not found.

The global route overflows at the north ends of the two channels between the
spine and the inner banks (x 240 to 260 um and 380 to 400 um, y 140 to
165 um), by 337 tracks against 48 on the bank of runs/04; the bank's pins and
obstructions are the same, and only its width (117.288 against 115.56 um)
and its views differ. Four clock trunk nets lose their non-default rule to
congestion in the global route.

2. Scan leaf order
==================

With the leaf order, 24,427 of the 27,297 spine links join two flops on one
leaf net (2,864 leaves), and the chains keep 3,899 or 3,900 flops. The
stages compare as follows (setup at SS, hold at FF).

=========================  ==================  ==================
Figure                     Location order      Leaf order
=========================  ==================  ==================
Hold buffers, clock stage  12,333              3,390
Cells after clock stage    84,463              75,466
Setup after clock stage    -31.2 ps            -28.9 ps
Setup at global route      -84.5 ps, -5.0 ns   -80.3 ps, -7.67 ns
Cells at global route      91,578              80,347
Reroute after repair       0 nets, 140 over    3,820 nets, 4,778 over
Router violations, pass 4  1,989               7,077
=========================  ==================  ==================

The leaf order cut the hold buffers to a quarter, but the setup repair at
global route then added 1,666 buffers and resized 11,497 cells, and its
reroute overflowed. The worst path at global route ran from
``u_bank2/up_out_valid``, which drives 21.7 fF at 245 ps slew, into
``u_mc_arbiter.data_entry``. Detailed routing was stopped after its fourth
pass. The option stays off, and the CI flow is unchanged.

3. Next steps
=============

A shorter spine tree (faster trunk cells to the bank pins), hold repair that
keeps the port paths' setup, a buffer at each inner bank's output pins and
relief of the two channel ends are the changes that these figures point to.
None of them was run.
