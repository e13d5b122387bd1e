====================================
Top placed timing, three RTL passes
====================================

1 First pass: -783 ps
=====================

The top placed from the RTL of 16:10 missed the 1176 ps clock by 783 ps (TNS -75,079 ps). The
report grouped the worst paths by unit pair, and each was long in the RTL, not in the placement:

=====  ====================================================  ========  ==========
Path   Start and end                                         Levels    Slack ps
=====  ====================================================  ========  ==========
T1     ``m_axi_awready`` to ``u_axi_master.aw_word_q``       18        -783.0
T2     ``u_reset_sync.reset_out_n`` to ``m_axi_awvalid``     9         -326.2
T3     directory request queues to the tag SRAM address      21        -249.3
T4     ``u_reset_sync.reset_out_n`` to ``u_slice_ne/rst_n``  9         -134.0
T5     AR queues to ``u_axi_master.ar_beat_q``               14        -56.2
=====  ====================================================  ========  ==========

AWREADY selected the next AW word from the write-through queues beside the slices, about 300 um
away (T1). The port gates of the reset rule shared one reset tree with every control flop (T2, T4).
The directory's round-robin and the AXI master's AR arbitration ran into their targets in the same
cycle as the grant (T3, T5).

2 Fixes and second pass: -216 ps
================================

AR and AW/W gained a two-entry stage beside their output registers, so ARREADY, AWREADY and WREADY
only move the stage head (one cycle more on AR and write-through issue, none on the hit path). The
directory's grant is registered before the SRAM address. Each slice and each large unit got its own
reset register. The RTL of 17:25 placed at -215.9 ps, now on the AR arbitration into the stage
(T6, 17 levels), with ``u_reset_sync.reset_out_n`` to ``rsp_valid`` at -64.5 ps (T7).

3 Third pass: +5.6 ps
=====================

The AR arbitration now registers its selection (``ar_select``), and ``rsp_valid`` is gated by a
reset synchronizer of its own at the south edge (``u_reset_sync_south``). Synthesis had merged a
second synchronizer of the same reset into the first, so the synchronizer's process carries a keep
attribute. The RTL of commit 590e509 placed at +5.6 ps with no failing endpoint.

=========  ==========  ==========
RTL        WNS ps      TNS ps
=========  ==========  ==========
16:10      -783.0      -75,079
17:25      -215.9      -5,843
17:58      -36.6       -36.6
590e509    +5.6        0
=========  ==========  ==========

The margin left on the top is small, and the clock tree, timing repair and routing have not run on
it. The AXI master's AR path and the directory's stage-B compare are the paths to watch.
