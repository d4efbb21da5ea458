Second pass: wire RC, the partition's fetch loops and the ECO stage
===================================================================

This record follows the second pass after the first full pass. Runs used 4
threads (8 for detailed route and the ECO stage) and the commit named with
each. The build folder of the first pass was kept, so the first runs
started from its databases.

Wire RC
-------

The flow's estimates and sign-off's extraction disagreed by up to 2 ns
on the first pass's databases. The causes and the fit are in the run
record "Wire RC fitted to extraction" (commit 8d1981e): every stage now
sets each level's fitted layer and cut RC, each corner's capacitance
scaled as sign-off scales its extraction, and the partition's views carry
their extraction, which the first pass's had not read back.

The fill loop (commit 8d1981e)
------------------------------

The first pass's worst path (-4.240 ns at sign-off) ran from the fetch
unit's tag register through all eight elements' window positions and back
to the fill flag. The fill target is now found in the element from a
registered fill strobe and pair. With that RTL and the fitted RC, the
partition's flow from synthesis:

.. code-block:: text

   stage            WNS ns     TNS ns    hold ns   cells    area um2
   place (est.)     -2.347     -11.5          -    51531     879578
   cts (est.)       -2.085      -8.5      0.001    53808     965428
   grt, routed      -4.628    -534.6     -0.441    53808     965428

The worst paths after the tree were the grant loop of SRAM1: element 9's
slot state, through its request and the arbiter, to port B's address and
the tag register (depth 23). The first global route kept 51 overflows
after 100 iterations at the SRAM column's south-east corner and stopped
the stage (GRT-0116); it now goes on with them (commit b210163). The run
was stopped in the setup repair after about 40 minutes, once the grant
loop had been changed.

The grant loop (commit 604dba0)
-------------------------------

The fetch unit now registers each element's request and pair and grants
from the registers, leaving out the element granted in the cycle before;
the element marks pending the slot that holds the granted pair
(Specification, Fetch and grant). The partition's 16 bench runs pass. The
partition from synthesis:

.. code-block:: text

   stage            WNS ns     TNS ns    hold ns   cells    area um2
   place (est.)     -0.525      -1.2          -    53205           -
   cts (est.)       -0.154      -0.2      0.020    55697     999482
   grt, routed      -1.532    -197.3     -0.723    55697     999482
   grt, design      -1.203    -213.3     -0.629    55763    1001046

Global route converged without overflow (42.9% of the derated resources).
The setup repair at global route ended at -0.510 ns (TNS -8.3 ns, 29
endpoints, the worst a claim of element 11's slot state from the fetch
unit's request register), adding 83 buffers, resizing 185 cells and
swapping pins on 103.

ECO stage (commit 9627ffe)
--------------------------

The stage was first tried on the first pass's routed top.

- Extraction in the same session as the repair rewrote the database's
  wires in memory: the detailed router then stopped on "non-orthogonal
  wire" errors (DRT-1010) on nets that the repair had not touched, and
  with those nets rerouted it counted about 86,000 shorts and minimum-area
  violations that never went down. Detailed routing of the unchanged
  database, with or without an incremental global route, and after each
  repair step alone, gave no such error, so extraction now runs in a
  session of its own (``flow/lib/extract.tcl``).
- Rerouting every net along guides from a fresh global route gave 0
  violations but moved the timing by up to 2 ns (setup -2.717 ns on
  ``adc_clk_q``'s recovery), so only the nets whose pins changed or moved
  are rerouted.

The result on the first pass's top (4 threads, about 12 minutes):

.. code-block:: text

   before     setup   -0.512 ns (TNS  -7.2)  hold -0.718 ns (TNS -27.0)  slew pins  2  cap pins 1
   repaired   setup    0.083 ns (TNS   0.0)  hold  0.054 ns (TNS   0.0)  slew pins  0  cap pins 1
   cells added, resized or moved: 119
   nets routed again: 235
   routed     setup   -1.297 ns (TNS  -1.3)  hold -0.033 ns (TNS  -0.0)  slew pins  0  cap pins 1

with 0 router violations and no antenna violation. All setup endpoints of
``core_clk`` met (+0.09 ns); the one miss left is ``adc_clk_q``'s recovery
from the core reset synchronizer, whose new nets the repair timed without
wire.

The partition to GDS (commit 604dba0 for the flow up to detailed route, ed7ec64 for the ECO stage's two rounds)
---------------------------------------------------------------------------------------------------------------

.. code-block:: text

   stage     time      WNS ns   TNS ns   hold ns   cells    area um2
   synth       46 s
   floorplan   13 s                                         die 1362.24 x 1304.10 um, 52.1%
   place      191 s    -0.525    -1.2 (est.)
   cts         98 s    -0.154    -0.2     0.020    55697     999482 (est.)
   grt      2,500 s    -0.644   -32.3    -0.095    56388   1,009,392
   drt      1,566 s    0 violations, no antenna violation
   eco      2,065 s    see below
   final       54 s
   abstract   155 s

The ECO stage (``reports/eco.txt``; each round starts from an extraction of
the routed database in its own session):

.. code-block:: text

   round 1    setup   -0.869 ns (TNS  -9.2)  hold -0.147 ns (TNS -0.3)  slew pins 25  cap pins 7  cells 56421
   repaired   setup   -0.192 ns (TNS  -1.0)  hold  0.050 ns (TNS  0.0)  slew pins  9  cap pins 3  cells 56514
   cells added, resized or moved: 132, nets routed again: 323
   round 2    setup   -0.462 ns (TNS  -3.9)  hold  0.043 ns (TNS  0.0)  slew pins  5  cap pins 7  cells 56537
   repaired   setup   -0.237 ns (TNS  -0.7)  hold  0.053 ns (TNS  0.0)  slew pins  5  cap pins 7  cells 56553
   cells added, resized or moved: 20, nets routed again: 71
   routed     setup   -0.562 ns (TNS  -9.2)  hold  0.051 ns (TNS  0.0)  slew pins  5  cap pins 3  cells 56560

Each round's repair reads better than its routed result, since the nets
that it splits are timed without wire until the next extraction; the
second round gained nothing on setup. The flow's last figure (-0.562 ns,
both corners loaded) is 0.21 ns worse than sign-off's (-0.357 ns, one
corner a session); its worst paths end at element 3's window registers,
sign-off's too.

The top to GDS (commit ed7ec64, on the routed partition's views)
-----------------------------------------------------------------

.. code-block:: text

   stage     time      WNS ns    TNS ns   hold ns   cells   area um2
   place       87 s
   cts        114 s    -0.823   -105.3    -0.003    12087    225260
   grt        100 s    -1.634   -176.2     0.040    12197    228518
   drt        437 s    0 violations, no antenna violation
   eco        746 s    round 1 from -0.592 ns (hold -0.027 ns, 9 slew and
                       2 capacitance pins), round 2 from -0.177 ns (clean
                       slew, capacitance and hold), routed -0.177 ns
                       (TNS -36.4 ns), hold -0.001 ns
   final       35 s

   clock trunk: u_partition0 leaf 5.193 ns against datapath 4.844 ns  error +0.349 ns
   clock trunk: datapath   1280 sinks  leaf 5.192 ns  error -0.029 ns
   clock trunk: ungated     189 sinks  leaf 5.192 ns  error -0.053 ns
   clock trunk: control     205 sinks  leaf 5.192 ns  error -0.006 ns
   clock trunk: adc_clk    offset target 1.30 ns  error +0.010 ns

Global route used 16.3% of the derated resources, with no overflow. The
flow's remaining setup misses after the ECO stage are the top's
``adc_sample`` inputs into the partitions' pins (-0.18 ns in the flow's own
constraints); sign-off, with the port budgets of its configuration, does
not see them.

Sign-off
--------

Both levels were judged on the databases above, by hand and not by
``make signoff``: the partition (``signoff run signoff/mbf_partition.toml
-j 7``, commit ed7ec64, from a checkout without the locked limits beside
it, so its lock check read N/A), and the top while the partition's DRC
ran (same command, ``-j 7``). The pending list at that commit still held
the first pass's rows, so the partition's verdict was SIGNOFF FAIL on
stale rows (hold, recovery, port skew now pass) and on its new clock slew
pin; with the rows brought up to date, ``--only slack,clocks,electrical``
gave OPEN on each.

Partition:

.. code-block:: text

   setup   -0.357 ns at slow (25 of 16,347 endpoints), fill_pair[2] to
           g_element[3].u_element.window[40]; +1.158 typ, +1.241 fast
   hold    +0.074 ns at fast, +0.164 typ, +0.313 slow
   slew    5 pins over 2.5 ns at slow, worst detour_51171_3/A 3.12 ns
   cap     3 pins: fanout15292/X 370.3 fF (300), SRAM3 B_DOUT[25] 132.1 fF
           against the macro's 64 fF at every corner
   clocks  port skew 0.380 ns (0.5); clock slew 333 ps (150) at typ on one
           flop, g_element[1].u_element.window[63], which the tree left on
           a level-8 net with leaf buffers, 570 um from its driver
   DRC     pass, 2,689 s on 7 threads (density not checked); LVS pass;
           routing, antenna, grid, IR (0.254%) pass; power 130.97 mW
   mutants 25 of 30 (26), 19 of 20 control (14)

Top (on the routed partition's views; the partition's verdict was
written before the top's LVS and level checks ran):

.. code-block:: text

   setup   -0.053 ns at slow in func (1 of 5,262 endpoints), the port
           scan_in[6] to u_partition3/scan_in[0]
   hold    met in func at every corner; -0.038 ns at fast in shift (1 of
           5,149 endpoints), s_axi_araddr[8] to request_entry[5]
   recovery, slew, capacitance, port skew: pass
   clocks  clock slew 404 ps (150) at typ on the three regional gates'
           enable flops at the far ends of the ungated tree
   IR      0.11%; routing, antenna, grid pass
   mutants 29 of 30 (1 proved equivalent), 18 of 20 control
   DRC, LVS, levels, record: not ended when this record was written.
           DRC's front-end tables took 3,330 s on 7 threads; its metal
           tables and the extra decks were still running after 90
           minutes, and LVS had extracted but not compared

The project's checks
--------------------

Run with the commands of ``scripts/signoff.sh`` on the same databases:

.. code-block:: text

   scan shift, partition (2 chains of 4,042 and 4,043 flops)   pass, 217 s
   scan shift, top (10 chains of 4,042 to 4,043 and 835 flops)  pass
   four-state reset                                             pass, 50 s
   clock targets                                                miss
   clock arrival table                                          61 points
   flat timing                                                  miss
   flat timing and chain tracer bad inputs                      pass (each failed)

Clock targets, routed top with the partitions' leaves from their views
(an estimate):

.. code-block:: text

   figure                             slow        fast       target
   core_clk insertion delay           5.099 ns    2.218 ns   <= 5.1
   skew within a partition            0.807 ns    0.466 ns   <= 0.6
   skew across the block              0.894 ns    0.469 ns   <= 0.8
   partition clock pin spread         0.029 ns    0.003 ns   <= 0.25
   adc_clk_out spread                 0.074 ns    0.039 ns   <= 0.4
   adc_clk_out after the leaf edge    0.221 to 0.323 ns   -0.241 to -0.201 ns   0 to 2.5
   flops behind regional gates        98.85%                 >= 90

The partition's leaves span 1.519 to 2.326 ns from its clock pin at slow
in its view. Which sink sets the early end was not traced; the flop on a
level-8 net that also breaks the clock slew limit is a likely one. At the fast corner ``adc_clk_out`` now leaves before
the partitions' leaf edge: the partition's tree is longer than in the first
pass, and the top's ``adc_clk`` offset (1.3 ns at slow) was not retuned.

Flat timing (both levels' final netlists, each corner's scaled SPEF):

.. code-block:: text

   func   slow  setup -0.562 ns (TNS -36.5)  hold 0.037 ns   MISS
   func   typ   setup  1.307 ns              hold 0.043 ns   PASS
   func   fast  setup  1.930 ns              hold 0.028 ns   PASS
   shift  slow  setup 17.106 ns              hold -0.007 ns  MISS
   shift  typ   setup 18.091 ns              hold -0.064 ns  MISS
   shift  fast  setup 18.584 ns              hold -0.177 ns  MISS

The func setup miss is the partition's element 3 window path in all four
instances, 0.21 ns worse than in the partition's own sign-off (its clock
arrives through the top's trunk). The shift hold misses are the AXI inputs
into ``request_entry`` and the AXI slave's staging registers, which the
flow does not time in shift mode. In the first pass func hold missed by
0.620 ns at slow; it is met now.
