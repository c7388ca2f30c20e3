=============================
Sablefish-WCB Specification
=============================

1. Design
=========

Sablefish-WCB is the typed store-merge buffer of one GPU memory channel. It
takes one 64-byte request per 740.7 ps cycle from the L2 slice, merges stores
into 512 lines held in four line-interleaved banks, holds loads and atomics
behind the pending stores to their line, and writes only full lines to the DRAM
controller. A partial line is completed by a read from memory and a merge under
its nibble-valid mask before it is written. The kit is ASAP7, and the clock is
1.35 GHz at the SS corner (0.63 V, 100 C). The design places at about 216,000
cells and 61 macros, against an estimate of about 290,000 placed cells
(section 12).

The design has two levels. The bank partition ``wcb_bank`` is hardened once and
placed four times. The top level ``wcb_top`` contains the spine logic, the four
bank instances and the thermal sensor. Bank ``u_bank<N>`` holds the lines whose
address bits [7:6] equal *N*.

2. Ports
========

The top-level ports are grouped by interface in the following table. Their
encodings, handshakes and ordering rules are given in *Sablefish-WCB Interface
Specification*.

=====================  =====================  ================================
Group                  Edge                   Ports
=====================  =====================  ================================
L2 request             north, middle third    ``l2_req_*``, 633 inputs and 1 output
L2 response            north, middle third    ``l2_rsp_*``, 523 outputs
Controller request     south, middle third    ``mc_req_*``, 631 outputs and 1 input
Controller response    south, middle third    ``mc_rsp_*``, 525 inputs
Register port          west                   ``reg_*``, 44 inputs and 33 outputs
Clocks and resets      west                   ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
Test                   west                   ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``
=====================  =====================  ================================

The north and south pin fields each hold 1,157 pins, and the west edge holds
163.

3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

The clocks are listed in the following table. The SDC clock names are the ones
that the locked limits use.

==============  ==========================================  ===========  ==============
Clock           Source                                      ``func``     ``scan_shift``
==============  ==========================================  ===========  ==============
``clk``         port ``clk``                                740.7 ps     10 ns
``clk_sensor``  ``clk`` divided by 8 in ``wcb_sensor_if``   5925.6 ps    ``clk`` through the test clock mux
``reg_clk``     port ``reg_clk``, asynchronous              4.0 ns       10 ns
==============  ==========================================  ===========  ==============

Setup uncertainty is 22 ps and hold uncertainty 8 ps on all clocks, and OCV is
5% early and 5% late. Paths between ``clk`` and ``clk_sensor``, a generated
clock of ``clk``, are timed as synchronous paths. The only asynchronous
crossings are the register port handshake and the reset synchronizers.

``clk_sensor`` is the output of a clock gate (``wcb_clock_gate``) that is
enabled for one ``clk`` cycle in eight. It is a pulse one ``clk`` high phase
wide, defined on edges 1, 2 and 17 of ``clk``. The gate is held open while the
core is in reset, so the sensor domain then runs on ``clk`` and takes its
synchronous reset.

3.2 Modes
---------

The design has two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``scan_shift``, both are held at 1 by case analysis, the scan flops shift at
100 MHz, the sensor interface registers are clocked by ``clk`` through
``wcb_clock_mux``, and the reset synchronizers are bypassed so that ``rst_n``
and ``reg_rst_n`` reach the flops directly.

3.3 Resets
----------

``rst_n`` resets the core and sensor domains, and ``reg_rst_n`` resets the
register port front end. Both assert asynchronously and are released through
two-stage synchronizers (``wcb_sync``). The spine has one synchronizer for the
core and one for the register port front end, and each bank has its own. A
third synchronizer brings the core reset into ``reg_clk`` so that the front end
can end an access that a core reset overlaps. Because ``rst_n`` clears that
synchronizer at once, its output passes through one more ``reg_clk`` flop,
which has no reset, and the front end sees the core reset change only at a
clock edge. The synchronizer flops stay out of the scan chains, and that flop
is scanned like any other. All other flops have a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset. ``l2_req_ready`` is the
AND of its register and the synchronized core reset, which asserts
asynchronously, so no L2 transfer completes at the edge after ``rst_n``
falls. ``mc_req_valid`` and ``l2_rsp_valid`` are registers with a synchronous
reset and fall at the first ``clk`` edge of a core reset.

The minimum reset lengths, the behaviour of each domain's reset alone and the
outcome of a register access that overlaps a core reset are given in
*Sablefish-WCB Interface Specification*, section 9.

3.4 Register port crossing
--------------------------

The register port is a four-phase handshake. ``reg_req`` crosses into ``clk``
and the core's acknowledge crosses back into ``reg_clk``, each through a
two-stage synchronizer. The address, write data and read data cross without
synchronizers, because the protocol holds them stable for at least two
destination clock edges before they are sampled. The front end in ``reg_clk``
completes an access itself, with read data 0, when the registered core reset
shows that the core was reset during the access. The core's read data register
does not load while the core is in reset, so an access that the front end
completes at the edge at which it sees the reset still returns the data read
before it.

4. Units and Pipeline
=====================

4.1 Spine
---------

The spine units are listed in data-flow order in the following table. Each is
one module.

===================  ==========================================================
Module               Function
===================  ==========================================================
``wcb_l2_port``      L2 port register, registered ready and the pool of 16 tokens
``wcb_format``       Typed store to 512-bit aligned line image and 128-bit nibble mask
``wcb_steer``        Bank select, one holding entry per bank, request credits, fill priority into each side's ``rq`` station
``wcb_hold_buffer``  Id, type, address, mask and data of each load, atomic and flush, indexed by token
``wcb_mc_arbiter``   In-order queues of the two sides' ``up`` messages, released loads and atomics, controller request register
``wcb_mc_response``  Fills to the bank's side, load and atomic data to the L2 response
``wcb_regs``         Settings, status and counters
``wcb_reg_port``     Register port handshake and its synchronizers
``wcb_sensor_if``    Clock divider, conversion start and code capture
``wcb_reset``        Reset synchronizers
===================  ==========================================================

4.2 Bank
--------

The bank units are listed in the following table.

=====================  ======================================================
Module                 Function
=====================  ======================================================
``wcb_bank_chain``     Registers at the ``rq`` and ``up`` ports, repeat to the far bank, relay FIFO and round robin
``wcb_bank_queue``     Input queue of four entries, parking entry and lookup issue
``wcb_tag``            Tag port, compare, pseudo-LRU and a one-entry tag write buffer
``wcb_tracker``        Per-line state, held tokens and lookup decisions
``wcb_merge``          Three-stage read-modify-write pipeline with SEC-DED decode and encode and its bypasses
``wcb_evict``          Fill entries, victim choice and deferred line writes
``wcb_secded_encode``  (72,64) encoder, one per word
``wcb_secded_decode``  (72,64) decoder with corrected and uncorrectable verdicts
=====================  ======================================================

The wrappers are ``wcb_sram_1r1w``, ``wcb_sram_tag``, ``wcb_clock_gate``,
``wcb_clock_mux`` and ``wcb_sync``. The parameter ``MERGE_BYTES`` in
``wcb_pkg`` sets the width of the merge datapath in bytes per cycle (16, 32 or
64). It is planned at 64. At 16, a full line holds its bank for four cycles.

The bank's input register is also its repeat register, so ``rq_out_*`` are the
same flops as the input stage. A hop-0 request is written into the input queue
of ``RQ_DEPTH`` = 4 entries. It is looked up in the cycle that it enters the
bank when the queue is empty and nothing older waits, and otherwise from the
queue head. A failed lookup of the head cancels the early lookup of the next
entry, which costs one cycle. The tag port serves, in order of priority, a tag
write, the parked store after a wake event, a deferred line write, the queue
head and a new input. In the cycle in which a reserved deferred-write pass
(section 4.4) is at the lookup, the queue head and a new input are not
issued. The merge pipeline has three stages: issue and array read, syndrome
and merge, and correction, encoding and array write.

4.3 Bank buses
--------------

Each bank port belongs to one of four buses. A bank receives requests on
``rq_in_*`` from the spine side and repeats them on ``rq_out_*`` to the far
side. It sends messages on ``up_out_*`` towards the spine and receives the far
bank's messages on ``up_in_*``. The two bus layouts are listed in the following
table.

=======  ===========================================================  =====
Bus      Fields and widths                                            Bits
=======  ===========================================================  =====
``rq``   valid 1, hop 1, op 3, line 32, token 6, data 512, mask 128,  685
         up_credit 2
``up``   valid 1, hop 1, op 2, line 32, token 6, data 512,            557
         req_credit 2, error 1
=======  ===========================================================  =====

The line field is ``addr[39:8]``, since the bank is known from ``addr[7:6]``.
The op codes are listed in the following table.

=====  =================  ====================================================
Code   ``rq`` op          Payload
=====  =================  ====================================================
0      STORE              line, aligned line image, nibble mask
1      STORE_FLIP1        as STORE, then data bit 0 of the lowest written word is inverted as stored
2      STORE_FLIP2        as STORE, then data bits 0 and 1 of that word are inverted
3      LOAD               line and token
4      ATOMIC             line and token
5      FLUSH              line and token
6      FILL               line, fill entry in token[1:0], memory line as data
7      FILL_POISON        as FILL, for a fill response with an error status; the line is written poisoned
=====  =================  ====================================================

=====  =================  ====================================================
Code   ``up`` op          Payload
=====  =================  ====================================================
0      LINE_WRITE         line, full line image, error = 1 if poisoned
1      FILL_READ          line, fill entry in token[1:0]
2      RELEASE            token of the load, atomic or flush that may go on
=====  =================  ====================================================

On ``rq``, hop 0 marks a request for the receiving bank and hop 1 one for the
far bank, which the receiving bank registers into ``rq_out`` with hop 0. On
``up``, hop 1 marks a message that the inner bank relays from its far bank.
Code 3 of ``up`` is not used. The data field of ``up`` is defined only for LINE_WRITE. ``rq_out_hop`` and
``rq_out_up_credit[1]`` are constant 0, and ``up_in_hop`` and
``up_in_req_credit[1]`` are not used. The outer banks leave
``rq_out_*`` open, and their ``up_in_*`` ports are tied to zero by cells in the
top-level channel outside each outer bank.

Bank outputs are driven straight from flops. Each bank input goes into a flop
or an SRAM input pin with at most a small mux in between, and no combinational
path runs from a bank input to a bank output. The tag arrays take the set index
straight from ``rq_in_line``, and the input register and the tag read share a
cycle.

4.4 Stores
----------

A store is registered at the L2 port, formatted and steered in the next cycle,
and carried by its side's ``rq`` chain to its bank. The steer stage holds one
request for each bank, so a bank without a credit stalls only its own traffic
until that entry is taken. In the bank the tags and line state are read, and a
way is found or allocated. The line is read, corrected, merged under the nibble
mask, re-encoded and written back with a bit mask. The merge bypass covers a
write to a line whose previous write has not yet reached the arrays. A read and
a write to one address are not issued in the same cycle.

Nibbles that are not valid are merged as zero, and a newly allocated line's old
data and mask are taken as zero. The decoder's verdict counts only for words
with at least one valid nibble. For these reasons no array is cleared after
reset.

A line whose 128 nibbles are all valid is written to the controller at once.
The line write is sent by the last merge of that line in the pipeline, so a
younger store that is still in the pipeline is included. It leaves straight
from the last merge stage when the bank's ``up`` port is free for it (own
queue empty, no release pending, an up credit and the round robin won).
Otherwise the full line is written into the arrays and marked write pending.
A line that is write pending stays open to stores.

The deferred-write pass reads a write pending line again through the merge
pipeline and sends it. It serves one write pending line at a time, the
target, which is the first write pending line after the previous target in
line index order, so every write pending line becomes the target in turn. The
pass is started whenever the ``up`` port is free as above. A target that is
still write pending 16 cycles after it was taken reserves the ``up`` port
until its line write has been sent, and messages that the bank creates from
then on are queued behind that line write. The pass is started once the held
releases and the messages queued before the reservation have left and an up
credit is free, and its line write takes ``up_out`` in the relay's turn as
well. While the reservation lasts, another full line leaves from the last
merge stage only when the own queue is empty, two up credits are free and no
token is held in the bank. A write pending line is therefore sent within a
bound that does not depend on requests to other lines.

The last merge also leaves the line write to a store of the same line that
still waits in the bank's request register or input queue. The full line is
then written to the arrays as write pending, and the merge of that store sends
it, so both stores leave in one line write. A line that holds a token or whose
fill is in the pipeline is never held back in this way, and the deferred-write
pass sends a line whatever waits behind it, so a waiting store cannot keep a
way from being freed.

When an allocation takes the last free way of a set, the fill of that set's
pseudo-LRU partial line without an outstanding fill is started, so that the
set keeps a way free for the next miss. When no fill entry or up message room
is free at that moment, the next store that finds no free way in the set
starts the fill, unless a fill or deferred write is already under way there.
A store that still finds no free way waits in the bank's parking entry, and
requests to other lines go on. A partial victim sends a fill read and stays in
its way. The fill enters the merge pipeline behind any store already there, is
merged under the inverse of the mask, and the line is written to the
controller as a full line. Stores keep merging into a waiting line until it
holds a token or its fill has entered the pipeline.

A store waits in the parking entry when its line is closed or its set has no
free way. When the parking entry is taken, the store waits at the head of the
input queue. A request of any kind to the parked store's line waits at the
queue head until the parked store has been taken, which keeps the order of
requests to one line. A store with an all-zero nibble mask has no effect, and
its credit is returned.

4.5 Loads, atomics and flushes
------------------------------

A load, atomic or flush takes a token at the L2 port. Its payload stays in the
hold buffer, and only its line and token travel to the bank. A load, atomic or
flush that reaches its lookup while a merge of its set is in the read stage
waits at the queue head until that merge has left the final stage. A line that
this merge completes is then written without a fill read, and the load is
released behind the line write. If the line has
pending stores, the tracker closes the line, starts its fill at once (unless a
fill or line write of it is already under way) and holds the token against the
line. It waits at the queue head when no fill entry or
up message room is free. Several tokens can be held against one line. Their
RELEASEs follow the line write, and no later line write of the bank is sent
before they are all out. A load that finds no pending store and no parked
store of its line is released at once. A store to a
closed line waits until the line write and the RELEASE have been sent, and then
allocates a new line. The RELEASE reaches the controller arbiter behind the
same bank's earlier line writes. Messages that a bank creates in one cycle are
queued in this order: the line write, the releases of its line, a release from
the lookup and a fill read.

The arbiter handles each side's messages strictly in order, and the two sides
take turns for the controller request register. For a load or atomic RELEASE
it looks up the hold buffer by token and sends the controller request. A flush
RELEASE leaves its queue at once without a controller request, and its L2
response is sent in a cycle without a load or atomic response, lowest token
first. The controller response port is registered. Each token is freed at the
edge that loads its response into the L2 response register.

4.6 Error correction
--------------------

Each 64-bit word has one check byte of an extended Hamming SEC-DED (72,64)
code. Data macro *w* holds word *w* (line bits [64w+63:64w]), and the ninth
macro holds the eight check bytes. A poisoned word is written with the check
byte ``encode(data) XOR 8'h7F``, which gives the syndrome ``8'h7F`` when it is
read. A word found uncorrectable or poisoned in a merge or an eviction
is written back, or sent, with the poison pattern, and its LINE_WRITE carries
error = 1.

The code places data bit *i* at the *i*-th position of 1 to 71 that is not a
power of two and check bit *k* (0 to 6) at position 2^k, and check bit 7 makes
the parity of all 72 bits even. The syndrome is the code of the data read XOR
the check byte read. The decoder sorts the 256 syndromes as in the following
table.

==========================================  =====  ============================
Syndrome                                    Count  Class
==========================================  =====  ============================
0                                           1      no error
odd, bits [6:0] the position of a data bit  64     single data error, corrected
odd, bits [6:0] zero or a power of two      8      single check bit error
odd, bits [6:0] from 72 to 127              56     uncorrectable
even, not zero                              127    uncorrectable
==========================================  =====  ============================

The poison syndrome ``8'h7F`` is odd with bits [6:0] above 71, so a poisoned
word is uncorrectable. A poisoned word stays poisoned when later stores write
into it, and through one more flip of any of its 72 bits, which gives an even
syndrome. Two more flips give the syndrome of a single error in 768 of the
2,556 pairs of bits, and the word is then taken as corrected and written back
without poison.

Words are written whole, with a 64-bit write mask for each written word and
its check byte beside it, and the mask arrays are written whole on every
merge. Single-bit corrections are applied only to the bits kept from the old
line, and words that a merge does not write are not rewritten. STORE_FLIP1 and
STORE_FLIP2 invert data bit 0, or bits 0 and 1, of the lowest written word
after its check byte has been computed. From that store on the line is treated
as read back. A STORE_FLIP2 word counts as poisoned even when the line goes to
the controller in the same merge, and the LINE_WRITE then carries error = 1
and the word's data as stored, with the two bits inverted. A STORE_FLIP1 word
that is not poisoned counts as corrected, and the line carries clean data. In
a poisoned word STORE_FLIP1 and STORE_FLIP2 give the syndromes ``8'hFC`` and
``8'h79``, so the word stays poisoned, and when it is read back from its
array its data is taken as read, with the inverted bits.

4.7 Pipeline latency
--------------------

The load pass-through is counted from the L2 handshake edge to the edge at
which the controller samples ``mc_req_valid``. The registers loaded at each
edge for a load to the outer bank are listed in the following table.

=====  ===================================================================
Edge   Register loaded
=====  ===================================================================
0      L2 port register
1      spine ``rq`` station, after format and steer
2      inner bank ``rq`` register (repeat to the outer bank)
3      outer bank tag arrays and ``rq`` register
4      outer bank ``up_out`` register (RELEASE), after tag compare and tracker lookup
5      inner bank ``up_out`` register (relayed)
6      head of the spine's up queue for the west or east side
7      controller request register, after the hold buffer lookup by token
8      sampled by the controller
=====  ===================================================================

The outer bank takes 8 cycles and the inner bank 6 (edges 2 and 3 of the inner
bank correspond to edges 3 and 4 above, and the relay is skipped), which meets
the limit of 8 with no cycle to spare. The queue stage at edge 6 is there for
timing. A bank's ``up_out`` pins change late in the cycle, because their
budget gives the sender 60% of it, and a path from them through the hold
buffer lookup into the controller request register missed the clock by 62 ps
after placement (run 02).

4.8 Throughput
--------------

The L2 port takes one request per cycle, and each side's ``rq`` chain carries
one request per cycle. At a merge width of 64 bytes a bank sustains one lookup
or merge per cycle and one allocation every two cycles, because a tag write
takes a cycle of the single-port tag arrays. One 64-byte store per cycle is 64
B / 740.7 ps = 86.4 GB/s. The requirement holds across banks, and the sustained
workload spreads its lines over the four banks. Each bank then allocates once
in four cycles. A column of full-line stores into one bank is limited to 43.2
GB/s. The controller request port carries one request per cycle, which matches
one full-line write per cycle on the sustained workload.

5. Flow Control and Credits
===========================

Flow control across the partition boundaries uses credits and no ready signal,
and the ``rq`` chain does not stall. The credit pools are listed in the
following table.

==================  ======  =============================  ====================================
Pool                Size    Held by                        Returned by
==================  ======  =============================  ====================================
Request credits     4       spine, per bank                ``up_out_req_credit[0]`` of the bank, ``[1]`` for its far bank
Up credits          4       bank, for its own messages     ``rq_in_up_credit[0]`` to the receiving bank, ``[1]`` to its far bank
Fill entries        4       bank                           freed when its fill has been merged
Tokens              16      L2 port                        load and atomic response, flush L2 response
==================  ======  =============================  ====================================

The request credits cover the bank's input queue of ``RQ_DEPTH`` = 4 entries
for hop-0 stores, loads, atomics and flushes. A bank returns one credit per
freed entry as a one-cycle pulse, and the inner bank repeats its far bank's
pulse, registered. The credit bits are valid whether or not ``up_out_valid`` is
1. For the outer bank the credit loop runs from the steer station through two
``rq`` registers, the queue, two ``up`` registers and the spine's input
register, about six cycles. A single outer bank therefore takes at most four
requests in about six cycles (estimate). The sustained workload needs one
request per bank in four cycles.

Fills need no request credit. A bank sends a FILL_READ only after it has
reserved one of its ``FILL_ENTRIES`` = 4 entries, and it accepts a FILL in any
cycle, past any stalled request. The spine puts a fill into its side's ``rq``
station ahead of L2 requests.

A bank sends a message of its own on ``up`` only when it holds one of its
``UP_CREDITS`` = 4 credits. Because the spine holds four credits per bank, at
most four of the outer bank's messages are in flight between it and the spine,
and the inner bank's relay FIFO of four entries cannot overflow. For the same
reason each side's queue in the controller arbiter has 2 x 4 = 8 entries, and
its up credits are returned one edge after a message leaves the queue. The
inner bank merges the relayed messages with its own into ``up_out`` by round
robin, and both keep their order. A reserved deferred line write (section
4.4) is sent in the relay's turn as well, so a relayed message can wait a
second cycle.

6. Memories
===========

The macros of one bank are listed in the following table. Their Liberty views
have a single typical corner, and figures that depend on them are estimates.

====================  ========================  =====  ===========  ===============================
Function              Macro                     Count  Size (um)    Contents
====================  ========================  =====  ===========  ===============================
Line data and check   ``fakeregfile_128x64``    9      8.36 x 33.6  one 64-bit word per macro, check bytes in the ninth
Nibble-valid mask     ``fakeregfile_128x64``    2      8.36 x 33.6  128 bits per line
Tags                  ``fakeram_32x46``         4      6.08 x 11.2  one way of 32 sets, tag [39:13] in bits [26:0]
====================  ========================  =====  ===========  ===============================

The line index in the data and mask arrays is {way[1:0], set[4:0]}. Tag bits
[45:27] are written as 0. The line state (valid, closed, fill outstanding and
write pending) is held in flops that reset to invalid, so no array is cleared
after reset. The 15 macros of one bank cover 11 x 280.9 + 4 x 68.1 = 3,362 um2.
The four banks and the sensor make the 61 macros of the design. Each array is
reached through its wrapper. The project writes the bench models of the macros
because the shipped models have other ports.

7. Floorplan
============

7.1 Placement
-------------

The blocks are placed west to east in the order listed in the following
table. The widths are those of the final layout (floorplan check, runs/19).

=====================  ===========  ===========  ================================
Block                  Width (um)   Orientation  Role
=====================  ===========  ===========  ================================
top channel            8.21                      tie cells of ``u_bank0`` ``up_in``, west-edge wiring
``u_bank0``            117.72       MY           outer, west
channel                7.99
``u_bank1``            117.72       MY           inner, west
channel                7.90
spine                  130.0        (top level)  steering, arbitration, registers, sensor
channel                7.90
``u_bank2``            117.72       R0           inner, east
channel                7.99
``u_bank3``            117.72       R0           outer, east
top channel            8.05                      tie cells of ``u_bank3`` ``up_in``
=====================  ===========  ===========  ================================

The bank outline of 117.72 x 142.56 um follows from its placed size (section
7.2). The width adds up to 4 x 117.72 + 130.0 + 48.04 = 648.92 um. The height
is the bank's 142.56 um plus a north channel of 11.07 um and a south channel
of 11.34 um (the planned 11.25 um, with the bank origin and the die height
snapped to the rows), so the die is
648.92 x 164.97 um (107,052 um2), four times as long as it is tall. The
channels are 7.90 to 8.21 um wide, within the 10 um limit.

The lock's goal for the top outline, at most 110,100 um2, is derived from
measured figures in the same way. Four banks at the 62% outline (116.7 x
142.56 um, section 7.2) and six 8 um channels take 514.8 um of the width. The
top level's own cells cover 15,541 um2 after routing (runs/14), which at 62%
over the 165 um die height needs 151.9 um. The sum is about 667 x 165 um, or
110,000 um2. The spine of the final layout keeps the planned 130 um, and the
die lies 2.8% inside the goal.

Rows stop four sites (0.216 um) short of each bank's sides, and the supply
grid of the channels keeps the same distance, so that no rail or strap meets a
bank's obstruction. Ending exactly at the bank's side, every M1 and M2 rail
ended 1 nm inside it.

7.2 Bank size
-------------

The bank's floorplan derives its outline from the synthesized netlist. The
core height is fixed at 520 rows by the two array rows and the logic band
between them, and the width follows from the area at 62% utilization. The
figures of the final bank (runs/27) are listed in the following table.

===================================================  ================================
Item                                                 Value
===================================================  ================================
Synthesized cell area, scan flops included           5,462 um2
Growth to placement, measured, and taps              x 1.215, plus 1%
Arrays (11 x 280.9 + 4 x 68.1)                       3,362 um2
Core at 62% utilization                              16,214 um2
Core height, 520 rows                                140.4 um
Core width, rounded up to the arrays' 144 nm grid    115.56 um
Die, with a 1.08 um margin on each side              117.72 x 142.56 um (16,782.2 um2)
===================================================  ================================

The placed bank confirms the figure. Its cells, taps and arrays cover 61.9%
of the 16,225 um2 core (floorplan check, runs/27). The lock's goal for the
bank outline, at most 16,800 um2, was derived from the placement at RTL
freeze, which held 37,283 cells with 6,508.6 um2 of cell area beside 3,300 tap
cells (96.2 um2) and the arrays, 9,967 um2 in all, 61.7% of a 16,164 um2
core (runs/06). Taken to
62%, the placed content needs a core of 16,086 um2 and, with the margins, a die
of 16,640 um2. The goal leaves under 1% above that for rounding the width to
the arrays' pin grid. After routing the cells cover 65% of the core (runs/06).

The plan derived an outline of 118 x 140 um from about 60,000 placed cells at a
mean of 0.115 um2. The placed bank has fewer cells (37,283) at a larger mean of
0.175 um2, because 10,414 of them are registers (runs/09) against about 6,200
planned.

Inside the bank, the tag arrays and the chain registers sit at the spine-side
edge. The data and mask arrays stand upright (pins on their 33.6 um edge) in
rows along the north and south edges, in pin-to-pin pairs (R0 beside MY) with a
10 um logic channel between the two pin edges of each pair. A pair is 2 x 8.36
+ 10 = 26.7 um wide. The north row holds three pairs (80.2 um), and the south
row two pairs and one array with a 5 um channel on its pin edge (66.8 um). The
rows are 33.6 um tall, so the central logic band is 140 - 2 x 33.6 = 72.8 um
tall, and each pair's channel opens onto it.

7.3 Bank pins
-------------

A bank's ``rq_in`` and ``up_out`` pins lie on its spine-side edge, and its
``rq_out`` and ``up_in`` pins on the far edge at the same heights, so abutted
banks connect with straight wires across the channel. Each of these edges
carries 685 + 557 = 1,242 signal pins on M4 and M6 at every second track. The
tracks available on a 140 um edge are listed in the following table (pitches
from the ASAP7 technology LEF).

=====  =========  ============  ===================  ============================
Layer  Pitch      Tracks        Every second track   Use
=====  =========  ============  ===================  ============================
M4     48 nm      2,916         1,458                ``rq`` bus, 685 pins over 65.8 um
M6     64 nm      2,187         1,093                ``up`` bus, 557 pins over 71.3 um
=====  =========  ============  ===================  ============================

Both buses fit within the height of the central band (72.8 um), and the two
layers offer 2,551 pin sites for 1,242 pins (49%). The other bank pins
(``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``,
20 in all) lie on M5 on the north edge, within 10 um of the spine-side corner.
The bank's VDD and VSS pins are its horizontal M6 straps.

7.4 Spine corners
-----------------

The middle third of the die is 216.7 um wide, so the L2 and controller pin
fields overhang the 130 um spine by 43.3 um on each side. Of the 1,157 pins in
each field, 1,157 x 43.3 / 216.7 = 231 lie over an overhang, and their wires
turn towards the spine in the north or south channel. The west-edge wires that
run to the spine (register port 77, clocks and resets 4, test enables 2, spine
scan 16 and the east banks' scan 32, 131 in all) are shared between the two
west corners. A west corner therefore carries about 280 to 300 wires.

An 11.25 um channel offers 11.25 / 0.048 = 234 tracks on M4 and 11.25 / 0.064
= 175 on M6, 409 in all. About 75% of them are usable beside the power straps
and vias, about 307. The global route's overflow map at the corners confirms
the margin.

The spine logic keeps eight rows off the north and south edges. Those rows
hold the port buffers of the L2 and controller pins, which are added after
placement and stand at their pins (median 3 um). With the spine logic packed
to its edges, the buffers of the middle pins were pushed into the channels
beside the spine corners, 80 um from their pins.

Cells that repair adds during placement, clock tree synthesis and routing join
the spine region when they lie in the spine or within 40 um beside it. The
legalizer keeps cells that belong to no region out of the spine region, so
such cells were otherwise placed in the channel rows over the inner banks, and
734 of the 860 nets through the north-west corner's overflow ran to one of
them. New cells in the rows above and below the spine stay there with the port
buffers.

7.5 Thermal sensor
------------------

``u_tsense`` (macro ``thermal_sensor``, 20 x 12 um) is placed in the spine
within 25 um of the south edge, beside the controller pin field. A 4 um halo
(28 x 20 um in all) is kept free of cells and of other nets' wiring on M1 to
M4. Its signal pins lie on its north edge, facing the sensor interface. The
controller wires pass over the sensor on M5 to M7.

7.6 Layers
----------

The banks route on M1 to M6. The top level routes signals on M1 to M7, with
only M7 over the banks, and its power straps use M8 and M9.

8. Timing Budgets
=================

8.1 Top-level ports
-------------------

The top-level port budgets are the input and output delays that the block
leaves to the logic outside it. They are listed in the following table and
counted from the mean clock arrival. Inputs are driven by ``BUFx4_ASAP7_75t_R``
and outputs loaded with 5 fF.

==========  ===========  ==============  ========================
Ports       Clock        ``func``        ``scan_shift``
==========  ===========  ==============  ========================
``l2_*``    ``clk``      296 ps (40%)    4.0 ns (40% of 10 ns)
``mc_*``    ``clk``      333 ps (45%)    4.0 ns (40%)
``reg_*``   ``reg_clk``  2.0 ns (50%)    4.0 ns (40%)
==========  ===========  ==============  ========================

8.2 Bank ports
--------------

Each bank port is registered at the boundary. A path between a bank and its
neighbour therefore runs from a register in one partition, across one 8 um
channel, to a register or SRAM pin in the other. The crossings are listed in
the following table. Mirroring a bank moves its far edge to the west and keeps
its pin heights, so the west placements see the same wires as the east ones.

=======================================  =====================================
Crossing                                 Wire outside the partitions
=======================================  =====================================
spine station to inner ``rq_in``         one 8 um channel
inner ``rq_out`` to outer ``rq_in``      one 8 um channel
outer ``up_out`` to inner ``up_in``      one 8 um channel
inner ``up_out`` to spine                one 8 um channel
=======================================  =====================================

Because the outside wire is the same in all placements, the bank budgets are
fixed shares of the cycle, counted from the mean clock arrival. The sending
half of a crossing, from the clock to the output pin, gets 60% of the period,
because the longest sender crosses a whole bank. The receiving half, from the
input pin to its register or SRAM pin with setup, gets 40%. The bank's
constraints express this as delays outside the bank, listed in the following
table. ``scan_en`` comes from the top-level port through repeaters and has its
own input share of 25%.

==========================  ================  ==========  =====================
Ports                       Delay outside     Minimum     Left inside after
                                                          22 ps uncertainty
==========================  ================  ==========  =====================
``rq_in_*``, ``up_in_*``    444.4 ps (60%)    30 ps       274.3 ps
``rq_out_*``, ``up_out_*``  296.3 ps (40%)    -30 ps      422.4 ps
``scan_en``                 185.2 ps (25%)    30 ps       533.5 ps
==========================  ================  ==========  =====================

A joined path takes at most 422.4 + 3 + 274.3 = 699.7 ps, with about 3 ps for
the 8 um channel, against the 740.7 - 22 = 718.7 ps that the period allows.
The shares hold for the inner, outer and both mirrored placements because the
outside wire is one channel in each. Because a bank's ``up_out`` pins change
late in the cycle, the spine registers every up message in its side's queue
before it selects it for the controller (section 4.7).

The bank's outputs are loaded with 17 fF. At the placed top an inner bank's
``up_out`` pin drives 10 to 23 fF of spine pins and wire (median 12.3 fF), so
the bank's port buffers are sized for the spine rather than for a single gate.
Sized for 5 fF, the ``up_out_valid`` arc was 598 ps at SS. The bank meets its
output budget at 17 fF.

The longest crossing starts at the inner bank's repeat register, which sits at
its spine-side edge, runs across the inner bank to its ``rq_out`` pins, over
the channel and into the outer bank's tag array address pins. Its estimate at
SS is listed in the following table. The arrays carry a 10% derate, twice that
of the cells, because their only timing view is typical.

===============================================  ==============  ========
Part                                             Partition       Delay
===============================================  ==============  ========
Clock to Q of the repeat register                inner bank      100 ps
118 um across the bank and output buffer         inner bank      100 ps
Channel and pin load                             top level       3 ps
Input buffer and mux                             outer bank      35 ps
Tag array address setup, 50 ps with 10% derate   outer bank      55 ps
Sum                                                              293 ps
===============================================  ==============  ========

With a 5% derate on the cells and wires the sender takes about 210 ps of its
422.4 ps and the receiver about 92 ps of its 274.3 ps (estimates). The rest of
the cycle covers the skew between the partitions' port registers, which the
flat timing across both levels checks.

For hold, a bank input arrives no earlier than 30 ps after the mean clock,
which is the fast-corner clock to Q of a boundary register and its port buffer.
Each output keeps at least that much delay behind its register, and a joined
path meets the 8 ps hold uncertainty without help from the other side.
In ``scan_shift`` the bank ports have 4.0 ns of the 10 ns period.

8.3 Layout margins
------------------

The top's routed ECO stage judges every end on the flow's own extraction,
while sign-off extracts the layout again with its own rules and reads some
ends worse. The stage therefore mends every end whose flow slack is under a
margin, and each margin is the worst such difference on the final top plus a
guard. The differences were taken over every end under 20 ps in the flow or
by sign-off, in both modes (runs/20). They are listed in the following table.

=====  ======  ==================  ====== ======
Check  Corner  Sign-off worse by   Guard  Margin
=====  ======  ==================  ====== ======
setup  SS      2.44 ps             1.2 ps 3.7 ps
hold   FF      4.76 ps             1.2 ps 6.0 ps
=====  ======  ==================  ====== ======

The difference grows on ends with more slack, so an end that comes near the
margin on another layout may differ more. Register and port ends with 20 to
50 ps of hold read up to 5.93 ps worse, 1.17 ps more than those under 20 ps,
and the guard covers that step at both corners. Setup showed no such step.
Each margin is rounded up to 0.1 ps. Bank input pins with 20 to 50 ps of hold
read up to 7.67 ps worse, which the hold margin does not cover.

Hold ends that start at an input port take 30 ps. Timed flat, the port
budgets count from a bank register whose clock arrives earlier than the
spine register that the flow and sign-off take, by up to 21.6 ps so far
(runs/27), so the port margin is the hold margin, that shift and a 2.4 ps
guard. Such an end gets a delay cell only with 65 ps of setup to spare,
because the smallest delay cell took up to 58 ps of setup once routed
(runs/28). The stage also sizes up the drivers of pins within 5% of the
slew limit at SS, with nets that case analysis holds constant included.

9. Power and IR Drop
====================

A bank is estimated at 44 mW on the sustained workload at the typical corner.
The parts are listed in the following table.

=====================================================  ========
Part                                                   Power
=====================================================  ========
Eleven 1R1W macros at 1.5 mW                           16.5 mW
Four tag macros at 0.5 mW                              2.0 mW
Flops and clock tree                                   13.5 mW
Other cells                                            12.0 mW
Bank total                                             44.0 mW
=====================================================  ========

Over the bank's 0.0165 mm2 this is 2.7 W/mm2. At about 2.0 W/mm2 over the
0.1056 mm2 die, the design draws about 211 mW, of which the banks take 176 mW
and the spine about 35 mW. These are estimates, and the sign-off power figure
is recorded in the runs table.

VDD and VSS come from bumps with 40 um between bumps of one rail. The sign-off
sources are points on the top straps under each bump pad. Each bank's grid ends
in M6 pins. M6 and M8 both run horizontally, so M7 straps over the banks join
the top's M8 straps to the banks' M6 pins.

The static IR drop budget of 3.0% is shared between the levels because their
drops add. A bank holds 0.8% and the top 2.2% (5.6 mV and 15.4 mV at 0.7 V).
The drop from the bumps to the bank pins grows with the square of the bump
pitch, so the 2.2% estimated at a 50 um pitch falls to about 2.2 x (40/50)^2 =
1.4% at 40 um.

VDDA (0.7 V) feeds only the sensor, which draws 0.4 mA (0.28 mW). It comes from
two bump feed points and reaches the sensor on its own straps. The top's 2.2%
share is 15.4 mV. The path from either feed point may therefore have up to 15.4
mV / 0.4 mA = 38 Ohm.

10. Thermal Sensor
==================

The thermal sensor ``thermal_sensor`` (instance ``u_tsense``) comes as a data
sheet, from which the project writes its abstract, timing views and bench
model. Its figures are listed in the following table.

=======================  ====================================================
Item                     Value
=======================  ====================================================
Size                     20 x 12 um
Signal pins              ``CLK``, ``START``, ``CODE[11:0]``, ``DONE``, on M2 and M3 along the north edge
Supply pins              ``VDDA``, ``VSS``
Supply                   VDDA 0.7 V, 0.4 mA
Clock                    ``clk_sensor``, 5925.6 ps (core clock divided by 8)
``START``                sampled at the rising ``CLK`` edge, setup 150 ps, hold 20 ps
``CODE``, ``DONE``       change only 1.6 ns after a rising edge
Conversion               started at edge *k*, ``DONE`` = 1 and ``CODE`` valid 1.6 ns after edge *k* + 4
``DONE``                 stays 1 until the next ``START``
Halo                     4 um, free of cells and of other nets' M1 to M4 wiring
Placement                in the spine, within 25 um of the south edge
=======================  ====================================================

``wcb_sensor_if`` starts a conversion once per 64 sensor clock periods while
``CONTROL.sensor_enable`` is 1, and captures ``CODE`` at the first sensor edge
after ``DONE`` rises. ``CODE`` is valid 1.6 ns after edge *k* + 4 and is
captured at edge *k* + 5, which leaves 5925.6 - 1600 - 22 = 4,303 ps for the
wire from the sensor and the capture register's setup. ``START`` comes from a
``clk_sensor`` register and has 5925.6 - 150 - 22 = 5,753 ps. The code reaches
``TEMPERATURE`` in the core domain on a synchronous path, because
``clk_sensor`` is derived from ``clk``.

11. Scan
========

Each bank has 8 scan chains and the spine has 8, 40 in all, on
``scan_in[8b+7:8b]`` and ``scan_out[8b+7:8b]`` for bank *b* and on bits 39 to
32 for the spine. The RTL ties ``scan_out`` to 0, and the flow stitches the
chains by location after the first global placement. A bank has 10,480 scan
flops, so its chains hold 1,310 flops each and shift in 13.1 us at
100 MHz. The spine's seven ``clk`` chains hold 3,899 or 3,900 flops (39.0 us),
and its eighth chain holds the 48 ``reg_clk`` flops. Synchronizer flops
(instances named ``u_sync*``) stay out of the chains, and no chain ends on one.
Scan flops have no asynchronous reset, so the other flops use synchronous
resets. The test enable of every clock gate is driven by ``scan_en``, so every
gate is open while the chains shift and works normally in capture. The
``scan_en`` tree reaches each bank's scan flops and gates through 3 to 7
buffer levels.

12. Size
========

The measured sizes are listed in the following table with the plan's
estimates beside them. The synthesized counts are those of the sign-off's
record (``runs/signoff.csv``), and the placed and routed counts are the flow's
(runs/06 and runs/14).

============  =========  ===========  ========  ========  ========================  ======
Level         Estimate,  Synthesized  Placed    Routed    Locked ``cells`` limit    Macros
              placed
============  =========  ===========  ========  ========  ========================  ======
``wcb_bank``  60,000     32,494       37,283    43,200    120,000                   15
top level     50,000     54,847       67,221    82,557    100,000                   1
design        290,000    184,823      216,353   255,357                             61
============  =========  ===========  ========  ========  ========================  ======

The design places at about 216,000 cells, 25% under the estimate of about
290,000. Placement adds 15% to the bank's synthesized cells and 23% to the top
level's, against about 20% planned. ``MERGE_BYTES`` was to be set to 16, 32 or
64 to come nearest 290,000 placed cells. Trial placements of the bank at the
three widths put the design at 208,340 to 214,188 cells, within 1.2% of one
another (runs/01), so no width comes near the estimate, and ``MERGE_BYTES``
stays at 64, the top of its range. A merge datapath narrower than 64 bytes
does not make the bank smaller, because the merge stage is then busy for
several cycles while fills must still be taken in every cycle, which needs a
fill queue of four entries and a register for the corrected line. Every unit
and macro is at its full size, and no logic is added or taken out to reach
the estimate. The outlines of sections 7.1 and 7.2 are derived from the
measured sizes. The locked ``cells`` limits are ceilings at twice the placed
estimates. SLVT cells are held to at most 32% of the cells.

Most of the spine's flops are in two structures whose size follows from
``TOKENS`` and ``UP_CREDITS``. The hold buffer keeps 16 tokens of 629 bits
(10,064 flops), and the two side queues of the arbiter keep 2 x 8 entries of
552 bits (8,832 flops). These alone hold about 18,900 flops, so the spine's
synthesized count was expected above the planned 40,000 cells. The top
level synthesizes to 54,847 cells, within its locked ceiling of 100,000.

13. Protocol Models
===================

The ordering rules between stores, loads, atomics, flushes, evictions and fills
are checked by two protocol models. A message model follows the spine, the two
banks of one side and the controller, and a bank pipeline model follows one
bank cycle by cycle. Their sizes, properties, limits and results are given in
*Sablefish-WCB Protocol Models*.

The models added the rules listed in the following table. Each counterexample
is a testbench case, swept over gaps of 0 to 8 cycles between the requests and
run for a line in an outer and in an inner bank.

=====  ========================================================  ==============
ID     Rule                                                      Bench run
=====  ========================================================  ==============
MF-1   The lookup and the choice of a line to fill see the way   ``order``
       freed by a line write in the same cycle. A load that
       misses after that write is released behind it in the
       bank's up order. (Failing case: a full-line store to X
       and a load to X three cycles later left the load held
       forever and a fill entry pointing at a free way.) A
       load that reaches its lookup while a merge of its set
       is in the read stage waits for that merge, so a
       full-line store followed at once by a load of its line
       is written without a fill read.
MF-2   A full line is sent by its last merge in the pipeline.    ``fill_race``
       (Failing case: stores to the low and high halves of X
       and a second store to the high half, back to back. The
       line write left with the second store, and the third
       store was written into a free way.) A store of the
       line that still waits in the bank's request register
       or input queue is included as well: the line is kept
       as write pending and that store's merge sends it.
MF-3   A request to the line of the parked store waits behind    ``order``
       it. (Failing case: load X, then store A to X parked on
       the closed line, then store B to X allocated first, and
       A overwrote B.)
=====  ========================================================  ==============

The models also confirm three existing rules by failing when the rule is taken
out: fills that need a request credit deadlock (DR-02), an arbiter that sends a
line write ahead of an earlier release returns younger data to the load
(DR-18), and a merge pipeline without either of its two bypass points loses a
store (DR-17).

Writing the models required these decisions, which the design follows:

* A store to a closed line waits in the parking entry, like a store that finds
  no free way, and at the queue head when the parking entry is taken.
* Tokens are held against a line, not a way, and are released right behind
  that line's line write.
* A fill read is started at the allocation that takes the last free way of a
  set or, when no fill entry is free then, at the next store that finds no
  free way. A set of four partial lines with a fill entry free starts no
  fill for want of a way until such a store arrives.
* A fill entry is freed when its fill is merged, and the way when the line is
  written.
* Closing a line to new hits when its fill enters the pipeline is kept,
  although MF-2 alone protects the data, because it bounds the delay of the
  line write while stores to the line keep arriving.
* Up messages created in one cycle are queued as the line write, the releases
  of its line, a release from the lookup and then a fill read.

14. Targets
===========

The targets of the design are listed in the following table. The results are
recorded in the runs table.

=========================================  ====================================
Target                                     Value
=========================================  ====================================
Core clock                                 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C
Hold                                       SS and FF
Clock uncertainty                          22 ps setup, 8 ps hold
Sensor clock                               168.75 MHz, derived
Register port clock                        250 MHz, asynchronous
Modes                                      ``func`` and ``scan_shift`` at 100 MHz
L2 port budget                             296 ps
Controller port budget                     333 ps
Register port budget                       2.0 ns
Load pass-through, farthest bank           at most 8 cycles, no contention
Sustained store throughput                 at least 86.4 GB/s across banks
Bank utilization                           62%
Channels between partitions                at most 10 um
Routing layers                             banks M1 to M6, top M1 to M7, power M8 and M9
SLVT cells                                 at most 32%
Static IR drop                             3% on VDD and VDDA (0.8% bank, 2.2% top)
Macro power                                1.5 mW per 1R1W macro, 0.5 mW per tag macro
=========================================  ====================================
