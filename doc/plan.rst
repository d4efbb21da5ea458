Patchouli-MBF specification
===========================

Patchouli-MBF is the receive micro-beamformer and coded channel multiplexer of
one matrix-probe die. Eight dies tile a 32 by 32 element cardiac array. Each die
takes 128 12-bit element samples every 37.5 ns from the ADC array to its
north, delays every element by a dynamically focused fractional amount, sums
the elements into eight 16-element subapertures, and folds the eight sums onto
two 22-bit cable channels with per-subaperture pseudo-random sign codes. The
block runs at 133.33 MHz (7.5 ns) in IHP SG13G2, and one sample period is
exactly five core cycles.

This document is the plan of record. It refines the architecture plan and its
design review. The ports, registers and line timing that a user sees are in
the interface note; this one gives every rule and number behind them. Where it
departs from the architecture plan, `Departures from the architecture plan`_
says why.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Block
     - ``mbf_top``
   * - Hardened partition, four instances west to east
     - ``mbf_partition``, ``u_partition0`` to ``u_partition3``
   * - Clocks (SDC names)
     - ``core_clk``, ``ctl_clk``, ``adc_clk`` (generated at the divider),
       ``adc_clk_out0`` to ``adc_clk_out3`` (forwarded, at the top's ports),
       ``adc_clk_out`` (at the partition's port)
   * - Modes
     - ``func``, ``shift``
   * - Resets
     - ``core_rst_n``, ``ctl_rst_n``
   * - Sizing parameter
     - ``LANES`` of ``mbf_partition``, 7 to 10, default 7

Element map and number formats
------------------------------

The die covers 16 columns by 8 rows of the array. Its first column is
``16*DIE_POS.COL`` and its first row ``8*DIE_POS.ROW``. Partition ``p`` takes
die columns ``4p`` to ``4p+3``. Inside a partition, element ``e`` (0 to 31)
sits at die column ``4p + (e mod 4)`` and die row ``e div 4``, so elements 0
to 15 form subaperture 0 and elements 16 to 31 subaperture 1. History SRAM
``m`` of a partition holds elements ``8m`` to ``8m+7``. The subaperture number
of partition ``p``, subaperture ``b`` is ``j = 2p + b``. Coded channel 0
combines subapertures 0, 2, 4 and 6, and channel 1 subapertures 1, 3, 5 and 7.

Element positions are counted in half pitches from the array centre, so that
they are odd integers:

* ``X = 2*(16*COL + 4p + (e mod 4)) - 31``
* ``Y = 2*(8*ROW + (e div 4)) - 31``
* ``r2 = X*X + Y*Y``, from 2 to 1922
* ``d2 = 1922 - r2``, from 0 to 1920, the focusing weight

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Format
   * - ADC sample ``x``
     - 12-bit two's complement
   * - Interpolated sample
     - ``y = 8*y0 + f*(y1 - y0)``, 15-bit two's complement, exact
   * - Subaperture sum
     - 19-bit two's complement, exact
   * - Coded channel
     - 22-bit two's complement, exact (reaches +2^20)
   * - Pointer ``P``
     - unsigned, 6 integer and 24 fraction bits (30 bits), 0 to 58.875
   * - Rate ``R``
     - two's complement, 2^-24 sample per sample (23 bits), -2^21 to +2^21
   * - Rate change ``C``
     - two's complement, 2^-24 sample per sample squared (19 bits)

Delay
-----

The delay of an element is ``5 + P`` samples. The visible pointer is the
integer part ``Pint = P[29:24]`` and the fraction ``f = P[23:21]``, a step of
37.5 / 8 = 4.69 ns. The rule of *A new digital phased array system for
dynamic focusing and steering with reduced sampling rate* (Song and Park,
section I) asks for delay quantization under an eighth of a carrier period,
which this step meets for every carrier below 26.7 MHz.

For receive sample ``i`` of a line, captured as line sample ``t = S + i``, the
element's output is::

    m  = t - 5 - Pint
    y0 = x(m)          (newer sample)
    y1 = x(m - 1)      (older sample)
    y  = 8*y0 + f*(y1 - y0)

with ``P = P(i)``, the pointer after ``i`` steps. The oldest sample used is
``t - 64`` and the newest ``t - 5``.

Stepping
~~~~~~~~

The pointer holds its loaded value ``P(0)`` through the prime period. During
receive, after its use for receive sample ``i``, each element steps once::

    P(i+1) = clampP(P(i) + R(i))       clampP to [0, 58.875]
    R(i+1) = clampR(R(i) + C)          clampR to [-2^21, +2^21]

A step whose exact result falls outside its range takes the nearest bound and
sets ``sum_error[0]`` for that sample, which the top turns into
``ERROR.CLAMP``. The rate bound is 1/8 sample per sample (2^21 in 2^-24
units), so ``Pint`` changes by at most 1 per sample, and a decrease of ``Pint``
comes at most once in any seven consecutive samples.

Guard bits
~~~~~~~~~~

The accumulators are exact, so the hardware never drifts from the reference
model. The guard bits set how finely the beam engine can express a line. The
longest line is 4,095 receive samples (``RX_LENGTH`` has 12 bits). With 24
fraction bits a rate LSB adds up to 4095 x 2^-24 = 2^-12 sample over the
longest line, far below the 1/16 sample that half a visible step allows. A
rate-change LSB adds up to 4095^2 / 2 x 2^-24 = 0.5 sample, so the curvature
of a line is expressed to half a sample at its far end, which the accuracy
check in the reference model allows for. The 21 bits below the visible
fraction are the guard bits.

Beam table and beam engine
--------------------------

The beam table is one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` with one 64-bit
entry per line.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``seed``
     - Code seed
   * - [25:16]
     - ``sx``
     - Steering slope along X, signed, 2^-8 sample per half pitch
   * - [35:26]
     - ``sy``
     - Steering slope along Y, signed, 2^-8 sample per half pitch
   * - [45:36]
     - ``k0``
     - Focus offset, signed, 2^-12 sample per unit of ``d2``
   * - [55:46]
     - ``k1``
     - Focus rate, signed, 2^-23 sample per sample per unit of ``d2``
   * - [63:56]
     - ``k2``
     - Focus rate change, signed, 2^-24 sample per sample squared per unit
       of ``d2``

Following the same paper (section IV), steering and focusing are computed
apart. Steering is linear in the element position and fixed for the line.
Focusing depends on the element's radius alone, and only it sets the rate and
the rate change. For element ``e`` of partition ``p`` the engine computes,
exactly::

    steer = sx*X + sy*Y + 31*(|sx| + |sy|)        (2^-8 sample, never negative)
    focus = d2 * k0                               (2^-12 sample)
    P0    = steer * 2^16 + focus * 2^12           (2^-24 sample)
    P(0)  = clampP(P0)
    R(0)  = d2 * k1 * 2
    C     = d2 * k2

Receive focusing delays the central elements most, because their echoes
arrive first. The focusing terms are therefore weighted by ``d2``, the
distance of ``r2`` from the array's largest value, so that a focused line
uses ``k0 >= 0``, ``k1 <= 0`` and ``k2 >= 0`` and its focusing part is never
negative. The elements at the array corners carry no focusing delay and are
the common reference. ``R(0)`` stays within the rate bound for every field
value (1920 x 512 x 2 is below 2^21). A clamped ``P(0)`` sets
``ERROR.CLAMP``. The steering offset ``31*(|sx| + |sy|)`` and the focusing
reference are the same on every die, so the eight dies keep one delay
origin.

At line start the engine reads the line's entry once, seeds the code
generators and loads the 128 delay states over a broadcast load bus, one
element per cycle, partition 0 element 0 first and partition 3 element 31
last, with ``load_valid`` raised at the addressed partition only. The engine
has priority on the table. Loading ends about 140 cycles after the trigger,
well before the prime period. Loads must come only while the partitions are
idle, because a load uses the lane's write port and would take the place of
another element's step. A load at the partition's port in cycle ``k`` is
registered at the entry and decoded in the next two cycles, and writes the
delay state and the set-up mark at the end of cycle ``k+2``. Counted from the
cycle in which ``sample_strobe`` is first high with ``seq_prime`` high, the
element in place ``j`` of its lane is read for the first prime sample in
cycle ``7+j``, and the window is set up from what that read finds. A load
must therefore come by cycle 4. A load one cycle later can leave the window
set up from the old pointer, and a later one in prime moves the set-up to a
later prime sample. The last step of a line is written in the second cycle
before its last ``sum_valid``, so a load from the cycle after that
``sum_valid`` meets no step. The interface note gives this window at the
partition's ports.

Receive sequence
----------------

The sequencer runs on the ungated ``core_clk``. Line sample ``s`` is counted
from ``C(0)`` as the interface note defines. With ``S`` the receive start and
``L`` the receive length taken at the trigger:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Phase
     - Line samples
     - Work
   * - Load
     - from the trigger, about 28 samples
     - Regional gates open at ``T+2``; the engine loads every delay state
   * - Fill
     - up to ``S - 33``
     - The history SRAMs fill; nothing is read
   * - Prime
     - ``S - 32`` to ``S - 1``
     - Windows are set up from the loaded pointers and fetched; pointers do
       not step; no sums
   * - Receive
     - ``S`` to ``S + L - 1``
     - Pointers step; one pair of sums per sample
   * - Drain
     - to ``C(S + L + 5)``
     - The last coded pair leaves; then the gates close

``S`` is at least 70 (a smaller ``RX_START`` is raised to 70 and sets
``ERROR.START_RAISED``), so the 64-sample history and the 5-sample latency are
refilled after the gates open, and the prime period starts after loading has
ended. The sequencer tells the partitions the phase of each sample on
``seq_prime`` and ``seq_receive``, driven two cycles before that sample's
capture edge together with the partitions' ``sample_strobe``, which the
partitions register at their entry. The partitions also register the load
bus at their entry and synchronize their reset again, so that no path from
the top's strip enters a partition's logic unregistered.

The regional gates are opened by ungated sequencer flops one edge after the
trigger is seen, so the gated clocks run from ``T+2``, within three cycles of
the trigger.

Partition
---------

Sample capture and history
~~~~~~~~~~~~~~~~~~~~~~~~~~

384 capture flops take ``adc_sample`` at each capture edge (the registered
``sample_strobe`` high in the cycle before). A 6-bit sample counter ``t`` in the partition
counts capture edges, so sample indices below are modulo 64. The counter
only runs while the partition's clock runs, which is harmless because every
line refills its history.

Each element ``e`` has a 12-bit hold register. Let ``k = e mod 8`` be its
place in SRAM ``m = e div 8`` and ``g = k[2]`` its group. Pair ``q`` (0 to 31)
of the element holds samples ``2q + g`` (bits [11:0]) and ``2q + g + 1`` (bits
[27:16]) at word address ``{k[2:0], q[4:0]}``. Bits [15:12] and [31:28] are
written as 0.

When sample ``t`` is captured, elements with ``t - g`` odd complete pair
``q = ((t - 1 - g) mod 64) div 2`` and write ``{hold, x(t)}`` on port A within
that sample period; the other elements load ``x(t)`` into their hold
register. Every SRAM therefore takes exactly four writes in every period, one
hold register per element is enough, and during receive the word written in
the period of sample ``t`` is never one that a read of the same period
addresses (see `Fetch and grant`_).

Windows
~~~~~~~

Each element keeps a window of three slots, each holding one SRAM word (two
samples), for pairs ``Q``, ``Q+1`` and ``Q+2`` (modulo 32). Window sample
``2j`` and ``2j+1`` are the two samples of slot ``j``. Each slot is empty,
pending (fetch requested) or full.

With ``a = (t - 6 - Pint) mod 64`` the index of the older sample ``y1``, the
window is kept so that ``u = (a - g - 2Q) mod 64`` is 0 or 1 when the element
is processed, and then ``y1`` is window sample ``u`` and ``y0`` window sample
``u+1``, both in slots 0 and 1. Slot 2 is the prefetch.

The state of each element is processed once per sample period, in the period
that follows ``C(t+1)`` for sample ``t``:

1. At the first prime sample of a line the window is set up:
   ``Q = ((a - g) mod 64) div 2`` and every slot is empty. A load marks the
   element for set-up, and an element marked so requests no fetch.
2. During receive the element's ``y`` is formed from slots 0 and 1. A slot
   used while not full sets ``sum_error[1]`` (``ERROR.UNDERRUN``); the value
   in the slot is used anyway.
3. During receive the element steps (see `Stepping`_).
4. During prime and receive the window advances to sample ``t+1``: with the
   new ``a`` and ``u``, if ``u`` is 2 or 3 the slots move down by one, ``Q``
   grows by one and slot 2 becomes empty.

An element requests a fetch while it has an empty slot, for the lowest such
slot ``j`` and pair ``Q + j``. The returned word fills the slot that then
holds that pair, if it is still pending; a word whose pair has moved out of
the window is dropped.

At the rate bound ``a`` advances by at most 9/8 samples per period on
average, so each element needs at most 9/16 word per period and each SRAM at
most 4.5 reads in its five read slots. A word requested in the period after
``C(t+1)`` is first used for sample ``t+3``, three periods (15 cycles) later,
because ``u`` must pass 3 before ``y0`` reaches the new slot.

Fetch and grant
~~~~~~~~~~~~~~~

Per SRAM, a round-robin arbiter grants one requesting element each cycle.
Slot state, request, grant, claim and the round-robin pointer close in one
cycle:

* An element requests while it has an empty slot. The requested slot is the
  lowest empty one in window order, found from the slot states and
  ``first_slot`` alone, and its pair ``Q + j`` goes to the fetch unit with
  the request.
* The arbiter takes the eight requests unregistered, grants the first one
  after the last grant (wrapping round), and moves its pointer past the
  granted element in the same cycle.
* The granted element marks its own requested slot pending at the end of
  that cycle. No granted pair is compared against the window.

Port B's address and the tag are kept out of this cycle, because with them
the loop missed setup by 2.09 ns at the slow corner (run record "Second
pass: wire RC, the partition's fetch loops and the ECO stage", section
"The fill loop"). At the end of the grant cycle the fetch unit registers
the granted element and pair as ``{k, Q + j}`` together with the read
enable, and these flops drive port B in the next cycle, where the macro's
own address register (with negative setup) takes them. Port B's
``DOUT`` goes straight into a 32-bit read register in the band, because the
SRAM's clock-to-output of 5.3 ns at the slow corner leaves about 1.6 ns. A
tag register follows the address register, so that the fill strobe and the
word's pair reach the granted element with the registered word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - ``g``
     - Grant, pointer moves, requested slot pending at the end of the cycle,
       address register loaded
   * - ``g+1``
     - Port B address and enable from the register, taken by the macro at
       the end of the cycle, tag register loaded
   * - ``g+2``
     - ``DOUT`` into the read register, fill strobe and pair registered
   * - ``g+3``
     - The element writes the word and marks the slot full
   * - ``g+4``
     - The slot is full

The element finds the slot for a fill from its own window position. Slots
keep their place when the window shifts, so a pair still in the window
keeps its slot, a pair that has left it is dropped, and a slot emptied since
the grant refuses the word. The fetch unit reads no element state.
A shift or window set-up in the cycle of a fill also wins: the word for a
slot that the shift empties is dropped, and a set-up drops every fill of its
cycle. A fill, a claim and a shift can change different slots of one element
in the same cycle, because a claim takes only an empty slot and a fill only
a pending one.

The shift comes from the lane's second stage, which works on registered
state, and only decides which slot state is cleared. It joins the loop at
the slot state registers and passes through neither the request nor the
grant.

A core reset empties every slot, marks every element for set-up and clears
the address, tag and fill registers, so no word fetched before the reset
lands after it and no element requests until the next line sets its window
up.

A shift or window set-up in the grant cycle wins over the claim. A claimed
slot other than logical slot 0 keeps its pair through a shift, so its word
still lands. A claim of logical slot 0 in the cycle of a shift is lost and
its word is dropped on return, which costs one read slot. Logical slot 0 is
empty at a shift only in prime.

The newest sample of a word requested in the period after ``C(t+1)`` is at
most ``t``, whose pair was written in the period after ``C(t)``. The word
written in the same period as a read is the pair ending at ``t+1`` or later,
which a read can only meet with ``Pint`` of 63 or more, outside the clamp.

The prime phase is the exception. At set-up every SRAM has 24 fetches
waiting, and with the pointers standing still only 0.2 spare reads per cycle
drain them, so the backlog can last up to about 24 of the 32 prime samples.
A late fetch for a pointer near 58 can then address the word being written in
the same period, or read it after it has been overwritten. Such a word is the
oldest of its window and leaves it within two periods, and the 32 prime
samples leave every window filled from fresh reads before receive starts.
The check that no read meets the same period's write therefore covers idle
and receive only.

Fetch deadline
~~~~~~~~~~~~~~

A lane reads the slots of the element in place ``j`` of its run in cycle
``j`` after the capture edge and writes the element's window one cycle
later. A slot emptied by a shift is therefore empty from the second cycle
after the read that shifted it, and the element requests it from that cycle
on. Cycles are counted from this first empty cycle (cycle 0). The element
is read again in cycles 3, 8 and 13, and the new word is first read in
cycle 13, for sample ``t+3`` (see `Windows`_). The slot must be full in the
cycle of that read, and it is full four cycles after its grant.

* When the element has no lower empty slot, the request names this slot
  from cycle 0. Every other element is granted at most once before the
  pointer comes round to this one, so at most seven grants go first, the
  grant comes by cycle 7 and the slot is full by cycle 11, two cycles
  before its first read.
* A slot can also empty while a lower slot of the same element, emptied by
  the shift one period earlier, still waits for its grant. Two shifts in
  consecutive periods need a decrease of ``Pint``, which comes at most once
  in any seven samples (see `Stepping`_), and ``u`` is 0 after the second
  of them. The lower slot is then first read in cycle 8 (cycle 13 of its
  own count) and the new slot in cycle 18. With seven other grants ahead of
  each, the lower slot is granted by cycle 2 and full by cycle 6, and this
  slot is requested from cycle 3, granted by cycle 10 and full by cycle 14.
* The lower slot waits longer than seven cycles only behind a slot emptied
  at most two periods before it. Together with the case above that needs a
  second pair of shifts in consecutive periods within four samples, which
  the rate bound excludes.

In receive a slot is therefore full by cycle 11, or by cycle 14 when it
emptied behind a waiting lower slot, with at least two cycles to spare
before its first read. In prime the set-up backlog described above comes
first.

Interpolation lanes
~~~~~~~~~~~~~~~~~~~

``LANES`` lanes serve the 32 elements. Each lane serves a contiguous run of
at most five elements, one per cycle of the period, reading the element's
state, forming ``y``, and writing the stepped state back. Lanes are assigned
per subaperture, because a band of 16 elements needs four lanes of at most
five.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - LANES
     - Subaperture 0 (band A)
     - Subaperture 1 (band B)
   * - 7
     - 0-4, 5-9, 10-14
     - 15-19, 20-23, 24-27, 28-31
   * - 8
     - 0-3, 4-7, 8-11, 12-15
     - 16-19, 20-23, 24-27, 28-31
   * - 9
     - 0-3, 4-7, 8-11, 12-15
     - 16-19, 20-22, 23-25, 26-28, 29-31
   * - 10
     - 0-3, 4-6, 7-9, 10-12, 13-15
     - 16-19, 20-22, 23-25, 26-28, 29-31

At 7 lanes the band B lane that serves elements 15 to 19 imports element 15's
window through the east column and returns its product to the subaperture 0
adder. Every ``LANES`` value keeps the rate of one sample per element per
period.

Subaperture adders
~~~~~~~~~~~~~~~~~~

Two accumulators sum the products of elements 0 to 15 and 16 to 31. For
receive sample ``t`` the partition registers ``sum_sub0``, ``sum_sub1`` and
``sum_error`` at edge ``C(t+2)+3`` and raises ``sum_valid`` in the cycle after
that edge, the fourth cycle of the period, and holds them until
the next ``sum_valid``.

Top
---

Code generators and channel combiner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight 16-bit Fibonacci LFSRs with the polynomial x^16 + x^14 + x^13 + x^11 + 1,
one per subaperture ``j``. At line start LFSR ``j`` is loaded with
``seed ^ spread(j)``, or with ``16'h8000`` when that is zero, where
``spread(j) = (j * 16'h9E37) mod 2^16``. The eight loaded states are
non-zero and distinct for every seed, because no two values of ``spread``
differ in bit 15 alone. A plain ``seed ^ j`` would leave the eight states
equal above bit 2, and since the first sixteen code bits of a Fibonacci
LFSR are its loaded bits, all eight codes would agree on samples 3 to 15 of
every line. With ``spread`` the eight codes agree on at most three of the
first 64 samples for any seed, and on one for every seed but the eight that
take the zero replacement (the model's tests go through all 65,536 seeds). For receive sample ``i``
the code bit of subaperture ``j`` is ``b = state[0]``. After that sample the
state steps::

    feedback = state[0] ^ state[2] ^ state[3] ^ state[5]
    state    = {feedback, state[15:1]}

Each coded channel is the sum of its four subaperture sums, each negated where
its code bit is 1::

    coded_ch0(i) = sum over p of (b(2p) ? -sum_sub0(p) : +sum_sub0(p))
    coded_ch1(i) = sum over p of (b(2p+1) ? -sum_sub1(p) : +sum_sub1(p))

The receiver's decoder must use the same seeding rule, including the
replacement of a zero state.

Register file and AXI4-Lite slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave and the control registers run on ``ctl_clk``. Because ``ctl_clk`` is
synchronous with ``core_clk``, control registers reach the sequencer and the
core-domain status reaches the read multiplexer over ordinary timed paths.
Two signals still pass through two-flop synchronizers, because an
asynchronous reset can change them at any time: the core side's ready flag
into the control domain, and the table request into the core domain (with
its acknowledge back).

Beam-table accesses from AXI follow a four-phase request and acknowledge
between the domains. The low word of an entry is staged in the control
domain with the entry number and a valid bit. A high-word write sends the
core side the entry number, 64 bits of data and a 64-bit mask (all ones for a
whole entry, the upper half for a high word alone), which the core side
writes through the SRAM's bit mask.

``CORE_READY`` is a core-domain flag, cleared by ``core_rst_n`` and set once
the core domain is out of reset and no table request is pending. While it is
low the slave answers table accesses with ``SLVERR`` at once and drops a
pending request. Because the flag stays low until the request has dropped,
a core reset in the middle of an access can neither hang the bus nor leave a
stale request behind.

Sticky error bits are held in the core domain. A write of 1 from the control
domain lasts one ``ctl_clk`` cycle, which is two ``core_clk`` cycles, and a
set event in the same cycle wins.

Every AXI4-Lite output of the slave comes from a register. The slave chooses
a transfer at one ``ctl_clk`` edge from the valids it sees and takes it at
the next, so no path runs from an ``s_axi_*`` input to an ``s_axi_*`` output
and each side keeps its whole port budget. The table port's read word has no
reset, so that a core reset between the acknowledge and the control domain's
copy of the word does not clear it.

The control registers take the synchronized control reset at the next
``ctl_clk`` edge rather than at once. The sequencer samples them at every
``core_clk`` edge, and a reset between edges could change them inside its
setup and hold window, or drop a clear of ``ERROR`` that the slave had
already taken.

Clock root
~~~~~~~~~~

The clock root holds the ``adc_clk`` divider, the five regional clock gates,
the reset synchronizers and the ``ctl_clk`` test-mode clock mux. Clock gates
(``sg13g2_slgcp_1``, with ``test_mode`` on the test enable), the clock mux,
the ``adc_clk`` output gate, synchronizers and reset synchronizers are each
behind a wrapper module.

The divider's mod-5 phase counter is clocked at leaf arrival like every other
register and gives ``sample_strobe``. It stands still after a core reset and
is started by the first accepted trigger, so that ``C(0) = T+4``; after that
it runs until the next core reset. A single output flop at the trunk root,
fed from the counter, makes ``adc_clk``: it rises one edge before each capture
edge and falls two edges later. The flop is placed on the core trunk at the
block midpoint, where its clock arrives about 2.5 ns after the root, so that
the path from the phase counter at the leaves still meets setup. The flop is ANDed with ``not test_mode`` in a
wrapped gate that drives the ``adc_clk`` trunk. Because the counter starts
from rest, ``adc_clk`` never gives a short pulse at start; a core reset can
cut one pulse short.

Resets assert asynchronously and release on the second edge of their domain's
clock. The control registers alone take the synchronized control reset at
the next ``ctl_clk`` edge (see `Register file and AXI4-Lite slave`_). With
``test_mode`` high the synchronizers are bypassed, so scan controls the
resets directly. While the core domain is in reset, and for
three cycles after, the five regional gates are held open. Every gated
register then sees clock edges with its reset low, the partitions' own reset
synchronizers release while their clocks run, a register without a reset
input is flushed from reset registers ahead of it, and a simulator that
starts with the reset already low still resets the gated registers.

Pipeline latency
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event, receive sample ``i``, ``t = S + i``
     - Edge or cycle
   * - Newest sample used captured
     - ``C(t - 5)``
   * - Line sample ``t`` captured
     - ``C(t)``
   * - Element state processed
     - period after ``C(t + 1)``
   * - Partition sums valid
     - registered at ``C(t + 2) + 3``
   * - Coded pair registered, ``coded_valid`` in the next cycle
     - ``C(t + 4)``

Clocking
--------

``core_clk`` enters at the south edge's west end. A root buffer drives two
hand-placed H-tree trunks in the top strip, the ``core_clk`` trunk and, after
the divider's output flop, the ``adc_clk`` trunk: root to the block midpoint,
then to the two quarter points, then to the four partition taps under each
partition's clock pins. The five regional gates sit at the taps, one under
each partition's ``core_clk`` pin and one at the midpoint for the top
datapath. Below each gate the clock tree is built by CTS. Each gate's
enable flop stands beside the gate and is clocked from the gate's own
input, so that its clock pin sees a short net.

Inside a partition the tree is planned as well. The sinks, the SRAMs'
clock pins among them, are split by area: the four west bands between
the SRAMs and the logic column east of them. Each area's sinks are grouped
around tap points, one tap for about 400 sinks, and one cell at each
area's centre drives its taps from a root buffer at the ``core_clk`` pin.
CTS builds a tree below each tap. The taps that come early are then
delayed at their inputs to the latest, and each SRAM clock pin to the same
arrival, so that the SRAMs lie inside the balance rather than on a tree of
their own. With stock CTS from the pin the SRAMs were reached through a
chain of 14 delay buffers and 0.3 to 0.7 ns after the flops, and the
flops in the bands between the SRAMs came up to 0.45 ns after those in
the logic column, where the tree's branch points fell on the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Plan
   * - Insertion delay at most 5.1 ns
     - about 3.9 mm of trunk (1.6 ns estimated), gate 0.3 ns, partition
       tree 1.5 ns
   * - Partition clock pins within 0.25 ns
     - identical H-tree branches, measured at the four pins
   * - Skew 0.6 ns in a partition, 0.8 ns across the block
     - the top region's tree balanced to the partition leaves' arrival,
       taken from the partition's timing view
   * - ``adc_clk_out`` within 0.4 ns
     - the ``adc_clk`` H-tree mirrors the core trunk; the feed-through in
       each partition is identical
   * - ``adc_clk_out`` 0 to 2.5 ns after the partition's leaf edge
     - delay ahead of the ``adc_clk`` flop set for 2.2 ns at placement. In
       the second pass a target of 1.3 ns gave 0.22 to 0.32 ns at the slow
       corner after extraction and 0.20 to 0.24 ns before the edge at the
       fast corner; the delay cells shrink to about half at the fast
       corner, so 0.9 ns more puts both corners inside the window. The
       capture stays single-cycle without an exception
   * - Gate enables
     - launched from ungated sequencer flops at leaf arrival and captured by
       enable flops clocked at the gate's input, about 2 ns earlier; 5.5 ns
       remain for at most 3.9 mm of buffered wire

``ctl_clk`` enters at the south edge beside the AXI pins. Its tree is
balanced to the ``core_clk`` leaf arrival in the top strip, so paths between
the two are timed both ways with ordinary single-cycle checks. The chip may
bring ``ctl_clk`` to its port up to 0.15 ns before or after its ``core_clk``
edge, and these paths carry that window on top of the clock uncertainty in
``func``. In ``shift``,
``test_mode`` forces every gate open, the clock mux gives the control domain
``core_clk``, and ``adc_clk_out`` is held low. ``shift`` runs ``core_clk`` at
25 MHz with ``scan_en`` high.

No flop is clocked by ``adc_clk``. The only flop clocked ahead of the leaves
is the divider's output flop on the trunk at the block midpoint (setup met
from the phase counter, hold met by the late launch), which the skew scripts
list as clock generation.

Flops behind regional gates: every flop of the partitions and of the top
datapath (beam engine, code generators, combiner, sum and load registers).
Ungated: the sequencer, the clock root, the beam table's port logic and the
control domain, a few percent of all flops against the 10% allowed.

Floorplan
---------

The outline is a rectangle of about 3.5:1, fixed at RTL freeze from the
synthesized area at 52% utilization. Utilization is synthesized standard-cell
area, before scan, tree and repair, over the core area free of macros and
their halos, at each level. The four partitions sit in a row near the north
edge with 20-um channels. A 20-um row band along the north edge holds the
top's buffers for the 1,540 north ports. The top's logic and beam table sit in
a strip along the south edge: the clock root at the southwest corner, the AXI
slave and registers next, the beam table flipped with its pins up near the
middle with the engine and sequencer beside it, and the code generators and
combiner at the east end beside the coded outputs.

Each partition stacks, from south to north: a south band (sum and control
registers, load-bus entry, ``core_clk`` pin at mid-edge), SRAM0 flipped with
its pins up, band A (subaperture 0), SRAM1 with pins down and SRAM2 flipped,
band B (subaperture 1), SRAM3 flipped with its pins up, and a north band
(SRAM3's elements and lanes, and capture, hold and write sequencing under
the sample pins, in element order). The SRAMs stand in a column along the
west side and a logic column runs along the east side, where the four
write buses run from the north band to the bands. The 384-bit sample bus
never crosses an SRAM, since the SRAMs block Metal1 to Metal4. No SRAM is
rotated.

For global placement the partition's core is cut across into four slabs,
one for each SRAM: at the middle of band A, in the gap between SRAM1 and
SRAM2, and at the top of band B below SRAM3's halo. A slab holds its SRAM,
the elements that SRAM serves and the lanes that serve most of those
elements, over the whole width, so that an element's window, delay state
and window position stay together and near the SRAM that fills them, and
the grant loop between an SRAM's fetch unit and its eight elements stays
inside one slab. Element 15 and lane 3 go with subaperture 1's slab, since
at ``LANES`` 7 lane 3 serves elements 15 to 19, and the subaperture sums go
there too. Other cells take the slab of most of their neighbours, and the
cut in band A moves within the band until its two slabs are about equally
full. Each SRAM's read register stands at the SRAM's output pins, since a
pin allows only 64 fF. Band heights give the slabs about equal fill, with
band A, which serves two SRAMs and whose nets all leave through its east
end, the tallest: weights 50 (south), 247 (A), 190 (B) and 248 (north).

The architecture plan and the first passes faced SRAM3 down to band B and
kept the north band for the capture unit. With the slabs, SRAM3's elements
then filled the north band as well, and their nets to SRAM3's pins crossed
the SRAM: global route kept 987 gcells over capacity, about 540 of them
over SRAM3 (run record of the third pass). With SRAM3 facing the north
band and the cut below its halo, no slab lies behind its SRAM except the
south band of slab 0, which holds the south pins' logic.

Partitions route on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1, with supply pins on TopMetal1. Over the SRAMs, 2 um Metal5 straps
at a 20 um pitch cross the SRAMs' upright Metal4 supply pins. Across the
logic, 1.2 um Metal5 straps of each supply at a 75.6 um pitch (every 20
rows) join the TopMetal1 straps into a mesh. They run parallel to the
Metal1 rails, midway between two rails, so that the rails' via stacks to
TopMetal1 pass them; the rails still reach TopMetal1 only at its straps,
so the drop is set mostly by the rails, and the Metal5 straps take about 4%
of Metal5's horizontal tracks. The second pass, with TopMetal1 straps only,
dropped 0.254% in the partition against its 1.5% share. The top routes up to TopMetal1; its TopMetal1
straps run over the partitions on the partitions' own pitch and offset.
TopMetal2 belongs to the chip. The static IR limit of 3% is shared as 1.5% in
the partition and 1.5% in the top.

Scan
----

Full scan on ``core_clk``: two chains per partition and two in the top, ten
chains of up to about 2,600 flops. SRAMs are not scanned, and their memory
enables are held off while ``scan_en`` is high. Scan ports stand in the RTL,
with ``scan_out`` driven low until the chains are stitched.

Outline at 52% utilization
--------------------------

The outline was derived from the synthesized area by the rules below,
for the RTL frozen at commit 604dba0 (``LANES`` 7), from the floorplan
stage's reports of the second pass. It is now fixed: each level's
floorplan takes these figures as given, and a goal on the die area holds
them at sign-off. The RTL of the one-cycle grant loop (commit 031b405)
synthesizes to 654,800 um2, which fills the fixed partition to 50.3% at
the floorplan.

Partition. Synthesized standard-cell area, without the buffers that the
floorplan stage removes: 678,092 um2 (644,745 um2 in the first full pass;
the request registers of the grant loop and the element's fill and grant
logic add the rest). The four SRAMs (702.83 x 136.97 um each) with their
10 um halos and the 6 um gap between SRAM1 and SRAM2 block (702.83 + 10) x
(4 x 136.97 + 6 + 6 x 10) = 437,592 um2. The core needs 678,092 / 0.52 +
437,592 = 1,741,615 um2. Its width is a whole number of the top's 76.8 um
strap pitches less the 20.16 um channel, at least the SRAM column, its halo
and the narrowest logic column (360 um), and the pitch count that brings
the die nearest to square wins: 18 pitches, 1362.24 um wide (core
1352.64 um with 4.8 um margins). The core height is the needed area over
the core width, rounded up to whole rows of 3.78 um: 341 rows, 1288.98 um;
with margins of two rows the die is 1304.10 um high. The bands share the
height left beside the SRAMs in the weights of the Floorplan section.

.. code-block:: text

   mbf_partition   1362.24 x 1304.10 um   1,776,497 um2   52.1% at the floorplan

Top. The width is four partitions, three 20.16 um channels and two
20.16 um side margins: 5549.76 um. The height is the partition, the
20 um port band along the north edge and the south strip. By area alone
the top's own cells (143,153 um2 synthesized) would need a strip of about
41 um at 52%, less than the beam table (784.48 x 118.78 um) with its halo.
The strip is therefore set by the table, its 4 um halo and the rows above
it, which carry every east-west net of the top: with 40 um of rows the
top's global route overflowed 1,617 times around the table in the first
full pass, and with 110 um it converged. The core height is rounded to
whole rows, with margins of two rows.

.. code-block:: text

   mbf_top         5549.76 x 1576.26 um   8,747,865 um2   3.52:1

With the wider partition of the frozen RTL the top's outline comes to
3.52:1, about the plan's 3.5:1; its strip stays taller than its area needs,
for the reason in the departures table.

Departures from the architecture plan
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason
   * - Die position register ``DIE_POS``; element positions counted from the
       array centre
     - The focusing delay depends on the element's distance from the array
       centre, which a die cannot know otherwise
   * - Phase counter held after reset and started by the first trigger
     - Dies released from reset one edge apart would sample 7.5 ns apart
       for ever; a common trigger aligns them without a short pulse
   * - Staged low word keeps its entry number; a lone high-word write goes
       through the bit mask
     - A high-word write must never combine with another entry's low word
   * - ``CORE_READY`` handshake on table accesses
     - A core reset alone must not hang the AXI bus
   * - LFSR state ``seed ^ spread(j)``, ``16'h8000`` for zero
     - A zero state would stop a code generator for the whole line, and a
       plain ``seed ^ j`` would give the eight codes equal bits on most of
       the first sixteen samples
   * - Focusing weighted by ``d2 = 1922 - r2``
     - With ``r2`` as the weight a focused line needs a negative focusing
       part that the unsigned pointer cannot hold, so every unsteered
       focused line clamped
   * - Element state processed one period after capture; 32-sample prime
       period before receive
     - Gives each fetched word three periods before first use and keeps
       every read behind the newest completed write
   * - Step done by the lanes, one element per cycle
     - Five elements share one pointer and rate adder instead of one each
   * - ``sum_error`` carries two bits
     - Saturation and underrun are reported apart
   * - South strip 110 um of rows above the beam table, more than the
       top's cell area needs
     - The south strip carries every east-west net of the top, and over the
       beam table only Metal5 runs east-west; with the strip sized by
       area the top's global route did not converge. The outline is
       3.52:1 (5549.76 x 1576.26 um) with the frozen RTL, 3.27:1 before
   * - SRAM3 faces the north band, not band B; band heights follow the
       placement slabs
     - Each SRAM's slab lies on the side its pins face, so that no element
       reaches its SRAM across the SRAM; with SRAM3 facing band B the north
       band's elements crossed it and global route did not converge
       (Floorplan)
   * - The ``adc_clk`` output flop sits at the block midpoint on the trunk,
       not at its root
     - At the root it was clocked 4.4 ns ahead of the leaves and missed
       setup from the phase counter by 1.15 ns; at the midpoint it is
       clocked about 2.5 ns after the root, and the ``adc_clk`` trunk is
       shortened to keep ``adc_clk_out`` about 1.3 ns after the leaf edge
