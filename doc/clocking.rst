Clock trunk of mbf_top
======================

``core_clk`` enters at the west end of the south edge and reaches the four
partitions through a hand-placed H-tree in the top strip. A root buffer
above the port drives the trunk along one row to the block midpoint, with a
repeater at every 576 um, which is half the spacing of the partitions'
clock pins. From the midpoint two branches run on the next row to the
quarter points, and from there the last segments reach the four taps. Each
tap is a regional gate (``sg13g2_slgcp_1``) under its partition's
``core_clk`` pin, followed by a buffer that drives the pin. Every path from
the midpoint has the same cells and the same segment lengths, so the four
partition pins are reached within a few picoseconds of each other.

The ``adc_clk`` trunk has the same shape. Its root is the divider's output
flop ``adc_clk_q`` and the wrapped AND gate behind it, both at the block
midpoint, and its taps are buffers under each partition's ``adc_clk`` pin.
The flop is clocked from a tap buffer on the core trunk's midpoint.

We build everything in ``flow/mbf_top/clock.tcl``. The place stage fixes
the five gates before global placement. The cts stage calls
``build_clock_tree``, which finds the partitions, gates, the divider flop
and the control clock mux by query, places and connects the trunk cells,
and runs ``clock_tree_synthesis`` only on the nets below the trunk. It then
adds delay cells where the trunk meets each tree until the arrivals match.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cells
     - Kind
     - Place
   * - ``core_clk_root_buffer``
     - ``sg13g2_buf_16``
     - above the ``core_clk`` port, on the core trunk row
   * - ``core_trunk_run0`` to ``run2``, ``core_trunk_mid``
     - ``sg13g2_buf_8``
     - every 576 um from the root to the midpoint
   * - ``core_trunk_{west,east}_branch1``, ``core_trunk_{west,east}_quarter``
     - ``sg13g2_buf_8``
     - half-way to and at the quarter points, second row
   * - regional gates of the partitions, ``core_trunk_drive0`` to ``3``
     - ``sg13g2_slgcp_1``, ``sg13g2_buf_8``
     - under each partition's ``core_clk`` pin
   * - datapath gate, ``core_trunk_datapath_tap``
     - ``sg13g2_slgcp_1``, ``sg13g2_buf_8``
     - midpoint
   * - ``core_trunk_ungated_tap``
     - ``sg13g2_buf_8``
     - at the root-run repeater nearest the ungated registers (x = 1162 um)
   * - ``core_trunk_adc_tap``, ``adc_clk_q``, ``adc_trunk_root``
     - ``sg13g2_buf_8``, scan flop, ``sg13g2_buf_8``
     - midpoint
   * - ``adc_trunk_mid``, branches, quarters, ``adc_trunk_tap0`` to ``3``
     - ``sg13g2_buf_8``
     - midpoint of the ``adc_clk`` pins (2863 um), its quarter points, under
       each partition's ``adc_clk`` pin
   * - control clock mux
     - ``sg13g2_mux2_1``
     - above the ``ctl_clk`` port

The trunk takes six rows under the partitions: the partition gates and the
``adc_clk`` taps on the first, the datapath gate and the drive buffers on
the second, the core trunk on the next two and the ``adc_clk`` trunk on the
last two. The trunk runs above the beam table, clear of its halo.

Trees below the gates
---------------------

Three nets get a tree from ``clock_tree_synthesis -clk_nets``: the
datapath gate's output (1,279 sinks), the ungated tap (the sequencer, the
clock root, the table port and the beam table, 188 sinks) and the control
clock mux's output (203 sinks). The flags are the kit's, with a buffer
list, ``-apply_ndr none`` and ``-no_obstruction_aware`` added. With obstruction avoidance on, the tree
builder moved a branch buffer that fell on the beam table 1.2 mm west, and
80 registers east of the table were clocked 0.5 ns late. The partition pins
need no tree of the top's, because each partition builds its own.

Balance
-------

A partition's leaves are reached at its clock pin plus the clock tree path
of its timing view, which gives the earliest leaf (minimum) and the latest
(maximum). The middle of that range, pin plus the mean of the two, averaged
over the four partitions, is the leaf arrival that the top's trees are
brought to. Up to the sixth pass the target was the latest leaf (pin plus
the maximum): routed, the top's registers then arrived at 5.01 to 5.20 ns
at the slow corner, after every partition leaf (4.35 to 4.97 ns), and set
both the insertion delay (5.201 ns) and the skew across the block
(0.855 ns). A partition pin is delayed first only where its middle leaf
comes before the datapath tree's registers. The targets are:

* the datapath tree by delay cells between its tap buffer and its gate,
  which also gives the gate's enable more time,
* the ungated and control trees by delay cells at their roots,
* ``adc_clk_out`` by delay cells ahead of ``adc_clk_q``, until the forwarded
  clock leaves 2.2 ns after the latest leaf edge (pin plus the maximum) on
  placement parasitics; routed, that came to 1.176 to 1.360 ns at the slow
  corner in the sixth pass.

The cells are ``sg13g2_dlygate4sd3_1`` first. A cell that overshoots by
more than 0.06 ns is changed to a smaller one, down to ``sg13g2_buf_2``.
Because the ``adc_clk`` delay sits ahead of the flop, ``adc_clk_q`` is
clocked about 2 ns before the leaves, and its input from the phase counter
keeps most of the cycle. It is still the only register clocked ahead of the
leaves, and the skew figures list it as clock generation.

Measured figures
----------------

The figures below come from the scratch run recorded in
``runs/top_clock_trunk.rst``. They rest on placement parasitics and on a
partition timing view taken from a partition with a tree but not yet
routed, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Figure
     - Target
     - Slow
     - Fast
   * - ``core_clk`` insertion delay
     - at most 5.1 ns
     - 4.824 ns
     - 2.526 ns
   * - Skew within a partition
     - 0.6 ns
     - 0.326 ns
     - 0.312 ns
   * - Skew across the block
     - 0.8 ns
     - 0.554 ns
     - 0.444 ns
   * - Spread of the partition clock pins
     - 0.25 ns
     - 0.006 ns
     - 0.005 ns
   * - Spread of ``adc_clk_out``
     - 0.4 ns
     - 0.006 ns
     - 0.005 ns
   * - ``adc_clk_out`` after the leaf edge
     - 0 to 2.5 ns
     - 1.442 to 1.446 ns
     - 0.431 to 0.434 ns
   * - Flops behind regional gates
     - at least 90%
     - 98.8%
     - 98.8%

Clock arrival at the partition pins is 2.46 ns (slow) and 1.34 ns (fast).
``adc_clk`` reaches the partitions' ``adc_clk`` pins 2.29 ns after
``core_clk`` reaches their ``core_clk`` pins at the slow corner, against
the 2.3 ns that the partition's constraints assume.

Measurement scripts
-------------------

``scripts/clock_targets.tcl`` and ``scripts/clock_table.tcl`` read a
database of the top after the tree, each corner in an OpenROAD session of
its own, with propagated clocks. They read the top's routed SPEF when
``SPEF_SLOW`` and ``SPEF_FAST`` are given, and estimate placement
parasitics otherwise. ``PARTITION_VIEWS`` names the folder of the
partition's LEF and Liberty (``build/mbf_partition`` by default).

::

    sta -no_init -exit scripts/flat_timing.tcl
    DATABASE=build/mbf_top/final.odb SPEF_SLOW=build/mbf_top/final_slow.spef \
      SPEF_FAST=build/mbf_top/final_fast.spef openroad -no_init -exit scripts/clock_targets.tcl
    DATABASE=build/mbf_top/final.odb SPEF_SLOW=build/mbf_top/final_slow.spef \
      SPEF_FAST=build/mbf_top/final_fast.spef TABLE=build/mbf_top/reports/clock_table.csv \
      openroad -no_init -exit scripts/clock_table.tcl

``clock_targets.tcl`` prints each figure of the table above with its
target and exits with 1 when one is missed or cannot be measured. Skew is
the spread of the latest rising arrivals at the ``core_clk`` registers. In
the top's session a partition's registers are taken to lie between its pin
plus the view's minimum and maximum clock tree path, so the figure within a
partition is the view's own spread, and these rows are marked as estimates.
Flops inside a partition are counted from its netlist
(``PARTITION_NETLIST``, ``build/mbf_partition/synth.v`` by default), and all
of them count as gated when the partition's clock pin is driven from a
regional gate.

The same insertion delay and both skew figures are measured flat by
``scripts/flat_timing.tcl``, in its functional sessions at slow and fast:
every ``core_clk`` flop of the top and of the four partitions, each level
with its own extraction, with the same definition (the adc_clk root flop
left out as clock generation). It writes ``skew_slow.txt`` and
``skew_fast.txt`` beside its reports and fails on a miss against 5.1, 0.6
or 0.8 ns. ``clock_targets.tcl`` reads those files (``FLAT_TIMING``,
``build/flat_timing`` by default), prints the flat rows beside the view's,
and fails when they are missing or missed, so flat timing runs first. Its
bad input, a partition SPEF in which one clock leaf net has a thousand
times its wire resistance, fails all three rows
(``tests/cases/flat_timing_broken.sh``).

``clock_table.tcl`` writes the arrival, early and late, at every trunk
cell, delay cell, gate, the divider flop and the partition pins at both
corners, as CSV. It exits with 1 when a point is missing or when the four
partition ``core_clk`` pins differ by more than 0.25 ns or the forwarded
clocks by more than 0.4 ns. It also writes ``clock_table_notes.txt``
beside the CSV, which gives the flat figures of both corners.

Open items
----------

* In the top's own session the figures within a partition and across the
  block rest on the view's clock tree path. Flat timing measures them on
  every flop, and both are reported.
* The forwarded clocks ``adc_clk_out0`` to ``3`` get no latency in the
  top's timing (STA-1062), because the partition's view models the
  feed-through as a clock-to-output arc. Hold on ``adc_sample`` at the
  partition pins then reads about 3 ns short. The scripts read the
  forwarded clock's data arrival at the port buffer instead.
* In ``shift`` the control domain takes ``core_clk`` from the root buffer
  through the mux. That mode's clock arrivals were not measured.
