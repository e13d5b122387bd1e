==================================
Bryony-L2P interface specification
==================================

1 Function
==========

Bryony-L2P translates the logical pages of a DRAM-less SSD controller into
physical pages. It takes one 96-bit request per cycle on the north edge and
answers every request with exactly one 48-bit response on the south edge. The
map is kept in host memory as one directory of segment pointers per namespace,
each pointing to a segment of 2048 map lines of sixteen 32-bit entries. Four
slices cache map lines. A miss walks the directory and fetches the line over a
128-bit AXI4 master, and an update writes its entry through to the host copy.
Table bases and invalidation commands are set over a 32-bit AHB-Lite slave on
the fabric clock.

A transfer on a valid/ready port takes place at a rising clock edge at which
valid and ready are both sampled high. Cycle counts refer to ``clk`` unless
``hclk`` is named. Bit fields are written ``[msb:lsb]`` and concatenations
``{a, b}`` as in SystemVerilog.

2 Top-level ports
=================

2.1 Clocks, resets and test
---------------------------

The table below lists the clock, reset and test ports of ``l2p_top``.

===============  =====  =====  =====  ==================================================
Port             Dir    Width  Clock  Meaning
===============  =====  =====  =====  ==================================================
``clk``          in     1      own    core clock, 850 MHz (1176 ps)
``rst_n``        in     1      async  core reset, active low, asserted asynchronously,
                                      released through a two-stage synchronizer
``hclk``         in     1      own    fabric clock, 333 MHz (3000 ps), asynchronous
                                      to ``clk``
``hresetn``      in     1      hclk   fabric reset, active low, synchronous to
                                      ``hclk``, taken directly by the AHB-Lite slave
``scan_en``      in     1      test   scan shift enable, 0 in functional mode
``test_mode``    in     1      test   test mode, 1 in scan shift, 0 in functional mode
``scan_in``      in     22     test   scan chain inputs (section 2.5)
``scan_out``     out    22     test   scan chain outputs, tied low in RTL
===============  =====  =====  =====  ==================================================

2.2 Requests and responses
--------------------------

The request port on the north edge and the response port on the south edge
are listed below. Both are valid/ready ports on ``clk``.

==============  =====  =====  =====  ==================================================
Port            Dir    Width  Clock  Meaning
==============  =====  =====  =====  ==================================================
``req_valid``   in     1      clk    request present
``req_ready``   out    1      clk    request taken at this edge if ``req_valid``,
                                     driven from a register gated by the core
                                     reset
``req_data``    in     96     clk    request word (section 3.1)
``rsp_valid``   out    1      clk    response present, driven from a register
``rsp_ready``   in     1      clk    response taken at this edge if ``rsp_valid``
``rsp_data``    out    48     clk    response word (section 3.2)
==============  =====  =====  =====  ==================================================

A sender holds ``req_valid`` and ``req_data`` unchanged from the cycle in
which it asserts ``req_valid`` until the transfer, and never waits for
``req_ready`` before asserting ``req_valid``. The block holds ``rsp_valid``
and ``rsp_data`` in the same way. ``rsp_ready`` can be held low for any time.

2.3 AXI4 master
---------------

The AXI4 master ports are listed below, all on ``clk``. Signals that AXI4
defines and this port omits (``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS``,
``AxREGION`` and the user signals) take their default values at the slave.

==================  =====  =====  =====  ==================================================
Port                Dir    Width  Clock  Meaning
==================  =====  =====  =====  ==================================================
``m_axi_arid``      out    8      clk    read ID (section 5.1)
``m_axi_araddr``    out    48     clk    read byte address
``m_axi_arlen``     out    8      clk    beats minus one, 3 for a map line, 0 for a
                                         directory fetch
``m_axi_arsize``    out    3      clk    always 4 (16 bytes)
``m_axi_arburst``   out    2      clk    always 1 (INCR)
``m_axi_arvalid``   out    1      clk    read address valid
``m_axi_arready``   in     1      clk    read address ready
``m_axi_rid``       in     8      clk    read data ID
``m_axi_rdata``     in     128    clk    read data
``m_axi_rresp``     in     2      clk    read response, bit 1 set means error
``m_axi_rlast``     in     1      clk    last beat of a burst
``m_axi_rvalid``    in     1      clk    read data valid
``m_axi_rready``    out    1      clk    read data ready, high except in reset
``m_axi_awid``      out    8      clk    write ID, ``{slice, 5'b0}``
``m_axi_awaddr``    out    48     clk    write byte address of one entry
``m_axi_awlen``     out    8      clk    always 0
``m_axi_awsize``    out    3      clk    always 2 (4 bytes)
``m_axi_awburst``   out    2      clk    always 1 (INCR)
``m_axi_awvalid``   out    1      clk    write address valid
``m_axi_awready``   in     1      clk    write address ready
``m_axi_wdata``     out    128    clk    new entry in all four 32-bit lanes
``m_axi_wstrb``     out    16     clk    one 4-byte lane enabled
``m_axi_wlast``     out    1      clk    always 1
``m_axi_wvalid``    out    1      clk    write data valid
``m_axi_wready``    in     1      clk    write data ready
``m_axi_bid``       in     8      clk    write response ID
``m_axi_bresp``     in     2      clk    write response, bit 1 set means error
``m_axi_bvalid``    in     1      clk    write response valid
``m_axi_bready``    out    1      clk    write response ready, high except in reset
==================  =====  =====  =====  ==================================================

2.4 AHB-Lite slave
------------------

The AHB-Lite slave ports are listed below, all on ``hclk``. The names map to
the AHB-Lite signals given in the last column.

==================  =====  =====  =====  ==========  ========================================
Port                Dir    Width  Clock  AHB-Lite    Meaning
==================  =====  =====  =====  ==========  ========================================
``ahb_sel``         in     1      hclk   HSELx       slave selected
``ahb_addr``        in     12     hclk   HADDR       byte address, bits [1:0] ignored
``ahb_trans``       in     2      hclk   HTRANS      0 IDLE, 1 BUSY, 2 NONSEQ, 3 SEQ
``ahb_write``       in     1      hclk   HWRITE      1 write, 0 read
``ahb_size``        in     3      hclk   HSIZE       ignored, every access is a word
``ahb_wdata``       in     32     hclk   HWDATA      write data, data phase
``ahb_ready``       in     1      hclk   HREADY      previous transfer complete
``ahb_readyout``    out    1      hclk   HREADYOUT   low to extend the data phase
``ahb_rdata``       out    32     hclk   HRDATA      read data, data phase
``ahb_resp``        out    1      hclk   HRESP       0 OKAY, 1 ERROR
==================  =====  =====  =====  ==========  ========================================

2.5 Scan chains
---------------

The scan ports connect the chains below. Chains are stitched by the flow, enter
on the north edge and leave on the south edge. No chain mixes ``clk`` and
``hclk`` flops, and no chain holds more than 2,000 flops.

================  =====================  ======
Bits              Chains                 Clock
================  =====================  ======
``[3:0]``         ``u_slice_nw`` 0 to 3  clk
``[7:4]``         ``u_slice_ne`` 0 to 3  clk
``[11:8]``        ``u_slice_sw`` 0 to 3  clk
``[15:12]``       ``u_slice_se`` 0 to 3  clk
``[20:16]``       top chains 0 to 4      clk
``[21]``          top chain 5            hclk
================  =====================  ======

3 Requests and responses
========================

3.1 Request word
----------------

A request word ``req_data[95:0]`` has the fields below.

===========  ========  ==================================================
Bits         Field     Meaning
===========  ========  ==================================================
``[95:94]``  opcode    0 lookup, 1 update, 2 and 3 malformed
``[93:90]``  ns        namespace, 0 to 15
``[89:80]``  tag       returned unchanged in the response
``[79:45]``  page      logical page, 35 bits
``[44:32]``  reserved  must be zero, else the request is malformed
``[31:0]``   new_ppa   new physical page of an update, ignored for a lookup
===========  ========  ==================================================

3.2 Response word and status
----------------------------

A response word is ``rsp_data[47:0] = {tag[9:0], physical_page[31:0],
status[5:0]}``. The status is one-hot. The table gives each status and the
physical page returned with it.

===  ==========  ============================================  ==========================
Bit  Status      Given when                                    ``physical_page``
===  ==========  ============================================  ==========================
0    HIT         the request was answered on its first pass    lookup: the entry.
                 through the slice pipeline                    update: the entry before
                                                               the update
1    FILLED      the request was answered by a replay after    as for HIT
                 a walk
2    UNMAPPED    the segment pointer is not present            0
3    BUS_ERROR   the directory fetch or the line fetch had     0
                 an R error
4    MALFORMED   opcode 2 or 3, or a reserved bit set          0
5    REFUSED     an update to a line of a flash-resident       the entry, unchanged
                 segment, nothing is written
===  ==========  ============================================  ==========================

An update answered HIT or FILLED writes ``new_ppa`` into the entry, and its
response carries the value that the entry held just before, that is, after
every earlier accepted update of that entry. A request answered UNMAPPED,
BUS_ERROR or REFUSED changes nothing.

A malformed request is answered by the spine without entering a slice and is
counted in ERR_MALFORMED. Its response can leave before or after the responses
of requests accepted earlier.

4 Address formation
===================

4.1 Line, slice, set and tag
----------------------------

Each request is placed by its namespace ``ns`` and logical page as below.
The slice is a hash, so a line has exactly one slice and one set.

=======================  ======================================  ======
Quantity                 Value                                   Bits
=======================  ======================================  ======
line ``L``               ``page[34:4]``                          31
entry ``e``              ``page[3:0]``                           4
slice                    ``L[1:0] ^ L[9:8] ^ ns[1:0]``           2
set                      ``L[7:2] ^ L[13:8] ^ {2'b00, ns}``      6
stored tag               ``{valid, ns, L[30:8]}``                28
data SRAM address        ``{set, e[3:2]}``                       8
entry in the SRAM word   bits ``[32*e[1:0] +: 32]``              32
segment                  ``L[30:11]``                            20
line in segment          ``L[10:0]``                             11
=======================  ======================================  ======

Slices 0 to 3 are the instances ``u_slice_nw``, ``u_slice_ne``,
``u_slice_sw`` and ``u_slice_se``. Each slice holds 64 sets of 4 ways. Fill
beat ``k`` of a line writes data SRAM address ``{set, k}``.

4.2 Directory and segment pointers
----------------------------------

The directory of namespace ``ns`` is an array of 2\ :sup:`20` segment
pointers of 32 bits at byte address ``{DIR_BASE[ns], 16'h0000}``. A pointer
has the fields below.

==========  ==============  ============================================
Bits        Field           Meaning
==========  ==============  ============================================
``[31]``    present         0 means the segment is unmapped
``[30]``    flash-resident  the segment is read through the flash window
``[29:0]``  base            segment base, address bits ``[46:17]``
==========  ==============  ============================================

The segment base, address bits ``[47:17]`` of the segment, is
``{1'b0, ptr[29:0]}`` for a host segment and
``FLASH_BASE[30:0] + {1'b0, ptr[29:0]}`` for a flash-resident segment (a
31-bit sum, carry dropped).

The directory entry address is ``{DIR_BASE[ns], 16'h0000} + {segment,
2'b00}``, a 48-bit sum with the carry dropped. A directory fetch reads the
16-byte beat at that address with bits ``[3:0]`` cleared. The pointer of
``segment`` lies in beat bits ``[32*segment[1:0] +: 32]``, and the directory
cache keeps the pointer pair in bits ``[64*segment[1] +: 64]``.

The directory cache at the top holds pointer pairs ``P = {ns,
segment[19:1]}`` in 256 sets of 4 ways, with set ``segment[8:1] ^ {ns,
4'b0000}``, way tag ``{valid, ns, segment[19:9]}`` and pseudo-LRU
replacement. A pair is installed whether or not its pointers are present.

Two directories or two present pointers must not reach the same map line. A
directory word changed in host memory takes effect after an invalidation of
its namespace, and until then the block can use either pointer.

4.3 Line and write-through addresses
------------------------------------

The addresses that the block issues are formed as below, with ``base`` the
31-bit segment base of section 4.2.

==================  ==============================================  ===========
Address             Value                                           Alignment
==================  ==============================================  ===========
map line (AR)       ``{base, L[10:0], 6'b000000}``                  64 bytes
directory (AR)      directory entry address with ``[3:0]`` cleared  16 bytes
write-through (AW)  ``{base, L[10:0], e, 2'b00}``                   4 bytes
==================  ==============================================  ===========

5 AXI4 master
=============

5.1 IDs
-------

An ID is ``{source[2:0], index[4:0]}``. Sources 0 to 3 are slices 0 to 3,
whose read index is the walk-queue entry (0 to ``WALK_DEPTH`` - 1, where
``WALK_DEPTH`` is 8). Source 4 is the directory cache, whose read index is
its miss entry (0 to 3). Every write-through of slice ``s`` uses
``AWID = {s, 5'b00000}``. A read ID is not issued again until the last beat
of its previous burst has been taken. At most 36 reads are outstanding.

5.2 Transfers
-------------

The block issues the three kinds of transfer below. Every field is constant
for a kind except the ID, the address and the write data.

=============  =====  =====  ======  ===========  ==============================
Kind           AxLEN  Beats  AxSIZE  Burst        Data
=============  =====  =====  ======  ===========  ==============================
map line       3      4      4       INCR         beat ``k`` holds entries
                                                  ``4k`` to ``4k+3``, entry
                                                  ``4k+j`` in bits ``[32j +: 32]``
directory      0      1      4       INCR         four pointers (section 4.2)
write-through  0      1      2       INCR         ``WDATA = {4{entry}}``,
                                                  ``WSTRB = 16'h000F << 4*e[1:0]``,
                                                  ``WLAST = 1``
=============  =====  =====  ======  ===========  ==============================

5.3 Handshakes and ordering
---------------------------

``ARVALID``, ``AWVALID`` and ``WVALID`` are driven from registers and, once
asserted, hold with their payload until the handshake. Every write-through
has one AW and one W transfer. W transfers follow the order of their AW
transfers, and a W transfer can complete before, with or after its AW
transfer.

``RREADY`` and ``BREADY`` are low while the core is in reset and high in
every other cycle, so the block never stalls R or B. Every read beat has a
place reserved before its AR is issued.

The slave can return R beats of different IDs interleaved at any beat, and
returns the beats of one burst in address order with ``RLAST`` on the last.
``RRESP`` and ``BRESP`` values 0 (OKAY) and 1 (EXOKAY) mean success, 2
(SLVERR) and 3 (DECERR) mean error. A read burst with an error on any beat
fails as a whole.

The block orders its transfers as follows.

* Reads of different sources are issued in any order.
* A map-line read of line ``L`` is not issued while a write-through to ``L``
  is waiting for its B response. The host copy that is fetched therefore
  holds every earlier write-through of that line.
* The write-throughs of one slice share one AWID, so the slave completes them
  and returns their B responses in issue order. A slice issues its
  write-throughs in the order of section 8.3.
* Write-throughs of different lines, and of different slices, are issued in
  any order.

6 AHB-Lite slave and registers
==============================

6.1 Transfers
-------------

An address phase is taken at an ``hclk`` edge at which ``ahb_sel``,
``ahb_trans[1]`` and ``ahb_ready`` are high and ``hresetn`` is high. IDLE and
BUSY transfers get a zero-wait OKAY and have no effect. Every access is a
word access. Bits ``[1:0]`` of the address are ignored, and a byte or
halfword write writes the whole word with ``ahb_wdata``.

* A read has no wait state. ``ahb_rdata`` is valid in the data phase.
* A write to 0x000 to 0x048 has no wait state when no configuration transfer
  is in flight. Otherwise ``ahb_readyout`` is low until the transfer in flight
  has ended. The register is written at the end of the data phase, and a new
  configuration transfer starts (section 8.6).
* A write to a read-only register (0x04C to 0x05C) is ignored with a
  zero-wait OKAY.
* An access to any offset from 0x060 to 0xFFC gets the two-cycle ERROR
  response (``ahb_readyout`` low and ``ahb_resp`` high, then both high) and
  has no effect.

From the first ``hclk`` edge at which ``hresetn`` is sampled low until it is
sampled high again, ``ahb_readyout`` is high, ``ahb_resp`` is low and no
transfer is taken.

6.2 Register map
----------------

The registers are listed below. Unlisted bits read 0 and ignore writes.

============  ===============  ======  =====  ==============================================
Offset        Name             Access  Reset  Contents
============  ===============  ======  =====  ==============================================
0x000 + 4*ns  DIR_BASE0 to 15  RW      0      ``[31:0]`` directory base of namespace ``ns``,
                                              address bits ``[47:16]``
0x040         FLASH_BASE       RW      0      ``[30:0]`` flash read-window base, address
                                              bits ``[47:17]``
0x044         CTRL             RW      0      ``[0]`` ENABLE
0x048         INVAL            W       0      ``[0]`` GO, ``[1]`` BY_NS, ``[7:4]`` NS.
                                              Reads 0
0x04C         STATUS           RO      n/a    ``[0]`` ACCEPTING, ``[1]`` BUSY, ``[2]`` XFER
0x050         ERR_R            RO      0      ``[15:0]`` failed fetches (line and
                                              directory), saturating
0x054         ERR_B            RO      0      ``[15:0]`` failed write-throughs, saturating
0x058         ERR_MALFORMED    RO      0      ``[15:0]`` malformed requests, saturating
0x05C         ID               RO      fixed  ``32'h4C32_5001``
============  ===============  ======  =====  ==============================================

The STATUS bits have the meanings below.

=========  ============================================================
Bit        Meaning
=========  ============================================================
ACCEPTING  the core is enabled and not applying a copy, resetting or
           running a pass
BUSY       the core is in reset, draining, loading a copy or running a
           pass
XFER       a configuration transfer is in flight, set from the data phase
           of the write until the core has taken the copy. A copy with
           ENABLE set is taken at step 3 of section 8.6, one with ENABLE
           clear at once
=========  ============================================================

ACCEPTING, BUSY and the error counters are kept in the core and copied to
``hclk`` by the status return, which repeats continuously. A read shows the
core's state of no more than 16 ``hclk`` cycles before its address phase,
and includes every event that happened earlier than that. The counters clear
on ``rst_n`` and on ``hresetn``, and only then. ERR_R counts one per failed
map-line fetch and one per failed directory fetch. ERR_B counts one per
failed write-through, that is, per B error and per failed write-through
lookup (section 8.4).

7 Slice ports and channels
==========================

7.1 Slice ports
---------------

The ports of ``l2p_slice`` are listed below, all on ``clk``. Every slice port
is registered inside the slice. Every valid input and output is a one-cycle
pulse per transfer, with no ready, and every credit wire pulses once for each
place freed. The payload of each output (``rsp_data``, ``dir_req_*``,
``ar_id``, ``ar_addr``, ``wt_addr`` and ``wt_data``) is loaded only with its
valid and holds its value until the next transfer, which keeps the long wires
to the spine quiet between transfers.

=====================  =====  =====  =====  =====================================================
Port                   Dir    Width  Clock  Meaning
=====================  =====  =====  =====  =====================================================
``clk``                in     1      own    core clock
``rst_n``              in     1      clk    synchronous reset, active low, from the slice's
                                            own reset register in the spine
``scan_en``            in     1      test   scan shift enable
``test_mode``          in     1      test   test mode
``scan_in``            in     4      test   scan chain inputs
``scan_out``           out    4      test   scan chain outputs, tied low in RTL
``req_valid``          in     1      clk    request from the ingress
``req_update``         in     1      clk    1 update, 0 lookup
``req_ns``             in     4      clk    namespace
``req_tag``            in     10     clk    tag
``req_page``           in     35     clk    logical page
``req_ppa``            in     32     clk    new physical page of an update
``req_credit``         out    1      clk    an input-queue place was freed
``rsp_valid``          out    1      clk    response to the egress
``rsp_data``           out    48     clk    response word (section 3.2)
``rsp_credit``         in     1      clk    an egress-queue place was freed
``dir_req_valid``      out    1      clk    directory lookup
``dir_req_id``         out    6      clk    ``{0, walk entry}`` or ``{1, write-through table
                                            entry}``
``dir_req_ns``         out    4      clk    namespace
``dir_req_segment``    out    20     clk    segment ``L[30:11]``
``dir_req_credit``     in     1      clk    a spine dir_req queue place was freed
``dir_rsp_valid``      in     1      clk    directory answer
``dir_rsp_id``         in     6      clk    ID of the lookup answered
``dir_rsp_status``     in     2      clk    0 OK, 1 UNMAPPED, 2 BUS_ERROR
``dir_rsp_flash``      in     1      clk    segment is flash-resident (status OK)
``dir_rsp_base``       in     31     clk    segment base, address bits ``[47:17]`` (status OK)
``ar_valid``           out    1      clk    map-line fetch
``ar_id``              out    5      clk    walk entry
``ar_addr``            out    42     clk    line address bits ``[47:6]``
``ar_credit``          in     1      clk    a spine AR queue place was freed
``fill_valid``         in     1      clk    R beat for this slice
``fill_id``            in     5      clk    ``RID[4:0]``, the walk entry
``fill_data``          in     128    clk    ``RDATA``
``fill_error``         in     1      clk    ``RRESP[1]``
``fill_last``          in     1      clk    ``RLAST``
``wt_valid``           out    1      clk    write-through
``wt_addr``            out    46     clk    entry byte address bits ``[47:2]``
``wt_data``            out    32     clk    new entry
``wt_credit``          in     1      clk    a spine write-through queue place was freed
``wt_done_valid``      in     1      clk    B response of this slice, in issue order
``wt_done_error``      in     1      clk    ``BRESP[1]``
``inval_start``        in     1      clk    start one 64-set pass
``inval_by_ns``        in     1      clk    pass clears only lines of ``inval_ns``
``inval_ns``           in     4      clk    namespace of the pass
``inval_busy``         out    1      clk    pass running
``idle``               out    1      clk    no request, walk, replay, write-back or
                                            write-through in flight
``evt_fill_error``     out    1      clk    a map-line fetch failed
``evt_wt_error``       out    1      clk    a write-through failed (B error or failed
                                            lookup)
=====================  =====  =====  =====  =====================================================

7.2 Channels and credits
------------------------

The channels between a slice and the spine are listed below. A sender with
credits holds a counter that is reset to the receiver's queue depth, sends
only while the counter is above zero, takes one per transfer and gets one
back per pulse on the credit wire. The depths are constants of ``l2p_pkg``.

=========  ==============  ==============  =====================  ==================
Channel    Sender          Credits held    Depth                  Credit wire
=========  ==============  ==============  =====================  ==================
req        ingress         ingress         SLICE_REQ_DEPTH = 8    ``req_credit``
rsp        slice           slice           RSP_QUEUE_DEPTH = 12   ``rsp_credit``
dir_req    slice           slice           SPINE_QUEUE_DEPTH = 2  ``dir_req_credit``
ar         slice           slice           SPINE_QUEUE_DEPTH = 2  ``ar_credit``
wt         slice           slice           SPINE_QUEUE_DEPTH = 2  ``wt_credit``
dir_rsp    directory       none            n/a                    n/a
fill       AXI master      none            n/a                    n/a
wt_done    AXI master      none            n/a                    n/a
=========  ==============  ==============  =====================  ==================

A slice takes one ``dir_rsp``, one ``fill`` beat and one ``wt_done`` in
every cycle. Directory answers come in any order. Fill beats of different
walk entries can interleave at any beat. The slice takes one request per
cycle and reserves a response credit before a request or replay enters the
tag and data read (edge 3 of section 8.1).

``inval_busy`` is high from the clock edge at which the slice samples
``inval_start`` until the pass ends. ``inval_start`` is sent only
while ``idle`` is high and no request is on its way to the slice. ``idle``
can lag the slice's state by two cycles, so the spine takes the slices as
drained only after 15 consecutive cycles in which every slice is idle and no
transfer is on its way to one. ``evt_fill_error`` and ``evt_wt_error`` give
one pulse per event, and pulses can follow in consecutive cycles.

8 Behaviour
===========

8.1 Lookups and updates that hit
--------------------------------

A hit is answered 8 cycles after acceptance, in every slice. The table gives
the register edges of the hit path, counted from the acceptance edge.

====  =====================  =================================================
Edge  Place                  Registered
====  =====================  =================================================
0     spine, north           request in the ingress register (acceptance)
1     spine, centre          slice chosen, credit taken
2     slice                  slice input register
3     slice                  set address in the tag and data SRAMs
4     slice                  tag compare, hit way, 128-bit word, merge compare
                             and walk allocate
5     slice                  32-bit entry and response word
6     spine, beside slice    response stage
7     spine                  mid-spine stage (north pair) or matching stage
                             (south pair)
8     spine, south           south output register, ``rsp_valid`` high
====  =====================  =================================================

With ``rsp_ready`` high and no contention, a request accepted at edge E is
answered with ``rsp_valid`` high from edge E+8, and the response transfer
takes place at edge E+9. Contention is any fill beat, write-back or replay
that takes a data SRAM slot, which delays a new request by one cycle per
slot, and a response of another slice that wins the merge at the south
edge. The specification allows at most 9 cycles from
acceptance to ``rsp_valid``. A slice answers 3 cycles after it samples a
request, from edge 2 to edge 5. Lookups that hit are accepted at one per
cycle, in any mix of slices, while ``rsp_ready`` is high.

An update that hits reads its word at edge 3, merges ``new_ppa`` at edge 5
and writes the word back from edge 6. The write-back waits in a queue of
three entries while fill beats take the data SRAM. A request that reads the
same set, way and word before the write-back lands takes the merged word
from the queue, so every request sees every update accepted before it.

An update that hits a line of a flash-resident segment is answered REFUSED
with the current entry. It writes nothing and issues no write-through.

The slice admits a request to edge 3 only when it holds everything the
request may need: a response credit, a walk entry or a parked record, and
for an update an update word, a write-back queue place and a write-through
table entry. A request whose line has no walk entry reserves a walk entry
whether it will hit or miss, so hits wait in the input queue while every
walk entry is in use. A request whose line has a walk entry, or follows a
request of the same line into edge 3, reserves a parked record in that entry
instead. What turns out not to be needed is given back at edge 4 or 5.
Otherwise the request waits in the slice input queue, and the credits hold
the ingress. Requests leave the input queue in acceptance order. A replay
(section 8.2) is admitted under the same rule, with its response credit and,
for an update, its write-back place and write-through entry. Nothing stalls
at or after edge 4.

8.2 Misses, walks and parking
-----------------------------

A request that misses allocates a walk entry at edge 4, or parks behind the
entry of its line. A request whose line matches an entry still in the walk
queue parks behind it even when its tag hits. Requests to one line are
therefore answered in acceptance order, and a second miss to a line in
flight never issues a second fetch. Requests to different lines are answered
in any order.

A walk proceeds as follows.

1. The entry asks the directory cache for the pointer of its segment. On a
   miss, the directory cache fetches the 16-byte beat that holds it, and one
   fetch serves every waiting lookup of the same pair. The answers to lookups
   merged on one fetch can return in any order.
2. If the pointer is not present, every parked request is answered UNMAPPED
   and nothing is fetched or installed.
3. The entry waits until its set has a way that is neither claimed by
   another entry nor pinned, and until no write-through to its line is
   outstanding. It then claims that way as the victim and issues the AR.
4. The first beat clears the victim's tag and cancels the SRAM writes of
   pending write-backs to that set and way. Their merged words remain
   forwarding sources for requests that read the way before the tag clear.
   Each beat writes one quarter of the line. The last beat writes the tag
   as valid and the flash-resident bit, and pins the way.
5. The parked requests replay through the pipeline against the pinned way in
   their order, updates included. Each is answered FILLED, or REFUSED for an
   update of a flash-resident line.
6. The entry is freed after its last replayed write-back, and only at an
   edge at which no request of its line is at edge 3 or 4. A request that
   reads the tags after the install still parks behind the entry while the
   entry is in the queue, even when its tag hits, so the entry waits for
   it.

Each walk entry parks at most 16 requests, and the slice holds
``2*WALK_DEPTH`` new pages of parked updates. A request that would exceed
either, or that finds every walk entry in use, waits in the input queue.

8.3 Write-through
-----------------

Every update answered HIT or FILLED on a host-resident line writes its new
entry through to the host copy. The write-through is posted, so the response
does not wait for B. The slice enters the line in its table of outstanding
write-throughs, looks up the segment base in the directory cache and then
issues the AW and W transfers of section 5.2. A write-through is complete
when its B response arrives.

The write-throughs of a slice leave in the order in which they entered its
table at edge 5, even when the directory answers to their base lookups
return out of order. An entry whose answer is back waits for every older
entry, and an entry whose lookup failed (section 8.4) is passed over. Updates
of one entry therefore reach the host in acceptance order.

8.4 Errors
----------

The block handles errors as follows.

* R error on a map-line fetch: the error is acted on at the last beat of the
  burst, whichever beat carried it. Every request parked on the walk is
  answered BUS_ERROR and nothing is installed. The victim way, whose tag the
  first beat cleared, stays invalid and is no longer claimed.
  ``evt_fill_error`` pulses and ERR_R counts one.
* R error on a directory fetch: nothing is installed in the directory cache.
  Every walk waiting for that pair answers its parked requests BUS_ERROR.
  Every write-through lookup waiting for it fails as below. ERR_R counts
  one.
* B error: the response of the update was already sent and stands. The
  slice clears the tag of the set and way that held the line, frees the
  table entry, pulses ``evt_wt_error`` and ERR_B counts one. If the line was
  replaced meanwhile, the newer line is cleared instead and is fetched again
  on its next use, which changes no answer. When no fill beat arrives for
  the slice, the clear takes place within 32 cycles of the B transfer, and a
  later lookup of the line fetches the host copy. If the walk of the line is
  still replaying, the clear removes the tag only. The pinned way keeps its
  data, the remaining parked requests replay against it and are answered
  FILLED, and the first request of the line after the entry is freed fetches
  the line again.
* Failed write-through lookup (directory answer BUS_ERROR, UNMAPPED, or OK
  with the flash-resident bit): the write-through is dropped with no AW or W
  and is handled as a B error. The line is invalidated, the table entry is
  freed, ``evt_wt_error`` pulses and ERR_B counts one.
* Malformed request: answered MALFORMED, and counted in ERR_MALFORMED
  between its acceptance and its response.

8.5 Invalidation
----------------

An invalidation clears cached lines and pointer pairs. It runs in three
cases: after every core reset (all), when a configuration copy with ENABLE
set raises the enable or changes a base (all), and when such a copy carries
an INVAL command with GO (all, or by namespace when BY_NS is set). The bases
are DIR_BASE0 to DIR_BASE15 and FLASH_BASE.

An invalidation stops acceptance, waits until every walk and write-through
has finished and every slice is idle, then runs a 64-set pass in each slice
and a 256-set pass in the directory cache, and then resumes acceptance. A
pass by namespace clears only the lines and pointer pairs of that
namespace. A pass clears the flash-resident bits of the lines it clears.
STATUS.BUSY is high and ``req_ready`` is low while it runs.

8.6 Configuration transfer
--------------------------

The registers live on ``hclk`` and the core works from its own copy. Every
write to 0x000 to 0x048 loads the register, then loads a holding register
with the whole set (all bases, ENABLE and the INVAL command), and starts a
transfer to the core. The holding register is loaded only while no transfer
is in flight, and the core takes a copy only while it is not applying the
previous one, so the core's copy is always a whole register set as written.
STATUS.XFER is high while the transfer is in flight. An INVAL command travels
only in the copy that its own write starts. After a core reset, the core asks
for a copy, and the holding register is loaded from the registers as they
stand.

A copy with ENABLE clear only clears the core's enable. Acceptance stops,
and requests, walks and write-throughs in flight finish with the bases the
core holds. The bases and the command in that copy are dropped.

A copy with ENABLE set is applied in the steps below.

1. Acceptance stops (``req_ready`` low).
2. Requests already accepted are answered, and walks and write-throughs
   drain with the old bases. With ``rsp_ready`` held low, the drain waits.
3. The new bases load.
4. The invalidation passes run: all of them if the enable rose or a base
   changed, else the command's scope if the copy carries GO, else none.
5. Acceptance resumes.

To change several bases while enabled, software can clear ENABLE, write the
bases and set ENABLE again, so that the drain and the passes run only once.

8.7 Resets
----------

The two resets act as below. No port takes a transfer while the logic behind
it is in reset.

A core reset (``rst_n`` low) alone clears all core state: cached lines, the
directory cache, walks, parked requests, queues, credits and the error
counters. The reset synchronizer asserts at once, and ``req_ready``,
``rsp_valid``, every AXI valid output, ``RREADY`` and ``BREADY`` are gated
with its output, so they fall in the cycle in which ``rst_n`` falls and stay
low until the core leaves reset. The synchronizer releases at the second
``clk`` edge after ``rst_n`` rises. Every slice and every unit of the spine
takes its reset from its own register fed by the synchronizer, so the core
logic clears one cycle after the synchronizer asserts and leaves reset one
cycle after it releases, all units and slices in the same cycle. Requests
accepted before the reset and not yet answered get no response. AXI
transfers in flight are abandoned. Write-throughs that have not completed
are lost, so the host copy can lack updates answered before the reset. The
AXI slave, which shares ``rst_n``, is reset with the core. After ``rst_n``
rises, the core runs the 64-set passes and the 256-set pass, and asks the hclk side for a copy of the registers as they stand.
``req_ready`` stays low until both passes have ended and a copy with ENABLE
set has been applied, which raises the enable and so runs the passes again
(section 8.6). It is therefore low for at least 64 cycles after ``rst_n``
rises. The AHB-Lite slave keeps working during a core reset.
STATUS is not updated while ``rst_n`` is low. From 16 ``hclk`` cycles after
``rst_n`` rises, it reads BUSY 1 while the passes run, and ACCEPTING 0 until
acceptance resumes. A write during a core reset starts a transfer that
completes after the core leaves reset.

A fabric reset (``hresetn`` low) alone sets the registers to their reset
values and the error counters to zero, and withdraws a transfer in flight.
It does not clear the holding register. Through its synchronizer it clears the
core's enable, so acceptance stops. Requests already accepted are answered,
and walks and write-throughs in flight finish with the bases the core holds.
The core applies no copy while the synchronized fabric reset is asserted, so
after the reset its bases are a whole earlier copy and its enable is clear.
``req_ready`` is low within 8 ``clk`` cycles of the first ``hclk`` edge at
which ``hresetn`` is sampled low. Acceptance resumes only after software
sets ENABLE again, which runs all passes.

The first cycle after each reset behaves as below.

==========================  ===================================================
Port                        First cycle after the reset ends
==========================  ===================================================
north requests              ``req_ready`` is low. A request held on the port is
                            accepted once the passes and the copy are done
south responses             ``rsp_valid`` is low until a response exists
AXI4 master                 every valid output is low. ``RREADY`` and
                            ``BREADY`` rise within 4 cycles of ``rst_n``
                            rising
AHB-Lite slave              an address phase sampled at the first ``hclk``
                            edge with ``hresetn`` high is taken and served
slice ports                 no transfer, except ``inval_start`` of the reset
                            pass, which the spine sends
==========================  ===================================================

9 Requests that meet
====================

The table gives the outcome wherever requests can meet on one address or
resource. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two requests to one line
     - Answered in acceptance order. A later request parks behind a walk
       entry of the line even when its tag hits. One fetch per line in
       flight, since the merge compare at edge 4 catches a miss to a line
       allocated one cycle earlier.
   * - Requests to different lines
     - Answered in any order. A hit can overtake a parked request.
   * - Two updates to one entry
     - Applied in acceptance order. The second returns the first's new
       page. Their write-throughs go out in the same order (section 8.3)
       with one AWID, so the host ends with the later page.
   * - Update, then a request to the same entry
     - The later request returns the new page at any spacing, including
       back to back and while fill beats delay the write-back.
   * - Fill into a set and way with pending write-backs
     - The first beat cancels only their SRAM writes. Their merged words stay
       forwarding sources for requests that read that set and way before
       the tag clear, and such requests return the updated entries. Their
       write-throughs still go out.
   * - Fill against requests to the victim line
     - A request that reads the tags before the tag clear hits the victim
       line, with forwarding. A later one misses and walks, and its fetch
       waits for the victim line's outstanding write-throughs.
   * - Fill against requests to the line being installed
     - A request that reads the tags before the install parks behind the
       walk entry, which is not freed before that request has passed edge 4.
   * - A fifth miss into one set
     - Its AR waits until a way is neither claimed nor pinned. R is never
       stalled.
   * - Write-through, then a fetch of the same line
     - The AR waits until every outstanding write-through of the line has
       its B response, so the fetched copy holds those entries.
   * - Update to a line whose fetch is in flight
     - Parks, is merged into the fetched line on replay, and writes through
       after the install.
   * - Invalidation against walks and write-throughs
     - They never overlap. The passes start after every walk and
       write-through has finished. Requests accepted before acceptance
       stopped are answered from the state before, requests accepted after
       from the cleared state.
   * - Configuration change against traffic
     - Section 8.6. Requests accepted before ``req_ready`` fell are
       answered with the old bases. None is accepted until the new bases
       are loaded and the passes have run.
   * - B error after an answered update
     - The response stands. The way that held the line is cleared (section
       8.4). Replays already running against a pinned way still answer
       FILLED. ERR_B counts one.
   * - Failed directory lookup of a write-through
     - Acts as a B error (section 8.4), with no AW or W issued.
   * - Lookups of one pointer pair from several slices
     - Merged in the directory miss queue into one directory fetch. The
       answers return in any order.
   * - A request to a line without a walk entry while every walk entry is
       in use
     - Waits in the slice input queue until an entry is freed, even when it
       would hit (section 8.1).
   * - R beats of several walks interleaved
     - Taken one per cycle. Each line is installed on its own last beat.
   * - AHB write while a transfer is in flight
     - Waits with ``ahb_readyout`` low until the transfer ends.
   * - Fabric reset during a transfer
     - The core applies the whole copy or none of it. After the reset its
       enable is clear and its bases are a whole earlier copy.
   * - Core reset during traffic
     - Unanswered requests are dropped with no response. The AHB registers
       keep their values and are copied again after the reset.
   * - INVAL with GO while ENABLE is clear
     - The command is dropped.
   * - Responses of several slices in one cycle
     - Leave in any order between slices. Each slice's responses leave in
       the order the slice produced them.
