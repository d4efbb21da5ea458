Integration notes
=================

``mbf_top`` is one hard block of 5549.76 x 1576.26 um that the chip places
with its north edge against the ADC array. It holds four copies of the
hardened ``mbf_partition`` (1362.24 x 1304.10 um) in a row under the north
edge and the top's logic and beam table in a strip along the south edge.
Every signal port is on the north, south or east edge. The supply enters
from above on TopMetal1 straps. These notes give what the chip team needs to
place the block, connect it and bring it up. The port functions and the
register map are in the interface note, and the rules behind them in the
specification.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Edge
     - Pins, layer
     - Ports
   * - North
     - 1,540, Metal4
     - ``adc_sample[1535:0]`` in element order west to east, with
       ``adc_clk_out[p]`` at the east end of partition ``p``'s samples
   * - East
     - 45, Metal3
     - ``coded_ch0``, ``coded_ch1``, ``coded_valid``
   * - South
     - 135, Metal4
     - ``core_clk`` at the west end, resets, ``ctl_clk`` and AXI4-Lite,
       ``line_trigger``, ``status_*``, test and scan ports
   * - West
     - none
     -

The pin order of both levels, with each pin's layer, position from the
south-west corner and the unit that it serves, is in
``doc/pins_mbf_top.csv`` and ``doc/pins_mbf_partition.csv``. Both are
written by ``scripts/pin_table.py`` from the routed DEF of the level, and
``make views`` writes them again beside the other views. The partition
pins are internal to the block and are listed for the partition's own
views.

Layers and supply
-----------------

The block uses Metal1 to TopMetal1. The partitions route signals on Metal1
to Metal5 and the top on Metal2 to TopMetal1. TopMetal1 carries the supply
straps and, in the top's south strip, a few signal wires. TopMetal2 is left
to the chip.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grid
     - Layer, width
     - Pitch
     - First centre from the west edge
   * - Top straps, VSS
     - TopMetal1, 2.2 um
     - 76.8 um
     - 38.56 um
   * - Top straps, VDD
     - TopMetal1, 2.2 um
     - 76.8 um
     - 76.96 um
   * - Partition straps, VSS
     - TopMetal1, 2.2 um
     - 76.8 um
     - 18.40 um (from the partition's edge)
   * - Partition straps, VDD
     - TopMetal1, 2.2 um
     - 76.8 um
     - 56.80 um (from the partition's edge)
   * - Standard-cell rails
     - Metal1, 0.44 um
     - one row, 3.78 um
     - follow the rows
   * - Straps over the SRAMs
     - Metal5, 2.0 um
     - 20.0 um
     - half a pitch from the macro

The straps run north to south over the whole height. The top takes its
strap offset from the west partition's first VSS pin, so that the top's
straps lie exactly on the partitions' own, and over each partition the strap
is laid again edge to edge on the partition's pins. The partitions stand
20.16 um from the west edge and 20.16 um apart. One short strap of each
net is added near the west and the east edges. Every TopMetal1 strap is a
supply pin in the top's LEF, so the chip's TopMetal2 grid can drop vias onto
any of them. There is one supply, VDD at 1.2 V nominal, and one ground,
VSS.

Sample interface
----------------

Each partition forwards ``adc_clk`` to the ADC array as ``adc_clk_out[p]``
at 26.67 MHz, high for two core cycles and low for three. It rises one
core edge before each capture edge, and the ADC's sample must be valid at
the block's pin from 1.0 to 3.4 ns after that rising edge at the
``adc_clk_out[p]`` pin. The budget is measured at the pins, so the wire
between the block and the ADC array belongs to the chip and the ADC. The
clock is low while ``test_mode`` is high, and after a core reset until the
first accepted line trigger. The core reset clears it asynchronously. A core
reset that asserts while ``adc_clk_out`` is high therefore ends that pulse at
once, so the ADC array can see one high pulse of any width from zero to the
full 15 ns.

The specification asks for ``adc_clk_out`` to leave 0 to 2.5 ns after the
partition's leaf edge, with the four outputs within 0.4 ns of each other.
In the second pass the window was 0.221 to 0.323 ns at slow and -0.241 to
-0.201 ns at fast, before the leaf edge. With the offset retuned (2.2 ns
target at placement) the third pass's top, on the second pass's partition,
reads 1.236 to 1.366 ns at slow and 0.123 to 0.197 ns at fast, with a
spread of 0.037 ns (run record of the third pass). The ninth pass, the
signed-off build of commit d928660, reads 1.277 to 1.352 ns at slow and
0.263 to 0.300 ns at fast, with a spread of 0.043 and 0.025 ns (run
record of the ninth pass; the seventh pass read 1.151 to 1.225 ns and
0.239 to 0.296 ns).

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers,
not from the clock port. In the hand-off SDC each delay refers to the clock
pin of the register nearest that mean (``-reference_pin``), and a comment at
the head of the file gives the mean. Because that register differs from one
corner to the next, each mode has one SDC for each corner, and the files
differ only in the reference pin. At chip level the external path therefore
ends at the ``core_clk`` port edge plus that mean. Every input is
driven by ``sg13g2_buf_4`` and every output sees 10 fF. Transitions stay
within 2.5 ns and fanout within 8.

.. list-table::
   :header-rows: 1
   :widths: 32 18 12 12 26

   * - Ports
     - Clock
     - min (ns)
     - max (ns)
     - Note
   * - ``adc_sample[384p+383:384p]``
     - ``adc_clk_out<p>``
     - 1.0
     - 3.4
     - input, at the forwarded clock's pin
   * - ``coded_ch0``, ``coded_ch1``, ``coded_valid``
     - ``core_clk``
     - 0.0
     - 3.0
     - output
   * - ``line_trigger``
     - ``core_clk``
     - 0.0
     - 3.8
     - input
   * - ``status_busy``, ``status_error``
     - ``core_clk``
     - 0.0
     - 3.8
     - output
   * - ``s_axi_*``
     - ``ctl_clk``
     - 0.0
     - 6.0
     - input and output, of a 15 ns period
   * - ``scan_in[9:0]``
     - ``core_clk``
     - 0.0
     - 3.8
     - input
   * - ``scan_out[9:0]``
     - ``core_clk``
     - 0.0
     - 3.8
     - output in ``shift``; 1.0 in ``func``, where nothing reads it
   * - ``adc_clk_out[3:0]``
     - ``core_clk``
     - 0.0
     - 5.0
     - the window above, written as a delay but not timed by it
   * - ``core_rst_n``, ``ctl_rst_n``
     - own domain
     - \-
     - 7.5
     - asynchronous assertion, ``set_max_delay`` to the synchronizers

In ``shift`` the data ports keep the same numbers against ``core_clk``.
The limits of the specification set the ADC, coded, line control and
AXI4-Lite budgets. The scan budgets are the block's own.

Every AXI4-Lite output comes from a register and every input ends at one,
so no path runs from an ``s_axi_*`` input to an output, and each side has
its whole 6.0 ns budget against the 15 ns ``ctl_clk`` period. The master
sees each ready one cycle after the slave has seen its valid, and one
transfer every three cycles at most (Interface, AXI4-Lite port).
``scripts/axi_paths.py`` checks the synthesized and the routed netlists of
the top for such paths. In the release run of release 1.2 (run record of
release 1.2), flat timing gave every AXI4-Lite input at least +1.093 ns of
setup slack at slow (``s_axi_araddr``), every output at least +6.252 ns
(``s_axi_awready``), and every
port at least +0.148 ns of hold slack at fast (``s_axi_rresp``). The
hand-off SDC keeps the 6.0 ns budgets of the specification, and any slack
above them is the interconnect's to use, not a promise of the block.

Clocks
------

``core_clk`` (133.33 MHz) enters at the south edge's west end from the
chip's clock pad, and ``ctl_clk`` (66.67 MHz) beside the AXI4-Lite pins from
the chip's clock unit. ``ctl_clk`` must rise with every other ``core_clk``
edge, because paths between the two domains are timed as single-cycle paths
both ways. The chip must bring ``ctl_clk`` to its port within 0.15 ns of the
``core_clk`` edge it rises with. The block's constraints carry this window on
every path between the two clocks, both ways, on top of the clock
uncertainty (0.22 ns setup, 0.05 ns hold).

The insertion delay of ``core_clk`` to the registers was 5.099 ns at slow
and 2.218 ns at fast in the second pass, 5.201 ns at slow and 2.123 ns at
fast in the sixth pass, 4.949 ns at slow and 2.132 ns at
fast in the seventh pass, and 4.969 ns at slow and 2.109 ns at fast in the
ninth pass (target at most 5.1 ns; skew across the block 0.519 ns against
0.8 at slow, the partition's leaves taken from its timing view; run record
of the ninth pass). Measured flat on every flop of the same databases, the
insertion delay is 5.023 ns at slow and 2.140 ns at fast, the skew within a
partition 0.295 and 0.183 ns, and across the block 0.402 and 0.296 ns
(``scripts/flat_timing.tcl``, release run of 1.0.1).
The clock arrival at every trunk tap and gate is in the table that
``scripts/clock_table.tcl`` writes.

Reset
-----

Both resets assert asynchronously and release through a two-stage
synchronizer of their own domain. A bring-up runs as follows:

1. Run ``core_clk`` and ``ctl_clk`` with both resets low, ``test_mode`` and
   ``scan_en`` low.
2. Release both resets, in any order. The core domain leaves reset on the
   second ``core_clk`` rising edge after ``core_rst_n`` rises. The control
   domain leaves reset on the second ``ctl_clk`` rising edge after
   ``ctl_rst_n`` rises, and the AXI slave takes its first transfer at the
   fourth, because its readies come from registers.
3. Wait for ``STATUS.CORE_READY``, then write the beam table, ``DIE_POS``,
   ``RX_START``, ``RX_LENGTH`` and ``LINE_LAST``, and set ``CTRL.ENABLE``.
4. Send the first line trigger.

A reset of one domain alone behaves as the interface note gives in its
Reset section:

* ``core_rst_n`` alone ends any line at once and stops the sample clock
  low until the next accepted trigger. Table contents and control registers
  are kept. Table accesses answer ``SLVERR`` until ``CORE_READY`` is set
  again, so the bus never hangs.
* ``ctl_rst_n`` alone resets the AXI slave, the table stage and, at the
  next ``ctl_clk`` edge, the control registers. A running line completes,
  and since ``ENABLE`` is then 0 no new line starts.

Die position and sample phase
-----------------------------

Eight dies tile the 32 by 32 element array, two columns by four rows. Each
die must be told its place in ``DIE_POS`` before its first line: ``COL`` in
bit 0 (first element column ``16*COL``) and ``ROW`` in bits 2:1 (first row
``8*ROW``). The focusing delay depends on it.

After a core reset the sample clock stands still, and the first accepted
trigger starts it so that the first capture edge falls exactly four core
edges after the edge at which the trigger is seen. From then on it runs
until the next core reset. The eight dies therefore sample on the same
edges when all of them leave reset before the first trigger, have
``ENABLE`` set, and see that trigger on the same ``core_clk`` edge. The
chip must route ``core_clk`` and ``line_trigger`` to the eight dies so that
the trigger meets the 3.8 ns budget at every die in the same cycle. A die
that is reset alone restarts its phase at its next accepted trigger, which
in general does not match the phase of the others, so all eight core
domains must be reset together to realign them.

Test mode and scan
------------------

Full scan runs on ``core_clk`` at 25 MHz (40 ns) with ``test_mode`` and
``scan_en`` high. ``test_mode`` opens every regional clock gate, gives the
control domain ``core_clk``, bypasses the reset synchronizers and holds
``adc_clk_out`` low. ``scan_en`` also holds every SRAM's memory enable off.
Both resets must be held high while shifting. The SRAMs are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Through
     - Length (flops), second pass
   * - 0 to 7
     - partition ``k div 2``
     - 4,042 or 4,043
   * - 8, 9
     - the top's own flops
     - 835 each, with lockup latches between clock trees in chain 8

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Every chain shifted
256 bits through the routed netlists in the scan shift simulation of the
second pass, and again in that of the ninth pass (run record of the ninth
pass).

Power and IR drop
-----------------

Sign-off's power figure at the sustained workload of the testbench (the
``workload`` run, typical corner, activity from simulation without cell
delays, so glitch power is left out) is 505.5 mW for the block in the
ninth pass (commit d928660): 120.9 mW for each partition, as its timing
view states it, and 21.8 mW for the top's own cells. Sign-off's own split
gives 42.9 mW of the partition's figure and 12.0 mW of the top's own to
the clock (seventh pass: 505.6 mW, 120.9 mW a partition). In the sixth pass
(505.8 mW, 121.0 mW for each partition) the clock network's cells (tree
buffers and inverters, taps, trunk, delay cells and clock gates, counted
by instance name in sign-off's per-instance table) took 42.7 mW of each
partition's 121.0 mW and 11.9 mW of the top's 21.8 mW; the flops' own
clock-pin power lies inside the flops' figure and is not separated; that
count was not made for the seventh to ninth passes. The second pass read 130.97 mW for one partition (commit
ed7ec64).

The specification limits static IR drop to 3% per rail and shares it as
1.5% in the partition and 1.5% in the top, because their drops add. In the
second pass the partition reached 0.254% and the top 0.11%; in the
ninth pass 0.17% (VDD) and 0.13% (VSS) in the partition and 0.12% (VDD)
and 0.13% (VSS) in the top. The share
covers the drop from the block's TopMetal1 supply pins down, and the chip's
own grid above them is outside it.

Figures that rest on estimates
------------------------------

* The top's timing and its clock figures use the partition's timing model,
  not its netlist. The flat timing of the whole hierarchy is a separate
  check (run record of the second pass, The project's checks).
* The partition's share of each south port budget comes from an estimate
  of the top's worst route (Timing constraints, Budgets of the partition).
* The top's power and IR drop take each partition's power from its timing
  view, not from a simulation of the whole hierarchy.

Both levels are signed off (SIGNOFF PASS) from one ``make signoff`` of a
clean checkout in the ninth pass (commit d928660), and every one of the
project's own checks passes in that run: the clock targets and the clock
arrival table at both corners, scan shift, the four-state reset, flat
timing and the stricter antenna deck (run record of the ninth pass). The
README lists what is open with its cause.

Hand-off views
--------------

``make views`` writes every view of both levels from their final databases
into ``build/views/mbf_top/`` and ``build/views/mbf_partition/``. It is part
of ``make all``. A single view can be made by its file name, for example
``make build/views/mbf_top/mbf_top.lef``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View, per level
     - Contents
   * - ``LEVEL.gds``
     - the final GDS, already merged with the kit's cells, the SRAMs and (at
       the top) the partition. ``scripts/check_gds.py`` fails it if a placed
       cell has no active area or a cell is empty that is not empty in the
       kit's own layouts
   * - ``LEVEL.lef``
     - abstract with pins and obstructions on Metal1 to Metal5, supply pins
       on TopMetal1, and on TopMetal1 only the level's own signal wires as
       obstruction
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of mode ``func``, each corner in its own session on its
       own extraction
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - final netlist, and the same with supply pins for LVS at chip level
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extracted parasitics of each corner
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of mode ``func`` or ``shift`` at one corner, in plain SDC
       that stands alone
   * - ``pins_LEVEL.csv``
     - pin order table

Each hand-off SDC is read back in a fresh session with the final netlist
and the SPEF of its corner, beside the committed SDC, and ``make views``
stops when the worst setup or hold slack, or the slack at any endpoint,
differs by more than 1 ps, or when the endpoint or violation counts differ
(``build/views/LEVEL/reports/sdc_comparison.txt``). ``make views-selftest``
shows that this comparison fails on a hand-off SDC with one budget
changed, and that the GDS check fails on a layout with an abstract-only
and an empty cell.

On the databases of the second pass every endpoint had the same setup and
hold slack under both SDCs, at both levels, in both modes and at all three
corners. The partition's LEF and its three Liberty files in
``build/views`` were identical to those of the abstract stage, with which
the top was built. The top's LEF keeps 67 shapes of its own signal wires
and vias on TopMetal1 as obstruction.
