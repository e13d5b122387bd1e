===============
Protocol models
===============

The walk protocol and the slice pipeline are checked as two Murphi models, at the
smallest sizes at which requests collide. The walk protocol model follows the
messages between one slice's walk queue, the directory cache and the AXI master.
The slice pipeline model follows one slice cycle by cycle from the input queue to
the write-back, with its tables. Both are checked by rumur, and ``make model``
runs them.

1 Models
========

The models and their last results are listed below. Run times are wall-clock on
two threads.

===============  ========================  ==========  ======  ========
model            file                      states      time    result
===============  ========================  ==========  ======  ========
walk protocol    model/walk_protocol.m     4,251,035   99 s    no error
slice pipeline   model/slice_pipeline.m    691,278     42 s    no error
===============  ========================  ==========  ======  ========

Every run must finish within 300 s. A run fails on an assertion, an invariant,
a deadlock, a cover that is never hit, a liveness property, a crash or the time
limit.

2 Walk protocol model
=====================

2.1 Operation
-------------

A request is accepted in one step. It parks behind the walk entry of its line,
hits a valid way, or allocates a walk entry. An update that hits writes the way
and starts a write-through. A walk entry sends its directory lookup, issues its
AR once no write-through to its line is outstanding and a way is neither claimed
nor pinned, and claims that way. The first R beat clears the way's tag, and the
last installs the line and pins the way. The parked requests then replay one at
a time against the pinned way, and the entry is freed.

The directory cache holds one pointer pair and one miss entry. A lookup that
hits is answered at once. A lookup that misses starts a one-beat fetch with the
directory's AXI ID, or merges with the open miss to the same pair. The answers
to merged lookups are given one at a time, in any order. A write-through place
looks up its segment base in the same cache, issues AW and W, and is freed by
its B. B responses return in AW order.

The AXI slave sends the next R beat of any open ID in any order, so beats of the
two walks and the directory fetch interleave. Any R beat or B may carry an
error. Every step that receives a message (directory answer, R beat, B) asserts
that the receiving entry is in a state that expects it.

2.2 Sizes
---------

The model's sizes are compared with the hardware's in the table below.

===========================  ================  =======================================
item                         hardware          model
===========================  ================  =======================================
sets, ways                   64, 4             1, 2
lines in the set             any               3
walk entries                 16                2
parked records per entry     16                2
write-through places         queue and table   2
entries per line             16                1
beats per line fetch         4                 2
directory cache              256 sets, 4 ways  1 pair, 1 miss entry
segment pairs                any               2 (lines 0 and 1 share the first)
requests per run             unbounded         4, at most 2 updates
bus errors per run           any               at most 1 (line R, directory R or B)
===========================  ================  =======================================

The first pair is host-resident. The second pair, holding line 2, is
flash-resident in one start state and not present in the other.

2.3 Properties
--------------

The model checks the following:

* ownership: a claimed way belongs to exactly one fetching walk, and a fetching
  walk owns its victim; a pinned way belongs to a replaying walk; a way is never
  claimed and pinned at once; no line is valid in two ways; no two walk entries
  hold one line; one AR per ID is open.
* data: a valid way holds the value of the latest answered update of its line;
  every HIT or FILLED answer returns the value of the latest earlier update of
  its entry, or the host value; UNMAPPED, REFUSED and BUS_ERROR only come from an
  absent pointer, a flash-resident line and a bus error.
* order: the requests of one line are answered in acceptance order.
* deadlock: from every reachable state all accepted requests can still be
  answered (rumur liveness), and a state from which no rule can fire is an error
  unless every request is answered and every queue is empty.

Covers make sure that the following cases are reached: a line fetch waiting for
a write-through, two lookups merged on one directory miss, R beats of two walks
interleaved, a directory fetch open during a line fetch, two write-throughs in
flight, UNMAPPED, REFUSED and BUS_ERROR answers, and a failed write-through on a
line whose walk still replays.

2.4 Left out
------------

The spine queue in front of the directory is not modelled, since each walk
entry and write-through place has at most one lookup in it. After a B error, or a
failed write-through lookup, the value checks of that line stop for the rest of
the run, because the answered update is lost on purpose. Invalidation,
configuration copies, resets, other sets and other slices are not modelled.

3 Slice pipeline model
======================

3.1 Operation
-------------

One rule firing is one clock edge. The inputs of the edge are chosen freely: a
request into the input queue, an R beat of any fetching walk, an AR issue with
its victim, the B of the oldest write-through, and the egress taking a response.
The edge is then computed from the registers before it, in the order below.

================  ==================================================================
step              action at the edge
================  ==================================================================
slot owners       fill beat, then the write-back queue head, then a replay, then a
                  new request, for each data way
edge 5            answer with forwarding from the write-back queue and the word
                  written one edge earlier; an update's merged word enters the
                  write-back queue and its entry the write-through queue
write-back        the head is written, or dropped when it was cancelled
edge 4            merge compare with the walk queue, then park, pass a hit, or
                  allocate an entry
fill beat         data write; the first beat clears the tag and cancels the
                  way's write-backs and the request at edge 4 that hit the way;
                  the last beat installs the tag and pins the way
edge 3            the oldest parked request of a replaying entry, else the input
                  queue head if admission holds
walk queue        entry free, AR issue with victim claim
write-through     B completes the oldest entry and writes the host copy
input queue       acceptance
================  ==================================================================

Admission reserves a response credit, a walk entry (counting a new request at
edge 3), a parked record in the entry of the line (counting a request of the
line at edge 3), and for updates an update word and a write-through place. A
replay reserves a response credit. A request that parks returns its credit at
edge 4. A new request reads every way, so it waits for any fill beat or
write-back at its edge. A replay reads only its pinned way.

A cancelled write-back stays a forwarding source until it leaves the queue head
at the next edge. That is enough for every request that read before the tag
clear, since the fill beat keeps new requests out of edge 3 at the clear.

3.2 Sizes
---------

The model's sizes are compared with the hardware's in the table below.

===========================  ================  ==================================
item                         hardware          model
===========================  ================  ==================================
sets, ways                   64, 4             1, 2
lines in the set             any               3 (lines 0 and 1 valid at reset)
entries per line             16                2 words, requests to word 0
beats per line fetch         4                 2
walk entries                 16                2
parked records per entry     16                2
update words                 32                2
write-back queue             3                 3
write-through places         queue and table   2
input queue                  SLICE_REQ_DEPTH   2
response credits             RSP_QUEUE_DEPTH   2
requests per run             unbounded         4, at most 2 updates
===========================  ================  ==================================

With requests to both words the same model explores 5,912,866 states in 553 s
with no error. That run is past the five-minute limit, so ``make model`` runs the
one-word size.

3.3 Properties
--------------

The model checks ownership as in section 2.3, and the following:

* data: every valid way, read through the newest write-back not yet written,
  holds the value of the latest answered update of its line; every answer
  returns the value of the latest earlier update of its entry, or the host value;
  a write-back is only written into a way whose tag holds its line.
* order: the requests of one line are answered in acceptance order.
* reservations: no request finds its walk entry, parked record, write-back
  place, write-through place or response credit missing.
* deadlock: a state in which every input leaves the state unchanged is an error
  unless every request is answered and every queue is empty (rumur stuttering
  test). The stimulus is finite and every other input moves work forward, so
  this covers every path.
* the write-back queue never holds more than one write-back to be written
  (section 4.6).

Covers make sure that the following cases are reached: an answer forwarded from
a cancelled write-back, an answer forwarded from the word written one edge
earlier, a request parked on a tag hit, a first beat cancelling a pending
write-back, a line fetch waiting for a write-through, and both walk entries in
use.

3.4 Left out
------------

The directory lookup of a walk is an AR issue at any later edge, and no bus
error, UNMAPPED or flash-resident line occurs. Tag and data SRAM slots are not
told apart. The invalidation pass, resets and the response path past the slice's
output register are not modelled.

4 Findings
==========

The findings are summarized below. Each counterexample is a testbench case, and
``make -C model counterexamples`` turns each fix off in a copy of its model and
checks that the counterexample comes back.

===  ==============  ===================================================  ==========================================
\#   model           case                                                 outcome
===  ==============  ===================================================  ==========================================
1    walk protocol   two write-throughs of one entry leave out of order   fault, fixed (AW_IN_ORDER)
2    walk protocol   B error while the line's walk still replays          decision
3    slice pipeline  first beat during an update hit on the victim way    rule confirmed (CANCEL_KEEPS_FORWARDING)
4    slice pipeline  refetch of a line with a write-through outstanding   rule confirmed (FETCH_WAITS_FOR_WT)
5    slice pipeline  entry freed in the edge a request parks behind it    fault, fixed (FREE_AFTER_EDGE4)
6    slice pipeline  write-back queue occupancy                           at most one entry is used
7    slice pipeline  entry free before its last replayed write-back       no counterexample
8    slice pipeline  lookup one or two cycles behind an update hit        rules confirmed (FORWARD_FROM_QUEUE, FORWARD_FROM_WRITTEN)
===  ==============  ===================================================  ==========================================

4.1 Write-through order
-----------------------

Case: an update to entry E of a host line is answered and its write-through is
looked up in the directory. A second update to E follows and its lookup is
answered first, or both lookups merge on one directory miss and are answered in
the other order. Issued in answer order, the second AW reaches the host first
and the first overwrites it. When the line is evicted and fetched again, a
lookup returns the first update's value. One AWID keeps B in order, but nothing
in the plan orders AW against the directory answers (design review,
section 3, M1).

Fix: AW and W leave in the order in which the write-throughs entered the queue
at edge 5. An entry whose directory answer is back waits for every older entry
(interface specification, section 8.3).

Testbench case: with the directory pair of a host line evicted, two updates to
one entry are sent back to back, and the directory's answers are returned in
the reverse order (or the second pair lookup is made to hit first). Expected:
the AW addresses and W data of the slice follow the order of the update
responses; after the line is evicted by other lines of its set, a lookup
returns the second update's value. A bench assertion checks, for each slice,
that W data follows the order of the update responses.

4.2 B error while the walk still replays
----------------------------------------

Case: an update that missed replays, its write-through gets a B error, and the
line is invalidated while a second parked update of the same walk has not yet
replayed. The way is pinned and its tag is now clear.

Decision: the invalidation clears the tag only. The pinned way keeps its data,
the remaining parked requests replay against it, and the next request of the
line after the entry is freed fetches it again. The second update returns the
first update's value as the old entry, since the first was already answered.

Testbench case: two updates to one entry of a host line, the first missing,
with B of the first write-through returned with SLVERR before the second update
replays. Expected: both updates are answered FILLED, evt_wt_error pulses once and
ERR_B reads 1, and a later lookup makes one AR for the line and returns the
second update's value.

4.3 First beat against an update hit
------------------------------------

Case (lines 0 and 1 valid, line 2 fetched into way 0, which holds line 0): an
update to line 2 misses and its walk claims way 0. An update to line 0 hits way
0 and a lookup of line 0 follows in the next cycle. The first beat of line 2
lands at the edge where the update's merged word enters the write-back queue.
If the beat removed that word as a forwarding source as well as cancelling its
SRAM write, the lookup, which read the SRAM before the update was merged, would
answer the old value. Keeping the cancelled word as a forwarding source, as
decided, answers the new value.

Testbench case: fill one set with four lines; send a lookup of a fifth line of
the set, then an update and a lookup of the line in its victim way, and sweep
the fifth line's first R beat from 2 cycles before to 4 cycles after the
update's edge 5. Expected: the update is answered HIT with the old entry, the
lookup HIT with the new one, all 16 entries of the fifth line are correct, and a
later lookup of the evicted line returns the update's value.

4.4 Line fetch against an outstanding write-through
---------------------------------------------------

Case: an update to line 0 hits and its write-through is outstanding. A miss on
line 2 evicts line 0, a lookup of line 0 then misses, and its AR is issued
before the B returns. The slave reads the old host value, and line 0 is
installed without the update. This confirms the rule of the interface
specification (section 8.2, step 3) that a line fetch waits while the slice has
an outstanding write-through to the same line.

Testbench case: update a line, evict it with misses to its set, then look it
up, with the slave holding B (and the memory write) of the write-through for 200
cycles. Expected: no AR for the line before the B, and the lookup returns the
update's value.

4.5 Entry free against a parked request
---------------------------------------

Case: a lookup of line 2 misses, its line is installed and its only parked
request replays. A second lookup of line 2 reads the tags after the install and
hits. It reaches edge 4 at the edge where the entry is freed, matches the entry
in the merge compare, parks behind it and is never answered. The plan
(design review, section 3, M2) frees an entry after every lookup that read the
tags before the install has passed edge 4, which does not cover a request that
read them after the install.

Fix: an entry is freed only when no request of its line is at edge 3, whatever
its tags read (interface specification, section 8.2, step 6).

Testbench case: a lookup that misses, then a second lookup of the same line,
swept from 0 to 8 cycles after the last R beat of the first. Expected: both are
answered, the first FILLED and the second HIT or FILLED, in order, within the
response bound.

4.6 Write-back queue occupancy
------------------------------

Only a fill beat outranks a write-back in the slot arbiter, and a fill beat on
a way has already cancelled that way's write-backs at the first beat. A
write-back is therefore written at the edge after its merge, or dropped, and the
model proves that at most one write-back waits at any edge. The decided queue
has three entries, each a forwarding source, and under this arbiter only the
first is ever used.

4.7 Entry free before the last replayed write-back
--------------------------------------------------

With the rule that an entry waits for its last replayed write-back turned off,
no counterexample is found (676,236 states), because a later first beat on the
way cancels that write-back. The rule is kept, since it costs one compare for
each entry.

4.8 Forwarding sources
----------------------

Case: an update hits line 0 and a lookup of the same entry follows one cycle
later, or two cycles later. The lookup reads the SRAM before the update's
write-back at edge 6. One cycle behind, it needs the merged word from the
write-back queue. Two cycles behind, it needs the word written one edge
earlier. With either source removed the lookup answers the old value, which
confirms both forwarding sources of the interface specification (section 8.1).

Testbench case: an update hit followed by a lookup of the same entry after 0,
1, 2 and 3 idle cycles, and a second update to the entry at the same gaps.
Expected: every lookup returns the latest update's value, and every update
returns the value before it as the old entry.

5 Decisions
===========

The choices below are not fixed by the plan. They were taken in the
models, and the RTL follows them. The interface specification states them in
sections 8.1, 8.2 and 8.4.

* The directory cache may answer lookups merged on one miss in any order, since
  the fix of section 4.1 makes the slice independent of that order.
* An R error on any beat of a line fetch is acted on at the last beat. Every
  parked request is answered BUS_ERROR, and the victim way, whose tag the first
  beat cleared, stays invalid and unclaimed.
* Admission reserves a walk entry for every request, since any request may miss.
  Hits therefore wait in the input queue while every walk entry is in use.
* The victim is any way that is neither claimed nor pinned, so the pseudo-LRU may
  choose any of them.
* An update at edge 4 whose hit way takes a first beat at that edge is cancelled
  like a queued write-back. Its merged word is only a forwarding source, and its
  write-through still goes out.

6 Running
=========

The targets are listed below. ``LIMIT`` (seconds, 300) and ``THREADS`` (2) can be
set on the command line.

=====================================  ========================================
command                                action
=====================================  ========================================
``make model``                         installs rumur with apt-get when missing,
                                       builds and runs both checkers
``make -C model counterexamples``      turns each fix off and expects its
                                       counterexample
``make -C model clean``                removes build/model
=====================================  ========================================

The checkers are generated with ``rumur --deadlock-detection stuck`` (walk
protocol) or ``stuttering`` (slice pipeline) and compiled with
``cc -O2 -mcx16 -pthread``. Logs are written to build/model.
