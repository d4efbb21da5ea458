Reference model
===============

The reference model (``model/mbf_model.py``) computes the receive path of
one die at sample level and is bit-exact with the specification. It takes a
beam-table entry, ``DIE_POS``, the receive start and length and a stimulus
seed, and returns for every receive sample the sums of all four partitions,
their ``sum_error`` bits and the two coded channels. It is plain Python 3
with the standard library only.

For every element the model runs the beam engine (``X``, ``Y``, ``d2``,
steering, focus, the clamped ``P(0)``, ``R(0)`` and ``C``), steps the pointer
and rate with both clamps, and forms ``y = 8*y0 + f*(y1 - y0)`` from
``x(t - 5 - Pint)`` and the sample before it. The sums, the LFSR codes and
the channels follow. A number outside its width (15 bits for ``y``, 19 for a
subaperture sum, 22 for a channel, 23 and 19 for the loaded rate and rate
change) raises a model error, and so does a zero or repeated LFSR state.
For each line the model also lists the elements whose steps saturate, with
the first step that does.

Window and fetch
----------------

The model also walks the three-slot window of every element through prime
and receive, with absolute sample numbers, so that a fault hidden by the
modulo-64 addresses shows up as an offset ``u`` outside 0 and 1. A slot is
taken as requested in the period in which it becomes empty. Each
interpolation must use only slots requested at least three periods before,
whose word was written before the request and is not overwritten within
four periods of it. The partition's sample counter is not tied to the line,
so every element is walked with both parities of its pair grouping. Any
breach is a model error. The round-robin grant is not modelled. Its
bounds (a slot full again by cycle 11 after it empties, or by cycle 14
behind a waiting lower slot, against a first read in cycle 13 or 18) are
taken from the specification (Fetch deadline).

``python3 model/make_cases.py`` prints the shortest time from request to
first use for each case. It is three periods in every case except
``rx_length_0`` (four). No case needs an underrun.

Stimulus and case files
-----------------------

ADC samples are a function of the line sample ``s`` (32-bit two's
complement, counted from ``C(0)`` of each line), the element ``n`` of the die
(``32p + e``) and the case seed ``z``. With ``z = 1`` every sample is +2047
and with ``z = 2`` every sample is -2048. Otherwise, in unsigned 32-bit
arithmetic::

    h = s*0x9E3779B1 + n*0x85EBCA77 + z*0xC2B2AE3D
    h = h ^ (h >> 15)
    h = h * 0x2C1B3C6D
    h = h ^ (h >> 12)
    x = h[11:0], read as 12-bit two's complement

Sample ``s`` is presented after the ``adc_clk_out`` rising edge one core edge
before ``C(s)``. Values before sample 0 of a line and between lines are never
used, so a testbench may present anything there.

Each case folder under ``tests/cases/`` holds hex files for ``$readmemh``,
each opening with a comment line naming the generator.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents
   * - ``case.hex``
     - Eight 32-bit tokens: number of lines, ``LINE_LAST``, ``RX_START``,
       ``RX_LENGTH``, ``DIE_POS``, ``z``, expected ``ERROR`` after the last
       line, trigger gap (0 for a trigger one cycle after the previous line
       ends, otherwise the idle core cycles between the end of a line and
       the next trigger)
   * - ``table.hex``
     - 512 tokens, entry 0 low word, entry 0 high word, up to entry 255.
       Unused entries are 0
   * - ``expected.hex``
     - For each line and receive sample, ``coded_ch0`` then ``coded_ch1`` as
       22-bit values (6 hex digits)

Lines use entries 0 to ``LINE_LAST`` in turn from entry 0, with ``ENABLE``
set once before the first trigger. The effective receive start is
``max(70, RX_START)`` and the length ``max(1, RX_LENGTH)``.

The ``lanes`` folder also holds partition data for partition 1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents
   * - ``partition.hex``
     - Number of lines, effective receive start, effective length,
       partition, ``z``
   * - ``load.hex``
     - For each line and element 0 to 31: ``load_pointer``, ``load_rate``
       (23 bits), ``load_change`` (19 bits)
   * - ``sums.hex``
     - For each line and receive sample: ``sum_sub0``, ``sum_sub1`` (19
       bits) and ``sum_error``

The cases are written by ``python3 model/make_cases.py``. The model's unit
tests regenerate them and compare every file, so a committed case never
drifts from its generator.

Cases
-----

Lines marked as designed come from the line designer
(``model/line_design.py``, see `Delay accuracy`_).

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 8 8 8 46

   * - Case
     - Lines
     - L
     - DIE_POS
     - z
     - ERROR
     - Content
   * - ``basic``
     - 1
     - 64
     - 0
     - 0x10001
     - 0
     - Designed line at (12, -6) degrees, focus from 30 mm, ``RX_START`` 72
   * - ``workload``
     - 4
     - 256
     - 3
     - 0x5EED
     - 0
     - Designed lines at (5, -5), (-10, 5), (15, -5) and (-20, 5) degrees,
       focus from 40 mm, back to back
   * - ``pointer_limits``
     - 6
     - 96
     - 2
     - 77
     - CLAMP
     - Every pointer at 0, every pointer clamped to 58.875, a rate driving
       all pointers into 0 and one driving 49 of 128 into 58.875, ``k2``
       driving the rate into +1/8 and into -1/8
   * - ``clamp_inner``
     - 1
     - 64
     - 0
     - 0xC1A
     - CLAMP
     - ``k0`` of -116 with a slowly falling rate. Only element 11 of
       partition 3 reaches 0, from step 18 on, so at ``LANES`` 7 the third
       lane alone sees a step saturate
   * - ``rate_bound``
     - 3
     - 128
     - 5
     - 0xB0B0
     - CLAMP
     - Rates at -1/8 from 58.875, at +1/8 from near 0, and swinging from
       +1/8 to -1/8. The rate sits at its bound for 84% to 97% of the
       element samples
   * - ``rx_start_69``
     - 2
     - 32
     - 0
     - 4242
     - START_RAISED
     - Designed lines at (15, -10) and (-5, 15) degrees. Same table and
       output as ``rx_start_70``
   * - ``rx_start_70``
     - 2
     - 32
     - 0
     - 4242
     - 0
     -
   * - ``die_corner``
     - 1
     - 64
     - 0
     - 0xD1E
     - 0
     - Designed line at (10, -15) degrees, focus from 15 mm
   * - ``die_inner``
     - 1
     - 64
     - 3
     - 0xD1E
     - 0
     - Same line as ``die_corner``. The outputs differ
   * - ``seeds``
     - 15
     - 24
     - 1
     - 0x5EED5
     - 0
     - Seeds 0 to 7, then ``spread(j)`` for ``j`` = 1 to 7. Seed 0 and seed
       ``spread(j)`` zero the state of subaperture 0 and ``j``, so the
       ``16'h8000`` replacement is met for every subaperture
   * - ``full_scale``
     - 1
     - 32
     - 0
     - 2
     - 0
     - Both channels reach +2^20 and -2^20
   * - ``full_scale_pos``
     - 1
     - 32
     - 0
     - 1
     - 0
     - Both channels reach +1048064 and -1048064
   * - ``rx_length_0``
     - 2
     - 1
     - 2
     - 0x10
     - 0
     - ``RX_LENGTH`` 0, back to back
   * - ``lanes``
     - 2
     - 40
     - 0
     - 31337
     - CLAMP
     - Designed line at (12, -8) degrees, then a line with step saturation
       in 17 of 40 sums of partition 1

Pointer limits and rate bounds are placed on dies 2 and 5, which hold no
array corner, because a corner element has ``d2 = 0`` and keeps its
steering delay whatever the focus fields hold. Lines of
``pointer_limits``, ``rate_bound`` and the second ``lanes`` line use field
values that no focused line would use (``k1 > 0`` or ``k2 < 0``). The
generator fails if a designed case sets ``ERROR.CLAMP``, if the first
``lanes`` line clamps, or if ``seeds`` misses the replacement for any
subaperture.

``clamp_inner`` tests the error path of one lane on its own. With ``k0 < 0``
the loaded pointer is convex in ``X`` and ``Y``, and its minimum lies where
the steering slope and the focus term balance. We chose ``sx`` and ``sy`` by
a search so that the minimum falls on element 11 of partition 3, which the
third lane serves at ``LANES`` 7. With ``k1`` at -3 that element reaches 0
at step 18, and the next one would only at step 283. The generator fails if
the line clamps at load, or if an element outside 10 to 14 saturates, or one
inside does so before step 8.

The full-scale cases use seed 1, the first seed whose four channel 0 codes
and four channel 1 codes are all 1 and all 0 at some sample within 32
samples. With ``z = 2`` channel values are -2^20, 0 and +2^20 only.

Delay accuracy
--------------

The line designer turns an angle pair and a depth range into a table entry.
We take a pitch of 200 um, 1540 m/s, 26.667 MHz sampling and a 3 MHz
carrier, so an eighth of a carrier period is 41.7 ns (1.11 samples). As in
*A new digital phased array system for dynamic focusing and steering with
reduced sampling rate* (Song and Park, section IV), the steering delay is
linear in the element position and the focusing delay depends on the
element's radius alone.

The elements at the four array corners have ``d2 = 0`` and carry no
focusing delay, so their pointers hold their steering delay for the whole
line. The point in focus at receive sample ``i`` is therefore the point on
the line whose echo reaches the corners (on their average) ``i`` samples
after the echo of the first point, at the start depth. In the near field
this point moves slightly faster than ``c / (2 fs)`` per sample (4% faster
at 10 mm), so a 346-sample line from 10 mm ends at 20.2 mm.

At 48 samples spread over the line, the exact delay of each of the 1,024
elements from that point, taken relative to the mean of the four corners,
is fitted by least squares on ``X``, ``Y`` and ``d2``. The slopes ``sx``
and ``sy`` are the line averages of the ``X`` and ``Y`` terms. They differ
from the far-field slopes of the direction cosines because the near-field
delay of a steered line has a part that is odd in the element position,
which the ``d2`` term cannot hold. Integer ``k0``, ``k1`` and ``k2`` are then
chosen for the smallest worst error against the ``d2`` coefficient over the
line, within ``k0 >= 0``, ``k1 <= 0`` and ``k2 >= 0``.

``python3 model/accuracy.py`` runs the model's pointers for every element
of the eight dies and compares ``5 + P`` (visible 3-bit fraction) with the
exact delay of the point in focus, after the best constant for each line.
The check passes a line when the worst error stays under an eighth of a
carrier period. Its output is below. No element of any line clamps at load
or saturates in a step, and quantization alone contributes 2.3 ns on every
line. All fifteen lines pass.

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 8 8 8 16 14

   * - Angles
     - Depth (mm)
     - L
     - k0
     - k1
     - k2
     - Worst error (ns)
     - Carrier periods
   * - 0, 0
     - 10-20
     - 346
     - 34
     - -181
     - 1
     - 13.3
     - 0.040
   * - 10, 0
     - 10-20
     - 346
     - 33
     - -176
     - 1
     - 20.3
     - 0.061
   * - 20, 0
     - 10-20
     - 346
     - 32
     - -174
     - 1
     - 37.7
     - 0.113
   * - -20, 0
     - 10-20
     - 346
     - 32
     - -174
     - 1
     - 37.7
     - 0.113
   * - 10, 10
     - 10-20
     - 346
     - 33
     - -178
     - 1
     - 36.8
     - 0.110
   * - 0, 0
     - 20-40
     - 693
     - 17
     - -27
     - 0
     - 17.1
     - 0.051
   * - 10, 0
     - 20-40
     - 693
     - 17
     - -27
     - 0
     - 17.7
     - 0.053
   * - 20, 0
     - 20-40
     - 693
     - 16
     - -25
     - 0
     - 17.8
     - 0.053
   * - -20, 0
     - 20-40
     - 693
     - 16
     - -25
     - 0
     - 17.8
     - 0.053
   * - 10, 10
     - 20-40
     - 693
     - 16
     - -24
     - 0
     - 18.3
     - 0.055
   * - 0, 0
     - 40-80
     - 1385
     - 9
     - -7
     - 0
     - 10.6
     - 0.032
   * - 10, 0
     - 40-80
     - 1385
     - 8
     - -6
     - 0
     - 9.9
     - 0.030
   * - 20, 0
     - 40-80
     - 1385
     - 8
     - -6
     - 0
     - 10.3
     - 0.031
   * - -20, 0
     - 40-80
     - 1385
     - 8
     - -6
     - 0
     - 10.3
     - 0.031
   * - 10, 10
     - 40-80
     - 1385
     - 8
     - -6
     - 0
     - 9.6
     - 0.029

The near field at 20 degrees is the tightest case, at 37.7 ns of the
41.7 ns limit. With the far-field slopes in place of the fitted ones, the
(20, 0), (-20, 0) and (10, 10) lines at 10 to 20 mm gave 56.1, 56.1 and
55.5 ns and missed. The error is dominated by the focus law, not by the
field widths or the guard bits.

LANES test
----------

``tests/lanes/run.sh`` builds the partition with Verilator at ``LANES`` 7,
8, 9 and 10 with the kit's SRAM and cell models, drives it as the sequencer
would (strobe, prime and receive modes, loads from ``load.hex``, samples
from the stimulus function), and compares every ``sum_valid`` with
``sums.hex``. It also checks that ``sum_valid`` comes in one fixed cycle
within the first four cycles after ``C(t+2)`` and that exactly ``L`` sums
come per line. The two lines are spaced by an odd number of samples so that
the partition's sample counter takes both parities against the line.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - LANES
     - Sums checked
     - Result
   * - 7
     - 80
     - pass
   * - 8
     - 80
     - pass
   * - 9
     - 80
     - pass
   * - 10
     - 80
     - pass

Copies of the case with one changed sum, and with one changed error bit
(sample 10 of the first line), made the test fail at ``LANES`` 7 and 9 with
one mismatch each.

Code generators
---------------

The model loads LFSR ``j`` with ``seed ^ spread(j)`` and replaces a zero
state by ``16'h8000``. ``python3 -m pytest model/tests`` checks every seed
from 0 to 65535. The eight loaded states are non-zero and distinct for every
seed. Over the first 64 samples of a line, the eight code bits are all
equal on at most one sample for every seed that does not zero a state, and
on at most three for the eight seeds ``spread(j)`` that do.

Because the LFSR is linear, the samples on which all eight codes agree
depend only on ``spread(j)`` and not on the seed. The test also checks that
the plain rule ``seed ^ j`` fails the same count, because its eight states
are equal above bit 2 and the codes then agree on samples 3 to 15.
