Release 1.0.1
=============

Release 1.0.1 is commit d137cf0. Its RTL, constraints and flow are those
of release 1.0 (commit e164a58). It changes how the block is judged and
what is measured: ``make signoff`` signs each level off with ``signoff
run --release``, flat timing measures the insertion delay and both skew
targets on every flop (commit 7013a3c), and the main bench's reach of the
partition's mutants is written down (Verification notes, Mutants). This
record holds its release run and is committed after it, with documents
only.

The run
-------

One ``make signoff`` in a fresh clone of commit d137cf0 with an empty
build folder (``git clone``, ``build`` linked to an empty folder), started
at 03:13 and left alone to its end at 05:31 (2 h 18 min; exit status 2,
from the two sign-off failures below); ``THREADS`` 4, ``ROUTE_THREADS`` 8 and
``SIGNOFF_THREADS`` 7 as the Makefile sets them. The clone has no copy of
the locked limits beside it, so sign-off's lock check reads "not
applicable" at both levels; the limits files themselves are the
committed ones. The checkout stayed clean. The machine ran other work beside it, so its stage times
are longer than the ninth pass's.

Stage times (``build/*/reports/runtime.txt``), in seconds:

.. code-block:: text

   mbf_partition  synth 29  floorplan 8  place 123  cts 147  grt 231  drt 1,454  eco 1,716  final 34  abstract 110
   mbf_top        synth 4  floorplan 3  place 45  cts 96  grt 70  drt 207  eco 514  final 19

The flow repeats at these thread counts: the partition's ``5_route.odb``,
the top's ``final.def`` and the clock table's CSV are the same byte for
byte as the ninth pass's, and flat timing's figures are the same.

Verdicts at the release bars
----------------------------

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 574 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL mbf_partition (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
            power_mw=120.92 setup_slack_ns=0.21935 hold_slack_ns=0.085563

   FAIL  levels       0 of 1 items passed, 0 s
           fail mbf_partition: build/signoff/mbf_partition/report.json says FAIL
   SIGNOFF FAIL mbf_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults
            power_mw=505.51 setup_slack_ns=0.22961 hold_slack_ns=0.088942

Release 1.0.1 is therefore not signed off. Both misses stand in
``signoff/pending`` under the project's own keys
(``release_partition_mutants``, ``release_top_levels``). A row under
sign-off's own key (``mbf_partition:mutants:all``) was tried first: at
the release bars it prints the reason but cannot turn the verdict, and in
a run without ``--release``, where both benches count and the check
passes, sign-off fails it ("nothing fails under the pending row ...:
remove the row"), which would fail CI.

Mutants at the release bars, by the main bench alone:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Level and draw
     - Bar
     - Caught
     - Survivors
   * - partition, all, 30
     - 26
     - **24**
     - 7, 12, 20, 22, 23, 27
   * - partition, control, 20
     - 14
     - 18
     - 108, 109
   * - top, all, 30
     - 26
     - 28 (1 proved equivalent)
     - 18, 20
   * - top, control, 20
     - 14
     - 17
     - 94, 98, 105

Every other check passed at both levels, gate simulation 24 of 24 at
each, coverage of the main bench alone 100% and 99.5% of lines.

The project's checks
--------------------

.. code-block:: text

   PASS scan_shift_top (857 s)
   PASS scan_shift_partition (100 s)
   PASS reset_x (15 s)
   PASS flat_timing (455 s)
   PASS clock_targets (16 s)
   PASS clock_table (17 s)
   PASS flat_timing_selftest (140 s)
   PASS scan_lockup_selftest (2 s)
   PASS antenna_strict (1,267 s)  31 rules, no marker
   FAIL signoff_mbf_partition (579 s)
   FAIL signoff_mbf_top (598 s)
   signoff: 9 passed, 2 failed

Flat clock figures
------------------

Flat timing measured both skew targets and the insertion delay on every
``core_clk`` flop of the top and the four partitions, each level with its
own extraction, in the functional mode. The clock targets' log prints
them beside the estimate from the partition's view:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14 10

   * - Figure
     - Flat, slow
     - View, slow (est.)
     - Flat, fast
     - View, fast (est.)
     - Limit
   * - Insertion delay
     - 5.023
     - 4.969
     - 2.140
     - 2.109
     - 5.1
   * - Skew within a partition
     - 0.295
     - 0.333
     - 0.183
     - 0.215
     - 0.6
   * - Skew across the block
     - 0.402
     - 0.519
     - 0.296
     - 0.265
     - 0.8

The view's clock tree path brackets each partition's leaves from its
earliest to its latest, so its skew within a partition is wider than the
flop's spread, and its insertion delay misses the latest leaf of
partition 2 (5.023 ns) by 54 ps. Both flat skews and the flat insertion
delay meet their limits. The first flat run, before the SRAMs' clock
pins were left out (they are not flops), read 0.827 ns across the block
from the beam table's clock pin at 4.195 ns; that figure was a fault of
the measurement and no run reports it.

Against the README
------------------

Every figure in the README's targets and project checks tables was read
against this run's reports: sign-off's figures lines, ``report.json``,
the clock targets' log, the clock table's notes and flat timing's
reports. None differs. The stage and check times in the README are the
ninth pass's.

What the release leaves open
----------------------------

- The partition's mutant bar at a release (above).
- Density is not checked at either level, and at a release of over
  10,000 cells sign-off leaves out the kit's extra DRC rules at both
  levels.
- Mutant survivors stand on arguments from the RTL, not proofs.
- The antenna margin (20% under the router's limit) is a figure chosen
  from observed places, not from a rule.
