=======================================
Run 13: Top Closure with the Final Bank
=======================================

The top built with the final bank missed setup by 84.5 ps at global routing
and kept 159 router violations (runs/07, runs/10). Three causes were found in
the reports of the CI run of commit 461a570 and mended in the top's scripts.
Every run below starts from that run's synthesized netlist and the final
bank's views (runs/09), with the SDC unchanged.

1. Causes
=========

Placement buffers outside the spine region. The timing-driven global
placement keeps the buffers of its own repair (2,143 cells), and they joined
no region. They already existed when the placement script took its list of
cells that stay free (port buffers and ties), so they were never bound to the
spine. The first legalization put 1,122 of them in the port rows and 708 in
the channel rows over the inner banks, and the wires from the banks'
``up_out_data`` pins to these buffers crossed the north ends of the channels
beside the spine. Of the 629 horizontal crossings at the east channel mouth,
368 were nets of such buffers; the mouths were already full with the bank of
runs/04 (584 and 535 crossings), and the wider final bank added 8 to 14%.
The buffers are now bound to the spine right after the timing-driven
placement.

Hold padding of the port inputs. Port paths get no credit for a common clock
path, so the 5% OCV applies to the whole clock latency (about 730 ps at SS)
on both sides, and before repair the controller and L2 input registers miss
hold by up to 115.7 ps at SS and 61.7 ps at FF. Hold repair padded them far
past that: ``mc_rsp_data[56]``, 42.6 ps short at SS, received 146 ps, and its
setup slack fell from +148.7 ps to +7.4 ps, then to -31.2 ps once the new
cells were legalized. A setup repair after it could not take delay cells
back, since they were barred. The clock stage now repairs hold first,
legalizes, then runs a setup pass that may only resize cells with the delay
cells free, and then the usual setup repair.

Hold repair at global routing. The route stage's hold repair treated every
end under its 5 ps margin and inserted 8,535 buffers for 88 ends that missed,
again on the port inputs. It now repairs only the ends that miss.

Two ideas were judged and not adopted. A clock wire model on M5 left the tree
unchanged, because the tree builder prices trunks by their routing layers.
Larger tree buffers saved 18 ps of latency (729.8 to 712.2 ps at SS) but cost
pre-repair setup (-17.1 to -23.7 ps). The register latency stays tied to the
bank clock pins, which the tree reaches about 370 ps after the root; a trunk
of its own to those pins was estimated at 100 ps less latency and was not
tried.

2. Results
==========

The stages compare as follows (setup at SS and hold at FF, in ps, from the
flow's own reports; the CI row of the routed stage is on global-route
estimates, since extraction refused that route's shorts).

=====================  ================  ================  ================  ================
Figure                 CI of 461a570     Bound buffers     Bound buffers,    All, M9 straps
                                         only              hold first        3.8 um (make)
=====================  ================  ================  ================  ================
Placement setup        +32.3             +43.9             +43.9             +43.9
Clock stage setup      -31.2 / -87.5     -69.0 / -362      +0.8 / 0          +0.8 / 0
Global route setup     -84.5 / -5.0 ns   -86.0 / -4.22 ns  +2.2 / 0          +2.2 / 0
Global route hold      +1.5              +5.5              +0.7              +0.7
Overflow, first route  322               2                 1                 1
Routed setup           -93.2 / -3.47 ns  -51.3 / -1.67 ns  +11.9 / 0         +11.1 / 0
Routed hold            +8.6              +8.4              +0.7              +0.5
Router violations      159 after 20      0 at 6            0                 0
Cells                  91,578            93,079            88,307            88,307
=====================  ================  ================  ================  ================

The last column was built by ``make top-finish top-gds`` from the committed
scripts of commit c9fcdae on the same synthesized netlist, with the M9 straps
narrowed to 3.8 um for the rules' maximum width (runs/12). The incremental
global route after repair left no overflow, the detailed route ended with no
violation, and the sensor halo check and the bump feed point check pass. The
clock stage's tree reaches the registers at a mean of 706.5 ps at SS with
36.6 ps of spread, the bank clock pins 335 to 376 ps ahead of it. Hold at FF is only +0.5 ps, on the L2 mask inputs
(``l2_req_mask[0]`` into ``u_l2_port.port_mask[0]``), because the route stage
no longer pads ends that already meet.

The placed picture (doc/images/wcb_top_place.png) shows the channel rows over
the inner banks nearly empty, where the buffers stood before.

The repair on extracted wires (``TOP_ROUTED_REPAIR=1``) was started on this
layout for the two hold ends that the sign-off command reads 1.8 ps short
(runs/12). Its first round resized 727 cells and inserted 564 buffers against
the flow's slew estimate and 4 hold buffers; the run was stopped before its
reroute ended, for lack of time, and the option stays off.
