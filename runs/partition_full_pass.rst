First full pass of the partition
================================

This pass took ``mbf_partition`` from the RTL through the clock tree,
global route and detailed route, on the square outline that gives the block
its 3.5:1 shape, with both scan chains stitched. It is the first run past
placement, so it is also the first with hold, overflow and routed figures.

Outline
-------

The partition was 1131.84 by 1512.00 um, which put the block at 4628 by
1716 um (2.7:1). The partition now takes 17 strap pitches less the channel,
1285.44 um, and its height follows from the area at 52%, 1330.56 um
(derivation in ``doc/flow.rst``). The top then comes to 5242.56 by
1534.68 um, 3.42:1. ``make check-floorplan`` passes at both levels
(``utilization 52.2%`` in the partition, ``15.8%`` at the top).

On the new outline alone, before scan, placement met setup at +0.209 ns.
Stitching the chains cost 50 ps (+0.159 ns). At the top, placed on the
views of this placed partition, four paths miss:

.. code-block:: text

   -1.073   1      u_partition2/scan_out[0]      scan_out[4]
   -0.926   3      u_partition3/scan_out[0]      scan_out[6]

The partition's ``scan_out`` now comes from a flop instead of a tie cell.
Both levels time ``scan_out`` against ``core_clk`` in ``func`` as well,
with 4.0 ns of output delay in the partition and 3.8 ns at the top, and the
two budgets leave no time for the wire across the top. The top's own paths
still have +0.215 ns. Sign-off times the scan ports in ``shift`` only, so
the constraints of both levels should do the same.

Scan chains
-----------

Two chains of 3,916 and 3,917 flops run from ``scan_in[k]`` to
``scan_out[k]`` and end on ordinary state registers (``entry_pointer[15]``
and ``change[216]``), never on ``u_reset_sync.first_stage``. The floorplan
check traces both chains through the scan inputs and reports
``scan chains: 3916 and 3917 flops``. To see the trace fail, one scan
input of chain 1 was disconnected in a copy of the placed database:

.. code-block:: text

   MISS chain 1 ends after 3289 flops without reaching scan_out[1]
   MISS chain lengths 3289 and 3916 are not balanced
   MISS 628 of 7833 scan flops are on no chain

Our first stitch also recorded the chains in the database as scan chain
objects. Those have no name from Tcl, and ``write_def`` then wrote a
``SCANCHAINS`` section that KLayout could not read, which stopped the place
stage's picture. The chains are no longer recorded, and the check traces
the netlist instead.

Global route overflow
---------------------

The first global route of the square partition did not converge:

.. code-block:: text

   Metal2          116048         83951           72.34%             1 /  1 / 472
   Metal4          288673        110309           38.21%             1 /  2 / 2036
   Total           965136        451890           46.82%             8 /  4 / 2634
   [ERROR GRT-0116] Global routing finished with congestion.

The layers are only half used. Every one of the 2,579 congested gcells lay
inside the SRAM column (x below 718 um), and 2,484 of them had a vertical
capacity of 0 with one wire on them. The SRAMs block Metal2 to Metal4, so
no wire can run north or south across one. The placer does not know that,
and it had put cells of one net on both sides of an SRAM inside the column,
such as a fanout buffer at (170, 926) in band B whose loads stand at
(71, 1210) in the north band. The router would have had to go 650 um east
to the logic column and back, and it never found that detour. Lighter layer
adjustments (Metal2 0.45, Metal3 0.35) left 1,647 overflows, 120 iterations
left 5,284, and the ``-use_cugr`` router left 817.

The place stage now splits such nets right after global placement: the
loads in every other band move behind a buffer of their own, just east of
the column (``flow/lib/detour.tcl``). 381 nets took 402 buffers, and global
route then converged with no overflow:

.. code-block:: text

   Metal2          116048         86816           74.81%             0 /  0 /  0
   Metal4          288673        101413           35.13%             0 /  0 /  0
   Total           965136        432103           44.77%

Timing after the split
----------------------

The split makes the detours visible to timing, and placement no longer met
setup (-2.449 ns before the tree, four endpoints). The worst path runs from
an element's slot state through SRAM1's fetch and grant loop and crosses
the SRAM1 and SRAM2 stack five times:

.. code-block:: text

   2.720  g_memory[1].u_fetch.tag_element[2]$_DFF_PN0_/Q
   3.244  detour_48188_3/X                 721.9    801.4
   4.141  _44322_/Y                        410.4    808.9
   4.760  detour_13714_1/X                 737.3    396.9
   ...
  10.368  detour_149_3/X                   732.0    790.0
  10.391  g_memory[1].u_fetch.fill_valid$_DFF_PN0_/D

SRAM1 serves elements 8 to 15 and faces band A, but the placer put part of
its fetch logic, and the state of elements 10 and 13, in band B, because in
the column the two bands look only 320 um apart. The loop has to close in
one cycle, so it cannot carry such detours. The fix is to keep each
subaperture's logic on its own side of the SRAM1 and SRAM2 stack. We have
not done it in this pass. The synthesized netlist is flat, so only the
flops carry their unit's name, and a placement region would have to take
their gates by connectivity.

The tree and its repair then gave -1.568 ns and +0.028 ns of hold. At
global route the clock nets cross the SRAMs as well, since the tree builder
places its buffers around the macros but does not route around them. Hold
fell to -0.662 ns at the scan inputs before antenna repair and -0.520 ns at
SRAM3's write data after it. The repair round that the grt stage first
held for such misses stopped with ``GRT-0232`` (congestion too high) in the
incremental route, so the stage now repairs nothing and only judges.

Detailed route
--------------

Detailed route on 8 threads took 993 s and reached no violation after four
passes (13,623, 1,907, 1,407, 10, 0). ``check_antennas`` then found 9
nets; one ``repair_antennas`` round added 20 diodes, and a second detailed
route ended at 0 violations and 0 antenna violations. The routed partition
has 3,219,760 um of signal wire and 394,521 vias, with nothing above
Metal5. The final stage placed 82,682 fill cells and streamed the GDS in
18 s, and the three timing views, written from extracted parasitics of
the routed database, took 91 s.

The floorplan check also passes on ``final.odb`` once it looks through hold
delay cells and past antenna diodes. Before that it reported 81 ports
without a buffer of their own and chains that ended after 0 and 1,586
flops, because hold repair had put a delay cell at each of those ports and
on many scan inputs.

.. image:: images/mbf_partition_route.png
   :width: 50%

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Placement only, 1131.84 um wide
     - Square, this pass
     - Note
   * - Die
     - 1131.84 x 1512.00 um
     - 1285.44 x 1330.56 um
     -
   * - WNS, placed (est.)
     - +0.198 ns
     - -2.449 ns
     - +0.159 ns before the split
   * - TNS, placed (est.)
     - 0 ns
     - -7.6 ns
     -
   * - WNS, clock tree (est.)
     - not run
     - -1.568 ns
     - slow and fast loaded
   * - Hold, clock tree (est.)
     - not run
     - +0.028 ns
     -
   * - WNS, global route (est.)
     - not run
     - -2.136 ns
     - after antenna repair
   * - TNS, global route (est.)
     - not run
     - -37.8 ns
     -
   * - Hold, global route (est.)
     - not run
     - -0.520 ns
     -
   * - Overflow, global route
     - not run
     - 0
     - 2,634 without the split
   * - WNS, routed
     - not run
     - -4.508 ns
     - sign-off, extracted, slow
   * - TNS, routed
     - not run
     - -304.6 ns
     - sign-off, slow
   * - Hold, routed
     - not run
     - -0.305 ns
     - sign-off, fast
   * - Cell area
     - 854,013 um2
     - 955,793 um2
     - routed, without fill
   * - Cells
     - 48,790
     - 53,166
     - routed, without fill
   * - DRC, detailed route
     - not run
     - 0
     - router's own check
   * - Antenna violations
     - not run
     - 0
     - after 20 diodes

Stage times: synth 38 s, floorplan 10 s, place 103 s, cts 61 s, grt
247 s, drt 993 s, final 18 s and abstract 91 s. The failed global route
without the split took about 14 minutes in 50 congestion iterations.

Sign-off
--------

``signoff run signoff/mbf_partition.toml -j 8 --only
function,logic,timing,layout,project`` read ``final.odb`` and
``final.gds`` and ended ``SIGNOFF FAIL``, with 21 checks passed and
crossings, slack, clocks, electrical, sdc and record failed. The decks ran
apart (``--only decks``, with their own output folder), and lvs passed with
10 of 10 items, the SRAMs taken as the kit's black boxes. The drc check had
not finished when this record was written. Its front-end, back-end and
well rules and four of its six parts of extra rules had finished with no
marker, and two parts of extra rules were still running. The failing
items:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check, item
     - Figure
     - Cause
   * - slack, setup/func/slow
     - -4.508 ns, 340 of 15,843 endpoints, -304.6 ns in all
     - fetch and grant loops across the SRAM1 and SRAM2 stack
       (``g_memory[1].u_fetch.tag_element[0]`` to ``fill_valid``), no
       repair after global route
   * - slack, hold/func and hold/shift, all corners
     - -0.305 ns (fast), 48 endpoints, worst
       ``g_element[11].u_element.window[18]`` to
       ``g_element[13].u_element.window[66]/SCD``
     - clock and scan wires detour around the SRAMs after the tree's
       hold repair
   * - electrical, slew (slow, typ, fast), both modes
     - 257 pins at slow, worst ``detour_22648_3/A`` 5.847 ns (limit 2.5)
     - detour buffers of ``sg13g2_buf_1`` and other drivers on routed
       detours, with no repair after routing
   * - electrical, capacitance (all corners), both modes
     - 82 pins at slow, worst ``_63655_/Y`` 500.6 fF (limit 300)
     - as above
   * - clocks, port_skew/func (slow, typ)
     - 0.665 ns at slow (limit 0.5), 66 of 520 port registers
     - ``u_capture.sample`` flops at 2.665 ns against a mean arrival of
       1.999 ns
   * - clocks, slew/func and slew/shift (typ)
     - 164.7 ps (limit 150), one pin,
       ``g_element[1].u_element.window[71]/CLK``
     - one leaf net of the tree
   * - crossings, unlisted/func
     - 386 crossings without a ``[[crossing]]`` entry
     - ``adc_sample`` (``adc_clk``) into ``u_capture.sample`` and
       ``rst_n`` into ``u_reset_sync``, which the configuration does not
       list yet
   * - sdc, input_delay/func and output_delay/func
     - ``scan_in[0:1]``, ``scan_out[0:1]``
     - the SDC times the scan ports in ``func``, the port table only in
       ``shift``
   * - sdc, input_delay/shift
     - ``adc_sample``, 384 ports, [2.999, 5.799] ns against the pin edge
       (needs min at most 1, max at least 3.8)
     - the shift mode's sample delays are taken on ``core_clk``
   * - record
     - no row for ``mbf_partition`` in ``runs/signoff.csv``
     - no run with ``--record`` yet

Passed: lock, design, size, structure, placement, equiv, antenna, grid,
bench, macros, routing (0 router violations), coverage, gatesim,
parasitics, corners, power (126.5 mW), rtl, mutants, ir (0.30% against
1.5%), exceptions and constrained. The clock reaches the flops at 2.00 ns
at the slow corner against the 1.5 ns planned for the partition's tree, and
the skew figure is 0.838 ns.

Not checked
-----------

* The drc verdict is open until the decks run ends.
* The top was placed on this partition's placed views and was not taken
  past placement. Its clock trunk comes with its own ``build_clock_tree``.
* After the run, three script edits were made that the results above do
  not include: the obsolete ``-balance_levels`` flag was taken out of the
  tree flags, ``repair_antennas`` after detailed route runs one iteration
  (``GRT-0121``), and a comment in ``detour.tcl`` moved. Placement has
  been run again since, with the same result (50,591 cells, -2.449 ns),
  and a new ``make`` runs the stages from the clock tree on.

DRC
---

A later run of the kit's deck alone on the same GDS
(``signoff run signoff/mbf_partition.toml --only drc``, 1,812 s on 12
cores) found no marker in the main or the extra rules. Density was not
checked.
