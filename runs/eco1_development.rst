ECO 1, development
==================

ECO 1 drives every AXI4-Lite output from a register (Interface, AXI4-Lite
port) and keeps the beam table's read word through a core reset, which the
review of the new handshake showed to be needed (Design review, A3). It is
made on release 1.0.1's routed top by ``make eco`` (Implementation flow,
Functional ECO). This record covers the development runs in one build
folder on that top, whose database is byte for byte the ninth pass's. The
ECO is not signed off: its layout misses slew, capacitance and setup on
the new nets (run 7, the last).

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

Diagnosis
---------

The new nets are far longer once routed than their pins' spread: a
two-pin net between ``eco1__10965_`` (x 2,718 um) and ``eco1__10966_``
(x 2,314 um) extracted to 1.41 pF, several millimetres of wire, and a
flop output in the beam table's row to 1.1 pF. The cells themselves lie
where their neighbours are, within 25 um of their start. A scratch
session that removed every signal wire of run 5's database and routed
the whole top again gave setup -10.029 ns and 144 slew pins, so the
incremental route alone is not the cause. The copied cones put about 800
cells and 1,300 nets into the south strip between the AXI pins and the
beam table, where the released logic already fills the tracks. Routed
repair resized drivers but buffered none of these nets. The next attempt
is a buffer tree for each long new net at placement, from the routed
lengths of run 3, before the incremental route; a patch that keeps the
released muxes and changes only their selects would avoid most of the
copied cells.

.. image:: images/eco1_area_released.png

.. image:: images/eco1_area.png

*The south strip from x 1,700 to 3,000 um and y 0 to 260 um, routing
layers only: release 1.0.1's top (above) and run 7's ECO top (below). The
beam table begins at the right third. Drawn from each final DEF by
``scripts/area_image.py`` with* ``BOX="1700 0 3000 260"``.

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

- Slew, capacitance and setup on the new nets (above); the ECO top is not
  signed off, and no release 1.1 is made.
- The frozen check lists the removed cells from the ECO's own run
  (``signoff/mbf_top_eco1_frozen.toml``, generated); ``make eco`` fails
  when a run gives another list.
- ``runs/signoff.csv`` has no row for the ECO top yet (sign-off's record
  check).
- The project's checks on the ECO top run in ``scripts/signoff.sh`` but
  were not run in a ``make signoff``; the ECO top's hand-off views are not
  written.
