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

Detailed route and the ECO stage
--------------------------------

Detailed route (8 threads, 1,594 s) ended with no violation after its
third iteration (556, 68, 49, 0) and no antenna violation.

The first ECO stage ran as in the third pass (two rounds, each
``repair_design`` with 10% margins, then setup to a 0.05 ns margin and
hold), with the capacitance drivers added (below; its first start stopped on
``hold_strobe[3]$_DFF_PN0_/Q``, an instance name that the report prints
without the database's escapes, fixed in commit c013255). It did not
converge:

.. code-block:: text

   round 1    setup   -0.245 ns (TNS -2.0)  hold -0.079 ns  slew pins 7  cap pins 6
   repaired   setup    0.054 ns (TNS  0.0)  hold  0.067 ns  slew pins 7  cap pins 0
   round 2    setup   -0.434 ns (TNS -4.9)  hold  0.070 ns  slew pins 3  cap pins 5
   repaired   setup    0.069 ns (TNS  0.0)  hold  0.067 ns  slew pins 3  cap pins 0
   routed     setup   -0.973 ns (TNS -8.2)  hold  0.026 ns  slew pins 3  cap pins 3

Each round repairs against the last extraction, and a buffer that a repair
inserts drives a new net that has no extracted wire until the next round,
so the repair reads it as nearly free. Round 2's ``repair_design`` left
``sg13g2_buf_1`` fanout buffers whose routed nets came out over their
limits (``fanout15159/X`` 0.38 pF against 0.30), and the worst path, from
lane 0's ``select_group`` into its pointer step, lost 1.47 ns behind one of
them (0.273 pF, 1.72 ns edge). Read again on the routed result in a
scratch session, upsizing the three buffers to ``sg13g2_buf_2`` and a
sizing-only ``repair_timing`` (4 cells resized, 1 pin swap) gave +0.053 ns
on the same extraction.

The ECO stage now repairs setup by sizing and pin swaps alone
(``-skip_buffering -skip_gate_cloning -skip_buffer_removal``), which keep
every net and its extracted wire; only the first round runs
``repair_design``; every round upsizes the driver of each pin still over
its capacitance or slew limit (``flow/lib/cap_drivers.tcl``); and it runs
three rounds. The stage was run again from the routed database; a changed
thread count for detailed route (7, so that the top's run beside it kept
its 8) also ran detailed route again.

The second ECO stage (detailed route again on 7 threads, 1,620 s, no
violation; ECO 1,816 s):

.. code-block:: text

   round 1    setup   -0.245 ns (TNS -2.0)  hold -0.079 ns  slew pins 7  cap pins 6
   repaired   setup    0.054 ns (TNS  0.0)  hold  0.067 ns  slew pins 6  cap pins 0   86 cells changed
   round 2    setup   -0.379 ns (TNS -4.3)  hold  0.072 ns  slew pins 0  cap pins 5
   repaired   setup    0.071 ns (TNS  0.0)  hold  0.072 ns  slew pins 0  cap pins 0    8 cells changed
   round 3    setup   -0.066 ns (TNS -0.2)  hold  0.072 ns  slew pins 0  cap pins 0
   repaired   setup    0.054 ns (TNS  0.0)  hold  0.072 ns  slew pins 0  cap pins 0    pin swaps only
   routed     setup   -0.080 ns (TNS -0.3)  hold  0.072 ns  slew pins 0  cap pins 0

Round 1's ``repair_design`` buffers again cost 0.4 ns at the next
extraction, which rounds 2 and 3 won back by sizing; twelve drivers were
upsized or buffered for capacitance or slew (``eco.stdout``). The flow's
own extraction left -0.080 ns on 3 endpoints; sign-off, below, met setup.

Sign-off of the partition
-------------------------

``signoff run signoff/mbf_partition.toml -j 7`` on the routed partition
(flow of commit cb19771, RTL 031b405):

.. code-block:: text

   FAIL  electrical   13 of 21: fanout, 5 pins over at every corner in both
                      modes, worst clkbuf_0_clock_east_tap12_clk/X and
                      clkbuf_0_clock_west1_tap1_clk_regs/X, 16 loads (at most 8);
                      slew and capacitance met (their pending rows removed)
   FAIL  slack        setup and hold met; only the pending row left over (removed)
   FAIL  clocks       clock slew met; only the pending row left over (removed)
   OPEN  record       runs/signoff.csv not recorded
   PASS  lock, design, size, placement, structure, antenna, grid, parasitics,
         equiv, corners, crossings, routing, macros, coverage, bench, power,
         exceptions, constrained, sdc, rtl, lvs, ir, gatesim, mutants,
         drc (0 markers, 2,237 s; density not checked), goals
   SIGNOFF FAIL mbf_partition (not signed off): 26 passed; failed: slack,
         clocks, electrical; open: record

   setup slack      +0.153 ns (func, slow); +0.957 typ, +1.105 fast
   hold slack       +0.071 ns (fast, both modes); +0.201 typ, +0.341 slow
   clock            latency 1.755 ns, skew 0.630 ns, slew 59.8 ps (slow)
   port skew        0.305 ns
   static IR drop   0.28% (3.34 mV, VDD), 0.14% VSS, limit 1.5%
   power            118.9 mW on sign-off's workload (clock 40.8 mW)
   cell area        968,919 um2; wire 3,292 mm
   mutants          26 of 30 (24 by the main bench alone), control 19 of 20

The run read the earlier pending file, whose rows for setup, slew,
capacitance and clock slew no longer matched a failure. This record's
pending file keeps the record row and lists the fanout items instead;
sign-off was not run again with it. The worst fanout misses are the
planned tree's: below a tap, the tree builder's first buffer drives 16
branches (``-sink_clustering_size 8``
bounds only the leaves), and sign-off holds every pin to Liberty's fanout
of 8. The tree stage has not been run again with a bound on the branches;
``signoff/pending`` lists the item.

The top on the new partition
----------------------------

The top was built to GDS (8 threads; the ECO stage 2,177 s, since its
setup repair found nothing to size on the 1,536 ``adc_sample`` inputs that
the flow's own constraints fail and sign-off's port budgets pass) on the
partition views of the first ECO stage. Once the partition's second ECO
stage had written its views, the top's final stage alone was run again to
merge the new partition GDS, and the top was judged with the new views:
its layout was repaired against the earlier views, which a clean build
would not do. With the delay cells ahead of their tap buffers and the
capacitance drivers, the top's ECO stage left no slew or capacitance pin
in its own extraction; one driver was buffered
(``u_partition1/sum_sub0[3]``, 2.51 ns against 2.5 ns of slew).

``signoff run signoff/mbf_top.toml --only`` (every group but the bench,
coverage, mutants, gate simulation, equivalence, RTL, DRC, levels, faults
and record groups; ``-j 6``), beside the partition's run:

.. code-block:: text

   PASS  slack (setup +0.155 ns, hold +0.080 ns, func and shift, every corner),
         clocks, corners, parasitics, sdc, constrained, exceptions, routing,
         antenna, grid, macros, placement, power, ir, structure, crossings
   FAIL  electrical   only the pending capacitance row left over (removed)
   ERROR lvs          the partition's own run had not yet passed its DRC
   ERROR goals        the bench figure comes from the bench group, not run

Once the partition's run had passed its DRC and LVS, ``--only lvs,levels``:

.. code-block:: text

   PASS  lvs          11 of 11 items, 488 s (the partitions and the beam table
                      as black boxes)
   FAIL  levels       build/signoff/mbf_partition/report.json says FAIL

The project's clock targets (``scripts/clock_targets.tcl``) on this top:

.. code-block:: text

   figure                             slow                fast         target
   core_clk insertion delay           4.678 ns            2.099 ns     <= 5.1
   skew within a partition            0.675 ns            0.440 ns     <= 0.6
   skew across the block              0.869 ns            0.528 ns     <= 0.8
   partition clock pin spread         0.190 ns            0.088 ns     <= 0.25
   adc_clk_out after the leaf edge    0.945 to 0.998 ns   0.079 to 0.111 ns   0 to 2.5

Insertion delay now meets its target at slow (5.269 ns in the third
pass). The skew figures within a partition still rest on the partition
view's clock tree path, 1.339 to 2.014 ns at slow, an estimate; the planned
tree's own spread at the tree stage was 0.271 ns.

The project's checks on these databases (commands of
``scripts/signoff.sh``, run by hand):

.. code-block:: text

   scan shift, partition     PASS, 2 chains of 3,948 and 3,949 flops, 256 bits each
   scan shift, top           PASS, 10 chains (8 through the partitions), 256 bits each
   flat timing               func slow -0.081 ns (TNS -1.3), on the flow's extraction
                             of the partition (final.spef); func typ +1.213, fast
                             +1.835; shift met at every corner (hold +0.023 ns fast)
   stricter antenna deck     FAIL, 52 markers in 5 rules (Ant.b, Metal3 to
                             TopMetal2), worst ratio 251.3 against 200, 1,726 s

The antenna markers all lie inside the partition's cell, two at each of
six places; the top's own nets into the partitions pass. Read against
the partition's database by the nearest input pin: three lie inside the
SRAMs, about 50 um from the address pins ``B_ADDR[2]`` of SRAM0,
``A_ADDR[2]`` of SRAM1 and ``B_ADDR[5]`` of SRAM3 (gates inside the macros,
whose abstracts carry no antenna figures), and three on logic cell inputs
in the logic column (``_66895_/A1``, ``_76755_/B1``, ``_81373_/A1``), which
the flow's ``check_antennas`` and sign-off's antenna check passed. The
nets were named by location only, not traced.

Flat timing reads the flow's own extraction of the partition, which left
-0.080 ns after the ECO stage; sign-off's extraction of the same partition
met setup by 0.153 ns. The two extractions were not compared net by net.

Not run or not checked
----------------------

- The top's DRC on this GDS (the second pass's ran over 3.5 hours on one
  core for its slowest deck), its bench, coverage, mutant, gate-simulation,
  equivalence, RTL and fault checks, the clock arrival table and the
  four-state reset check were not run on this pass.
- The top was not rebuilt on the partition's final views; a clean build
  would repair it against them.
- Sign-off of the partition was not run again with this record's pending
  file, and ``runs/signoff.csv`` was not recorded at either level.
- The fanout items of the partition's planned tree are not repaired. The
  tree builder below each tap needs a bound on its first branches, or the
  ECO stage a split of each such net into buffers of at most eight loads;
  neither was tried.
- The stricter antenna deck's markers inside the partition were named by
  location only, and the partition has no diodes at the SRAM inputs.
- The Metal4 minimum-area markers of the second pass's top GDS beside the
  partitions' ``rst_n`` pins were not traced, and the top's DRC was not run
  to see whether they remain.
