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
       from Liberty, flops mapped to reset flops, ABC with the area script
       at 7.5 ns, tie cells, buffers on feed-throughs. At the top the
       partition is a black box.
   * - floorplan
     - ``2_floorplan.odb``, ``reports/floorplan.txt``
     - SDC read strictly, ``check_setup``, ABC's buffers removed, die and
       bands from the synthesized area, macros and pins, rows cut around
       the macro halos, flops swapped to their scan twins, power grid,
       macro and supply checks
   * - place
     - ``3_place.odb``, ``3_place.def``, ``reports/place.txt``,
       ``reports/place.png``
     - fixed clock cells (``clock.tcl``), port buffers, global placement,
       ``repair_design``, detailed placement, timing at the slow corner
       with placement parasitics and 5% derates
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
     - the same check on a copy with SRAM0 rotated, which must fail

``THREADS`` (4) sets OpenROAD's threads, and Yosys and ABC run on one.
``STRICT=0`` turns the ``check_setup`` failure into a warning for
exploratory runs. ``ci-flow`` keeps it on. The file lists and SDC files can
be overridden with ``PARTITION_FILES``, ``TOP_FILES``, ``PARTITION_SDC`` and
``TOP_SDC``.

The floorplan stage stops on any SDC object that matches nothing, on an
unconstrained endpoint, an unclocked register or a missing port delay, on
a macro that lies outside the die, overlaps another or sits off the
manufacturing grid, and on a supply pin that is not on a supply net of its
kind.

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
between the two clock pins before placement.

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
other ports spread over the south edge west of the beam table. The
TopMetal1 straps use the partitions' pitch, and their offset is taken from
the west partition's first ``VDD`` pin, so that they lie on the partitions'
straps. The top routes up to TopMetal1, never TopMetal2.

``clock.tcl`` fixes each partition's regional gate under that partition's
``core_clk`` pin, and the top datapath's gate at the block midpoint. The
trunk between them comes with the clock tree.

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
* a flop that is not a scan flop, or a stitched chain count other than
  planned
* a top routing layer other than Metal5 (partition) or TopMetal1 (top), or
  any shape on TopMetal2

Results
-------

The figures below come from one ``make all`` of the current RTL and SDC
on 4 threads, with placement parasitics at the slow corner. The top's
timing rests on the partition's timing model from its placed (not routed)
database, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mbf_partition``
     - ``mbf_top``
   * - Synthesized cells, without buffers
     - 37,406
     - 8,211
   * - Synthesized cell area, without buffers
     - 622,874 um2
     - 136,711 um2
   * - Flops (all scan flops)
     - 7,207
     - 1,496
   * - Die
     - 1131.84 x 1474.20 um
     - 4628.16 x 1678.32 um
   * - Utilization at the floorplan
     - 52.1%
     - 17.0%
   * - Placed cells
     - 42,630
     - 10,996
   * - Placed utilization
     - 64.4%
     - 22.7%
   * - Worst setup slack
     - -10.33 ns
     - -5.38 ns
   * - Total negative slack
     - -20,176 ns
     - -225 ns

The partition's bands came out at 90.7 um (south), 305.3 um (A and B) and
203.2 um (north), because its synthesized area is about 2.4 times the
plan's 16,000-cell estimate. The band utilization after placement lies
between 62% and 69%.

Stage times of that run, in seconds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``mbf_partition``
     - ``mbf_top``
   * - synth
     - 24
     - 6
   * - floorplan
     - 7
     - 3
   * - place
     - 36
     - 33
   * - abstract (three corners)
     - 29
     - \-

``make ci-flow`` from an empty build folder took 88 s.

Timing does not meet the 7.5 ns period at either level.
``reports/place.txt`` lists the twenty worst paths of each group with
their logic depth. In the partition the worst paths run from a lane's
position register (``g_lane[0].u_lane.a_position``) through the window
select into other lanes' sample registers, 23 gates deep, with the select
fanned out over chains of buffers. At the top the worst paths are the load
bus into the partitions (``load_valid``, ``load_element``), whose setup time
in the partition model is about 9.8 ns, and ``sample_strobe`` into the
sequencer's counters, 26 gates deep.

Open items
----------

* The top's TopMetal1 straps are laid on the partitions' pitch and offset,
  but pdngen stops them at each partition's edge, so the partitions'
  supply pins are not yet joined to the top's grid in metal.
* The five regional gate enables are merged into one flop by synthesis.
* ``test_mode`` and ``scan_en`` are under case analysis, so
  ``buffer_ports`` gives them no buffer.
* No global route is run yet, so no overflow figure exists.
