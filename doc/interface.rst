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
     - 66.67 MHz control clock, synchronous with ``core_clk``. It rises with
       every other ``core_clk`` rising edge, and the chip must bring it to
       its port within 0.15 ns of the ``core_clk`` edge it rises with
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
       ``test_mode`` is high and until the first accepted line trigger after
       a core reset. A core reset that asserts while ``adc_clk_out`` is high
       ends that pulse at once, so the ADC array can see one high pulse of
       any width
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

The slave handles one transaction at a time. Address bits [1:0] are ignored.
Responses are ``OKAY`` (0) or ``SLVERR`` (2). A write with ``wstrb`` other
than ``4'hF`` changes nothing and answers ``SLVERR``. An access to an
unmapped address answers ``SLVERR``. A write to a read-only register
(``STATUS``, ``LINES_DONE``, ``ID``) changes nothing and answers ``OKAY``.
Every read answered with ``SLVERR`` returns 0.

Every AXI4-Lite output (``awready``, ``wready``, ``arready``, ``bvalid``,
``bresp``, ``rvalid``, ``rresp``, ``rdata``) comes from a register, so no
combinational path runs from an ``s_axi_*`` input to an ``s_axi_*`` output.
The slave therefore chooses a transfer at one ``ctl_clk`` rising edge and
takes it at the next. In this section an edge or a cycle is one of
``ctl_clk`` (15 ns) unless ``core_clk`` is named. A signal is high at an
edge when it is high in the cycle before that edge, which is the value the
edge samples.

The slave is idle at an edge when the control domain is out of reset, no
ready is high, no table access is in progress, and neither ``bvalid`` nor
``rvalid`` is high. At every idle edge ``D`` it looks at the valids:

* When ``awvalid`` and ``wvalid`` are both high, it chooses the write.
  ``awready`` and ``wready`` are high together for the one cycle after
  ``D``, and the write is taken at ``D+1``.
* Otherwise, when ``arvalid`` is high, it chooses the read. ``arready`` is
  high for the one cycle after ``D``, and the read is taken at ``D+1``.
* Otherwise it chooses nothing, and looks again at the next edge.

A write and a read that are both waiting at ``D`` are thus decided at
``D``, and the write goes first. The read is chosen at the first idle edge
at which ``awvalid`` and ``wvalid`` are not both high. A read therefore
waits for as long as writes keep coming. A master that holds all three
valids high and streams writes gets them chosen at ``D``, ``D+3``, ``D+6``
and so on, and its read is chosen at the first idle edge after the stream
pauses. A write with only one of its two valids high at ``D`` is not
chosen, and a read waiting beside it goes ahead.
A choice made at ``D`` stands, so a write that completes in the cycle after
``D`` waits for a read chosen at ``D``.

The master must keep a valid and its payload steady until the handshake, as
AXI requires. The slave relies on this and takes the chosen transfer at
``D+1`` whatever the valid is then. A ready is never high for two cycles in
a row, so a valid held high after its handshake, for the next transfer, is
not taken twice. A register write takes effect at ``D+1``, and a register
read samples the register at ``D+1``. A read taken after a write therefore
returns the written value.

The response is raised in the cycle after ``D+1`` for every access that is
answered at once: a register access, a table low-word write, a write with a
partial strobe, an access to an unmapped address, and a table access while
``CORE_READY`` is 0. A table high-word write or a table read raises its
response in the cycle after ``D+11`` when the beam engine does not read the
table in the meantime. An engine read delays it by at most one cycle (see
`Reset during an access`_).
A response stays high until its handshake, and the slave is idle again at
the edge after that handshake.

The table gives the edges that the master sees when it holds ``bready`` and
``rready`` high. ``D`` is the idle edge at which the access is chosen. For an
access that waits behind another this is later than the edge at which its
valid was first high. A read whose valid is high together with a register
write's, for example, is chosen at ``D+3`` of the write.

With ``test_mode`` high the control domain runs on ``core_clk``, and ``D``
and every edge of the table are ``core_clk`` rising edges.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Access
     - Taken
     - Write reaches the table
     - Response handshake
   * - Register write or read, and every access answered at once, with
       ``test_mode`` low or high
     - ``D+1``
     - \-
     - ``D+2``
   * - Table high-word write or table read, no engine read
     - ``D+1``
     - ``core_clk`` edge between ``D+3`` and ``D+4``
     - ``D+12``
   * - Table high-word write or table read, no engine read, ``test_mode``
       high
     - ``D+1``
     - ``D+5``
     - ``D+17``

After a register access the slave is idle again at ``D+3``. A master that
keeps its valids high therefore gets one register access every three cycles.

First access after a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^

``ctl_rst_n`` is the port's reset (``ARESETn`` in the AXI specification).
The master is reset with it and holds its valids low while it is low. While
``ctl_rst_n`` is low, and until the control domain leaves reset (at the
second edge after ``ctl_rst_n`` rises, with ``test_mode`` low), the slave
holds ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low.
The first idle edge is the third edge after ``ctl_rst_n`` rises. A valid
that is high there is taken at the fourth.

A table access is served when ``CORE_READY`` is 1 at the edge where it is
taken (``D+1``), which is the value that a read of ``STATUS`` taken at the
same edge returns. Otherwise it answers ``SLVERR`` at once. ``CORE_READY`` is
held in the core domain, and ``ctl_rst_n`` does not change it. After a
``ctl_rst_n`` alone, with the core domain out of reset, a table access taken
at the fourth edge is therefore served with the latency given above.

The slave sees ``CORE_READY`` at 0 from the third edge after ``core_rst_n``
falls. After ``core_rst_n`` rises, it sees 1 from the first ``ctl_clk`` edge
at or after the eighth ``core_clk`` rising edge, which is the eighth or the
ninth ``core_clk`` edge by the phase of ``ctl_clk``. With ``test_mode`` high
these become the third ``core_clk`` edge after the fall and the fourth after
the rise.

The chip must hold ``core_rst_n`` low for at least three ``ctl_clk`` cycles
(45 ns). After a shorter pulse that meets no table access the edges above
still hold. After a shorter pulse that meets a table access, ``CORE_READY``
returns to 1 at the edge above or later, and no later than the fourth edge
after the slave answers that access if this comes after the edge above. A
high-word write answered ``SLVERR`` may then have been done.

Every edge counted from a reset pin assumes that the pin changes outside the
setup and hold window of the flops that sample it. A change inside that
window can be seen one edge later.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Reset released
     - First access taken
     - Its valid seen at ``D``
   * - ``ctl_rst_n``
     - 4th ``ctl_clk`` rising edge after ``ctl_rst_n`` rises
     - 3rd
   * - ``ctl_rst_n`` with ``test_mode`` high (control domain on
       ``core_clk``, no synchronizer)
     - 3rd ``core_clk`` rising edge after ``ctl_rst_n`` rises. The slave is
       idle from the 1st edge, so a valid raised at that edge is taken at
       the 3rd
     - 2nd
   * - ``core_rst_n``, first table access served
     - first ``ctl_clk`` edge at or after the 8th ``core_clk`` rising edge
       after ``core_rst_n`` rises
     - the ``ctl_clk`` edge before
   * - ``core_rst_n`` with ``test_mode`` high, first table access served
     - 4th ``core_clk`` rising edge after ``core_rst_n`` rises
     - 3rd

Reset during an access
^^^^^^^^^^^^^^^^^^^^^^

When ``ctl_rst_n`` falls, a ready that is high drops at once and its
transfer is not taken. A ``bvalid`` or ``rvalid`` that is high drops at once,
and that response is never given. The control registers take the
synchronized reset at the next ``ctl_clk`` edge, not at once, so they change
only at ``ctl_clk`` edges, also when ``ctl_rst_n`` asserts. With
``test_mode`` low the synchronized reset stays low through the next two
``ctl_clk`` edges after any fall of ``ctl_rst_n``, so every reset reaches
them. With ``test_mode`` high it reaches them only when ``ctl_rst_n`` is low
at a ``core_clk`` edge. A write taken at ``D+1`` whose response is lost to a
reset therefore always takes effect (a write of 1 to an ``ERROR`` bit clears
it), and a control register that it wrote then returns to its reset value
with the others.

A table high-word write or table read that the slave has taken is dropped by
the slave when ``ctl_rst_n`` falls and gets no response, but its core side
goes on when the request has reached it. Without an engine read, this is the
case when ``ctl_rst_n`` falls after the ``core_clk`` edge between ``D+2``
and ``D+3``. A write is then done in full, and a whole-entry write keeps the
low word that it took at ``D+1`` although the reset empties the stage. When
``ctl_rst_n`` falls before that edge the entry is unchanged. With an engine
read in the way, the entry is either unchanged or written in full. The slave
raises its next
table request only after the acknowledge of the interrupted one has dropped,
so the first table access after the reset is served with the latency given
above and its own result.

When ``core_rst_n`` falls, let ``Z`` be the third edge after it, the first at
which the slave sees ``CORE_READY`` at 0. A table high-word write or table
read taken at ``D+1`` with ``CORE_READY`` at 1 raises its response in the
cycle after ``Z`` or after ``D+11``, whichever comes first:

* When ``Z`` is at or before ``D+7``, the edge at which the slave sees the
  table's acknowledge, it answers ``SLVERR`` and a read returns 0.
* When ``Z`` is after ``D+7``, it answers ``OKAY`` and a read returns the
  word from the table.
* The table is written at the ``core_clk`` edge between ``D+3`` and ``D+4``.
  A write is done in full when ``core_rst_n`` falls after that edge and not
  at all when it falls before, so a write answered ``SLVERR`` may have been
  done.

These edges hold without an engine read. An engine read in the way delays
``D+7`` and ``D+11`` by at most one cycle, and the write's ``core_clk`` edge
by at most one ``core_clk`` cycle.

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
     - [0] ``ENABLE``: line triggers are accepted. While ``ENABLE`` is 0,
       ``LINE`` reads 0, also while a line runs, and a trigger is ignored
       without an error. The first line triggered after ``ENABLE`` is set
       again uses entry 0
   * - 0x004
     - ``LINE_LAST``
     - RW
     - 0
     - [7:0] index of the last line of a frame. Lines use beam-table
       entries 0 to ``LINE_LAST`` in turn. A line end uses the value held
       before its end edge (see `Line timing`_)
   * - 0x008
     - ``RX_START``
     - RW
     - 70
     - [11:0] receive start, in samples after line sample 0. Reads back as
       written. The line raises a value below 70 to 70 and sets
       ``ERROR.START_RAISED``
   * - 0x00C
     - ``RX_LENGTH``
     - RW
     - 256
     - [11:0] receive samples per line. Reads back as written. The line
       takes 0 as 1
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
     - [0] ``BUSY``, [1] ``CORE_READY``, [15:8] ``LINE``: the line index.
       When idle it gives the entry of the next line. During a line it
       gives the line's entry up to the first edge from ``T+1`` on at which
       ``ENABLE`` is 0, and 0 after that edge (see `Line timing`_)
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
reset by ``ctl_rst_n`` at the next ``ctl_clk`` edge, so they change only at
``ctl_clk`` edges (see `Reset during an access`_). ``STATUS``, ``ERROR`` and
``LINES_DONE`` are held in the core domain and reset by ``core_rst_n``. Every bit of one register is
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
     - A trigger came with ``ENABLE`` at 1 while a line was active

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
  low word belongs to entry ``k``. The stage is emptied when the high word
  is taken, whatever its response, so after ``SLVERR`` both words are
  written again. Otherwise the write changes bits [63:32] alone, leaves
  [31:0] of the entry unchanged and keeps the stage.
* A read returns the word from the table. A staged low word is not visible.
* The engine therefore reads either the whole old entry or the whole new one.
* While the core domain is in reset (``STATUS.CORE_READY`` low) a table
  access changes nothing, the stage included, and answers ``SLVERR`` at
  once. A read then returns 0. An access in progress when either domain
  enters reset ends as given in `Reset during an access`_.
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
* The line uses the beam-table entry of the line index held in the cycle
  after ``T``, also when an ``ENABLE`` of 0 is written at ``T``. Its
  parameters ``RX_START`` (``S``), ``RX_LENGTH`` (``L``) and ``DIE_POS``
  are taken at ``T``, so a write of them during a line is used from the
  next line.
* A register write taken at ``T`` is not seen by that trigger: whether it
  starts a line depends on the ``ENABLE`` held before ``T``, and its line
  keeps the entry, ``RX_START``, ``RX_LENGTH`` and ``DIE_POS`` given above.
  ``ENABLE`` and ``LINE_LAST`` written at ``T`` are seen from ``T+1``, as at
  any other edge of the line: an ``ENABLE`` of 0 makes ``STATUS.LINE`` read
  0 and sends the index to 0 at the line's end, and a ``LINE_LAST`` is used
  at the line's end unless written again before it.
* Receive sample ``i`` (0 to ``L-1``) is formed from line samples up to
  ``S+i-5``. Its coded pair is registered on the outputs at edge
  ``C(S+i+4)``, and ``coded_valid`` is high in the cycle after that edge.
  Exactly one coded pair comes every five cycles, ``L`` pairs per line.
* The line ends at edge ``C(S+L+5)``. There ``BUSY`` falls, the regional
  gates close, ``LINES_DONE`` counts up, and the line index moves to the
  next entry, or to 0 when it is at or above the ``LINE_LAST`` held before
  that edge or when ``ENABLE`` was 0 at any edge from ``T+1`` to that edge.
  A trigger seen at ``C(S+L+5)`` or later starts the next line.
* A trigger edge with ``ENABLE`` at 1 while a line is active (from ``T`` up
  to the edge before ``C(S+L+5)``) is ignored and sets
  ``ERROR.TRIGGER_IGNORED``.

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
       domain has left reset and no table access is pending. A table access
       in progress ends as given in `Reset during an access`_, and the first
       table access served is given in `First access after a reset`_
   * - ``ctl_rst_n`` alone
     - Resets the AXI slave, the table stage and, at the next ``ctl_clk``
       edge, the control registers. The slave takes its first access at the
       fourth ``ctl_clk`` rising edge
       after ``ctl_rst_n`` rises (see `First access after a reset`_). A
       running line completes with the parameters taken at its trigger;
       ``ENABLE`` is 0 afterwards, so no new line starts. A table access in
       progress gets no response, and its core side completes or drops it
       (see `Reset during an access`_)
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
       partition's entry. Counting the cycle in which ``sample_strobe`` is
       first high with ``seq_prime`` high in a line as cycle 0, a load may
       come from the cycle after the last ``sum_valid`` of the line before
       (or from reset) up to cycle 4. A load in receive takes the place of
       another element's step, and a later load in prime can leave the
       element's window set up from the old pointer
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
