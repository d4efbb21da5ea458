Fourth pass: SRAM3 faces the north band
=======================================

This record follows the third pass (run record of the third pass), whose
slab placement of the partition did not converge in global route. The
partition's floorplan changes so that no slab lies behind its SRAM but
slab 0's south band, the bands are sized again, and the partition is
taken to GDS and sign-off on the RTL of the one-cycle grant loop (commit
031b405). Runs used 4 threads to placement, 8 for the tree, global route,
detailed route and the ECO stage.

Why the third pass did not route
--------------------------------

The SRAMs block Metal1 to Metal4, so no net crosses an SRAM upright.
In the third pass SRAM3 faced band B, and slab 3 held band B's upper
half, SRAM3 and the north band. Its eight elements and the capture unit
filled the north band too (about 43,000 um2 of element cells and 56,000
um2 of the capture unit's named cells there, read from the placed
database by unit and area), so their
nets to SRAM3's pins and to the lanes had to cross SRAM3; global route
reported them as vertical overflow over SRAM3.

Floorplans judged by a global-route probe
-----------------------------------------

``scripts/grt_probe.tcl`` runs the grt stage's global route (its layers
and layer adjustments) on a placed database with ten congestion
iterations, and ``scripts/congestion_map.py`` sums the congestion report
by 100 um tile. Each floorplan below was placed by the flow (place stage,
4 threads) and probed:

.. code-block:: text

   floorplan                                          WNS ns est.  overflow after 10 iterations
   third pass: SRAM3 faces band B, 4 slabs            -0.010       546 (288 upright over SRAM3)
   A: SRAM3 faces north, weights 78 211 198 248        -0.143       134 (102 at band A's east end)
   B: north band a fifth slab for the capture unit,    -0.164       188 (99 at the south band's east end)
      weights 60 219 325 138
   C: every SRAM faces its own slab's band,            GPL-0301     not run
      weights 178 111 198 249
   A with weights 50 247 190 248                       -0.209         3

- A: SRAM3 is mirrored so that its pins face the north band, and the cut
  between slabs 2 and 3 stands fixed at the top of band B, below SRAM3's
  halo (``region_cuts {0 1 {2 high}}``). The overflow moved to band A's
  east end (x 600 to 700 um, y 200 to 500 um, horizontal), where every net
  of the band between SRAM0 and SRAM1 leaves for the logic column. Band A
  was 211 um there against 247 um in the third pass.
- B: the north band as a slab of its own with only the capture unit
  (74,663 um2, 44% full) and SRAM3 facing band B as before. The south
  band, at weight 60, overflowed at its east end.
- C: SRAM0 and SRAM1 facing down, SRAM2 and SRAM3 up, each slab on its
  SRAM's pin side. Band A alone makes slab 1 about 110 um tall, and global
  placement, which counts every halo blockage against every region,
  stopped at 115% (``GPL-0301``).
- A with band A at 247 um, taken from the south band and band B: 3
  overflows. This is the floorplan of record (Specification, Floorplan).

The partition on the new floorplan
----------------------------------

.. code-block:: text

   region   y um                    flops    cells    cells um2     fill
   slab0    7.6 to 332.6             1961     9050       189984    58.2%
   slab1    332.6 to 582.1           1382     6254       133137    59.3%
   slab2    582.1 to 903.4           2015    10043       203117    63.4%
   slab3    903.4 to 1296.5          2539    12084       246940    59.0%

   step (placement parasitics, slow)   WNS ns    TNS ns    hold ns
   placed                              -0.209      -0.2
   tree built                          -0.406      -0.6     -0.301
   after setup and hold repair         +0.106       0.0     +0.042

   core_clk sinks 7905, arrival min / 1% / median / 99% / max ns:
     1.816 / 1.960 / 2.012 / 2.077 / 2.087, spread 0.271 ns
   shift hold slack 0.010 ns before, 0.080 ns after, 77 cells added

Global route converged to 15 gcells over capacity after 50 extra
iterations (3 minutes 45 seconds on 8 threads), 12 of them on Metal5,
all at band B's east end (x 600 to 800 um, y 700 to 1000 um):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          122410         82138           67.10%             0 /  0 /  0
   Metal3          215039        147587           68.63%             1 /  0 /  1
   Metal4          304423        108067           35.50%             0 /  1 /  2
   Metal5          361304        111708           30.92%             1 /  0 / 12
   Total          1003176        449500           44.81%             2 /  1 / 15

The stage's first incremental route after ``repair_design`` then stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

and, once the incremental routes took ``-allow_congestion``, so did
``repair_antennas`` after inserting its diodes. Both now allow the
gcells that the full route left over capacity, as the full route does;
detailed routing must still end clean. The repairs on global-route
parasitics:

.. code-block:: text

   step         WNS ns       TNS ns    hold ns  hold TNS ns    cells     area um2
   routed       -1.816       -123.1     -0.427        -24.1    53963       959108
   design       -1.867        -62.2     -0.427        -23.9    54027       960601
   timing       -0.368         -1.6     -0.100         -0.2    54371       966475
   antennas     -0.319         -2.0     -0.066         -0.1    54622       967841

The worst path at global route before repair ran from the fetch unit's
``fill_pair`` through element 10's slot compare, where an
``sg13g2_nand4_1`` drove 0.228 pF with a 4.06 ns edge (3.54 ns of delay);
``repair_design`` buffers such nets first. The stage took 595 s.
