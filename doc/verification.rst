Verification
============

The top-level testbench (``tb/mbf_top_tb.sv``, module ``mbf_top_tb``)
drives ``mbf_top`` at its ports only. It was written from the interface note
and the specification, not from the RTL. It stands in for the ADC array and
for an AXI4-Lite host, keeps its own model of the line timing, and compares
every coded pair with the reference model's case files or, on constant
stimulus, with a prediction from the code seed alone.

Testbench
---------

* ``core_clk`` takes its period from ``+period_ns`` (7.5 ns). ``ctl_clk``
  has twice that period, and its rising edges are set in the same time step
  as every other ``core_clk`` rising edge.
* Inputs change 1 ns after a clock edge, so that the next edge takes them.
  ``scan_in`` and ``scan_en`` are held at 0 outside the second half of
  ``core_reset`` (`Scan enable`_). ``test_mode`` is raised there and at the
  end of ``registers``.
* For test mode the bench stops ``ctl_clk`` low and then raises
  ``test_mode`` while ``core_clk`` is low, so the control clock mux switches
  between two low inputs. The AXI master then runs on ``core_clk``, and the
  control and core domains are taken to be out of reset as soon as their
  reset pins are high.
* The ADC model presents sample ``s`` of the case stimulus 2 ns after each
  rising edge of ``adc_clk_out[0]``, which lies inside the 1.0 to 3.4 ns
  window. The bench counts ``s`` from the ``C(0)`` that the interface note
  gives for the line, so a sample clock out of phase shows up in the data as
  well as in the clock check.
* The AXI master runs one access at a time, or a read and a write together
  where a run needs it. It holds each valid until its handshake, and
  ``BREADY`` and ``RREADY`` stay high unless a run holds them low
  (`AXI4-Lite handshake and reset checks`_). A missing handshake or
  response fails after 200 cycles of the master's clock.
* A line model follows the trigger rules of the interface note at every
  ``core_clk`` edge. It tracks ``ENABLE``, the line index, ``LINES_DONE``,
  the predicted ``START_RAISED`` and ``TRIGGER_IGNORED`` bits, the phase of
  the sample clock, and for the active line ``T``, ``C(0)``, ``S``, ``L`` and
  its end edge ``C(S+L+5)``.
* In the line model the index steps to the next entry at the end of each
  line, and back to 0 after the line of entry ``LINE_LAST``. A core reset
  sets it to 0, and it is held at 0 while ``ENABLE`` is 0. A line during
  which ``ENABLE`` was 0 also leaves it at 0 when it ends, so the first line
  after ``ENABLE`` is set again uses entry 0.
* ``+test=`` names one test or a comma-separated list of tests
  (``+test=triggers,frame_restart``), and the bench runs ``basic`` when it
  is not given. Every test in the list starts after a reset of both
  domains.
* Every run has a watchdog of 400,000 core cycles. A run prints
  ``BENCH FAIL`` for every failed check (the first 40 in full) and ends with
  ``BENCH PASS`` only when no check of any of its tests failed.

The bench does not write files, reach inside ``dut``, override parameters or
use DPI.

Checks in every run
-------------------

From the first reset on, at every ``core_clk`` edge:

* No output is unknown.
* The four ``adc_clk_out`` bits are equal. The clock is low after a core
  reset until the first accepted trigger, which puts ``C(0)`` at ``T+4``. It
  then rises one core edge before every capture edge and is high for two
  cycles and low for three. It is low while ``test_mode`` is high or the
  core domain is in reset.
* ``status_busy`` is high from the cycle after ``T`` up to ``C(S+L+5)``.
* ``coded_valid`` is high in exactly the cycle after ``C(S+i+4)`` for
  ``i`` from 0 to ``L-1`` and in no other cycle, so a line gives ``L`` pairs,
  one every five cycles. The pair is compared with its expected value.
* The coded channels change only with ``coded_valid``. They and
  ``status_error`` read 0 while the core domain is in reset.
* ``BVALID`` and ``RVALID`` come only for an open access, and the slave's
  ready and valid outputs stay low until the control domain has left reset.

The RTL carries its own assertions besides: ``window_in_range`` in each
lane, ``one_claim`` in each element, ``one_grant`` and ``one_fill`` in each
fetch unit, ``history_order`` and ``lane_count`` in the partition, and the
sequencer's and channel combiner's properties at the top. The partition's
checks are armed once their unit has been in reset (a register of the
check alone, ``checks_armed``, set at a clock edge with the reset low and
never cleared): before that the unit's registers hold their power-up
values, which no check can judge. Sign-off's gate simulation of the routed
top, with random seed 1, showed why this is needed (sixth pass): the top's
reset synchronizer came up low, so the reset reached each partition
without a falling edge, the partition's RTL synchronizer (asynchronous
reset on the falling edge) left its power-up value only at the first
clock edge, and ``window_in_range`` sampled uncleared lane state there and
failed all twelve runs at 3.75 ns. Silicon does not have this gap, since
its flops' reset acts on the level. The armed checks leave the design
unchanged: synthesis removes the assertions (``chformal -remove``) and
with them the register. With them, all 48 runs of that gate simulation
(three random starts and the all-ones start for each of the twelve tests)
passed on the fifth pass's routed top (scratch build of sign-off's own
gate-simulation command).

Case files
----------

Runs that use a case read ``tests/cases/NAME/`` (see the reference model
note for the file format and the stimulus). A missing file or a wrong token
count fails the run. The bench clears ``ENABLE`` and ``ERROR``, writes the
table entries that the lines use (0 to ``min(LINE_LAST, N-1)``, low word
first), writes the line registers, sets ``ENABLE`` and triggers the lines with
the case's gap. A gap of 0 puts the next trigger at ``C(S+L+5)`` of the line
before, the first edge at which it is accepted. After the last line it
checks ``ERROR`` against the case, ``status_error``, ``LINES_DONE`` and
``STATUS``, and clears ``ERROR``.

The protocol runs (``table``, ``core_reset``, ``ctl_reset`` and
``triggers``) use ``rx_start_70``, whose two short lines use two entries that
differ in both words.

Runs
----

Sign-off's bench check of the top runs each test below as a run of its
own, with two exceptions. Sign-off allows twelve runs, so
``error_clear_reset`` follows ``ctl_reset`` in one run
(``+test=ctl_reset,error_clear_reset``) and ``frame_restart`` follows
``triggers`` in another (``+test=triggers,frame_restart``). The partition's
configuration keeps ``+test=ctl_reset`` and ``+test=triggers``, so the two
added tests are not part of its bench, mutant or coverage runs.

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - case ``workload``: four lines of 256 samples, back to back
     - every pair; ``FIGURE cycles_per_output``, the worst line's
       (last pair edge - first pair edge) / (L - 1), which must be 5.0
     - throughput; activity for power
   * - ``pointer_limits``
     - case ``pointer_limits``: pointers at 0 and 58.875, rates into both
       clamps; case ``clamp_inner``: one element of partition 3 steps into
       0
     - every pair; ``ERROR.CLAMP``
     - R1, R2; the clamp error of the third lane, whose elements alone
       saturate in ``clamp_inner``
   * - ``rate_bound``
     - case ``rate_bound``: rates at the 1/8 bound in both directions
     - every pair; no ``UNDERRUN``
     - fetch bandwidth at the rate bound
   * - ``rx_start``
     - cases ``rx_start_69`` and ``rx_start_70``
     - equal pairs; ``START_RAISED`` for 69 only
     - R3
   * - ``die_pos``
     - cases ``die_corner`` and ``die_inner``
     - every pair
     - S1, ``DIE_POS``
   * - ``codes``
     - cases ``seeds``, ``full_scale`` and ``full_scale_pos``
     - every pair, including the full-scale channel value of 2^20
     - S5, LFSR seeding, 22-bit range
   * - ``table``
     - table writes and reads with no trigger since reset; lone high-word
       writes with and without a stage for another entry; partial strobes;
       a trigger after the low word of entry 0 and before its high word; a
       table read at the line's trigger
     - read-back values and responses; the staged low word is not visible;
       the line between the halves matches the old entry's expected data
       and the next line the new entry's
     - R9, R4, S3, table-access rules
   * - ``core_reset``
     - ``core_rst_n`` alone in mid-receive with a table read in flight and
       ``TRIGGER_IGNORED`` set; accesses during the reset; a trigger in the
       first cycle after the core domain leaves reset; then the shift
       probe, a reset of both domains and the five history lines of
       `Scan enable`_
     - outputs, ``status_error`` included, clear at once; ``STATUS``, ``ERROR`` and ``LINES_DONE`` read
       0; table accesses answer ``SLVERR`` with data 0 and change nothing;
       control registers kept; the access in flight is answered; the
       sample clock stays low until the trigger; the new line starts with
       ``C(0) = T+4`` on entry 0 and matches its expected data; every
       register at its reset value after the probe; every pair of the
       history lines, those with ``scan_en`` high only where no chain
       shifts
     - S2, S4, core reset rules, ``scan_en`` at the SRAM enables
   * - ``ctl_reset``
     - ``ctl_rst_n`` alone in mid-line; a write in the first ``ctl_clk``
       cycle after the control domain leaves reset; a trigger afterwards; a
       high-word write after the reset with a low word staged before it
     - the running line completes with correct data; the write is taken in
       that cycle; control registers at reset values; no line and no error
       from the trigger; the stage was emptied
     - control reset rules
   * - ``error_clear_reset``
     - eight trials, each a constant-stimulus line with an ignored trigger
       followed by a write of 0x8 to ``ERROR`` chosen at ``D``, with a 45 ns
       ``ctl_rst_n`` pulse falling 1 ns into one of the eight half
       ``core_clk`` cycles from ``D`` to ``D+2``
     - the write gets no response and is taken at ``D+1`` for the falls
       after that edge only; ``ERROR``, read first after the reset, is 0
       with ``status_error`` low where the write was taken, and 0x8 with
       ``status_error`` high where it was not
     - a register write cut by a control reset; ``ERROR`` kept through
       ``ctl_rst_n``
   * - ``triggers``
     - a trigger with ``ENABLE`` at 0; triggers in mid-line and at the edge
       before ``C(S+L+5)``; a line after a gap and one back to back; a
       trigger held high through the end of a core reset
     - no line and no error with ``ENABLE`` at 0; ignored triggers set
       ``TRIGGER_IGNORED`` and leave the line alone; the back-to-back line
       starts at ``C(S+L+5)``; no line from the held trigger, and a line from
       the next rising edge
     - line timing rules
   * - ``frame_restart``
     - entries 0 to 3 of case ``workload`` with ``RX_START`` 70,
       ``RX_LENGTH`` 120 and ``LINE_LAST`` 3; lines on entries 0 and 1,
       then a 45 ns ``ctl_rst_n`` 200 core cycles into the line of entry 2,
       the line registers and ``CTRL`` written again during that line, and
       two more lines; the same with ``CTRL`` written 0 and then 1 in place
       of the reset
     - ``STATUS.LINE`` reads 0 from the reset or the write of 0 on; the
       interrupted line completes on entry 2 and the next two use entries 0
       and 1, each line's entry found by matching its coded pairs with the
       expected pairs of every entry; ``STATUS`` after every line
     - ``ENABLE`` holding the line index at 0, the order of a frame
   * - ``registers``
     - every register; constant stimulus lines on three entries with
       ``RX_START`` 10, ``RX_LENGTH`` 6 and 0; ``test_mode`` at the end,
       with ``ctl_clk`` stopped, AXI accesses, a control reset and two core
       resets
     - reset values, read and write of each RW register, ``ID``, address
       bits [1:0] ignored, unmapped reads and writes answer ``SLVERR`` (reads
       return 0), strobes other than ``4'hF`` answer ``SLVERR`` and change
       nothing, RO registers ignore writes, a read and a write presented
       together (write taken first), ``STATUS`` during and between lines,
       ``LINES_DONE``, ``ERROR`` write-one-to-clear and ``status_error``,
       length 0 taken as 1, ``ENABLE`` at 0 holding the line index at 0,
       LFSR zero-state replacement (seed 0); in test mode ``adc_clk_out`` low
       with the sample clock running, register and table access on
       ``core_clk``, a write taken in the first cycle after ``ctl_rst_n``
       rises and control registers reset, a line from a trigger two edges
       after ``core_rst_n`` rises
     - register map, AXI rules, test mode
   * - ``basic``
     - cases ``basic``, ``rx_length_0`` and ``lanes``
     - every pair; ``ERROR`` after each case
     - case contract

AXI4-Lite handshake and reset checks
------------------------------------

The slave drives ``awready``, ``wready`` and ``arready`` from registers and
keeps the beam-table read word through a core reset (Interface, AXI4-Lite
port). A transfer is therefore taken one edge after the slave chooses it,
and the master must hold its valid until then. The main bench models the
handshake at every edge of every run and adds the checks below around both
resets. The scan-enable bench includes the same common file, so the model
judges its two runs as well.

AXI master and handshake model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The master holds valid and its payload until the handshake and takes
  ready in whatever cycle it comes. A run may hold ``BREADY`` or ``RREADY``
  low. The master is reset with ``ctl_rst_n``, so a fall ends its access at
  once, drops its valids and marks the access as lost.
* The bench counts ``host_clk`` rising edges in the clock process, ahead of
  each edge, so a run can state in the note's edges when an access is
  chosen, taken and answered.
* A model of the slave, taken from the AXI4-Lite port section, follows
  every ``host_clk`` edge of every run. At an idle edge ``D`` it chooses
  the write when ``awvalid`` and ``wvalid`` are both high, else the read.
  It expects that transfer's readies in the cycle after ``D`` and no ready
  in any other cycle, and the master's valid still high at ``D+1``. The
  response must be first high at ``D+2`` for an access answered at once and
  at ``D+12`` for a table high-word write or table read, with the response
  code of the register map. A read answered ``SLVERR`` must return 0. The
  response must stay high and unchanged until its handshake, and the slave
  is idle again at the next edge.
* A second model gives ``CORE_READY`` as the slave sees it at each edge: 0
  from the third edge after ``core_rst_n`` falls, 1 from the first
  ``ctl_clk`` edge at or after the eighth ``core_clk`` edge after the rise,
  and the third and fourth ``core_clk`` edges in test mode. It decides
  whether a table access is served. When it drops to 0 at an edge ``Z``
  while a table access is served, the response must be first high at the
  edge after ``Z``, or after ``D+11`` if that comes first, with ``SLVERR``
  when ``Z`` is at or before ``D+7``.
* For a table access that a line start meets (from 20 core cycles before
  ``D`` on) and for every table access in test mode, the model takes the
  response edge as a lower bound only (``D+12``, or ``D+2`` in test mode),
  not as exact.

Checks by run
~~~~~~~~~~~~~

Every check below is written from the interface note (AXI4-Lite port,
First access after a reset, Reset during an access, Reset). The last column
names the design review's item.

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Run
     - Drives
     - Checks
     - Item
   * - ``registers``
     - a write and a read with their valids raised together at ``E``
     - write taken at ``E+1``, handshake ``E+2``; read taken at ``E+4``,
       handshake ``E+5``, with the written value
     - A8
   * - ``registers``
     - five register writes streamed from ``E`` with ``awvalid`` and
       ``wvalid`` held high and the next payload 1 ns after each
       handshake, a read waiting from ``E``
     - writes taken at ``E+1``, ``E+4``, ``E+7``, ``E+10``, ``E+13`` and
       answered an edge later; read taken at ``E+16`` with the fifth
       write's value
     - A1
   * - ``registers``
     - in test mode, a write presented as ``ctl_rst_n`` rises; four 45 ns
       ``core_rst_n`` pulses with ``STATUS`` and table reads around them
     - the write taken at the second ``core_clk`` edge after the rise;
       ``CORE_READY`` 1 at the second and 0 at the third edge after the
       fall, 0 at the third and 1 at the fourth after the rise; a table
       read taken at the third edge answers ``SLVERR``, one taken at the
       fourth is served with its entry
     - A7
   * - ``ctl_reset``
     - the first write after the mid-line reset, with its valid first high
       at the third edge after the rise
     - taken at the fourth edge
     - A5
   * - ``ctl_reset``
     - a second line, and during it two 30 ns resets, each followed by a
       read taken at the fourth edge after the rise: ``STATUS``, then the
       high word of entry 0
     - ``STATUS`` with ``BUSY`` and ``CORE_READY`` 1; the table read
       ``OKAY`` with its word, handshake at the fifteenth edge; the line
       completes with its data
     - A6
   * - ``ctl_reset``
     - ``ctl_rst_n`` falling with ``BVALID`` held by ``BREADY`` low, and
       with ``RVALID`` held by ``RREADY`` low
     - the response low 1 ns after the fall and never given; the written
       register reads its reset value; an access whose valid is first high
       at the third edge after the rise is taken at the fourth
     - A5
   * - ``ctl_reset``
     - a 15 ns reset falling 1 ns after each ``core_clk`` edge from
       ``D-1`` to the one between ``D+11`` and ``D+12`` of a whole-entry
       high-word write (26 falls)
     - no response; the entry old for falls before the ``core_clk`` edge
       between ``D+2`` and ``D+3``, whole and new after it; the high word
       read at the fourth edge after the rise answers at the fifteenth with
       the entry's word, and the low word agrees
     - A2
   * - ``core_reset``
     - a 45 ns pulse falling 1 ns after each ``core_clk`` edge from ``D``
       to the one between ``D+11`` and ``D+12`` of a table read and of a
       lone high-word write (48 falls)
     - response at ``min(Z, D+11) + 1``; ``SLVERR`` with data 0 for ``Z``
       at or before ``D+7``, else ``OKAY`` with the table's word; the
       write done for falls after the ``core_clk`` edge between ``D+3`` and
       ``D+4`` and not before, the low word kept
     - A3, A9
   * - ``core_reset``
     - falls 1, 7 and 14 ns after the edge ``D`` at which a table read is
       chosen, and after edges around ``STATUS`` reads
     - the read answers ``SLVERR`` with data 0 at ``D+4``; ``STATUS``
       taken at the second edge after the fall reads ``CORE_READY`` 1, at
       the third 0
     - A4
   * - ``core_reset``
     - pulses of 15, 30, 45 and 60 ns falling 1 and 8.5 ns after a
       ``ctl_clk`` edge, the 45 and 60 ns ones also during a table read
       (64 pulses); ``R`` is the first ``ctl_clk`` edge at or after the
       eighth ``core_clk`` edge after the rise
     - ``CORE_READY`` 1 at the second and 0 at the third edge after the
       fall, 0 at ``R-1`` and 1 at ``R``; the read in progress answers
       ``SLVERR`` at the fourth edge after its ``D``; a table read taken at
       ``R-1`` answers ``SLVERR`` at once, one taken at ``R`` is served at
       ``R+11`` with its entry
     - A7

These were left out:

* The delay that an engine read adds to a table access (at most one cycle)
  and the table latency in test mode (handshake at ``D+17``), which the
  interface note gives, are checked only as the lower bounds above.
* Core resets shorter than 45 ns that meet a table access, for which the
  note allows a range of edges, are not run.
* Every reset pin changes 1 ns after a ``core_clk`` edge, or 7 or 14 ns
  after a ``ctl_clk`` edge, so a change inside the setup and hold window is
  not run.
* The master raises ``awvalid`` and ``wvalid`` together, so a write with
  one valid high beside a waiting read is not driven.

Failures on bad input
~~~~~~~~~~~~~~~~~~~~~

The figures of the runs are in `Bench results`_. The checks were seen to
fail on scratch copies outside the repository, made from ECO 1's patched
RTL and bench at commit a67975a, whose AXI4-Lite port and table port are
those of the RTL now:

* With the read word's reset put back into the table port, ``core_reset``
  fails at exactly the four falls that put ``Z`` at ``D+8`` or ``D+9``,
  where the read answers ``OKAY`` with data 0. This is the RTL fault of
  review item A3.
* On release 1.0.1's RTL, whose readies are combinational, every run fails
  at its first access, whose ready comes an edge early.
* Copies of the bench with one expected edge or value moved in each of the
  stream, the control reset during a table write, the core reset during a
  table write, the edge ``R``, the test-mode edges and the held-response
  reset fail at that check.

On ECO 1's patched RTL at commit 13a0f82, the release run (``make
signoff``, run record Releases 1.0.2 and 1.1, Verdicts at the release
bars) judged ECO 1's top with these checks. By the main bench alone it
caught 29 of 30 mutants (one proved equivalent) and 18 of 20 control
mutants, coverage reached 99.5% of lines and 99.1% of branches, and gate
simulation passed 24 of 24.

Scan enable
-----------

``scan_en`` also holds every SRAM's memory enable off (Interface, Ports of mbf_top),
and the checks of that rule raise it with the clocks running and
``test_mode`` low. They mean something only while ``scan_en`` reaches the
SRAM enables alone, as in the RTL and the synthesized netlist. Once the
chains are stitched, every flop shifts while ``scan_en`` is high, and a line
run that way cannot be judged.

We confirmed this with a trial copy of the main bench, not kept, in which
``core_reset`` went on after its own checks with a reset of both domains
and the five lines of ``history_scan``. Sign-off's gate simulation of the
partition (``signoff run signoff/mbf_partition.toml --only
design,bench,gatesim -j 4``)
passed that run on the synthesized netlist from all four starts and failed
it on the routed netlist from all four. The first failure came in the line
with ``scan_en`` high during its fill (``line 3 (entry 0) pair 9 at edge
2164: expected 100000 300000, got 0fb6e6 306cc4``). The other eleven runs
passed on both netlists.

The main bench therefore finds out from the ports whether the design under
test shifts before it raises ``scan_en`` in a line. ``core_reset`` goes on
after its own checks as follows:

* Shift probe. The bench enters test mode, so that every regional gate is
  open, raises ``scan_en`` and drives a pseudo-random bit stream of its own
  on each ``scan_in`` for 8,192 core edges, reading ``scan_out`` 1 ns after
  each edge. A chain whose ``scan_out`` is low at every edge is taken as
  not stitched, since the RTL drives it low until the chains are stitched
  (Specification, Scan). A chain whose last 512 bits repeat its own
  ``scan_in`` stream, delayed and possibly inverted, shifts, and the log
  gives its length. Any other ``scan_out`` fails the run, because the bench
  cannot decide. The probe finds chains of up to 7,680 flops. The
  specification expects up to about 2,600, and the routed partition's
  chains have 3,916 and 3,917 (`Scan shift simulation`_).
* Checks that fail during the probe are held. Where no chain shifts they
  count, so on the RTL every edge of the probe is judged as in any other
  run. Where a chain shifts the log gives their number and they are
  dropped, because a design that shifts is in no state that the
  specification gives.
* Both domains are reset, and every register must read its reset value.
* The five history lines below follow. Where a chain shifted, the three
  lines that raise ``scan_en`` are left out, and the log says so
  (``scan_en lines not judged: ...``). The first line and the line after
  the first core reset keep ``scan_en`` low and are judged on every
  design.

The RTL is therefore judged on all five lines, and a routed netlist on the
two with ``scan_en`` low and on its recovery from a whole shift. The
synthesized netlist has no chains, so it is judged like the RTL.

The scan-enable bench (``tb/mbf_scan_enable_tb.sv``, module
``mbf_scan_enable_tb``) keeps its two runs, and sign-off runs it as an
extra bench of both levels for mutants and coverage. Its ``history_scan``
runs the same five lines as ``core_reset``, from one task of the common
file, without the probe. Both benches include
``tb/mbf_bench_common.svh``, which holds the clocks, the design instance, the
line model, the ADC model, the AXI master, the resets, the watchdog and the
history lines. The scan-enable bench leaves the test mode and case-file
tasks unused.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Drives
     - Checks
   * - ``table_scan``
     - entry 5 written and read, then a whole-entry write while
       ``scan_en`` is high, then a new write with ``scan_en`` low
     - entry 5 is unchanged after the write under ``scan_en`` and takes the
       later write
   * - ``history_scan``
     - a line on constant 0x800 that writes every history word, then a
       line with ``scan_en`` high during its fill, then the same line with
       ``scan_en`` high during its fetches; after a core reset a line that
       ends on 0x7FF, and after another core reset a line with ``scan_en``
       high from ``C(2)`` to its end
     - every pair of the five lines against the constant-stimulus
       prediction; ``ERROR`` reads ``CLAMP`` only

The ``scan_en`` line needs a prediction that does not depend on the delays.
Its entry has ``sx`` and ``sy`` at -511 and no focusing, so at ``DIE_POS`` 0
every loaded pointer lies above 58.875, is clamped there and sets ``CLAMP``.
With ``S`` at 70, receive samples 3 to 7 then read line samples 10 to 13.
The ADC model presents 0x7FF for line samples 10 to 13 and 0x800 for all
others, and ``scan_en`` is high from ``C(10)`` to ``C(16)``, which covers the
write of every pair that holds one of those samples. Nothing is read during
the fill, so only the writes are affected. With the writes held off, every
element still reads the 0x800 left by the line before, and each pair equals
the constant-stimulus prediction. An SRAM that takes a write while
``scan_en`` is high stores 0x7FF and moves the sum of its eight elements for
receive samples 3 to 7.

The third line checks the read enables in the same way. Its samples 10 to
13 are written as 0x7FF, and ``scan_en`` is high from ``C(60)`` to
``C(90)``. The words that receive uses are fetched between line samples 66
and 90, so every one of them falls in that span, while the last words read
before it hold line samples up to 1 or the 0x800 of earlier lines. Port B's
output holds its last word while the memory enable is off, and the read
register takes it again, so every element reads 0x800 and the pairs equal
the constant-stimulus prediction. An SRAM that reads while ``scan_en`` is
high brings 0x7FF into receive samples 3 to 7, as in the second line.

The last two lines check that no SRAM is read between a core reset and the
window set-up at the first prime sample, because a core reset marks every
element and a marked element requests nothing (Specification, Fetch and
grant). A core reset restarts the partition's sample count, so the fourth
line writes every element's pairs 0 to 2 again at about line sample 64.
Its samples from 60 on are presented as 0x7FF, while its reads reach no
sample above 30, so the last word read on every SRAM holds 0x800. The fifth
line follows a second core reset with ``scan_en`` high from ``C(2)``, so
every fetch of its prime and receive returns the word held from the fourth
line and the pairs equal the constant-stimulus prediction. A read made
after the reset and before ``C(2)`` leaves a word of pairs 0 to 2, which
holds 0x7FF, in the read register instead. This is the only check that
sees such a read, and it rests on the macro's output holding its last word
while the memory enable is off.

We saw the probe decide on scratch copies of the RTL, not kept, each
built with sign-off's Verilator command and run with ``+test=core_reset``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Copy
     - ``core_reset``
   * - each partition's ``scan_out`` from two shift registers of 3,917 and
       3,916 flops that move while ``scan_en`` is high, the second
       inverted
     - pass, ``shift probe: the design shifts, scan_out chains: 0 (3917
       flops) 1 (3916 flops, inverted)`` and so on to chain 7, no held
       failure, both ``not judged`` lines, 4 lines and 66 pairs compared
   * - the same with ``scan_out[0]`` of each partition tied high
     - fail, ``shift probe cannot decide, scan_out chains: 0 (neither low
       nor its scan_in) 2 (...) 4 (...) 6 (...)``
   * - ``scan_out`` low, each partition's ``adc_clk_out`` ORed with
       ``scan_en``
     - fail, ``8192 checks failed in shift mode, the first at 9296000:
       adc_clk_out is 1 at edge 1240, expected 0``

Sign-off's gate simulation of the partition with this bench (``signoff
run signoff/mbf_partition.toml --only design,bench,gatesim -j 3``, on the
partition of the clean build of release 1.0.1's scripts made for ECO 1's
development) passed all twelve runs on the synthesized and the routed
netlist, from all four starts. On the synthesized netlist ``core_reset``
gave ``shift probe: scan_out low on every chain for 8192 edges, so no flop
shifts`` and compared 114 pairs over 7 lines, so the lines with
``scan_en`` high were judged. On the routed netlist it gave ``shift probe:
the design shifts, scan_out chains: 0 (3948 flops) 1 (3949 flops)`` and so
on to chain 7, ``1637 checks failed while it shifted and are not
counted``, and both ``scan_en lines not judged`` lines, and then passed
the reset values and the two lines with ``scan_en`` low.

The first such run failed ``core_reset`` on the routed netlist at every
start, with ``mbf_channel_combiner.sv:154: Assertion failed``. In the
partition's gate simulation the top around the partition netlist is RTL,
and its own assertions on the partitions' sum outputs saw those outputs
shift. The probe therefore turns assertions off (``$assertoff``) and the
reset after it turns them on again. On the RTL this leaves the design's
assertions out of the probe's 8,192 edges only. The bench's own checks
still count there.

Bench results
-------------

Sign-off's bench check was run on commit d2c9455 at both levels
(``signoff run signoff/mbf_top.toml --only design,bench -j 4`` and the same
with ``signoff/mbf_partition.toml``). Both passed 14 of 14 design items and
16 of 16 bench items, with ``bench_cycles_per_output=5`` and
``bench_cycles=6931``. The runs that both levels share gave the same
figures at both. The two runs of the scan-enable bench are from the
mutant check's runs of the unchanged design in ``signoff run
signoff/mbf_top.toml --only mutants -j 4`` on the same commit.

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 14 12

   * - Run
     - Core cycles
     - Lines
     - Pairs compared
     - Result
   * - ``workload``
     - 6,931
     - 4
     - 1,024
     - pass, 5.0 cycles per pair
   * - ``pointer_limits``
     - 6,389
     - 7
     - 640
     - pass
   * - ``rate_bound``
     - 3,315
     - 3
     - 384
     - pass
   * - ``rx_start``
     - 2,565
     - 4
     - 128
     - pass
   * - ``die_pos``
     - 1,723
     - 2
     - 128
     - pass
   * - ``codes``
     - 9,617
     - 17
     - 424
     - pass
   * - ``table``
     - 2,037
     - 2
     - 64
     - pass
   * - ``core_reset``
     - 18,073
     - 7
     - 114
     - pass
   * - ``ctl_reset,error_clear_reset`` (top)
     - 8,417
     - 10
     - 96
     - pass
   * - ``ctl_reset`` (partition)
     - 4,753
     - 2
     - 64
     - pass
   * - ``triggers,frame_restart`` (top)
     - 12,655
     - 14
     - 1,328
     - pass
   * - ``triggers`` (partition)
     - 2,439
     - 4
     - 128
     - pass
   * - ``registers``
     - 3,229
     - 6
     - 20
     - pass
   * - ``basic``
     - 3,143
     - 5
     - 146
     - pass
   * - ``table_scan`` (scan-enable bench)
     - 327
     - 0
     - 0
     - pass
   * - ``history_scan`` (scan-enable bench)
     - 2,483
     - 5
     - 65
     - pass

``core_reset`` gave ``shift probe: scan_out low on every chain for 8192
edges, so no flop shifts``, so its lines with ``scan_en`` high were judged.
It also passed from three random starts (``+verilator+rand+reset+2``,
seeds 1 to 3) of the bench that the top's bench check built on commit
d2c9455, with the same figures.

The checks were seen to fail on bad input: against a stand-in top whose
outputs are tied low every run fails, and a copy of the bench with one
expected token flipped, or with the stimulus shifted by one sample, fails the
data-driven runs. Copies of the RTL with one change each fail these runs:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Change
     - Run
     - First failure
   * - ``scan_en`` ignored by the write select of every history SRAM
     - ``history_scan``
     - pair 3 of the ``scan_en`` line
   * - ``scan_en`` ignored by the read select of every history SRAM
     - ``history_scan``
     - pair 3 of the third line
   * - clamp error of the third lane held at 0 in every partition
     - ``pointer_limits``
     - ``ERROR`` reads 0 after ``clamp_inner``
   * - ``scan_en`` ignored by the beam table's memory enable
     - ``table_scan``
     - entry 5 reads the word written under ``scan_en``
   * - control reset synchronizer output tied high in test mode
     - ``registers``
     - ``RX_START`` reads 0xAB after the reset
   * - core reset synchronizer not bypassed in test mode
     - ``registers``
     - ``status_busy`` low after the trigger
   * - ``core_clk`` input of the control clock mux tied high
     - ``registers``
     - no ``RVALID`` in test mode
   * - ``status_error`` flop without reset
     - ``core_reset``, ``triggers``
     - ``status_error`` high during the core reset

These copies were run before the main bench took on the history lines, and
the two ``scan_en`` changes then passed every run of the main bench. They
were not made again. Sign-off's mutants 20 and 108 of the partition make
the same changes at SRAM 1 alone, and both now fail ``core_reset``
(`Mutants`_).

The two added tests fail on the RTL whose control faults commit 05cbd49
mended. On a copy of commit ee1def5 with ECO 1's RTL patch and the bench
of d2c9455, sign-off's bench check (``signoff run signoff/mbf_top.toml
--only design,bench``) passed 14 of 16 bench items. It failed
``ctl_reset,error_clear_reset`` with 4 errors (``ERROR`` read 0x8 after
the falls 16.00 and 19.75 ns after ``D``) and ``triggers,frame_restart``
with 490 errors.

Mutants
-------

Sign-off's mutant check runs both benches on each mutant and names in
``mutants.csv`` the first run that failed. On commit d2c9455 the top's
check (``signoff run signoff/mbf_top.toml --only mutants -j 4``, without
``--release``) passed both bars, and the main bench alone caught every
mutant that was caught.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 24

   * - Draw
     - Bar
     - Caught
     - By the main bench alone
   * - all modules, 30
     - 26
     - 29 (1 replaced as equivalent)
     - 29
   * - control logic, 20
     - 14
     - 18
     - 18

Mutant 11 (``countdown`` of the sequencer without reset) was proved
equivalent. ``die_pos`` is the first failing run for 40 of the 47 caught
mutants. Mutant 18 (``scan_en`` ignored at the write select of SRAM 0 in
partition 2) and control mutant 94 (``init`` of element 22 of partition 2
without reset, so that the element fetches after a core reset before its
set-up) first fail ``core_reset``, whose history lines reach them for the
reasons given below for the partition's mutants 20 and 27.

The run ``+test=triggers,frame_restart`` is the first to fail for control
mutant 102 (``status_error`` of the sequencer without reset). Its log
places the one failed check in the ``triggers`` part (``status_error high
during core reset``), while every line of ``frame_restart`` used and
matched its expected entry.

These survivors remain, and no short test from the ports reaches them.
For 105 the reason is an argument from the RTL, not a proof:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Reason
   * - 20
     - enable of partition 1's ``adc_clk`` gate stuck at 1, so the
       partition ignores ``test_mode`` there
     - The clock root already gates ``adc_clk`` with ``test_mode``, so the
       partition's own gate never sees it high in test mode. Only a bench
       of ``mbf_partition`` reaches it
   * - 98
     - bit 15 of ``LINES_DONE`` stuck at 0 (control draw)
     - Needs 32,768 lines
   * - 105
     - in element 24 of partition 1, the term ``first_slot == (s + 2) % 3``
       of one slot's fetch request (``take``) stuck at 1 (control draw)
     - The change differs from the RTL only when the window's first slot
       is empty while its second is not. The slots that are not empty
       always form a prefix of the window: a request takes the lowest empty
       slot in window order, a slot leaves empty only by that claim and
       returns to empty only by a clear, a set-up clears all three, and a
       shift clears the first slot while the lane moves ``first_slot`` on
       by one (``window_first`` in the lane), so that the cleared slot
       becomes the last. A clear wins over a claim or fill in the same
       cycle. The state that the change needs is therefore never reached

This note gives no release run of the RTL from commit 05cbd49 on. The
last one, at commit 13a0f82 (``make signoff``, run record Releases 1.0.2 and
1.1, Verdicts at the release bars), gave the same counts and survivors by
the main bench alone on release 1.0.1's top and on ECO 1's top.

The partition is tested where it stands, inside both benches of the top.
Mutant numbers below are those of the partition's draw, which sign-off
places in ``u_partition0``. The draw follows the RTL's text, so the
one-cycle grant loop of commit 031b405 (Specification, Fetch and grant)
drew a new set in the element and the fetch unit. The partition's RTL has
not changed since commit 7013a3c. After commit 05cbd49 changed the top's
RTL around it, ``signoff run signoff/mbf_partition.toml --only mutants -j
4`` at commit 6226a85 gave the same counts by the main bench alone
(``all: 86.7%``, ``control: 95.0%``, 26 of 30 and 19 of 20).

The figures below come from ``signoff run signoff/mbf_partition.toml
--only design,bench,mutants -j 3`` at commit d36a7cc, which added the
history lines to ``core_reset``. Sign-off refuses ``--only`` beside
``--release`` (``SIGNOFF ERROR: a release runs every check: drop
--only``), so the main bench's count is taken from the same run. Sign-off
tries the main bench's runs before the extra bench's and notes the main
bench's share as the one that binds at a release (``all: 86.7% by the
design's own bench alone``). The release run at commit 13a0f82 (run
record Releases 1.0.2 and 1.1) gave ``SIGNOFF PASS mbf_partition`` with
the same counts and survivors by the main bench alone. The bar of 26 is
met with no margin, so a single new survivor fails a release.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 24

   * - Draw
     - Bar
     - Caught
     - By the main bench alone
   * - all modules, 30
     - 26
     - 26
     - 26
   * - control logic, 20
     - 14
     - 19
     - 19

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - First failing run
     - All modules
     - Control logic
   * - ``ctl_reset``
     - 1, 2, 3, 5, 6, 8, 9, 10, 11, 13, 14, 15, 17, 18, 19, 21, 24, 25, 26,
       29
     - 90 to 95, 98 to 103, 106
   * - ``die_pos``
     - 4, 16
     - 97, 104, 105, 107
   * - ``core_reset``
     - 20, 27
     - 108
   * - ``workload``
     - 0
     -
   * - ``pointer_limits``
     - 28
     -
   * - ``rate_bound``
     -
     - 96
   * - survived
     - 7, 12, 22, 23
     - 109

Mutants 20, 27 and 108 show only in a line with ``scan_en`` high, which is
why no other check of the main bench catches them:

* Mutants 20 and 108 differ from the RTL only while ``scan_en`` is high and
  SRAM 1 is written or read, that is while the partition's clock runs in a
  line. Only data read in that line can show the difference.
* A check made only after a core reset that follows the ``scan_en``
  window sees nothing of them. No port shows what the history held before
  a core reset. Receive sample ``i`` reads line samples from ``S+i-64``
  on, so at least line sample 6, which the line itself has written. A word
  that the set-up fetches in prime from before the line leaves the window
  within two sample periods (Specification, Fetch and grant). The word
  held at port B is taken again only by a read that ``scan_en`` holds off.
* Mutant 27 adds three reads of SRAM 2 after every core reset, of pairs 0
  to 2 of element 16. They fill slots that the set-up at the first prime
  sample empties again, and they move the round-robin pointer, which only
  reorders the prime fetches. Their one lasting trace is the word held at
  port B, which again reaches a port only through a read that ``scan_en``
  holds off. Only the last two history lines see it.
* The core reset in mid-line at the start of ``core_reset``, followed by a
  line triggered in the first cycle after the core domain leaves reset,
  catches none of these mutants, nor 7, 12, 22 or 23, because the set-up
  at the first prime sample empties every slot and writes every window
  position afresh.

On a routed netlist the lines with ``scan_en`` high are left out (`Scan
enable`_), so they are judged on the RTL and the synthesized netlist only.
The mutant check runs the RTL.

A scratch bench, not kept, compared every output of the RTL with each
mutant at every core edge. It wrote random beam-table entries and ran
lines with ``RX_START`` from 60 to 110 and ``RX_LENGTH`` up to 60 on random
stimulus. In 58 sequences of 14 steps, plain and back-to-back lines mixed
with core resets at random edges (in a line, in the load phase, twice
within the release window, and in test mode), most of them followed by a
trigger in the first cycle after the core domain left reset. In 80 more,
``scan_en`` was high for up to 300 cycles of a line and a core reset or a
reset of both domains followed, and outputs were compared from that reset
on over three lines. None of mutants 7, 12, 20, 22, 23, 27, 108 and 109
changed an output, while
mutants 2 and 13, which the main bench catches, changed outputs in every
sequence.

These survivors remain. For each, the reason is an argument from the
specification and the RTL, not a proof, and no input that the
specification allows gives a difference at an output. We read each
argument again against the RTL and found it right. The argument for
mutant 7 said that every input of the partition is at its reset value at
the early release edge. That holds only for the inputs that start work
(the sample and load buses change freely), and the row now says so. The
scratch comparison above supports all five, but only for the sequences
that it ran.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Reason
   * - 7
     - first stage of the partition's reset synchronizer without reset
     - The partition leaves reset on the first edge after the top's core
       reset ends instead of the second, while the gates are held open
       (Specification, Clock root). At that edge the partition's strobe,
       phase and load inputs are still low. The earliest trigger is seen
       one edge after the core domain leaves reset (Interface, Reset), its
       ``sample_strobe`` is registered at ``T+3`` for ``C(0) = T+4``, and
       loads come later. From the reset state with these inputs low, every
       register with a reset takes at the first edge a value that it then
       keeps (only the lanes' ``odd`` flag changes, to 1), and the
       registers without one see the same edges in both cases. From the
       normal release edge on the partition's state is therefore the same.
       With ``test_mode`` high the synchronizer is bypassed and the change
       does nothing
   * - 12
     - ``pair_base`` of element 31 without reset
     - Only a grant, a fill or a lane's window write of an element that
       has been set up reads the window position. A core reset marks every
       element, and a marked element requests nothing (Specification,
       Fetch and grant), so no grant or fill reaches it. Every line loads
       every element while the partition is idle, and the lane writes the
       position at the set-up of the first prime sample from the loaded
       pointer (Specification, Windows). The value kept through the reset
       is never read
   * - 22
     - ``init`` of element 15 taken for every element of the fourth lane
       (elements 15 to 19)
     - Set-up and shift are written only in prime and receive. ``init`` of
       element 15 is 1 from its load or a core reset up to its set-up at
       the first prime sample, and every line loads all 128 elements
       while the partitions are idle (Specification, Beam table and beam
       engine), so elements 16 to 19 are marked until that sample too.
       There element 15 is processed first and unmarked at the end of the
       next cycle. Element 16, processed in that cycle, is marked itself,
       and elements 17 to 19 already see element 15 unmarked
   * - 23
     - bit 3 of the fill distance stuck at 0, element 4
     - A fill's pair is the window position plus 0 to 2 at its grant.
       Before the fill lands three cycles later the position moves by at
       most one shift, because an element is processed once per sample
       period. A set-up needs a load first, which marks the element so
       that it requests nothing, and loading ends before prime. The
       distance is therefore 31, 0, 1 or 2. It would change a fill only at
       8 to 10, which become 0 to 2, and bit 3 is set only at 31, which
       becomes 23 and is still refused
   * - 109
     - the distance test of element 6's accept stuck at 1 (control draw)
     - Only a fill at distance 31 changes, whose pair was shifted out of
       logical slot 0 after its grant. It lands in the new logical slot 0
       if that slot is pending. Logical slot 0 is empty at a shift only in
       prime (Specification, Fetch and grant), so the wrong word lands in
       prime, leaves the window within two sample periods, and the 32
       prime samples refill every window from fresh reads before receive

Mutants 7, 12, 22 and 23 change state that the specification keeps away
from every output, and 22 and 23 are the changes that survived as 24 and 25
in the draw of commit 604dba0. The window checks (`Window checks`_) cannot
take part in sign-off's mutant runs, which flatten the partition and keep
the bench outside the design.

Window checks
-------------

The benches that sign-off runs stay at the ports, because sign-off also
runs them on both netlists and keeps them to twelve runs. The partition's
window and fetch rules are checked apart, by ``tb/mbf_window_check.sv``,
which binds checker modules into every ``mbf_lane``, ``mbf_element`` and
``mbf_reset_sync`` of the RTL. It uses only the element's outputs (slot
states, window position, pointer, ``init``, request and requested pair),
its grant, fill and window-write inputs, the lane's run and sample timing,
and the synchronizer's pins. It does not look inside the fetch unit.

Cycle 0 of a slot is the first cycle in which it is empty, as in the
specification (Fetch deadline).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule (Specification, Windows, Fetch and grant, Fetch deadline)
   * - Window offset
     - At every read in prime and receive of an element that has been set
       up, ``u = (t - 6 - Pint - g - 2Q) mod 64`` is 0 or 1, with ``t``
       one less than the partition's sample count and the read of element
       ``j`` of a run in cycle ``j`` after the capture edge
   * - Full at read
     - At every read in receive the element has been set up, its logical
       slot 0 is full, and so is logical slot 1 when ``u`` is 1
   * - Fill deadline
     - In receive a slot is full again by cycle 11, or by cycle 14 when it
       emptied while a lower slot of the element still waited. A slot left
       short by prime is counted from the first receive cycle, against 14
   * - Request
     - An element requests exactly while it has an empty slot and is not
       marked, and names the pair of its lowest empty slot in window order.
       A grant comes only with a request
   * - Claim
     - One cycle after a grant the requested slot is pending, or empty if
       a set-up or a shift emptied it in the grant cycle
   * - Fill
     - Exactly one fill reaches the element three cycles after each grant,
       with the granted pair, and none without a grant. A pending slot
       that holds the fill's pair is full in the next cycle, or empty if a
       set-up or shift emptied it in the fill cycle. A slot becomes full
       only from a fill
   * - Window pairs
     - Every full slot holds the word of the pair that the window places
       there
   * - No double fetch
     - No pair is granted again while the word of its first grant is on the
       way
   * - Reset release
     - Each synchronizer output falls with its pin and rises on the second
       edge of its own clock after the pin rises, or follows the pin while
       ``test_mode`` is high

Idle and prime form no interpolated sample, and prime still drains the
backlog of the window set-up, so the full-at-read and deadline checks
cover receive only. The rule that no read meets the same period's write
covers idle and receive, as the specification says, and stays with the
RTL's own ``history_order`` assertion. A failure prints ``WINDOW FAIL``
with the partition, element, slot and core cycle, and stops the run. At
the end of every run the checks print ``WINDOW FIGURES`` lines: for slots
emptied in receive, the latest cycle in which one was full again, the
earliest first read of a new word, the least margin between full and
that read, the slots that emptied behind a waiting lower slot (chains)
with their latest grants, and how many fills met a shift or a set-up.

The window bench, ``tb/mbf_window_tb.sv`` (module ``mbf_window_tb``), has
three runs:

* ``underrun`` forces the fill strobe of element 5 of partition 2 low for
  one line. A constant-stimulus line first fills every window with 0x800.
  In the second line the element's slots stay pending, its reads in
  receive use the words of the line before, and the pairs still match the
  constant prediction. The run checks that the window checks saw the fault
  on that element only, that ``ERROR`` reads ``UNDERRUN`` alone with
  ``status_error`` high, that a write of 0xD leaves it set and a write of
  0x2 clears it and ``status_error``, and that a third line gives no error.
  With ``+window_strict`` the same run must stop at the first fault.
* ``fetch_chain`` runs the case of that name (``tests/cases/fetch_chain``)
  twice. Its one beam-table entry (``sx`` 39, ``sy`` 118, ``k0`` 34,
  ``k1`` -511, ``DIE_POS`` 3, ``L`` 160) makes every pointer fall, and
  the reference model confirms that in every partition the eight elements
  of an SRAM shift at the same sample while some of them shift again at
  the next, for both parities of the pair grouping. The run compares
  every coded pair with the model and fails if no chain was seen. Each of
  the first eight chains is printed with ``WINDOW CHAIN``.
* ``reset_grant`` loads the same case and, for each offset from 0 to 3,
  asserts ``core_rst_n`` in cycle ``g`` plus that offset, where ``g`` is a
  cycle of receive in which partition 1 grants, so the address, tag and
  fill registers of that grant are in flight. A line is triggered in the
  first cycle after the core domain leaves reset and must match the model
  with ``ERROR`` clear and ``LINES_DONE`` at 1.

``scripts/window_check.sh [SOURCE_ROOT]`` builds the main bench, the
scan-enable bench and the window bench with the checks bound in
(Verilator, ``--assert``), runs the main bench's twelve runs, the two
scan-enable runs, the three window runs and ``underrun`` with
``+window_strict``, and ends with ``window_check: PASS`` only when the
first seventeen pass and the strict run stops with ``WINDOW FAIL
partition 2 element 5``. Results go to ``build/window_check/``
(``WINDOW_OUT`` overrides it), and ``make ci`` runs it.

With the shift probe and the history lines in ``core_reset`` the script's
main bench passed all twelve runs with the checks bound in, and
``core_reset`` printed ``WINDOW FIGURES reads 14904, refills 7086, full
again by cycle 7, first read at cycle 13 or later, margin 6 or more``. The
two scan-enable runs passed as well. That run was stopped while the window
bench was still building, so it gave no ``window_check`` verdict.

Results at the RTL of commit 031b405 (the one-cycle grant loop), which the
later commits of this checkout leave unchanged:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - the twelve main runs and the two scan-enable runs, checks bound in
     - pass. A new word was first read in cycle 13 at the earliest and a
       slot was full again by cycle 12 at the latest (``pointer_limits``,
       ``rate_bound``). ``rate_bound`` had 101 chains, the lower slot
       granted by cycle 1 at the latest and read 3 cycles after it was
       full
   * - ``underrun``, ``fetch_chain``, ``reset_grant``
     - pass
   * - ``underrun +window_strict``
     - stops in prime at the fill check, ``WINDOW FAIL partition 2 element
       5 slot -1 cycle 681: no fill three cycles after the grant of pair
       23``
   * - ``fetch_chain`` figures
     - 22,194 slots refilled in receive, full again by cycle 11 at the
       latest, first read of a new word in cycle 13 at the earliest, at
       least 4 cycles between full and that read. 18 chains, the lower
       slot granted by cycle 0 and the upper by cycle 6, for example
       ``lower slot emptied -5, granted 0, full 4, first read 8; upper
       slot emptied 0, granted 4, full 8, first read 18``. 897 fills met
       a shift and 40 of them found their slot emptied by it, none met a
       set-up
   * - copy of ``mbf_fetch.sv`` whose round-robin pointer never moves
       (fixed priority), ``fetch_chain``
     - stops, ``partition 1 element 23 slot 0 cycle 472: still short in
       cycle 11 after it emptied``
   * - copy of ``mbf_element.sv`` in which a grant never claims physical
       slot 2, ``fetch_chain``
     - stops, ``partition 0 element 15 slot 2 cycle 317: claimed slot in
       state 0 after the grant, expected 1``
   * - copy of ``mbf_element.sv`` in which a shift leaves the outgoing slot
       full, ``fetch_chain``
     - stops, ``partition 2 element 24 slot 0 cycle 308: full slot holds
       pair 0, the window places pair 3 there``

The changed copies were scratch copies outside the repository, and the
same build without the change passes ``fetch_chain``. The request and
double-fetch checks were not seen to fail on their own, because the claim
check stops a run first, and the reset-release check was last seen to fail
on the RTL of commit 604dba0 (a copy with ``first_stage`` of
``mbf_reset_sync`` unreset stopped ``basic`` at cycle 12).

Lines from 30 other beam-table entries of the same kind, run as one-off
copies of ``fetch_chain``, gave up to 151 chains per line. The lower
slot of a chain was never granted after cycle 0, the upper slot by cycle
8 at the latest, and no slot was full later than cycle 12 or first read
before cycle 13. The element that the round-robin pointer serves last
cannot be chosen from the ports, so the specification's worst case (the
lower slot granted in cycle 2, the upper in cycle 10) was not produced.
A set-up never meets a fill, because a marked element requests nothing
and loads come only while the partitions are idle. Neither the checks
nor the window bench is part of sign-off's bench, gate-level or mutant
runs.

ERROR.UNDERRUN
~~~~~~~~~~~~~~

No input at the ports can set ``UNDERRUN``. Every line loads every
element while the partitions are idle, and the load marks it, so the
window is set up at the first prime sample (Specification, Windows). The
rate bound is enforced by the clamp of every step, so each SRAM needs at
most 4.5 of its five reads in a period, and a slot is full again by
cycle 11 after it empties, or by cycle 14 behind a waiting lower slot,
while its new word is first read in cycle 13, or 18 in that case
(Specification, Fetch deadline). The 32 prime samples
leave every window full before receive. ``RX_START`` below 70 is raised
to 70, a trigger during a line is ignored, and a core reset ends the line
and marks every element. ``scan_en`` holds the SRAM enables off, but the
read register still takes port B's held word and the fill still lands,
so it corrupts data without an underrun. The bit is therefore reached
only through the forced fault of ``underrun`` above, outside sign-off,
and it stays an open item for the main bench. The rule that a set event
wins over a write of 1 in the same cycle is not checked for ``UNDERRUN``.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.sh NETLIST LEVEL [NETLIST ...]`` shifts a known
pattern through every chain of a gate-level netlist with ``test_mode`` and
``scan_en`` high and ``core_clk`` at 25 MHz, and checks it at the far end of
each chain. ``LEVEL`` is ``mbf_partition`` or ``mbf_top``. The top's chains
0 to 7 run through the partitions, so the partition netlist is read as well
(``build/mbf_partition/final.v`` unless another is given).

* ``tests/scan/trace_chains.py`` traces each chain in the netlist from
  ``scan_in[k]`` through buffers, delay cells and inverters to the ``SCD``
  pin of the next scan flop, and on from its ``Q``, until it reaches a
  ``scan_out`` port. At the top it descends into the partition netlist at
  each partition's ``scan_in``. A chain that forks, ends without a scan
  load or loops fails here. The trace gives each chain's length and whether
  it inverts.
* ``tests/scan/scan_shift_tb.sv`` drives its own LFSR sequence into every
  chain and compares 256 bits at each ``scan_out``, starting after exactly
  as many edges as the traced chain has flops. All other inputs are held at
  0 and the resets are high.
* Icarus Verilog runs the netlist with the PDK's standard-cell and SRAM
  models, read by path. The cell models are copied to the output folder
  with 10 ps on every flop output, because with zero delay Icarus lets a
  flop whose clock arrives a few events later (behind clock buffers) take
  the new value of the flop before it at the same edge.

The results go to ``build/scan_shift/LEVEL/`` (``SCAN_OUT`` overrides it).
The script ends with ``scan_shift_sim: LEVEL PASS`` and exit status 0 only
when every chain compared all its bits.

No netlist with stitched chains existed when the script was written, so it
was run on scratch copies of the synthesized netlists. A throwaway script,
not kept in the repository, replaced every flop by ``sg13g2_sdfrbpq_1`` and
connected the flops in netlist order into two chains per level, with two
inverters on each chain. The partition takes about 2 minutes in Icarus and
the top with four partitions about 13 minutes.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Netlist
     - Result
   * - ``mbf_partition``, chains of 3,917 and 3,916 flops
     - pass, 256 bits per chain
   * - ``mbf_top`` with four such partitions, chains of 3,917, 3,916 and
       835 flops
     - pass, 256 bits per chain
   * - ``mbf_partition``, one ``SCD`` of chain 1 tied to 0
     - fail in the trace, no scan load after 700 flops
   * - ``mbf_partition``, one ``SCE`` of chain 0 tied to 0
     - fail, every bit of chain 0 unknown
   * - ``mbf_partition``, every other flop clocked through four buffers
     - pass
   * - the same, cell models without the output delay
     - fail, 248 of 512 bits wrong
   * - ``mbf_top`` as above, cell models without the output delay
     - pass, since no buffers stand in front of its flops' clocks

The routed netlists with the flow's own chains passed at commit
08412da: the partition's two chains (3,916 and 3,917 flops) and the top's
ten (the partitions' eight and the top's 835 and 835), 256 bits each, in
about 2 and 13 minutes. The top's chains 8 and 9 pass four lockup latches
(``sg13g2_dllrq_1``), which the tracer follows from ``D`` to ``Q`` without
counting them. ``tests/cases/scan_lockup_broken.sh`` leaves the first
latch's output open in a copy of the routed top, and the trace of chain 8
then fails (``0 scan loads after u_axi_slave.stage_data[13] (199 flops so
far)``); ``make signoff`` runs it. Before that case an open output made the
tracer stop with a Python error; it now reports the dead end.

Four-state reset check
----------------------

``scripts/reset_x_check.sh [SOURCE_ROOT]`` simulates ``mbf_top`` from the
RTL in Icarus Verilog (``-g2012``) with every register and memory unknown at
the start, both resets low for eight core cycles, and all other inputs at 0.
For 200 core cycles after the release, ``tests/reset_x/reset_x_tb.sv``
checks at every ``core_clk`` edge that none of these outputs is unknown:
``coded_valid``, ``status_busy``, ``status_error``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``,
``s_axi_rvalid``, ``s_axi_rresp`` and ``adc_clk_out``.

Icarus cannot index the RTL's arrays with loop variables inside
``always_comb``, so yosys first reads the RTL files of
``designs/mbf_top.json`` (``read_slang``), converts the processes and
writes the design out as Verilog, without any optimisation beyond removing
unused wires and assertions. yosys writes ``if`` and ``case`` as
multiplexers, so an unknown select gives an unknown result unless the inputs
agree, which is more pessimistic than the RTL's own statements. The PDK
cells that the RTL instantiates and the SRAMs use the PDK's models by path
with ``FUNCTIONAL`` defined. ``SOURCE_ROOT`` points at
another copy of the RTL, and the results go to ``build/reset_x/``
(``RESET_X_OUT`` overrides it).

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - RTL
     - Result
     - Time
   * - this checkout
     - pass
     - 20 s
   * - copy with the reset of the sequencer's ``error`` register removed
     - fail, ``status_error`` unknown from the second cycle after reset
     - 20 s

Gate-level runs and coverage were not run here.

Coverage
--------

Sign-off's coverage check measures the benches' line and branch coverage
of the RTL. At a release the main bench alone counts. These figures are
from the release runs of commit 7013a3c (``signoff run
signoff/LEVEL.toml --release -j 4``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Lines
     - Branches
   * - ``mbf_partition``
     - 100.0% (390 of 390)
     - 100.0% (139 of 139)
   * - ``mbf_top``
     - 99.5% (876 of 880)
     - 99.1% (320 of 323)

Sign-off leaves 18 points out of the count at each level, in constant
functions or in code that constants switch off. The release run of commit
13a0f82 (run record Releases 1.0.2 and 1.1) gave the same percentages.
Coverage was not measured for this note on the RTL from commit 05cbd49 on. ``make ci`` runs the
coverage check at both levels with the lock, design, bench and mutant
checks.
