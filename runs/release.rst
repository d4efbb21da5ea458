Release 1.0
===========

Release 1.0 is commit e164a58, which holds the ninth pass's record and
the README's figures (run record of the ninth pass). Commit e164a58
changed only documents and layout pictures after commit d928660, the ninth
pass's checkout. This record holds the release run of that commit and was
committed after it, with documents only. Both levels were judged by
``signoff run`` without ``--release``; at the release bars the partition
does not pass (`At the release bars`_).

The run
-------

One ``make signoff`` in a fresh clone of commit e164a58 with an empty
build folder (``git clone``, ``build`` linked to an empty folder), started
at 18:52 and left alone to its end at 21:03 (2 h 11 min); ``THREADS`` 4,
``ROUTE_THREADS`` 8 and ``SIGNOFF_THREADS`` 7 as the Makefile sets them.
The checkout stayed clean (``git status`` empty after the run), so
runs/signoff.csv is unchanged.

Stage times (``build/*/reports/runtime.txt``), in seconds:

.. code-block:: text

   mbf_partition  synth 27  floorplan 10  place 148  cts 184  grt 249  drt 1,477  eco 1,380  final 31  abstract 102
   mbf_top        synth 4  floorplan 3  place 44  cts 78  grt 59  drt 161  eco 512  final 18

Against the ninth pass
----------------------

The flow repeats at these thread counts. Read after the run and compared
with the ninth pass's files:

- the partition's ``5_route.odb`` is the same byte for byte, and its
  ``cts_repair.txt``, ``grt_repair.txt``, ``eco.txt`` and
  ``eco_antenna_margin.txt`` line for line;
- the top's ``final.def`` is the same byte for byte, and its
  ``cts_repair.txt``, ``grt_repair.txt``, ``eco.txt`` and
  ``eco_antenna_margin.txt`` line for line; its ``final.gds`` differs in
  the header's date only where the comparison stopped (byte 18), and was
  not compared further;
- every item of sign-off's ``report.json`` at both levels (check, item and
  text, the run's folder name aside) and the figures line of each verdict
  are the same;
- the logs of the clock targets, the clock table (and the table's CSV),
  flat timing, both scan shift runs and the four-state reset check are
  the same line for line once run times, the tool's banner and the run's
  folder name are left out, and the stricter antenna deck's differs in
  its run time only.

Sign-off and the project's checks
---------------------------------

``make signoff`` ended with status 0 (``scripts/signoff.sh``: 11 passed,
0 failed):

.. code-block:: text

   SIGNOFF PASS mbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
            power_mw=120.92 setup_slack_ns=0.21935 hold_slack_ns=0.085563 cell_area_um2=9.7279e+05
   SIGNOFF PASS mbf_top: 31 passed; not applicable: frozen, rebuilt, faults
            power_mw=505.51 setup_slack_ns=0.22961 hold_slack_ns=0.088942 cell_area_um2=2.4583e+05

   PASS scan_shift_top (874 s)
   PASS scan_shift_partition (162 s)
   PASS reset_x (20 s)
   PASS clock_targets (16 s)      slow: insertion 4.969 ns, skew 0.333 / 0.519 ns; fast: 2.109 ns, 0.215 / 0.265 ns
   PASS clock_table (15 s)
   PASS flat_timing (494 s)       func slow setup +0.048 ns; every mode and corner met
   PASS flat_timing_selftest (62 s)
   PASS scan_lockup_selftest (3 s)
   PASS signoff_mbf_partition (1,740 s)
   PASS signoff_mbf_top (636 s)
   PASS antenna_strict (1,134 s)  31 rules, no marker

Every figure in the README's targets and project checks tables was read
against this run's reports through the comparison above; none differs.
The times in the README and the ninth pass's record are the ninth
pass's; this run's are above.

What the release leaves open
----------------------------

- Density is not checked at either level, and the top's DRC runs without
  the kit's extra rules (the partition's run checks them).
- Mutant survivors stand on arguments from the RTL, not proofs:
  partition 7, 12, 22, 23 and control 109; top 20 and control 98 and 105
  (Verification notes).
- The antenna margin (20% under the router's limit) is a figure chosen
  from the seventh and eighth passes' places, not from a rule.
- The top's timing, clock and power figures rest on the partition's
  views (Integration notes, Figures that rest on estimates); flat timing
  of the whole hierarchy is the separate check above.

At the release bars
-------------------

After the release, both levels were judged again with ``signoff run
signoff/NAME.toml --release -j 7``, on this run's own databases (the build
folder of this run, copied) from a checkout of commit 0aa967c, which
differs from e164a58 in documents only. At a release the mutant check
counts the main bench alone, and an extra bench counts for nothing.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 559 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL mbf_partition (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL mbf_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
           fail mbf_partition: .../report.json says FAIL

The partition's mutants 20, 27 and control 108 are caught only by the
scan-enable bench (Verification notes, Mutants), so release 1.0 is not
signed off at the release bars. Every other check of both levels passed
there, the top's mutant check with 28 of 30 and 17 of 20 by the main bench
alone. At a release of over 10,000 cells sign-off also leaves out the
kit's extra DRC rules at the partition, which its run without
``--release`` had checked. Release 1.0.1 answers this (README, Releases).
