Placement regions on either side of the SRAM stack
==================================================

After the nets across the SRAM column were split, placement of
``mbf_partition`` missed setup by 2.449 ns. The fetch and grant loop of
SRAM1 crossed the SRAM1 and SRAM2 stack five times, because the placer had
put part of subaperture 0's fetch logic and element state in band B
(``runs/partition_full_pass.rst``).

Fix
---

The place stage now splits the core at the middle of the gap between
SRAM1 and SRAM2 for global placement (``flow/lib/regions.tcl``). Each half
is an ``INCLUSIVE`` region with a group of its own. The flops and kept
cells are assigned by their unit's name, the port buffers by their edge,
and the combinational cells by a walk outward from those seeds, each cell
taking the side of most of its labelled neighbours.

.. code-block:: text

   region   y um                    flops    cells    cells um2
   south    7.6 to 619.9             3585    16524       348053
   north    619.9 to 1323.0          4248    20030       414053
   310 ties settled afterwards, 40 cells not reached, 6 waves

Two first attempts failed:

* Regions over bands A and B only, with the south and north bands left to
  the free cells, stopped global placement with ``GPL-0301``
  (``Utilization 168.208 % exceeds 100%``). gpl subtracts the blockages
  over every SRAM from each region, and the free cells were then pushed
  into the two outer bands.
* Regions over the whole core, without the halo blockages, placed but
  legalization stopped with ``DPL-0036`` on one window flop of element 8,
  left in the gap between SRAM1 and SRAM2. The split then took 585
  buffers.

With each SRAM in the group of its half and its halo blocked during global
placement, both regions came to about 83% at gpl (target density 0.84 and
0.83), and the stage passed.

Results
-------

Placement on 4 threads, slow corner with placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Without regions
     - With regions
   * - WNS before ``repair_timing``
     - -6.176 ns
     - -3.543 ns
   * - TNS before ``repair_timing``
     - -283.1 ns
     - -94.1 ns
   * - WNS, placed
     - -2.449 ns
     - -0.811 ns
   * - TNS, placed
     - -7.6 ns
     - -1.1 ns
   * - Nets split across the column
     - 381
     - 434
   * - Detour buffers
     - 402
     - 466
   * - Placed cells
     - 50,591
     - 50,842
   * - Placed utilization
     - 70.2%
     - 70.5%
   * - Band A, band B utilization
     - 70.3%, 68.9%
     - 69.2%, 73.0%

The fetch and grant loops now meet setup. The two paths still missing run
from element 16's slot state into lane 3, with both flops in band B:

.. code-block:: text

   slack    depth  startpoint                        endpoint
   -0.811   12     first_slot[33]$_DFFE_PN0P_/Q      g_lane[3].u_lane.a_newer[0]$_DFF_P_/D
   -0.321   12     first_slot[33]$_DFFE_PN0P_/Q      g_lane[3].u_lane.a_older[0]$_DFF_P_/D
   0.143    11     first_slot[30]$_DFFE_PN0P_/Q      g_lane[3].u_lane.a_newer[2]$_DFF_P_/D

``first_slot[33]`` stands at (656, 813) and ``a_newer[0]`` at (672, 820),
so the delay lies in the selection between them. Lane 3 also selects
element 15's window from band A, and its selection logic is the likely
place of the detour. We have not traced it.

``make ci-flow``, ``make check-floorplan LEVEL=mbf_partition`` (0 misses)
and ``make check-floorplan-selftest`` pass. The place stage took 193 s
against about 110 s before, most of it in the two region placers.

Clock tree and global route on the region placement
----------------------------------------------------

We then ran the next two stages on this placement
(``make grt LEVEL=mbf_partition THREADS=6``). The clock tree and its repair
met setup and hold at the slow corner with estimated parasitics:

.. code-block:: text

   step         WNS ns       TNS ns    hold ns  hold TNS ns    cells     area um2
   built        -0.849         -2.0     -0.155         -4.8    52984       955002
   placed        0.114          0.0      0.037          0.0    53092       956851

Global route did not converge. After 50 extra iterations it stopped with
1,285 overflows, most of them on Metal4, where the split placement had
none:

.. code-block:: text

   Metal2          116048         83644           72.08%             0 /  1 / 107
   Metal3          204080        156417           76.64%             2 /  1 / 75
   Metal4          288673        115830           40.12%             1 /  2 / 878
   Metal5          356335        144433           40.53%             4 /  1 / 225
   Total           965136        500324           51.84%             7 /  5 / 1285
   [ERROR GRT-0116] Global routing finished with congestion.

The regions trade the crossings of the SRAM1 and SRAM2 stack for more
nets across SRAM0 and SRAM3, where the outer bands now share a region with
the SRAM beside them. The next attempt keeps the south and north bands
free of the regions, splits only at the SRAM1 and SRAM2 stack, and counts
the split nets by SRAM before it routes. The routed partition of record
is still the one of the first full pass.

Not checked
-----------

* Detailed route and sign-off were not run on the region placement.
* The split still needs 466 buffers, more than before. A likely cause is
  that the outer bands now share a region with the SRAM beside them (the
  sum unit and SRAM0, the capture unit and SRAM3), so that more nets cross
  SRAM0 and SRAM3. The split nets were not counted by SRAM.
