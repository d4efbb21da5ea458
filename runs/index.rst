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

Every row of the top rests on a timing model of the partition, so its
figures are estimates. The routed partition's figures come from sign-off's
own extraction (``build/signoff/mbf_partition-full``).
