========================================
Slice clock tree and routing, first try
========================================

1 What was run
==============

The slice placed from the RTL of 15:50 (placed WNS +104.3 ps) was taken through the clock tree,
global and detailed routing, fill and GDS in the ``route`` variant of the flow
(``make cts-slice route-slice final-slice``, 4 threads), with the SS and FF libraries loaded so that
repair meets setup at SS and hold at FF. The slice RTL has changed since (17:23), so this database is
not the committed design, and its sign-off run had not finished when this record was written.

2 Clock tree and hold
=====================

The first tree stopped in hold repair::

    [ERROR RSZ-0060] Max buffer count reached.

after 6,013 hold buffers, at a hold WNS of -10.7 ps (-70.5 ps before repair, 5,609 endpoints). The
tree builder had put the 189 clock gates on a tree of their own that splits from the register tree at
the ``clk`` port. Mean latencies at FF were balanced (220.2 ps at the root flops, 221.1 ps behind the
gates), but with no common path the 5% OCV on about 220 ps counts in full against hold, and nearly every
scan link (QN straight to SI) then needed delay. The second try lowered the hold margin from 15 to
8 ps, allowed the kit's HB delay cells for the repair after the tree only (they stay excluded
elsewhere), and raised the buffer limit to 40%.

=============  ==========  =========  ===============================================
Step           Setup WNS   Hold WNS   Cells added
=============  ==========  =========  ===============================================
first tree     \-          -10.7 ps   6,013 hold buffers, stopped
second tree    +11.7 ps    +7.4 ps    3,248 HB4xp67 hold cells, 1,158 BUFx12 in the tree
global route   +7.4 ps     +0.6 ps    0 overflow, 22.6% of tracks
final, SS      +16.5 ps    \-         3 max-slew misses (worst 330.9 ps, limit 320 ps)
=============  ==========  =========  ===============================================

3 Routing
=========

Global routing reached no overflow only in its extra iterations. Before them, the overflowed cells
lay almost all at x 30 to 60 um, y 80 to 90 um, the south end of channel A, where the tag ways and
the read and tag-write buses of data ways 0 and 1 meet. Detailed routing took 2 h 05 min on a loaded
machine, with violations falling 11,245, 1,268, 674, 18, 6, 6, 0. The first fill failed
(``DPL-0050``) because the LVT cells need the LVT fillers, which the fill list now holds.

4 What follows
==============

The tree is heavy (1,158 BUFx12) and the hold cells are many. The next tree puts the clock gates on
the register tree, so that gated and free branches share most of their path, and channel A gets a
soft blockage at its south end. The slice is routed again from the committed RTL, and the stock
report's IR drop (about 1.0% on each rail, fed over all straps) is replaced by sign-off's figure
with the specification's feed points.
