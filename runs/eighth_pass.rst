Eighth pass: the release run
============================

This record follows the seventh pass (run record of the seventh pass),
whose one ``make signoff`` of a clean checkout of commit 9765a1f signed off
both levels and passed every project check but the stricter antenna deck
(one place in the partition's logic column, worst ratio 201.4 against
200). The fix, diodes at every pin that the router reads above 80% of a
limit, added in the ECO stage's first round (commit cae9145), had run in
a scratch session only. This pass is one ``make signoff`` of a clean
checkout of commit 3bc6ee0, which holds that fix; no flow, constraint or
RTL change was made for it.

The place of the seventh pass, named
------------------------------------

The seventh pass's record left the net behind the deck's one place
unnamed. The instances at the two markers, read from that run's final
partition database, and the margin list of the scratch session on that
run's routed partition (``reports/eco_antenna_margin.txt``) name it: the
input ``A1`` of ``_66724_`` (``sg13g2_a22oi_1`` at 1282.56, 623.7 um), net
``net4499``, which ``check_antennas`` read at 0.990 of a limit, the
highest share of the 58 pins on that list. The router's check passes a
pin under its limit; the stricter deck, which counts each layer on the
net as it stands at that layer, found it over.

The run
-------

One ``make signoff`` in a fresh clone of commit 3bc6ee0 with an empty
build folder (``git clone``, ``build`` linked to an empty folder), started
at 06:49 and left alone to its end; ``THREADS`` 4, ``ROUTE_THREADS`` 8 and
``SIGNOFF_THREADS`` 7 as the Makefile sets them.

The partition's reports up to detailed route are the same as the seventh
pass's (``cts_taps.txt``, ``cts_repair.txt`` and ``grt_repair.txt`` line for
line, ``5_route.odb`` byte for byte), since the only flow change since
that run acts in the ECO stage. The ECO stage's margin list and rounds
are those of the scratch session of the seventh pass's record:

.. code-block:: text

   margin     58 pins above 80% (highest 0.990 of a limit, _66724_/A1), 58 diodes, 3,928 cells free to move
   round 1    setup   -0.846 ns  hold   -0.025 ns  slew pins  5  cap pins 3  fanout pins 12
   repaired   setup   -0.304 ns  hold    0.050 ns  slew pins  2  cap pins 0  fanout pins  0   (188 cells, 306 nets)
   round 2    setup   -1.182 ns  hold    0.045 ns  slew pins  0  cap pins 2  fanout pins  7
   repaired   setup    0.051 ns  hold    0.051 ns  slew pins  0  cap pins 0  fanout pins  0   (20 cells, 40 nets)
   round 3    setup    0.048 ns  hold    0.051 ns  slew pins  0  cap pins 0  fanout pins  0
   router's antenna check after the stage: no violation

Stage times (``build/*/reports/runtime.txt``), against the seventh pass:

.. code-block:: text

   mbf_partition  synth 68  floorplan 21  place 363  cts 353  grt 528  drt 3,624  eco 3,288  final 77  abstract 245 s
                  (seventh pass: drt 3,681  eco 4,288 s)
   mbf_top        synth 14  floorplan 6  place 133  cts 181  grt 133  drt 458  eco 607  final 35 s

The top's ECO stage: round 1 setup -0.498 ns and hold -0.040 ns, repaired
to +0.074 and +0.052 ns; round 2 read +0.208 and +0.038 ns, repaired to
+0.208 and +0.052 ns; round 3 +0.208 and +0.055 ns.

Sign-off and the project's checks
---------------------------------

``make signoff`` ended with status 2, 4 h 36 min after the start
(``scripts/signoff.sh``: 10 passed, 1 failed):

.. code-block:: text

   SIGNOFF PASS mbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
            power_mw=120.92 setup_slack_ns=0.21935 hold_slack_ns=0.085563 cell_area_um2=9.7279e+05
   SIGNOFF PASS mbf_top: 31 passed; not applicable: frozen, rebuilt, faults
            power_mw=505.5 setup_slack_ns=0.2297 hold_slack_ns=0.089153 cell_area_um2=2.4568e+05
   record   17 of 17 at both levels (runs/signoff.csv unchanged)

   PASS scan_shift_top (1,119 s)
   PASS scan_shift_partition (197 s)
   PASS reset_x (45 s)
   PASS clock_targets (33 s)     slow: insertion 4.948 ns, skew 0.333 / 0.518 ns, pin spread 0.091 ns,
                                 adc_clk_out after the leaf edge 1.278 to 1.350 ns
                                 fast: insertion 2.094 ns, skew 0.215 / 0.257 ns, pin spread 0.042 ns,
                                 adc_clk_out 0.270 to 0.301 ns; flops behind regional gates 98.824 %
   PASS clock_table (32 s)
   PASS flat_timing (905 s)      func slow setup +0.048, hold +0.113 ns; func fast hold +0.045 ns;
                                 shift typ hold +0.041 ns; every mode and corner met
   PASS flat_timing_selftest (118 s)
   PASS scan_lockup_selftest (7 s)
   PASS signoff_mbf_partition (3,907 s)
   PASS signoff_mbf_top (1,379 s)
   FAIL antenna_strict (2,132 s)  8 markers in 4 rules (Ant.b_Metal4 to Ant.b_TopMetal2), worst 200.1

The stricter deck
-----------------

The partition's place of the seventh pass is gone, and the deck found no
marker in the partition's cell. The one place left is in the top's own
logic, in the south strip: two gate markers at (3774.3, 193.4) and
(3774.3, 195.3) um of ``mbf_top``, on one net whose Metal2 wire reads 44.1
and Metal3 wire 152.8 against the gate, 197.6 up to Metal3 and 200.1 up
to Metal4 (limit 200), with no diode. The net was not named in this
session. The top does not set ``antenna_margin``, so its ECO stage added
no margin diodes; the same step as the partition's would be the fix to
try. A scratch ECO stage of this run's routed top with ``antenna_margin``
20 was started at the end of the session and not read; that setting is
not committed.

What stands and what is open
----------------------------

- Both levels: SIGNOFF PASS from one ``make signoff`` of a clean checkout
  of commit 3bc6ee0, signoff/pending empty, runs/signoff.csv unchanged.
- The clock targets, clock table, scan shift, four-state reset and flat
  timing pass.
- Open: the stricter antenna deck, one place in the top's own logic at
  200.1 against 200 (seventh pass: one place in the partition at 201.4,
  cleared by the margin diodes). Release 1.0 is not tagged.
