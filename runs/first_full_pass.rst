First full pass at both levels
==============================

This record follows both levels from a clean build to GDS and sign-off. The
build folder of the earlier sessions was gone, so every stage was run
again from the committed files. The runs below used 4 threads (8 for
detailed route) unless stated, and the commit named with each.

The top before the partition was routed
---------------------------------------

The top was taken through its clock tree and routing on views of the
partition written before the partition's routing, so that the top's flow
could be tried while the partition routed. Four faults were found and
fixed on the way.

Views from the placed partition
   With ``PARTITION_SOURCE=3_place`` the partition's clock pin drives all
   7,833 flops as one net with estimated parasitics, so the view's clock
   tree path is several nanoseconds long. The top's trunk script then
   stopped: ``core_trunk_datapath_tap_clk is still 5.281 ns short after 12
   delay cells``. The views can now be written from the clock-tree
   database (``PARTITION_SOURCE=4_cts``), with the clock propagated
   (commit db07c6f).

The forwarded clock in the views
   The views were written with ``adc_clk`` as a clock, so its path to
   ``adc_clk_out`` became a ``rising_edge`` arc of the model. The top's
   generated ``adc_clk_out`` clocks could not trace it (``STA-1062 ...
   missing paths from master clock adc_clk``), their latency read zero,
   and the top's hold repair on ``adc_sample`` stopped with ``RSZ-0060 Max
   buffer count reached`` after 2,356 buffers, at -2.416 ns. The views now
   leave that clock out and carry a ``combinational`` arc (commit db07c6f).

Two corners in one session
   With slow and fast loaded together, the ``adc_clk_out`` clocks took the
   other corner's latency: the top's tree stage found 1,672 hold misses
   and ended at -0.850 ns (TNS -942.0 ns) after legalization. One
   session at the fast corner alone read +0.998 ns on the worst sample
   port. The flow now leaves the hold paths from these clocks out of its
   own repair (``flow_hold_exempt_clocks``); sign-off and flat timing judge
   them one corner at a time (commit 5d97bb6).

The south strip
   With 40 um of rows above the beam table, global route on the top
   overflowed 1,617 times, most of it horizontal, in x 2,200 to 2,700 um
   and y 0 to 400 um around the beam table (Metal2 289, Metal3 797, Metal4
   52, Metal5 459, TopMetal1 20). The nets in the overflowed cells were
   mostly the load buses (``load_pointer``, ``load_rate``), the
   combiner's held sums and the beam table's read data: the strip carries
   every east-west net of the top, and over the beam table only Metal5 runs
   east-west. Two runs were tried from the same tree:

   .. list-table::
      :header-rows: 1
      :widths: 40 30 30

      * - Figure
        - Lighter adjustments (Metal2 0.3, Metal3 0.25, Metal5 0.1)
        - 110 um of rows above the table
      * - Die
        - 5242.56 x 1534.68 um
        - 5242.56 x 1602.72 um (3.27:1)
      * - Global route
        - converged after 39 extra iterations
        - converged
      * - WNS / hold at global route
        - -14.543 / -9.686 ns
        - -0.045 / -0.367 ns
      * - after repair at global route
        - -7.124 / -4.990 ns (repair_design), stopped
        - +0.089 / +0.058 ns

   The lighter adjustments let global route converge only by long
   detours, which the timing shows. The taller strip was kept (commit
   5269f7b).

With the taller strip the top, on the partition's clock-tree views
(partition commit 1e1bec9 flow, estimated parasitics inside the views):

.. code-block:: text

   stage   WNS ns   TNS ns   hold ns   cells   area um2
   place    0.053      0.0        -    11265     196946
   cts      0.069      0.0     0.045   11850     224601
   grt      0.089      0.0     0.058   11960     225419

   clock trunk: datapath   1280 sinks  leaf 4.713 ns  error -0.041 ns
   clock trunk: ungated     189 sinks  leaf 4.713 ns  error -0.046 ns
   clock trunk: control     205 sinks  leaf 4.713 ns  error +0.016 ns
   clock trunk: adc_clk    offset target 1.30 ns  error -0.007 ns

Global route used Metal3 at 28% and Metal5 at 21%, with no overflow.
Detailed route on 6 threads ended with 0 violations and no antenna
violation. The top's own chains hold 835 flops each, with four lockup
latches:

.. code-block:: text

   lockup latch         from tree                        to tree
   scan_lockup8_0       u_clock_root.u_ctl_clk_mux.u_cell core_clk
   scan_lockup8_1       core_clk                         u_clock_root.u_gate_datapath.u_cell
   scan_lockup9_2       u_clock_root.u_gate_datapath.u_cell u_clock_root.u_ctl_clk_mux.u_cell
   scan_lockup9_3       u_clock_root.u_ctl_clk_mux.u_cell core_clk

Where the partition's units are placed
--------------------------------------

The partition is placed without regions for this pass (commit 1e1bec9).
The placement met -2.449 ns, as in the earlier session, and the same
paths miss: the fetch and grant loop of SRAM1. To see why, the mean and
the extent of each unit's cells were read from ``3_place.odb`` (cells that
carry their unit's name: flops and kept cells). SRAM0 to SRAM3 stand at
x 4.9 to 707.7 um and y 83 to 220, 480 to 617, 624 to 761 and 1013 to
1150 um; SRAM0 and SRAM2 face north, SRAM1 and SRAM3 south, so band A
(y 230 to 470) serves SRAM0 and SRAM1 (elements 0 to 15) and band B
(y 771 to 1003) serves SRAM2 and SRAM3 (elements 16 to 31).

.. code-block:: text

   unit            mean x, y (um)    y extent (um)   lane
   g_element[0-4]  517-538, 122-144   8 to 340        0
   g_element[5-9]  489-496, 344-360   181 to 465      1
   g_element[10-14] 545-552, 632-637  8 to 1232       2
   g_element[15-19] 718-736, 708-717  174 to 998      3
   g_element[20-23] 788-792, 866-870  507 to 1244     4
   g_element[24-27] 1177-1181, 984-988 593 to 1240    5
   g_element[28-31] 914-919, 1022-1023 677 to 1300    6
   g_memory[0]      362, 253          83 to 367
   g_memory[1]      353, 468          431 to 816
   g_memory[2]      384, 777          624 to 854
   g_memory[3]      389, 992          941 to 1092
   u_capture        570, 1261         1160 to 1319
   u_sum            805, 528          363 to 907

Each element sits with the lane that reads its window, not with the SRAM
that holds its history: elements 0 to 4 lie in the south band below SRAM0,
and elements 10 to 14 of SRAM1 spread over the whole height, between the
capture unit to the north and their lane and SRAM. The fetch unit of
SRAM1 reaches their window state across the SRAM stack, and that is the
loop that misses. The placement regions of commit 370439e put each
subaperture on the side of its SRAMs and met setup after the tree, but
their global route did not converge.

The region placement's global route was run again at this session's flow
(50 extra iterations, then rounds with the clock nets' non-default rule
dropped). It stopped with the same 1,285 overflows. Counted by place, most
of the overflow is vertical, at x 0 to 600 um and y 1,000 to 1,100 um: the
pin row of SRAM3 and the top rows of band B under it (Metal4 878 of the
1,285). A second attempt kept a 15 um strip free of cells along each
SRAM's pin row, beyond the halo, from global placement on; legalization
then failed (``DPL-0036``, element 0's pointer flops), and it was not
pursued. A third gave global placement ``-routability_use_grt``, so that
its congestion estimate would see the SRAMs' blocked layers; the placement
came out the same (50,842 cells, -0.811 ns), since the routability mode
never engaged, and the run was stopped before global route.

The routed partition
--------------------

Flow of commit a7d9d43 (the partition's inputs are the same from 95ba2a9
on), 4 threads, 8 for detailed route. Global route converged without
overflow. The new repair at global route (``reports/grt_repair.txt``):

.. code-block:: text

   step         WNS ns       TNS ns    hold ns  hold TNS ns    cells     area um2
   routed       -1.122        -22.7     -0.662        -17.9    52877       954198
   design       -1.304        -22.1     -0.569        -16.4    52900       954717
   timing       -1.021         -2.4     -0.121         -0.9    53205       959758
   antennas     -1.021         -3.1     -0.121         -1.2    53398       960808

Stage times: place 130 s, cts 88 s, grt 2,727 s (most of it the setup and
hold repair with incremental rerouting), drt 1,093 s (0 violations, no
antenna violation after it), final 42 s, abstract 97 s. A first run of the
same stage exited with status 1 right after writing its reports, with its
standard output lost (it then went to ``/dev/null``); the same stage,
started again on the same database, wrote ``5_grt.odb`` and went on. The
cause was not found. Stage output now goes to ``build/LEVEL/STAGE.stdout``.

Sign-off, ``signoff run signoff/mbf_partition.toml -j 4`` on this build:

.. code-block:: text

   PASS  lock design size structure equiv crossings antenna placement grid
         routing lvs parasitics corners macros bench power exceptions
         constrained sdc ir coverage rtl gatesim mutants
   OPEN  electrical   7 of 19 items passed
   FAIL  slack        30 of 36 items passed
   FAIL  clocks       9 of 11 items passed

   fail setup/func/slow_1p08V_125C: -4.24 ns, g_memory[1].u_fetch.tag_element[0]$_DFF_PN0_/Q
        to g_memory[1].u_fetch.fill_valid$_DFF_PN0_/D; 214 of 15843 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.081192 ns, u_reset_sync.second_stage$_DFF_PN0_/Q
        to sum_sub1[16]$_DFFE_PN0P_/RESET_B; 24 of 966 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.18085 ns, u_capture.sample[0][168]$_DFFE_PP_/Q
        to u_capture.sample[0][100]$_DFFE_PP_/SCD; 9 of 15841 endpoints miss
   fail slew/func/slow_1p08V_125C: 163 pins over; worst wire2628/A 4.518 ns (at most 2.5)
   fail capacitance/func/slow_1p08V_125C: 51 pins over; worst _63633_/Y 437.4 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.58438 ns (at most 0.5),
        u_capture.sample[0][144]$_DFFE_PP_/CLK at 2.549, mean 1.965; 8 of 520 port registers over
   fail pending/slew/*: nothing fails under the pending row mbf_partition:clocks:slew/*

The clock slew at the typical corner now passes, so its pending row is
gone. Setup reads 3.2 ns worse at sign-off than the flow's global-route
estimate (-1.021 ns), and slew and capacitance that the repair at global
route had met fail after extraction: the flow's estimate of the nets that
run around the SRAM column is far too short. The same happened in the
first pass (-2.1 ns at global route, -4.5 ns at sign-off). The flat timing
below, on the flow's own extraction, reads -3.488 ns on the same loop.

The partition's scan shift simulation on the routed netlist
(``scripts/scan_shift_sim.sh build/mbf_partition/final.v mbf_partition``)
passed: chains of 3,916 and 3,917 flops, not inverting.

The routed top
--------------

On the routed partition's views the top's tree first came out with its
datapath 0.436 ns after the partitions' leaves (the trunk script could
only add delay), and sign-off's clock targets then read 0.984 ns of skew
across the block at the slow corner. The trunk now delays the partitions'
pins to the datapath tree first (commit 6255b77). Sign-off of that top
then found 7.2 ns of slew on the partitions' ``test_mode`` pins, which the
SDC's case analysis had kept from ``repair_design``, two capacitance
misses on routed nets, two AXI exceptions that the interface note
specifies (address bits [1:0] not read, ``BRESP[0]`` always 0) and the two
reset synchronizers without ``[[crossing]]`` entries. The top's tree stage
now repairs ``test_mode`` with its case analysis lifted and with 30% slew
and 40% capacitance margins, and the sign-off configuration lists the
rest (commit 08412da).

The top at that commit, 4 threads, 8 for detailed route:

.. code-block:: text

   stage   WNS ns   TNS ns   hold ns   cells   area um2     time
   place    0.053      0.0        -    11254     196946    107 s
   cts     -0.126     -1.1     0.039   11972     220644    134 s
   grt      0.044      0.0     0.007   12092     221580    105 s
   drt      0 violations, no antenna violation             811 s

   clock trunk: u_partition0 leaf 4.553 ns against datapath 4.560 ns  error -0.007 ns
   clock trunk: datapath   1280 sinks  leaf 4.551 ns  error +0.009 ns
   clock trunk: ungated     189 sinks  leaf 4.551 ns  error +0.009 ns
   clock trunk: control     205 sinks  leaf 4.551 ns  error -0.002 ns
   clock trunk: adc_clk    offset target 1.30 ns  error +0.017 ns

``scripts/clock_targets.tcl`` on the routed top, with the flow's
extraction (``final.spef``) and the partition's leaves taken from its
views, met every target at both corners:

.. code-block:: text

   figure                               slow        fast      target
   core_clk insertion delay             4.737 ns    2.110 ns  <= 5.1
   skew within a partition              0.230 ns    0.104 ns  <= 0.6
   skew across the block                0.711 ns    0.311 ns  <= 0.8
   partition clock pin spread           0.036 ns    0.027 ns  <= 0.25
   adc_clk_out spread                   0.074 ns    0.052 ns  <= 0.4
   adc_clk_out after leaf edge          0.363 to 0.467 ns  0.104 to 0.166 ns  0 to 2.5
   flops behind regional gates          98.815 %              >= 90

Sign-off of the top (``--only`` every check but bench, mutants, coverage,
gatesim, rtl and drc, which the full run below covers):

.. code-block:: text

   PASS  lock size design equiv structure crossings placement antenna
         parasitics corners grid routing power macros exceptions
         constrained sdc ir
   FAIL  electrical   15 of 19 items passed
   FAIL  slack        28 of 36 items passed
   FAIL  clocks       10 of 13 items passed

   fail setup/func/slow_1p08V_125C: -0.31004 ns, sample_strobe$_DFFE_PN0P_/Q
        to coded_ch0[20]$_DFFE_PN0P_/D; 14 of 5263 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.67925 ns, memory_data[46]$_DFFE_PP_/Q
        to u_beam_table.u_memory/A_DIN[46]; 79 of 5256 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.13504 ns, rx_start[1]$_DFFE_PN1P_/Q
        to u_sequencer.fill_last[1]$_DFF_PN0_/D; 18 of 5149 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.18081 ns, u_core_reset_sync.second_stage
        to u_clock_root.adc_clk_q$_DFF_PN0_/RESET_B
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _09653_/A 2.523 ns (at most 2.5)
   fail capacitance/func/slow_1p08V_125C: 1 pin over; core_trunk_ungated_delay3534/X 304.8 fF
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.55745 ns (at most 0.5),
        u_clock_root.u_gate_partition3.enable$_DFFE_PN1P_/CLK at 4.719, mean 4.161
   fail slew/func/typ_1p20V_25C: 367.12 ps (at most 150),
        u_clock_root.u_gate_partition3.enable$_DFFE_PN1P_/CLK; 3 of 1674 pins over

Estimated against extracted wires
---------------------------------

Every level missed at sign-off what the flow's own estimate met. To see
where, the routed top was timed twice at the slow corner in one session
each way: with the platform's wire RC over placement estimates, and with
the flow's extraction (``final.spef``):

.. code-block:: text

   clock pin                                       estimate   extracted
   u_beam_table.u_memory/A_CLK                        3.490       3.480
   memory_data[46] (control tree)/CLK                 4.589       3.745
   u_partition0/core_clk                              3.043       2.763
   u_partition3/core_clk                              3.046       2.782
   u_gate_partition3.enable/CLK (ungated tree)        4.897       4.737
   sample_strobe/CLK (datapath tree)                  4.595       4.544
   coded_ch0[20]/CLK (datapath tree)                  4.498       4.130
   worst setup / hold                        -0.147 / +0.072   -0.062 / -0.620

The estimate makes the long clock wires slower than extraction does, by
0.84 ns on the control tree, and the trunk script balances the trees on
that estimate, so the control tree comes out early and the beam table's
inputs miss hold. In the partition it goes the other way on the data
nets around the SRAM column (-1.021 ns estimated at global route, -4.24 ns
at sign-off). The partition's routed database, timed the same two ways,
gives -1.549 ns on ``g_memory[1].u_fetch.fill_valid`` with placement
estimates and -3.488 ns with the extraction: the routed nets of that loop
detour around the SRAMs far beyond their estimated length. The next step
is to balance the trunk and judge the levels
on extracted parasitics: fit the flow's wire RC to the extraction, and add
a scripted repair stage on the routed database (slew, capacitance, hold,
trunk delays) before sign-off.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads both levels' final netlists, the top's
``final.spef`` and the partition's on each of its four instances, and the
top's SDC, in OpenSTA, one mode and corner a session. In ``make signoff``
(below) it missed in every mode and corner:

.. code-block:: text

   flat timing func   slow  setup   -3.488 ns (TNS -143.8)  hold   -0.620 ns (TNS -25.9)  MISS
   flat timing func   typ   setup    0.477 ns (TNS 0.0)     hold   -0.375 ns (TNS -22.0)  MISS
   flat timing func   fast  setup    1.735 ns (TNS 0.0)     hold   -0.240 ns (TNS -19.8)  MISS
   flat timing shift  slow  setup   17.503 ns (TNS 0.0)     hold   -0.733 ns (TNS -25.5)  MISS
   flat timing shift  typ   setup   18.409 ns (TNS 0.0)     hold   -0.555 ns (TNS -25.5)  MISS
   flat timing shift  fast  setup   18.870 ns (TNS 0.0)     hold   -0.423 ns (TNS -26.4)  MISS

The setup miss is the partition's fetch loop inside ``u_partition0`` to
``u_partition3``; the hold misses in ``func`` are the beam table's inputs
(``u_beam_table.u_memory/A_DIN``, -0.62 ns at slow), and in ``shift`` the
AXI outputs (``s_axi_rresp[0]``, -0.73 ns at slow). The script's bad-input
case (``tests/cases/flat_timing_broken.sh``: a missing SPEF, and an SDC
line that matches nothing) failed both times, as it must.

``make signoff`` from a clean checkout
--------------------------------------

A clone of commit a7d9d43 with an empty build folder ran ``make signoff``.
It built both levels (partition: synth 34 s, floorplan 10, place 118, cts
76, grt 2,569, drt 1,109, final 32, abstract 92; top: 8, 4, 78, 170, 60,
434, 21). Its results were the same as those of the working build, step
for step, at a fixed thread count. The top's clock script changed twice
after that (commits 6255b77 and 08412da), so the clone was brought to each
commit and ``make signoff`` run again; each time the content stamps
rebuilt only the top, from its placement, and the last build is at commit
f11eb04. Sign-off then ran at that commit, the two levels side by side:

.. code-block:: text

   mbf_partition  SIGNOFF OPEN (not signed off): 25 passed; open: slack, clocks,
                  electrical, record; drc passed in 2,386 s (-j 7, density not checked)
   mbf_top        open: slack, clocks, electrical; lvs error (see below);
                  drc not finished (see below)

   PASS clock_table (21 s)          PASS clock_targets (23 s)
   PASS reset_x (44 s)              PASS scan_shift_partition (253 s)
   PASS scan_shift_top (1,310 s)    PASS flat_timing_selftest (94 s)
   FAIL flat_timing (773 s)

Every partition miss stands on the pending list, so its verdict is OPEN
rather than FAIL. The top's ``lvs`` check ended in an error on that run:
``inside/mbf_partition: nothing shows that this macro is clean``, because
the partition's run, side by side with it, had not yet written its
verdict. Run again afterwards in the same clone
(``signoff run signoff/mbf_top.toml --only lvs,levels``), ``lvs`` passed
(11 of 11 items, 471 s) and ``levels`` was open, as the partition's
verdict is (``report.json says OPEN [open: listed at the block's
level]``).

The top's ``drc`` check had not finished when this record was written: the
kit's main deck had reached its GatPoly rules after 32 minutes, and its
extra decks had run for over an hour, on 7 threads, against 40 minutes for
the whole check on the partition. The top's GDS has therefore not been
checked for DRC in this session. The top's ``levels`` check reads the partition's verdict,
which a side-by-side run writes only at its end, so ``scripts/signoff.sh``
now judges the partition first (commit after f11eb04); the run above
predates that.
