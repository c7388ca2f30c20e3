=======================================
Sablefish-WCB Interface Specification
=======================================

1. Design
=========

Sablefish-WCB is the store-merge buffer between the L2 slice of one GPU memory
channel and its DRAM controller. It accepts one 64-byte request per ``clk``
cycle, turns each typed store into an aligned line image and a nibble mask,
merges the stores into lines of 64 bytes with one valid bit per nibble, and
writes only full lines to the controller. A partial line is completed by a read
of the line from memory before it is written. Loads and atomics are passed to
the controller once all older stores to their line have been written, and
their data comes back from the controller. A register port on its own clock
gives settings, error status, counters and the reading of the on-die thermal
sensor.

This document defines what is seen at the ports of ``wcb_top``. The banks,
pipeline and physical design are described in *Sablefish-WCB Specification*.

2. Ports
========

Directions are given as seen from ``wcb_top``. All outputs are driven from
registers, and there is no combinational path from an input port to an output
port. The one exception is ``rst_n``, which clears ``l2_req_ready``
asynchronously (section 9). The L2 and controller ports are synchronous to the
rising edge of ``clk``, and the register port to the rising edge of
``reg_clk``.

2.1 L2 request
--------------

The L2 request port lies in the middle third of the north edge.

================  =====  =====  ==============================================
Port              Dir    Width  Description
================  =====  =====  ==============================================
``l2_req_valid``  in     1      Request present
``l2_req_ready``  out    1      Request can be accepted
``l2_req_type``   in     8      Operation, store format, atomic operation
``l2_req_id``     in     8      Returned with the response
``l2_req_addr``   in     40     Byte address
``l2_req_mask``   in     64     Byte mask (RAW), channel mask (texels) or texel mask (NIBBLE)
``l2_req_data``   in     512    Store or atomic data
================  =====  =====  ==============================================

2.2 L2 response
---------------

The L2 response port lies beside the request port. It has no ready signal, and
the L2 slice takes a response in any cycle.

=================  =====  =====  =============================================
Port               Dir    Width  Description
=================  =====  =====  =============================================
``l2_rsp_valid``   out    1      Response present, one cycle per response
``l2_rsp_id``      out    8      ``l2_req_id`` of the request
``l2_rsp_status``  out    2      0 OK, 1 poisoned, 2 controller error
``l2_rsp_data``    out    512    Load or atomic data, 0 for a flush
=================  =====  =====  =============================================

2.3 Controller request
----------------------

The controller request port lies in the middle third of the south edge.

================  =====  =====  ==============================================
Port              Dir    Width  Description
================  =====  =====  ==============================================
``mc_req_valid``  out    1      Request present
``mc_req_ready``  in     1      Controller takes the request
``mc_req_type``   out    4      Request type (section 5.1)
``mc_req_id``     out    10     Returned with the response
``mc_req_addr``   out    40     Byte address
``mc_req_mask``   out    64     Byte mask
``mc_req_data``   out    512    Line or atomic data
================  =====  =====  ==============================================

2.4 Controller response
-----------------------

The controller response port lies beside the request port. It has no ready
signal, and the design takes a response in any cycle.

=================  =====  =====  =============================================
Port               Dir    Width  Description
=================  =====  =====  =============================================
``mc_rsp_valid``   in     1      Response present
``mc_rsp_id``      in     10     ``mc_req_id`` of the request
``mc_rsp_status``  in     2      0 OK, 1 poisoned, 2 or 3 error
``mc_rsp_data``    in     512    Read or atomic data
=================  =====  =====  =============================================

2.5 Register port
-----------------

The register port lies on the west edge and runs on ``reg_clk``.

==============  =====  =====  ================================================
Port            Dir    Width  Description
==============  =====  =====  ================================================
``reg_req``     in     1      Access request, four-phase
``reg_ack``     out    1      Access acknowledge
``reg_write``   in     1      1 write, 0 read
``reg_addr``    in     10     Word address
``reg_wdata``   in     32     Write data
``reg_rdata``   out    32     Read data, valid while ``reg_ack`` is 1
==============  =====  =====  ================================================

2.6 Clocks, resets and test
---------------------------

These ports lie on the west edge.

==============  =====  =====  ================================================
Port            Dir    Width  Description
==============  =====  =====  ================================================
``clk``         in     1      Core clock, 740.7 ps
``rst_n``       in     1      Core reset, active low
``reg_clk``     in     1      Register port clock, 4.0 ns, asynchronous to ``clk``
``reg_rst_n``   in     1      Register port reset, active low
``scan_en``     in     1      Scan shift enable
``test_mode``   in     1      Test mode, selects ``clk`` for the sensor domain
``scan_in``     in     40     Scan chain inputs
``scan_out``    out    40     Scan chain outputs
==============  =====  =====  ================================================

3. L2 Requests
==============

3.1 Handshake
-------------

A request is transferred at a rising ``clk`` edge at which ``l2_req_valid``
and ``l2_req_ready`` are both 1. Requests are accepted in the order of these
edges, and this order is called the acceptance order below. Once it raises
``l2_req_valid``, the L2 slice holds it and the request fields unchanged until
the transfer.

``l2_req_ready`` can be 0 in any cycle. It is 0 while the core is in reset,
while none of the 16 tokens is free (for any operation), and while the request
held at the port is for a bank whose steer entry is still taken. The design is
idle when no token is held, no controller request is presented or awaits its
response, and no L2 request has been accepted in the last 64 ``clk`` cycles.
With the design idle and ``mc_req_ready`` at 1, ``l2_req_ready`` stays 1.

3.2 Request type
----------------

The request type field is decoded as shown in the following table.

==============  ==================  ==========================================
Bits            Used by             Meaning
==============  ==================  ==========================================
``[1:0]``       every request       Operation: 0 store, 1 load, 2 atomic, 3 flush
``[4:2]``       stores              Store format (section 3.4)
``[5]``         NIBBLE stores       Nibble select
``[7:5]``       atomics             Atomic operation, passed to the controller
==============  ==================  ==========================================

Bits that a request does not use are ignored.

3.3 Address
-----------

The line address is ``l2_req_addr[39:6]``. Line address bits ``[7:6]`` select
the bank that holds the line, as listed in the following table. Within a bank,
``l2_req_addr[12:8]`` is the set index (32 sets of 4 ways) and
``l2_req_addr[39:13]`` the tag.

===========  ==========  =======  ============================================
``[7:6]``    Instance    Side     Position
===========  ==========  =======  ============================================
0            u_bank0     west     outer
1            u_bank1     west     inner
2            u_bank2     east     inner
3            u_bank3     east     outer
===========  ==========  =======  ============================================

3.4 Store formats
-----------------

The store format in ``l2_req_type[4:2]`` is one of the codes in the following
table. The format unit turns each store into a 512-bit aligned line image and
a 128-bit nibble mask. Line nibble *k* is line bits ``[4k+3:4k]``, that is the
low nibble of line byte *k*/2 for even *k*. Line byte *i* is line bits
``[8i+7:8i]``.

======  ===========  ========  ========  =====================================
Code    Format       Texel S   Channel   Mask bits used
======  ===========  ========  ========  =====================================
0       RAW          (none)    (none)    64, one per byte
1       TEXEL4       4 bytes   1 byte    4 per texel, up to 64
2       TEXEL8       8 bytes   2 bytes   4 per texel, up to 32
3       TEXEL16      16 bytes  4 bytes   4 per texel, up to 16
4       NIBBLE       4 bits    (none)    64, one per texel
5..7    reserved
======  ===========  ========  ========  =====================================

The formats place the data as follows.

RAW
   ``l2_req_data`` is the line image. Line byte *i* is ``l2_req_data[8i+7:8i]``
   and is written where ``l2_req_mask[i]`` is 1. ``l2_req_addr[5:0]`` is
   ignored.

TEXEL4, TEXEL8, TEXEL16
   The first texel goes to line byte offset *o*, which is ``l2_req_addr[5:0]``
   rounded down to a multiple of *S*. The store carries *N* = (64 - *o*) / *S*
   texels, packed in ``l2_req_data`` from bit 0. Texel *t* (*t* = 0 to *N* - 1)
   is data bytes *t*\ ·\ *S* to *t*\ ·\ *S* + *S* - 1 and goes to line bytes
   *o* + *t*\ ·\ *S* to *o* + *t*\ ·\ *S* + *S* - 1. Each texel has four
   channels of *W* = *S*/4 bytes, and channel *c* (*c* = 0 to 3) of texel *t*
   is written where ``l2_req_mask[4t+c]`` is 1. Mask bits from 4\ *N* upward
   and data beyond texel *N* - 1 are ignored.

NIBBLE
   The first texel goes to line nibble *n0* = 2 · ``l2_req_addr[5:0]`` +
   ``l2_req_type[5]``. Texel *j* (*j* = 0 to 63) is ``l2_req_data[4j+3:4j]``
   and goes to line nibble *n0* + *j*. It is written where ``l2_req_mask[j]``
   is 1 and *n0* + *j* < 128. Texels that would fall beyond nibble 127 are
   dropped, and ``l2_req_data[511:256]`` is ignored.

Reserved
   The store is dropped. It increments ``BAD_REQ_COUNT`` and sets
   ``STATUS.bad_request_seen``, and it gets no response.

Two examples show the placement rules.

==========  =============  ===========  ======================================
Format      ``addr[5:0]``  ``type[5]``  Result
==========  =============  ===========  ======================================
TEXEL8      0x1C           0            *o* = 24 and *N* = 5. Texel 0 (data bytes 0 to 7) goes to line bytes 24 to 31, and its channel 1 (line bytes 26 and 27) is written under ``mask[1]``. Texel 4 goes to line bytes 56 to 63 under ``mask[19:16]``.
NIBBLE      0x3E           1            *n0* = 125. Texels 0, 1 and 2 go to line nibbles 125, 126 and 127 (the high nibble of byte 62 and both nibbles of byte 63). Texels 3 to 63 are dropped.
==========  =============  ===========  ======================================

A store of a defined format whose nibble mask comes out all zero is accepted
and has no effect. No line is allocated for it.

3.5 Loads, atomics and flushes
------------------------------

A load, atomic or flush takes one of 16 tokens at the L2 port, and the token is
held until the request is finished. The address, mask, data and id are kept in
the design while the bank holds the request back. A load and an atomic are
sent to the controller with the full ``l2_req_addr`` and ``l2_req_mask``, and
an atomic also with ``l2_req_data``. A flush itself sends no request to the
controller, and its mask and data are ignored.

Each token is freed at the ``clk`` edge that presents its L2 response, so
``l2_req_ready`` can be 1 again in that cycle.

4. L2 Responses
===============

Each load, atomic and flush gets one response, and a store gets none.
``l2_rsp_valid`` is 1 for one cycle per response. The response fields are
listed in the following table.

==========  ==============================  ========================  ========
Request     ``l2_rsp_data``                 ``l2_rsp_status``         When
==========  ==============================  ========================  ========
Load        ``mc_rsp_data`` of its read     from ``mc_rsp_status``    after the controller response
Atomic      ``mc_rsp_data`` of the atomic   from ``mc_rsp_status``    after the controller response
Flush       0                               0                         section 6, case 4
==========  ==============================  ========================  ========

A load or atomic response is presented from the first ``clk`` edge after the
edge that samples its controller response, and the L2 slice takes it at the
second. Flush responses are sent in cycles without a load or atomic response.
The controller status is mapped as ``mc_rsp_status`` 0 to 0 (OK), 1 to 1
(poisoned) and 2 or 3 to 2 (controller error). Status 3 is never driven.
``l2_rsp_id`` is the ``l2_req_id`` of the request. The design does not check
ids, so the L2 slice keeps the ids of its outstanding requests distinct if it
needs to tell their responses apart.

5. Controller Port
==================

5.1 Requests
------------

A request is transferred at a rising ``clk`` edge at which ``mc_req_valid`` and
``mc_req_ready`` are both 1. Once ``mc_req_valid`` is 1, the request fields
hold until the transfer, and the request reaches the controller ahead of all
later requests. The request types are listed in the following table.

===========  ============================  ===============  ==========  ==========  ==============================
Type         Meaning                       Address          Mask        Data        Id
===========  ============================  ===============  ==========  ==========  ==============================
0            line write                    {line, 6'b0}     all ones    line        0
1            line write, poisoned          {line, 6'b0}     all ones    line        0
2            fill read                     {line, 6'b0}     all ones    0           {1'b1, 5'b0, bank, entry}
3            load read                     L2 address       L2 mask     0           {1'b0, 5'b0, token}
8 + *op*     atomic, *op* = type[7:5]      L2 address       L2 mask     L2 data     {1'b0, 5'b0, token}
===========  ============================  ===============  ==========  ==========  ==============================

Types 4 to 7 are not used. *bank* is the 2-bit bank number, *entry* the 2-bit
fill entry of that bank, and *token* the 4-bit token of the load or atomic, so
at most 16 fill reads and 16 loads and atomics are outstanding at a time. An id
is not used again before the controller has returned the response to its
previous request.

5.2 Line contents
-----------------

A line write carries the whole line. Each nibble that a store wrote holds the
data of the last store to write it in acceptance order, and the other nibbles
hold the memory data that a fill read of the line returned. A poisoned word is
the exception (section 7). A line that stores filled completely is written
without a fill read.

A line is written to the controller in these cases:

* when its 128 nibbles are all valid (after its fill returns, if one is
  outstanding), without waiting for other requests to its line and within a
  bound that does not depend on requests to other lines,
* when a load, atomic or flush to the line arrives at its bank while the line
  holds stores, after a fill read,
* when its set runs out of free ways and the line is the set's pseudo-LRU
  partial line without a fill outstanding (section 6, case 7), after a fill
  read.

A partial line that meets none of these cases stays in the design. A flush to
its line writes it out. A core reset discards all lines without writing them.

5.3 Responses
-------------

The controller answers each fill read, load read and atomic with one response
whose ``mc_rsp_id`` is the request's ``mc_req_id``. Line writes get no
response. The controller completes requests to one line in the order that it
receives them, and it may return responses to different lines in any order. The
data of a load or atomic response is returned on the L2 response port
unchanged.

The returned data of a fill is merged under the inverse of the nibble mask.
A fill response with a status other than 0 marks poisoned the words that the
fill writes, so the line write that completes the line has ``mc_req_type`` 1
and is counted as section 7 describes. If stores have made the line full
before such a fill returns, the fill adds no data and the line write is not
poisoned. A fill with status 0 is checked by the line's own words only.

6. Ordering
===========

Requests that meet on one line, set or resource have the outcomes listed in the
following table. Where the table says the order is free, the testbench must
accept any order and check only the result.

====  ============================================  ==============================
Case  Requests that meet                            Outcome
====  ============================================  ==============================
1     Stores to one line                            Merged in acceptance order. Where two stores write one nibble, the later store's value is written to the controller. A store behind the parked store of its line waits for it, and so does a load, atomic or flush.
2     Store, then a load or atomic to its line      The store is in a line write that is presented on ``mc_req`` before the load read or atomic.
3     Load or atomic, then a store to its line      The store is not in any line write presented before the load read or atomic. The store waits until the line write and the release have been sent, then allocates a new line.
4     Store, then a flush to its line               The flush response is sent no earlier than the first cycle in which the line write holding the store is presented on ``mc_req``. With no pending store to the line, the response is sent without controller traffic.
5     Loads, atomics and flushes to one line        Load reads and atomics are presented on ``mc_req`` in acceptance order. Flush responses and the L2 responses of loads and atomics are in any order. Each keeps its order with the stores to the line as in cases 2 to 4.
6     Requests to different lines                   Order free. Line writes, fill reads, load reads and atomics of different lines can be presented in any order.
7     Stores to one set with all ways in use        When a store takes the last free way of its set, the fill of the set's least recently used (pseudo-LRU) partial line without an outstanding fill is started. If no fill entry is free at that moment, the next store that finds no free way starts it. A store that finds no free way waits in the bank's parking entry (one per bank), and later requests to other lines go on. Which line is evicted is free, and the memory image is the same.
8     Store to a line whose fill read is            The store is merged into the line. The fill fills only nibbles that are
      outstanding                                   still invalid when it is merged.
9     Line becomes full while its fill read is      The line stays in its way until the fill returns, and it is then written once with the stores' data. The fill data is not used.
      outstanding
10    Store already in the merge pipeline when      The store is merged before the fill. The fill never overwrites a valid
      the fill for its line arrives                 nibble.
11    Store accepted after the fill of its line     The store waits and then allocates a new line, because a fill closes its
      has entered the merge pipeline                line to new hits.
12    Release against later messages of one side    Each side's messages (banks 0 and 1 west, banks 2 and 3 east) are handled strictly in order. A load read or atomic is presented before any line write or fill read that its side created after its release. A line write that its bank could not send at once counts as created when its line became full. Across the two sides the order is free.
13    L2 responses                                  Order free across ids.
14    Controller responses                          Any order across lines. Each response is matched by its id.
15    Register write to ``ERR_INJECT`` and stores   Section 7.
16    Register access and core reset                Section 9.4.
====  ============================================  ==============================

7. Errors and Poison
====================

Each 64-bit word of a stored line is protected by a SEC-DED (72,64) code. A
single-bit error in a word that is not poisoned is corrected when the word is read for a merge or a line
write, and it is neither counted nor reported. A word that is found
uncorrectable is marked poisoned and stays poisoned until its line is written.
Later stores are merged into its data as read. The line write of such a line
has ``mc_req_type`` 1, the poisoned word carries its data as read, and the
other words carry corrected data. Each line write of type 1 increments
``POISON_COUNT`` once and sets ``STATUS.poison_seen``. Only words with at least
one valid nibble are checked, so stale array contents after reset never cause
an error.

Errors are injected through ``ERR_INJECT``. When ``arm_single`` or
``arm_double`` is 1, the next store of a defined format to leave the L2 port
register is stored with data bit 0, or data bits 0 and 1, of its lowest written
word inverted after encoding. The word is the lowest *w* (0 to 7, line bits
``[64w+63:64w]``) in which the store writes at least one nibble. That store
clears both arm bits, and with both set the double error is injected. A store
whose nibble mask is zero also clears them and injects nothing. A store
accepted shortly before the write to ``ERR_INJECT`` can take the injection, so
the testbench arms it with no store waiting at the L2 port when it needs to
know which store is hit. A write to ``ERR_INJECT`` in the cycle that a store
takes the injection arms it again.

A single injected error in a word that is not poisoned is corrected and does
not change the line write. In a poisoned word it is not corrected, so the word
stays poisoned and its data bit 0 can reach the line write inverted. A
double error makes the line write poisoned as described above, with the two
data bits inverted in the poisoned word unless a later store wrote them again.
This holds also when the store that takes the injection completes the line and
the line is written at once. Inverted bits in a nibble that no store wrote take
the fill data.

8. Registers
============

8.1 Register map
----------------

``reg_addr`` is a word address. Unused addresses, and bits that the table does
not list, read 0 and ignore writes. The registers are listed in the following
table.

=========  ====================  ===================  =============  ==================================
Address    Name                  Access               Reset          Fields
=========  ====================  ===================  =============  ==================================
0x000      ``ID``                RO                   0x5746_0001    Constant
0x001      ``CONTROL``           RW                   0x0000_0001    [0] ``sensor_enable``
0x002      ``STATUS``            RO, W1C              0x0000_0000    [0] ``poison_seen`` (W1C), [1] ``bad_request_seen`` (W1C), [8] ``sensor_valid`` (RO)
0x003      ``ERR_INJECT``        RW                   0x0000_0000    [0] ``arm_single``, [1] ``arm_double``, both clear themselves (section 7)
0x004      ``POISON_COUNT``      RO, clear on write   0x0000_0000    Line writes of type 1 taken by the controller
0x005      ``BAD_REQ_COUNT``     RO, clear on write   0x0000_0000    Stores dropped for a reserved format
0x006      ``STORE_COUNT``       RO, clear on write   0x0000_0000    Stores accepted with a defined format
0x007      ``LINE_WRITE_COUNT``  RO, clear on write   0x0000_0000    Line writes (types 0 and 1) taken by the controller
0x008      ``TEMPERATURE``       RO                   0x0000_0000    [11:0] last sensor code, [31] valid
=========  ====================  ===================  =============  ==================================

The four counters are 32 bits wide and saturate at 0xFFFF_FFFF. A write of any
value clears a counter, and an event in the cycle of the clear is still
counted, so the counter then reads 1. ``STORE_COUNT`` includes stores whose
nibble mask is zero. ``STATUS`` bits 0 and 1 are sticky and cleared by writing
1, and an event in the cycle of the clear keeps the bit set. All registers
return to their reset values on a core reset and keep their values through a
register port reset.

The counters and ``STATUS`` bits show an event at these ``clk`` edges:

* a line write, poisoned or not, at the edge after the controller takes it,
* a store of a reserved format at the edge after its transfer,
* a store of a defined format at the edge at which it leaves the L2 port
  register, which is the edge after its transfer or, while the steer entry of
  its bank is taken, a later edge.

A register access is performed at one ``clk`` edge between ``reg_req`` rising
and ``reg_ack`` rising.

While ``sensor_enable`` is 1, the sensor converts once every 64 sensor clock
periods (512 ``clk`` cycles). ``TEMPERATURE`` holds the code of the last
finished conversion, and its bit 31 and ``STATUS.sensor_valid`` are set by the
first conversion after a core reset. With ``sensor_enable`` at its reset value,
the first code is valid within 640 ``clk`` cycles after ``rst_n`` rises.
Clearing ``sensor_enable`` stops the conversions and keeps the last code. After
``sensor_enable`` is set, a conversion finishes within 640 ``clk`` cycles.

8.2 Register handshake
----------------------

The register port uses a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them stable while ``reg_req`` is 1.
2. The design performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host drops ``reg_req``.
4. The design drops ``reg_ack``. The host raises ``reg_req`` again only after
   it has seen ``reg_ack`` at 0.

The request and acknowledge cross between ``reg_clk`` and ``clk`` through
two-stage synchronizers. With both clocks running and neither reset asserted,
``reg_ack`` rises within 12 ``reg_clk`` cycles of ``reg_req`` rising, and
falls within 12 ``reg_clk`` cycles of ``reg_req`` falling.

9. Clocks and Resets
====================

9.1 Clocks
----------

The clocks are listed in the following table. ``clk`` and ``reg_clk`` must run
during and after each reset.

==============  ==========  ==========  ======================================
Clock           Period      Frequency   Source
==============  ==========  ==========  ======================================
``clk``         740.7 ps    1.35 GHz    port ``clk``
``clk_sensor``  5925.6 ps   168.75 MHz  ``clk`` divided by 8 in the spine
``reg_clk``     4.0 ns      250 MHz     port ``reg_clk``, asynchronous to ``clk``
==============  ==========  ==========  ======================================

9.2 Resets
----------

Both resets assert asynchronously and are released through two-stage
synchronizers. Their domains and minimum lengths are listed in the following
table.

===============  ====================================  ======================  ======================
Reset            Resets                                Minimum length          Covers
===============  ====================================  ======================  ======================
``rst_n``        core and sensor domains (spine,       32 ``clk`` cycles       two synchronizer stages, four ``clk_sensor`` periods, five ``reg_clk`` edges
                 banks, sensor interface, registers)   (23.7 ns)
``reg_rst_n``    ``reg_clk`` front end of the          4 ``reg_clk`` cycles    two synchronizer stages and two
                 register port                         (16 ns)                 cycles of synchronous reset
===============  ====================================  ======================  ======================

The length of ``rst_n`` follows from its slowest clock. Four ``clk_sensor``
periods are 4 · 8 = 32 ``clk`` cycles, which gives the sensor interface
registers their synchronous reset even at the divided rate. (The divider's
clock gate is held open during reset, so they see more edges than that.) The
same 23.7 ns spans at least five ``reg_clk`` edges (23.7 / 4.0 = 5.9).

9.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. The port
states during each reset are given in the following table.

====================================  =======================================
Port                                  While the reset is asserted
====================================  =======================================
``l2_req_ready``                      0 from ``rst_n`` falling, without waiting for a clock edge
``l2_rsp_valid``, ``mc_req_valid``    0 from the first ``clk`` edge after ``rst_n`` falls
``mc_rsp_valid``                      Ignored while the core is in reset
``reg_ack``                           0 while ``reg_rst_n`` is low
``reg_ack``, ``reg_rdata``            An access that overlaps a core reset ends with ``reg_ack`` = 1 and ``reg_rdata`` = 0 (section 9.4)
====================================  =======================================

A core reset discards all lines, tokens and held requests. Stores that were
accepted and not yet written are lost, and loads, atomics and flushes in flight
get no response. The L2 slice and the controller share ``rst_n`` and drop their
own state with it, so no transfer is outstanding across a core reset and no
controller response for an old request arrives after it. A controller request
that is still presented in the cycle in which ``rst_n`` falls is dropped by the
controller with its own reset.

After ``rst_n`` rises, the L2 slice may present a request in the first cycle.
It is taken at the first rising ``clk`` edge that samples ``l2_req_ready``
at 1. ``l2_req_ready`` is sampled 1 at the eighth rising ``clk`` edge after
``rst_n`` rises at the latest, and normally at the third.

9.4 Reset of one domain
-----------------------

A core reset alone (``rst_n`` low, ``reg_rst_n`` high) resets the spine, the
banks, the sensor interface and all registers. The register port front end
keeps running and sees the core reset through its own synchronizer and one
more ``reg_clk`` register. That register falls at the first ``reg_clk`` edge
after ``rst_n`` falls, or at the second when ``rst_n`` falls within the setup
and hold window of the first, and it rises at the third ``reg_clk`` edge
after ``rst_n`` rises. While it is low the core counts as being in reset.

An access overlaps a core reset when the front end sees ``reg_req`` while the
core counts as being in reset and before ``reg_ack`` has risen. The front end
ends such an access itself with ``reg_ack`` = 1 and ``reg_rdata`` = 0, and the
host completes the handshake as usual. The access has no effect that outlasts
the reset, so a write that overlaps a core reset leaves the registers at their
reset values.

An access that the front end completes at the ``reg_clk`` edge at which its
core reset register falls was performed before the reset. A read returns the
register's value from before the reset, and a write took effect and is then
undone by the reset. A request that the front end first sees at that edge is
ended one edge later as an overlapping access.

An access whose ``reg_req`` rises 8 or more ``reg_clk`` cycles after ``rst_n``
rises is performed normally. One whose ``reg_req`` rises earlier is either
performed or ended with ``reg_rdata`` = 0 and no effect. After a core reset the
core side accepts a new request only once it has seen its synchronized request
at 0, so an access is not performed twice. If ``rst_n`` falls after
``reg_ack`` has risen, the access is complete, ``reg_rdata`` holds, and
``reg_ack`` falls after ``reg_req`` falls.

A register port reset alone (``reg_rst_n`` low, ``rst_n`` high) resets the
front end only. Lines, traffic and register contents are kept. An access in
flight is abandoned. A write in flight takes effect completely or not at all,
and a read in flight returns no data. ``reg_ack`` is 0 from ``reg_rst_n``
falling until the front end has left its reset, two ``reg_clk`` edges after
``reg_rst_n`` rises. The host keeps ``reg_req`` at 0 while ``reg_rst_n`` is
low. A request raised after ``reg_rst_n`` rises is held until the front end
has left its reset and the core side has finished any abandoned access, and
is then performed normally. It is acknowledged within 12 ``reg_clk`` cycles of
``reg_req`` rising or of the front end leaving its reset, whichever is later.

When both resets are asserted together, each domain behaves as above. A
request that the front end sees while the core still counts as being in reset
is ended with ``reg_rdata`` = 0 and not performed, as for a core reset alone.

10. Test Mode
=============

In functional operation ``scan_en`` and ``test_mode`` are 0. In scan shift both
are 1, the scan flops shift at up to 100 MHz, and the sensor domain is clocked
by ``clk`` instead of ``clk_sensor``. Chain 39 shifts on ``reg_clk``, and all
other chains shift on ``clk``. The design has 40 scan chains, assigned as in
the following table. Synchronizer flops are not on any chain.

==================  ===================  =====================================
Inputs              Outputs              Chains
==================  ===================  =====================================
``scan_in[7:0]``    ``scan_out[7:0]``    8 chains of ``u_bank0``
``scan_in[15:8]``   ``scan_out[15:8]``   8 chains of ``u_bank1``
``scan_in[23:16]``  ``scan_out[23:16]``  8 chains of ``u_bank2``
``scan_in[31:24]``  ``scan_out[31:24]``  8 chains of ``u_bank3``
``scan_in[38:32]``  ``scan_out[38:32]``  7 chains of the spine
``scan_in[39]``     ``scan_out[39]``     Register port chain of the spine (48 flops)
==================  ===================  =====================================

11. Performance
===============

The performance figures and their limits are listed in the following table.
The figures are measured by the testbench and recorded in the runs table.

==============================  ==========  ==================================
Figure                          Limit       Conditions
==============================  ==========  ==================================
``bench_store_gbytes_per_s``    ≥ 86.4      Sustained workload of full-line stores spread over the four banks, ``mc_req_ready`` at 1. One 64-byte store per cycle is 64 B / 740.7 ps = 86.4 GB/s.
``bench_load_pass_cycles``      ≤ 8         Load to a line without pending stores in bank 0 or 3, design idle, ``mc_req_ready`` at 1.
==============================  ==========  ==================================

The load pass-through is counted from the L2 handshake edge (edge 0) to the
edge at which the controller takes the load read. Without contention it is 8
cycles for the outer banks (0 and 3) and 6 cycles for the inner banks (1 and
2).

A single bank allocates at most one new line every two cycles, because a tag
write takes a cycle of its single-port tag arrays. Full-line stores that all
miss in one bank (a column of lines at a 4,096-byte pitch) are therefore
limited to 64 B per two cycles, 43.2 GB/s, at the design's merge width of 64
bytes (``MERGE_BYTES``). At a merge width of 16 bytes the column takes five
cycles a line (17.3 GB/s). Rows of 4,000 bytes at a 4,096-byte pitch leave
half lines that share one set, and their throughput with a controller latency
of at least 100 cycles is reported beside the sustained figure.
