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

![mbf_top, routed, with the partitions drawn](runs/images/mbf_top_block.png)

*`mbf_top`, 5549.76 x 1576.26 um (3.52:1), drawn from its merged GDS
(Metal2 to TopMetal1): the four partitions in a row under the north port
band, each with its SRAM column on the west side, and the beam table and
the top's logic in the south strip. The top of the third pass's flow on the
second pass's partition (run record of the third pass); the picture is made
by `scripts/block_image.py`.*

## Status

The design is **not signed off**. Neither level has been through
`make signoff` from a clean checkout, and no GDS of the present RTL exists.

* **RTL.** Frozen at commit 604dba0 and changed since for one stated
  requirement: the grant loop closes in one cycle again (commit 031b405,
  Specification, Fetch and grant), with port B's address registered after
  the grant. A review given only the requirements and that section raised
  nine items, none of which needs an RTL change (Design review, F1 to F9).
  Sign-off's bench check passes on it at both levels, and so do the window
  checks (17 runs) and the LANES test.
* **Partition layout (third pass).** Placed in four slabs, one for each
  SRAM, and clocked through a planned trunk: setup met at placement
  (-0.010 ns) and after the tree (+0.102 ns, hold +0.044 ns), sink arrivals
  within 0.262 ns, all with estimated parasitics. Global route did not
  converge (987 gcells over capacity, most of them over SRAM3), so the
  partition was not routed on this RTL (runs/third_pass.rst).
* **Layout of record.** The partition's routed database and its rows in
  `signoff/pending` are still the second pass's (commit ed7ec64, RTL
  604dba0, runs/second_pass.rst): setup -0.357 ns, slew, capacitance and
  one clock slew pin. The second pass's top GDS passed LVS (570 s, the
  partitions as black boxes); of its DRC decks all but one had ended when
  this stop closed, and one of them found four Metal4 minimum-area markers,
  one beside each partition's `rst_n` pin (runs/third_pass.rst).
* **Top flow changes** (scan ports under their partitions, hold repair in
  shift, antenna diodes at the partitions' pins, gate enable flops on the
  ungated tree beside its tap, a larger `adc_clk` offset) were run to GDS on
  the second pass's partition: setup (+0.126 ns) and hold (+0.070 ns) met
  in both modes, clock slew and port skew met, `adc_clk_out` inside its
  window at both corners; three pins over the capacitance limit by up to
  1.4% (runs/third_pass.rst). `signoff/pending` gives the top's rows of
  that run.

## Targets and results

Figures name their run and commit. "est." marks parasitics estimated by
the flow or timing that rests on the partition's timing model.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 5.0 core cycles per coded pair | 5.0 | bench run `workload`, RTL 031b405 |
| Grant loop | one cycle | one cycle; met at placement and after the tree (est.) | runs/third_pass.rst, flow of commit 9035f75 |
| Setup, `mbf_partition`, routed | 0 ns at slow, 5% OCV, 0.22 ns | -0.357 ns, 25 endpoints (RTL 604dba0) | sign-off, runs/second_pass.rst, ed7ec64 |
| Setup, `mbf_partition`, placed and after the tree | 0 ns | -0.010 ns / +0.102 ns est. (RTL 031b405) | runs/third_pass.rst |
| Hold, `mbf_partition`, routed | 0 ns at every corner | met (RTL 604dba0) | sign-off, runs/second_pass.rst, ed7ec64 |
| Setup / hold, `mbf_top`, routed | 0 ns at every corner | +0.126 ns / +0.070 ns in func and shift, on the second pass's partition (second pass: -0.053 / -0.038 ns) | sign-off `--only`, runs/third_pass.rst, flow of commit 115cac6 |
| Skew within a partition | 0.6 ns | 0.807 ns routed (second pass); 0.262 ns est. after the planned tree | clock targets, runs/second_pass.rst; runs/third_pass.rst |
| `adc_clk_out` after the leaf edge | 0 to 2.5 ns at both corners | 1.236 to 1.366 ns slow, 0.123 to 0.197 ns fast (second pass: -0.241 ns at fast) | clock targets, runs/third_pass.rst, 115cac6 |
| Static IR drop, partition / top | 1.5% each | 0.254% / 0.11% (before the Metal5 straps) | sign-off, runs/second_pass.rst, ed7ec64 |
| Routing, antennas, LVS, DRC | no violation | partition: 0 router violations, antenna, LVS and DRC pass (density not checked); top: 0 router violations, antenna and LVS pass, DRC not ended | sign-off, runs/second_pass.rst, ed7ec64 |
| Outline | about 3.5:1, 52% utilization | 5549.76 x 1576.26 um (3.52:1); partition 1362.24 x 1304.10 um, fixed, 50.3% at the floorplan for RTL 031b405 | doc/plan.rst (Outline at 52% utilization) |
| Delay quantization | under 1/8 carrier period | 2.3 ns step error; worst total 37.7 ns against 41.7 ns at 3 MHz | doc/model.rst |
| Mutants caught, partition | 26 of 30, 14 of 20 control | 26 (24 by the main bench alone) and 19, RTL 031b405 | sign-off's mutant check, doc/verification.rst |
| Mutants caught, top | 26 of 30, 14 of 20 control | 29 and 18, RTL 604dba0 | sign-off, runs/second_pass.rst |
| Coverage, main bench | 90% lines and branches | partition 100.0% / 100.0% (RTL 031b405), top 99.5% / 99.0% | sign-off, doc/verification.rst |

## Project checks

`make signoff` runs these beside sign-off. They are the project's own, and
a miss among them is listed here and in the run record. Their last results
come from the second pass's databases (commit ed7ec64), run by hand with
the commands of `scripts/signoff.sh`, except where the row says otherwise.

| Check | Last result |
| --- | --- |
| Scan shift simulation, partition (2 chains) and top (10 chains), routed netlists | pass, every chain 256 bits |
| Four-state reset check (`scripts/reset_x_check.sh`) | pass |
| Clock targets (`scripts/clock_targets.tcl`), slow and fast | **miss** at slow, third pass's top on the second pass's partition: insertion 5.269 ns (5.1), skew within a partition 0.807 ns (0.6) and across the block 1.181 ns (0.8), both from the second pass's partition tree; pins 0.122 ns, `adc_clk_out` 1.236 to 1.366 ns after the leaf edge, 98.85% gated. Fast passes every target (`adc_clk_out` 0.123 to 0.197 ns after the edge) |
| Clock arrival table (`scripts/clock_table.tcl`) | written, 61 points |
| Flat timing (`scripts/flat_timing.tcl`), every mode and corner | **miss** in func at slow, -0.562 ns inside the second pass's partition (element 3's window registers); shift passes at every corner (the second pass missed hold by up to 0.177 ns) and func at typ and fast. Third pass's top, first run (runs/third_pass.rst) |
| Stricter antenna deck on the top's GDS (`scripts/antenna_strict.sh`) | **miss**: 20 markers, worst ratio 241.6, the two nets into SRAM1 inside the second pass's partition; the top's own nets into the partitions' pins pass with the pin diodes (the second pass's GDS: 340 markers, worst 452.0). Third pass's top, first run, 1,586 s |
| Window checks (`scripts/window_check.sh`) | pass on RTL 031b405, 17 runs; the strict run stops as it must |
| Bad-input cases of flat timing, the chain tracer, the stricter antenna check and the hand-off SDC comparison | pass (each bad input failed) |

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
| `make all` | both levels to GDS, the partition's views and the hand-off views (about 2 h 40 min on this machine in the second pass with the views, most of it the partition's global route, detailed route and ECO stage) |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode and corner, pin tables), with the hand-off SDC timed against the committed one; `make views-selftest` shows that check failing on a changed budget (integration notes, Hand-off views) |
| `make signoff` | `make all`, then `scripts/signoff.sh`: sign-off of the partition and then of the top, and meanwhile the project's own checks (scan shift of every chain on the routed netlists, four-state reset, clock targets, clock arrival table, flat timing of the whole block and its bad-input test, the stricter antenna deck on the top's GDS) |
| `make place LEVEL=mbf_partition` | one level up to one stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `drt`, `eco`, `final`) |
| `$PYTHON_EXE scripts/block_image.py GDS LYP PNG` | a small picture of a level from its merged GDS, hardened blocks drawn (the picture above) |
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
| `scripts/` | CI and sign-off scripts, floorplan check, scan stitching, scan shift simulation, four-state reset check, clock target and arrival-table scripts, flat timing, stricter antenna check, block picture |
