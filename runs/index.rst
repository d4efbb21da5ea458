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

The first two rows of the top rest on the partition's timing model from its
placed database, so their figures are estimates.
