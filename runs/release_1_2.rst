Release 1.2
===========

Release 1.2 is commit 3c5c8b9. It lays the top out again from RTL that
holds ECO 1's change and mends two faults of the control path, with a
window for ``ctl_clk`` against ``core_clk`` in the constraints. The
partition is built from the same inputs as release 1.1's.

* RTL (commit 05cbd49). ``eco/rtl.patch`` is now part of ``rtl/top/``
  (registered AXI4-Lite readies, table read word without reset), and
  ``eco/bench.patch`` part of ``tb/``.
* Control registers (``mbf_registers.sv``) take the synchronized control
  reset at the next ``ctl_clk`` edge. Before, a fall of ``ctl_rst_n``
  cleared them at once, between clock edges, while the sequencer samples
  them at every ``core_clk`` edge: a taken write of 1 to ``ERROR`` lost its
  clear when the reset fell before the next ``core_clk`` edge, and
  ``ENABLE`` or ``RX_LENGTH`` could change inside the setup and hold window
  of the sequencer's flops.
* Line index (``mbf_sequencer.sv``). A line during which ``ENABLE`` was 0
  leaves the index at 0 at its end. Before, ``ENABLE`` cleared and set
  again during a line made the next line use entry 1.
* Constraints. ``ctl_clk`` may reach its port up to 0.15 ns before or after
  its ``core_clk`` edge (Integration notes, Clocks). Paths between the two
  clocks carry the window as inter-clock uncertainty, 0.37 ns for setup and
  0.20 ns for hold, in ``func``. The partition has no ``ctl_clk``, so the
  window is timed at the top, by sign-off and by flat timing.
* Checks. Flat timing fails on an unconstrained endpoint again (commit
  88d1069), and ``scripts/ctl_reset_paths.py`` fails on a flop cleared by
  ``ctl_rst_n`` that reaches the core domain (commit 7262bed).

ECO 1's scripts and patches (``eco/``, ``flow/lib/functional_eco*.tcl``,
``flow/lib/eco_cones.py``, ``flow/lib/eco_nets.tcl``,
``signoff/mbf_top_eco1*.toml``, ``designs/mbf_top_eco1.json``) stay in the
tree and run at commit 13a0f82. The build and CI no longer use them.

Tests of the two faults
-----------------------

Two runs of the main bench were added (commit d2c9455; Verification notes,
Runs). Each was run on the RTL before the mend (a copy of commit ee1def5
with both ECO 1 patches and the new bench) and on the mended RTL, by
``signoff run signoff/mbf_top.toml --only design,bench``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test
     - Before the mend
     - After
   * - ``error_clear_reset``: a write of 0x8 to ``ERROR`` chosen at ``D``,
       ``ctl_rst_n`` falling 1 ns into each half ``core_clk`` cycle from
       ``D`` to ``D+2``
     - falls 16.00 and 19.75 ns after ``D`` (write taken at ``D+1``) leave
       ``ERROR`` at 0x8 with ``status_error`` high: 4 errors
     - every point passes: ``ERROR`` 0 where the write was taken, 0x8
       where it was not
   * - ``frame_restart``: ``ctl_rst_n``, and in a second pass ``CTRL`` 0
       then 1, during the line of entry 2 with ``LINE_LAST`` 3
     - the next two lines use entries 1 and 2 (490 errors)
     - they use entries 0 and 1, judged by their coded pairs
       against every entry's

The control reset path check on the routed top of this release (step
``ctl_reset_paths`` below) found 86 flops that ``ctl_rst_n`` clears at
once and no path from any of them into the core domain, with one listed
crossing: ``request`` into the table port's two-flop synchronizer. Its bad
input, the top synthesized with the registers cleared at once
(``tests/cases/ctl_reset_async.patch``), has 126 such flops and 402 paths
from the registers into the sequencer (``make ctl-reset-paths``).

First layout: a lockup latch far from its clock leaf
----------------------------------------------------

The first layout of this RTL (commit 5501af9) gave a routed top with
setup +0.354 ns and hold +0.050 ns in the flow's own extraction, and flat
timing met every mode and corner with no unconstrained endpoint. Its
sign-off run failed one check:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 628 s
           fail slew/func/typ_1p20V_25C: 166.22 ps (at most 150), scan_lockup8_1/GATE_N; 1 of 1677 pins over
           fail slew/shift/typ_1p20V_25C: 166.22 ps (at most 150), scan_lockup8_1/GATE_N; 1 of 1677 pins over

The scan stitcher puts each lockup latch at the flop that launches into
it. For ``scan_lockup8_1`` that is the datapath gate's enable flop, beside
the gates at (2758, 223). The top's trunk builder then moves the gates'
enable flops beside the ungated tap, and the latch, left where it was,
joined an ungated leaf driven from (1847, 117), 900 um away, with 0.19 pF
of wire. The trunk builder now moves such a latch and its tie cell with
the enable flop (``flow/mbf_top/clock.tcl``, commits a328309, 4c43808 and
26b3f63), and the top was laid out again from placement. The latch now
sits 225 um from its leaf driver at the tree stage, and the clock check
passes. Between the two layouts the top's setup slack at slow fell from
+0.354 to +0.065 ns in the flow's extraction, and it is +0.083 ns at
sign-off, on the beam table read into ``u_table_port.read_half`` (Verdicts
below). The ungated tree, which clocks ``read_half``, is the part of the
tree that the latch move changed; the loss was not traced further.

The run
-------

A fresh clone with ``build`` linked to an empty folder ran ``make
mbf_partition`` at commit ee1def5 from 03:47 to 04:45, and then ``make
all`` in the same folder: at commit 5501af9 (the first layout above, 04:45
to 05:10), at a328309 (stopped in the tree stage: the latch move matched a
tie cell by its name), at 4c43808 (stopped by hand in placement, to move
the tie cells too) and at 26b3f63 (the top from placement and its views,
05:32 to 05:47). The partition's inputs are the same at all of these
commits, so its stages ran once. The clone was then brought forward to
commit 3c5c8b9, which adds only the top's record row, and ``make
signoff`` there, started at 06:07, remade no stage (its first line is
``THREADS=7 scripts/signoff.sh``) and ran ``scripts/signoff.sh`` to its
end at 07:03 (56 min; exit status 0). The checkout stayed clean. A CI run of
commit 3c5c8b9 from a clean clone ran beside it in another folder (15
passed, 0 failed). ``THREADS`` 4, ``ROUTE_THREADS`` 8 and
``SIGNOFF_THREADS`` 7. The clone has no copy of the locked limits beside
it, so sign-off's lock check reads "not applicable"; the limits files are
the committed ones.

Stage times (``build/*/reports/runtime.txt``), in seconds:

.. code-block:: text

   mbf_partition  synth 24  floorplan 8  place 127  cts 168  grt 233  drt 1,307  eco 1,635  final 35  abstract 102
   mbf_top        synth 4  floorplan 3  place 54  cts 108  grt 72  drt 299  eco 129  final 24

The top's first layout took place 42, cts 93, grt 70, drt 322, eco 262 and
final 18 s.

Verdicts at the release bars
----------------------------

Each level's last lines from ``build/signoff/logs/LEVEL.verdict``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_output=5 bench_cycles=6931 synth_cells=49925 die_area_um2=1.7765e+06 core_area_um2=1.7435e+06 cell_area_um2=9.7279e+05 wire_length_um=3.2732e+06 power_mw=120.02 period_ns=7.5 setup_slack_ns=0.21935 hold_slack_ns=0.085563 timed_endpoints=32880 exceptions=5 excepted_endpoints=8 max_delays_ns=7.5
   SIGNOFF PASS mbf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_output=5 bench_cycles=6931 synth_cells=8271 die_area_um2=8.7479e+06 core_area_um2=8.649e+06 cell_area_um2=2.465e+05 wire_length_um=1.3776e+06 power_mw=500.94 period_ns=7.5 setup_slack_ns=0.08259 hold_slack_ns=0.082489 timed_endpoints=12136 exceptions=7 excepted_endpoints=12 max_delays_ns=7.5
   SIGNOFF PASS mbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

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
     - +0.083 ns, beam table ``A_DOUT[52]`` to
       ``u_table_port.read_half[20]``
     - +0.082 ns, func and shift fast, ``u_beam_engine.table_word[7]`` to
       the scan data pin of ``table_word[15]``

Release 1.0.2's top had +0.230 ns (an AXI4-Lite port budget, gone with the
registered readies) and +0.089 ns. The beam table read now binds at the
top (First layout, above).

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

Coverage by the main bench: partition 100% of lines and branches, top
99.6% and 99.1%. Gate simulation passed 24 of 24 at each level. Static IR
drop 0.17% (partition, VDD) and 0.11% (top, VDD). Power at the workload
500.9 mW for the top and 120.0 mW for the partition.

Project checks
--------------

The summary of ``scripts/signoff.sh``:

.. code-block:: text

   PASS axi_paths (15 s)
   PASS ctl_reset_paths (14 s)
   PASS signoff_mbf_partition (938 s)
   PASS scan_shift_top (990 s)
   PASS scan_shift_partition (163 s)
   PASS reset_x (21 s)
   PASS signoff_mbf_top (931 s)
   PASS flat_timing (700 s)
   PASS clock_targets (19 s)
   PASS clock_table (16 s)
   PASS flat_timing_selftest (308 s)
   PASS scan_lockup_selftest (3 s)
   PASS antenna_strict (1116 s)
   SIGNOFF PASS mbf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: 13 passed, 0 failed

The control reset path check on the routed top:

.. code-block:: text

   ctl reset paths: 86 flops cleared by ctl_rst_n, 6588 core loads checked, 0 paths found, 1 allowed
   ctl reset paths: PASS, no flop cleared by ctl_rst_n reaches the core domain except through a listed synchronizer

Scan shift passed every chain with 256 bits compared (top chains 0 to 7
of 3,948 or 3,949 flops, 8 and 9 of 836 and 837; the partition's two).
The stricter antenna deck found no marker in 31 rules. Clock targets at
slow: partition clock pin spread 0.132 ns, ``adc_clk_out`` 0.925 to 1.269
ns after the leaf edge (spread 0.227 ns against 0.4), 98.815% of flops
behind the regional gates.

Flat timing (``build/flat_timing/MODE_CORNER.txt``), both netlists with
their own extraction and the committed SDC, every session with no
unconstrained endpoint:

.. code-block:: text

   flat timing func   slow  setup    0.048 ns (TNS 0.0)  hold    0.146 ns (TNS 0.0)  unconstrained 0 (0 exempt)  PASS
   flat timing func   typ   setup    1.367 ns (TNS 0.0)  hold    0.112 ns (TNS 0.0)  unconstrained 0 (0 exempt)  PASS
   flat timing func   fast  setup    2.113 ns (TNS 0.0)  hold    0.048 ns (TNS 0.0)  unconstrained 0 (0 exempt)  PASS
   flat timing shift  slow  setup   17.431 ns (TNS 0.0)  hold    0.146 ns (TNS 0.0)  unconstrained 0 (0 exempt)  PASS
   flat timing shift  typ   setup   18.274 ns (TNS 0.0)  hold    0.089 ns (TNS 0.0)  unconstrained 0 (0 exempt)  PASS
   flat timing shift  fast  setup   18.808 ns (TNS 0.0)  hold    0.051 ns (TNS 0.0)  unconstrained 0 (0 exempt)  PASS

The fourth bad input of ``tests/cases/flat_timing_broken.sh`` (the SDC
without the output delays of ``coded_valid``) failed as an unconstrained
endpoint, and the other three failed for their own reasons.

Flat clock figures: insertion delay 5.067 ns at slow against 5.1, skew
0.295 ns within a partition and 0.427 ns across the block (2.151, 0.183
and 0.305 ns at fast).

The ``ctl_clk`` window, as flat timing reports it
(``clock_window_CORNER.txt``; worst slack with the window's 0.15 ns on
top of the uncertainties):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - ``ctl_clk`` to ``core_clk``, setup
     - hold
     - ``core_clk`` to ``ctl_clk``, setup
     - hold
   * - slow
     - +2.515
     - +0.367
     - +0.237
     - +1.071
   * - typ
     - +4.208
     - +0.189
     - +1.367
     - +0.522
   * - fast
     - +5.211
     - +0.060
     - +2.113
     - +0.221

The ``core_clk`` to ``ctl_clk`` setup figure is the path from the input
``scan_in[8]`` to a scan data pin of the control reset synchronizer, which
is timed in ``func`` too. The tightest hold, +0.060 ns at fast, is from
``scan_lockup8_0`` to a scan data pin of the core reset synchronizer. The
functional paths from ``RX_LENGTH`` to ``u_sequencer.receive_last`` keep
+2.515 ns of setup at slow and +0.367 ns of hold at slow.

AXI4-Lite port budgets (``axi_ports_CORNER.txt``): every input keeps at
least +1.093 ns of setup slack at slow (``s_axi_araddr``), every output at
least +6.252 ns (``s_axi_awready``), and every port at least +0.148 ns of
hold slack at fast (``s_axi_rresp``).

Pictures
--------

.. image:: images/mbf_top_block.png
   :width: 100%

*The top from this run's merged GDS (``scripts/block_image.py``).*

.. image:: images/mbf_top_route.png
   :width: 100%

*The routed top (``reports/route.png`` of the final stage).*

Not run, and open
-----------------

* The release run's build came from three ``make`` calls on one build
  folder, not from one ``make signoff`` on an empty one (The run).
* The top's setup slack is +0.083 ns at slow, down from +0.230 ns in
  release 1.0.2, on the beam table read path.
* Density is not checked at either level, and the top's DRC leaves out
  the kit's extra rules (over 10,000 cells); the partition's run checks
  them.
* Mutant survivors stand on arguments from the RTL (Verification notes,
  Mutants). The partition's bar of 26 is met with no margin.
* Coverage, gate simulation and mutants of this RTL come from sign-off's
  runs above; the window checks (``scripts/window_check.sh``) ran in CI
  only.
