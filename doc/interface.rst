Interface
=========

This note gives what is seen at the ports and registers of ``mbf_top`` and of
its hardened partition ``mbf_partition``. The numbers and formats behind it
(element map, delay state, beam-table fields) are in the specification.
Times are in core cycles of 7.5 ns
unless a unit is given.

Conventions
-----------

* All signals are active high unless the name ends in ``_n``.
* A *capture edge* is the ``core_clk`` rising edge at which the partitions
  take a sample from ``adc_sample``. Capture edges are five core cycles
  apart. ``C(s)`` is the capture edge of line sample ``s`` (see
  `Line timing`_).
* The cycle *after* an edge is the 7.5 ns between that edge and the next.

Ports of mbf_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Function
   * - ``core_clk``
     - in
     - south, west end
     - 133.33 MHz core clock from the chip's clock pad
   * - ``ctl_clk``
     - in
     - south
     - 66.67 MHz control clock, synchronous with ``core_clk``; its rising
       edges coincide with every other ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - south
     - Core-domain reset, asynchronous assertion, release synchronized
       inside
   * - ``ctl_rst_n``
     - in
     - south
     - Control-domain reset, asynchronous assertion, release synchronized
       inside
   * - ``adc_sample[1535:0]``
     - in
     - north
     - Element ``n`` (0 to 127) at ``[12n+11:12n]``, 12-bit two's
       complement. Partition ``p`` takes elements ``32p`` to ``32p+31``.
       Valid 1.0 to 3.4 ns after the rising edge of ``adc_clk_out[p]``
   * - ``adc_clk_out[3:0]``
     - out
     - north
     - Sample clock for the ADC array, one per partition, 26.67 MHz,
       high for two core cycles and low for three. It rises one core edge
       before each capture edge, so the sample that the ADC presents after
       a rising edge is captured at the next core edge. Low while
       ``test_mode`` is high and until the first line trigger after a core
       reset
   * - ``coded_ch0[21:0]``, ``coded_ch1[21:0]``
     - out
     - east
     - Coded channels, 22-bit two's complement, held between updates
   * - ``coded_valid``
     - out
     - east
     - High for one cycle when the coded channels carry a new receive sample
   * - ``line_trigger``
     - in
     - south
     - Starts a line on its rising edge, synchronous to ``core_clk``
   * - ``status_busy``
     - out
     - south
     - A line is active (same as ``STATUS.BUSY``)
   * - ``status_error``
     - out
     - south
     - OR of the bits of ``ERROR``
   * - ``s_axi_*``
     - \-
     - south
     - AXI4-Lite slave on ``ctl_clk``, 12-bit address, 32-bit data (see
       `AXI4-Lite port`_)
   * - ``test_mode``
     - in
     - south
     - Forces every regional clock gate open, gives the control domain
       ``core_clk``, bypasses the reset synchronizers and holds
       ``adc_clk_out`` low. Static in functional mode
   * - ``scan_en``
     - in
     - south
     - Scan shift enable. Also holds every SRAM's memory enable off
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - south
     - Ten scan chains: chains ``2p`` and ``2p+1`` run through partition
       ``p``, chains 8 and 9 through the top. ``scan_out`` is driven low
       until scan is stitched

AXI4-Lite port
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Note
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - Write address
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - in, in, in, out
     - Write data
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - Write response
   * - ``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - Read address
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - out, out, out, in
     - Read data

The slave handles one transaction at a time. A write is taken when both
``awvalid`` and ``wvalid`` are high, in the cycle where ``awready`` and
``wready`` are high together. When a read and a write are both waiting in the
same cycle, the write is taken first. Address bits [1:0] are ignored.
Responses are ``OKAY`` (0) or ``SLVERR`` (2). A write with ``wstrb`` other
than ``4'hF`` changes nothing and answers ``SLVERR``. An access to an
unmapped address answers ``SLVERR``, and such a read returns 0.

While ``ctl_rst_n`` is low, or until the control domain has left reset, the
slave holds ``awready``, ``wready`` and ``arready`` low and ``bvalid`` and
``rvalid`` low. The first transfer can be taken in the first ``ctl_clk``
cycle after the control domain leaves reset (two ``ctl_clk`` rising edges
after ``ctl_rst_n`` rises).

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: line triggers are accepted. While 0 the line index is
       held at 0
   * - 0x004
     - ``LINE_LAST``
     - RW
     - 0
     - [7:0] index of the last line of a frame. Lines use beam-table
       entries 0 to ``LINE_LAST`` in turn
   * - 0x008
     - ``RX_START``
     - RW
     - 70
     - [11:0] receive start, in samples after line sample 0. A value below
       70 is raised to 70 and sets ``ERROR.START_RAISED``
   * - 0x00C
     - ``RX_LENGTH``
     - RW
     - 256
     - [11:0] receive samples per line. A value of 0 is taken as 1
   * - 0x010
     - ``DIE_POS``
     - RW
     - 0
     - [0] ``COL``: the die's first element column is ``16*COL``.
       [2:1] ``ROW``: its first element row is ``8*ROW``
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``CORE_READY``, [15:8] ``LINE``: index of the
       active line, or of the next line when idle
   * - 0x018
     - ``ERROR``
     - W1C
     - 0
     - [0] ``CLAMP``, [1] ``UNDERRUN``, [2] ``START_RAISED``,
       [3] ``TRIGGER_IGNORED``. Sticky, cleared by writing 1
   * - 0x01C
     - ``LINES_DONE``
     - RO
     - 0
     - [15:0] lines completed since the core domain left reset, wrapping
   * - 0x020
     - ``ID``
     - RO
     - 0x4D424601
     - Block identifier and version
   * - 0x800 to 0xFFF
     - ``TABLE``
     - RW
     - \-
     - Beam-table window. Entry ``k`` (0 to 255): bits [31:0] at
       ``0x800 + 8k``, bits [63:32] at ``0x804 + 8k``

Unused bits read as 0 and ignore writes. ``CTRL``, ``LINE_LAST``,
``RX_START``, ``RX_LENGTH`` and ``DIE_POS`` are control-domain registers,
reset by ``ctl_rst_n``. ``STATUS``, ``ERROR`` and ``LINES_DONE`` are held in
the core domain and reset by ``core_rst_n``. Every bit of one register is
sampled at the same edge, so a read of ``STATUS`` or ``ERROR`` while it
changes returns either the old or the new value of each bit, taken at one
instant.

Error bits
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Set when
   * - ``CLAMP``
     - A loaded pointer was outside 0 to 58.875, or a step during receive
       saturated a pointer or a rate
   * - ``UNDERRUN``
     - An interpolation used a window word that had not been fetched
   * - ``START_RAISED``
     - A line started with ``RX_START`` below 70
   * - ``TRIGGER_IGNORED``
     - A trigger came while a line was active

When a set event and a write of 1 to the same bit fall in the same cycle, the
bit stays set.

Beam table access
~~~~~~~~~~~~~~~~~

The beam table is a single-port 256 x 64 SRAM on the ungated ``core_clk``.
The beam engine has priority: an AXI access that meets the engine's read
waits for it, and completes afterwards with its own result.

* A write of the low word of entry ``k`` is staged together with ``k``. It
  does not change the table.
* A write of the high word of entry ``k`` writes all 64 bits when the staged
  low word belongs to entry ``k``, and then empties the stage. Otherwise it
  writes bits [63:32] alone and leaves [31:0] of the entry unchanged. The
  stage is kept.
* A read returns the word from the table. A staged low word is not visible.
* The engine therefore reads either the whole old entry or the whole new one.
* While the core domain is in reset (``STATUS.CORE_READY`` low) a table
  access changes nothing and answers ``SLVERR``; a read returns 0. An access
  that is waiting when the core domain enters reset answers ``SLVERR``; a
  write may or may not have been done.
* The stage is reset by ``ctl_rst_n`` only.

Line timing
-----------

A rising edge of ``line_trigger`` (high at a ``core_clk`` edge where it was low
at the edge before) starts a line when ``CTRL.ENABLE`` is 1 and no line is
active. Call the edge at which it is first seen high ``T``.

* The regional clock gates are open from edge ``T+2``.
* Line sample 0 is captured at ``C(0)``, the first capture edge at or after
  ``T+4``. Line sample ``s`` is captured at ``C(s) = C(0) + 5s``.
* After a core reset the sample clock is stopped. The first accepted trigger
  starts it so that ``C(0) = T+4`` exactly. From then on it runs
  continuously, so every die that sees the same trigger edge samples on the
  same edges.
* The line uses beam-table entry ``STATUS.LINE``, read after ``T``. Its
  parameters ``RX_START`` (``S``), ``RX_LENGTH`` (``L``) and ``DIE_POS`` are
  taken at ``T``. A register write during a line takes effect at the next
  line.
* Receive sample ``i`` (0 to ``L-1``) is formed from line samples up to
  ``S+i-5``. Its coded pair is registered on the outputs at edge
  ``C(S+i+4)``, and ``coded_valid`` is high in the cycle after that edge.
  Exactly one coded pair comes every five cycles, ``L`` pairs per line.
* The line ends at edge ``C(S+L+5)``: ``BUSY`` falls, the regional gates
  close, ``LINES_DONE`` counts up and the line index moves to the next entry
  (after ``LINE_LAST`` it returns to 0). A trigger seen at ``C(S+L+5)`` or
  later starts the next line.
* A trigger edge while a line is active (from ``T`` up to the edge before
  ``C(S+L+5)``) is ignored and sets ``ERROR.TRIGGER_IGNORED``. A trigger while
  ``CTRL.ENABLE`` is 0 is ignored without an error.

Reset
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Ends any line at once. The partitions and the top's core logic
       reset, with the regional clock gates held open while the reset lasts
       and for three cycles after it, then closed, ``coded_valid`` is low and the coded channels
       read 0. The sample clock stops low until the next accepted trigger.
       ``STATUS``, ``ERROR`` and ``LINES_DONE`` clear. Table contents and
       control registers are kept. ``CORE_READY`` reads 0 until the core
       domain has left reset and no table access is pending
   * - ``ctl_rst_n`` alone
     - Resets the AXI slave, the control registers and the table stage. A
       running line completes with the parameters taken at its trigger;
       ``ENABLE`` is 0 afterwards, so no new line starts. A table access in
       progress on the core side completes without a response
   * - Both
     - Both of the above

The core domain leaves reset on the second ``core_clk`` rising edge after
``core_rst_n`` rises. ``line_trigger`` is sampled from that edge on. The
sample before the first one reads as 1, so a trigger that is high while the
reset ends does not start a line; it must fall and rise again. A trigger
that rises in the first cycle after the core domain leaves reset does start
a line.

Ports of mbf_partition
----------------------

These ports are internal to ``mbf_top``. They are listed because the
partition is hardened and delivered with its own views.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Edge
     - Function
   * - ``core_clk``
     - in
     - south, middle
     - Gated core clock from the partition's regional gate
   * - ``rst_n``
     - in
     - south
     - Core-domain reset from the top's synchronizer. The partition
       synchronizes its release again on its own ``core_clk`` (bypassed
       while ``test_mode`` is high)
   * - ``adc_clk``
     - in
     - south
     - Divided clock from the top's ``adc_clk`` trunk
   * - ``adc_clk_out``
     - out
     - north
     - ``adc_clk`` forwarded through a buffer chain
   * - ``adc_sample[383:0]``
     - in
     - north
     - Element ``e`` at ``[12e+11:12e]``, in element order west to east
   * - ``sample_strobe``
     - in
     - south
     - High in the cycle two edges before each capture edge. The
       partition registers it at its entry
   * - ``seq_prime``, ``seq_receive``
     - in
     - south
     - Mode of the sample captured at the capture edge that follows
       ``sample_strobe``: prime, receive or (both low) idle. Sampled with
       ``sample_strobe``
   * - ``load_valid``
     - in
     - south
     - Writes one element's delay state. The load bus is registered at the
       partition's entry and may be driven only while the partition is idle
   * - ``load_element[4:0]``
     - in
     - south
     - Element written
   * - ``load_pointer[29:0]``
     - in
     - south
     - Pointer, unsigned, 6 integer and 24 fraction bits
   * - ``load_rate[22:0]``
     - in
     - south
     - Rate, two's complement, 2^-24 sample per sample
   * - ``load_change[18:0]``
     - in
     - south
     - Rate change, two's complement, 2^-24 sample per sample squared
   * - ``sum_sub0[18:0]``, ``sum_sub1[18:0]``
     - out
     - south
     - Subaperture sums, 19-bit two's complement, held until the next
       ``sum_valid``
   * - ``sum_valid``
     - out
     - south
     - High for one cycle per receive sample
   * - ``sum_error[1:0]``
     - out
     - south
     - With ``sum_valid``: [0] a step of this sample saturated, [1] an
       interpolation of this sample used an unfetched word
   * - ``test_mode``, ``scan_en``
     - in
     - south
     - As at the top
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - south
     - Two scan chains
