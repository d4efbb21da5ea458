Ninth pass: the release run
===========================

This record follows the eighth pass (run record of the eighth pass), whose
one ``make signoff`` of a clean checkout of commit 3bc6ee0 signed off both
levels and passed every project check but the stricter antenna deck: one
place in the top's own logic, in the south strip, at 200.1 against 200,
with no diode. The top did not set ``antenna_margin``, so its ECO stage
gave none of its pins a margin diode. Commit d928660 sets it for the top
as the partition has it (``antenna_margin`` 20, ``antenna_margin_window_um``
15, in the top's setup); no other flow, constraint or RTL change was made.
This pass is one ``make signoff`` of a clean checkout of that commit.

The run
-------

One ``make signoff`` in a fresh clone of commit d928660 with an empty build
folder (``git clone``, ``build`` linked to an empty folder), started at
16:05 and left alone to its end at 18:22 (2 h 16 min); ``THREADS`` 4,
``ROUTE_THREADS`` 8 and ``SIGNOFF_THREADS`` 7 as the Makefile sets them.
The stage times are less than half the eighth pass's on the same flow and
inputs; the partition's ECO rounds and margin list are the same as the
eighth pass's line for line, so the difference is the host's speed, not
the work done.

Stage times (``build/*/reports/runtime.txt``), in seconds:

.. code-block:: text

   mbf_partition  synth 24  floorplan 8  place 153  cts 178  grt 301  drt 1,498  eco 1,599  final 40  abstract 126
                  (eighth pass: 68  21  363  353  528  3,624  3,288  77  245)
   mbf_top        synth 7  floorplan 4  place 59  cts 98  grt 66  drt 212  eco 555  final 19
                  (eighth pass: 14  6  133  181  133  458  607  35)

The partition's ECO stage (``reports/eco.txt``, ``reports/eco_antenna_margin.txt``)
is the eighth pass's: 58 margin diodes, 3,928 cells free to move, rounds
-0.846 to -0.304 ns, -1.182 to +0.051 ns, and +0.048 ns at the last.

The top's ECO stage now adds margin diodes in its first round:

.. code-block:: text

   margin     17 pins above 80% (highest 0.997 of a limit, fanout3046/A), 17 diodes, 423 cells free to move
   round 1    setup   -0.498 ns  hold   -0.040 ns  slew pins  3  cap pins 1  fanout pins 4
   repaired   setup    0.074 ns  hold    0.052 ns  slew pins  0  cap pins 0  fanout pins 0   (63 cells, 111 nets)
   round 2    setup    0.208 ns  hold    0.038 ns  slew pins  0  cap pins 1  fanout pins 1
   repaired   setup    0.208 ns  hold    0.052 ns  slew pins  0  cap pins 0  fanout pins 0   (3 cells, 5 nets)
   round 3    setup    0.208 ns  hold    0.055 ns  slew pins  0  cap pins 0  fanout pins 0

The rounds' slack figures are the eighth pass's to the picosecond; the
17 diodes changed no path that the rounds report.

The eighth pass's place, named
------------------------------

The eighth pass left the net behind its one place unnamed. Read from this
run's final top database (which up to the ECO stage is built from the same
inputs as the eighth pass's), the cell at (3774.3, 193.4) um is
``fanout3046``, an ``sg13g2_buf_1`` at (3773.76, 192.78) um, whose input
``A`` is on net ``net3046``; the margin list above reads that pin at 0.997
of a limit, the highest share of the 17, and gave it a diode. The other
pins on the list are port buffers, the ``held_sub0`` registers of the
channel combiner, a partition clock gate's enable register and four
repair buffers.

Sign-off and the project's checks
---------------------------------

``make signoff`` ended with status 0 (``scripts/signoff.sh``: 11 passed,
0 failed):

.. code-block:: text

   SIGNOFF PASS mbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
            power_mw=120.92 setup_slack_ns=0.21935 hold_slack_ns=0.085563 cell_area_um2=9.7279e+05
   SIGNOFF PASS mbf_top: 31 passed; not applicable: frozen, rebuilt, faults
            power_mw=505.51 setup_slack_ns=0.22961 hold_slack_ns=0.088942 cell_area_um2=2.4583e+05
   record   17 of 17 at both levels (runs/signoff.csv unchanged)

   PASS scan_shift_top (821 s)         10 chains, 256 bits each
   PASS scan_shift_partition (110 s)   2 chains, 256 bits each
   PASS reset_x (16 s)
   PASS clock_targets (17 s)     slow: insertion 4.969 ns, skew 0.333 / 0.519 ns, pin spread 0.106 ns,
                                 adc_clk_out after the leaf edge 1.277 to 1.352 ns (spread 0.043 ns)
                                 fast: insertion 2.109 ns, skew 0.215 / 0.265 ns, pin spread 0.045 ns,
                                 adc_clk_out 0.263 to 0.300 ns (spread 0.025 ns); flops behind regional gates 98.824 %
   PASS clock_table (19 s)       64 points at both corners
   PASS flat_timing (451 s)      func slow setup +0.048, hold +0.113 ns; func fast hold +0.043 ns;
                                 shift typ hold +0.029 ns; every mode and corner met
   PASS flat_timing_selftest (60 s)
   PASS scan_lockup_selftest (3 s)
   PASS signoff_mbf_partition (1,613 s)
   PASS signoff_mbf_top (616 s)
   PASS antenna_strict (1,081 s)  31 rules, no marker

Sign-off's other figures in this run: partition hold +0.086 ns at fast,
setup +0.225 ns inside (the +0.219 ns is a recovery path), IR drop 0.172%
(VDD) and 0.135% (VSS), power 120.9 mW with 42.9 mW in the clock, gate
simulation 24 of 24, mutants 26 of 30 (24 by the main bench alone) and
19 of 20 control (18), coverage 100% of lines and branches; top setup
+0.230 ns at the port budget ``s_axi_awvalid`` to ``s_axi_arready`` and
+0.260 ns inside, hold +0.089 ns at fast, IR drop 0.123% (VDD) and 0.126%
(VSS), power 505.5 mW (21.8 mW in the top's own cells, 12.0 mW of it in
their clock), gate simulation 24 of 24, mutants 29 of 30 (28) and 18 of
20 control (17), coverage 99.5% of lines and 99.1% of branches.

Against the eighth pass, the slow insertion delay reads 4.969 ns (4.948)
and the partition clock pin spread 0.106 ns (0.091): the top's 17 diodes
and the cells moved beside them are the only change in the top. Both stay
within their targets (5.1 and 0.25 ns).

What stands and what is open
----------------------------

- Both levels: SIGNOFF PASS from one ``make signoff`` of a clean checkout
  of commit d928660, signoff/pending empty, runs/signoff.csv unchanged.
- Every project check passes, the stricter antenna deck included.
- Mutant survivors stand as argued in the verification notes, each an
  argument from the RTL and not a proof: partition 7, 12, 22, 23 and
  control 109; top 20 and control 98 and 105 (the verification notes
  did not argue 105 before this record; its argument was written from the
  RTL after the run).
- Density is not checked at either level, and the top's DRC runs without
  the kit's extra rules (the partition's run checks them).
- Release 1.0 takes the commit that holds this record and the README's
  figures, once one more ``make signoff`` of a clean checkout of it gives
  the same verdicts (run record of the release, committed after it).
