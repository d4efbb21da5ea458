Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner with 5% OCV and 0.22 ns uncertainty; "est." marks parasitics
estimated from placement. Hold, overflow and DRC figures come only from
runs that reach the clock tree, global route and GDS. Area is standard-cell
area with buffers, from the placed database.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 10 12 8 9 8 15

   * - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 5c8e024
     - mbf_partition
     - placement
     - -10.329 est.
     - -20,176 est.
     - not run
     - not run
     - not run
     - 770,035
   * - 5c8e024
     - mbf_top
     - placement
     - -5.378 est.
     - -224.5 est.
     - not run
     - not run
     - not run
     - 183,167
   * - 213a7bd
     - mbf_partition
     - placement
     - +0.198 est.
     - 0 est.
     - not run
     - not run
     - not run
     - 854,013
   * - 213a7bd
     - mbf_top
     - placement
     - +0.221 est.
     - 0 est.
     - not run
     - not run
     - not run
     - 192,805
   * - 51985d1
     - mbf_partition
     - placement, square outline, chains stitched, nets split around the SRAM column
     - -2.449 est.
     - -7.6 est.
     - not run
     - 0 (at global route)
     - not run
     - see record
   * - 51985d1
     - mbf_partition
     - GDS, sign-off
     - -4.508
     - -304.6
     - -0.305
     - 0
     - 0 router; KLayout deck unfinished
     - 955,790
   * - 370439e
     - mbf_partition
     - placement with regions per subaperture
     - -0.811 est.
     - -1.1 est.
     - not run
     - not run
     - not run
     - 871,719
   * - 370439e
     - mbf_partition
     - global route on the region placement, stopped with congestion
     - +0.114 est. (after the clock tree)
     - 0 est.
     - +0.037 est.
     - 1,285
     - not run
     - 956,851
   * - 9f500ab
     - mbf_top
     - clock tree (scratch run)
     - -1.02 est.
     - not recorded
     - -3.02 est.
     - not run
     - not run
     - not recorded

   * - a7d9d43
     - mbf_partition
     - global route with repair (regions off)
     - -1.021 est.
     - -3.1 est.
     - -0.121 est.
     - 0
     - not run
     - 960,808
   * - a7d9d43
     - mbf_partition
     - GDS, sign-off (``-j 4``)
     - -4.240
     - not recorded
     - -0.181
     - 0
     - 0 router; no marker (density not checked)
     - 960,879
   * - 571e9ad regions, this session's global route
     - mbf_partition
     - global route on the region placement, stopped with congestion
     - not reached
     - not reached
     - not reached
     - 1,285 (Metal4 878, at SRAM3's pin row)
     - not run
     - not recorded
   * - 5d97bb6, trial with lighter layer adjustments
     - mbf_top
     - global route on the partition's clock-tree views
     - -14.543 est.
     - -3,912.8 est.
     - -9.686 est.
     - converged after 39 extra iterations
     - not run
     - 226,606
   * - 5269f7b
     - mbf_top
     - global route and detailed route on the partition's clock-tree views
     - +0.089 est.
     - 0 est.
     - +0.058 est.
     - 0
     - 0 router
     - 225,419
   * - 08412da
     - mbf_top
     - GDS, sign-off without drc and the function checks (``-j 6``)
     - -0.310
     - not recorded
     - -0.679 (slow)
     - 0
     - 0 router; drc in the full run
     - 221,613
   * - 8d1981e, fill target in the element, wire RC fitted
     - mbf_partition
     - global route (stopped in the setup repair)
     - -4.628
     - -534.6
     - -0.441
     - 51 after 100 iterations
     - not reached
     - 965,428
   * - 604dba0 (flow to ed7ec64), grant loop in two cycles
     - mbf_partition
     - GDS, ECO stage and sign-off (``-j 7``)
     - -0.357
     - -4.1
     - +0.074 (fast)
     - 0
     - 0 router; DRC pass
     - 1,011,252
   * - ed7ec64
     - mbf_top
     - GDS, ECO stage and sign-off on the routed partition's views (``-j 7``)
     - -0.053 (one scan input)
     - -0.05
     - -0.038 (shift, fast)
     - 0
     - 0 router; DRC and LVS not ended
     - 228,518 at global route
   * - 031b405 (one-cycle grant loop), this record's flow, free placement
     - mbf_partition
     - placement
     - -3.110 est.
     - -3.7 est.
     - not run
     - not run
     - not run
     - 882,036
   * - 031b405, loop boxes at the port B pins
     - mbf_partition
     - placement
     - -1.674 est.
     - -8.1 est.
     - not run
     - not run
     - not run
     - 888,673
   * - 031b405, four slabs
     - mbf_partition
     - clock tree; global route stopped
     - -0.010 est. placed, +0.102 est. after the tree
     - 0 est.
     - +0.044 est.
     - 987 after 50 iterations
     - not reached
     - 956,967
   * - this record's flow, on the second pass's partition views
     - mbf_top
     - global route
     - -0.233
     - -63.5
     - +0.051
     - 0
     - not reached
     - 243,964
   * - c8f6169 (RTL 031b405), SRAM3 facing north, weights 78 211 198 248
     - mbf_partition
     - placement, global-route probe
     - -0.143 est.
     - -2.8 est.
     - not run
     - 134 after 10 iterations
     - not run
     - 885,240
   * - trial on c8f6169's regions (setup not committed), north band a slab of its own, weights 60 219 325 138
     - mbf_partition
     - placement, global-route probe
     - -0.164 est.
     - -0.3 est.
     - not run
     - 188 after 10 iterations
     - not run
     - 884,769
   * - trial on c8f6169's regions (setup not committed), each SRAM facing its own slab's band
     - mbf_partition
     - global placement stopped (GPL-0301)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
   * - 18e14f9, SRAM3 facing north, weights 50 247 190 248
     - mbf_partition
     - placement, global-route probe; tree; global route
     - -0.209 est.; +0.106 est. after the tree; -0.319 at global route
     - -0.2 est.; 0.0; -2.0
     - +0.042 est.; -0.066
     - 3 after 10 iterations; 15 after 50
     - 0 router
     - 886,244 placed; 967,841 at global route
   * - c013255, first ECO stage (two rounds, buffering)
     - mbf_partition
     - GDS (flow's extraction)
     - -0.973
     - -8.2
     - +0.026
     - 15 at global route
     - 0 router
     - not recorded
   * - cb19771, ECO by sizing, three rounds
     - mbf_partition
     - GDS, sign-off (``-j 7``)
     - met (flow's extraction -0.080)
     - 0 (flow's -0.3)
     - met; +0.071 (shift, fast)
     - 15 at global route
     - 0 router; DRC see record
     - not recorded
   * - cb19771; top on the partition's earlier views
     - mbf_top
     - GDS, sign-off ``--only`` without DRC and function checks (``-j 6``)
     - +0.155
     - 0
     - +0.080
     - not recorded
     - 0 router; DRC not run
     - not recorded
   * - da0e2fa, routed clock balance, fanout clones
     - mbf_partition
     - GDS, sign-off (``-j 7``): SIGNOFF PASS
     - +0.234
     - 0
     - +0.083 (fast)
     - 9 at global route
     - 0 router; sign-off DRC pass
     - 969,044
   * - da0e2fa; top on the partition's final views
     - mbf_top
     - GDS, sign-off (``-j 7``): fails gate simulation only
     - +0.300
     - 0
     - +0.080
     - 0 at global route
     - 0 router; sign-off DRC pass (no extra rules)
     - 243,935
   * - fb73dae, one ``make signoff`` of a clean checkout
     - mbf_partition
     - GDS, sign-off (``-j 7``): SIGNOFF PASS
     - +0.185
     - 0
     - +0.085 (fast)
     - 0 at global route
     - 0 router; sign-off DRC pass
     - 972,920
   * - fb73dae, same run; top on that partition's final views
     - mbf_top
     - GDS, sign-off (``-j 7``): SIGNOFF PASS
     - +0.182
     - 0
     - +0.048
     - 0 at global route
     - 0 router; sign-off DRC pass (no extra rules)
     - 244,340
   * - 9765a1f, one ``make signoff`` of a clean checkout
     - mbf_partition
     - GDS, sign-off (``-j 7``): SIGNOFF PASS
     - +0.205
     - 0
     - +0.085 (fast)
     - 0 at global route
     - 0 router; sign-off DRC pass
     - 972,290
   * - 9765a1f, same run; top on that partition's final views
     - mbf_top
     - GDS, sign-off (``-j 7``): SIGNOFF PASS
     - +0.217
     - 0
     - +0.092
     - 0 at global route
     - 0 router; sign-off DRC pass (no extra rules)
     - 247,850
   * - 3bc6ee0, one ``make signoff`` of a clean checkout
     - mbf_partition
     - GDS, sign-off (``-j 7``): SIGNOFF PASS
     - +0.219
     - 0
     - +0.086 (fast)
     - 0 at global route
     - 0 router; sign-off DRC pass
     - 972,790 (sign-off's cell area)
   * - 3bc6ee0, same run; top on that partition's final views
     - mbf_top
     - GDS, sign-off (``-j 7``): SIGNOFF PASS
     - +0.230
     - 0
     - +0.089
     - 0 at global route
     - 0 router; sign-off DRC pass (no extra rules)
     - 245,680 (sign-off's cell area)
   * - d928660, one ``make signoff`` of a clean checkout
     - mbf_partition
     - GDS, sign-off (``-j 7``): SIGNOFF PASS
     - +0.219
     - 0
     - +0.086 (fast)
     - 0 at global route
     - 0 router; sign-off DRC pass
     - 972,790 (sign-off's cell area)
   * - d928660, same run; top on that partition's final views
     - mbf_top
     - GDS, sign-off (``-j 7``): SIGNOFF PASS
     - +0.230
     - 0
     - +0.089
     - 0 at global route
     - 0 router; sign-off DRC pass (no extra rules)
     - 245,830 (sign-off's cell area)
   * - 5501af9, release 1.2's RTL, first top layout
     - mbf_top
     - GDS, sign-off (``-j 7``): SIGNOFF FAIL (clock slew at one lockup
       latch, 166.22 ps at typical)
     - +0.354 flow's extraction
     - 0
     - +0.050 flow's extraction
     - not read
     - 0 router
     - not recorded
   * - 3c5c8b9 (layout of 26b3f63), release 1.2, ``make signoff``
     - mbf_top
     - GDS, sign-off at the release bars (``-j 7``): SIGNOFF PASS
     - +0.083
     - 0
     - +0.082
     - not read
     - 0 router; sign-off DRC pass (no extra rules)
     - 246,499 (sign-off's cell area)

Records
-------

* sizing.rst: cell counts at every ``LANES`` value and the corrected
  planned size.
* partition_timing.rst: from -10.3 ns to +0.198 ns at placement in the
  partition.
* top_timing.rst: the sequencer, combiner and engine pipelined, +0.221 ns
  at the top.
* flow_place.rst: timing repair, kept registers, straps over the partitions
  and port buffers in the flow.
* partition_full_pass.rst: the square outline, scan stitching, the SRAM
  column's routing overflow and its split nets, the routed partition and
  its first sign-off run.
* partition_regions.rst: placement regions that keep each subaperture on
  its side of the SRAM stack, from -2.449 ns to -0.811 ns at placement.
* top_clock_trunk.rst: the hand-placed trunks and gates at the top, and
  the clock targets measured on a scratch tree.
* first_full_pass.rst: both levels from a clean build to GDS and
  sign-off: the top's strip, views and two-corner faults, where the
  partition's units are placed, the routed partition and top with their
  sign-off runs and clock targets, estimated against extracted wires, flat
  timing and ``make signoff`` from a clean checkout.
* wire_rc.rst: the flow's wire RC fitted to extraction, and why the first
  pass's estimates and views disagreed with sign-off.
* second_pass.rst: the partition's fill and grant loops, the ECO stage, both
  levels to GDS and their sign-off runs, the project's checks.
* third_pass.rst: the one-cycle grant loop, its review and window checks,
  the partition's placement slabs and planned clock tree, hold in shift,
  and the top's flow changes; global route of the slabs did not converge.
* fourth_pass.rst: SRAM3 facing the north band, floorplans judged by a
  global-route probe, the partition routed on the one-cycle grant loop,
  the ECO stage's capacitance drivers, and both levels' sign-off runs.
* fifth_pass.rst: fanout clones, the partition's taps balanced again on
  routed wires, both levels from an empty build folder, their sign-off
  runs and the project's checks.
* sixth_pass.rst: the top's gate simulation fixed in the checks, antenna
  margin diodes tried in scratch sessions, and one ``make signoff`` of a
  clean checkout: SIGNOFF PASS at both levels, the project's clock targets
  and stricter antenna deck missed.
* seventh_pass.rst: the clock miss traced to the top's registers and
  fixed by the top's balance target and a west spine in the partition's
  trunk, diodes at the SRAM address inputs, and one ``make signoff`` of a
  clean checkout: SIGNOFF PASS at both levels, the clock targets met, the
  stricter antenna deck missed by 1.4 at one place; antenna margin diodes
  in the ECO stage's first round cleared it in a scratch session.
* eighth_pass.rst: one ``make signoff`` of a clean checkout of commit
  3bc6ee0, with the partition's antenna margin diodes: SIGNOFF PASS at
  both levels, every project check but the stricter antenna deck passes;
  the deck's one place (200.1 against 200) now in the top's own logic.
* ninth_pass.rst: antenna margin diodes set for the top too, and one
  ``make signoff`` of a clean checkout of commit d928660: SIGNOFF PASS at
  both levels and every project check passes, the stricter antenna deck
  with no marker.
* release.rst: release 1.0, commit e164a58, and its own
  ``make signoff`` of a clean checkout: the same verdicts and figures as
  the ninth pass.
* eco1_development.rst: ECO 1 (AXI4-Lite outputs from registers) on
  release 1.0.1's routed top, its development runs to run 10.
* release_1_0_1.rst: release 1.0.1, commit d137cf0, judged at the
  release bars: the partition's mutant check fails (24 of 30 by the main
  bench alone) and the top's levels check with it; every other check and
  every project check pass, with flat clock figures.

* release_1_1.rst: releases 1.0.2 and 1.1, commit 13a0f82, from one
  ``make signoff`` of a clean checkout: SIGNOFF PASS at the release bars
  for the partition, the top and ECO 1's top, and every project check
  passes (21 of 21), with the ECO's figures and the AXI4-Lite port
  budgets before and after.
* release_1_2.rst: release 1.2, commit 3c5c8b9: ECO 1's change in the
  RTL, the control registers reset at ``ctl_clk`` edges, the frame restart
  at entry 0 and the ``ctl_clk`` window, a new top layout (the first one
  missed the clock slew limit at a lockup latch), and one ``make signoff``:
  SIGNOFF PASS at the release bars at both levels, every project check
  passes, with the window's slack and the tests of both faults.

Every row of the top rests on a timing model of the partition. The routed
levels' figures come from sign-off's own extraction.
