==========
Run table
==========

Each row is one run of the flow that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV
and 35 ps setup uncertainty, ideal clocks and parasitics estimated from placement, unless the stage
says otherwise. Overflow is from a trial global route of the placed database. The record of each run
is named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 9 9 9 9 8 12 21

   * - Level
     - RTL
     - Stage
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Record
   * - l2p_slice
     - 15:05, depth 16
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,778 (Liberty)
     - ``2026-12-20-trial.rst``
   * - l2p_slice
     - 15:50, depth 8
     - placement
     - +104.3
     - 0
     - +30.3
     - \-
     - \-
     - \-
     - ``2026-12-20-trial.rst``
   * - l2p_top
     - 16:10
     - placement
     - -783.0
     - -75,079
     - -10.1
     - 0
     - \-
     - \-
     - ``2026-12-20-top-timing.rst``
   * - l2p_top
     - 17:25
     - placement
     - -215.9
     - -5,843
     - -9.3
     - \-
     - \-
     - \-
     - ``2026-12-20-top-timing.rst``
   * - l2p_top
     - 17:58
     - placement
     - -36.6
     - -36.6
     - -8.5
     - 0
     - \-
     - \-
     - ``2026-12-20-top-timing.rst``
   * - l2p_slice
     - 15:50, depth 8
     - final (routed, GDS)
     - +16.5
     - 0
     - +0.6 (global route)
     - 0
     - 0 (router)
     - \-
     - ``2026-12-20-slice-route.rst``
   * - l2p_slice
     - 15:50, depth 8
     - sign-off run
     - +16.5
     - 0
     - -21.0 (shift, SS)
     - \-
     - 0 (drc pass)
     - 5,290 cells
     - ``2026-12-20-slice-signoff.rst``
   * - l2p_slice
     - 17:23 (commit 590e509)
     - placement
     - +71.8
     - 0
     - +37.8
     - 0
     - \-
     - 10,642 in core of 21,196
     - ``2026-12-20-trial.rst``
   * - l2p_top
     - commit 590e509
     - placement
     - +5.6
     - 0
     - -8.8
     - 0
     - \-
     - \-
     - ``2026-12-20-trial.rst``
   * - l2p_slice
     - a05ab26
     - placement
     - +78.7
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``2026-12-20-slice-closure.rst``
   * - l2p_slice
     - a05ab26
     - final (routed, GDS)
     - +15.5
     - 0
     - +7.6 (tree)
     - 0
     - 0 (router)
     - \-
     - ``2026-12-20-slice-closure.rst``
   * - l2p_slice
     - a05ab26
     - sign-off timing, routed
     - +15.5
     - 0
     - +0.8
     - \-
     - \-
     - \-
     - ``2026-12-20-slice-closure.rst``
   * - l2p_slice
     - a05ab26
     - first ECO round, sign-off run
     - +30.9
     - 0
     - -4.7 (FF)
     - \-
     - 0 (drc pass)
     - 5,292 cells, 53.6%
     - ``2026-12-20-slice-closure.rst``
   * - l2p_top
     - a05ab26
     - global route
     - +13.6
     - 0
     - +3.9 (FF)
     - 0
     - \-
     - \-
     - ``2026-12-20-top-route.rst``
   * - l2p_top
     - a05ab26, spine 60.2 um
     - placement
     - -105.8
     - -1,305
     - -9.3
     - \-
     - \-
     - \-
     - ``2026-12-20-top-route.rst``
   * - l2p_top
     - a05ab26, spine 60.2 um
     - global route
     - -2.0
     - \-
     - +7.1 (tree)
     - 0
     - \-
     - 85% (flow)
     - ``2026-12-20-top-route.rst``
   * - l2p_slice
     - a05ab26
     - second ECO round, sign-off timing
     - +31.0
     - 0
     - +1.6 (FF)
     - \-
     - 0 (router)
     - \-
     - ``2026-12-20-slice-closure.rst``
   * - l2p_slice
     - a05ab26
     - third ECO round (LVT response branch), whole sign-off
     - +26.4
     - 0
     - +1.5 (FF)
     - \-
     - pass
     - 53.7%
     - ``2026-12-21-signoff.rst``
   * - l2p_top
     - a05ab26, spine 60.2 um
     - detailed route, 0 violations in 1 h 53 min
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - ``2026-12-21-signoff.rst``
   * - l2p_top
     - a05ab26, spine 60.2 um
     - whole sign-off of the routed top
     - -20.8
     - -51.1
     - +2.7
     - \-
     - pass
     - 85% (flow)
     - ``2026-12-21-signoff.rst``
   * - l2p_top flat
     - a05ab26
     - flat timing, four slices, extracted
     - -199.0 (se, scan_in)
     - \-
     - +4.2 (FF)
     - \-
     - \-
     - \-
     - ``2026-12-21-signoff.rst``
   * - l2p_slice
     - e19e2da
     - detailed route, tag grid, second pass
     - +9.75
     - 0
     - -6.15 (FF)
     - 0
     - 0 (router)
     - \-
     - ``2026-12-21-closure.rst``
   * - l2p_top
     - e19e2da
     - global route, second pass
     - +36.45
     - 0
     - \-
     - 0
     - \-
     - \-
     - ``2026-12-21-closure.rst``
   * - l2p_top
     - e19e2da
     - sign-off checks of the routed top, second pass (slice views before the ECO round)
     - +32.9
     - 0
     - +0.4
     - \-
     - 0 (router)
     - \-
     - ``2026-12-21-closure.rst``
   * - l2p_slice
     - e19e2da
     - routed ECO round, every net routed again, third pass: sign-off (clocks fail)
     - +13.0
     - 0
     - +8.0
     - \-
     - 0 (sign-off pass)
     - 5,405 (cells)
     - ``2026-12-21-third-pass.rst``
   * - l2p_slice
     - e19e2da
     - ECO round with the clock edits, third pass: whole sign-off, SIGNOFF PASS
     - +13.6
     - 0
     - +6.2
     - \-
     - 0 (sign-off pass)
     - 5,425 (cells)
     - ``2026-12-21-third-pass.rst``
   * - l2p_top
     - e19e2da
     - global route, third pass
     - +36.7
     - 0
     - \-
     - 0
     - \-
     - \-
     - ``2026-12-21-third-pass.rst``
   * - l2p_top
     - e19e2da
     - routed, three slew drivers swapped to LVT (eco_swap), third pass: sign-off checks
     - +23.2
     - 0
     - -0.7
     - \-
     - 0 (router)
     - 6,883 (cells)
     - ``2026-12-21-third-pass.rst``
   * - l2p_top
     - e19e2da
     - global route on the signed-off slice's views, third pass
     - +39.2
     - 0
     - \-
     - 0
     - \-
     - \-
     - ``2026-12-21-third-pass.rst``
   * - l2p_top
     - e19e2da
     - detailed route on the signed-off slice's views, fourth pass (flow report)
     - +38.2
     - \-
     - \-
     - \-
     - 0 (router)
     - \-
     - ``2026-12-22-top-rebuild.rst``
   * - l2p_slice
     - e19e2da
     - whole sign-off in ``make signoff``, fourth pass
     - +13.6
     - 0
     - +6.2
     - \-
     - pass
     - 5,425 (cells)
     - ``2026-12-22-top-rebuild.rst``
   * - l2p_top
     - e19e2da
     - second ECO round (transition limit): whole sign-off
     - +39.3
     - 0
     - -1.0
     - \-
     - fail (tool: row)
     - 6,958 (cells)
     - ``2026-12-22-top-rebuild.rst``
   * - l2p_top
     - e19e2da
     - third ECO round (eco2): whole sign-off
     - +38.8
     - 0
     - +4.3
     - \-
     - open (tool: row)
     - 6,964 (cells)
     - ``2026-12-22-top-rebuild.rst``
   * - l2p_top
     - e19e2da
     - third ECO round and clock leaf swap (swap): whole sign-off
     - +38.8
     - 0
     - +4.3
     - \-
     - open (tool: row)
     - 6,964 (cells)
     - ``2026-12-22-top-rebuild.rst``
   * - l2p_slice
     - e19e2da
     - fifth pass, rebuilt from an empty build folder: whole sign-off (signoff 1.6d)
     - +13.6
     - 0
     - +6.2
     - \-
     - pass
     - 5,424.6
     - ``2026-12-22-fifth-pass.rst``
   * - l2p_top
     - e19e2da
     - fifth pass, first ECO round, global-route parasitics
     - +98.6
     - 0
     - -18.3
     - \-
     - \-
     - \-
     - ``2026-12-22-fifth-pass.rst``
   * - l2p_top
     - e19e2da
     - fifth pass, second ECO round and clock leaf swap: whole sign-off (signoff 1.6d)
     - +34.6
     - 0
     - +4.1
     - \-
     - open (tool: row)
     - 7,010.2
     - ``2026-12-22-fifth-pass.rst``
   * - l2p_slice
     - e19e2da
     - sixth pass, rebuilt from an empty build folder, ECO round: whole sign-off (signoff 1.6d)
     - +13.6
     - 0
     - +6.2
     - \-
     - pass
     - 5,424.6
     - ``2026-12-22-sixth-pass.rst``
   * - l2p_slice
     - e19e2da
     - sixth pass, probe: ECO route of the changed nets and the split pins' nets (4 threads), third pass
     - \-
     - \-
     - \-
     - \-
     - 1,276
     - \-
     - ``2026-12-22-sixth-pass.rst``
   * - l2p_top
     - e19e2da
     - sixth pass, first ECO round, global-route parasitics (the fifth pass's figures)
     - +98.6
     - 0
     - -18.3
     - \-
     - \-
     - \-
     - ``2026-12-22-sixth-pass.rst``
   * - l2p_slice
     - e19e2da
     - seventh pass, the sixth pass's ECO round: whole sign-off again (signoff 1.6d)
     - +13.6
     - 0
     - +6.2
     - \-
     - pass
     - 5,424.6
     - ``2026-12-23-seventh-pass.rst``
   * - l2p_top
     - e19e2da
     - seventh pass, second ECO round, global-route parasitics
     - +98.9
     - 0
     - -18.3
     - \-
     - \-
     - \-
     - ``2026-12-23-seventh-pass.rst``
   * - l2p_top
     - e19e2da
     - seventh pass, second ECO round and clock leaf swap: whole sign-off (signoff 1.6d)
     - +34.6
     - 0
     - +4.1
     - \-
     - open (tool: row)
     - 7,010.2
     - ``2026-12-23-seventh-pass.rst``
   * - l2p_top
     - e19e2da
     - seventh pass, probe: views with the input transition limit, repair in the tree stage, global route (4 threads, estimate)
     - +38.6
     - \-
     - +12.0
     - 0
     - \-
     - \-
     - ``2026-12-23-seventh-pass.rst``
   * - l2p_slice
     - e19e2da
     - seventh pass, the same ECO round: sign-off's release bars (``--release``, signoff 1.6d)
     - +13.6
     - 0
     - +6.2
     - \-
     - pass
     - 5,424.6
     - ``2026-12-23-seventh-pass.rst``
   * - l2p_top
     - e19e2da
     - eighth pass, trial: budgets from placement on, global route (11 threads, estimate, budgets taken off)
     - +36.4
     - 0
     - +11.5
     - 0
     - \-
     - \-
     - ``2026-12-23-eighth-pass.rst``
   * - l2p_top
     - e19e2da
     - eighth pass, the same trial routed (14 threads): first ECO round's read, extracted, budgets within 15 ps applied
     - -33.6
     - -66.1
     - -49.0
     - \-
     - 0
     - \-
     - ``2026-12-23-eighth-pass.rst``
   * - l2p_top
     - e19e2da
     - eighth pass, trial: output budgets on the data pins, global route (10 threads, estimate, budgets taken off)
     - +35.2
     - 0
     - +12.0
     - 0
     - \-
     - \-
     - ``2026-12-23-eighth-pass.rst``
   * - l2p_slice
     - e19e2da
     - release run, clean checkout, ECO round: whole sign-off (signoff 1.6d)
     - +13.6
     - 0
     - +6.2
     - \-
     - pass
     - 5,424.6
     - ``2026-12-23-release.rst``
   * - l2p_slice
     - e19e2da
     - release run, the same: sign-off's release bars (``--release``)
     - +13.6
     - 0
     - +6.2
     - \-
     - pass
     - 5,424.6
     - ``2026-12-23-release.rst``
   * - l2p_top
     - e19e2da
     - release run, global route (10 threads, estimate)
     - +35.2
     - 0
     - \-
     - 0
     - \-
     - \-
     - ``2026-12-23-release.rst``
   * - l2p_top
     - e19e2da
     - release run, first routed read, extracted, budgets applied
     - +6.5
     - 0
     - -1.9
     - \-
     - 0
     - \-
     - ``2026-12-23-release.rst``
   * - l2p_top
     - e19e2da
     - release run, ECO rounds (no routing, commit 64442ae) and clock leaf swap: whole sign-off (signoff 1.6d)
     - +6.5
     - 0
     - +0.03
     - \-
     - open (tool: row)
     - 7,011.3
     - ``2026-12-23-release.rst``
   * - l2p_slice
     - e19e2da
     - release 1.0 run, one ``make signoff`` of 36f7cdb, ECO round: whole sign-off (signoff 1.6d)
     - +13.6
     - 0
     - +6.2
     - \-
     - pass
     - 5,424.6
     - ``2026-12-23-release-1.0.rst``
   * - l2p_slice
     - e19e2da
     - release 1.0 run, the same: sign-off's release bars (``--release``)
     - +13.6
     - 0
     - +6.2
     - \-
     - pass
     - 5,424.6
     - ``2026-12-23-release-1.0.rst``
   * - l2p_top
     - e19e2da
     - release 1.0 run, global route (10 threads, estimate)
     - +35.2
     - 0
     - \-
     - 0
     - \-
     - \-
     - ``2026-12-23-release-1.0.rst``
   * - l2p_top
     - e19e2da
     - release 1.0 run, first routed read, extracted, budgets applied
     - +6.5
     - 0
     - -1.9
     - \-
     - 0
     - \-
     - ``2026-12-23-release-1.0.rst``
   * - l2p_top
     - e19e2da
     - release 1.0 run, ECO rounds (no routing) and clock leaf swap: whole sign-off (signoff 1.6d)
     - +6.5
     - 0
     - +0.03
     - \-
     - open (tool: row)
     - 7,011.3
     - ``2026-12-23-release-1.0.rst``
   * - l2p_slice
     - e19e2da
     - release 1.1 run, ``make views-slice`` of f0e763c, ECO round: whole sign-off (signoff 1.6d)
     - +13.6
     - 0
     - +6.2
     - \-
     - pass
     - 5,424.6
     - ``2026-12-24-release-1.1.rst``
   * - l2p_slice
     - e19e2da
     - release 1.1 run, the same: sign-off's release bars (``--release``)
     - +13.6
     - 0
     - +6.2
     - \-
     - pass
     - 5,424.6
     - ``2026-12-24-release-1.1.rst``
   * - l2p_top
     - 010f005
     - release 1.1 run, global route (10 threads, estimate)
     - +35.4
     - 0
     - \-
     - 0
     - \-
     - \-
     - ``2026-12-24-release-1.1.rst``
   * - l2p_top
     - 010f005
     - release 1.1 run, first routed read, extracted, budgets applied
     - +4.5
     - 0
     - -1.0
     - \-
     - 0
     - \-
     - ``2026-12-24-release-1.1.rst``
   * - l2p_top
     - 010f005
     - release 1.1 run, first ECO round (38 hold buffers, every net routed again), second read
     - +11.8
     - 0
     - +4.4
     - \-
     - 0
     - \-
     - ``2026-12-24-release-1.1.rst``
   * - l2p_top
     - 010f005
     - release 1.1 run, ECO rounds and clock leaf swap: whole sign-off (signoff 1.6d)
     - +11.8
     - 0
     - +4.35
     - \-
     - open (tool: row)
     - 7,046.9
     - ``2026-12-24-release-1.1.rst``

Hold figures before the clock tree use ideal clocks and carry no weight. The DRC column counts the
detailed router's own violations, or sign-off's drc verdict on sign-off rows. The first routed slice carries the RTL of 15:50, not the committed one. Rows from a05ab26 on are
the frozen RTL; the top's global route used the views of the routed slice of 15:50, whose pins
and outline equal the frozen slice's.
