Top-level timing after placement
================================

The first placed top, from a flow without timing repair and a partition
without entry registers, missed 7.5 ns by 5.38 ns. The partition's load-bus
pins were worst, because the load bus entered the partition's logic
unregistered. Behind them, the top's own logic had five sources of slack
loss, all visible in ``build/mbf_top/reports/place.txt`` of that run::

    worst setup slack                  -5.378 ns
    total negative slack             -224.531 ns
    -5.378   0      load_valid[2]$_DFF_PN0_/Q        u_partition2/load_valid
    -2.627   3      sample_strobe$_DFFE_PN0P_/Q      u_partition3/sample_strobe
    -0.777   7      s_axi_awvalid                    s_axi_awready

With the partition pins left out, the same database gave these as the
worst endpoints of the top itself:

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Slack (ns)
     - Depth
     - Path
   * - -1.819
     - 8
     - ``u_partition0/sum_valid`` to the enables of the 152 held sums
   * - -1.440
     - 23
     - ``sample_strobe`` to ``lines_done[15]`` through the line end
   * - -1.261
     - 12
     - ``line_trigger`` (3.8 ns input delay) to the sample counter
   * - -1.019
     - 30
     - the combiner's 21-bit pair adders, mapped nearly as ripple adders
   * - -0.777
     - 7
     - ``s_axi_awvalid`` to ``s_axi_awready`` through the fanout tree of the
       write strobe

Cause
-----

The line end was formed from ``sample_strobe`` at the end of the cycle and
fed the line index, the line count, ``busy`` and the trigger acceptance in
the same cycle. The trigger pin, which arrives 3.8 ns into the cycle, loaded
the line parameters through the 70-sample compare, cleared the 14-bit sample
counter and started the phase counter. In the combiner, the held sums waited
for ``sum_valid`` from the far partition, and a negation and two 21-bit
additions each took a full cycle. In the engine, ``seed_load`` drove all 128
LFSR flops, and one weight register fed six multipliers.

Fix
---

Partition interface (with the partition's new entry registers):

* ``sample_strobe`` at the partition pins is now high two edges before each
  capture edge. It comes from its own flop at the clock root, a copy of
  phase 3 that drives nothing else. ``seq_prime`` and ``seq_receive`` are
  updated one edge earlier than before, in the same cycle.
* The five gate-enable flops are set by the core reset and cleared three
  cycles after the domain leaves it, unless a line has started by then, so
  the gates stay open while the partitions' own synchronizers release.
  ``gate_open`` and its OR with the reset are gone from the clock root.
* Duplicated flops carry ``(* keep *)`` and stay apart in the netlist. These
  are the five gate enables, the partition strobe, one ``seed_load`` per code
  generator, and three copies of the focus weight.

Sequencer:

* Only ``busy``, the start pulse (``table_read``) and the ignored-trigger
  flag are set from the trigger pin. The phase counter, the counters and
  the line registers start from the start pulse, one edge after ``T``. The
  first line still has ``C(0) = T+4``.
* ``RX_START``, ``RX_LENGTH`` and ``DIE_POS`` are sampled at every edge,
  with the fill count ``S - 33``, ``L - 1`` and the raise to 70 already
  formed, so the values held after ``T`` are the ones taken at ``T``.
* Fill, prime, receive and drain count down from loaded values. The flag
  for the last sample of a segment is registered one update ahead, and the
  line end is a flop set one edge before ``C(S+L+5)``.
* ``START_RAISED`` and ``TRIGGER_IGNORED`` are set one cycle later than
  before. The bench reads them through AXI only.

Datapath:

* The combiner registers the partition sums at every edge without an
  enable, and ``sum_valid`` once. Negated sums are complemented, their ones
  are added as a fifth operand in a three-level carry-save tree, and the
  final 22-bit addition is split at bit 11 over two edges. The coded pair
  is still registered at ``C(t+4)``.
* ``code_step`` is registered, so the LFSRs step one edge after ``C(t+3)``,
  before the next sample's codes are taken.
* The engine and the table port each capture the SRAM output in a register
  without an enable. The engine's entry, and the table port's read word and
  acknowledge, follow one edge later. The engine also registers the element
  position ahead of the steering products.

Results
-------

Both rows come from ``make place LEVEL=mbf_top THREADS=4`` of the current
flow, which repairs setup to a 0.2 ns margin during placement. Both use
partition views rebuilt from the partition with entry registers. The views
were rebuilt once between the two runs (06:13 and 06:17 builds). The timing
rests on the partition's timing model from its placed database, with ideal
clocks, so the figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Previous top RTL
     - This change
   * - WNS before ``repair_timing``
     - -2.952 ns
     - -0.981 ns
   * - TNS before ``repair_timing``
     - -221.3 ns
     - -5.4 ns
   * - Placed WNS
     - +0.089 ns
     - +0.221 ns
   * - Placed TNS
     - 0.0 ns
     - 0.0 ns
   * - Placed cells
     - 11,071
     - 10,517
   * - Flops of the top (ungated ``core_clk``)
     - 1,496 (165)
     - 1,670 (188)
   * - Deepest sequencer path
     - 23 (``sample_strobe`` to ``lines_done``)
     - 16 (``table_read`` to ``countdown``)
   * - Deepest combiner path
     - 33
     - 20

The previous RTL reached positive placed slack only because repair buffered
the long paths of the sequencer and combiner. Without ``repair_timing``, its
worst own paths were ``sample_strobe`` to ``lines_done`` (-2.94 ns) and
``sum_valid`` to the held sums (-2.41 ns). The present RTL still needs
repair on three groups of endpoints. They are the AXI ready outputs from
``s_axi_wvalid`` (-0.97 ns before repair), the SRAM output into
``u_table_port.read_half`` (-0.29 ns) and ``sample_strobe`` into the coded
output enables (-0.08 ns). The placed report of this change::

    worst setup slack                   0.221 ns
    total negative slack                0.000 ns
    0.221    4      u_beam_table.u_memory/A_DOUT[58]   u_table_port.read_half[26]$_DFF_PN0_/D
    0.267    7      s_axi_wvalid                       s_axi_awready

The deepest path left in the top is in the beam engine, a 32-gate steering
product with 1.29 ns of slack. Of the 174 added flops, 151 are behind the
datapath gate. The ungated ``core_clk`` flops grow from 165 to 188 (mainly the
table port's 32-bit read register), which is under 0.1% of the block's
flops.

Checks
------

* The top-level testbench passes all twelve runs, each with zero and with
  random initial values (24 of 24 BENCH PASS), with the partition's entry
  registers in place.
* Verilator lint of the block's file list gives no warning on the RTL with
  the default warnings. With ``-Wall`` the same warnings remain as before
  the change (unused scan and address bits).

Not checked
-----------

* No clock tree, routing or hold analysis exists for the top yet. The gate
  enables against the early gate clock are therefore not timed.
* Setup at the fast corner and in ``shift`` was not run.
* The AXI in-to-out ready path depends on repair buffering. It remains
  combinational, because a write must be taken in the cycle that its valid
  signals are first high after a control reset.
