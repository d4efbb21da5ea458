Timing constraints
==================

Each level has one SDC file, ``constraints/mbf_top.sdc`` and
``constraints/mbf_partition.sdc``. The mode is taken from the environment
variable ``SIGNOFF_MODE`` (``func`` or ``shift``), which sign-off sets for each
mode. Without it the file reads as ``func``, and any other value stops the
read. Both files are written for a flat netlist, so they name ports and leaf
pins only.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Clock
     - ``func`` (ns)
     - ``shift`` (ns)
     - Source
   * - ``core_clk``
     - 7.5
     - 40.0
     - port ``core_clk``
   * - ``ctl_clk``
     - 15.0
     - 80.0
     - port ``ctl_clk``, rising with every other ``core_clk`` edge
   * - ``adc_clk``
     - 37.5
     - none
     - top: output of ``u_clock_root.u_adc_clk_gate.u_cell``, generated from
       ``core_clk`` with edges 1, 5 and 11; partition: port ``adc_clk``
   * - ``adc_clk_out0`` to ``adc_clk_out3``
     - 37.5
     - none
     - top ports ``adc_clk_out[3:0]``, combinational from ``adc_clk``
   * - ``adc_clk_out``
     - 37.5
     - none
     - partition port ``adc_clk_out``, combinational from ``adc_clk``

``ctl_clk`` and ``core_clk`` come from one source, so paths between them are
ordinary single-cycle paths in both directions (7.5 ns) and no clock groups
are set. The divided clock is defined on the AND gate after the root flop
``adc_clk_q`` and not on the flop, because a clock on the flop's own output
stops the tree builder. Edges 1, 5 and 11 make it rise at a core edge and fall
two core cycles later, so a sample launched by ``adc_clk_out`` is captured at
the next core edge by the ordinary single-cycle relation.

In ``shift``, ``test_mode`` holds ``adc_clk`` low, so no sample clock is
defined. The partition still defines ``adc_clk`` at its port (200 ns) so that
the port is not left unclocked. ``ctl_clk`` is defined in ``shift`` too, but the
clock mux gives the control domain ``core_clk`` there.

Every clock gets 0.22 ns of setup and 0.05 ns of hold uncertainty. Cells and
nets are derated by 5% early and late. Once ``::clock_tree_built`` is set, both
files propagate every clock.

The chip may bring ``ctl_clk`` to its port up to 0.15 ns before or after the
``core_clk`` edge that it rises with (Integration notes, Clocks). The top's
SDC therefore gives paths between the two clocks, in both directions, an
inter-clock uncertainty of 0.37 ns for setup and 0.20 ns for hold in
``func``, which is the window added to the uncertainties above. In ``shift``
the control domain runs on ``core_clk`` and the window does not apply.

Port environment
----------------

Every input is driven by ``sg13g2_buf_4``, clocks included, and every output
sees 10 fF. The fanout limit is the kit's 8 and the transition limit its 2.5 ns.
Port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``). Before the tree that is the
clock edge itself.

Budgets of the top
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 14 22

   * - Ports
     - Clock
     - min (ns)
     - max (ns)
     - Kind
   * - ``adc_sample[384p+383:384p]``
     - ``adc_clk_out<p>``
     - 1.0
     - 3.4
     - input, at the pin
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
   * - ``status_*``
     - ``core_clk``
     - 0.0
     - 3.8
     - output
   * - ``s_axi_*``
     - ``ctl_clk``
     - 0.0
     - 6.0
     - input and output
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``core_clk``
     - 0.0
     - 3.8
     - input, output
   * - ``adc_clk_out[3:0]``
     - ``core_clk``
     - 0.0
     - 5.0
     - output (see below)

The sample budget is the ADC's own window. It is referred to the forwarded
clock at the output pin, so the top's trunk, the partition's feed-through and
the port buffers all fall inside the check. The scan ports take the south
edge budget of the line control ports. In ``shift`` every data port keeps its
numbers against ``core_clk``, because the control domain and the capture flops
run on ``core_clk`` there and the 40 ns period leaves ample room.

Budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~

The partition budgets are set so that the top's share and the partition's
share of every south port add up to one core cycle. We estimate the top's
share from its worst route:

* Sums go to the combiner at the east end of the top strip, at most 3.9 mm
  from partition 0. At about 0.35 ns/mm of buffered wire at the slow corner
  this is 1.4 ns, plus 0.2 ns of setup and 0.4 ns for half the 0.8 ns skew
  across the block, about 2.0 ns.
* The load bus and the sequencer outputs start in flops near the beam table
  and reach the farthest partition over about 1.9 mm, which with
  clock-to-output, branching and skew comes to about 1.6 ns.
* ``rst_n`` comes from the core reset synchronizer at the southwest corner,
  up to 4 mm from partition 3, about 1.8 ns.

A 4.0 ns external delay covers each of these with at least 2 ns to spare, and
leaves the partition 3.5 ns (3.28 ns after uncertainty) between its pin and
its first or last register, which is more than the south band needs.

.. list-table::
   :header-rows: 1
   :widths: 44 16 12 12 16

   * - Ports
     - Clock
     - min (ns)
     - max (ns)
     - Partition's share
   * - ``sample_strobe``, ``seq_*``, ``load_*``, ``scan_in``, ``rst_n``
     - ``core_clk``
     - 0.0
     - 4.0
     - 3.5 ns
   * - ``sum_*``, ``scan_out``
     - ``core_clk``
     - 0.0
     - 4.0
     - 3.5 ns
   * - ``adc_sample[383:0]``
     - ``adc_clk_out``
     - 1.0
     - 3.8
     - see below
   * - ``adc_clk_out``
     - ``core_clk``
     - 0.0
     - 5.0
     - see below

At the partition the samples arrive later than at the top by two port buffers
in the north band (``adc_clk_out`` out, ``adc_sample`` in), about 0.2 ns each
at the slow corner, so the maximum becomes 3.4 + 0.4 = 3.8 ns. The minimum
keeps 1.0 ns, since both buffers only delay the data further.

The minimum of 0.0 on the south ports asks the partition to meet hold on its
own, whatever the skew to the top's registers.

Sample clock offset
~~~~~~~~~~~~~~~~~~~

The capture meets timing when ``adc_clk_out`` leaves the partition 0 to 2.5
ns after the partition's leaf edge (target 1.3 ns). With the planned 1.5 ns
partition tree and about 0.5 ns of feed-through over the 1.06 mm height, the
top must bring ``adc_clk`` to the partition pin 1.3 + 1.5 - 0.5 = 2.3 ns after
``core_clk`` reaches the partition's ``core_clk`` pin. The partition therefore
gives ``adc_clk`` a source latency of 2.3 ns. The full 0 to 2.5 ns window is
the top's to meet, and it is timed there on the real trunk.

Before the tree, a generated clock does not inherit its master's source
latency, and the leaves sit at zero. The partition therefore gives ``core_clk``
an ideal latency of 1.5 ns and ``adc_clk_out`` one of 2.8 ns, which puts the
offset at its target until the clocks are propagated. Both values are ignored
once they are.

Setup of the capture at the late end of the window takes
7.5 - 2.5 - 3.8 - 0.22 = 0.98 ns for the input buffer, the wire and the
flop's setup in the north band. Hold at the early end has 1.0 - 0.05 = 0.95 ns
less the flop's hold time.

The output delay on ``adc_clk_out`` (and on the top's ``adc_clk_out[3:0]``)
states the same window, 0 ns after the leaf edge at the earliest and 5.0 ns
before the next edge at the latest. OpenSTA does not trace a clock into the
port on which its own generated clock is defined, so this window is not timed
by the SDC. The lines keep ``check_setup`` from reporting the port as
unconstrained.

Exceptions
----------

Every exception also has its reason in a comment right above it.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en`` (0 in ``func``,
       1 in ``shift``)
     - both
     - Both are static within a mode.
   * - ``set_case_analysis 1`` on ``core_rst_n``, ``ctl_rst_n`` (top) and
       ``rst_n`` (partition)
     - ``shift``
     - The chains shift with the resets released. With ``test_mode`` high the
       raw resets reach every flop past the synchronizers.
   * - ``set_disable_timing`` on the unused input of
       ``u_clock_root.u_ctl_clk_mux.u_cell`` (``A1`` in ``func``, ``A0`` in
       ``shift``)
     - both
     - The case analysis already blocks that input, but ``check_setup``
       traces clocks through case analysis and would report every control
       flop with two clocks.
   * - ``set_max_delay 7.5 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``core_rst_n`` and ``ctl_rst_n``
     - ``func``
     - Both resets assert asynchronously and release through the
       synchronizers at the clock root. One core cycle bounds the wire to
       the synchronizers. Removal is timed from the synchronizer outputs,
       not from the ports. The input delay of 0 only names a clock.
   * - Generated clock ``adc_clk`` on an inner pin
     - ``func``
     - The divided clock must start after the root flop, not on it.

There is no multicycle path, no full false path and no clock group. The
regional gate enables are captured at the early gate clock by the ordinary
clock-gating check, and the sample capture is an ordinary single-cycle path.
The partition's ``rst_n`` comes from the top's synchronizer, so in ``func`` it
is a clocked input whose recovery and removal are timed.

What was run
------------

We read both files in OpenSTA 3.1.0 with the slow Liberty of the kit and of
the two SRAMs, on a private flat netlist of the RTL (yosys ``read_slang`` and
``synth -flatten``, SRAMs as Liberty black boxes, partitions as black boxes
at the top), in both modes and with ideal and propagated clocks:

* No object is unmatched, and an unknown mode stops the read.
* ``check_setup`` is clean for the partition in both modes. At the top it
  lists only the endpoints fed by the black-box partitions (two flops in both
  modes, and ``adc_clk_out[3:0]`` in ``shift``).
* The reported paths have the intended relations: ``core_clk`` to
  ``ctl_clk`` and back at 7.5 ns, the gate enables against the gate clock at
  7.5 ns, the reset ports bounded at 7.5 ns, the sample capture at 7.5 ns
  from ``adc_clk_out`` with the 2.8 ns offset before the tree.

The slack figures of that netlist mean nothing, since it has neither buffers
nor a tree. ``signoff run --early`` has not been run yet, because the
sign-off configuration of either level does not exist yet.

Open points:

* ``write_timing_model`` of the partition gives ``adc_clk_out`` an arc from
  itself and none from ``adc_clk``. The top's forwarded clocks then find no
  path from ``adc_clk`` (OpenSTA warning 1062), and the sample budget at the
  top is not timed through the partition's view.
* In ``shift`` the top's ``adc_clk_out[3:0]`` are held low only inside the
  partition, which the partition's view cannot show.
