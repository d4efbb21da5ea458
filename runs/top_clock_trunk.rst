Clock trunk of the top, first build
===================================

We built the top's ``core_clk`` and ``adc_clk`` trunks by script
(``flow/mbf_top/clock.tcl``) on the placed top that the make flow had
left in ``build/mbf_top/3_place.odb`` and measured them with ``scripts/clock_targets.tcl`` and
``scripts/clock_table.tcl``. The run was a scratch run outside the make
flow, in ``build/trunk/``, on a copy of that database. It loaded both
corners, as the cts stage does, and called ``build_clock_tree``. No
timing repair, routing or sign-off followed.

The partition's timing views in ``build/mbf_partition`` came from a
partition without a clock tree. Their ``core_clk`` pin has a clock tree
path of 0 and a capacitance of 23.3 pF, which made the trunk's figures
meaningless (the gate reached the pin after 110 ns). For this run we gave
the partition's placed database a tree of its own with the kit's tree flags
and wrote its slow and fast views, each in its own session, into
``build/trunk/pviews``. Those views give a clock tree path of 1.81 to
2.14 ns at the slow corner and 0.87 to 1.19 ns at the fast corner, and a
pin capacitance of 0.16 pF. Every figure here rests on them and on
placement parasitics, so all are estimates.

Cause and fix
-------------

Three faults showed up on the way, each in its own trial.

The regional gate (``sg13g2_slgcp_1``) could not drive a partition pin. With
0.16 pF on the pin the edge was 1.0 ns long and the gate took 0.95 ns,
which put the partition leaves at 5.06 ns against a limit of 5.1 ns. A
``sg13g2_buf_8`` beside each gate now drives the pin, and the leaves came
to 4.60 ns.

The datapath tree had 80 registers 0.5 ns later than the rest, all east of
the beam table. A branch buffer of that tree fell on the table, and the
tree builder, avoiding obstructions, put it 1.2 mm to the west, so that its
wire reached back across the table::

    Net clknet_5_4_0_datapath_clk
     Wire capacitance: 0.20-0.20
     clkbuf_5_4_0_datapath_clk/X output (sg13g2_buf_16) (1658, 100)
     clkbuf_leaf_155_datapath_clk/A input (sg13g2_buf_16) 0.01-0.02 (2833, 62)

``repair_clock_nets -max_wire_length 300`` on that tree made it worse (mean
arrival up by 1.2 ns, spread 0.74 ns). Building the tree with
``-no_obstruction_aware`` let the buffer be legalized just above the table,
and the datapath registers then lay within 4.50 to 4.71 ns.

The divider's output flop ``adc_clk_q`` at the port's root was clocked at
0.20 ns, 4.4 ns ahead of the leaves, and missed setup from the phase
counter, while its reset recovery from the reset synchronizer missed by
more::

    u_clock_root.adc_clk_q$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    6.70   10.01   -3.31 (VIOLATED)
    u_clock_root.adc_clk_q$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.90    8.05   -1.15 (VIOLATED)

The ``adc_clk`` trunk also needed about 1.7 ns of delay cells after the flop to
bring ``adc_clk_out`` to 1.3 ns after the leaf edge. We moved the flop and
its gate to the block midpoint, clocked the flop from a tap on the core
trunk's midpoint and put the delay cells ahead of the flop. The flop is
now clocked at 2.5 to 2.8 ns, and the same delay sets the forwarded clock::

    u_clock_root.adc_clk_q$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    9.06   10.09   -1.02 (VIOLATED)
    u_clock_root.adc_clk_q$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.26    8.13    1.13 (MET)

Both paths still end in a long unrepaired wire from the placement before
the flop moved (0.21 pF, a 1.3 ns edge at the flop), which the cts stage's
repair has not yet seen.

Figures
-------

Slow corner, placement parasitics. Insertion delay and skew come from
``clock_targets.tcl`` where it was run and from ``report_clock_latency``
and the arrival histogram otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Trial
     - Partition pin edge (ns)
     - Leaves (ns)
     - Insertion (ns)
     - Block skew (ns)
     - ``adc_clk_q`` setup (ns)
   * - gate drives the pin
     - 1.02
     - 5.06
     - not balanced
     - not measured
     - not measured
   * - drive buffers, obstruction-aware tree
     - 0.14
     - 4.60
     - 5.091
     - 0.823 (miss)
     - not measured
   * - tree without obstruction avoidance
     - 0.14
     - 4.60
     - 4.777
     - 0.509
     - -1.15
   * - ``adc_clk_q`` at the midpoint (final)
     - 0.14
     - 4.60
     - 4.824
     - 0.554
     - +1.13

Final figures from ``clock_targets.tcl``, slow corner::

    figure                                   value      target  result
    core_clk insertion delay                 4.824 ns  <=   5.1  PASS
    skew within a partition                  0.326 ns  <=   0.6  PASS
    skew across the block                    0.554 ns  <=   0.8  PASS
    partition clock pin spread               0.006 ns  <=  0.25  PASS
    adc_clk_out spread                       0.006 ns  <=   0.4  PASS
    adc_clk_out after leaf edge, least       1.442 ns  >=   0.0  PASS
    adc_clk_out after leaf edge, most        1.446 ns  <=   2.5  PASS
    flops behind regional gates             98.815 %   >=  90.0  PASS

and fast corner::

    core_clk insertion delay                 2.526 ns  <=   5.1  PASS
    skew across the block                    0.444 ns  <=   0.8  PASS
    adc_clk_out after leaf edge, least       0.431 ns  >=   0.0  PASS
    adc_clk_out after leaf edge, most        0.434 ns  <=   2.5  PASS

Of 33,002 flops, 32,611 are behind the regional gates (7,833 in each
partition and 1,279 in the top datapath). The balancing left these errors
against the partition leaves (4.598 ns): datapath +0.001 ns, ungated
+0.054 ns, control -0.027 ns. ``adc_clk_out`` was set to 1.327 ns with both
corners loaded and measures 1.44 ns with the slow corner alone, because a
generated clock's latency mixes the corners in one session.

The trunk added 26 buffers and 11 delay cells (``core_trunk_*``,
``adc_trunk_*``, ``ctl_clk_tree_*``), and the tree builder 379 buffers (280
datapath, 40 ungated, 59 control). The datapath tree is 14 buffers deep.

Clock arrival at some trunk points (ns, late, rising edge):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Point
     - Slow
     - Fast
   * - ``core_trunk_mid/X``
     - 1.315
     - 0.730
   * - partition gates, ``CLK``
     - 1.981 to 1.986
     - 1.127 to 1.132
   * - partition ``core_clk`` pins
     - 2.456 to 2.461
     - 1.336 to 1.341
   * - datapath gate, ``CLK``
     - 2.224
     - 1.111
   * - ``adc_clk_q/CLK``
     - 2.787
     - 1.359
   * - partition ``adc_clk`` pins
     - 4.741 to 4.747
     - 2.331 to 2.336

The whole table of 63 points is ``build/trunk/final/clock_table.csv``.

The gate enables, launched at leaf arrival, meet setup at the three gates
that were checked (partitions 0 and 3 and the datapath) by 1.65 to 3.76 ns
at the slow corner, and hold by 1.01 ns or more at the fast corner.

Checks of the scripts
---------------------

Both scripts were run once on a copy of the final database with
``core_trunk_drive2`` moved 1.5 mm west. Both exited with 1::

    partition clock pin spread               2.553 ns  <=  0.25  MISS
    partition clock pins                 2.460 2.461 5.010 2.457
    clock targets: MISS at slow and fast
    clock table: core_clk spread at slow 2.553 ns (limit 0.25)
    clock table: MISS, the partition taps disagree

``clock_targets.tcl`` also failed when the partition views could not be
read.

Not run or open
---------------

* No timing repair, global or detailed routing, so there is no figure from
  extracted parasitics and no sign-off run. The whole top had a setup WNS
  of -1.02 ns (the ``adc_clk_q`` recovery above) and a hold WNS of -3.02 ns
  at the slow corner after the tree, before repair.
* That hold figure is on ``adc_sample`` at the partition pins. The
  forwarded clocks ``adc_clk_out0`` to ``3`` get no latency in the top's
  timing (STA-1062), because the partition's view models the feed-through
  as a clock-to-output arc. It does not come from the trunk.
* The partitions were not read flat. Skew within a partition is the view's
  own spread of clock tree paths.
* The beam table's clock (``A_CLK``) arrives at 3.83 ns, 0.77 ns ahead of
  the leaves, because the tree builder gives macro sinks a tree of their
  own. It was left as built.
* ``shift`` mode was not measured.
* The views used here came from a scratch partition tree, not from the
  make flow's partition.
