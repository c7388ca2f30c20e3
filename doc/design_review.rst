==============================
Sablefish-WCB Design Review
==============================

1. Scope
========

The architecture was worked through case by case before design work started,
for ordinary operation, for limits with errors and mode changes, and for area,
pin, timing and power budgets. Findings DR-15 to DR-18 came from a second
reading of the ordering rules. Every finding was fixed in the design or given a
written reason for no change, and no requirement was eased. The rules that
resolve the findings are stated in *Sablefish-WCB Specification* and
*Sablefish-WCB Interface Specification*.

2. Covering Runs
================

The findings are covered by testbench runs and by layout and sign-off runs of
the flow. The testbench runs named in the findings table are listed in the
following table.

================  =============================================================
Run               Exercises
================  =============================================================
``workload``      sustained stores spread over the four banks, throughput and activity for power
``latency``       load pass-through to each bank without contention
``reset_core``    ``rst_n`` alone in mid-traffic, request and register access in the first cycle after it
``reset_reg``     ``reg_rst_n`` alone in mid-traffic, access in the first cycle after it
``reset_min``     both resets at their minimum length, alone and together, in each cycle of a register handshake
``ecc``           injected single and double errors, poison type, counter and status
``order``         stores, loads, atomics and flushes meeting on one line, controller order per side
``deadlock``      evictions waiting for fills while the bank's credits are taken, with a watchdog
``set_conflict``  rows of 4,000 bytes at a 4,096-byte pitch with a controller latency of 100 cycles or more
``column``        full-line stores into one bank, rate against the stated 43.2 GB/s
``fill_race``     stores and fills meeting on one line in the merge pipeline
``formats_regs``  every store format and the register map
================  =============================================================

The layout runs are the floorplan check in CI (utilization, keep-outs, pin
sides, macro orientation, scan chains and routing layers), the bank congestion
map, the top global route with its overflow map, top routing, the synthesis and
placement cell counts, and sign-off static IR drop. Their results are recorded
in the runs table. A finding is marked pending until its covering runs have
passed, and partly where some of them have.

The status column gives the state at commit 63a66e6. Every bench run passes
at that commit, at both levels, and the gate-level runs from random and
all-ones starts passed in the top sign-off runs (runs/08, runs/12), so DR-04
has passed. DR-08 passed the bank floorplan check and routed with no router
fault (runs/06). DR-09 passed the sign-off's ir check in the bank (runs/09)
and on the top's first route (runs/08), whose power was 36.9 mW. The top
built with the final bank draws 598 mW (each bank 140.9 mW by its own run),
and the sign-off's check reads 6.6% on VDD and 6.1% on VSS at the bank
centres, because its solver draws each bank's current at one point of each
pin strip. The project's own drop check, which draws that current from the
V6 landings of the top's grid, reads 1.48% (VDD), 1.14% (VSS) and 1.31%
(VDDA) on the top of runs/14, once the sensor's ground was joined to M7.
DR-09 stays partly while the sign-off's check fails. DR-10 and DR-11 passed on the top built with the
final bank (runs/13): no router violation, no unrouted net, and no global
route overflow after repair (one gcell in the spine uses 25 of its 26
tracks).

3. Findings
===========

The findings are listed in the following table.

+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| ID      | Severity  | Failing case                             | Fix or reason for none                   | Covered by                   | Status   |
+=========+===========+==========================================+==========================================+==============================+==========+
| DR-01   | serious   | Store S1 to line X, then an atomic to X, | A line that holds a load or atomic token | order; pipeline protocol     | passed   |
|         |           | then store S2 to X. X is evicted as a    | is closed. A store to it waits until the | model                        |          |
|         |           | partial line and waits for its fill, S2  | line write and the release have been     |                              |          |
|         |           | merges into the waiting line, and the    | sent, then allocates a new line.         |                              |          |
|         |           | atomic and memory see S2's data.         |                                          |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-02   | serious   | Four partial lines of one set wait for   | Fills have their own flow control. A     | deadlock (with watchdog);    | passed   |
|         |           | fills after loads, a fifth store waits   | bank reserves a fill entry before its    | message protocol model       |          |
|         |           | at the bank input, and other requests    | fill read, the spine gives fills         |                              |          |
|         |           | take the bank's credits. Fills needed a  | priority into the side's rq station, and |                              |          |
|         |           | request credit, so nothing moves again.  | the bank takes a fill past a stalled     |                              |          |
|         |           |                                          | request.                                 |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-03   | serious   | Rows of 4,000 bytes at a 4,096-byte      | Taking the last free way of a set starts | set_conflict, controller     | passed   |
|         |           | pitch leave half lines that fill one     | the fill of the set's least recently     | latency of at least 100      |          |
|         |           | set. Each later miss waits a controller  | used partial line. A store that still    | cycles, reported beside      |          |
|         |           | round trip and stalls the L2 port, about | finds no way waits in a parking entry,   | workload                     |          |
|         |           | 33 GB/s at a 100-cycle controller        | and the steer stage holds one request    |                              |          |
|         |           | latency.                                 | per bank.                                |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-04   | serious   | After reset the arrays hold random data. | Invalid nibbles are merged as zero, a    | reset_core with randomized   | passed   |
|         |           | The first store to a line decodes random | new line's old data and mask are taken   | array contents; four-state   |          |
|         |           | words, flags false uncorrectable errors, | as zero, and the decoder's verdict       | simulation from random and   |          |
|         |           | and in four-state simulation sends X     | counts only for words with a valid       | all-ones starts              |          |
|         |           | data to the controller.                  | nibble. No array is cleared.             |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-05   | serious   | A word with a double error is merged,    | The word is written with the poison      | ecc                          | passed   |
|         |           | re-encoded and written as a clean        | check pattern, counted in POISON_COUNT   |                              |          |
|         |           | codeword, and the error disappears.      | and STATUS, and sent with the poison     |                              |          |
|         |           |                                          | type on mc_req_type.                     |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-06   | serious   | A core reset of a few cycles during a    | After a core reset the core side waits   | reset_min (rst_n at its      | passed   |
|         |           | register read lets the core see the old  | for its synchronized request to be low.  | minimum in each cycle of a   |          |
|         |           | request again after reset. The read is   | The minimum rst_n is 32 clk cycles, and  | register handshake, alone    |          |
|         |           | performed twice, and every later         | an overlapping access ends with reg_ack  | and with reg_rst_n);         |          |
|         |           | acknowledge answers the previous         | and read data 0.                         | reset_reg                    |          |
|         |           | request.                                 |                                          |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-07   | serious   | rst_n falls mid-cycle while the          | l2_req_ready is gated by the             | reset_core (rst_n in mid-    | passed   |
|         |           | registered l2_req_ready is still high,   | synchronized core reset, which asserts   | traffic, request in the      |          |
|         |           | so a store is accepted and lost. A       | asynchronously. rst_n is shared with the | first cycle after it ends)   |          |
|         |           | controller response during or after a    | L2 slice and the controller, which keep  |                              |          |
|         |           | core reset reaches logic in reset or     | nothing outstanding across it.           |                              |          |
|         |           | matches a reused id.                     |                                          |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-08   | serious   | The 1R1W arrays have every pin on one    | Arrays stand upright in pin-to-pin pairs | first bank floorplan and     | passed   |
|         |           | 33.6 um edge. In rows facing a central   | (R0 beside MY) with a 10 um logic        | placement: macro orientation |          |
|         |           | band only four to six of eleven faced    | channel between the pin edges, opening   | in the floorplan check (CI), |          |
|         |           | logic, and a turned array has its pins   | onto the central band.                   | congestion map               |          |
|         |           | on one track line.                       |                                          |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-09   | serious   | At about 2.7 W/mm2 over the banks, a 50  | Bumps of one rail are 40 um apart, M7    | sign-off ir at both levels   | partly   |
|         |           | um bump pitch gives about 2.2% drop at   | straps over the banks join M8 to the     | on routed layouts, bump      |          |
|         |           | the top against a 2.0% share, and M8 and | banks' M6 pins, and the shares are 0.8%  | points as sources            |          |
|         |           | M6 straps both run horizontally, so they | in a bank and 2.2% at the top.           |                              |          |
|         |           | meet only by chance.                     |                                          |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-10   | serious   | The outer banks' far edges were the die  | An 8 um top-level channel lies outside   | top floorplan and routing    | passed   |
|         |           | edges, so the tie cells of their up_in   | each outer bank, and the die becomes     | with no unrouted net; pin    |          |
|         |           | ports and the 163 west-edge ports had no | about 650 x 162.5 um.                    | sides in the floorplan check |          |
|         |           | top-level area.                          |                                          | (CI)                         |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-11   | minor     | About 277 wires turn at each spine       | The north and south channels are 11.25   | top global route, overflow   | passed   |
|         |           | corner of a 9 um channel, against about  | um, about 307 usable tracks on M4 and    | map at the corners           |          |
|         |           | 245 usable horizontal tracks.            | M6.                                      |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-12   | minor     | Stores down one column at a 4,096-byte   | No change to the design. The rate is     | workload; column (single     | passed   |
|         |           | pitch all miss in one bank, and one      | stated, the 86.4 GB/s requirement holds  | bank rate against the stated |          |
|         |           | allocation every two cycles limits that  | across banks, and the sustained workload | one)                         |          |
|         |           | bank to 43.2 GB/s.                       | spreads its lines over the four banks.   |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-13   | minor     | The locked cells limits are twice the    | No change to the limits. They are        | trial synthesis count of     | recorded |
|         |           | planned sizes, so the size check would   | ceilings on purpose, since synthesis     | each level in the runs table |          |
|         |           | pass 120,000 cells in a bank, more than  | settings alone move the count by half,   |                              |          |
|         |           | one level can be signed off with on this | and the planned sizes stand in the       |                              |          |
|         |           | machine.                                 | specification.                           |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-14   | minor     | Planned sizes were placed counts but     | Counts are given with their stage, the   | synthesis and placement      | recorded |
|         |           | read as synthesized counts, so the bank  | growth to placement is measured on the   | count table of both levels   |          |
|         |           | outline and the choice of MERGE_BYTES    | first placed bank, and MERGE_BYTES is    | in the runs table            |          |
|         |           | could rest on the wrong stage.           | chosen from placed counts.               |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-15   | serious   | A line fills up while its fill read is   | The line stays in its way until the fill | fill_race                    | passed   |
|         |           | outstanding, is written and freed, and   | returns, and is then written once. The   |                              |          |
|         |           | the late fill is merged into the line    | way and fill entry are freed after that  |                              |          |
|         |           | that took its way.                       | write.                                   |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-16   | serious   | A register access that overlaps a core   | The core reset state is synchronized     | reset_min; reset_core        | passed   |
|         |           | reset hangs the port or is performed     | into the reg_clk front end, which ends   |                              |          |
|         |           | twice.                                   | the overlapped access with reg_ack and   |                              |          |
|         |           |                                          | read data 0. The core ignores requests   |                              |          |
|         |           |                                          | until its refilled synchronizer shows a  |                              |          |
|         |           |                                          | real low.                                |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-17   | serious   | A store already in the merge pipeline is | Fills go through the same ordered merge  | fill_race                    | passed   |
|         |           | lost when the fill for its line arrives. | pipeline and bypass as stores, and a     |                              |          |
|         |           |                                          | fill closes its line to new hits.        |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
| DR-18   | serious   | A younger line write overtakes a         | Each side's up messages are handled      | order                        | passed   |
|         |           | released load or atomic at the           | strictly in order, and a release keeps   |                              |          |
|         |           | controller arbiter, so the load sees a   | its place in the side's queue.           |                              |          |
|         |           | younger store.                           |                                          |                              |          |
+---------+-----------+------------------------------------------+------------------------------------------+------------------------------+----------+
