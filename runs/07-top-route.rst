==========================
Run 07: Top to Routed GDS
==========================

The top level was built from synthesis onwards with the bank views of the
17 fF bank of runs/04 (bank RTL before commit 3ea4289): floorplan, placement, clock trees, global
routing with repair, detailed routing, extraction of both corners, fill and
GDS. The previous route of the same placement left 9,809 router violations.

The stages are listed in the following table (slow corner for setup, fast
corner for hold, 5% OCV, 22 ps uncertainty).

===========  =======  =========  =========  ======  ==================
Stage        Cells    Setup WNS  Setup TNS  Hold    Global route
===========  =======  =========  =========  ======  ==================
placement    67,512   +30.8 ps   0          +0.2    23 tracks over
clock tree   80,357   +8.2 ps    0          +6.1    --
global route 87,266   +13.7 ps   0          +6.7    54 tracks over
routed       87,266   +19.3 ps   0          +1.3    --
===========  =======  =========  =========  ======  ==================

The detailed router left no violation. Two causes of the earlier
violations were removed. The rows ended exactly at the banks' sides, so
every M1 and M2 rail ended 1 nm inside a bank's obstruction (8,464
shorts). The rows and the channels' supply grid now stop 0.216 um short of
the banks. The other faults lay at the spine corners, where global routing
overflowed by 1,267 tracks. Of the 860 nets through the north-west corner's
overflow, 734 ran to a repair buffer in the channel rows over the inner
bank. The legalizer keeps cells that belong to no region out of the spine
region, so the buffers that repair added in the spine went to the nearest
free rows. They now join the spine region before they are legalized, and
the overflow at the global route is 54 tracks, all at the north-east corner
with free tracks beside them.

The repair on extracted wires is not run, since its new cells go the same
way and the reroute failed. The sensor halo check passes. Hold at the fast
corner has 1.3 ps, and 51 pins of the test_mode and scan_en nets exceed the
slew limit.

The repair on extracted wires stays off (``TOP_ROUTED_REPAIR=0``) until its new
cells are bound to the spine region as well. ``test_mode`` and ``scan_en`` now
get a buffer at their pins ahead of electrical repair (commit 1ea7dcb), since
``buffer_ports`` leaves out inputs under case analysis.

The top was then built again from synthesis with the final bank (commit
e160348, routed at +9.5 ps, 117.288 um wide, 1.7 um wider than the bank above
because of the new grid). The stages are listed in the following table.

===========  =======  =========  =========  ======
Stage        Cells    Setup WNS  Setup TNS  Hold
===========  =======  =========  =========  ======
placement    67,947   +32.3 ps   0          -0.1
clock tree   84,463   -31.2 ps   -87.5 ps   +6.9
global route 91,578   -84.5 ps   -5.0 ns    +1.5
routed       91,578   -93.2 ps   -3.47 ns   +8.6
===========  =======  =========  =========  ======

The routed row is timed on global-route estimates: extraction refused the
route's 61 shorts (RCX-0577 in the finish log of the CI run).

At the clock tree five endpoints failed, all controller response data into
``u_mc_response.input_data``. At global routing the failing ends are the
controller response and L2 request input registers and the steer station,
and global routing overflowed at the spine's north corners again (140 tracks
after the incremental update). The detailed router did not converge: it kept
150 to 200 violations from iteration 12 to 18, where the same flow on the
narrower bank's views was clean after 6. The route now stops after 20
iterations, and the CI run of commit 461a570 ended there with 159 router
violations, listed as open together with the setup miss. That CI run gave the
same figures through global routing as a separate build of the same inputs. The cause of the larger overflow
with the wider bank has not been found.

With the final bank the ``clk`` tree reaches the spine's registers at a mean
of 730.3 ps (slow) with 34.5 ps of spread, and the bank clock pins 343 to
357 ps ahead of that mean, which is the banks' own insertion delay.
``reg_clk`` has 2.2 ps of spread, and the sensor clock pin lies 6.4 ps after
its registers.
