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
