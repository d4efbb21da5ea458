Implementation flow
===================

The block is built in two levels. ``mbf_partition`` is synthesized, placed
and abstracted on its own, and ``mbf_top`` then uses its abstract LEF and
its Liberty models as a hard macro, four times. Both levels run the same
small Tcl flow under ``flow/lib``, with the level's own settings and
floorplan in ``flow/mbf_partition`` and ``flow/mbf_top``. Yosys does the
synthesis and OpenROAD the rest. Each stage saves its result under
``build/LEVEL/``.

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
     - fixed clock cells (``clock.tcl``), port buffers, global placement,
       ``repair_design``, a tie cell for every constant load, detailed
       placement, ``repair_timing``, removal of long rebuffer chains,
       detailed placement, grid connectivity check, timing at the slow
       corner with placement parasitics and 5% derates
   * - abstract
     - ``mbf_partition.lef``, ``mbf_partition_{slow,typ,fast}.lib``
     - abstract LEF and one timing model per corner, each corner in its
       own OpenROAD session, from the SDC without ``set_driving_cell``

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
     - a level through placement (and the partition's views)
   * - ``make synth|floorplan|place LEVEL=...``
     - one level up to that stage
   * - ``make ci-flow``
     - the partition through placement, one summary line
   * - ``make check-floorplan LEVEL=...``
     - ``scripts/check_floorplan.tcl`` on the placed database
   * - ``make check-floorplan-selftest``
     - the same check on a copy with SRAM0 rotated and a load moved to the
       port side of one port buffer, which must report both

``THREADS`` (4) sets OpenROAD's threads, and Yosys and ABC run on one.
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
and SRAM2 mirrored back to back 6 um apart, band B, SRAM3 (pins down) and
the north band. SRAM ``m`` is the ``m``-th SRAM instance in name order. No
SRAM is rotated, every SRAM origin is on the site grid, and rows are cut
10 um around each SRAM.

We size the die as follows:

* The width is the SRAM (702.83 um), its 10 um halo and the 360 um logic
  column, plus the core margins, rounded up so that the die width plus the
  top's 20.16 um channel is a whole number of 76.8 um strap pitches.
* The free area must hold the synthesized cell area (after ABC's buffers
  are removed, before scan and repair) at 52%. The SRAM column with its
  halos is added, and the height follows from the width.
* The height left beside the SRAMs is divided among the south band, band A,
  band B and the north band in the plan's proportion of 50, 170, 170
  and 115.

No region or fence constrains the cells. The sample pins on the north edge
and the SRAM pins facing the bands pull the capture logic north and the
element state into the bands, and the band utilization in
``reports/place.txt`` shows how evenly they fill.

Pins: ``adc_sample[383:0]`` spread over the north edge in bit order from
west to east, ``adc_clk_out`` at the east end of the north edge straight
above ``adc_clk`` on the south edge, ``core_clk`` at mid-edge on the south,
and the other ports on the south edge either side of it. All pins are on
Metal4. ``clock.tcl`` fixes the ``adc_clk`` gate and its buffers in a column
between the two clock pins before placement, each in the orientation of its
row so that its supply pins meet the rails.

The grid has Metal1 rails joined to TopMetal1 straps (2.2 um wide, 76.8 um
pitch), which are the block's supply pins. Over each SRAM a macro grid lays
Metal5 straps across its upright Metal4 pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``) and joins them to TopMetal1. ``VDDARRAY!`` is connected to
``VDD``. Signals route on Metal2 to Metal5.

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

Placement and timing repair
---------------------------

``buffer_ports`` gives every switching port a buffer of its own, which at
the top lands in the port band for the 1,540 north ports. It passes over
inputs under case analysis (``test_mode`` and ``scan_en`` in ``func``), so
the place stage gives each input that has loads, is no clock source and
still has no buffer of its own one ``sg13g2_buf_1`` with ``insert_buffer``.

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
* a flop that is not a scan flop, or a stitched chain count other than
  planned
* a top routing layer other than Metal5 (partition) or TopMetal1 (top), or
  any shape on TopMetal2

Results
-------

The figures below come from one ``make all`` of the current RTL (``LANES``
7) and SDC on 4 threads, with placement parasitics at the slow corner. The
top's timing rests on the partition's timing model from its placed (not
routed) database, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mbf_partition``
     - ``mbf_top``
   * - Synthesized cells, without buffers
     - 36,050
     - 7,869
   * - Synthesized cell area, without buffers
     - 644,745 um2
     - 143,153 um2
   * - Flops (all scan flops)
     - 7,833
     - 1,670
   * - Die
     - 1131.84 x 1512.00 um
     - 4628.16 x 1716.12 um
   * - Utilization at the floorplan
     - 52.1%
     - 17.7%
   * - Worst setup slack before ``repair_timing``
     - -1.411 ns
     - -0.981 ns
   * - Placed cells
     - 48,790
     - 10,851
   * - Placed cell area
     - 854,013 um2
     - 192,805 um2
   * - Placed utilization
     - 69.0%
     - 23.9%
   * - Worst setup slack
     - 0.198 ns
     - 0.221 ns
   * - Total negative slack
     - 0 ns
     - 0 ns

Of the partition's 12,700 placed cells beyond synthesis, 7,918 are tie
cells (one for every constant pin, mostly the reset pins of flops without a
reset) and 4,828 are buffers (port, repair and fanout). The bands came
out at 94.5 um (south), 316.6 um (A and B) and 214.6 um (north), with a
placed utilization between 63% and 74% in the bands and beside the SRAMs.
The 6.7 um gap between SRAM1 and SRAM2 holds less than two rows of the
east column, and cells are counted by their origin, so its figure is above
100%. At the top the south strip above the beam table is 40% full and the
port band 16%.

The worst partition paths now end at SRAM3's read enable (``B_MEN``) from
the element slot state, 21 gates deep, and at the lane products. The top's
worst paths are the beam table's read data into ``u_table_port``, 2 to 5
gates deep.

Stage times of that run, in seconds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``mbf_partition``
     - ``mbf_top``
   * - synth
     - 34
     - 8
   * - floorplan
     - 12
     - 4
   * - place
     - 95
     - 43
   * - abstract (three corners)
     - 21
     - \-

``make ci-flow`` from an empty build folder took 140 s and gave the same
partition (48,794 instances, WNS 0.198 ns).

Open items
----------

* Hold is neither repaired nor reported at placement, since only the slow
  corner is loaded in the place stage.
* No clock tree or global route is run yet, so there is no overflow figure,
  and the slack rests on placement parasitics.
* ``check_power_grid`` proves connectivity only. The static IR drop is not
  computed.
