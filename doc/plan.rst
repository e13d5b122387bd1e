=======================
Bryony-L2P design plan
=======================

1 Design
========

Bryony-L2P is the logical-to-physical map walker of a DRAM-less SSD
controller, built in ASAP7 at 850 MHz. The top level ``l2p_top`` holds four
identical hardened map-cache slices ``l2p_slice`` around a north-south spine.
Requests enter on the north edge, are steered to a slice by a hash of line and
namespace bits, and are answered on the south edge. A miss is walked through
a directory cache in the spine and fetched over a 128-bit AXI4 master. Table
bases are set over an AHB-Lite slave on the fabric clock. The ports,
formats and behaviour are specified in the interface specification.

Each slice caches map lines in 64 sets of 4 ways, indexed by a hash of line
and namespace bits, with the namespace kept in every tag, so that
invalidate-all and invalidate-by-namespace are one 64-set pass. This is the
organization of the TLB in the commit "MMU: Add a TLB to store 4kB page
translations" (a 6-bit hashed index over address and process ID bits, entries
tagged with the process ID) and of the commit "MMU: Implement a page-walk
cache" (valid bits and IDs of all ways kept together, so that invalidate-all
and invalidate-by-ID take 64 cycles). A translation table programmed through
registers on one bus and used on an AXI4 master follows the thesis "Design
and Implementation of an Memory Management Unit (MMU)", section 3.3.

1.1 Units
---------

The spine contains the units below, in data-flow order.

==========================  =====  ================================================
Unit                        Clock  Contents
==========================  =====  ================================================
ingress                     clk    two-entry skid buffer, request check, slice
                                   hash, one credit counter per slice
directory cache             clk    five ``fakeram_256x64`` (four ways of two
                                   pointers, one of four 16-bit way tags),
                                   pseudo-LRU in flops, round-robin lookups,
                                   miss queue merging misses to one pair
AXI master                  clk    AR arbitration of four slices and the
                                   directory, R routing by ID, AW and W from four
                                   slices, B routing, a two-entry stage before
                                   the AR and before the AW/W output registers
egress                      clk    one response queue per slice, merge, output
                                   register
registers                   hclk   AHB-Lite slave, bases, enable, invalidation
                                   command, status, error counters
configuration crossing      both   handshake synchronizers, holding register,
                                   copy to clk, status back to hclk
control                     clk    reset and invalidation sequencing, enable, drain
==========================  =====  ================================================

Each slice contains the units below.

==========================  ==========================================================
Unit                        Contents
==========================  ==========================================================
lookup pipeline             input queue, admission, set hash, four
                            ``fakeram_256x128`` data ways, four ``fakeram7_64x28``
                            tag ways, four-way compare, 128-bit way select, entry
                            select, write-back queue of three entries, each a
                            forwarding source
walk queue                  ``WALK_DEPTH`` (8) entries, single-cycle merge compare and
                            allocate, 16 parked records per entry, a store of
                            ``2*WALK_DEPTH`` new pages, victim claim
fill                        beat writes into the claimed way, tag clear on the first
                            beat, install on the last
line state                  pseudo-LRU (64 x 3 bits) and a flash-resident bit per set
                            and way (256 bits), in flops
write-through               table of eight outstanding write-throughs in update
                            order, base lookup in the directory cache, AW/W
                            requests, completion from B, line check before a fetch
invalidation                one 64-set pass over the tag ways, all or by namespace
SRAM slot arbiter           one access per data way and cycle, in the order fill
                            beat, write-back, replay, new request
==========================  ==========================================================

2 Targets
=========

The targets below come from the specification's requirements. Timing is
judged at SS, 0.63 V, 100 C, and hold also at FF.

==============================  ==================================================
Target                          Value
==============================  ==================================================
core clock ``clk``              850 MHz, 1176 ps, setup uncertainty 35 ps, hold
                                uncertainty 10 ps
fabric clock ``hclk``           333 MHz, 3000 ps, asynchronous to ``clk``
modes                           ``func``, and ``shift`` with both clocks at 100 MHz
hit latency                     at most 9 cycles from acceptance to response, in
                                every slice
hit throughput                  one lookup per cycle, sustained
input delays                    requests 530 ps, AXI4 590 ps
output delays                   AXI4 590 ps, responses 640 ps
AHB-Lite delays                 1200 ps of 3000 ps, in and out
slice outline                   1:1.3, tall, 53% utilization
channels between slices         at most 10 um, plain
routing layers                  slices M1 to M6, top M1 to M7, M8 and M9 for the
                                chip grid
SLVT share                      at most 25% of the cells of each level
static IR drop                  at most 3% per rail, shared 1% slice and 2% top
size                            about 117,000 cells (25,000 per slice, 17,000 at
                                the top) and 37 SRAM macros
test                            full scan, clock gating
==============================  ==================================================

3 Hit pipeline and latency
==========================

The hit path crosses the register edges below. Edge 0 is the acceptance at
the north edge, and edge 8 loads the south output register.

====  =====================  ================================================
Edge  Place                  Registered
====  =====================  ================================================
0     spine, north header    request in the ingress register
1     spine, centre          slice chosen, credit taken
2     slice                  slice input register
3     slice                  set address latched by the tag and data SRAMs
4     slice                  tag compare, hit way, 128-bit word, merge compare,
                             walk allocate on a miss
5     slice                  32-bit entry, response word
6     spine, beside slice    response stage
7     spine                  north pair: mid-spine stage. South pair: matching
                             stage
8     spine, south           south output register, ``rsp_valid``
====  =====================  ================================================

The hit latency is therefore 8 cycles of the 9 allowed, with one cycle kept
in reserve. The spine takes 2 cycles from the north edge to the slice pins
and 3 from the slice pins to ``rsp_valid``, and the slice takes 3, so every
slice sees the same count. Every slice port is registered inside the slice
and again in the spine, so no path both crosses the level boundary and runs
along the spine. The longest hop from a spine register to a slice pin is
about 165 um (section 6.3).

Map-line and directory reads and write-throughs leave the spine through a
two-entry stage beside the AR and AW/W output registers. The round-robin
fills the stage a cycle ahead, so ``m_axi_arready``, ``m_axi_awready`` and
``m_axi_wready`` only move the stage head into the output registers. The
stage adds one cycle to every AR and every AW/W, and none to the hit path.

Two paths bound the slice clock. The hit path from edge 3 to edge 4 holds
the SRAM clock-to-output of 218 ps, a 28-bit compare of four ways and the
128-bit way select. After the SRAM, the uncertainty and the setup, about
880 ps remain for the compare and the select. The merge compare at edge 4
compares the line and namespace (35 bits) against ``WALK_DEPTH`` entries and
allocates in the same cycle, so that a second miss to a line allocated one
cycle earlier is caught. In the placed slice at ``WALK_DEPTH`` 8, the worst
path meets 1176 ps with 32.5 ps to spare, the hit path into the 128-bit word
with 75.7 ps and the path from the tag SRAM through the compare to the walk
entry state with 90.3 ps, before clock tree and repair
(``runs/2026-12-20-trial.rst``). These are estimates, since the SRAMs have a
typical-corner timing view only.

4 Sizes and margins
===================

4.1 Map cache and directory cache
---------------------------------

The cache sizes below follow from the formats.

=============================  ===============================  ===============
Item                           Derivation                       Size
=============================  ===============================  ===============
entries per slice              64 sets x 4 ways x 16 entries    4,096
entries, all slices            4 x 4,096                        16,384
data SRAM word                 4 entries x 32 bits              128 bits
data SRAM depth                64 sets x 4 words                256
tag SRAM word                  valid, 4 ns bits, ``L[30:8]``    28 bits
pointer pairs                  256 sets x 4 ways                1,024
pages reached by the pairs     2,048 pointers x 2,048 lines     2\ :sup:`26`
                               x 16 entries
=============================  ===============================  ===============

4.2 Walk queue and parking
--------------------------

``WALK_DEPTH`` is 8, chosen from the accepted 8 to 24 by the first synthesis
(below). A cold sequential stream sends 16 requests to each line, and the
hash spreads consecutive lines over the four slices, so each slice starts a
new line every 64 cycles at full rate. A slice then needs one walk entry per
64 cycles of walk time, which gives the coverage below. The walk time is the
directory lookup, the host latency of four beats and the 16 replays.

==========  ================  ===============  ========================
WALK_DEPTH  Fetches in        Walk time kept   Host latency at which a
            flight, block     at full rate     random miss stream fills
                                               R (4 beats per line)
==========  ================  ===============  ========================
8           32                512 cycles       128 cycles
16          64                1,024 cycles     256 cycles
24          96                1,536 cycles     384 cycles
==========  ================  ===============  ========================

At ``WALK_DEPTH`` 8 the block keeps up to 32 line fetches in flight (4 x 8).
With the four miss entries of the directory cache, the AXI slave must accept
``4*WALK_DEPTH + 4`` = 36 outstanding reads.

Each entry parks 16 records, enough for every entry of its line, so the
sequential stream never waits for a record. A record holds the tag, entry
index and opcode, and the store index of its new page (19 bits at
``WALK_DEPTH`` 8). The store of ``2*WALK_DEPTH`` new pages serves two parked
updates per walk on average. A cold stream of updates parks 15 per line and
keeps only about two lines per slice in flight, which is accepted.

The flops of the slice grow with ``WALK_DEPTH`` (W below). The four scan
chains of at most 2,000 flops hold 8,000 flops, which bounds ``WALK_DEPTH``.
The plan's estimate is compared below with the first synthesis (ORFS Yosys,
ASAP7 SS, RVT and LVT, ``runs/2026-12-20-trial.rst``).

==================================  =======================  ============  ============
Item                                Bits                     W = 8         W = 16
==================================  =======================  ============  ============
parked records                      16 x W x 20              2,560         5,120
parked update store                 2 x W x 32               512           1,024
walk entries (line, ns, base,       about 80 x W             640           1,280
state, victim, count)
subtotal per entry                  about 464 x W            3,712         7,424
input queue                         8 x 82                   656           656
pipeline edges 2 to 5               about 420                420           420
write-back queue                    3 x 138                  414           414
pseudo-LRU and flash bits           192 + 256                448           448
write-through table                 8 x about 110            880           880
port registers                      about 480                480           480
total, estimate                     about 3,300 + 464 x W    about 7,000   about 10,700
total, first synthesis                                       7,382         11,409
==================================  =======================  ============  ============

At 16 the slice needs six chains, so it does not fit. At 8 it fits four
chains with room to spare, and 8 is also the depth whose cell count lies
nearest the plan (section 8). The merge compare closes at edge 4 at that
depth (section 3).

==========================================  ===================================
Decision                                    Value
==========================================  ===================================
``WALK_DEPTH`` chosen                       8
slice flops at that depth                   7,382 (first synthesis)
slice scan chains                           4 of 1,867 flops (placed slice)
line fetches in flight, block               32
outstanding reads the AXI slave accepts     36
==========================================  ===================================

The placed slice was built from later RTL with 7,468 flops, hence its chains
of 1,867 (``runs/2026-12-20-trial.rst``).

4.3 Credits and queues
----------------------

Every channel between a slice and the spine is credit based, and each depth
in ``l2p_pkg`` is set against its round trip. The round trip is the number of
cycles from taking a credit to taking it again, with one register at each
slice port, one at each spine hop and one for the counter. A sender sustains
``depth / round trip`` transfers per cycle, up to one.

=================  ======  ==============================  ======  =========================
Channel            Depth   Round trip                      Cycles  Sustained rate
=================  ======  ==============================  ======  =========================
req (ingress to    8       take at edge 1, slice input     5       1 per cycle, 3 cycles
slice)                     register, place freed at edge           spare
                           3, spine register, counter
rsp (slice to      12      take before edge 3, response    11      1 per cycle, 1 cycle
egress), north             at edge 5, edges 6 to 8, place          spare
pair                       freed, two spine hops back,
                           slice register, counter
dir_req, ar, wt    2       send, spine queue, departure,   5       0.4 per cycle per slice
(slice to spine)           slice register, counter
=================  ======  ==============================  ======  =========================

A hit stream aimed at one slice needs one request and one response per cycle,
which the first two rows give. The shared channels need less. Map-line reads
are bounded by R at one line per 4 cycles for the whole block, and the
directory cache serves one lookup per cycle for all slices. Write-throughs
are bounded by W at one per cycle. Updates aimed at one slice are limited by
the slice's eight write-through table entries, each held from edge 5 until
its B response, to 0.289 per cycle with a slave that returns B one cycle
after W. Updates spread over the slices are not limited.

The slice input queue (8 places) is deeper than the request round trip, and
an egress queue holds 12 responses of its slice while ``rsp_ready`` is low.

4.4 Write-back queue
--------------------

An update that hits writes its word back from edge 6, and fill beats take the
data SRAM slot first. A new request reads all four data ways, so none enters
edge 3 while a fill beat holds a way. The updates that can still create a
write-back are those already at edges 3, 4 and 5, so a queue of three
write-backs is never full. Each entry is also a forwarding source, matched
on set, way and word at edge 4. The four data ways share one write bus, so
every write-back, a replay's included, waits for any fill beat and more than
one entry can be in use. A place in the queue is reserved before edge 3, so
the queue never overflows.

5 Clocks, resets, modes and scan
================================

5.1 Clocks
----------

``clk`` and ``hclk`` are asynchronous. The only crossings are the
configuration transfer, the status return and the two reset synchronizers.
Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
core period (1176 ps) with ``set_false_path -hold``. The holding register
and the status word stay unchanged for at least two cycles of the receiving
clock before they are sampled, so a bound of one core period on their skew
is enough, and hold has no meaning between asynchronous clocks.

``clk`` enters on the north edge on the spine's centre line and runs down the
spine to the branch point on the centre line of the channel between the
north and south slices (y = 173.6 um), beside the directory SRAM column where
the branch buffers stand. From there, four branches matched in length (about
110 um, 22 um across and 88 um along the spine) reach the slice clock pins,
which sit at the middle of each slice's spine edge, and further branches
feed the top's own trees. The top's registers on slice paths are balanced to the slice's
insertion delay, so that the port budgets of section 7 hold in every
context.

``hclk`` enters on the north edge among the AHB-Lite pins and feeds a local
tree for the registers and the hclk side of the crossing in the east part of
the north header.

5.2 Resets
----------

``rst_n`` asserts asynchronously and is released through the two-stage
``l2p_reset_sync`` at the top. Its output drives the seven port gates
(interface specification, section 8.7) and nine reset registers, one beside
the port registers of each slice and one in each of the ingress,
egress, directory cache, AXI master and control. Each register resets its
own unit or drives the ``rst_n`` port of its slice, which is synchronous, so
no single reset tree spans the die. Units and slices therefore clear and
leave reset one cycle after the synchronizer, all in the same cycle. The
registers are kept apart in synthesis, which would otherwise merge them.
``hresetn``
is synchronous to ``hclk`` and resets the AHB-Lite slave directly, so an
access in the first ``hclk`` cycle after it is taken. It is also registered
on ``hclk``, and a second synchronizer carries that register into the ``clk``
domain, where it clears the core's enable. The crossing thus starts at an
``hclk`` edge, and ``hresetn`` keeps its AHB-Lite input budget with setup
and hold checks. Under ``test_mode`` each synchronizer's output takes its
input directly (``rst_n`` in both ``l2p_reset_sync`` instances, the
registered ``hresetn`` in the control unit), since their flops stay off the
scan chains and the tester must still control every reset, ``rst_n`` from
its pin and the fabric reset's view through the ``hclk`` chain.
Datapath flops carry no reset. The reset behaviour seen at the ports is
specified in the interface specification, section 8.7.

5.3 Modes
---------

The two modes are set as below.

=========  ============  ============  ===========  =============
Mode       ``clk``       ``hclk``      ``scan_en``  ``test_mode``
=========  ============  ============  ===========  =============
``func``   1176 ps       3000 ps       0            0
``shift``  10 ns         10 ns         1            1
=========  ============  ============  ===========  =============

Clock gates are ``ICGx1`` behind ``l2p_clock_gate``, with the test enable on
``scan_en``, so every register is clocked during shift.

5.4 Scan chains
---------------

The chains are listed below. Each is stitched by location, is no longer than
2,000 flops and holds flops of one clock only. At the top, chains enter on
the north edge and leave on the south edge.

============================  ======  =====  ==================================
Chains                        Count   Clock  Ports of the top
============================  ======  =====  ==================================
slices                        16      clk    ``scan_in[15:0]``, four per slice
                                             (nw 3:0, ne 7:4, sw 11:8, se 15:12)
top, core                     5       clk    ``scan_in[20:16]``
top, fabric                   1       hclk   ``scan_in[21]``
total                         22
============================  ======  =====  ==================================

The top's own logic holds 8,155 ``clk`` flops and 1,206 ``hclk`` flops
(``runs/2026-12-20-trial.rst``). Three ``clk`` chains would hold 2,727 flops
each and four 2,039, so the top has five of about 1,631. Each slice's four
chains hold 1,867 flops.

The two flops of each reset synchronizer stay off the chains, since no ASAP7
scan flop has an asynchronous reset, and no chain ends on a synchronizer's
first stage.

6 Floorplan
===========

6.1 Slice outline
-----------------

The slice is sized for 53% utilization counting cells and macros at their
LEF size. The first estimate of 118 x 154 um, from 25,000 cells of about
3,600 um2, was recomputed from the first synthesis at ``WALK_DEPTH`` 8
(``runs/2026-12-20-trial.rst``) as below. The 53% is judged on the routed
slice.

=====================================  ==========================  ============
Item                                   Derivation                  Area (um2)
=====================================  ==========================  ============
standard cells at synthesis            9,766 less 5,801 of SRAM    3,965
                                       Liberty area
scan flops                             7,382 x 0.0729 (``SDFHx1``  538
                                       against ``DFFHQNx1``)
scan netlist                                                       4,503
tree, repair and hold buffers          15% (8 to 24% seen in       675
                                       ASAP7 blocks)
cells expected after routing                                       5,179
data SRAMs ``fakeram_256x128``         4 x 16.72 x 84.0            5,617.9
tag SRAMs ``fakeram7_64x28``           4 x 14.63 x 6.0             351.1
total                                                              11,148
core needed at 53%                     11,148 / 0.53               21,034
core chosen, 127.44 x 166.32 um        outline 129.60 x 168.48 um  21,196
                                       (1:1.3, 2,400 sites wide),
                                       core inset by 1.08 um
utilization of the chosen core         11,148 / 21,196             52.6%
=====================================  ==========================  ============

Every pin lies on the west edge in R0 (the spine edge), on M4 and M6. Across
the core from the pin edge, the layout is as below.

================================  ===========
Band (west to east)               Width (um)
================================  ===========
pin registers                     10.80
data way 0 (MY), pins east        16.72
channel A with two tag SRAMs      23.80
data way 1 (R0), pins west        16.72
halo                              2.16
data way 2 (MY), pins east        16.72
channel B with two tag SRAMs      23.80
data way 3 (R0), pins west        16.72
total                             127.44
================================  ===========

The data SRAMs stand along the north edge, 84 um tall, and way 3 is flush
with the east edge of the core. Each channel holds two tag SRAMs (14.63 um
wide) at its south end and half of the compare, so every SRAM faces the logic
that reads it. The south 82 um of full-width rows hold the walk queue, the
parked records and the write-through logic, next to the pin edge.

6.2 Slice pins
--------------

The pins of each slice edge are counted from the port list below.

=====================================================  ======  ===========
Group                                                  Pins    Place
=====================================================  ======  ===========
requests (``req_*``)                                   84      north
directory (``dir_req_*``, ``dir_rsp_*``)               73      north
line fetch (``ar_*``, ``fill_*``)                      185     north
``clk``, ``rst_n``, ``scan_en``, ``test_mode``, scan   12      middle
control and events                                     10      middle
responses (``rsp_*``)                                  50      south
write-through (``wt_*``)                               82      south
total on the spine edge                                496
other edges                                            0
=====================================================  ======  ===========

The north group of 342 pins runs from 2 um below the slice's north corner to
5 um above the centre of the 168.48 um edge, 77.2 um in all. The middle group
of 22 takes the 10 um around the centre, and the south group of 132 the
remaining 77.2 um. Pins sit on M4 and M6 tracks at 0.192 um on each layer,
so the north group uses less than half of its places.

6.3 Top die
-----------

The die is sized from the slices, the spine and the north header. It has no
utilization target, since it counts the slices as macros.

==================================  ==================================  ===========
Item                                Derivation                          Size (um)
==================================  ==================================  ===========
die width                           2 x 129.60 + 60.2 + 2 x 1.08        321.56
die height                          2 x 168.48 + 8 + 15 + 2 x 1.08      362.12
north header                        east-west tracks, see below         15
spine                               SRAM column, logic strip, routing   60.2
channel between north and south     plain, at most 10                   8
directory SRAM column               5 x 42.0 + 4 x 0.54, centred        212.16
==================================  ==================================  ===========

The first floorplan had a spine of 44 um, sized for the planned 17,000 cells
of the top. The top came out at 36,400 cells placed and 44,200 with its clock
tree and hold buffers, about 7,200 um2 of cells, nearly all in the 26 um
logic strip beside the SRAM column. Its detailed route did not converge
(1,525 violations after four passes, on M2 and M3 in the spine,
``runs/2026-12-20-top-route.rst``), so the spine was widened by 16.2 um,
which gives the logic strip about 42 um and 5,500 um2 more area.

Placement snaps the slices to the track grid, so the channel is 7.96 um and
the header 14.9 um in the placed top (``runs/2026-12-20-trial.rst``). The spine holds the column of five ``fakeram_256x64``
(16.72 um wide) against its east side with a 1.08 um halo, pins facing a
logic strip of about 42 um to the west. The column spans y = 75.0 to
287.1 um, so the clock branch point at y = 173.6 um lies beside it, and the
egress sits in the spine below it at the south edge. The spine's vertical
routing over its width (M3 outside the column, M5 and M7 everywhere) gives
about 3,000 tracks. At most about 770 signals run along it at any height
(requests 97, fill 139, four AR channels 192, four write-through channels
316, and credits), which is about a quarter.

The hops between spine registers are at most about 175 um. Edge 1 stands
at the centre, about 175 um from the north edge registers. A north slice's
north-group pins lie within 165 um along the spine and 22 um across from the
centre, and the north pair's responses reach the south edge in two hops of
about 130 um.

6.4 Top pins and header
-----------------------

The top's pins per edge, counted from the port list, are below. The north
edge pins are ordered west to east as listed, with ``clk`` on the spine's
centre line.

=========================================================  ======  ======
Group                                                      Pins    Edge
=========================================================  ======  ======
requests (``req_*``)                                       98      north
AXI write (AW 71, W 147, B 12)                             230     north
``scan_in[21:0]``, ``scan_en``, ``test_mode``,             26      north
``rst_n``, ``clk``
AXI read (AR 71, R 141)                                    212     north
AHB-Lite (``hclk``, ``hresetn``, ``ahb_*`` 86)             88      north
responses (``rsp_*``)                                      50      south
``scan_out[21:0]``                                         22      south
east and west edges                                        0       n/a
total                                                      726
=========================================================  ======  ======

The 654 north pins, on M5 and M7, span the middle 140 um of the edge
(0.214 um a pin on average). The 72 south pins lie within the middle 60 um.
About 48 um of the north span lies over each slice column, so about 224 pins
on each side reach the spine only through the header, each as one east-west
track. The header's horizontal layers give the tracks below, of which M2 is
left to the cells.

=========  ===========  ==========  ========
Layer      Pitch (um)   Band (um)   Tracks
=========  ===========  ==========  ========
M4         0.048        15          312
M6         0.064        15          234
total                               546
=========  ===========  ==========  ========

The worst side needs about 224 tracks, 41% of the 546, which leaves more
than half for the first registers' local wiring and the grid. The header's
area (321 x 15 um) holds the ingress and AXI registers many times over, so
its height is set by the tracks.

6.5 Layers, grid and IR drop
----------------------------

Slices route on M1 to M6, with power pins on their M6 straps. The top routes
signals on M1 to M7, over the slices on M7 only. M8 and M9 carry the chip
grid, and the top's supply pins are its M9 straps. SLVT cells stay under 25%
of each level, with RVT as the first Vt.

The static IR-drop limit of 3% per rail is shared because the drops of the
two levels add. The macro power estimates below set the first grid.

=========================  ==========  =======  ==========  ===============
Level                      Macro       Count    mW each     mW
=========================  ==========  =======  ==========  ===============
slice                      256x128     4        3.0         12.0
slice                      64x28       4        0.8         3.2
slice, all macros                                           15.2
top                        256x64      5        2.0         10.0
block, all macros                                           70.8
cells, workload activity                                    not yet run
=========================  ==========  =======  ==========  ===============

==========  =======  ===================  =====================
Level       Share    Drop at 0.63 V       Macro current
==========  =======  ===================  =====================
slice       1%       6.3 mV               24 mA
top         2%       12.6 mV              112 mA (whole block)
==========  =======  ===================  =====================

The slice grid is budgeted at its worst point, the tag SRAMs, with the
workload power of the slice's sign-off run (38.8 mW, 61.6 mA per rail at
0.63 V). A tag SRAM draws 3.2 mW (5.1 mA) in 14.6 x 6.0 um, through eight
M4 rails of 0.096 um per supply. The share of each layer is measured on the
routed slice by setting that layer's resistance to nearly nothing
(``flow/lib/ir_layers.tcl``, which reproduces sign-off's 8.63 mV), so the
shares overlap and do not add up. The slice's M6 straps are its supply pins
and feed the analysis, so M6 has no share here.

==================  =========================  ===================  ==========  ==========
Layer               Straps per supply          Over one tag SRAM    First grid  Tag grid
==================  =========================  ===================  ==========  ==========
M6 (pins)           0.288 um at 5.4 um         1 to 2 straps        0 mV        0 mV
V5 and V4           one cut per crossing       16 to 56 cuts        2.73 mV     0.66 mV
M5                  0.120 um at 5.4 um, and    2 to 3 straps, now   3.29 mV     0.63 mV
                    0.312 um at 2.16 um over   6 to 7
                    each tag SRAM
M4 (SRAM rails)     0.096 um, 14.4 um long     8 rails              4.88 mV     0.51 mV
M1 and M2 rails     0.018 um at 0.54 um        \-                   3.4 mV      \-
Worst drop, VSS                                                     8.63 mV     3.94 mV
Worst drop, VDD                                                     8.41 mV     3.00 mV
Budget                                                              6.3 mV      5.04 mV
==================  =========================  ===================  ==========  ==========

The rails' 3.4 mV is at the worst cell of the first grid. The budget of the revised grid keeps 20%
margin to the 1% limit. Both
columns come from the routed slice of the first pass, its grid rebuilt for
the second column. The figure that counts is sign-off's ``ir`` check of the
slice built with the tag grid.

The top's grid is sized for the workload power of 185.3 mW at SS. Each
slice draws 61.6 mA (38.82 mW at 0.63 V), about 2.0 mA at the middle of
each of its 31 VDD pin straps, and the 72 VDD bumps carry 4.1 mA each on
average. The table below gives the drop on each layer along the worst path,
to ``u_slice_se``, with the first grid for comparison. The split follows the
path that carries the most current, from the grid's own resistances, in an
analysis that gave sign-off's 4.17% exactly on the first routed top.

=================  ==========  ================  ========  =============  ==========  ==========
Layer              Width, um   Pitch per net,    Cuts at   Largest        Drop        First grid
                               um                crossing  current, mA
=================  ==========  ================  ========  =============  ==========  ==========
M9 (bumps)         1.6         20                \-        0.10           0.16 mV     10.00 mV
V8                 \-          \-                196       0.03           0.03 mV     0.97 mV
M8                 1.6         5 (was 20)        \-        1.17           4.62 mV     4.35 mV
V7                 \-          \-                147       0.33           0.09 mV     0.17 mV
M7                 0.544       5.4 (was 10.8)    \-        0.41           1.48 mV     5.46 mV
V6                 \-          \-                6         0.41           0.56 mV     0.76 mV
M6, slice pin      0.288       5.4               \-        0.77           0.83 mV     4.49 mV
Total, VDD                                                                7.78 mV     26.21 mV
=================  ==========  ================  ========  =============  ==========  ==========

The top's share is 12.6 mV (2%), and the grid aims at 10.1 mV (1.6%),
which keeps 20% margin. VSS reads 7.57 mV (1.20%) against 24.4 mV before.
The M8 straps sit 1.2 um off the bump rows, and one M7 strap of each net
runs along each slice's centre line. Both columns come from the first
route's placement with the grid rebuilt, and the figure that counts is
sign-off's ``ir`` check of the top built with this grid.

7 Slice port budgets
====================

7.1 Version 1
-------------

The slice constraint set gives every port one budget, counted from the mean
clock arrival at the slice's registers, so that one set holds in all four
placed contexts (two spine positions, two orientations). Version 1 is derived
from the spine register beside the slice. Its terms at SS are below.

=======================================  =========  ==========
Term                                     Input      Output
=======================================  =========  ==========
spine register clock-to-output           90 ps      n/a
(``SDFHx1``)
wire, at most about 165 um, buffered     165 ps     165 ps
at about 1 ps/um
5% derate on cells and wire              13 ps      10 ps
clock skew, spine against slice          30 ps      30 ps
registers
spine register setup                     n/a        40 ps
external total                           298 ps     245 ps
budget                                   400 ps     400 ps
margin                                   102 ps     155 ps
left inside the slice                    741 ps     741 ps
(1176 ps less 35 ps and the budget)
=======================================  =========  ==========

Every slice port is registered inside the slice, so 741 ps covers a buffer
and the wire to the first or from the last register with a wide margin.

The minimum budgets cover hold. At FF the spine register's clock-to-output is
about 35 ps and the shortest wire adds almost nothing, which with 15 ps of
early skew gives an input that changes no sooner than 20 ps after the clock.
The spine register's hold time is covered by its own wire, so outputs need
only a non-negative delay.

=====================  ==========  ==========
Port direction         ``-max``    ``-min``
=====================  ==========  ==========
every slice input      400 ps      20 ps
every slice output     400 ps      0 ps
=====================  ==========  ==========

7.2 Version 2
-------------

The budgets are revised exactly once, from flat timing with extracted
parasitics of the routed top and all four routed slice instances
(``scripts/flat_timing``, slice of the third ECO round, top of the first
detailed route on the 60.2 um spine; ``runs/2026-12-21-signoff.rst``). Both
versions are kept in ``constraints/l2p_slice.budgets.tcl``, which the slice's
functional SDC and the flat timing script read; version 2 is in force.

For each port group the worst port of the worst copy gives two figures on each
side of the boundary: what the outside takes (its delay at SS, its earliest
change at FF) and what the slice leaves (400 ps plus the group's worst setup
slack at SS, and its own need at FF from its worst hold slack, both from the
slice's timing under version 1). Version 2 lies midway between the two, to the
picosecond. Where the outside needs more hold than the slice gives, the budget
is the slice's need and the top is left to meet it (``dir_axi``). The request
group is split: ``req_valid`` feeds the input stage's clock gates and leaves
the slice only 411 ps, where the rest of the request leaves 616 ps.

==============================  =======  ==================  ===================  ==================
Port group                      Dir      Version 1           Outside (flat)       Version 2
                                         max / min           SS max / FF min      max / min
==============================  =======  ==================  ===================  ==================
``req_valid``                   in       400 / 20 ps         291.4 / 82.3 ps      351 / 6 ps
``req_update``, ``req_ns``,     in       400 / 20 ps         533.3 / 65.3 ps      575 / 17 ps
``req_tag``, ``req_page``,
``req_ppa``
``dir_rsp_*``, ``fill_*``       in       400 / 20 ps         498.1 / 48.2 ps      616 / 6 ps
credits, ``wt_done_*``,         in       400 / 20 ps         379.6 / 37.5 ps      460 / -4 ps
``inval_*``
``rsp_*``                       out      400 / 0 ps          279.4 / -43.1 ps     576 / -48 ps
``dir_req_*``, ``ar_*``,        out      400 / 0 ps          263.7 / -60.2 ps     554 / -40 ps
``wt_*``
``req_credit``,                 out      400 / 0 ps          406.8 / -45.6 ps     532 / -51 ps
``inval_busy``, ``idle``,
``evt_*``
==============================  =======  ==================  ===================  ==================

The slice's own limits under version 1 (slice of the third ECO round with
sign-off's parasitics) were, per group, 410.8, 616.3, 733.1, 539.7, 872.9,
843.9 and 656.5 ps for the maximum, and -69.0, -30.3, -35.0, -44.8, -52.0,
-40.5 and -55.8 ps for the minimum. Version 1 was short for the request
payload (533.3 ps outside against 400), the fill data (498.1) and the events
(406.8), and its output minimum of 0 ps did not hold: the spine registers that
capture slice outputs are clocked up to about 90 ps after the slice's mean at
FF, so the outside needs the slice's outputs to hold 43 to 60 ps past the mean.

With version 2 the slice passes sign-off's timing checks unchanged (setup
+26.4 ps, hold +1.5 ps). In flat timing every group meets version 2 but the
minimum of ``dir_req_*``, ``ar_*``, ``wt_*``, where ``wt_data``, ``wt_addr``
and ``ar_addr`` need 60.2 ps against 40; flat hold itself is met there
(+4.2 ps at FF). Each side's 10 ps of hold uncertainty is counted once in flat
timing and once on each side in the budgets, which is why the two sides cannot
both take those ports. The top's next round adds the missing 20 ps of hold
delay ahead of its spine registers.

7.3 The top against version 2
------------------------------

The top is timed by the slice's timing model, which holds what the slice
itself needs at its pins, not its budgets, so the top's own timing can pass
while a budget is missed. The top's flow closes the difference at every
stage that repairs timing, with the procedures of
``flow/l2p_top/slice_budget.tcl``:

- The slice's mean clock insertion at SS and FF, as a function of the
  transition at its clock pin, and the wire inside the slice behind each
  input pin are timed from the slice's views (``flow/l2p_top/slice_mean.tcl``).
- An input of a budget group whose budget asks more than the model gets a
  ``set_max_delay`` to the pin, calibrated so that its required time is the
  budget less 5 ps; an output whose figure misses its minimum adds the
  shortfall plus 10 ps to the hold requirement of the data pins that
  capture it (a ``set_min_delay`` to each pin, calibrated the same way;
  until the eighth pass it was extra hold uncertainty on the capturing
  registers' clock pins, which also reached their scan inputs). Repair
  runs with both, which are then taken off, so that no later step or
  report sees them.
- Timing-driven placement holds the input budgets with the clocks still
  ideal: each slice clock pin takes the slice's insertion delay, negated,
  as ideal latency, since the tree stage brings the slice's registers
  level with the top's (``flow/l2p_top/place_budget.tcl``). The tree stage
  (``flow/l2p_top/clock.tcl``) and global route stage
  (``flow/l2p_top/grt.tcl``) hold every input and output budget while they
  repair; the ECO rounds hold those within 15 ps of their budget.

The figures agree with flat timing to within 3 ps for every group but the
request payload, where the model's lumped pin load makes them 28 ps
pessimistic (third pass: 635.9 against 607.5 ps at
``u_slice_se/req_tag[1]``). Until the eighth pass the budgets held in the
ECO rounds alone, and an earlier tree-stage script gave only the registers
that capture ``dir_req_*``, ``ar_*`` and ``wt_*`` extra hold uncertainty,
from the middle of the model's clock tree paths, about 20 ps above the mean
at FF.

8 Cell counts
=============

The cell counts of the first synthesis (ORFS Yosys, ASAP7 SS, RVT and LVT,
``runs/2026-12-20-trial.rst``) are compared below with the plan. The top's
count is its own cells, with the slices as macros.

=====================  ===========  ===============  ========
Level                  Estimate     First synthesis  Flops
=====================  ===========  ===============  ========
slice, WALK_DEPTH 8    25,000       24,462           7,382
slice, WALK_DEPTH 16   25,000       35,766           11,409
top (own)              17,000       34,510           9,150
block, WALK_DEPTH 8    117,000      132,358
block, WALK_DEPTH 16   117,000      177,574
=====================  ===========  ===============  ========

``WALK_DEPTH`` 8 brings the block nearest the plan, and it is the smallest
depth the parameter set accepts. Even so, the block is still 13% over the
planned 117,000 cells. The slice is within 2% of its estimate, and the top
is twice its own. The top's excess is in its flops: the egress queues, the
three copies of the register set (AHB-Lite registers, holding register and
the core's copy), and the spine registers of every slice channel.

The requirements' 117,000 is an estimate. With ``WALK_DEPTH`` at its floor
and no function to cut, the plan takes the first synthesis in its place:
4 x 24,462 + 34,510 = 132,358 cells. The block is judged as placed, within
10% of that figure (``scripts/check_targets``). A level's placed count
differs from its synthesis count both ways. Floorplanning removes the
synthesis buffers (7.6% of the slice), and placement buffers the ports and
repairs slew and wire length (8.7% of the slice, 6.1% of the top), so a
tenth covers either effect alone.

Every count is of logic cells: all standard cells with a function,
buffers, inverters and clock gates included. Tie, tap, fill and decap cells
and macros are counted apart. The table below gives the databases of the
first routed pass (``scripts/check_targets`` at commit 5e6a1af).

=========  ============  ============  ==========  ==========
Class      Slice placed  Slice routed  Top placed  Top routed
=========  ============  ============  ==========  ==========
logic      24,316        30,467        36,286      42,156
tie        5             5             43          43
tap        3,479         3,479         3,873       3,873
fill       0             311,480       0           475,483
macro      8             8             9           9
=========  ============  ============  ==========  ==========

The block held 133,550 logic cells placed (0.9% over the plan, 14.1% over
the estimate) and 164,024 routed. Routing added the cells below to each
level (``scripts/cell_growth.tcl``).

===================================  ========  ========
Origin                               Slice     Top
===================================  ========  ========
hold buffers                         +4,370    +2,898
clock tree                           +1,755    +2,860
slew, load and wire repair           +20       +120
setup repair                         +11       0
placement repair and port buffers    -5        -8
total                                +6,151    +5,870
===================================  ========  ========

Three quarters of the hold buffers delay scan links from QN to SI. The
chains are stitched by location before the tree exists, so a link often
joins two branches of the tree, and there the capturing flop's clock
arrives a median of 34 ps (slice) and 44 ps (top) after the launching
flop's, against 10 ps of hold uncertainty and 8 ps of repair margin. The
hold check that asks for them is the SI check, which the shift mode times
and the flow times with ``scan_en`` free. Chains ordered by clock leaf would
remove most of them, about 13% of the slice's cells.

9 Verification
==============

The walk protocol and the slice pipeline are model-checked at the smallest
size at which requests collide: one set with more lines than ways, two
requests to one line, an update and a write-through in flight, interleaved R
beats, and a fill's tag clear against a pending write-back. They found two
faults in the plan, the order of write-throughs against out-of-order
directory answers and the release of a walk entry against a request that
parks on it, and both fixes are rules of the interface specification
(sections 8.2 and 8.3). The self-checking top-level testbench is written from
the interface specification. Its runs include a sustained workload that
measures the hit latency and throughput and gives the activity for power.
All eleven runs pass, with a hit latency of 8 cycles in every slice, every
hit accepted over the 400-cycle window and 32 line fetches in flight in the
cold stream (``runs/2026-12-20-trial.rst``).

10 RTL freeze
=============

The RTL of both levels is frozen at commit a05ab26, the last change of
``rtl/`` before the first whole pass through routing and sign-off. The runs
of that pass found faults only in the flow and the constraints, so the
freeze needed no RTL change until the design review of the first pass. From here on an RTL change needs a
reason from a report, a review or a failing test, and each one is listed
below with that reason.

=========  ==========================================  ======================================
Commit     Change                                      Reason
=========  ==========================================  ======================================
e19e2da    ``test_mode`` bypass behind the reset       In scan test every synchronous reset
           synchronizers (``l2p_reset_sync`` and the   was held by synchronizer flops that
           fabric reset's view in ``l2p_control``)     are off the chains, so the tester
                                                       could not control it (design review,
                                                       case C6)
010f005    The AHB-Lite slave's read value and base    A read taken at the edge that ends a
           compare take the write that ends its data   write's data phase returned the old
           phase                                       value, and a base written away and
                                                       back by two writes back to back ran
                                                       no pass (bench runs
                                                       ``read_behind_write`` and
                                                       ``base_round_trip``)
010f005    STATUS.BUSY counts a held copy only in      One snapshot read ACCEPTING and BUSY
           ``ST_IDLE``                                 together (bench run
                                                       ``status_exclusive``)
010f005    ``hresetn`` registered on ``hclk`` before   With ``hresetn`` timed as an AHB-Lite
           the core's synchronizer                     input, its branch into the ``clk``
                                                       synchronizer could not keep the
                                                       1176 ps bound from the pin, which
                                                       counts the input budget
=========  ==========================================  ======================================
