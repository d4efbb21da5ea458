ECO 1, development
==================

ECO 1 drives every AXI4-Lite output from a register (Interface, AXI4-Lite
port) and keeps the beam table's read word through a core reset, which the
review of the new handshake showed to be needed (Design review, A3). It is
made on release 1.0.1's routed top by ``make eco`` (Implementation flow,
Functional ECO). Runs 1 to 7 were made in one build folder on that top,
whose database is byte for byte the ninth pass's. Run 8 was made on a
release top rebuilt by ``make all`` from an empty build folder on commit
fa734f5 (release 1.0.1's RTL and flow). The ECO was not signed off in these runs; run 10's database, rebuilt
byte for byte, is signed off at the release bars as release 1.1 (run
record of releases 1.0.2 and 1.1).
Run 8's sign-off at the release bars passed every check but three: a
released reset buffer drove ten loads against the fanout limit of eight,
LVS found no verdict of the partition in its usual folder, and
``runs/signoff.csv`` has no row for the ECO top. Run 10 mends the fanout,
and a partial sign-off of it passes electrical and slack, but no whole
sign-off has judged it.

The patch
---------

``eco/rtl.patch`` adds two flops to the slave (the write and read
readies) and takes the reset off the table port's 32-bit read word.
``flow/lib/eco_cones.py`` compared the released and the patched
synthesized top:

.. code-block:: text

   endpoints compared: 7303
   endpoints whose logic differs in structure: 760
   endpoints changed: 300
   registers added: 34
   registers replaced in place: 32
   logic cells copied: 726
   released nets reused: 57

ABC maps the whole top afresh, so most of the 760 cones changed shape
only; the Yosys proof on the logic between matched leaves left 300 that
differ in function. They are the slave's responses, staged word and
request, the control registers that ``register_write`` loads, the table
request's data, the new readies and the read word. Because the take
signals change, every bit of the write data's muxes is copied, which is
why a change of two flops copies 726 cells.

``scripts/axi_paths.py`` finds 7 input-to-output pairs in the released
netlist (``s_axi_awvalid`` and ``s_axi_wvalid`` to all three readies,
``s_axi_arvalid`` to ``s_axi_arready``) and none in the patched
synthesized netlist or in the ECO's routed netlist
(``tests/cases/axi_paths_released.sh``).

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Change
     - Result
   * - 1
     - cones copied, dead gates swept, new cells placed at the mean of
       their neighbours and legalized with released cells locked,
       ``repair_antennas`` after routing
     - routed with 0 DRC violations; ``repair_antennas`` stopped on
       signal 11 (``RepairAntennas::setDiodeLoc``), also in a fresh session
   * - 2
     - own diodes at 80% of a limit on rerouted nets
     - sign-off: equivalence, LVS, DRC, routing, antennas pass; 22 slew
       pins (worst 4.7 ns), 6 capacitance pins, setup -1.946 ns
       (``s_axi_wstrb[1]`` to ``u_axi_slave.stage_data[30]``), fanout 38 on
       a clock buffer: the sweep had removed the clock buffer of the 32
       read-word flops, whose replacements then went on one leaf
   * - 3
     - read-word flops replaced in place (leaf, place, chain); clock cells
       never swept; new flops on the nearest leaf with room; repair
       margins 30%
     - structure, equivalence, crossings, placement, power, grid, LVS, DRC
       and levels pass; 57 slew pins (worst 14.5 ns), setup -10.345 ns;
       frozen fails on two listed diodes, which sign-off does not count
   * - 4
     - a routed repair round on extracted parasitics (slew and capacitance
       with 10% margins, hold)
     - routed before the round: setup -12.604 ns, 82 slew pins; the repair
       resized 31 cells and buffered none
   * - 5
     - new inputs moved to the nearest net of their signal's repeater
       tree; layer adjustments set before the incremental global route
     - routed: setup -15.988 ns, 106 slew pins; equivalence failed (161
       registers, 50 loops): a copied buffer on a released signal took
       its own output as the nearest tap. Fixed by leaving the new cells'
       nets out of the tree
   * - 6
     - that fix; resized released cells locked in the routed repair
     - routed: setup -21.422 ns, 86 slew pins; legalization stopped
       (DPL-0033, a resized cell over a neighbour), so the lock was
       reverted
   * - 7
     - the loop fix, resized released cells free in the routed repair, the
       bench patch
     - sign-off: equivalence, gate simulation (24 of 24), RTL comparison,
       LVS, structure, antennas, routing, power and IR pass; 23 slew pins
       (worst 14.4 ns at ``u_axi_slave.stage_data[27]``), 9 capacitance
       pins (worst 955 fF), setup -11.062 ns at slow (11 endpoints, all
       from ``s_axi_wstrb`` into the staged word); the frozen check fails
       on one released flop that the repair resized and legalization moved
       by 15 um
   * - 8
     - released nets of the same function matched by random patterns
       and proved by Yosys, replacing flops drive the released read
       word's net (555 copied cells instead of 726); dead gates removed
       before placement; new cells at the median of their nets' boxes;
       tap buffers beside the released pins for new loads on released
       nets; a tie cell for each flop without a reset; repair on new nets
       only (released nets dont-touch), with setup repair at the ECO's
       232 endpoints
     - global route: guides 222.6 mm for 112.4 mm of pin boxes over 1,321
       nets, setup +0.320 ns at the ECO's endpoints, no slew or
       capacitance pin; routed with 0 DRC violations, +1.060 ns at the
       ECO's endpoints. Sign-off at the release bars: setup +0.280 ns,
       hold +0.064 ns, frozen, equivalence, gate simulation (24 of 24),
       DRC, goals pass; fanout 10 on a released reset buffer; LVS error
       (below)
   * - 9
     - repair holds the fanout limit of 8
     - the same layout figures; the fanout miss stayed, since its buffer
       is released (below)
   * - 10
     - a new flop that joins a full leaf of a released reset tree moves
       up the tree to a net with room
     - routed with 0 DRC violations, +1.183 ns at the ECO's endpoints,
       same frozen exceptions; partial sign-off passes electrical (19 of
       19), slack (setup +0.255 ns, hold +0.059 ns), frozen, equivalence
       and the ECO's five goals

Run 3's sign-off (``signoff run signoff/mbf_top_eco1.toml -j 4``, before
the bench patch) gave:

.. code-block:: text

   FAIL  electrical   6 of 19 items passed
           fail slew/func/slow_1p08V_125C: 57 pins over; worst u_axi_slave.stage_data[26]$_DFFE_PN0P_/D 14.53 ns (at most 2.5)
           fail capacitance/shift/slow_1p08V_125C: 20 pins over; worst memory_data[37]$_DFFE_PP_/Q 1135 fF (at most 300)
   FAIL  slack        34 of 36 items passed
           fail setup/func/slow_1p08V_125C: -10.345 ns (at least 0), s_axi_wstrb[1] to u_axi_slave.stage_data[26]$_DFFE_PN0P_/D
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 2383 (at most 2000)

Run 7's sign-off, with the bench patch (``signoff run
signoff/mbf_top_eco1.toml -j 6``, not at the release bars):

.. code-block:: text

   FAIL  frozen       6 of 7 items passed
           fail placement: 1 changes: u_axi_slave.stage_data[25]$_DFFE_PN0P_ (was 2663.04 147.42 MX, is 2663.04 162.54 MX)
   FAIL  electrical   7 of 19 items passed
           fail slew/func/slow_1p08V_125C: 23 pins over; worst u_axi_slave.stage_data[27]$_DFFE_PN0P_/D 14.4 ns (at most 2.5)
           fail capacitance/func/slow_1p08V_125C: 9 pins over; worst eco1__12708_/Y 954.8 fF (at most 300)
   FAIL  slack        34 of 36 items passed
           fail setup/func/slow_1p08V_125C: -11.062 ns (at least 0), s_axi_wstrb[1] to u_axi_slave.stage_data[27]$_DFFE_PN0P_/D; 11 of 5268 endpoints miss
   FAIL  goals        5 of 7 items passed
           fail cells_moved: 1 (at most 0)
           fail cells_resized: 6 (at most 0)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mbf_top-eco1
   SIGNOFF FAIL mbf_top-eco1 (not signed off): 27 passed; failed: frozen, slack, electrical, goals, record

Equivalence, gate simulation, the RTL comparison, LVS, DRC, antennas,
routing, placement, power, IR, mutants (28 of 30, 18 of 20 with both
benches) and coverage pass. Power at the workload is 505.5 mW, as the
release's.

Run 8
-----

Run 7's long nets had two causes, which a global-route probe of each
change showed (``ECO_STOP=grt`` ends the script after the global route,
in about a minute). The new cells were drawn to the far ends of long
released nets by the mean of their neighbours' places, and they were
placed while the dead released gates still held their sites. Repair then
could not buffer the long nets, and setup repair was left out. Run 8
places each new cell at the median of its nets' boxes, removes the dead
gates first, feeds new loads on a released net through a tap buffer
beside the released pins, and repairs setup at the ECO's endpoints only,
with every released net dont-touch so that no released cell changes. The
layer adjustments of the release were kept. Lowering them (Metal2 0.4,
Metal3 0.25, or none) shortened the guides by 3% and 7% only. The cone
comparison now matches nets by function, which cut the copied cells from
682 (the structural match on the same netlists) to 555.

.. code-block:: text

   global route: setup 0.320 ns at the ECO's endpoints, slew pins 0, capacitance pins 0
   routed: setup -0.861 ns, hold 0.031 ns, slew pins 0, capacitance pins 0
   routed, at the ECO's endpoints: setup 1.060 ns
   antenna violations after routing: 0

The routed figure of -0.861 ns is for every endpoint with both corners
loaded in one session, where released paths read negative that sign-off,
one corner at a time, meets.

Run 8's sign-off (``signoff run signoff/mbf_top_eco1.toml --release -j 4
--out build/h19/release_eco1``, beside the partition's own release run in
another folder):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   FAIL  electrical   16 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst fanout1912/X 10 (at most 8)
   ERROR lvs          11 of 12 items passed
           error inside/mbf_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL mbf_top-eco1 (not signed off): 29 passed; failed: lvs, electrical, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, slow corner)
     - Run 7
     - Run 8
   * - setup
     - -11.062 ns
     - +0.280 ns
   * - hold
     - not read
     - +0.064 ns
   * - slew, capacitance pins over
     - 23, 9
     - 0, 0
   * - cells added, removed
     - not read
     - 857, 734
   * - cells moved, resized
     - 1, 6
     - 0, 0
   * - nets rerouted
     - not read
     - 2,248 (at most 3,040)
   * - worst output port path
     - not read
     - +2.301 ns (``status_busy``)
   * - mutants, main bench alone
     - 28 of 30
     - 29 of 30, 18 of 20

In release 1.0.1 the top's worst port budget was ``s_axi_awvalid`` to
``s_axi_arready`` (+0.230 ns in the ninth pass). In run 8 no AXI4-Lite
output has a combinational path from an input, and the worst output path
of the top is ``status_busy`` at +2.301 ns, so the AXI4-Lite outputs meet
their 6.0 ns budget with more margin. Their own figures were not read out
of the report in this session.

The fanout miss is ``fanout1912``, a released buffer of the core reset
tree with eight flops, which the two new ready flops joined. Setting the
fanout limit for repair (run 9, commit 11d5ffe) did not reach it, since
released nets are kept from repair. Run 10 (commit 1aab917) moves each new
flop up the reset tree to a net with room (``net1915`` and ``net1917``).
Its partial sign-off (``signoff run signoff/mbf_top_eco1.toml --only
frozen,electrical,slack,goals,equiv -j 8``) gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   ERROR goals        5 of 7 items passed
   figures: period_ns=7.5 setup_slack_ns=0.25548 hold_slack_ns=0.058789

The two goals in error are the design's own (bench cycles and die area),
whose figures come from checks that the partial run left out. The ECO's
goals passed: 857 cells added, 734 removed, 0 moved, 0 resized and 2,224
nets rerouted.

The LVS error comes from the folder: the ECO top's LVS reads the
partition's verdict from ``build/signoff/mbf_partition``, which
``make signoff`` writes before it signs off the ECO top, while this run's
partition verdict went to another folder. The record check needs a run
with ``--record``.

.. image:: images/eco1_area_released.png

.. image:: images/eco1_area.png

*The south strip from x 1,300 to 3,000 um and y 0 to 260 um, routing
layers only: release 1.0.1's top (above) and run 8's ECO top (below). The
beam table begins at x 2,300 um. Drawn from each final DEF by
``scripts/area_image.py`` with* ``BOX="1300 0 3000 260"``.

The bench
---------

``eco/bench.patch`` (Verification notes, ECO 1 bench) passes 12 of 12
runs on the patched RTL, with 1.5 s of simulation. At the release bars'
count, the main bench alone catches 28 of 30 mutants and 17 of 20 in
control logic, and covers 99.5% of lines and 99.1% of branches. Its gate
simulation of run 5's netlist failed in every run, as the equivalence
check of that database did; on run 7's netlist it passes 24 of 24.

What is open
------------

- Run 10 has had a partial sign-off only. A whole ``make signoff`` must
  still judge it at the release bars (with LVS reading the partition's
  verdict from ``build/signoff/mbf_partition``), record its
  ``runs/signoff.csv`` row with ``--record``, and run the project's
  checks on its top (flat timing, clock targets, scan shift, reset, the
  stricter antenna deck). ``make views-eco1`` wrote run 8's views (GDS
  check, the hand-off SDCs of both modes at three corners with ``sdc
  comparison: PASS (tolerance 1 ps)``, Liberty, LEF, SPEF and the pin
  table), outside a ``make signoff``. The ECO top is not signed off, and
  no release 1.1 is made.
- The integration notes do not yet give the new handshake's port budgets.
- The frozen check's exceptions are generated by the ECO's run
  (``signoff/mbf_top_eco1_frozen.toml``), and ``make eco`` fails when a
  run gives another list. Runs 8 to 10 gave the same list.
