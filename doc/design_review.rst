Design review
=============

The plan was reviewed before design work by engineers who had only the
requirements and the plan, and each fault below was shown with a concrete
case. A second set of cases (S1 to S5) was worked through the plan later.
Items F1 to F9 come from a review given only the requirements and the
Fetch and grant section with Fetch deadline, after the grant loop went
back to one cycle (RTL commit 031b405). Items A1 to A9 come from a review
given only the requirements and the AXI4-Lite port section of the interface
note, after the ECO that drives every AXI4-Lite output from a register. The
cycle counts in their rows were taken from directed simulations of the
patched RTL outside the bench. Where the rest of the
specification answers a case, the row names the section. The table keeps
the result. "Covered by" names the test or run that shows the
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
   * - F1
     - All eight elements of an SRAM shift at one sample, and the one that
       the round-robin serves last shifts again at the next (a decrease of
       ``Pint``), so its lower slot and the new upper slot both wait. The
       case assumed the lower slot is read five cycles after the upper
       one empties, before it is full
     - none (raised as high)
     - Answered by Windows and Stepping: after two shifts in consecutive
       periods ``u`` is 0, so the lower slot is first read in cycle 8
       (cycle 13 of its own count) and the upper slot in cycle 18. Text
       clarified in Fetch deadline, which now gives both reads and bounds
     - window bench run ``fetch_chain``: 18 chains, each with the lower
       slot granted by cycle 0, full by 4 and read in 8, the upper slot
       full by 10 and read in 18; bench run ``rate_bound`` with the
       checks bound in: 101 chains, the lower slot granted by cycle 1.
       The element served last cannot be chosen from the ports, so the
       lower slot granted as late as cycle 2 was not produced
   * - F2
     - Eight pairs completing at one sample need eight port A writes, so
       the last ones fall after ``C(t+1)``, where a read at the lower
       clamp meets them
     - none (raised as medium)
     - Answered by Sample capture and history: the two groups of an SRAM
       complete their pairs on alternate samples, so every SRAM takes
       exactly four writes in every period, within that period
     - RTL assertion ``history_order`` in every bench run, with pointers
       at 0 in ``pointer_limits``
   * - F3
     - The shift of the delay-state update may feed the claim, and no
       budget shows the one-cycle loop closing at the slow corner
     - medium
     - Text clarified in Fetch and grant: the shift comes from the lane's
       second stage on registered state and joins the loop at the slot
       state registers, outside request and grant. Timing of the loop on
       the RTL of commit 031b405 is open
     - sign-off setup check of ``mbf_partition`` at the slow corner; none
       has run on that RTL
   * - F4
     - A core reset alone in cycle ``g+1`` of a grant in receive leaves
       the slot states, read enable, tag, fill strobe and the requests
       before the next set-up unstated
     - medium
     - Text clarified in Fetch and grant: a core reset empties every slot,
       marks every element for set-up and clears the address, tag and
       fill registers, as the RTL already did
     - window bench run ``reset_grant`` (reset in each of ``g`` to
       ``g+3``, the next line triggered in the first cycle after the
       reset matches the model); request and fill checks
   * - F5
     - Regional gates are closed between lines, so the first receive
       samples read the previous line's or unwritten history
     - none (raised as medium)
     - Answered by Receive sequence: ``S`` is at least 70, so the history
       is refilled after the gates open and every sample used in receive
       (``t - 64`` or newer) belongs to the line; prime forms no sums
     - bench run ``rx_start`` and the case runs, which compare every
       pair from receive sample 0 of the first line after reset. No
       four-state run of a line after power-up was made
   * - F6
     - A fill arriving in the cycle of a shift or a set-up can mark a slot
       of the new window full with a word of the old one
     - low
     - Text clarified in Fetch and grant: the shift or set-up wins and the
       word is dropped; a fill, a claim and a shift may change different
       slots of one element in the same cycle
     - window checks (fill, window pairs) in every window run;
       ``fetch_chain`` had 897 fills meet a shift, 40 of them with their
       slot emptied by it. No fill met a set-up, because a marked element
       requests nothing, so that half rests on the text
   * - F7
     - A prime read that meets port A's write of the same cycle returns
       undefined data, and the backlog figures are not derived
     - low
     - Answered by Receive sequence (prime forms no sums) and Fetch and
       grant (such a word is the oldest of its window and leaves it
       within two periods; 24 fetches drain at one spare read per
       period). The macro's result of a collision is not stated, which
       stays open as text
     - none; the benches run Verilator in two states and do not model an
       undefined word
   * - F8
     - The 1.6 ns for the read register after the SRAM's 5.3 ns
       clock-to-output assumes no skew; with 0.6 ns of skew about 1.0 ns
       is left
     - low
     - The figure is the plan's estimate. Sign-off times the path with the
       built clock tree and OCV, and the result on the RTL of commit
       031b405 is open
     - sign-off setup check of ``mbf_partition`` at the slow corner; none
       has run on that RTL
   * - F9
     - The cycle in which a slot is used is not named, so the stated
       deadline (full in cycle 14, used in 15) cannot be checked
     - low
     - Text fixed in Fetch deadline. The lane reads in cycle ``j`` after
       the capture edge and writes the window a cycle later, so a new word
       is first read in cycle 13 after its slot empties, not 15. A slot is
       full again by cycle 11, or by cycle 14 behind a waiting lower slot,
       whose word is first read in cycle 18. The design is unchanged
     - ``fetch_chain`` figures (first read in cycle 13 at the earliest,
       full again by cycle 11 at the latest); deadline check at 11 and 14
   * - A1
     - With ``awvalid``, ``wvalid`` and ``arvalid`` held high and writes
       streamed, the priority list chooses only writes (at ``E``, ``E+3``,
       ``E+6`` and so on), while another sentence chooses the read after the
       first write's response. A testbench cannot check both
     - medium (raised as high)
     - Text fixed in AXI4-Lite port: the read is chosen at the first idle
       edge at which ``awvalid`` and ``wvalid`` are not both high, so it
       waits while writes keep coming. This is release 1.0's priority and is
       kept, since neither the requirements nor AXI order reads against
       writes. The contradicting sentence is gone
     - bench run ``registers`` (a read and a write presented together, write
       taken first); ECO 1 bench, ``registers``: five streamed writes with the valids held high and a
       read waiting from E: writes taken at E+1, E+4, E+7, E+10 and E+13,
       the read at E+16
   * - A2
     - ``ctl_rst_n`` pulsed at ``D+3.5`` of a table high-word write: the fate
       of the write, of the entry and of the core side's late acknowledge
       is not stated, and that acknowledge could be taken as the next
       read's
     - low (raised as high)
     - Text added in Reset during an access: the slave drops the access
       without a response, and the core side writes the entry in full when
       the reset falls after the ``core_clk`` edge between ``D+2`` and
       ``D+3`` and leaves it unchanged before. The next table request waits
       for the old acknowledge to drop, so the first table access after the
       reset has its usual latency and its own data. The design is unchanged
     - ECO 1 bench, ``ctl_reset``: a 15 ns pulse falling in each cycle from D to D+12 of
       a whole-entry write; no response, the entry old or whole and new on
       either side of that edge, and a read of it taken at the 4th edge after
       the rise answered at the 15th with the entry's data
   * - A3
     - ``core_rst_n`` falling during a table access gives the access no
       stated response or edge, so the port could hang
     - high
     - Text added in Reset during an access: the access answers at the
       third edge after the fall (``Z``) or at ``D+11`` if earlier, with
       ``SLVERR`` and data 0 when ``Z`` is at or before ``D+7`` and ``OKAY``
       with the table's word after it. A write is done exactly when the fall
       follows the ``core_clk`` edge between ``D+3`` and ``D+4``. The port
       does not hang. The simulation found an RTL fault that release 1.0 has
       one cycle earlier: with ``Z`` at ``D+8`` or ``D+9`` a read answers
       ``OKAY`` with data 0, because the core reset clears the table port's
       read word before the slave copies it at ``D+7``. Fixed in ECO 1's patch: the read
       word has no reset
     - ECO 1 bench, ``core_reset``: a 45 ns pulse falling in each core_clk cycle from D
       to D+12 of a table read and of a high-word write; response edge,
       response, read data and the entry afterwards. It failed without that fix at
       Z = D+8 and D+9 and passes with it
   * - A4
     - The edge at which ``CORE_READY`` falls is not given, so a table
       access taken just after ``core_rst_n`` falls has no stated outcome
     - low (raised as medium)
     - Text added in First access after a reset: the slave sees
       ``CORE_READY`` at 0 from the third edge after the fall, and an access
       taken at the first or second edge after the fall answers ``SLVERR``
       there (Reset during an access). The core side never serves a request
       that it saw during its reset, so no transfer reaches logic in reset
     - ECO 1 bench, ``core_reset``: the fall 1, 7 and 14 ns after the edge D at which a
       table read is chosen gives SLVERR with data 0 and the handshake at
       D+4; STATUS reads taken at the 2nd and 3rd edge after the fall return
       CORE_READY 1 and 0
   * - A5
     - It is not said whether ``ctl_rst_n`` is the port's reset. A response
       pending at the fall disappears, a master still in its own reset may
       drop a chosen valid, and a rise close to an edge moves the first
       access
     - medium
     - Text added: ``ctl_rst_n`` is the port's ``ARESETn``, and the master
       is reset with it and holds its valids low (First access after a
       reset). A pending ``bvalid`` or ``rvalid`` drops at once and is never
       given, and the write has taken effect (Reset during an access). A
       reset pin that changes inside the setup and hold window can be seen
       one edge later
     - ECO 1 bench, ``ctl_reset``: the reset falling with bvalid held by bready low, and
       with rvalid held: both drop at once and no response follows, the
       written register reads its reset value, and a valid high at the 3rd
       edge after the rise is taken at the 4th
   * - A6
     - After ``ctl_rst_n`` alone the value of ``CORE_READY`` at the first
       access is not given, so the first table access might answer
       ``SLVERR``
     - low (raised as medium)
     - Text added in First access after a reset: ``CORE_READY`` is held in
       the core domain and ``ctl_rst_n`` does not change it, so a table
       access taken at the 4th edge after the rise is served. The RTL's
       synchronizer for it has no reset
     - ECO 1 bench, ``ctl_reset``: with the core running, a STATUS read and, after a
       second reset, a table read taken at the 4th edge after the rise:
       CORE_READY 1, and the table read OKAY with its entry at the 15th
       edge
   * - A7
     - The first edge of ``CORE_READY`` is not given after a ``core_rst_n``
       pulse shorter than 45 ns, nor with ``test_mode`` high
     - medium
     - Text added in First access after a reset: the chip must hold
       ``core_rst_n`` low for at least 45 ns. A shorter pulse that meets no
       table access gives the same edges, and one that meets a table access
       brings ``CORE_READY`` back between that edge and the fourth edge after
       the access is answered. With ``test_mode`` high the slave sees 0 from
       the third ``core_clk`` edge after the fall and 1 from the fourth
       after the rise
     - ECO 1 bench, ``core_reset``: pulses of 45 and 60 ns at both phases of ctl_clk,
       with and without a table access, and shorter pulses without one:
       CORE_READY 0 from the 3rd edge after the fall and 1 from the first
       ctl_clk edge at or after the 8th core_clk edge after the rise;
       registers run in test mode: the 3rd and 4th core_clk edges
   * - A8
     - ``D`` is defined as the edge at which the valid is first seen, which
       gives a read waiting behind a write the wrong edges (taken at
       ``E+1`` rather than ``E+4``)
     - low
     - Text fixed in AXI4-Lite port: ``D`` is the idle edge at which the
       access is chosen, with the read behind a register write as an example
     - ECO 1 bench, ``registers``: awvalid, wvalid and arvalid high together at E with
       nothing behind: write taken at E+1 with its handshake at E+2, read
       taken at E+4 with its handshake at E+5
   * - A9
     - ``rdata`` is not given for a table read answered ``SLVERR`` because
       ``CORE_READY`` is 0
     - low
     - Text added in AXI4-Lite port: every read answered ``SLVERR`` returns
       0, as the RTL already did
     - bench runs ``core_reset`` (table reads during the reset) and
       ``registers`` (unmapped reads); *reads ended by a core reset (A3)
       return 0

Checked without a fault: the number formats (15, 19 and 22 bits, exact),
four writes per SRAM per period with one hold register per element, the read
demand of 4.5 words per five slots at the rate bound, and the SRAM pin edges.
The fetch deadline is derived in the specification (Fetch deadline): a new
word is first read in cycle 13 after its slot empties, and the slot is full
again by cycle 11. For the AXI4-Lite port the review found no fault in the
AXI channel dependencies, in the port budget (8.78 ns of the 15 ns period
left for the output path after the 6.0 ns budget and the uncertainty) or in
the throughput of one register access every three cycles.
