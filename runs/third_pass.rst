Third pass: one-cycle grant loop, partition slabs and planned clock trees
=========================================================================

This record follows the second pass (run record of the second pass). The
grant loop closes in one cycle again, the partition is placed in four
slabs and clocked through a planned trunk, both levels repair hold in
``shift``, and the nets that cross a partition's edge get antenna diodes.
Runs used 4 threads (8 for detailed route and the ECO stage). The outline
is fixed at the figures of the specification (Outline at 52%
utilization), which the locked limits now hold as a goal on the die area.

The grant loop in one cycle (commit 031b405)
--------------------------------------------

The requirements ask that the delay-state update and its read-slot grant
close in one cycle; commit 604dba0 had registered the requests in the
fetch unit to avoid a 2.09 ns setup miss. The arbiter now grants from the
unregistered requests and moves its pointer in the same cycle, and the
element claims the physical slot that it requested, found from its slot
states and first slot with no subtractor in the loop. Port B's address,
enable and the tag leave from a register loaded at the end of the grant
cycle, so the pair select and the wire to the macro are out of the loop,
and a slot is full four cycles after its grant (Specification, Fetch and
grant, and Fetch deadline). The synthesized area fell from 678,006 to
654,800 um2.

- A review given only the requirements and the Fetch and grant section
  raised nine items (Design review, F1 to F9). None needs an RTL change.
  One was an error in the text: a new word is first read 13 cycles after
  its slot empties, not 15, and the section now counts the cycles from the
  lane's read. The review's high item (F1, a lower slot read before it is
  full after two shifts in a row) rests on an offset that the Windows and
  Stepping sections rule out; the directed case ``fetch_chain`` drives
  such shifts in every SRAM from the ports and passes with the checks
  below bound.
- The window checks (Verification, Window checks) run 17 bench runs with
  checkers bound into every lane and element: every slot that a lane reads
  is full, a slot is full again by cycle 11, or by cycle 14 behind a
  waiting lower slot, each grant is claimed one cycle later and filled
  three cycles after it, and no pair is fetched twice. All pass; the
  strict run with a dropped fill stops as it must.
- Sign-off's bench check passes at both levels, and the LANES test
  passes at 7 to 10.

Placement of the loop
---------------------

The first pass had missed setup on the grant loop because the elements of
one SRAM sat far from its fetch unit. Five placements of the new RTL were
judged at the place stage (slow corner, placement parasitics, after
``repair_timing``):

.. code-block:: text

   placement                                              WNS ns    TNS ns
   free                                                   -3.110     -3.7
   loop boxes at each SRAM's port B pins                  -1.674     -8.1
   four slabs, capture unit left to the walk              -1.220    -42.9
   four slabs, capture unit in the north slab             -0.713     -0.8
   four slabs, element 15 and lane 3 above the stack      -0.010     -0.0

- Loop boxes: each SRAM's round-robin pointer, port B address flops and
  the eight elements' slot states, found by query, held in a 300 x 90 um
  box at the SRAM's port B address pins during global placement. The loop
  met timing, but the rest of each element stayed free: element 0's window
  registers stood at (1020, 56) um, 280 um east of its slot states and
  spread 284 um, and its first slot at (54, 57) um. The worst paths then
  ran from the first slot into a lane's window select through three
  detours around the SRAM column.
- Boxes and slabs together: global placement gives each region the others'
  area as blocked, so the boxes inside the slabs stopped it (GPL-0301,
  then GPL-0305 when the slabs left them out). The boxes were dropped.
- Slabs: the core is cut across at the middles of band A, the SRAM1 and
  SRAM2 stack and band B (Specification, Floorplan). Each slab holds one
  SRAM, the eight elements it serves and the lanes that serve most of
  them, over the whole width; the other cells take the slab of most of
  their neighbours, and the cuts move within their bands until the slabs
  are about equally full. The two lower slabs have the least free area,
  so lane 2 goes below the stack and the subaperture sums above it.
  Element 15 is served by lane 3 at ``LANES`` 7, and with the element below
  the stack that lane's read of its window crossed the stack
  (-0.713 ns); with element 15 above the stack no path misses.

.. code-block:: text

   region   y um                    flops    cells    cells um2     fill
   slab0    7.6 to 344.0             1961     9050       189984    55.6%
   slab1    344.0 to 604.8           1382     6254       133137    55.5%
   slab2    604.8 to 926.1           2015    10043       203117    63.4%
   slab3    926.1 to 1296.5          2539    12084       246940    63.7%

Each SRAM's read register (24 flops) is moved to the SRAM's output pins
after global placement, since a pin allows only 64 fF and the second pass
left 132 fF on one. The buffers that carry nets around the SRAM column are
now ``sg13g2_buf_4`` (the smallest left 3.12 ns of slew on a routed
detour). The floorplan check passes (50.3% at the floorplan, 0 misses),
and so does sign-off's early run on the placed database.

The partition's clock tree
--------------------------

The second pass's tree was stock ``clock_tree_synthesis`` from the clock
pin. On its routed database the flops arrived from 1.906 to 2.696 ns at
the slow corner and the SRAMs at 2.44 and 2.73 ns: the SRAMs hung on a tree
of their own behind a chain of 14 delay buffers, and the flops in the
bands between the SRAMs came up to 0.45 ns after those of the logic
column, behind long wires (0.35 to 0.39 pF) where branch points had fallen
on the SRAMs.

The tree is now planned (Specification, Clocking; ``flow/mbf_partition/clock.tcl``):
a root buffer at the clock pin, one cell for each sink area, 20 taps of
about 400 sinks, CTS below the taps only, and delay cells ahead of the
early taps and of each SRAM clock pin. With 200 um between the tree
builder's repeaters the trees below the taps are 2 to 3 cells deep. The
tree stage (placement parasitics, slow corner):

.. code-block:: text

   7905 sinks, 20 taps, latest tap mean 2.063 ns before balance
   clock_west0_tap0            276 sinks  mean 1.271 ns  3 delay cells  2.008 ns
   clock_east_tap8             486 sinks  mean 1.648 ns  2 delay cells  2.016 ns
   clock_west3_tap0            503 sinks  mean 1.983 ns  1 delay cells  2.084 ns
   sram0_a_clk                   1 sinks  mean 1.344 ns  3 delay cells  2.060 ns
   sram2_a_clk                   1 sinks  mean 1.558 ns  3 delay cells  2.061 ns

   core_clk sinks 7905, arrival min / 1% / median / 99% / max ns:
     1.872 / 1.987 / 2.050 / 2.103 / 2.134, spread 0.262 ns

   step         WNS ns       TNS ns    hold ns  hold TNS ns    cells     area um2
   built        -0.311         -2.1     -0.271         -5.5    53309       953150
   placed        0.102          0.0      0.044          0.0    53535       956967

The same placement with the stock tree read a spread of 0.564 ns in the
same estimate. A first balance read the arrivals after each insertion,
when the split net had lost its estimate, and overshot to 2.51 ns; it now
reads them once a round and changes an overshooting cell to a faster one.

Hold in shift
-------------

Both levels' cts stage now ends with a hold repair in ``shift``, in a
session of its own (``flow/lib/shift_hold.tcl``):

.. code-block:: text

   mbf_partition  shift hold slack -0.104 ns before, 0.073 ns after, 98 cells added
   mbf_top        shift hold slack -0.323 ns before, 0.075 ns after, 187 cells added

Repairing ``shift`` in the tree stage's own session failed: the sign-off
helper refuses a second input delay on a port that has one with a
reference pin. The first repair in its own session also delayed the AXI
port's combinational ready paths, and ``s_axi_awready`` then missed
``func`` setup by 0.51 ns at global route; paths to output ports are now
left out of that repair (sign-off still times them).

The top on the second pass's partition views
--------------------------------------------

The top's changes were run to GDS twice on the second pass's routed
partition and its views (the partition of record), in a folder of their
own, and judged there by hand with sign-off's timing, clock, electrical,
routing and antenna checks (``--only``, ``-j 6``), the clock targets, flat
timing and the stricter antenna check:

- The partitions' scan ports stand under each partition's own scan pins
  (beside the beam table where it lies between).
- Hold is repaired in ``shift`` at the tree stage.
- 2,056 antenna diodes on the nets across the partitions' edges.
- The ``adc_clk`` offset target is 2.2 ns (Specification, Clocking).
- The regional gates' enable flops were first clocked from each gate's
  own net beside the gate, and then moved beside the ungated tap, on the
  ungated tree.

Global route converged with no overflow both times. Sign-off on the routed
top:

.. code-block:: text

                    second pass        enable flops at gates   at the ungated tap
   setup, func      -0.053 ns          +0.247 ns               +0.126 ns
   hold, shift      -0.038 ns (fast)   +0.097 ns               +0.070 ns
   clock slew       404 ps (typ)       234 ps                  met
   port skew        met                2.671 ns (0.5)          met
   capacitance      met                met                     3 pins, worst 304.3 fF (300)
   electrical, routing, antenna        pass                    pass but capacitance

The three capacitance pins of the last run are at slow, on ``_09571_/Y``
(304.3 fF) and on the delay cell ahead of the ungated tree
(``core_trunk_ungated_delay3578/X``, 302.3 fF), which now also drives the
enable flops; the flow's ECO stage passed them with its 10% margin against
its own extraction. Its enable flops have 44 ps of clock slew at slow, at
least 1.547 ns of setup at slow and at least 0.587 ns of hold at fast. A
third run from the ECO stage with 20% margins was stopped in its second
round after 30 minutes: its own extraction still read two pins over the
limit, and its setup repair kept working on the 1,536 ``adc_sample``
inputs into the partitions, which the flow's own constraints fail by
1.1 ns and sign-off's port budgets pass. The margins stay at 10%.

Flat timing of the first run passes in ``shift`` at every corner (hold
+0.169, +0.104 and +0.027 ns at slow, typ and fast; the second pass missed
by up to 0.177 ns) and in ``func`` at typ and fast; ``func`` at slow still
misses by 0.562 ns inside the second pass's partition (element 3's window
registers).

Clock targets of the last run, with the second pass's partition view:

.. code-block:: text

   figure                             slow                fast         target
   core_clk insertion delay           5.269 ns            2.273 ns     <= 5.1
   skew within a partition            0.807 ns            0.466 ns     <= 0.6
   skew across the block              1.181 ns            0.545 ns     <= 0.8
   partition clock pin spread         0.122 ns            0.079 ns     <= 0.25
   adc_clk_out after the leaf edge    1.236 to 1.366 ns   0.123 to 0.197 ns   0 to 2.5

``adc_clk_out`` now lies inside its window at both corners. In the first
run, with the same offset target and two delay cells ahead of the
``adc_clk`` flop, it read 0.166 to 0.213 ns at slow and 0.202 to 0.223 ns
before the edge at fast; the cause of the difference between the two runs
was not traced. The misses at slow rest on the second pass's partition
tree (its view's clock tree path spans 1.519 to 2.326 ns), which the
planned tree replaces.

The stricter antenna check on the first run's GDS fails on 20 markers
(340 in the second pass), worst ratio 241.6: the two nets into SRAM1 inside
the second pass's partition; the top's own 40 nets into the partitions'
pins pass with the diodes.

The second pass's top GDS: DRC and LVS
--------------------------------------

With ``patience = 4`` in the top's configuration, sign-off's ``drc`` and
``lvs`` were run on the second pass's top GDS (``--only drc,lvs``, ``-j 6``)
beside this pass's work. LVS passed in 570 s, the partitions and the beam
table as black boxes (the partition's own LVS passed in its run). The DRC
decks had not all ended when this stop closed: the front-end and back-end
tables, the wells and four of the six extra decks had ended, the slowest
of them after 13,736 s on one core, and one extra deck was still running.
One deck found four markers, all Metal4 minimum area (``M4.d``, 0.144 um2):

.. code-block:: text

   M4.d  (848.54, 247.23) to (848.74, 247.80)
   M4.d  (2230.94, 247.23) to (2231.14, 247.80)
   M4.d  (3613.34, 247.23) to (3613.54, 247.80)
   M4.d  (4995.74, 247.23) to (4995.94, 247.80)

They stand one partition pitch (1382.4 um) apart, 2.8 um above each
partition's south edge and beside its ``rst_n`` pin at 828.0 um. The
partition's own DRC had found nothing there, so the piece most likely
forms where the top's route meets that pin; it was not traced.

Global route of the slab placement
----------------------------------

Global route of the partition on the placement and tree above did not
converge: after 50 extra iterations (21 minutes) 987 gcells stayed over
capacity, where the second pass's free placement had none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          122696         85726           69.87%             0 /  1 / 278
   Metal3          215009        158941           73.92%             5 /  0 / 79
   Metal4          304420        117562           38.62%             1 /  2 / 412
   Metal5          361416        138471           38.31%             3 /  1 / 218
   Total          1003541        500700           49.89%             9 /  4 / 987

Of the 926 congestion reports, about 540 are vertical over SRAM3 (x 0 to 500 um,
y 1000 to 1200 um), where Metal2 and Metal4 have no capacity; most of the
rest lie along the east edge of the SRAM column, where every net between
the column's bands turns. Slab 3 holds band B's upper half, SRAM3, the
north band and the logic column beside them. SRAM3's pins face band B, and
the slab's elements and the capture unit also filled the north band, so
their nets to SRAM3's pins and to the lanes cross SRAM3. The two halves
of the first attempt at regions failed in the same way (Placement regions
on either side of the SRAM stack), there on Metal4 over SRAM0 and SRAM3.
The stage was stopped during its repair. A stopped earlier stage had left
its global route running in the same folder, so the setup and hold figures
that the stage reported after global route are not given here.

Two ways to keep the outer bands apart were tried at the place stage and
failed there:

- Six regions, the column parts of the south and north bands beyond the
  outer SRAMs as sides of their own (the capture unit in the north one).
  Global placement counts every blockage against every region, so with
  the SRAMs' halo strips blocked (65,000 um2 in all) the small regions read
  198% and stopped it (GPL-0301). With only the gap between SRAM1 and
  SRAM2 blocked, global placement passed but legalization left 676 cells,
  most of them the capture unit's, with no row in reach (DPL-0036); with a
  taller north band (weights 50, 170, 140, 145) and a 600 um reach still
  280.
- Each SRAM facing the band of its own slab (SRAM0 and SRAM1 pins down,
  SRAM2 and SRAM3 up, band weights 155, 91, 178 and 233), with the cuts at
  the SRAMs' halos. Legalization left 17 window flops (DPL-0036), and
  setup after repair read -2.200 ns on the sum unit, whose lanes sat in
  the south band. With the sum unit in slab 1 and a 600 um reach,
  legalization still left 16 window flops of elements 0, 3 and 4. In each
  of these attempts only the gap between SRAM1 and SRAM2 was blocked
  during global placement, and the cells that failed were those next to
  the SRAMs; where they stood was not read.

The committed flow keeps the four slabs; global route of the partition is
the open item that decides the next placement.

Not run or not checked
----------------------

- Detailed route, the ECO stage, GDS and sign-off of the partition on this
  RTL were not reached; the partition of record is still the second
  pass's (commit ed7ec64), and ``signoff/pending`` still gives its
  figures.
- The top's flow changes were run to GDS on the second pass's partition
  only; its DRC, LVS, power and IR on that GDS were not run.
- The Metal5 straps were built at the floorplan and passed the grid
  checks there and after placement; their drop was not measured.
- The stricter antenna check (Implementation flow, Stricter antenna check)
  was run by hand on the second pass's GDS, before the pin diodes: 40 nets
  into the partitions' south pins over the limit at the top (worst 452.0)
  and two nets into SRAM1 in the partition (241.6 and 218.8).
- The window checks and the review's directed cases ran on the RTL of
  commit 031b405; the mutant figures (26 of 30, 24 by the main bench
  alone; control 19 of 20) come from sign-off's mutant check on that RTL
  with the bench of the scan-enable run changed (Verification, Mutants).
