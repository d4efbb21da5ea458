Releases 1.0.2 and 1.1
======================

Both releases are commit 13a0f82 and come from one ``make signoff``.

* Release 1.0.2 is release 1.0.1's RTL, constraints, flow and layout,
  judged with the main bench that now ends ``core_reset`` with a shift
  probe at the ports (commit d36a7cc; Verification notes, Scan enable).
  The partition and the top are the databases that ``make all`` builds.
* Release 1.1 is ECO 1 on release 1.0.2's routed top (``make eco``):
  AXI4-Lite outputs from registers and the table read word kept through
  a core reset (Interface, AXI4-Lite port; Implementation flow,
  Functional ECO). The partitions are release 1.0.2's.

This record holds the release run and is committed after it, with
documents only.

The run
-------

A fresh clone of commit f02ac97 with ``build`` linked to an empty folder
(``git clone``, ``ln -s``) ran ``make all`` from 15:08 to 18:24 (3 h 16
min), beside a ``signoff run --record`` of ECO 1 and a CI run in other
folders. The clone was then brought forward to commit 13a0f82 (``git pull
--ff-only``), which differs from f02ac97 in ``doc/integration.rst``,
``runs/signoff.csv``, a comment of ``signoff/mbf_top_eco1.toml`` and the
AXI4-Lite port report of ``scripts/flat_timing.tcl``, none of them an
input of a build stage. ``make signoff`` in that clone, started at 18:30,
remade no stage (its first line is ``THREADS=7 scripts/signoff.sh``) and
ran ``scripts/signoff.sh`` to its end at 20:01 (1 h 31 min; exit
status 0). ``THREADS`` 4, ``ROUTE_THREADS`` 8 and ``SIGNOFF_THREADS``
7 as the Makefile sets them. The checkout stayed clean. The clone has no
copy of the locked limits beside it, so sign-off's lock check reads "not
applicable" at each level; the limits files are the committed ones.

Stage times (``build/*/reports/runtime.txt``), in seconds:

.. code-block:: text

   mbf_partition  synth 62  floorplan 21  place 315  cts 287  grt 544  drt 3,656  eco 3,422  final 54
   mbf_top        synth 12  floorplan 5  place 107  cts 193  grt 153  drt 390  eco 1,171  final 40
   eco1           eco 213  finish 290  (make eco: 558 s)

The machine ran other work during ``make all``, so these are longer than
release 1.0.1's (partition drt 1,454 s). The flow repeats at these thread
counts: the partition's ``5_route.odb`` and ``final.def``, the top's
``final.def`` and ECO 1's ``final.def``, ``eco_new_cells.txt``,
``eco_removed.txt`` and ``eco_rerouted.txt`` are the same byte for byte as
those of the previous session's rebuild (commit fa734f5, and ECO 1's run
10). The merged GDS files have the same sizes and differ in 2,040 (top)
and 1,416 (partition) bytes, the first at the library's date field; they
were not compared further.

Verdicts at the release bars
----------------------------

Each level's last lines from ``build/signoff/logs/LEVEL.verdict``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_output=5 bench_cycles=6889 synth_cells=49925 die_area_um2=1.7765e+06 core_area_um2=1.7435e+06 cell_area_um2=9.7279e+05 wire_length_um=3.2732e+06 power_mw=120.92 period_ns=7.5 setup_slack_ns=0.21935 hold_slack_ns=0.085563 timed_endpoints=32880 exceptions=5 excepted_endpoints=8 max_delays_ns=7.5
   SIGNOFF PASS mbf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_output=5 bench_cycles=6889 synth_cells=8316 die_area_um2=8.7479e+06 core_area_um2=8.649e+06 cell_area_um2=2.4583e+05 wire_length_um=1.3853e+06 power_mw=505.51 period_ns=7.5 setup_slack_ns=0.22961 hold_slack_ns=0.088942 timed_endpoints=12195 exceptions=7 excepted_endpoints=16 max_delays_ns=7.5
   SIGNOFF PASS mbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_output=5 bench_cycles=6931 synth_cells=8266 die_area_um2=8.7479e+06 core_area_um2=8.649e+06 cell_area_um2=2.4643e+05 wire_length_um=1.4067e+06 power_mw=505.34 period_ns=7.5 setup_slack_ns=0.25548 hold_slack_ns=0.058789 timed_endpoints=12173 exceptions=7 excepted_endpoints=16 max_delays_ns=7.5
   SIGNOFF PASS mbf_top-eco1: 31 passed; not applicable: lock, rebuilt, faults

The worst setup and hold items (``report.json``, check ``slack``):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Setup, slow
     - Hold
   * - partition
     - +0.219 ns, recovery, reset synchronizer to ``pair_base[4]`` of
       element 6 (setup proper +0.225 ns)
     - +0.086 ns, func fast, inside ``u_capture``
   * - top
     - +0.230 ns, port budget ``s_axi_awvalid`` to ``s_axi_arready``
     - +0.089 ns, shift fast, code generator 7 to the beam engine
   * - ECO 1 top
     - +0.255 ns, beam table ``A_DOUT[62]`` to ``u_table_port.read_half[30]``
     - +0.059 ns, func fast, ``rx_length[11]`` to
       ``u_sequencer.receive_last[9]``

Mutants at the release bars, by the main bench alone
(``report.json``, check ``mutants``):

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 40

   * - Level and draw
     - Bar
     - Caught
     - Survivors
   * - partition, all, 30
     - 26
     - 26
     - 7, 12, 22, 23
   * - partition, control, 20
     - 14
     - 19
     - 109
   * - top, all, 30
     - 26
     - 29 (1 proved equivalent)
     - 20
   * - top, control, 20
     - 14
     - 18
     - 98, 105
   * - ECO 1 top, all, 30
     - 26
     - 29 (1 proved equivalent)
     - 20
   * - ECO 1 top, control, 20
     - 14
     - 18
     - 98, 105

The partition meets its bar of 26 with no margin. Coverage of the main
bench alone: partition 100% of lines and branches, top 99.5% and 99.1%,
ECO 1 top 99.5% and 99.1%. Gate simulation passed 24 of 24 at each of the
three.

ECO 1's own figures
-------------------

From ECO 1's sign-off (check ``goals``, ``frozen``, ``equiv``) and
``build/eco1/reports/eco.txt``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Measured
     - Bound or note
   * - Cells added
     - 857
     - at most 950; the cone copy adds 621 (34 flops), repair and
       diodes the rest
   * - Cells removed
     - 734
     - at most 950; 704 by the dead sweep
   * - Cells moved / resized
     - 0 / 0
     - at most 0
   * - Nets rerouted (sign-off's count)
     - 2,224
     - at most 3,040
   * - Frozen ports, pins, pin order, outline, placement, clock tree
     - 0 changes each
     - 734 placement and 66 clock tree exceptions, all listed
       (``signoff/mbf_top_eco1_frozen.toml``)
   * - Equivalence with the patched RTL's netlist
     - 1,676 registers, 92 outputs, 2,178 macro inputs
     - with ``scan_en`` 0; ``scan_out`` not compared
   * - Scan chains
     - chain 8 835 to 837 flops
     - the two new ready flops join it; the 32 table read word flops
       take the chains' places of those they replace

AXI4-Lite port budgets (flat timing, ``axi_ports_CORNER.txt``, mode
``func``, in ns; the same figures as the integration notes give):

.. code-block:: text

   port            release slow setup  ECO 1 slow setup  release fast hold  ECO 1 fast hold
   s_axi_awready         0.344              7.561             0.506             0.312
   s_axi_wready          0.465              7.526             0.480             0.327
   s_axi_arready         0.208              8.058             0.461             0.230
   s_axi_awvalid         0.208              6.151             0.449             0.248
   s_axi_wvalid          0.494              6.344             0.285             0.115
   s_axi_arvalid         0.561              6.035             0.326             0.361
   s_axi_awaddr          2.542              1.286             0.196             0.163
   s_axi_araddr          1.916              2.136             0.337             0.095
   s_axi_wstrb           1.415              1.093             0.341             0.219

.. image:: images/eco1_area_1_1.png

*The south strip from x 1,300 to 3,000 um and y 0 to 260 um, routing
layers only, of this run's ECO 1 top (``build/eco1/final.def``, by
``scripts/area_image.py`` with* ``BOX="1300 0 3000 260"``\ *). The same
strip of the release top is in the run record of ECO 1's development.*

.. image:: images/eco1_block.png

*ECO 1's top from this run's merged GDS (``scripts/block_image.py``).*

The project's checks
--------------------

``scripts/signoff.sh``'s summary, in the order the steps ended:

.. code-block:: text

   PASS eco1 (558 s)
   PASS eco1_axi_paths (16 s)
   PASS eco1_reset_x (34 s)
   PASS eco1_flat_timing (956 s)
   PASS scan_shift_top (1022 s)
   PASS eco1_clock_targets (27 s)
   PASS signoff_mbf_partition (1044 s)
   PASS eco1_clock_table (29 s)
   PASS scan_shift_partition (238 s)
   PASS reset_x (40 s)
   PASS eco1_scan_shift (1123 s)
   PASS signoff_mbf_top (1264 s)
   PASS flat_timing (1061 s)
   PASS clock_targets (30 s)
   PASS clock_table (27 s)
   PASS flat_timing_selftest (352 s)
   PASS scan_lockup_selftest (8 s)
   PASS signoff_mbf_top_eco1 (1380 s)
   PASS eco1_antenna_strict (2078 s)
   PASS eco1_views (269 s)
   PASS antenna_strict (2086 s)
   SIGNOFF PASS mbf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS mbf_top-eco1: 31 passed; not applicable: lock, rebuilt, faults
   signoff: 21 passed, 0 failed

Flat timing, worst slack in each mode and corner (ns):

.. code-block:: text

                     release top              ECO 1 top
   mode   corner   setup     hold          setup     hold
   func   slow     0.048     0.113         0.048     0.098
   func   typ      1.186     0.089         1.686     0.071
   func   fast     1.737     0.043         2.366     0.016
   shift  slow    17.540     0.134        17.502     0.154
   shift  typ     18.346     0.029        18.332     0.037
   shift  fast    18.856     0.041        18.854     0.015

ECO 1's flat hold margins at fast are the thinnest of the run: +0.016 ns
in ``func`` at ``scan_out[8]`` (an output whose 1.0 ns budget in ``func``
times nothing that reads it) and +0.015 ns in ``shift``. Both are met;
sign-off's own hold figure for the ECO top, on the partition's timing
view, is +0.059 ns. The flat skew figures (``skew_CORNER.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16 10

   * - Figure
     - Release, slow
     - Release, fast
     - ECO 1, slow
     - ECO 1, fast
     - Limit
   * - Insertion delay
     - 5.023
     - 2.140
     - 5.020
     - 2.139
     - 5.1
   * - Skew within a partition
     - 0.295
     - 0.183
     - 0.295
     - 0.183
     - 0.6
   * - Skew across the block
     - 0.402
     - 0.296
     - 0.402
     - 0.330
     - 0.8

From the partition's view (est.) the ECO top's clock targets log gives
4.887 ns, 0.333 ns and 0.439 ns at slow. The four-state reset check, the
AXI4-Lite path check (no combinational path from 65 input bits to 41
output bits), the clock arrival table (64 points, ``core_clk`` spread
0.045 ns at fast), scan shift (partition chains 3,948 and 3,949 flops,
top chains as before with chain 8 at 837 in the ECO top), the stricter
antenna deck (31 rules, no marker on either top) and ECO 1's views (the
hand-off SDC comparison passes within 1 ps) all pass.

Against the README
------------------

The README's status, release table, targets and project checks were
brought to this run's figures in the commit that adds this record. The
older rows that name the ninth pass or release 1.0.1's run keep those
runs' figures where this run did not measure the same figure.

What the releases leave open
----------------------------

- The partition's mutant bar of 26 is met with no margin. Survivors stand
  on arguments from the RTL, not proofs (Verification notes, Mutants).
- Density is not checked at either level, and at a release of over
  10,000 cells sign-off leaves out the kit's extra DRC rules.
- Sign-off's lock check read "not applicable" in the clone, which has no
  locked limits beside it; the limits files are the committed copies.
- ECO 1's flat hold margin at fast is 15 to 16 ps (above).
