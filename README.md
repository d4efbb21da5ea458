# Patchouli-MBF

Patchouli-MBF is the receive micro-beamformer and coded channel multiplexer
of one die of a matrix-probe ASIC, in IHP SG13G2 at 133.33 MHz. Every 37.5 ns
it takes 128 12-bit element samples from the ADC array to its north, delays
each element by a dynamically focused fractional amount read from history
SRAMs, sums the elements into eight 16-element subapertures, and folds the
eight sums onto two 22-bit cable channels with per-subaperture sign codes.
The block `mbf_top` holds four hardened partitions `mbf_partition` (four
two-port SRAMs each), a single-port beam table, the beam engine, the receive
sequencer, the code generators and an AXI4-Lite port, around a gated clock
trunk.

![mbf_top after routing](runs/images/mbf_top_route.png)

*`mbf_top` routed, 5549.76 x 1576.26 um (3.52:1): the four partitions in a
row under the north port band, the beam table and the top's logic in the
south strip (run record of the second pass). The routed partition is in
runs/images/mbf_partition_route.png.*

## Status

The design is **not signed off**. The RTL was **frozen at commit 604dba0**;
from there on an RTL change needs a reason from a report, a review or a
failing test. Since then the grant loop closes in one cycle again, as the
requirements ask, with port B's address registered after the grant
(Specification, Fetch and grant). That RTL has not yet been taken through
the flow, so the layout figures below are those of commit 604dba0. The
outline that 52% utilization gives for commit 604dba0 is derived in
doc/plan.rst (Outline at 52% utilization): `mbf_partition` 1362.24 x
1304.10 um, `mbf_top` 5549.76 x 1576.26 um.

Both levels were rebuilt in the second pass (runs/second_pass.rst) with
wire RC fitted to extraction, the partition's two fetch loops cut into one
trip a cycle, and a scripted ECO stage on the routed database. What fails
stands in `signoff/pending`, with its figure and cause.

* The partition misses setup by 0.357 ns at the slow corner (25
  endpoints: the fill strobe into the element's window registers), against
  4.240 ns in the first full pass. Hold, recovery and port skew now pass.
  Five pins miss the slew limit, three the capacitance limit (one of them
  an SRAM output against the macro's own 64 fF), and one flop's clock pin
  the clock slew limit. Its mutant draw catches 26 of 30 against 26, 24 of
  them by the main bench alone.
* The top misses setup by 0.053 ns on one scan input in `func` and hold by
  0.038 ns on one AXI input in `shift`, and three gate-enable flops miss
  the clock slew limit. Setup and hold of its own paths, recovery, slew,
  capacitance and port skew now pass.
* These sign-off runs and the project's checks were run on the built
  databases by hand, not by `make signoff` from a clean checkout; the run
  record says which commit and which checks. The partition's verdict in
  that run was SIGNOFF FAIL, on pending rows that its own results had made
  stale and one new clock-slew pin; with the rows brought up to date its
  timing, clock and electrical checks read OPEN. The top's DRC and LVS had
  not ended when this stop closed.

## Targets and results

Figures name their source. "est." marks figures with parasitics estimated
by the flow or resting on the partition's timing model.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 5.0 core cycles per coded pair | 5.0 | bench run `workload` |
| Setup, `mbf_partition`, routed | 0 ns at slow, 5% OCV, 0.22 ns | -0.357 ns, 25 endpoints | sign-off, runs/second_pass.rst |
| Hold, `mbf_partition`, routed | 0 ns at every corner | met | sign-off, runs/second_pass.rst |
| Setup / hold, `mbf_top`, routed | 0 ns at every corner | -0.053 ns (1 endpoint, func) / -0.038 ns (1 endpoint, shift at fast) | sign-off, runs/second_pass.rst |
| Static IR drop, partition / top | 1.5% each | 0.254% / 0.11% | sign-off, runs/second_pass.rst |
| Routing, antennas, LVS, DRC | no violation | partition 0 router violations, antenna pass, LVS pass, DRC no marker (density not checked); top 0 router violations, antenna pass; its LVS and DRC had not ended when this stop closed (DRC's front-end tables alone took 3,330 s on 7 threads) | sign-off, runs/second_pass.rst |
| Outline | about 3.5:1, 52% utilization | 5549.76 x 1576.26 um (3.52:1), partition 1362.24 x 1304.10 um at 52.1% | doc/plan.rst |
| Partition size | 16,000 cells planned | 56,556 placed cells, 1,011,252 um2 of cells | sign-off, runs/second_pass.rst |
| Delay quantization | under 1/8 carrier period | 2.3 ns step error; worst total 37.7 ns against 41.7 ns at 3 MHz | doc/model.rst |
| Mutants caught, top / partition | 26 of 30, 14 of 20 control | 29 and 18 / 25 and 19 | sign-off, doc/verification.rst |
| Coverage, main bench | 90% lines and branches | partition 100.0% / 100.0%, top 99.5% / 99.0% | sign-off, doc/verification.rst |

## Project checks

`make signoff` runs these beside sign-off. They are the project's own, and
a miss among them is listed here and in the run record. In the second pass
they were run by hand on the built databases (run record of the second
pass), with the same commands as `scripts/signoff.sh`.

| Check | Result, second pass |
| --- | --- |
| Scan shift simulation, partition (2 chains) and top (10 chains), routed netlists | pass, every chain 256 bits |
| Four-state reset check (`scripts/reset_x_check.sh`) | pass |
| Clock targets (`scripts/clock_targets.tcl`), slow and fast | **miss**: skew within a partition 0.807 ns (0.6) and across the block 0.894 ns (0.8) at slow (the partition's leaves span 1.52 to 2.33 ns in its view; the sink at the early end was not traced, and its one flop on a level-8 clock net is a likely one); `adc_clk_out` 0.20 to 0.24 ns before the leaf edge at fast (at least 0). Insertion 5.099 ns (5.1) at slow, pins 0.029 ns, `adc_clk_out` spread 0.074 ns, 98.85% gated |
| Clock arrival table (`scripts/clock_table.tcl`) | written, 61 points |
| Flat timing (`scripts/flat_timing.tcl`), every mode and corner | **miss**: setup -0.562 ns in func at slow (the partition's element 3 window registers); hold in shift at every corner (-0.177 ns at fast, AXI inputs); func hold met at every corner |
| Bad-input cases of flat timing and of the chain tracer | pass (each bad input failed) |
| Stricter antenna deck on the top's GDS (`scripts/antenna_strict.sh`) | **miss**: 40 nets into the partitions' south pins over 200, worst 452.0 in `u_partition1`, reached by the top's driver on Metal5 or TopMetal1 only, and two nets into the partition's SRAM1 (241.6 and 218.8). Run by hand on the second pass's GDS, 1,545 s (Implementation flow, Stricter antenna check) |

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off: only `SIGNOFF PASS` from it signs a level off. The flow uses Yosys
(with `read_slang`), OpenROAD and its OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, GNU make and the IHP SG13G2 PDK under
`$PDK_ROOT`. `scripts/record_images.sh` uses ImageMagick's `convert` to
shrink the layout pictures for `runs/images/`.

## Commands

| Command | Work |
| --- | --- |
| `make ci` | the test command, run by `.ci/run`: model tests, the LANES test, sign-off's lock, design, bench, mutant and coverage checks at both levels, the partition through placement, the floorplan check and its self-test, the stricter antenna check's self-test (`make antenna-selftest`), and `signoff run --early` on both levels |
| `make all` | both levels to GDS, the partition's views and the hand-off views (about 2 h 20 min on this machine in the second pass, most of it the partition's global route, detailed route and ECO stage) |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode and corner, pin tables), with the hand-off SDC timed against the committed one; `make views-selftest` shows that check failing on a changed budget (integration notes, Hand-off views) |
| `make signoff` | `make all`, then `scripts/signoff.sh`: sign-off of the partition and then of the top, and meanwhile the project's own checks (scan shift of every chain on the routed netlists, four-state reset, clock targets, clock arrival table, flat timing of the whole block and its bad-input test, the stricter antenna deck on the top's GDS) |
| `make place LEVEL=mbf_partition` | one level up to one stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `drt`, `eco`, `final`) |
| `scripts/fit_wire_rc.py DEF SPEF` | fits per-layer wire RC to an extraction (run record "Wire RC fitted to extraction") |
| `python3 model/make_cases.py` | regenerates the bench's cases in `tests/cases/` |
| `python3 model/accuracy.py` | the delay accuracy check |
| `tests/lanes/run.sh` | the partition at LANES 7 to 10 |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `partition/`, `top/`, and `common/` wrappers of SRAMs, clock cells and synchronizers |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, case generator and accuracy check |
| `tests/` | generated cases, the LANES test, the bad inputs of the project's checks |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | the Tcl flow library and each level's setup, floorplan, grid and clock files |
| `signoff/`, `designs/` | sign-off configurations and the locked limits |
| `doc/` | specification (`plan.rst`), interface, design review, constraints, flow, model and verification notes |
| `runs/` | run table and run records |
| `scripts/` | CI and sign-off scripts, floorplan check, scan stitching, scan shift simulation, four-state reset check, clock target and arrival-table scripts, flat timing, stricter antenna check |
