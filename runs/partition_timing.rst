Partition timing at placement
=============================

The first placed ``mbf_partition`` missed the 7.5 ns clock by 10.3 ns at the
slow corner. We pipelined the RTL until placement met the clock, with
``LANES`` now at its default of 7.

Cause
-----

The worst paths started at ``g_lane[0].u_lane.a_position[2]`` and ended at
the sample registers ``a_older`` and ``a_newer`` of every lane::

    -10.329   23   g_lane[0].u_lane.a_position[2]$_DFF_PN0_/Q   g_lane[7].u_lane.a_older[11]$_DFF_P_/D
    -10.293   23   g_lane[0].u_lane.a_position[2]$_DFF_PN0_/Q   g_lane[7].u_lane.a_older[6]$_DFF_P_/D

Every lane registered the same one-hot position from the shared phase
counter, and Yosys merged these identical flops into one. That flop then
drove the state multiplexer of all lanes in both bands through long buffer
chains. Behind it stood three smaller faults:

* ``sample_strobe`` came from a port with 4.0 ns of input delay and enabled
  768 capture and hold registers directly (-5.6 ns to ``u_capture.hold`` in
  run B below).
* ``rst_n`` reached about 7,000 reset pins from the port (-2.0 ns recovery
  in run B).
* The flow's ABC script maps every adder as a ripple chain, so the 30-bit
  pointer sum behind the five-way element multiplexer could not fit one
  cycle.

Fix
---

* ``sample_strobe``, ``seq_prime`` and ``seq_receive`` now arrive one cycle
  earlier and are registered at the entry. The strobe is registered in 13
  copies marked ``keep``: one for sequencing, one per SRAM for the 96 sample
  registers, and one per SRAM and group for the 48 hold registers. Each SRAM
  has its own one-hot write slot register.
* The load bus is registered at the entry and decoded one cycle later into
  registered element strobes and one load flag per lane, so a load lands two
  cycles after the port.
* ``u_reset_sync`` (``mbf_reset_sync``) synchronizes ``rst_n`` on the
  partition's own clock, and every partition flop uses its output.
* Each lane keeps two registered one-hot selects of its own, marked
  ``keep``, one for the delay state (about 80 loads a bit) and one for the
  window words, and its own ``a_receive``.
* The step is spread over three stages. Stage A adds the low 12 bits of the
  pointer and rate sums, stage B the rest, and stage C clamps and writes the
  state back. The write lands at the third edge after the element is read,
  two cycles before it is read again. Stage B still writes the window, at
  the same edge as before, so the fetch timing is unchanged.
* The window advance no longer waits for the clamped pointer. Because the
  rate bound keeps the whole pointer within one step of its last value, the
  window moves when the whole pointer falls, or when it stays and ``u`` was
  1. The carry out of bit 23, the sign of the rate and the two clamp values
  of the whole pointer decide this. An assertion (``window_in_range``) checks
  that ``u`` stays at 0 or 1 for every set-up element.
* Stage A decodes each element together with its first slot, so the two
  samples pass one flat multiplexer instead of a five-way and a three-way
  one in series. The parity of ``u`` that picks the samples is formed one
  cycle ahead into a flop, from the element read next. Its pointer was
  written back at least two edges before, so the value is the same.
* The interpolation, the group sums and the accumulator reduce their terms
  in carry-save form, and each last add picks its upper half by the carry
  out of its lower half.
* ``mbf_sum`` adds the lanes in groups of four ahead of the accumulator. The
  lanes' error bits come one cycle after the products and join the
  accumulator directly, so ``sum_valid`` stays in the fourth cycle after
  ``C(t+2)`` and the sums are still registered at ``C(t+2)+3``.

Results
-------

Every figure is from the flow's synthesis, floorplan and placement at the
slow corner with placement parasitics. "Before repair" is the timing after
``repair_design`` and detailed placement, "placed" after ``repair_timing``.
Run A used the flow before it had ``repair_timing``. Run C stopped at the
supply-grid check after the timing repair, so its report was never written
and the figures are from its log. Runs D to J ran the same flow scripts into
a scratch folder with the supply-grid check left out, before the flow gained
its tie-fanout step.

.. list-table::
   :header-rows: 1
   :widths: 6 40 11 12 9 8 9 7

   * - Run
     - RTL
     - WNS before repair (ns)
     - TNS before repair (ns)
     - WNS placed (ns)
     - TNS placed (ns)
     - Placed cells
     - Flops
   * - A
     - as committed, ``LANES`` 8
     - \-
     - \-
     - -10.329
     - -20,176
     - 42,630
     - 7,207
   * - B
     - as committed, ``LANES`` 7
     - -9.696
     - -18,187
     - -5.598
     - -9,169
     - 41,726
     - 7,108
   * - C
     - entry registers, reset synchronizer, lane selects, stage C, window
       advance from the carry, groups of four
     - -5.056
     - -3,553
     - -1.606
     - -345
     - \-
     - 7,732
   * - D
     - C with the sums split at bit 12, one ``a_receive`` per lane, the load
       decode stage
     - -3.758
     - -1,492
     - 0.169
     - 0
     - 40,314
     - 7,807
   * - E
     - D with the sample pick in stage B and a load flag per lane
     - -2.340
     - -463
     - 0.179
     - 0
     - 40,791
     - 7,898
   * - F
     - E with the set-up position subtracted in stage B
     - -3.901
     - -896
     - 0.082
     - 0
     - 40,749
     - 7,905
   * - G
     - F with the flat sample multiplexer back in stage A and the
       carry-save interpolation
     - -2.633
     - -142
     - 0.160
     - 0
     - 40,633
     - 7,821
   * - H
     - G with the parity of ``u`` and the slot decode formed a cycle ahead
     - -2.131
     - -154
     - 0.218
     - 0
     - 41,802
     - 7,897
   * - I
     - G with the parity of ``u`` formed a cycle ahead
     - -1.854
     - -134
     - -0.625
     - -0.6
     - 40,818
     - 7,833
   * - J
     - I with carry-save group sums and accumulator (this RTL)
     - -1.368
     - -27
     - 0.186
     - 0
     - 40,876
     - 7,833

Run H cost about 1,200 more cells for the slot decode and was dropped. In
run I the timing repair left one group sum at -0.625 ns, 33 gates deep,
which run J shortened.

We then ran ``make place LEVEL=mbf_partition`` on this RTL with the flow as
it now stands. It gave -1.411 ns and -28.9 ns before repair and 0.198 ns
and 0 ns placed. Its 48,790 placed cells include 7,918 tie cells from the
tie-fanout step. The worst paths in ``reports/place.txt``::

    0.198   21   g_element[26].u_element.slot_state[0]$_DFFE_PN0P_/Q   g_memory[3].u_ram.u_sram/B_MEN
    0.211   22   g_lane[2].u_lane.a_pointer[23]$_DFF_P_/Q      g_lane[2].u_lane.product[13]$_DFF_P_/D
    0.231   17   g_lane[2].u_lane.load_here$_DFF_PN0_/Q        g_element[10].u_element.pointer[5]$_DFFE_PP_/D
    0.250   27   g_lane[0].u_lane.state_select[0]$_DFF_PN0_/Q  g_lane[0].u_lane.a_rate_low[12]$_DFF_P_/D

and its timing repair::

    0*    |  0 |  0 | 0 | 0 | 0 | +0.0% | -1.411 | -56.9 | -28.9 | 168 | g_lane\[2\].u_lane.product\[13\]$_DFF_P_/D
    final |  3 | 39 | 5 | 0 | 5 | +0.0% |  0.212 | -11.0 |   0.0 |   0 | g_lane\[3\].u_lane.product\[11\]$_DFF_P_/D

The flops grew by 725, mostly the lanes' pipeline registers with their
selects (about 70 per lane), the load decode stage (111) and the entry
registers (93). The cells without buffers fell from 36,276 to 36,046, and
the cell area without buffers rose from 713,689 to 758,546 um2.

Checks run
----------

* The top-level testbench with assertions, twelve runs each with zero and
  random initial values, printed ``BENCH PASS`` 24 times on this RTL and
  the top that sends the strobe two edges before the capture edge.
* ``tests/lanes/run.sh`` passed at ``LANES`` 7 to 10. The same testbench
  with assertions on passed at 7 and 10, and failed on ``window_in_range``
  when the falling case was removed from the window advance.
* Verilator lint with ``-Wall`` is clean at ``LANES`` 7 to 10 apart from
  the warnings the RTL had before (unused ``scan_in``, the unused bits of
  ``read_data`` and ``start_position``, the empty ``A_DOUT`` pin, and the
  reset read in the check of ``mbf_partition``).

Open
----

* Without ``repair_timing`` the worst path still misses by 1.4 ns (168
  endpoints, led by the interpolation), and from run to run the figure
  moves by about 1 ns with placement. After repair the stage A low sums
  still run 25 to 27 gates deep, beyond the 18 we aim for.
* The accumulate stage cannot take another stage while the sums stay in
  the fourth cycle of the period.
* Hold, the fast corner, the clock tree and routing were not run.
* Run C is the only one whose report the flow did not write.
* The element enable multiplexers were left as they are. Each holds state
  that the lanes or the fetch write only now and then, so removing one
  would need a clock gate.
