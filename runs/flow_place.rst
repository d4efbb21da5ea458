Placement with timing repair, kept registers and the top's straps
===================================================================

The first placed runs of both levels left four faults in the flow: setup
was never repaired, synthesis merged the registers that the RTL duplicates
on purpose, the top's TopMetal1 straps stopped at every partition, and the
test inputs had no port buffer. This record covers the flow changes and the
runs that followed. The RTL of both levels changed for timing at the same
time (``LANES`` is now 7), so the figures before and after mix both
changes. Where a figure separates them, it says so.

Timing repair
-------------

The place stage ran ``repair_design`` only. We added ``repair_timing``
after the first legalization, with a 0.2 ns setup margin, five passes per
endpoint and every violating endpoint worked, followed by a second
legalization.

On the first-round database (``LANES`` 8, RTL before the timing changes),
the repair left long chains of ``rebuffer`` cells on the paths that it
could not close:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |   EnTNS    | Viol
      0*|       0 |       0 |        0 | ... |  -10.592 |   -20376.3 | 5220
   final|       5 |    2372 |      750 | ... |   -6.268 |   -10538.4 | 4599
   [WARNING RSZ-0062] Unable to repair all setup violations.

   rebuffer cells      750
   longest chain       22

The place stage now counts each chain back through the ``rebuffer`` cells
that drive it and removes every chain longer than eight cells by name. On
that database 187 cells were named, ``remove_buffers`` reported 192
removed (``RSZ-0026``), and after legalization the partition stood at
-4.676 ns WNS and -8,275 ns TNS, better than the -6.268 ns that the repair
itself reached.

Power grid
----------

We added ``check_power_grid`` for ``VDD`` and ``VSS`` to the floorplan
stage (``-floorplanning``) and to the end of the place stage. On the
first-round top database it failed as expected, because pdngen cut the top's
straps about 3 um short of the partitions' pins:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_partition0/VSS at location (576.160um, 913.500um).
   [WARNING PSM-0039] Unconnected instance u_partition3/VSS at location (4032.160um, 913.500um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

``flow/mbf_top/pdn.tcl`` now lays each strap again over every partition,
edge to edge and exactly on the partition's own TopMetal1 pin, as special
wires and as supply pin shapes of the top. The same database then read:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The check after placement found a second fault, in the partition:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance _67759_/VDD at location (1095.470um, 377.668um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

``_67759_`` is an inverter of the ``adc_clk`` feed-through, which
``clock.tcl`` fixes in place before placement. The fixing procedure set the
location but kept the orientation R0, so on a flipped row the cell's
``VDD`` pin lay on the ``VSS`` rail. It now takes the orientation of its
row. This fault was present in the first round as well and went unseen
there, since no grid check ran after placement.

Kept registers
--------------

With the first-round synthesis script the five regional gate enables came
out as one flop (``gate_enable[0]$_DFFE_PN0P_``). A ``(* keep *)`` on the
variable alone did not help, because ``wreduce`` folds the equal bits of
one wide flop and ``flatten`` leaves a buffer between the marked wire and
its flop. In a trial on a copy of the RTL with the attribute added, where
only the wire's direct driver (that buffer) was kept, Yosys still built one
flop and added buffers to drive the other four nets:

.. code-block:: text

   Add mbf_top/$auto$insbuf.cc:97:execute$34901: \gate_enable[0] -> \gate_enable[4]

The script now splits the flops
behind every marked wire into single bits and keeps them. With the current
RTL each of the five clock gates has its own enable flop in the netlist
(``u_clock_root.u_gate_partition0.enable`` to ``u_gate_partition3`` and
``u_gate_datapath.enable``). ``reports/synth_kept_nets.txt`` lists the
matched wires, 44 in the partition and 32 at the top.

Port buffers
------------

``test_mode`` and ``scan_en`` are under case analysis in ``func``, so
``buffer_ports`` gave them no buffer. The place stage now buffers them with
``insert_buffer`` (``port buffer on scan_en``, ``port buffer on
test_mode`` in ``place.log``). The floorplan check gained a rule that every
switching port, clock ports aside, has a buffer of its own and that at the
top every north port buffer lies in the port band. Its self-test now plants
a load on the port side of the first sample port's buffer as well as the
rotated SRAM, and must see both reported. The band rule was seen to fail
once on a copy of the top database with one sample buffer moved into the
south strip (``MISS buffer input1204 of north port adc_sample[700] lies
below the port band``). That case is not part of the self-test.

Results
-------

The first round is the placed run recorded before these changes. The
second is the final ``make all`` of this round, on the RTL with the timing
changes. "Before repair" is the same run after ``repair_design``, just ahead
of ``repair_timing``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Partition, first round
     - Partition, now
     - Top, first round
     - Top, now
   * - WNS before repair
     - \-
     - -1.411 ns
     - \-
     - -0.981 ns
   * - TNS before repair
     - \-
     - -28.9 ns
     - \-
     - -5.3 ns
   * - WNS placed
     - -10.33 ns
     - 0.198 ns
     - -5.38 ns
     - 0.221 ns
   * - TNS placed
     - -20,176 ns
     - 0 ns
     - -225 ns
     - 0 ns
   * - Placed cells
     - 42,630
     - 48,790
     - 10,996
     - 10,851
   * - Placed cell area
     - 770,035 um2
     - 854,013 um2
     - 183,167 um2
     - 192,805 um2
   * - Placed utilization
     - 64.4%
     - 69.0%
     - 22.7%
     - 23.9%
   * - Utilization at the floorplan
     - 52.1%
     - 52.1%
     - 17.0%
     - 17.7%

The repair needed few cells on the new RTL: 5 ``rebuffer`` cells in the
partition and 4 at the top, no chain longer than one, and nothing removed.
Most of the partition's growth is tie cells. The flow had left one tie cell
of each kind driving every constant pin and port (206 loads on one net at
the top, including eleven constant outputs), so the place stage now gives each
load its own tie cell with ``repair_tie_fanout``:

.. code-block:: text

   [INFO RSZ-0042] Inserted 786 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 7132 tie sg13g2_tiehi instances.

The ``-max_fanout 8`` option of ``repair_tie_fanout`` was tried to share
them and inserted the same number, so it is not used.

Worst paths after placement, from ``reports/place.txt``:

.. code-block:: text

   mbf_partition
   0.198    21     g_element[26].u_element.slot_state[0]$_DFFE_PN0P_/Q g_memory[3].u_ram.u_sram/B_MEN
   0.211    22     g_lane[2].u_lane.a_pointer[23]$_DFF_P_/Q           g_lane[2].u_lane.product[13]$_DFF_P_/D
   mbf_top
   0.221    4      u_beam_table.u_memory/A_DOUT[58]                   u_table_port.read_half[26]$_DFF_PN0_/D
   0.267    7      s_axi_wvalid                                       s_axi_awready

Four runs on intermediate RTL while the timing changes were landing ended
at 0.179 ns, 0.160 ns, 0.165 ns and -0.607 ns in the partition. The last
had one failing endpoint, a 34-gate path from
``g_lane[1].u_lane.product_valid`` into the subaperture adder, which has
positive slack in the final run.

Both levels pass ``make check-floorplan``, and
``make check-floorplan-selftest`` reports both planted faults:

.. code-block:: text

   MISS g_memory\[0\].u_ram.u_sram is rotated (R90)
   MISS port adc_sample[0] has no buffer of its own
   check-floorplan-selftest: PASS (the check failed on the broken database)

Pictures of the placed levels are in ``build/mbf_partition/reports/place.png``
and ``build/mbf_top/reports/place.png``, with the top's port band enlarged
in ``build/mbf_top/reports/place_port_band.png``.

Not checked
-----------

* Hold is not repaired or reported at placement. The fast corner is not
  loaded in the place stage.
* The slack after placement rests on placement parasitics. No clock tree
  or global route has been run.
* The top's timing uses the partition's timing model from its placed
  database, so it is an estimate.
* The static IR drop is not computed. ``check_power_grid`` only proves that
  every shape and pin is connected.
