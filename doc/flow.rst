Implementation flow
===================

The block is built in two levels. ``mbf_partition`` is synthesized, placed,
routed and abstracted on its own, and ``mbf_top`` then uses its abstract
LEF, its Liberty models and its GDS as a hard macro, four times. Both levels
run the same small Tcl flow under ``flow/lib``, with the level's own
settings, floorplan and clock structure in ``flow/mbf_partition`` and
``flow/mbf_top``. Yosys does the synthesis, OpenROAD the rest, and KLayout
streams the GDS. Each stage saves its result under ``build/LEVEL/``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Stage
     - Result
     - Work
   * - synth
     - ``synth.v``, ``reports/synth_stat*.txt``
     - ``read_slang`` of the file list, SRAMs and kit cells as black boxes
       from Liberty, registers marked ``keep`` split and kept, flops mapped
       to reset flops, ABC with the area script at 7.5 ns, tie cells,
       buffers on feed-throughs. At the top the partition is a black box.
   * - floorplan
     - ``2_floorplan.odb``, ``reports/floorplan.txt``
     - SDC read strictly, ``check_setup``, ABC's buffers removed, die and
       bands from the synthesized area, macros and pins, rows cut around
       the macro halos, flops swapped to their scan twins, power grid
       (at the top with its straps over the partitions), macro, supply and
       grid connectivity checks
   * - place
     - ``3_place.odb``, ``3_place.def``, ``reports/place*.txt``,
       ``reports/place*.png``
     - fixed clock cells (``clock.tcl``), port buffers, placement regions
       where the level sets ``placement_regions`` (the partition's four
       slabs, one for each SRAM), global placement, each SRAM's read
       register moved to the SRAM's output pins,
       scan chains stitched, nets across the SRAM column split,
       ``repair_design``, a tie cell for every constant load, detailed
       placement, ``repair_timing``, removal of long rebuffer chains,
       detailed placement, grid connectivity check, timing at the slow
       corner with placement parasitics and 5% derates
   * - cts
     - ``4_cts.odb``, ``reports/cts*.txt``
     - the level's clock structure (``clock.tcl``) and the clock tree,
       legalization, the SDC read again with propagated clocks, setup and
       then hold repair with the slow and fast Liberty loaded, detailed
       placement; then, in a session of its own (``shift_hold.tcl``), hold
       repair in ``shift`` with the shift mode's budgets
   * - grt
     - ``5_grt.odb``, ``reports/grt*``
     - layer adjustments, antenna diodes on the nets that cross a hardened
       block's edge (``diodes.tcl``), global route, slew, capacitance, setup and hold
       repair on global-route parasitics with incremental rerouting,
       antenna repair, timing at both corners
   * - drt
     - ``5_route.odb``, ``reports/drt_*``
     - detailed route on ``ROUTE_THREADS`` threads, then up to two rounds
       of antenna repair and rerouting
   * - eco
     - ``5_eco.odb``, ``reports/eco*``
     - extraction of the routed database in a session of its own, then
       slew, capacitance, setup and hold repair against the extracted
       parasitics of both corners, legalization of new and resized cells
       only, rerouting of the nets whose pins changed or moved, antenna
       repair, and a second extraction for the report
   * - final
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``,
       ``reports/route.png``
     - fill cells, global connection, the views that sign-off reads, the
       extracted ``final.spef`` (typical) and ``final_slow.spef`` and
       ``final_fast.spef`` (with the corner's capacitance scale), and the
       GDS with every cell's layout merged in
   * - abstract
     - ``mbf_partition.lef``, ``mbf_partition_{slow,typ,fast}.lib``,
       ``mbf_partition.gds``
     - abstract LEF and one timing model per corner, each corner in its
       own OpenROAD session, from the SDC without ``set_driving_cell``
       and without the feed-through clock ``adc_clk`` (as a clock, its
       path to ``adc_clk_out`` became a clock-to-output arc that the top's
       generated clocks could not trace, STA-1062), with propagated clocks
       and the routed partition's extraction at the corner, written to a
       SPEF and read back (extraction alone annotates no timing, and the
       first pass's views had carried no wire delay)

A stage runs again only when the content of one of its inputs changes.
Each stage has a stamp under ``build/LEVEL/stamps`` that holds the checksums
of its scripts, settings, netlist or database and SDC, and the stamp is
rewritten only when they differ. Touching a file restarts nothing.
``reports/runtime.txt`` collects the wall time of every stage run.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Work
   * - ``make mbf_partition``, ``make mbf_top``, ``make all``
     - a level to GDS (and the partition's views)
   * - ``make synth|floorplan|place|cts|grt|drt|eco-stage|final LEVEL=...``
     - one level up to that stage (``eco-stage`` is the repair stage on the
       routed database, ``5_eco.odb``)
   * - ``make axi-paths``
     - the AXI4-Lite path check on the synthesized top, and on its bad
       input (the top with combinational readies), which must fail
   * - ``make ctl-reset-paths``
     - the control reset path check on the synthesized top, and on its bad
       input (the control registers cleared at once), which must fail
   * - ``make views``, ``make views-selftest``
     - the hand-off views of both levels (integration notes, Hand-off
       views), and the bad inputs of their checks
   * - ``make ci-flow``
     - the partition through placement, one summary line
   * - ``make check-floorplan LEVEL=...``
     - ``scripts/check_floorplan.tcl`` on the placed database
   * - ``make check-floorplan-selftest``
     - the same check on a copy with SRAM0 rotated and a load moved to the
       port side of one port buffer, which must report both
   * - ``make antenna-selftest``
     - the stricter antenna check on its broken layout, which must fail
       (Stricter antenna check)

``THREADS`` (4) sets OpenROAD's threads and ``ROUTE_THREADS`` (8) those of
detailed route. Yosys and ABC run on one. The top normally starts from the
views of the routed partition. ``PARTITION_SOURCE=4_cts`` writes the views
from the partition's clock-tree database instead, with estimated parasitics
and propagated clocks, so that the top can be built before the partition is
routed. From ``3_place`` the clock is ideal and the partition's clock pin
drives every flop as one net, whose estimated delay makes the view's clock
tree path several nanoseconds long; the top's trunk script then cannot
reach the leaf and stops.
``STRICT=0`` turns the ``check_setup`` failure into a warning for
exploratory runs. ``ci-flow`` keeps it on. The file lists and SDC files can
be overridden with ``PARTITION_FILES``, ``TOP_FILES``, ``PARTITION_SDC`` and
``TOP_SDC``.

The floorplan stage stops on any SDC object that matches nothing, on an
unconstrained endpoint, an unclocked register or a missing port delay, on
a macro that lies outside the die, overlaps another or sits off the
manufacturing grid, on a supply pin that is not on a supply net of its
kind, and on any supply shape or pin that ``check_power_grid`` finds
unconnected. The place stage repeats the last check with every cell
placed.

Kept registers
--------------

Yosys merges registers that hold the same value, such as the five regional
gate enables and the per-lane copies of select and strobe registers, which
the RTL duplicates on purpose for placement and fanout. The RTL marks such
a variable with ``(* keep *)``, and ``read_slang`` carries the attribute to
the wire. A keep on the wire alone does not stop ``opt_merge`` from merging
the flops behind it, nor ``wreduce`` from folding equal bits of one wide
flop. After ``proc`` and ``flatten``, the synthesis script therefore takes
every wire with the attribute, together with the wires that ``opt_clean``
joins to it across flattened ports, splits the flops that drive them into
single bits and marks each bit ``keep``. Any cell driving such a wire is
kept as well. ``reports/synth_kept_nets.txt`` lists the wires that were
matched.

Partition floorplan
-------------------

The four history SRAMs stand in a column along the west edge of the core
and a logic column runs along the east side. From south to north the core
holds the south band, SRAM0 mirrored (pins up), band A, SRAM1 (pins down)
and SRAM2 mirrored back to back 6 um apart, band B, SRAM3 mirrored (pins
up) and the north band. Band A serves SRAM0 and SRAM1, band B serves
SRAM2 and the north band serves SRAM3. SRAM ``m`` is the ``m``-th SRAM
instance in name order. No SRAM is rotated, every SRAM origin is on the
site grid, and rows are cut 10 um around each SRAM.

The outline is fixed at the figures of the specification (Outline at 52%
utilization): 1362.24 x 1304.10 um, 18 of the top's 76.8 um strap pitches
less its 20.16 um channel, with 4.8 um core margins. The floorplan stage
takes them as given and stops if the width is not a whole number of
pitches less the channel. The logic column east of the SRAMs is 639.7 um
wide.

The 735 um of core height beside the SRAMs is divided among the south
band, band A, band B and the north band in the weights of
``band_weights``: 50, 247, 190 and 248. The south band and the lower half
of band A hold slab 0, the upper half of band A slab 1, band B slab 2 and
the north band slab 3, each with the logic column beside its SRAM (below),
and the weights give the slabs about 60% fill. Band A carries the most
traffic: both its SRAMs face it and all its nets leave through its east
end. With weights 78, 211, 198 and 248 a global-route probe on the placed
database (ten congestion iterations) kept 134 overflows, nearly all at
that end; with the weights above it kept 3 (run record of the fourth
pass). SRAM origins are snapped up to whole rows.

Placement slabs
~~~~~~~~~~~~~~~

For global placement only, the core is cut across into four slabs
(``flow/lib/regions.tcl``, on when ``placement_regions`` is set). A cut
stands in a gap between two SRAMs (``region_cuts``): at the middle of band
A, in the 6 um gap between SRAM1 and SRAM2, and at the top of band B just
below SRAM3's halo. The cut in band A then moves within the band, clear of
the halos, until its two slabs are about equally full; the cut in band B
is fixed, so that no cell of slab 3 lies behind SRAM3. Each slab holds one
SRAM, the eight elements that it serves with their fetch unit, and the
lanes that serve most of them (``region_sides`` in ``setup.tcl``). Element
15 and lane 3 go with slab 2, since at ``LANES`` 7 lane 3 serves elements
15 to 19, and so does the sum unit; the capture unit goes with slab 3
under the sample pins, and the reset synchronizer with slab 0. A lane or
element in no range stops the stage.

The netlist is flat, so only flops and kept cells carry their unit's
name. Those cells seed the slabs, and each port buffer takes the slab of
its port's edge. Every other cell then takes the slab that most of its
already labelled neighbours hold, one wave at a time outward from the
seeds. Nets with more than 24 pins (reset, strobes, load bus, tie cells)
are not walked. A cell whose neighbours are evenly split is settled by
all its neighbours after the walk, and a cell still tied or never reached
goes to slab 0.

gpl keeps each group inside its region and sees only the fixed cells of
that group and the placement blockages. Each SRAM therefore joins the
group of its slab, and its halo is blocked while global placement runs.
Without the halo blockage a cell was left in the 6 um gap between SRAM1
and SRAM2, and legalization failed (``DPL-0036``). gpl counts every
blockage against every region, so a slab must be large against the four
halos (a slab of band A alone, about 110 um, read 115% and stopped
``GPL-0301``). The groups, regions and blockages are removed right after
global placement, since buffers added later join no group and the
legalizer would push them out of the regions. ``reports/place_regions.txt``
gives the cells, flops and fill of each slab.

Pins and grid
~~~~~~~~~~~~~

Pins: ``adc_sample[383:0]`` spread over the north edge in bit order from
west to east, ``adc_clk_out`` at the east end of the north edge straight
above ``adc_clk`` on the south edge, ``core_clk`` at mid-edge on the south,
and the other ports on the south edge either side of it. All pins are on
Metal4. ``clock.tcl`` fixes the ``adc_clk`` gate and its buffers in a column
between the two clock pins before placement, each in the orientation of its
row so that its supply pins meet the rails.

The grid has Metal1 rails joined to TopMetal1 straps (2.2 um wide, 76.8 um
pitch), which are the block's supply pins. Across the logic, 1.2 um Metal5
straps of each supply at a 75.6 um pitch, midway between two rails, join
the TopMetal1 straps into a mesh (Specification, Floorplan). Over each
SRAM a macro grid lays 2 um Metal5 straps at a 20 um pitch across its
upright Metal4 pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and joins them to
TopMetal1. ``VDDARRAY!`` is connected to ``VDD``. Signals route on Metal2 to
Metal5.

Top floorplan
-------------

The four partitions sit in a row, ``u_partition0`` at the west end,
20.16 um from the side edges and 20.16 um apart, with a 20 um row band
between their north edges and the die edge. The beam table lies mirrored
(pins up) against the south edge at the middle. The south strip is as tall
as the larger of two heights: the beam table, its halo and 40 um of logic
rows above its pins, or what the top's synthesized area needs at 52% after
the channels and the port band are counted. The die width follows from the
partitions.

The outline is fixed at the figures of the specification (Outline at 52%
utilization): with the 1362.24 um partition the die is 4 x 1362.24 +
5 x 20.16 = 5549.76 um wide and 1576.26 um tall (partition, port band,
strip and core margins), about 3.5:1. The beam table sets the strip.

Each ``adc_sample`` and ``adc_clk_out`` pin of the top stands straight
above the partition pin that it feeds, so the element order is the
partition's. The ``coded_*`` pins spread over the east edge within the
south strip, ``core_clk`` enters at the west end of the south edge, and the
other ports spread over the south edge west of the beam table. The top
routes up to TopMetal1, never TopMetal2.

The TopMetal1 straps use the partitions' pitch, and their offset is taken
from the west partition's first ``VSS`` pin, so that they lie on the
partitions' straps. pdngen cuts its straps at every macro, so ``pdn.tcl``
lays each cut strap again over the partitions, from the south to the north
edge of each partition and exactly on its supply pin. The straps and the
partitions' pins are then one piece on TopMetal1 for ``VDD`` and for
``VSS``. The new segments are supply pins of the top like the rest of the
strap, so that the chip's TopMetal2 can feed them anywhere.
``check_power_grid`` must find every shape of both nets connected, after the
grid and again after placement, or the stage stops.

``clock.tcl`` fixes each partition's regional gate under that partition's
``core_clk`` pin, and the top datapath's gate at the block midpoint. The
trunk between them comes with the clock tree.

Wire parasitics
---------------

Every stage that times the design sets the level's wire RC after reading
its database (``apply_wire_rc`` in ``flow/lib/util.tcl``): per-layer
resistance and capacitance and per-cut resistance, fitted by
``scripts/fit_wire_rc.py`` to the extraction of the level's routed
database, with each corner's capacitance scaled by the factor that
sign-off applies to its extraction (1.12 at the slow corner, 1.0 typical,
0.88 fast). The technology LEF gives about half the extracted
capacitance, and the flow platform's correlation file, which the first
full pass used, has one value for both corners and 2 ohm a cut where
extraction has 20. The fit and its error are in the run record "Wire RC fitted to
extraction". The flow's own extraction (``flow/lib/extract.tcl``,
final and abstract stages) uses the kit's OpenRCX rules and the same
scales.

Extraction rewrites a database's wires in memory, and a detailed route in
the same session then misreads them (DRT-1010 and tens of thousands of
false shorts on the top), so the ECO stage extracts in a child session.

Placement and timing repair
---------------------------

``buffer_ports`` gives every switching port a buffer of its own, which at
the top lands in the port band for the 1,540 north ports. It passes over
inputs under case analysis (``test_mode`` and ``scan_en`` in ``func``), so
the place stage gives each input that has loads, is no clock source and
still has no buffer of its own one ``sg13g2_buf_1`` with ``insert_buffer``.

The SRAM column blocks Metal2 to Metal4, so no wire can cross an SRAM
from north to south. A net that joins cells inside the column on both sides
of an SRAM must leave through the logic column beside it, and the global
router does not find that detour on its own. Every gcell on the straight
path then has a capacity of 0 and an overflow of 1. In the partition the
place stage therefore splits such nets right after global placement
(``flow/lib/detour.tcl``, on when ``column_detours`` is set). The loads of
each band other than the driver's move behind an ``sg13g2_buf_4`` of
their own (``detour_buffer``; the smallest buffer left 3.12 ns of slew on
its routed detour in the second pass), placed in that band just east of
the column, so that each piece
routes as an L through the logic column. A point's band is the number of
SRAMs whose middle lies below it, so an SRAM pin counts in the band that
its pin row faces. Clock nets, tie nets and fixed cells are left alone.

Synthesis leaves one tie cell of each kind for the whole level, so after
``repair_design`` every constant load (mostly the reset pins of flops
without a reset) gets its own tie cell from ``repair_tie_fanout``, 5 um
from the load.

After a first legalization, ``repair_timing`` repairs setup at the slow corner with placement
parasitics. Its settings are in each level's ``setup.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Setting
     - Value
     - Reason
   * - ``setup_margin``
     - 0.2 ns
     - slack still moves with the clock tree and routing
   * - ``repair_passes``
     - 5
     - bounds the passes on each endpoint while the clock is missed widely
   * - ``repair_tns_percent``
     - 100
     - every violating endpoint is worked, not only the worst
   * - ``rebuffer_chain_limit``
     - 8
     - longer chains of ``rebuffer`` cells are taken out again

``repair_timing`` can string long chains of ``rebuffer`` cells on one path
and then still fail on it. Each chain is counted back from every
``rebuffer`` cell through the ``rebuffer`` cells that drive it, and the
cells of every chain longer than the limit are removed with
``remove_buffers``, called by name and never without names, since an empty
call strips every buffer. A second legalization follows.
``reports/place_repair.txt`` gives WNS, TNS, cells and area before repair,
after it and at the end of the stage, and
``reports/place_rebuffer_chains.txt`` the longest chain and the cells taken
out.

``reports/place.txt`` gives the utilization of each band, named from south
to north (``south``, ``band A``, ``gap``, ``band B`` and ``north`` in the
partition, ``strip`` and ``port band`` at the top, the others after the
macros beside them), and the twenty worst paths of each group.
``reports/place.png`` shows the placed level with partitions in blue, SRAMs
in red, the logic bands in yellow, the top's port band in green, standard
cells in grey and the TopMetal1 straps. At the top,
``reports/place_port_band.png`` enlarges 300 um of the port band over the
first channel, since the band is too thin to see in the whole die.

Scan chains
-----------

The floorplan stage swaps every flop for its scan twin, and
``scripts/scan_stitch.tcl`` stitches the chains in the place stage, right
after global placement, so that ``repair_design`` buffers the new nets with
the rest. A level stitches its chains when its ``setup.tcl`` sets
``scan_chain_ports``. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. The partition has chains 0 and 1, and the top its own
chains 8 and 9, which hold only the top's flops (835 each).

The scan flops are cut by x into two groups of equal count, one per chain,
so the partition's chains differ by one flop at most. Each group is split
again into a west and an east column. The chain runs north through the west
column and back south through the east one, in strips of three rows taken
in alternate directions, so that both of its ends lie near the scan pins
on the south edge. The RTL drives ``scan_out`` low, and the stitch cuts
that tie and drives each ``scan_out[k]`` from the chain's last flop through
a buffer of its own. ``scan_in[k]`` reaches the first flop through another.
Every scan enable (``SCE``) is connected to the net behind ``scan_en``'s
port buffer, and ``repair_design`` builds its tree.

A synchronizer's first stage may go metastable, so no chain may end on it.
If one falls last, it trades places with the flop before it. Every flop of
the partition is clocked from its one ``core_clk`` pin, with no gate
inside the partition, so no lockup latch is needed in its chains. The
partition's chains hold 3,916 and 3,917 flops and end on
``entry_pointer[15]`` and ``change[216]``.

The top's flops hang on several clock trees: the control clock mux (which
passes ``core_clk`` in ``shift``), the datapath gate and the free
``core_clk`` branch. A level that sets ``scan_lockup_latch`` (the top) has
each chain take its flops tree by tree, in the order in which the trees
first appear along the location order, so that the chain changes tree as
seldom as it can. Each change gets a ``sg13g2_dllrq_1`` latch: its
``GATE_N`` hangs on the launching flop's clock net and its ``RESET_B`` on a
tie-high cell of its own, so it is open while the launching tree's clock is
low and the next tree captures the bit a whole cycle after launch, whatever
the skew between the two trees. A flop's tree is the cell or port that
drives its clock net at placement. ``reports/scan_chains.txt`` lists the
latches with the trees on either side; at this commit chain 8 has two
(control to datapath, datapath to the free branch) and chain 9 none.
``tests/scan/trace_chains.py`` passes through such a latch without
counting it.

The SDC holds ``scan_en`` by case analysis in each mode, as sign-off does.
From the place stage on, the flow lifts that case analysis again, so that
the shift paths into the scan inputs are timed in ``func`` and get hold
repair, and the scan enable net is repaired like any other.
``reports/scan_chains.txt`` gives each chain's length and last flop.

Clock tree
----------

The cts stage sources the level's ``clock.tcl`` a second time, with
``flow_stage`` set to ``cts`` (it is ``place`` in the place stage). Code at
the file's top level must therefore be safe to run twice, or test
``flow_stage``. If ``clock.tcl`` defines a procedure ``build_clock_tree``,
the stage calls it in place of the plain tree. The top's trunk and its
regional gates are to be built there. Without it, the stage runs
``clock_tree_synthesis`` with ``clock_tree_flags``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Flag
     - Value
     - Reason
   * - ``-sink_clustering_size``
     - 8
     - Liberty's fanout limit binds the leaves too
   * - ``-sink_clustering_max_diameter``
     - 60 um
     - keeps leaf nets short
   * - ``-distance_between_buffers``
     - 100 um, 200 um in the partition
     - buffers the long branches; at 100 um the partition's stock tree was
       12 to 13 cells deep, at 200 um 8 to 9, 0.32 ns earlier at the same
       spread
   * - ``-clk_nets``
     - the tap nets
     - set by each level's ``build_clock_tree``, so that the planned
       trunk keeps its cells and the partition's ``adc_clk`` feed-through
       stays where the place stage fixed it

Both levels define ``build_clock_tree``. The partition's plants a root
buffer at the ``core_clk`` pin, one cell for each sink area (the four west
bands between the SRAMs and the logic column), and taps of about 400
sinks each. The root drives the logic column's area cell; each west area
cell is fed from a spine cell at the SRAM column's east edge, level with
it, and the spine cells form a chain from the south, so that every net of
the west trunk is a short run beside the column (until the seventh pass
one net from the root reached all four west area cells around the SRAMs,
and its route alone moved the west taps by 0.7 ns; run record of the
seventh pass). The taps are found by a few rounds of nearest-centre grouping
(``tree_settings`` in the partition's ``setup.tcl``). The tree builder
works below the taps only. Delay cells (``sg13g2_dlygate4sd1_1``,
``sg13g2_buf_1`` or ``sg13g2_buf_16``, by the estimated shortfall) then go
behind each early tap, one ahead of each root of the tree below it and
beside that root, and ahead of each SRAM clock pin, until every tap's mean
arrival and every SRAM pin is within 0.03 ns of the latest tap. Ahead of
the tap, on the long area net, the fourth pass's 13 east delay cells drew
18 antenna diodes, which count as loads; behind the tap, one delay cell for
all of a tap's roots drove both of a west tap's roots (its registers' tree
and its SRAM pins' tree) and came out 0.6 ns slow in global route.

Liberty's fanout limit of 8 counts every load pin, diodes among them.
``flow/lib/fanout.tcl`` clones a driver over it: each copy is the same
cell on the same inputs, at the same place, and takes a share of the
loads split along the axis on which they spread most. Diodes move with the
share of the gates beside them, and a share of diodes alone is removed,
since a net without a gate needs no protection (in the fifth pass, which
kept diodes on the original, ``fanout15082/X`` was left with 9 diodes and
no gate; sign-off, which counts diodes as capacitance and not as fanout,
passed it). The partition's tree stage runs it after the tree builder,
whose first buffer below a tap drove 16 branch buffers in the fourth pass
(its H-tree had no buffer at the levels between) and whose area cell
drives every tap of its area, and the ECO stage runs it in every round.
``reports/cts_taps.txt`` gives each tap's sinks and mean arrival before
and after, and ``reports/cts.txt`` the arrival at every sink (minimum,
1%, median, 99%, maximum). The top's builds the trunks described in the
specification (Clocking), and clocks each regional gate's enable flop on
the ungated tree beside its tap. Delay cells then balance the top's trees
against the partitions' leaves and set the ``adc_clk`` offset. Where the
net to be delayed is driven by a buffer they stand ahead of it, on its
input alone, so that the buffer still drives the tree: a delay cell that
drove the ungated tree's root net read 302.3 fF against its 300 fF limit
at sign-off, on a clock net that ``repair_design`` passes over. Behind the
control clock mux they follow the mux.

After the tree the SDC is read again with ``::clock_tree_built`` set, so
every clock is propagated and the port budgets follow the tree. With slow
and fast loaded in one session, a generated clock's latency mixes the two
corners, so the top's ``adc_clk_out`` clocks read slow data against a fast
strobe: the top's tree stage found 1,672 hold misses and stopped with
-0.850 ns after legalization, where a one-corner session at fast read
+0.998 ns on the worst sample port. A level lists such clocks in
``flow_hold_exempt_clocks`` (the top: ``adc_clk_out*``), and the tree and
global-route stages set a hold false path from them in their own session
only. The SDC that sign-off reads keeps those paths, and sign-off and
``scripts/flat_timing.tcl`` judge them one corner at a time. With the
slow and fast Liberty both loaded, ``repair_timing`` repairs setup to a
0.1 ns margin and then hold to 0.05 ns, without giving up setup. Long
rebuffer chains are removed as in the place stage, and the cells are
legalized again. ``reports/cts_repair.txt`` gives setup and hold slack,
cells and area after each step, and ``reports/cts.txt`` the tree's size
and skew.

The flow's repair works in ``func``, with ``scan_en`` free. Sign-off times
``shift`` with its own port budgets, which leave the AXI and scan inputs
less hold room, and the second pass missed hold there by 0.038 ns at the
fast corner. A session cannot take one mode's constraints back (the
SDC reader of sign-off refuses a second input delay on a port that has one with
a reference pin), so the cts stage ends with a second session,
``flow/lib/shift_hold.tcl``, that reads the database with the ``shift``
constraints and repairs hold to ``shift_hold_margin`` (0.08 ns). Paths to
output ports are left out of that repair: on the AXI port's combinational
ready paths its delay cells cost 0.5 ns of ``func`` setup, which the
session cannot see. ``reports/shift_hold.txt`` gives the shift hold slack
before and after.

Routing and GDS
---------------

A hardened block's abstract carries no antenna figures, so a net that
crosses its edge can break the antenna rule in the GDS while
``check_antennas`` passes. Before global route each such net gets an
``sg13g2_antennanp`` (``flow/lib/diodes.tcl``, set by ``pin_diodes``): in
the partition beside each cell that an input port drives, and at the top
beside each partition input pin and beside each gate that a partition
output drives. A level may also name macro inputs (``macro_diode_pins``)
that get a diode each beside the macro's edge nearest the pin: the
partition names every SRAM address input (``A_ADDR*``, ``B_ADDR*``, 64
pins), since the stricter antenna deck counts the SRAM's own address line
behind the pin, which the SRAM's abstract leaves out (run records of the
sixth and seventh passes). ``reports/grt_diodes.txt`` gives their count.

Global route reduces the capacity of each layer as follows: Metal2 by 65%,
Metal3 by 50% and the layers above by 15%. Metal2 carries most of the pin
access, and keeping it light shortens detailed routing. The partition routes
signals on Metal2 to Metal5, with Metal1 used only inside pin access, and
the top up to TopMetal1. TopMetal2 is never used. Global route runs 50
extra iterations and goes on with the gcells that it leaves over capacity
(15 in the partition of the fourth pass, all at band B's east end); the
incremental routes and ``repair_antennas`` below allow them too, since
both stopped with ``GRT-0232`` on those 15 otherwise, and detailed routing
must end clean. With global-route parasitics the stage then runs
``repair_design`` (slew and capacitance follow the routed length, which on
the nets split around the SRAM column is well over the placement
estimate), legalizes, and routes the touched nets again
(``global_route -start_incremental`` and ``-end_incremental``); then
``repair_timing`` for setup with no margin and for hold at the fast corner,
the rebuffer-chain removal, and another legalization and incremental
route. An earlier attempt at such a round overflowed in the partition
(``GRT-0232``); this one converged at both levels (``runs/first_full_pass.rst``).
``reports/grt_repair.txt`` gives the slack after each step.
``repair_antennas`` then adds ``sg13g2_antennanp`` diodes with a 30% ratio
margin.

Routed, the partition's taps drift apart: the long trunk nets to the east
column take the upper layers and come out faster than the placement
estimate, and those to the west areas turn around the SRAMs and come out
slower. In the fifth pass's global route, before any repair, the east
taps' registers arrived at 1.29 to 1.82 ns and the west taps' at 2.07 to
2.36 ns at slow, where the tree stage had every tap within 0.29 ns. A
level may therefore define ``balance_routed_taps`` (the partition's
``flow/mbf_partition/balance.tcl``): right after global route, ahead of
the repairs, it reads each tap's registers and each SRAM clock pin on the
global route's parasitics and puts delay cells ahead of the roots of each
early tap that reach registers (ahead of each early SRAM pin) until the
middles of their arrivals meet the latest. ``reports/grt_clock_balance.txt``
lists each item's arrivals and the cells added. The stage writes timing at both corners and
the ten worst paths of each kind to ``reports/grt.txt``, and the level is
judged there before detailed route starts.

Detailed route runs on ``ROUTE_THREADS`` threads (8). ``check_antennas``
follows, and each remaining violation gets a diode and another detailed
route, two rounds at most. The ECO stage (``flow/lib/eco.tcl``) then repairs the
routed database against its own extraction at the slow and fast corners,
in up to three rounds, each from a fresh extraction and only while a miss
remains. Round 1 runs ``repair_design`` with 10% slew and capacitance
margins and, where the level defines it, balances the clock taps again
with a 0.2 ns allowance (``reports/eco_clock_balance.txt``; a wider
allowance than global route's, since the rounds repair setup by sizing
alone). Where the level sets ``antenna_margin`` (both levels: 20%),
round 1 first gives every pin that ``check_antennas -verbose`` reads above
80% of a limit a diode beside its cell, and leaves the cells within about
15 um of each diode free to move in that round's legalization
(``reports/eco_antenna_margin.txt``); the stricter antenna deck counts some
nets higher than the router does (run records of the sixth to ninth
passes). Every round then changes each driver still over a capacitance or
slew limit to the next drive strength of its family or, where there is
none (delay cells, macro outputs), puts an ``sg13g2_buf_2`` behind it
(``flow/lib/cap_drivers.tcl``; ``repair_design`` had left three such nets
at the top at their limit through both rounds, reporting them repaired),
clones each driver over the fanout limit (antenna repair adds diodes after
``repair_design``), repairs setup with a 0.05 ns margin by sizing and pin
swaps only (buffers inserted on unextracted nets had come out over their
limits once routed, -0.973 ns in the fourth pass's first ECO run) and
repairs hold. A round that changes nothing ends the stage. The top lists
its ``adc_clk_out`` clocks in ``flow_setup_exempt_clocks`` as well, so that
the ECO stage does not size the ``adc_sample`` paths, which the two-corner
session reads as failing and sign-off, one corner at a time, passes (the
fourth pass's top spent 36 minutes on them for no change). Unchanged cells
stay locked while new and resized cells are legalized, and only the nets
whose pins changed or moved are routed again. The final stage adds ``sg13g2_fill_1`` and
``sg13g2_fill_2`` cells (decap cells break Metal1 spacing beside routed
wires) and writes ``final.odb``, ``final.def`` and ``final.v``, which
sign-off reads, and ``final.spef``, extracted with the kit's rules, which
``scripts/flat_timing.tcl`` reads. ``flow/lib/stream.py`` streams ``final.def`` with the kit's
layer map, empties every cell's LEF abstract and fills it from the kit's
standard cell GDS, the SRAM GDS and, at the top, ``mbf_partition.gds``. A
cell left without a layout stops the stage. ``reports/route.png`` shows the
routed level.

Functional ECO
--------------

ECO 1 (AXI4-Lite outputs from registers, and the table read word kept
through a core reset) was made on release 1.0.2's routed top. Its RTL
change is now part of the RTL, and the top is laid out from it by the flow
above, so the build and CI no longer run the ECO. Its scripts stay in the
tree and run at commit 13a0f82, where ``make eco`` works in
``build/eco1``:

1. ``rtl/`` and ``tb/`` are copied to ``build/eco1/root`` and
   ``eco/rtl.patch`` and ``eco/bench.patch`` are applied there. The copy is
   synthesized by the top's own synthesis script, with the repository's
   flow and constraints linked into it.
2. ``flow/lib/eco_cones.py`` compares the released and the changed
   netlist endpoint by endpoint (every register input, macro input and
   output port), from the names of the registers, ports and macro pins at
   the leaves of each cone. Cones that differ in structure are proved
   equal or different with Yosys (``equiv_make``, ``equiv_simple``) on the
   logic between the matched leaves, since ABC maps the whole top afresh
   and most cones change shape without changing function. For ECO 1, 760
   of 7,303 endpoints differ in structure and 300 in function.
3. Inside a changed cone, a net of the changed netlist is matched to a
   released net of the same function, in either polarity, by random
   patterns (4,096 at each leaf, drawn from the leaf's name so that both
   netlists see the same ones) on the cells' Liberty functions. Yosys
   then proves each match on the logic between the leaves, and only
   proved matches are used. A released net is reused only where the
   routed database still has it from the same driver. An inverted match
   costs one inverter. A flop that replaces a released one of the same
   register (the table read word, whose reset goes) counts as the
   released leaf and drives its output net, so the cones that read it do
   not change.
4. ``flow/lib/functional_eco.tcl`` copies the remaining cells of the
   changed cones into the routed database. Changed register inputs and
   output port buffers are connected to their new cones, and the gates,
   hold delay cells and antenna diodes left without a load are removed
   before placement, so that the new cells can take their sites and
   tracks. A replacing flop takes the released flop's place, clock leaf
   and place in its scan chain. The two new ready flops take the leaf and
   chain of the nearest released flop of their clock whose leaf has fewer
   than eight sinks, and enter that chain just ahead of it. Each new cell
   goes to the median of the edges of its nets' boxes, over ten passes,
   then its inputs on released signals join the nearest net of that
   signal's repeater tree, and it is placed again and legalized with
   every released cell locked. A released net that gains loads feeds them
   through a buffer of its own among them. Repair of slew, capacitance
   and hold then works on the new nets alone (every released net is
   marked dont-touch for it), with margins since the new nets are not yet
   routed, so no released cell changes size or place. Only the nets whose
   pins changed are routed again, incrementally, and the guide length of
   each is compared with its pins' box before the detailed route.
5. ``flow/lib/functional_eco_finish.tcl`` repairs the new nets again on
   their extracted wires (released nets dont-touch), gives every rerouted net's pins
   above 80% of an antenna limit a diode, as the release's own ECO stage
   does, places the fill and writes the database, DEF, netlist, SPEF of
   each corner and the merged GDS. ``repair_antennas`` stopped on signal
   11 on this database, in the session of the edits and in a fresh one,
   so the diodes are placed by the script.

The partitions are not touched: their GDS and views are the release's.
``signoff/mbf_top_eco1.toml`` signs the ECO top off with the same limits,
the patched netlist as ``files.synth`` and a ``[frozen]`` table whose start
is the released top.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed database with the level's
settings and prints one ``MISS`` line for each of these:

* partition utilization outside 52% plus or minus 3 points, top utilization
  above 52%, or a free area that differs from the floorplan's record
* a rotated macro, or an orientation other than the planned one
* a standard cell inside a macro halo
* a pin on the wrong edge, sample pins out of element order, or a clock pin
  away from its planned place
* a switching port without a buffer of its own (clock ports aside), or at
  the top a north port whose buffer lies below the port band
* a flop that is not a scan flop
* in a level with ``scan_chain_ports``, a chain that does not run from
  ``scan_in[k]`` through the scan inputs to ``scan_out[k]``, forks or meets
  a flop twice, chains that differ by more than one flop, a scan flop on no
  chain, a chain that ends on a synchronizer's first stage, or a scan
  enable that ``scan_en`` does not reach
* a top routing layer other than Metal5 (partition) or TopMetal1 (top), or
  any shape on TopMetal2

Stricter antenna check
----------------------

Sign-off's antenna check runs ``check_antennas`` on each level's routed
database, and the partition's abstract carries no antenna values, so the
top's nets into the partition pins are judged without the partition's
gates. The kit's KLayout antenna deck sees the merged GDS, but it asks
whether a gate's whole net reaches a diffusion. A top-level driver that
joins a partition pin's net only on Metal5 or TopMetal1 then protects all
the metal below it, and the gate is held to the limit for protected gates
(20,000) instead of 200.

``scripts/antenna_strict.sh GDS TOPCELL OUTDIR`` writes a stricter copy of
the kit's deck into ``OUTDIR`` at every run and runs KLayout on it. Each
layer's ratio is taken on the net as it stands after that layer is joined,
and is 0 only where a diffusion is already joined by then. Every gate is
held to the unprotected limits of the kit's rules (200 for the cumulative
metal ratio, 20 for the cumulative via ratio). The script works as
follows:

* It stops unless each of its four edits appears exactly once in the
  written deck, so that a new release of the kit's deck cannot silently
  undo them.
* KLayout gets ``THREADS`` (2 by default) as the deck's thread count and
  runs with a time-out of ``ANTENNA_TIMEOUT`` seconds (14,400 by
  default).
* It prints one line for each of the deck's 31 rules with its marker count
  and, for the ratio rules, the worst ratio and the limit, and ends with
  ``antenna_strict: PASS`` or ``antenna_strict: FAIL``.
* Any marker fails. We allow no tolerance over the kit's limits.
* It also fails on a time-out, a non-zero exit, an error line in KLayout's
  output, a missing or unreadable report, and a report without all 31
  rules. KLayout exits with 0 when it cannot write the report, so its
  output is searched as well.

``make signoff`` runs the check on ``build/mbf_top/final.gds`` into
``build/signoff/antenna_strict``. ``make antenna-selftest``, which CI runs
(about 4 s), runs it on the layout that ``tests/cases/antenna_broken.py``
writes. That layout holds two kit inverters, each with its input on a
Metal2 and Metal3 plate (50 and 30 um square) and no diode. The second
plate also reaches the first inverter's output, but on Metal4 only. Its
ratio of about 3,700 is under the protected limit, so by the deck's text
the kit's deck passes it. We have not run the kit's deck on this layout.
The self-test requires ``FAIL`` with four markers on ``Ant.b_Metal3``,
which are the two gates of each inverter.

We ran the check once on the partition's routed GDS of the second pass,
with ``THREADS=3``. KLayout took 967 s and 2.8 GB on a single core (101%
CPU), because the deck runs in deep mode and passes its thread count to
tiling mode only. The check failed with four markers on each rule from
``Ant.b_Metal3`` to ``Ant.b_TopMetal2``, which are the two gates of each
of two nets:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Gate in the partition (um)
     - Metal2
     - Metal3
     - Metal4
     - Worst ratio
     - Limit
   * - 381.8, 517.0
     - 89.4
     - 141.8
     - 9.5
     - 241.6
     - 200
   * - 466.1, 480.0
     - 20.4
     - 197.6
     - 0
     - 218.8
     - 200

The layer columns give each layer's own ratio. Both gates lie inside
SRAM1, in the columns of its south pins ``A_ADDR[2]`` (or
``A_BIST_ADDR[2]``) and ``A_DIN[18]`` (or ``A_BIST_DIN[18]``). No single
layer reaches 200 on either net, only the cumulative sum does. We have not
traced the two nets or their drivers, and ``check_antennas`` passed the
same database.

On the top's routed GDS of the second pass, the check took 1,545 s and
3.8 GB, again on one core. It failed with 340 markers, 84 on each rule
from ``Ant.b_Metal4`` to ``Ant.b_TopMetal2`` and the partition's four on
``Ant.b_Metal3``. Beside the two nets above, which count once for the
partition cell, they are the two gates of each of 40 nets that enter a
partition through its south edge. Their gates lie 8 to 22 um inside the
partition, and a large share of each ratio is Metal4. Up to Metal4 no
diffusion of more than 0.16 um2 joins these nets, so the top's driver
most likely reaches them on Metal5 or TopMetal1 only. This is the case
that the kit's deck, by its text, lets pass.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Instance
     - Nets over 200
     - Of them over 220
     - Worst ratio
   * - ``u_partition0``
     - 3
     - 3
     - 256.0
   * - ``u_partition1``
     - 3
     - 3
     - 452.0
   * - ``u_partition2``
     - 17
     - 15
     - 406.5
   * - ``u_partition3``
     - 17
     - 14
     - 274.8

Both levels passed ``check_antennas`` in sign-off. We have not traced the
nets by name, and no diode or routing change has been tried yet.

Results
-------

The figures below come from the RTL frozen at commit 604dba0 (``LANES``
7) and the flow of commit ed7ec64, on 4 threads (8 for detailed route and
the ECO stage), from the second pass (run record of the second pass).
Timing is at the slow corner; "est." marks the flow's own estimate, the
others sign-off's extraction. The partition of the fourth pass (RTL
031b405, SRAM3 facing north) and then the fifth pass (same RTL, flow of
commit da0e2fa) replace these figures where their run records give them;
the fifth pass's partition passed sign-off (setup +0.234 ns, hold
+0.083 ns, IR drop 0.28%, 119.6 mW).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mbf_partition``
     - ``mbf_top``
   * - Synthesized cells, without buffers
     - 38,436
     - 7,869
   * - Synthesized cell area, without buffers
     - 678,092 um2
     - 143,153 um2
   * - Flops (all scan flops)
     - 8,085
     - 1,670, and 4 lockup latches
   * - Die
     - 1362.24 x 1304.10 um
     - 5549.76 x 1576.26 um
   * - Worst setup slack, placed (est.)
     - -0.525 ns
     - not recorded
   * - Worst setup / hold slack at global route (est.)
     - -0.644 / -0.095 ns
     - -1.634 / +0.040 ns
   * - Worst setup / hold slack after the ECO stage (flow's extraction)
     - -0.562 / +0.051 ns
     - -0.177 / -0.001 ns
   * - Detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - Routed cell area
     - 1,011,252 um2
     - not recorded
   * - Worst setup slack, sign-off
     - -0.357 ns
     - -0.053 ns (one scan input)
   * - Worst hold slack, sign-off
     - +0.074 ns (fast)
     - -0.038 ns (shift, fast; func met)
   * - Power, sign-off's workload
     - 131.0 mW
     - not read (the run had not ended)
   * - Static IR drop
     - 0.254%
     - 0.11%

Stage times of the partition in the fifth pass, in seconds: synth 69,
floorplan 21, place 362, cts 329, grt 1,258 (with the routed clock
balance and repairs), drt 4,077 (8 threads, three routes), eco 5,556
(three rounds, 8 threads), final 60 and abstract 169. The top took 14, 6,
89, 183, 196, 717, 385 and 35 s to its GDS. In the sixth pass (one ``make
signoff`` of a clean checkout, run record of the sixth pass): partition
68, 21, 373, 313, 539, 3,693, 3,224, 59 and 236 s; top 13, 7, 138, 210,
155, 1,117, 386 and 39 s; 4 h 57 min from the clean clone to the last
verdict, sign-off included. In the seventh pass (the same, run record of
the seventh pass): partition 65, 21, 334, 322, 490, 3,681, 4,288, 49 and
167 s; top 10, 5, 92, 192, 160, 587, 708 and 43 s; 4 h 50 min. In the
ninth pass (the same, run record of the ninth pass): partition 24, 8,
153, 178, 301, 1,498, 1,599, 40 and 126 s; top 7, 4, 59, 98, 66, 212, 555
and 19 s; 2 h 16 min, on a faster host (the partition's stages gave the
eighth pass's reports line for line in about half the time).

Open items
----------

* The stricter antenna deck (``scripts/antenna_strict.sh``) found one
  place in the partition's cell in the seventh pass (worst ratio 201.4
  against 200) and one in the top's own logic in the eighth (200.1, the
  input of buffer ``fanout3046``), both on pins that the router's check
  passes. The ECO stage's antenna margin (diodes at the pins over 80% of a
  limit, in its first round) cleared the first in the eighth pass and,
  set for the top too (commit d928660), the second in the ninth, where
  the deck found no marker (run record of the ninth pass). The margin is a
  figure chosen from those two places, not from a rule: a pin that the
  router reads under 80% and the deck over 100% would still be missed.
* Global route reads the east column's taps 0.15 to 0.42 ns earlier than
  the tree stage's placement estimate (seventh pass), and the balance
  after global route brings them to the latest item with delay cells. The
  tree stage does not yet estimate the trunk nets as they route. The
  clock targets pass in the seventh pass (insertion 4.949 ns against 5.1
  at slow, skew across the block 0.505 ns against 0.8), with 0.15 ns of
  margin on the insertion delay, which the partition's latest leaf sets.
* The fifth to seventh passes' tops were built with the ``adc_clk_out`` clocks left
  out of the ECO stage's setup repair (``flow_setup_exempt_clocks``); the
  fourth pass's top spent 36 minutes there for no change.
* Round 1 of the ECO stage still buffers with ``repair_design``, and its
  buffers cost up to 0.4 ns at the next extraction, which the later
  rounds win back by sizing.
* Density is not checked at either level.
