Design review
=============

The plan was reviewed before design work by engineers who had only the
requirements and the plan, and each fault below was shown with a concrete
case. A second set of cases (S1 to S5) was worked through the plan later. The
table keeps the result. "Covered by" names the test or run that shows the
case; a name in *italics* is planned and not yet run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pointer below 5 makes port B read a history word in the period in
       which port A writes it, so the lane gets a sample 64 periods old
     - high
     - Total delay is 5 plus the pointer, and an element's state is
       processed one period after capture, so every read is of a word
       written in an earlier period
     - bench run ``pointer_limits`` (pointers at 0 and 58.875, a rate into
       0); RTL assertion that no port B read addresses the word port A
       writes in the same period, in idle and receive (during prime a late
       fetch can, and the specification explains why that is harmless)
   * - R2
     - Only the rate saturates, so a pointer of 63.5 with rate +1/8 wraps to
       0 after four steps and the read jumps 32 words without an error
     - high
     - The pointer is clamped to 0 to 58.875 in the same step, which sets
       ``ERROR.CLAMP``
     - bench run ``pointer_limits`` (both clamps, the error bit)
   * - R3
     - A receive start of 20 samples reads history from the previous line
       and delay states that are still loading
     - medium
     - The receive start is at least 70 samples; a smaller setting is raised
       to 70 and sets ``ERROR.START_RAISED``
     - bench run ``rx_start`` (69 and 70 give equal outputs, 69 sets the
       bit)
   * - R4
     - A trigger between the two AXI writes of an entry makes the engine use
       new steering slopes with old focus coefficients
     - medium
     - The low word is staged and the entry is written whole with the high
       word, so the engine reads the old or the new entry
     - bench run ``table`` (trigger between the halves)
   * - R5
     - With 7 lanes one lane serves elements 15 to 19, across the SRAM stack
       between bands A and B
     - medium
     - Lanes are assigned per band for 8 to 10; at 7 the band B lane imports
       element 15's window and returns its product to the subaperture 0
       adder
     - LANES test (``tests/lanes/run.sh``: elaboration and short simulation
       of the partition at LANES 7 to 10 against the reference model)
   * - R6
     - A divider clocked at the root feeds leaf registers 3.2 ns later, so
       skew is 3.4 ns and hold on ``sample_strobe`` fails
     - high
     - The phase counter is clocked at leaf arrival; only the ``adc_clk``
       output flop sits at the root; the trunk is sized so that
       ``adc_clk_out`` leaves 0 to 2.5 ns after the leaf edge
     - sign-off setup and hold of the capture and divider paths at both
       corners; *clock-arrival script*
   * - R7
     - The 1,540 north ports land directly on partition pins, with no row
       for the port buffers that sign-off requires
     - high
     - A 20-um row band along the north edge of the top holds the port
       buffers
     - sign-off electrical check at ``mbf_top``; floorplan check in CI
   * - R8
     - A 120-um band holds 1,870 flops of windows and delay states, 70% full
       before any lane
     - high
     - Band heights follow their contents and are derived again from the
       first synthesis
     - floorplan check (per-band utilization); global-route overflow of the
       placed partition
   * - R9
     - After reset the host writes the beam table, but the table sits behind
       a gate that opens only on a trigger, so ``BVALID`` never comes
     - high
     - The table and its port logic run on the ungated clock
     - bench run ``table`` (write and read back after reset with no
       trigger); *gating-share script*
   * - S1
     - A die cannot know where it sits in the array, so a corner die loads
       the same focusing rate for elements whose radii from the array centre
       differ 6.6 times
     - high
     - ``DIE_POS`` gives the die's first column and row; positions and
       ``r2`` are counted from the array centre
     - bench run ``die_pos`` (corner and inner die)
   * - S2
     - Dies released from reset one edge apart keep their sample clocks
       7.5 ns apart, and a common trigger starts their lines on samples 30 ns
       apart
     - high
     - The phase counter stands still after reset and is started by the
       first trigger, with ``C(0) = T+4``; later triggers may come at any
       phase
     - bench run ``core_reset`` (sample clock stopped after reset, first
       capture at ``T+4``)
   * - S3
     - A lone high-word write of entry 3 is combined with the staged low word
       of entry 255
     - medium
     - The stage keeps its entry number and a valid bit; a high-word write
       without a matching stage writes the upper half through the bit mask
     - bench run ``table`` (lone high-word write, low word read back
       unchanged)
   * - S4
     - A core reset alone while a table access waits leaves ``RVALID`` low
       for ever, and nothing refuses accesses during the reset
     - high
     - ``CORE_READY`` handshake: accesses answer ``SLVERR`` while the core
       domain is in reset, and a waiting access is ended with ``SLVERR``
     - bench run ``core_reset``
   * - S5
     - Seed 5 loads state 0 into the LFSR of subaperture 5, which then never
       leaves zero
     - medium
     - The state is ``seed ^ spread(j)`` with ``spread(j) = j * 16'h9E37``
       (mod 2^16), and ``16'h8000`` in place of zero. The spread keeps the
       eight codes apart on the first sixteen samples, where ``seed ^ j``
       gives them equal bits
     - bench run ``codes`` (seeds 0 to 7); reference model check that all
       eight states are non-zero and distinct

Checked without a fault: the number formats (15, 19 and 22 bits, exact),
four writes per SRAM per period with one hold register per element, the read
demand of 4.5 words per five slots at the rate bound, and the SRAM pin edges.
The fetch deadline was worked again for the element processing of the
specification: a word is first used three periods after its request, which
leaves 15 cycles against a wait of at most 8 at the rate bound.
